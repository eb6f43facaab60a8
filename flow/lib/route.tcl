# Global routing and repair with its parasitics
source flow/lib/setup.tcl
# A level that balances its clock with the global routes starts from that stage.
if {[file exists flow/$design/balance.tcl]} {
  read_db $build/balanced.odb
} else {
  read_db $build/repaired.odb
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment
pin_access
global_route -congestion_report_file $build/congestion.rpt -verbose

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min

# Repair with the global routes' parasitics, at the slow and fast corners. A level can ask for
# more margin where extraction has read worse than these estimates.
set slew_margin [expr {[info exists route_slew_margin] ? $route_slew_margin : 0}]
set setup_margin [expr {[info exists route_setup_margin] ? $route_setup_margin : 5}]
set hold_margin [expr {[info exists route_hold_margin] ? $route_hold_margin : 5}]
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
if {![info exists hold_repair_stages] || "global_route" in $hold_repair_stages} {
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
}
global_route -start_incremental
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $build/congestion_repair.rpt

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# ASAP7's technology LEF has no antenna rules, so this repairs nothing there; it stays for
# the rule deck of any other LEF.
repair_antennas
check_antennas

write_stage global_route
