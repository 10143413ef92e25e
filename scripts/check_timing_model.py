#!/usr/bin/env python3
"""Compare the port arcs of a Liberty timing model with STA on the routed block."""
import argparse
import re
import sys
from pathlib import Path

# Arc kinds of the model and the name they are reported under
KINDS = {
    "setup_rising": "setup", "setup_falling": "setup",
    "hold_rising": "hold", "hold_falling": "hold",
    "rising_edge": "clock to output", "falling_edge": "clock to output",
    "max_clock_tree_path": "clock insertion", "min_clock_tree_path": "clock insertion",
}

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|(\\\n)|([{}();:,])|([^\s{}();:,"]+))', re.S)


class LibertyError(Exception):
    pass


def tokens(text):
    """(kind, text, line) for each token; comments and line continuations are dropped."""
    position = 0
    line = 1
    counted = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            line += text.count("\n", counted, position)
            raise LibertyError(f"unparsed line {line}: {text[position:].strip().splitlines()[0]}")
        start = match.start(match.lastindex)
        line += text.count("\n", counted, start)
        counted = start
        position = match.end()
        comment, string, continuation, symbol, word = match.groups()
        if comment or continuation:
            continue
        if string:
            yield ("string", string[1:-1], line)
        elif symbol:
            yield ("symbol", symbol, line)
        else:
            yield ("word", word, line)


class Parser:
    """Liberty groups as {"name", "args", "attributes", "groups"}; anything else is an error."""

    def __init__(self, text):
        self.tokens = list(tokens(text))
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return ("end", "", self.tokens[-1][2] if self.tokens else 0)

    def take(self, kind=None, value=None):
        token = self.peek()
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise LibertyError(f"unparsed line {token[2]}: expected {value or kind}, found '{token[1]}'")
        self.index += 1
        return token

    def arguments(self):
        self.take("symbol", "(")
        values = []
        while self.peek()[1] != ")":
            token = self.peek()
            if token[0] == "end":
                raise LibertyError(f"unparsed line {token[2]}: unclosed '('")
            if token[1] != ",":
                values.append(token[1])
            self.index += 1
        self.take("symbol", ")")
        return values

    def group(self):
        name = self.take("word")[1]
        group = {"name": name, "args": self.arguments(), "attributes": {}, "groups": []}
        self.take("symbol", "{")
        while self.peek()[1] != "}":
            if self.peek()[0] == "end":
                raise LibertyError(f"unparsed line {self.peek()[2]}: group {name} not closed")
            self.statement(group)
        self.take("symbol", "}")
        return group

    def statement(self, group):
        name_token = self.peek()
        following = self.peek(1)
        if name_token[0] != "word":
            raise LibertyError(f"unparsed line {name_token[2]}: '{name_token[1]}'")
        if following[1] == ":":
            self.index += 2
            value = self.take()[1]
            if self.peek()[1] != ";":
                raise LibertyError(f"unparsed line {self.peek()[2]}: '{name_token[1]}' not ended by ';'")
            self.take("symbol", ";")
            group["attributes"][name_token[1]] = value
        elif following[1] == "(":
            start = self.index
            self.index += 1
            self.arguments()
            if self.peek()[1] == "{":
                self.index = start
                group["groups"].append(self.group())
            else:
                self.index = start + 1
                group["attributes"].setdefault(name_token[1], []).append(self.arguments())
                self.take("symbol", ";")
        else:
            raise LibertyError(f"unparsed line {name_token[2]}: '{name_token[1]} {following[1]}'")


def numbers(values):
    return [float(item) for value in values for item in value.replace(",", " ").split()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    for low in range(len(axis) - 1):
        if point <= axis[low + 1] or low == len(axis) - 2:
            high = low + 1
            fraction = (point - axis[low]) / (axis[high] - axis[low])
            return values[low] + fraction * (values[high] - values[low])
    raise LibertyError("empty table")


def model_arcs(library, load):
    """{(kind, pin, clock, edge): value in ns} from the library's one cell."""
    time_unit = library["attributes"].get("time_unit", "1ns")
    load_unit = library["attributes"].get("capacitive_load_unit", [["1", "pf"]])[0]
    if time_unit.lower() != "1ns" or [item.lower() for item in load_unit] != ["1", "pf"]:
        raise LibertyError(f"units {time_unit} and {load_unit}, expected 1ns and 1 pf")
    cells = [group for group in library["groups"] if group["name"] == "cell"]
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells in the library")

    pins = []
    for group in cells[0]["groups"]:
        if group["name"] == "pin":
            pins.append(group)
        elif group["name"] == "bus":
            pins += [member for member in group["groups"] if member["name"] == "pin"]

    arcs = {}
    for pin in pins:
        name = pin["args"][0]
        capacitance = float(pin["attributes"].get("capacitance", "0"))
        for timing in pin["groups"]:
            if timing["name"] != "timing":
                continue
            kind = timing["attributes"].get("timing_type", "combinational")
            if kind not in KINDS:
                raise LibertyError(f"pin {name}: arc of kind {kind}, which the check does not know")
            clock = timing["attributes"].get("related_pin", name)
            tables = {table["name"]: table for table in timing["groups"]}
            for edge in ("rise", "fall"):
                table = tables.get(f"{edge}_constraint") or tables.get(f"cell_{edge}")
                if table is None:
                    continue
                values = numbers(table["attributes"]["values"][0])
                if "index_1" in table["attributes"]:
                    axis = numbers(table["attributes"]["index_1"][0])
                    # The table's axis is the whole net load, the pin's own part included
                    value = interpolate(axis, values, load + capacitance)
                else:
                    value = values[0]
                arcs[(kind, name, clock, edge)] = value
    return arcs


def sta_arcs(path):
    arcs = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 5 or words[0] not in KINDS:
            raise LibertyError(f"{path}: unparsed line {number}: {line}")
        arcs[tuple(words[:4])] = float(words[4])
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--sta", required=True, help="arcs written by scripts/check_timing_model.tcl")
    parser.add_argument("--load", type=float, required=True, help="output load of the STA run, pF")
    parser.add_argument("--report", required=True)
    parser.add_argument("--relative", type=float, default=0.02)
    parser.add_argument("--absolute", type=float, default=0.010, help="ns")
    arguments = parser.parse_args()

    lines = []
    failures = []
    try:
        parsed = Parser(Path(arguments.lib).read_text())
        library = parsed.group()
        if parsed.peek()[0] != "end":
            raise LibertyError(f"unparsed line {parsed.peek()[2]}: text after the library")
        model = model_arcs(library, arguments.load)
        reference = sta_arcs(arguments.sta)
    except (LibertyError, OSError, ValueError, KeyError, IndexError) as error:
        failures.append(f"{arguments.lib}: {error}")
        model = reference = {}

    worst = {}
    counts = {}
    for key in sorted(set(model) | set(reference)):
        kind, pin, clock, edge = key
        label = f"{kind} {pin} from {clock} {edge}"
        if key not in model:
            failures.append(f"missing from the model: {label}, STA {reference[key]:.4f} ns")
            continue
        if key not in reference:
            failures.append(f"missing from STA: {label}, model {model[key]:.4f} ns")
            continue
        difference = model[key] - reference[key]
        allowed = max(arguments.relative * abs(reference[key]), arguments.absolute)
        group = KINDS[kind]
        counts[group] = counts.get(group, 0) + 1
        if group not in worst or abs(difference) > abs(worst[group][0]):
            worst[group] = (difference, label, model[key], reference[key])
        if abs(difference) > allowed:
            failures.append(f"{label}: model {model[key]:.4f} ns, STA {reference[key]:.4f} ns, "
                            f"difference {difference * 1000:+.1f} ps, allowed {allowed * 1000:.1f} ps")

    lines.append(f"model {arguments.lib}")
    lines.append(f"arcs compared {sum(counts.values())}, tolerance {arguments.relative:.0%} "
                 f"or {arguments.absolute * 1000:.0f} ps, output load {arguments.load * 1000:.0f} fF")
    for group in ("setup", "hold", "clock to output", "clock insertion"):
        if group in worst:
            difference, label, value, expected = worst[group]
            lines.append(f"worst {group}: {difference * 1000:+.2f} ps over {counts[group]} arcs "
                         f"({label}: model {value:.4f} ns, STA {expected:.4f} ns)")
        else:
            failures.append(f"no {group} arcs compared")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"{'FAIL' if failures else 'PASS'} timing model against STA, {len(failures)} failures")
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    shown = lines if len(lines) <= 30 else lines[:29] + [f"... {len(lines) - 30} more in {arguments.report}"] + lines[-1:]
    print("\n".join(shown))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
