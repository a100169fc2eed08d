# Spare-copy DSCP change, as an ECO on the frozen routed database

ECO_DIR := build/$(DESIGN)_eco
ECO_SRC := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_CHECKS_DIR := $(ECO_DIR)/checks
ECO_SIGNOFF_CONFIG := signoff/$(DESIGN)_eco.toml
ECO_SIGNOFF_OUT := build/signoff/$(DESIGN)_eco

# The frozen design's routed database and synthesis. Both default to this
# checkout's own build, so that make rebuilds them first where they are missing.
ECO_START ?= $(LAYOUT_DIR)/6_final.odb
ECO_START_DIR = $(patsubst %/,%,$(dir $(ECO_START)))
ECO_FROZEN_SYNTH ?= $(SYNTH_DIR)

ECO_PATCHES := eco/rtl.patch eco/tests.patch
ECO_FROZEN_SOURCES := $(sort $(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv model/*.py tests/scan/*.py tests/scan/*.sv tests/reset_x/*.py tests/reset_x/*.sv))
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_CASES := $(ECO_SRC)/tests/cases/

.PHONY: eco eco-source eco-synth eco-registers eco-registers-bad eco-floorplan eco-check eco-signoff eco-signoff-partial

eco: $(ECO_LAYOUT_DIR)/7_eco.gds eco-check

eco-source: $(ECO_SRC)/patched

eco-synth: $(ECO_SYNTH_DIR)/synth.v

# Patched copy
# The frozen RTL, bench, model and netlist tests are copied, both patches
# applied, and the cases generated again from the patched model.
$(ECO_SRC)/copy.inputs: FORCE
	$(call update_stamp,$@,$(ECO_FROZEN_SOURCES) $(ECO_PATCHES),window=$(CASES_WINDOW))

$(ECO_SRC)/patched: $(ECO_SRC)/copy.inputs
	@echo "patched copy: $(ECO_SRC)"
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $@
	@cp --parents $(ECO_FROZEN_SOURCES) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) -i $(abspath $$patch) || { echo "$$patch does not apply"; exit 1; }; \
	done
	@cd $(ECO_SRC) && $(PYTHON) model/gen_cases.py --window $(CASES_WINDOW) --out tests/cases > gen_cases.log 2>&1 \
	  || { tail -20 gen_cases.log; exit 1; }
	@touch $@

# Units
# Every unit outside the change must come out of the patched synthesis as it
# was, cell for cell and net for net. The cells that u_profile and u_fifo gain
# are listed for the ECO stage, which copies them.
ECO_UNITS_DIR := $(ECO_DIR)/units
ECO_CELLS := $(ECO_UNITS_DIR)/cells.txt
COMPARE_UNITS = $(PYTHON) eco/compare_units.py $(ECO_FROZEN_SYNTH)/synth.v

$(ECO_CELLS) $(ECO_UNITS_DIR)/units.txt: $(ECO_FROZEN_SYNTH)/synth.v $(ECO_SYNTH_DIR)/synth.v eco/compare_units.py
	@mkdir -p $(ECO_UNITS_DIR)
	$(COMPARE_UNITS) $(ECO_SYNTH_DIR)/synth.v --report $(ECO_UNITS_DIR)/units.txt --copy u_profile,u_fifo --cells $(ECO_CELLS)

.PHONY: eco-units eco-units-bad

eco-units: $(ECO_CELLS)
	@head -11 $(ECO_UNITS_DIR)/units.txt

# One cell of u_parser takes another drive strength in a copy of the frozen netlist.
eco-units-bad: $(ECO_FROZEN_SYNTH)/synth.v
	@mkdir -p $(ECO_CHECKS_DIR)
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); text, n = re.subn(r"\n  INVx1_(ASAP7_75t_\w+) (\\u_parser\.)", r"\n  INVx2_\1 \2", text, count=1); assert n == 1; open(sys.argv[2], "w").write(text)' \
	  $(ECO_FROZEN_SYNTH)/synth.v $(ECO_CHECKS_DIR)/synth_changed_parser.v
	$(call expect_check_failure,$(COMPARE_UNITS) $(ECO_CHECKS_DIR)/synth_changed_parser.v --report $(ECO_CHECKS_DIR)/units_bad.txt,$(ECO_CHECKS_DIR)/units_bad.log,units outside the change differ: u_parser)

# Tool commands: synthesis of the patched copy, the ECO stage and the simulations
include tools/eco.mk

$(ECO_LAYOUT_DIR)/7_eco.def $(ECO_LAYOUT_DIR)/7_eco.v $(ECO_LAYOUT_DIR)/scan_chains.rpt $(ECO_LAYOUT_DIR)/eco_registers.txt: $(ECO_LAYOUT_DIR)/7_eco.odb
	@test -s $@ || { echo "eco wrote no $@"; exit 1; }

$(ECO_LAYOUT_DIR)/7_eco.gds: $(ECO_LAYOUT_DIR)/7_eco.def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $< --out $@ --tech $(PLATFORM)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
	  --black-box fakeram_ --black-box fakeregfile_ --pin-datatype 251 --drawing-datatype 0 \
	  > $(ECO_LAYOUT_DIR)/logs/7_eco_gds.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT_DIR)/logs/7_eco_gds.log; rm -f $@; exit 1; }
	@tail -2 $(ECO_LAYOUT_DIR)/logs/7_eco_gds.log

# Registers
# Synthesis of the patched RTL keeps every frozen register as it was and adds
# exactly those that the ECO stage placed, under the same names. The frozen
# synthesis alone must not pass against the ECO's list.
ECO_REGISTERS = $(PYTHON) eco/check_registers.py $(ECO_FROZEN_SYNTH)/registers.tsv

eco-registers: $(ECO_FROZEN_SYNTH)/synth.v $(ECO_SYNTH_DIR)/synth.v $(ECO_LAYOUT_DIR)/eco_registers.txt
	$(ECO_REGISTERS) $(ECO_SYNTH_DIR)/registers.tsv $(ECO_LAYOUT_DIR)/eco_registers.txt

eco-registers-bad: $(ECO_FROZEN_SYNTH)/synth.v $(ECO_LAYOUT_DIR)/eco_registers.txt
	@mkdir -p $(ECO_CHECKS_DIR)
	$(call expect_check_failure,$(ECO_REGISTERS) $(ECO_FROZEN_SYNTH)/registers.tsv $(ECO_LAYOUT_DIR)/eco_registers.txt,$(ECO_CHECKS_DIR)/registers_bad.log,which synthesis does not keep)

# The ECO's design file and configuration are copies of the frozen design's,
# which may differ only in paths, name, [frozen] and goals. The bad copies
# drop one bench run and one crossing.
ECO_COPIES = $(PYTHON) eco/check_copies.py --source $(ECO_SRC) --build $(ECO_DIR)

.PHONY: eco-copies eco-copies-bad

eco-copies:
	$(ECO_COPIES)

eco-copies-bad:
	@mkdir -p $(ECO_CHECKS_DIR)
	$(PYTHON) -c 'import json, sys; d = json.load(open("eco/design.json")); d["bench"]["plusargs"].pop(); json.dump(d, open(sys.argv[1], "w"), indent=2)' \
	  $(ECO_CHECKS_DIR)/design_bad.json
	$(call expect_check_failure,$(ECO_COPIES) --eco-design $(ECO_CHECKS_DIR)/design_bad.json,$(ECO_CHECKS_DIR)/copies_design_bad.log,entries)
	sed '0,/^\[\[crossing\]\]/s//[[crossing_dropped]]/' $(ECO_SIGNOFF_CONFIG) | sed '/^\[\[crossing_dropped\]\]/,/^$$/d' > $(ECO_CHECKS_DIR)/config_bad.toml
	$(call expect_check_failure,$(ECO_COPIES) --eco-config $(ECO_CHECKS_DIR)/config_bad.toml,$(ECO_CHECKS_DIR)/copies_config_bad.log,crossing)

# The ECO neither uses nor moves a spare: every cluster stays whole and tied.
.PHONY: eco-spares
eco-spares: $(ECO_LAYOUT_DIR)/7_eco.def
	$(PYTHON) scripts/check_spares.py $<

# Outline, pins and reserved M7 tracks against the frozen floorplan
eco-floorplan: $(ECO_LAYOUT_DIR)/7_eco.def
	$(PYTHON) scripts/check_floorplan.py $< --floorplan $(ECO_START_DIR)/2_floorplan.def

eco-check: eco-units eco-units-bad eco-spares eco-copies eco-registers eco-registers-bad eco-floorplan eco-equivalence eco-equivalence-bad eco-bench eco-bench-bad eco-scan-shift eco-scan-shift-bad eco-reset-x eco-reset-x-bad

ECO_QUICK_CHECKS ?= lock,design,bench,size,equiv,frozen,goals

eco-signoff-partial: eco
	signoff run $(ECO_SIGNOFF_CONFIG) --only $(ECO_QUICK_CHECKS) -j $(SIGNOFF_CORES) --out $(ECO_SIGNOFF_OUT).partial

eco-signoff: eco
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(ECO_SIGNOFF_OUT) $(if $(RECORD),--record)
