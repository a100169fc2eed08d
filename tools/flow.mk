# Tool commands and stage rules, included by the top-level Makefile

SYNTH ?= gatesyn
PNR ?= laypnr
EQCHECK ?= eqcheck
PYTHON ?= python3

SYNTH_THREADS ?= 4
PNR_THREADS ?= 8
EQ_THREADS ?= 4

.PHONY: check-tools

# Every tool that the flow and its checks call must be installed.
check-tools:
	@for tool in $(SYNTH) $(PNR) $(EQCHECK) poppy openroad signoff $(PYTHON) sha256sum; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@$(SYNTH) --version; $(PNR) -version 2>&1 | head -1; $(EQCHECK) --version; poppy --version

TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1; $(PNR) -version 2>&1 | head -1; $(EQCHECK) --version 2>&1)

# Platform views
PLATFORM := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM)/lib/NLDM
CELL_LIBS := $(foreach flavour,L R SL,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)VT_SS_nldm_*.lib*))))
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_64x64.lib

# Synthesis
SYNTH_EFFORT ?= high
SYNTH_LEAK_PRICE ?= 0.3
SYNTH_SETTINGS = top=$(DESIGN) files=$(SYNTH_RTL_FILES) include=$(RTL_INCLUDE) parse_window=$(PARSE_WINDOW_BYTES) effort=$(SYNTH_EFFORT) leak_price=$(SYNTH_LEAK_PRICE) threads=$(SYNTH_THREADS) tools=$(TOOL_VERSIONS)$(if $(GRADE_SETTINGS), $(GRADE_SETTINGS))

$(SYNTH_DIR)/synth.inputs: FORCE | check-files
	$(call update_stamp,$@,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

# $(call synthesize,FOLDER,RTL FILES,BORDERS)
# The flat netlist of the build is swept of the logic that nothing reads
# (outputs of a unit that no other unit takes) to give synth.v.
SWEEP_LEFS = $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeregfile_64x64.lef

define synthesize
	@echo "synthesis: $(1)"
	@rm -rf $(1)/stages
	@TOP=$(DESIGN) SYNTH_DIR=$(1) SYNTH_SDC=$(SYNTH_SDC) RTL_FILES="$(2)" RTL_INCLUDE="$(RTL_INCLUDE)" SYNTH_BORDERS=$(3) \
	  PARSE_WINDOW_BYTES=$(PARSE_WINDOW_BYTES) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_THREADS=$(SYNTH_THREADS) \
	  $(SYNTH) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(1)/synth.log
	@$(PYTHON) scripts/sweep_netlist.py $(1)/synth_built.v $(addprefix --lef ,$(SWEEP_LEFS)) --keep-master '^fake' \
	  --output $(1)/synth.v --removed $(1)/unread_cells.txt --record $(1)/registers_built.tsv $(1)/registers.tsv --counts $(1)/counts.txt
	@cat $(1)/counts.txt
endef

# A part laid out afresh from another level's netlist copies it, with the
# synthesis stamp and stages that the equivalence proof reads. The copies are
# renewed on content, and the other level's rules are not run from here.
ifeq ($(SYNTH_FROM),)
$(SYNTH_DIR)/synth.v: $(SYNTH_DIR)/synth.inputs
	$(call synthesize,$(SYNTH_DIR),$(SYNTH_RTL_FILES),)
else
$(SYNTH_DIR)/synth.v: FORCE
	@test -s $(SYNTH_FROM) || { echo "$(SYNTH_FROM) is missing: build it first"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	@cmp -s $(SYNTH_FROM) $@ || cp $(SYNTH_FROM) $@
	@cmp -s $(dir $(SYNTH_FROM))synth.inputs $(SYNTH_DIR)/synth.inputs || cp $(dir $(SYNTH_FROM))synth.inputs $(SYNTH_DIR)/synth.inputs
	@diff -rq $(dir $(SYNTH_FROM))stages $(SYNTH_DIR)/stages > /dev/null 2>&1 \
	  || { rm -rf $(SYNTH_DIR)/stages && cp -r $(dir $(SYNTH_FROM))stages $(SYNTH_DIR)/stages; }
endif

# Layout stages
# Each stage reads the database that the one before it left in LAYOUT_DIR.
LAYOUT_ENV = SYNTH_NETLIST=$(SYNTH_DIR)/synth.v FLOW_SDC=$(FLOW_SDC) LAYOUT_DIR=$(LAYOUT_DIR) PNR_THREADS=$(PNR_THREADS)
LAYOUT_SETTINGS = threads=$(PNR_THREADS) tools=$(TOOL_VERSIONS)$(if $(GRADE_SETTINGS), $(GRADE_SETTINGS))

# Files that the stage scripts source, which every stage's stamp counts
LAYOUT_SOURCED := flow/corners.tcl flow/port_registers.tcl flow/reserved_tracks.tcl flow/sram_clocks.tcl

# $(call layout_stage,SCRIPT,OUTPUT STAGE,INPUT FILE)
define layout_stage
$(LAYOUT_DIR)/$(2).inputs: FORCE $(3)
	$$(call update_stamp,$$@,$(3) flow/$(1).tcl flow/settings.tcl $(LAYOUT_SOURCED) $(GRADE_TCL) $(FLOW_SDC_FILES),$(LAYOUT_SETTINGS))

$(LAYOUT_DIR)/$(2).odb: $(LAYOUT_DIR)/$(2).inputs
	@echo "layout: $(1) -> $(2)"
	@mkdir -p $(LAYOUT_DIR)/logs
	@$(LAYOUT_ENV) IN_DB=$(3) OUT_DB=$$@ $(PNR) -exit -threads $(PNR_THREADS) flow/$(1).tcl \
	  > $(LAYOUT_DIR)/logs/$(2).log 2>&1 || { tail -40 $(LAYOUT_DIR)/logs/$(2).log; exit 1; }
	@test -s $$@ || { echo "$(1) wrote no $$@"; exit 1; }
endef

$(eval $(call layout_stage,floorplan,2_floorplan,$(SYNTH_DIR)/synth.v))
$(eval $(call layout_stage,scan_swap,3_scan,$(LAYOUT_DIR)/2_floorplan.odb))
$(eval $(call layout_stage,place,3_place,$(LAYOUT_DIR)/3_scan.odb))
$(eval $(call layout_stage,scan_stitch,3_stitch,$(LAYOUT_DIR)/3_place.odb))
$(eval $(call layout_stage,spares,3_spares,$(LAYOUT_DIR)/3_stitch.odb))
$(eval $(call layout_stage,place_repair,3_repair,$(LAYOUT_DIR)/3_spares.odb))

# Each stage writes a DEF beside its database, for the open tools and sign-off.
$(LAYOUT_DIR)/2_floorplan.def: $(LAYOUT_DIR)/2_floorplan.odb
	@test -s $@ || { echo "floorplan wrote no $@"; exit 1; }

$(LAYOUT_DIR)/3_repair.def: $(LAYOUT_DIR)/3_repair.odb
	@test -s $@ || { echo "place_repair wrote no $@"; exit 1; }

# Equivalence of the placed, stitched netlist with the RTL
# We prove it in two steps that chain: the RTL against the synthesized netlist,
# guided by the synthesis stages, then that netlist against the layout's,
# register by register. A single job from the RTL to the placed netlist found
# no relation between the registers in ten minutes; the two steps take seconds.
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with every input one level below.
EQ_REAL = $(abspath $(shell mkdir -p $(EQ_DIR) && realpath $(EQ_DIR)))

# EQ_NETLIST can name the synthesized netlist to prove it before layout.
EQ_NETLIST ?= $(EQ_DIR)/layout.v

$(EQ_DIR)/layout.v: $(LAYOUT_DIR)/3_repair.odb
	@mkdir -p $(EQ_DIR)
	@printf 'read_db %s\nwrite_verilog %s\nexit\n' $< $@ | $(PNR) -no_init -threads $(EQ_THREADS) > $(EQ_DIR)/layout_v.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/layout_v.log; exit 1; }
	@test -s $@

$(EQ_DIR)/eqcheck.inputs: FORCE $(EQ_NETLIST) $(SYNTH_DIR)/synth.v
	$(call update_stamp,$@,$(EQ_NETLIST) $(SYNTH_DIR)/synth.v $(SYNTH_DIR)/synth.inputs tools/eqcheck.py,$(SYNTH_SETTINGS))

EQ_PASS = $(EQ_DIR)/eqcheck.pass

$(EQ_PASS): $(EQ_DIR)/eqcheck.inputs
	@rm -rf $(EQ_REAL)/in $@
	@mkdir -p $(EQ_REAL)/in
	@$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
	  $(if $(PARSE_WINDOW_BYTES),-G PARSE_WINDOW_BYTES=$(PARSE_WINDOW_BYTES)) $(addprefix -I ,$(RTL_INCLUDE)) \
	  --findings $(EQ_REAL)/in/ref.findings -o $(EQ_REAL)/in/ref.v $(SYNTH_RTL_FILES) > $(EQ_REAL)/ref.log 2>&1 \
	  || { tail -20 $(EQ_REAL)/ref.log; exit 1; }
	@cp -r $(SYNTH_DIR)/stages $(EQ_REAL)/in/stages
	@$(PYTHON) tools/eqcheck.py --synth $(SYNTH_DIR)/synth.v --netlist $(EQ_NETLIST) --out $(EQ_REAL) --top $(DESIGN) \
	  --threads $(EQ_THREADS) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS))
	@for job in rtl layout; do \
	  echo "equivalence, $$job step: $(EQ_REAL)/$$job.yaml"; \
	  (cd $(EQ_REAL) && $(EQCHECK) --config $$job.yaml > $$job.log 2>&1); status=$$?; \
	  grep -h "Verdict" $(EQ_REAL)/$$job.log || tail -5 $(EQ_REAL)/$$job.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence failed with exit $$status (0 is the only pass)"; exit 1; fi; \
	done
	@touch $@
