# Engine clock tree
source flow/lib/setup.tcl
read_stage placed
source flow/lib/clock_branches.tcl

set block [ord::get_db_block]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Register file clocks
# Their inputs need 50 ps of hold. We keep their clock pins off the tree while it is built, then
# give each register file a buffer beside its clock pins and feed that from the tree net whose
# arrival puts the pins about 50 ps ahead of the mean lane flop, instead of a hold buffer on
# each of its 200 inputs.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pins {}
    foreach name {rclk wclk} {
      set iterm [$inst findITerm $name]
      lappend pins $iterm
      $iterm disconnect
    }
    lappend macros [list $inst $pins]
  }
}

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels

# Record field gates
# Each group of eighteen gates clocks the same 64 lanes, so the tree builder puts every gate of
# a group, with its root buffer, at the lanes' centroid. In engine-route-5 every violation left
# after nine passes of detailed routing lay in the 2 um square beside the finished-record
# gates. We spread each group and its root buffers over a 6 x 3 grid about that spot, 3 um
# apart and eight rows high.
proc spread_gates {patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set names {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend names [$inst getName]
      }
    }
  }
  set gates {}
  foreach name [lsort -dictionary $names] {
    lappend gates [$block findInst $name]
  }

  set sum_x 0
  set sum_y 0
  foreach inst $gates {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set center_x [expr {$sum_x / [llength $gates]}]
  set center_y [expr {$sum_y / [llength $gates]}]

  set index 0
  foreach inst $gates {
    set x [expr {round($center_x + ($index % 6 - 2.5) * 3.0 * $dbu)}]
    set y [expr {round($center_y + ($index / 6 - 1) * 2.16 * $dbu)}]
    $inst setLocation $x $y
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      set load [$iterm getInst]
      if {$load ne $inst && [string match BUF* [[$load getMaster] getName]]} {
        $load setLocation [expr {$x + round(1.2 * $dbu)}] $y
      }
    }
    incr index
  }
  puts "spread [llength $gates] gates about [expr {$center_x / double($dbu)}] [expr {$center_y / double($dbu)}]"
}

spread_gates {g_record_gate*u_finished_gate.u_icg}
spread_gates {g_record_gate*u_prefetch_gate.u_icg g_record_gate*u_old_gate.u_icg}
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean arrival at the flops, and the arrival at every tree buffer's output
set arrivals {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
  if {[get_property $pin is_register_clock]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set flop_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set candidates [ungated_branches]

# First pick: the branch 75 ps ahead of the mean, allowing about 25 ps for the new buffer and
# its net. The pins are then measured and each buffer moves once to the branch that brings its
# register file nearest to 50 ps ahead.
# VDD strap columns on M5, where the register-file buffers stand
set dbu [$block getDefUnits]
set strap_columns {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach shape [$swire getWires] {
    if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M5"} {
      lappend strap_columns [expr {([$shape xMin] + [$shape xMax]) / 2}]
    }
  }
}
set strap_columns [lsort -integer -unique $strap_columns]

set buffers {}
set index 0
foreach macro $macros {
  lassign $macro inst pins
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] register_file_clock_buffer_$index]
  [$buffer findITerm A] connect [best_branch $candidates [expr {$flop_mean - 75}] $pin_x $pin_y]
  set branch [odb::dbNet_create $block register_file_clock_$index]
  $branch setSigType CLOCK
  [$buffer findITerm Y] connect $branch
  foreach iterm $pins {
    $iterm connect $branch
  }
  # Each buffer draws about 30 uW. Legalized beside the clock pin, at the end of a row that the
  # keep-out cuts, its rail reached a strap one way only, so it stands on the first VDD strap
  # east of the pin.
  set buffer_width [[$buffer getMaster] getWidth]
  set buffer_x $pin_x
  foreach column $strap_columns {
    if {$column - $buffer_width / 2 >= $pin_x + round($macro_halo * $dbu)} {
      set buffer_x [expr {$column - $buffer_width / 2}]
      break
    }
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  lappend buffers [list $buffer [lindex $pins 0] $pin_x $pin_y]
  incr index
}
estimate_parasitics -placement

foreach entry $buffers {
  lassign $entry buffer pin pin_x pin_y
  set name [$buffer getName]
  set offset [expr {[get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] arrival_max_rise] - \
    [get_property [get_pins $name/A] arrival_max_rise]}]
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [best_branch $candidates [expr {$flop_mean - 50 - $offset}] $pin_x $pin_y]
}
global_connect
detailed_placement

# Skew with the built tree
# The SDC is read again once the tree exists, so that port budgets count from the registers'
# mean clock arrival.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set report [open $build/clock_skew.rpt w]
puts $report [format "mean flop clock arrival %.1f ps" $flop_mean]
foreach macro $macros {
  lassign $macro inst pins
  set name [$inst getName]
  puts $report [format "%s rclk %.1f ps" $name [get_property [get_pins $name/rclk] arrival_max_rise]]
}
close $report
report_clock_skew >> $build/clock_skew.rpt
report_checks -path_delay min -to [get_pins {*u_macro/wdata_in* *u_macro/waddr_in* *u_macro/raddr_in*}] \
  -group_path_count 5 >> $build/clock_skew.rpt
check_placement

# Scan order by clock arrival, now that the arrivals are known
source flow/lib/scan_reorder.tcl

write_stage clock
