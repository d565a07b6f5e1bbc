#!/usr/bin/env bash
# CI steps in order. Every step runs even after a failure, so that one run reports them all.
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build/flow}
design=${DESIGN:-ponoka_dpm}
make=${MAKE:-make}
logs=build/ci


steps=(
    "function:signoff run signoff/$design.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function"
    "flow:$make ci-flow"
    "floorplan-case:$make check-floorplan-case"
    "equiv:$make equiv"
    "equiv-case:$make equiv-case"
    "scan-shift:$make scan-shift SCAN_SHIFT_NETLIST=$build/detail_place/$design.v"
    "scan-shift-case:$make scan-shift-case SCAN_SHIFT_NETLIST=$build/detail_place/$design.v"
    "reset-4state:$make reset-4state"
    "gating-table:$make gating-table"
    "gating-table-case:$make gating-table-case"
    "early:signoff run signoff/$design.toml --early $build/detail_place/$design.def --out build/signoff/ci-early"
)

source scripts/run_steps.sh
run_steps
