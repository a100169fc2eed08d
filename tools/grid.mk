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

# Mean clk insertion at each corner against the 1.2 part's, and the port
# registers' spread, on the moved grid's own extraction
GRID_INSERTION_TARGETS := SS:253.9 TT:185.2 FF:147.0

grid-clock: $(GRID_FINAL).odb
	@mkdir -p $(GRID_CHECKS_DIR)
	@for entry in $(GRID_INSERTION_TARGETS); do \
	  corner=$${entry%%:*}; report=$(GRID_CHECKS_DIR)/clock_insertion_$$corner.txt; \
	  LAYOUT_DIR=$(GRID_LAYOUT_DIR) PNR_THREADS=$(PNR_THREADS) IN_DB=$< CLOCK_CORNER=$$corner INSERTION_TARGET=$${entry##*:} \
	    INSERTION_TOLERANCE=10.0 INSERTION_REPORT=$$report $(PNR) -exit -threads $(PNR_THREADS) scripts/clock_insertion.tcl \
	    > $${report%.txt}.log 2>&1 || { tail -5 $${report%.txt}.log; exit 1; }; \
	  cat $$report; \
	done
	@LAYOUT_DIR=$(GRID_LAYOUT_DIR) PNR_THREADS=$(PNR_THREADS) IN_DB=$< CLOCK_REPORT=$(GRID_CHECKS_DIR)/clock_report.txt \
	  $(PNR) -exit -threads $(PNR_THREADS) scripts/clock_report.tcl > $(GRID_CHECKS_DIR)/clock_report.log 2>&1 \
	  || { tail -20 $(GRID_CHECKS_DIR)/clock_report.log; exit 1; }
	@cat $(GRID_CHECKS_DIR)/clock_report.txt
