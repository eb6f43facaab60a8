# Engine partition settings

set top crd_engine
set clock_port core_clk
set clock_period_ps 941
set sdc_files {constraints/crd_engine/common.sdc constraints/crd_engine/func.sdc}

# Outline in um, sized from the first synthesis for 54% of the area outside the macros. Both
# sides are whole row pairs (0.54 um), so that the MX copies keep their rails.
set die_width 120.96
set die_height 120.96
set core_margin 1.08

set macro_masters {fakeregfile_64x64 fakeregfile_128x64}
set macro_halo 1.0
set pin_channel 15.0
set channel_density 70

set place_density 0.62
set min_layer M2
set routing_adjustment 0.15
set max_layer M6

# Eight chains an engine, each continued by a segment of the top's flops
set scan_chains 8

# Repair margins at global route. Extraction of the first routed engine read the rotator's
# control paths 65 ps worse than the global routes' estimate and the lane scan paths 13 ps
# short of hold, and 136 placement buffers drove over the 320 ps slew limit.
set route_setup_margin 40
set route_hold_margin 15
set route_slew_margin 20
