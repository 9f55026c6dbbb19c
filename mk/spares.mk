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

# --- Reach and dry runs of the spare pools ---
#
# Reach of the top's spares from timing at ss on the routed top (Waal-FEX
# specification, Spare cells): the buffered run against the slack of the
# top's change cases, which TOP_SPARE_DISTANCE_MAX must not exceed, and
# the unbuffered reach of every driver that the cases read. The figures
# file carries the extracted wire and the drivers' reach to the top's dry
# run, and is written before the limits are held to the run.
SPARE_TOP_FINAL := $(BUILD)/waal_fex/final
SPARE_TOP_CASES := tests/cases/spares_top_cases.tcl
DRY_TOP := $(BUILD)/spares/top
DRY_ENGINE := $(BUILD)/spares/engine
SPARE_REACH_FIGURES := $(DRY_TOP)/reach.tcl
SPARE_REACH = FLOW_BLOCK=waal_fex SPARE_DB=$(SPARE_TOP_FINAL)/waal_fex.odb SPARE_SPEF=$(SPARE_TOP_FINAL)/waal_fex.spef \
	SPARE_CASES=$(SPARE_TOP_CASES) SPARE_SETUP_KEEP=$(FLAT_SETUP_MIN) $(LAYOUT) scripts/spare_reach.tcl

$(SPARE_REACH_FIGURES): $(SPARE_TOP_FINAL)/waal_fex.odb $(SPARE_TOP_CASES) \
	scripts/spare_reach.tcl scripts/spare_drive.tcl flow/waal_fex/spares.tcl mk/targets.mk
	@mkdir -p $(@D) && rm -f $@
	@SPARE_LIMIT=$(TOP_SPARE_DISTANCE_MAX) SPARE_REACH_OUT=$@ $(SPARE_REACH) > $(DRY_TOP)/spare_reach.log 2>&1; \
	test -s $@ || { grep '^FAIL \|^Error' $(DRY_TOP)/spare_reach.log || tail -n 5 $(DRY_TOP)/spare_reach.log; exit 1; }

spares-reach: $(SPARE_REACH_FIGURES)
	@grep '^FAIL ' $(DRY_TOP)/spare_reach.log; sed -n '/^case /,$$p' $(DRY_TOP)/spare_reach.log | grep -v -e '^\[' -e '^FAIL '; \
	! grep -q '^FAIL ' $(DRY_TOP)/spare_reach.log

# The reach must fail on a limit far above the derivation
spares-reach-case: $(SPARE_REACH_FIGURES)
	! SPARE_LIMIT=5000 SPARE_REACH_OUT= $(SPARE_REACH) > $(DRY_TOP)/spare_reach_case.log 2>&1
	$(call expect_lines,$(DRY_TOP)/spare_reach_case.log,tests/cases/spares_reach_limit.expected)

# The top's limit must fail on its pool with every nand4_2 spare moved to
# the core's south-west corner, and with the cluster at the south-east
# corner moved just beyond the limit from the output buffers that it serves
SPARE_TOP_CASE = FLOW_BLOCK=waal_fex FLOW_STAGE=final SPARE_DB=$(SPARE_TOP_FINAL)/waal_fex.odb SPARE_DISTANCE_MAX=$(TOP_SPARE_DISTANCE_MAX) $(SPARE_CHECK)
spares-top-case: $(SPARE_TOP_FINAL)/waal_fex.odb
	@mkdir -p $(DRY_TOP)
	! FLOW_CASE=tests/cases/spares_top_far.tcl $(SPARE_TOP_CASE) > $(DRY_TOP)/spares_far.log 2>&1
	$(call expect_lines,$(DRY_TOP)/spares_far.log,tests/cases/spares_top_far.expected)
	! FLOW_CASE=tests/cases/spares_top_edge.tcl $(SPARE_TOP_CASE) > $(DRY_TOP)/spares_edge.log 2>&1
	$(call expect_lines,$(DRY_TOP)/spares_edge.log,tests/cases/spares_top_edge.expected)

# Netlists of the change cases, each synthesized alone with its level's
# spare logic masters, one folder a case
TOP_CASE_NAMES := peak_rule tie_order status_counter readout_field
DRY_CASE_SYNTH = SYNTH_MACRO_LIBS="" SYNTH_BLACKBOXES="" $(SYNTHESIS)

$(eval $(call stamp,$(DRY_TOP)/inputs.sha256,$(foreach name,$(TOP_CASE_NAMES),tests/cases/spares_top_$(name).v) \
	tests/cases/spares_top_cases.sdc constraints/common/derates.sdc flow/waal_fex/spares.tcl tools/synthesis.tcl))
$(DRY_TOP)/netlists.done: $(DRY_TOP)/inputs.sha256 $(ECO_TOP_NETLISTS)
	@test -n "$(TOP_SPARE_LOGIC)" || { echo "no spare masters read from flow/waal_fex/spares.tcl"; exit 1; }
	@for name in $(TOP_CASE_NAMES); do \
	    mkdir -p $(DRY_TOP)/$$name; \
	    SYNTH_TOP=spares_top_$$name SYNTH_OUT=$(DRY_TOP)/$$name SYNTH_FILES=tests/cases/spares_top_$$name.v \
	    SYNTH_CELLS_ONLY="$(TOP_SPARE_LOGIC)" SYNTH_SDC=tests/cases/spares_top_cases.sdc \
	        $(DRY_CASE_SYNTH) > $(DRY_TOP)/$$name/synth.log 2>&1 || { echo "synthesis of $$name failed"; exit 1; }; \
	done
	mkdir -p $(DRY_TOP)/plateau && cp $(ECO_TOP_NETLISTS) $(DRY_TOP)/plateau/
	touch $@

# The presampler's four forms: the ECO's own netlist, the layer sums at
# 3.5 and 4.5 ns, and the half rounded up (a patch to the ECO's copy)
$(eval $(call stamp,$(DRY_ENGINE)/inputs.sha256,$(ECO_ENGINE_RTL) constraints/eco/depth_weighting.sdc \
	tests/cases/spares_presampler_3_5.sdc tests/cases/spares_presampler_4_5.sdc tests/cases/spares_presampler_rounded.patch \
	constraints/common/derates.sdc flow/cluster_engine/setup.tcl tools/synthesis.tcl))
$(DRY_ENGINE)/netlists.done: $(DRY_ENGINE)/inputs.sha256 $(ECO_ENGINE)/synth/depth_weighting.v
	@test -n "$(SPARE_LOGIC)" || { echo "no spare masters read from flow/cluster_engine/setup.tcl"; exit 1; }
	rm -rf $(DRY_ENGINE)/rounded_source && mkdir -p $(DRY_ENGINE)/rounded_source $(DRY_ENGINE)/presampler_4_0
	cp $(ECO_SOURCE)/rtl/engine/depth_weighting.v $(DRY_ENGINE)/rounded_source/
	patch -d $(DRY_ENGINE)/rounded_source -p3 --fuzz=0 --batch --no-backup-if-mismatch < tests/cases/spares_presampler_rounded.patch
	@for form in 3_5 4_5 rounded; do \
	    mkdir -p $(DRY_ENGINE)/presampler_$$form; \
	    sdc=tests/cases/spares_presampler_$$form.sdc; rtl=$(ECO_SOURCE)/rtl/engine/depth_weighting.v; \
	    if [ $$form = rounded ]; then sdc=constraints/eco/depth_weighting.sdc; rtl=$(DRY_ENGINE)/rounded_source/depth_weighting.v; fi; \
	    SYNTH_TOP=depth_weighting SYNTH_OUT=$(DRY_ENGINE)/presampler_$$form SYNTH_FILES="$$rtl $(ECO_SOURCE)/rtl/common/clock_gate.v" \
	    SYNTH_CELLS_ONLY="$(SPARE_LOGIC)" SYNTH_SDC=$$sdc \
	        $(DRY_CASE_SYNTH) > $(DRY_ENGINE)/presampler_$$form/synth.log 2>&1 || { echo "synthesis of form $$form failed"; exit 1; }; \
	done
	cp $(ECO_ENGINE)/synth/depth_weighting.v $(DRY_ENGINE)/presampler_4_0/
	touch $@

# Dry runs: every part of every case of a level mapped onto the level's
# free spares by the ECO's own assignment, each case on the whole pool,
# without routing; a part with no cluster within reach fails. The engine's
# runs on the pool placed on the globally placed engine, as spares-case
# places it, without wires. The top's holds each part's input and output
# wires to their drivers' unbuffered reach, from the reach's figures.
# $(call dry_run,NAME,LEVEL,STAGE,CASES,NETLISTS,REACH,EDIT,LOG,DATABASE,FIGURES,SPEF)
define dry_run
	@FLOW_BLOCK=$(2) FLOW_STAGE=$(3) SPARE_DB=$(9) FLOW_CASE=$(7) DRY_CASES=$(4) DRY_NETLISTS=$(5) DRY_REACH=$(6) \
		DRY_WIRES=$(10) DRY_SPEF=$(11) $(LAYOUT) scripts/spare_dry_run.tcl > $(8) 2>&1; status=$$?; \
	sed -n '/^dry run of/,$$p' $(8) | grep -v -e '^eco: ' -e '^\['; grep '^FAIL .*is not set\|^FAIL can' $(8); exit $$status
endef

spares-dry-run-top: $(SPARE_TOP_FINAL)/waal_fex.odb $(DRY_TOP)/netlists.done $(SPARE_REACH_FIGURES)
	$(call dry_run,top,waal_fex,final,$(SPARE_TOP_CASES),$(DRY_TOP),$(TOP_SPARE_DISTANCE_MAX),,$(DRY_TOP)/dry_run.log,$(SPARE_TOP_FINAL)/waal_fex.odb,$(SPARE_REACH_FIGURES),$(SPARE_TOP_FINAL)/waal_fex.spef)

# The top's dry run must fail on its pool cut down to the clusters west
# of the engine row
spares-dry-run-top-case: $(SPARE_TOP_FINAL)/waal_fex.odb $(DRY_TOP)/netlists.done $(SPARE_REACH_FIGURES)
	! FLOW_BLOCK=waal_fex FLOW_STAGE=final SPARE_DB=$(SPARE_TOP_FINAL)/waal_fex.odb FLOW_CASE=tests/cases/spares_top_dry_west.tcl \
		DRY_CASES=$(SPARE_TOP_CASES) DRY_NETLISTS=$(DRY_TOP) DRY_REACH=$(TOP_SPARE_DISTANCE_MAX) DRY_WIRES=$(SPARE_REACH_FIGURES) \
		DRY_SPEF=$(SPARE_TOP_FINAL)/waal_fex.spef $(LAYOUT) scripts/spare_dry_run.tcl > $(DRY_TOP)/dry_run_west.log 2>&1
	$(call expect_lines,$(DRY_TOP)/dry_run_west.log,tests/cases/spares_top_dry_west.expected)

spares-dry-run-engine: $(BUILD)/cluster_engine/global_place/cluster_engine.odb $(DRY_ENGINE)/netlists.done
	$(call dry_run,engine,cluster_engine,global_place,tests/cases/spares_engine_cases.tcl,$(DRY_ENGINE),$(ENGINE_SPARE_DISTANCE_MAX),tests/cases/spares_placed.tcl,$(DRY_ENGINE)/dry_run.log)

# The engine's dry run must fail on its pool cut down to the first cluster
# and the buffer grid
spares-dry-run-case: $(BUILD)/cluster_engine/global_place/cluster_engine.odb $(DRY_ENGINE)/netlists.done
	! FLOW_BLOCK=cluster_engine FLOW_STAGE=global_place SPARE_DB= FLOW_CASE=tests/cases/spares_dry_small.tcl \
		DRY_CASES=tests/cases/spares_engine_cases.tcl DRY_NETLISTS=$(DRY_ENGINE) DRY_REACH=$(ENGINE_SPARE_DISTANCE_MAX) \
		$(LAYOUT) scripts/spare_dry_run.tcl > $(DRY_ENGINE)/dry_run_small.log 2>&1
	$(call expect_lines,$(DRY_ENGINE)/dry_run_small.log,tests/cases/spares_dry_small.expected)

.PHONY: spares-reach spares-reach-case spares-top-case spares-dry-run-top spares-dry-run-top-case spares-dry-run-engine spares-dry-run-case

# --- Spare pool of Waal-FEX L64 ---
#
# L64's pool by the base's regions on its own floorplan, its reach derived
# on its own routed wires, and its dry run on its own cases, where the
# plateau rule is RTL and the readout margin is left out of the sizing
# (Waal-FEX specification, Derivative: Waal-FEX L64, Spare pool).
SPARE_L64_FINAL := $(BUILD)/waal_fex_l64/final
SPARE_L64_CASES := tests/cases/spares_l64_cases.tcl
DRY_L64 := $(BUILD)/spares/l64
SPARE_L64_FIGURES := $(DRY_L64)/reach.tcl
L64_SPARE_LOGIC := $(shell awk '/^ *sky130_fd_sc_hd__[a-z0-9_]+ +[0-9]+ *$$/ {print $$1}' flow/waal_fex_l64/spares.tcl | grep -v -e __sdf -e __dlygate -e __diode)
L64_CASE_NAMES := peak_rule tie_order status_counter readout_field readout_margin

$(eval $(call spare_pool,l64,waal_fex_l64,L64_SPARE_DISTANCE_MAX,,$(BUILD)/waal_fex_l64/$$(SPARE_STAGE)))

SPARE_REACH_L64 = FLOW_BLOCK=waal_fex_l64 SPARE_DB=$(SPARE_L64_FINAL)/waal_fex_l64.odb SPARE_SPEF=$(SPARE_L64_FINAL)/waal_fex_l64.spef \
	SPARE_CASES=$(SPARE_L64_CASES) SPARE_SETUP_KEEP=$(FLAT_SETUP_MIN) SPARE_LIMIT_NAME=L64_SPARE_DISTANCE_MAX $(LAYOUT) scripts/spare_reach.tcl

$(SPARE_L64_FIGURES): $(SPARE_L64_FINAL)/waal_fex_l64.odb $(SPARE_L64_CASES) \
	scripts/spare_reach.tcl scripts/spare_drive.tcl flow/waal_fex/spares.tcl flow/waal_fex_l64/spares.tcl mk/targets.mk
	@mkdir -p $(@D) && rm -f $@
	@SPARE_LIMIT=$(L64_SPARE_DISTANCE_MAX) SPARE_REACH_OUT=$@ $(SPARE_REACH_L64) > $(DRY_L64)/spare_reach.log 2>&1; \
	test -s $@ || { grep '^FAIL \|^Error' $(DRY_L64)/spare_reach.log || tail -n 5 $(DRY_L64)/spare_reach.log; exit 1; }

spares-reach-l64: $(SPARE_L64_FIGURES)
	@grep '^FAIL ' $(DRY_L64)/spare_reach.log; sed -n '/^case /,$$p' $(DRY_L64)/spare_reach.log | grep -v -e '^\[' -e '^FAIL '; \
	! grep -q '^FAIL ' $(DRY_L64)/spare_reach.log

# The reach must fail on a limit far above the derivation
spares-reach-l64-case: $(SPARE_L64_FIGURES)
	! SPARE_LIMIT=5000 SPARE_REACH_OUT= $(SPARE_REACH_L64) > $(DRY_L64)/spare_reach_case.log 2>&1
	$(call expect_lines,$(DRY_L64)/spare_reach_case.log,tests/cases/spares_l64_reach_limit.expected)

# L64's limit must fail on its pool with every nand4_2 spare moved to the
# core's south-west corner, and with the cluster at the south-east corner
# moved just beyond the limit from the output buffers that it serves
SPARE_L64_CASE = FLOW_BLOCK=waal_fex_l64 FLOW_STAGE=final SPARE_DB=$(SPARE_L64_FINAL)/waal_fex_l64.odb SPARE_DISTANCE_MAX=$(L64_SPARE_DISTANCE_MAX) $(SPARE_CHECK)
spares-l64-case: $(SPARE_L64_FINAL)/waal_fex_l64.odb
	@mkdir -p $(DRY_L64)
	! FLOW_CASE=tests/cases/spares_top_far.tcl $(SPARE_L64_CASE) > $(DRY_L64)/spares_far.log 2>&1
	$(call expect_lines,$(DRY_L64)/spares_far.log,tests/cases/spares_l64_far.expected)
	! FLOW_CASE=tests/cases/spares_l64_edge.tcl $(SPARE_L64_CASE) > $(DRY_L64)/spares_edge.log 2>&1
	$(call expect_lines,$(DRY_L64)/spares_edge.log,tests/cases/spares_l64_edge.expected)

# Netlists of L64's cases, each synthesized alone with L64's spare logic
# masters, one folder a case
$(eval $(call stamp,$(DRY_L64)/inputs.sha256,$(foreach name,$(L64_CASE_NAMES),tests/cases/spares_top_$(name).v) \
	tests/cases/spares_top_cases.sdc constraints/common/derates.sdc flow/waal_fex_l64/spares.tcl tools/synthesis.tcl))
$(DRY_L64)/netlists.done: $(DRY_L64)/inputs.sha256
	@test -n "$(L64_SPARE_LOGIC)" || { echo "no spare masters read from flow/waal_fex_l64/spares.tcl"; exit 1; }
	@for name in $(L64_CASE_NAMES); do \
	    mkdir -p $(DRY_L64)/$$name; \
	    SYNTH_TOP=spares_top_$$name SYNTH_OUT=$(DRY_L64)/$$name SYNTH_FILES=tests/cases/spares_top_$$name.v \
	    SYNTH_CELLS_ONLY="$(L64_SPARE_LOGIC)" SYNTH_SDC=tests/cases/spares_top_cases.sdc \
	        $(DRY_CASE_SYNTH) > $(DRY_L64)/$$name/synth.log 2>&1 || { echo "synthesis of $$name failed"; exit 1; }; \
	done
	touch $@

spares-dry-run-l64: $(SPARE_L64_FINAL)/waal_fex_l64.odb $(DRY_L64)/netlists.done $(SPARE_L64_FIGURES)
	$(call dry_run,l64,waal_fex_l64,final,$(SPARE_L64_CASES),$(DRY_L64),$(L64_SPARE_DISTANCE_MAX),,$(DRY_L64)/dry_run.log,$(SPARE_L64_FINAL)/waal_fex_l64.odb,$(SPARE_L64_FIGURES),$(SPARE_L64_FINAL)/waal_fex_l64.spef)

# L64's dry run must fail on its pool cut down to the clusters west of the
# engine row
spares-dry-run-l64-case: $(SPARE_L64_FINAL)/waal_fex_l64.odb $(DRY_L64)/netlists.done $(SPARE_L64_FIGURES)
	! FLOW_BLOCK=waal_fex_l64 FLOW_STAGE=final SPARE_DB=$(SPARE_L64_FINAL)/waal_fex_l64.odb FLOW_CASE=tests/cases/spares_top_dry_west.tcl \
		DRY_CASES=$(SPARE_L64_CASES) DRY_NETLISTS=$(DRY_L64) DRY_REACH=$(L64_SPARE_DISTANCE_MAX) DRY_WIRES=$(SPARE_L64_FIGURES) \
		DRY_SPEF=$(SPARE_L64_FINAL)/waal_fex_l64.spef $(LAYOUT) scripts/spare_dry_run.tcl > $(DRY_L64)/dry_run_west.log 2>&1
	$(call expect_lines,$(DRY_L64)/dry_run_west.log,tests/cases/spares_l64_dry_west.expected)

.PHONY: spares-l64 spares-l64-case spares-reach-l64 spares-reach-l64-case spares-dry-run-l64 spares-dry-run-l64-case
