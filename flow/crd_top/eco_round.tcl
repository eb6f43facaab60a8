# Routed top: a further repair round on the ECO's rerouted result
# The ECO's repair works on the changed nets' estimates; its reroute then reads a few picoseconds
# worse with the extracted wires. This session repairs once more on the extracted reroute, places
# and routes only what changed, and writes the ECO database again. flow/crd_top/eco.tcl runs it
# where the rerouted top still misses, with up to two attempts (DRT-1231, as in the ECO stage).
source flow/lib/setup.tcl
source flow/lib/eco_repair.tcl
set access_file $build/eco_round_access_nets.txt
set access_nets [read_access_nets $access_file]
read_db $build/eco_round_input.odb

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
read_extracted $build/eco_round_input.odb
report_repair "round, rerouted, extracted"

global_route -start_incremental
remove_fillers
record_layout
repair_design -slew_margin 10 -cap_margin 10
set_dont_use $hold_buffer_cells
repair_timing -setup -setup_margin 10 -repair_tns 100
unset_dont_use $hold_buffer_cells
repair_timing -hold -hold_margin 8
set_dont_use $hold_buffer_cells
report_repair "round, repaired, extracted except on changed nets"

place_changed
unroute_changed $access_nets
global_route -end_incremental
route_changed $access_file $access_nets

write_stage eco
read_extracted $build/eco.odb
report_repair "round, rerouted, extracted"
