# Hand-off views from the final layout, included by the top-level Makefile after flow/layout.mk

# The hand-off comes from the frozen design's final stage unless a later
# database, such as the ECO's, is named.
VIEWS_DIR ?= $(BUILD)/views
VIEWS_SOURCE ?= $(LAYOUT_DIR)/6_final
VIEWS_THREADS ?= 4
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
# M7 in the abstract: the block's own shapes (drawn, releases 1.0 to 1.2) or
# a wire-wide rectangle on every free track (tracks, the grade and later)
VIEW_M7_OBSTRUCTION ?= $(if $(GRADE_TCL),tracks,drawn)
VIEWS_SETTINGS = corners=$(VIEW_CORNERS) threads=$(VIEWS_THREADS) m7=$(VIEW_M7_OBSTRUCTION) tools=$(TOOL_VERSIONS)
VIEWS_ENV = LAYOUT_DIR=$(LAYOUT_DIR) VIEWS_DIR=$(VIEWS_DIR) IN_DB=$(VIEWS_SOURCE).odb PNR_THREADS=$(VIEWS_THREADS)

VIEW_FILES := $(addprefix $(VIEWS_DIR)/,$(DESIGN).gds $(DESIGN).v $(DESIGN).lef \
	$(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib $(DESIGN)_$(corner).spef \
	  $(foreach mode,$(VIEW_MODES),$(mode)_$(corner).sdc)))

.PHONY: views check-views check-views-bad

views: $(VIEW_FILES)

# Layout and netlist copies
$(VIEWS_DIR)/copies.inputs: FORCE $(VIEWS_SOURCE).gds $(VIEWS_SOURCE).v
	$(call update_stamp,$@,$(VIEWS_SOURCE).gds $(VIEWS_SOURCE).v,)

$(VIEWS_DIR)/$(DESIGN).gds: $(VIEWS_DIR)/copies.inputs
	cp $(VIEWS_SOURCE).gds $@

$(VIEWS_DIR)/$(DESIGN).v: $(VIEWS_DIR)/copies.inputs
	cp $(VIEWS_SOURCE).v $@

# Views written from the final database
$(VIEWS_DIR)/database.inputs: FORCE $(VIEWS_SOURCE).odb
	$(call update_stamp,$@,$(VIEWS_SOURCE).odb flow/views.tcl flow/view_libraries.tcl flow/reserved_tracks.tcl flow/reference_registers.tcl flow/settings.tcl $(GRADE_TCL) constraints/func.sdc constraints/shift.sdc $(SDC_INCLUDES),$(VIEWS_SETTINGS))

# Abstract
$(VIEWS_DIR)/$(DESIGN).lef: $(VIEWS_DIR)/database.inputs
	@echo "views: abstract"
	@mkdir -p $(VIEWS_DIR)/logs
	@$(VIEWS_ENV) VIEW_LEF=$@ VIEW_M7_OBSTRUCTION=$(VIEW_M7_OBSTRUCTION) $(PNR) -exit -threads $(VIEWS_THREADS) flow/views.tcl \
	  > $(VIEWS_DIR)/logs/abstract.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/abstract.log; rm -f $@; exit 1; }
	@test -s $@ || { echo "views.tcl wrote no $@"; exit 1; }
	@grep "^views: " $(VIEWS_DIR)/logs/abstract.log || true

# The integrators' constraints, one session a mode and corner, with the port
# budgets' reference pins resolved on the routed database
# $(call view_constraints,MODE,CORNER)
define view_constraints
$(VIEWS_DIR)/$(1)_$(2).sdc: $(VIEWS_DIR)/database.inputs
	@echo "views: $(1) constraints at $(2)"
	@mkdir -p $(VIEWS_DIR)/logs
	@rm -f $$@
	@$(VIEWS_ENV) VIEW_MODE=$(1) VIEW_CORNER=$(2) $(PNR) -exit -threads $(VIEWS_THREADS) flow/views.tcl \
	  > $(VIEWS_DIR)/logs/$(1)_$(2)_sdc.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/$(1)_$(2)_sdc.log; rm -f $$@; exit 1; }
	@test -s $$@ || { echo "views.tcl wrote no $$@"; exit 1; }
	@grep "^views: $(1) $(2) " $(VIEWS_DIR)/logs/$(1)_$(2)_sdc.log
endef

$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_constraints,$(mode),$(corner)))))

# Timing model and parasitics, one session a corner. With several corners
# loaded, a model takes the slow corner's clock-to-output. The model is timed
# with the same corner's hand-off func constraints.
# $(call view_corner,CORNER)
define view_corner
$(VIEWS_DIR)/$(DESIGN)_$(1).lib: $(VIEWS_DIR)/database.inputs $(VIEWS_DIR)/func_$(1).sdc
	@echo "views: $(1) corner"
	@mkdir -p $(VIEWS_DIR)/logs
	@$(VIEWS_ENV) VIEW_CORNER=$(1) $(PNR) -exit -threads $(VIEWS_THREADS) flow/views.tcl \
	  > $(VIEWS_DIR)/logs/$(1).log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/$(1).log; rm -f $$@; exit 1; }
	@test -s $$@ || { echo "views.tcl wrote no $$@"; exit 1; }

$(VIEWS_DIR)/$(DESIGN)_$(1).spef: $(VIEWS_DIR)/$(DESIGN)_$(1).lib
	@test -s $$@ || { echo "views.tcl wrote no $$@"; exit 1; }
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner,$(corner))))

# Completeness of every view
# In the functional mode scan_en is held low, which also holds every scan_out
# low, and reg_addr[1:0] are unread byte offsets. These ports have no arcs.
VIEWS_UNTIMED := scan_en scan_out[*] reg_addr[0] reg_addr[1]

# Over a tracks cover, a wire of the kit's width on every reserved M7 track
# must keep the spacing table's distance from every M7 shape of the abstract.
TECH_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
RESERVED_WIRES = $(if $(filter tracks,$(VIEW_M7_OBSTRUCTION)),--reserved-wires --platform $(PLATFORM) --tech-lef $(TECH_LEF))

CHECK_VIEWS = $(PYTHON_EXE) scripts/check_views.py --design $(DESIGN) --corners $(VIEW_CORNERS) \
	--tech $(PLATFORM)/KLayout/asap7.lyt --untimed $(foreach port,$(VIEWS_UNTIMED),'$(port)') $(RESERVED_WIRES) --

check-views: views
	$(CHECK_VIEWS) $(VIEWS_DIR)

# The same views with in_valid moved on the abstract must fail, since the
# GDS still has it where it was.
MOVED_PIN_DIR = $(VIEWS_DIR)/checks/moved_pin

check-views-bad: views $(if $(filter tracks,$(VIEW_M7_OBSTRUCTION)),check-views-cover-bad abstract-cover-bad)
	@rm -rf $(MOVED_PIN_DIR) && mkdir -p $(MOVED_PIN_DIR)
	@for file in $(filter-out %.lef,$(VIEW_FILES)); do ln -s $$(realpath $$file) $(MOVED_PIN_DIR)/; done
	@sed '/^  PIN in_valid$$/,/^  END in_valid$$/s/RECT .*/RECT  0 0 0.084 0.024 ;/' $(VIEWS_DIR)/$(DESIGN).lef \
	  > $(MOVED_PIN_DIR)/$(DESIGN).lef
	$(call expect_check_failure,$(CHECK_VIEWS) $(MOVED_PIN_DIR),$(MOVED_PIN_DIR)/check.log,is not a pin of the GDS)

# The same views with the free tracks of each gap joined into one strip, as
# release 1.3 wrote its cover, must fail: a wire on a reserved track stands
# 32 nm from a 96 nm obstruction, where the kit needs 72 nm.
JOINED_COVER_DIR = $(VIEWS_DIR)/checks/joined_cover

.PHONY: check-views-cover-bad abstract-cover-bad

check-views-cover-bad: views
	@test "$(VIEW_M7_OBSTRUCTION)" = tracks || { echo "VIEW_M7_OBSTRUCTION is $(VIEW_M7_OBSTRUCTION): only a tracks cover has reserved wires to check"; exit 1; }
	@rm -rf $(JOINED_COVER_DIR) && mkdir -p $(JOINED_COVER_DIR)
	@for file in $(filter-out %.lef,$(VIEW_FILES)); do ln -s $$(realpath $$file) $(JOINED_COVER_DIR)/; done
	$(PYTHON) tests/layout/join_cover.py $(VIEWS_DIR)/$(DESIGN).lef --platform $(PLATFORM) --out $(JOINED_COVER_DIR)/$(DESIGN).lef
	$(call expect_check_failure,$(CHECK_VIEWS) $(JOINED_COVER_DIR),$(JOINED_COVER_DIR)/check.log,reserved M7 tracks cannot take)

# A tracks cover of the frozen level's database must stop the views, since
# its M7 straps lie 16 nm off their tracks, outside the free tracks' wires.
COVER_OFF_TRACKS_DB ?= build/$(DESIGN)/layout/6_final.odb
COVER_OFF_TRACKS_DIR = $(VIEWS_DIR)/checks/cover_off_tracks

abstract-cover-bad:
	@test -s $(COVER_OFF_TRACKS_DB) || { echo "$(COVER_OFF_TRACKS_DB) is missing: build the frozen level first"; exit 1; }
	@rm -rf $(COVER_OFF_TRACKS_DIR) && mkdir -p $(COVER_OFF_TRACKS_DIR)
	$(call expect_check_failure,LAYOUT_DIR=$(COVER_OFF_TRACKS_DIR) VIEWS_DIR=$(COVER_OFF_TRACKS_DIR) IN_DB=$(COVER_OFF_TRACKS_DB) \
	  PNR_THREADS=$(VIEWS_THREADS) VIEW_LEF=$(COVER_OFF_TRACKS_DIR)/$(DESIGN).lef VIEW_M7_OBSTRUCTION=tracks \
	  $(PNR) -exit -threads $(VIEWS_THREADS) flow/views.tcl,$(COVER_OFF_TRACKS_DIR)/abstract.log,drawn M7 shapes lie outside the free tracks)
	@test ! -e $(COVER_OFF_TRACKS_DIR)/$(DESIGN).lef || { echo "views.tcl wrote $(COVER_OFF_TRACKS_DIR)/$(DESIGN).lef all the same"; exit 1; }
