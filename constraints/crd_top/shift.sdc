# Top in scan shift at 100 MHz (ps)

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ahb_hclk -period 10000 [get_ports ahb_hclk]
create_clock -name tap_tck -period 20000 [get_ports tap_tck]
set_clock_uncertainty -setup 300 [get_clocks {core_clk ahb_hclk}]
set_clock_uncertainty -setup 600 [get_clocks tap_tck]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ahb_hclk tap_tck}]

# The tester drives core_clk and ahb_hclk from one source with aligned edges and up to 1 ns of
# skew at the ports, so paths between them carry that skew on top of their own uncertainty.
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks ahb_hclk] -setup 1300
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks ahb_hclk] -hold 1008
set_clock_uncertainty -from [get_clocks ahb_hclk] -to [get_clocks core_clk] -setup 1300
set_clock_uncertainty -from [get_clocks ahb_hclk] -to [get_clocks core_clk] -hold 1008

# Scan enable high for the whole shift
set_case_analysis 1 [get_ports scan_en]
# TEST_MODE is set from the TAP before shifting. The constant sits on the flop's QN pin,
# because placement buffering splits the net test_mode and a constant on its driver misses branches
set_case_analysis 0 [get_pins u_hub_control.u_tap.test_mode_q*/QN]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival ahb_hclk]
set tap_outside [at_mean_arrival tap_tck]

# Tester ports on the core clock, half the shift period each side
set core_inputs [get_ports {core_rst_n snap_valid snap_last snap_data* res_ready scan_en scan_in*}]
set core_outputs [get_ports {snap_ready res_valid res_last res_data* scan_out*}]
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Tester ports on the fabric clock
set fabric_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fabric_outside -max 5000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 5000 $fabric_outputs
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

# Crossings with TCK
# TCK stays asynchronous in shift. Each crossing is bounded to one core period from launch to
# capture, clock latency aside, and has no hold check.

# BIST start, TCK to core
set_max_delay 941 -ignore_clock_latency -from [get_clocks tap_tck] -to [get_pins u_hub_control.u_mbist.u_bist_start_sync.stage1_q*/D]
# The start level crosses through a synchronizer
set_false_path -hold -from [get_clocks tap_tck] -to [get_pins u_hub_control.u_mbist.u_bist_start_sync.stage1_q*/D]

# BIST done and fail bits, core to TCK
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_hub_control.u_tap.u_bist_done_sync.stage1_q*/D u_hub_control.u_tap.dr_q*/D}]
# Done crosses through a synchronizer, and the fail bits are held once done is set
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_hub_control.u_tap.u_bist_done_sync.stage1_q*/D u_hub_control.u_tap.dr_q*/D}]

# Functional crossings
# With scan_en high every scan flop takes SI, so the functional paths between core_clk and
# ahb_hclk carry nothing that is captured and have no hold check here. They keep the shift
# period as their setup bound. Scan data crosses only through lockup latches, which keep both
# checks.
set core_scan_flops [get_cells -quiet -filter "ref_name =~ SDFH*" [all_registers -clock core_clk -edge_triggered]]
set fabric_scan_flops [get_cells -quiet -filter "ref_name =~ SDFH*" [all_registers -clock ahb_hclk -edge_triggered]]
if {[llength $core_scan_flops] && [llength $fabric_scan_flops]} {
  set_false_path -hold -from [get_clocks ahb_hclk] -to [get_pins -of_objects $core_scan_flops -filter "lib_pin_name == D"]
  set_false_path -hold -from [get_clocks core_clk] -to [get_pins -of_objects $fabric_scan_flops -filter "lib_pin_name == D"]
}

# Core reset
# The synchronizer's first stage is a scan flop, which takes SI in shift, so the raw reset at
# its D pin is never captured here and has no hold check.
set_false_path -hold -from [get_ports core_rst_n] -to [get_pins u_hub_control.u_reset_control.u_core_reset_sync.stage1_q*/D]
