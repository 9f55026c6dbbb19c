# Flat timing across both levels, and clock reports of each level
#
# The inputs default to the final netlists and the sign-off extraction. Any
# of them can be overridden, for example TOP_NETLIST=build/waal_fex/groute/waal_fex.v;
# CORNER in a SPEF path stands for the corner's name, and a SPEF given as
# none times that level without parasitics, which the reports then say.

TOP_NETLIST ?= $(BUILD)/$(TOP_LEVEL)/final/$(TOP_LEVEL).v
ENGINE_NETLIST ?= $(BUILD)/cluster_engine/final/cluster_engine.v
TOP_SPEF ?= $(BUILD)/signoff/$(TOP_LEVEL)/parasitics/CORNER.spef
ENGINE_SPEF ?= $(BUILD)/signoff/cluster_engine/parasitics/CORNER.spef
TOP_SRAM_VIEW ?= $(BUILD)/$(TOP_LEVEL)/kit/$(TOP_SRAM)_TT_1p8V_25C.lib
TIMING_INPUTS = FLAT_SETUP_MIN=$(FLAT_SETUP_MIN) FLAT_HOLD_MIN=$(FLAT_HOLD_MIN) TOP_NETLIST=$(TOP_NETLIST) ENGINE_NETLIST=$(ENGINE_NETLIST) \
	TOP_SPEF=$(TOP_SPEF) ENGINE_SPEF=$(ENGINE_SPEF) SRAM_VIEW=$(TOP_SRAM_VIEW) TIMING_TOP=$(TOP_LEVEL) TIMING_CORE_PATH=$(TOP_CORE_PATH)

# The timer runs without a start-up file, so that a user's settings can't
# change the figures.
TIMER = sta -no_init -no_splash -exit

# Flat timing: setup and hold in each mode at the slow and fast corners,
# one session each (make -j4 runs them side by side)
FLAT_MODES := func shift
FLAT_CORNERS := ss_100C_1v60 ff_n40C_1v95
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_OUT ?= $(BUILD)/flat

flat-timing: $(addprefix flat-run-,$(FLAT_RUNS))
	@{ echo "Flat timing of $(TOP_LEVEL) with its four engines (ns). SRAM paths rest on a typical-only view and are estimates."; \
	   { printf 'mode\tcorner\tparasitics\tsetup_worst\tsetup_tns\tsetup_failing\thold_worst\thold_tns\thold_failing\n'; \
	     for run in $(FLAT_RUNS); do cat $(FLAT_OUT)/$$run.summary; done; } | column -t -s $$'\t'; \
	   echo "Port delays of the top's SDC count from the top's register nearest the mean over its own registers:"; \
	   for run in $(FLAT_RUNS); do cat $(FLAT_OUT)/$$run.references; done; } > $(FLAT_OUT)/summary.txt
	@{ echo "Engine port budgets against the flat run (ns): setup at the slow corner, minimum delays at the fast one."; \
	   echo "The flat figure is the top's share, counted as the budget is. Margin is budget - figure (max) or figure - budget (min)."; \
	   { printf 'mode\tports\tside\tbudget\tflat\tmargin\tworst pin\n'; \
	     for run in $(FLAT_RUNS); do cat $(FLAT_OUT)/$$run.boundary; done; } | column -t -s $$'\t'; } > $(FLAT_OUT)/boundary.txt
	@cat $(FLAT_OUT)/summary.txt $(FLAT_OUT)/boundary.txt

flat-run-%: $(TOP_SRAM_VIEW)
	@mkdir -p $(FLAT_OUT)
	TIMING_MODE=$(firstword $(subst _, ,$*)) TIMING_CORNER=$(patsubst $(firstword $(subst _, ,$*))_%,%,$*) \
		TIMING_OUT=$(FLAT_OUT) $(TIMING_INPUTS) $(TIMER) scripts/flat_timing.tcl > $(FLAT_OUT)/$*.log 2>&1 \
		|| { grep FAIL $(FLAT_OUT)/$*.log || tail -5 $(FLAT_OUT)/$*.log; exit 1; }

.PHONY: flat-timing

# Clock reports of each level in functional mode, one session a corner:
# insertion delay and skew by group of sinks, and the clock-path slew
# against the SDC's limits, which fails the run where a pin is over. At
# ss_100C_1v60 the late mean and skew of clk at the level's own registers
# are also held to the limits in mk/targets.mk.
CLOCK_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CLOCK_OUT ?= $(BUILD)/clock

define clock_report
clock-report-$(1): $(addprefix clock-run-$(2)-,$(CLOCK_CORNERS))
	@for corner in $(CLOCK_CORNERS); do cat $(CLOCK_OUT)/$(2)_$$$$corner.txt; echo; done > $(CLOCK_OUT)/$(2).txt
	@cat $(CLOCK_OUT)/$(2).txt

clock-run-$(2)-%: $(if $(filter $(TOP_LEVEL),$(2)),$(TOP_SRAM_VIEW))
	@mkdir -p $(CLOCK_OUT)
	CLOCK_LEVEL=$(2) TIMING_CORNER=$$* TIMING_OUT=$(CLOCK_OUT) $(TIMING_INPUTS) \
		CLOCK_MEAN_MAX=$$($(3)_CLOCK_MEAN_MAX) CLOCK_MEAN_OF=$$($(3)_CLOCK_MEAN_OF) CLOCK_SKEW_MAX=$$($(3)_CLOCK_SKEW_MAX) \
		$(TIMER) scripts/clock_report.tcl > $(CLOCK_OUT)/$(2)_$$*.log 2>&1 \
		|| { grep FAIL $(CLOCK_OUT)/$(2)_$$*.log || tail -5 $(CLOCK_OUT)/$(2)_$$*.log; exit 1; }
endef
$(eval $(call clock_report,engine,cluster_engine,ENGINE))
$(eval $(call clock_report,top,$(TOP_LEVEL),TOP))

.PHONY: clock-report-engine clock-report-top

# Picture of each level's routed clock wires from its final layout, kept
# in runs/
define clock_picture
clock-picture-$(1):
	PICTURE_LEVEL=$(1) PICTURE_DB=$(BUILD)/$(2)/final/$(2).odb PICTURE_OUT=runs/$(2)-clock.svg PICTURE_CLOCKS="$$(CLOCK_PORTS)" \
		$$(LAYOUT) scripts/clock_picture.tcl > $(BUILD)/$(2)/final/clock_picture.log 2>&1 \
		|| { tail -5 $(BUILD)/$(2)/final/clock_picture.log; exit 1; }
endef
$(eval $(call clock_picture,engine,cluster_engine))
$(eval $(call clock_picture,top,$(TOP_LEVEL)))

.PHONY: clock-picture-engine clock-picture-top

# Clock tree traces of each level at ss: the cells from the clock port to
# every group of sinks, the buffers that only pad delay and the clock gates
# against their registers. TRACE_BUILD points them at another build folder
# (its final databases, sign-off extraction, engine views and SRAM view),
# for example TRACE_BUILD=../other-clone/build, and TRACE_CORNER to another
# corner.
TRACE_BUILD ?= $(BUILD)
TRACE_OUT ?= $(BUILD)/clock/trace
TRACE_CORNER ?= ss_100C_1v60
TRACE = $(LAYOUT) scripts/clock_trace.tcl

define clock_trace
clock-trace-$(1):
	@mkdir -p $(TRACE_OUT)
	TRACE_LEVEL=$(2) TRACE_BUILD=$(TRACE_BUILD) TRACE_OUT=$(TRACE_OUT) TIMING_CORNER=$(TRACE_CORNER) $$(TRACE) \
		> $(TRACE_OUT)/$(2).log 2>&1 || { grep FAIL $(TRACE_OUT)/$(2).log || tail -5 $(TRACE_OUT)/$(2).log; exit 1; }
	@sed -n '/^Chain to/q;p' $(TRACE_OUT)/$(2)_$(TRACE_CORNER).txt
endef
$(eval $(call clock_trace,engine,cluster_engine))
$(eval $(call clock_trace,top,waal_fex))

.PHONY: clock-trace-engine clock-trace-top

# Bad cases: each run must fail with the lines of its .expected file
ESTIMATE = openroad -no_init -no_splash -exit -threads 1
FLAT_CASE = $(BUILD)/flat/case
FLAT_CASE_RUN = TIMING_MODE=func TIMING_CORNER=ss_100C_1v60 TIMING_OUT=$(FLAT_CASE) $(TIMING_INPUTS)

# $(call expect_failure,LOG,EXPECTED)
define expect_failure
while read -r line; do grep -qF "$$line" $(1) || { echo "missing in $(1): $$line"; exit 1; }; done < $(2)
endef

# Flat timing: a budget file it can't parse, budgets that the layout
# misses, a missing SPEF, an engine SPEF with every twentieth net cut out
# of a placement estimate, and engines without their netlist
flat-timing-case: $(SRAM_VIEW)
	@mkdir -p $(FLAT_CASE)
	! $(FLAT_CASE_RUN) ENGINE_BUDGETS=tests/cases/flat_bad_budgets.toml \
		$(TIMER) scripts/flat_timing.tcl > $(FLAT_CASE)/bad_budgets.log 2>&1
	$(call expect_failure,$(FLAT_CASE)/bad_budgets.log,tests/cases/flat_bad_budgets.expected)
	! $(FLAT_CASE_RUN) ENGINE_BUDGETS=tests/cases/flat_tight_budgets.toml \
		$(TIMER) scripts/flat_timing.tcl > $(FLAT_CASE)/tight_budgets.log 2>&1
	$(call expect_failure,$(FLAT_CASE)/tight_budgets.log,tests/cases/flat_tight_budgets.expected)
	! $(FLAT_CASE_RUN) TOP_SPEF=$(FLAT_CASE)/absent/CORNER.spef \
		$(TIMER) scripts/flat_timing.tcl > $(FLAT_CASE)/missing_spef.log 2>&1
	$(call expect_failure,$(FLAT_CASE)/missing_spef.log,tests/cases/flat_missing_spef.expected)
	ESTIMATE_DEF=$(ENGINE_NETLIST:.v=.def) ESTIMATE_SPEF=$(FLAT_CASE)/cluster_engine.spef \
		$(ESTIMATE) scripts/estimate_spef.tcl > $(FLAT_CASE)/estimate.log 2>&1
	awk '/^\*D_NET/ { count++; cut = count % 20 == 0 } !cut { print } /^\*END/ { cut = 0 }' \
		$(FLAT_CASE)/cluster_engine.spef > $(FLAT_CASE)/cluster_engine_partial.spef
	! $(FLAT_CASE_RUN) TOP_SPEF=none ENGINE_SPEF=$(FLAT_CASE)/cluster_engine_partial.spef \
		$(TIMER) scripts/flat_timing.tcl > $(FLAT_CASE)/partial_spef.log 2>&1
	$(call expect_failure,$(FLAT_CASE)/partial_spef.log,tests/cases/flat_partial_spef.expected)
	! $(FLAT_CASE_RUN) ENGINE_NETLIST=$(TOP_NETLIST) \
		$(TIMER) scripts/flat_timing.tcl > $(FLAT_CASE)/engine_missing.log 2>&1
	$(call expect_failure,$(FLAT_CASE)/engine_missing.log,tests/cases/flat_engine_missing.expected)
	! $(FLAT_CASE_RUN) FLAT_SETUP_MIN=12.5 \
		$(TIMER) scripts/flat_timing.tcl > $(FLAT_CASE)/setup_margin.log 2>&1
	$(call expect_failure,$(FLAT_CASE)/setup_margin.log,tests/cases/flat_setup_margin.expected)

# Clock report: a clock-path slew limit that the engine's tree can't meet,
# arrival limits that no tree of either level meets (0.5 ns at the engine's
# registers, 1.0 ns at the top's) and a limit it can't read
CLOCK_CASE = $(BUILD)/clock/case
CLOCK_CASE_RUN = TIMING_CORNER=ss_100C_1v60 TIMING_OUT=$(CLOCK_CASE) $(TIMING_INPUTS)

clock-report-case: $(SRAM_VIEW)
	@mkdir -p $(CLOCK_CASE)
	! CLOCK_LEVEL=cluster_engine $(CLOCK_CASE_RUN) TIMING_SDC=tests/cases/clock_slew_limit.sdc \
		$(TIMER) scripts/clock_report.tcl > $(CLOCK_CASE)/slew_limit.log 2>&1
	$(call expect_failure,$(CLOCK_CASE)/slew_limit.log,tests/cases/clock_slew_limit.expected)
	! CLOCK_LEVEL=cluster_engine $(CLOCK_CASE_RUN) CLOCK_MEAN_MAX=0.5 CLOCK_SKEW_MAX=0.01 \
		$(TIMER) scripts/clock_report.tcl > $(CLOCK_CASE)/engine_arrival.log 2>&1
	$(call expect_failure,$(CLOCK_CASE)/engine_arrival.log,tests/cases/clock_arrival_engine.expected)
	! CLOCK_LEVEL=waal_fex $(CLOCK_CASE_RUN) CLOCK_MEAN_MAX=1.0 \
		$(TIMER) scripts/clock_report.tcl > $(CLOCK_CASE)/top_arrival.log 2>&1
	$(call expect_failure,$(CLOCK_CASE)/top_arrival.log,tests/cases/clock_arrival_top.expected)
	! CLOCK_LEVEL=cluster_engine $(CLOCK_CASE_RUN) CLOCK_MEAN_MAX=2.3ns \
		$(TIMER) scripts/clock_report.tcl > $(CLOCK_CASE)/bad_limit.log 2>&1
	$(call expect_failure,$(CLOCK_CASE)/bad_limit.log,tests/cases/clock_bad_limit.expected)
	! CLOCK_LEVEL=cluster_engine $(CLOCK_CASE_RUN) CLOCK_MEAN_MAX=0.5 CLOCK_MEAN_OF=median \
		$(TIMER) scripts/clock_report.tcl > $(CLOCK_CASE)/bad_mean.log 2>&1
	$(call expect_failure,$(CLOCK_CASE)/bad_mean.log,tests/cases/clock_bad_mean.expected)

# Clock trace: a missing SPEF, and the engine's sign-off SPEF with every
# twentieth net cut out
TRACE_CASE = $(BUILD)/clock/trace/case
clock-trace-case:
	@mkdir -p $(TRACE_CASE)
	! TRACE_LEVEL=cluster_engine TRACE_BUILD=$(TRACE_BUILD) TRACE_OUT=$(TRACE_CASE) TRACE_SPEF=$(TRACE_CASE)/absent/CORNER.spef $(TRACE) \
		> $(TRACE_CASE)/missing_spef.log 2>&1
	$(call expect_failure,$(TRACE_CASE)/missing_spef.log,tests/cases/clock_trace_missing_spef.expected)
	awk '/^\*D_NET/ { count++; cut = count % 20 == 0 } !cut { print } /^\*END/ { cut = 0 }' \
		$(TRACE_BUILD)/signoff/cluster_engine/parasitics/ss_100C_1v60.spef > $(TRACE_CASE)/partial.spef
	! TRACE_LEVEL=cluster_engine TRACE_BUILD=$(TRACE_BUILD) TRACE_OUT=$(TRACE_CASE) TRACE_SPEF=$(TRACE_CASE)/partial.spef $(TRACE) \
		> $(TRACE_CASE)/partial_spef.log 2>&1
	$(call expect_failure,$(TRACE_CASE)/partial_spef.log,tests/cases/clock_trace_partial_spef.expected)

.PHONY: flat-timing-case clock-report-case clock-trace-case

# SRAM timing sensitivity: the SRAM paths of the routed top at ss and ff in
# both modes, first with the typical view as sign-off reads it, then with
# the view's delays and checks scaled by the corner ratios of the kit's own
# flops and buffers. The engines are timed by their views. SRAM_INPUTS
# points at another build folder, for example a release's.
SRAM_INPUTS ?= $(BUILD)
SRAM_OUT ?= $(BUILD)/sram_sensitivity
SRAM_CORNERS := ss_100C_1v60 ff_n40C_1v95
SRAM_TYPICAL_VIEW ?= $(SRAM_INPUTS)/$(TOP_LEVEL)/kit/$(TOP_SRAM)_TT_1p8V_25C.lib
SRAM_ENGINE_VIEWS ?= $(SRAM_INPUTS)/cluster_engine/abstract
SRAM_RUN_INPUTS = TOP_NETLIST=$(SRAM_INPUTS)/$(TOP_LEVEL)/final/$(TOP_LEVEL).v \
	TOP_SPEF=$(SRAM_INPUTS)/signoff/$(TOP_LEVEL)/parasitics/CORNER.spef \
	ENGINE_VIEW=$(SRAM_ENGINE_VIEWS)/cluster_engine_CORNER.lib TIMING_TOP=$(TOP_LEVEL) TIMING_CORE_PATH=$(TOP_CORE_PATH)
KIT_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_SCALE = $(PYTHON_EXE) scripts/sram_sensitivity.py

sram-sensitivity: $(foreach corner,$(SRAM_CORNERS),sram-run-scaled-func-$(corner) sram-run-scaled-shift-$(corner))
	$(SRAM_SCALE) summary --directory $(SRAM_OUT) --output $(SRAM_OUT)/summary.txt

# $(call sram_run,LABEL,MODE,CORNER,VIEW)
define sram_run
sram-run-$(1)-$(2)-$(3): $(4)
	@mkdir -p $(SRAM_OUT)
	SRAM_LABEL=$(1) TIMING_MODE=$(2) TIMING_CORNER=$(3) TIMING_OUT=$(SRAM_OUT) SRAM_VIEW=$(4) $(SRAM_RUN_INPUTS) \
		$(TIMER) scripts/sram_timing.tcl > $(SRAM_OUT)/$(1)_$(2)_$(3).log 2>&1 \
		|| { grep FAIL $(SRAM_OUT)/$(1)_$(2)_$(3).log || tail -5 $(SRAM_OUT)/$(1)_$(2)_$(3).log; exit 1; }
endef

# The ratios are taken at the SRAM pins' slews and loads of the unscaled
# functional run at the same corner.
define sram_corner
$(eval $(call sram_run,unscaled,func,$(1),$(SRAM_TYPICAL_VIEW)))
$(eval $(call sram_run,unscaled,shift,$(1),$(SRAM_TYPICAL_VIEW)))
$(SRAM_OUT)/$(1).lib: sram-run-unscaled-func-$(1) sram-run-unscaled-shift-$(1)
	$(SRAM_SCALE) ratios --corner $(1) --pins $(SRAM_OUT)/unscaled_func_$(1).pins --kit $(KIT_CELLS) \
		--sram $(SRAM_TYPICAL_VIEW) --scaled $$@ --report $(SRAM_OUT)/$(1).ratios --picks $(SRAM_OUT)/$(1).picks \
		> $(SRAM_OUT)/$(1).ratios.log || { cat $(SRAM_OUT)/$(1).ratios.log; exit 1; }
$(eval $(call sram_run,scaled,func,$(1),$(SRAM_OUT)/$(1).lib))
$(eval $(call sram_run,scaled,shift,$(1),$(SRAM_OUT)/$(1).lib))
endef
$(foreach corner,$(SRAM_CORNERS),$(eval $(call sram_corner,$(corner))))

# Bad cases: a missing SRAM view, constraints that leave the SRAM paths
# untimed, a view whose read arcs lost their timing type and a pin figure
# that can't be parsed
SRAM_CASE = $(SRAM_OUT)/case
SRAM_CASE_RUN = SRAM_LABEL=case TIMING_MODE=func TIMING_CORNER=ss_100C_1v60 TIMING_OUT=$(SRAM_CASE) $(SRAM_RUN_INPUTS)

sram-sensitivity-case: $(SRAM_TYPICAL_VIEW)
	@mkdir -p $(SRAM_CASE)
	! $(SRAM_CASE_RUN) SRAM_VIEW=$(SRAM_CASE)/absent.lib \
		$(TIMER) scripts/sram_timing.tcl > $(SRAM_CASE)/missing_view.log 2>&1
	$(call expect_failure,$(SRAM_CASE)/missing_view.log,tests/cases/sram_missing_view.expected)
	! $(SRAM_CASE_RUN) SRAM_VIEW=$(SRAM_TYPICAL_VIEW) TIMING_SDC=tests/cases/sram_untimed.sdc \
		$(TIMER) scripts/sram_timing.tcl > $(SRAM_CASE)/untimed.log 2>&1
	$(call expect_failure,$(SRAM_CASE)/untimed.log,tests/cases/sram_untimed.expected)
	sed -e '/timing_type *: *falling_edge/d' $(SRAM_TYPICAL_VIEW) > $(SRAM_CASE)/no_timing_type.lib
	! $(SRAM_SCALE) ratios --corner ss_100C_1v60 --pins $(SRAM_CASE)/case_func_ss_100C_1v60.pins --kit $(KIT_CELLS) \
		--sram $(SRAM_CASE)/no_timing_type.lib --scaled $(SRAM_CASE)/no_timing_type_scaled.lib \
		--report $(SRAM_CASE)/no_timing_type.ratios --picks $(SRAM_CASE)/no_timing_type.picks > $(SRAM_CASE)/no_timing_type.log 2>&1
	$(call expect_failure,$(SRAM_CASE)/no_timing_type.log,tests/cases/sram_no_timing_type.expected)
	{ cat $(SRAM_CASE)/case_func_ss_100C_1v60.pins; echo "ss_100C_1v60 input_slew u_sram0.u_macro/din0[0] 0.4 ns"; } \
		> $(SRAM_CASE)/unparsed.pins
	! $(SRAM_SCALE) ratios --corner ss_100C_1v60 --pins $(SRAM_CASE)/unparsed.pins --kit $(KIT_CELLS) \
		--sram $(SRAM_TYPICAL_VIEW) --scaled $(SRAM_CASE)/unparsed.lib \
		--report $(SRAM_CASE)/unparsed.ratios --picks $(SRAM_CASE)/unparsed.picks > $(SRAM_CASE)/unparsed.log 2>&1
	$(call expect_failure,$(SRAM_CASE)/unparsed.log,tests/cases/sram_unparsed_pins.expected)

.PHONY: sram-sensitivity sram-sensitivity-case
