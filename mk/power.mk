# Power of each level's clock network, from sign-off's instance power table
# and the level's final netlist: make clock-power-engine, clock-power-top.
# The top's table holds the engines as macros, so the top's figure covers its
# own tree up to the engines' clock pins and none of the engines' trees.
ENGINE_POWER_TABLE ?= $(BUILD)/signoff/cluster_engine/power/instances.tsv
TOP_POWER_TABLE ?= $(BUILD)/signoff/$(TOP_LEVEL)/power/instances.tsv
CLOCK_PORTS := clk ring_clk
CLOCK_POWER = python3 scripts/clock_power.py $(addprefix --clock ,$(CLOCK_PORTS))

define clock_power
clock-power-$(1):
	$$(CLOCK_POWER) --top $(2) --netlist $$($(3)_NETLIST) --table $$($(3)_POWER_TABLE) \
		--max-mw "$$($(3)_CLOCK_POWER_MAX)"
endef
$(eval $(call clock_power,engine,cluster_engine,ENGINE))
$(eval $(call clock_power,top,$(TOP_LEVEL),TOP))

# Bad cases on the engine: tables that are empty, cut short at a line end
# or inside a line, of an unknown header or with a power that is not a
# number, a missing netlist, and a limit that no tree meets
CLOCK_POWER_CASE = $(BUILD)/clock_power/case
CLOCK_POWER_CASE_RUN = $(CLOCK_POWER) --top cluster_engine --netlist $(ENGINE_NETLIST)

# $(call reject,NAME,ARGUMENTS)
define reject
! $(CLOCK_POWER_CASE_RUN) $(2) > $(CLOCK_POWER_CASE)/$(1).log 2>&1
	while read -r line; do grep -qF "$$line" $(CLOCK_POWER_CASE)/$(1).log \
		|| { echo "missing in $(CLOCK_POWER_CASE)/$(1).log: $$line"; exit 1; }; done < tests/cases/clock_power_$(1).expected
endef

clock-power-case:
	@mkdir -p $(CLOCK_POWER_CASE)
	: > $(CLOCK_POWER_CASE)/empty.tsv
	head -n 1000 $(ENGINE_POWER_TABLE) > $(CLOCK_POWER_CASE)/short.tsv
	head -n 1000 $(ENGINE_POWER_TABLE) | sed '$$ s/\t[^\t]*$$//' > $(CLOCK_POWER_CASE)/cut.tsv
	$(call reject,empty,--table $(CLOCK_POWER_CASE)/empty.tsv)
	$(call reject,short,--table $(CLOCK_POWER_CASE)/short.tsv)
	$(call reject,cut,--table $(CLOCK_POWER_CASE)/cut.tsv)
	$(call reject,header,--table tests/cases/clock_power_header.tsv)
	$(call reject,number,--table tests/cases/clock_power_number.tsv)
	$(call reject,netlist,--table $(ENGINE_POWER_TABLE) --netlist $(CLOCK_POWER_CASE)/absent.v)
	$(call reject,limit,--table $(ENGINE_POWER_TABLE) --max-mw 0.1)

.PHONY: clock-power-engine clock-power-top clock-power-case
