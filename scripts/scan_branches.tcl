# Clock-tree branches crossed along each scan chain of a level with its tree built
#
# Each chain is traced from scan_in through the scan flops' SI pins, the lockup latches' D pins
# and, at the top, the engine blocks. Two neighbours in a chain are on different branches when
# their clock pins hang on different leaf nets, and on different gated branches when the first
# cell above the leaf that is not a buffer or inverter (a clock gate, or the clock port) differs.
# The first flop after an engine block counts as a crossing of both kinds.
# A crossing counts as covered when a lockup latch stands between the two, and the check fails
# on any leaf-net change without one.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set odb [setting ODB ""]
set out [setting OUT ""]
if {$odb eq "" || $out eq ""} {
  puts "scan_branches FAIL: ODB and OUT must be set"
  exit 1
}
if {![file exists $odb]} {
  puts "scan_branches FAIL: $odb is missing"
  exit 1
}
read_db $odb
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Leaf net and gated-branch root of a clock pin
proc branch_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return [list none none]
  }
  set leaf [$net getName]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      set ports [$net getBTerms]
      set root [expr {[llength $ports] ? "port [[lindex $ports 0] getName]" : "undriven [$net getName]"}]
      return [list $leaf $root]
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return [list $leaf "[[$inst getMaster] getName] [$inst getName]"]
    }
    set input ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        set input $candidate
      }
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return [list $leaf "open [$inst getName]"]
    }
  }
}

# Buffers and hold delay cells that a scan path runs through (both drive Y from A)
proc is_repeater_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Scan loads of a net through buffers and hold delay cells
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_repeater_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[scan_loads $output]
      }
    } elseif {$pin eq "SI"} {
      lappend loads $iterm
    } elseif {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
      lappend loads $iterm
    } elseif {[string match scan_in* $pin] && [[$inst getMaster] isBlock]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc reaches_scan_out {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_repeater_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [reaches_scan_out $output]} {
        return 1
      }
    }
  }
  return 0
}

set handle [open $out w]
puts $handle "chain elements flops latches blocks leaf_changes leaf_changes_with_latch gated_changes gated_changes_with_latch"
set totals [dict create flops 0 latches 0 leaf 0 leaf_latched 0 gated 0 gated_latched 0]
set chains 0
for {set chain 0} {1} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    break
  }
  set net [$port getNet]
  set elements {}
  set steps 0
  while {![reaches_scan_out $net]} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      puts "scan_branches FAIL: chain $chain has [llength $loads] scan loads on [$net getName]"
      exit 1
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    set pin [[$load getMTerm] getName]
    if {$pin eq "SI"} {
      lappend elements [list flop [branch_of [$inst findITerm CLK]]]
      set net [[$inst findITerm QN] getNet]
    } elseif {$pin eq "D"} {
      lappend elements [list latch [branch_of [$inst findITerm CLK]]]
      set net [[$inst findITerm Q] getNet]
    } else {
      lappend elements [list block {}]
      set index [string map {scan_in scan_out} $pin]
      set net [[$inst findITerm $index] getNet]
    }
    if {$net eq "NULL" || [incr steps] > 5000} {
      puts "scan_branches FAIL: chain $chain breaks after [llength $elements] elements"
      exit 1
    }
  }

  # Neighbouring flops, with any latches or blocks between them
  set counts [dict create flops 0 latches 0 blocks 0 leaf 0 leaf_latched 0 gated 0 gated_latched 0]
  set previous ""
  set latched 0
  foreach element $elements {
    lassign $element kind branch
    switch $kind {
      latch {
        dict incr counts latches
        set latched 1
      }
      block {
        dict incr counts blocks
        set previous [list block block]
        set latched 0
      }
      flop {
        dict incr counts flops
        if {$previous ne ""} {
          if {[lindex $previous 0] ne [lindex $branch 0]} {
            dict incr counts leaf
            if {$latched} {
              dict incr counts leaf_latched
            }
          }
          if {[lindex $previous 1] ne [lindex $branch 1]} {
            dict incr counts gated
            if {$latched} {
              dict incr counts gated_latched
            }
          }
        }
        set previous $branch
        set latched 0
      }
    }
  }
  puts $handle [format "%d %d %d %d %d %d %d %d %d" $chain [llength $elements] [dict get $counts flops] \
    [dict get $counts latches] [dict get $counts blocks] [dict get $counts leaf] [dict get $counts leaf_latched] \
    [dict get $counts gated] [dict get $counts gated_latched]]
  foreach key {flops latches leaf leaf_latched gated gated_latched} {
    dict incr totals $key [dict get $counts $key]
  }
  incr chains
}
close $handle

if {!$chains} {
  puts "scan_branches FAIL: no scan_in ports in $odb"
  exit 1
}
set uncovered [expr {[dict get $totals leaf] - [dict get $totals leaf_latched]}]
puts [format "scan_branches %s: %d chains, %d flops, %d latches; leaf-net changes %d (%d with a latch), gated-branch changes %d (%d with a latch)" \
  $odb $chains [dict get $totals flops] [dict get $totals latches] [dict get $totals leaf] [dict get $totals leaf_latched] \
  [dict get $totals gated] [dict get $totals gated_latched]]
if {$uncovered} {
  puts "scan_branches FAIL: $uncovered branch crossings without a lockup latch"
  exit 1
}
puts "scan_branches PASS: a lockup latch at every branch crossing"
