# Acceptance checks of the hand-off views, as the chip's integrator would make them,
# included by the top-level Makefile after flow/views.mk

HANDOFF_CHECKS_DIR ?= $(VIEWS_DIR)/checks
ACCEPTANCE_CORNERS := SS FF
ACCEPTANCE_MODES := func shift

.PHONY: handoff-acceptance check-handoff-sdc check-handoff-sdc-bad

handoff-acceptance: check-handoff-sdc check-handoff-sdc-bad

# Port path slacks of the routed database with the views' parasitics
# $(call port_slacks,CORNER,SDC,OUTPUT STEM,ARRIVALS FILE)
define port_slacks
CORNER=$(1) MODE_SDC=$(2) IN_DB=$(VIEWS_SOURCE).odb SPEF=$(VIEWS_DIR)/$(DESIGN)_$(1).spef \
	  PORT_SLACKS=$(3).tsv CLOCK_ARRIVALS=$(4) PNR_THREADS=$(VIEWS_THREADS) \
	  $(PNR) -exit -threads $(VIEWS_THREADS) scripts/port_slacks.tcl > $(3).log 2>&1 \
	  || { tail -20 $(3).log; exit 1; }
endef

# Hand-off constraints against the project's, which look for the reference
# registers again at each corner, as sign-off does
SDC_CHECK_INPUTS := $(VIEWS_DIR)/func.sdc $(VIEWS_DIR)/shift.sdc \
	$(foreach corner,$(ACCEPTANCE_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef)
SDC_CHECK = $(PYTHON) scripts/check_handoff_sdc.py compare $(HANDOFF_CHECKS_DIR)

check-handoff-sdc: $(SDC_CHECK_INPUTS)
	@mkdir -p $(HANDOFF_CHECKS_DIR)
	@for corner in $(ACCEPTANCE_CORNERS); do for mode in $(ACCEPTANCE_MODES); do \
	  stem=$(HANDOFF_CHECKS_DIR)/$${corner}_$${mode}; \
	  $(call port_slacks,$$corner,constraints/$$mode.sdc,$${stem}_project,$${stem}_project_arrivals.tsv); \
	  $(call port_slacks,$$corner,$(VIEWS_DIR)/$$mode.sdc,$${stem}_handoff,); \
	done; done
	$(SDC_CHECK) --sdc-dir $(VIEWS_DIR) \
	  --cases $(foreach corner,$(ACCEPTANCE_CORNERS),$(foreach mode,$(ACCEPTANCE_MODES),$(corner):$(mode)))

# The clock's budgets counted from the register farthest from the mean
# arrival must fail.
MISPLACED_DIR = $(HANDOFF_CHECKS_DIR)/misplaced

check-handoff-sdc-bad: check-handoff-sdc
	@mkdir -p $(MISPLACED_DIR)
	$(PYTHON) scripts/check_handoff_sdc.py misplace $(VIEWS_DIR)/func.sdc --clock clk \
	  --arrivals $(HANDOFF_CHECKS_DIR)/SS_func_project_arrivals.tsv --out $(MISPLACED_DIR)/func.sdc
	@$(call port_slacks,SS,$(MISPLACED_DIR)/func.sdc,$(HANDOFF_CHECKS_DIR)/SS_func_misplaced,)
	$(call expect_check_failure,$(SDC_CHECK) --sdc-dir $(MISPLACED_DIR) --tag misplaced --cases SS:func,$(MISPLACED_DIR)/check.log,differ by more than allowed)
