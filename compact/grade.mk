# The compact part: the 1.2 GHz function laid out afresh in 80% of the 1.2
# slot, from the 1.2 synthesized netlist. Read by the top-level Makefile when
# GRADE=compact, so that every stage rule builds in build/arboga_iwf_compact/.

BUILD := build/$(DESIGN)_compact
SIGNOFF_CONFIG := signoff/$(DESIGN)_compact.toml
SIGNOFF_OUT := build/signoff/$(DESIGN)_compact

SYNTH_FROM := build/$(DESIGN)_metal/synth/synth.v

GRADE_TCL := flow/grade_compact.tcl
# Late port registers' tree buffers to SLVT on the routed database (flow/tune.tcl)
ROUTE_TUNE := 1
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

# Layout at 4 threads, pinned for the branches of make signoff; the layout at
# 4 threads is the one at 8 to the byte (run 018).
override PNR_THREADS := 4

# The 1.2 function: the frozen RTL with the three patches, as the 1.2 GHz
# part and the grade build it, for the equivalence proof and the checks'
# testbenches
COMPACT_SOURCE := build/$(DESIGN)_metal/src
SYNTH_RTL_FILES = $(addprefix $(COMPACT_SOURCE)/,$(RTL_FILES))
CHECKS_TESTS := $(COMPACT_SOURCE)/tests

$(CHECKS_TESTS)/scan/% $(CHECKS_TESTS)/reset_x/%: $(COMPACT_SOURCE)/patched ;

# Mean clk insertion at the registers at each corner, held to the figures
# that the integration notes give for the part's own slot, as measured on
# the chosen floorplan's database (the layout of run 017)
INSERTION_TARGETS := SS:270.7 TT:196.3 FF:154.7

# The hand-off netlist against sign-off's final netlist of the part; the 1.2
# netlist that the layout starts from, with no scan chains or clock tree,
# must fail against it. The GDS of the 1.2 GHz part must fail against the
# part's netlist.
HANDOFF_SIGNOFF_NETLIST := $(SIGNOFF_OUT)/layout/final.v
FROZEN_SIGNOFF_NETLIST := $(SYNTH_DIR)/synth.v
OTHER_GDS := build/$(DESIGN)_slot/layout/6_final.gds

FINAL_DB := $(LAYOUT_DIR)/6_final.odb

.PHONY: release compact-own-checks compact-equivalence compact-handoff

# The part's sign-off: layout to GDS, its feed points as committed, the views,
# the sign-off command, the checks of our own and the equivalence of the
# hand-off netlist. The views' acceptance (compact-handoff) needs the 1.2 GHz
# part's database for two of its bad cases, so make signoff runs it after
# that part's.
release: gds views compact-power-sources
	@git diff --quiet -- $(COMPACT_POWER_SOURCES) || { echo "$(COMPACT_POWER_SOURCES) is stale: commit the regenerated feed points"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(if $(RECORD),--record)
	$(MAKE) compact-own-checks compact-equivalence

# Scan shift through every chain and reset from X on the final netlist, the
# netlist and SLVT counts, the floorplan with its reserved tracks and spare
# reach, and the clock report at each corner, each with its bad input
compact-own-checks: $(FINAL_DB)
	$(MAKE) scan-shift scan-shift-bad scan-chains-bad reset-x reset-x-bad CHECKS_DB=$(FINAL_DB)
	$(MAKE) check-netlist check-netlist-bad CHECKS_DB=$(FINAL_DB)
	$(MAKE) check-floorplan-compact check-floorplan-compact-bad CHECKS_DB=$(FINAL_DB)
	$(MAKE) check-spares check-spares-bad SPARES_DEF=$(FINAL_DB:.odb=.def)
	$(MAKE) clock-report clock-report-bad clock-insertion clock-insertion-bad check-port-nets check-port-nets-bad

# The hand-off netlist against the 1.2 RTL, in the two chained steps of
# the equivalence rule, in a folder of its own
compact-equivalence: views
	$(MAKE) equivalence EQ_NETLIST=$(VIEWS_DIR)/$(DESIGN).v EQ_DIR=$(BUILD)/eq_handoff

compact-handoff: views
	$(MAKE) check-views handoff-acceptance
	$(MAKE) map-read-compare

# The map reads beside the 1.2 GHz part's
.PHONY: map-read-compare

map-read-compare:
	$(MAKE) map-read
	$(MAKE) map-read MAP_READ_DB=build/$(DESIGN)_slot/layout/6_final.odb \
	  MAP_READ_SPEF=build/signoff/$(DESIGN)_slot/parasitics/SS.spef MAP_READ_REPORT=$(CHECKS_DIR)/map_read_1.2.txt

# Placement picture of the part, for its run record and integration notes
.PHONY: compact-image

compact-image: $(LAYOUT_DIR)/6_final.def scripts/placement_image.py
	$(PYTHON_EXE) scripts/placement_image.py $< $(addprefix --lef ,$(GDS_LEFS)) \
	  --source "Placement in 6_final.def of the compact part, run $(DOC_RUN)" --out doc/images/placement_compact.png
