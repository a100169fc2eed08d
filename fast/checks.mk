# Checks of our own for the 1.3 GHz grade, read from fast/grade.mk

# Limits
SLVT_LIMIT := 25
FAST_MAX_UTILIZATION := 52

# The grade keeps the 1.2 part's die and rows to the database unit.
FLOORPLAN_REFERENCE := build/$(DESIGN)/layout/2_floorplan.def
FLOORPLAN_CHECK_OPTIONS = --grade $(GRADE_TCL) --max-utilization $(FAST_MAX_UTILIZATION) --die-from $(FLOORPLAN_REFERENCE)
SPARES_CHECK_OPTIONS = --grade $(GRADE_TCL)

# Testbenches of the patched copy
CHECKS_TESTS := $(FAST_SOURCE)/tests

$(CHECKS_TESTS)/scan/% $(CHECKS_TESTS)/reset_x/%: $(FAST_SOURCE)/patched ;

.PHONY: slvt-stages slvt-stages-bad check-netlist-grade-bad check-floorplan-grade check-floorplan-grade-bad check-spares-grade-bad grade-own-checks

# The bad copies below are written by their targets' recipes rather than by
# file rules, because CHECKS_DIR, CHECKS_DEF and SPARES_DEF are only set after
# this file is read.

# SLVT share after each stage
# Every stage up to SLVT_UP_TO must be there: the synthesized netlist (counted
# with the floorplan's rows) and each later stage's DEF, spares included. The
# targeted SLVT pass (the tune stage) is checked between routing and the fillers.
SLVT_PASS_STAGE ?= 5_tune
SLVT_STAGES ?= synth 3_repair 4_cts 5_route 5_hold $(SLVT_PASS_STAGE) 6_final
SLVT_UP_TO ?= $(basename $(notdir $(CHECKS_DB)))

slvt-stages:
	@mkdir -p $(CHECKS_DIR)
	@case " $(SLVT_STAGES) " in *" $(SLVT_UP_TO) "*) ;; \
	   *) echo "slvt-stages: SLVT_UP_TO=$(SLVT_UP_TO) is none of: $(strip $(SLVT_STAGES))"; exit 1;; esac; \
	 failed=""; \
	 for stage in $(SLVT_STAGES); do \
	   if [ $$stage = synth ]; then inputs="$(SYNTH_DIR)/synth.v $(LAYOUT_DIR)/2_floorplan.def"; \
	     design="$(SYNTH_DIR)/synth.v --def $(LAYOUT_DIR)/2_floorplan.def"; \
	   else inputs=$(LAYOUT_DIR)/$$stage.def; design=$$inputs; fi; \
	   log=$(CHECKS_DIR)/slvt_$$stage.log; \
	   missing=$$(for file in $$inputs; do [ -s $$file ] || echo $$file; done); \
	   if [ -n "$$missing" ]; then echo "$$stage: missing" $$missing; failed="$$failed $$stage"; \
	   else \
	     $(CHECK_NETLIST_RUN) $$design > $$log 2>&1 || failed="$$failed $$stage"; \
	     echo "$$stage: SLVT $$(sed -n 's/^ *SLVT cells *//p' $$log), $$(tail -1 $$log)"; \
	   fi; \
	   [ $$stage = $(SLVT_UP_TO) ] && break; \
	 done; \
	 if [ -n "$$failed" ]; then echo "SLVT share or counts failed at:$$failed"; exit 1; fi

# $(call slvt_heavy_copy,DEF,COPY)
# The DEF's components with SLVT swapped in, spread evenly, until 26.5% of the
# cells are SLVT: over the grade's limit and inside the 1.2 part's 28%, so
# that only the grade's limit can reject it. Only the components are kept,
# which is all that the count reads.
define slvt_heavy_copy
	@awk -v share=26.5 ' \
	  FNR == 1 { pass++ } \
	  /^COMPONENTS / { inside = 1 } \
	  /^END COMPONENTS/ { inside = 0 } \
	  { counted = inside && $$1 == "-" && $$3 ~ /_ASAP7_75t_(R|L|SL)$$/ && $$3 !~ /^(TAPCELL|FILLER|DECAP)/ } \
	  pass == 1 { if (counted) { cells++; if ($$3 ~ /_SL$$/) slvt++ }; next } \
	  FNR == 1 { wanted = int(cells * share / 100) + 1 - slvt; others = cells - slvt } \
	  counted && $$3 !~ /_SL$$/ { seen++; if (int(seen * wanted / others) > int((seen - 1) * wanted / others)) sub(/_ASAP7_75t_(R|L) /, "_ASAP7_75t_SL ") } \
	  { print } \
	  /^END COMPONENTS/ { print "END DESIGN"; exit }' $(1) $(1) > $(2)
	@grep -q "_ASAP7_75t_SL " $(2) || { echo "no cell was swapped in $(2)"; exit 1; }
	@echo "$(2): $(1) with SLVT swapped in to 26.5% of the cells"
endef

SLVT_HEAVY_DEF = $(CHECKS_DIR)/slvt_heavy.def

check-netlist-grade-bad:
	@mkdir -p $(CHECKS_DIR)
	$(call slvt_heavy_copy,$(CHECKS_DEF),$(SLVT_HEAVY_DEF))
	@$(PYTHON) scripts/check_netlist.py --platform $(PLATFORM) $(SLVT_HEAVY_DEF) > $(CHECKS_DIR)/slvt_heavy_part.log 2>&1 \
	  || { tail -3 $(CHECKS_DIR)/slvt_heavy_part.log; echo "$(SLVT_HEAVY_DEF) fails the 1.2 part's limit too, so it cannot show the grade's"; exit 1; }
	$(call expect_check_failure,$(CHECK_NETLIST_RUN) $(SLVT_HEAVY_DEF),$(CHECKS_DIR)/slvt_heavy.log,SLVT share .* is over the limit of $(SLVT_LIMIT)%)
	@rm -f $(SLVT_HEAVY_DEF)

# A stage folder whose 3_repair is the SLVT-heavy copy and which has no 4_cts
# must fail at both stages.
SLVT_STAGES_BAD_DIR = $(CHECKS_DIR)/slvt_stages_bad

slvt-stages-bad:
	@rm -rf $(SLVT_STAGES_BAD_DIR)
	@mkdir -p $(SLVT_STAGES_BAD_DIR)
	$(call slvt_heavy_copy,$(CHECKS_DEF),$(SLVT_STAGES_BAD_DIR)/3_repair.def)
	@ln -s $(abspath $(LAYOUT_DIR)/2_floorplan.def) $(SLVT_STAGES_BAD_DIR)/2_floorplan.def
	$(call expect_check_failure,$(MAKE) --no-print-directory slvt-stages LAYOUT_DIR=$(SLVT_STAGES_BAD_DIR) \
	  CHECKS_DIR=$(SLVT_STAGES_BAD_DIR) SLVT_UP_TO=4_cts,$(CHECKS_DIR)/slvt_stages_bad.log,failed at: 3_repair 4_cts$$)
	@grep "^[0-9a-z_]*: " $(CHECKS_DIR)/slvt_stages_bad.log
	@rm -rf $(SLVT_STAGES_BAD_DIR)

# Floorplan
# M7's spacing table between the supply straps and the chip's wires on the
# reserved tracks, with no crowded shape allowed
check-floorplan-grade:
	$(PYTHON) scripts/check_floorplan.py $(CHECKS_DEF) --floorplan $(LAYOUT_DIR)/2_floorplan.def $(FLOORPLAN_CHECK_OPTIONS)
	$(PYTHON) scripts/check_reserved_tracks.py $(CHECKS_DEF)

# The grade's floorplan with the die 1 um wider, and with three more
# fakeram_256x128 (8% of the core), must fail on the outline and the
# utilization cap, and the 1.2 part's floorplan, whose M7 straps stand 16 nm
# from the reserved tracks' wires, on the spacing.
FLOORPLAN_WIDE_DEF = $(CHECKS_DIR)/floorplan_wide.def
FLOORPLAN_FULL_DEF = $(CHECKS_DIR)/floorplan_full.def

check-floorplan-grade-bad:
	@mkdir -p $(CHECKS_DIR)
	awk '$$1 == "UNITS" { units = $$4 } $$1 == "DIEAREA" { $$7 += units } { print }' \
	  $(LAYOUT_DIR)/2_floorplan.def > $(FLOORPLAN_WIDE_DEF)
	@! cmp -s $(LAYOUT_DIR)/2_floorplan.def $(FLOORPLAN_WIDE_DEF) || { echo "no UNITS or DIEAREA in $(LAYOUT_DIR)/2_floorplan.def"; exit 1; }
	awk '/^COMPONENTS [0-9]+ ;/ { print "COMPONENTS", $$2 + 3, ";"; \
	  for (extra = 0; extra < 3; extra++) print "    - extra_ram_" extra " fakeram_256x128 + PLACED ( 0 0 ) N ;"; next } \
	  { print }' $(LAYOUT_DIR)/2_floorplan.def > $(FLOORPLAN_FULL_DEF)
	@grep -q "^    - extra_ram_2 " $(FLOORPLAN_FULL_DEF) || { echo "no COMPONENTS section in $(LAYOUT_DIR)/2_floorplan.def"; exit 1; }
	$(call expect_check_failure,$(PYTHON) scripts/check_floorplan.py $(FLOORPLAN_WIDE_DEF) --floorplan $(FLOORPLAN_WIDE_DEF) \
	  $(FLOORPLAN_CHECK_OPTIONS),$(CHECKS_DIR)/floorplan_wide.log,outline: die .* differs from the .* of $(FLOORPLAN_REFERENCE))
	$(call expect_check_failure,$(PYTHON) scripts/check_floorplan.py $(CHECKS_DEF) --floorplan $(FLOORPLAN_FULL_DEF) \
	  $(FLOORPLAN_CHECK_OPTIONS),$(CHECKS_DIR)/floorplan_full.log,starting utilization .* over $(FAST_MAX_UTILIZATION)%)
	$(call expect_check_failure,$(PYTHON) scripts/check_reserved_tracks.py $(FLOORPLAN_REFERENCE),$(CHECKS_DIR)/floorplan_straps.log,M7 shapes stand closer to a reserved track)
	@rm -f $(FLOORPLAN_WIDE_DEF) $(FLOORPLAN_FULL_DEF)

# Spares
# One NAND2 spare put back to the 1.2 part's RVT x1 cell must fail on the grade's list.
SPARES_RVT_DEF = $(CHECKS_DIR)/spares_rvt.def

check-spares-grade-bad:
	@mkdir -p $(CHECKS_DIR)
	sed 's/^\( *- spare_c0_nand2_0 \)NAND2x2_ASAP7_75t_L /\1NAND2x1_ASAP7_75t_R /' $(SPARES_DEF) > $(SPARES_RVT_DEF)
	@! cmp -s $(SPARES_DEF) $(SPARES_RVT_DEF) || { echo "spare_c0_nand2_0 is no NAND2x2_ASAP7_75t_L in $(SPARES_DEF)"; exit 1; }
	$(call expect_check_failure,$(PYTHON) scripts/check_spares.py $(SPARES_RVT_DEF) $(SPARES_CHECK_OPTIONS),$(CHECKS_DIR)/spares_rvt.log,NAND2x1_ASAP7_75t_R in place of NAND2x2_ASAP7_75t_L in 1 spare cell)
	@rm -f $(SPARES_RVT_DEF)

# All of the grade's own checks on its final database, each with its bad input
FAST_FINAL_DB = $(LAYOUT_DIR)/6_final.odb

grade-own-checks: $(FAST_FINAL_DB)
	$(MAKE) scan-shift scan-shift-bad scan-chains-bad reset-x reset-x-bad CHECKS_DB=$(FAST_FINAL_DB)
	$(MAKE) check-netlist check-netlist-bad check-netlist-grade-bad slvt-stages slvt-stages-bad CHECKS_DB=$(FAST_FINAL_DB)
	$(MAKE) check-floorplan-grade check-floorplan-bad check-floorplan-grade-bad CHECKS_DB=$(FAST_FINAL_DB)
	$(MAKE) check-spares check-spares-bad check-spares-grade-bad SPARES_DEF=$(FAST_FINAL_DB:.odb=.def)
