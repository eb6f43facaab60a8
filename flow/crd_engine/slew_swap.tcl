# Slew repair by threshold swap on the rerouted engine
# The ECO's reroute can leave a few pins just over the slew limit, which a new repair would
# route again (engine-eco-7: two scan enable pins at 320.4 ps against 320 ps at the fast corner).
# Each driver of such a pin is swapped to its SLVT twin, which has the same footprint and
# pins, so no wire changes; only the GDS differs. Needs the extracted parasitics loaded.
proc slew_violators {} {
  set pins {}
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc swap_slow_drivers {} {
  set db [ord::get_db]
  set swapped 0
  foreach pin_name [slew_violators] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      error "slew swap: no pin $pin_name"
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem flavour]} {
        continue
      }
      set twin [$db findMaster ${stem}SL]
      if {$twin eq "NULL"} {
        continue
      }
      puts "slew swap: $pin_name over the limit, [$inst getName] $master -> ${stem}SL"
      $inst swapMaster $twin
      incr swapped
    }
  }
  puts "slew swap: $swapped drivers swapped"
  return $swapped
}

# Swap, and write the stage again where anything changed
proc finish_slew_swap {} {
  if {[swap_slow_drivers]} {
    write_stage eco
    puts "eco: after the threshold swap, extracted"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
  }
}
