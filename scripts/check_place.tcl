# Placement gate for CI
source flow/lib/setup.tcl
read_db $build/$::env(STAGE).odb

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "check_place FAIL: $message"
}

# Constraints that match nothing
# Every mode is read in turn, and each warning that an object was not found is a failure.
set modes {}
foreach path [lsort [glob constraints/$design/*.sdc]] {
  set mode [file rootname [file tail $path]]
  if {$mode ne "common"} {
    lappend modes $mode
  }
}
if {[lsearch $modes func] < 0} {
  fail "no constraints/$design/func.sdc"
}
set main_last [concat [lsearch -all -inline -not $modes func] func]
foreach mode $main_last {
  sta::redirect_string_begin
  set status [catch {
    read_sdc constraints/$design/common.sdc
    read_sdc constraints/$design/$mode.sdc
  } message]
  set text [sta::redirect_string_end]
  if {$status} {
    fail "$mode constraints stop with: $message"
  }
  foreach line [split $text "\n"] {
    if {[regexp {not found|no valid objects|matches no} $line]} {
      fail "$mode constraints: $line"
    }
  }
}

# Endpoints of the main mode
# The main mode was read last. check_setup prints nothing when every endpoint is clocked and
# constrained, every port has a delay and no loop or unclocked register is left.
sta::redirect_string_begin
check_setup -verbose
set text [string trim [sta::redirect_string_end]]
if {$text ne ""} {
  foreach line [lrange [split $text "\n"] 0 20] {
    fail "func: $line"
  }
}

# Macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] <= 0} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}
if {![llength $macros] && $design eq "crd_engine"} {
  fail "the engine has no macros"
}

# Supply pins
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open_pins
      if {$open_pins <= 20} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -floorplanning -net $net} message]} {
    fail "grid of $net: $message"
  }
}

if {$failures} {
  puts "check_place: $failures failures in $build/$::env(STAGE).odb"
  exit 1
}
puts "check_place: $build/$::env(STAGE).odb passes ([llength $macros] macros, modes $main_last)"
