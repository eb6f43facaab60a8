# Top level settings

set top crd_top
set clock_port core_clk
set clock_period_ps 941
set sdc_files {constraints/crd_top/common.sdc constraints/crd_top/func.sdc}

# The engines are hardened once and placed eight times from their own views
set hardened_blocks {crd_engine}
set block_lefs {build/crd_engine/crd_engine.lef}

# Synthesis keeps the test-mode net's name. The modes hold the bit by case analysis on its
# register's output, which the flow frees so that repair buffers the net like any other.
set kept_nets {test_mode}
set test_control_pins {u_hub_control.u_tap.test_mode_q*/QN}

# Floorplan in um: the west hub, four engine columns with channels between them, and the spine
# between the two rows. Every engine starts on a multiple of 0.432 um, a whole number of sites
# (0.054 um) and of M5 tracks (0.048 um), so that its M5 pins land on the top's tracks; the
# first layout, on 0.054 um alone, left the router no access to them. The spine is a whole
# number of row pairs (0.54 um), so that the south row, mirrored, keeps the north's rail pattern.
set hub_width 50.76
set engine_channel 8.208
set spine_height 26.46
set core_margin 1.08
set macro_masters {crd_engine}
set macro_halo 1.0
set pin_channel 0.0

set place_density 0.60
set min_layer M2
set routing_adjustment 0.25
set max_layer M7

# The top's SDC sets its own exceptions for the scan paths in mission mode
set scan_paths_in_sdc 1

# Hold is repaired at global route only, once the tree has been balanced again with the
# routes' parasitics. Before that the branches can sit 200 ps apart, and repair after the
# tree stopped at its limit of 5,971 buffers (RSZ-0060).
set hold_repair_stages {global_route}

# Repair margins at global route. The first routed top's sign-off read setup 12 ps and hold
# 7 ps worse than the global routes' estimate, and 60 pins over the 320 ps slew limit.
set route_setup_margin 15
set route_hold_margin 10
set route_slew_margin 20

# Hold repair at global route may use the kit's delay cells. The link inputs' minimum delay is
# 0 from the registers' mean arrival, so the link input registers need up to 70 ps on their
# inputs at the slow corner's hold check (runs/top-clock-2.rst). In plain BUFx2 that was
# about 2,500 buffers; once they made some routing cells overflow, each incremental route
# searched the overflowed cells and the repair stalled. Only hold repair frees them; every
# other step keeps the kit's bar on *xp* cells.
set hold_buffer_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Hold is repaired first on placement parasitics (flow/lib/route.tcl), with this margin for the
# clock nets' difference from their global routes.
set route_placement_hold_margin 15

# Hold repair at global route may not cost setup at the top. res_ready's budget (612 ps of 941
# outside, minimum 0) leaves its 128 result registers less than the hold padding that the
# repair wants: allowed to break setup, it put a 95 ps delay cell on the port, and setup fell
# from -86 to -238 ps (runs/top-route-7.rst). Hold misses that remain are reported.
set route_hold_keep_setup 1

# Every net is routed again once repair is done (flow/lib/route.tcl): the incremental route
# after about 3,900 hold buffers congested where the first full route had not.
set route_full_after_repair 1

# Clock trunk nets, which the clock stage creates and gives a wide rule. The routing stages
# stop where one of them runs on M2 or M3 for more than a few microns.
set trunk_nets {clock_trunk_root clock_trunk_0 clock_trunk_1 clock_trunk_2}
set trunk_low_layers {M1 M2 M3}
