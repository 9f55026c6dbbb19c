# Spare pool of a level, from its final database or the stage that
# SPARE_STAGE names: make spares-engine, spares-top. make spares-eco-engine
# checks the ECO'd engine against the same plan.
SPARE_STAGE ?= final
SPARE_CHECK = $(LAYOUT) scripts/spare_check.tcl

# Failures come first, then the used spares and the table.
# $(call spare_pool,NAME,LEVEL,LIMIT,DATABASE,FOLDER), where an empty
# DATABASE is the level's SPARE_STAGE
define spare_pool
spares-$(1):
	@mkdir -p $(5)
	@FLOW_BLOCK=$(2) FLOW_STAGE=$$(SPARE_STAGE) SPARE_DB=$(4) SPARE_DISTANCE_MAX=$$($(3)) FLOW_CASE= \
		$$(SPARE_CHECK) > $(5)/spare_check.log 2>&1; status=$$$$?; \
	sed -n '/^spares of/q;/^FAIL /p' $(5)/spare_check.log; \
	sed -n '/^used /p;/^spares of/,$$$$p' $(5)/spare_check.log; \
	[ $$$$status -eq 0 ] || grep -q '^FAIL ' $(5)/spare_check.log || tail -n 5 $(5)/spare_check.log; \
	exit $$$$status
endef
$(eval $(call spare_pool,engine,cluster_engine,ENGINE_SPARE_DISTANCE_MAX,,$(BUILD)/cluster_engine/$$(SPARE_STAGE)))
$(eval $(call spare_pool,top,waal_fex,TOP_SPARE_DISTANCE_MAX,,$(BUILD)/waal_fex/$$(SPARE_STAGE)))
$(eval $(call spare_pool,eco-engine,cluster_engine,ENGINE_ECO_SPARE_DISTANCE_MAX,$(BUILD)/eco/cluster_engine/final/cluster_engine.odb,$(BUILD)/eco/cluster_engine/final))

# The pool placed on the engine after global placement, which CI builds,
# by the final stage's own procedure must pass. The check must then fail
# on a bad pool, on spares moved away from the logic, on a limit it can't
# read and on a database it can't read, each with the expected lines.
# Spares moved away are held to 300 um, a little above what the placed
# engine measures, so that the moved type alone fails.
SPARE_CASE = FLOW_BLOCK=cluster_engine FLOW_STAGE=global_place $(SPARE_CHECK)
SPARE_CASE_LOG = $(BUILD)/cluster_engine/global_place/spares_case

spares-case: $(BUILD)/cluster_engine/global_place/cluster_engine.odb
	SPARE_DB= SPARE_DISTANCE_MAX=$(ENGINE_SPARE_DISTANCE_MAX) FLOW_CASE=tests/cases/spares_placed.tcl $(SPARE_CASE) > $(SPARE_CASE_LOG)_placed.log 2>&1 \
		|| { grep FAIL $(SPARE_CASE_LOG)_placed.log; exit 1; }
	! SPARE_DB= SPARE_DISTANCE_MAX= FLOW_CASE=tests/cases/spares_bad_engine.tcl $(SPARE_CASE) > $(SPARE_CASE_LOG).log 2>&1
	$(call expect_lines,$(SPARE_CASE_LOG).log,tests/cases/spares_bad_engine.expected)
	! SPARE_DB= SPARE_DISTANCE_MAX=300 FLOW_CASE=tests/cases/spares_far.tcl $(SPARE_CASE) > $(SPARE_CASE_LOG)_far.log 2>&1
	$(call expect_lines,$(SPARE_CASE_LOG)_far.log,tests/cases/spares_far.expected)
	! SPARE_DB= SPARE_DISTANCE_MAX=150um FLOW_CASE= $(SPARE_CASE) > $(SPARE_CASE_LOG)_bad_limit.log 2>&1
	$(call expect_lines,$(SPARE_CASE_LOG)_bad_limit.log,tests/cases/spares_bad_limit.expected)
	! SPARE_DB=tests/cases/spares_missing.odb SPARE_DISTANCE_MAX= FLOW_CASE= $(SPARE_CASE) > $(SPARE_CASE_LOG)_missing.log 2>&1
	$(call expect_lines,$(SPARE_CASE_LOG)_missing.log,tests/cases/spares_missing.expected)

.PHONY: spares-engine spares-top spares-eco-engine spares-case
