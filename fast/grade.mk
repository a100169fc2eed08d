# The 1.3 GHz speed grade: the 1.2 function (the frozen RTL with the three
# patches of eco/), synthesized and laid out afresh for a 769 ps core clock in
# the 1.2 part's outline. Read by the top-level Makefile when GRADE=fast, so
# that every stage rule builds in build/arboga_iwf_fast/.

BUILD := build/$(DESIGN)_fast
SIGNOFF_CONFIG := signoff/$(DESIGN)_fast.toml
SIGNOFF_OUT := build/signoff/$(DESIGN)_fast

# The patched copy of the 1.2 function, which the 1.2 GHz part builds from too
FAST_SOURCE := build/$(DESIGN)_metal/src
SYNTH_RTL_FILES = $(addprefix $(FAST_SOURCE)/,$(RTL_FILES))

# Core period in ps, read by constraints/period.sdc
CORE_PERIOD := 769
# Synthesis maps to LVT and RVT only, LVT first for the flops.
SYNTH_VT_FLAVOURS := L R
GRADE_TCL := flow/grade_fast.tcl
# SLVT and clock-buffer swaps on the routed database (flow/tune.tcl)
ROUTE_TUNE := 1
export CORE_PERIOD SYNTH_VT_FLAVOURS GRADE_TCL

include tools/grade_fast.mk

GRADE_SETTINGS := grade=fast period=$(CORE_PERIOD) synth_vt=$(SYNTH_VT_FLAVOURS) $(PNR_GRADE_SETTINGS)

# Layout at 4 threads, pinned for the branches of make signoff
override PNR_THREADS := 4

include fast/checks.mk

# Mean clk insertion at the registers, held to the 1.2 part's at each corner
# (integration notes, mid-way arrivals) so that the chip keeps its tree;
# make clock-insertion and clock-insertion-bad in flow/layout.mk
INSERTION_TARGETS := SS:253.9 TT:185.2 FF:147.0

.PHONY: release grade-handoff grade-power-sources grade-power-sources-bad

# The grade's views against sign-off's netlist of the grade, the 1.2 part's
# must fail against them, and its abstract against the 1.2 part's.
HANDOFF_SIGNOFF_NETLIST := $(SIGNOFF_OUT)/layout/final.v
FROZEN_SIGNOFF_NETLIST := build/signoff/$(DESIGN)_slot/layout/final.v
OTHER_GDS := build/$(DESIGN)_slot/layout/6_final.gds
RELEASED_LEF := build/$(DESIGN)_slot/views/$(DESIGN).lef

grade-handoff: views
	$(MAKE) check-views handoff-acceptance compare-lef compare-lef-bad

# The grade's whole sign-off, after the 1.2 GHz part, whose database its
# outline and pins are held to: layout to GDS, the sign-off
# command, the checks of our own, the hand-off views and their acceptance.
# The grade shares the 1.2 part's feed points file, so its own must match it
# but for the header line that names the DEF.
GRADE_POWER_SOURCES := $(LAYOUT_DIR)/power_sources.toml

$(GRADE_POWER_SOURCES): $(LAYOUT_DIR)/6_final.def scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py $< --out $@

grade-power-sources: $(GRADE_POWER_SOURCES)
	@diff <(grep -v '^# Generated' $<) <(grep -v '^# Generated' signoff/$(DESIGN).power.toml) > /dev/null \
	  || { echo "the grade's supply feed points differ from signoff/$(DESIGN).power.toml"; exit 1; }
	@echo "the grade's supply feed points are those of signoff/$(DESIGN).power.toml"

# A copy with its first VDD point moved 1 um must fail.
grade-power-sources-bad: $(GRADE_POWER_SOURCES)
	@sed '0,/\["M9", 7.540,/s//["M9", 8.540,/' $< > $<.bad
	@! cmp -s $< $<.bad || { echo "no feed point at x 7.540 um in $<"; exit 1; }
	@if diff <(grep -v '^# Generated' $<.bad) <(grep -v '^# Generated' signoff/$(DESIGN).power.toml) > /dev/null; then \
	  echo "a moved feed point passed"; exit 1; fi
	@echo "a moved feed point fails as it should"

release: gds views grade-power-sources grade-power-sources-bad
	@test -s build/$(DESIGN)_slot/layout/6_final.def || { echo "the 1.2 GHz part's database is missing: run make slot-gds first"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(if $(RECORD),--record)
	$(MAKE) grade-own-checks clock-report clock-insertion clock-insertion-bad check-port-nets check-port-nets-bad
	$(MAKE) grade-handoff
