# Pictures and tables of the documents, from the 1.2 GHz part's routed database

DOC_DEF ?= build/$(DESIGN)_slot/layout/6_final.def
DOC_SOURCE := the 1.2 GHz part's routed database
DOC_RUN ?= 022
DOC_CHECKS_DIR := build/$(DESIGN)_slot/checks

.PHONY: placement-image pin-table check-pin-table check-pin-table-bad spare-table

# Placement picture of the README and the specification
placement-image: $(DOC_DEF) scripts/placement_image.py scripts/pin_table.py
	$(PYTHON_EXE) scripts/placement_image.py $(DOC_DEF) $(addprefix --lef ,$(GDS_LEFS)) \
	  --source "Placement in $(DOC_SOURCE), run $(DOC_RUN)" --out doc/images/placement.png

# Spare-cluster list of the integration notes
spare-table: $(DOC_DEF) scripts/check_spares.py
	$(PYTHON) scripts/check_spares.py $< --page doc/spares.rst --source "$(notdir $<), $(DOC_SOURCE)"

# Outline and pin table of the integration notes
PIN_TABLE_DOC ?= doc/pins.rst
PIN_TABLE = $(PYTHON) scripts/pin_table.py $(DOC_DEF) --source "$(DOC_SOURCE)" --rerun "make pin-table"

pin-table: $(DOC_DEF) scripts/pin_table.py
	$(PIN_TABLE) --out doc/pins.rst

check-pin-table: $(DOC_DEF) scripts/pin_table.py
	@scratch=$$(mktemp); trap 'rm -f $$scratch' EXIT; \
	 $(PIN_TABLE) --out $$scratch > /dev/null || exit 1; \
	 if ! cmp -s $$scratch $(PIN_TABLE_DOC); then \
	   echo "$(PIN_TABLE_DOC) is stale against $(DOC_DEF): run make pin-table"; \
	   diff $(PIN_TABLE_DOC) $$scratch | head -8; exit 1; fi; \
	 echo "$(PIN_TABLE_DOC) matches $(DOC_DEF)"

# A copy of the page with one bus span moved must be found stale.
PIN_TABLE_BAD := $(DOC_CHECKS_DIR)/pins_moved.rst

check-pin-table-bad: $(DOC_DEF) scripts/pin_table.py
	@mkdir -p $(DOC_CHECKS_DIR)
	@sed -E '0,/[0-9]\.[0-9]{3} to [0-9]/s/ to ([0-9])/ to 1\1/' doc/pins.rst > $(PIN_TABLE_BAD)
	@! cmp -s doc/pins.rst $(PIN_TABLE_BAD) || { echo "$(PIN_TABLE_BAD) is no different from doc/pins.rst"; exit 1; }
	$(call expect_check_failure,$(MAKE) --no-print-directory check-pin-table PIN_TABLE_DOC=$(PIN_TABLE_BAD),$(DOC_CHECKS_DIR)/check_pin_table_bad.log,is stale)
