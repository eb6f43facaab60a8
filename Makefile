# Chase re-decoder: implementation flow and checks

SHELL := /bin/bash
NUM_THREADS ?= 4
export NUM_THREADS
export TMPDIR := /tmp

JSON_crd_engine ?= designs/crd_engine.json
JSON_crd_top ?= design.json

sources = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)
lib_scripts := flow/lib/kit.tcl flow/lib/setup.tcl

# Content stamps: a stage is redone when the content of one of its inputs changes, not its date.
stamp = $(patsubst %,build/stamps/%.md5,$(1))

build/stamps/%.md5: % FORCE
	@mkdir -p $(dir $@)
	@md5sum $< | cmp -s - $@ 2>/dev/null || md5sum $< > $@

.PHONY: FORCE
FORCE:

# A stage runs quietly into its log and shows the end of it when it fails.
define run_stage
	@mkdir -p build/$(1)
	@echo "$(1): $(3)"
	@DESIGN=$(1) DESIGN_JSON=$(JSON_$(1)) $(2) > build/$(1)/$(3).log 2>&1 || { tail -n 40 build/$(1)/$(3).log; exit 1; }
endef

.PHONY: all ci-flow place-top clock-engine route-engine final-engine engine-views synth-top synth-engine place-engine timing-engine stat-engine ci-engine-place \
	check-floorplan check-floorplan-selftest signoff-early-engine signoff-early-top clean-engine

all: timing-engine

# Every stage database stays, so that a stage can restart from the one before it
.SECONDARY:

# Targets by level
synth-engine: build/crd_engine/synth.v
place-engine: build/crd_engine/placed.odb
timing-engine: build/crd_engine/placed_timing.rpt
clock-engine: build/crd_engine/clock.odb
route-engine: build/crd_engine/routed.odb
final-engine: build/crd_engine/final.gds
synth-top: build/crd_top/synth.v
place-top: build/crd_top/placed.odb

# Synthesis
build/crd_engine/synth.v: $(call stamp,$(call sources,$(JSON_crd_engine)) flow/lib/synth.tcl flow/lib/kit.tcl flow/lib/cells_clock_gate.v flow/crd_engine/setup.tcl)
	$(call run_stage,crd_engine,yosys -c flow/lib/synth.tcl,synth)

build/crd_top/synth.v: $(call stamp,$(call sources,$(JSON_crd_top)) flow/lib/synth.tcl flow/lib/kit.tcl flow/lib/cells_clock_gate.v flow/crd_top/setup.tcl)
	$(call run_stage,crd_top,yosys -c flow/lib/synth.tcl,synth)

# Cells and flops of each engine unit, mapped without flattening
build/crd_engine/unit_stat.json: $(call stamp,$(call sources,$(JSON_crd_engine)) flow/lib/synth.tcl)
	$(call run_stage,crd_engine,env UNIT_STAT=1 yosys -c flow/lib/synth.tcl,unit_stat)

stat-engine: build/crd_engine/unit_stat.json
	python3 scripts/unit_stat.py $<

# Stages shared by the levels
build/%/floorplan.odb: build/%/synth.v $(call stamp,flow/%/floorplan.tcl flow/%/setup.tcl flow/lib/floorplan.tcl $(lib_scripts) constraints/%/common.sdc constraints/%/func.sdc)
	$(call run_stage,$*,openroad -no_init -exit flow/$*/floorplan.tcl,floorplan)

build/%/scan.odb: build/%/floorplan.odb $(call stamp,flow/lib/scan.tcl)
	$(call run_stage,$*,openroad -no_init -exit flow/lib/scan.tcl,scan)

build/%/pins.odb: build/%/scan.odb $(call stamp,flow/%/pins.tcl flow/lib/pins.tcl)
	$(call run_stage,$*,openroad -no_init -exit flow/$*/pins.tcl,pins)

build/%/pdn.odb: build/%/pins.odb $(call stamp,flow/%/pdn.tcl)
	$(call run_stage,$*,openroad -no_init -exit flow/$*/pdn.tcl,pdn)

build/%/global_place.odb: build/%/pdn.odb $(call stamp,flow/lib/global_place.tcl flow/lib/scan_chains.tcl)
	$(call run_stage,$*,openroad -no_init -exit flow/lib/global_place.tcl,global_place)

build/%/placed.odb: build/%/global_place.odb $(call stamp,flow/lib/detail_place.tcl)
	$(call run_stage,$*,openroad -no_init -exit flow/lib/detail_place.tcl,detail_place)

build/%/clock.odb: build/%/placed.odb $(call stamp,flow/%/clock.tcl)
	$(call run_stage,$*,openroad -no_init -exit flow/$*/clock.tcl,clock)

build/%/placed_timing.rpt: build/%/placed.odb $(call stamp,flow/lib/report_timing.tcl)
	$(call run_stage,$*,openroad -no_init -exit flow/lib/report_timing.tcl,report_timing)
	@head -n 4 $@

build/%/repaired.odb: build/%/clock.odb $(call stamp,flow/lib/clock_repair.tcl)
	$(call run_stage,$*,env CORNERS="SS FF" openroad -no_init -exit flow/lib/clock_repair.tcl,clock_repair)

build/%/global_route.odb: build/%/repaired.odb $(call stamp,flow/lib/route.tcl)
	$(call run_stage,$*,env CORNERS="SS FF" openroad -no_init -exit flow/lib/route.tcl,global_route)

build/%/routed.odb: build/%/global_route.odb $(call stamp,flow/lib/detail_route.tcl)
	$(call run_stage,$*,openroad -no_init -exit flow/lib/detail_route.tcl,detail_route)

build/%/eco.odb: build/%/routed.odb $(call stamp,flow/lib/eco.tcl flow/lib/eco.sh flow/lib/eco_repair.tcl)
	$(call run_stage,$*,flow/lib/eco.sh,eco)

build/crd_engine/eco.odb: $(call stamp,flow/crd_engine/eco.tcl flow/crd_engine/buffer_straps.tcl flow/crd_engine/eco_clock.tcl flow/crd_engine/clock_pins_typical.tcl flow/crd_engine/slew_swap.tcl flow/lib/clock_branches.tcl)
build/crd_engine/clock.odb: $(call stamp,flow/lib/clock_branches.tcl)
build/crd_top/eco.odb: $(call stamp,flow/crd_top/eco.tcl flow/crd_top/eco_balance.tcl flow/crd_top/balance_procs.tcl flow/crd_top/clock_leaves.tcl \
	flow/crd_top/eco_hold.tcl flow/crd_top/hold_ends.tcl flow/crd_top/hold_sessions.tcl flow/crd_top/eco_finish.tcl flow/crd_top/trunk_narrow.tcl)

build/%/final.odb build/%/final.def build/%/final.v: build/%/eco.odb $(call stamp,flow/lib/final.tcl)
	$(call run_stage,$*,openroad -no_init -exit flow/lib/final.tcl,final)

build/%/final.gds: build/%/final.def $(call stamp,flow/lib/gds.sh)
	$(call run_stage,$*,env BLOCKS="$(BLOCKS_$*)" flow/lib/gds.sh $*,gds)

BLOCKS_crd_top := crd_engine
build/crd_top/final.gds: build/crd_engine/final.gds

build/crd_top/global_place.odb: $(call stamp,flow/crd_top/scan_chains.tcl)
# The top balances its clock branches with the global routes before repair.
build/crd_top/balanced.odb: build/crd_top/repaired.odb $(call stamp,flow/crd_top/balance.tcl)
	$(call run_stage,crd_top,env CORNERS="SS FF" openroad -no_init -exit flow/crd_top/balance.tcl,balance)

build/crd_top/global_route.odb: build/crd_top/balanced.odb

# The top places the engines from their views
build/crd_top/floorplan.odb: build/crd_engine/crd_engine.lef

# Views of the engine for the top, from its routed database; CI takes them from placement.
ENGINE_VIEW_STAGE ?= final

# One session a corner, since a session with several gives every view the slow corner's delays.
engine_views := $(foreach role,slow typical fast,build/crd_engine/crd_engine_$(role).lib)

build/crd_engine/crd_engine.lef $(engine_views) &: build/crd_engine/$(ENGINE_VIEW_STAGE).odb $(call stamp,flow/lib/abstract.tcl)
	$(call run_stage,crd_engine,env ABSTRACT_STAGE=$(ENGINE_VIEW_STAGE) CORNER=SS openroad -no_init -exit flow/lib/abstract.tcl,abstract_slow)
	$(call run_stage,crd_engine,env ABSTRACT_STAGE=$(ENGINE_VIEW_STAGE) CORNER=TT openroad -no_init -exit flow/lib/abstract.tcl,abstract_typical)
	$(call run_stage,crd_engine,env ABSTRACT_STAGE=$(ENGINE_VIEW_STAGE) CORNER=FF openroad -no_init -exit flow/lib/abstract.tcl,abstract_fast)

engine-views: build/crd_engine/crd_engine.lef $(engine_views)

# Checks
# The flow's share of CI: the engine through global placement, the floorplan check and its
# self-test, and the early sign-off of both levels.
ci-flow: ci-engine-place check-floorplan-selftest signoff-early-engine build/crd_top/synth.v ci-engine-views
	signoff run signoff/crd_top.toml --early build/crd_top/synth.v --out build/signoff-early-top

# CI takes the engine's views from its placed database, one corner a session.
.PHONY: ci-engine-views
ci-engine-views: build/crd_engine/placed.odb
	$(call run_stage,crd_engine,env ABSTRACT_STAGE=placed CORNER=SS openroad -no_init -exit flow/lib/abstract.tcl,abstract_slow)
	$(call run_stage,crd_engine,env ABSTRACT_STAGE=placed CORNER=TT openroad -no_init -exit flow/lib/abstract.tcl,abstract_typical)
	$(call run_stage,crd_engine,env ABSTRACT_STAGE=placed CORNER=FF openroad -no_init -exit flow/lib/abstract.tcl,abstract_fast)

ci-engine-place: build/crd_engine/global_place.odb
	$(call run_stage,crd_engine,env STAGE=global_place openroad -no_init -exit scripts/check_place.tcl,check_place)
	@grep '^check_place' build/crd_engine/check_place.log

check-floorplan: build/crd_engine/placed.odb scripts/check_floorplan.tcl
	$(call run_stage,crd_engine,env STAGE=placed openroad -no_init -exit scripts/check_floorplan.tcl,check_floorplan)
	@grep '^check_floorplan' build/crd_engine/check_floorplan.log

# Each broken copy of the placed engine must fail the check with its own message.
selftest_faults := pin_side:is.on.the.north.edge orientation:not.R0.or.MY keep_out:has.no.keep-out

check-floorplan-selftest: check-floorplan scripts/break_floorplan.tcl
	@for fault in $(selftest_faults); do \
	  kind=$${fault%%:*}; says=$${fault#*:}; \
	  DESIGN=crd_engine KIND=$$kind openroad -no_init -exit scripts/break_floorplan.tcl > build/crd_engine/broken_$$kind.log 2>&1 \
	    || { echo "selftest: could not break $$kind"; tail -n 20 build/crd_engine/broken_$$kind.log; exit 1; }; \
	  if DESIGN=crd_engine ODB=build/crd_engine/broken_$$kind.odb openroad -no_init -exit scripts/check_floorplan.tcl \
	      > build/crd_engine/broken_$$kind.check.log 2>&1; then \
	    echo "selftest: the check passed the broken copy ($$kind)"; exit 1; \
	  fi; \
	  grep -E "check_floorplan FAIL: .*$${says//./ }" build/crd_engine/broken_$$kind.check.log | head -n 1 \
	    || { echo "selftest: $$kind failed without saying '$${says//./ }'"; exit 1; }; \
	done
	@echo "selftest: the floorplan check fails each broken copy"

signoff-early-engine: build/crd_engine/placed.odb
	signoff run signoff/crd_engine.toml --early build/crd_engine/placed.odb --out build/signoff-early-engine

signoff-early-top: build/crd_top/synth.v build/crd_engine/crd_engine.lef $(engine_views)
	signoff run signoff/crd_top.toml --early build/crd_top/synth.v --out build/signoff-early-top

clean-engine:
	rm -rf build/crd_engine

# Continuous integration: the model's tests, the bench and mutants at both levels, and the flow's share
.PHONY: ci model-test bench-top bench-engine coverage-top mutants-top mutants-engine

ci: model-test bench-top bench-engine coverage-top ci-mutants ci-flow flat-timing-selftest

# The two mutation runs go one after the other: each proves its survivors in a Yosys session that
# can take most of the machine's memory.
.PHONY: ci-mutants
ci-mutants:
	$(MAKE) --no-print-directory mutants-top
	$(MAKE) --no-print-directory mutants-engine

model-test:
	python3 -m pytest model -q -p no:cacheprovider

bench-top:
	signoff run signoff/crd_top.toml --only lock,design,bench --out build/signoff-top-bench

bench-engine:
	signoff run signoff/crd_engine.toml --only lock,design,bench --out build/signoff-engine-bench

coverage-top:
	signoff run signoff/crd_top.toml --only coverage --out build/signoff-top-coverage

mutants-top:
	signoff run signoff/crd_top.toml --only mutants --out build/signoff-top-mutants

mutants-engine:
	signoff run signoff/crd_engine.toml --only mutants --out build/signoff-engine-mutants

# README picture of the placed top, drawn from its DEF
.PHONY: picture-top
picture-top: build/crd_top/placed.odb build/crd_engine/crd_engine.lef scripts/layout_picture.py
	echo 'read_db build/crd_top/placed.odb; write_def build/crd_top/placed.def' > build/crd_top/write_def.tcl
	openroad -no_init -exit build/crd_top/write_def.tcl > build/crd_top/write_def.log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py build/crd_top/placed.def doc/images/crd_top_placed.png 1000 500 build/crd_engine/crd_engine.lef

# Targets of the test, power, clock and check scripts
include $(wildcard mk/*.mk)

# Full sign-off: both levels to GDS, the command at each level, then the project's own checks
.PHONY: signoff signoff-engine signoff-top own-checks

signoff-engine: build/crd_engine/final.gds
	signoff run signoff/crd_engine.toml --out build/signoff-engine

signoff-top: build/crd_top/final.gds engine-views
	signoff run signoff/crd_top.toml --out build/signoff-top

own-checks:
	$(MAKE) --no-print-directory -k xcheck flat-timing scan-view scan-flush handoff-tap scan-branches check-targets port-clock-top engine-in-top \
	  SCAN_TOP_NETLIST=build/signoff-top/layout/final.v SCAN_ENGINE_NETLIST=build/signoff-engine/layout/final.v \
	  CLOCK_STAGE=final TARGETS_STAGE=final

signoff:
	$(MAKE) --no-print-directory -k signoff-engine signoff-top; status=$$?; \
	$(MAKE) --no-print-directory -k own-checks || status=1; exit $$status
