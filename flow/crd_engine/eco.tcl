# Routed engine: register file clock branches
# Each register file's clock buffer must hang on a branch that no clock gate switches. The
# first routed engine had four of them on the tree below u_transfer_gate, so this stage moves
# any such buffer to the ungated branch of nearest arrival and routes the two nets again. On a
# database whose tree already meets the rule it changes nothing.
source flow/lib/setup.tcl
source flow/lib/clock_branches.tcl
source flow/crd_engine/slew_swap.tcl
read_db $build/routed.odb
set access_file $build/eco_access_nets.txt
set access_nets {}
if {[file exists $access_file]} {
  set channel [open $access_file]
  set access_nets [split [string trim [read $channel]] \n]
  close $channel
}

# A reroute that ends with violations is no ECO. In engine-eco-6 the second route, after a
# DRT-1231 stop, stayed at 959 violations from its fifth pass to its last.
proc check_route {} {
  global build
  set channel [open $build/eco_drc.rpt]
  set violations [regexp -all {violation type:} [read $channel]]
  close $channel
  if {$violations > 0} {
    error "eco: detailed route left $violations violations (eco_drc.rpt)"
  }
}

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
# estimate hid. We extract the routed wires, repair at both corners, place and route only
# what changed, and extract again.

# extract_parasitics reorders the wires that it reads and can leave shorts in a clean route,
# so it runs in a session of its own on a written copy of the database.
proc read_extracted {database} {
  global build platform_dir corners
  set spef [file rootname $database].spef
  file delete $spef
  set script [open $build/extract.tcl w]
  puts $script "read_db $database"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules"
  puts $script "write_spef $spef"
  close $script
  exec openroad -no_init -exit $build/extract.tcl >& [file rootname $database]_extract.log
  if {![file exists $spef]} {
    error "eco: no parasitics from $database"
  }
  foreach each_corner $corners {
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $each_corner] : {}}]
    read_spef {*}$corner_option $spef
  }
}

proc report_repair {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

# Each pin of a net with its cell, master and place
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

write_db $build/eco_routed.odb
read_extracted $build/eco_routed.odb
report_repair "routed, extracted"

# A route that meets timing, slew and capacitance with its extracted wires is kept as it is.
# This session loads the slow and fast corners only, so the one clock pin that came close to
# the 60 ps limit at the typical corner is held to 75 ps at the slow corner. That bar is a
# guess with margin and has not been compared with a typical-corner run.
set slow_clock_pin [get_pins {g_lane[33].u_lane.g_plane[1].g_prefetched.prefetch_bit_q$_DFF_P_/CLK}]
set clock_pin_limit 75
set clean [expr {[worst_slack -max] >= 0 && [worst_slack -min] >= 0 && \
  [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0 && \
  [get_property $slow_clock_pin slew_max] <= $clock_pin_limit}]
if {$clean} {
  puts "eco: the routed engine needs no repair"
  write_stage eco
  return
}

# Cells and nets as routed
global_route -start_incremental
remove_fillers
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set routed_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set routed_pins [$net getName] [net_pins $net]
  }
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

# Placement of new and resized cells only
set locked {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: $added cells added, $resized resized, [expr {[dict size $masters] + $added - [llength [$block getInsts]]}] removed"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# Wires of nets whose pins changed or moved
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne [net_pins $net]} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
# Nets whose pins lost access in an earlier attempt of this stage (see Detailed route)
foreach name $access_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    puts "eco: no pin access on $name in an earlier attempt, routing it again"
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $rerouted routed nets to route again"
global_route -end_incremental

# Detailed route
# A pin on an untouched net can lose its last access point to a new neighbour, and the router
# then stops with DRT-1231. A second detailed_route in the same session, after destroying the
# named net's wires, stayed at 959 violations in engine-eco-6, so the stage lists each such
# net in eco_access_nets.txt and fails; flow/lib/eco.sh then runs the stage again from the
# routed database, and this session destroys the listed nets' wires before the incremental
# route (above).
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $build/eco_drc.rpt -verbose 1} message]
set router_log [utl::teeStringEnd]
if {$failed} {
  set stuck $access_nets
  foreach {-> pin_name} [regexp -all -inline {Pin (\S+) does not have access point} $router_log] {
    set inst [$block findInst [file dirname $pin_name]]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm [file tail $pin_name]] getNet]
    if {$net ne "NULL" && [lsearch -exact $stuck [$net getName]] < 0} {
      lappend stuck [$net getName]
    }
  }
  if {[llength $stuck] > [llength $access_nets]} {
    set channel [open $access_file w]
    puts $channel [join $stuck \n]
    close $channel
    error "eco: no pin access on [lrange $stuck [llength $access_nets] end]; listed in $access_file for the next attempt"
  }
  error "eco: detailed route failed: $message"
}

check_route

write_stage eco

# Timing on the routed result
read_extracted $build/eco.odb
report_repair "rerouted, extracted"
puts "eco: clock pin slew [get_property $slow_clock_pin slew_max] ps"

# Pins still just over the slew limit get a faster driver of the same footprint
finish_slew_swap
