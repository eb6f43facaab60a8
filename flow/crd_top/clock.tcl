# Top clock trees
source flow/lib/setup.tcl
read_stage placed

set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The engines' clock pins are sinks of the core tree beside the hub and spine flops. The builder
# counts the insertion delay that a macro's view gives, so each engine's own tree is allowed for.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels

# Timing with the built trees
# The SDC is read again once the trees exist, so that port budgets count from the registers'
# mean clock arrival.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

write_stage clock
