# Floorplan and scan targets of a placed level
source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/$::env(STAGE).odb"}]
read_db $odb_file

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "check_floorplan FAIL: $message"
}
proc note {message} {
  puts "check_floorplan: $message"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Targets from the specification
set start_utilization 54.0
set repair_allowance 10.0
set chain_limit 1000
set chain_balance 0.10
set edges_crd_engine {south {*}}
set edges_crd_top {west {snap_* res_* core_clk core_rst_n} north {ahb_* tap_*} south {scan_*}}

# Routing layers
# The limits file of the level gives the top signal and supply layers, and the flow must agree.
set handle [open signoff/$design.limits.toml]
set limits [read $handle]
close $handle
if {![regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer] ||
    ![regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer]} {
  fail "signoff/$design.limits.toml gives no routing layers"
} else {
  if {$max_layer ne $top_layer} {
    fail "the flow routes up to $max_layer, the limits allow $top_layer"
  }
  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        set level [$layer getRoutingLevel]
        set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
        if {(!$supply && $level > $top_level) || ($supply && $level != $supply_level)} {
          fail "pin [$bterm getName] on [$layer getName]"
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
            fail "supply wire of [$net getName] on [$layer getName]"
            break
          }
        }
      }
    }
  }
}

# Pin sides
set edges [set edges_$design]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  foreach {edge patterns} $edges {
    foreach pattern $patterns {
      if {$wanted eq "" && [string match $pattern $name]} {
        set wanted $edge
      }
    }
  }
  set box [$bterm getBBox]
  set side ""
  if {[$box yMin] == [$die yMin]} { set side south }
  if {[$box yMax] == [$die yMax]} { set side north }
  if {[$box xMin] == [$die xMin]} { set side west }
  if {[$box xMax] == [$die xMax]} { set side east }
  if {[llength [$bterm getBPins]] == 0} {
    fail "pin $name is not placed"
  } elseif {$wanted ne "" && $side ne $wanted} {
    fail "pin $name is on the [expr {$side eq "" ? "inside" : $side}] edge, not $wanted"
  }
}

# Macro orientation and channels
# As drawn (R0), the engine faces the spine with its south edge, so its macros stand nearer
# the north edge, unrotated, and each one's pin edge opens onto a clear channel.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {$design eq "crd_engine"} {
  if {[llength $macros] != 10} {
    fail "[llength $macros] macros, not 10"
  }
  foreach inst $macros {
    set name [$inst getName]
    set orientation [$inst getOrient]
    set box [$inst getBBox]
    if {$orientation ni {R0 MY}} {
      fail "macro $name is $orientation, not R0 or MY"
      continue
    }
    if {[$core yMax] - [$box yMax] > [$box yMin] - [$core yMin]} {
      fail "macro $name stands nearer the south edge, toward the spine"
    }
    if {abs(round([um [$box yMin]] / 2.16) * 2.16 - [um [$box yMin]]) > 0.001} {
      fail "macro $name is at y [um [$box yMin]], off the 2.16 um grid of rows and M4 tracks"
    }
    if {$orientation eq "R0"} {
      set channel [list [expr {[$box xMin] - round(($pin_channel - 0.5) * $dbu)}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
      set channel [list [$box xMax] [$box yMin] [expr {[$box xMax] + round(($pin_channel - 0.5) * $dbu)}] [$box yMax]]
    }
    lassign $channel x0 y0 x1 y1
    if {$x0 < [$core xMin] || $x1 > [$core xMax]} {
      fail "the pin channel of $name runs out of the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$other_box xMin] < $x1 && $x0 < [$other_box xMax] &&
          [$other_box yMin] < $y1 && $y0 < [$other_box yMax]} {
        fail "the pin channel of $name is blocked by [$other getName]"
      }
    }
  }
}

# Keep-outs
# Every gap between haloed macros, or between one and the core edge, that is narrower than a
# row pair block of 2.16 um must be under a hard blockage, and no cell may sit there or in a halo.
set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set keep_out {}
foreach box [macro_boxes $macro_halo] {
  lappend keep_out [lmap value $box {expr {round($value * $dbu)}}]
}
proc covered {x y} {
  global hard
  foreach box $hard {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}
set halo [expr {round($macro_halo * $dbu)}]
set row_block [expr {round(2.16 * $dbu)}]
set narrow 0
foreach inst $macros {
  set a [$inst getBBox]
  set neighbours {}
  foreach other $macros {
    if {$other ne $inst} {
      set b [$other getBBox]
      lappend neighbours [list [$other getName] [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    }
  }
  lappend neighbours [list "the core's east edge" [expr {[$core xMax] + $halo}] [$core yMin] [expr {[$core xMax] + $halo}] [$core yMax]]
  lappend neighbours [list "the core's north edge" [$core xMin] [expr {[$core yMax] + $halo}] [$core xMax] [expr {[$core yMax] + $halo}]]
  foreach neighbour $neighbours {
    lassign $neighbour other bx0 by0 bx1 by1
    set x_gap [expr {$bx0 - [$a xMax] - 2 * $halo}]
    set y_gap [expr {$by0 - [$a yMax] - 2 * $halo}]
    set x_overlap [expr {min([$a xMax], $bx1) - max([$a xMin], $bx0)}]
    set y_overlap [expr {min([$a yMax], $by1) - max([$a yMin], $by0)}]
    set middle {}
    if {$y_overlap > 0 && $x_gap > 0 && $x_gap < $row_block} {
      set middle [list [expr {([$a xMax] + $bx0) / 2}] [expr {max([$a yMin], $by0) + $y_overlap / 2}]]
    }
    if {$x_overlap > 0 && $y_gap > 0 && $y_gap < $row_block} {
      set middle [list [expr {max([$a xMin], $bx0) + $x_overlap / 2}] [expr {([$a yMax] + $by0) / 2}]]
    }
    if {[llength $middle]} {
      incr narrow
      if {![covered {*}$middle]} {
        fail "the narrow gap between [$inst getName] and $other has no keep-out"
      }
    }
  }
}
note "$narrow narrow gaps, [llength $hard] hard keep-outs"
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach zone [concat $keep_out $hard] {
    lassign $zone x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      incr intruders
      if {$intruders <= 10} {
        fail "cell [$inst getName] sits in a keep-out"
      }
      break
    }
  }
}

# Utilization outside the macros
# Cells (taps included) over the core less the haloed macros and the hard keep-outs. The level
# starts at the specification's 54%, and taps, port buffers and repair may add up to ten points.
set free [expr {[um [$core dx]] * [um [$core dy]]}]
foreach box [macro_boxes $macro_halo] {
  lassign $box x0 y0 x1 y1
  set free [expr {$free - ($x1 - $x0) * ($y1 - $y0)}]
}
foreach box $hard {
  lassign $box x0 y0 x1 y1
  set free [expr {$free - [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilization [expr {100.0 * $cell_area / $free}]
note [format "utilization %.1f%% (%.0f um2 of cells in %.0f um2 outside the macros)" $utilization $cell_area $free]
if {$utilization > $start_utilization + $repair_allowance} {
  fail [format "utilization %.1f%% is over %.0f%% plus %.0f points of repair" $utilization $start_utilization $repair_allowance]
}

# Scan chains
# Followed from each scan_in port through SI and QN. Unstitched flops only pass before the
# chains are built, when no SI is connected at all.
# From a net, through buffers and inverters, to the next scan flop or to a scan output
proc chain_step {net seen} {
  set nets [list $net]
  set visited [dict create [$net getId] 1]
  while {[llength $nets]} {
    set next_nets {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && ![dict exists $seen [$inst getName]]} {
          return [list flop $inst]
        }
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL" && ![dict exists $visited [$output getId]]} {
            dict set visited [$output getId] 1
            lappend next_nets $output
          }
        }
      }
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
    }
    set nets $next_nets
  }
  return [list none ""]
}

set scan_flops {}
set stitched 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      incr stitched
    }
  }
}
if {$stitched == 0} {
  note "[llength $scan_flops] scan flops, chains not stitched yet"
} else {
  set lengths {}
  set seen [dict create]
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
      continue
    }
    set net [$bterm getNet]
    set length 0
    set end ""
    while {$net ne "NULL"} {
      lassign [chain_step $net $seen] kind found
      if {$kind eq "flop"} {
        dict set seen [$found getName] 1
        incr length
        set net [[$found findITerm QN] getNet]
      } else {
        set end $found
        break
      }
    }
    if {$end ne "scan_out\[$chain\]"} {
      fail "chain $chain ends at [expr {$end eq "" ? "no port" : $end}], not scan_out\[$chain\]"
    }
    lappend lengths $length
  }
  note "chains of [join $lengths {, }] flops"
  if {[dict size $seen] != [llength $scan_flops]} {
    fail "[expr {[llength $scan_flops] - [dict size $seen]}] scan flops are on no chain"
  }
  if {[llength $lengths] != $scan_chains} {
    fail "[llength $lengths] chains, the flow asks for $scan_chains"
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest > $chain_limit} {
    fail "a chain of $longest flops, over $chain_limit"
  }
  if {$longest > (1 + $chain_balance) * $shortest} {
    fail "chains from $shortest to $longest flops, not within 10%"
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures in $odb_file"
  exit 1
}
puts "check_floorplan: $odb_file meets the floorplan and scan targets"
