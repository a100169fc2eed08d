# The compact part: the 1.2 GHz function laid out afresh in 80% of the 1.2
# slot, from the 1.2 synthesized netlist. Read by the top-level Makefile when
# GRADE=compact, so that every stage rule builds in build/arboga_iwf_compact/.

BUILD := build/$(DESIGN)_compact
SIGNOFF_CONFIG := signoff/$(DESIGN)_compact.toml
SIGNOFF_OUT := build/signoff/$(DESIGN)_compact

SYNTH_FROM := build/$(DESIGN)_metal/synth/synth.v

GRADE_TCL := flow/grade_compact.tcl
export GRADE_TCL

GRADE_SETTINGS := grade=compact

include compact/checks.mk

# Feed points of the chip's bumps over the part's own grid, for sign-off's
# IR-drop analysis; the fragment is committed beside the configuration.
COMPACT_POWER_SOURCES := signoff/$(DESIGN)_compact.power.toml

.PHONY: compact-power-sources judge-route

compact-power-sources: $(LAYOUT_DIR)/6_final.def scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py $< --out $(COMPACT_POWER_SOURCES)

# Global route and timing of the clock-tree database, to judge a floorplan
# before detailed routing
judge-route: $(LAYOUT_DIR)/4_cts.odb
	@$(LAYOUT_ENV) $(PNR) -exit -threads $(PNR_THREADS) scripts/judge_route.tcl > $(LAYOUT_DIR)/logs/judge_route.log 2>&1 \
	  || { tail -5 $(LAYOUT_DIR)/logs/judge_route.log; exit 1; }
	@grep "^judged_route\|GRT-9010" $(LAYOUT_DIR)/logs/judge_route.log
