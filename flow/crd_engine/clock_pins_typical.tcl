# Flop clock pins over a slew bar at the typical corner, extracted, one per line with its net
# (CORNER=TT; called by flow/crd_engine/eco_clock.tcl). Writes $build/eco_clock_pins.txt.
source flow/lib/setup.tcl
source flow/lib/eco_repair.tcl
read_db $build/$::env(ECO_CLOCK_STAGE).odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_extracted $build/$::env(ECO_CLOCK_STAGE).odb
set bar $::env(ECO_CLOCK_BAR_PS)
set worst 0
set channel [open $build/eco_clock_pins.txt w]
# Flops only: sign-off's clock pin slew bar counts the register clock pins, not the register files'
foreach pin [all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    continue
  }
  set slew [get_property $pin slew_max]
  set worst [expr {max($worst, $slew)}]
  if {$slew > $bar} {
    puts $channel "[get_full_name $pin] [get_full_name [get_nets -of_objects $pin]] $slew"
  }
}
close $channel
puts [format "eco clock: worst register clock pin slew %.2f ps at the typical corner (bar %s ps)" $worst $bar]
