#!/usr/bin/env bash
# Sign-off of a built block: the sign-off command, then the project's own
# checks on the same database. Every step runs; the summary line counts them.
# usage: signoff_all.sh BUILD OUT CONFIG [MAKE_VARIABLE=VALUE...]
set -uo pipefail
cd "$(dirname "$0")/.."

build=$1
out=$2
config=$3
shift 3
make_args=(BUILD="$build" "$@")
source scripts/steps.sh

# An ECO's start database is the final one of the build it was made on
defines=(-D build="$build")
for argument in "$@"; do
    if [[ $argument == ECO_BASE=* || $argument == ANTENNA_BASE=* ]]; then
        defines+=(-D start="${argument#*_BASE=}")
    fi
done

# The views come first, since the sign-off run holds the committed hand-off
# set to them
step views make "${make_args[@]}" views

# The stricter antenna deck takes half an hour, so it runs beside the rest
if [[ -n ${ANTENNA_CHECKS:-} || -n ${RESET_CHECKS:-} ]]; then
    strict_log=$build/logs/antenna_strict_step.log
    make "${make_args[@]}" check-antenna-strict > "$strict_log" 2>&1 &
    strict_pid=$!
fi
wait_strict() {
    local status=0
    wait "$strict_pid" || status=$?
    cat "$strict_log"
    return $status
}

# Where the configuration holds committed IR maps to the build (MAPS_OUT
# set), they are drawn first from a run of the ir check alone
if [[ -n ${MAPS_OUT:-} ]]; then
    step maps-ir signoff run "$config" "${defines[@]}" --only ir --out "$MAPS_OUT"
    step maps-clock-cells make "${make_args[@]}" IR_ODB="$build/final.odb" IR_DIR="$MAPS_OUT/ir" IR_POWER= check-clock-drop
    step maps make "${make_args[@]}" IR_DIR="$MAPS_OUT/ir" IR_POWER= ir-map
fi

# SIGNOFF_ARGS may add options such as --release or --record
step signoff signoff run "$config" "${defines[@]}" ${SIGNOFF_ARGS:-} --out "$out"

# Skew on the parasitics that the sign-off run extracted
step skew make "${make_args[@]}" SKEW_ODB="$build/final.odb" \
    SKEW_SPEF_slow="$out/parasitics/slow_1p08V_125C.spef" \
    SKEW_SPEF_fast="$out/parasitics/fast_1p32V_m40C.spef" check-skew

# Clock-cell drop and maps from the sign-off run's voltage files, which are at the virus power
step clock-drop make "${make_args[@]}" IR_ODB="$build/final.odb" IR_DIR="$out/ir" IR_POWER= check-clock-drop
step ir-maps make "${make_args[@]}" IR_DIR="$out/ir" IR_POWER= ir-map
if [[ -n ${MAPS_OUT:-} ]]; then
    for rail in VDD VSS; do
        step "maps-equal-$rail" cmp "$build/reports/ir_$rail.png" "$HANDOFF_DIR/orbitar_wrs_ir_virus_$rail.png"
    done
fi

# Per-layer breakdown of the project's own analysis, at the sign-off run's virus power
step ir-breakdown make "${make_args[@]}" IR_ODB="$build/final.odb" VIRUS_REPORT="$out/report.json" ir

# Current of each tap at the sign-off run's virus power
step tap-currents make "${make_args[@]}" IR_DIR="$out/ir" SIGNOFF_CONFIG="$config" \
    IR_POWER_MW="$(python3 scripts/ir_voltage.py --virus-power "$out/report.json")" tap-currents

step scan-shift make "${make_args[@]}" SCAN_ODB="$build/final.odb" check-scan
step reset-x make "${make_args[@]}" RESET_X_NETLIST="$build/final.v" check-reset-x
step floorplan make "${make_args[@]}" check-floorplan
step timing-model make "${make_args[@]}" check-timing-model

# Antenna ECO: no SRAM input net left whose driver joins it only above
# Metal4, only the listed nets' wiring changed, and the stricter deck clean
if [[ -n ${ANTENNA_CHECKS:-} ]]; then
    step antenna-sram make "${make_args[@]}" check-antenna-sram
    step antenna-def make "${make_args[@]}" check-antenna-def
    step antenna-strict wait_strict
fi

# Register port reset ECO: the race bench on its source, the order of the
# reset's assertion at the crossing on the sign-off run's parasitics, no SRAM
# input net whose driver joins it only above Metal4, and the stricter deck.
# The holding ECO (HOLD_CHECKS) runs the race bench on its own source and
# adds the holding bench, which a copy of release 2.2's sources and a copy
# with the sign-off's surviving mutant busy_q stuck at 0 fail.
if [[ -n ${RESET_CHECKS:-} ]]; then
    if [[ -n ${HOLD_CHECKS:-} ]]; then
        step csr-reset make "${make_args[@]}" check-csr-reset-eco3
        step csr-hold make "${make_args[@]}" check-csr-hold
        step csr-hold-bad make "${make_args[@]}" check-csr-hold-bad
        step csr-hold-mutant make "${make_args[@]}" check-csr-hold-mutant
    else
        step csr-reset make "${make_args[@]}" check-csr-reset
    fi
    step reset-order make "${make_args[@]}" RESET_ORDER_ODB="$build/final.odb" \
        RESET_ORDER_SPEF_slow="$out/parasitics/slow_1p08V_125C.spef" \
        RESET_ORDER_SPEF_fast="$out/parasitics/fast_1p32V_m40C.spef" check-reset-order
    step antenna-sram make "${make_args[@]}" ANTENNA_FOLLOW="$ECO_FOLLOW" check-antenna-sram
    step antenna-strict wait_strict
fi

steps_summary "signoff $config"
