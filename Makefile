DESIGN := ginan_vs
THREADS ?= 8
export DESIGN THREADS

include tools/tools.mk

# PLATFORM
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
FLAVOURS := LVT RVT SLVT
corner_libs = $(foreach flavour,$(FLAVOURS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(flavour)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(flavour)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_$(1)_nldm_220123.lib)
export SLOW_LIB_FILES := $(strip $(call corner_libs,SS))
export FAST_LIB_FILES := $(strip $(call corner_libs,FF))
TYPICAL_LIB_FILES := $(strip $(call corner_libs,TT))
export MACRO_LIB_FILES := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_128x64.lib
export TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
export SC_LEF := $(foreach flavour,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
export MACRO_LEF := $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeregfile_128x64.lef

# The platform's small cells crowd the pins. DFFHQx4 has no scan twin.
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*
# Scan flops come in after the floorplan, and clock gates only where the RTL places them.
export SYNTH_DONT_USE := $(DONT_USE) SDF* ICG*

# DESIGN
# GRADE=fast builds the faster grade from its own sources, constraints and settings (fast/grade.mk) in a folder of
# its own; the released revisions are built with GRADE=base.
GRADE ?= base
BUILD_NAME := $(DESIGN)
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FILE := constraints/func.sdc
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
FLOW_SETTINGS :=
FLOW_INPUTS :=
ifeq ($(GRADE),fast)
include fast/grade.mk
else ifneq ($(GRADE),base)
$(error GRADE is base or fast, not $(GRADE))
endif
export RTL_FILES SDC_FILE FLOW_SETTINGS
export SIGNOFF_SDC_DIR := /opt/signoff

# FLOORPLAN AND PLACEMENT SETTINGS
# The outline holds the placed cells, taps and macros (23,930 um2) at 62% of the L's core. With W = 2H and a core
# margin m of 1.08 um, the core is 1.6 H^2 - 6 m H + 4 m^2, so H is 157.4 um, rounded to four rows (157.68 um).
export DIE_WIDTH ?= 315.36
export DIE_HEIGHT ?= 157.68
export PLACE_DENSITY ?= 0.60

RESULTS := build/$(BUILD_NAME)
REPORTS := $(RESULTS)/reports
export RESULTS_DIR := $(RESULTS)
export REPORTS_DIR := $(REPORTS)
export SYNTH_NETLIST := $(RESULTS)/1_synth.v
export SYNTH_REPORTS := $(REPORTS)

.DELETE_ON_ERROR:
.PHONY: synth floorplan place cts route final equiv early picture pictures check check-routed check-cases clean FORCE
synth: $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.gds
picture: $(RESULTS)/place.png
pictures: $(RESULTS)/place.png $(RESULTS)/route.png $(RESULTS)/congestion.png $(RESULTS)/structure.png
.PHONY: structure-picture eco-structure-picture
structure-picture: $(RESULTS)/structure.png

# STAGE STAMPS
# A stage reruns when the content of its inputs or its settings change, not their dates. Its stamp holds their hash
# and is rewritten only when that changes.
define stamp
	@mkdir -p $(@D) $(REPORTS)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SYNTH_SETTINGS = $(SYNTH_CMD) $(RTL_FILES) $(SYNTH_DONT_USE) $(SLOW_LIB_FILES)
PNR_SETTINGS = $(PNR_CMD) $(DONT_USE) $(SLOW_LIB_FILES) $(FAST_LIB_FILES)

$(RESULTS)/1_synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILE) $(SDC_SOURCES) tools/synth.tcl,$(SYNTH_SETTINGS))
$(RESULTS)/2_floorplan.stamp: $(RESULTS)/1_synth.v FORCE
	$(call stamp,$< $(SDC_FILE) $(SDC_SOURCES) flow/setup.tcl $(FLOW_SETTINGS) $(FLOW_INPUTS) flow/floorplan.tcl,$(PNR_SETTINGS) $(DIE_WIDTH) $(DIE_HEIGHT))
$(RESULTS)/3_place.stamp: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$< $(SDC_FILE) $(SDC_SOURCES) flow/setup.tcl $(FLOW_SETTINGS) $(FLOW_INPUTS) flow/place.tcl flow/spares.tcl flow/scan_chains.tcl,$(PNR_SETTINGS) $(PLACE_DENSITY))
$(RESULTS)/4_cts.stamp: $(RESULTS)/3_place.odb FORCE
	$(call stamp,$< $(SDC_FILE) $(SDC_SOURCES) flow/setup.tcl $(FLOW_SETTINGS) $(FLOW_INPUTS) flow/clock.tcl,$(PNR_SETTINGS))
$(RESULTS)/5_route.stamp: $(RESULTS)/4_cts.odb FORCE
	$(call stamp,$< $(SDC_FILE) $(SDC_SOURCES) flow/setup.tcl $(FLOW_SETTINGS) $(FLOW_INPUTS) flow/route.tcl,$(PNR_SETTINGS))
$(RESULTS)/6_final.stamp: $(RESULTS)/5_route.odb FORCE
	$(call stamp,$< $(SDC_FILE) $(SDC_SOURCES) flow/setup.tcl $(FLOW_SETTINGS) $(FLOW_INPUTS) flow/final.tcl,$(PNR_SETTINGS))

# STAGES
$(RESULTS)/1_synth.v: $(RESULTS)/1_synth.stamp
	SDC_FILE=$(SDC_FILE) $(SYNTH_CMD) > $(REPORTS)/1_synth.log 2>&1 || { tail -20 $(REPORTS)/1_synth.log; exit 1; }
	@grep -E "FLOW-040|FLOW-042" $(REPORTS)/1_synth.log || true

$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_floorplan.stamp
	NETLIST_IN=$(RESULTS)/1_synth.v $(PNR_CMD) flow/floorplan.tcl > $(REPORTS)/2_floorplan.log 2>&1 || { tail -20 $(REPORTS)/2_floorplan.log; exit 1; }

$(RESULTS)/3_place.odb: $(RESULTS)/3_place.stamp
	DB_IN=$(RESULTS)/2_floorplan.odb $(PNR_CMD) flow/place.tcl > $(REPORTS)/3_place.log 2>&1 || { tail -20 $(REPORTS)/3_place.log; exit 1; }

$(RESULTS)/4_cts.odb: $(RESULTS)/4_cts.stamp
	DB_IN=$(RESULTS)/3_place.odb $(PNR_CMD) flow/clock.tcl > $(REPORTS)/4_cts.log 2>&1 || { tail -20 $(REPORTS)/4_cts.log; exit 1; }

$(RESULTS)/5_route.odb: $(RESULTS)/5_route.stamp
	DB_IN=$(RESULTS)/4_cts.odb $(PNR_CMD) flow/route.tcl > $(REPORTS)/5_route.log 2>&1 || { tail -20 $(REPORTS)/5_route.log; exit 1; }

$(RESULTS)/6_final.odb: $(RESULTS)/6_final.stamp
	DB_IN=$(RESULTS)/5_route.odb $(PNR_CMD) flow/final.tcl > $(REPORTS)/6_final.log 2>&1 || { tail -20 $(REPORTS)/6_final.log; exit 1; }

# Every stage also writes its DEF and netlist.
$(RESULTS)/%.def $(RESULTS)/%.v: $(RESULTS)/%.odb ;

# The GDS is merged from the final DEF and the platform's cell layouts, with the platform's layer map.
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd def=$(RESULTS)/6_final.def -rd gds=$@ > $(REPORTS)/6_gds.log 2>&1 || { tail -20 $(REPORTS)/6_gds.log; exit 1; }

# REPAIR AFTER ROUTING
# The fix stage repairs what sign-off's extraction of the final layout still finds over a limit or short of slack,
# and routes the changed nets again. It writes a layout of its own beside the final one.
FIX_RC := build/signoff/fix_rc$(GRADE_SUFFIX)
.PHONY: fix
fix: $(RESULTS)/7_fix.gds

$(FIX_RC)/parasitics/SS.spef: $(RESULTS)/6_final.def
	signoff run $(SIGNOFF_CONFIG) --only parasitics --out $(FIX_RC) -j $(THREADS) > $(REPORTS)/fix_rc.log 2>&1 || { tail -20 $(REPORTS)/fix_rc.log; exit 1; }

$(RESULTS)/7_fix.odb: $(RESULTS)/6_final.odb $(FIX_RC)/parasitics/SS.spef flow/fix.tcl flow/setup.tcl $(SDC_FILE)
	DB_IN=$< FIX_STAGE=7_fix FIX_SPEF_SLOW=$(FIX_RC)/parasitics/SS.spef FIX_SPEF_FAST=$(FIX_RC)/parasitics/FF.spef \
	  $(PNR_CMD) flow/fix.tcl > $(REPORTS)/7_fix.log 2>&1 || { tail -20 $(REPORTS)/7_fix.log; exit 1; }
	@grep -E "^(before|after|fix changes|rerouting|router violations)" $(REPORTS)/7_fix.log

$(RESULTS)/7_fix.def $(RESULTS)/7_fix.v: $(RESULTS)/7_fix.odb ;

$(RESULTS)/7_fix.gds: $(RESULTS)/7_fix.odb scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd def=$(RESULTS)/7_fix.def -rd gds=$@ > $(REPORTS)/7_gds.log 2>&1 || { tail -20 $(REPORTS)/7_gds.log; exit 1; }

# REVISION B
# The ECO runs on the routed base with the revision's constraints, so its results sit in a folder of their own.
ECO_RESULTS := build/$(BUILD_NAME)_eco
ECO_SDC ?= constraints/func_eco.sdc
ECO_REPORTS := $(ECO_RESULTS)/reports
.PHONY: eco eco-report eco-report-cases eco-equiv
eco: $(ECO_RESULTS)/eco.gds

# A grade's build may name its own ECO settings (ECO_SETTINGS); the base's names none. The settings of its flow
# (FLOW_SETTINGS, FLOW_INPUTS) are read by every script too, so all of them are inputs here.
ECO_SETTINGS ?=
$(ECO_RESULTS)/eco_route.odb: $(RESULTS)/6_final.odb flow/eco.tcl flow/setup.tcl $(ECO_SDC) constraints/func_eco.sdc constraints/func.sdc \
  $(ECO_SETTINGS) $(FLOW_SETTINGS) $(FLOW_INPUTS)
	@mkdir -p $(ECO_REPORTS)
	DB_IN=$< SDC_FILE=$(ECO_SDC) RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) ECO_SETTINGS=$(ECO_SETTINGS) \
	  $(PNR_CMD) flow/eco.tcl > $(ECO_REPORTS)/eco.log 2>&1 || { tail -20 $(ECO_REPORTS)/eco.log; exit 1; }
	@grep -E "^(revision|hold buffers|export registers|exp_ready route|enable gate|repair may|rerouting|router violations|worst)" $(ECO_REPORTS)/eco.log

# The new wires crowd their neighbours, so the routed revision goes through the fix stage on its own extraction.
$(ECO_RESULTS)/eco.odb: $(ECO_RESULTS)/eco_route.odb flow/fix.tcl flow/setup.tcl $(ECO_SDC) $(FLOW_SETTINGS) $(FLOW_INPUTS)
	DB_IN=$< FIX_STAGE=eco SDC_FILE=$(ECO_SDC) RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) \
	  FIX_SPEF_SLOW=$(ECO_RESULTS)/eco_route.spef FIX_SPEF_FAST=$(ECO_RESULTS)/eco_route.spef \
	  $(PNR_CMD) flow/fix.tcl > $(ECO_REPORTS)/eco_fix.log 2>&1 || { tail -20 $(ECO_REPORTS)/eco_fix.log; exit 1; }
	@grep -E "^(before|after|fix changes|rerouting|router violations)" $(ECO_REPORTS)/eco_fix.log

$(ECO_RESULTS)/eco_route.def $(ECO_RESULTS)/eco_route.v $(ECO_RESULTS)/eco_route.spef: $(ECO_RESULTS)/eco_route.odb ;
$(ECO_RESULTS)/eco.def $(ECO_RESULTS)/eco.v $(ECO_RESULTS)/eco.spef: $(ECO_RESULTS)/eco.odb ;

$(ECO_RESULTS)/eco.gds: $(ECO_RESULTS)/eco.odb scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd def=$(ECO_RESULTS)/eco.def -rd gds=$@ > $(ECO_REPORTS)/eco_gds.log 2>&1 || { tail -20 $(ECO_REPORTS)/eco_gds.log; exit 1; }

# Instances added, removed, resized and moved against the base, and its clock tree, which must not change. A grade's
# build may let the registers on the tree change threshold flavour in place (ECO_REPORT_OPTIONS).
ECO_REPORT_OPTIONS ?=
eco-report: $(ECO_RESULTS)/eco.def
	python3 scripts/eco_report.py $(RESULTS)/6_final.def $< --moved-pins 'exp_*' $(ECO_REPORT_OPTIONS) > $(ECO_REPORTS)/eco_report.txt || { cat $(ECO_REPORTS)/eco_report.txt; exit 1; }
	@cat $(ECO_REPORTS)/eco_report.txt

# The report must reject a revision that moves a clock buffer and changes too many cells.
eco-report-cases:
	@mkdir -p $(REPORTS)
	! python3 scripts/eco_report.py tests/cases/eco_base.def tests/cases/eco_bad.def > $(REPORTS)/eco_report_cases.log 2>&1
	@grep FAIL $(REPORTS)/eco_report_cases.log
	python3 scripts/eco_report.py tests/cases/eco_base.def tests/cases/eco_swapped.def --limit 50 --sink-flavours \
	  > $(REPORTS)/eco_report_swapped.log 2>&1 || { cat $(REPORTS)/eco_report_swapped.log; exit 1; }
	! python3 scripts/eco_report.py tests/cases/eco_base.def tests/cases/eco_swapped.def --limit 50 \
	  > $(REPORTS)/eco_report_swapped_refused.log 2>&1
	! python3 scripts/eco_report.py tests/cases/eco_base.def tests/cases/eco_swapped_bad.def --limit 50 --sink-flavours \
	  > $(REPORTS)/eco_report_swapped_bad.log 2>&1
	@grep FAIL $(REPORTS)/eco_report_swapped_refused.log $(REPORTS)/eco_report_swapped_bad.log

eco-equiv: $(ECO_RESULTS)/eco.v
	$(EQUIV_CMD) $< $(ECO_RESULTS)/equiv > $(ECO_REPORTS)/equiv.log 2>&1 || { tail -20 $(ECO_REPORTS)/equiv.log; exit 1; }
	@tail -3 $(ECO_REPORTS)/equiv.log

# The revision's timing on sign-off's extraction, one corner a session: the clock arrivals of the registers that
# exp_ready enables against the core's mean, and the worst slack from exp_ready, to the export outputs and overall.
ECO_SIGNOFF_CONFIG ?= signoff/$(DESIGN)_eco.toml
ECO_RC := build/signoff/eco_rc$(GRADE_SUFFIX)
EXPORT_DEF ?= $(ECO_RESULTS)/eco.def
EXPORT_RC ?= $(ECO_RC)
EXPORT_SDC ?= $(ECO_SDC)
EXPORT_REPORTS ?= $(ECO_REPORTS)
.PHONY: export-timing export-timing-SS export-timing-FF
$(ECO_RC)/parasitics/SS.spef: $(ECO_RESULTS)/eco.def
	signoff run $(ECO_SIGNOFF_CONFIG) --only parasitics --out $(ECO_RC) -j $(THREADS) > $(ECO_REPORTS)/eco_rc.log 2>&1 || { tail -20 $(ECO_REPORTS)/eco_rc.log; exit 1; }
$(ECO_RC)/parasitics/FF.spef: $(ECO_RC)/parasitics/SS.spef ;

export-timing: export-timing-SS export-timing-FF
export-timing-SS export-timing-FF: export-timing-%: $(EXPORT_DEF) $(EXPORT_RC)/parasitics/%.spef scripts/export_timing.tcl
	@mkdir -p $(EXPORT_REPORTS)
	DEF_IN=$(EXPORT_DEF) SPEF_IN=$(EXPORT_RC)/parasitics/$*.spef SDC_FILE=$(EXPORT_SDC) EXPORT_CORNER=$* \
	  $(PNR_CMD) scripts/export_timing.tcl > $(EXPORT_REPORTS)/export_timing_$*.log 2>&1 \
	  || { tail -20 $(EXPORT_REPORTS)/export_timing_$*.log; exit 1; }
	@grep -E "^(export timing|arrival|worst)" $(EXPORT_REPORTS)/export_timing_$*.log

# REVISION C
# A functional change in metal only. The patches in eco/revision_c/ are applied to a copy of the RTL, testbench and
# model, whose synthesis is the reference of the equivalence check. The change itself is mapped onto the base's spare
# cells on the base's routed layout, and only the changed nets are routed, on M2 to M5.
METAL_RESULTS := build/$(DESIGN)_metal
METAL_REPORTS := $(METAL_RESULTS)/reports
METAL_SRC := $(METAL_RESULTS)/src
METAL_PATCHES := $(wildcard $(addprefix eco/revision_c/,rtl.patch model.patch tb.patch))
METAL_COPY := rtl tb model sim tests design.json
.PHONY: metal-src metal-synth metal metal-report metal-report-cases metal-equiv metal-bench
metal-src: $(METAL_RESULTS)/design.json
metal-synth: $(METAL_RESULTS)/1_synth.v
metal: $(METAL_RESULTS)/metal.gds

$(METAL_RESULTS)/src.stamp: FORCE
	$(call stamp,$(METAL_PATCHES) $(shell find $(METAL_COPY) -type f | sort),$(METAL_COPY))

# The copy's design description names the copy's files; the bench's data stay where the bench looks for them.
$(METAL_RESULTS)/design.json: $(METAL_RESULTS)/src.stamp
	rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	cp -r $(METAL_COPY) $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do patch -p1 -s -d $(METAL_SRC) < $$patch || exit 1; done
	python3 scripts/copy_design.py $(METAL_SRC) > $@

METAL_RTL_FILES = $(sort $(wildcard $(METAL_SRC)/rtl/*.sv))
$(METAL_RESULTS)/1_synth.stamp: $(METAL_RESULTS)/design.json FORCE
	$(call stamp,$< $(METAL_RTL_FILES) $(SDC_FILE) tools/synth.tcl,$(SYNTH_SETTINGS))

$(METAL_RESULTS)/1_synth.v: REPORTS := $(METAL_REPORTS)
$(METAL_RESULTS)/1_synth.v: $(METAL_RESULTS)/1_synth.stamp
	@mkdir -p $(METAL_REPORTS)
	SDC_FILE=$(SDC_FILE) RTL_FILES="$(METAL_RTL_FILES)" SYNTH_NETLIST=$@ SYNTH_REPORTS=$(METAL_REPORTS) \
	  $(SYNTH_CMD) > $(METAL_REPORTS)/1_synth.log 2>&1 || { tail -20 $(METAL_REPORTS)/1_synth.log; exit 1; }

# The layout stages of a metal-only change. Arguments: the results folder, the start (its database, DEF and extraction
# share one stem), the constraints and the targets' prefix. The constraints reach the router only through the
# recipes, since an SDC_FILE set for a target would reach the start's own stages too, whose stamps hash it.
define metal_layout
.PHONY: $(4) $(4)-report $(4)-equiv
$(4): $(1)/metal.gds

# Cone mapping and rewiring on the start's database. Every start cell that the change taps is held to the base's DEF.
$(1)/metal_edit.def: $(2).odb $(2).spef $(RESULTS)/6_final.def flow/metal.tcl flow/setup.tcl scripts/check_taps.py \
  $(3) constraints/func.sdc
	@mkdir -p $(1)/reports
	DB_IN=$(2).odb BASE_SPEF=$(2).spef SDC_FILE=$(3) RESULTS_DIR=$(1) REPORTS_DIR=$(1)/reports \
	  $$(PNR_CMD) flow/metal.tcl > $(1)/reports/metal.log 2>&1 || { tail -20 $(1)/reports/metal.log; exit 1; }
	@grep -E "^(before|anchor|tapped|spare|changed nets)" $(1)/reports/metal.log
	python3 scripts/check_taps.py $(RESULTS)/6_final.def $(1)/metal_taps.txt

$(1)/metal_nets.txt $(1)/metal_taps.txt: $(1)/metal_edit.def ;

# The changed nets are routed in a session of their own, from the DEF, with every other net held.
$(1)/metal_scratch.def: $(1)/metal_edit.def $(1)/metal_nets.txt flow/metal_route.tcl
	DEF_IN=$$< CHANGED_NETS=$(1)/metal_nets.txt DEF_OUT=$$@ REPORTS_DIR=$(1)/reports \
	  $$(PNR_CMD) flow/metal_route.tcl > $(1)/reports/metal_route.log 2>&1 || { tail -20 $(1)/reports/metal_route.log; exit 1; }
	@grep -E "^(held nets|router violations)" $(1)/reports/metal_route.log

$(1)/metal_spliced.def: $(1)/metal_edit.def $(1)/metal_scratch.def scripts/splice_def.py
	python3 scripts/splice_def.py $$< $(1)/metal_scratch.def $(1)/metal_nets.txt $$@

$(1)/metal.odb: $(1)/metal_spliced.def flow/metal_final.tcl flow/setup.tcl $(3) constraints/func.sdc
	DEF_IN=$$< SDC_FILE=$(3) RESULTS_DIR=$(1) REPORTS_DIR=$(1)/reports \
	  $$(PNR_CMD) flow/metal_final.tcl > $(1)/reports/metal_final.log 2>&1 || { tail -20 $(1)/reports/metal_final.log; exit 1; }
	@grep -E "^after" $(1)/reports/metal_final.log

$(1)/metal.def $(1)/metal.v $(1)/metal.spef: $(1)/metal.odb ;

$(1)/metal.gds: $(1)/metal.odb scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd def=$(1)/metal.def -rd gds=$$@ > $(1)/reports/metal_gds.log 2>&1 || { tail -20 $(1)/reports/metal_gds.log; exit 1; }

# Cells, masks, spares and timing against the start.
$(4)-report: $(1)/metal.def
	python3 scripts/metal_report.py $(2).def $$< --logs $(1)/reports/metal.log \
	  $(1)/reports/metal_final.log > $(1)/reports/metal_report.txt || { cat $(1)/reports/metal_report.txt; exit 1; }
	@cat $(1)/reports/metal_report.txt

# The layout against the patched RTL, with the patched copy's synthesis as the hints, since the reference's internal
# names follow the patched RTL.
$(4)-equiv: $(1)/metal.v $(METAL_RESULTS)/1_synth.v
	RTL_FILES="$$(METAL_RTL_FILES)" SYNTH_REPORTS=$(METAL_REPORTS) $$(EQUIV_CMD) $$< $(1)/equiv > $(1)/reports/equiv.log 2>&1 || { tail -20 $(1)/reports/equiv.log; exit 1; }
	@tail -3 $(1)/reports/equiv.log
endef

# Revision C: the change on the base's routed layout, with the base's constraints.
METAL_START ?= $(RESULTS)/6_final
METAL_SDC ?= constraints/func.sdc
$(eval $(call metal_layout,$(METAL_RESULTS),$(METAL_START),$(METAL_SDC),metal))

# The report must reject a change that adds a cell or moves one, and the taps' check a tapped cell that was resized
# and one whose pin was rewired.
metal-report-cases:
	@mkdir -p $(REPORTS)
	! python3 scripts/metal_report.py tests/cases/metal_base.def tests/cases/metal_added.def > $(REPORTS)/metal_report_added.log 2>&1
	@grep "FAIL .*added" $(REPORTS)/metal_report_added.log
	! python3 scripts/metal_report.py tests/cases/metal_base.def tests/cases/metal_moved.def > $(REPORTS)/metal_report_moved.log 2>&1
	@grep "FAIL .*moved" $(REPORTS)/metal_report_moved.log
	python3 scripts/check_taps.py tests/cases/metal_base.def tests/cases/taps_good.txt > $(REPORTS)/taps_good.log 2>&1 \
	  || { cat $(REPORTS)/taps_good.log; exit 1; }
	! python3 scripts/check_taps.py tests/cases/metal_base.def tests/cases/taps_bad.txt > $(REPORTS)/taps_bad.log 2>&1
	@grep "FAIL tapped cell data_gate: .*AND2x2_ASAP7_75t_R here" $(REPORTS)/taps_bad.log
	@grep "FAIL tapped cell first_flop: pin D" $(REPORTS)/taps_bad.log

# Every run of revision C's bench, in the four-state simulator.
metal-bench: $(METAL_RESULTS)/design.json
	tests/run_bench_sim.sh $< $(METAL_RESULTS)/bench_sim

# REVISION D
# Revision C's change on revision B's routed layout: revision B's pins, constraints and budgets, with revision C's
# patched copy as the reference. It is built with the base's sources alone.
ECO_METAL_RESULTS := build/$(DESIGN)_eco_metal
ifeq ($(GRADE),base)
$(eval $(call metal_layout,$(ECO_METAL_RESULTS),$(ECO_RESULTS)/eco,constraints/func_eco.sdc,eco-metal))
endif

# Sign-off's extraction of revision D, which its export timing and path groups read beside revision B's:
# make export-timing EXPORT_DEF=$(ECO_METAL_RESULTS)/metal.def EXPORT_RC=$(ECO_METAL_RC) EXPORT_REPORTS=...
ECO_METAL_RC := build/signoff/eco_metal_rc
$(ECO_METAL_RC)/parasitics/SS.spef: $(ECO_METAL_RESULTS)/metal.def
	@mkdir -p $(ECO_METAL_RESULTS)/reports
	signoff run signoff/ginan_vs_eco_metal.toml --only parasitics --out $(ECO_METAL_RC) -j $(THREADS) \
	  > $(ECO_METAL_RESULTS)/reports/eco_metal_rc.log 2>&1 || { tail -20 $(ECO_METAL_RESULTS)/reports/eco_metal_rc.log; exit 1; }
$(ECO_METAL_RC)/parasitics/FF.spef: $(ECO_METAL_RC)/parasitics/SS.spef ;

# FASTER GRADE
# The grade's sources are revision C's patched copy, with the grade's own patches (fast/*.patch) and modules
# (fast/rtl/) laid over it, so that rtl/ and every released build read the released sources alone. Its stages run in
# a make of their own with GRADE=fast (fast/grade.mk), which reads the copy's file list: make fast-place, fast-final
# and so on.
FAST_RESULTS := build/$(DESIGN)_fast
FAST_SRC := $(FAST_RESULTS)/src
FAST_RTL := $(sort $(wildcard fast/rtl/*.sv))
FAST_PATCHES := $(sort $(wildcard fast/*.patch))
FAST_PERIOD_NS := 0.833
.PHONY: fast-src
fast-src: $(FAST_RESULTS)/design.json

$(FAST_RESULTS)/src.stamp: FORCE
	$(call stamp,$(METAL_PATCHES) $(FAST_PATCHES) $(FAST_RTL) scripts/copy_design.py $(shell find $(METAL_COPY) -type f | sort),$(METAL_COPY) $(FAST_PERIOD_NS))

$(FAST_RESULTS)/design.json: $(FAST_RESULTS)/src.stamp
	rm -rf $(FAST_SRC) && mkdir -p $(FAST_SRC)
	cp -r $(METAL_COPY) $(FAST_SRC)/
	for patch in $(METAL_PATCHES) $(FAST_PATCHES); do patch -p1 -s -d $(FAST_SRC) < $$patch || exit 1; done
	$(if $(FAST_RTL),cp $(FAST_RTL) $(FAST_SRC)/rtl/)
	python3 scripts/copy_design.py $(FAST_SRC) --period-ns $(FAST_PERIOD_NS) --sdc constraints/func_fast.sdc \
	  --add $(filter-out $(RTL_FILES),$(FAST_RTL:fast/%=%)) > $@.new && mv $@.new $@

# make passes no -o to a make below it: to keep a stage as it is, call make GRADE=fast -o FILE TARGET once the sources
# are there.
fast-%: fast-src FORCE
	$(MAKE) GRADE=fast $*

# HAND-OFF VIEWS
# Each revision's views go into a folder of their own. The layout, netlist and extraction are copied from the
# revision's results. The abstract, both modes' constraints and the timing views are written from its database, the
# timing views one corner a session.
HANDOFF := $(RESULTS)/handoff
HANDOFF_LOGS := $(REPORTS)/handoff
HANDOFF_CORNERS := SS FF TT
NOTCH_CMD := klayout -zz -r scripts/check_notch.py
LIB_FILES_SS := $(SLOW_LIB_FILES)
LIB_FILES_FF := $(FAST_LIB_FILES)
LIB_FILES_TT := $(TYPICAL_LIB_FILES)

# The clk period that the read-back expects: the build's design description's in a functional mode, scan shift's in
# a shift mode.
SHIFT_PERIOD_PS := 10000
handoff_clock_ps = $(shell python3 -c 'import json, sys; \
  print(*[round(clock["period_ns"] * 1000) for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "clk"])' \
  $(HANDOFF_DESCRIPTION))
handoff_period = $(if $(filter shift%,$(1)),$(SHIFT_PERIOD_PS),$(handoff_clock_ps))
# The constraints file that the views of a mode are written from, as flow/handoff.tcl chooses it.
handoff_sdc = $(or $(HANDOFF_SDC_$(1)),constraints/$(1).sdc)

# Arguments: the revision, its results folder, its final stage and its modes. The first mode gives the timing views.
define handoff_views
handoff-$(1): $(addprefix $(HANDOFF)/$(1)/$(DESIGN),.gds .v .spef .lef $(HANDOFF_CORNERS:%=_%.lib) $(4:%=_%.sdc))

$(addprefix $(HANDOFF)/$(1)/$(DESIGN),.gds .v .spef): $(HANDOFF)/$(1)/$(DESIGN).%: $(2)/$(3).%
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(DESIGN).lef: $(2)/$(3).odb $(2)/$(3).spef flow/handoff.tcl
	@mkdir -p $$(@D) $(HANDOFF_LOGS)/$(1)
	HANDOFF_VIEW=lef HANDOFF_DB=$(2)/$(3).odb HANDOFF_SPEF=$(2)/$(3).spef HANDOFF_DIR=$$(@D) \
	  CORNER_LIB_FILES="$(SLOW_LIB_FILES)" \
	  $(PNR_CMD) flow/handoff.tcl > $(HANDOFF_LOGS)/$(1)/lef.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(1)/lef.log; exit 1; }

# The constraints' stamp hashes every constraints file and names the file that each mode reads (HANDOFF_SDC_MODE, or
# constraints/MODE.sdc), so that the views are written again when either changes, the file's date aside.
$(HANDOFF)/$(1)/constraints.stamp: FORCE
	$$(call stamp,$(sort $(wildcard constraints/*.sdc) $(foreach mode,$(4),$(call handoff_sdc,$(mode)))),$(foreach mode,$(4),$(mode)=$(call handoff_sdc,$(mode))))

$(HANDOFF)/$(1)/$(DESIGN)_%.sdc: $(2)/$(3).odb $(2)/$(3).spef flow/handoff.tcl $(HANDOFF)/$(1)/constraints.stamp
	@mkdir -p $$(@D) $(HANDOFF_LOGS)/$(1)
	HANDOFF_VIEW=sdc HANDOFF_MODE=$$* HANDOFF_DB=$(2)/$(3).odb HANDOFF_SPEF=$(2)/$(3).spef HANDOFF_DIR=$$(@D) \
	  CORNER_LIB_FILES="$(SLOW_LIB_FILES)" \
	  $(PNR_CMD) flow/handoff.tcl > $(HANDOFF_LOGS)/$(1)/sdc_$$*.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(1)/sdc_$$*.log; exit 1; }

$(HANDOFF)/$(1)/$(DESIGN)_%.lib: $(2)/$(3).odb $(2)/$(3).spef flow/handoff.tcl $(HANDOFF)/$(1)/constraints.stamp
	@mkdir -p $$(@D) $(HANDOFF_LOGS)/$(1)
	HANDOFF_VIEW=lib HANDOFF_MODE=$(firstword $(4)) HANDOFF_CORNER=$$* HANDOFF_DB=$(2)/$(3).odb \
	  HANDOFF_SPEF=$(2)/$(3).spef HANDOFF_DIR=$$(@D) CORNER_LIB_FILES="$$(LIB_FILES_$$*)" \
	  $(PNR_CMD) flow/handoff.tcl > $(HANDOFF_LOGS)/$(1)/lib_$$*.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(1)/lib_$$*.log; exit 1; }
	@grep -E "^worst slack" $(HANDOFF_LOGS)/$(1)/lib_$$*.log

# READ-BACK
# The layout and the abstract must leave the notch free. The abstract and every corner's timing view are read into the
# router, the netlist is held against the extraction, and each mode's constraints go into the timer with both, where
# clk must run at the mode's period.
handoff-check-$(1): handoff-check-$(1)-views $(4:%=handoff-check-$(1)-%)

handoff-check-$(1)-views: handoff-$(1)
	$(NOTCH_CMD) -rd layout=$(HANDOFF)/$(1)/$(DESIGN).gds > $(HANDOFF_LOGS)/$(1)/check_notch.log 2>&1 \
	  || { cat $(HANDOFF_LOGS)/$(1)/check_notch.log; exit 1; }
	@tail -1 $(HANDOFF_LOGS)/$(1)/check_notch.log
	DESIGN=$(DESIGN) ABSTRACT_LEF=$(HANDOFF)/$(1)/$(DESIGN).lef \
	  ABSTRACT_LIBS="$(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/$(DESIGN)_%.lib)" \
	  $(PNR_CMD) scripts/check_abstract.tcl > $(HANDOFF_LOGS)/$(1)/check_abstract.log 2>&1 \
	  || { grep -E "^FAIL" $(HANDOFF_LOGS)/$(1)/check_abstract.log | head -20; tail -3 $(HANDOFF_LOGS)/$(1)/check_abstract.log; exit 1; }
	@grep -E "^(size|LEF signal|  |obstructions|ok)" $(HANDOFF_LOGS)/$(1)/check_abstract.log
	python3 scripts/check_handoff.py nets $(HANDOFF)/$(1)/$(DESIGN).v $(HANDOFF)/$(1)/$(DESIGN).spef

handoff-check-$(1)-%: $(HANDOFF)/$(1)/$(DESIGN)_%.sdc $(HANDOFF)/$(1)/$(DESIGN).v $(HANDOFF)/$(1)/$(DESIGN).spef
	DESIGN=$(DESIGN) HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(DESIGN).v HANDOFF_SPEF=$(HANDOFF)/$(1)/$(DESIGN).spef \
	  HANDOFF_SDC=$$< $(PNR_CMD) scripts/check_constraints.tcl > $(HANDOFF_LOGS)/$(1)/check_$$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/$(1)/check_$$*.log; exit 1; }
	python3 scripts/check_handoff.py timer $(HANDOFF_LOGS)/$(1)/check_$$*.log --period clk=$$(call handoff_period,$$*)
endef

# Revision B's and C's views are made once their stages have run. The faster grade's build makes the grade's alone,
# its revision B's from the ECO on the grade's layout.
ifeq ($(GRADE),fast)
HANDOFF_DESCRIPTION := $(FAST_RESULTS)/design.json
HANDOFF_REVISIONS := fast $(if $(wildcard $(ECO_RESULTS)/eco.odb),revision_b)
$(eval $(call handoff_views,fast,$(RESULTS),6_final,func shift))
$(eval $(call handoff_views,revision_b,$(ECO_RESULTS),eco,func_eco shift_eco))
else
HANDOFF_DESCRIPTION := design.json
HANDOFF_REVISIONS := base $(if $(wildcard $(ECO_RESULTS)/eco.odb),revision_b) \
  $(if $(wildcard $(METAL_RESULTS)/metal.odb),revision_c) $(if $(wildcard $(ECO_METAL_RESULTS)/metal.odb),revision_d)
$(eval $(call handoff_views,base,$(RESULTS),6_final,func shift))
$(eval $(call handoff_views,revision_b,$(ECO_RESULTS),eco,func_eco shift_eco))
$(eval $(call handoff_views,revision_c,$(METAL_RESULTS),metal,func shift))
$(eval $(call handoff_views,revision_d,$(ECO_METAL_RESULTS),metal,func_eco shift_eco))
endif
.PHONY: handoff handoff-check handoff-check-cases $(foreach revision,$(HANDOFF_REVISIONS),handoff-$(revision) \
  handoff-check-$(revision) handoff-check-$(revision)-views)
handoff: $(HANDOFF_REVISIONS:%=handoff-%)
handoff-check: $(HANDOFF_REVISIONS:%=handoff-check-%)

$(RESULTS)/6_final.spef: $(RESULTS)/6_final.odb ;

# The faster grade drops into the base's slot: its abstract must have the base's outline, pins and obstructions.
BASE_ABSTRACT := build/$(DESIGN)/handoff/base/$(DESIGN).lef
FAST_ABSTRACT := build/$(DESIGN)_fast/handoff/fast/$(DESIGN).lef
.PHONY: abstract-compare abstract-compare-eco abstract-compare-cases
abstract-compare: $(BASE_ABSTRACT) $(FAST_ABSTRACT)
	python3 scripts/compare_abstracts.py $^

# The grade's revision B drops into revision B's slot in the same way.
BASE_ECO_ABSTRACT := build/$(DESIGN)/handoff/revision_b/$(DESIGN).lef
FAST_ECO_ABSTRACT := build/$(DESIGN)_fast/handoff/revision_b/$(DESIGN).lef
abstract-compare-eco: $(BASE_ECO_ABSTRACT) $(FAST_ECO_ABSTRACT)
	python3 scripts/compare_abstracts.py $^

# Revision D keeps revision B's abstract.
ECO_METAL_ABSTRACT := build/$(DESIGN)/handoff/revision_d/$(DESIGN).lef
.PHONY: abstract-compare-eco-metal
abstract-compare-eco-metal: $(BASE_ECO_ABSTRACT) $(ECO_METAL_ABSTRACT)
	python3 scripts/compare_abstracts.py $^

# The comparison must reject an abstract with another size and a moved pin.
abstract-compare-cases:
	@mkdir -p $(REPORTS)
	! python3 scripts/compare_abstracts.py tests/cases/abstract/base.lef tests/cases/abstract/moved.lef \
	  > $(REPORTS)/abstract_compare_cases.log 2>&1
	@grep FAIL $(REPORTS)/abstract_compare_cases.log

# Each read-back must reject its own bad case: a wire in the notch, pins missing on either side and obstructions in the
# notch, a net without parasitics, constraints that name objects the netlist lacks, and clean constraints whose clk
# runs at the base's 952 ps where the grade's 833 ps is expected. The same constraints must pass at 952 ps, so that
# the period alone fails them.
CASES := tests/cases
handoff-check-cases:
	@mkdir -p $(HANDOFF_LOGS)
	! $(NOTCH_CMD) -rd layout=$(CASES)/notch_bad.def > $(HANDOFF_LOGS)/cases_notch.log 2>&1
	@grep FAIL $(HANDOFF_LOGS)/cases_notch.log
	! DESIGN=$(DESIGN) ABSTRACT_LEF=$(CASES)/handoff_bad.lef ABSTRACT_LIBS=$(CASES)/handoff_bad.lib \
	  $(PNR_CMD) scripts/check_abstract.tcl > $(HANDOFF_LOGS)/cases_abstract.log 2>&1
	@grep FAIL $(HANDOFF_LOGS)/cases_abstract.log
	! python3 scripts/check_handoff.py nets $(CASES)/handoff_bad.v $(CASES)/handoff_bad.spef > $(HANDOFF_LOGS)/cases_nets.log 2>&1
	@grep FAIL $(HANDOFF_LOGS)/cases_nets.log
	DESIGN=$(DESIGN) HANDOFF_NETLIST=$(CASES)/handoff_bad.v HANDOFF_SDC=$(CASES)/handoff_bad.sdc \
	  $(PNR_CMD) scripts/check_constraints.tcl > $(HANDOFF_LOGS)/cases_timer.log 2>&1
	! python3 scripts/check_handoff.py timer $(HANDOFF_LOGS)/cases_timer.log --period clk=952 \
	  > $(HANDOFF_LOGS)/cases_constraints.log 2>&1
	@grep FAIL $(HANDOFF_LOGS)/cases_constraints.log
	DESIGN=$(DESIGN) HANDOFF_NETLIST=$(CASES)/handoff_bad.v HANDOFF_SDC=$(CASES)/handoff_period.sdc \
	  $(PNR_CMD) scripts/check_constraints.tcl > $(HANDOFF_LOGS)/cases_period_timer.log 2>&1
	python3 scripts/check_handoff.py timer $(HANDOFF_LOGS)/cases_period_timer.log --period clk=952 \
	  > $(HANDOFF_LOGS)/cases_period_same.log 2>&1 || { cat $(HANDOFF_LOGS)/cases_period_same.log; exit 1; }
	! python3 scripts/check_handoff.py timer $(HANDOFF_LOGS)/cases_period_timer.log --period clk=833 \
	  > $(HANDOFF_LOGS)/cases_period.log 2>&1
	@grep FAIL $(HANDOFF_LOGS)/cases_period.log

# EQUIVALENCE
# The last netlist of the flow is proved equal to the RTL.
EQUIV_NETLIST ?= $(RESULTS)/6_final.v
equiv: $(EQUIV_NETLIST)
	$(EQUIV_CMD) $< $(RESULTS)/equiv > $(REPORTS)/equiv.log 2>&1 || { tail -20 $(REPORTS)/equiv.log; exit 1; }
	@tail -3 $(REPORTS)/equiv.log

# EARLY SIGN-OFF
# Constraints and taps on the placed design, in every mode and corner.
early: $(RESULTS)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(RESULTS)/early -j $(THREADS) > $(REPORTS)/early.log 2>&1 || { tail -20 $(REPORTS)/early.log; exit 1; }
	@tail -1 $(REPORTS)/early.log

# PICTURE AND CHECKS
# The picture is drawn by the layout viewer, because the timer's own image writer fails on this machine.
$(RESULTS)/place.png: $(RESULTS)/3_place.odb
	$(PICTURE_CMD) -rd def=$(RESULTS)/3_place.def -rd image=$@ > $(REPORTS)/picture.log 2>&1

$(RESULTS)/route.png: $(RESULTS)/6_final.odb
	$(PICTURE_CMD) -rd def=$(RESULTS)/6_final.def -rd wires=1 -rd image=$@ > $(REPORTS)/picture_route.log 2>&1

# The floorplan's structure on the routed layout: cells by unit, macros by kind, pins by interface, for the README.
$(RESULTS)/structure.png: $(RESULTS)/6_final.odb scripts/picture.py
	$(PICTURE_CMD) -rd def=$(RESULTS)/6_final.def -rd structure=1 -rd image=$@ > $(REPORTS)/picture_structure.log 2>&1 \
	  || { tail -20 $(REPORTS)/picture_structure.log; exit 1; }
	@cat $(REPORTS)/picture_structure.log

eco-structure-picture: $(ECO_RESULTS)/structure.png
$(ECO_RESULTS)/structure.png: $(ECO_RESULTS)/eco.odb scripts/picture.py
	$(PICTURE_CMD) -rd def=$(ECO_RESULTS)/eco.def -rd structure=1 -rd image=$@ > $(ECO_REPORTS)/picture_structure.log 2>&1 \
	  || { tail -20 $(ECO_REPORTS)/picture_structure.log; exit 1; }
	@cat $(ECO_REPORTS)/picture_structure.log

# Track use of the routed wires in 5 um tiles, the highest over M2 to M7.
$(RESULTS)/congestion.png: $(RESULTS)/6_final.odb scripts/congestion.py
	klayout -zz -r scripts/congestion.py -rd def=$(RESULTS)/6_final.def -rd image=$@ > $(REPORTS)/congestion.log 2>&1
	@cat $(REPORTS)/congestion.log

check: $(RESULTS)/3_place.odb
	DEF_IN=$(RESULTS)/3_place.def $(CHECK_CMD) scripts/check_floorplan.tcl

# The routed layout is held to a looser utilization bound than the placed one (see the script).
check-routed: $(RESULTS)/6_final.odb
	DEF_IN=$(RESULTS)/6_final.def CHECK_STAGE=routed $(CHECK_CMD) scripts/check_floorplan.tcl

# Revision B's routed layout, whose export pins stand on the north edge of the west leg, as revision D starts from it.
.PHONY: check-eco
check-eco: $(ECO_RESULTS)/eco.odb
	DEF_IN=$(ECO_RESULTS)/eco.def CHECK_STAGE=routed EXPORT_PINS=north $(CHECK_CMD) scripts/check_floorplan.tcl

# The check must reject a floorplan that breaks its rules, a broken supply grid, a channel without spares, and an
# export pin off the north edge under revision B's rule.
check-cases:
	@mkdir -p $(REPORTS)
	! DEF_IN=tests/cases/floorplan_bad.def $(CHECK_CMD) scripts/check_floorplan.tcl > $(REPORTS)/check_cases.log 2>&1
	@grep FAIL $(REPORTS)/check_cases.log
	! DEF_IN=tests/cases/grid_bad.def $(CHECK_CMD) scripts/check_floorplan.tcl > $(REPORTS)/check_grid_cases.log 2>&1
	@grep "FAIL supply: VDD .* instance pins without a path" $(REPORTS)/check_grid_cases.log
	@grep "FAIL supply: VSS .* instance pins without a path" $(REPORTS)/check_grid_cases.log
	! DEF_IN=tests/cases/spares_bad.def $(CHECK_CMD) scripts/check_floorplan.tcl > $(REPORTS)/check_spares_cases.log 2>&1
	@grep "FAIL spare reach: .* um of route from the nearest spare group, above 25 um" $(REPORTS)/check_spares_cases.log
	! DEF_IN=tests/cases/pins_north_bad.def EXPORT_PINS=north $(CHECK_CMD) scripts/check_floorplan.tcl \
	  > $(REPORTS)/check_pins_cases.log 2>&1
	@grep "FAIL 1 pin faults: {exp_ready off the north edge}" $(REPORTS)/check_pins_cases.log

# CLOCK TREE FIGURES
# Arrival, insertion delay and skew of both clocks on the routed layout, each corner timed in a session of its own.
CLOCK_DEF ?= $(RESULTS)/6_final.def
CLOCK_SPEF ?= $(RESULTS)/6_final.spef
.PHONY: clock-report clock-report-SS clock-report-FF clock-report-cases
clock-report: clock-report-SS clock-report-FF

clock-report-SS clock-report-FF: clock-report-%: $(CLOCK_DEF) $(CLOCK_SPEF)
	@mkdir -p $(REPORTS)
	DEF_IN=$(CLOCK_DEF) SPEF_IN=$(CLOCK_SPEF) CLOCK_CORNER=$* $(CLOCK_REPORT_CMD) scripts/clock_report.tcl \
	  > $(REPORTS)/clock_$*.log 2>&1 || { grep -E "^(ok|FAIL|clock) " $(REPORTS)/clock_$*.log; tail -3 $(REPORTS)/clock_$*.log; exit 1; }
	@grep -E "^(ok|FAIL|clock) " $(REPORTS)/clock_$*.log

# The report must reject a layout whose clock net is cut from its port.
clock-report-cases:
	@mkdir -p $(REPORTS)
	! DEF_IN=tests/cases/clock_cut.def SPEF_IN=tests/cases/clock_cut.spef SDC_FILE=tests/cases/clock_cut.sdc \
	  $(CLOCK_REPORT_CMD) scripts/clock_report.tcl > $(REPORTS)/clock_report_cases.log 2>&1
	@grep "^FAIL clk SS: no register" $(REPORTS)/clock_report_cases.log

# STAGE SLACK
# Setup slack at SS of every stage of both slots, the collector, the export port and the macro paths, with the count
# of endpoints below zero, on the placed layout (or a routed one with STAGE_SPEF).
STAGE_DEF ?= $(RESULTS)/3_place.def
STAGE_SPEF ?=
STAGE_LOG ?= $(REPORTS)/stage_slack.log
.PHONY: stage-slack
stage-slack: $(STAGE_DEF)
	@mkdir -p $(dir $(STAGE_LOG))
	DEF_IN=$(STAGE_DEF) SPEF_IN=$(STAGE_SPEF) $(CHECK_CMD) scripts/stage_slack.tcl > $(STAGE_LOG) 2>&1 \
	  || { grep -E "^FAIL" $(STAGE_LOG); tail -3 $(STAGE_LOG); exit 1; }
	@sed -n '/^stage slack:/,$$p' $(STAGE_LOG)

# PATH GROUPS
# The five worst pairs of start and end modules, setup at SS and hold at FF, each corner timed in a session of its
# own on sign-off's extraction of the routed layout, which the fix stage reads too.
# PATH_SCAN_EN=held keeps scan_en at 0 as sign-off's mode func does; the flow's reading leaves it free.
# A revision is read with PATH_DEF, PATH_RC (a sign-off run's folder), PATH_SDC and PATH_REPORTS.
PATH_SCAN_EN ?= free
PATH_DEF ?= $(RESULTS)/6_final.def
PATH_RC ?= $(FIX_RC)
PATH_SDC ?= $(SDC_FILE)
PATH_REPORTS ?= $(REPORTS)
.PHONY: path-groups path-groups-SS path-groups-FF path-groups-cases
path-groups: path-groups-SS path-groups-FF

$(FIX_RC)/parasitics/FF.spef: $(FIX_RC)/parasitics/SS.spef ;

path-groups-SS path-groups-FF: path-groups-%: $(PATH_DEF) $(PATH_RC)/parasitics/%.spef scripts/path_groups.tcl
	@mkdir -p $(PATH_REPORTS)
	DEF_IN=$(PATH_DEF) SPEF_IN=$(PATH_RC)/parasitics/$*.spef SDC_FILE=$(PATH_SDC) PATH_CORNER=$* \
	  PATH_SCAN_EN=$(PATH_SCAN_EN) $(CHECK_CMD) scripts/path_groups.tcl > $(PATH_REPORTS)/path_groups_$*.log 2>&1 \
	  || { grep -E "^(FAIL|path groups)" $(PATH_REPORTS)/path_groups_$*.log; exit 1; }
	@sed -n '/^path groups/,$$p' $(PATH_REPORTS)/path_groups_$*.log

# The report must reject a layout whose clock net is cut from its port, since its registers then have no check.
path-groups-cases:
	@mkdir -p $(REPORTS)
	! DEF_IN=tests/cases/clock_cut.def SPEF_IN=tests/cases/clock_cut.spef SDC_FILE=tests/cases/clock_cut.sdc \
	  $(CHECK_CMD) scripts/path_groups.tcl > $(REPORTS)/path_groups_cases.log 2>&1
	@grep "^FAIL 2 unconstrained endpoints" $(REPORTS)/path_groups_cases.log

# RELEASED FILES
# The files of the released configurations that a later release must rebuild bit for bit. make released-hashes writes
# the list from the current builds, which is done only at a release; make released-check compares the builds with it.
RELEASED_FILES := build/ginan_vs/1_synth.v build/ginan_vs/6_final.def build/ginan_vs_eco/eco.def build/ginan_vs_eco/eco.v \
  build/ginan_vs_metal/metal.def build/ginan_vs_metal/metal.v build/ginan_vs_fast/6_final.def \
  build/ginan_vs_fast_eco/eco.def build/ginan_vs_fast_eco/eco.v
RELEASED_HASHES := runs/released.sha256
.PHONY: released-hashes released-check
released-hashes:
	sha256sum $(RELEASED_FILES) > $(RELEASED_HASHES)

released-check:
	sha256sum --check --strict $(RELEASED_HASHES)

# SIGN-OFF
# Builds the six configurations to GDS, runs the project's own checks on them, then each whole sign-off run,
# SIGNOFF_SIDE_BY_SIDE at a time, with SIGNOFF_FLAGS (such as --release) given to each. One line an item, and a
# pass/fail count at the end.
SIGNOFF_JOBS ?= 5
SIGNOFF_SIDE_BY_SIDE ?= 1
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff:
	SIGNOFF_JOBS=$(SIGNOFF_JOBS) SIGNOFF_SIDE_BY_SIDE=$(SIGNOFF_SIDE_BY_SIDE) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" \
	  scripts/signoff_all.sh

clean:
	rm -rf $(RESULTS)
include tests/tests.mk
