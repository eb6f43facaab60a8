# OpenROAD session set-up for one level

set design $::env(DESIGN)
set build build/$design
source flow/lib/kit.tcl
source flow/$design/setup.tcl
set_thread_count $::env(NUM_THREADS)

source $platform_dir/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# The slow corner unless a stage asks for another (SS, TT or FF)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach lib [concat [kit_libs $corner {LVT SLVT}] $macro_libs] {
  read_liberty $lib
}

# Views of hardened levels below this one
if {[info exists block_lefs]} {
  foreach lef $block_lefs {
    read_lef $lef
  }
  foreach lib $block_libs {
    read_liberty $lib
  }
}

# Constraints, barred cells and wire models, once the design is linked
proc read_constraints {} {
  global sdc_files platform_dir dont_use_cells
  foreach sdc $sdc_files {
    read_sdc $sdc
  }

  # The flow leaves the test controls free, so that repair buffers the scan enable tree and
  # sees the shift paths beside the mission paths. They switch only in test, where the shift
  # mode times them at 100 MHz, so their own paths are left out here.
  foreach port {scan_en test_mode} {
    if {[llength [get_ports -quiet $port]]} {
      unset_case_analysis [get_ports $port]
      set_false_path -from [get_ports $port]
    }
  }
  set_dont_use $dont_use_cells
  source $platform_dir/setRC.tcl
}

# Stage files
proc read_stage {stage} {
  global build
  read_db $build/$stage.odb
  read_constraints
}

proc write_stage {stage} {
  global build
  write_db $build/$stage.odb
}
