# Top: compact leaves for a small clock tree, in the clock stage and again in the ECO
# top-route-10's clock stage gave ahb_hclk's H-tree (106 sinks) eight leaf buffers near the
# middle of its sink region, which the two ahb_hclk scan lockup latches at the ends of chains
# 23 and 61 (x = 302 and 442 um) had stretched east, while the AHB slave's registers sit at
# x = 18 to 45 um, y = 256 to 269 um. Its leaf nets then ran up to 120 um north and 350 um
# east from their buffers, and the extracted top read 81 clock pins over the 320 ps slew
# limit, up to 658 ps (runs/top-eco-10.rst). Here each such lockup latch moves beside the flop
# that feeds it, on its own clock's side of the crossing, and every leaf net of the tree is
# split into clusters of registers, each behind a buffer at its centre, so that the long wire
# runs between buffers and each register sees a short leaf.

# Nets of a clock tree from its root net, through buffers, inverters and clock gates
proc clock_tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets {*}[clock_tree_nets [$output getNet]]
      }
    }
  }
  return $nets
}

# The register that drives a net, through buffers and delay cells
proc data_source {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[[$driver getMaster] isSequential]} {
      return $driver
    }
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Lockup latches on the tree move beside the instance that drives their D input. Returns the
# moved latches' names; place_changed legalizes them with the new cells.
proc move_lockup_latches {root} {
  global eco_free
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tree [clock_tree_nets [[$block findBTerm $root] getNet]]
  set moved {}
  foreach net $tree {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match DLL* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set source [data_source [[$inst findITerm D] getNet]]
      if {$source eq ""} {
        continue
      }
      lassign [$inst getLocation] old_x old_y
      lassign [$source getLocation] x y
      set distance [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
      if {$distance < 20} {
        continue
      }
      $inst setLocation $x $y
      lappend eco_free [$inst getName]
      lappend moved [$inst getName]
      puts [format "clock leaves: %s moves %.1f um to %s" [$inst getName] $distance [$source getName]]
    }
  }
  return $moved
}

# Clusters of at most limit pins whose box spans at most span um (width plus height), by
# halving along the longer side at the median
proc pin_clusters {entries limit span} {
  set xs [lmap entry $entries {lindex $entry 0}]
  set ys [lmap entry $entries {lindex $entry 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $entries] <= $limit && $width + $height <= $span} {
    return [list $entries]
  }
  set index [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $index $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [pin_clusters [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [pin_clusters [lrange $sorted $half end] $limit $span]]
}

# Every net of the tree that clocks registers hands them to cluster buffers, so that the tree
# keeps one more level on all its registers alike. Returns the number of buffers added.
proc split_clock_leaves {root prefix limit span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set added 0
  set index 0
  foreach net [clock_tree_nets [[$block findBTerm $root] getNet]] {
    # A leaf that this procedure made already, in the clock stage, stays as it is
    if {[string match ${prefix}_*_net [$net getName]]} {
      continue
    }
    set entries {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend entries [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $iterm]
    }
    if {![llength $entries]} {
      continue
    }
    set clusters [pin_clusters $entries $limit $span]
    foreach cluster $clusters {
      set sum_x 0.0
      set sum_y 0.0
      foreach entry $cluster {
        set sum_x [expr {$sum_x + [lindex $entry 0]}]
        set sum_y [expr {$sum_y + [lindex $entry 1]}]
      }
      set x [expr {$sum_x / [llength $cluster]}]
      set y [expr {$sum_y / [llength $cluster]}]
      incr added
      set name ${prefix}_[incr index]
      while {[$block findInst ${name}_buffer] ne "NULL"} {
        set name ${prefix}_[incr index]
      }
      set buffer [odb::dbInst_create $block $master ${name}_buffer]
      $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set leaf [odb::dbNet_create $block ${name}_net]
      $leaf setSigType CLOCK
      [$buffer findITerm Y] connect $leaf
      foreach entry $cluster {
        set iterm [lindex $entry 2]
        $iterm disconnect
        $iterm connect $leaf
      }
    }
    puts [format "clock leaves: %s, %d registers in %d clusters" [$net getName] [llength $entries] [llength $clusters]]
  }
  sta::network_changed_non_sdc
  return $added
}
