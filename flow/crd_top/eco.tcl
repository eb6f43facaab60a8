# Routed top: repair with extracted parasitics
# The sign-off run on top-route-7 found what the global routes' estimate had hidden: setup
# misses on the link inputs, hold misses on engine scan inputs, and slew misses. We extract
# the routed wires, repair at the slow and fast corners, place and route only what changed,
# and extract again.
source flow/lib/setup.tcl
source flow/lib/eco_repair.tcl
set access_file $build/eco_access_nets.txt
set eco_neighbour_scan_inputs 1
set access_nets [read_access_nets $access_file]

# Clock balance on the extracted routed top, in a session of its own (flow/crd_top/eco_balance.tcl).
# A later attempt of the stage starts from the same balanced database.
if {![llength $access_nets] || ![file exists $build/eco_balanced.odb]} {
  file delete $build/eco_balanced.odb
  exec openroad -no_init -exit flow/crd_top/eco_balance.tcl >& $build/eco_balance.log
  if {![file exists $build/eco_balanced.odb]} {
    error "eco: the clock balance wrote no database (eco_balance.log)"
  }
}
read_db $build/eco_balanced.odb

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

write_db $build/eco_routed.odb
read_extracted $build/eco_routed.odb
report_repair "routed, extracted"

# Hold cells from each corner's own timing, in sessions of their own (flow/crd_top/eco_hold.tcl).
# A route there that loses pin access lists the net and fails, and the session runs again from
# the same database with that net's wires destroyed.
proc hold_cells {} {
  global build
  file copy -force $build/eco.odb $build/eco_rounds.odb
  set access_file $build/eco_hold_access_nets.txt
  file delete $access_file
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set before [llength [read_access_nets $access_file]]
    if {![catch {exec env -u CORNERS openroad -no_init -exit flow/crd_top/eco_hold.tcl >& $build/eco_hold_$attempt.log}]} {
      puts [exec grep {^eco_hold:} $build/eco_hold_$attempt.log]
      return
    }
    if {[llength [read_access_nets $access_file]] <= $before} {
      error "eco: the hold cell session failed (eco_hold_$attempt.log)"
    }
  }
  error "eco: three hold cell sessions failed"
}

# Threshold-voltage swaps for the setup misses that the hold cell rounds leave, and the trunk's M4
# at the layer's width, in a session of its own (flow/crd_top/eco_finish.tcl). No wire moves.
proc finish_cells {} {
  global build
  file copy -force $build/eco.odb $build/eco_held.odb
  if {[catch {exec env -u CORNERS openroad -no_init -exit flow/crd_top/eco_finish.tcl >& $build/eco_finish.log}]} {
    error "eco: the last swaps failed (eco_finish.log)"
  }
  puts [exec grep {^eco_finish:} $build/eco_finish.log]
}

set clean [expr {[worst_slack -max] >= 0 && [worst_slack -min] >= 0 && \
  [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}]
if {$clean} {
  puts "eco: the routed top needs no repair"
  write_stage eco
  hold_cells
  finish_cells
  return
}

global_route -start_incremental
remove_fillers
record_layout

# Slew and capacitance
repair_design -slew_margin 10 -cap_margin 10
report_repair "after slew repair"

# Hold cells that setup needs back
# Each link input register's minimum input delay is 0 from the mean register arrival, so hold
# repair pads the inputs, and the padding comes out of the 329 ps that the 612 ps budget
# leaves for setup. With the global routes' clock arrivals the repair put two HB4 delay cells
# on most link inputs; with the extracted wires those registers kept 35 to 80 ps of hold slack
# at the fast corner while setup missed by up to 36 ps (runs/top-route-7.rst). Each delay
# cell on a path that misses setup steps down to the next smaller delay cell while hold keeps
# its margin at both corners and setup gains.
proc trim_hold_cells {setup_margin hold_margin} {
  set ladder {HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L}
  set steps 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set step [lsearch -exact $ladder [[$inst getMaster] getName]]
    if {$step < 0} {
      continue
    }
    set cell [get_cells [$inst getName]]
    set pin [get_pins [$inst getName]/Y]
    set stepped 0
    while {$step < [llength $ladder] - 1 && [get_property $pin slack_max] < $setup_margin} {
      set setup [get_property $pin slack_max]
      replace_cell $cell [lindex $ladder [expr {$step + 1}]]
      if {[get_property $pin slack_min] < $hold_margin || [get_property $pin slack_max] <= $setup} {
        replace_cell $cell [lindex $ladder $step]
        break
      }
      incr step
      incr steps
      set stepped 1
    }
    incr cells $stepped
  }
  puts "eco: $cells hold cells stepped down, $steps steps"
}
unset_dont_use $hold_buffer_cells
trim_hold_cells 10 10
report_repair "after hold cells stepped down"

# Setup, then hold without costing setup, with the kit's delay cells for hold alone
set_dont_use $hold_buffer_cells
repair_timing -setup -setup_margin 10 -repair_tns 100
unset_dont_use $hold_buffer_cells
repair_timing -hold -hold_margin 8
set_dont_use $hold_buffer_cells
report_repair "repaired, extracted except on changed nets"

place_changed
unroute_changed $access_nets
global_route -end_incremental
route_changed $access_file $access_nets

write_stage eco

# Timing on the routed result
read_extracted $build/eco.odb
report_repair "rerouted, extracted"

# A further round where the rerouted top still misses setup, hold, slew or capacitance. It runs
# in this session, whose global router holds routes for every net: a session of its own on the
# written result stopped in its repair with RSZ-0074 on a net that the first round had made,
# which had no global route to estimate from (runs/top-eco-10.rst). A route that loses pin
# access here fails the stage as in the first round, and the next attempt lists the net.
set clean [expr {[worst_slack -max] >= 0 && [worst_slack -min] >= 0 && \
  [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}]
if {!$clean} {
  puts "eco: further round"
  global_route -start_incremental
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
}
hold_cells
finish_cells
