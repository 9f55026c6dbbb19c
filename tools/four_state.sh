#!/usr/bin/env bash
# Four-state run of a gate-level netlist from an unknown start.
# Usage: tools/four_state.sh SIMULATOR_ARGUMENTS...
#
# The command comes from SIMULATOR (tools.mk). Specify blocks are off, so the
# kit's cell models act without delays and timing checks, and the run keeps
# to FOUR_STATE_THREADS threads.
set -euo pipefail

threads=${FOUR_STATE_THREADS:-4}
# shellcheck disable=SC2086
exec ${SIMULATOR:?SIMULATOR is not set; the tool include of the Makefile names the simulator} \
    -nospecify --threads "$threads" --build-threads "$threads" "$@"
