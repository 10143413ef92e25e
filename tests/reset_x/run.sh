#!/usr/bin/env bash
# Four-state reset check in Icarus, of the RTL or of a gate netlist
# usage: run.sh OUT_DIR RTL_FILE...   or   run.sh OUT_DIR --netlist NETLIST
set -euo pipefail

out=$1
shift
netlist=
if [[ ${1:-} == --netlist ]]; then
    netlist=${2:?check-reset-x: --netlist needs a file}
    set -- "$netlist"
fi
if (($# == 0)); then
    echo "check-reset-x: no RTL files given" >&2
    exit 1
fi
for tool in yosys iverilog vvp; do
    command -v $tool >/dev/null || { echo "check-reset-x: $tool not found" >&2; exit 1; }
done

here=$(dirname "$0")
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"
        "$srams/RM_IHPSG13_1P_512x16_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for file in "${models[@]}" "$@"; do
    [[ -f $file ]] || { echo "check-reset-x: missing $file" >&2; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"

# Icarus 13 stops at the enum assigned from a conditional in wrs_phase
# ("requires an explicit cast"). Yosys therefore reads the RTL and writes it
# back flat as plain Verilog, without optimization, keeping the macros and
# clock gates as cells for the kit's models.
read="read_slang tb/cells/sg13g2_slgcp_1.v ${models[2]} ${models[3]} $* --top orbitar_wrs"
read+=" --blackboxed-module sg13g2_slgcp_1 --blackboxed-module RM_IHPSG13_1P_512x16_c2_bm_bist"
# A netlist gets a small delay on every flop output, as in the scan shift
# simulation: the kit's flops change Q in the clock's own time step, and a
# flop behind a clock buffer would otherwise take its neighbour's new value.
if [[ -n $netlist ]]; then
    python3 -c "
import sys
sys.path.insert(0, '$here/../scan')
from check_scan import delay_flop_outputs
text = open('$netlist').read()
open('$out/orbitar_wrs.v', 'w').write(delay_flop_outputs(text)[0])
"
else
    timeout 300 yosys -q -l "$out/yosys.log" -p "$read; write_verilog -noattr $out/orbitar_wrs.v"
fi

defines=()
[[ -n $netlist ]] && defines=(-DNETLIST)
timeout 300 iverilog -g2012 "${defines[@]}" -o "$out/reset_x.vvp" -s reset_x_tb \
    "$here/reset_x_tb.sv" "$out/orbitar_wrs.v" "${models[@]}" >"$out/iverilog.log" 2>&1 || {
    grep -v "sorry: ifnone" "$out/iverilog.log" >&2
    echo "check-reset-x: compile failed" >&2
    exit 1
}

timeout 300 vvp -n "$out/reset_x.vvp" >"$out/sim.log" 2>&1 || {
    cat "$out/sim.log" >&2
    echo "check-reset-x: simulation failed" >&2
    exit 1
}
grep "RESET-X" "$out/sim.log"
result=$(grep "^RESET-X" "$out/sim.log" | tail -n 1)
[[ $result == "RESET-X PASS"* ]] && ! grep -q "RESET-X FAIL" "$out/sim.log"
