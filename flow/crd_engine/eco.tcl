# Routed engine: register file clock branches
# Each register file's clock buffer must hang on a branch that no clock gate switches. The
# first routed engine had four of them on the tree below u_transfer_gate, so this stage moves
# any such buffer to the ungated branch of nearest arrival and routes the two nets again. On a
# database whose tree already meets the rule it changes nothing.
source flow/lib/setup.tcl
source flow/lib/clock_branches.tcl
read_db $build/routed.odb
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
}

write_stage eco
