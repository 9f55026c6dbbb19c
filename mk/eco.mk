# Presampler ECO: the frozen sources with the patches of eco/ applied, in a copy

ECO := $(BUILD)/eco
ECO_SOURCE := $(ECO)/source
ECO_FILES := $(shell git ls-files 2>/dev/null)
ECO_DESIGNS := $(ECO)/designs
ECO_LEVELS := waal_fex cluster_engine cluster_engine_own

# Copy of the tracked files, patched, with its cases written by its own generators.
# Untracked files never reach the copy, and neither do patches that are not tracked.
$(eval $(call stamp,$(ECO)/source.sha256,$(ECO_FILES)))
$(ECO)/source.done: $(ECO)/source.sha256
	@test -n "$(ECO_FILES)" || { echo "no tracked files: the copy needs a git checkout"; exit 1; }
	rm -rf $(ECO_SOURCE) $@ && mkdir -p $(ECO_SOURCE)
	git ls-files -z | xargs -0 cp --parents -t $(ECO_SOURCE)
	@patches=$$(ls $(ECO_SOURCE)/eco/*.patch 2>/dev/null | sort); \
	test -n "$$patches" || { echo "no patch in eco/"; exit 1; }; \
	for patch in $$patches; do \
	    echo "applying $${patch#$(ECO_SOURCE)/}"; \
	    patch -d $(ECO_SOURCE) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(ECO_SOURCE) && python3 model/make_cases.py && python3 model/make_engine_cases.py
	python3 scripts/eco_designs.py $(ECO_SOURCE) $(ECO_DESIGNS)
	touch $@

eco-source: $(ECO)/source.done

# Every bench run of the copy at both levels, and the engine's own testbench, in
# Verilator and in the simulator
eco-bench: $(ECO)/source.done
	@failed=0; for level in $(ECO_LEVELS); do \
	    echo "== $$level"; \
	    BENCH_DESIGN=$(ECO_DESIGNS)/$$level.json BENCH_BUILD=$(ECO)/bench/$$level \
	    SIMULATOR="$(SIMULATOR)" SIMULATOR_RANDOM_START="$(SIMULATOR_RANDOM_START)" \
	        scripts/run_bench.sh both || failed=1; \
	done; exit $$failed

# The copy's benches on the frozen RTL. The presampler run of the top and every run of
# the engine's own testbench must fail, which shows that the new cases see the change.
ECO_FROZEN_OUT ?= $(ECO)/bench/frozen
eco-bench-frozen: $(ECO)/source.done
	@frozen="$(ECO_FROZEN_RTL)"; \
	[ -n "$$frozen" ] || frozen=$$(sed -n 's|^+++ b/\(rtl/[^[:space:]]*\).*|\1|p' $(ECO_SOURCE)/eco/*.patch); \
	echo "RTL in place of the copy's:" $$frozen; \
	mkdir -p $(ECO_FROZEN_OUT); failed=0; \
	for level in waal_fex cluster_engine_own; do \
	    BENCH_DESIGN=$(ECO_DESIGNS)/$$level.json BENCH_BUILD=$(ECO_FROZEN_OUT)/$$level \
	        scripts/run_bench.sh verilator $$frozen > $(ECO_FROZEN_OUT)/$$level.txt 2>&1; \
	    runs=$$(grep -E '^verilator ' $(ECO_FROZEN_OUT)/$$level.txt); \
	    echo "== $$level"; echo "$$runs"; \
	    if [ $$level = waal_fex ]; then expected=$$(echo "$$runs" | grep -e '+test=presampler '); \
	    else expected=$$runs; fi; \
	    if [ -z "$$expected" ] || echo "$$expected" | grep -q '  pass  '; then \
	        echo "$$level: a run that must fail on the frozen RTL passed or did not run"; failed=1; fi; \
	done; exit $$failed

# Bad case: the copy's own RTL in place of the frozen one, on which the new cases pass
eco-bench-frozen-case: $(ECO)/source.done
	! $(MAKE) --no-print-directory eco-bench-frozen ECO_FROZEN_OUT=$(ECO)/bench/frozen-case \
		ECO_FROZEN_RTL="$$(sed -n 's|^+++ b/\(rtl/[^[:space:]]*\).*|$(ECO_SOURCE)/\1|p' $(ECO_SOURCE)/eco/*.patch | tr '\n' ' ')" \
		> $(ECO)/bench/frozen-case.log 2>&1
	@while read -r line; do grep -qF -- "$$line" $(ECO)/bench/frozen-case.log \
		|| { echo "missing: $$line"; exit 1; }; done < tests/cases/eco_frozen_patched.expected
	@echo "eco-bench-frozen rejects the copy's own RTL"

.PHONY: eco-source eco-bench eco-bench-frozen eco-bench-frozen-case
