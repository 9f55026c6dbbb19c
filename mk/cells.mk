# Cells of a level by kind, in one stage's database (final unless
# CELL_STAGE names another, synth included): make cells-engine, cells-top.
# make cells-stages-engine and cells-stages-top put every stage side by side.
CELL_STAGE ?= final
CELL_STAGES := synth floorplan global_place place clock groute final
CELL_COUNT = $(LAYOUT) scripts/cell_kinds.tcl

define cell_counts
cells-$(1):
	FLOW_BLOCK=$(2) FLOW_STAGE=$$(CELL_STAGE) TREE_BUFFERS_MAX=$$($(3)_TREE_BUFFERS_MAX) \
		HOLD_BUFFERS_MAX=$$($(3)_HOLD_BUFFERS_MAX) $$(CELL_COUNT) > $(BUILD)/$(2)/$$(CELL_STAGE)/cell_kinds.log 2>&1 \
		|| { grep FAIL $(BUILD)/$(2)/$$(CELL_STAGE)/cell_kinds.log; exit 1; }
	sed -n '/^cells of/,$$$$p' $(BUILD)/$(2)/$$(CELL_STAGE)/cell_kinds.log

cells-stages-$(1):
	for stage in $(CELL_STAGES); do $$(MAKE) --no-print-directory cells-$(1) CELL_STAGE=$$$$stage \
		$(3)_TREE_BUFFERS_MAX= $(3)_HOLD_BUFFERS_MAX= > /dev/null || exit 1; done
	{ echo kind $(CELL_STAGES); paste -d ' ' <(cut -d ' ' -f 1 $(BUILD)/$(2)/final/cell_kinds.txt) \
		$(foreach stage,$(CELL_STAGES),<(cut -d ' ' -f 2 $(BUILD)/$(2)/$(stage)/cell_kinds.txt)); } | column -t
endef
$(eval $(call cell_counts,engine,cluster_engine,ENGINE))
$(eval $(call cell_counts,top,$(TOP_LEVEL),TOP))

# The count must fail on a known bad engine, on an engine with three tree
# and three hold buffers more than its limits allow, and on a limit it
# can't read, each with the expected lines
CELL_CASE_RUN = FLOW_BLOCK=cluster_engine FLOW_STAGE=global_place
CELL_CASE_LOG = $(BUILD)/cluster_engine/global_place/cells_case

# $(call expect_lines,LOG,EXPECTED)
define expect_lines
while read -r line; do grep -qxF "$$line" $(1) || { echo "missing in $(1): $$line"; exit 1; }; done < $(2)
endef

cells-case: $(BUILD)/cluster_engine/global_place/cluster_engine.odb
	! $(CELL_CASE_RUN) FLOW_CASE=tests/cases/cells_bad_engine.tcl $(CELL_COUNT) > $(CELL_CASE_LOG).log 2>&1
	$(call expect_lines,$(CELL_CASE_LOG).log,tests/cases/cells_bad_engine.expected)
	! $(CELL_CASE_RUN) FLOW_CASE=tests/cases/cells_over_limits.tcl TREE_BUFFERS_MAX=0 HOLD_BUFFERS_MAX=0 \
		$(CELL_COUNT) > $(CELL_CASE_LOG)_limits.log 2>&1
	$(call expect_lines,$(CELL_CASE_LOG)_limits.log,tests/cases/cells_over_limits.expected)
	! $(CELL_CASE_RUN) TREE_BUFFERS_MAX=3e2 $(CELL_COUNT) > $(CELL_CASE_LOG)_bad_limit.log 2>&1
	$(call expect_lines,$(CELL_CASE_LOG)_bad_limit.log,tests/cases/cells_bad_limit.expected)

.PHONY: cells-engine cells-top cells-stages-engine cells-stages-top cells-case
