#!/usr/bin/env bash
# Full sign-off: the layout to GDS and views, then the sign-off command and the project's own checks.
# Every step runs even after a failure, so that one run reports them all.
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build/flow}
design=${DESIGN:-ponoka_dpm}
make=${MAKE:-make}
logs=$build/signoff_steps
# Extra options for the sign-off command, such as --record after a change that moves the figures
signoff_args=${SIGNOFF_ARGS:-}


steps=(
    "layout:$make BUILD=$build final views signoff/power_sources.toml"
    "signoff:signoff run signoff/$design.toml -D build=$build $signoff_args"
    "floorplan:$make BUILD=$build check-floorplan"
    "clock-report:$make BUILD=$build clock-report"
    "handoff:$make -j 6 BUILD=$build handoff"
    "enables:$make BUILD=$build check-enables"
    "slvt:$make BUILD=$build check-slvt"
    "scan-shift:$make BUILD=$build scan-shift"
    "reset-4state:$make BUILD=$build reset-4state"
    "gating-table:$make BUILD=$build gating-table"
    "reports:$make BUILD=$build crossing-margins hold-classes worst-paths"
    "own-check-cases:$make BUILD=$build backend-cases handoff-cases check-floorplan-case scan-shift-case equiv-case gating-table-case"
)

source scripts/run_steps.sh
run_steps
