# Register-file Liberty for sign-off
# The kit's fake register-file Liberty charges 1.345 pJ on every edge of both clocks, about
# 6 mW a macro at 1.0625 GHz. The drop analysis counts 2 mW a macro, which sign-off adds
# (power.macro_mw), so its copy of the Liberty leaves out the internal power groups. The
# timing tables are the kit's.

macro_views := build/macros/fakeregfile_64x64.lib build/macros/fakeregfile_128x64.lib

build/macros/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/macro_power_view.py
	@mkdir -p $(dir $@)
	python3 scripts/macro_power_view.py $< $@

.PHONY: macro-views
macro-views: $(macro_views)

bench-top bench-engine coverage-top mutants-top mutants-engine signoff-engine signoff-top \
  signoff-early-engine signoff-early-top ci-flow: $(macro_views)
