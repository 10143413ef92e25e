#!/usr/bin/env bash
# CI steps in order; every step runs, and the summary line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build/orbitar_wrs}
source scripts/steps.sh

step model-tests python3 -m pytest -q model
step case-files python3 model/gen_cases.py --check
step signoff-function signoff run signoff/orbitar_wrs.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci

# Release 1.1: the patched copy of the sources, its model and bench
eco=${ECO_BUILD:-build/orbitar_wrs_eco1}
step eco-source make ECO_BUILD="$eco" eco1-source
step eco-model-tests python3 -m pytest -q "$eco/src/model"
step eco-case-files python3 "$eco/src/model/gen_cases.py" --check
step eco-function signoff run signoff/orbitar_wrs_eco1.toml -D build="$eco" \
    --only lock,design,bench,coverage,mutants --out build/signoff-ci-eco1
step flow-placement make BUILD="$build" ci-flow
step floorplan-check make BUILD="$build" check-floorplan
step signoff-early signoff run signoff/orbitar_wrs.toml --early "$build/7_repair.odb" --out build/signoff-early

steps_summary ci
