# Waal-FEX L64: the ECO copy's top with a latency buffer of 64 crossings

# The released base must not move: its four netlists, synthesized from the
# present source as the flow and the ECO copy make them, against the hashes
# recorded at the release
BASE_HASHES := signoff/base_netlists.sha256
BASE_NETLISTS := waal_fex/synth/waal_fex.v cluster_engine/synth/cluster_engine.v \
	eco/cluster_engine/synth_full/cluster_engine.v eco/waal_fex/synth_full/waal_fex.v

base-identity: $(addprefix $(BUILD)/,$(BASE_NETLISTS))
	scripts/base_identity.py check $(BUILD) $(BASE_HASHES)

# Only from a build of the release itself
base-identity-record: $(addprefix $(BUILD)/,$(BASE_NETLISTS))
	scripts/base_identity.py record $(BUILD) $(BASE_HASHES) $(BASE_NETLISTS)

# Bad case: the same netlists with one cell of the top changed must fail
BASE_CASE := $(BUILD)/cases/base_identity
base-identity-case: $(addprefix $(BUILD)/,$(BASE_NETLISTS))
	rm -rf $(BASE_CASE) && mkdir -p $(BASE_CASE)
	cd $(BUILD) && cp --parents $(BASE_NETLISTS) $(abspath $(BASE_CASE))
	sed -i -f tests/cases/base_identity_changed_cell.sed $(BASE_CASE)/waal_fex/synth/waal_fex.v
	! cmp -s $(BUILD)/waal_fex/synth/waal_fex.v $(BASE_CASE)/waal_fex/synth/waal_fex.v
	! scripts/base_identity.py check $(BASE_CASE) $(BASE_HASHES) > $(BASE_CASE).log
	@while IFS= read -r line; do grep -qF -- "$$line" $(BASE_CASE).log \
		|| { echo "missing: $$line"; exit 1; }; done < tests/cases/base_identity_changed_cell.expected
	@echo "base-identity rejects a top netlist with one cell changed"

.PHONY: base-identity base-identity-record base-identity-case

# Synthesis of L64 from the ECO copy at a depth of 64
L64 := $(BUILD)/waal_fex_l64
L64_SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
L64_SRAM_VIEW := $(L64)/kit/$(L64_SRAM)_TT_1p8V_25C.lib
L64_RTL := $(addprefix $(ECO_SOURCE)/,$(TOP_RTL) rtl/l64/waal_fex_l64.v)
L64_DEFINES := LATENCY_SRAM=sram_512x32

# Run-time copy of the 2 KB SRAM's timing view, without the slew limit of
# its address and mask pins as for the 1 KB view
$(L64_SRAM_VIEW): $(SRAM_KIT)/lib/$(L64_SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0.04 *;/d' $< > $@

# Synthesis with the ECO'd engine's views for the black box
$(L64_RTL): eco-source
$(eval $(call stamp,$(L64)/synth/inputs.sha256,$(L64_RTL) $(TOP_SDC) tools/synthesis.tcl mk/l64.mk $(L64_SRAM_VIEW) $(ECO_ENGINE_LIBS)))
$(L64)/synth/waal_fex_l64.v: $(L64)/synth/inputs.sha256
	SYNTH_TOP=waal_fex_l64 SYNTH_OUT=$(@D) SYNTH_FILES="$(L64_RTL)" SYNTH_DEFINES="$(L64_DEFINES)" \
	SYNTH_SDC=constraints/waal_fex/func.sdc SYNTH_MACRO_LIBS="$(L64_SRAM_VIEW) $(firstword $(ECO_ENGINE_LIBS))" \
	SYNTH_BLACKBOXES=cluster_engine \
	$(SYNTHESIS) > $(@D)/synth.log 2>&1

l64-synth: $(L64)/synth/waal_fex_l64.v
	@awk '$$3 == "cells" {total = $$1} $$3 ~ /^sky130_fd_sc_hd__/ {standard += $$1} \
		END {print "waal_fex_l64: " total " cells, " standard " of them standard cells"}' $(L64)/synth/cells.rpt

.PHONY: l64-synth

# L64's design list in the copy, with paths into it
$(ECO_DESIGNS)/waal_fex_l64.json: $(ECO)/source.done designs/waal_fex_l64.json scripts/eco_designs.py
	python3 scripts/eco_designs.py $(ECO_SOURCE) $(ECO_DESIGNS) designs/waal_fex_l64.json

l64-design: $(ECO_DESIGNS)/waal_fex_l64.json

.PHONY: l64-design
