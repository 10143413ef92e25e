#!/usr/bin/env python3
"""Current in each supply tap from the current files of a sign-off IR run."""
import argparse
import re
import tomllib
from pathlib import Path

from ir_voltage import SETTINGS, finish, read_table, setting

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


def read_segments(path):
    """Rows of a current file as (layer0, x0, y0, layer1, x1, y1, amps)."""
    def parse(row):
        layer0, x0, y0, layer1, x1, y1, amps = row
        return (layer0, float(x0), float(y0), layer1, float(x1), float(y1), float(amps))
    return read_table(path, CURRENT_HEADER, parse, "segments")


def power_sources(config):
    """[power] sources of a sign-off configuration, found through its includes.

    Included files may not override one another, so exactly one of them may
    state the sources.
    """
    found = []
    pending = [Path(config)]
    seen = set()
    while pending:
        path = pending.pop(0)
        if path in seen:
            continue
        seen.add(path)
        if not path.is_file():
            raise SystemExit(f"tap_currents.py: {path} not found")
        table = tomllib.loads(path.read_text())
        sources = table.get("power", {}).get("sources")
        if sources is not None:
            found.append((path, sources))
        included = table.get("include", [])
        pending.extend(Path(name) for name in ([included] if isinstance(included, str) else included))
    if len(found) != 1:
        raise SystemExit(f"tap_currents.py: {config} resolves to {len(found)} sets of [power] sources")
    path, sources = found[0]
    for rail in ("VDD", "VSS"):
        if not sources.get(rail):
            raise SystemExit(f"tap_currents.py: {path} gives no {rail} sources")
    return sources


def outer_rails():
    match = re.search(r"^set bar_outer_net \{(\w+) (\w+) (\w+) (\w+)\}", SETTINGS.read_text(), re.MULTILINE)
    if not match:
        raise SystemExit(f"{SETTINGS} sets no bar_outer_net")
    return {match.group(1): match.group(2), match.group(3): match.group(4)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir-dir", required=True, help="ir folder of a sign-off run")
    parser.add_argument("--config", required=True, help="sign-off configuration whose includes give the taps")
    parser.add_argument("--power-mw", type=float, required=True, help="virus power of that run")
    parser.add_argument("--report", help="report to write")
    arguments = parser.parse_args()

    sources = power_sources(arguments.config)
    supply = setting("supply_voltage")
    bar_width = setting("bar_width_um")
    stub_half = setting("tap_stub_width_um") / 2.0
    outer = outer_rails()
    tap_ys = [y for rail in ("VDD", "VSS") for _, _, y in sources[rail]]
    height = max(tap_ys) + setting("tap_pin_height_um") / 2.0
    total_ma = arguments.power_mw / supply

    # An inner rail's tap feeds its own bar through a stub across the other
    # rail's outer bar, so the current across the inner edge of that bar,
    # within the stub, is the tap's. A tap on its rail's outer bar feeds the bar
    # directly, and the magnitudes in the file cannot tell its share from
    # the current passing along the bar.
    lines = [f"Rail current at {arguments.power_mw:.1f} mW and {supply:.2f} V: {total_ma:.1f} mA",
             f"{'Rail':5} {'Edge':6} {'x (um)':>9} {'Feed':12} {'Current (mA)':>13}"]
    failures = 0
    for rail in ("VDD", "VSS"):
        segments = read_segments(Path(arguments.ir_dir) / f"{rail}.current.csv")
        measured = 0.0
        shared = []
        for layer, x, y in sources[rail]:
            edge = "south" if y < height / 2 else "north"
            if outer[edge] == rail:
                shared.append((edge, x))
                continue
            line = bar_width - 1.0 if edge == "south" else height - bar_width + 1.0
            amps = sum(segment[6] for segment in segments
                       if segment[0] == layer and segment[3] == layer
                       and (segment[2] - line) * (segment[5] - line) < 0
                       and abs((segment[1] + segment[4]) / 2 - x) <= stub_half)
            measured += amps * 1e3
            if amps * 1e3 < 0.01 * total_ma:
                failures += 1
                lines.append(f"FAIL {rail} tap at ({x}, {y}) um: no current across its stub")
            lines.append(f"{rail:5} {edge:6} {x:9.2f} {'stub':12} {amps * 1e3:13.2f}")
        rest = total_ma - measured
        if rest <= 0.0 or not shared:
            failures += 1
            lines.append(f"FAIL {rail}: the stubs carry {measured:.1f} mA of {total_ma:.1f} mA")
        for edge, x in shared:
            lines.append(f"{rail:5} {edge:6} {x:9.2f} {'outer bar':12} {rest / len(shared):13.2f}  (a third of the rest)")

    finish(lines, arguments.report, failures, f"tap_currents.py: {failures} taps or rails fail")


if __name__ == "__main__":
    main()
