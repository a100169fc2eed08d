# Arboga-IWF, from RTL to the placed database and its checks

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
# Synthesis and the layout scripts read the kit's path from the environment.
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PYTHON ?= python3

DESIGN := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["top"])')

BUILD := build/$(DESIGN)
SYNTH_DIR ?= $(BUILD)/synth
LAYOUT_DIR ?= $(BUILD)/layout
EQ_DIR ?= $(BUILD)/eq
SIGNOFF_OUT := build/signoff/$(DESIGN)

SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SYNTH_SDC := constraints/func.sdc
FLOW_SDC := constraints/flow.sdc
SDC_INCLUDES := constraints/period.sdc constraints/common.sdc constraints/interface.sdc
FLOW_SDC_FILES := $(FLOW_SDC) $(SDC_INCLUDES) constraints/func.sdc constraints/shift.sdc flow/corners.tcl

# Empty keeps the RTL's default. Trials pass another value here, never in the RTL.
PARSE_WINDOW_BYTES ?=

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_INCLUDE := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["inc"]))')
# The files that synthesis reads: the RTL, or a grade's patched copy of it
SYNTH_RTL_FILES = $(RTL_FILES)
SYNTH_INPUTS = $(SYNTH_RTL_FILES) tools/synth.tcl scripts/sweep_netlist.py $(SYNTH_SDC) $(SDC_INCLUDES)

# Part: empty for the frozen level, slot for the 1.2 GHz part, fast for the
# 1.3 GHz grade and compact for the compact part, each of which builds the
# same stages in a folder of its own (slot/grade.mk, fast/grade.mk,
# compact/grade.mk).
GRADE ?=
ifeq ($(GRADE),slot)
include slot/grade.mk
else ifeq ($(GRADE),fast)
include fast/grade.mk
else ifeq ($(GRADE),compact)
include compact/grade.mk
else ifneq ($(GRADE),)
$(error GRADE is empty, slot, fast or compact, not $(GRADE))
endif

# Stages rerun on content, not on time: each keeps a stamp of its inputs'
# hashes and settings, rewritten only when that text changes. Branches of
# make signoff share the patched copy's stamps, so each writes its own
# scratch file and the stamp is replaced in one rename.
# $(call update_stamp,STAMP,FILES,SETTINGS)
define update_stamp
	@mkdir -p $(dir $(1))
	@scratch=$(1).new.$$$$; { echo "$(3)"; sha256sum $(2); } > $$scratch \
	  && if cmp -s $$scratch $(1); then rm $$scratch; else mv $$scratch $(1); fi
endef

.PHONY: cases all synth floorplan place equivalence early early-synth early-eco early-metal early-grid early-slot early-fast early-compact compact-floorplan-checks ci signoff own-checks handoff
.PHONY: release-digests release-digests-bad fast-signoff signoff-ci check-files check-cases clean FORCE
FORCE:

all: place

include tools/flow.mk
include flow/layout.mk
include flow/views.mk
include tools/checks.mk
include flow/reserved.mk
include flow/handoff.mk
include eco/eco.mk
include eco/metal.mk
include eco/grid.mk
include flow/docs.mk
include flow/strap_image.mk
include flow/ir.mk

# The 1.2 GHz part's stages and checks, from the 1.2 netlist:
# make slot-floorplan, slot-place, slot-gds and so on
ifeq ($(GRADE),)
slot-%: metal-synth
	$(MAKE) GRADE=slot $*

# The 1.3 GHz grade's stages and checks, from the patched copy:
# make fast-synth, fast-place, fast-gds and so on
fast-%: metal-source
	$(MAKE) GRADE=fast $*

# The compact part's stages and checks, from the 1.2 netlist:
# make compact-floorplan, compact-place, compact-gds and so on
compact-%: metal-synth
	$(MAKE) GRADE=compact $*

# The grade's level in the whole sign-off. Its stages, sign-off and checks
# are the target release of fast/grade.mk.
fast-signoff:
	$(MAKE) fast-release
endif

synth: $(SYNTH_DIR)/synth.v

floorplan: $(LAYOUT_DIR)/2_floorplan.odb

place: $(LAYOUT_DIR)/3_repair.odb $(LAYOUT_DIR)/3_repair.def

equivalence: $(EQ_PASS)

SIGNOFF_CORES ?= 4

# $(call early_signoff,CONFIG,DATABASE,OUT)
early_signoff = signoff run $(1) --early $(2) -j $(SIGNOFF_CORES) --out $(3).early

early: $(LAYOUT_DIR)/3_repair.def
	$(call early_signoff,$(SIGNOFF_CONFIG),$<,$(SIGNOFF_OUT))

# Early checks of the levels that CI does not place, on their synthesized
# netlists. Scan flops and chains come only with layout, so the netlist's
# scan_in ports drive nothing yet.
early-synth: $(SYNTH_DIR)/synth.v
	$(call early_signoff,$(SIGNOFF_CONFIG),$<,$(SIGNOFF_OUT))

early-eco: $(ECO_SYNTH_DIR)/synth.v
	$(call early_signoff,$(ECO_SIGNOFF_CONFIG),$<,$(ECO_SIGNOFF_OUT))

early-metal: $(METAL_SYNTH_DIR)/synth.v
	$(call early_signoff,$(METAL_SIGNOFF_CONFIG),$<,$(METAL_SIGNOFF_OUT))

# The strap move keeps 1.2's netlist.
early-grid: $(METAL_SYNTH_DIR)/synth.v
	$(call early_signoff,$(GRID_SIGNOFF_CONFIG),$<,$(GRID_SIGNOFF_OUT))

# The 1.2 GHz part starts from the same netlist.
early-slot: $(METAL_SYNTH_DIR)/synth.v
	$(call early_signoff,signoff/$(DESIGN)_slot.toml,$<,build/signoff/$(DESIGN)_slot)

# The grade and the compact part are placed in CI, so their early checks
# take their placed DEFs, taps and chains.
early-fast: fast-early

early-compact: compact-early

# The compact part's floorplan check on its placed design, and its bad cases
compact-floorplan-checks: compact-check-floorplan-compact compact-check-floorplan-compact-bad

SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI_CHECKS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT).ci

# What CI runs on every landing
ci: check-tools check-cases signoff-ci turnaround-bad place equivalence early early-slot early-fast early-compact check-floorplan check-floorplan-bad compact-floorplan-checks reserved-tracks-placed check-reserved-tracks-cases check-spares check-spares-bad check-flow-guards

# The whole sign-off, in branches side by side at pinned thread counts.
# The layouts run beside one another, but each --record run of the sign-off
# command rewrites runs/signoff.csv, so those four runs follow one another:
# the frozen level's (with its views and the checks of our own) beside the
# 1.2 GHz part's and the compact part's layouts; the 1.2 GHz part's sign-off,
# own checks and hand-off, which read the frozen level's database and views,
# beside the grade's layout; the grade's, whose [frozen] start is the 1.2 GHz
# part's DEF; then the compact part's, and its hand-off acceptance, which
# reads its sign-off netlist and, for its bad cases, the 1.2 GHz part's
# database. Last come the grade's cover against the 1.2 GHz part's and the
# reserved tracks of every level. Each
# branch's output is also kept in build/signoff/logs. SIGNOFF OPEN (every
# miss listed in signoff/pending) passes; RECORD=1 renews runs/signoff.csv.
FINAL_DB := $(LAYOUT_DIR)/6_final.odb
SIGNOFF_LOGS := build/signoff/logs

.PHONY: signoff-frozen signoff-slot signoff-slot-layout signoff-compact signoff-compact-layout signoff-fast signoff-fast-layout signoff-compact-handoff slot-compare-cover

signoff:
	$(MAKE) -j 1 metal-synth
	$(MAKE) -j 3 PNR_THREADS=4 signoff-branch-frozen signoff-branch-slot-layout signoff-branch-compact-layout
	$(MAKE) -j 2 signoff-branch-slot signoff-branch-fast-layout
	$(MAKE) -j 1 signoff-branch-fast
	$(MAKE) -j 1 signoff-branch-compact
	$(MAKE) -j 1 signoff-branch-compact-handoff
	$(MAKE) -j 1 slot-compare-cover
	$(MAKE) -j 1 reserved-tracks-released check-reserved-tracks-bad

# One branch, its sub-makes one job at a time
signoff-branch-%:
	@mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) -j 1 signoff-$* 2>&1 | tee $(SIGNOFF_LOGS)/$*.log

signoff-frozen: gds power-sources views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(if $(RECORD),--record)
	$(MAKE) own-checks

signoff-slot-layout: slot-gds slot-views

signoff-slot:
	$(MAKE) slot-release

signoff-fast-layout: fast-gds fast-views

signoff-fast: fast-signoff

signoff-compact-layout: compact-gds compact-views

signoff-compact-handoff: compact-compact-handoff

signoff-compact:
	$(MAKE) compact-release

# The grade's abstract against the 1.2 GHz part's: the same outline, pins,
# layers and M7 cover
slot-compare-cover:
	$(MAKE) compare-lef-cover compare-lef-cover-bad VIEWS_DIR=build/$(DESIGN)_slot/views \
	  GRADE_LEF=build/$(DESIGN)_slot/views/$(DESIGN).lef TRACKS_DEF=build/$(DESIGN)_slot/layout/6_final.def \
	  COVER_LEF=build/$(DESIGN)_fast/views/$(DESIGN).lef

# Releases 1.1 to 1.4: the ECO, the metal-only change and the strap move on
# the frozen database, which commit 0976db3 builds and signs off. make signoff
# no longer runs the targets from here to own-checks, nor early-eco,
# early-metal, early-grid, eco, metal and grid, since the 1.2 GHz part is now
# laid out afresh (slot/grade.mk). They stay for that commit's databases.

# Release digests
# The 1.1 check is the metal stage's start (metal-digest), which make signoff
# reaches through metal-signoff before the metal stage runs. The 1.2 check
# reads the metal-only database that make signoff has just rebuilt.
RELEASE_12_DIGEST := eco/release-1.2.digest
METAL_FINAL := $(METAL_LAYOUT_DIR)/7_metal

release-digests: metal-digest $(METAL_FINAL).def $(METAL_FINAL).gds
	@mkdir -p $(METAL_CHECKS_DIR)
	@tail -1 $(METAL_DIR)/start_digest.log
	$(LAYOUT_DIGEST) --def $(METAL_FINAL).def --gds $(METAL_FINAL).gds --check $(RELEASE_12_DIGEST) > $(METAL_CHECKS_DIR)/release_digest.log 2>&1 \
	  || { cat $(METAL_CHECKS_DIR)/release_digest.log; echo "the rebuilt metal-only database differs from the released 1.2 database"; exit 1; }
	@tail -1 $(METAL_CHECKS_DIR)/release_digest.log

# One filler moved a site in the DEF, and one M3 shape moved in the GDS,
# must each fail against the 1.2 digest. M3 is one of the masks that 1.2
# changed, so the second case shows that the digest holds the new wiring.
release-digests-bad: $(METAL_FINAL).def $(METAL_FINAL).gds
	@mkdir -p $(METAL_CHECKS_DIR)
	$(PYTHON) tests/layout/move_instance.py $(METAL_FINAL).def --master FILLER_ASAP7_75t_R --output $(METAL_CHECKS_DIR)/release_filler_moved.def
	$(call expect_check_failure,$(LAYOUT_DIGEST) --def $(METAL_CHECKS_DIR)/release_filler_moved.def --gds $(METAL_FINAL).gds --check $(RELEASE_12_DIGEST),$(METAL_CHECKS_DIR)/release_digest_filler.log,placement differs (1): FILLER_ASAP7_75t_R)
	$(PYTHON_EXE) tests/layout/move_shape.py $(METAL_FINAL).gds --layer M3 --output $(METAL_CHECKS_DIR)/release_m3_moved.gds
	$(call expect_check_failure,$(LAYOUT_DIGEST) --def $(METAL_FINAL).def --gds $(METAL_CHECKS_DIR)/release_m3_moved.gds --check $(RELEASE_12_DIGEST),$(METAL_CHECKS_DIR)/release_digest_m3.log,layer M3 (30/0) shapes differ)
	@rm -f $(METAL_CHECKS_DIR)/release_filler_moved.def $(METAL_CHECKS_DIR)/release_m3_moved.gds

# The 1.3 grade rebuilt as released, with its abstract reissued in 1.4: only
# the abstract's M7 obstructions may differ from the 1.3 digest. The 1.4
# database and abstract are held to theirs exactly.
RELEASE_13_DIGEST := eco/release-1.3.digest
RELEASE_14_DIGEST := eco/release-1.4.digest
FAST_FINAL := build/$(DESIGN)_fast/layout/6_final
FAST_LEF := build/$(DESIGN)_fast/views/$(DESIGN).lef
GRID_LEF = $(HANDOFF_DIR)/$(DESIGN).lef
LATER_CHECKS_DIR := build/$(DESIGN)_fast/checks

.PHONY: later-digests later-digests-bad

later-digests:
	@mkdir -p $(LATER_CHECKS_DIR) $(GRID_CHECKS_DIR)
	$(LAYOUT_DIGEST) --def $(FAST_FINAL).def --gds $(FAST_FINAL).gds --lef $(FAST_LEF) --check $(RELEASE_13_DIGEST) --allow-abstract M7 \
	  > $(LATER_CHECKS_DIR)/release_digest.log 2>&1 \
	  || { cat $(LATER_CHECKS_DIR)/release_digest.log; echo "the rebuilt grade differs from the released 1.3 database"; exit 1; }
	@tail -2 $(LATER_CHECKS_DIR)/release_digest.log
	$(LAYOUT_DIGEST) --def $(GRID_FINAL).def --gds $(GRID_FINAL).gds --lef $(GRID_LEF) --check $(RELEASE_14_DIGEST) \
	  > $(GRID_CHECKS_DIR)/release_digest.log 2>&1 \
	  || { cat $(GRID_CHECKS_DIR)/release_digest.log; echo "the rebuilt strap move differs from the released 1.4 database"; exit 1; }
	@tail -1 $(GRID_CHECKS_DIR)/release_digest.log

# One filler moved in the grade's DEF, one pin shape moved in its abstract,
# and the 1.4 abstract with one M7 cover rectangle gone must each fail.
later-digests-bad:
	@mkdir -p $(LATER_CHECKS_DIR) $(GRID_CHECKS_DIR)
	$(PYTHON) tests/layout/move_instance.py $(FAST_FINAL).def --master FILLER_ASAP7_75t_R --output $(LATER_CHECKS_DIR)/release_filler_moved.def
	$(call expect_check_failure,$(LAYOUT_DIGEST) --def $(LATER_CHECKS_DIR)/release_filler_moved.def --gds $(FAST_FINAL).gds --lef $(FAST_LEF) --check $(RELEASE_13_DIGEST) --allow-abstract M7,$(LATER_CHECKS_DIR)/release_digest_filler.log,placement differs (1): FILLER_ASAP7_75t_R)
	@sed '0,/^        RECT  0 /s/^        RECT  0 /        RECT  0.001 /' $(FAST_LEF) > $(LATER_CHECKS_DIR)/pin_moved.lef
	@! cmp -s $(FAST_LEF) $(LATER_CHECKS_DIR)/pin_moved.lef || { echo "no west-edge pin shape found in $(FAST_LEF)"; exit 1; }
	$(call expect_check_failure,$(LAYOUT_DIGEST) --def $(FAST_FINAL).def --gds $(FAST_FINAL).gds --lef $(LATER_CHECKS_DIR)/pin_moved.lef --check $(RELEASE_13_DIGEST) --allow-abstract M7,$(LATER_CHECKS_DIR)/release_digest_pin.log,abstract pins differ)
	@awk '/^    LAYER M7 ;/ { cover = 1; print; next } cover && /RECT/ && !dropped { dropped = 1; next } /LAYER/ { cover = 0 } { print }' $(GRID_LEF) > $(GRID_CHECKS_DIR)/cover_gap.lef
	@! cmp -s $(GRID_LEF) $(GRID_CHECKS_DIR)/cover_gap.lef || { echo "no M7 obstruction found in $(GRID_LEF)"; exit 1; }
	$(call expect_check_failure,$(LAYOUT_DIGEST) --def $(GRID_FINAL).def --gds $(GRID_FINAL).gds --lef $(GRID_CHECKS_DIR)/cover_gap.lef --check $(RELEASE_14_DIGEST),$(GRID_CHECKS_DIR)/release_digest_cover.log,abstract obstructions on M7 differ)
	@rm -f $(LATER_CHECKS_DIR)/release_filler_moved.def

# Hand-off views of the 1.2 GHz slot from the strap move's database, the
# last one signed off, with the layer comparison against the 1.2 GDS
HANDOFF_DIR := $(GRID_DIR)/views

handoff: grid
	$(MAKE) check-views handoff-acceptance VIEWS_SOURCE=$(GRID_FINAL) VIEWS_DIR=$(HANDOFF_DIR) VIEW_M7_OBSTRUCTION=tracks \
	  HANDOFF_SIGNOFF_NETLIST=$(GRID_SIGNOFF_OUT)/layout/final.v
	cp $(GRID_XOR) $(HANDOFF_DIR)/$(DESIGN)_layers_against_1.2.txt
	$(MAKE) check-pin-table

# The 1.2 abstract, which the later ones are compared with
METAL_VIEWS_DIR := $(METAL_DIR)/views

.PHONY: metal-abstract grid-compare-lef grid-compare-cover

metal-abstract:
	$(MAKE) $(METAL_VIEWS_DIR)/$(DESIGN).lef VIEWS_SOURCE=$(METAL_FINAL) VIEWS_DIR=$(METAL_VIEWS_DIR)

# The 1.4 abstract against 1.2's (outline, pins, layers, the free tracks
# that the cover withdraws) and, once the grade is built, against the
# grade's (the same M7 cover)
GRID_COMPARE = VIEWS_DIR=$(HANDOFF_DIR) GRADE_LEF=$(HANDOFF_DIR)/$(DESIGN).lef TRACKS_DEF=$(GRID_FINAL).def

grid-compare-lef:
	$(MAKE) compare-lef compare-lef-bad $(GRID_COMPARE) RELEASED_LEF=$(METAL_VIEWS_DIR)/$(DESIGN).lef

grid-compare-cover:
	$(MAKE) compare-lef-cover compare-lef-cover-bad $(GRID_COMPARE) COVER_LEF=build/$(DESIGN)_fast/views/$(DESIGN).lef

own-checks: $(FINAL_DB)
	$(MAKE) scan-shift reset-x check-netlist CHECKS_DB=$(FINAL_DB)
	$(MAKE) clock-report check-views check-port-nets check-port-nets-bad
	$(PYTHON) scripts/check_floorplan.py $(LAYOUT_DIR)/6_final.def --floorplan $(LAYOUT_DIR)/2_floorplan.def $(FLOORPLAN_CHECK_OPTIONS)
	$(MAKE) check-spares SPARES_DEF=$(LAYOUT_DIR)/6_final.def
	@git diff --quiet -- signoff/$(DESIGN).power.toml || { echo "signoff/$(DESIGN).power.toml is stale: commit the regenerated feed points"; exit 1; }

# design.json lists every RTL source but the macro models, which only simulation reads.
check-files:
	@listed="$$(printf '%s\n' $(RTL_FILES) | sort)"; \
	 present="$$(find rtl -name '*.sv' -not -path 'rtl/macros/*' | sort)"; \
	 if [ "$$listed" != "$$present" ]; then \
	   echo "design.json files differ from rtl/:"; \
	   diff <(echo "$$listed") <(echo "$$present") | grep '^[<>]'; exit 1; fi

# The committed test cases must be what the model's generator writes now.
RTL_WINDOW := $(shell sed -n 's/.*parameter int PARSE_WINDOW_BYTES = \([0-9]*\).*/\1/p' rtl/$(DESIGN).sv)
CASES_WINDOW = $(or $(PARSE_WINDOW_BYTES),$(RTL_WINDOW))

cases:
	$(PYTHON) model/gen_cases.py --window $(CASES_WINDOW) --out tests/cases


check-cases:
	@scratch=$$(mktemp -d); trap 'rm -rf $$scratch' EXIT; \
	 $(PYTHON) model/gen_cases.py --window $(CASES_WINDOW) --out $$scratch > /dev/null || exit 1; \
	 stale=0; \
	 for file in $$(cd $$scratch && find . -type f | sort); do \
	   cmp -s $$scratch/$$file tests/cases/$$file || { echo "tests/cases/$${file#./} differs from the generator's output"; stale=1; }; \
	 done; \
	 [ $$stale -eq 0 ] && echo "tests/cases matches model/gen_cases.py"

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(EQ_DIR) $(SIGNOFF_OUT) $(SIGNOFF_OUT).early $(SIGNOFF_OUT).ci
