#!/usr/bin/env python3
# ============================================================================
# liberty_arcs.py : port arcs of a block's Liberty view as a table
# ============================================================================
"""Port arcs of one Liberty cell at the first entry of their tables."""

import argparse
import gzip
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|\\\n|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token != "\\\n":
            yield token


# Groups as (name, arguments, attributes, groups)
def parse(stream):
    groups = []
    attributes = []
    for token in stream:
        if token == "}":
            return attributes, groups
        name = token
        following = next(stream)
        if following == ":":
            value = next(stream)
            end = next(stream)
            if end != ";":
                raise ValueError(f"attribute {name} ends with {end}")
            attributes.append((name, value.strip('"')))
        elif following == "(":
            arguments = []
            for item in stream:
                if item == ")":
                    break
                if item != ",":
                    arguments.append(item.strip('"'))
            after = next(stream)
            if after == "{":
                inner_attributes, inner_groups = parse(stream)
                groups.append((name, arguments, inner_attributes, inner_groups))
            elif after == ";":
                attributes.append((name, arguments))
            else:
                raise ValueError(f"group {name} followed by {after}")
        else:
            raise ValueError(f"unexpected {following} after {name}")
    return attributes, groups


# Checks and delays between ports. Pulse widths and the clock tree's own
# arcs have no path of their own to compare.
PORT_ARCS = {"setup_rising", "setup_falling", "hold_rising", "hold_falling",
             "rising_edge", "falling_edge", "combinational"}


def first_value(table):
    for name, value in table[2]:
        if name == "values":
            return float(value[0].split(",")[0])
    raise ValueError(f"table {table[0]} has no values")


def pins(groups):
    for name, arguments, attributes, inner in groups:
        if name == "pin":
            yield arguments[0], attributes, inner
        elif name == "bus":
            yield from pins(inner)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("liberty")
    parser.add_argument("cell")
    parser.add_argument("output")
    options = parser.parse_args()

    opener = gzip.open if options.liberty.endswith(".gz") else open
    with opener(options.liberty, "rt") as handle:
        stream = tokens(handle.read())
    _, top = parse(stream)
    library = top[0]
    cells = [group for group in library[3] if group[0] == "cell" and group[1][0] == options.cell]
    if len(cells) != 1:
        sys.exit(f"liberty_arcs: no cell {options.cell} in {options.liberty}")

    # One line an arc: pin, related pin, timing type, side (late or early),
    # edge of the pin and the value at no slew and no load beyond the pin's.
    tables = {"cell_rise": "rise", "cell_fall": "fall",
              "rise_constraint": "rise", "fall_constraint": "fall"}
    count = 0
    with open(options.output, "w") as out:
        for pin, _, inner in pins(cells[0][3]):
            for name, _, attributes, groups in inner:
                if name != "timing":
                    continue
                values = dict(item for item in attributes if isinstance(item[1], str))
                kind = values.get("timing_type", "combinational")
                if kind not in PORT_ARCS:
                    continue
                if kind.startswith("hold"):
                    side = "early"
                elif kind.startswith("setup") or "sdf_cond" not in values:
                    side = "late"
                else:
                    side = "early"
                for table in groups:
                    if table[0] in tables:
                        out.write(f"{pin} {values['related_pin']} {kind} {side} "
                                  f"{tables[table[0]]} {first_value(table):.3f}\n")
                        count += 1
    print(f"liberty_arcs: {count} arcs of {options.cell} from {options.liberty}")


if __name__ == "__main__":
    main()
