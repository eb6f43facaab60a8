# Engine in scan shift at 100 MHz (ps)

create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan enable high for the whole shift
set_case_analysis 1 [get_ports scan_en]
# Test mode is set from the TAP before shifting starts
set_case_analysis 1 [get_ports test_mode]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Tester ports, half the shift period each side
set tester_inputs [all_inputs -no_clocks]
set tester_outputs [all_outputs]
set_input_delay {*}$outside -max 5000 $tester_inputs
set_input_delay {*}$outside -min 0 $tester_inputs
set_output_delay {*}$outside -max 5000 $tester_outputs
set_output_delay {*}$outside -min 0 $tester_outputs
