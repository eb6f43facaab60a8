# ECO stage: the level's own changes to its routed database, where it has any
if {[file exists flow/$::env(DESIGN)/eco.tcl]} {
  source flow/$::env(DESIGN)/eco.tcl
} else {
  source flow/lib/setup.tcl
  read_db $build/routed.odb
  write_stage eco
}
