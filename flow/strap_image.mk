# Strap move picture, included after eco/metal.mk and eco/grid.mk

STRAP_BEFORE := $(METAL_LAYOUT_DIR)/7_metal
STRAP_AFTER := $(GRID_LAYOUT_DIR)/8_grid
STRAP_CHECKS_DIR ?= $(GRID_CHECKS_DIR)
STRAP_IMAGE = $(PYTHON_EXE) scripts/strap_image.py --source "scripts/strap_image.py (make strap-image)"

.PHONY: strap-image strap-image-bad

# M7 straps of one gap beside their reserved tracks, 1.2 against 1.4, for the documents
strap-image: $(STRAP_BEFORE).gds $(STRAP_AFTER).gds $(STRAP_BEFORE).def $(STRAP_AFTER).def scripts/strap_image.py
	$(STRAP_IMAGE) $(STRAP_BEFORE).gds $(STRAP_AFTER).gds --nets $(STRAP_BEFORE).def $(STRAP_AFTER).def \
	  --out doc/images/straps.png
	@ls -l doc/images/straps.png

# A missing database, and one whose only M7 lies far from the window, must stop the picture.
STRAP_BAD_OUT = $(STRAP_CHECKS_DIR)/straps_bad.png
STRAP_NO_M7 = $(STRAP_CHECKS_DIR)/no_m7.gds

strap-image-bad: $(STRAP_BEFORE).gds scripts/strap_image.py
	@mkdir -p $(STRAP_CHECKS_DIR)
	$(call expect_check_failure,$(STRAP_IMAGE) $< $(STRAP_CHECKS_DIR)/missing.gds --out $(STRAP_BAD_OUT),\
	  $(STRAP_CHECKS_DIR)/strap_image_missing.log,missing.gds not found)
	$(PYTHON_EXE) -c 'import klayout.db as db; layout = db.Layout(); layout.dbu = 0.00025; \
	  top = layout.create_cell("arboga_iwf"); \
	  top.shapes(layout.layer(70, 0)).insert(db.DBox(100.0, 1.14, 100.032, 185.3)); \
	  top.shapes(layout.layer(80, 0)).insert(db.DBox(1.14, 92.74, 278.26, 93.22)); \
	  layout.write("$(STRAP_NO_M7)")'
	$(call expect_check_failure,$(STRAP_IMAGE) $< $(STRAP_NO_M7) --out $(STRAP_BAD_OUT),\
	  $(STRAP_CHECKS_DIR)/strap_image_no_m7.log,no M7 shape in)
	@rm -f $(STRAP_NO_M7) $(STRAP_BAD_OUT)
