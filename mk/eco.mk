# ECOs: the frozen sources with the patches of eco/ applied, in a copy

ECO := $(BUILD)/eco
ECO_SOURCE := $(ECO)/source
ECO_FILES := $(shell git ls-files 2>/dev/null)
ECO_DESIGNS := $(ECO)/designs
ECO_LEVELS := waal_fex waal_fex_extra cluster_engine cluster_engine_own

# The L64 testbench's own runs, which also run on the base top at a depth of 32
L64_BASE_CASES := latency relock wrap readout_reset

# Copy of the tracked files, patched in the order of eco/series, with its cases written
# by its own generators, L64's at a depth of 64. Untracked files never reach the copy, and
# neither do patches that are not tracked. A patch in eco/ that the series leaves out stops
# the copy.
# Patches of the copy in folder $(1), in the order of its eco/series
define eco_apply
patches=$$(sed -e 's/#.*//' -e '/^[[:space:]]*$$/d' $(1)/eco/series 2>/dev/null); \
test -n "$$patches" || { echo "no patch listed in eco/series"; exit 1; }; \
for patch in $$(cd $(1)/eco && ls *.patch 2>/dev/null); do \
    echo "$$patches" | grep -qxF "$$patch" || { echo "eco/$$patch is not listed in eco/series"; exit 1; }; \
done; \
for patch in $$patches; do \
    echo "applying eco/$$patch"; \
    test -f $(1)/eco/$$patch || { echo "eco/$$patch is listed in eco/series but not tracked"; exit 1; }; \
    patch -d $(1) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $(1)/eco/$$patch || exit 1; \
done
endef

$(eval $(call stamp,$(ECO)/source.sha256,$(ECO_FILES)))
$(ECO)/source.done: $(ECO)/source.sha256
	@test -n "$(ECO_FILES)" || { echo "no tracked files: the copy needs a git checkout"; exit 1; }
	rm -rf $(ECO_SOURCE) $@ && mkdir -p $(ECO_SOURCE)
	git ls-files -z | xargs -0 cp --parents -t $(ECO_SOURCE)
	@$(call eco_apply,$(ECO_SOURCE))
	cd $(ECO_SOURCE) && python3 model/make_cases.py && python3 model/make_engine_cases.py
	cd $(ECO_SOURCE) && python3 model/make_cases.py --depth 64 --out tests/cases/l64
	cd $(ECO_SOURCE) && python3 model/make_cases.py --depth 32 --out tests/cases/l64_base $(L64_BASE_CASES)
	python3 scripts/eco_designs.py $(ECO_SOURCE) $(ECO_DESIGNS)
	touch $@

# Bad case: a copy with a patch that eco/series leaves out must not be patched
eco-series-case:
	@test -n "$(ECO_FILES)" || { echo "no tracked files: the case needs a git checkout"; exit 1; }
	rm -rf $(ECO)/cases/series && mkdir -p $(ECO)/cases/series
	git ls-files -z | xargs -0 cp --parents -t $(ECO)/cases/series
	cp eco/presampler.patch $(ECO)/cases/series/eco/unlisted.patch
	! ( $(call eco_apply,$(ECO)/cases/series) ) > $(ECO)/cases/series.log 2>&1
	grep -qxF "eco/unlisted.patch is not listed in eco/series" $(ECO)/cases/series.log
	@echo "the copy refuses a patch that eco/series leaves out"

eco-source: $(ECO)/source.done

# Every bench run of the copy at both levels, the top's extra runs and the engine's own
# testbench, in Verilator and in the simulator
eco-bench: $(ECO)/source.done
	@failed=0; for level in $(ECO_LEVELS); do \
	    echo "== $$level"; \
	    BENCH_DESIGN=$(ECO_DESIGNS)/$$level.json BENCH_BUILD=$(ECO)/bench/$$level \
	    SIMULATOR="$(SIMULATOR)" SIMULATOR_RANDOM_START="$(SIMULATOR_RANDOM_START)" \
	        scripts/run_bench.sh both || failed=1; \
	done; exit $$failed

# The copy's benches on the frozen RTL. The presampler run of the top, the plateau run of
# its extra bench and every run of the engine's own testbench must fail, which shows that
# the new cases see the changes.
ECO_FROZEN_OUT ?= $(ECO)/bench/frozen
eco-bench-frozen: $(ECO)/source.done
	@frozen="$(ECO_FROZEN_RTL)"; \
	[ -n "$$frozen" ] || frozen=$$(sed -n 's|^+++ b/\(rtl/[^[:space:]]*\).*|\1|p' $(ECO_SOURCE)/eco/*.patch); \
	echo "RTL in place of the copy's:" $$frozen; \
	mkdir -p $(ECO_FROZEN_OUT); failed=0; \
	for level in waal_fex waal_fex_extra cluster_engine_own; do \
	    BENCH_DESIGN=$(ECO_DESIGNS)/$$level.json BENCH_BUILD=$(ECO_FROZEN_OUT)/$$level \
	        scripts/run_bench.sh verilator $$frozen > $(ECO_FROZEN_OUT)/$$level.txt 2>&1; \
	    runs=$$(grep -E '^verilator ' $(ECO_FROZEN_OUT)/$$level.txt); \
	    echo "== $$level"; echo "$$runs"; \
	    case $$level in \
	        waal_fex) expected=$$(echo "$$runs" | grep -e '+test=presampler ');; \
	        waal_fex_extra) expected=$$(echo "$$runs" | grep -e '+test=plateau ');; \
	        *) expected=$$runs;; \
	    esac; \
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

.PHONY: eco-source eco-series-case eco-bench eco-bench-frozen eco-bench-frozen-case

# --- Engine ECO stage: the front numerator S1 + S0 / 2 on the signed-off engine ---
#
# The changed module comes from the patched copy of the sources that
# eco-source writes into ECO_SOURCE. It is synthesized alone, and the stage
# copies the new logic of front_sum into the final engine database. The
# ECO'd database, DEF, netlist, extraction and GDS go to ECO_FINAL, laid out
# below build/eco as the final stage is below build.
ECO_SOURCE ?= $(BUILD)/eco/source
ECO_ENGINE := $(BUILD)/eco/cluster_engine
ECO_FINAL := $(ECO_ENGINE)/final
ECO_ENGINE_RTL := $(ECO_SOURCE)/rtl/engine/depth_weighting.v $(ECO_SOURCE)/rtl/common/clock_gate.v
ECO_ENGINE_SDC := constraints/eco/depth_weighting.sdc constraints/common/derates.sdc
ENGINE_FINAL := $(BUILD)/cluster_engine/final

$(ECO_ENGINE_RTL): eco-source

# The change is synthesized with the logic masters of the spare clusters
# only (the engine's settings give them): flops, delay cells and diodes
# of the clusters are not for synthesis
SPARE_LOGIC := $(shell awk '/^ *sky130_fd_sc_hd__[a-z0-9_]+ +[0-9]+ *$$/ {print $$1}' flow/cluster_engine/setup.tcl | grep -v -e __sdf -e __dlygate -e __diode)

$(eval $(call stamp,$(ECO_ENGINE)/synth/inputs.sha256,$(ECO_ENGINE_RTL) $(ECO_ENGINE_SDC) tools/synthesis.tcl flow/cluster_engine/setup.tcl))
$(ECO_ENGINE)/synth/depth_weighting.v: $(ECO_ENGINE)/synth/inputs.sha256
	@test -n "$(SPARE_LOGIC)" || { echo "no spare masters read from flow/cluster_engine/setup.tcl"; exit 1; }
	SYNTH_TOP=depth_weighting SYNTH_OUT=$(@D) SYNTH_FILES="$(ECO_ENGINE_RTL)" SYNTH_CELLS_ONLY="$(SPARE_LOGIC)" \
	SYNTH_SDC=constraints/eco/depth_weighting.sdc SYNTH_MACRO_LIBS="" SYNTH_BLACKBOXES="" \
	$(SYNTHESIS) > $(@D)/synth.log 2>&1

$(eval $(call stamp,$(ECO_FINAL)/inputs.sha256,$(ENGINE_FINAL)/cluster_engine.odb $(ECO_ENGINE)/synth/depth_weighting.v \
	$(call SETUP_TCL,cluster_engine) flow/lib/eco.tcl flow/lib/eco_close.tcl flow/lib/spares.tcl flow/cluster_engine/eco.tcl tools/hooks/routed.tcl $(ENGINE_SDC)))
$(ECO_FINAL)/cluster_engine.odb: $(ECO_FINAL)/inputs.sha256
	FLOW_BLOCK=cluster_engine ECO_NETLIST=$(ECO_ENGINE)/synth/depth_weighting.v ECO_OUT=$(ECO_FINAL) \
		$(LAYOUT) -log $(ECO_FINAL)/eco.log flow/cluster_engine/eco.tcl > /dev/null
	@cat $(ECO_FINAL)/summary.txt

$(eval $(call level_gds,cluster_engine,,,$(ECO_FINAL)))

# Timing of the signed-off and the ECO'd engine in both modes, on the
# flow's extraction at ss and ff; fails where the ECO'd engine misses
ECO_TIMING = FLOW_BLOCK=cluster_engine $(LAYOUT) flow/lib/extracted_timing.tcl
engine-eco-timing: $(ECO_FINAL)/cluster_engine.odb
	@mkdir -p $(ECO_ENGINE)/timing
	for mode in func shift; do \
	    TIMING_DB=$(ENGINE_FINAL)/cluster_engine.odb TIMING_MODE=$$mode TIMING_OUT=$(ECO_ENGINE)/timing/signed_off \
	        $(ECO_TIMING) > $(ECO_ENGINE)/timing/signed_off_$$mode.log 2>&1 || { grep FAIL $(ECO_ENGINE)/timing/signed_off_$$mode.log; exit 1; }; \
	    TIMING_DB=$(ECO_FINAL)/cluster_engine.odb TIMING_MODE=$$mode TIMING_OUT=$(ECO_ENGINE)/timing/eco \
	        $(ECO_TIMING) > $(ECO_ENGINE)/timing/eco_$$mode.log 2>&1 || { grep FAIL $(ECO_ENGINE)/timing/eco_$$mode.log; exit 1; }; \
	done
	@{ echo "mode figure signed_off eco"; \
	   paste -d ' ' <(cat $(ECO_ENGINE)/timing/signed_off/func.txt $(ECO_ENGINE)/timing/signed_off/shift.txt) \
	       <(cat $(ECO_ENGINE)/timing/eco/func.txt $(ECO_ENGINE)/timing/eco/shift.txt) | awk '{print $$1, $$2, $$3, $$6}'; } \
	   | column -t | tee $(ECO_ENGINE)/timing/summary.txt

# Instances that the ECO touched, at most 2% of the engine's placed cells
engine-eco-touched: $(ECO_FINAL)/cluster_engine.odb
	$(PYTHON_EXE) scripts/eco_touched.py $(ENGINE_FINAL)/cluster_engine.def $(ECO_FINAL)/cluster_engine.def \
		> $(ECO_FINAL)/touched.txt; status=$$?; cat $(ECO_FINAL)/touched.txt; exit $$status

# The touched-instance check must reject a DEF with 400 moved cells
engine-eco-touched-case: $(ENGINE_FINAL)/cluster_engine.odb
	@mkdir -p $(BUILD)/eco/cases
	$(PYTHON_EXE) tests/cases/eco_moved_cells.py $(ENGINE_FINAL)/cluster_engine.def $(BUILD)/eco/cases/moved_cells.def
	! $(PYTHON_EXE) scripts/eco_touched.py $(ENGINE_FINAL)/cluster_engine.def $(BUILD)/eco/cases/moved_cells.def \
		> $(BUILD)/eco/cases/moved_cells.log
	while IFS= read -r line; do grep -qxF "$$line" $(BUILD)/eco/cases/moved_cells.log \
		|| { echo "missing: $$line"; exit 1; }; done < tests/cases/eco_moved_cells.expected

engine-eco: $(ECO_FINAL)/cluster_engine.odb
engine-eco-gds: $(ECO_FINAL)/cluster_engine.gds

.PHONY: engine-eco engine-eco-gds engine-eco-timing engine-eco-touched engine-eco-touched-case
# --- end of the engine ECO stage ---

# --- Top ECO stage: the plateau rule of the peak check on the signed-off top ---
#
# The logic that the stage adds for each seed is synthesized alone with the
# top's spare logic masters, as the engine's change is with the engine's.
TOP_SPARE_LOGIC := $(shell awk '/^ *sky130_fd_sc_hd__[a-z0-9_]+ +[0-9]+ *$$/ {print $$1}' flow/waal_fex/spares.tcl | grep -v -e __sdf -e __dlygate -e __diode)
ECO_TOP_SYNTH := $(BUILD)/eco/waal_fex/synth
ECO_TOP_PLATEAU := eco/peak_plateau_spares.v
ECO_TOP_PLATEAU_SDC := constraints/eco/peak_plateau_spares.sdc constraints/common/derates.sdc

# Each seed takes one of two forms, by the polarity of its comparison where
# the stage takes it over
ECO_TOP_FORMS := peak_plateau_spares peak_plateau_spares_inverted
ECO_TOP_NETLISTS := $(foreach form,$(ECO_TOP_FORMS),$(ECO_TOP_SYNTH)/$(form)/$(form).v)
define eco_top_form
$(eval $(call stamp,$(ECO_TOP_SYNTH)/$(1)/inputs.sha256,$(ECO_TOP_PLATEAU) $(ECO_TOP_PLATEAU_SDC) tools/synthesis.tcl flow/waal_fex/spares.tcl))
$(ECO_TOP_SYNTH)/$(1)/$(1).v: $(ECO_TOP_SYNTH)/$(1)/inputs.sha256
	@test -n "$$(TOP_SPARE_LOGIC)" || { echo "no spare masters read from flow/waal_fex/spares.tcl"; exit 1; }
	SYNTH_TOP=$(1) SYNTH_OUT=$$(@D) SYNTH_FILES="$$(ECO_TOP_PLATEAU)" SYNTH_CELLS_ONLY="$$(TOP_SPARE_LOGIC)" \
	SYNTH_SDC=constraints/eco/peak_plateau_spares.sdc SYNTH_MACRO_LIBS="" SYNTH_BLACKBOXES="" \
	$$(SYNTHESIS) > $$(@D)/synth.log 2>&1
endef
$(foreach form,$(ECO_TOP_FORMS),$(eval $(call eco_top_form,$(form))))

top-eco-synth: $(ECO_TOP_NETLISTS)

.PHONY: top-eco-synth

# --- The chip reassembled with the ECO'd engine ---
#
# Both levels are synthesized again from the patched copy for the
# equivalence checks of the ECO'd netlists. The ECO'd engine gets views like
# the signed-off one's, the top's ECO stage runs on the signed-off top with
# them, and the ECO'd top is streamed with the ECO'd engine's GDS.
ECO_ENGINE_FULL_RTL := $(addprefix $(ECO_SOURCE)/,$(ENGINE_RTL))
ECO_VIEWS := $(ECO_ENGINE)/abstract
ECO_ENGINE_LEF := $(ECO_VIEWS)/cluster_engine.lef
ECO_ENGINE_LIBS := $(foreach corner,ss ff tt,$(ECO_VIEWS)/cluster_engine_$(corner).lib)
ECO_TOP := $(BUILD)/eco/waal_fex
ECO_TOP_FINAL := $(ECO_TOP)/final
ECO_TOP_VIEWS := $(ECO_TOP)/abstract

$(ECO_ENGINE_FULL_RTL): eco-source

$(eval $(call stamp,$(ECO_ENGINE)/synth_full/inputs.sha256,$(ECO_ENGINE_FULL_RTL) $(ENGINE_SDC) tools/synthesis.tcl))
$(ECO_ENGINE)/synth_full/cluster_engine.v: $(ECO_ENGINE)/synth_full/inputs.sha256
	SYNTH_TOP=cluster_engine SYNTH_OUT=$(@D) SYNTH_FILES="$(ECO_ENGINE_FULL_RTL)" \
	SYNTH_SDC=constraints/cluster_engine/func.sdc SYNTH_MACRO_LIBS="" SYNTH_BLACKBOXES="" \
	$(SYNTHESIS) > $(@D)/synth.log 2>&1

$(eval $(call level_views,cluster_engine,$(ENGINE_SDC),,$(ECO_FINAL),$(ECO_VIEWS)))

ECO_TOP_FULL_RTL := $(addprefix $(ECO_SOURCE)/,$(TOP_RTL))
$(ECO_TOP_FULL_RTL): eco-source
$(eval $(call stamp,$(ECO_TOP)/synth_full/inputs.sha256,$(ECO_TOP_FULL_RTL) $(TOP_SDC) tools/synthesis.tcl $(SRAM_VIEW) $(ECO_ENGINE_LIBS)))
$(ECO_TOP)/synth_full/waal_fex.v: $(ECO_TOP)/synth_full/inputs.sha256
	SYNTH_TOP=waal_fex SYNTH_OUT=$(@D) SYNTH_FILES="$(ECO_TOP_FULL_RTL)" \
	SYNTH_SDC=constraints/waal_fex/func.sdc SYNTH_MACRO_LIBS="$(SRAM_VIEW) $(firstword $(ECO_ENGINE_LIBS))" \
	SYNTH_BLACKBOXES=cluster_engine \
	$(SYNTHESIS) > $(@D)/synth.log 2>&1

# The top's ECO stage: the plateau logic of every seed on the top's spares,
# in the metal layers only, timed with the ECO'd engine's views
$(eval $(call stamp,$(ECO_TOP_FINAL)/inputs.sha256,$(BUILD)/waal_fex/final/waal_fex.odb $(ECO_TOP_NETLISTS) \
	$(call SETUP_TCL,waal_fex) flow/lib/eco.tcl flow/lib/eco_close.tcl flow/lib/spares.tcl flow/waal_fex/spares.tcl flow/waal_fex/plateau.tcl flow/waal_fex/eco.tcl tools/hooks/routed.tcl \
	$(TOP_SDC) $(ECO_ENGINE_LEF) $(ECO_ENGINE_LIBS) mk/targets.mk))
$(ECO_TOP_FINAL)/waal_fex.odb: $(ECO_TOP_FINAL)/inputs.sha256
	FLOW_BLOCK=waal_fex FLOW_ENGINE_VIEWS=$(ECO_VIEWS) ECO_NETLISTS="$(ECO_TOP_NETLISTS)" \
		ECO_OUT=$(ECO_TOP_FINAL) ECO_REACH_UM=$(TOP_SPARE_DISTANCE_MAX) \
		$(LAYOUT) -log $(ECO_TOP_FINAL)/eco.log flow/waal_fex/eco.tcl > /dev/null
	@cat $(ECO_TOP_FINAL)/summary.txt

$(eval $(call level_gds,waal_fex,$(SRAM_GDS) $(ECO_FINAL)/cluster_engine.gds,$(SRAM_LEF) $(ECO_ENGINE_LEF),$(ECO_TOP_FINAL)))

$(ECO_TOP_VIEWS)/waal_fex.lef $(foreach corner,ss ff tt,$(ECO_TOP_VIEWS)/waal_fex_$(corner).lib): export FLOW_ENGINE_VIEWS := $(ECO_VIEWS)
$(eval $(call level_views,waal_fex,$(TOP_SDC),$(ECO_ENGINE_LEF) $(ECO_ENGINE_LIBS) $(SRAM_VIEW) $(SRAM_LEF),$(ECO_TOP_FINAL),$(ECO_TOP_VIEWS)))

# The ECO'd engine's LEF must equal the signed-off one in its outline and
# pins, since the top is placed and routed against that
engine-eco-lef: $(ECO_ENGINE_LEF) $(ENGINE_LEF)
	$(PYTHON_EXE) scripts/lef_compare.py $(ENGINE_LEF) $(ECO_ENGINE_LEF)

engine-eco-lef-case: $(ENGINE_LEF)
	@mkdir -p $(BUILD)/eco/cases
	sed -e '0,/ RECT  /s/RECT  \([0-9.]*\) /RECT  0.5 /' $(ENGINE_LEF) > $(BUILD)/eco/cases/moved_pin.lef
	! $(PYTHON_EXE) scripts/lef_compare.py $(ENGINE_LEF) $(BUILD)/eco/cases/moved_pin.lef > $(BUILD)/eco/cases/moved_pin.log
	grep -q '^FAIL: pin ' $(BUILD)/eco/cases/moved_pin.log

# Instances that the top's ECO touched, at most 2% of the top's placed cells
top-eco-touched: $(ECO_TOP_FINAL)/waal_fex.odb
	$(PYTHON_EXE) scripts/eco_touched.py $(BUILD)/waal_fex/final/waal_fex.def $(ECO_TOP_FINAL)/waal_fex.def \
		> $(ECO_TOP_FINAL)/touched.txt; status=$$?; cat $(ECO_TOP_FINAL)/touched.txt; exit $$status

eco-synth: $(ECO_ENGINE)/synth_full/cluster_engine.v $(ECO_TOP)/synth_full/waal_fex.v
top-eco: $(ECO_TOP_FINAL)/waal_fex.odb
eco-views: $(ECO_ENGINE_LEF) $(ECO_ENGINE_LIBS)
eco-top-gds: $(ECO_TOP_FINAL)/waal_fex.gds
eco-top-abstract: $(ECO_TOP_VIEWS)/waal_fex.lef

# Everything that the ECO's two sign-off configurations read
eco-chip: eco-source eco-synth engine-eco-gds eco-views engine-eco-lef eco-top-gds eco-top-abstract

.PHONY: eco-synth eco-views eco-top-gds eco-top-abstract engine-eco-lef engine-eco-lef-case eco-chip top-eco top-eco-touched
