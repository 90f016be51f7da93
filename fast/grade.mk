# The faster grade's build: revision C's function with the grade's own modules, at 833 ps, in build/ginan_vs_fast.
# The sources are the copy that make fast-src writes; the Makefile includes this file when GRADE=fast.
BUILD_NAME := $(DESIGN)_fast
GRADE_SUFFIX := _fast
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  build/$(BUILD_NAME)/design.json)
ifeq ($(RTL_FILES),)
$(error the grade's sources are missing: run make fast-src first)
endif
SDC_FILE := constraints/func_fast.sdc
SDC_SOURCES := constraints/func.sdc
SIGNOFF_CONFIG := signoff/ginan_vs_fast.toml
# Revision B's trial on the grade's routed layout, at the grade's period with revision B's budgets.
ECO_SDC := constraints/func_eco_fast.sdc
ECO_SIGNOFF_CONFIG := signoff/ginan_vs_fast_eco.toml
ECO_SETTINGS := fast/eco.tcl
# The ECO swaps the export registers' threshold flavour in place (fast/eco.tcl).
ECO_REPORT_OPTIONS := --sink-flavours
# The hand-off views' functional constraints.
export HANDOFF_SDC_func := constraints/func_fast.sdc
# Revision B's, since func_eco.sdc runs clk at the base's 952 ps.
export HANDOFF_SDC_func_eco := constraints/func_eco_fast.sdc
export HANDOFF_SDC_shift_eco := constraints/shift_eco.sdc
# The flow's settings for the grade, read by every stage.
FLOW_SETTINGS := fast/flow.tcl
# Files that the settings read, which the stage stamps hash too.
FLOW_INPUTS := fast/pins.txt
