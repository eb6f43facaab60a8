include = ["signoff/crd_top.limits.toml", "signoff/crd_top.power.toml"]
design = "design.json"

[files]
synth = "build/crd_top/synth.v"
odb = "build/crd_top/final.odb"
gds = "build/crd_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/crd_top/common.sdc", "constraints/crd_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crd_top/common.sdc", "constraints/crd_top/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/crd_top/common.sdc", "constraints/crd_top/bist.sdc"]

[[macro]]
name = "crd_engine"
lef = "build/crd_engine/crd_engine.lef"
gds = "build/crd_engine/final.gds"
lib = { slow = "build/crd_engine/crd_engine_slow.lib", fast = "build/crd_engine/crd_engine_fast.lib", typical = "build/crd_engine/crd_engine_typical.lib" }

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/macros/fakeregfile_64x64.lib" }
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/macros/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_hub_control.u_ahb_slave.config_request_q", "u_hub_control.u_ahb_slave.register_request_q", "u_hub_control.u_core_regs.config_seen_q", "u_hub_control.u_core_regs.register_acknowledge_q", "u_hub_control.u_mbist.done_q", "u_hub_control.u_reset_control.logic_reset_q", "u_hub_control.u_tap.start_q"]
reason = "toggle requests and acknowledges, BIST start and done, and the core-in-reset flag, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_hub_control.u_reset_control.u_core_reset_sync.stage1_q"]
reason = "the core reset port is released through its synchronizer"

[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
to = ["u_hub_control.u_tap.ir_q", "u_hub_control.u_tap.start_q", "u_hub_control.u_tap.tdo_en_q", "u_hub_control.u_tap.tdo_q", "u_hub_control.u_tap.test_mode_q", "u_hub_control.u_tap.u_controller.state_q"]
reason = "IEEE 1149.1 TRST clears the TAP and the test-mode register asynchronously, with TCK parked or running; the state machine leaves Test-Logic-Reset only on TMS low after TRST is released"

[[crossing]]
scheme = "qualified"
from = ["u_hub_control.u_mbist.fail_held_q"]
to = ["u_hub_control.u_tap.dr_q"]
reason = "fail bits are held from the end of the run and captured only after the synchronized done"

[[crossing]]
scheme = "qualified"
from = ["u_hub_control.u_ahb_slave.register_tag_q", "u_hub_control.u_ahb_slave.register_clear_q", "u_hub_control.u_ahb_slave.register_address_q"]
to = ["u_hub_control.u_core_regs.request_tag_q", "u_hub_control.u_core_regs.request_clear_q", "u_hub_control.u_core_regs.request_address_q"]
reason = "the core-register request is held in the fabric domain and taken in the core after its synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_hub_control.u_ahb_slave.config_hold_q"]
to = ["u_hub_control.u_core_regs.iter_cap_q"]
reason = "configuration is held in the fabric domain and loaded in the core after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_hub_control.u_core_regs.register_data_q"]
to = ["u_hub_control.u_ahb_slave.hrdata_q"]
reason = "counter and status words are held in the core and read by the fabric after the synchronized acknowledge toggle"

# Lockup latches and unused AHB-Lite inputs
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain leaves an engine or passes between core_clk and ahb_hclk"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "burst and protection are accepted and ignored, since every register is a single word; only the transfer type's upper bit, which tells NONSEQ and SEQ from IDLE and BUSY, is needed"
