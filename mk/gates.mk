# Gate-level checks of the final netlists: a scan shift through every chain,
# and no control output unknown after a power-on reset. NETLIST names the
# level's netlist, ENGINE_NETLIST the engine that the top links.

GATES := $(BUILD)/gates
ENGINE_NETLIST ?= $(BUILD)/cluster_engine/final/cluster_engine.v
TOP_NETLIST ?= $(BUILD)/$(TOP_LEVEL)/final/$(TOP_LEVEL).v
SRAM_MODEL ?= tb/$(TOP_SRAM).v

# Scan shift
scan-shift-engine: NETLIST ?= $(ENGINE_NETLIST)
scan-shift-engine:
	@mkdir -p $(GATES)/scan_engine
	set -o pipefail; scripts/scan_shift.py $(NETLIST) --work $(GATES)/scan_engine \
		| tee $(GATES)/scan_engine/scan_shift.log

scan-shift-top: NETLIST ?= $(TOP_NETLIST)
scan-shift-top:
	@mkdir -p $(GATES)/scan_top
	set -o pipefail; scripts/scan_shift.py $(NETLIST) --block $(ENGINE_NETLIST) --model $(SRAM_MODEL) \
		--work $(GATES)/scan_top | tee $(GATES)/scan_top/scan_shift.log

# The scan shift check must fail on an engine with a cut chain and a flop
# out of shift, with the expected lines
scan-shift-case: NETLIST ?= $(ENGINE_NETLIST)
scan-shift-case:
	@mkdir -p $(GATES)/scan_case/run
	tests/cases/scan_bad_engine.py $(NETLIST) $(GATES)/scan_case/scan_bad_engine.v
	! scripts/scan_shift.py $(GATES)/scan_case/scan_bad_engine.v --work $(GATES)/scan_case/run \
		> $(GATES)/scan_case/scan_shift.log 2>&1
	while read -r line; do grep -qF "$$line" $(GATES)/scan_case/scan_shift.log \
		|| { echo "missing: $$line"; exit 1; }; done < tests/cases/scan_bad_engine.expected

# Four-state reset from an unknown start
RESET_CHECK = SIMULATOR="$(SIMULATOR)" scripts/reset_check.py

reset-check-engine: NETLIST ?= $(ENGINE_NETLIST)
reset-check-engine:
	@mkdir -p $(GATES)/reset_engine
	set -o pipefail; $(RESET_CHECK) cluster_engine $(NETLIST) --work $(GATES)/reset_engine \
		| tee $(GATES)/reset_engine/reset_check.log

reset-check-top: NETLIST ?= $(TOP_NETLIST)
reset-check-top:
	@mkdir -p $(GATES)/reset_top
	set -o pipefail; $(RESET_CHECK) waal_fex $(NETLIST) --module $(TOP_LEVEL) --block $(ENGINE_NETLIST) --model $(SRAM_MODEL) \
		--work $(GATES)/reset_top | tee $(GATES)/reset_top/reset_check.log

# The reset check must fail on an engine whose cand_valid register has lost
# its reset, with the expected lines
reset-check-case: NETLIST ?= $(ENGINE_NETLIST)
reset-check-case:
	@mkdir -p $(GATES)/reset_case/run
	tests/cases/reset_bad_engine.py $(NETLIST) $(GATES)/reset_case/reset_bad_engine.v
	! $(RESET_CHECK) cluster_engine $(GATES)/reset_case/reset_bad_engine.v --work $(GATES)/reset_case/run \
		> $(GATES)/reset_case/reset_check.log 2>&1
	while read -r line; do grep -qF "$$line" $(GATES)/reset_case/reset_check.log \
		|| { echo "missing: $$line"; exit 1; }; done < tests/cases/reset_bad_engine.expected

.PHONY: scan-shift-engine scan-shift-top scan-shift-case reset-check-engine reset-check-top reset-check-case
