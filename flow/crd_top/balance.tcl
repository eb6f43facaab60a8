# Top clock balance at global route
# The clock stage pads each branch from placement estimates, and the first routed top came
# out with the hub's registers 225 ps ahead of the spine's at the slow corner. Here each
# branch is measured again with the global routes' parasitics, at the slow corner (late
# arrivals) and the fast corner (early arrivals), and its padding chain is lengthened or
# shortened by whole BUFx2 cells to bring it level with the engines' internal flops.

source flow/lib/setup.tcl
read_db $build/repaired.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment
global_route
check_trunk_layers
estimate_parasitics -global_routing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Engine clock insertion from the views, mean of the earliest and latest flop
proc view_insertion {role} {
  set channel [open build/crd_engine/crd_engine_$role.lib]
  set library [read $channel]
  close $channel
  set start [string first {pin("core_clk")} $library]
  set text [string range $library $start [string first {pin(} $library [expr {$start + 10}]]]
  regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> early
  regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> late
  return [expr {($early + $late) / 2.0}]
}
set insertion_slow [view_insertion slow]
set insertion_fast [view_insertion fast]

# Registers and engine pins below a clock net, through buffers and inverters
proc clock_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
      lappend found $iterm
      continue
    }
    if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[clock_sinks [$output getNet]]
      }
    }
  }
  return $found
}

# Mean late arrival (slow corner) and early arrival (fast corner) of a set of pins
proc mean_arrivals {iterms} {
  set late 0.0
  set early 0.0
  foreach iterm $iterms {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
  }
  set count [llength $iterms]
  return [list [expr {$late / $count}] [expr {$early / $count}]]
}

# Padding chain ahead of a branch buffer, nearest the buffer first
proc padding_chain {buffer} {
  set chain {}
  set net [[$buffer findITerm A] getNet]
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^clock_.*_(probe|delay|trim|balance)_\d+$} [$driver getName]]} {
      return $chain
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
}

# Whole padding buffers added (count > 0) or taken out (count < 0) next to a branch buffer
proc change_padding {buffer count} {
  global dbu
  set block [ord::get_db_block]
  set input [$buffer findITerm A]
  if {$count > 0} {
    lassign [$buffer getLocation] x y
    set net [$input getNet]
    $input disconnect
    for {set i 0} {$i < $count} {incr i} {
      set name [$buffer getName]_balance
      set index 0
      while {[$block findInst ${name}_$index] ne "NULL"} {
        incr index
      }
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${name}_$index]
      $delay setLocation [expr {$x + round(0.54 * $i * $dbu)}] [expr {$y + round(0.27 * $dbu)}]
      $delay setPlacementStatus PLACED
      [$delay findITerm A] connect $net
      set net [odb::dbNet_create $block ${name}_net_$index]
      $net setSigType CLOCK
      [$delay findITerm Y] connect $net
    }
    $input connect $net
  }
  for {set i 0} {$i < -$count} {incr i} {
    set chain [padding_chain $buffer]
    if {![llength $chain]} {
      break
    }
    set delay [lindex $chain 0]
    set upstream [[$delay findITerm A] getNet]
    set downstream [$input getNet]
    $input disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $downstream
    $input connect $upstream
  }
}

# Whole buffers that best meet both corners' shortfalls
proc padding_count {short_late short_early step_late step_early} {
  set best 0
  set best_error {}
  for {set count -40} {$count <= 40} {incr count} {
    set error [expr {max(abs($short_late - $count * $step_late), abs($short_early - $count * $step_early))}]
    if {$best_error eq "" || $error < $best_error} {
      set best $count
      set best_error $error
    }
  }
  return $best
}

# Delay of one padding buffer at each corner, from the longest chain in place
proc padding_step {buffers} {
  set longest {}
  foreach buffer $buffers {
    if {[llength [padding_chain $buffer]] > [llength $longest]} {
      set longest [padding_chain $buffer]
    }
  }
  set first [lindex $longest end]
  set last [lindex $longest 0]
  set count [llength $longest]
  set late [expr {([get_property [get_pins [$last getName]/Y] arrival_max_rise] - [get_property [get_pins [$first getName]/A] arrival_max_rise]) / $count}]
  set early [expr {([get_property [get_pins [$last getName]/Y] arrival_min_rise] - [get_property [get_pins [$first getName]/A] arrival_min_rise]) / $count}]
  return [list $late $early]
}

set taps {}
set spines {}
for {set column 0} {$column < 4} {incr column} {
  lappend taps [$block findInst clock_tap_buffer_$column]
  lappend spines [$block findInst clock_spine_buffer_$column]
}
set branches [concat [list [$block findInst clock_hub_buffer] [$block findInst clock_port_buffer]] $spines]

proc engine_times {} {
  global taps insertion_slow insertion_fast
  set times {}
  foreach tap $taps {
    set engines {}
    foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend engines $iterm
      }
    }
    lassign [mean_arrivals $engines] late early
    lappend times [list [expr {$late + $insertion_slow}] [expr {$early + $insertion_fast}]]
  }
  return $times
}

proc report_balance {label} {
  global branches
  set times [engine_times]
  set column 0
  foreach time $times {
    puts [format "balance %s: engines of column %d at %.1f ps (slow) and %.1f ps (fast)" $label $column {*}$time]
    incr column
  }
  foreach buffer $branches {
    lassign [mean_arrivals [clock_sinks [[$buffer findITerm Y] getNet]]] late early
    puts [format "balance %s: %s registers at %.1f ps (slow) and %.1f ps (fast), %d padding buffers" \
      $label [$buffer getName] $late $early [llength [padding_chain $buffer]]]
  }
}

report_balance before
lassign [padding_step [concat $taps $branches]] step_late step_early
puts [format "balance: padding buffer %.1f ps (slow) and %.1f ps (fast)" $step_late $step_early]

# Rounds, each measured after legalizing and routing the changed nets, until no branch changes.
# Within a round the spine branches and engines move with their taps by whole padding buffers.
# The engine columns meet the column that is latest at the slow corner, at both corners. Taking
# each corner's latest column instead gave every column one more buffer in every round, since
# no column was latest at both.
for {set round 1} {$round <= 4} {incr round} {
  set times [engine_times]
  set reference [lindex [lsort -real -decreasing -index 0 $times] 0]
  lassign $reference target_late target_early
  set tap_counts {}
  set mean_late 0.0
  set mean_early 0.0
  foreach time $times {
    lassign $time late early
    set count [padding_count [expr {$target_late - $late}] [expr {$target_early - $early}] $step_late $step_early]
    lappend tap_counts $count
    set mean_late [expr {$mean_late + ($late + $count * $step_late) / 4.0}]
    set mean_early [expr {$mean_early + ($early + $count * $step_early) / 4.0}]
  }

  set branch_counts {}
  foreach buffer $branches {
    lassign [mean_arrivals [clock_sinks [[$buffer findITerm Y] getNet]]] late early
    set column [lsearch $spines $buffer]
    if {$column >= 0} {
      set late [expr {$late + [lindex $tap_counts $column] * $step_late}]
      set early [expr {$early + [lindex $tap_counts $column] * $step_early}]
    }
    set count [padding_count [expr {$mean_late - $late}] [expr {$mean_early - $early}] $step_late $step_early]
    puts [format "balance round %d: %s %+.1f ps (slow) and %+.1f ps (fast) short, %+d buffers" \
      $round [$buffer getName] [expr {$mean_late - $late}] [expr {$mean_early - $early}] $count]
    lappend branch_counts $count
  }
  puts "balance round $round: tap padding changes $tap_counts"
  if {[lsearch -not -exact [concat $tap_counts $branch_counts] 0] < 0} {
    break
  }

  global_route -start_incremental
  foreach tap $taps count $tap_counts {
    change_padding $tap $count
  }
  foreach buffer $branches count $branch_counts {
    change_padding $buffer $count
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_balance "round $round"
}

# Clock gates
# The tree builder hangs each clock gate on a leaf like a register, so the registers behind it
# arrive one gate and a whole subtree later: 150 to 190 ps after the registers that feed their
# scan inputs in top-clock-2. Each gate on core_clk takes its clock from the ungated tree net
# whose arrival brings its registers nearest the engines' mean at both corners, with 0.5 ps
# per um of distance as a tie-break, and a second round corrects for the new wires. A gate
# moves only for a gain of 20 ps or more, and a net takes at most one gate a round: in a
# trial that let the 20 result word gates share two leaf nets, their registers came out
# 25 ps later than before instead of 10 ps earlier.

# The clock port reached from a net through buffers alone, or nothing
proc root_port {net} {
  while 1 {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc gate_candidates {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [root_port $net] ne "core_clk"} {
      continue
    }
    set pin [get_pins [$inst getName]/Y]
    lassign [$inst getLocation] x y
    lappend found [list $net [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] $x $y]
  }
  return $found
}

for {set round 1} {$round <= 2} {incr round} {
  set candidates [gate_candidates]
  set moves {}
  set taken {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] eq "NULL" || [root_port [$clock_pin getNet]] ne "core_clk"} {
      continue
    }
    set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
    if {![llength $sinks]} {
      continue
    }
    lassign [mean_arrivals $sinks] sink_late sink_early
    set pin [get_pins [$inst getName]/CLK]
    set below_late [expr {$sink_late - [get_property $pin arrival_max_rise]}]
    set below_early [expr {$sink_early - [get_property $pin arrival_min_rise]}]
    lassign [$inst getLocation] gate_x gate_y
    set best ""
    set best_cost 0
    set best_error 0
    foreach candidate $candidates {
      lassign $candidate net late early x y
      if {[dict exists $taken $net]} {
        continue
      }
      set error [expr {max(abs($late + $below_late - $mean_late), abs($early + $below_early - $mean_early))}]
      set cost [expr {$error + 0.5 * (abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
      if {$best eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
        set best_error $error
      }
    }
    set now_error [expr {max(abs($sink_late - $mean_late), abs($sink_early - $mean_early))}]
    if {$best ne "" && $best ne [$clock_pin getNet] && $best_error < $now_error - 20.0} {
      dict set taken $best 1
      puts [format "balance gates round %d: %s from %s to %s, registers %+.1f / %+.1f ps from the mean, %.1f ps expected" \
        $round [$inst getName] [[$clock_pin getNet] getName] [$best getName] \
        [expr {$sink_late - $mean_late}] [expr {$sink_early - $mean_early}] $best_error]
      lappend moves [list $clock_pin $best]
    }
  }
  if {![llength $moves]} {
    break
  }
  global_route -start_incremental
  foreach move $moves {
    lassign $move clock_pin net
    $clock_pin disconnect
    $clock_pin connect $net
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
}

foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [root_port [[$inst findITerm CLK] getNet]] eq "core_clk"} {
    set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
    if {[llength $sinks]} {
      lassign [mean_arrivals $sinks] late early
      puts [format "balance gates: %s registers %+.1f / %+.1f ps from the mean" [$inst getName] \
        [expr {$late - $mean_late}] [expr {$early - $mean_early}]]
    }
  }
}

# The resizer refused the parasitics of this session after these edits (EST-0104), so the
# repair runs in a session of its own.
write_stage balanced
