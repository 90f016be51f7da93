# TESTS
.PHONY: unit reset-xprop cases bench bench-sim mutants throughput throughput-case

unit:
	THREADS=$(THREADS) tests/run_unit.sh

# The four-state reset bench alone: no control output may be unknown once reset is released.
reset-xprop:
	tests/run_unit.sh reset_xprop_tb

cases:
	python3 model/make_cases.py

throughput-case:
	python3 tests/unit/gen_throughput_case.py

bench:
	signoff run signoff/ginan_vs.toml --only lock,design,bench -j $(THREADS) --out build/signoff/bench

bench-sim:
	tests/run_bench_sim.sh

# Straight programs below and on the rate condition. A miss that signoff/pending lists exits 3 from the script, which
# make reports as an error.
throughput:
	THREADS=$(THREADS) tests/run_throughput.sh

mutants:
	signoff run signoff/ginan_vs.toml --only mutants -j $(THREADS) --out build/signoff/mutants

# The project's test command, which CI runs.
.PHONY: check-all
check-all:
	THREADS=$(THREADS) tests/run_all.sh

# SCAN AND CELL FIGURES
SCAN_NETLIST ?= $(RESULTS)/3_place.v
SCAN_LOG ?= $(REPORTS)/scan_shift.log
FIGURES_DEF ?= $(RESULTS)/3_place.def
FIGURES_OPTIONS ?=
.PHONY: scan-shift scan-shift-self-test cell-figures cell-figures-cases

scan-shift: $(SCAN_NETLIST)
	@mkdir -p $(dir $(SCAN_LOG))
	python3 scripts/scan_shift.py $(SCAN_NETLIST) > $(SCAN_LOG) 2>&1 || { cat $(SCAN_LOG); exit 1; }
	@tail -1 $(SCAN_LOG)

scan-shift-self-test: $(SCAN_NETLIST)
	python3 scripts/scan_shift.py $(SCAN_NETLIST) --self-test

cell-figures: $(FIGURES_DEF)
	python3 scripts/cell_figures.py $(FIGURES_DEF) $(FIGURES_OPTIONS)

# The figure script must reject a layout that breaks its bounds.
cell-figures-cases:
	@mkdir -p $(REPORTS)
	! python3 scripts/cell_figures.py tests/cases/cell_figures_bad.def > $(REPORTS)/cell_figures_cases.log 2>&1
	@grep FAIL $(REPORTS)/cell_figures_cases.log
