# L64 testbench on the ECO's patched copy

L64_BENCH := $(ECO)/bench/l64
L64_LISTS := waal_fex_l64 waal_fex_l64_extra waal_fex_l64_base

# The testbench's further lists, beside L64's own
L64_DESIGNS := $(addprefix $(ECO_DESIGNS)/,waal_fex_l64_extra.json waal_fex_l64_base.json waal_fex_l64_on_base.json)
$(L64_DESIGNS) &: $(ECO_DESIGNS)/waal_fex_l64.json scripts/l64_designs.py
	python3 scripts/l64_designs.py $(ECO_SOURCE) $(ECO_DESIGNS)

# Every run of L64's list and of its extra list at a depth of 64, and the testbench's own
# runs on the base top at a depth of 32, in Verilator and in the simulator
l64-bench: $(ECO_DESIGNS)/waal_fex_l64.json $(L64_DESIGNS)
	@failed=0; for list in $(L64_LISTS); do \
	    echo "== $$list"; \
	    BENCH_DESIGN=$(ECO_DESIGNS)/$$list.json BENCH_BUILD=$(L64_BENCH)/$$list \
	    SIMULATOR="$(SIMULATOR)" SIMULATOR_RANDOM_START="$(SIMULATOR_RANDOM_START)" \
	        scripts/run_bench.sh both || failed=1; \
	done; exit $$failed

# The testbench's own runs on the base top alone, the relock across an apply among them
l64-bench-base: $(ECO_DESIGNS)/waal_fex_l64.json $(L64_DESIGNS)
	BENCH_DESIGN=$(ECO_DESIGNS)/waal_fex_l64_base.json BENCH_BUILD=$(L64_BENCH)/waal_fex_l64_base \
	SIMULATOR="$(SIMULATOR)" SIMULATOR_RANDOM_START="$(SIMULATOR_RANDOM_START)" \
	    scripts/run_bench.sh both

# Bad build: L64's cases on the base top, whose buffer holds 32 crossings and whose LATENCY
# field has five bits. The runs listed in the expected lines must fail.
l64-bench-on-base: $(L64_DESIGNS)
	@mkdir -p $(L64_BENCH)
	-BENCH_DESIGN=$(ECO_DESIGNS)/waal_fex_l64_on_base.json BENCH_BUILD=$(L64_BENCH)/on_base \
		scripts/run_bench.sh verilator > $(L64_BENCH)/on_base.txt 2>&1
	@grep -E '^verilator ' $(L64_BENCH)/on_base.txt || true
	@while read -r line; do grep -qF -- "$$line" $(L64_BENCH)/on_base.txt \
		|| { echo "missing: $$line"; exit 1; }; done < tests/cases/l64_bench_on_base.expected
	@echo "L64's runs that depend on the depth fail on the base top"

# Bad build: L64 with the frozen RTL of the changed modules in place of the copy's. The
# presampler and plateau runs must fail, and so must the runs that pass on the base top
# but send objects.
l64-bench-frozen: $(ECO_DESIGNS)/waal_fex_l64.json $(L64_DESIGNS)
	@mkdir -p $(L64_BENCH)
	@frozen=$$(sed -n 's|^+++ b/\(rtl/[^[:space:]]*\).*|\1|p' $(ECO_SOURCE)/eco/*.patch); \
	echo "RTL in place of the copy's:" $$frozen; \
	for list in waal_fex_l64 waal_fex_l64_extra; do \
	    BENCH_DESIGN=$(ECO_DESIGNS)/$$list.json BENCH_BUILD=$(L64_BENCH)/frozen_$$list \
	        scripts/run_bench.sh verilator $$frozen; \
	done > $(L64_BENCH)/frozen.txt 2>&1; \
	grep -E '^verilator ' $(L64_BENCH)/frozen.txt || true
	@while read -r line; do grep -qF -- "$$line" $(L64_BENCH)/frozen.txt \
		|| { echo "missing: $$line"; exit 1; }; done < tests/cases/l64_bench_frozen.expected
	@echo "the presampler, plateau and object runs fail on the frozen RTL"

# Bad build: L64 with its status counters' gates closing one count early, at 0xFFFE, so
# that WORDS_DROPPED never reaches 0xFFFF. The count_limit run must fail.
l64-bench-counter-fault: $(ECO_DESIGNS)/waal_fex_l64.json
	@mkdir -p $(L64_BENCH)/counter_fault
	sed -e "s/count != 16'hFFFF/count != 16'hFFFE/" $(ECO_SOURCE)/rtl/top/status_counters.v \
		> $(L64_BENCH)/counter_fault/status_counters.v
	! cmp -s $(ECO_SOURCE)/rtl/top/status_counters.v $(L64_BENCH)/counter_fault/status_counters.v
	-BENCH_DESIGN=$(ECO_DESIGNS)/waal_fex_l64.json BENCH_BUILD=$(L64_BENCH)/counter_fault \
		scripts/run_bench.sh verilator $(L64_BENCH)/counter_fault/status_counters.v \
		> $(L64_BENCH)/counter_fault.txt 2>&1
	@grep -E '^verilator ' $(L64_BENCH)/counter_fault.txt || true
	@while read -r line; do grep -qF -- "$$line" $(L64_BENCH)/counter_fault.txt \
		|| { echo "missing: $$line"; exit 1; }; done < tests/cases/l64_bench_counter_fault.expected
	@echo "the count_limit run fails on counters that stop at 0xFFFE"

# Bad build: L64's status transfer with the ring side's copy kept through a ring reset and
# through a core reset. The reset and readout_reset runs must fail on it, since their reads
# during a core reset then return old counts.
L64_STATUS_FAULTS := copy
l64-bench-status-fault: $(ECO_DESIGNS)/waal_fex_l64.json
	@mkdir -p $(addprefix $(L64_BENCH)/status_fault_,$(L64_STATUS_FAULTS))
	sed -e "s/ring_status <= {WIDTH{1'b0}};/ring_status <= ring_status;/" \
		$(ECO_SOURCE)/rtl/common/status_transfer.v > $(L64_BENCH)/status_fault_copy/status_transfer.v
	@for fault in $(L64_STATUS_FAULTS); do \
	    ! cmp -s $(ECO_SOURCE)/rtl/common/status_transfer.v $(L64_BENCH)/status_fault_$$fault/status_transfer.v \
	        || { echo "the $$fault fault changed nothing"; exit 1; }; \
	done
	@for fault in $(L64_STATUS_FAULTS); do \
	    BENCH_DESIGN=$(ECO_DESIGNS)/waal_fex_l64.json BENCH_BUILD=$(L64_BENCH)/status_fault_$$fault \
	        scripts/run_bench.sh verilator $(L64_BENCH)/status_fault_$$fault/status_transfer.v \
	        2>&1 | sed "s/^/$$fault: /"; \
	done > $(L64_BENCH)/status_fault.txt; \
	grep -E '^[a-z]+: verilator ' $(L64_BENCH)/status_fault.txt || true
	@while read -r line; do grep -qF -- "$$line" $(L64_BENCH)/status_fault.txt \
		|| { echo "missing: $$line"; exit 1; }; done < tests/cases/l64_bench_status_fault.expected
	@echo "the reset and readout_reset runs fail on a status copy that a reset leaves alone"

.PHONY: l64-bench l64-bench-base l64-bench-on-base l64-bench-frozen l64-bench-counter-fault l64-bench-status-fault
