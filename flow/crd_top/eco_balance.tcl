# Routed top: clock balance with extracted parasitics, ahead of the ECO's repair
# The balance stage pads the branches from the global routes' parasitics. In top-route-9 the
# detailed router then took 11 to 50 um of each wide trunk segment onto M2 and M3 next to the
# link's wires, and with the extracted wires the engine columns east of the first came 27 to
# 49 ps later at the slow corner than that estimate, while the hub, the link registers and the
# first column matched it. The spines of the later columns and their scan chain end flops then
# sat 75 to 106 ps after the link registers, and sign-off's port skew failed on 39 registers.
# Here the routed top is extracted and the top's own register branches (hub, link ports and
# the four spines) are brought together at both corners by whole padding buffers, which are
# placed and given global routes; the engine columns stay as routed (register_counts in
# flow/crd_top/balance_procs.tcl). top-route-10's first ECO brought the columns to their mean
# and every branch to them instead: with a buffer worth 20.1 ps at the slow corner and 9.8 ps
# at the fast one, no count met both corners for the hub and link branches, which then sat
# 38 ps late at the slow corner, and the extracted setup went from -5.7 ps before the
# rebalance to -33.0 ps after it. The ECO's repair session then reads the result, and its
# detailed route wires the new nets with the rest of its changes.
source flow/lib/setup.tcl
source flow/lib/eco_repair.tcl
source flow/crd_top/balance_procs.tcl
source flow/crd_top/clock_leaves.tcl
read_db $build/routed.odb

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_extracted $build/routed.odb

balance_setup
report_balance "routed, extracted"
lassign [register_counts "routed, extracted"] tap_counts branch_counts

global_route -start_incremental
remove_fillers
record_layout
set changed [apply_padding $tap_counts $branch_counts]
puts "eco balance: $changed padding buffers added or taken out"
# ahb_hclk leaves (flow/crd_top/clock_leaves.tcl): its lockup latches beside their source flops,
# and its registers on short leaves of at most 12 within a span of 20 um
set moved [llength [move_lockup_latches ahb_hclk]]
set split [split_clock_leaves ahb_hclk ahb_leaf 12 20]
puts "eco balance: $moved ahb_hclk lockup latches moved, $split ahb_hclk leaf buffers added"
incr changed [expr {$moved + $split}]
if {$changed} {
  place_changed
  # The repair session routes the scan-enable nets again; here only the changed nets lose wires.
  unroute_changed {} 0
}
# The new nets' global routes only guide the repair session's detailed route, which reports
# every violation; the balance stage's incremental routes had stopped on congestion (GRT-0116).
global_route -end_incremental -allow_congestion
check_trunk_layers
write_db $build/eco_balanced.odb
