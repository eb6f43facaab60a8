# Routed top: the last setup misses by threshold-voltage swaps, then the trunk's M4 narrowed
# The hold cell rounds (flow/crd_top/eco_hold.tcl) left four result registers of top-eco-14
# short of setup by up to 2.3 ps at the slow corner, each with a hold cell in front of it that
# no ladder cell could replace: between their hold slack in shift mode and their setup slack
# in func mode there was less room than any ladder cell's spread of early and late delay. A
# swap between the LVT and SLVT flavours of a cell keeps its size and pins, so the routed wires
# stay as they are and the cell's delay, setup and hold times move by a few ps.
#
# For each register input under the setup target, the trials are the flavours of its register,
# of the hold cell in front of it, and of the cells that only its worst hold path passes (the
# branch, flow/crd_top/hold_ends.tcl), each changed or not. Every mode at every corner times
# every trial in a session of its own; the worst setup and hold slack over the input and the
# outputs of the changed cells is read. The trial whose smaller slack is largest over all
# sessions is taken where it gains over the cells as they are. The trunk's M4 is then drawn at
# the layer's own width (flow/crd_top/trunk_narrow.tcl), and a last round of sessions times the
# result.
unset -nocomplain ::env(CORNERS)
source flow/lib/setup.tcl
source flow/crd_top/hold_sessions.tcl
source flow/crd_top/trunk_narrow.tcl
read_db $build/eco_held.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Inputs under this setup slack (ps) get trials; a trial is taken where it gains this much
set setup_target 3.0
set gain_floor 0.5
set clock_slew_target 300.0
set hold_corners {SS TT FF}
set hold_modes {func shift bist}
set flavours {_ASAP7_75t_L _ASAP7_75t_SL}
# Cells that count as the hold cell in front of an input: the rounds' ladder in both flavours
set ladder {}
foreach master {BUFx3 BUFx2 BUFx6f BUFx4 HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
  foreach flavour $flavours {
    if {[$db findMaster $master$flavour] ne "NULL"} {
      lappend ladder $master$flavour
    }
  }
}

# The other flavours of a master, of the same size
proc other_flavours {master_name} {
  global flavours db
  set master [$db findMaster $master_name]
  set found {}
  foreach flavour $flavours {
    if {![string match *$flavour $master_name] && [regexp {^(.*)(_ASAP7_75t_[A-Z]+)$} $master_name -> base]} {
      set other [$db findMaster $base$flavour]
      if {$other ne "NULL" && [$other getWidth] == [$master getWidth] && [$other getHeight] == [$master getHeight]} {
        lappend found $base$flavour
      }
    }
  }
  return $found
}

# The slower flavour of a master, for the branch: SLVT to LVT
proc slower_flavour {master_name} {
  if {[string match *_ASAP7_75t_SL $master_name]} {
    set other [regsub {_SL$} $master_name _L]
    if {$other in [other_flavours $master_name]} {
      return $other
    }
  }
  return {}
}

# The database instance of a timing name (the timing names carry no escapes)
proc db_inst {inst_name} {
  set cell [get_cells -quiet $inst_name]
  if {[llength $cell] != 1} {
    error "eco_finish: no instance $inst_name"
  }
  return [sta::sta_to_db_inst $cell]
}
proc master_of {inst_name} {
  return [[[db_inst $inst_name] getMaster] getName]
}

# Register inputs under the setup target, with their front cell and branch
proc short_inputs {timing} {
  global setup_target
  set short {}
  set branches {}
  dict for {corner lines} $timing {
    foreach line $lines {
      switch [lindex $line 0] {
        slack {
          lassign $line -> pin hold setup front front_master
          if {[number $setup] < $setup_target} {
            dict set short $pin $front
          }
        }
        branch {
          dict set branches [lindex $line 1] [lrange $line 2 end]
        }
      }
    }
  }
  set found {}
  dict for {pin front} $short {
    # Lockup latches read a setup slack of 0 where they borrow
    if {[string match DLL* [master_of [file dirname $pin]]] || [string match DHL* [master_of [file dirname $pin]]]} {
      continue
    }
    set branch [expr {[dict exists $branches $pin] ? [dict get $branches $pin] : {}}]
    lappend found [list $pin $front $branch]
  }
  return $found
}

# Trials for one input: {ID PIN {CELL MASTER ...}}
proc input_trials {entry first_id} {
  lassign $entry pin front branch
  set register [file dirname $pin]
  set register_options [list {}]
  foreach master [other_flavours [master_of $register]] {
    lappend register_options [list $register $master]
  }
  set front_options [list {}]
  if {$front ne ""} {
    foreach master [other_flavours [master_of $front]] {
      lappend front_options [list $front $master]
    }
  }
  set branch_options [list {}]
  set slowed {}
  foreach cell $branch {
    set master [slower_flavour [master_of $cell]]
    if {$master ne ""} {
      lappend slowed $cell $master
    }
  }
  if {[llength $slowed]} {
    lappend branch_options $slowed
  }
  set trials {}
  set id $first_id
  foreach register_change $register_options {
    foreach front_change $front_options {
      foreach branch_change $branch_options {
        set changes [concat $register_change $front_change $branch_change]
        if {[llength $changes]} {
          lappend trials [list [incr id] $pin $changes]
        }
      }
    }
  }
  return $trials
}

# The best trial of each input over every session: {PIN CHANGES BEFORE AFTER}
proc best_trials {trials timing} {
  global gain_floor
  set before {}
  set after {}
  dict for {corner lines} $timing {
    foreach line $lines {
      if {[lindex $line 0] ne "trial"} {
        continue
      }
      lassign $line -> id setup_before hold_before setup hold
      set was [expr {min([number $setup_before], [number $hold_before])}]
      set now [expr {min([number $setup], [number $hold])}]
      dict set before $id [expr {[dict exists $before $id] ? min([dict get $before $id], $was) : $was}]
      dict set after $id [expr {[dict exists $after $id] ? min([dict get $after $id], $now) : $now}]
    }
  }
  set best {}
  foreach trial $trials {
    lassign $trial id pin changes
    if {![dict exists $after $id]} {
      error "eco_finish: trial $id ($pin) was not timed"
    }
    set score [dict get $after $id]
    set base [dict get $before $id]
    if {$score < $base + $gain_floor} {
      continue
    }
    if {![dict exists $best $pin] || $score > [lindex [dict get $best $pin] 2]} {
      dict set best $pin [list $changes $base $score]
    }
  }
  return $best
}

proc worst_timing {timing label} {
  global hold_corners
  set misses {}
  foreach corner $hold_corners {
    set worst_setup 1e6
    set worst_hold 1e6
    set setup_misses 0
    set hold_misses 0
    foreach line [dict get $timing $corner] {
      if {[lindex $line 0] ne "slack"} {
        continue
      }
      # A lockup latch that borrows reads a setup slack of 0, and is left out of the setup figure
      set latch [regexp {^(DLL|DHL)} [master_of [file dirname [lindex $line 1]]]]
      set hold [number [lindex $line 2]]
      set setup [number [lindex $line 3]]
      if {!$latch} {
        set worst_setup [expr {min($worst_setup, $setup)}]
      }
      set worst_hold [expr {min($worst_hold, $hold)}]
      if {$setup < 0} {
        dict set misses [lindex $line 1] 1
      }
      if {$hold < 0} {
        dict set misses [lindex $line 1] 1
      }
    }
    puts [format "eco_finish: %s, %s: worst setup %.2f ps (latches aside), worst hold %.2f ps over every mode" $label $corner $worst_setup $worst_hold]
  }
  return [dict size $misses]
}

set timing [time_corners eco_finish 1 [list HOLD_PROBES=0 HOLD_BRANCH_LIMIT=$setup_target "HOLD_BRANCH_SESSION=func SS"]]
worst_timing $timing "as the hold cell rounds left it"
set short [short_inputs $timing]
puts "eco_finish: [llength $short] register inputs under $setup_target ps of setup"
set swaps 0
if {[llength $short]} {
  set trials {}
  foreach entry $short {
    puts "eco_finish: [lindex $entry 0]: front cell [expr {[lindex $entry 1] eq "" ? "none" : [lindex $entry 1]}], branch [expr {[llength [lindex $entry 2]] ? [lindex $entry 2] : "none"}]"
    lappend trials {*}[input_trials $entry [llength $trials]]
  }
  set trial_file $build/eco_finish_trials.txt
  set channel [open $trial_file w]
  puts $channel [join $trials \n]
  close $channel
  puts "eco_finish: [llength $trials] trials"
  set timing [time_corners eco_finish 2 [list HOLD_PROBES=0 HOLD_TRIALS=$trial_file]]
  dict for {pin choice} [best_trials $trials $timing] {
    lassign $choice changes base score
    foreach {cell_name master} $changes {
      set inst [db_inst $cell_name]
      set old [[$inst getMaster] getName]
      set new_master [$db findMaster $master]
      if {[$new_master getWidth] != [[$inst getMaster] getWidth]} {
        error "eco_finish: $master is not the size of $old"
      }
      if {![$inst swapMaster $new_master]} {
        error "eco_finish: $cell_name could not take $master"
      }
      incr swaps
      puts "eco_finish: $cell_name from $old to $master"
    }
    puts [format "eco_finish: %s: smaller of setup and hold %.2f ps before, %.2f ps after" $pin $base $score]
  }
}
puts "eco_finish: $swaps cells swapped"

narrow_trunk_layer M4

set timing [time_corners eco_finish 3 [list HOLD_PROBES=0]]
set misses [worst_timing $timing "after the swaps and the trunk"]
puts "eco_finish: $misses register inputs miss setup or hold in some mode and corner"
write_stage eco
