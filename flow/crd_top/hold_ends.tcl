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

# The cell that drives a pin's net, where the net has that one driver and that one load
proc sole_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] != 1} {
    return {}
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return {}
  }
  return [get_cells -quiet -of_objects $driver]
}

# The delay cell in front of a register input: the nearest hold cell or ladder buffer that
# hold repair put there (named hold*), up to four single-load buffers back, so that hold cells
# ahead of a port's input buffer count too; or nothing. Port buffers and logic stay.
proc front_cell {pin} {
  global cells
  for {set step 0} {$step < 4} {incr step} {
    set cell [sole_driver $pin]
    if {![llength $cell]} {
      return {}
    }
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

# Hold branches (flow/crd_top/eco_finish.tcl): for each register input under HOLD_BRANCH_LIMIT
# (ps) of setup slack, the cells on its worst hold path that its worst setup path does not
# pass, back from the first cell whose two worst inputs differ, as far as each drives that path
# alone (at most three), as {branch PIN CELL ...}. Written in the session that
# HOLD_BRANCH_SESSION names (MODE CORNER).
proc worst_input {cell property} {
  set worst {}
  set worst_slack 1e6
  foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    set slack [get_property $input $property]
    if {[string is double -strict $slack] && $slack < $worst_slack} {
      set worst $input
      set worst_slack $slack
    }
  }
  return $worst
}
proc single_driver {pin} {
  set cell [sole_driver $pin]
  if {![llength $cell] || [dict exists $::register_cells [get_full_name $cell]]} {
    return {}
  }
  return $cell
}
proc hold_branch {pin} {
  set cell [single_driver $pin]
  # Past the buffers that both paths share
  while {[llength $cell] && [string match BUF* [get_property $cell ref_name]]} {
    set cell [single_driver [get_pins [get_full_name $cell]/A]]
  }
  if {![llength $cell]} {
    return {}
  }
  set setup_input [worst_input $cell slack_max]
  set hold_input [worst_input $cell slack_min]
  if {![llength $hold_input] || [get_full_name $setup_input] eq [get_full_name $hold_input]} {
    return {}
  }
  set branch {}
  set input $hold_input
  while {[llength $branch] < 3} {
    set driver [single_driver $input]
    if {![llength $driver]} {
      break
    }
    lappend branch [get_full_name $driver]
    set input [worst_input $driver slack_min]
    if {![llength $input]} {
      break
    }
  }
  return $branch
}
if {[info exists ::env(HOLD_BRANCH_LIMIT)] && [info exists ::env(HOLD_BRANCH_SESSION)] && \
  [list $mode $corner] eq $::env(HOLD_BRANCH_SESSION)} {
  set ::register_cells {}
  foreach register [all_registers -cells] {
    dict set ::register_cells [get_full_name $register] 1
  }
  foreach pin $registers {
    set setup [get_property $pin slack_max]
    if {[string is double -strict $setup] && $setup < $::env(HOLD_BRANCH_LIMIT)} {
      puts $output [list branch [get_full_name $pin] {*}[hold_branch $pin]]
    }
  }
}

# Trials (flow/crd_top/eco_finish.tcl): each line of the file HOLD_TRIALS is {ID PIN {CELL MASTER
# ...}}. The worst setup and hold slack over the pin and the changed cells' outputs is read
# before and after the cells take those masters, as {trial ID SETUP_BEFORE HOLD_BEFORE SETUP
# HOLD}, and the masters are put back.
proc watch_slack {pins} {
  set setup 1e6
  set hold 1e6
  foreach pin $pins {
    set pin_setup [get_property $pin slack_max]
    set pin_hold [get_property $pin slack_min]
    if {[string is double -strict $pin_setup]} {
      set setup [expr {min($setup, $pin_setup)}]
    }
    if {[string is double -strict $pin_hold]} {
      set hold [expr {min($hold, $pin_hold)}]
    }
  }
  return [list $setup $hold]
}
if {[info exists ::env(HOLD_TRIALS)]} {
  set channel [open $::env(HOLD_TRIALS)]
  set trials [split [string trim [read $channel]] \n]
  close $channel
  foreach trial $trials {
    lassign $trial id pin_name changes
    set watch [list [get_pins $pin_name]]
    set originals {}
    foreach {cell_name master} $changes {
      set cell [get_cells $cell_name]
      lappend watch {*}[get_pins -of_objects $cell -filter "direction == output"]
      lappend originals $cell [get_property $cell ref_name]
    }
    set before [watch_slack $watch]
    foreach {cell_name master} $changes {
      replace_cell [get_cells $cell_name] $master
    }
    puts $output [list trial $id {*}$before {*}[watch_slack $watch]]
    foreach {cell master} $originals {
      replace_cell $cell $master
    }
  }
}

# The probes below are left out where HOLD_PROBES is 0.
set run_probes [expr {![info exists ::env(HOLD_PROBES)] || $::env(HOLD_PROBES)}]

# Delay of each candidate cell, measured on probes: eight of each are put in front of result
# register inputs (u_result.res_data), whose drivers are those of the paths to repair, and
# their median taken. Early is the faster edge on early arrivals, late the slower edge on
# late arrivals. The probes stay in this session only.
proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}
if {$run_probes} {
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
}

close $output
file rename -force $output_file.part $output_file
puts "hold_ends: $mode $corner written"
