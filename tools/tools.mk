# Synthesis, place and route, simulation and equivalence tools, and their command lines.

SYNTH_TOOL  ?= gatesyn
PNR_TOOL    ?= laypnr
SIM_TOOL    ?= poppy
EQUIV_TOOL  ?= eqcheck

export SYNTH_EFFORT ?= 2

# SYNTHESIS
SYNTH_CMD = $(SYNTH_TOOL) --run-record $(REPORTS)/synth_record.json tools/synth.tcl

# PLACE AND ROUTE
# The router runs one Tcl script a stage and exits; its log goes beside the stage's reports.
PNR_CMD = $(PNR_TOOL) -threads $(THREADS) -no_init -exit

# EQUIVALENCE
EQUIV_CMD = tools/equiv.sh

# CHECKS AND PICTURES
# The floorplan check and the path groups run in the router. The clock report stays in OpenROAD, whose hold skew
# between register pairs the router does not reproduce (README.rst).
CHECK_CMD = $(PNR_CMD)
CLOCK_REPORT_CMD = openroad -no_init -exit
PICTURE_CMD = klayout -zz -r scripts/picture.py

# SIMULATION
# The four-state simulator runs the reset bench and the testbench's runs a second time.
SIM_FOUR_STATE = $(SIM_TOOL) sim
export SIM_FOUR_STATE
