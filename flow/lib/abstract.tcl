# Abstract and timing view of a hardened level at one corner, for the level above
source flow/lib/setup.tcl
set stage $::env(ABSTRACT_STAGE)
read_db $build/$stage.odb

# Once the tree is built, the view carries its real clock arrivals.
set tree_built [llength [get_nets -quiet clknet*]]
if {$tree_built} {
  set ::clock_tree_built 1
}
set ::timing_view 1
read_constraints
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

write_abstract_lef -bloat_occupied_layers $build/$design.lef

# Each obstruction covers the whole outline. The writer takes the extent of the shapes on the
# layer, which moved by 0.04 um between two routes of the same floorplan, and the level above
# must be built with the LEF that the block delivers.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set outline [format "RECT  %g %g %g %g ;" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set channel [open $build/$design.lef]
set lef [read $channel]
close $channel
set obs_start [string first "  OBS" $lef]
set obs_end [string first "  END" $lef $obs_start]
if {$obs_start < 0 || $obs_end < 0} {
  error "no OBS section in $build/$design.lef"
}
set obs [regsub -all {RECT[^;]*;} [string range $lef $obs_start $obs_end] $outline]
set channel [open $build/$design.lef w]
puts -nonewline $channel "[string range $lef 0 [expr {$obs_start - 1}]]$obs[string range $lef [expr {$obs_end + 1}] end]"
close $channel

# The view leaves the port drivers to the level above.
set_input_transition 0 [all_inputs]
if {[string match final* $stage]} {
  # The timer sees extracted parasitics only once they are read back from SPEF. Views
  # written without that had the engine's clock tree paths at 157 to 216 ps at the slow
  # corner, the arrivals of unloaded wires, against 212 to 328 ps with the wires.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef $build/${design}_view_$corner.spef
  write_spef $spef
  read_spef $spef
  report_parasitic_annotation
} else {
  # Clock nets route on M4 to M6, as the tree was built; the platform's clock wire model reads
  # about 40 ps more insertion than the routed engine has.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set role [dict get {SS slow TT typical FF fast} $corner]
write_timing_model -library_name ${design}_$role $build/${design}_$role.lib
