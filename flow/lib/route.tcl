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
check_trunk_layers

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
# A level may free delay cells for hold repair alone: the repair takes the buffer of most
# delay per area, so each one then stands for two or three plain buffers.
proc repair_hold {margin {setup_violations allow}} {
  global hold_buffer_cells
  if {[info exists hold_buffer_cells]} {
    unset_dont_use $hold_buffer_cells
  }
  set allow [expr {$setup_violations eq "allow" ? "-allow_setup_violations" : ""}]
  repair_timing -hold -hold_margin $margin {*}$allow
  if {[info exists hold_buffer_cells]} {
    set_dont_use $hold_buffer_cells
  }
}

# A level may route every net again after each repair pass, where the incremental route after
# thousands of hold buffers ends with congestion: at the top, the route after the hold pass
# on placement parasitics stopped on GRT-0116 in top-route-12, after the first full route had
# ended without overflow, and allowed to go on, the next hold pass on the congested routes
# had not ended after 24 minutes on 492 endpoints. The incremental route then ends despite
# congestion, and the full route after it stops the stage on any overflow that remains.
set full_route_after_repair [expr {[info exists route_full_after_repair] && $route_full_after_repair}]
proc end_repair_route {name} {
  global build full_route_after_repair
  if {$full_route_after_repair} {
    global_route -end_incremental -allow_congestion -congestion_report_file $build/congestion_$name.rpt
    puts "route: all nets routed again after $name"
    global_route -congestion_report_file $build/congestion_${name}_full.rpt -verbose
  } else {
    global_route -end_incremental -congestion_report_file $build/congestion_$name.rpt
  }
}

set repair_hold_here [expr {![info exists hold_repair_stages] || "global_route" in $hold_repair_stages}]
if {$repair_hold_here && [info exists route_placement_hold_margin]} {
  # Hold repair on placement parasitics first, where a level asks for it. With the global
  # routes' parasitics every inserted buffer routes its nets again over the whole grid, which
  # at the top took minutes a buffer once some cells overflowed (runs/top-route-7.rst). The
  # clock nets are estimated on M5, as the tree was built, and the margin covers the
  # difference from their global routes; a second repair on the global routes follows. This
  # pass may not cost setup: with that allowed, a trial put a 95 ps delay cell on res_ready,
  # and setup at global route fell from -86 to -238 ps.
  global_route -start_incremental
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "route: hold on placement parasitics"
  report_worst_slack -min
  report_tns -min
  repair_hold $route_placement_hold_margin keep_setup
  move_off_blocks
  detailed_placement
  global_connect
  end_repair_route hold
  estimate_parasitics -global_routing
  puts "route: after hold repair on placement parasitics, with the global routes"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}
# A level may keep setup in this pass too, where an input's hold and setup windows meet.
if {$repair_hold_here} {
  repair_hold $hold_margin [expr {[info exists route_hold_keep_setup] ? "keep_setup" : "allow"}]
}
global_route -start_incremental
move_off_blocks
detailed_placement
global_connect
end_repair_route repair
check_trunk_layers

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
