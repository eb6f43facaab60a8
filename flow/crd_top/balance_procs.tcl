# Top clock balance: measures and padding changes shared by the balance stage, at global route,
# and the ECO stage, on the extracted routed top. Each branch is measured at the slow corner
# (late arrivals) and the fast corner (early arrivals), and its padding chain is lengthened or
# shortened by whole BUFx2 cells to bring it level with the engines' internal flops.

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
    if {$driver eq "" || ![regexp {^clock_.*_(probe|delay|trim|balance)(_\d+)+$} [$driver getName]]} {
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

# Tap and branch buffers of the trunk, set as globals once the tree exists
proc balance_setup {} {
  global taps spines branches insertion_slow insertion_fast step_late step_early
  set block [ord::get_db_block]
  set insertion_slow [view_insertion slow]
  set insertion_fast [view_insertion fast]
  set taps {}
  set spines {}
  for {set column 0} {$column < 4} {incr column} {
    lappend taps [$block findInst clock_tap_buffer_$column]
    lappend spines [$block findInst clock_spine_buffer_$column]
  }
  set branches [concat [list [$block findInst clock_hub_buffer] [$block findInst clock_port_buffer]] $spines]
  lassign [padding_step [concat $taps $branches]] step_late step_early
  puts [format "balance: padding buffer %.1f ps (slow) and %.1f ps (fast)" $step_late $step_early]
}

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

# Padding changes of one round: a count for each tap, then for each branch
# The engine columns meet a common target at both corners. With target "latest" that is the
# column latest at the slow corner, and the others are padded up to it; taking each corner's
# latest column instead gave every column one more buffer in every round, since no column was
# latest at both. With target "mean" it is the columns' mean at the slow corner, or later where
# a column's padding is too short to come down to it, so that a late column gives up padding
# instead of the others all gaining it. The spine branches move with their taps, and every
# branch then meets the columns' new mean. Sets mean_late and mean_early.
proc balance_counts {label target} {
  global taps spines branches step_late step_early mean_late mean_early
  set times [engine_times]
  if {$target eq "latest"} {
    lassign [lindex [lsort -real -decreasing -index 0 $times] 0] target_late target_early
  } else {
    set target_late 0.0
    set target_early 0.0
    foreach time $times {
      set target_late [expr {$target_late + [lindex $time 0] / [llength $times]}]
      set target_early [expr {$target_early + [lindex $time 1] / [llength $times]}]
    }
    foreach time $times tap $taps {
      set removable [llength [padding_chain $tap]]
      set target_late [expr {max($target_late, [lindex $time 0] - $removable * $step_late)}]
      set target_early [expr {max($target_early, [lindex $time 1] - $removable * $step_early)}]
    }
  }
  set tap_counts {}
  set mean_late 0.0
  set mean_early 0.0
  foreach time $times {
    lassign $time late early
    set count [padding_count [expr {$target_late - $late}] [expr {$target_early - $early}] $step_late $step_early]
    lappend tap_counts $count
    set mean_late [expr {$mean_late + ($late + $count * $step_late) / [llength $times]}]
    set mean_early [expr {$mean_early + ($early + $count * $step_early) / [llength $times]}]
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
    puts [format "balance %s: %s %+.1f ps (slow) and %+.1f ps (fast) short, %+d buffers" \
      $label [$buffer getName] [expr {$mean_late - $late}] [expr {$mean_early - $early}] $count]
    lappend branch_counts $count
  }
  puts "balance $label: tap padding changes $tap_counts"
  return [list $tap_counts $branch_counts]
}

# The counts applied; returns the number of buffers added or taken out
proc apply_padding {tap_counts branch_counts} {
  global taps branches
  set changed 0
  foreach tap $taps count $tap_counts {
    change_padding $tap $count
    incr changed [expr {abs($count)}]
  }
  foreach buffer $branches count $branch_counts {
    change_padding $buffer $count
    incr changed [expr {abs($count)}]
  }
  return $changed
}

# Padding changes that bring the top's own registers together, with the engine columns left
# where they are. In top-route-10's routed top the engine interfaces kept 237 to 503 ps of setup
# slack at the slow corner and 31 to 75 ps of hold slack at the fast corner, while the port
# budgets and the port-skew check count only from the top's registers. Each branch (hub, link
# ports, the four spines) gets the whole number of padding buffers, within what it can give up,
# that brings it nearest a common target at both corners; the targets are the midranges of the
# branches' new arrivals, found again until the counts stop changing. Returns the tap counts
# (all zero) and the branch counts.
proc register_counts {label} {
  global taps branches step_late step_early
  set times {}
  foreach buffer $branches {
    lappend times [mean_arrivals [clock_sinks [[$buffer findITerm Y] getNet]]]
  }
  set counts [lrepeat [llength $branches] 0]
  for {set round 0} {$round < 20} {incr round} {
    set lates {}
    set earlies {}
    foreach time $times count $counts {
      lappend lates [expr {[lindex $time 0] + $count * $step_late}]
      lappend earlies [expr {[lindex $time 1] + $count * $step_early}]
    }
    set target_late [expr {([tcl::mathfunc::min {*}$lates] + [tcl::mathfunc::max {*}$lates]) / 2.0}]
    set target_early [expr {([tcl::mathfunc::min {*}$earlies] + [tcl::mathfunc::max {*}$earlies]) / 2.0}]
    set new_counts {}
    foreach buffer $branches time $times {
      lassign $time late early
      set removable [llength [padding_chain $buffer]]
      set best 0
      set best_error {}
      for {set count -$removable} {$count <= 40} {incr count} {
        set error [expr {max(abs($late + $count * $step_late - $target_late), abs($early + $count * $step_early - $target_early))}]
        if {$best_error eq "" || $error < $best_error - 1e-9} {
          set best $count
          set best_error $error
        }
      }
      lappend new_counts $best
    }
    if {$new_counts eq $counts} {
      break
    }
    set counts $new_counts
  }
  foreach buffer $branches time $times count $counts {
    lassign $time late early
    puts [format "balance %s: %s at %.1f ps (slow) and %.1f ps (fast), %+d buffers, then %+.1f and %+.1f ps from the targets" \
      $label [$buffer getName] $late $early $count [expr {$late + $count * $step_late - $target_late}] \
      [expr {$early + $count * $step_early - $target_early}]]
  }
  puts [format "balance %s: targets %.1f ps (slow) and %.1f ps (fast) after %d rounds" $label $target_late $target_early [expr {$round + 1}]]
  return [list [lrepeat [llength $taps] 0] $counts]
}
