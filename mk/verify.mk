# Testbench runs and the DIVIDERS sweep

cases:
	python3 model/make_cases.py

bench:
	SIMULATOR="$(SIMULATOR)" SIMULATOR_RANDOM_START="$(SIMULATOR_RANDOM_START)" \
		scripts/run_bench.sh both

bench-verilator:
	scripts/run_bench.sh verilator

test-dividers:
	scripts/test_dividers.sh

.PHONY: cases bench bench-verilator test-dividers
