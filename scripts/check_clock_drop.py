#!/usr/bin/env python3
"""Fail when a clock-tree cell drops more than the clock-tree limit on either rail."""
import argparse
from pathlib import Path

from ir_voltage import drops_mv, finish, read_points, setting, virus_scale


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vdd", required=True, help="VDD voltage file")
    parser.add_argument("--vss", required=True, help="VSS voltage file")
    parser.add_argument("--cells", required=True, help="clock-tree cells, one instance a line")
    parser.add_argument("--power-file", help="power file of make ir, to scale to the virus power")
    parser.add_argument("--report", help="report to write")
    arguments = parser.parse_args()

    supply = setting("supply_voltage")
    limit_mv = setting("ir_clock_limit_pct") / 100.0 * supply * 1e3

    cells_path = Path(arguments.cells)
    if not cells_path.is_file():
        raise SystemExit(f"{cells_path} is missing")
    cells = {}
    for line in cells_path.read_text().splitlines():
        if line.strip():
            name, master = line.split()
            cells[name] = master
    if not cells:
        raise SystemExit(f"{cells_path} lists no clock-tree cells")

    lines = [f"Clock-tree cells: {len(cells)}, limit {limit_mv:.1f} mV on each rail"]
    failures = 0
    for rail, path in (("VDD", arguments.vdd), ("VSS", arguments.vss)):
        points = read_points(path)
        scale = virus_scale(arguments.power_file, rail)
        worst = {}
        for point, drop in zip(points, drops_mv(points, supply)):
            if point[0] in cells:
                worst[point[0]] = max(worst.get(point[0], 0.0), drop * scale)
        missing = sorted(set(cells) - set(worst))
        for name in missing[:10]:
            lines.append(f"FAIL {rail} {name}: not in {path}")
        failures += len(missing)
        over = sorted((drop, name) for name, drop in worst.items() if drop > limit_mv)
        for drop, name in reversed(over[-10:]):
            lines.append(f"FAIL {rail} {name} ({cells[name]}): {drop:.2f} mV")
        failures += len(over)
        drop, name = max((drop, name) for name, drop in worst.items()) if worst else (0.0, "none")
        lines.append(f"{'FAIL' if missing or over else 'PASS'} {rail}: worst clock-tree cell {name} "
                     f"({cells.get(name, '')}) {drop:.2f} mV, {len(over)} over the limit, {len(missing)} missing"
                     + (f", scaled by {scale:.4f} to the virus power" if arguments.power_file else ""))

    finish(lines, arguments.report, failures, f"check_clock_drop.py: {failures} clock-tree cells fail")


if __name__ == "__main__":
    main()
