#!/usr/bin/env bash
# CI steps in order. Every step runs even after a failure, so that one run reports them all.
set -uo pipefail
cd "$(dirname "$0")/.."

design=${DESIGN:-ponoka_dpm}
make=${MAKE:-make}
logs=build/ci
# Grade 1 (1.0625 GHz) in build/flow, grade 2 (1.1875 GHz) in build/flow_g2
build=build/flow
build2=build/flow_g2


steps=(
    "function:signoff run signoff/$design.toml --only lock,design,bench,coverage,mutants,faults --out build/signoff/ci-function"
    "flow:$make GRADE=1 ci-flow"
    "floorplan-case:$make GRADE=1 check-floorplan-case"
    "equiv:$make GRADE=1 equiv"
    "equiv-case:$make GRADE=1 equiv-case"
    "scan-shift:$make GRADE=1 scan-shift SCAN_SHIFT_NETLIST=$build/detail_place/$design.v"
    "scan-shift-case:$make GRADE=1 scan-shift-case SCAN_SHIFT_NETLIST=$build/detail_place/$design.v"
    "reset-4state:$make GRADE=1 reset-4state"
    "gating-table:$make GRADE=1 gating-table"
    "gating-table-case:$make GRADE=1 gating-table-case"
    "seeds:$make GRADE=1 bench-seeds"
    "seeds-case:$make GRADE=1 bench-seeds-case"
    "lanes:$make GRADE=1 bench-lanes"
    "lanes-case:$make GRADE=1 bench-lanes-case"
    "stretch-hold-tree:$make GRADE=1 stretch-hold-tree"
    "stretch-hold-function:signoff run signoff/$design-stretch_hold.toml --only lock,design,bench,coverage,mutants,faults \
        --out build/signoff/ci-stretch-hold"
    "stretch-hold-bench:$make GRADE=1 stretch-hold-bench"
    "stretch-hold-mutants:$make GRADE=1 stretch-hold-mutants stretch-hold-mutants-case"
    "early:signoff run signoff/$design.toml --early $build/detail_place/$design.def --out build/signoff/ci-early"
    "function-g2:signoff run signoff/${design}_g2.toml --only lock,design,bench --out build/signoff/ci-function-g2"
    "flow-g2:$make GRADE=2 ci-flow"
    "reset-4state-g2:$make GRADE=2 reset-4state"
    "seeds-g2:$make GRADE=2 bench-seeds"
    "lanes-g2:$make GRADE=2 bench-lanes"
    "early-g2:signoff run signoff/${design}_g2.toml --early $build2/detail_place/$design.def --out build/signoff/ci-early-g2"
)

source scripts/run_steps.sh
run_steps
