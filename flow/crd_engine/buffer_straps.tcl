# Register-file clock buffers onto a strap pair
# The clock stage stands each register-file clock buffer on the first M5 VDD strap east of its
# macro's clock pin. Beside the keep-out the core grid has no VSS strap west of that VDD
# strap, so the buffer's ground current ran 2.35 um along the M1 rail to the next VSS strap:
# engine-route-9 read 3.74 mV of VSS drop at register_file_clock_buffer_5 against the engine's
# 2.8 mV share. Each buffer that is not already between an adjacent VSS and VDD strap moves
# east, in its row, to the first such pair. Returns a list of {inst x y} in database units.
# Straps count as adjacent less than 0.2 um apart (the grid sets them 0.072 um apart).
proc strap_pair_moves {} {
  set block [ord::get_db_block]
  set adjacent [expr {round(0.2 * [$block getDbUnitsPerMicron])}]
  set straps {VDD {} VSS {}}
  foreach net_name {VDD VSS} {
    set columns {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M5"} {
          lappend columns [list [$shape xMin] [$shape xMax] [$shape yMin] [$shape yMax]]
        }
      }
    }
    dict set straps $net_name $columns
  }
  set moves {}
  foreach buffer [$block getInsts] {
    if {![string match register_file_clock_buffer_* [$buffer getName]]} {
      continue
    }
    set box [$buffer getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set y_low [$box yMin]
    set y_high [$box yMax]
    # Adjacent pairs that span the buffer's row, by their centre
    set pairs {}
    foreach vdd [dict get $straps VDD] {
      lassign $vdd vdd_low vdd_high vdd_bottom vdd_top
      if {$vdd_bottom > $y_low || $vdd_top < $y_high} {
        continue
      }
      foreach vss [dict get $straps VSS] {
        lassign $vss vss_low vss_high vss_bottom vss_top
        if {$vss_bottom > $y_low || $vss_top < $y_high} {
          continue
        }
        set gap [expr {max($vdd_low, $vss_low) - min($vdd_high, $vss_high)}]
        if {$gap >= 0 && $gap < $adjacent} {
          lappend pairs [list [expr {(min($vdd_low, $vss_low) + max($vdd_high, $vss_high)) / 2}] \
            [expr {min($vdd_low, $vss_low)}] [expr {max($vdd_high, $vss_high)}]]
        }
      }
    }
    # Already over a pair: both straps within the buffer's width
    set placed 0
    foreach pair $pairs {
      lassign $pair centre low high
      if {$low >= [$box xMin] && $high <= [$box xMax]} {
        set placed 1
      }
    }
    if {$placed} {
      continue
    }
    set target ""
    foreach pair [lsort -integer -index 0 $pairs] {
      set centre [lindex $pair 0]
      if {$centre - $width / 2 >= [$box xMin]} {
        set target $centre
        break
      }
    }
    if {$target eq ""} {
      error "eco: no VSS and VDD strap pair east of [$buffer getName]"
    }
    set row_x ""
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] == $y_low && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]} {
        set row_x [$row_box xMin]
        set site [[$row getSite] getWidth]
      }
    }
    if {$row_x eq ""} {
      error "eco: no row under [$buffer getName]"
    }
    set x [expr {$row_x + round(double($target - $width / 2 - $row_x) / $site) * $site}]
    lappend moves [list $buffer $x $y_low]
  }
  return $moves
}

# Cells other than the buffer that overlap a place of the given width at (x, y), by database units
proc overlapping_cells {buffer x y} {
  set block [ord::get_db_block]
  set box [$buffer getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set cells {}
  foreach inst [$block getInsts] {
    if {$inst eq $buffer} {
      continue
    }
    set other [$inst getBBox]
    if {[$other yMin] < $y + $height && [$other yMax] > $y && [$other xMin] < $x + $width && [$other xMax] > $x} {
      lappend cells $inst
    }
  }
  return $cells
}
