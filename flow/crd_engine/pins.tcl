# Engine pins, all on the spine edge
source flow/lib/setup.tcl
source flow/lib/pins.tcl
read_stage scan

# Each lane's load slice and hard-decision bit stand together, lanes 0 to 31 west of the
# control ports and 32 to 63 east of them, so that each lane sits above its own pins.
proc lane_ports {first last} {
  set ports {}
  for {set lane $first} {$lane <= $last} {incr lane} {
    for {set bit 0} {$bit < 7} {incr bit} {
      lappend ports "ld_data\[[expr {7 * $lane + $bit}]\]"
    }
    lappend ports "hd_data\[$lane\]"
  }
  return $ports
}

set lane_names [lane_ports 0 63]
set control {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set port [$bterm getName]
  if {[$bterm getSigType] eq "SIGNAL" && $port ni $lane_names && $port ne $clock_port} {
    lappend control $port
  }
}
set control [lsort -dictionary $control]
set half [expr {[llength $control] / 2}]
set order [concat [lane_ports 0 31] [lrange $control 0 [expr {$half - 1}]] $clock_port \
  [lrange $control $half end] [lane_ports 32 63]]
place_edge_pins $order bottom M5 $core_margin [expr {$die_width - $core_margin}]

write_stage pins
