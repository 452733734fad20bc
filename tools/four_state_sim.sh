#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# four_state_sim.sh : one testbench run in Poppy, four states
# ------------------------------------------------------------------------------
# Takes source options and plusargs as scripts/run_bench.sh gives them.
exec poppy sim "$@"
