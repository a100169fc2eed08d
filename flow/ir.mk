# Static IR drop estimate of a placed database, included after flow/layout.mk

IR_DB ?= $(LAYOUT_DIR)/3_repair.odb
IR_NAME ?= ir_estimate
IR_ESTIMATE_LIMIT ?= 2.0
# Empty keeps the script's calibrated activity.
IR_ACTIVITY ?=

IR_OUT = $(LAYOUT_DIR)/$(IR_NAME)
IR_LOG = $(LAYOUT_DIR)/logs/$(IR_NAME).log

.PHONY: ir-estimate ir-estimate-bad

# The estimate reads the database and its DEF as they stand and names no
# stage as a prerequisite. The stage stamps count the thread count, so a
# prerequisite would rebuild the layout whenever an estimate runs with
# fewer threads than the build. The feed points are drawn from the DEF's
# M9 straps on every run. The picture is drawn even when a rail is over the
# limit, so that the failing run shows where.
ir-estimate:
	@test -s $(IR_DB) || { echo "no database $(IR_DB): place the design first"; exit 1; }
	@test -s $(IR_DB:.odb=.def) || { echo "no DEF $(IR_DB:.odb=.def) beside $(IR_DB)"; exit 1; }
	@mkdir -p $(LAYOUT_DIR)/logs
	@rm -f $(IR_OUT).txt $(IR_OUT).png
	@$(PYTHON) scripts/power_sources.py $(IR_DB:.odb=.def) --out $(IR_OUT).power.toml > $(IR_LOG) 2>&1 \
	  || { tail -5 $(IR_LOG); exit 1; }
	@status=0; $(LAYOUT_ENV) IN_DB=$(IR_DB) IR_SOURCES=$(IR_OUT).power.toml IR_REPORT=$(IR_OUT).txt \
	  IR_LIMIT=$(IR_ESTIMATE_LIMIT) $(if $(IR_ACTIVITY),IR_ACTIVITY=$(IR_ACTIVITY)) \
	  $(PNR) -exit -threads $(PNR_THREADS) scripts/ir_estimate.tcl >> $(IR_LOG) 2>&1 || status=$$?; \
	 test -s $(IR_OUT).txt || { tail -20 $(IR_LOG); echo "the IR estimate of $(IR_DB) did not finish: $(IR_LOG)"; exit 1; }; \
	 $(PYTHON_EXE) scripts/ir_image.py --vdd $(IR_OUT).VDD.csv --vss $(IR_OUT).VSS.csv --outline $(IR_OUT).outline.csv \
	  --out $(IR_OUT).png || exit 1; \
	 cat $(IR_OUT).txt; echo "picture: $(IR_OUT).png"; exit $$status

# The same database against a limit that no layout meets must fail.
IR_BAD_RUN = $(MAKE) --no-print-directory ir-estimate IR_ESTIMATE_LIMIT=0.1 IR_NAME=$(IR_NAME)_bad

ir-estimate-bad:
	@mkdir -p $(LAYOUT_DIR)/logs
	$(call expect_check_failure,$(IR_BAD_RUN),$(LAYOUT_DIR)/logs/$(IR_NAME)_bad.make.log,is above the limit of 0.1 %)
