# Waal-FEX build and checks
SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD ?= build

# The top level that the checks read, the path of the base's core inside
# it and its SRAM: the base's, unless a derivative's targets give its own
TOP_LEVEL ?= waal_fex
TOP_CORE_PATH ?=
TOP_SRAM ?= sky130_sram_1kbyte_1rw1r_32x256_8

-include tools/tools.mk
-include flow/flow.mk
-include mk/verify.mk
-include mk/gates.mk
include mk/targets.mk
-include mk/timing.mk
include mk/power.mk
include mk/cells.mk
-include mk/eco.mk
-include mk/eco_register.mk
include mk/l64.mk
include mk/l64_layout.mk
include mk/l64_bench.mk
include mk/spares.mk
include mk/checks.mk
include mk/handoff.mk

help:
	@echo "make ci            checks run on every landing (see README)"
	@echo "make bench         testbench runs on the RTL"
	@echo "make test-dividers testbench at every legal DIVIDERS"
	@echo "make eco-bench     testbench runs of the presampler ECO's patched copy"
	@echo "make l64-bench     testbench runs of L64, and of its own runs on the base"

.PHONY: help
include mk/l64_checks.mk
