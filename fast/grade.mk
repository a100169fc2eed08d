# The 1.3 GHz speed grade: the 1.2 function (the frozen RTL with the three
# patches of eco/), synthesized and laid out afresh for a 769 ps core clock in
# the 1.2 part's outline. Read by the top-level Makefile when GRADE=fast, so
# that every stage rule builds in build/arboga_iwf_fast/.

BUILD := build/$(DESIGN)_fast
SIGNOFF_CONFIG := signoff/$(DESIGN)_fast.toml
SIGNOFF_OUT := build/signoff/$(DESIGN)_fast

# The patched copy that the metal-only change also builds from
FAST_SOURCE := build/$(DESIGN)_metal/src
SYNTH_RTL_FILES = $(addprefix $(FAST_SOURCE)/,$(RTL_FILES))

# Core period in ps, read by constraints/period.sdc
CORE_PERIOD := 769
# Synthesis maps to LVT and RVT only, LVT first for the flops.
SYNTH_VT_FLAVOURS := L R
GRADE_TCL := flow/grade_fast.tcl
# SLVT and clock-buffer swaps on the routed database (flow/tune.tcl)
ROUTE_TUNE := 1
export CORE_PERIOD SYNTH_VT_FLAVOURS GRADE_TCL

include tools/grade_fast.mk

GRADE_SETTINGS := grade=fast period=$(CORE_PERIOD) synth_vt=$(SYNTH_VT_FLAVOURS) $(PNR_GRADE_SETTINGS)

include fast/checks.mk
