# Routed engine: register file clock branches
# Each register file's clock buffer must hang on a branch that no clock gate switches. The
# first routed engine had four of them on the tree below u_transfer_gate, so this stage moves
# any such buffer to the ungated branch of nearest arrival and routes the two nets again. On a
# database whose tree already meets the rule it changes nothing.
source flow/lib/setup.tcl
source flow/lib/clock_branches.tcl
source flow/crd_engine/slew_swap.tcl
source flow/crd_engine/buffer_straps.tcl
source flow/lib/eco_repair.tcl

# Flop clock pin slew at the typical corner (flow/crd_engine/eco_clock.tcl), on the stage's
# result, in sessions of its own, with up to three attempts (DRT-1231, as in the stage)
proc clock_round {} {
  global build
  file delete $build/eco_clock_access_nets.txt
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    if {![catch {exec openroad -no_init -exit flow/crd_engine/eco_clock.tcl >& $build/eco_clock_$attempt.log}]} {
      puts "eco: clock pin round done in attempt $attempt (eco_clock_$attempt.log)"
      return
    }
    if {![file exists $build/eco_clock_access_nets.txt]} {
      break
    }
  }
  error "eco: the clock pin round failed (eco_clock_$attempt.log)"
}

read_db $build/routed.odb
set access_file $build/eco_access_nets.txt
set access_nets [read_access_nets $access_file]

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
estimate_parasitics -placement

set block [ord::get_db_block]
set candidates [ungated_branches]

set moves {}
foreach buffer [$block getInsts] {
  if {![string match register_file_clock_buffer_* [$buffer getName]]} {
    continue
  }
  set input [$buffer findITerm A]
  set old [$input getNet]
  set driver ""
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [ungated $driver]} {
    continue
  }
  lassign [$buffer getLocation] x y
  set target [get_property [get_pins [$buffer getName]/A] arrival_max_rise]
  set new [best_branch $candidates $target $x $y]
  puts [format "eco: %s from %s to %s" [$buffer getName] [$old getName] [$new getName]]
  lappend moves [list $input $old $new]
}
puts "eco: [llength $moves] register file clock buffers moved"

if {[llength $moves]} {
  global_route -start_incremental
  set touched {}
  foreach move $moves {
    lassign $move input old new
    $input disconnect
    $input connect $new
    dict set touched $old 1
    dict set touched $new 1
  }
  foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build/eco_drc.rpt -verbose 1
  check_route
}

# Repair with extracted parasitics
# The sign-off run on this layout found setup, hold and slew misses that the global-route
# estimate hid (flow/lib/eco_repair.tcl).
write_db $build/eco_routed.odb
read_extracted $build/eco_routed.odb
report_repair "routed, extracted"

# A route that meets timing, slew and capacitance with its extracted wires is kept as it is.
# This session loads the slow and fast corners only, so the one clock pin that came close to
# the 60 ps limit at the typical corner is held to 75 ps at the slow corner. That bar is a
# guess with margin and has not been compared with a typical-corner run.
set slow_clock_pin [get_pins {g_lane[33].u_lane.g_plane[1].g_prefetched.prefetch_bit_q$_DFF_P_/CLK}]
set clock_pin_limit 75
set strap_moves [strap_pair_moves]
set clean [expr {[worst_slack -max] >= 0 && [worst_slack -min] >= 0 && \
  [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0 && \
  [get_property $slow_clock_pin slew_max] <= $clock_pin_limit && [llength $strap_moves] == 0}]
if {$clean} {
  puts "eco: the routed engine needs no repair"
  write_stage eco
  clock_round
  return
}

global_route -start_incremental
remove_fillers
record_layout

# Register-file clock buffers onto a VSS and VDD strap pair (flow/crd_engine/buffer_straps.tcl).
# Each moved buffer is held at its new place while the cells it overlaps are legalized around it.
foreach move $strap_moves {
  lassign $move buffer x y
  foreach cell [overlapping_cells $buffer $x $y] {
    lappend eco_free [$cell getName]
  }
  puts [format "eco: %s from %.3f to %.3f um, beside %s" [$buffer getName] \
    [expr {double([lindex [$buffer getLocation] 0]) / [$block getDbUnitsPerMicron]}] \
    [expr {double($x) / [$block getDbUnitsPerMicron]}] $eco_free]
  $buffer setLocation $x $y
  $buffer setPlacementStatus LOCKED
}

# Clock pin slew
# One prefetch flop of lane 33 reads 62 ps of clock slew at the typical corner, against 60. Its
# leaf net reaches it over about 2.9 kohm of wire, so a stronger leaf buffer gains little. We
# give the flop a buffer of its own beside it, ahead of the timing repair that sees its delay.
puts "eco: clock pin slew [get_property $slow_clock_pin slew_max] ps"
set flop_location [[sta::sta_to_db_inst [get_cells -of_objects $slow_clock_pin]] getLocation]
set micron [$block getDbUnitsPerMicron]
insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $slow_clock_pin \
  -location [lmap coordinate $flop_location {expr {double($coordinate) / $micron}}] \
  -buffer_name prefetch_clock_buffer -net_name prefetch_clock_tap

# Slew, capacitance, setup and hold
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 5 -allow_setup_violations
report_repair "repaired, extracted except on changed nets"
puts "eco: clock pin slew [get_property $slow_clock_pin slew_max] ps"

place_changed
foreach move $strap_moves {
  [lindex $move 0] setPlacementStatus PLACED
}
if {[llength [strap_pair_moves]]} {
  error "eco: register-file clock buffers still off a strap pair after placement"
}
unroute_changed $access_nets
global_route -end_incremental
route_changed $access_file $access_nets

write_stage eco

# Timing on the routed result
read_extracted $build/eco.odb
report_repair "rerouted, extracted"
puts "eco: clock pin slew [get_property $slow_clock_pin slew_max] ps"

# Pins still just over the slew limit get a faster driver of the same footprint
finish_slew_swap

clock_round
