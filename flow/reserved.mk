# Reserved M7 tracks: every M7 shape of a DEF against a chip wire on each
# reserved track, with the kit's spacing table

RESERVED_CHECK = $(PYTHON) scripts/check_reserved_tracks.py
# Crowded straps of the grid that releases 1.0 to 1.2 have in common
CROWDED_STRAPS := eco/crowded_straps.txt

# DEF under test and the list it must match; no list means nothing may crowd.
RESERVED_DEF ?= $(LAYOUT_DIR)/6_final.def
RESERVED_LIST ?=
RESERVED_CHECKS_DIR = $(patsubst %/layout/,%/checks,$(dir $(RESERVED_DEF)))
RESERVED_REPORT = $(RESERVED_CHECKS_DIR)/reserved_tracks_$(basename $(notdir $(RESERVED_DEF))).txt

.PHONY: check-reserved-tracks check-reserved-tracks-bad check-reserved-tracks-cases reserved-tracks-placed reserved-tracks-released reserved-tracks-list

# The DEF is no prerequisite: the check reads the database as it stands and
# fails when it is missing, rather than rebuilding a level.
check-reserved-tracks:
	@mkdir -p $(RESERVED_CHECKS_DIR)
	$(RESERVED_CHECK) $(RESERVED_DEF) $(if $(RESERVED_LIST),--expect $(RESERVED_LIST)) --report $(RESERVED_REPORT) \
	  | tee $(RESERVED_REPORT:.txt=.log)

# The placed design carries the released grid, so it crowds the listed
# straps and nothing else.
reserved-tracks-placed: $(LAYOUT_DIR)/3_repair.def
	$(MAKE) --no-print-directory check-reserved-tracks RESERVED_DEF=$< RESERVED_LIST=$(CROWDED_STRAPS)

# The frozen level keeps the grid of releases 1.0 to 1.2 and crowds the
# listed straps; the 1.2 GHz part, the 1.3 GHz grade and the compact part
# must be clear.
reserved-tracks-released:
	$(MAKE) --no-print-directory check-reserved-tracks RESERVED_DEF=build/$(DESIGN)/layout/6_final.def RESERVED_LIST=$(CROWDED_STRAPS)
	$(MAKE) --no-print-directory check-reserved-tracks RESERVED_DEF=build/$(DESIGN)_slot/layout/6_final.def RESERVED_LIST=
	$(MAKE) --no-print-directory check-reserved-tracks RESERVED_DEF=build/$(DESIGN)_fast/layout/6_final.def RESERVED_LIST=
	$(MAKE) --no-print-directory check-reserved-tracks RESERVED_DEF=build/$(DESIGN)_compact/layout/6_final.def RESERVED_LIST=

# The list is written from the frozen level's database.
reserved-tracks-list:
	$(RESERVED_CHECK) build/$(DESIGN)/layout/6_final.def --write $(CROWDED_STRAPS)

# Bad cases on the frozen level's database: the list short of its first
# strap, the list with a strap that is not there, and no list at all
RESERVED_BAD_DEF = build/$(DESIGN)/layout/6_final.def
RESERVED_BAD_DIR ?= build/$(DESIGN)/checks
RESERVED_DROPPED = $(shell grep -v -m1 '^\#' $(CROWDED_STRAPS))

check-reserved-tracks-bad:
	@mkdir -p $(RESERVED_BAD_DIR)
	@test -n "$(RESERVED_DROPPED)" || { echo "no entry in $(CROWDED_STRAPS)"; exit 1; }
	grep -v -x -F "$(RESERVED_DROPPED)" $(CROWDED_STRAPS) > $(RESERVED_BAD_DIR)/crowded_straps_short.txt
	$(call expect_check_failure,$(RESERVED_CHECK) $(RESERVED_BAD_DEF) --expect $(RESERVED_BAD_DIR)/crowded_straps_short.txt,$(RESERVED_BAD_DIR)/reserved_tracks_short.log,^FAIL not listed: $(RESERVED_DROPPED)$$)
	awk '!/^#/ && !done { $$3 += 1; done = 1 } { print }' $(CROWDED_STRAPS) > $(RESERVED_BAD_DIR)/crowded_straps_moved.txt
	$(call expect_check_failure,$(RESERVED_CHECK) $(RESERVED_BAD_DEF) --expect $(RESERVED_BAD_DIR)/crowded_straps_moved.txt,$(RESERVED_BAD_DIR)/reserved_tracks_moved.log,^FAIL listed but not found: )
	$(call expect_check_failure,$(RESERVED_CHECK) $(RESERVED_BAD_DEF),$(RESERVED_BAD_DIR)/reserved_tracks_unlisted.log,M7 shapes stand closer to a reserved track)
	@rm -f $(RESERVED_BAD_DIR)/crowded_straps_short.txt $(RESERVED_BAD_DIR)/crowded_straps_moved.txt

# Small DEFs, one for each kind of shape and each way of failing to read
RESERVED_CASES_DIR ?= $(BUILD)/checks/reserved_cases

check-reserved-tracks-cases:
	$(PYTHON) tests/layout/reserved_cases.py --dir $(RESERVED_CASES_DIR)
