# Checks of our own for the 1.2 GHz part, read from slot/grade.mk

# The part keeps the frozen level's die and rows to the database unit. Its
# netlist, the 1.2 function's, fills more of them than the plan's 48%, so the
# starting utilization is capped at the grade's 52%.
SLOT_MAX_UTILIZATION := 52
FLOORPLAN_REFERENCE := build/$(DESIGN)/layout/2_floorplan.def
FLOORPLAN_CHECK_OPTIONS = --grade $(GRADE_TCL) --max-utilization $(SLOT_MAX_UTILIZATION) --die-from $(FLOORPLAN_REFERENCE)

.PHONY: check-floorplan-slot check-floorplan-slot-bad

# Floorplan
# The plan on the final database, with every M7 shape a full spacing from the
# reserved tracks' wires
check-floorplan-slot:
	$(PYTHON) scripts/check_floorplan.py $(CHECKS_DEF) --floorplan $(LAYOUT_DIR)/2_floorplan.def $(FLOORPLAN_CHECK_OPTIONS)
	$(PYTHON) scripts/check_reserved_tracks.py $(CHECKS_DEF)

# The floorplan with the die 1 um wider must fail on the outline, and the
# frozen level's floorplan, whose M7 straps stand 16 nm from the reserved
# tracks' wires, on the spacing.
SLOT_WIDE_DEF = $(CHECKS_DIR)/floorplan_wide.def

check-floorplan-slot-bad:
	@mkdir -p $(CHECKS_DIR)
	awk '$$1 == "UNITS" { units = $$4 } $$1 == "DIEAREA" { $$7 += units } { print }' \
	  $(LAYOUT_DIR)/2_floorplan.def > $(SLOT_WIDE_DEF)
	@! cmp -s $(LAYOUT_DIR)/2_floorplan.def $(SLOT_WIDE_DEF) || { echo "no UNITS or DIEAREA in $(LAYOUT_DIR)/2_floorplan.def"; exit 1; }
	$(call expect_check_failure,$(PYTHON) scripts/check_floorplan.py $(SLOT_WIDE_DEF) --floorplan $(SLOT_WIDE_DEF) \
	  $(FLOORPLAN_CHECK_OPTIONS),$(CHECKS_DIR)/floorplan_wide.log,outline: die .* differs from the .* of $(FLOORPLAN_REFERENCE))
	$(call expect_check_failure,$(PYTHON) scripts/check_reserved_tracks.py $(FLOORPLAN_REFERENCE),$(CHECKS_DIR)/floorplan_straps.log,M7 shapes stand closer to a reserved track)
	@rm -f $(SLOT_WIDE_DEF)
