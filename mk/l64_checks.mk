# Waal-FEX L64's own checks: the base top's targets run again with L64's
# top level, core path and SRAM, the shipped engine's netlist, extraction
# and views, L64's targets of mk/targets.mk and folders of its own

L64_ENGINE := $(BUILD)/eco/cluster_engine
L64_CHECKS = TOP_LEVEL=waal_fex_l64 TOP_CORE_PATH=u_core. TOP_SRAM=$(L64_SRAM) \
	ENGINE_NETLIST=$(L64_ENGINE)/final/cluster_engine.v \
	ENGINE_SPEF=$(BUILD)/signoff/cluster_engine-eco/parasitics/CORNER.spef \
	SRAM_ENGINE_VIEWS=$(L64_ENGINE)/abstract \
	TOP_CLOCK_MEAN_OF=$(L64_CLOCK_MEAN_OF) TOP_CLOCK_MEAN_MAX=$(L64_CLOCK_MEAN_MAX) TOP_CLOCK_SKEW_MAX=$(L64_CLOCK_SKEW_MAX) \
	TOP_TREE_BUFFERS_MAX=$(L64_TREE_BUFFERS_MAX) TOP_HOLD_BUFFERS_MAX=$(L64_HOLD_BUFFERS_MAX) \
	TOP_CLOCK_POWER_MAX=$(L64_CLOCK_POWER_MAX) \
	FLAT_OUT=$(L64)/flat CLOCK_OUT=$(L64)/clock SRAM_OUT=$(L64)/sram_sensitivity GATES=$(L64)/gates
L64_MAKE = $(MAKE) --no-print-directory $(L64_CHECKS)

flat-timing-l64:
	$(L64_MAKE) flat-timing

clock-report-l64:
	$(L64_MAKE) clock-report-top

clock-picture-l64:
	$(L64_MAKE) clock-picture-top

clock-power-l64:
	$(L64_MAKE) clock-power-top

cells-l64:
	$(L64_MAKE) cells-top

cells-stages-l64:
	$(L64_MAKE) cells-stages-top

scan-shift-l64:
	$(L64_MAKE) scan-shift-top

reset-check-l64:
	$(L64_MAKE) reset-check-top

sram-sensitivity-l64:
	$(L64_MAKE) sram-sensitivity

# Floorplan, scan, constraint and grid targets of the placed L64
$(eval $(call level_checks,l64,waal_fex_l64))

# Track use of L64's spine and SRAM gaps after global route
route-usage-l64: $(L64)/groute/waal_fex_l64.odb
	FLOW_BLOCK=waal_fex_l64 SRAM_MASTER=$(L64_SRAM) FLOW_STAGE=groute $(LAYOUT) scripts/flow_route_usage.tcl \
		> $(L64)/groute/route_usage.log

# Bad cases. Flat timing of L64 read without its core path must stop at
# the engines, which it would otherwise time as black boxes. The floorplan
# check must fail on L64 with a die 300 um wider, an SRAM moved 100 um
# down and the east engine moved 20 um east.
L64_CASE = $(L64)/case
l64-case: $(L64)/global_place/waal_fex_l64.odb
	@mkdir -p $(L64_CASE)
	! $(L64_MAKE) flat-run-func_ss_100C_1v60 TOP_CORE_PATH= FLAT_OUT=$(L64_CASE) > $(L64_CASE)/flat_core_path.log 2>&1
	$(call expect_failure,$(L64_CASE)/flat_core_path.log,tests/cases/l64_flat_core_path.expected)
	! FLOW_BLOCK=waal_fex_l64 FLOW_CASE=tests/cases/floorplan_bad_l64.tcl $(FLOOR_CHECK) > $(L64_CASE)/floorplan.log 2>&1
	$(call expect_failure,$(L64_CASE)/floorplan.log,tests/cases/floorplan_bad_l64.expected)
	@echo "l64-case: every bad case was rejected as expected"

.PHONY: flat-timing-l64 clock-report-l64 clock-picture-l64 clock-power-l64 cells-l64 cells-stages-l64 scan-shift-l64 \
	reset-check-l64 sram-sensitivity-l64 floorplan-check-l64 route-usage-l64 l64-case
