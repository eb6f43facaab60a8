# Top level settings

set top crd_top
set clock_port core_clk
set clock_period_ps 941
set sdc_files {constraints/crd_top/common.sdc constraints/crd_top/func.sdc}

# The engines are hardened once and placed eight times from their own views
set hardened_blocks {crd_engine}
set block_lefs {build/crd_engine/crd_engine.lef}

# The test-mode bit is held by case analysis in every mode, so its net keeps its name.
set kept_nets {test_mode}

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

# Hold is not repaired at the top for now. The tree is balanced at the slow corner, and its
# padding buffers speed up more than the engines' own trees at the fast corner, so 3,010
# endpoints miss hold there. Repair stopped at its limit of 5,971 buffers (RSZ-0060); the
# tree is to be balanced at both corners instead.
set repair_hold 0
