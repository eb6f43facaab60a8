# Scan hand-off view, scan flush and TAP sequences

.PHONY: scan-view scan-flush handoff-tap scan-branches scan-view-broken scan-flush-broken handoff-tap-wrong

# Netlists
# The final netlists of sign-off replace these when given on the command line.
SCAN_TOP_NETLIST ?= build/scan/crd_top.v
SCAN_ENGINE_NETLIST ?= build/scan/crd_engine.v
scan_netlists := TOP_NETLIST=$(SCAN_TOP_NETLIST) ENGINE_NETLIST=$(SCAN_ENGINE_NETLIST)

build/scan/crd_engine.v: build/crd_engine/placed.odb tb/scan/write_netlist.tcl
	@mkdir -p build/scan
	DESIGN=crd_engine ODB=$< NETLIST=$@ openroad -no_init -exit tb/scan/write_netlist.tcl > build/scan/write_engine.log 2>&1 \
	  || { tail -n 20 build/scan/write_engine.log; exit 1; }

build/scan/crd_top.v: build/crd_top/global_place.odb build/crd_engine/placed.odb flow/crd_top/scan_chains.tcl tb/scan/stitch_top.tcl
	@mkdir -p build/scan
	cp $< build/scan/global_place.odb
	DESIGN=crd_top openroad -no_init -exit tb/scan/stitch_top.tcl > build/scan/stitch_top.log 2>&1 \
	  || { tail -n 20 build/scan/stitch_top.log; exit 1; }
	@grep '^scan: 64' build/scan/stitch_top.log || echo 'scan: chains stitched by global placement'

# Scan view
scan-view: $(SCAN_TOP_NETLIST) $(SCAN_ENGINE_NETLIST) scripts/scan_view.tcl
	@mkdir -p build/scan
	$(scan_netlists) SCAN_VIEW=build/scan/crd_top.scan SCAN_TABLE=build/scan/chains.txt \
	  openroad -no_init -threads 2 -exit scripts/scan_view.tcl > build/scan/scan_view.log 2>&1 \
	  || { grep '^scan_view' build/scan/scan_view.log; tail -n 5 build/scan/scan_view.log; exit 1; }
	@grep '^scan_view' build/scan/scan_view.log | grep -v 'chain lengths'

# Scan flush, with the lengths and inversions of the scan view
scan-flush: scan-view scripts/scan_flush.sh tb/scan/scan_tb.sv handoff/scan_setup.tap
	$(scan_netlists) scripts/scan_flush.sh

# TAP sequences, generated afresh and played on the RTL and on the netlist
handoff-tap: handoff/make_sequences.tcl $(SCAN_TOP_NETLIST) $(SCAN_ENGINE_NETLIST)
	@mkdir -p build/scan/handoff
	tclsh handoff/make_sequences.tcl build/scan/handoff
	@for file in mbist.tap scan_setup.tap; do \
	  cmp -s build/scan/handoff/$$file handoff/$$file || { echo "handoff/$$file is not what its generator writes"; exit 1; }; \
	done
	LEVEL=rtl RUN_ARGS="+bist=handoff/mbist.tap +measure +setup=handoff/scan_setup.tap" scripts/scan_flush.sh
	$(scan_netlists) RUN_ARGS="+bist=handoff/mbist.tap +measure +setup=handoff/scan_setup.tap" scripts/scan_flush.sh

# Clock-tree branches crossed by the chains, on each level's database with its tree
SCAN_BRANCH_STAGE ?= final

scan-branches: scripts/scan_branches.tcl
	@mkdir -p build/scan
	@status=0; \
	for level in crd_engine crd_top; do \
	  ODB=build/$$level/$(SCAN_BRANCH_STAGE).odb OUT=build/scan/branches_$$level.txt \
	    openroad -no_init -threads 1 -exit scripts/scan_branches.tcl > build/scan/branches_$$level.log 2>&1 || status=1; \
	  grep '^scan_branches' build/scan/branches_$$level.log || { tail -n 5 build/scan/branches_$$level.log; status=1; }; \
	done; \
	exit $$status

# Failing copies
# Each of these must fail: a chain cut at one top flop, and a sequence with one expected bit flipped.
scan-view-broken: scan-view
	@mkdir -p build/scan/broken
	tclsh tb/scan/break_chain.tcl $(SCAN_TOP_NETLIST) build/scan/crd_top.scan 5 900 build/scan/broken/crd_top.v
	! TOP_NETLIST=build/scan/broken/crd_top.v ENGINE_NETLIST=$(SCAN_ENGINE_NETLIST) SCAN_VIEW=build/scan/broken/crd_top.scan \
	  SCAN_TABLE=build/scan/broken/chains.txt openroad -no_init -threads 2 -exit scripts/scan_view.tcl > build/scan/broken/scan_view.log 2>&1
	@grep '^scan_view' build/scan/broken/scan_view.log | grep -v 'chain lengths'

scan-flush-broken: scan-view-broken
	! TOP_NETLIST=build/scan/broken/crd_top.v ENGINE_NETLIST=$(SCAN_ENGINE_NETLIST) OBJECTS=build/scan/broken/obj scripts/scan_flush.sh

handoff-tap-wrong: handoff-tap
	sed '0,/^0 1 0  SCAN_SETUP bit 1/s//0 1 1  SCAN_SETUP bit 1/' handoff/scan_setup.tap > build/scan/handoff/scan_setup_wrong.tap
	! LEVEL=rtl LOG=build/scan/handoff/run_wrong.log RUN_ARGS="+setup=build/scan/handoff/scan_setup_wrong.tap" scripts/scan_flush.sh
