# ICMP punt, as a metal-only change on the released 1.1 database

METAL_DIR := build/$(DESIGN)_metal
METAL_SRC := $(METAL_DIR)/src
METAL_SYNTH_DIR := $(METAL_DIR)/synth
METAL_LAYOUT_DIR := $(METAL_DIR)/layout
METAL_CHECKS_DIR := $(METAL_DIR)/checks
METAL_SIGNOFF_CONFIG := signoff/$(DESIGN)_metal.toml
METAL_SIGNOFF_OUT := build/signoff/$(DESIGN)_metal

# The released database is the 1.1 ECO database, rebuilt here and held to
# the committed digest before anything is wired on it.
METAL_START := $(ECO_LAYOUT_DIR)/7_eco
RELEASE_DIGEST := eco/release-1.1.digest
METAL_PATCHES := eco/rtl.patch eco/tests.patch eco/icmp.patch
METAL_RTL_FILES := $(addprefix $(METAL_SRC)/,$(RTL_FILES))
METAL_CASES := $(METAL_SRC)/tests/cases/
METAL_USED_SPARES := eco/metal_spares.txt

# Masks that the change may alter, and those it must leave as released
METAL_CHANGED := M1,M2,M3,M4,V0,V1,V2,V3
METAL_HELD := M5,M6,M7,M8,M9,V4,V5,V6,V7,V8

.PHONY: metal metal-source metal-synth metal-digest metal-digest-bad metal-units metal-check metal-signoff

metal: $(METAL_LAYOUT_DIR)/7_metal.gds metal-check

metal-source: $(METAL_SRC)/patched

metal-synth: $(METAL_SYNTH_DIR)/synth.v

# Patched copy
$(METAL_SRC)/copy.inputs: FORCE
	$(call update_stamp,$@,$(ECO_FROZEN_SOURCES) $(METAL_PATCHES),window=$(CASES_WINDOW))

$(METAL_SRC)/patched: $(METAL_SRC)/copy.inputs
	@echo "patched copy: $(METAL_SRC)"
	@rm -rf $(METAL_SRC)/rtl $(METAL_SRC)/tb $(METAL_SRC)/model $(METAL_SRC)/tests $@
	@cp --parents $(ECO_FROZEN_SOURCES) $(METAL_SRC)/
	@for patch in $(METAL_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(METAL_SRC) -i $(abspath $$patch) || { echo "$$patch does not apply"; exit 1; }; \
	done
	@cd $(METAL_SRC) && $(PYTHON) model/gen_cases.py --window $(CASES_WINDOW) --out tests/cases > gen_cases.log 2>&1 \
	  || { tail -20 gen_cases.log; exit 1; }
	@touch $@

# Start
# The rebuilt start must be the released database: every instance, fill and
# tap in place and every GDS layer as recorded.
LAYOUT_DIGEST = $(PYTHON_EXE) scripts/layout_digest.py --tech $(PLATFORM)/KLayout/asap7.lyt

$(METAL_DIR)/start.checked: $(METAL_START).def $(METAL_START).gds $(RELEASE_DIGEST) scripts/layout_digest.py
	@mkdir -p $(METAL_DIR)
	$(LAYOUT_DIGEST) --def $(METAL_START).def --gds $(METAL_START).gds --check $(RELEASE_DIGEST) > $(METAL_DIR)/start_digest.log 2>&1 \
	  || { cat $(METAL_DIR)/start_digest.log; echo "the rebuilt start differs from the released 1.1 database"; exit 1; }
	@tail -2 $(METAL_DIR)/start_digest.log
	@touch $@

metal-digest: $(METAL_DIR)/start.checked

# One filler moved a site, and one M5 shape moved, must each fail.
metal-digest-bad: $(METAL_START).def $(METAL_START).gds
	@mkdir -p $(METAL_CHECKS_DIR)
	$(PYTHON) tests/layout/move_instance.py $(METAL_START).def --master FILLER_ASAP7_75t_R --output $(METAL_CHECKS_DIR)/filler_moved.def
	$(call expect_check_failure,$(LAYOUT_DIGEST) --def $(METAL_CHECKS_DIR)/filler_moved.def --gds $(METAL_START).gds --check $(RELEASE_DIGEST),$(METAL_CHECKS_DIR)/digest_filler.log,placement differs (1): FILLER_ASAP7_75t_R)
	$(PYTHON_EXE) tests/layout/move_shape.py $(METAL_START).gds --layer M5 --output $(METAL_CHECKS_DIR)/m5_moved.gds
	$(call expect_check_failure,$(LAYOUT_DIGEST) --def $(METAL_START).def --gds $(METAL_CHECKS_DIR)/m5_moved.gds --check $(RELEASE_DIGEST),$(METAL_CHECKS_DIR)/digest_m5.log,layer M5 (50/0) shapes differ)
	@rm -f $(METAL_CHECKS_DIR)/filler_moved.def $(METAL_CHECKS_DIR)/m5_moved.gds

# Units
# Only u_parser may differ from the 1.1 ECO synthesis.
metal-units: $(ECO_SYNTH_DIR)/synth.v $(METAL_SYNTH_DIR)/synth.v eco/compare_units.py
	@mkdir -p $(METAL_CHECKS_DIR)
	$(PYTHON) eco/compare_units.py $(ECO_SYNTH_DIR)/synth.v $(METAL_SYNTH_DIR)/synth.v --changed u_parser --report $(METAL_CHECKS_DIR)/units.txt
	@head -11 $(METAL_CHECKS_DIR)/units.txt

# Taps
# The nets that the punt reads are found in the released netlist by
# simulation against the RTL's recognition step 1 and byte 23.
METAL_TAPS := $(METAL_LAYOUT_DIR)/taps.tsv
TRACE_LIBERTY := $(LIB_DIR)/asap7sc7p5t_*_SS_nldm_*.lib*

$(METAL_TAPS): $(METAL_START).v scripts/trace_disposition.py
	@mkdir -p $(METAL_LAYOUT_DIR)
	$(PYTHON) scripts/trace_disposition.py $< --liberty '$(TRACE_LIBERTY)' --taps $@ --report $(METAL_LAYOUT_DIR)/trace.txt

# Tool commands: synthesis of the patched copy, the metal stage and the simulations
include tools/metal.mk

$(METAL_LAYOUT_DIR)/7_metal.def $(METAL_LAYOUT_DIR)/7_metal.v $(METAL_LAYOUT_DIR)/touched.txt: $(METAL_LAYOUT_DIR)/7_metal.odb
	@test -s $@ || { echo "the metal stage wrote no $@"; exit 1; }

# Wiring against the released DEF: no held-layer shape of any net may change,
# and only the nets of the change may change at all.
$(METAL_LAYOUT_DIR)/wiring.txt: $(METAL_LAYOUT_DIR)/7_metal.def $(METAL_START).def scripts/compare_wiring.py
	$(PYTHON) scripts/compare_wiring.py $(METAL_START).def $< --held $(METAL_HELD) --touched $(METAL_LAYOUT_DIR)/touched.txt --report $@.new \
	  > $(METAL_LAYOUT_DIR)/wiring.log 2>&1 || { tail -30 $(METAL_LAYOUT_DIR)/wiring.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@tail -1 $@

$(METAL_LAYOUT_DIR)/7_metal.gds: $(METAL_LAYOUT_DIR)/7_metal.def $(METAL_LAYOUT_DIR)/wiring.txt scripts/merge_gds.py
	$(call merge_gds,$<,$@,$(METAL_LAYOUT_DIR)/logs/7_metal_gds.log)

# Masks
# The 1.2 GDS against 1.1's, layer by layer; only the changed masks may differ.
METAL_XOR := $(METAL_DIR)/xor.txt

$(METAL_XOR): $(METAL_LAYOUT_DIR)/7_metal.gds $(METAL_DIR)/start.checked scripts/gds_xor.py
	$(PYTHON_EXE) scripts/gds_xor.py $(METAL_START).gds $< --allow $(METAL_CHANGED) --report $@.new --jobs 4 \
	  > $(METAL_DIR)/xor.log 2>&1 || { tail -20 $(METAL_DIR)/xor.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@grep -i "differ" $@ | head -12

.PHONY: metal-xor metal-xor-bad metal-digest-after metal-spares metal-spares-bad metal-floorplan

metal-xor: $(METAL_XOR)

metal-xor-bad: $(METAL_START).gds
	@mkdir -p $(METAL_CHECKS_DIR)
	$(PYTHON_EXE) tests/layout/move_shape.py $(METAL_START).gds --layer M6 --output $(METAL_CHECKS_DIR)/m6_moved.gds
	$(call expect_check_failure,$(PYTHON_EXE) scripts/gds_xor.py $(METAL_CHECKS_DIR)/m6_moved.gds $(METAL_START).gds --allow $(METAL_CHANGED) --report $(METAL_CHECKS_DIR)/xor_bad.txt --jobs 4,$(METAL_CHECKS_DIR)/xor_bad.log,outside the allowed list (1): M6)
	@rm -f $(METAL_CHECKS_DIR)/m6_moved.gds

# Base layers of the new database against the digest: placement, fill and
# taps as released, every layer above M4 unchanged.
metal-digest-after: $(METAL_LAYOUT_DIR)/7_metal.gds
	$(LAYOUT_DIGEST) --def $(METAL_LAYOUT_DIR)/7_metal.def --gds $< --check $(RELEASE_DIGEST) --allow $(METAL_CHANGED) > $(METAL_CHECKS_DIR)/digest_after.log 2>&1 \
	  || { cat $(METAL_CHECKS_DIR)/digest_after.log; exit 1; }
	@tail -2 $(METAL_CHECKS_DIR)/digest_after.log

# Spares: the used ones are exactly the committed list, and what is left
# still covers every logic cell.
metal-spares: $(METAL_LAYOUT_DIR)/7_metal.def
	@mkdir -p $(METAL_CHECKS_DIR)
	$(PYTHON) scripts/check_spares.py $< --used $(METAL_USED_SPARES) --report $(METAL_CHECKS_DIR)/spares_used.txt

metal-spares-bad: $(METAL_LAYOUT_DIR)/7_metal.def
	@mkdir -p $(METAL_CHECKS_DIR)
	$(call expect_check_failure,$(PYTHON) scripts/check_spares.py $< --report $(METAL_CHECKS_DIR)/spares_unlisted.txt,$(METAL_CHECKS_DIR)/spares_unlisted.log,is not tied to its cluster's tie cell)

metal-floorplan: $(METAL_LAYOUT_DIR)/7_metal.def
	$(PYTHON) scripts/check_floorplan.py $< --floorplan $(LAYOUT_DIR)/2_floorplan.def

metal-check: metal-digest metal-digest-bad metal-units metal-xor metal-xor-bad metal-digest-after metal-spares metal-spares-bad \
	metal-floorplan metal-bench metal-bench-bad metal-scan-shift metal-scan-shift-bad metal-reset-x metal-reset-x-bad

metal-signoff: metal
	signoff run $(METAL_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(METAL_SIGNOFF_OUT) $(if $(RECORD),--record)
