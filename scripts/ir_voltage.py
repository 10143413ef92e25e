"""Voltage files of analyze_power_grid, as written by make ir and by signoff."""
import argparse
import csv
import json
import re
from pathlib import Path

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
SETTINGS = Path(__file__).resolve().parent.parent / "flow" / "settings.tcl"


def setting(name):
    """A numeric value set in the flow settings."""
    match = re.search(rf"^set {name} ([0-9.]+)\s*$", SETTINGS.read_text(), re.MULTILINE)
    if not match:
        raise SystemExit(f"{SETTINGS} sets no number {name}")
    return float(match.group(1))


def read_table(path, header, parse, what):
    """Rows of a CSV file of analyze_power_grid whose first line is header, each
    converted by parse; stops on a missing file, another header, a row that
    parse cannot convert, or no rows."""
    path = Path(path)
    if not path.is_file():
        raise SystemExit(f"{path} is missing")
    table = []
    with path.open(newline="") as handle:
        rows = csv.reader(handle)
        found = next(rows, None)
        if found != header:
            raise SystemExit(f"{path}: unexpected header {found}")
        for number, row in enumerate(rows, start=2):
            try:
                table.append(parse(row))
            except ValueError:
                raise SystemExit(f"{path}:{number}: unparsed line {row}")
    if not table:
        raise SystemExit(f"{path} holds no {what}")
    return table


def read_points(path):
    """Rows of a voltage file as (instance, terminal, x, y, volts)."""
    def parse(row):
        instance, terminal, _, x, y, volts = row
        return (instance, terminal, float(x), float(y), float(volts))
    return read_table(path, HEADER, parse, "points")


def drops_mv(points, supply):
    """Drop of each point in mV. A rail near 0 V is ground, where the drop is the voltage itself."""
    volts = sorted(point[4] for point in points)
    ground = volts[len(volts) // 2] < supply / 2
    return [1e3 * (point[4] if ground else supply - point[4]) for point in points]


def virus_scale(power_file, rail):
    """Factor from the analysed power to the virus power, from make ir's power file."""
    if power_file is None:
        return 1.0
    path = Path(power_file)
    if not path.is_file():
        raise SystemExit(f"{path} is missing")
    values = {}
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            name, value = line.split()
            values[name] = float(value)
    if "virus" not in values or rail not in values:
        raise SystemExit(f"{path} gives no virus power or no power for {rail}")
    return values["virus"] / values[rail]


def finish(lines, report, failures, message):
    """Print the report's lines, write them to report if it is named, and stop
    with message if any failure was counted."""
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if report:
        Path(report).write_text(text)
    if failures:
        raise SystemExit(message)


def virus_power(report):
    """Power of the virus workload in mW, from the report of a sign-off run."""
    path = Path(report)
    if not path.is_file():
        raise SystemExit(f"{path} is missing")
    figures = json.loads(path.read_text()).get("figures", {})
    power = figures.get("power_mw")
    if not isinstance(power, (int, float)) or power <= 0:
        raise SystemExit(f"{path} gives no power_mw figure")
    return power


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Print the virus power of a sign-off run, in mW.")
    parser.add_argument("--virus-power", required=True, metavar="REPORT", help="report.json of a sign-off run")
    print(f"{virus_power(parser.parse_args().virus_power):.3f}")
