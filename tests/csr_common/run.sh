#!/usr/bin/env bash
# A register port bench in Verilator: csr_reset (a register read racing
# rst_smp_n) or csr_hold (the holding registers against rst_reg_n)
# usage: run.sh BENCH OUT_DIR DESIGN_JSON
# Exit 1 when a race or round fails, 2 when the bench can't run.
set -euo pipefail

bench=${1:?usage: run.sh BENCH OUT_DIR DESIGN_JSON}
out=${2:?usage: run.sh BENCH OUT_DIR DESIGN_JSON}
design=${3:?usage: run.sh BENCH OUT_DIR DESIGN_JSON}
case $bench in
    csr_reset) tag="CSR RESET"; failed="CSR RESET FAIL lead" ;;
    csr_hold) tag="CSR HOLD"; failed="CSR HOLD FAIL round" ;;
    *) echo "run.sh: no bench $bench" >&2; exit 2 ;;
esac
name=${bench//_/-}
command -v verilator >/dev/null || { echo "$name: verilator not found" >&2; exit 2; }
[[ -f $design ]] || { echo "$name: missing $design" >&2; exit 2; }

tests=$(dirname "$0")/..
srams=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(tb/cells/sg13g2_slgcp_1.v "$srams/RM_IHPSG13_1P_512x16_c2_bm_bist.v"
        "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
read -r -a rtl <<< "$(python3 scripts/design_files.py "$design")" || exit 2
for file in "${models[@]}" "${rtl[@]}" "$tests/$bench/${bench}_tb.sv" "$tests/csr_common/dut.svh"; do
    [[ -f $file ]] || { echo "$name: missing $file" >&2; exit 2; }
done
rm -rf "$out"
mkdir -p "$out"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY= -fno-inline --top-module "${bench}_tb" \
    -I"$tests/csr_common" --Mdir "$out/obj" -o "$bench" "${models[@]}" "${rtl[@]}" "$tests/$bench/${bench}_tb.sv" \
    > "$out/build.log" 2>&1 || { tail -20 "$out/build.log" >&2; echo "$name: build failed" >&2; exit 2; }
"$out/obj/$bench" > "$out/run.log" 2>&1 || true
cat "$out/run.log"
if grep -q "^$failed" "$out/run.log"; then
    echo "$name: FAIL ($design)" >&2
    exit 1
fi
if grep -q "$tag FAIL" "$out/run.log" || ! grep -q "^$tag PASS\$" "$out/run.log"; then
    echo "$name: the bench did not finish ($design)" >&2
    exit 2
fi
echo "$name: PASS ($design)"
