#!/usr/bin/env bash
# Sign-off of a built block: the sign-off command, then the project's own
# checks on the same database. Every step runs; the summary line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

build=$1
out=$2
source scripts/steps.sh

# The views come first, since the sign-off run holds the committed hand-off
# set to them
step views make BUILD="$build" views

step signoff signoff run signoff/orbitar_wrs.toml -D build="$build" --out "$out"

# Skew on the parasitics that the sign-off run extracted
step skew make BUILD="$build" SKEW_ODB="$build/final.odb" \
    SKEW_SPEF_slow="$out/parasitics/slow_1p08V_125C.spef" \
    SKEW_SPEF_fast="$out/parasitics/fast_1p32V_m40C.spef" check-skew

# Clock-cell drop and maps from the sign-off run's voltage files, which are at the virus power
step clock-drop make BUILD="$build" IR_ODB="$build/final.odb" IR_DIR="$out/ir" IR_POWER= check-clock-drop
step ir-maps make BUILD="$build" IR_DIR="$out/ir" IR_POWER= ir-map

# Per-layer breakdown of the project's own analysis
step ir-breakdown make BUILD="$build" IR_ODB="$build/final.odb" ir

step scan-shift make BUILD="$build" SCAN_ODB="$build/final.odb" check-scan
step reset-x make BUILD="$build" RESET_X_NETLIST="$build/final.v" check-reset-x
step floorplan make BUILD="$build" check-floorplan
step timing-model make BUILD="$build" check-timing-model

steps_summary signoff
