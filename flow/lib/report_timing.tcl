# Placed timing at the slow corner, ideal clocks, main mode
source flow/lib/setup.tcl
read_stage placed

set_routing_layers -signal $min_layer-$max_layer
estimate_parasitics -placement

set report $build/placed_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_design_area >> $report

# Cells by threshold flavour
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(\w+)$} $master -> flavour]} {
    dict incr counts $flavour
  }
}
set handle [open $report a]
puts $handle "cells by flavour: $counts"
close $handle
puts [exec head -8 $report]
