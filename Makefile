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
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
export RTL_FILES
export SDC_FILE := constraints/func.sdc
export SIGNOFF_SDC_DIR := /opt/signoff

# FLOORPLAN AND PLACEMENT SETTINGS
# The outline holds the placed cells, taps and macros (23,930 um2) at 62% of the L's core. With W = 2H and a core
# margin m of 1.08 um, the core is 1.6 H^2 - 6 m H + 4 m^2, so H is 157.4 um, rounded to four rows (157.68 um).
export DIE_WIDTH ?= 315.36
export DIE_HEIGHT ?= 157.68
export PLACE_DENSITY ?= 0.60

RESULTS := build/$(DESIGN)
REPORTS := $(RESULTS)/reports
export RESULTS_DIR := $(RESULTS)
export REPORTS_DIR := $(REPORTS)
export SYNTH_NETLIST := $(RESULTS)/1_synth.v
export SYNTH_REPORTS := $(REPORTS)

.DELETE_ON_ERROR:
.PHONY: synth floorplan place cts route final handoff equiv early picture pictures check check-routed check-cases clean FORCE
synth: $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.gds
picture: $(RESULTS)/place.png
pictures: $(RESULTS)/place.png $(RESULTS)/route.png $(RESULTS)/congestion.png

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
	$(call stamp,$(RTL_FILES) $(SDC_FILE) tools/synth.tcl,$(SYNTH_SETTINGS))
$(RESULTS)/2_floorplan.stamp: $(RESULTS)/1_synth.v FORCE
	$(call stamp,$< $(SDC_FILE) flow/setup.tcl flow/floorplan.tcl,$(PNR_SETTINGS) $(DIE_WIDTH) $(DIE_HEIGHT))
$(RESULTS)/3_place.stamp: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$< $(SDC_FILE) flow/setup.tcl flow/place.tcl flow/scan_chains.tcl,$(PNR_SETTINGS) $(PLACE_DENSITY))
$(RESULTS)/4_cts.stamp: $(RESULTS)/3_place.odb FORCE
	$(call stamp,$< $(SDC_FILE) flow/setup.tcl flow/clock.tcl,$(PNR_SETTINGS))
$(RESULTS)/5_route.stamp: $(RESULTS)/4_cts.odb FORCE
	$(call stamp,$< $(SDC_FILE) flow/setup.tcl flow/route.tcl,$(PNR_SETTINGS))
$(RESULTS)/6_final.stamp: $(RESULTS)/5_route.odb FORCE
	$(call stamp,$< $(SDC_FILE) flow/setup.tcl flow/final.tcl,$(PNR_SETTINGS))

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
FIX_RC := build/signoff/fix_rc
.PHONY: fix
fix: $(RESULTS)/7_fix.gds

$(FIX_RC)/parasitics/SS.spef: $(RESULTS)/6_final.def
	signoff run signoff/$(DESIGN).toml --only parasitics --out $(FIX_RC) -j $(THREADS) > $(REPORTS)/fix_rc.log 2>&1 || { tail -20 $(REPORTS)/fix_rc.log; exit 1; }

$(RESULTS)/7_fix.odb: $(RESULTS)/6_final.odb $(FIX_RC)/parasitics/SS.spef flow/fix.tcl flow/setup.tcl $(SDC_FILE)
	DB_IN=$< FIX_STAGE=7_fix FIX_SPEF_SLOW=$(FIX_RC)/parasitics/SS.spef FIX_SPEF_FAST=$(FIX_RC)/parasitics/FF.spef \
	  $(PNR_CMD) flow/fix.tcl > $(REPORTS)/7_fix.log 2>&1 || { tail -20 $(REPORTS)/7_fix.log; exit 1; }
	@grep -E "^(before|after|fix changes|rerouting|router violations)" $(REPORTS)/7_fix.log

$(RESULTS)/7_fix.def $(RESULTS)/7_fix.v: $(RESULTS)/7_fix.odb ;

$(RESULTS)/7_fix.gds: $(RESULTS)/7_fix.odb scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd def=$(RESULTS)/7_fix.def -rd gds=$@ > $(REPORTS)/7_gds.log 2>&1 || { tail -20 $(REPORTS)/7_gds.log; exit 1; }

# HAND-OFF VIEWS
# The layout, netlist and extraction are the final stage's. Abstract, constraints and timing views are written from
# the final database, the timing views one corner a session.
HANDOFF := $(RESULTS)/handoff
LIB_FILES_SS := $(SLOW_LIB_FILES)
LIB_FILES_FF := $(FAST_LIB_FILES)
LIB_FILES_TT := $(TYPICAL_LIB_FILES)
handoff: $(addprefix $(HANDOFF)/$(DESIGN),.gds .v .spef .lef _SS.lib _FF.lib _TT.lib _func.sdc _shift.sdc)

$(addprefix $(HANDOFF)/$(DESIGN),.gds .v .spef): $(HANDOFF)/$(DESIGN).%: $(RESULTS)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

$(RESULTS)/6_final.spef: $(RESULTS)/6_final.odb ;

$(HANDOFF)/$(DESIGN).lef: $(RESULTS)/6_final.odb flow/handoff.tcl
	@mkdir -p $(@D)
	HANDOFF_VIEW=lef HANDOFF_DIR=$(@D) CORNER_LIB_FILES="$(SLOW_LIB_FILES)" \
	  $(PNR_CMD) flow/handoff.tcl > $(REPORTS)/handoff_lef.log 2>&1 || { tail -20 $(REPORTS)/handoff_lef.log; exit 1; }

$(HANDOFF)/$(DESIGN)_%.sdc: $(RESULTS)/6_final.odb flow/handoff.tcl constraints/%.sdc
	@mkdir -p $(@D)
	HANDOFF_VIEW=sdc HANDOFF_MODE=$* HANDOFF_DIR=$(@D) CORNER_LIB_FILES="$(SLOW_LIB_FILES)" \
	  $(PNR_CMD) flow/handoff.tcl > $(REPORTS)/handoff_$*_sdc.log 2>&1 || { tail -20 $(REPORTS)/handoff_$*_sdc.log; exit 1; }

$(HANDOFF)/$(DESIGN)_%.lib: $(RESULTS)/6_final.odb flow/handoff.tcl $(SDC_FILE)
	@mkdir -p $(@D)
	HANDOFF_VIEW=lib HANDOFF_CORNER=$* HANDOFF_DIR=$(@D) CORNER_LIB_FILES="$(LIB_FILES_$*)" \
	  $(PNR_CMD) flow/handoff.tcl > $(REPORTS)/handoff_$*.log 2>&1 || { tail -20 $(REPORTS)/handoff_$*.log; exit 1; }
	@grep -E "^worst slack" $(REPORTS)/handoff_$*.log || true

# REVISION B
# The ECO runs on the routed base with the revision's constraints, so its results sit in a folder of their own.
ECO_RESULTS := build/$(DESIGN)_eco
ECO_REPORTS := $(ECO_RESULTS)/reports
.PHONY: eco eco-report eco-report-cases eco-equiv
eco: $(ECO_RESULTS)/eco.gds

$(ECO_RESULTS)/eco_route.odb: $(RESULTS)/6_final.odb flow/eco.tcl flow/setup.tcl constraints/func_eco.sdc constraints/func.sdc
	@mkdir -p $(ECO_REPORTS)
	DB_IN=$< SDC_FILE=constraints/func_eco.sdc RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) \
	  $(PNR_CMD) flow/eco.tcl > $(ECO_REPORTS)/eco.log 2>&1 || { tail -20 $(ECO_REPORTS)/eco.log; exit 1; }
	@grep -E "^(revision|repair may|rerouting|router violations|worst)" $(ECO_REPORTS)/eco.log

# The new wires crowd their neighbours, so the routed revision goes through the fix stage on its own extraction.
$(ECO_RESULTS)/eco.odb: $(ECO_RESULTS)/eco_route.odb flow/fix.tcl flow/setup.tcl constraints/func_eco.sdc
	DB_IN=$< FIX_STAGE=eco SDC_FILE=constraints/func_eco.sdc RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) \
	  FIX_SPEF_SLOW=$(ECO_RESULTS)/eco_route.spef FIX_SPEF_FAST=$(ECO_RESULTS)/eco_route.spef \
	  $(PNR_CMD) flow/fix.tcl > $(ECO_REPORTS)/eco_fix.log 2>&1 || { tail -20 $(ECO_REPORTS)/eco_fix.log; exit 1; }
	@grep -E "^(before|after|fix changes|rerouting|router violations)" $(ECO_REPORTS)/eco_fix.log

$(ECO_RESULTS)/eco_route.def $(ECO_RESULTS)/eco_route.v $(ECO_RESULTS)/eco_route.spef: $(ECO_RESULTS)/eco_route.odb ;
$(ECO_RESULTS)/eco.def $(ECO_RESULTS)/eco.v: $(ECO_RESULTS)/eco.odb ;

$(ECO_RESULTS)/eco.gds: $(ECO_RESULTS)/eco.odb scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd def=$(ECO_RESULTS)/eco.def -rd gds=$@ > $(ECO_REPORTS)/eco_gds.log 2>&1 || { tail -20 $(ECO_REPORTS)/eco_gds.log; exit 1; }

# Instances added, removed, resized and moved against the base, and its clock tree, which must not change.
eco-report: $(ECO_RESULTS)/eco.def
	python3 scripts/eco_report.py $(RESULTS)/6_final.def $< --moved-pins 'exp_*' > $(ECO_REPORTS)/eco_report.txt || { cat $(ECO_REPORTS)/eco_report.txt; exit 1; }
	@cat $(ECO_REPORTS)/eco_report.txt

# The report must reject a revision that moves a clock buffer and changes too many cells.
eco-report-cases:
	@mkdir -p $(REPORTS)
	! python3 scripts/eco_report.py tests/cases/eco_base.def tests/cases/eco_bad.def > $(REPORTS)/eco_report_cases.log 2>&1
	@grep FAIL $(REPORTS)/eco_report_cases.log

eco-equiv: $(ECO_RESULTS)/eco.v
	$(EQUIV_CMD) $< $(ECO_RESULTS)/equiv > $(ECO_REPORTS)/equiv.log 2>&1 || { tail -20 $(ECO_REPORTS)/equiv.log; exit 1; }
	@tail -3 $(ECO_REPORTS)/equiv.log

# EQUIVALENCE
# The last netlist of the flow is proved equal to the RTL.
EQUIV_NETLIST ?= $(RESULTS)/6_final.v
equiv: $(EQUIV_NETLIST)
	$(EQUIV_CMD) $< $(RESULTS)/equiv > $(REPORTS)/equiv.log 2>&1 || { tail -20 $(REPORTS)/equiv.log; exit 1; }
	@tail -3 $(REPORTS)/equiv.log

# EARLY SIGN-OFF
# Constraints and taps on the placed design, in every mode and corner.
early: $(RESULTS)/3_place.def
	signoff run signoff/$(DESIGN).toml --early $< --out $(RESULTS)/early -j $(THREADS) > $(REPORTS)/early.log 2>&1 || { tail -20 $(REPORTS)/early.log; exit 1; }
	@tail -1 $(REPORTS)/early.log

# PICTURE AND CHECKS
# The picture is drawn by the layout viewer, because the timer's own image writer fails on this machine.
$(RESULTS)/place.png: $(RESULTS)/3_place.odb
	$(PICTURE_CMD) -rd def=$(RESULTS)/3_place.def -rd image=$@ > $(REPORTS)/picture.log 2>&1

$(RESULTS)/route.png: $(RESULTS)/6_final.odb
	$(PICTURE_CMD) -rd def=$(RESULTS)/6_final.def -rd wires=1 -rd image=$@ > $(REPORTS)/picture_route.log 2>&1

# Track use of the routed wires in 5 um tiles, the highest over M2 to M7.
$(RESULTS)/congestion.png: $(RESULTS)/6_final.odb scripts/congestion.py
	klayout -zz -r scripts/congestion.py -rd def=$(RESULTS)/6_final.def -rd image=$@ > $(REPORTS)/congestion.log 2>&1
	@cat $(REPORTS)/congestion.log

check: $(RESULTS)/3_place.odb
	DEF_IN=$(RESULTS)/3_place.def $(CHECK_CMD) scripts/check_floorplan.tcl

# The routed layout is held to a looser utilization bound than the placed one (see the script).
check-routed: $(RESULTS)/6_final.odb
	DEF_IN=$(RESULTS)/6_final.def CHECK_STAGE=routed $(CHECK_CMD) scripts/check_floorplan.tcl

# The check must reject a floorplan that breaks its rules.
check-cases:
	@mkdir -p $(REPORTS)
	! DEF_IN=tests/cases/floorplan_bad.def $(CHECK_CMD) scripts/check_floorplan.tcl > $(REPORTS)/check_cases.log 2>&1
	@grep FAIL $(REPORTS)/check_cases.log

clean:
	rm -rf $(RESULTS)
include tests/tests.mk
