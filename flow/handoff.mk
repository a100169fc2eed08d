# Acceptance checks of the hand-off views, as the chip's integrator would make them,
# included by the top-level Makefile after flow/views.mk

HANDOFF_CHECKS_DIR ?= $(VIEWS_DIR)/checks

.PHONY: handoff-acceptance check-handoff-sdc check-handoff-sdc-bad

handoff-acceptance: check-views-bad check-handoff-sdc check-handoff-sdc-bad check-model check-model-bad \
	check-handoff-netlist check-handoff-netlist-bad check-gds-cells check-gds-cells-bad

# Port path slacks of the routed database with the views' parasitics
# $(call port_slacks,CORNER,SDC,OUTPUT STEM,ARRIVALS FILE)
define port_slacks
CORNER=$(1) MODE_SDC=$(2) IN_DB=$(VIEWS_SOURCE).odb SPEF=$(VIEWS_DIR)/$(DESIGN)_$(1).spef \
	  PORT_SLACKS=$(3).tsv CLOCK_ARRIVALS=$(4) PNR_THREADS=$(VIEWS_THREADS) \
	  $(PNR) -exit -threads $(VIEWS_THREADS) scripts/port_slacks.tcl > $(3).log 2>&1 \
	  || { tail -20 $(3).log; exit 1; }
endef

# Each corner's hand-off constraints against the project's at that corner.
# The hand-off files are timed without the flow's CORE_PERIOD, as the chip
# reads them, so a speed grade's files must carry their own period.
# Sign-off's helper may count a clock's budgets from a spare flop, which the
# hand-off files pass over for the nearest functional register. Slacks
# counted from two registers differ by their arrival gap and by the
# pessimism removed on the clock path that each shares with the capturing
# register, so no fixed allowance fits. scripts/port_slacks.tcl therefore
# reads the project's files as they are and then, over them, a flattened
# copy with the hand-off files' choice of register written in
# (flow/reference_registers.tcl, kept as CORNER_MODE_project.sdc), and a
# correct file agrees exactly. Since both runs share that choice, the check
# also holds each reference to the functional register nearest the helper's
# mean in the project's arrivals, and a spare flop fails on its own.
SDC_CHECK_INPUTS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef \
	$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(mode)_$(corner).sdc))
SDC_CHECK = $(PYTHON) scripts/check_handoff_sdc.py compare $(HANDOFF_CHECKS_DIR)

check-handoff-sdc: $(SDC_CHECK_INPUTS)
	@mkdir -p $(HANDOFF_CHECKS_DIR)
	@for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do \
	  stem=$(HANDOFF_CHECKS_DIR)/$${corner}_$${mode}; \
	  $(call port_slacks,$$corner,constraints/$$mode.sdc,$${stem}_project,$${stem}_project_arrivals.tsv); \
	  CORE_PERIOD= $(call port_slacks,$$corner,$(VIEWS_DIR)/$${mode}_$${corner}.sdc,$${stem}_handoff,); \
	done; done
	$(SDC_CHECK) --sdc-dir $(VIEWS_DIR) \
	  --cases $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(corner):$(mode)))

# The clock's budgets counted from the register farthest from the mean
# arrival must fail on their slacks, the same counted from the spare flop
# nearest the mean must fail as a spare reference, and the slow corner's
# file timed at TT must fail on its slacks. The corners' files differ only
# in their reference registers, and on the 1.3 GHz grade's tree the SS and
# TT picks can arrive within half a picosecond of each other at TT, which
# the check's 0.01 ps still sees. A grade's func file without its
# CORE_PERIOD line falls back to the 1.2 part's period and must fail as well.
MISPLACED_DIR = $(HANDOFF_CHECKS_DIR)/misplaced
SPARE_DIR = $(HANDOFF_CHECKS_DIR)/spare
SLOW_AT_TT_DIR = $(HANDOFF_CHECKS_DIR)/slow_at_TT
NO_PERIOD_DIR = $(HANDOFF_CHECKS_DIR)/no_period

check-handoff-sdc-bad: check-handoff-sdc
	@mkdir -p $(MISPLACED_DIR) $(SPARE_DIR) $(SLOW_AT_TT_DIR)
	$(PYTHON) scripts/check_handoff_sdc.py misplace $(VIEWS_DIR)/func_SS.sdc --clock clk \
	  --arrivals $(HANDOFF_CHECKS_DIR)/SS_func_project_arrivals.tsv --out $(MISPLACED_DIR)/func_SS.sdc
	@CORE_PERIOD= $(call port_slacks,SS,$(MISPLACED_DIR)/func_SS.sdc,$(HANDOFF_CHECKS_DIR)/SS_func_misplaced,)
	$(call expect_check_failure,$(SDC_CHECK) --sdc-dir $(MISPLACED_DIR) --tag misplaced --cases SS:func,$(MISPLACED_DIR)/check.log,differ by more than)
	$(PYTHON) scripts/check_handoff_sdc.py misplace $(VIEWS_DIR)/func_SS.sdc --clock clk --spare \
	  --arrivals $(HANDOFF_CHECKS_DIR)/SS_func_project_arrivals.tsv --out $(SPARE_DIR)/func_SS.sdc
	@CORE_PERIOD= $(call port_slacks,SS,$(SPARE_DIR)/func_SS.sdc,$(HANDOFF_CHECKS_DIR)/SS_func_spare,)
	$(call expect_check_failure,$(SDC_CHECK) --sdc-dir $(SPARE_DIR) --tag spare --cases SS:func,$(SPARE_DIR)/check.log,a spare flop)
	@ln -sfn $(abspath $(VIEWS_DIR))/func_SS.sdc $(SLOW_AT_TT_DIR)/func_TT.sdc
	@CORE_PERIOD= $(call port_slacks,TT,$(VIEWS_DIR)/func_SS.sdc,$(HANDOFF_CHECKS_DIR)/TT_func_slow,)
	$(call expect_check_failure,$(SDC_CHECK) --sdc-dir $(SLOW_AT_TT_DIR) --tag slow --cases TT:func,$(SLOW_AT_TT_DIR)/check.log,differ by more than)
ifneq ($(CORE_PERIOD),)
	@mkdir -p $(NO_PERIOD_DIR)
	@grep -q '^set CORE_PERIOD $(CORE_PERIOD)$$' $(VIEWS_DIR)/func_SS.sdc || { echo "$(VIEWS_DIR)/func_SS.sdc does not set CORE_PERIOD to $(CORE_PERIOD)"; exit 1; }
	@grep -v '^set CORE_PERIOD ' $(VIEWS_DIR)/func_SS.sdc > $(NO_PERIOD_DIR)/func_SS.sdc
	@CORE_PERIOD= $(call port_slacks,SS,$(NO_PERIOD_DIR)/func_SS.sdc,$(HANDOFF_CHECKS_DIR)/SS_func_no_period,)
	$(call expect_check_failure,$(SDC_CHECK) --sdc-dir $(NO_PERIOD_DIR) --tag no_period --cases SS:func,$(NO_PERIOD_DIR)/check.log,differ by more than)
endif

# Timing model against the routed block
# The model is wrapped in a netlist that joins each of its pins to a port of
# the same name, and the block is timed on its own ports, both with the
# corner's hand-off func constraints. The model has no inner register to
# name, so both runs count the budgets from the clock port's edge, which
# moves every slack of a port by the same clock insertion in both. Each
# port's worst setup and hold slack must then agree within 1% of the path's
# delay with the clock insertion, or 2 ps. Ports bounded only by
# set_max_delay have no budget of the specification and are left out with
# the untimed ones.
MODEL_CHECK_DIR = $(HANDOFF_CHECKS_DIR)/model
MODEL_UNTIMED := $(VIEWS_UNTIMED) scan_in[*] rst_n mgmt_rst_n
MODEL_CHECK = $(PYTHON) scripts/check_model.py compare
MODEL_CHECK_UNTIMED = --untimed $(foreach port,$(MODEL_UNTIMED),'$(port)')

# $(call model_slacks,CORNER,MODEL CORNER,OUTPUT STEM)
define model_slacks
CORNER=$(1) MODE_SDC=$(MODEL_CHECK_DIR)/model_$(1).sdc MODEL_LIB=$(VIEWS_DIR)/$(DESIGN)_$(2).lib \
	  MODEL_LEF=$(VIEWS_DIR)/$(DESIGN).lef MODEL_WRAPPER=$(MODEL_CHECK_DIR)/wrapper.v PORT_SLACKS=$(3).tsv \
	  PNR_THREADS=$(VIEWS_THREADS) $(PNR) -exit -threads $(VIEWS_THREADS) scripts/port_slacks.tcl > $(3).log 2>&1 \
	  || { tail -20 $(3).log; exit 1; }
endef

.PHONY: check-model check-model-bad

$(MODEL_CHECK_DIR)/wrapper.v: $(VIEWS_DIR)/$(DESIGN).v scripts/check_model.py
	@mkdir -p $(MODEL_CHECK_DIR)
	$(PYTHON) scripts/check_model.py wrapper $< --design $(DESIGN) --out $@

$(MODEL_CHECK_DIR)/model_%.sdc: $(VIEWS_DIR)/func_%.sdc scripts/check_model.py
	@mkdir -p $(MODEL_CHECK_DIR)
	$(PYTHON) scripts/check_model.py constraints $< --out $@

check-model: $(MODEL_CHECK_DIR)/wrapper.v $(VIEWS_DIR)/$(DESIGN).lef \
	  $(foreach corner,$(VIEW_CORNERS),$(MODEL_CHECK_DIR)/model_$(corner).sdc \
	    $(VIEWS_DIR)/$(DESIGN)_$(corner).lib $(VIEWS_DIR)/$(DESIGN)_$(corner).spef)
	@for corner in $(VIEW_CORNERS); do \
	  stem=$(MODEL_CHECK_DIR)/$$corner; \
	  $(call port_slacks,$$corner,$(MODEL_CHECK_DIR)/model_$$corner.sdc,$${stem}_block,); \
	  $(call model_slacks,$$corner,$$corner,$${stem}_model); \
	  $(MODEL_CHECK) $${stem}_block.tsv $${stem}_model.tsv --label "$$corner model" $(MODEL_CHECK_UNTIMED) || exit 1; \
	done

# The fast corner's model must fail against the block at the slow corner.
check-model-bad: check-model
	@$(call model_slacks,SS,FF,$(MODEL_CHECK_DIR)/SS_model_FF)
	$(call expect_check_failure,$(MODEL_CHECK) $(MODEL_CHECK_DIR)/SS_block.tsv $(MODEL_CHECK_DIR)/SS_model_FF.tsv --label "FF model at SS" $(MODEL_CHECK_UNTIMED),$(MODEL_CHECK_DIR)/bad.log,disagree with the block)

# Hand-off netlist against sign-off's final netlist of the level, which each
# part names. The frozen level's must fail against it.
HANDOFF_SIGNOFF_NETLIST ?= $(SIGNOFF_OUT)/layout/final.v
FROZEN_SIGNOFF_NETLIST ?= build/signoff/$(DESIGN)/layout/final.v
NETLIST_CHECK_DIR = $(HANDOFF_CHECKS_DIR)/netlist
NETLIST_CHECK = $(PYTHON) scripts/check_handoff_netlist.py --design $(DESIGN) $(addprefix --lef ,$(GDS_LEFS))

.PHONY: check-handoff-netlist check-handoff-netlist-bad check-gds-cells check-gds-cells-bad

check-handoff-netlist: $(VIEWS_DIR)/$(DESIGN).v
	@test -s $(HANDOFF_SIGNOFF_NETLIST) || { echo "$(HANDOFF_SIGNOFF_NETLIST) is missing: run the level's sign-off first"; exit 1; }
	$(NETLIST_CHECK) $< $(HANDOFF_SIGNOFF_NETLIST)

check-handoff-netlist-bad: $(VIEWS_DIR)/$(DESIGN).v
	@test -s $(FROZEN_SIGNOFF_NETLIST) || { echo "$(FROZEN_SIGNOFF_NETLIST) is missing: run make signoff first"; exit 1; }
	@mkdir -p $(NETLIST_CHECK_DIR)
	$(call expect_check_failure,$(NETLIST_CHECK) $< $(FROZEN_SIGNOFF_NETLIST),$(NETLIST_CHECK_DIR)/bad.log,differs from sign-off's)

# Every cell of the netlist placed in the GDS, the SRAMs left for the chip's
# GDS merge. The frozen design's GDS must fail against the hand-off netlist.
GDS_CELLS_CHECK = $(PYTHON_EXE) scripts/check_gds_cells.py --design $(DESIGN) --black-box fakeram_ --black-box fakeregfile_

check-gds-cells: $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).v
	$(GDS_CELLS_CHECK) $^

# The hand-off's own GDS against another database's, which each part names
OTHER_GDS ?= $(LAYOUT_DIR)/6_final.gds

check-gds-cells-bad: $(VIEWS_DIR)/$(DESIGN).v
	@test -s $(OTHER_GDS) || { echo "$(OTHER_GDS) is missing"; exit 1; }
	@mkdir -p $(HANDOFF_CHECKS_DIR)
	$(call expect_check_failure,$(GDS_CELLS_CHECK) $(OTHER_GDS) $<,$(HANDOFF_CHECKS_DIR)/gds_cells_bad.log,does not hold the netlist)

# A part's abstract against the one whose slot it takes: the
# same outline, pins and layers, and every free M7 track over the outline
# blocked with the reserved ones clear and wide enough for a chip wire at the
# kit's spacing. The tracks come from the DEF. The log counts the free tracks
# that the 1.2 abstract leaves open somewhere and the cover withdraws.
# make compare-lef GRADE=fast, or with GRADE_LEF, RELEASED_LEF and TRACKS_DEF
GRADE_LEF ?= $(VIEWS_DIR)/$(DESIGN).lef
RELEASED_LEF ?= build/$(DESIGN)/views/$(DESIGN).lef
TRACKS_DEF ?= $(LAYOUT_DIR)/6_final.def
LEF_CHECK_DIR ?= $(HANDOFF_CHECKS_DIR)/lef
COMPARE_LEF = $(PYTHON) scripts/compare_lef.py
LEF_TRACKS = --def $(TRACKS_DEF) --tech-lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef

.PHONY: compare-lef compare-lef-bad compare-lef-cover compare-lef-cover-bad

compare-lef:
	@for file in $(GRADE_LEF) $(RELEASED_LEF) $(TRACKS_DEF); do \
	  test -s $$file || { echo "$$file is missing"; exit 1; }; \
	done
	$(COMPARE_LEF) compare $(GRADE_LEF) $(RELEASED_LEF) $(LEF_TRACKS)

# Bad copies of the grade's abstract, each of which must fail for its own
# reason: in_valid one track along its edge, in_valid left out, the cover
# of the free M7 track nearest the middle taken out, a reserved M7 track
# blocked, the outline 0.1 um wider, the LVTN obstruction left out, and the
# free tracks of each gap joined into one strip as in release 1.3.
# $(call expect_lef_failure,NAME,MESSAGE)
define expect_lef_failure
	$(call expect_check_failure,$(COMPARE_LEF) compare $(LEF_CHECK_DIR)/$(1).lef $(RELEASED_LEF) $(LEF_TRACKS),$(LEF_CHECK_DIR)/$(1).log,$(2))
endef

compare-lef-bad: compare-lef
	@mkdir -p $(LEF_CHECK_DIR)
	$(COMPARE_LEF) move-pin $(GRADE_LEF) --pin in_valid $(LEF_TRACKS) --out $(LEF_CHECK_DIR)/moved_pin.lef
	$(call expect_lef_failure,moved_pin,pin in_valid moved)
	@sed '/^  PIN in_valid$$/,/^  END in_valid$$/d' $(GRADE_LEF) > $(LEF_CHECK_DIR)/missing_pin.lef
	$(call expect_lef_failure,missing_pin,pin in_valid is missing)
	$(COMPARE_LEF) uncover-track $(GRADE_LEF) $(LEF_TRACKS) --out $(LEF_CHECK_DIR)/uncovered_track.lef
	$(call expect_lef_failure,uncovered_track,free M7 tracks are not blocked)
	$(COMPARE_LEF) block-reserved $(GRADE_LEF) $(LEF_TRACKS) --out $(LEF_CHECK_DIR)/blocked_reserved.lef
	$(call expect_lef_failure,blocked_reserved,reserved M7 tracks are blocked)
	@awk '$$1 == "SIZE" { $$2 += 0.1; $$0 = "  " $$0 } 1' $(GRADE_LEF) > $(LEF_CHECK_DIR)/wider.lef
	$(call expect_lef_failure,wider,outline differs)
	@sed '/^    LAYER LVTN ;$$/,+1d' $(GRADE_LEF) > $(LEF_CHECK_DIR)/no_lvtn.lef
	$(call expect_lef_failure,no_lvtn,layers differ)
	$(PYTHON) tests/layout/join_cover.py $(GRADE_LEF) --platform $(PLATFORM) --out $(LEF_CHECK_DIR)/joined_cover.lef
	$(call expect_lef_failure,joined_cover,reserved M7 tracks cannot take)

# Two abstracts with a tracks cover, such as a later level's against the
# grade's, held to the same outline, pins, layers and M7 cover. The reference
# with its cover joined into strips must fail.
# make compare-lef-cover with GRADE_LEF, COVER_LEF and TRACKS_DEF
COVER_LEF ?= build/$(DESIGN)_fast/views/$(DESIGN).lef

compare-lef-cover:
	@for file in $(GRADE_LEF) $(COVER_LEF) $(TRACKS_DEF); do \
	  test -s $$file || { echo "$$file is missing"; exit 1; }; \
	done
	$(COMPARE_LEF) compare $(GRADE_LEF) $(COVER_LEF) $(LEF_TRACKS) --same-cover

compare-lef-cover-bad: compare-lef-cover
	@mkdir -p $(LEF_CHECK_DIR)
	$(PYTHON) tests/layout/join_cover.py $(COVER_LEF) --platform $(PLATFORM) --out $(LEF_CHECK_DIR)/joined_reference.lef
	$(call expect_check_failure,$(COMPARE_LEF) compare $(GRADE_LEF) $(LEF_CHECK_DIR)/joined_reference.lef $(LEF_TRACKS) --same-cover,$(LEF_CHECK_DIR)/joined_reference.log,M7 cover differs)
