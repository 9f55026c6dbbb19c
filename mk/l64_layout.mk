# Waal-FEX L64 layout: the base top's stages on the 2 KB SRAM row, around
# the shipped engine's views and GDS, which are used as signed off

L64_SRAM_LEF := $(L64)/kit/$(L64_SRAM).lef
L64_SRAM_GDS := $(SRAM_KIT)/gds/$(L64_SRAM).gds
L64_NETLIST := $(L64)/synth/waal_fex_l64.v
L64_ENGINE_LEF := $(BUILD)/eco/cluster_engine/abstract/cluster_engine.lef
L64_ENGINE_LIBS := $(foreach corner,ss ff tt,$(BUILD)/eco/cluster_engine/abstract/cluster_engine_$(corner).lib)
L64_ENGINE_GDS := $(BUILD)/eco/cluster_engine/final/cluster_engine.gds
L64_SDC := $(TOP_SDC) $(wildcard constraints/waal_fex_l64/*.sdc)
L64_SETUP := flow/lib/setup.tcl flow/waal_fex/setup.tcl flow/waal_fex_l64/setup.tcl \
	flow/waal_fex/budgets.tcl flow/waal_fex_l64/budgets.tcl $(LAYOUT_HOOKS)
L64_MACROS := $(L64_ENGINE_LEF) $(L64_ENGINE_LIBS) $(L64_SRAM_VIEW) $(L64_SRAM_LEF)

# Run-time copy of the 2 KB SRAM's LEF with a gate area on every input pin
$(L64_SRAM_LEF): $(SRAM_KIT)/lef/$(L64_SRAM).lef scripts/lef_gate_area.awk
	@mkdir -p $(@D)
	$(GATE_AREA) $< > $@

L64_FLOORPLAN_INPUTS = $(L64_NETLIST) $(L64_SETUP) $(L64_MACROS) \
	flow/lib/floorplan.tcl flow/lib/power.tcl flow/lib/scan.tcl flow/waal_fex/floorplan.tcl $(L64_SDC)
$(eval $(call layout_stage,waal_fex_l64,floorplan,flow/waal_fex/floorplan.tcl,$(L64_FLOORPLAN_INPUTS)))
$(eval $(call layout_stage,waal_fex_l64,global_place,flow/lib/global_place.tcl,\
	$(L64)/floorplan/waal_fex_l64.odb $(L64_SETUP) flow/lib/scan.tcl flow/lib/report.tcl flow/lib/global_place.tcl $(L64_SDC)))
$(eval $(call layout_stage,waal_fex_l64,place,flow/lib/place.tcl,\
	$(L64)/global_place/waal_fex_l64.odb $(L64_SETUP) flow/lib/report.tcl flow/lib/place.tcl $(L64_SDC)))
$(eval $(call layout_stage,waal_fex_l64,clock,flow/lib/clock.tcl,\
	$(L64)/place/waal_fex_l64.odb $(L64_SETUP) flow/lib/report.tcl flow/lib/clock.tcl flow/lib/clock_trunk.tcl \
	flow/waal_fex/clock.tcl flow/waal_fex_l64/clock.tcl tools/hooks/clock.tcl $(L64_SDC)))
$(eval $(call layout_stage,waal_fex_l64,groute,flow/lib/route.tcl,\
	$(L64)/clock/waal_fex_l64.odb $(L64_SETUP) flow/lib/report.tcl flow/lib/route.tcl $(L64_SDC)))
$(eval $(call layout_stage,waal_fex_l64,final,flow/lib/final.tcl,\
	$(L64)/groute/waal_fex_l64.odb $(L64_SETUP) flow/lib/report.tcl flow/lib/spares.tcl flow/waal_fex/spares.tcl \
	flow/waal_fex_l64/spares.tcl flow/lib/final.tcl tools/hooks/routed.tcl $(L64_SDC)))

$(eval $(call level_gds,waal_fex_l64,$(L64_SRAM_GDS) $(L64_ENGINE_GDS),$(L64_SRAM_LEF) $(L64_ENGINE_LEF),$(L64)/final))
$(eval $(call level_views,waal_fex_l64,$(L64_SDC),$(L64_MACROS)))

l64-floorplan: $(L64)/floorplan/waal_fex_l64.odb
l64-global-place: $(L64)/global_place/waal_fex_l64.odb
l64-place: $(L64)/place/waal_fex_l64.odb
l64-clock: $(L64)/clock/waal_fex_l64.odb
l64-groute: $(L64)/groute/waal_fex_l64.odb
l64-final: $(L64)/final/waal_fex_l64.odb
l64-gds: $(L64)/final/waal_fex_l64.gds
l64-abstract: $(L64)/abstract/waal_fex_l64.lef

.PHONY: l64-floorplan l64-global-place l64-place l64-clock l64-groute l64-final l64-gds l64-abstract
