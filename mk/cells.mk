# Cells of a level by kind, in one stage's database (final unless
# CELL_STAGE names another, synth included): make cells-engine, cells-top.
# make cells-stages-engine and cells-stages-top put every stage side by side.
CELL_STAGE ?= final
CELL_STAGES := synth floorplan global_place place clock groute final
CELL_COUNT = $(LAYOUT) scripts/cell_kinds.tcl

define cell_counts
cells-$(1):
	FLOW_BLOCK=$(2) FLOW_STAGE=$$(CELL_STAGE) $$(CELL_COUNT) > $(BUILD)/$(2)/$$(CELL_STAGE)/cell_kinds.log 2>&1 \
		|| { grep FAIL $(BUILD)/$(2)/$$(CELL_STAGE)/cell_kinds.log; exit 1; }
	sed -n '/^cells of/,$$$$p' $(BUILD)/$(2)/$$(CELL_STAGE)/cell_kinds.log

cells-stages-$(1):
	for stage in $(CELL_STAGES); do $$(MAKE) --no-print-directory cells-$(1) CELL_STAGE=$$$$stage > /dev/null || exit 1; done
	{ echo kind $(CELL_STAGES); paste -d ' ' <(cut -d ' ' -f 1 $(BUILD)/$(2)/final/cell_kinds.txt) \
		$(foreach stage,$(CELL_STAGES),<(cut -d ' ' -f 2 $(BUILD)/$(2)/$(stage)/cell_kinds.txt)); } | column -t
endef
$(eval $(call cell_counts,engine,cluster_engine))
$(eval $(call cell_counts,top,waal_fex))

# The count must fail on a known bad engine, with the expected lines
cells-case: $(BUILD)/cluster_engine/global_place/cluster_engine.odb
	! FLOW_BLOCK=cluster_engine FLOW_STAGE=global_place FLOW_CASE=tests/cases/cells_bad_engine.tcl $(CELL_COUNT) \
		> $(BUILD)/cluster_engine/global_place/cells_case.log 2>&1
	while read -r line; do grep -qxF "$$line" $(BUILD)/cluster_engine/global_place/cells_case.log \
		|| { echo "missing: $$line"; exit 1; }; done < tests/cases/cells_bad_engine.expected

.PHONY: cells-engine cells-top cells-stages-engine cells-stages-top cells-case
