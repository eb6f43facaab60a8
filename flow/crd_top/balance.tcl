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

source flow/crd_top/balance_procs.tcl
balance_setup
report_balance before

# Rounds, each measured after legalizing and routing the changed nets, until no branch changes.
# The engine columns meet the column that is latest at the slow corner (balance_counts).
for {set round 1} {$round <= 4} {incr round} {
  lassign [balance_counts "round $round" latest] tap_counts branch_counts
  if {[lsearch -not -exact [concat $tap_counts $branch_counts] 0] < 0} {
    break
  }

  # These routes serve only the balance's parasitics; the routing stage routes afresh and
  # stops on any overflow. top-route-10's second round ended its incremental route with
  # congestion (GRT-0116).
  global_route -start_incremental
  apply_padding $tap_counts $branch_counts
  detailed_placement
  global_route -end_incremental -allow_congestion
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
  global_route -end_incremental -allow_congestion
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
