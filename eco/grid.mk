# Release 1.4: the 1.2 part's M7 supply straps moved onto their free tracks,
# a change of M7, V6 and V7 on the released 1.2 database

GRID_DIR := build/$(DESIGN)_grid
GRID_LAYOUT_DIR := $(GRID_DIR)/layout
GRID_CHECKS_DIR := $(GRID_DIR)/checks
GRID_SIGNOFF_CONFIG := signoff/$(DESIGN)_grid.toml
GRID_SIGNOFF_OUT := build/signoff/$(DESIGN)_grid
GRID_START := $(METAL_LAYOUT_DIR)/7_metal
GRID_FINAL := $(GRID_LAYOUT_DIR)/8_grid
GRID_RELEASE_DIGEST := eco/release-1.2.digest

# Masks that the move may alter
GRID_CHANGED := M7,V6,V7

.PHONY: grid-clock grid grid-digest grid-xor grid-xor-bad grid-digest-after grid-netlist grid-netlist-bad grid-spares grid-floorplan grid-reserved grid-check grid-signoff

grid: $(GRID_FINAL).gds grid-check

# Start
# The rebuilt 1.2 database must be the released one before a strap moves.
$(GRID_DIR)/start.checked: $(GRID_START).def $(GRID_START).gds $(GRID_RELEASE_DIGEST) scripts/layout_digest.py
	@mkdir -p $(GRID_DIR)
	$(LAYOUT_DIGEST) --def $(GRID_START).def --gds $(GRID_START).gds --check $(GRID_RELEASE_DIGEST) > $(GRID_DIR)/start_digest.log 2>&1 \
	  || { cat $(GRID_DIR)/start_digest.log; echo "the rebuilt start differs from the released 1.2 database"; exit 1; }
	@tail -1 $(GRID_DIR)/start_digest.log
	@touch $@

grid-digest: $(GRID_DIR)/start.checked

# Tool commands of the strap move
include tools/grid.mk

$(GRID_FINAL).def $(GRID_FINAL).v: $(GRID_FINAL).odb
	@test -s $@ || { echo "the grid stage wrote no $@"; exit 1; }

$(GRID_FINAL).gds: $(GRID_FINAL).def scripts/merge_gds.py
	$(call merge_gds,$<,$@,$(GRID_LAYOUT_DIR)/logs/8_grid_gds.log)

# Masks
# The 1.4 GDS against 1.2's, layer by layer; only M7, V6 and V7 may differ.
GRID_XOR := $(GRID_DIR)/xor.txt

$(GRID_XOR): $(GRID_FINAL).gds $(GRID_DIR)/start.checked scripts/gds_xor.py
	$(PYTHON_EXE) scripts/gds_xor.py $(GRID_START).gds $< --allow $(GRID_CHANGED) --report $@.new --jobs 4 \
	  > $(GRID_DIR)/xor.log 2>&1 || { tail -20 $(GRID_DIR)/xor.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@grep -i "differ" $@ | head -12

grid-xor: $(GRID_XOR)

# An M8 shape moved in the 1.4 GDS must fail, since M8 is held.
grid-xor-bad: $(GRID_FINAL).gds
	@mkdir -p $(GRID_CHECKS_DIR)
	$(PYTHON_EXE) tests/layout/move_shape.py $< --layer M8 --output $(GRID_CHECKS_DIR)/m8_moved.gds
	$(call expect_check_failure,$(PYTHON_EXE) scripts/gds_xor.py $(GRID_START).gds $(GRID_CHECKS_DIR)/m8_moved.gds --allow $(GRID_CHANGED) --report $(GRID_CHECKS_DIR)/xor_bad.txt --jobs 4,$(GRID_CHECKS_DIR)/xor_bad.log,outside the allowed list (1): M8)
	@rm -f $(GRID_CHECKS_DIR)/m8_moved.gds

# Placement, fill and taps as released, and every layer but the changed
# ones, against the 1.2 digest. The digest hashes shapes, not masks, and the
# moved arrays' M6 and M8 enclosures are shapes of their own inside the
# straps, so M6 and M8 are left to the XOR above.
grid-digest-after: $(GRID_FINAL).gds
	@mkdir -p $(GRID_CHECKS_DIR)
	$(LAYOUT_DIGEST) --def $(GRID_FINAL).def --gds $< --check $(GRID_RELEASE_DIGEST) --allow $(GRID_CHANGED),M6,M8 > $(GRID_CHECKS_DIR)/digest_after.log 2>&1 \
	  || { cat $(GRID_CHECKS_DIR)/digest_after.log; exit 1; }
	@tail -4 $(GRID_CHECKS_DIR)/digest_after.log

# The netlist written from the moved grid is 1.2's, line for line, and one
# changed connection must show.
grid-netlist: $(GRID_FINAL).v $(GRID_START).v
	@cmp -s $(GRID_START).v $< || { diff $(GRID_START).v $< | head -10; echo "the 1.4 netlist differs from 1.2's"; exit 1; }
	@echo "the 1.4 netlist ($<) equals 1.2's ($(GRID_START).v), $$(wc -l < $<) lines"

grid-netlist-bad: $(GRID_FINAL).v $(GRID_START).v
	@mkdir -p $(GRID_CHECKS_DIR)
	@sed '0,/\.A(/s//.B(/' $< > $(GRID_CHECKS_DIR)/8_grid_changed.v
	$(call expect_check_failure,diff $(GRID_START).v $(GRID_CHECKS_DIR)/8_grid_changed.v,$(GRID_CHECKS_DIR)/netlist_bad.log,^> .*\.B)
	@rm -f $(GRID_CHECKS_DIR)/8_grid_changed.v

# Spares as 1.2 left them, and the floorplan items
grid-spares: $(GRID_FINAL).def
	@mkdir -p $(GRID_CHECKS_DIR)
	$(PYTHON) scripts/check_spares.py $< --used $(METAL_USED_SPARES) --report $(GRID_CHECKS_DIR)/spares_used.txt

grid-floorplan: $(GRID_FINAL).def
	$(PYTHON) scripts/check_floorplan.py $< --floorplan $(LAYOUT_DIR)/2_floorplan.def

# Every M7 shape clear of a chip wire on each reserved track, with no exception
grid-reserved: $(GRID_FINAL).def
	$(MAKE) --no-print-directory check-reserved-tracks RESERVED_DEF=$<

grid-check: grid-digest grid-xor grid-xor-bad grid-digest-after grid-netlist grid-netlist-bad grid-spares grid-floorplan grid-reserved

grid-signoff: grid
	signoff run $(GRID_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(GRID_SIGNOFF_OUT) $(if $(RECORD),--record)
