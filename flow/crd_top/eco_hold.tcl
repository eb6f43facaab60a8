# Routed top: hold cells placed from sign-off's own timing of each mode and corner
# The ECO rounds before this one read the SDC ahead of the extracted parasitics, so the port
# budgets counted from another reference register than sign-off's, and on top-route-13 they
# read hold -28.3 ps at the slow corner where sign-off read -17.2 ps. Their hold repair also
# took the HB4 delay cell (76 ps late at the slow corner) for every pin, which did not fit
# between the hold and setup slack of res_ready's result registers (9 to 19 ps apart), so it
# left them.
#
# Here each mode and corner is timed in a session of its own on the extracted routed top, as
# sign-off times it (flow/crd_top/hold_ends.tcl). Each register input under its hold target,
# or under its setup target with a hold cell in front that can give way, gets the chain of one
# to three ladder cells (at most one HB cell) in front of it, or with that hold cell as its
# first cell, that leaves the smaller of its hold and setup margins over every mode and corner largest.
# Clock buffer inputs over the slew target get a repeater halfway to their driver, and nets
# that run closer to the trunk's wide wires than the LEF allows are routed again. Changed nets
# are placed and routed as in the rounds before, and the loop times the result again, for up
# to three rounds of changes: on top-route-13 a reroute took 30 to 40 minutes.
unset -nocomplain ::env(CORNERS)
source flow/lib/setup.tcl
source flow/lib/eco_repair.tcl
source flow/crd_top/hold_sessions.tcl
set access_file $build/eco_hold_access_nets.txt
set access_nets [read_access_nets $access_file]
set eco_neighbour_scan_inputs 1
read_db $build/eco_rounds.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# Targets in ps, a margin for the rerouted wires, which the timing sessions see only in the next
# round
set hold_target 4.0
set setup_target 3.0
set clock_slew_target 300.0
# Ladder cells, measured on probes (flow/crd_top/hold_ends.tcl). On top-route-13's ECO database
# their late delays at the slow corner ran from 18.6 ps (BUFx3 SLVT) to 76.1 ps (HB4).
set ladder {BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx6f_ASAP7_75t_L BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L \
  BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_corners {SS TT FF}
set hold_modes {func shift bist}

# Delay cells by pin: {pin chain front} for every register input whose hold or setup slack is
# under its target at some mode and corner, where a chain of ladder cells in front of it, or one
# that starts with the hold cell in front of it (front) resized, leaves the smaller of the two
# margins larger.
# The chain with the largest smaller margin is taken, which centres the pin in its window.
proc choose_cells {timing} {
  global hold_target setup_target hold_corners
  set slacks {}
  set fronts {}
  set delays {}
  dict for {corner lines} $timing {
    foreach line $lines {
      switch [lindex $line 0] {
        slack {
          lassign $line -> pin hold setup front front_master
          set hold [number $hold]
          set setup [number $setup]
          if {[dict exists $slacks $pin $corner]} {
            lassign [dict get $slacks $pin $corner] other_hold other_setup
            set hold [expr {min($hold, $other_hold)}]
            set setup [expr {min($setup, $other_setup)}]
          }
          dict set slacks $pin $corner [list $hold $setup]
          if {$front ne ""} {
            dict set fronts $pin [list $front $front_master]
          }
        }
        delay {
          lassign $line -> master early late
          if {![dict exists $delays $master $corner]} {
            dict set delays $master $corner [list $early $late]
          }
        }
      }
    }
  }

  # Chains of one to three measured cells, at most one of them a delay cell
  set measured {}
  dict for {master by_corner} $delays {
    if {[llength [dict keys $by_corner]] == [llength $hold_corners]} {
      lappend measured $master
    }
  }
  set chains {}
  foreach first $measured {
    lappend chains [list $first]
    foreach second $measured {
      lappend chains [lsort [list $first $second]]
      foreach third $measured {
        lappend chains [lsort [list $first $second $third]]
      }
    }
  }
  set options {}
  foreach chain [lsort -unique $chains] {
    if {[llength [lsearch -all $chain HB*]] <= 1} {
      lappend options $chain
    }
  }

  # Early and late delay of a chain at a corner
  proc chain_delay {chain corner} {
    upvar delays delays
    set early 0.0
    set late 0.0
    foreach master $chain {
      lassign [dict get $delays $master $corner] cell_early cell_late
      set early [expr {$early + $cell_early}]
      set late [expr {$late + $cell_late}]
    }
    return [list $early $late]
  }

  set choices {}
  set short 0
  dict for {pin by_corner} $slacks {
    # A pin short of setup alone is worked on only where a hold cell in front can give way;
    # latches that borrow read a setup slack of 0.
    set front ""
    if {[dict exists $fronts $pin] && [lindex [dict get $fronts $pin] 1] in $measured} {
      set front [lindex [dict get $fronts $pin] 0]
    }
    set now 1e6
    set hold_now 1e6
    foreach corner $hold_corners {
      if {[dict exists $by_corner $corner]} {
        lassign [dict get $by_corner $corner] hold setup
        set now [expr {min($now, $hold - $hold_target, $setup - $setup_target)}]
        set hold_now [expr {min($hold_now, $hold - $hold_target)}]
      }
    }
    if {$now >= 0 || ($hold_now >= 0 && $front eq "")} {
      continue
    }
    set best ""
    set best_front ""
    set best_score $now
    foreach replace [expr {$front eq "" ? {0} : {0 1}}] {
      foreach chain $options {
        if {![llength $chain]} {
          continue
        }
        set score 1e6
        foreach corner $hold_corners {
          if {![dict exists $by_corner $corner]} {
            continue
          }
          lassign [dict get $by_corner $corner] hold setup
          lassign [chain_delay $chain $corner] early late
          if {$replace} {
            lassign [chain_delay [list [lindex [dict get $fronts $pin] 1]] $corner] front_early front_late
            set early [expr {$early - $front_early}]
            set late [expr {$late - $front_late}]
          }
          set score [expr {min($score, $hold + $early - $hold_target, $setup - $late - $setup_target)}]
        }
        if {$score > $best_score + 0.5} {
          set best $chain
          set best_front [expr {$replace ? $front : ""}]
          set best_score $score
        }
      }
    }
    if {$best eq "" && $best_front eq ""} {
      incr short
      puts "eco_hold: no chain helps $pin ([format %.1f [expr {-$now}]] ps short of a target)"
      continue
    }
    if {$best_score < 0} {
      puts "eco_hold: $pin stays [format %.1f [expr {-$best_score}]] ps short of a target"
    }
    lappend choices [list $pin $best $best_front]
  }
  puts "eco_hold: [llength $choices] register inputs get a delay chain, $short left as they are"
  return $choices
}

# A hold cell in front becomes the chain's first cell, and the rest go in right before the pin.
# Taking the cell out instead stopped the incremental global route (GRT-0703).
proc add_hold_cells {choices round} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  set resized 0
  foreach choice $choices {
    lassign $choice pin chain front
    if {$front ne ""} {
      set cell [get_cells -quiet $front]
      if {[llength $cell] != 1} {
        error "eco_hold: hold cell $front in front of $pin not found"
      }
      replace_cell $cell [lindex $chain 0]
      set chain [lrange $chain 1 end]
      incr resized
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
    lassign [$inst getLocation] x y
    foreach master $chain {
      set name hold_eco_${round}_[incr index]
      insert_buffer -buffer_cell $master -load_pins [get_pins $pin] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $name -net_name ${name}_net
    }
  }
  puts "eco_hold: $index cells added, $resized hold cells in front resized"
}

# A repeater halfway between a clock net's driver and the inputs over the target, driving those
proc add_clock_repeaters {timing round} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set by_net {}
  foreach line [dict get $timing SS] {
    if {[lindex $line 0] eq "clock_slew"} {
      lassign $line -> pin net slew
      if {![dict exists $by_net $net $pin]} {
        puts "eco_hold: clock input $pin at [format %.1f $slew] ps"
      }
      dict set by_net $net $pin 1
    }
  }
  set index 0
  dict for {net_name pin_set} $by_net {
    set pins [dict keys $pin_set]
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin [get_pins $pin]]
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {($driver_x + $sum_x / [llength $pins]) / 2.0 / $dbu}]
    set y [expr {($driver_y + $sum_y / [llength $pins]) / 2.0 / $dbu}]
    set name clock_repeater_${round}_[incr index]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [get_pins $pins] -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
    [[sta::sta_to_db_pin [get_pins [lindex $pins 0]]] getNet] setSigType CLOCK
  }
  return [dict size $by_net]
}

# Trunk neighbours
# Sign-off's routing check holds a wire beside the trunk's wide segments to the LEF's spacing for
# wide metal (0.072 um), which the router did not keep for wires that it laid next to them: 13
# M4 spacing markers on top-route-13. Nets with a wire that close on the same layer get a rule
# of that spacing and are routed again.
proc wire_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {![$box isVia]} {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc trunk_neighbours {spacing_um} {
  global trunk_nets
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spacing [expr {round($spacing_um * $dbu)}]
  set bin_size [expr {10 * $dbu}]
  set wide {}
  set trunk_ids {}
  foreach name $trunk_nets {
    set net [$block findNet $name]
    dict set trunk_ids [$net getId] 1
    foreach box [wire_boxes $net] {
      lassign $box layer x0 y0 x1 y1
      if {$layer in {M4 M5 M6 M7} && min($x1 - $x0, $y1 - $y0) > $spacing} {
        for {set bin [expr {$x0 / $bin_size}]} {$bin <= $x1 / $bin_size} {incr bin} {
          dict lappend wide $bin $box
        }
      }
    }
  }
  set found {}
  foreach net [$block getNets] {
    if {[dict exists $trunk_ids [$net getId]] || [$net isSpecial]} {
      continue
    }
    set near 0
    foreach box [wire_boxes $net] {
      lassign $box layer x0 y0 x1 y1
      for {set bin [expr {$x0 / $bin_size}]} {$bin <= $x1 / $bin_size && !$near} {incr bin} {
        if {![dict exists $wide $bin]} {
          continue
        }
        foreach other [dict get $wide $bin] {
          lassign $other other_layer a0 b0 a1 b1
          set gap_x [expr {max($a0, $x0) - min($a1, $x1)}]
          set gap_y [expr {max($b0, $y0) - min($b1, $y1)}]
          if {$other_layer eq $layer && $gap_x < $spacing && $gap_y < $spacing && ($gap_x > 0 || $gap_y > 0)} {
            set near 1
            break
          }
        }
      }
      if {$near} {
        break
      }
    }
    if {$near} {
      lappend found $net
    }
  }
  return $found
}

create_ndr -name trunk_neighbour -width {M4:M5 0.024 M6:M7 0.032} -spacing {M4:M7 0.072}
proc space_trunk_neighbours {} {
  set nets [trunk_neighbours 0.072]
  foreach net $nets {
    assign_ndr -ndr trunk_neighbour -net [$net getName]
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco_hold: [llength $nets] nets beside the trunk given its spacing: [lmap net $nets {$net getName}]"
  return [llength $nets]
}

for {set round 1} {$round <= 4} {incr round} {
  set timing [time_corners eco_hold $round]
  set choices [choose_cells $timing]
  set repeaters 0
  foreach line [dict get $timing SS] {
    if {[lindex $line 0] eq "clock_slew"} {
      incr repeaters
    }
  }
  # The trunk's neighbours are routed again in the first round only: a second route would
  # follow the same rule.
  set neighbours [llength [trunk_neighbours 0.072]]
  if {(![llength $choices] && !$repeaters && !($neighbours && $round == 1)) || $round == 4} {
    break
  }
  global_route -start_incremental
  record_layout
  if {$round == 1} {
    space_trunk_neighbours
  }
  set clock_nets [add_clock_repeaters $timing $round]
  add_hold_cells $choices $round
  puts "eco_hold: round $round, $clock_nets clock nets given a repeater, [llength $choices] delay cells"
  place_changed
  unroute_changed $access_nets
  global_route -end_incremental
  route_changed $access_file $access_nets
}

# Misses that the rounds leave are reported here and by sign-off.
set missed {}
foreach corner $hold_corners {
  foreach line [dict get $timing $corner] {
    if {[lindex $line 0] eq "slack" && [number [lindex $line 2]] < 0} {
      dict set missed [lindex $line 1] 1
    }
  }
}
set misses [dict size $missed]
puts "eco_hold: $misses register inputs miss hold in some mode and corner after [expr {$round - 1}] rounds, $neighbours nets within the trunk's spacing"
write_stage eco
