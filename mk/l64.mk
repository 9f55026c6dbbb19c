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
