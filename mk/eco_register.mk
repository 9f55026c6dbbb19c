# Trial of a new register on a spare flop, on a copy of the signed-off engine
#
# The presampler change in a registered form (tests/cases/eco_register_presampler.patch,
# applied on top of the ECO copy's depth_weighting.v) goes through the engine's
# ECO stage with flow/cluster_engine/eco_register.tcl. It is not the ECO of
# record: build/eco stays as the presampler ECO leaves it, and the trial writes
# only below build/eco_register.

ECO_REGISTER := $(BUILD)/eco_register
ECO_REGISTER_ENGINE := $(ECO_REGISTER)/cluster_engine
ECO_REGISTER_FINAL := $(ECO_REGISTER_ENGINE)/final
ECO_REGISTER_STAGE_INPUTS := $(ENGINE_FINAL)/cluster_engine.odb $(call SETUP_TCL,cluster_engine) flow/lib/eco.tcl \
	flow/lib/eco_register.tcl flow/lib/spares.tcl flow/lib/scan.tcl flow/cluster_engine/eco_register.tcl \
	tools/hooks/routed.tcl $(ENGINE_SDC)

# A form of the change: depth_weighting.v of the ECO copy with a patch on top,
# synthesized alone with the spare masters as the ECO's own change is
# $(call eco_register_form,NAME,PATCH,SDC)
define eco_register_form
$(ECO_REGISTER)/$(1)/depth_weighting.v: $(ECO)/source.done $(2)
	@mkdir -p $$(@D)
	patch --fuzz=0 --batch --quiet -o - $(ECO_SOURCE)/rtl/engine/depth_weighting.v < $(2) > $$@.new
	mv $$@.new $$@

$(ECO_REGISTER)/$(1)/synth/depth_weighting.v: $(ECO_REGISTER)/$(1)/depth_weighting.v $(3) $(ECO_ENGINE_SDC) tools/synthesis.tcl flow/cluster_engine/setup.tcl
	@test -n "$(SPARE_LOGIC)" || { echo "no spare masters read from flow/cluster_engine/setup.tcl"; exit 1; }
	@mkdir -p $$(@D)
	SYNTH_TOP=depth_weighting SYNTH_OUT=$$(@D) SYNTH_FILES="$$< $(ECO_SOURCE)/rtl/common/clock_gate.v" \
	SYNTH_CELLS_ONLY="$(SPARE_LOGIC)" SYNTH_SDC=$(3) SYNTH_MACRO_LIBS="" SYNTH_BLACKBOXES="" \
	$(SYNTHESIS) > $$(@D)/synth.log 2>&1
endef
ECO_REGISTER_SDC := constraints/eco/depth_weighting_register.sdc
$(eval $(call eco_register_form,presampler,tests/cases/eco_register_presampler.patch,$(ECO_REGISTER_SDC)))
$(eval $(call eco_register_form,whole,tests/cases/eco_register_whole.patch,$(ECO_REGISTER_SDC)))

# The whole engine with the registered form, for the equivalence check
ECO_REGISTER_FULL_RTL = $(filter-out %/depth_weighting.v,$(ECO_ENGINE_FULL_RTL)) $(ECO_REGISTER)/presampler/depth_weighting.v
$(ECO_REGISTER_ENGINE)/synth_full/cluster_engine.v: $(ECO_REGISTER)/presampler/depth_weighting.v $(ENGINE_SDC) tools/synthesis.tcl
	@mkdir -p $(@D)
	SYNTH_TOP=cluster_engine SYNTH_OUT=$(@D) SYNTH_FILES="$(ECO_REGISTER_FULL_RTL)" \
	SYNTH_SDC=constraints/cluster_engine/func.sdc SYNTH_MACRO_LIBS="" SYNTH_BLACKBOXES="" \
	$(SYNTHESIS) > $(@D)/synth.log 2>&1

# The stage on the signed-off engine's database, which it reads and never writes
$(ECO_REGISTER_FINAL)/cluster_engine.odb: $(ECO_REGISTER)/presampler/synth/depth_weighting.v $(ECO_REGISTER_STAGE_INPUTS)
	@mkdir -p $(@D)
	FLOW_BLOCK=cluster_engine ECO_NETLIST=$< ECO_OUT=$(@D) \
		$(LAYOUT) -log $(@D)/eco.log flow/cluster_engine/eco_register.tcl > /dev/null
	@cat $(@D)/summary.txt

$(eval $(call level_gds,cluster_engine,,,$(ECO_REGISTER_FINAL)))

# Scan shift through every chain of the trial's netlist, the new flops
# included; the chain file beside the database must give the lengths that
# the simulation sees
ECO_REGISTER_CHAINS ?= $(ECO_REGISTER_FINAL)/scan_chains.txt
eco-register-scan-shift: $(ECO_REGISTER_FINAL)/cluster_engine.odb
	@mkdir -p $(ECO_REGISTER)/scan_shift
	set -o pipefail; scripts/scan_shift.py $(ECO_REGISTER_FINAL)/cluster_engine.v --work $(ECO_REGISTER)/scan_shift \
		| tee $(ECO_REGISTER)/scan_shift/scan_shift.log
	$(PYTHON_EXE) scripts/chain_file_check.py $(ECO_REGISTER_CHAINS) $(ECO_REGISTER)/scan_shift/scan_shift.log

# Bad case: a chain file with one chain a flop short must be rejected
eco-register-chains-case: eco-register-scan-shift
	@mkdir -p $(ECO_REGISTER)/cases
	awk '/^chain / && !done {$$4 = $$4 - 1; done = 1} {print}' $(ECO_REGISTER_CHAINS) > $(ECO_REGISTER)/cases/short_chain.txt
	! $(PYTHON_EXE) scripts/chain_file_check.py $(ECO_REGISTER)/cases/short_chain.txt $(ECO_REGISTER)/scan_shift/scan_shift.log \
		> $(ECO_REGISTER)/cases/short_chain.log
	grep -q '^FAIL: chain 0 ' $(ECO_REGISTER)/cases/short_chain.log

# Bad case: S0 / 2 held whole needs 26 flops, and the engine holds 12 spare
# flops, so the stage must stop before it connects anything
eco-register-whole-case: $(ECO_REGISTER)/whole/synth/depth_weighting.v $(ECO_REGISTER_STAGE_INPUTS)
	@mkdir -p $(ECO_REGISTER)/whole/final
	! FLOW_BLOCK=cluster_engine ECO_NETLIST=$< ECO_OUT=$(ECO_REGISTER)/whole/final \
		$(LAYOUT) -log $(ECO_REGISTER)/whole/final/eco.log flow/cluster_engine/eco_register.tcl > /dev/null 2>&1
	grep -q 'no free spare of sky130_fd_sc_hd__sdfrtp_1' $(ECO_REGISTER)/whole/final/eco.log

# The ECO of record's netlist, which holds no new register, through the
# trial's stage must give the ECO of record's DEF, its new nets' names aside
ECO_REGISTER_RECORD_DEF ?= $(ECO_FINAL)/cluster_engine.def
$(ECO_REGISTER)/record/cluster_engine.def: $(ECO_ENGINE)/synth/depth_weighting.v $(ECO_REGISTER_STAGE_INPUTS)
	@mkdir -p $(@D)
	FLOW_BLOCK=cluster_engine ECO_NETLIST=$< ECO_OUT=$(@D) \
		$(LAYOUT) -log $(@D)/eco.log flow/cluster_engine/eco_register.tcl > /dev/null

eco-register-record-same: $(ECO_REGISTER)/record/cluster_engine.def $(ECO_FINAL)/cluster_engine.odb
	@sed -e 's/eco_register_buffer_net_/eco_front_buffer_net_/g' -e 's/eco_register_net_/eco_front_net_/g' $< \
		| cmp -s - $(ECO_REGISTER_RECORD_DEF) \
		&& echo "same layout as $(ECO_REGISTER_RECORD_DEF)" \
		|| { echo "FAIL: the trial's stage gives another layout than $(ECO_REGISTER_RECORD_DEF)"; exit 1; }

# Bad case: the signed-off engine's DEF, which the change has not touched
eco-register-record-same-case: $(ECO_REGISTER)/record/cluster_engine.def $(ECO_FINAL)/cluster_engine.odb
	@mkdir -p $(ECO_REGISTER)/cases
	! $(MAKE) --no-print-directory eco-register-record-same ECO_REGISTER_RECORD_DEF=$(ENGINE_FINAL)/cluster_engine.def \
		> $(ECO_REGISTER)/cases/record_same.log 2>&1
	grep -q "^FAIL: the trial's stage gives another layout" $(ECO_REGISTER)/cases/record_same.log

# Sign-off's equivalence, clocks and slack on the trial, in a folder of its own
ECO_REGISTER_SIGNOFF ?= $(BUILD)/signoff/cluster_engine-eco-register
eco-register-signoff: $(ECO_REGISTER_FINAL)/cluster_engine.gds $(ECO_REGISTER_ENGINE)/synth_full/cluster_engine.v
	signoff run signoff/cluster_engine-eco-register.toml -j $(FLOW_THREADS) --only equiv,clocks,slack --out $(ECO_REGISTER_SIGNOFF)

eco-register: $(ECO_REGISTER_FINAL)/cluster_engine.odb
eco-register-synth: $(ECO_REGISTER_ENGINE)/synth_full/cluster_engine.v

.PHONY: eco-register eco-register-synth eco-register-scan-shift eco-register-chains-case eco-register-whole-case \
	eco-register-record-same eco-register-record-same-case eco-register-signoff
