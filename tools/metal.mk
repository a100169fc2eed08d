# Tool commands of the metal-only change, included by eco/metal.mk

# Synthesis of the twice-patched RTL, with the script, settings and border
# times of the 1.1 synthesis. Its netlist is the level's reference netlist.
$(METAL_SYNTH_DIR)/synth.inputs: FORCE $(METAL_SRC)/patched $(ECO_FROZEN_SYNTH)/synth.v
	$(call update_stamp,$@,$(METAL_RTL_FILES) tools/synth.tcl scripts/sweep_netlist.py $(ECO_FROZEN_SYNTH)/borders.txt $(SYNTH_SDC) $(SDC_INCLUDES),$(SYNTH_SETTINGS))

$(METAL_SYNTH_DIR)/synth.v: $(METAL_SYNTH_DIR)/synth.inputs
	$(call synthesize,$(METAL_SYNTH_DIR),$(METAL_RTL_FILES),$(ECO_FROZEN_SYNTH)/borders.txt)

# Metal stage, on the released database once it matches the digest: the
# spares wired on the database, the new wires routed on a DEF in which every
# other net is held, and the two spliced into the level's database
METAL_LAYOUT_INPUTS = $(METAL_START).odb $(METAL_START).def $(METAL_DIR)/start.checked $(METAL_TAPS) eco/metal.tcl eco/metal_route.tcl \
	eco/metal_final.tcl tools/route_check.tcl scripts/metal_route_def.py flow/settings.tcl

$(METAL_LAYOUT_DIR)/7_metal.inputs: FORCE $(METAL_START).odb $(METAL_DIR)/start.checked $(METAL_TAPS)
	$(call update_stamp,$@,$(METAL_LAYOUT_INPUTS),$(LAYOUT_SETTINGS))

METAL_ENV = LAYOUT_DIR=$(METAL_LAYOUT_DIR) PNR_THREADS=$(PNR_THREADS)

$(METAL_LAYOUT_DIR)/7_metal.odb: $(METAL_LAYOUT_DIR)/7_metal.inputs
	@echo "layout: metal -> 7_metal"
	@mkdir -p $(METAL_LAYOUT_DIR)/logs
	@$(METAL_ENV) IN_DB=$(METAL_START).odb METAL_TAPS=$(METAL_TAPS) \
	  $(PNR) -exit -threads $(PNR_THREADS) eco/metal.tcl > $(METAL_LAYOUT_DIR)/logs/7_metal_wire.log 2>&1 \
	  || { tail -40 $(METAL_LAYOUT_DIR)/logs/7_metal_wire.log; rm -f $@; exit 1; }
	@grep -h "^ECO " $(METAL_LAYOUT_DIR)/logs/7_metal_wire.log
	@$(PYTHON) scripts/metal_route_def.py scratch $(METAL_LAYOUT_DIR)/7_metal_connected.def --changes $(METAL_LAYOUT_DIR)/changes.txt \
	  --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef --output $(METAL_LAYOUT_DIR)/7_metal_scratch.def
	@$(METAL_ENV) $(PNR) -exit -threads $(PNR_THREADS) eco/metal_route.tcl > $(METAL_LAYOUT_DIR)/logs/7_metal_route.log 2>&1 \
	  || { tail -40 $(METAL_LAYOUT_DIR)/logs/7_metal_route.log; rm -f $@; exit 1; }
	@grep -h "^ECO " $(METAL_LAYOUT_DIR)/logs/7_metal_route.log
	@$(PYTHON) scripts/metal_route_def.py splice $(METAL_LAYOUT_DIR)/7_metal_connected.def --changes $(METAL_LAYOUT_DIR)/changes.txt \
	  --routed $(METAL_LAYOUT_DIR)/7_metal_routed_scratch.def --output $(METAL_LAYOUT_DIR)/7_metal_spliced.def
	@$(METAL_ENV) OUT_DB=$@ ROUTE_CHECK=tools/route_check.tcl $(PNR) -exit -threads $(PNR_THREADS) eco/metal_final.tcl > $(METAL_LAYOUT_DIR)/logs/7_metal_final.log 2>&1 \
	  || { tail -40 $(METAL_LAYOUT_DIR)/logs/7_metal_final.log; rm -f $@; exit 1; }
	@grep -h "^ECO " $(METAL_LAYOUT_DIR)/logs/7_metal_final.log
	@rm -f $(METAL_LAYOUT_DIR)/7_metal_scratch.def $(METAL_LAYOUT_DIR)/7_metal_routed_scratch.def
	@test -s $@ || { echo "the metal stage wrote no $@"; exit 1; }

# Bench on the three-patch copy, and the 1.1 ECO RTL under its bench and
# cases, which must fail on the ICMP frames
$(METAL_DIR)/bench.f: tools/bench.f $(METAL_SRC)/patched
	sed -e 's|^rtl/|$(METAL_SRC)/rtl/|' -e 's|^tb/|$(METAL_SRC)/tb/|' $< > $@

$(METAL_DIR)/bench_released.f: tools/bench.f $(METAL_SRC)/patched $(ECO_SRC)/patched
	sed -e 's|^rtl/|$(ECO_SRC)/rtl/|' -e 's|^tb/|$(METAL_SRC)/tb/|' $< > $@

METAL_BENCH_RUN = $(POPPY) sim --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) --seed $(CHECKS_SEED) \
	--top tb_arboga_iwf +test=directed +cases=$(METAL_CASES)

.PHONY: metal-bench metal-bench-bad metal-scan-shift metal-scan-shift-bad metal-reset-x metal-reset-x-bad

metal-bench: $(METAL_DIR)/bench.f
	$(METAL_BENCH_RUN) -f $< > $(METAL_DIR)/bench_directed.log 2>&1 || { tail -20 $(METAL_DIR)/bench_directed.log; exit 1; }
	@tail -3 $(METAL_DIR)/bench_directed.log

metal-bench-bad: $(METAL_DIR)/bench_released.f
	$(call expect_check_failure,$(METAL_BENCH_RUN) -f $<,$(METAL_DIR)/bench_released_directed.log,not PUNT)

# Scan shift and reset on the new netlist. The chains are those of the
# released database, since the change adds no flop.
METAL_NETLIST := $(METAL_LAYOUT_DIR)/7_metal.v
METAL_CELL_MODELS := $(CELL_MODELS_RVT) $(METAL_CHECKS_DIR)/cells_L.v $(METAL_CHECKS_DIR)/cells_SL.v
METAL_SCAN_RUN = $(SIMULATE) $(METAL_CELL_MODELS) $(MACRO_MODELS) $(METAL_SRC)/tests/scan/scan_shift_tb.sv \
	-f $(METAL_CHECKS_DIR)/chains.f --top scan_shift_tb
METAL_RESET_RUN = $(SIMULATE) $(METAL_CELL_MODELS) $(MACRO_MODELS) $(METAL_SRC)/tests/reset_x/reset_x_tb.sv --top reset_x_tb

$(METAL_CHECKS_DIR)/cells_%.v: $(CELL_MODELS_RVT)
	@mkdir -p $(METAL_CHECKS_DIR)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

$(METAL_CHECKS_DIR)/chains.f: $(METAL_NETLIST) $(ECO_LAYOUT_DIR)/scan_chains.rpt $(METAL_SRC)/patched
	@mkdir -p $(METAL_CHECKS_DIR)
	$(PYTHON) $(METAL_SRC)/tests/scan/chains.py describe $(METAL_NETLIST) --report $(ECO_LAYOUT_DIR)/scan_chains.rpt --plusargs $@

$(METAL_CHECKS_DIR)/scan_broken.v: $(METAL_NETLIST) $(METAL_SRC)/patched
	$(PYTHON) $(METAL_SRC)/tests/scan/chains.py break $< --chain 5 --output $@

metal-scan-shift: $(METAL_CHECKS_DIR)/chains.f $(METAL_CELL_MODELS)
	$(METAL_SCAN_RUN) $(METAL_NETLIST) > $(METAL_CHECKS_DIR)/scan_shift.log 2>&1 || { tail -20 $(METAL_CHECKS_DIR)/scan_shift.log; exit 1; }
	@grep "^scan shift:" $(METAL_CHECKS_DIR)/scan_shift.log

metal-scan-shift-bad: $(METAL_CHECKS_DIR)/chains.f $(METAL_CHECKS_DIR)/scan_broken.v $(METAL_CELL_MODELS)
	$(call expect_check_failure,$(METAL_SCAN_RUN) $(METAL_CHECKS_DIR)/scan_broken.v,$(METAL_CHECKS_DIR)/scan_shift_bad.log,chain 5 failed)

metal-reset-x: $(METAL_NETLIST) $(METAL_CELL_MODELS) $(METAL_SRC)/patched
	$(METAL_RESET_RUN) $(METAL_NETLIST) > $(METAL_CHECKS_DIR)/reset_x.log 2>&1 || { tail -20 $(METAL_CHECKS_DIR)/reset_x.log; exit 1; }
	@grep "^reset from X:" $(METAL_CHECKS_DIR)/reset_x.log

$(METAL_CHECKS_DIR)/reset_cut.v: $(METAL_NETLIST) $(METAL_SRC)/patched
	$(PYTHON) $(METAL_SRC)/tests/reset_x/cut_reset.py $< --output $@

metal-reset-x-bad: $(METAL_CHECKS_DIR)/reset_cut.v $(METAL_CELL_MODELS)
	$(call expect_check_failure,$(METAL_RESET_RUN) $(METAL_CHECKS_DIR)/reset_cut.v,$(METAL_CHECKS_DIR)/reset_x_bad.log,in_ready unknown after reset)
