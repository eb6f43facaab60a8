# Deliberately broken copies of the placed engine, for the floorplan check's self-test
source flow/lib/setup.tcl
read_db $build/placed.odb
set block [ord::get_db_block]
set kind $::env(KIND)

switch $kind {
  pin_side {
    # One load pin moved to the north edge
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    place_pin -pin_name {ld_data[0]} -layer M5 -location [list 60.012 [expr {double([$die yMax]) / $dbu}]] \
      -pin_size {0.024 0.096} -force_to_die_boundary
  }
  orientation {
    # One register file turned upside down
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        break
      }
    }
  }
  keep_out {
    # Keep-outs dropped
    foreach blockage [$block getBlockages] {
      odb::dbBlockage_destroy $blockage
    }
  }
  default {
    error "unknown fault $kind"
  }
}

write_db $build/broken_$kind.odb
