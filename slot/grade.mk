# The 1.2 GHz part: the 1.2 function laid out afresh for the 833 ps core clock
# in the 1.2 slot's outline, pins and grid, from the 1.2 synthesized netlist.
# Read by the top-level Makefile when GRADE=slot, so that every stage rule
# builds in build/arboga_iwf_slot/.

BUILD := build/$(DESIGN)_slot
SIGNOFF_CONFIG := signoff/$(DESIGN)_slot.toml
SIGNOFF_OUT := build/signoff/$(DESIGN)_slot

SYNTH_FROM := build/$(DESIGN)_metal/synth/synth.v

GRADE_TCL := flow/grade_slot.tcl
# Insertion trim and SLVT swaps on the routed database (flow/tune.tcl)
ROUTE_TUNE := 1
export GRADE_TCL

GRADE_SETTINGS := grade=slot

# Layout at 4 threads, pinned for the branches of make signoff
override PNR_THREADS := 4

# The 1.2 function: the frozen RTL with the three patches, as the grade and
# the compact part build it, for the equivalence proof and the checks'
# testbenches
SLOT_SOURCE := build/$(DESIGN)_metal/src
SYNTH_RTL_FILES = $(addprefix $(SLOT_SOURCE)/,$(RTL_FILES))
CHECKS_TESTS := $(SLOT_SOURCE)/tests

$(CHECKS_TESTS)/scan/% $(CHECKS_TESTS)/reset_x/%: $(SLOT_SOURCE)/patched ;

include slot/checks.mk

# Mean clk insertion at the registers, held to the figures that the
# integration notes give for the 1.2 slot, so that the chip keeps its tree
INSERTION_TARGETS := SS:253.9 TT:185.2 FF:147.0

# The hand-off netlist against sign-off's final netlist of the part; the 1.2
# netlist that the layout starts from must fail against it, and so must the
# frozen level's GDS against the part's netlist. The abstract keeps the frozen
# level's outline, pins and layers.
HANDOFF_SIGNOFF_NETLIST := $(SIGNOFF_OUT)/layout/final.v
FROZEN_SIGNOFF_NETLIST := $(SYNTH_DIR)/synth.v
OTHER_GDS := build/$(DESIGN)/layout/6_final.gds
RELEASED_LEF := build/$(DESIGN)/views/$(DESIGN).lef
COVER_OFF_TRACKS_DB := build/$(DESIGN)/layout/6_final.odb

.PHONY: release slot-own-checks slot-equivalence slot-handoff slot-power-sources slot-power-sources-bad

# The part's supply feed points are those of the frozen level's grid, which
# signoff/arboga_iwf.power.toml holds; a copy with its first VDD point moved
# 1 um must fail.
SLOT_POWER_SOURCES := $(LAYOUT_DIR)/power_sources.toml

$(SLOT_POWER_SOURCES): $(LAYOUT_DIR)/6_final.def scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py $< --out $@

slot-power-sources: $(SLOT_POWER_SOURCES)
	@diff <(grep -v '^# Generated' $<) <(grep -v '^# Generated' signoff/$(DESIGN).power.toml) > /dev/null \
	  || { echo "the part's supply feed points differ from signoff/$(DESIGN).power.toml"; exit 1; }
	@echo "the part's supply feed points are those of signoff/$(DESIGN).power.toml"

slot-power-sources-bad: $(SLOT_POWER_SOURCES)
	@sed '0,/\["M9", 7.540,/s//["M9", 8.540,/' $< > $<.bad
	@! cmp -s $< $<.bad || { echo "no feed point at x 7.540 um in $<"; exit 1; }
	@if diff <(grep -v '^# Generated' $<.bad) <(grep -v '^# Generated' signoff/$(DESIGN).power.toml) > /dev/null; then \
	  echo "a moved feed point passed"; exit 1; fi
	@echo "a moved feed point fails as it should"

# The part's sign-off: layout to GDS, the views, the sign-off command, the
# checks of our own, the equivalence of the hand-off netlist and the views'
# acceptance. The frozen level's database and views must be built first.
release: gds views slot-power-sources slot-power-sources-bad
	@for file in $(OTHER_GDS) $(RELEASED_LEF) $(COVER_OFF_TRACKS_DB); do \
	  test -s $$file || { echo "$$file is missing: build the frozen level's layout and views first"; exit 1; }; \
	done
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(if $(RECORD),--record)
	$(MAKE) slot-own-checks slot-equivalence
	$(MAKE) slot-handoff

# Scan shift through every chain and reset from X on the final netlist, the
# netlist and SLVT counts, the floorplan with its reserved tracks and spare
# reach, and the clock report and insertion at each corner, each with its
# bad input
slot-own-checks: $(FINAL_DB)
	$(MAKE) scan-shift scan-shift-bad scan-chains-bad reset-x reset-x-bad CHECKS_DB=$(FINAL_DB)
	$(MAKE) check-netlist check-netlist-bad CHECKS_DB=$(FINAL_DB)
	$(MAKE) check-floorplan-slot check-floorplan-slot-bad CHECKS_DB=$(FINAL_DB)
	$(MAKE) check-spares check-spares-bad SPARES_DEF=$(FINAL_DB:.odb=.def)
	$(MAKE) clock-report clock-report-bad clock-insertion clock-insertion-bad check-port-nets check-port-nets-bad

# The hand-off netlist against the 1.2 RTL, in the two chained steps of
# the equivalence rule, in a folder of its own
slot-equivalence: views
	$(MAKE) equivalence EQ_NETLIST=$(VIEWS_DIR)/$(DESIGN).v EQ_DIR=$(BUILD)/eq_handoff

# The views' acceptance, the pin table of the integration notes, and the
# abstract against the frozen level's
slot-handoff: views
	$(MAKE) check-views handoff-acceptance check-pin-table
	$(MAKE) compare-lef compare-lef-bad
