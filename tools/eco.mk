# Tool commands of the ECO, included by eco/eco.mk

# Synthesis of the patched RTL, with the frozen design's script, settings and
# border times of its units.
# Its netlist is the reference for equivalence, and its register record names
# the registers that the ECO must add.
$(ECO_SYNTH_DIR)/synth.inputs: FORCE $(ECO_SRC)/patched $(ECO_FROZEN_SYNTH)/synth.v
	$(call update_stamp,$@,$(ECO_RTL_FILES) tools/synth.tcl scripts/sweep_netlist.py $(ECO_FROZEN_SYNTH)/borders.txt $(SYNTH_SDC) $(SDC_INCLUDES),$(SYNTH_SETTINGS))

$(ECO_SYNTH_DIR)/synth.v: $(ECO_SYNTH_DIR)/synth.inputs
	$(call synthesize,$(ECO_SYNTH_DIR),$(ECO_RTL_FILES),$(ECO_FROZEN_SYNTH)/borders.txt)

# ECO stage, reading the frozen database in place
ECO_LAYOUT_INPUTS = $(ECO_START) $(ECO_START_DIR)/scan_chains.rpt $(ECO_SYNTH_DIR)/synth.v $(ECO_CELLS) eco/eco.tcl flow/settings.tcl $(FLOW_SDC_FILES)

$(ECO_LAYOUT_DIR)/7_eco.inputs: FORCE $(ECO_START) $(ECO_SYNTH_DIR)/synth.v $(ECO_CELLS)
	$(call update_stamp,$@,$(ECO_LAYOUT_INPUTS),$(LAYOUT_SETTINGS))

$(ECO_LAYOUT_DIR)/7_eco.odb: $(ECO_LAYOUT_DIR)/7_eco.inputs
	@echo "layout: eco -> 7_eco"
	@mkdir -p $(ECO_LAYOUT_DIR)/logs
	@FLOW_SDC=$(FLOW_SDC) LAYOUT_DIR=$(ECO_LAYOUT_DIR) PNR_THREADS=$(PNR_THREADS) \
	  IN_DB=$(ECO_START) FROZEN_CHAINS=$(ECO_START_DIR)/scan_chains.rpt ECO_CELLS=$(ECO_CELLS) OUT_DB=$@ \
	  $(PNR) -exit -threads $(PNR_THREADS) eco/eco.tcl > $(ECO_LAYOUT_DIR)/logs/7_eco.log 2>&1 \
	  || { tail -40 $(ECO_LAYOUT_DIR)/logs/7_eco.log; rm -f $@; exit 1; }
	@test -s $@ || { echo "eco wrote no $@"; exit 1; }
	@grep -h "^ECO " $(ECO_LAYOUT_DIR)/logs/7_eco.log

# Bench on the patched copy, and the frozen RTL under the patched bench and
# cases, which must fail on the spare-copy frames
$(ECO_DIR)/bench.f: tools/bench.f $(ECO_SRC)/patched
	sed -e 's|^rtl/|$(ECO_SRC)/rtl/|' -e 's|^tb/|$(ECO_SRC)/tb/|' $< > $@

$(ECO_DIR)/bench_frozen.f: tools/bench.f $(ECO_SRC)/patched
	sed -e 's|^tb/|$(ECO_SRC)/tb/|' $< > $@

ECO_BENCH_TEST ?= directed
ECO_BENCH_BAD_MESSAGE ?= egress beat
ECO_BENCH_RUN = $(POPPY) sim --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) --seed $(CHECKS_SEED) \
	--top tb_arboga_iwf +test=$(ECO_BENCH_TEST) +cases=$(ECO_CASES)

.PHONY: eco-bench eco-bench-bad eco-scan-shift eco-scan-shift-bad eco-reset-x eco-reset-x-bad

eco-bench: $(ECO_DIR)/bench.f
	$(ECO_BENCH_RUN) -f $< > $(ECO_DIR)/bench_$(ECO_BENCH_TEST).log 2>&1 || { tail -20 $(ECO_DIR)/bench_$(ECO_BENCH_TEST).log; exit 1; }
	@tail -3 $(ECO_DIR)/bench_$(ECO_BENCH_TEST).log

eco-bench-bad: $(ECO_DIR)/bench_frozen.f
	$(call expect_check_failure,$(ECO_BENCH_RUN) -f $<,$(ECO_DIR)/bench_frozen_$(ECO_BENCH_TEST).log,$(ECO_BENCH_BAD_MESSAGE))

# Netlist checks on the ECO netlist, with the patched copy's tests. The chain
# report is the ECO stage's, which counts the new flops in.
ECO_NETLIST := $(ECO_LAYOUT_DIR)/7_eco.v
ECO_CELL_MODELS := $(CELL_MODELS_RVT) $(ECO_CHECKS_DIR)/cells_L.v $(ECO_CHECKS_DIR)/cells_SL.v
ECO_SCAN_RUN = $(SIMULATE) $(ECO_CELL_MODELS) $(MACRO_MODELS) $(ECO_SRC)/tests/scan/scan_shift_tb.sv \
	-f $(ECO_CHECKS_DIR)/chains.f --top scan_shift_tb
ECO_RESET_RUN = $(SIMULATE) $(ECO_CELL_MODELS) $(MACRO_MODELS) $(ECO_SRC)/tests/reset_x/reset_x_tb.sv --top reset_x_tb

$(ECO_CHECKS_DIR)/cells_%.v: $(CELL_MODELS_RVT)
	@mkdir -p $(ECO_CHECKS_DIR)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

$(ECO_CHECKS_DIR)/chains.f: $(ECO_NETLIST) $(ECO_LAYOUT_DIR)/scan_chains.rpt $(ECO_SRC)/patched
	@mkdir -p $(ECO_CHECKS_DIR)
	$(PYTHON) $(ECO_SRC)/tests/scan/chains.py describe $(ECO_NETLIST) --report $(ECO_LAYOUT_DIR)/scan_chains.rpt --plusargs $@

# The broken copy skips one of the new flops, in the chain that holds the most.
ECO_BROKEN_CHAIN = $(shell sed -n 's/^ECO scan links: .* most in chain \([0-9]*\).*/\1/p' $(ECO_LAYOUT_DIR)/logs/7_eco.log)

$(ECO_CHECKS_DIR)/scan_broken.v: $(ECO_NETLIST) $(ECO_SRC)/patched $(ECO_LAYOUT_DIR)/eco_registers.txt
	$(PYTHON) $(ECO_SRC)/tests/scan/chains.py break $< --chain $(ECO_BROKEN_CHAIN) \
	  --among $(ECO_LAYOUT_DIR)/eco_registers.txt --output $@

eco-scan-shift: $(ECO_CHECKS_DIR)/chains.f $(ECO_CELL_MODELS)
	$(ECO_SCAN_RUN) $(ECO_NETLIST) > $(ECO_CHECKS_DIR)/scan_shift.log 2>&1 || { tail -20 $(ECO_CHECKS_DIR)/scan_shift.log; exit 1; }
	@grep "^scan shift:" $(ECO_CHECKS_DIR)/scan_shift.log

eco-scan-shift-bad: $(ECO_CHECKS_DIR)/chains.f $(ECO_CHECKS_DIR)/scan_broken.v $(ECO_CELL_MODELS)
	$(call expect_check_failure,$(ECO_SCAN_RUN) $(ECO_CHECKS_DIR)/scan_broken.v,$(ECO_CHECKS_DIR)/scan_shift_bad.log,chain $(ECO_BROKEN_CHAIN) failed)

eco-reset-x: $(ECO_NETLIST) $(ECO_CELL_MODELS) $(ECO_SRC)/patched
	$(ECO_RESET_RUN) $(ECO_NETLIST) > $(ECO_CHECKS_DIR)/reset_x.log 2>&1 || { tail -20 $(ECO_CHECKS_DIR)/reset_x.log; exit 1; }
	@grep "^reset from X:" $(ECO_CHECKS_DIR)/reset_x.log

$(ECO_CHECKS_DIR)/reset_cut.v: $(ECO_NETLIST) $(ECO_SRC)/patched
	$(PYTHON) $(ECO_SRC)/tests/reset_x/cut_reset.py $< --output $@

eco-reset-x-bad: $(ECO_CHECKS_DIR)/reset_cut.v $(ECO_CELL_MODELS)
	$(call expect_check_failure,$(ECO_RESET_RUN) $(ECO_CHECKS_DIR)/reset_cut.v,$(ECO_CHECKS_DIR)/reset_x_bad.log,in_ready unknown after reset)

# Equivalence of the ECO netlist with the patched RTL, in the two steps of the
# frozen design's proof. The frozen netlist must fail the second step against
# the patched synthesis.
ECO_EQ_DIR := $(ECO_DIR)/eq
ECO_EQ_REAL = $(abspath $(shell mkdir -p $(ECO_EQ_DIR) && realpath $(ECO_EQ_DIR)))
ECO_EQ_LIBS = $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS))

.PHONY: eco-equivalence eco-equivalence-bad

eco-equivalence: $(ECO_EQ_DIR)/eqcheck.pass

$(ECO_EQ_DIR)/eqcheck.pass: $(ECO_SYNTH_DIR)/synth.v $(ECO_NETLIST) tools/eqcheck.py
	@rm -rf $(ECO_EQ_REAL)/in $@
	@mkdir -p $(ECO_EQ_REAL)/in
	@$(SYNTH) ref --top $(DESIGN) $(ECO_EQ_LIBS) --remove-port scan_out $(addprefix -I ,$(RTL_INCLUDE)) \
	  --findings $(ECO_EQ_REAL)/in/ref.findings -o $(ECO_EQ_REAL)/in/ref.v $(ECO_RTL_FILES) > $(ECO_EQ_REAL)/ref.log 2>&1 \
	  || { tail -20 $(ECO_EQ_REAL)/ref.log; exit 1; }
	@cp -r $(ECO_SYNTH_DIR)/stages $(ECO_EQ_REAL)/in/stages
	@$(PYTHON) tools/eqcheck.py --synth $(ECO_SYNTH_DIR)/synth.v --netlist $(ECO_NETLIST) --out $(ECO_EQ_REAL) --top $(DESIGN) \
	  --threads $(EQ_THREADS) $(ECO_EQ_LIBS)
	@for job in rtl layout; do \
	  echo "equivalence, $$job step: $(ECO_EQ_REAL)/$$job.yaml"; \
	  (cd $(ECO_EQ_REAL) && $(EQCHECK) --config $$job.yaml > $$job.log 2>&1); status=$$?; \
	  grep -h "Verdict" $(ECO_EQ_REAL)/$$job.log || tail -5 $(ECO_EQ_REAL)/$$job.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence failed with exit $$status (0 is the only pass)"; exit 1; fi; \
	done
	@touch $@

ECO_EQ_BAD_REAL = $(abspath $(shell mkdir -p $(ECO_EQ_DIR)_bad && realpath $(ECO_EQ_DIR)_bad))

eco-equivalence-bad: $(ECO_SYNTH_DIR)/synth.v $(ECO_START_DIR)/6_final.v tools/eqcheck.py
	@rm -rf $(ECO_EQ_BAD_REAL)/in
	@mkdir -p $(ECO_EQ_BAD_REAL)/in
	@touch $(ECO_EQ_BAD_REAL)/in/ref.findings
	@$(PYTHON) tools/eqcheck.py --synth $(ECO_SYNTH_DIR)/synth.v --netlist $(ECO_START_DIR)/6_final.v --out $(ECO_EQ_BAD_REAL) --top $(DESIGN) \
	  --threads $(EQ_THREADS) $(ECO_EQ_LIBS)
	@status=0; (cd $(ECO_EQ_BAD_REAL) && $(EQCHECK) --config layout.yaml > layout.log 2>&1) || status=$$?; \
	 grep -h "Verdict" $(ECO_EQ_BAD_REAL)/layout.log || tail -5 $(ECO_EQ_BAD_REAL)/layout.log; \
	 if [ $$status -eq 0 ]; then echo "the frozen netlist passed against the patched synthesis"; exit 1; fi; \
	 echo "the frozen netlist fails against the patched synthesis, as it should (exit $$status)"
