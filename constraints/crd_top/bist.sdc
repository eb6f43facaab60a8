# Top in memory BIST at core speed (ps)

create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name ahb_hclk -period 2500 [get_ports ahb_hclk]
create_clock -name tap_tck -period 20000 [get_ports tap_tck]
set_clock_uncertainty -setup 28.3 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks ahb_hclk]
set_clock_uncertainty -setup 600 [get_clocks tap_tck]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ahb_hclk tap_tck}]

# Scan is off while BIST runs
set_case_analysis 0 [get_ports scan_en]
# TEST_MODE is clear. The constant sits on the flop's QN pin (1 when the bit is 0),
# because placement buffering splits the net test_mode and a constant on its driver misses branches
set_case_analysis 1 [get_pins u_hub_control.u_tap.test_mode_q*/QN]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival ahb_hclk]
set tap_outside [at_mean_arrival tap_tck]

# Main-decoder link, 65% of the core period outside
set link_inputs [get_ports {snap_valid snap_last snap_data* res_ready}]
set link_outputs [get_ports {snap_ready res_valid res_last res_data*}]
set_input_delay {*}$core_outside -max 612 $link_inputs
set_input_delay {*}$core_outside -min 0 $link_inputs
set_output_delay {*}$core_outside -max 612 $link_outputs
set_output_delay {*}$core_outside -min 0 $link_outputs

# AHB-Lite
set fabric_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fabric_outside -max 1125 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 1125 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# Test access port
set tap_inputs [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tap_outside -max 10000 $tap_inputs
set_input_delay {*}$tap_outside -min 0 $tap_inputs
# TRST is asynchronous to TCK, which may be parked, so its release is bounded like a crossing
# and not timed against a TCK edge.
set_max_delay 941 -ignore_clock_latency -from [get_ports tap_trst_n]
# The TAP leaves Test-Logic-Reset only under TMS, so the release of TRST needs no hold or removal check
set_false_path -hold -from [get_ports tap_trst_n]
# TDO and its enable leave on the falling edge of TCK, and their budget counts from that edge.
set_output_delay {*}$tap_outside -clock_fall -max 10000 [get_ports {tap_tdo tap_tdo_en}]
set_output_delay {*}$tap_outside -clock_fall -min 0 [get_ports {tap_tdo tap_tdo_en}]

# Scan ports, half the core period each side
set_input_delay {*}$core_outside -max 471 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_outside -max 471 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Scan paths
# With scan_en low every scan flop takes D, but OpenSTA keeps the setup checks of the SI pins in
# spite of the case analysis. Those of the core flops are left out, since the sign-off
# equivalence check, with scan_en held low, shows that no SI pin reaches a register then. Their
# hold checks stay, as in shift. Chains pass between the clocks only through lockup latches,
# and those crossings keep the crossing bound. The chains exist once they are stitched in the
# layout.
set core_scan_flops [get_cells -quiet -filter "ref_name =~ SDFH*" [all_registers -clock core_clk -edge_triggered]]
if {[llength $core_scan_flops]} {
  set_false_path -setup -from [get_clocks core_clk] -to [get_pins -of_objects $core_scan_flops -filter "lib_pin_name == SI"]
}

# Scan data from core_clk into fabric flops
set fabric_scan_flops [get_cells -quiet -filter "ref_name =~ SDFH*" [all_registers -clock ahb_hclk -edge_triggered]]
if {[llength $fabric_scan_flops]} {
  set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins -of_objects $fabric_scan_flops -filter "lib_pin_name == SI"]
  set_false_path -hold -from [get_clocks core_clk] -to [get_pins -of_objects $fabric_scan_flops -filter "lib_pin_name == SI"]
}

# Scan data from fabric lockup latches into the core flops that end their chains
if {[llength $core_scan_flops]} {
  set_max_delay 941 -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_pins -of_objects $core_scan_flops -filter "lib_pin_name == SI"]
  set_false_path -hold -from [get_clocks ahb_hclk] -to [get_pins -of_objects $core_scan_flops -filter "lib_pin_name == SI"]
}

# Core reset
# core_rst_n is asynchronous and only reaches the reset synchronizer while test mode is off.
set_max_delay 941 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins u_hub_control.u_reset_control.u_core_reset_sync.stage1_q*/D]
# The synchronizer resolves the release, so the raw reset has no hold check
set_false_path -hold -from [get_ports core_rst_n] -to [get_pins u_hub_control.u_reset_control.u_core_reset_sync.stage1_q*/D]

# Crossings
# Each crossing is bounded to one core period from launch to capture, clock latency aside, and
# has no hold check, since the capture side waits for a synchronized toggle or level first.

# Configuration and register requests, fabric to core
set_max_delay 941 -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_pins {u_hub_control.u_core_regs.u_config_request_sync.stage1_q*/D u_hub_control.u_core_regs.u_register_request_sync.stage1_q*/D}]
# Request toggles cross through synchronizers, so their hold does not matter
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_pins {u_hub_control.u_core_regs.u_config_request_sync.stage1_q*/D u_hub_control.u_core_regs.u_register_request_sync.stage1_q*/D}]
# Held configuration and request fields, captured after the synchronized toggle
set_max_delay 941 -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_pins {u_hub_control.u_core_regs.iter_cap_q*/D u_hub_control.u_core_regs.request_*_q*/D}]
# The held fields are stable while they are captured
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_pins {u_hub_control.u_core_regs.iter_cap_q*/D u_hub_control.u_core_regs.request_*_q*/D}]

# Acknowledges and the core-in-reset flag, core to fabric
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_hub_control.u_ahb_slave.u_config_acknowledge_sync.stage1_q*/D u_hub_control.u_ahb_slave.u_register_acknowledge_sync.stage1_q*/D u_hub_control.u_ahb_slave.u_core_in_reset_sync.stage1_q*/D}]
# Acknowledge toggles and the reset flag cross through synchronizers
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_hub_control.u_ahb_slave.u_config_acknowledge_sync.stage1_q*/D u_hub_control.u_ahb_slave.u_register_acknowledge_sync.stage1_q*/D u_hub_control.u_ahb_slave.u_core_in_reset_sync.stage1_q*/D}]
# Register read data, held in the core until the acknowledge has crossed
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_hub_control.u_ahb_slave.hrdata_q*/D]
# The read data is stable while the fabric captures it
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_hub_control.u_ahb_slave.hrdata_q*/D]

# BIST start, TCK to core
set_max_delay 941 -ignore_clock_latency -from [get_clocks tap_tck] -to [get_pins u_hub_control.u_mbist.u_bist_start_sync.stage1_q*/D]
# The start level crosses through a synchronizer
set_false_path -hold -from [get_clocks tap_tck] -to [get_pins u_hub_control.u_mbist.u_bist_start_sync.stage1_q*/D]

# BIST done and fail bits, core to TCK
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_hub_control.u_tap.u_bist_done_sync.stage1_q*/D u_hub_control.u_tap.dr_q*/D}]
# Done crosses through a synchronizer, and the fail bits are held once done is set
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_hub_control.u_tap.u_bist_done_sync.stage1_q*/D u_hub_control.u_tap.dr_q*/D}]
