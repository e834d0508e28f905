#!/usr/bin/env python3
"""Output transitions of the timing views by port group."""

import re
import sys

PORT_GROUPS = [
    ("egress bus", re.compile(r"out_")),
    ("parser", re.compile(r"in_ready$")),
    ("register port", re.compile(r"reg_(ack|rdata\[\d+\])$")),
    ("BIST", re.compile(r"bist_rdata\[\d+\]$")),
    ("scan", re.compile(r"scan_out\[\d+\]$")),
]

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


class LibertyError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group()
        if not token.startswith("/*") and token != "\\":
            yield token


def parse_group(stream, kind, args):
    """Read statements up to the closing brace into a group."""
    group = {"kind": kind, "args": args, "attrs": {}, "groups": []}
    for token in stream:
        if token == "}":
            return group
        name = token
        mark = next(stream, None)
        if mark is None:
            break
        if mark == ":":
            value = []
            for token in stream:
                if token == ";":
                    break
                value.append(token.strip('"'))
            group["attrs"][name] = " ".join(value)
        elif mark == "(":
            inner = []
            for token in stream:
                if token == ")":
                    break
                if token != ",":
                    inner.append(token.strip('"'))
            after = next(stream, None)
            if after == "{":
                group["groups"].append(parse_group(stream, name, inner))
            elif after == ";":
                group["attrs"][name] = inner
            else:
                raise LibertyError(f"unexpected '{after}' after {name}({', '.join(inner)})")
        else:
            raise LibertyError(f"unexpected '{mark}' after '{name}'")
    raise LibertyError(f"the file ends inside {kind}({', '.join(args)})")


def read_library(path):
    with open(path) as handle:
        stream = tokens(handle.read())
    if next(stream, None) != "library" or next(stream, None) != "(":
        raise LibertyError("no library group")
    name = next(stream, "").strip('"')
    if next(stream, None) != ")" or next(stream, None) != "{":
        raise LibertyError("library header cannot be parsed")
    return parse_group(stream, "library", [name])


def numbers(text):
    return [float(value) for value in text.replace('"', "").replace(",", " ").split()]


def output_pins(group):
    for child in group["groups"]:
        if child["kind"] == "pin" and child["attrs"].get("direction") == "output":
            yield child
        elif child["kind"] in ("bus", "bundle"):
            yield from output_pins(child)


def interpolate(index, values, load):
    """Linear lookup, extended past the table's ends as a timer does."""
    if len(index) != len(values):
        raise LibertyError("index and values differ in length")
    if len(index) == 1:
        return values[0]
    upper = 1
    while upper < len(index) - 1 and index[upper] < load:
        upper += 1
    x0, x1 = index[upper - 1], index[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def pin_transition(pin, templates, load):
    """Worst rise or fall transition of a pin at the port load plus its own capacitance."""
    name = pin["args"][0]
    if "capacitance" not in pin["attrs"]:
        raise LibertyError(f"{name} has no capacitance")
    total = float(pin["attrs"]["capacitance"]) + load
    worst = None
    for timing in (group for group in pin["groups"] if group["kind"] == "timing"):
        for table in timing["groups"]:
            if table["kind"] not in ("rise_transition", "fall_transition"):
                continue
            values = numbers(" ".join(table["attrs"].get("values", [])))
            if table["args"][0] == "scalar":
                # Take the single value where the block's own wire nearly reaches the driver's capacitance limit
                if len(values) != 1:
                    raise LibertyError(f"{name} has a scalar table of {len(values)} values")
                value = values[0]
            else:
                template = templates.get(table["args"][0])
                if template is None:
                    raise LibertyError(f"{name} names the unknown template {table['args'][0]}")
                if template["attrs"].get("variable_1") != "total_output_net_capacitance" \
                        or "variable_2" in template["attrs"]:
                    raise LibertyError(f"{name} has a transition table that is not indexed by load alone")
                index = numbers(" ".join(table["attrs"].get("index_1", template["attrs"].get("index_1", []))))
                value = interpolate(index, values, total)
            worst = value if worst is None else max(worst, value)
    if worst is None:
        raise LibertyError(f"{name} has no transition table")
    return worst


def corner_groups(path, load):
    library = read_library(path)
    templates = {group["args"][0]: group for group in library["groups"] if group["kind"] == "lu_table_template"}
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells where one is expected")
    worst = {}
    for pin in output_pins(cells[0]):
        name = pin["args"][0]
        group = next((label for label, pattern in PORT_GROUPS if pattern.match(name)), None)
        if group is None:
            raise LibertyError(f"output {name} belongs to no port group")
        value = pin_transition(pin, templates, load)
        if group not in worst or value > worst[group][0]:
            worst[group] = (value, name)
    for label, _ in PORT_GROUPS:
        if label not in worst:
            raise LibertyError(f"no output of the {label} group")
    return library["args"][0], worst


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: output_transitions.py LOAD_PF LIBERTY..")
    load = float(sys.argv[1])
    results = []
    for path in sys.argv[2:]:
        print(f"output transitions: reading {path}", flush=True)
        try:
            results.append(corner_groups(path, load))
        except (OSError, LibertyError, ValueError, ZeroDivisionError) as error:
            sys.exit(f"output transitions: FAIL, {path}: {error}")

    print(f"output transitions: worst rise or fall at {load * 1000:g} fF, in ns")
    print(f"{'group':15}" + "".join(f"{name:>28}" for name, _ in results))
    for label, _ in PORT_GROUPS:
        cells = "".join(f"{worst[label][0]:>10.3f} {worst[label][1]:>17}" for _, worst in results)
        print(f"{label:15}{cells}")


if __name__ == "__main__":
    main()
