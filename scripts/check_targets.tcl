# Specification targets that the sign-off command does not measure
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set engine_odb [expr {[info exists ::env(ENGINE_ODB)] ? $::env(ENGINE_ODB) : "build/crd_engine/$stage.odb"}]
set engine_start_odb [expr {[info exists ::env(ENGINE_START_ODB)] ? $::env(ENGINE_START_ODB) : "build/crd_engine/pdn.odb"}]
set top_odb [expr {[info exists ::env(TOP_ODB)] ? $::env(TOP_ODB) : "build/crd_top/$stage.odb"}]
set engine_report [expr {[info exists ::env(ENGINE_REPORT)] ? $::env(ENGINE_REPORT) : "build/signoff-engine/report.json"}]
set top_report [expr {[info exists ::env(TOP_REPORT)] ? $::env(TOP_REPORT) : "build/signoff-top/report.json"}]

# Targets from the specification
set start_utilization 54.0
set utilization_tolerance 1.0
set slvt_limit 32.0
set channel_limit 12.0
set ir_limit 2.4
set engine_count 8
set engine_halo 1.0
set edges_crd_top {west {snap_* res_* core_clk core_rst_n} north {ahb_* tap_*} south {scan_*}}
set edges_crd_engine {south {*}}

set failures 0
proc result {target figure limit passed} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts [format "check_targets %-34s %-14s %-14s %s" $target $figure $limit [expr {$passed ? "PASS" : "FAIL"}]]
}

proc missing {target path} {
  result $target "missing" $path 0
}

puts "check_targets: $stage databases ($engine_odb, $top_odb), placement start $engine_start_odb"

# Databases
# Each level goes into a database of its own, since the engine's abstract and the engine
# itself share one master name.
proc load {path} {
  if {![file exists $path]} {
    return ""
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [$db getChip]
}
set engine_chip [load $engine_odb]
set top_chip [load $top_odb]
set start_chip [load $engine_start_odb]

proc um {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc physical_only {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} ||
                [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] ||
                [string match DECAP* [$master getName]]}]
}

# Partition utilization at placement start
# Cells and taps over the core less the haloed macros and the hard keep-outs, as the floorplan
# sized it. One row pair more or less of outline moves the figure by about a point.
if {$start_chip eq ""} {
  missing engine_start_utilization_pct $engine_start_odb
} else {
  set block [$start_chip getBlock]
  set core [$block getCoreArea]
  set free [expr {[um $block [$core dx]] * [um $block [$core dy]]}]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      set free [expr {$free - ([um $block [$box getDX]] + 2 * $engine_halo) * ([um $block [$box getDY]] + 2 * $engine_halo)}]
    } else {
      set cell_area [expr {$cell_area + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
    }
  }
  # Partial blockages (the engine's channel density cap) keep their area for cells.
  foreach blockage [$block getBlockages] {
    set density [$blockage getMaxDensity]
    if {![$blockage isSoft] && ($density <= 0 || $density >= 100)} {
      set box [$blockage getBBox]
      set free [expr {$free - [um $block [$box getDX]] * [um $block [$box getDY]]}]
    }
  }
  set utilization [expr {100.0 * $cell_area / $free}]
  result engine_start_utilization_pct [format %.1f $utilization] \
    [format "%.0f +- %.0f" $start_utilization $utilization_tolerance] \
    [expr {abs($utilization - $start_utilization) <= $utilization_tolerance}]
}

# SLVT share of the cells
# Logic cells only, since taps, fill and decap have no threshold flavour that matters here.
proc slvt_count {chip} {
  set cells 0
  set slvt 0
  foreach inst [[$chip getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $slvt $cells]
}
set levels {}
foreach {name chip path} [list engine $engine_chip $engine_odb top $top_chip $top_odb] {
  if {$chip eq ""} {
    missing ${name}_slvt_pct $path
    continue
  }
  lassign [slvt_count $chip] slvt cells
  dict set levels $name [list $slvt $cells]
  set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
  result ${name}_slvt_pct [format "%.1f (%d/%d)" $share $slvt $cells] [format "<= %.0f" $slvt_limit] \
    [expr {$cells > 0 && $share <= $slvt_limit}]
}
if {[dict size $levels] == 2} {
  lassign [dict get $levels engine] engine_slvt engine_cells
  lassign [dict get $levels top] top_slvt top_cells
  set share [expr {100.0 * ($engine_count * $engine_slvt + $top_slvt) / ($engine_count * $engine_cells + $top_cells)}]
  result all_levels_slvt_pct [format %.1f $share] [format "<= %.0f" $slvt_limit] [expr {$share <= $slvt_limit}]
}

# Plain channels
# Between neighbouring engines of a row, and between the first column and the hub's cells
# beside it.
if {$top_chip eq ""} {
  missing channel_width_um $top_odb
} else {
  set block [$top_chip getBlock]
  set engines {}
  set cells {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set entry [list [um $block [$box xMin]] [um $block [$box yMin]] [um $block [$box xMax]] [um $block [$box yMax]]]
    if {[[$inst getMaster] isBlock]} {
      lappend engines $entry
    } elseif {[$inst isPlaced]} {
      lappend cells $entry
    }
  }
  set widest 0.0
  set worst ""
  set checked 0
  foreach engine $engines {
    lassign $engine x0 y0 x1 y1

    # Nearest engine to the east in the same row
    set east ""
    foreach other $engines {
      lassign $other ox0 oy0 ox1 oy1
      if {$ox0 >= $x1 && $oy0 < $y1 && $y0 < $oy1 && ($east eq "" || $ox0 < $east)} {
        set east $ox0
      }
    }
    if {$east ne ""} {
      incr checked
      if {$east - $x1 > $widest} {
        set widest [expr {$east - $x1}]
        set worst "engines at x [format %.2f $x1]"
      }
    }

    # Hub cells beside a first-column engine
    set west_engine 0
    foreach other $engines {
      lassign $other ox0 oy0 ox1 oy1
      if {$ox1 <= $x0 && $oy0 < $y1 && $y0 < $oy1} {
        set west_engine 1
      }
    }
    if {!$west_engine} {
      set hub_edge ""
      foreach cell $cells {
        lassign $cell cx0 cy0 cx1 cy1
        if {$cx1 <= $x0 && $cy0 < $y1 && $y0 < $cy1 && ($hub_edge eq "" || $cx1 > $hub_edge)} {
          set hub_edge $cx1
        }
      }
      incr checked
      if {$hub_edge eq ""} {
        set widest 1e9
        set worst "no hub cells west of the engine at x [format %.2f $x0]"
      } elseif {$x0 - $hub_edge > $widest} {
        set widest [expr {$x0 - $hub_edge}]
        set worst "hub and engine at x [format %.2f $x0]"
      }
    }
  }
  if {[llength $engines] != $engine_count} {
    result channel_width_um "[llength $engines] engines" "$engine_count engines" 0
  } else {
    result channel_width_um [format "%.2f" $widest] [format "<= %.0f" $channel_limit] [expr {$widest <= $channel_limit}]
    puts "check_targets: $checked channels, widest between $worst"
  }
}

# Pin edges
foreach {name chip path} [list crd_top $top_chip $top_odb crd_engine $engine_chip $engine_odb] {
  if {$chip eq ""} {
    missing ${name}_pin_edges $path
    continue
  }
  set block [$chip getBlock]
  set die [$block getDieArea]
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set port [$bterm getName]
    set wanted ""
    foreach {edge patterns} [set edges_$name] {
      foreach pattern $patterns {
        if {$wanted eq "" && [string match $pattern $port]} {
          set wanted $edge
        }
      }
    }
    set box [$bterm getBBox]
    set side ""
    if {[llength [$bterm getBPins]]} {
      if {[$box yMin] == [$die yMin]} { set side south }
      if {[$box yMax] == [$die yMax]} { set side north }
      if {[$box xMin] == [$die xMin]} { set side west }
      if {[$box xMax] == [$die xMax]} { set side east }
    }
    if {$wanted eq "" || $side ne $wanted} {
      lappend wrong "$port ([expr {$side eq "" ? "not on an edge" : $side}], wanted [expr {$wanted eq "" ? "none" : $wanted}])"
    }
  }
  result ${name}_pin_edges "[llength $wrong] of $count off" "0 off" [expr {$count > 0 && [llength $wrong] == 0}]
  foreach entry [lrange $wrong 0 9] {
    puts "check_targets: $name pin $entry"
  }
}

# IR drop of both levels
# Their drops add, so the sum of the two sign-off figures must stay within 3% at 1.25 times
# the peak load, which is 2.4% at the workload.
set drops {}
foreach {name path} [list engine $engine_report top $top_report] {
  if {![file exists $path]} {
    missing ir_drop_sum_pct $path
    continue
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp {"ir_drop_pct"\s*:\s*([-0-9.eE+]+)} $text -> drop]} {
    result ir_drop_sum_pct "no ir_drop_pct" $path 0
    continue
  }
  dict set drops $name $drop
}
if {[dict size $drops] == 2} {
  set sum [expr {[dict get $drops engine] + [dict get $drops top]}]
  result ir_drop_sum_pct [format "%.2f (%.2f+%.2f)" $sum [dict get $drops engine] [dict get $drops top]] \
    [format "<= %.1f" $ir_limit] [expr {$sum <= $ir_limit}]
}

if {$failures} {
  puts "check_targets: $failures FAIL"
  exit 1
}
puts "check_targets: all PASS"
