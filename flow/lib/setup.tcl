# OpenROAD session set-up for one level

set design $::env(DESIGN)
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
source flow/lib/kit.tcl
source flow/$design/setup.tcl
set_thread_count $::env(NUM_THREADS)

source $platform_dir/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# Abstracts of hardened levels below this one
if {[info exists block_lefs]} {
  foreach lef $block_lefs {
    read_lef $lef
  }
}

# The slow corner unless a stage asks for another (SS, TT or FF). Repair stages load the slow and
# fast corners together (CORNERS="SS FF"); views are written one corner a session.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : [list $corner]}]
set corner_roles {SS slow TT typical FF fast}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach each_corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $each_corner] : {}}]
  set libs [concat [kit_libs $each_corner {LVT SLVT}] $macro_libs]

  # Views of hardened levels below this one
  if {[info exists hardened_blocks]} {
    foreach block_name $hardened_blocks {
      lappend libs build/$block_name/${block_name}_[dict get $corner_roles $each_corner].lib
    }
  }
  foreach lib $libs {
    read_liberty {*}$corner_option $lib
  }
}

# Constraints, barred cells and wire models, once the design is linked
proc read_constraints {} {
  global sdc_files platform_dir dont_use_cells scan_paths_in_sdc
  foreach sdc $sdc_files {
    read_sdc $sdc
  }

  # The flow leaves the test controls free, so that repair buffers the scan enable tree and
  # sees the shift paths beside the mission paths. They switch only in test, where the shift
  # mode times them at 100 MHz, so their own paths are left out here.
  foreach port {scan_en test_mode} {
    if {[llength [get_ports -quiet $port]]} {
      unset_case_analysis [get_ports $port]
      set_false_path -from [get_ports $port]
    }
  }
  # At the top the test-mode bit comes from a TAP register, whose output pins carry the modes'
  # case analysis. Held constant, its net to the eight engines was never buffered and read
  # 780.9 ps of slew at sign-off (runs/top-route-7.rst).
  global test_control_pins
  if {[info exists test_control_pins]} {
    foreach pattern $test_control_pins {
      set pins [get_pins -quiet $pattern]
      if {[llength $pins]} {
        unset_case_analysis $pins
        set_false_path -through $pins
      }
    }
  }
  # Shift paths are repaired for hold only here; the shift mode times their setup at 100 MHz.
  # Between core_clk and ahb_hclk they matter only in shift, where both clocks come from the
  # tester, so in this unrelated pair they are left out altogether. A level whose SDC sets its
  # own scan exceptions keeps them instead.
  if {[info exists scan_paths_in_sdc] && $scan_paths_in_sdc} {
    set_dont_use $dont_use_cells
    source $platform_dir/setRC.tcl
    return
  }
  set scan_inputs [get_pins -quiet -hierarchical */SI]
  if {[llength $scan_inputs]} {
    set_false_path -setup -through $scan_inputs
  }
  if {[llength [get_ports -quiet scan_out*]]} {
    set_false_path -setup -to [get_ports scan_out*]
  }
  if {[llength [get_clocks -quiet ahb_hclk]] && [llength [get_clocks -quiet core_clk]]} {
    if {[llength $scan_inputs]} {
      set_false_path -hold -from [get_clocks core_clk] -through $scan_inputs -to [get_clocks ahb_hclk]
      set_false_path -hold -from [get_clocks ahb_hclk] -through $scan_inputs -to [get_clocks core_clk]
    }
    set_false_path -hold -from [get_clocks ahb_hclk] -to [get_ports -quiet scan_out*]
  }
  set_dont_use $dont_use_cells
  source $platform_dir/setRC.tcl
}

# Stage files
proc read_stage {stage} {
  global build
  read_db $build/$stage.odb
  read_constraints
}

proc write_stage {stage} {
  global build
  write_db $build/$stage.odb
}

# Cells that repair leaves on top of a hardened block, or outside the core, go to the nearest
# place 2 um beyond the block's edge that lies in the core and clear of every block and hard
# blockage, where the legalizer finds them a site. In top-route-8 repair_design put a wire
# repeater 25 um inside an engine, beyond the legalizer's reach (DPL-0036). In a later trial
# two BUFx16f wire repeaters stood on the core's north edge above an engine of the north row,
# outside the rows: the nearest rows there lie in the hub 100 um west or in the spine 120 um
# south, since the channels between engines are blocked, and legalization failed (DPL-0036).
proc move_off_blocks {} {
  global hardened_blocks
  if {![info exists hardened_blocks]} {
    return
  }
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set gap [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $hardened_blocks} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set keepouts $boxes
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    # Into the core first
    set inside_x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set inside_y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
    set outside [expr {$inside_x != $x || $inside_y != $y}]
    set x $inside_x
    set y $inside_y
    set over {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {!($x + $width <= $x0 || $x >= $x1 || $y + $height <= $y0 || $y >= $y1)} {
        set over $box
        break
      }
    }
    if {![llength $over]} {
      if {$outside} {
        $inst setLocation $x $y
        incr moved
      }
      continue
    }
    lassign $over x0 y0 x1 y1
    set best {}
    foreach place [list [list [expr {$x0 - $gap - $width}] $y] [list [expr {$x1 + $gap}] $y] \
      [list $x [expr {$y0 - $gap - $height}]] [list $x [expr {$y1 + $gap}]]] {
      lassign $place new_x new_y
      if {$new_x < [$core xMin] || $new_x + $width > [$core xMax] || \
        $new_y < [$core yMin] || $new_y + $height > [$core yMax]} {
        continue
      }
      set clear 1
      foreach keepout $keepouts {
        lassign $keepout k0 l0 k1 l1
        if {!($new_x + $width <= $k0 || $new_x >= $k1 || $new_y + $height <= $l0 || $new_y >= $l1)} {
          set clear 0
          break
        }
      }
      if {!$clear} {
        continue
      }
      set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $new_x $new_y]
      }
    }
    if {[llength $best]} {
      $inst setLocation [lindex $best 1] [lindex $best 2]
      incr moved
    } else {
      puts "flow: no place found off the hardened blocks for [$inst getName]"
    }
  }
  puts "flow: $moved cells moved off the hardened blocks or into the core"
}

# Guides of the clock trunk, by layer, from the last global route. A level that names its trunk
# nets stops here where one of them runs on a low layer.
proc check_trunk_layers {} {
  global trunk_nets trunk_low_layers
  if {![info exists trunk_nets]} {
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set low {}
  foreach name $trunk_nets {
    set net [$block findNet $name]
    set lengths {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
    }
    set text {}
    dict for {layer length} $lengths {
      set um [expr {double($length) / $dbu}]
      append text [format " %s %.1f" $layer $um]
      if {$layer in $trunk_low_layers && $um > 5.0} {
        lappend low "$name [format %.1f $um] um on $layer"
      }
    }
    puts "trunk guides: $name$text"
  }
  if {[llength $low]} {
    error "clock trunk on low layers: [join $low {, }]"
  }
}
