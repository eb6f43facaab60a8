# Timing sessions of the routed top, one mode at one corner each, as sign-off times them
# (flow/crd_top/hold_ends.tcl), shared by the hold cell rounds (flow/crd_top/eco_hold.tcl) and
# the last swaps (flow/crd_top/eco_finish.tcl).

# One extraction and the timing sessions of the database as it stands, three at a time, under
# the stage name PREFIX_ROUND. Extra environment entries (NAME=VALUE) go to every session. The
# lines that the sessions write come back by corner, every mode's together.
proc time_corners {prefix round {extra_env {}}} {
  global build platform_dir hold_corners hold_modes ladder clock_slew_target
  set stage ${prefix}_$round
  write_db $build/$stage.odb
  set script [open $build/${prefix}_extract.tcl w]
  puts $script "read_db $build/$stage.odb"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules"
  puts $script "write_spef $build/$stage.spef"
  close $script
  exec openroad -no_init -exit $build/${prefix}_extract.tcl >& $build/${stage}_extract.log
  set env_cells [list env HOLD_CELLS=$ladder CLOCK_SLEW_LIMIT=$clock_slew_target NUM_THREADS=4 {*}$extra_env]
  set found {}
  foreach mode $hold_modes {
    set commands {}
    foreach corner $hold_corners {
      file delete $build/hold_${mode}_$corner.txt
      lappend commands "env -u CORNERS CORNER=$corner HOLD_STAGE=$stage HOLD_MODE=$mode openroad -no_init -exit flow/crd_top/hold_ends.tcl > $build/${stage}_${mode}_$corner.log 2>&1 &"
    }
    exec {*}$env_cells sh -c "[join $commands { }] wait"
    foreach corner $hold_corners {
      set file $build/hold_${mode}_$corner.txt
      if {![file exists $file]} {
        error "$prefix: no timing from the $mode $corner session (${stage}_${mode}_$corner.log)"
      }
      set channel [open $file]
      dict lappend found $corner {*}[split [string trim [read $channel]] \n]
      close $channel
    }
  }
  return $found
}

proc number {value} {
  return [expr {[string is double -strict $value] ? $value : 1e6}]
}
