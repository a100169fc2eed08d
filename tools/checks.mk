# Checks of the project's own: scan shift, reset from X, Vt share and counts on
# the netlist, and the register-port turnaround on the RTL

POPPY ?= poppy
CHECKS_THREADS ?= 2
CHECKS_SEED ?= 1
CHECKS_DIR ?= $(BUILD)/checks

# The database under test; a later stage is given as CHECKS_DB=$(LAYOUT_DIR)/6_final.odb
CHECKS_DB ?= $(LAYOUT_DIR)/3_repair.odb
CHECKS_DEF ?= $(CHECKS_DB:.odb=.def)
CHECKS_NETLIST ?= $(CHECKS_DIR)/$(notdir $(CHECKS_DB:.odb=.v))
CHAIN_REPORT ?= $(LAYOUT_DIR)/scan_chains.rpt
# Testbenches and their scripts; a grade built from a patched copy uses the copy's
CHECKS_TESTS ?= tests

.PHONY: scan-shift scan-shift-bad scan-chains-bad reset-x reset-x-bad check-netlist check-netlist-bad turnaround turnaround-bad

$(CHECKS_DIR)/%.v: $(LAYOUT_DIR)/%.odb
	@mkdir -p $(CHECKS_DIR)
	@printf 'read_db %s\nwrite_verilog %s\nexit\n' $< $@.new | $(PNR) -no_init -threads $(CHECKS_THREADS) > $(CHECKS_DIR)/$*_v.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/$*_v.log; rm -f $@.new; exit 1; }
	@test -s $@.new && mv $@.new $@

# Cell models
# The kit ships Verilog for its RVT cells only. The LVT and SLVT cells are the
# same logic, so their models are the RVT text with the names changed, made
# at run time in the build folder.
CELL_MODEL_DIR := $(PLATFORM)/verilog/stdcell
CELL_MODELS_RVT := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v)) $(CELL_MODEL_DIR)/empty.v
MACRO_MODELS := $(sort $(wildcard rtl/macros/*.sv))

$(CHECKS_DIR)/cells_%.v: $(CELL_MODELS_RVT)
	@mkdir -p $(CHECKS_DIR)
	@test -n "$(word 5,$(CELL_MODELS_RVT))" || { echo "no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

CELL_MODELS := $(CELL_MODELS_RVT) $(CHECKS_DIR)/cells_L.v $(CHECKS_DIR)/cells_SL.v

SIMULATE = $(POPPY) sim -nospecify --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) --seed $(CHECKS_SEED)

# $(call expect_check_failure,COMMAND,LOG,MESSAGE)
define expect_check_failure
	@status=0; $(1) > $(2) 2>&1 || status=$$?; \
	 if [ $$status -eq 0 ]; then echo "passed a bad input: $(2)"; exit 1; fi; \
	 if ! grep -q "$(3)" $(2); then echo "failed without '$(3)': $(2)"; tail -5 $(2); exit 1; fi; \
	 grep -m3 "$(3)" $(2); echo "failed as it should: $(2)"
endef

# Scan shift
$(CHECKS_DIR)/chains.f: $(CHECKS_NETLIST) $(CHAIN_REPORT) $(CHECKS_TESTS)/scan/chains.py
	$(PYTHON) $(CHECKS_TESTS)/scan/chains.py describe $(CHECKS_NETLIST) --report $(CHAIN_REPORT) --plusargs $@

SCAN_RUN = $(SIMULATE) $(CELL_MODELS) $(MACRO_MODELS) $(CHECKS_TESTS)/scan/scan_shift_tb.sv -f $(CHECKS_DIR)/chains.f --top scan_shift_tb

scan-shift: $(CHECKS_DIR)/chains.f $(CELL_MODELS)
	$(SCAN_RUN) $(CHECKS_NETLIST) > $(CHECKS_DIR)/scan_shift.log 2>&1 || { tail -20 $(CHECKS_DIR)/scan_shift.log; exit 1; }
	@grep "^scan shift:" $(CHECKS_DIR)/scan_shift.log

$(CHECKS_DIR)/scan_broken.v: $(CHECKS_NETLIST) $(CHECKS_TESTS)/scan/chains.py
	$(PYTHON) $(CHECKS_TESTS)/scan/chains.py break $< --chain 5 --output $@

# The chains are described by the intact netlist; the broken copy must fail against them.
scan-shift-bad: $(CHECKS_DIR)/chains.f $(CHECKS_DIR)/scan_broken.v $(CELL_MODELS)
	$(call expect_check_failure,$(SCAN_RUN) $(CHECKS_DIR)/scan_broken.v,$(CHECKS_DIR)/scan_shift_bad.log,chain 5 failed)

# The same broken copy, described, must show flops that no chain reaches.
scan-chains-bad: $(CHECKS_DIR)/scan_broken.v $(CHAIN_REPORT) $(CHECKS_TESTS)/scan/chains.py
	$(call expect_check_failure,$(PYTHON) $(CHECKS_TESTS)/scan/chains.py describe $(CHECKS_DIR)/scan_broken.v --report $(CHAIN_REPORT) \
	  --plusargs $(CHECKS_DIR)/chains_broken.f,$(CHECKS_DIR)/scan_chains_bad.log,flops outside the chains)

# Reset from X
RESET_RUN = $(SIMULATE) $(CELL_MODELS) $(MACRO_MODELS) $(CHECKS_TESTS)/reset_x/reset_x_tb.sv --top reset_x_tb

reset-x: $(CHECKS_NETLIST) $(CELL_MODELS)
	$(RESET_RUN) $(CHECKS_NETLIST) > $(CHECKS_DIR)/reset_x.log 2>&1 || { tail -20 $(CHECKS_DIR)/reset_x.log; exit 1; }
	@grep "^reset from X:" $(CHECKS_DIR)/reset_x.log

$(CHECKS_DIR)/reset_cut.v: $(CHECKS_NETLIST) $(CHECKS_TESTS)/reset_x/cut_reset.py
	$(PYTHON) $(CHECKS_TESTS)/reset_x/cut_reset.py $< --output $@

reset-x-bad: $(CHECKS_DIR)/reset_cut.v $(CELL_MODELS)
	$(call expect_check_failure,$(RESET_RUN) $(CHECKS_DIR)/reset_cut.v,$(CHECKS_DIR)/reset_x_bad.log,in_ready unknown after reset)

# Vt share, utilization and counts
CHECK_NETLIST_RUN = $(PYTHON) scripts/check_netlist.py --platform $(PLATFORM)$(if $(SLVT_LIMIT), --slvt-limit $(SLVT_LIMIT))

check-netlist: $(CHECKS_NETLIST) $(CHECKS_DEF)
	$(CHECK_NETLIST_RUN) $(CHECKS_NETLIST) --def $(CHECKS_DEF) --synthesized $(SYNTH_DIR)/synth.v | tee $(CHECKS_DIR)/check_netlist.log

check-netlist-bad:
	@mkdir -p $(CHECKS_DIR)
	$(call expect_check_failure,$(CHECK_NETLIST_RUN) tests/cases/slvt_heavy.def,$(CHECKS_DIR)/check_netlist_bad.log,SLVT share)

# Register-port turnaround
TURNAROUND_RUN = $(POPPY) sim --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) --seed $(CHECKS_SEED) \
	--top tb_arboga_iwf +test=turnaround

turnaround:
	@mkdir -p $(CHECKS_DIR)
	$(TURNAROUND_RUN) -f tools/bench.f > $(CHECKS_DIR)/turnaround.log 2>&1 || { tail -20 $(CHECKS_DIR)/turnaround.log; exit 1; }
	@grep "^turnaround:" $(CHECKS_DIR)/turnaround.log

# The bad copy keeps the map request up until the request from mgmt_clk
# falls, so the lookup repeats the access and the acknowledge can fall a core
# cycle late. Data at the ports is unchanged, only the turnaround moves.
HELD_MAP_DIR = $(CHECKS_DIR)/held_map_request

$(HELD_MAP_DIR)/iwf_regs.sv: rtl/iwf_regs.sv
	@mkdir -p $(HELD_MAP_DIR)
	sed 's/(map_access_req & ~map_access_done & request_seen)/(map_access_req \& request_seen)/' $< > $@
	@! cmp -s $< $@ || { echo "the map request's hold term was not found in $<"; rm -f $@; exit 1; }

$(HELD_MAP_DIR)/bench.f: tools/bench.f
	@mkdir -p $(HELD_MAP_DIR)
	sed 's|^rtl/iwf_regs.sv$$|$(HELD_MAP_DIR)/iwf_regs.sv|' $< > $@

turnaround-bad: $(HELD_MAP_DIR)/iwf_regs.sv $(HELD_MAP_DIR)/bench.f
	$(call expect_check_failure,$(TURNAROUND_RUN) -f $(HELD_MAP_DIR)/bench.f,$(HELD_MAP_DIR)/turnaround.log,after a crossing access took)
