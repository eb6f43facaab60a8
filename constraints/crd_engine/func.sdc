# Engine in mission mode (ps)

create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 28.3 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Test controls at their mission values
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in mission mode
set_case_analysis 0 [get_ports test_mode]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Every engine port is registered beside its pin, and the spine stage in the top drives or takes
# it across the channel. The top's side of each path gets 60% of the period (565 ps), the
# engine's side the other 40%.
set link_inputs [get_ports {core_rst_n ld_* cmd_start cmd_buf cmd_passes* cmd_pos* cmd_decide cmd_winner* cmd_abort bist_mode bist_clear bist_write bist_read bist_addr* bist_background* bist_invert}]
set link_outputs [get_ports {st_* hd_* bist_fail*}]
set_input_delay {*}$outside -max 565 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 565 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# Pattern number
# cmd_pattern comes from tie cells at each engine instance and never switches, so outside the
# engine it has only the 10 ps of the tie cell.
set_input_delay {*}$outside -max 10 [get_ports cmd_pattern*]
set_input_delay {*}$outside -min 0 [get_ports cmd_pattern*]

# Scan ports, half the period each side
set_input_delay {*}$outside -max 471 [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max 471 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
