# The engine cells inside the top's GDS against the engine's own GDS

.PHONY: engine-in-top engine-in-top-selftest

# The GDS files are read as they stand and never rebuilt from here, and a missing one fails the check.
TOP_GDS ?= build/crd_top/final.gds
ENGINE_GDS ?= build/crd_engine/final.gds
ENGINE_PLACEMENTS ?= 8
engine_in_top := $(PYTHON_EXE) scripts/engine_in_top.py

engine-in-top: scripts/engine_in_top.py
	@mkdir -p build/engine_in_top
	@$(engine_in_top) $(TOP_GDS) $(ENGINE_GDS) crd_engine --instances $(ENGINE_PLACEMENTS) \
	  > build/engine_in_top/check.log 2>&1 || { cat build/engine_in_top/check.log; exit 1; }
	@grep '^engine_in_top' build/engine_in_top/check.log

# Each broken engine copy, the top with a square of M4 over an engine, a missing file, a missing
# cell and a wrong count must fail with its own message.
gds_selftest := build/engine_in_top/selftest
gds_selftest_faults := shape_moved:differs.on.19/0 shape_deleted:crd_engine.differs.on.40/0 \
	instance_moved:places.its.children.differently cell_renamed:are.missing.in.the.top \
	top_intrusion:draws.on.40/0.inside missing_file:does.not.exist \
	missing_cell:is.not.in.the.block.GDS count:places.crd_engine.8.times,.expected.7

engine-in-top-selftest: engine-in-top scripts/break_engine_gds.py
	@rm -rf $(gds_selftest); mkdir -p $(gds_selftest)
	@for fault in $(gds_selftest_faults); do \
	  kind=$${fault%%:*}; says=$${fault#*:}; \
	  top=$(TOP_GDS); engine=$(ENGINE_GDS); cell=crd_engine; placements=$(ENGINE_PLACEMENTS); broken=; \
	  case $$kind in \
	    top_intrusion) broken=$(TOP_GDS); top=$(gds_selftest)/$$kind.gds ;; \
	    missing_file) engine=$(gds_selftest)/absent.gds ;; \
	    missing_cell) cell=crd_absent ;; \
	    count) placements=7 ;; \
	    *) broken=$(ENGINE_GDS); engine=$(gds_selftest)/$$kind.gds ;; \
	  esac; \
	  if [ -n "$$broken" ]; then \
	    $(PYTHON_EXE) scripts/break_engine_gds.py $$kind $$broken $(gds_selftest)/$$kind.gds crd_engine \
	      > $(gds_selftest)/$$kind.break.log 2>&1 \
	      || { tail -n 20 $(gds_selftest)/$$kind.break.log; echo "selftest: could not break $$kind"; exit 1; }; \
	  fi; \
	  if $(engine_in_top) $$top $$engine $$cell --instances $$placements > $(gds_selftest)/$$kind.log 2>&1; then \
	    echo "selftest: the check passed a bad input ($$kind)"; exit 1; \
	  fi; \
	  grep -m 1 "^engine_in_top FAIL: .*$${says//./ }" $(gds_selftest)/$$kind.log \
	    || { cat $(gds_selftest)/$$kind.log; echo "selftest: $$kind failed without saying '$${says//./ }'"; exit 1; }; \
	  rm -f $(gds_selftest)/$$kind.gds; \
	done
	@echo "selftest: the engine check fails each bad input"
