# Routed engine: register clock pin slew at the typical corner
# Sign-off holds every register clock pin to 60 ps at the typical corner, which the ECO session
# (slow and fast corners) does not load. engine-eco-10's sign-off found three old_bit_q flops of
# plane 17 (lanes 6, 7 and 14) at 60.3 to 60.6 ps, 17 to 20 um from the BUFx12f that drives
# their gated leaf net. A session at the typical corner alone lists the pins over 57 ps with the
# extracted wires (flow/crd_engine/clock_pins_typical.tcl); each listed net then gets one BUFx4f
# at the centre of its listed pins, which it drives with every pin of the net within 8 um of that
# centre. The new cells are placed and the changed nets routed, and the typical session runs
# again on the result, which fails the stage if a pin is still over 60 ps.
source flow/lib/setup.tcl
source flow/lib/eco_repair.tcl
set bar 57
set access_file $build/eco_clock_access_nets.txt
set access_nets [read_access_nets $access_file]

proc typical_pins {stage bar} {
  global build
  exec env CORNER=TT CORNERS=TT ECO_CLOCK_STAGE=$stage ECO_CLOCK_BAR_PS=$bar \
    openroad -no_init -exit flow/crd_engine/clock_pins_typical.tcl >& $build/eco_clock_pins_$stage.log
  set channel [open $build/eco_clock_pins_$stage.log]
  foreach line [split [read $channel] \n] {
    if {[string match "eco clock:*" $line]} {
      puts $line
    }
  }
  close $channel
  set channel [open $build/eco_clock_pins.txt]
  set pins [split [string trim [read $channel]] \n]
  close $channel
  return [lsearch -all -inline -not -exact $pins ""]
}

file copy -force $build/eco.odb $build/eco_clock_input.odb
set listed [typical_pins eco_clock_input $bar]
if {![llength $listed]} {
  puts "eco clock: no register clock pin over $bar ps at the typical corner"
  return
}

read_db $build/eco_clock_input.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
read_extracted $build/eco_clock_input.odb
report_repair "clock pins, extracted"

global_route -start_incremental
remove_fillers
record_layout
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set by_net {}
foreach entry $listed {
  dict lappend by_net [lindex $entry 1] [lindex $entry 0]
}
set index 0
dict for {net_name pin_names} $by_net {
  set x 0.0
  set y 0.0
  foreach name $pin_names {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]] getLocation] px py
    set x [expr {$x + double($px) / $micron / [llength $pin_names]}]
    set y [expr {$y + double($py) / $micron / [llength $pin_names]}]
  }
  set loads {}
  set net [get_nets -of_objects [get_pins [lindex $pin_names 0]]]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
    if {hypot(double($px) / $micron - $x, double($py) / $micron - $y) <= 8.0} {
      lappend loads $pin
    }
  }
  puts [format "eco clock: %s: BUFx4f at (%.2f, %.2f) um for %d pins (%s)" $net_name $x $y [llength $loads] \
    [join [lmap pin $loads {get_full_name $pin}] " "]]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $loads -location [list $x $y] \
    -buffer_name eco_clock_buffer_$index -net_name eco_clock_tap_$index
  incr index
}
report_repair "clock pins, buffered, extracted except on changed nets"
# The buffers move these flops' clock by a few picoseconds; any path that this leaves short is
# repaired with a small margin.
if {[worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 2
}
if {[worst_slack -min] < 0} {
  repair_timing -hold -hold_margin 2
}
report_repair "clock pins, after repair"

place_changed
unroute_changed $access_nets 0
global_route -end_incremental
route_changed $access_file $access_nets
write_stage eco
read_extracted $build/eco.odb
report_repair "clock pins, rerouted, extracted"

set over [typical_pins eco 60]
if {[llength $over]} {
  error "eco clock: clock pins still over 60 ps at the typical corner: $over"
}
