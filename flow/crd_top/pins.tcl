# Top pins, by interface edge
source flow/lib/setup.tcl
source flow/lib/pins.tcl
source flow/lib/floorplan.tcl
read_stage scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# West edge
# The result leaves from the south half and the snapshot enters the north half, with the core
# clock and reset between them, level with the spine. res_ready steers all 128 data flops
# within the 329 ps that the link leaves, so the result ports stand in 72 um just south of the
# spine with res_ready in their middle. Spread over the whole south half, with res_ready at
# one end, its tree missed by 110 ps.
set data [ports_matching res_data*]
set result [concat [lrange $data 0 63] res_valid res_ready res_last [lrange $data 64 end]]
set snapshot [concat snap_valid snap_ready snap_last [ports_matching snap_data*]]
set middle [expr {$die_height / 2}]
place_edge_pins $result left M4 [expr {$middle - 74}] [expr {$middle - 2}]
place_edge_pins {core_rst_n core_clk} left M4 [expr {$middle - 2}] [expr {$middle + 2}]
place_edge_pins $snapshot left M4 [expr {$middle + 2}] [expr {$die_height - $core_margin}]

# North edge, over the hub
set fabric [concat [ports_matching ahb_*] [ports_matching tap_*]]
place_edge_pins $fabric top M5 $core_margin [expr {$core_margin + $hub_width}]

# South edge
# Chain k runs through engine k / 8. The ports of a column's sixteen chains stand under the
# plain space west of that column (the hub for column 0, the channel before it for the rest),
# so the chains reach the spine up the hub and the channels and never cross an engine.
set engine_master [[lindex [macros_of crd_engine] 0] getMaster]
set engine_width [expr {double([$engine_master getWidth]) / $dbu}]
set hub_x1 [expr {$core_margin + $hub_width}]
place_edge_pins scan_en bottom M5 [expr {$hub_x1 - 4}] $hub_x1
for {set column 0} {$column < 4} {incr column} {
  set ports {}
  foreach engine [list $column [expr {$column + 4}]] {
    for {set chain [expr {8 * $engine}]} {$chain < 8 * $engine + 8} {incr chain} {
      lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
  }
  if {$column == 0} {
    set x0 [expr {$hub_x1 - 4 - $engine_channel}]
  } else {
    set x0 [expr {$hub_x1 + $column * $engine_width + ($column - 1) * $engine_channel}]
  }
  place_edge_pins $ports bottom M5 [expr {$x0 + 0.5}] [expr {$x0 + $engine_channel - 0.5}]
}

write_stage pins
