# Physical flow of both levels, stage by stage
#
# Every stage reads the database of the one before and writes its own, with
# a DEF and a netlist, under build/LEVEL/STAGE/. A stage runs again when the
# content of one of its inputs changes, not its date: each stage depends on
# a stamp that holds the checksums of its inputs and is rewritten only when
# they differ.

FLOW_THREADS ?= 4
PYTHON_EXE ?= /opt/eda/bin/python
export FLOW_THREADS
export FLOW_HOME ?= /opt/orfs/flow
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads 1

ENGINE_RTL := $(sort $(wildcard rtl/common/*.v rtl/engine/*.v))
TOP_RTL := $(sort $(wildcard rtl/common/*.v rtl/top/*.v rtl/engine/*.v))
COMMON_SDC := constraints/common/derates.sdc constraints/common/crossings.sdc constraints/common/resets.sdc
ENGINE_SDC := $(COMMON_SDC) $(wildcard constraints/cluster_engine/*.sdc)
TOP_SDC := $(COMMON_SDC) $(wildcard constraints/waal_fex/*.sdc)
SETUP_TCL = flow/lib/setup.tcl flow/$(1)/setup.tcl $(wildcard flow/$(1)/budgets.tcl) $(LAYOUT_HOOKS)

SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_VIEW := $(BUILD)/waal_fex/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
SRAM_LEF := $(BUILD)/waal_fex/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef
ENGINE_LEF := $(BUILD)/cluster_engine/abstract/cluster_engine.lef
ENGINE_VIEWS := $(BUILD)/cluster_engine/abstract/cluster_engine_ss.lib $(BUILD)/cluster_engine/abstract/cluster_engine_ff.lib $(BUILD)/cluster_engine/abstract/cluster_engine_tt.lib

# Stamp of a stage's inputs: $(call stamp,STAMP,INPUTS)
define stamp
$(1): FORCE $(2)
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; sha256sum $(2) > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "inputs of $$(@D) changed"; fi
endef

# One layout stage: $(call layout_stage,LEVEL,STAGE,SCRIPT,INPUTS)
define layout_stage
$(eval $(call stamp,$(BUILD)/$(1)/$(2)/inputs.sha256,$(4)))
$(BUILD)/$(1)/$(2)/$(1).odb: $(BUILD)/$(1)/$(2)/inputs.sha256
	@mkdir -p $$(@D)
	FLOW_BLOCK=$(1) $$(LAYOUT) -log $$(@D)/$(2).log $(3) > /dev/null
	FLOW_BLOCK=$(1) FLOW_STAGE=$(2) $$(PICTURE) flow/lib/picture.tcl > $$(@D)/picture.log
endef

# Synthesis
$(eval $(call stamp,$(BUILD)/cluster_engine/synth/inputs.sha256,$(ENGINE_RTL) $(ENGINE_SDC) tools/synthesis.tcl))
$(BUILD)/cluster_engine/synth/cluster_engine.v: $(BUILD)/cluster_engine/synth/inputs.sha256
	SYNTH_TOP=cluster_engine SYNTH_OUT=$(@D) SYNTH_FILES="$(ENGINE_RTL)" \
	SYNTH_SDC=constraints/cluster_engine/func.sdc SYNTH_MACRO_LIBS="" SYNTH_BLACKBOXES="" \
	$(SYNTHESIS) > $(@D)/synth.log 2>&1

$(eval $(call stamp,$(BUILD)/waal_fex/synth/inputs.sha256,$(TOP_RTL) $(TOP_SDC) tools/synthesis.tcl $(SRAM_VIEW) $(ENGINE_VIEWS)))
$(BUILD)/waal_fex/synth/waal_fex.v: $(BUILD)/waal_fex/synth/inputs.sha256
	SYNTH_TOP=waal_fex SYNTH_OUT=$(@D) SYNTH_FILES="$(TOP_RTL)" \
	SYNTH_SDC=constraints/waal_fex/func.sdc SYNTH_MACRO_LIBS="$(SRAM_VIEW) $(firstword $(ENGINE_VIEWS))" \
	SYNTH_BLACKBOXES=cluster_engine \
	$(SYNTHESIS) > $(@D)/synth.log 2>&1

# Run-time copy of the SRAM's timing view without the 0.04 ns slew limit of
# its address and mask pins, which no cell meets; the SDC bounds them.
$(SRAM_VIEW): $(SRAM_KIT)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0.04 *;/d' $< > $@

# Run-time copy of the SRAM's LEF with a gate area on every input pin. The
# kit's LEF gives none, so antenna checks would pass long nets into it.
GATE_AREA = awk -f scripts/lef_gate_area.awk
$(SRAM_LEF): $(SRAM_KIT)/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef scripts/lef_gate_area.awk
	@mkdir -p $(@D)
	$(GATE_AREA) $< > $@

# Engine layout
ENGINE_FLOORPLAN_INPUTS = $(BUILD)/cluster_engine/synth/cluster_engine.v $(call SETUP_TCL,cluster_engine) \
	flow/lib/floorplan.tcl flow/lib/power.tcl flow/lib/scan.tcl flow/cluster_engine/floorplan.tcl $(ENGINE_SDC)
$(eval $(call layout_stage,cluster_engine,floorplan,flow/cluster_engine/floorplan.tcl,$(ENGINE_FLOORPLAN_INPUTS)))
$(eval $(call layout_stage,cluster_engine,global_place,flow/lib/global_place.tcl,\
	$(BUILD)/cluster_engine/floorplan/cluster_engine.odb $(call SETUP_TCL,cluster_engine) flow/lib/scan.tcl flow/lib/report.tcl flow/lib/global_place.tcl $(ENGINE_SDC)))
$(eval $(call layout_stage,cluster_engine,place,flow/lib/place.tcl,\
	$(BUILD)/cluster_engine/global_place/cluster_engine.odb $(call SETUP_TCL,cluster_engine) flow/lib/report.tcl flow/lib/place.tcl $(ENGINE_SDC)))
$(eval $(call layout_stage,cluster_engine,clock,flow/lib/clock.tcl,\
	$(BUILD)/cluster_engine/place/cluster_engine.odb $(call SETUP_TCL,cluster_engine) flow/lib/report.tcl flow/lib/clock.tcl flow/lib/clock_trunk.tcl flow/cluster_engine/clock.tcl $(ENGINE_SDC)))
$(eval $(call layout_stage,cluster_engine,groute,flow/lib/route.tcl,\
	$(BUILD)/cluster_engine/clock/cluster_engine.odb $(call SETUP_TCL,cluster_engine) flow/lib/report.tcl flow/lib/route.tcl $(ENGINE_SDC)))

$(eval $(call layout_stage,cluster_engine,final,flow/lib/final.tcl,\
	$(BUILD)/cluster_engine/groute/cluster_engine.odb $(call SETUP_TCL,cluster_engine) flow/lib/report.tcl flow/lib/spares.tcl flow/lib/final.tcl tools/hooks/routed.tcl $(ENGINE_SDC)))

# Views of a routed level for the level above it: the LEF abstract with a
# gate area on every input pin that the layout tool gave none (it gives the
# real one where a pin's net reaches a gate inside), and one timing view a corner, each written
# in a session of its own from constraints without the driving cell, which
# would otherwise be counted into every arc. The engine's serve the top;
# the top's are hand-off views for the chip.
# $(call level_views,LEVEL,SDC,EXTRA_INPUTS,ROUTED,VIEWS), where ROUTED and
# VIEWS default to the level's final and abstract folders
define level_views
$(eval $(call stamp,$(or $(5),$(BUILD)/$(1)/abstract)/inputs.sha256,$(or $(4),$(BUILD)/$(1)/final)/$(1).odb flow/lib/setup.tcl flow/$(1)/setup.tcl flow/lib/abstract.tcl scripts/lef_gate_area.awk $(2) $(3)))
$(or $(5),$(BUILD)/$(1)/abstract)/$(1).lef $(foreach corner,ss ff tt,$(or $(5),$(BUILD)/$(1)/abstract)/$(1)_$(corner).lib) &: $(or $(5),$(BUILD)/$(1)/abstract)/inputs.sha256
	rm -rf $(or $(5),$(BUILD)/$(1)/abstract)/sdc && mkdir -p $(or $(5),$(BUILD)/$(1)/abstract)/sdc/$(1) $(or $(5),$(BUILD)/$(1)/abstract)/sdc/common
	for file in $(2); do mkdir -p $$$$(dirname $(or $(5),$(BUILD)/$(1)/abstract)/sdc/$$$${file#constraints/}); \
	    grep -v set_driving_cell $$$$file > $(or $(5),$(BUILD)/$(1)/abstract)/sdc/$$$${file#constraints/}; done
	for corner in ss ff tt; do \
	    FLOW_BLOCK=$(1) FLOW_CORNER=$$$$corner FLOW_ROUTED=$(or $(4),$(BUILD)/$(1)/final) FLOW_VIEWS=$(or $(5),$(BUILD)/$(1)/abstract) \
	        $$(LAYOUT) -log $(or $(5),$(BUILD)/$(1)/abstract)/abstract_$$$$corner.log flow/lib/abstract.tcl > /dev/null || exit 1; \
	done
	$$(GATE_AREA) $(or $(5),$(BUILD)/$(1)/abstract)/$(1).raw.lef > $(or $(5),$(BUILD)/$(1)/abstract)/$(1).lef
endef
$(eval $(call level_views,cluster_engine,$(ENGINE_SDC),))
$(eval $(call level_views,waal_fex,$(TOP_SDC),$(ENGINE_LEF) $(ENGINE_VIEWS) $(SRAM_VIEW) $(SRAM_LEF)))

# GDS of a level: the final DEF streamed with the layouts of the cells and
# macros, then the pin shapes copied from datatype 16 to 20, where the top's
# wires and the checks look for them: $(call level_gds,LEVEL,GDS,LEF,FOLDER),
# with the cells' and macros' GDS and LEF files and the DEF's folder
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(SRAM_KIT)/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds
ENGINE_GDS := $(BUILD)/cluster_engine/final/cluster_engine.gds
define level_gds
$(4)/klayout.lyt: flow/flow.mk
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
		--output $$@ --lef-files $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
		$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(3) --reference-dir $(4) > /dev/null
$(4)/$(1).gds: $(4)/$(1).odb $(4)/klayout.lyt scripts/gds_finish.py $(2)
	klayout -zz -rd design_name=$(1) -rd in_def=$(4)/$(1).def -rd in_files="$(CELL_GDS) $(2)" \
		-rd seal_file= -rd out_file=$(4)/$(1).streamed.gds -rd tech_file=$(4)/klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(4)/gds.log 2>&1
	! grep -E '\[ERROR\]|WARN.*(via|VIA)' $(4)/gds.log
	$(PYTHON_EXE) scripts/gds_finish.py $(4)/$(1).streamed.gds $$@
endef
$(eval $(call level_gds,cluster_engine,,,$(BUILD)/cluster_engine/final))
$(eval $(call level_gds,waal_fex,$(SRAM_GDS) $(ENGINE_GDS),$(SRAM_LEF) $(ENGINE_LEF),$(BUILD)/waal_fex/final))

# Top layout
TOP_FLOORPLAN_INPUTS = $(BUILD)/waal_fex/synth/waal_fex.v $(call SETUP_TCL,waal_fex) $(ENGINE_LEF) $(ENGINE_VIEWS) $(SRAM_VIEW) $(SRAM_LEF) \
	flow/lib/floorplan.tcl flow/lib/power.tcl flow/lib/scan.tcl flow/waal_fex/floorplan.tcl $(TOP_SDC)
$(eval $(call layout_stage,waal_fex,floorplan,flow/waal_fex/floorplan.tcl,$(TOP_FLOORPLAN_INPUTS)))
$(eval $(call layout_stage,waal_fex,global_place,flow/lib/global_place.tcl,\
	$(BUILD)/waal_fex/floorplan/waal_fex.odb $(call SETUP_TCL,waal_fex) flow/lib/scan.tcl flow/lib/report.tcl flow/lib/global_place.tcl $(TOP_SDC)))
$(eval $(call layout_stage,waal_fex,place,flow/lib/place.tcl,\
	$(BUILD)/waal_fex/global_place/waal_fex.odb $(call SETUP_TCL,waal_fex) flow/lib/report.tcl flow/lib/place.tcl $(TOP_SDC)))
$(eval $(call layout_stage,waal_fex,clock,flow/lib/clock.tcl,\
	$(BUILD)/waal_fex/place/waal_fex.odb $(call SETUP_TCL,waal_fex) flow/lib/report.tcl flow/lib/clock.tcl flow/lib/clock_trunk.tcl flow/waal_fex/clock.tcl tools/hooks/clock.tcl $(TOP_SDC)))
$(eval $(call layout_stage,waal_fex,groute,flow/lib/route.tcl,\
	$(BUILD)/waal_fex/clock/waal_fex.odb $(call SETUP_TCL,waal_fex) flow/lib/report.tcl flow/lib/route.tcl $(TOP_SDC)))
$(eval $(call layout_stage,waal_fex,final,flow/lib/final.tcl,\
	$(BUILD)/waal_fex/groute/waal_fex.odb $(call SETUP_TCL,waal_fex) flow/lib/report.tcl flow/lib/spares.tcl flow/waal_fex/spares.tcl flow/lib/final.tcl tools/hooks/routed.tcl $(TOP_SDC)))

# Targets by level and stage
engine-synth: $(BUILD)/cluster_engine/synth/cluster_engine.v
engine-floorplan: $(BUILD)/cluster_engine/floorplan/cluster_engine.odb
engine-global-place: $(BUILD)/cluster_engine/global_place/cluster_engine.odb
engine-place: $(BUILD)/cluster_engine/place/cluster_engine.odb
engine-clock: $(BUILD)/cluster_engine/clock/cluster_engine.odb
engine-groute: $(BUILD)/cluster_engine/groute/cluster_engine.odb
engine-final: $(BUILD)/cluster_engine/final/cluster_engine.odb
engine-gds: $(BUILD)/cluster_engine/final/cluster_engine.gds
engine-abstract: $(ENGINE_LEF) $(ENGINE_VIEWS)
top-abstract: $(BUILD)/waal_fex/abstract/waal_fex.lef
top-synth: $(BUILD)/waal_fex/synth/waal_fex.v
top-floorplan: $(BUILD)/waal_fex/floorplan/waal_fex.odb
top-global-place: $(BUILD)/waal_fex/global_place/waal_fex.odb
top-place: $(BUILD)/waal_fex/place/waal_fex.odb
top-clock: $(BUILD)/waal_fex/clock/waal_fex.odb
top-groute: $(BUILD)/waal_fex/groute/waal_fex.odb
top-final: $(BUILD)/waal_fex/final/waal_fex.odb
top-gds: $(BUILD)/waal_fex/final/waal_fex.gds

# Track use of the top's spine and SRAM gaps in global route, with a picture
top-route-usage: $(BUILD)/waal_fex/groute/waal_fex.odb
	FLOW_STAGE=groute $(LAYOUT) scripts/flow_route_usage.tcl > $(BUILD)/waal_fex/groute/route_usage.log

# Checks of a placed level: floorplan and scan targets, then constraints,
# macros and supplies in each mode
FLOOR_CHECK = FLOW_STAGE=global_place $(LAYOUT) scripts/check_floorplan.tcl
MODE_CHECK = FLOW_STAGE=global_place $(LAYOUT) scripts/flow_check_constraints.tcl
define level_checks
constraint-check-$(1): $(BUILD)/$(2)/global_place/$(2).odb
	FLOW_BLOCK=$(2) FLOW_MODE=func $$(MODE_CHECK) > $(BUILD)/$(2)/global_place/check_func.log 2>&1 \
		|| { grep FAIL $(BUILD)/$(2)/global_place/check_func.log; exit 1; }
	FLOW_BLOCK=$(2) FLOW_MODE=shift $$(MODE_CHECK) > $(BUILD)/$(2)/global_place/check_shift.log 2>&1 \
		|| { grep FAIL $(BUILD)/$(2)/global_place/check_shift.log; exit 1; }
floorplan-check-$(1): constraint-check-$(1)
	FLOW_BLOCK=$(2) $$(FLOOR_CHECK) > $(BUILD)/$(2)/global_place/floorplan_check.log 2>&1 \
		|| { grep FAIL $(BUILD)/$(2)/global_place/floorplan_check.log; exit 1; }
endef
$(eval $(call level_checks,engine,cluster_engine))
$(eval $(call level_checks,top,waal_fex))

# The floorplan check must fail on a known bad engine, with the expected lines
floorplan-check-case: $(BUILD)/cluster_engine/global_place/cluster_engine.odb
	! FLOW_BLOCK=cluster_engine FLOW_CASE=tests/cases/floorplan_bad_engine.tcl $(FLOOR_CHECK) \
		> $(BUILD)/cluster_engine/global_place/floorplan_case.log 2>&1
	while read -r line; do grep -qF "$$line" $(BUILD)/cluster_engine/global_place/floorplan_case.log \
		|| { echo "missing: $$line"; exit 1; }; done < tests/cases/floorplan_bad_engine.expected

# The constraint and grid check must fail on bad constraints and a cut
# supply, with the expected lines
constraint-check-case: $(BUILD)/cluster_engine/global_place/cluster_engine.odb
	! FLOW_BLOCK=cluster_engine FLOW_MODE=func FLOW_SDC=tests/cases/constraints_bad_engine.sdc \
		FLOW_CASE=tests/cases/constraints_bad_engine.tcl $(MODE_CHECK) \
		> $(BUILD)/cluster_engine/global_place/constraint_case.log 2>&1
	while read -r line; do grep -qF "$$line" $(BUILD)/cluster_engine/global_place/constraint_case.log \
		|| { echo "missing: $$line"; exit 1; }; done < tests/cases/constraints_bad_engine.expected

# Landing check of the flow: the engine through global placement, held to
# its constraints and grid, then proved equal to its RTL. Its floorplan
# check is a step of its own, whose miss signoff/pending lists.
flow-ci: constraint-check-engine floorplan-check-case constraint-check-case
	$(EQUIVALENCE) cluster_engine global_place

FORCE:

.PHONY: FORCE flow-ci floorplan-check-engine floorplan-check-top constraint-check-engine constraint-check-top floorplan-check-case constraint-check-case engine-synth engine-floorplan engine-global-place engine-place engine-clock engine-groute engine-final engine-gds engine-abstract \
	top-synth top-floorplan top-global-place top-place top-clock top-groute top-final top-gds top-abstract top-route-usage
