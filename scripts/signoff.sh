#!/usr/bin/env bash
# Full sign-off: the layout to GDS and views, then the sign-off command and the project's own checks, first of the
# release's block and then of the stretch hold, the functional ECO on its routed database.
# Every step runs even after a failure, so that one run reports them all.
set -uo pipefail
cd "$(dirname "$0")/.."

grade=${GRADE:-1}
build=${BUILD:-build/flow}
design=${DESIGN:-ponoka_dpm}
name=${SIGNOFF_NAME:-ponoka_dpm}
make="${MAKE:-make} GRADE=$grade BUILD=$build"
logs=$build/signoff_steps
# Extra options for the sign-off command, such as --record after a change that moves the figures
signoff_args=${SIGNOFF_ARGS:-}


steps=(
    "layout:$make final views signoff/power_sources.toml"
    "signoff:signoff run signoff/$name.toml -D build=$build $signoff_args"
    "floorplan:$make check-floorplan"
    "clock-report:$make clock-report"
    "handoff:$make -j 6 handoff"
    "enables:$make check-enables"
    "slvt:$make check-slvt"
    "scan-shift:$make scan-shift"
    "reset-4state:$make reset-4state"
    "gating-table:$make gating-table"
    "seeds:$make bench-seeds"
    "lanes:$make bench-lanes"
    "reports:$make crossing-margins hold-classes worst-paths"
    "own-check-cases:$make backend-cases handoff-cases check-floorplan-case scan-shift-case equiv-case gating-table-case \
        crossing-margins-case bench-seeds-case bench-lanes-case"
    "stretch-hold-layout:$make stretch-hold"
    "stretch-hold-signoff:signoff run signoff/$name-stretch_hold.toml -D build=$build/stretch_hold -D start=$build/final \
        $signoff_args"
    "stretch-hold-checks:$make stretch-hold-checks"
    "stretch-hold-changes:$make stretch-hold-changes"
    "stretch-hold-bench:$make stretch-hold-bench"
    "stretch-hold-mutants:$make stretch-hold-mutants"
    "stretch-hold-cases:$make stretch-hold-changes-case stretch-hold-mutants-case"
)

source scripts/run_steps.sh
run_steps
