# Repair of a routed level with its extracted parasitics
# A round: extract, repair, place only new and resized cells, route again only the nets whose
# pins changed or moved, and extract again.

# extract_parasitics reorders the wires that it reads and can leave shorts in a clean route,
# so it runs in a session of its own on a written copy of the database.
proc read_extracted {database} {
  global build platform_dir corners
  set spef [file rootname $database].spef
  file delete $spef
  set script [open $build/extract.tcl w]
  puts $script "read_db $database"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules"
  puts $script "write_spef $spef"
  close $script
  exec openroad -no_init -exit $build/extract.tcl >& [file rootname $database]_extract.log
  if {![file exists $spef]} {
    error "eco: no parasitics from $database"
  }
  foreach each_corner $corners {
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $each_corner] : {}}]
    read_spef {*}$corner_option $spef
  }
}

proc report_repair {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

# Each pin of a net with its cell, master and place
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

# Cells and nets as routed, to compare with after the repair
proc record_layout {} {
  global eco_masters eco_routed_pins eco_free eco_locations
  set block [ord::get_db_block]
  set eco_free {}
  set eco_masters {}
  set eco_locations {}
  foreach inst [$block getInsts] {
    dict set eco_masters [$inst getName] [[$inst getMaster] getName]
    dict set eco_locations [$inst getName] [$inst getLocation]
  }
  set eco_routed_pins {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set eco_routed_pins [$net getName] [net_pins $net]
    }
  }
}

# Legal places for new and resized cells only, and for cells that a level's ECO script names in
# eco_free; every other cell stays where it was routed
proc place_changed {} {
  global eco_masters eco_free
  set block [ord::get_db_block]
  set locked {}
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $eco_masters $name]} {
      incr added
    } elseif {[dict get $eco_masters $name] ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $eco_free $name] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: $added cells added, $resized resized, [expr {[dict size $eco_masters] + $added - [llength [$block getInsts]]}] removed, [llength $eco_free] free to move"
  move_off_blocks
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_connect
}

# Wires of nets whose pins changed or moved, and of nets that lost pin access in an earlier
# attempt of the stage
proc unroute_changed {access_nets {scan_enable 1}} {
  global eco_routed_pins
  set block [ord::get_db_block]
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set name [$net getName]
    if {![dict exists $eco_routed_pins $name] || [dict get $eco_routed_pins $name] ne [net_pins $net]} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  # Scan-enable nets
  # The ECO's route stopped on scan-enable pins without access point (DRT-1231) three times in
  # engine-route-9 and once in top-route-10, each time on a net that no edit had touched. Every
  # scan-enable net is therefore routed again with the changed nets: engine-route-9's fourth
  # attempt did so for its 232 scan-enable nets and routed clean.
  if {$scan_enable} {
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
      }
      set net [[$inst findITerm SE] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
  }
  # Scan inputs beside changed cells
  # top-eco-10's route stopped twice on a scan input pin without access point (DRT-1231), each
  # on a flop that no edit had touched. A level that sets eco_neighbour_scan_inputs routes again
  # the scan-input nets of the scan flops that abut a new, resized or moved cell in its row or
  # overlap one in the rows above and below.
  global eco_neighbour_scan_inputs
  if {[info exists eco_neighbour_scan_inputs] && $eco_neighbour_scan_inputs} {
    incr rerouted [unroute_neighbour_scan_inputs]
  }
  foreach name $access_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      puts "eco: no pin access on $name in an earlier attempt, routing it again"
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "eco: $rerouted routed nets to route again"
}

proc unroute_neighbour_scan_inputs {} {
  global eco_masters eco_locations
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {round(0.5 * $dbu)}]
  # Scan flops by row
  set rows [dict create]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    if {![dict exists $eco_masters $name] || [dict get $eco_masters $name] ne [[$inst getMaster] getName] || \
      [dict get $eco_locations $name] ne [$inst getLocation]} {
      lappend changed $inst
    }
  }
  set flops {}
  foreach inst $changed {
    set box [$inst getBBox]
    set height [$box getDY]
    foreach y [list [expr {[$box yMin] - $height}] [$box yMin] [expr {[$box yMin] + $height}]] {
      if {![dict exists $rows $y]} {
        continue
      }
      foreach entry [dict get $rows $y] {
        lassign $entry x0 x1 flop
        if {$x1 + $gap >= [$box xMin] && $x0 - $gap <= [$box xMax] && $flop ne $inst} {
          dict set flops [$flop getName] $flop
        }
      }
    }
  }
  set rerouted 0
  dict for {name flop} $flops {
    set net [[$flop findITerm SI] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "eco: [llength $changed] changed cells, scan inputs of [dict size $flops] flops beside them routed again ($rerouted nets)"
  return $rerouted
}

# Nets named in an earlier attempt's access file
proc read_access_nets {access_file} {
  if {![file exists $access_file]} {
    return {}
  }
  set channel [open $access_file]
  set names [split [string trim [read $channel]] \n]
  close $channel
  return $names
}

# A reroute that ends with violations is no ECO. In engine-eco-6 the second route, after a
# DRT-1231 stop, stayed at 959 violations from its fifth pass to its last.
proc check_route {} {
  global build
  set channel [open $build/eco_drc.rpt]
  set violations [regexp -all {violation type:} [read $channel]]
  close $channel
  if {$violations > 0} {
    error "eco: detailed route left $violations violations (eco_drc.rpt)"
  }
}

# Detailed route of the unrouted nets
# A pin on an untouched net can lose its last access point to a new neighbour, and the router
# then stops with DRT-1231. A second detailed_route in the same session, after destroying the
# named net's wires, stayed at 959 violations in engine-eco-6, so the stage lists each such
# net in the access file and fails; flow/lib/eco.sh then runs the stage again from the routed
# database, and unroute_changed destroys the listed nets' wires before the incremental route.
proc route_changed {access_file access_nets} {
  global build
  set block [ord::get_db_block]
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build/eco_drc.rpt -verbose 1} message]
  set router_log [utl::teeStringEnd]
  if {$failed} {
    set stuck $access_nets
    foreach {-> pin_name} [regexp -all -inline {Pin (\S+) does not have access point} $router_log] {
      set inst [$block findInst [file dirname $pin_name]]
      if {$inst eq "NULL"} {
        continue
      }
      set net [[$inst findITerm [file tail $pin_name]] getNet]
      if {$net ne "NULL" && [lsearch -exact $stuck [$net getName]] < 0} {
        lappend stuck [$net getName]
      }
    }
    if {[llength $stuck] > [llength $access_nets]} {
      set channel [open $access_file w]
      puts $channel [join $stuck \n]
      close $channel
      error "eco: no pin access on [lrange $stuck [llength $access_nets] end]; listed in $access_file for the next attempt"
    }
    error "eco: detailed route failed: $message"
  }
  check_route
}
