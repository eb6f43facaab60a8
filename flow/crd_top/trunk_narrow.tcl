# Trunk wires on one layer at that layer's own width, in place
# The trunk's rule (flow/crd_top/clock.tcl) draws its M4 segments 0.12 um wide, and the LEF's
# spacing table holds metal that wide 0.072 um from every other wire. The router laid other
# nets' wires two tracks from those segments, 0.024 um from their edge, where the table wants
# 0.072; sign-off's routing check found 16 such markers on top-eco-14, and routing those nets
# again with a rule of 0.072 um did not move them. The extraction that sign-off and this flow
# use gave the trunk's segments the same resistance at either width (runs/top-eco-15.rst), so
# the wide rule on that layer bought no resistance in the timing. Here the rule's width on the
# layer becomes the layer's own, and each trunk net's wire is written again with the same
# points and vias: its segments on the layer lose the wide line ends and the wide patch
# rectangles, and a short segment keeps line ends long enough for the layer's minimum area.
# Every other shape stays as routed, so no other net moves and the narrowed wires lie inside
# the wide ones.

# Patch rectangles of each trunk net, in wire order, as {layer dx0 dy0 dx1 dy1}, read from a DEF
# of the database as it stands
proc trunk_patches {} {
  global trunk_nets build
  set file $build/trunk_wires.def
  write_def $file
  set channel [open $file]
  set patches {}
  foreach name $trunk_nets {
    dict set patches $name {}
  }
  set current ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*- (\S+) } $line -> net_name]} {
      set current [expr {$net_name in $trunk_nets ? $net_name : ""}]
    }
    if {$current ne "" && [regexp {(M\d+) (?:TAPER )?\( \S+ \S+ \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
      dict lappend patches $current [list $layer $x0 $y0 $x1 $y1]
    }
    if {$current ne "" && [string match {*;} [string trim $line]]} {
      set current ""
    }
  }
  close $channel
  file delete $file
  return $patches
}

proc narrow_trunk_layer {layer_name} {
  global trunk_nets
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set layer [$tech findLayer $layer_name]
  set width [$layer getWidth]
  set rule [$block findNonDefaultRule clock_trunk]
  if {$rule eq "NULL"} {
    error "narrow_trunk_layer: no rule clock_trunk"
  }
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    error "narrow_trunk_layer: rule clock_trunk has no width on $layer_name"
  }
  puts "narrow_trunk_layer: clock_trunk on $layer_name from [$layer_rule getWidth] to $width"
  $layer_rule setWidth $width
  # The layer's minimum area as a line length at this width, plus one unit for rounding
  set min_length [expr {int(ceil([$layer getArea] * [$block getDbUnitsPerMicron] ** 2 / $width)) + 1}]
  set counts {segments 0 rectangles 0 lengthened 0}
  set patches [trunk_patches]
  foreach name $trunk_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "narrow_trunk_layer: trunk net $name has no wire"
    }
    set wire [$net getWire]
    # Each path as its opcodes, decoded in full before the wire is written again
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set ops {}
    set rect_index 0
    while {1} {
      set op [$decoder next]
      switch $op {
        0 { lappend ops [list path [$decoder getLayer] [$decoder getWireType]] }
        4 { lappend ops [list point [$decoder getLayer] {*}[$decoder getPoint] {} [$decoder getJunctionId]] }
        5 { lappend ops [list point [$decoder getLayer] {*}[$decoder getPoint_ext] [$decoder getJunctionId]] }
        7 { lappend ops [list tech_via [$decoder getTechVia] [$decoder getJunctionId]] }
        6 { lappend ops [list via [$decoder getVia] [$decoder getJunctionId]] }
        8 {
          # The Tcl binding gives no patch rectangle's corners, so they come from the DEF, in
          # the same order
          set patch [lindex [dict get $patches $name] $rect_index]
          incr rect_index
          if {[lindex $patch 0] ne [[$decoder getLayer] getName]} {
            error "narrow_trunk_layer: patch $rect_index of $name is on [[$decoder getLayer] getName] here and on [lindex $patch 0] in the DEF"
          }
          lappend ops [list rect [$decoder getLayer] {*}[lrange $patch 1 end]]
        }
        9 { lappend ops [list iterm [$decoder getITerm]] }
        10 { lappend ops [list bterm [$decoder getBTerm]] }
        11 { lappend ops [list rule [$decoder getRule]] }
        12 { break }
        default { error "narrow_trunk_layer: $name has wire opcode $op, which this writer does not copy" }
      }
    }
    # Line ends on the layer: a segment shorter than the minimum length gets ends that make it
    # that long; every other segment ends as a wire of the layer's width does
    set count [llength $ops]
    set ends {}
    for {set i 0} {$i < $count} {incr i} {
      set entry [lindex $ops $i]
      if {[lindex $entry 0] ne "point" || [[lindex $entry 1] getName] ne $layer_name} {
        continue
      }
      set next [lindex $ops [expr {$i + 1}]]
      if {[lindex $next 0] eq "point" && [[lindex $next 1] getName] eq $layer_name} {
        lassign $entry -> - x0 y0
        lassign $next -> - x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set end [expr {$width / 2}]
        if {$length + $width < $min_length} {
          set end [expr {($min_length - $length + 1) / 2}]
          dict incr counts lengthened
        }
        foreach index [list $i [expr {$i + 1}]] {
          if {![dict exists $ends $index] || [dict get $ends $index] < $end} {
            dict set ends $index $end
          }
        }
        dict incr counts segments
      }
    }
    # Paths that hold one point on the layer and a patch there hold no wire once the patch is
    # left out, and are left out with it
    set skipped {}
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $ops $i 0] ne "path"} {
        continue
      }
      set points 0
      set other 0
      set layer_patch 0
      for {set j [expr {$i + 1}]} {$j < $count && [lindex $ops $j 0] ne "path"} {incr j} {
        switch [lindex $ops $j 0] {
          point { incr points }
          rule {}
          rect { if {[[lindex $ops $j 1] getName] eq $layer_name} { incr layer_patch } else { incr other } }
          default { incr other }
        }
      }
      if {$points == 1 && $layer_patch && !$other && [[lindex $ops $i 1] getName] eq $layer_name} {
        for {set k $i} {$k < $j} {incr k} {
          dict set skipped $k 1
        }
        dict incr counts rectangles $layer_patch
      }
    }
    # The wire written again
    odb::dbWire_destroy $wire
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set ids {}
    set current_rule NULL
    set path_layer ""
    set path_type ""
    set pending_path 0
    for {set i 0} {$i < $count} {incr i} {
      if {[dict exists $skipped $i]} {
        continue
      }
      set entry [lindex $ops $i]
      switch [lindex $entry 0] {
        path {
          lassign $entry -> path_layer path_type
          set pending_path 1
          set current_rule NULL
        }
        rule {
          set current_rule [lindex $entry 1]
        }
        point {
          lassign $entry -> point_layer x y ext id
          if {$pending_path} {
            if {$current_rule ne "NULL"} {
              $encoder newPath $path_layer $path_type $current_rule
            } else {
              $encoder newPath $path_layer $path_type
            }
            set pending_path 0
          }
          if {[$point_layer getName] eq $layer_name && [dict exists $ends $i]} {
            set new_id [$encoder addPoint $x $y [dict get $ends $i]]
          } elseif {$ext ne ""} {
            set new_id [$encoder addPoint $x $y $ext]
          } else {
            set new_id [$encoder addPoint $x $y]
          }
          dict set ids $id $new_id
        }
        tech_via {
          dict set ids [lindex $entry 2] [$encoder addTechVia [lindex $entry 1]]
        }
        via {
          dict set ids [lindex $entry 2] [$encoder addVia [lindex $entry 1]]
        }
        rect {
          lassign $entry -> rect_layer dx0 dy0 dx1 dy1
          if {[$rect_layer getName] eq $layer_name} {
            dict incr counts rectangles
          } else {
            $encoder addRect $dx0 $dy0 $dx1 $dy1
          }
        }
        iterm {
          $encoder addITerm [lindex $entry 1]
        }
        bterm {
          $encoder addBTerm [lindex $entry 1]
        }
      }
    }
    $encoder end
  }
  puts "narrow_trunk_layer: [dict get $counts segments] segments on $layer_name narrowed, [dict get $counts lengthened] of them given longer ends, [dict get $counts rectangles] patches on the layer left out"
}
