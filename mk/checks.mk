# Sign-off groups and the landing checks
SIGNOFF_LEVELS := cluster_engine waal_fex

signoff-function-%:
	signoff run signoff/$*.toml --only lock,design,bench

signoff-mutants-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants

ci:
	scripts/ci_checks.sh

.PHONY: ci
