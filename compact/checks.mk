# Checks of our own for the compact part, read from compact/grade.mk

# The die is capped by the die_area_um2 goal of the part's sign-off limits.
COMPACT_LIMITS := signoff/$(DESIGN)_compact.limits.toml
FLOORPLAN_CHECK_OPTIONS = --grade $(GRADE_TCL) --compact --limits $(COMPACT_LIMITS)
SPARES_CHECK_OPTIONS = --grade $(GRADE_TCL)

.PHONY: check-floorplan-compact check-floorplan-compact-bad

# Floorplan
# The plan on the placed database: outline, pin sides and pitches, macro row,
# channels, band rows, FIFO bumps and every M7 shape a full spacing from the
# reserved tracks' wires; then the spare clusters' reach to every logic cell.
check-floorplan-compact:
	$(PYTHON) scripts/check_floorplan.py $(CHECKS_DEF) --floorplan $(LAYOUT_DIR)/2_floorplan.def $(FLOORPLAN_CHECK_OPTIONS)
	$(PYTHON) scripts/check_spares.py $(CHECKS_DEF) $(SPARES_CHECK_OPTIONS)

# Copies of the placed database with one fault each must fail for it.
# The copies are written by the recipe rather than by file rules, because
# CHECKS_DIR and CHECKS_DEF are only set after this file is read. The FIFO
# copy can only be made from a block that lies over a bump of each rail, so
# it comes last and stops the target on a floorplan whose block does not.
COMPACT_BAD_DIR = $(CHECKS_DIR)/floorplan_compact_bad

# $(call compact_bad_case,CASE,CHECK,MESSAGE)
define compact_bad_case
	$(PYTHON) scripts/break_floorplan.py $(CHECKS_DEF) $(1) --grade $(GRADE_TCL) --output $(COMPACT_BAD_DIR)/$(1).def
	$(call expect_check_failure,$(2) $(COMPACT_BAD_DIR)/$(1).def,$(COMPACT_BAD_DIR)/$(1).log,$(3))
	@rm -f $(COMPACT_BAD_DIR)/$(1).def
endef

COMPACT_FLOORPLAN_RUN = $(PYTHON) scripts/check_floorplan.py --floorplan $(LAYOUT_DIR)/2_floorplan.def $(FLOORPLAN_CHECK_OPTIONS)
COMPACT_SPARES_RUN = $(PYTHON) scripts/check_spares.py $(SPARES_CHECK_OPTIONS)

check-floorplan-compact-bad:
	@test -s $(CHECKS_DEF) || { echo "$(CHECKS_DEF) is missing"; exit 1; }
	@mkdir -p $(COMPACT_BAD_DIR)
	$(call compact_bad_case,wide,$(COMPACT_FLOORPLAN_RUN),outline: die .* differs from the settings)
	$(call compact_bad_case,side,$(COMPACT_FLOORPLAN_RUN),pin sides: out_.* is on the west edge)
	$(call compact_bad_case,pitch,$(COMPACT_FLOORPLAN_RUN),pin pitch: .* is off the .* um pitch of its layer)
	$(call compact_bad_case,mirror,$(COMPACT_FLOORPLAN_RUN),macro row: .*u_way0_bank0.* is R0)
	$(call compact_bad_case,channel,$(COMPACT_FLOORPLAN_RUN),channels: map way 0 channel is 144 sites)
	$(call compact_bad_case,south,$(COMPACT_FLOORPLAN_RUN),macro row: .* stands .* below the north core edge)
	$(call compact_bad_case,m7,$(COMPACT_FLOORPLAN_RUN),reserved tracks: .* M7 shapes stand closer to a reserved track)
	$(call compact_bad_case,spare,$(COMPACT_SPARES_RUN),logic cells farther than 25.0 um from every spare cluster)
	$(call compact_bad_case,fifo,$(COMPACT_FLOORPLAN_RUN),macros: the FIFO block does not lie over a bump of each rail)
