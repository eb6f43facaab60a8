include = "signoff/crd_engine.limits.toml"
design = "designs/crd_engine.json"

[files]
synth = "build/crd_engine/synth.v"
odb = "build/crd_engine/final.odb"
gds = "build/crd_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/crd_engine/common.sdc", "constraints/crd_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crd_engine/common.sdc", "constraints/crd_engine/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/crd_engine/common.sdc", "constraints/crd_engine/bist.sdc"]

# Port budgets: every port is registered beside its pin, and the top's spine stage takes 60%
# of the core period on its side. cmd_pattern comes from tie cells, which take 10 ps.
[[timing.port]]
name = ["cmd_pattern*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.01]

[[timing.port]]
name = ["core_rst_n", "ld_*", "cmd_*", "bist_*", "st_*", "hd_*"]
modes = ["func", "bist"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "bist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# The register files count as 2 mW each in power and static drop, as the specification sets for
# the drop analysis. The kit's fake Liberty charges 1.345 pJ on every edge of both clocks (about
# 6 mW at 1.0625 GHz), so its run-time copy (make macro-views) drops the internal power groups.
[power]
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeregfile_128x64 = 2.0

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

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the engine's clock gates open on scan_en and its reset arrives synchronised from the top, where the test-mode bypass sits, so nothing inside reads test_mode; the port stays in the engine interface that the top drives"
