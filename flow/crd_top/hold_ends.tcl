# Register input slack and delay cell timing on the extracted top, in one mode at one corner
# Sign-off times each corner in a session of its own, reads the parasitics before the mode's
# constraints, and holds the test controls as the mode holds them. The port budgets count from
# the register nearest the mean clock arrival at the time the SDC is read, so a session that
# reads the SDC first takes another register: on top-route-13's ECO database the ECO's own
# session read hold -28.3 ps at the slow corner (res_ready into u_result.next_beat_q[2]) where
# sign-off read -17.2 ps. This session times as sign-off does, and matched it there to 0.1 ps.
source flow/lib/setup.tcl
set stage $::env(HOLD_STAGE)
set mode $::env(HOLD_MODE)
read_db $build/$stage.odb
read_spef $build/$stage.spef
set ::clock_tree_built 1
read_sdc constraints/$design/common.sdc
read_sdc constraints/$design/$mode.sdc
set_propagated_clock [all_clocks]

# Written under a temporary name, so that a session that fails leaves no file
set output_file $build/hold_${mode}_$corner.txt
set output [open $output_file.part w]
set cells $::env(HOLD_CELLS)

# The delay cell in front of a register input: the nearest hold cell or ladder buffer that
# hold repair put there (named hold*), up to four single-load buffers back, so that hold cells
# ahead of a port's input buffer count too; or nothing. Port buffers and logic stay.
proc front_cell {pin} {
  global cells
  for {set step 0} {$step < 4} {incr step} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] != 1} {
      return {}
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return {}
    }
    set cell [get_cells -quiet -of_objects $driver]
    set master [get_property $cell ref_name]
    if {$master in $cells && [string match hold* [get_full_name $cell]]} {
      return [list [get_full_name $cell] $master]
    }
    if {![string match BUF* $master] && ![string match HB* $master]} {
      return {}
    }
    set pin [get_pins [get_full_name $cell]/A]
  }
  return {}
}

# Hold and setup slack (ps) at the data and scan inputs of every register, with the front cell
# of those within 30 ps of either target
set registers [all_registers -data_pins]
foreach pin $registers {
  set hold [get_property $pin slack_min]
  if {![string is double -strict $hold] || $hold eq "INF"} {
    continue
  }
  set setup [get_property $pin slack_max]
  set front {}
  if {$hold < 30 || ([string is double -strict $setup] && $setup < 30)} {
    set front [front_cell $pin]
  }
  puts $output [list slack [get_full_name $pin] $hold $setup {*}$front]
}

# Clock buffer inputs near the slew limit
set limit $::env(CLOCK_SLEW_LIMIT)
foreach net [get_nets -quiet clknet_*] {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      puts $output [list clock_slew [get_full_name $pin] [get_full_name $net] $slew]
    }
  }
}

# Delay of each candidate cell, measured on probes: eight of each are put in front of result
# register inputs (u_result.res_data), whose drivers are those of the paths to repair, and
# their median taken. Early is the faster edge on early arrivals, late the slower edge on
# late arrivals. The probes stay in this session only.
proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}
set probe_pins [get_pins -quiet u_result.res_data*/D]
if {[llength $probe_pins] < 8 * [llength $cells]} {
  error "hold_ends: [llength $probe_pins] result register inputs for [llength $cells] probe cells"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach master $cells {
  set early {}
  set late {}
  for {set i 0} {$i < 8} {incr i} {
    set pin [lindex $probe_pins $index]
    incr index
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    set probe [insert_buffer -buffer_cell $master -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name hold_probe_$index -net_name hold_probe_${index}_net]
    set name [get_full_name $probe]
    # A probe that the mode's constants leave untimed has no arrival
    set in [get_pins $name/A]
    set out [get_pins $name/Y]
    if {[catch {
      set probe_early [expr {min([get_property $out arrival_min_rise] - [get_property $in arrival_min_rise], \
        [get_property $out arrival_min_fall] - [get_property $in arrival_min_fall])}]
      set probe_late [expr {max([get_property $out arrival_max_rise] - [get_property $in arrival_max_rise], \
        [get_property $out arrival_max_fall] - [get_property $in arrival_max_fall])}]
    }] || abs($probe_early) > 1e3 || abs($probe_late) > 1e3} {
      continue
    }
    lappend early $probe_early
    lappend late $probe_late
  }
  if {[llength $early] >= 3} {
    puts $output [list delay $master [median $early] [median $late]]
  }
}

close $output
file rename -force $output_file.part $output_file
puts "hold_ends: $mode $corner written"
