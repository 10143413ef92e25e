#!/usr/bin/env bash
# CI steps; every step runs, and the summary line counts them. The function
# checks and the layout checks run side by side, each with its own log.
# usage: ci.sh [function|layout]
set -uo pipefail
cd "$(dirname "$0")/.."

lanes4=${LANES4_BUILD:-build/orbitar_wrs_4lane}
release=${HOLD_BUILD:-build/orbitar_wrs_4lane_eco3}
source scripts/steps.sh

# Release 2.3's patched copy of the sources: model, bench, coverage, mutants,
# the register read racing rst_smp_n, which release 2.1's copy fails, and
# the holding registers against rst_reg_n, which release 2.2's copy and a
# copy with the mutant that survives the sign-off's draw fail
function_checks() {
    step source make HOLD_BUILD="$release" lanes4-eco3-source
    step model-tests python3 -m pytest -q "$release/src/model"
    step case-files python3 "$release/src/model/gen_cases.py" --check
    step function signoff run signoff/orbitar_wrs_4lane_eco3.toml -D build="$release" \
        --only lock,design,bench,coverage,mutants --out build/signoff-ci
    step csr-reset make HOLD_BUILD="$release" check-csr-reset-eco3
    step csr-reset-bad make check-csr-reset-bad
    step csr-hold make HOLD_BUILD="$release" check-csr-hold
    step csr-hold-bad make HOLD_BUILD="$release" check-csr-hold-bad
    step csr-hold-mutant make HOLD_BUILD="$release" check-csr-hold-mutant
    steps_summary "ci function"
}

# The four-lane flow through placement, with its early sign-off run, the
# gather proofs and the antenna ECO's DEF check
layout_checks() {
    step lanes4-gather-proof make formal-gather
    step lanes4-gather-proof-wide make formal-gather-bad
    step antenna-def-check bash tests/antenna/run.sh
    step lanes4-placement make LANES4_BUILD="$lanes4" lanes4-place
    step lanes4-signoff-early signoff run signoff/orbitar_wrs_4lane.toml -D build="$lanes4" \
        --early "$lanes4/7_repair.odb" --out build/signoff-early-4lane
    steps_summary "ci layout"
}

case ${1:-all} in
    function) function_checks ;;
    layout) layout_checks ;;
    all)
        mkdir -p build
        bash "$0" function > build/ci-function.log 2>&1 &
        function_job=$!
        bash "$0" layout > build/ci-layout.log 2>&1 &
        layout_job=$!
        status=0
        wait $function_job || status=1
        wait $layout_job || status=1
        cat build/ci-function.log build/ci-layout.log
        tail -n 1 build/ci-function.log build/ci-layout.log
        exit $status
        ;;
    *) echo "usage: $0 [function|layout]" >&2; exit 2 ;;
esac
