# Global placement, timing driven on the main mode, then the scan chains by placement
source flow/lib/setup.tcl
read_stage pdn

set_routing_layers -signal $min_layer-$max_layer
global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1

# Density caps steer global placement only. Legalisation stalled on them, so they go once the
# cells are spread.
foreach blockage [[ord::get_db_block] getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0 && $density < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

if {[file exists flow/$design/scan_chains.tcl]} {
  source flow/$design/scan_chains.tcl
} elseif {[info exists scan_chains]} {
  source flow/lib/scan_chains.tcl
}

# Tie cells
# Synthesis leaves one tie cell of each kind for the whole level. One beside each load keeps
# the constant off the routing grid: in the engine a single TIEHI fed 641 register file pins.
repair_tie_fanout [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout [lindex $tie_low 0]/[lindex $tie_low 1]

# Supplies of the cells that placement added
global_connect

write_stage global_place
