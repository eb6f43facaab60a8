# Detailed routing
source flow/lib/setup.tcl
read_db $build/global_route.odb
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

detailed_route -output_drc $build/route_drc.rpt -drc_report_iter_step 1 -save_guide_updates -verbose 1
write_stage routed
