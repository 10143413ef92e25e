#!/usr/bin/env python3
"""Differences between two Liberty models of the block, pin by pin and arc by arc."""

import argparse
import re
import sys
from pathlib import Path

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def fail(message):
    sys.exit(f"compare_liberty.py: {message}")


def group_body(text, start):
    depth = 1
    position = start
    while depth:
        opening = text.find("{", position)
        closing = text.find("}", position)
        if closing < 0:
            fail("unbalanced braces")
        if 0 <= opening < closing:
            depth += 1
            position = opening + 1
        else:
            depth -= 1
            position = closing + 1
    return text[start:position - 1]


def read_model(path):
    """Area, and the values of every timing table by pin, related pin, timing type and table."""
    path = Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    area = re.search(r"^\s{4}area\s*:\s*([-0-9.eE+]+)", text, re.MULTILINE)
    if not area:
        fail(f"{path} gives no cell area")
    arcs = {}
    for pin in re.finditer(r"\bpin\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text):
        body = group_body(text, pin.end())
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            timing_body = group_body(body, timing.end())
            related = re.search(r"related_pin\s*:\s*\"?([^\s\";]+)", timing_body)
            kind = re.search(r"timing_type\s*:\s*\"?([^\s\";]+)", timing_body)
            if not kind:
                fail(f"{path}: a timing group of {pin.group(1)} has no timing type")
            # Clock tree paths have no related pin
            related_name = related.group(1) if related else "-"
            for table in TABLES:
                found = re.search(rf"\b{table}\s*\([^)]*\)\s*\{{", timing_body)
                if not found:
                    continue
                values = re.search(r"values\s*\(([^;]*)\)\s*;", group_body(timing_body, found.end()))
                if not values:
                    fail(f"{path}: {table} of {pin.group(1)} has no values")
                numbers = [float(number) for number in re.findall(r"[-0-9.eE+]+", values.group(1))]
                arcs[(pin.group(1), related_name, kind.group(1), table)] = numbers
    if not arcs:
        fail(f"{path} holds no timing arcs")
    return float(area.group(1)), arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    area_before, before = read_model(args.before)
    area_after, after = read_model(args.after)
    lines = [f"Liberty models compared: {args.before} (before) and {args.after} (after)",
             f"Area: {area_before:.2f} um2 before, {area_after:.2f} um2 after",
             f"Arcs: {len(before)} tables before, {len(after)} after"]
    for key in sorted(set(before) ^ set(after)):
        lines.append(f"only {'before' if key in before else 'after'}: {' '.join(key)}")

    # Largest change of each pin's tables, in ps
    worst = {}
    for key in set(before) & set(after):
        if len(before[key]) != len(after[key]):
            fail(f"table {' '.join(key)} changed size")
        change = max(abs(b - a) for a, b in zip(before[key], after[key])) * 1000.0
        pin = key[0]
        if change > worst.get(pin, (0.0, None))[0]:
            worst[pin] = (change, key)
    lines.append("Largest change of each pin's tables (ps), largest first:")
    for pin, (change, key) in sorted(worst.items(), key=lambda item: -item[1][0]):
        lines.append(f"  {pin:<20} {change:8.2f}  {key[2]} {key[3]} from {key[1]}")
    unchanged = len({key[0] for key in before}) - len(worst)
    lines.append(f"Pins with no change: {unchanged}")
    text = "\n".join(lines) + "\n"
    Path(args.report).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
