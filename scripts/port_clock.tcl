# Clock arrival at the link port registers, the engine pins and the spine stages
source flow/lib/setup.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "clock"}]
set odb $build/$stage.odb
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set engine_view build/crd_engine/crd_engine_[dict get $corner_roles $corner].lib
foreach path [concat $odb $spef $engine_view] {
  if {![file readable $path]} {
    puts "port_clock FAIL: cannot read $path"
    exit 1
  }
}

# Limits in ps
# Sign-off holds every register on a port path within 30 ps of the mean register arrival on
# ASAP7. We allow the port registers 20 ps of spread, which leaves 20 ps for their centre to
# sit off the mean. An engine's pin flops may sit 30 ps off the spine flops of their column,
# about the minimum clock-to-output and wire delay that covers hold without repair.
set port_skew_limit [expr {[info exists ::env(PORT_SKEW_PS)] ? $::env(PORT_SKEW_PS) : 20.0}]
set port_offset_limit [expr {[info exists ::env(PORT_OFFSET_PS)] ? $::env(PORT_OFFSET_PS) : 30.0}]
set column_offset_limit [expr {[info exists ::env(COLUMN_OFFSET_PS)] ? $::env(COLUMN_OFFSET_PS) : 30.0}]

read_db $odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
# Without SPEF, clock wires are estimated on M5 as the clock stage built them.
if {$spef ne ""} {
  read_spef $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {ok message} {
  global failures
  if {$ok} {
    puts "port_clock PASS: $message"
  } else {
    puts "port_clock FAIL: $message"
    incr failures
  }
}

# Clock arrival of a pin, midway between its early and late rising arrival, in ps
proc arrival {pin_name} {
  set pin [get_pins $pin_name]
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] || [[$iterm getMTerm] getName] eq "CLK"} {
      return "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return ""
}

proc statistics {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] [lindex $sorted 0] [lindex $sorted end] $mean]
}

proc show {label values} {
  if {![llength $values]} {
    puts [format "%-34s none" $label]
    return
  }
  lassign [statistics $values] count low high mean
  puts [format "%-34s %5d  %7.1f %7.1f %7.1f %7.1f" $label $count $low $high $mean [expr {$high - $low}]]
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {^(BUF|INV|HB)} $master]
}

# Link port registers
# A register counts when its D comes from a snap_ or res_ input through buffers only (hold
# repair's HB delay cells among them), or its output reaches a snap_ or res_ output through
# buffers and inverters. Inverters are allowed on
# the output side because the scan flops have only QN.
set port_registers {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(snap|res)_} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set front [list [$bterm getNet]]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$input && [$iterm isInputSignal]} {
          if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
            dict set port_registers [$inst getName] $inst
          } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend next [[$inst findITerm Y] getNet]
          }
        } elseif {!$input && [$iterm isOutputSignal]} {
          if {[[$inst getMaster] isSequential]} {
            dict set port_registers [$inst getName] $inst
          } elseif {[is_repeater $inst]} {
            lappend next [[$inst findITerm A] getNet]
          }
        }
      }
    }
    set front $next
  }
}
if {![dict size $port_registers]} {
  verdict 0 "no link port registers found"
  exit 1
}

# Engines and spine stages by column
# A spine register belongs to the column whose engine clock pins lie nearest to it in x.
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [[$inst findITerm core_clk] getAvgXY] found x y
    dict lappend engines $x $inst
  }
}
set column_x [lsort -integer [dict keys $engines]]
set spine {}
foreach inst [$block getInsts] {
  if {![string match u_spine.* [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  lassign [$inst getLocation] x y
  set best 0
  for {set column 1} {$column < [llength $column_x]} {incr column} {
    if {abs($x - [lindex $column_x $column]) < abs($x - [lindex $column_x $best])} {
      set best $column
    }
  }
  dict lappend spine $best $inst
}

# Engine clock insertion from the view's clock tree arcs, midway between min and max rise
set channel [open $engine_view]
set library [read $channel]
close $channel
set start [string first {pin("core_clk")} $library]
set text [string range $library $start [string first {pin(} $library [expr {$start + 10}]]]
regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> insertion_min
regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> insertion_max
if {![info exists insertion_min] || ![info exists insertion_max]} {
  verdict 0 "no clock tree arcs on core_clk in $engine_view"
  exit 1
}
set insertion [expr {($insertion_min + $insertion_max) / 2.0}]

# Measure
# The mean of every top register on core_clk is the reference that port budgets count from.
set engine_names {}
dict for {x insts} $engines {
  foreach inst $insts {
    lappend engine_names [$inst getName]
  }
}
set everything {}
foreach pin [all_registers -edge_triggered -clock core_clk -clock_pins] {
  set name [get_full_name $pin]
  if {[lsearch -exact $engine_names [file dirname $name]] < 0} {
    lappend everything [arrival $name]
  }
}
set ports {}
dict for {name inst} $port_registers {
  lappend ports [arrival [clock_pin $inst]]
}
lassign [statistics $everything] count low high mean_all
lassign [statistics $ports] port_count port_low port_high port_mean

puts [format "%-34s %5s  %7s %7s %7s %7s" "group (ps)" count min max mean skew]
show "core_clk registers" $everything
show "link port registers" $ports
set offsets {}
foreach column [lsort -integer [dict keys $spine]] {
  set pins {}
  set inside {}
  foreach inst [dict get $engines [lindex $column_x $column]] {
    set value [arrival [$inst getName]/core_clk]
    lappend pins $value
    lappend inside [expr {$value + $insertion}]
  }
  set flops {}
  foreach inst [dict get $spine $column] {
    lappend flops [arrival [clock_pin $inst]]
  }
  show "column $column engine clock pins" $pins
  show "column $column engine flops (view)" $inside
  show "column $column spine registers" $flops
  lappend offsets $column [expr {[lindex [statistics $flops] 3] - [lindex [statistics $inside] 3]}]
}
puts [format "engine insertion from the view %.1f ps (min %.1f, max %.1f)" $insertion $insertion_min $insertion_max]

# Verdicts
verdict [expr {$port_high - $port_low <= $port_skew_limit}] \
  [format "link port register skew %.1f ps, limit %.1f" [expr {$port_high - $port_low}] $port_skew_limit]
set worst [expr {max($port_high - $mean_all, $mean_all - $port_low)}]
verdict [expr {$worst <= $port_offset_limit}] \
  [format "link port registers at most %.1f ps off the mean register arrival, limit %.1f" $worst $port_offset_limit]
foreach {column offset} $offsets {
  verdict [expr {abs($offset) <= $column_offset_limit}] \
    [format "column %d spine registers %+.1f ps from its engines' flops, limit %.1f" $column $offset $column_offset_limit]
}

if {$failures} {
  exit 1
}
