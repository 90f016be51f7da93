# TESTS
.PHONY: unit cases bench bench-sim mutants

unit:
	THREADS=$(THREADS) tests/run_unit.sh

cases:
	python3 model/make_cases.py

bench:
	signoff run signoff/ginan_vs.toml --only lock,design,bench -j $(THREADS) --out build/signoff/bench

bench-sim:
	tests/run_bench_sim.sh

mutants:
	signoff run signoff/ginan_vs.toml --only mutants -j $(THREADS) --out build/signoff/mutants

# The project's test command, which CI runs.
.PHONY: check-all
check-all:
	THREADS=$(THREADS) tests/run_all.sh
