# Pictures and tables of the documents, from the routed metal-only database, included after eco/metal.mk

DOC_DEF ?= $(METAL_LAYOUT_DIR)/7_metal.def
DOC_SOURCE := the routed metal-only database of run 013

.PHONY: placement-image pin-table check-pin-table check-pin-table-bad spare-table

# Placement picture of the README and the specification
placement-image: $(DOC_DEF) scripts/placement_image.py scripts/pin_table.py
	$(PYTHON_EXE) scripts/placement_image.py $(DOC_DEF) $(addprefix --lef ,$(GDS_LEFS)) --used $(METAL_USED_SPARES) \
	  --source "Placement in $(DOC_SOURCE)" --out doc/images/placement.png

# Spare-cluster list of the integration notes
spare-table: $(DOC_DEF) scripts/check_spares.py
	$(PYTHON) scripts/check_spares.py $< --used $(METAL_USED_SPARES) --page doc/spares.rst --source "$(notdir $<), $(DOC_SOURCE)"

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
PIN_TABLE_BAD := $(ECO_CHECKS_DIR)/pins_moved.rst

check-pin-table-bad: $(DOC_DEF) scripts/pin_table.py
	@mkdir -p $(ECO_CHECKS_DIR)
	@sed -E '0,/[0-9]\.[0-9]{3} to [0-9]/s/ to ([0-9])/ to 1\1/' doc/pins.rst > $(PIN_TABLE_BAD)
	@! cmp -s doc/pins.rst $(PIN_TABLE_BAD) || { echo "$(PIN_TABLE_BAD) is no different from doc/pins.rst"; exit 1; }
	$(call expect_check_failure,$(MAKE) --no-print-directory check-pin-table PIN_TABLE_DOC=$(PIN_TABLE_BAD),$(ECO_CHECKS_DIR)/check_pin_table_bad.log,is stale)
