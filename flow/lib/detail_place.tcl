# Port buffers, electrical repair and legal placement
source flow/lib/setup.tcl
read_stage global_place

set_routing_layers -signal $min_layer-$max_layer
estimate_parasitics -placement

# Port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

repair_design
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

write_stage placed
