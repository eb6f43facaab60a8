# Fill, supplies and the hand-off files of a routed level
source flow/lib/setup.tcl
read_db $build/eco.odb
set ::clock_tree_built 1
read_constraints

# Fillers only: decap cells added after routing can break spacing to the wires. Each Vt has
# its own implant layer, so the gaps beside SLVT cells take SLVT fillers.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v
