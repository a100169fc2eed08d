# Layout reports and checks, included by the top-level Makefile after the stage rules

OPENROAD ?= openroad
TIMING_MODES ?= func shift

.PHONY: placed-timing layout-image check-floorplan check-floorplan-bad check-flow-guards check-spares check-spares-bad

# Setup at placement in every mode, slow corner
placed-timing: $(LAYOUT_DIR)/3_repair.odb
	@for mode in $(TIMING_MODES); do \
	  $(LAYOUT_ENV) MODE=$$mode MODE_SDC=constraints/$$mode.sdc IN_DB=$< $(PNR) -exit -threads $(PNR_THREADS) \
	    flow/report_timing.tcl > $(LAYOUT_DIR)/logs/timing_$$mode.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/logs/timing_$$mode.log; exit 1; }; \
	  grep "^mode $$mode:" $(LAYOUT_DIR)/logs/timing_$$mode.log || exit 1; \
	done

layout-image: $(LAYOUT_DIR)/3_repair.def
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_IMAGE=$(LAYOUT_DIR)/layout.png \
	  $(OPENROAD) -exit scripts/layout_image.tcl > $(LAYOUT_DIR)/logs/layout_image.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/layout_image.log; exit 1; }

# A speed grade adds its own settings and limits in FLOORPLAN_CHECK_OPTIONS and SPARES_CHECK_OPTIONS.
# The outline was fixed at RTL freeze from a 48% starting utilization. The
# back end's read-ahead register of release 1.6 adds about 2,000 cells inside
# it (48.6%), so the frozen level takes the grade's 52% cap as well.
FLOORPLAN_CHECK_OPTIONS ?= --max-utilization 52

check-floorplan: $(LAYOUT_DIR)/3_repair.def
	$(PYTHON) scripts/check_floorplan.py $< --floorplan $(LAYOUT_DIR)/2_floorplan.def $(FLOORPLAN_CHECK_OPTIONS)

# The check must reject the deliberately bad layout, for the reasons it holds.
check-floorplan-bad:
	@status=0; output=$$($(PYTHON) scripts/check_floorplan.py tests/cases/floorplan_bad.def \
	  --floorplan tests/cases/floorplan_bad.def $(FLOORPLAN_CHECK_OPTIONS)) || status=$$?; \
	 if [ $$status -eq 0 ]; then echo "check_floorplan.py passed a bad layout"; exit 1; fi; \
	 for reason in "reserved M7 tracks are defined" "supply shapes on M7 lie on reserved tracks" \
	   "signal wires or vias on reserved M7 tracks" "in_data\[511\] is on the south edge"; do \
	   echo "$$output" | grep -q "$$reason" || { echo "check_floorplan.py missed: $$reason"; exit 1; }; \
	 done; \
	 echo "check_floorplan.py rejects tests/cases/floorplan_bad.def as it should"

# Spare clusters: contents, ties, clocks and the reach to every logic cell
SPARES_DEF ?= $(LAYOUT_DIR)/3_repair.def

check-spares: $(SPARES_DEF)
	$(PYTHON) scripts/check_spares.py $< $(SPARES_CHECK_OPTIONS)

# A copy with the cluster that alone serves the most cells deleted, and one
# spare input moved onto a logic net, must fail for both.
SPARES_BAD_DEF := $(LAYOUT_DIR)/spares_bad.def

$(SPARES_BAD_DEF): $(LAYOUT_DIR)/3_repair.def tests/spares/break_spares.py scripts/check_spares.py
	$(PYTHON) tests/spares/break_spares.py $< --output $@

check-spares-bad: $(SPARES_BAD_DEF)
	@status=0; output=$$($(PYTHON) scripts/check_spares.py $< $(SPARES_CHECK_OPTIONS)) || status=$$?; \
	 if [ $$status -eq 0 ]; then echo "check_spares.py passed a bad layout"; exit 1; fi; \
	 for reason in "logic cells farther than 25.0 um from every spare cluster" "is not tied to its cluster's tie cell"; do \
	   echo "$$output" | grep -q "$$reason" || { echo "check_spares.py missed: $$reason"; echo "$$output" | tail -5; exit 1; }; \
	 done; \
	 echo "$$output" | grep "^FAIL"; echo "check_spares.py rejects $< as it should"


# Each fatal guard of the layout stages must stop on its deliberately bad input.
# $(call expect_failure,COMMAND,MESSAGE)
define expect_failure
	@status=0; output=$$($(1) 2>&1) || status=$$?; \
	 if [ $$status -eq 0 ] || ! echo "$$output" | grep -q "$(2)"; then \
	   echo "$(2): not caught"; echo "$$output" | tail -5; exit 1; fi; \
	 echo "caught: $(2)"
endef

GUARD_DIR = $(LAYOUT_DIR)/guards
GUARD_ENV = SYNTH_NETLIST=$(SYNTH_DIR)/synth.v LAYOUT_DIR=$(GUARD_DIR) PNR_THREADS=$(PNR_THREADS)

check-flow-guards: $(LAYOUT_DIR)/2_floorplan.odb
	@mkdir -p $(GUARD_DIR)
	$(call expect_failure,$(GUARD_ENV) FLOW_SDC=tests/cases/unmatched.sdc $(PNR) -exit flow/floorplan.tcl,name objects that do not exist)
	$(call expect_failure,$(GUARD_ENV) FLOW_SDC=tests/cases/unconstrained.sdc $(PNR) -exit flow/floorplan.tcl,check_setup is not clean)
	$(call expect_failure,$(GUARD_ENV) IN_DB=$< GUARD_CASE=macro $(PNR) -exit tests/cases/bad_macro_and_supply.tcl,overlap)
	$(call expect_failure,$(GUARD_ENV) IN_DB=$< GUARD_CASE=supply $(PNR) -exit tests/cases/bad_macro_and_supply.tcl,is not connected)

# Clock trees, routing and the final views
.PHONY: cts route final gds routed-image clock-report clock-report-bad clock-skew border-paths power-sources

$(eval $(call layout_stage,cts,4_cts,$(LAYOUT_DIR)/3_repair.odb))
$(eval $(call layout_stage,route,5_route,$(LAYOUT_DIR)/4_cts.odb))
# Hold buffers where the routed parasitics miss, or the routed database as it is
$(eval $(call layout_stage,hold,5_hold,$(LAYOUT_DIR)/5_route.odb))
# A grade may swap flavours on the routed database ahead of the fillers.
ifeq ($(ROUTE_TUNE),1)
$(eval $(call layout_stage,tune,5_tune,$(LAYOUT_DIR)/5_hold.odb))
FINISH_INPUT := $(LAYOUT_DIR)/5_tune.odb
else
FINISH_INPUT := $(LAYOUT_DIR)/5_hold.odb
endif
$(eval $(call layout_stage,finish,6_final,$(FINISH_INPUT)))

# Both timing stages also read the scenes' file and the sign-off modes' constraints.
$(LAYOUT_DIR)/4_cts.odb $(LAYOUT_DIR)/5_route.odb $(LAYOUT_DIR)/5_hold.odb: flow/corners.tcl constraints/func.sdc constraints/shift.sdc

cts: $(LAYOUT_DIR)/4_cts.odb

route: $(LAYOUT_DIR)/5_route.odb

final: $(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v

$(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v: $(LAYOUT_DIR)/6_final.odb
	@test -s $@ || { echo "finish wrote no $@"; exit 1; }

# GDS from the final DEF, with the kit's cell layouts. The SRAMs have none
# and stay as abstracts. The platform's layer map puts pin shapes on datatype
# 251 and metal on 0, and the pins are copied to metal so that the wires of
# the level above can end on them.
PYTHON_EXE ?= python3
GDS_FLAVOURS := R L SL
GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,$(GDS_FLAVOURS),$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeregfile_64x64.lef
GDS_CELLS := $(foreach flavour,$(GDS_FLAVOURS),$(PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# One merge command for every level's GDS (6_final, 7_metal, 8_grid), so
# that each is merged with the same kit files and options
# $(call merge_gds,DEF,GDS,LOG)
define merge_gds
	$(PYTHON_EXE) scripts/merge_gds.py --def $(1) --out $(2) --tech $(PLATFORM)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
	  --black-box fakeram_ --black-box fakeregfile_ --pin-datatype 251 --drawing-datatype 0 \
	  > $(3) 2>&1 \
	  || { tail -20 $(3); rm -f $(2); exit 1; }
	@tail -2 $(3)
endef

gds: $(LAYOUT_DIR)/6_final.gds

$(LAYOUT_DIR)/6_final.gds: $(LAYOUT_DIR)/6_final.def scripts/merge_gds.py
	$(call merge_gds,$<,$@,$(LAYOUT_DIR)/logs/6_final_gds.log)

# Picture of the routed layout, before the fillers
routed-image: $(LAYOUT_DIR)/5_route.odb
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LAYOUT_DIR)/5_route.def LAYOUT_IMAGE=$(LAYOUT_DIR)/routed.png \
	  $(OPENROAD) -exit scripts/layout_image.tcl > $(LAYOUT_DIR)/logs/routed_image.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/routed_image.log; exit 1; }
	@echo "picture: $(LAYOUT_DIR)/routed.png"

# Clock insertion, skew and the port registers' spread, at the slow corner
clock-report: $(LAYOUT_DIR)/6_final.odb
	@$(LAYOUT_ENV) $(PNR) -exit -threads $(PNR_THREADS) scripts/clock_report.tcl > $(LAYOUT_DIR)/logs/clock_report.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/clock_report.log; exit 1; }
	@cat $(LAYOUT_DIR)/clock_report.txt

# Where the skew of clk comes from, on sign-off's parasitics of the final database
clock-skew: $(LAYOUT_DIR)/6_final.odb
	@$(LAYOUT_ENV) SLOW_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef FAST_SPEF=$(SIGNOFF_OUT)/parasitics/FF.spef \
	  $(PNR) -exit -threads $(PNR_THREADS) scripts/clock_skew.tcl > $(LAYOUT_DIR)/logs/clock_skew.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/clock_skew.log; exit 1; }
	@cat $(LAYOUT_DIR)/clock_skew.txt

# Worst setup path between each pair of units, on sign-off's slow parasitics
border-paths: $(LAYOUT_DIR)/6_final.odb
	@$(LAYOUT_ENV) SLOW_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef \
	  $(PNR) -exit -threads $(PNR_THREADS) scripts/border_paths.tcl > $(LAYOUT_DIR)/logs/border_paths.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/border_paths.log; exit 1; }
	@cat $(LAYOUT_DIR)/border_paths.txt

# Feed points of the chip's bumps for the sign-off's IR-drop analysis
# The fragment is committed; sign-off reads it through the configuration's include.
power-sources: $(LAYOUT_DIR)/6_final.def scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py $< --out signoff/$(DESIGN).power.toml

# The clock report must fail on a limit that no layout meets.
clock-report-bad: $(LAYOUT_DIR)/6_final.odb
	$(call expect_failure,$(LAYOUT_ENV) PORT_SPREAD_LIMIT=0.1 CLOCK_REPORT=$(LAYOUT_DIR)/clock_report_bad.txt \
	  $(PNR) -exit -threads $(PNR_THREADS) scripts/clock_report.tcl,from the mean arrival)

# Port nets fit for the timing model: each output port's net holds its driver
# alone, and mgmt_clk drives one clock buffer beside its pin. The same
# database with a reader on an output net and that buffer moved must fail.
.PHONY: check-port-nets check-port-nets-bad

check-port-nets: $(LAYOUT_DIR)/6_final.odb
	@$(LAYOUT_ENV) $(PNR) -exit -threads $(PNR_THREADS) scripts/check_port_nets.tcl > $(LAYOUT_DIR)/logs/port_nets.log 2>&1 \
	  || { grep "^port nets:" $(LAYOUT_DIR)/logs/port_nets.log | head -20; tail -3 $(LAYOUT_DIR)/logs/port_nets.log; exit 1; }
	@grep "^port nets:" $(LAYOUT_DIR)/logs/port_nets.log

check-port-nets-bad: $(LAYOUT_DIR)/6_final.odb
	$(call expect_failure,$(LAYOUT_ENV) PORT_NETS_BREAK=1 $(PNR) -exit -threads $(PNR_THREADS) scripts/check_port_nets.tcl,port nets unfit for the timing model)

# Mean clk insertion at the registers at each corner, held to a part's
# targets (INSERTION_TARGETS, corner:ps) within INSERTION_TOLERANCE
INSERTION_TOLERANCE ?= 10.0

ifneq ($(INSERTION_TARGETS),)
.PHONY: clock-insertion clock-insertion-bad

# $(call clock_insertion,CORNER,TARGET,REPORT)
define clock_insertion
$(LAYOUT_ENV) CLOCK_CORNER=$(1) INSERTION_TARGET=$(2) INSERTION_TOLERANCE=$(INSERTION_TOLERANCE) INSERTION_REPORT=$(3) \
	  $(PNR) -exit -threads $(PNR_THREADS) scripts/clock_insertion.tcl
endef

clock-insertion: $(LAYOUT_DIR)/6_final.odb
	@for entry in $(INSERTION_TARGETS); do \
	  corner=$${entry%%:*}; target=$${entry##*:}; report=$(LAYOUT_DIR)/clock_insertion_$$corner.txt; \
	  $(call clock_insertion,$$corner,$$target,$$report) > $${report%.txt}.log 2>&1 || { tail -5 $${report%.txt}.log; exit 1; }; \
	  cat $$report; \
	done

# A target 40 ps over the SS one must fail.
INSERTION_BAD_SS := $(shell echo $(INSERTION_TARGETS) | tr ' ' '\n' | awk -F: '$$1 == "SS" { print $$2 + 40 }')

clock-insertion-bad: $(LAYOUT_DIR)/6_final.odb
	@test -n "$(INSERTION_BAD_SS)" || { echo "INSERTION_TARGETS has no SS target"; exit 1; }
	$(call expect_check_failure,$(call clock_insertion,SS,$(INSERTION_BAD_SS),$(LAYOUT_DIR)/clock_insertion_bad.txt),$(LAYOUT_DIR)/clock_insertion_bad.log,more than $(INSERTION_TOLERANCE) ps from)
endif

# Map reads: each map macro's clock lateness against the register mean and
# the worst setup slack of the paths from it, on sign-off's slow parasitics
MAP_READ_DB ?= $(LAYOUT_DIR)/6_final.odb
MAP_READ_SPEF ?= $(SIGNOFF_OUT)/parasitics/SS.spef
MAP_READ_REPORT ?= $(LAYOUT_DIR)/map_read.txt

.PHONY: map-read

map-read:
	@mkdir -p $(LAYOUT_DIR)/logs $(dir $(MAP_READ_REPORT))
	@$(LAYOUT_ENV) MAP_READ_DB=$(MAP_READ_DB) SLOW_SPEF=$(MAP_READ_SPEF) MAP_READ_REPORT=$(MAP_READ_REPORT) \
	  $(PNR) -exit -threads $(PNR_THREADS) scripts/map_read.tcl > $(MAP_READ_REPORT:.txt=.log) 2>&1 \
	  || { tail -5 $(MAP_READ_REPORT:.txt=.log); exit 1; }
	@cat $(MAP_READ_REPORT)
