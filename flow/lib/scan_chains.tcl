# Scan chains stitched by placement, once the flops have their places

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops, by x
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [center $inst] x y
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
if {$count < $scan_chains} {
  error "scan: $count scan flops for $scan_chains chains"
}

# Serpentine bands of two rows keep each hop short
set band [expr {round(0.54 * $dbu)}]
proc band_order {members band direction} {
  set keyed {}
  foreach member $members {
    lassign $member x y inst
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set sorted [lsort -integer -index 1 $keyed]
  set sorted [lsort -integer -index 0 -$direction $sorted]
  return [lmap entry $sorted {lindex $entry 2}]
}

# Stripes
# The flops are cut into equal vertical stripes, one chain each, west to east. A chain climbs
# the west half of its stripe and comes back down the east half, so both of its ends lie near
# the south edge, where the scan ports are. SDFH drives only QN, so every chain inverts at each
# flop, and the patterns allow for that.
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set stripe [lrange $flops $first $last]
  set half [expr {[llength $stripe] / 2}]
  set up [band_order [lrange $stripe 0 [expr {$half - 1}]] $band increasing]
  set down [band_order [lrange $stripe $half end] $band decreasing]
  set order [concat $up $down]

  # Chain input
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }

  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }

  # Chain output
  # The RTL ties scan_out low, so the port leaves its tie net for the last flop's output.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  if {$tie_net ne "NULL"} {
    $scan_out disconnect
    foreach iterm [$tie_net getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy $tie
      }
    }
    if {![llength [$tie_net getITerms]] && ![llength [$tie_net getBTerms]]} {
      odb::dbNet_destroy $tie_net
    }
  }
  $scan_out connect $net
  lappend lengths [llength $order]
}
puts "scan: $scan_chains chains of [join $lengths {, }] flops"
