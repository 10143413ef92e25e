#!/usr/bin/env bash
# Register read racing rst_smp_n, in Verilator
# usage: run.sh OUT_DIR DESIGN_JSON
# Exit 1 when a race fails, 2 when the bench can't run.
set -euo pipefail

out=${1:?usage: run.sh OUT_DIR DESIGN_JSON}
design=${2:?usage: run.sh OUT_DIR DESIGN_JSON}
command -v verilator >/dev/null || { echo "csr-reset: verilator not found" >&2; exit 2; }
[[ -f $design ]] || { echo "csr-reset: missing $design" >&2; exit 2; }

here=$(dirname "$0")
srams=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(tb/cells/sg13g2_slgcp_1.v "$srams/RM_IHPSG13_1P_512x16_c2_bm_bist.v"
        "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
read -r -a rtl <<< "$(python3 scripts/design_files.py "$design")" || exit 2
for file in "${models[@]}" "${rtl[@]}"; do
    [[ -f $file ]] || { echo "csr-reset: missing $file" >&2; exit 2; }
done
rm -rf "$out"
mkdir -p "$out"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY= -fno-inline --top-module csr_reset_tb \
    --Mdir "$out/obj" -o csr_reset "${models[@]}" "${rtl[@]}" "$here/csr_reset_tb.sv" \
    > "$out/build.log" 2>&1 || { tail -20 "$out/build.log" >&2; echo "csr-reset: build failed" >&2; exit 2; }
"$out/obj/csr_reset" > "$out/run.log" 2>&1 || true
cat "$out/run.log"
if grep -q '^CSR RESET FAIL lead' "$out/run.log"; then
    echo "csr-reset: FAIL ($design)" >&2
    exit 1
fi
if grep -q 'CSR RESET FAIL' "$out/run.log" || ! grep -q '^CSR RESET PASS$' "$out/run.log"; then
    echo "csr-reset: the bench did not finish ($design)" >&2
    exit 2
fi
echo "csr-reset: PASS ($design)"
