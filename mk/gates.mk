# Gate-level checks of the final netlists: a scan shift through every chain,
# and no control output unknown after a power-on reset. NETLIST names the
# level's netlist, ENGINE_NETLIST the engine that the top links.

GATES := $(BUILD)/gates
ENGINE_NETLIST ?= $(BUILD)/cluster_engine/final/cluster_engine.v
TOP_NETLIST ?= $(BUILD)/waal_fex/final/waal_fex.v
SRAM_MODEL := tb/sky130_sram_1kbyte_1rw1r_32x256_8.v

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

.PHONY: scan-shift-engine scan-shift-top scan-shift-case
