# Four-state check and flat timing

.PHONY: xcheck flat-timing flat-timing-selftest flat-reports flat-timing-placed

xcheck: tb/xcheck_tb.sv scripts/xcheck.sh $(call sources,$(JSON_crd_top))
	scripts/xcheck.sh build/xcheck

# Flat timing of the routed levels, one sta session for each mode and corner and
# two at a time. FLAT_NO_SPEF=1 lets a session run without parasitics while
# developing, and every figure then says so.
FLAT_OUT ?= build/flat
TOP_NETLIST ?= build/signoff-top/layout/final.v
ENGINE_NETLIST ?= build/signoff-engine/layout/final.v
TOP_PARASITICS ?= build/signoff-top/parasitics
ENGINE_PARASITICS ?= build/signoff-engine/parasitics
FLAT_NO_SPEF ?= 0
export FLAT_OUT TOP_NETLIST ENGINE_NETLIST TOP_PARASITICS ENGINE_PARASITICS FLAT_NO_SPEF

flat_sessions := $(foreach mode,func shift bist,$(foreach corner,slow fast,$(mode)_$(corner)))
flat_reports := $(foreach session,$(flat_sessions),$(FLAT_OUT)/$(session).rpt)
flat-timing:
	@rm -f $(flat_reports)
	@$(MAKE) --no-print-directory -j 2 -k flat-reports; \
	status=$$?; \
	scripts/flat_judge.sh $(FLAT_OUT) || status=1; \
	exit $$status

# The verdict must fail a folder with a session missing, one without its summary
# line, and one with setup or hold missed by a picosecond.
flat_selftest := build/flat/selftest
flat_selftest_faults := missing:func_fast:no.summary.line unparsed:shift_slow:no.summary.line \
	setup:bist_slow:bist.slow.setup.WNS hold:func_fast:func.fast.hold.WNS

flat-timing-selftest: scripts/flat_judge.sh
	@rm -rf $(flat_selftest); mkdir -p $(flat_selftest)/met
	@for session in $(flat_sessions); do \
	  echo "flat $${session/_/ } setup_wns=0.004 setup_tns=0.000 setup_violations=0 hold_wns=0.003 hold_tns=0.000 hold_violations=0 (ns)" \
	    > $(flat_selftest)/met/$$session.rpt; \
	done
	@scripts/flat_judge.sh $(flat_selftest)/met > $(flat_selftest)/met.log \
	  || { cat $(flat_selftest)/met.log; echo "selftest: the verdict failed six met sessions"; exit 1; }
	@for fault in $(flat_selftest_faults); do \
	  IFS=: read -r kind session says <<< "$$fault"; \
	  cp -r $(flat_selftest)/met $(flat_selftest)/$$kind; \
	  report=$(flat_selftest)/$$kind/$$session.rpt; \
	  case $$kind in \
	    missing) rm $$report ;; \
	    unparsed) sed -i 's/setup_wns=0.004/setup_wns=n\/a/' $$report ;; \
	    setup) sed -i 's/setup_wns=0.004 setup_tns=0.000 setup_violations=0/setup_wns=-0.001 setup_tns=-0.001 setup_violations=1/' $$report ;; \
	    hold) sed -i 's/hold_wns=0.003 hold_tns=0.000 hold_violations=0/hold_wns=-0.001 hold_tns=-0.001 hold_violations=1/' $$report ;; \
	  esac; \
	  if scripts/flat_judge.sh $(flat_selftest)/$$kind > $(flat_selftest)/$$kind.log; then \
	    echo "selftest: the verdict passed a folder with $$kind ($$session)"; exit 1; \
	  fi; \
	  grep -q "flat-timing FAIL: .*$${says//./ }" $(flat_selftest)/$$kind.log \
	    || { cat $(flat_selftest)/$$kind.log; echo "selftest: $$kind failed without saying '$${says//./ }'"; exit 1; }; \
	done
	@echo "selftest: the flat timing verdict fails each bad folder"

flat-reports: $(flat_reports)

$(FLAT_OUT)/%.rpt: scripts/flat_timing.tcl
	@mkdir -p $(@D)
	@echo "flat timing: $*"
	@FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	  sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(FLAT_OUT)/$*.log 2>&1 \
	  || { rm -f $@; grep -v '^Warning' $(FLAT_OUT)/$*.log | tail -n 5; exit 1; }

# The same sessions on the placed levels, before any routed result exists. The
# databases are taken as they stand, so that this target never starts the flow.
flat-timing-placed:
	@mkdir -p build/flat/placed
	@for level in crd_engine crd_top; do \
	  test -f build/$$level/placed.odb || { echo "flat-timing-placed: build/$$level/placed.odb is missing"; exit 1; }; \
	  echo "read_db build/$$level/placed.odb; write_verilog build/flat/placed/$$level.v" > build/flat/placed/write_$$level.tcl; \
	  openroad -threads 1 -no_init -exit build/flat/placed/write_$$level.tcl > build/flat/placed/write_$$level.log 2>&1 \
	    || { tail -n 5 build/flat/placed/write_$$level.log; exit 1; }; \
	done
	@$(MAKE) --no-print-directory flat-timing FLAT_OUT=build/flat/placed FLAT_NO_SPEF=1 \
	  TOP_NETLIST=build/flat/placed/crd_top.v ENGINE_NETLIST=build/flat/placed/crd_engine.v
