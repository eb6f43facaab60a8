# Clock branches for register files

# Only branches that reach the clock port through buffers alone may feed a register file: the
# trees below the clock gates are clocks too, but switched.
proc ungated {inst} {
  while {[string match BUF* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [expr {[llength [$net getBTerms]] > 0}]
    }
    set inst $driver
  }
  return 0
}

# Every ungated tree net, with the arrival and place of its buffer
proc ungated_branches {} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ![string match clknet* [$net getName]] || ![ungated $inst]} {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    lassign [$inst getLocation] x y
    lappend candidates [list $net $arrival $x $y]
  }
  return $candidates
}

# The candidate branch whose arrival is nearest the target, with distance as a tie-break
proc best_branch {candidates target pin_x pin_y} {
  set best ""
  set best_cost 0
  foreach candidate $candidates {
    lassign $candidate net arrival x y
    set cost [expr {abs($arrival - $target) + 0.5 * (abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}
