# Top scan chains through the engines, stitched by placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set top_chains 64
set engine_chains 8
set chain_limit 1000
set balance_limit 0.10
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock port behind a clock pin, through clock gates and buffers
proc clock_root {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master_name [[$driver getMaster] getName]
    if {[regexp {^ICG} $master_name]} {
      return [clock_root [[$driver findITerm CLK] getNet]]
    }
    if {[regexp {^(BUF|CKINV|INV|HB)} $master_name]} {
      return [clock_root [[$driver findITerm A] getNet]]
    }
    error "scan: clock net [$net getName] is driven by [$driver getName] ($master_name)"
  }
  error "scan: clock net [$net getName] has no driver"
}

# Scan sink of a net, through buffers and inverters
proc scan_sink {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      return [list $bterm 0]
    }
  }
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set master_name [[[$iterm getInst] getMaster] getName]
    if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master_name])} {
      return [list $iterm 0]
    }
    if {$pin eq "A" && [regexp {^(BUF|INV|HB)} $master_name]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] eq "NULL"} {
        continue
      }
      set found [scan_sink [$output getNet]]
      if {[llength $found]} {
        return [list [lindex $found 0] [expr {[lindex $found 1] + [string match INV* $master_name]}]]
      }
    }
  }
  return {}
}

# Engine chain lengths, traced in the engine database
set engine_db [odb::dbDatabase_create]
odb::read_db $engine_db build/crd_engine/placed.odb
set engine_block [[$engine_db getChip] getBlock]
set engine_lengths {}
for {set c 0} {$c < $engine_chains} {incr c} {
  set net [[$engine_block findBTerm "scan_in\[$c\]"] getNet]
  set length 0
  while 1 {
    set found [scan_sink $net]
    if {![llength $found]} {
      error "scan: engine chain $c is broken after $length flops"
    }
    set sink [lindex $found 0]
    if {[string match *dbBTerm $sink]} {
      break
    }
    incr length
    set net [[[$sink getInst] findITerm QN] getNet]
  }
  if {[$sink getName] ne "scan_out\[$c\]"} {
    error "scan: engine chain $c ends on [$sink getName]"
  }
  lappend engine_lengths $length
}
odb::dbDatabase_destroy $engine_db

# TCK flops back to plain flops
# The TAP runs in every mode and its flops stay out of scan, so its flops without an
# asynchronous reset lose the scan enable that the flop swap gave them.
set restored 0
foreach inst [$block getInsts] {
  if {![regexp {^SDFHx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
    continue
  }
  if {[clock_root [[$inst findITerm CLK] getNet]] ne "tap_tck"} {
    continue
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  # The kit has no DFFHQNx4, which timing-driven placement can leave from an SDFHx4.
  set plain_master NULL
  for {set size $drive} {$size >= 1 && $plain_master eq "NULL"} {incr size -1} {
    set plain_master [$db findMaster DFFHQNx${size}_ASAP7_75t_$flavour]
  }
  if {$plain_master eq "NULL"} {
    error "scan: no plain flop for [$inst getName]"
  }
  odb::dbInst_destroy $inst
  set plain [odb::dbInst_create $block $plain_master $name]
  foreach {pin net} $nets {
    [$plain findITerm $pin] connect $net
  }
  $plain setLocation {*}$location
  $plain setOrient $orient
  $plain setPlacementStatus PLACED
  incr restored
}

# Hilbert curve index on a 65536 grid, for placement order
set die [$block getDieArea]
set grid_step [expr {max([$die dx], [$die dy]) / 65536.0 + 1e-9}]
proc hilbert {x y} {
  set index 0
  for {set s 32768} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    set index [expr {$index + $s * $s * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {65535 - $x}]
        set y [expr {65535 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Top scan flops by clock, each clock in Hilbert order
# Core flops come first and fabric flops last, so that at most one piece holds both clocks.
set synchronizer_inputs {}
set by_clock [dict create core_clk {} ahb_hclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $by_clock $root]} {
    error "scan: [$inst getName] is clocked by $root"
  }
  lassign [center $inst] x y
  set key [hilbert [expr {int(($x - [$die xMin]) / $grid_step)}] [expr {int(($y - [$die yMin]) / $grid_step)}]]
  dict lappend by_clock $root [list $key $inst]
  if {[string match *stage1_q* [$inst getName]]} {
    lappend synchronizer_inputs $inst
  }
}
set flops {}
set clock_of [dict create]
dict for {root members} $by_clock {
  foreach member [lsort -integer -index 0 $members] {
    lappend flops [lindex $member 1]
    dict set clock_of [lindex $member 1] $root
  }
}

# Chain ends
# Each chain ends on the core flop nearest its scan_out port, chosen before the pieces are cut,
# cheapest pairs first. The ports of the eastern columns stand far from the hub, and a chain
# that ended on a hub piece's flop gave its port up to 450 ps of wire: top-route-7's global
# route read scan_out[60] at -78 ps against the half period that the port keeps outside in
# mission mode too. The flop before it is a scan path of a whole period in shift only.
set end_pairs {}
for {set k 0} {$k < $top_chains} {incr k} {
  set port_box [[$block findBTerm "scan_out\[$k\]"] getBBox]
  set port_x [$port_box xCenter]
  set port_y [$port_box yCenter]
  foreach inst $flops {
    if {[dict get $clock_of $inst] ne "core_clk" || [string match *stage?_q* [$inst getName]]} {
      continue
    }
    lassign [center $inst] x y
    lappend end_pairs [list [expr {abs($x - $port_x) + abs($y - $port_y)}] $k $inst]
  }
}
set end_flop [dict create]
set end_taken [dict create]
foreach pair [lsort -integer -index 0 $end_pairs] {
  lassign $pair distance k inst
  if {[dict exists $end_flop $k] || [dict exists $end_taken $inst]} {
    continue
  }
  dict set end_flop $k $inst
  dict set end_taken $inst 1
}
unset end_pairs
set flops [lmap inst $flops {if {[dict exists $end_taken $inst]} continue; set inst}]
set count [llength $flops]

# Segments and their places
# The ordered flops are cut into 64 pieces, and each piece goes to the chain whose engine pin
# and scan_out port it lies closest to, cheapest pairs first.
set segments {}
for {set piece 0} {$piece < $top_chains} {incr piece} {
  set members [lrange $flops [expr {$piece * $count / $top_chains}] [expr {($piece + 1) * $count / $top_chains - 1}]]
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    lassign [center $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  lappend segments [list $members [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

set pairs {}
for {set k 0} {$k < $top_chains} {incr k} {
  set engine [$block findInst u_engine_[expr {$k / $engine_chains}]]
  lassign [[$engine findITerm "scan_out\[[expr {$k % $engine_chains}]\]"] getAvgXY] ok pin_x pin_y
  set port_box [[$block findBTerm "scan_out\[$k\]"] getBBox]
  dict set ends $k [list $pin_x $pin_y [$port_box xCenter] [$port_box yCenter]]
  for {set piece 0} {$piece < $top_chains} {incr piece} {
    lassign [lindex $segments $piece] members x y
    set cost [expr {abs($x - $pin_x) + abs($y - $pin_y) + abs($x - [$port_box xCenter]) + abs($y - [$port_box yCenter])}]
    lappend pairs [list $cost $k $piece]
  }
}
set chain_segment [dict create]
set taken [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair cost k piece
  if {[dict exists $chain_segment $k] || [dict exists $taken $piece]} {
    continue
  }
  dict set chain_segment $k $piece
  dict set taken $piece 1
}

# Lockup latch, placed beside the flop it feeds
proc add_lockup {name input root x y {master ""}} {
  global block latch_master
  if {$master eq ""} {
    set master $latch_master
  }
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm D] connect $input
  [$latch findITerm CLK] connect [[$block findBTerm $root] getNet]
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $output
  return $output
}

# Stitching
set lengths {}
set latches 0
for {set k 0} {$k < $top_chains} {incr k} {
  set e [expr {$k / $engine_chains}]
  set c [expr {$k % $engine_chains}]
  lassign [dict get $ends $k] pin_x pin_y port_x port_y
  set members [lindex $segments [dict get $chain_segment $k] 0]

  # The segment runs from the end nearer the engine pin toward the port.
  lassign [center [lindex $members 0]] first_x first_y
  lassign [center [lindex $members end]] last_x last_y
  if {abs($last_x - $pin_x) + abs($last_y - $pin_y) < abs($first_x - $pin_x) + abs($first_y - $pin_y)} {
    set members [lreverse $members]
  }

  # The flop nearest the port ends the segment, among those on the clock of the segment's end,
  # ahead of the chain's end flop.
  set last_index [expr {[llength $members] - 1}]
  set last_clock [dict get $clock_of [lindex $members end]]
  set best_index $last_index
  set best_distance {}
  for {set i 0} {$i < [llength $members]} {incr i} {
    set inst [lindex $members $i]
    if {[dict get $clock_of $inst] ne $last_clock} {
      continue
    }
    lassign [center $inst] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set best_index $i
    }
  }
  set nearest [lindex $members $best_index]
  set members [lreplace $members $best_index $best_index]
  lappend members $nearest
  # Every chain ends on its core end flop. A segment of fabric flops reaches it through a lockup
  # latch on ahb_hclk, so no fabric flop drives a scan_out port or a core_clk latch in front of
  # one: top-route-9 ended two chains on fabric flops through a core_clk latch at the port, and
  # sign-off's crossing check found those paths in func and bist, one of them from the source
  # of the register request's synchronizer.
  lappend members [dict get $end_flop $k]

  # A synchronizer's first stage must not drive the port or a crossing, so it trades places
  # with the flop before it.
  for {set i [expr {[llength $members] - 1}]} {$i > 0} {incr i -1} {
    set inst [lindex $members $i]
    set next [lindex $members [expr {$i + 1}]]
    if {$inst ni $synchronizer_inputs} {
      continue
    }
    if {$next eq "" || [dict get $clock_of $next] ne [dict get $clock_of $inst]} {
      set members [lreplace $members [expr {$i - 1}] $i $inst [lindex $members [expr {$i - 1}]]]
    }
  }

  # Engine chain out through a lockup latch on the engine clock
  set engine [$block findInst u_engine_$e]
  set engine_pin [$engine findITerm "scan_out\[$c\]"]
  if {[$engine_pin getNet] ne "NULL"} {
    error "scan: u_engine_$e pin scan_out\[$c\] is already connected"
  }
  set net [odb::dbNet_create $block "scan_engine_out_$k"]
  $engine_pin connect $net
  set root [clock_root [[$engine findITerm core_clk] getNet]]
  lassign [center [lindex $members 0]] x y
  set net [add_lockup scan_lockup_engine_$k $net $root $x $y]
  incr latches

  # Top flops, with a lockup latch wherever the clock changes
  set changes 0
  foreach inst $members {
    # At the first flop the engine's latch already serves the change.
    if {[dict get $clock_of $inst] ne $root} {
      if {$inst ne [lindex $members 0]} {
        lassign [center $inst] x y
        set name [expr {$changes ? "scan_lockup_clock_${k}_$changes" : "scan_lockup_clock_$k"}]
        set net [add_lockup $name $net $root $x $y]
        incr latches
      }
      set root [dict get $clock_of $inst]
      incr changes
    }
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }

  if {$root ne "core_clk"} {
    error "scan: chain $k ends on $root"
  }

  # Chain output
  # The RTL ties scan_out low, so the port leaves its tie net, which still serves other loads.
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  set tie_net [$scan_out getNet]
  if {$tie_net ne "NULL"} {
    $scan_out disconnect
    set left [$tie_net getITerms]
    if {[llength $left] == 1 && ![llength [$tie_net getBTerms]] && [string match TIE* [[[[lindex $left 0] getInst] getMaster] getName]]} {
      odb::dbInst_destroy [[lindex $left 0] getInst]
      odb::dbNet_destroy $tie_net
    } elseif {![llength [$tie_net getBTerms]] && [string match scan_out* [$tie_net getName]]} {
      # The tie net took a port's name and would clash with it in the netlist.
      $tie_net rename scan_tie_low
    }
  }
  $scan_out connect $net

  set length [expr {[lindex $engine_lengths $c] + [llength $members]}]
  lappend lengths $length
  puts [format "scan: chain %2d  engine %d chain %d  %4d + %3d = %4d flops  %d clock change(s)" \
    $k $e $c [lindex $engine_lengths $c] [llength $members] $length $changes]
}

# Limits
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set imbalance [expr {double($longest) / $shortest - 1}]
puts [format "scan: %d chains of %d to %d flops, imbalance %.2f%%, %d lockup latches, %d TCK flops left out" \
  $top_chains $shortest $longest [expr {100 * $imbalance}] $latches $restored]
if {$longest > $chain_limit} {
  error "scan: the longest chain has $longest flops, over $chain_limit"
}
if {$imbalance > $balance_limit} {
  error [format "scan: chains are %.1f%% out of balance" [expr {100 * $imbalance}]]
}
