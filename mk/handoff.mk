# Hand-off of the block to chip integration
#
# One set of databases a hand-off: make handoff HANDOFF_SET=signed (the
# default) gathers the signed-off layouts from build/, and HANDOFF_SET=eco
# the ECO'd ones from build/eco/, laid out below it as build/ is, with the
# sign-off runs of the ECO's configurations (build/signoff/LEVEL-eco).
# HANDOFF_SET=l64 gathers Waal-FEX L64 from build/ with the engine that it
# ships, the ECO'd one, from build/eco/ and its ECO sign-off. Each root can
# also be given on its own, for example
# HANDOFF_SIGNOFF_cluster_engine=build/signoff/cluster_engine. Nothing
# but the SDC files is made here: make signoff (or the ECO's own targets)
# comes first, and a missing item fails the target.

HANDOFF_SET ?= signed
HANDOFF_FROM_signed := $(BUILD)
HANDOFF_FROM_eco := $(BUILD)/eco
HANDOFF_FROM_l64 := $(BUILD)
HANDOFF_FROM ?= $(HANDOFF_FROM_$(HANDOFF_SET))
ifeq ($(strip $(HANDOFF_FROM)),)
$(error HANDOFF_SET=$(HANDOFF_SET) names no build folder: give HANDOFF_FROM too)
endif

# The set's top level, its core path and SRAM, and where its engine comes from
HANDOFF_TOP_l64 := waal_fex_l64
HANDOFF_CORE_PATH_l64 := u_core.
HANDOFF_SRAM_l64 := sky130_sram_2kbyte_1rw1r_32x512_8
HANDOFF_ENGINE_FROM_l64 := $(BUILD)/eco
HANDOFF_ENGINE_SIGNOFF_l64 := -eco
HANDOFF_FLAT_l64 := $(BUILD)/waal_fex_l64/flat
HANDOFF_TOP ?= $(or $(HANDOFF_TOP_$(HANDOFF_SET)),waal_fex)
HANDOFF_CORE_PATH ?= $(HANDOFF_CORE_PATH_$(HANDOFF_SET))
HANDOFF_SRAM ?= $(or $(HANDOFF_SRAM_$(HANDOFF_SET)),sky130_sram_1kbyte_1rw1r_32x256_8)
HANDOFF_ROOT_cluster_engine ?= $(or $(HANDOFF_ENGINE_FROM_$(HANDOFF_SET)),$(HANDOFF_FROM))
HANDOFF_ROOT_$(HANDOFF_TOP) ?= $(HANDOFF_FROM)

HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_SIGNOFF_NAME_eco := -eco
HANDOFF_SIGNOFF_cluster_engine ?= $(HANDOFF_SIGNOFF)/cluster_engine$(or $(HANDOFF_ENGINE_SIGNOFF_$(HANDOFF_SET)),$(HANDOFF_SIGNOFF_NAME_$(HANDOFF_SET)))
HANDOFF_SIGNOFF_$(HANDOFF_TOP) ?= $(HANDOFF_SIGNOFF)/$(HANDOFF_TOP)$(HANDOFF_SIGNOFF_NAME_$(HANDOFF_SET))
HANDOFF_FLAT ?= $(or $(HANDOFF_FLAT_$(HANDOFF_SET)),$(HANDOFF_FROM)/flat)
HANDOFF_CONSTRAINTS ?= constraints
HANDOFF := $(BUILD)/handoff/$(HANDOFF_SET)
HANDOFF_SDC_OUT := $(BUILD)/handoff-sdc/$(HANDOFF_SET)
HANDOFF_COMMIT = $(shell git rev-parse --short HEAD 2>/dev/null)$(shell git diff --quiet HEAD 2>/dev/null || echo +changes)

HANDOFF_LEVELS := cluster_engine $(HANDOFF_TOP)
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
corner_short = $(firstword $(subst _, ,$(1)))

# The SRAMs' view from the kit, as the chip has it
SRAM_KIT_VIEW := $(SRAM_KIT)/lib/$(HANDOFF_SRAM)_TT_1p8V_25C.lib

# Views that the top's timing needs at a corner: $(call top_views,ENGINE_ABSTRACT,CORNER)
top_views = $(SRAM_KIT_VIEW) $(1)/cluster_engine_$(call corner_short,$(2)).lib

# Stand-alone SDC of one level, mode and corner
HANDOFF_TIMER = openroad -no_init -no_splash -exit -threads 1
define handoff_sdc
$(HANDOFF_SDC_OUT)/$(1)_$(2)_$(3).sdc: $(HANDOFF_SIGNOFF_$(1))/layout/final.odb $(HANDOFF_SIGNOFF_$(1))/parasitics/$(3).spef \
		$(if $(filter $(HANDOFF_TOP),$(1)),$(call top_views,$(HANDOFF_ROOT_cluster_engine)/cluster_engine/abstract,$(3))) $(wildcard $(HANDOFF_CONSTRAINTS)/$(1)/*.sdc $(HANDOFF_CONSTRAINTS)/common/*.sdc) scripts/handoff_sdc.tcl scripts/timing_design.tcl
	@mkdir -p $$(@D)
	HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_DB=$(HANDOFF_SIGNOFF_$(1))/layout/final.odb \
		HANDOFF_SPEF=$(HANDOFF_SIGNOFF_$(1))/parasitics/$(3).spef HANDOFF_SDC_SOURCE=$(HANDOFF_CONSTRAINTS)/$(1)/$(2).sdc \
		HANDOFF_VIEWS="$(if $(filter $(HANDOFF_TOP),$(1)),$(call top_views,$(HANDOFF_ROOT_cluster_engine)/cluster_engine/abstract,$(3)))" \
		TIMING_TOP=$(HANDOFF_TOP) TIMING_CORE_PATH=$(HANDOFF_CORE_PATH) \
		HANDOFF_OUT=$$@ HANDOFF_COMMIT=$(HANDOFF_COMMIT) $$(HANDOFF_TIMER) scripts/handoff_sdc.tcl > $$@.log 2>&1 \
		|| { grep FAIL $$@.log || tail -5 $$@.log; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))
HANDOFF_SDCS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(level)_$(mode)_$(corner).sdc)))

handoff-sdc: $(addprefix $(HANDOFF_SDC_OUT)/,$(HANDOFF_SDCS))

# Every item of the hand-off, DESTINATION=SOURCE, and what the SDC files
# are written from
HANDOFF_FILES = \
	$(foreach level,$(HANDOFF_LEVELS), \
		database/$(level).odb=$(HANDOFF_ROOT_$(level))/$(level)/final/$(level).odb \
		database/$(level).def=$(HANDOFF_ROOT_$(level))/$(level)/final/$(level).def \
		gds/$(level).gds=$(HANDOFF_ROOT_$(level))/$(level)/final/$(level).gds \
		lef/$(level).lef=$(HANDOFF_ROOT_$(level))/$(level)/abstract/$(level).lef \
		netlist/$(level).v=$(HANDOFF_ROOT_$(level))/$(level)/final/$(level).v \
		signoff/$(level).json=$(HANDOFF_SIGNOFF_$(level))/report.json \
		$(foreach corner,$(HANDOFF_CORNERS), \
			lib/$(level)_$(corner).lib=$(HANDOFF_ROOT_$(level))/$(level)/abstract/$(level)_$(call corner_short,$(corner)).lib \
			spef/$(level)_$(corner).spef=$(HANDOFF_SIGNOFF_$(level))/parasitics/$(corner).spef)) \
	timing/engine_budgets.txt=$(HANDOFF_FLAT)/boundary.txt \
	timing/flat_summary.txt=$(HANDOFF_FLAT)/summary.txt \
	$(foreach run,$(HANDOFF_RUNS),$(foreach check,setup hold,timing/flat_$(run).$(check).rpt=$(HANDOFF_FLAT)/$(run).$(check).rpt))
HANDOFF_ITEMS = $(HANDOFF_FILES) $(foreach file,$(HANDOFF_SDCS),sdc/$(file)=$(HANDOFF_SDC_OUT)/$(file))
HANDOFF_NEEDS = $(foreach level,$(HANDOFF_LEVELS),--needs $(HANDOFF_SIGNOFF_$(level))/layout/final.odb)
HANDOFF_REGISTER_MAP := register_map.rst=doc/interface.rst\#Register ring
HANDOFF_REPORTS := $(foreach level,$(HANDOFF_LEVELS),--signoff $(level)=$(HANDOFF_SIGNOFF_$(level))/report.json)

# Each hand-off SDC read in a session with nothing but the kit's cells, the
# level's netlist and, for the top, the engine's and SRAMs' views from the
# hand-off: $(call sdc_check_run,LOG,LEVEL,CORNER,SDC,NETLIST,LIBERTY_FOLDER)
HANDOFF_CHECK := $(BUILD)/handoff/check
sdc_check_run = HANDOFF_LEVEL=$(2) HANDOFF_CORNER=$(3) HANDOFF_SDC=$(4) HANDOFF_NETLIST=$(5) \
	HANDOFF_VIEWS="$(if $(filter $(HANDOFF_TOP),$(2)),$(SRAM_KIT_VIEW) $(6)/cluster_engine_$(3).lib)" \
	$(TIMER) scripts/handoff_sdc_check.tcl > $(1) 2>&1

# $(call sdc_check_step,LEVEL,MODE,CORNER)
sdc_check_log = $(HANDOFF_CHECK)/$(HANDOFF_SET)_$(1)_$(2)_$(3).log
sdc_check_step = if $(call sdc_check_run,$(call sdc_check_log,$(1),$(2),$(3)),$(1),$(3),$(HANDOFF)/sdc/$(1)_$(2)_$(3).sdc,$(HANDOFF)/netlist/$(1).v,$(HANDOFF)/lib); \
	then tail -n 1 $(call sdc_check_log,$(1),$(2),$(3)); else cat $(call sdc_check_log,$(1),$(2),$(3)); failed=$$((failed + 1)); fi;

handoff-sdc-check:
	@mkdir -p $(HANDOFF_CHECK)
	@failed=0; $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
		$(call sdc_check_step,$(level),$(mode),$(corner))))) \
	[ $$failed -eq 0 ] || { echo "FAIL: $$failed hand-off SDC files do not read alone"; exit 1; }

# Bad cases. The SDC check must reject an SDC that still leans on the
# helper, reads files of the tree and names objects that the netlist lacks.
# Gathering must fail on a missing item, and the manifest on a file that
# differs from the one that sign-off read.
HANDOFF_CASE = python3 scripts/handoff.py --out $(HANDOFF_CHECK)/case --set case
handoff-case:
	@mkdir -p $(HANDOFF_CHECK)
	! $(call sdc_check_run,$(HANDOFF_CHECK)/bad_sdc.log,cluster_engine,ss_100C_1v60,tests/cases/handoff_bad.sdc,$(HANDOFF_FROM)/cluster_engine/final/cluster_engine.v,)
	$(call expect_failure,$(HANDOFF_CHECK)/bad_sdc.log,tests/cases/handoff_bad.expected)
	! $(HANDOFF_CASE) gather sdc/bad.sdc=tests/cases/handoff_bad.sdc lef/absent.lef=tests/cases/absent.lef > $(HANDOFF_CHECK)/missing.log
	grep -qF "missing: tests/cases/absent.lef" $(HANDOFF_CHECK)/missing.log
	$(HANDOFF_CASE) gather sdc/bad.sdc=tests/cases/handoff_bad.sdc > /dev/null
	! $(HANDOFF_CASE) manifest --signoff case=tests/cases/handoff_report.json sdc/bad.sdc=tests/cases/handoff_bad.sdc > $(HANDOFF_CHECK)/differs.log
	grep -qF "tests/cases/handoff_bad.sdc is not the file that sign-off read" $(HANDOFF_CHECK)/differs.log
	@echo "handoff-case: every bad case was rejected as expected"

HANDOFF_SCRIPT = python3 scripts/handoff.py --out $(HANDOFF) --set $(HANDOFF_SET) --commit $(HANDOFF_COMMIT) \
	--section "$(HANDOFF_REGISTER_MAP)"
handoff:
	@$(HANDOFF_SCRIPT) check $(HANDOFF_NEEDS) $(HANDOFF_FILES)
	$(MAKE) --no-print-directory handoff-sdc
	@$(HANDOFF_SCRIPT) gather $(HANDOFF_ITEMS)
	@$(MAKE) --no-print-directory handoff-sdc-check
	@$(HANDOFF_SCRIPT) manifest $(HANDOFF_REPORTS) $(HANDOFF_ITEMS)

.PHONY: handoff handoff-sdc handoff-sdc-check handoff-case
