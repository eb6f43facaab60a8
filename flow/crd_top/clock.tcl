# Top clock trees
source flow/lib/setup.tcl
read_stage placed

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Engine columns
# The engines' clock pins face the spine, two to a column, and give the trunk its tap positions.
set engines {}
set spine_west {}
set pin_y {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [[$inst findITerm core_clk] getAvgXY] found x y
    dict lappend engines $x $inst
    lappend pin_y $y
    lappend spine_west [[$inst getBBox] xMin]
  }
}
set column_x [lsort -integer [dict keys $engines]]
if {[llength $column_x] != 4} {
  error "expected four engine columns, found [llength $column_x]"
}
set spine_y [expr {([tcl::mathfunc::min {*}$pin_y] + [tcl::mathfunc::max {*}$pin_y]) / 2}]
set spine_west [tcl::mathfunc::min {*}$spine_west]

proc nearest_column {x} {
  global column_x
  set best 0
  for {set column 1} {$column < [llength $column_x]} {incr column} {
    if {abs($x - [lindex $column_x $column]) < abs($x - [lindex $column_x $best])} {
      set best $column
    }
  }
  return $best
}

# Link port registers
# These are the registers right behind the snap_ and res_ pins, through buffers, and through
# inverters on the output side because the scan flops have only QN. Registers further in on
# the link paths stay on the hub branch, which is balanced to the same arrival.
proc link_registers {bterm} {
  set found {}
  set seen {}
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set front [list [$bterm getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $seen $inst]} {
          continue
        }
        dict set seen $inst 1
        if {[[$inst getMaster] isSequential]} {
          lappend found $inst
          continue
        }
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          continue
        }
        foreach other [$inst getITerms] {
          set wanted [expr {$input ? [$other isOutputSignal] : [$other isInputSignal]}]
          if {$wanted && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set front $next
  }
  return $found
}

set port_registers {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(snap|res)_} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    foreach inst [link_registers $bterm] {
      dict set port_registers $inst 1
    }
  }
}

# Sinks by branch
# The engines and every register east of the hub go to the tap of their column, the link
# registers to their own branch and the rest of the hub's registers to the hub branch. Sorting
# by module instead left the hub branch with leaves out along the spine (lockup latches and
# BIST stages), 440 ps of wire from the hub. A link register that placement put east of the
# hub goes with its column too: on the port branch, snap_ready's register at the spine hung
# alone on an upper buffer of that branch, 52 ps ahead of the mean.
set clock_net [[$block findBTerm core_clk] getNet]
set branches {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  if {[[$inst getMaster] isBlock] || $x > $spine_west} {
    dict lappend branches tap_[nearest_column $x] $iterm
  } elseif {[dict exists $port_registers $inst]} {
    dict lappend branches port $iterm
  } else {
    dict lappend branches hub $iterm
  }
}

proc add_buffer {name master x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc centre {iterms} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}

# Trunk
# The root sits where the spine meets the hub. A BUFx16f stands at each column centre on the
# spine's centre line and drives the next column. Each column's tap buffer takes the same net
# and drives its two engines directly and the column's spine tree through a buffer of its own.
set spine_y [expr {double($spine_y) / $dbu}]
set spine_west [expr {double($spine_west) / $dbu}]
set root [add_buffer clock_root_buffer BUFx16f_ASAP7_75t_L $spine_west $spine_y]
[$root findITerm A] connect $clock_net
set root_net [add_net clock_trunk_root]
[$root findITerm Y] connect $root_net

set trunk $root_net
set branch_buffers {}
for {set column 0} {$column < 4} {incr column} {
  set x [expr {double([lindex $column_x $column]) / $dbu}]
  set tap [add_buffer clock_tap_buffer_$column BUFx12f_ASAP7_75t_L [expr {$x + 1.0}] $spine_y]
  [$tap findITerm A] connect $trunk
  set tap_net [add_net clock_tap_$column]
  [$tap findITerm Y] connect $tap_net
  set spine [add_buffer clock_spine_buffer_$column BUFx12f_ASAP7_75t_L [expr {$x + 4.0}] $spine_y]
  [$spine findITerm A] connect $tap_net
  set spine_net [add_net clock_spine_$column]
  [$spine findITerm Y] connect $spine_net
  foreach iterm [dict get $branches tap_$column] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      $iterm connect $tap_net
    } else {
      $iterm connect $spine_net
    }
  }
  dict set branch_buffers tap_$column $tap
  dict set branch_buffers spine_$column $spine
  if {$column < 3} {
    set stage [add_buffer clock_trunk_buffer_$column BUFx16f_ASAP7_75t_L [expr {$x - 2.0}] $spine_y]
    [$stage findITerm A] connect $trunk
    set trunk [add_net clock_trunk_$column]
    [$stage findITerm Y] connect $trunk
  }
}

# Trunk wiring
# The trunk's segments run 130 um along the spine, where the link's wires crowd M4 and M6. At
# the default width the router moved them between M2, M4 and M6 from one route to the next,
# and the engine columns with them by up to 100 ps (runs/top-route-8.rst). Wide wires on M4
# to M7 keep each segment's resistance low on whichever of those layers it takes. The widths
# are entries of the kit's width tables, and wires that wide need 0.072 um of spacing. The
# extraction rules, though, give a wide wire the resistance of a minimum-width one
# (runs/top-eco-15.rst), and the router laid other wires closer to the wide M4 segments than
# that spacing, so the ECO stage draws them at M4's own width (flow/crd_top/trunk_narrow.tcl).
create_ndr -name clock_trunk -width {M4:M5 0.12 M6:M7 0.16} -spacing {M4:M7 0.072}
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}

# Hub and link branches
# Both start from the root net. Their buffers stand on the spine's centre line west of the
# engines, at the x of their sinks' centre.
foreach branch {hub port} {
  lassign [centre [dict get $branches $branch]] x y
  set x [expr {min($x, $spine_west - 2.0)}]
  set buffer [add_buffer clock_${branch}_buffer BUFx12f_ASAP7_75t_L $x $spine_y]
  [$buffer findITerm A] connect $root_net
  set branch_net [add_net clock_$branch]
  [$buffer findITerm Y] connect $branch_net
  foreach iterm [dict get $branches $branch] {
    $iterm connect $branch_net
  }
  dict set branch_buffers $branch $buffer
}
detailed_placement

# Nets below the branches
# Clock gates and the TCK inverter start nets of their own, and each needs a tree, so every
# net that a gate or inverter drives from a clock net is listed for the builder.
proc clock_nets_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found [[$output getNet] getName]
        lappend found {*}[clock_nets_below [$output getNet]]
      }
    }
  }
  return $found
}

set tree_nets {}
foreach branch {hub port spine_0 spine_1 spine_2 spine_3} {
  set net [[[dict get $branch_buffers $branch] findITerm Y] getNet]
  lappend tree_nets [$net getName] {*}[clock_nets_below $net]
}
foreach name {ahb_hclk tap_tck} {
  lappend tree_nets $name {*}[clock_nets_below [$block findNet $name]]
}

# Leaf clusters of at most 12 registers within 15 um. With the builder's own choice for the
# link port branch, leaves of up to 30 registers across 40 um put res_data[55] 56 ps ahead of
# the mean at the slow corner and behind it at the fast one, and hold repair then padded the
# res_ready paths that setup needed. Small leaves load every leaf buffer alike. They also keep
# the BIST fail flags' leaves short along the spine, which with the builder's own diameter ran
# up to 119 um, with 93 ps of clock slew at the typical corner against 60.
clock_tree_synthesis -clk_nets [join [lsort -unique $tree_nets]] -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} -sink_clustering_enable \
  -sink_clustering_size 12 -sink_clustering_max_diameter 15
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Leaves split along x
# Each net whose name matches the pattern is split into runs of registers along x without a gap
# wider than gap um, and each run into groups of at most limit registers, each behind a BUFx4
# at its group's centre; buffers and inverters stay on the net.
proc split_leaves {pattern prefix limit gap} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach net [$block getNets] {
    if {![string match $pattern [$net getName]]} {
      continue
    }
    set registers {}
    set buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[[$iterm getInst] getMaster] isSequential]} {
        lassign [$iterm getAvgXY] found x y
        lappend registers [list $x $iterm]
      } else {
        incr buffers
      }
    }
    set registers [lsort -integer -index 0 $registers]
    if {![llength $registers]} {
      continue
    }

    # Runs along x without a gap wider than gap um
    set runs {}
    set run {}
    set last_x ""
    foreach entry $registers {
      set x [lindex $entry 0]
      if {$last_x ne "" && $x - $last_x > $gap * $dbu} {
        lappend runs $run
        set run {}
      }
      lappend run [lindex $entry 1]
      set last_x $x
    }
    if {[llength $run]} {
      lappend runs $run
    }
    # Registers on a net that also feeds the tree's next level get a leaf of their own: in
    # top-route-9 five fail flags on such a net of the fail flags' tree read 68.2 ps of clock
    # slew at the typical corner.
    if {[llength $runs] <= 1 && [llength $registers] <= $limit && !$buffers} {
      continue
    }

    foreach run $runs {
      set count [llength $run]
      set groups [expr {($count + $limit - 1) / $limit}]
      for {set group 0} {$group < $groups} {incr group} {
        set first [expr {$group * $count / $groups}]
        set last [expr {($group + 1) * $count / $groups - 1}]
        set iterms [lrange $run $first $last]
        lassign [centre $iterms] x y
        set name ${prefix}_[incr split]
        set buffer [add_buffer ${name}_buffer BUFx4_ASAP7_75t_L $x $y]
        [$buffer findITerm A] connect $net
        set leaf [add_net ${name}_net]
        [$buffer findITerm Y] connect $leaf
        foreach iterm $iterms {
          $iterm disconnect
          $iterm connect $leaf
        }
      }
    }
  }
  puts "clock: $split $prefix buffers"
  sta::network_changed_non_sdc
  sta::find_timing
}
source flow/crd_top/clock_leaves.tcl

# Whether an instance's outputs drive any input: the builder's dummy loads (clkload*) drive none
proc drives_loads {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          return 1
        }
      }
      if {[llength [[$iterm getNet] getBTerms]]} {
        return 1
      }
    }
  }
  return 0
}

# Registers of the given nets go onto leaves of at most limit registers within a span (width
# plus height) of span um, each behind a BUFx4 at its cluster's centre (pin_clusters in
# flow/crd_top/clock_leaves.tcl); buffers, inverters and clock gates stay on the net. A net is
# split where its registers make more than one cluster or share the net with a buffer or
# inverter of the tree's next level; with mixed_only, only in the second case. Clock gates on
# a leaf sit at the level of its registers, as the balance stage expects.
proc cluster_leaves {nets prefix limit span mixed_only} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  set added 0
  set split 0
  foreach net $nets {
    set entries {}
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lassign [$iterm getAvgXY] found x y
        lappend entries [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $iterm]
      } elseif {[regexp {^(BUF|INV)} [$master getName]] && [drives_loads [$iterm getInst]]} {
        incr others
      }
    }
    if {![llength $entries] || ($mixed_only && !$others)} {
      continue
    }
    set clusters [pin_clusters $entries $limit $span]
    if {[llength $clusters] <= 1 && !$others} {
      continue
    }
    incr split
    foreach cluster $clusters {
      set iterms [lmap entry $cluster {lindex $entry 2}]
      lassign [centre $iterms] x y
      set name ${prefix}_[incr index]
      while {[$block findInst ${name}_buffer] ne "NULL"} {
        set name ${prefix}_[incr index]
      }
      set buffer [add_buffer ${name}_buffer BUFx4_ASAP7_75t_L $x $y]
      [$buffer findITerm A] connect $net
      set leaf [add_net ${name}_net]
      [$buffer findITerm Y] connect $leaf
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $leaf
      }
      incr added
    }
  }
  puts "clock: $split nets split, $added $prefix buffers"
  sta::network_changed_non_sdc
  sta::find_timing
}

# TAP leaves
# The builder ends tap_tck's H-tree at sub-regions of up to 15 sinks without leaf clusters, so
# each BUFx8 of its last level drove 11 to 20 of the TAP registers, which lie along 185 um of
# the spine; 105 of their clock pins read over 60 ps of slew at the slow corner
# (runs/top-clock-2.rst). A split into groups of six along x alone left one leaf
# (tap_leaf_9_net) over TAP registers in both directions, whose clock pins read up to 79.9 ps
# at the typical corner against 60 (runs/top-eco-11.rst). The registers now go onto clusters
# of at most six within 20 um in both directions.
set tap_nets {}
foreach net [$block getNets] {
  if {[string match clknet_*tap_tck [$net getName]]} {
    lappend tap_nets $net
  }
}
cluster_leaves $tap_nets tap_leaf 6 20 0

# BIST fail flag leaves
# The fail flags' gated clock gets the same H-tree without leaf clusters, and its leaves
# mixed flags of different engine columns: in top-route-7 one BUFx8 drove flags at x 109 and
# 236 to 239 um, and 51 of these clock pins read up to 84.3 ps of slew at the typical
# corner against 60. Its leaves are split where the flags are more than 15 um apart.
split_leaves *u_mbist.capture_clock fail_leaf 6 15

# Registers on inner nets
# The builder also hangs some registers on nets that drive the tree's next level, one level
# ahead of their neighbours and on a longer net: u_spine.col_ld_data[913], on an inner net of
# spine 1's tree, read 63.6 ps of clock slew at the typical corner against 60 in
# runs/top-eco-11.rst. Such registers get leaves of their own.
cluster_leaves [clock_tree_nets [[$block findBTerm core_clk] getNet]] inner_leaf 12 20 1

# AHB leaves
# ahb_hclk's tree (106 sinks) gets the same H-tree, whose leaf buffers stood near the middle
# of a sink region that its two lockup latches at chain ends, placed beside the core flops
# that they feed, stretch far east of the AHB slave's registers. Its leaf nets then ran up
# to 120 um north and 350 um east of their buffers. In top-route-12, where only the ECO split
# them, the slow corner's hold on placement parasitics read -138.4 ps at
# u_ahb_slave.write_scratch_q, whose clock came 150 ps after the mean arrival that the AHB
# input delays count from. Here, as the ECO did before (flow/crd_top/clock_leaves.tcl),
# each such latch moves beside the flop that feeds it, and the registers go onto leaves of
# at most 12 within a span of 20 um.
set moved [llength [move_lockup_latches ahb_hclk]]
set split [split_clock_leaves ahb_hclk ahb_leaf 12 20]
puts "clock: $moved ahb_hclk lockup latches moved, $split ahb_leaf buffers"
sta::find_timing
detailed_placement
estimate_parasitics -placement

# Balance
# Every top register and every engine's internal flops should see one arrival. The engine view
# gives its clock insertion, so each tap is first delayed to bring its engines level with those
# of the latest column, and each spine, hub and link branch is then delayed to meet them.
set channel [open build/crd_engine/crd_engine_[dict get $corner_roles $corner].lib]
set library [read $channel]
close $channel
set start [string first {pin("core_clk")} $library]
set text [string range $library $start [string first {pin(} $library [expr {$start + 10}]]]
regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> insertion_min
regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> insertion_max
set insertion [expr {($insertion_min + $insertion_max) / 2.0}]

proc arrival {pin} {
  set pin [get_pins $pin]
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

proc delay_input {buffer count name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set input [$buffer findITerm A]
  lassign [$buffer getLocation] x y
  set net [$input getNet]
  $input disconnect
  for {set i 0} {$i < $count} {incr i} {
    set delay [add_buffer ${name}_$i BUFx2_ASAP7_75t_L [expr {double($x) / $dbu + 0.54 * $i}] [expr {double($y) / $dbu + 0.27}]]
    [$delay findITerm A] connect $net
    set net [add_net ${name}_net_$i]
    [$delay findITerm Y] connect $net
  }
  $input connect $net

  # OpenSTA's incremental levelling lost track of the lockup latches after these edits
  # (STA-2300), so the timing graph is built again.
  sta::network_changed_non_sdc
  sta::find_timing
}

# Sinks of each branch after the tree: the registers at the ends of the built nets
proc branch_sinks {branch} {
  global branches
  set found {}
  foreach iterm [dict get $branches $branch] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend found $iterm
    }
  }
  return $found
}

proc engine_arrival {column} {
  global branches insertion
  set engines {}
  foreach iterm [dict get $branches tap_$column] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend engines $iterm
    }
  }
  return [expr {[mean_arrival $engines] + $insertion}]
}

# One padding buffer is measured once in place, and each branch then gets the whole number of
# buffers nearest to its shortfall.
set probe [dict get $branch_buffers hub]
set before [arrival [$probe getName]/Y]
delay_input $probe 1 clock_probe
estimate_parasitics -placement
set step [expr {[arrival [$probe getName]/Y] - $before}]
puts [format "padding buffer %.1f ps" $step]

set engine_times {}
for {set column 0} {$column < 4} {incr column} {
  lappend engine_times [engine_arrival $column]
}
set target [tcl::mathfunc::max {*}$engine_times]
for {set column 0} {$column < 4} {incr column} {
  set count [expr {round(($target - [lindex $engine_times $column]) / $step)}]
  puts [format "column %d engines %.1f ps, %d tap padding buffers" $column [lindex $engine_times $column] $count]
  delay_input [dict get $branch_buffers tap_$column] $count clock_tap_delay_$column
}
estimate_parasitics -placement

set target 0.0
for {set column 0} {$column < 4} {incr column} {
  set target [expr {$target + [engine_arrival $column] / 4.0}]
}
foreach branch {hub port spine_0 spine_1 spine_2 spine_3} {
  if {[string match spine_* $branch]} {
    set sinks [branch_sinks tap_[string index $branch end]]
  } else {
    set sinks [branch_sinks $branch]
  }
  set shortfall [expr {$target - [mean_arrival $sinks]}]
  set count [expr {max(0, round($shortfall / $step))}]
  if {$branch eq "hub"} {
    incr count -1
  }
  puts [format "%s %.1f ps short of %.1f ps, %d padding buffers" $branch $shortfall $target $count]
  delay_input [dict get $branch_buffers $branch] $count clock_${branch}_delay
}
detailed_placement
estimate_parasitics -placement

# Legalizing spreads the padding buffers, so each branch is measured again and takes one more
# buffer where it is still more than half a buffer short.
foreach branch {hub port spine_0 spine_1 spine_2 spine_3} {
  if {[string match spine_* $branch]} {
    set sinks [branch_sinks tap_[string index $branch end]]
  } else {
    set sinks [branch_sinks $branch]
  }
  set shortfall [expr {$target - [mean_arrival $sinks]}]
  set count [expr {max(0, round($shortfall / $step))}]
  puts [format "%s %.1f ps short after legalizing, %d more" $branch $shortfall $count]
  delay_input [dict get $branch_buffers $branch] $count clock_${branch}_trim
}
detailed_placement

# Timing with the built trees
# The SDC is read again once the trees exist, so that port budgets count from the registers'
# mean clock arrival. Reading it also restores the platform's clock wire model, which the tree
# was not built with, so M5 is set again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

detailed_placement
check_placement

estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
write_stage clock
