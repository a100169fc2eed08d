# Tool command of the strap move, included by eco/grid.mk

GRID_LAYOUT_INPUTS = $(GRID_START).odb $(GRID_DIR)/start.checked eco/grid.tcl tools/route_check.tcl flow/settings.tcl

$(GRID_LAYOUT_DIR)/8_grid.inputs: FORCE $(GRID_START).odb $(GRID_DIR)/start.checked
	$(call update_stamp,$@,$(GRID_LAYOUT_INPUTS),$(LAYOUT_SETTINGS))

$(GRID_FINAL).odb: $(GRID_LAYOUT_DIR)/8_grid.inputs
	@echo "layout: grid -> 8_grid"
	@mkdir -p $(GRID_LAYOUT_DIR)/logs
	@LAYOUT_DIR=$(GRID_LAYOUT_DIR) PNR_THREADS=$(PNR_THREADS) IN_DB=$(GRID_START).odb OUT_DB=$@ ROUTE_CHECK=tools/route_check.tcl \
	  $(PNR) -exit -threads $(PNR_THREADS) eco/grid.tcl > $(GRID_LAYOUT_DIR)/logs/8_grid.log 2>&1 \
	  || { tail -20 $(GRID_LAYOUT_DIR)/logs/8_grid.log; rm -f $@; exit 1; }
	@grep -h "^GRID " $(GRID_LAYOUT_DIR)/logs/8_grid.log | grep -v "^GRID dropped"
	@test -s $@ || { echo "the grid stage wrote no $@"; exit 1; }
