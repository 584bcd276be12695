#!/usr/bin/env python3
# ============================================================================
# macro_corner_factors.py : array macro corner factors from the kit's flops
# ============================================================================
"""Derive the slow and fast corner factors of the array macro's typical-only
view from the kit's own flip-flops.

The kit ships fakeregfile_128x64 at one corner only. Its flip-flops are
characterized at SS, TT and FF, so the ratio of each flip-flop arc at a corner
to the same arc at TT, entry by entry of the same table, shows how far a
clocked cell of this kit moves between corners. The script reads the
clock-to-output, setup and hold tables of the listed flip-flops and writes the
extreme ratios, and the derates built from them, as a Tcl file for the
constraints.

usage: macro_corner_factors.py LIB_DIR OUTPUT.tcl
"""

import gzip
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
CELLS = ["DFFHQNx1_ASAP7_75t_{vt}", "DFFHQNx2_ASAP7_75t_{vt}", "DFFHQNx3_ASAP7_75t_{vt}"]
VTS = {"RVT": "R", "LVT": "L"}
CORNERS = ["SS", "TT", "FF"]
LIB_NAME = "asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib"

# The typical-only view keeps its 10% on top of the corner factor, as every
# instance with a typical view only does.
VIEW_MARGIN = 0.10

# A check table whose largest entry is under this says nothing about a ratio.
CHECK_FLOOR_PS = 5.0


# ----------------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------------
TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(tok):
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tok):
        word = tok[position]
        if word == "}":
            stack.pop()
            position += 1
            continue
        following = tok[position + 1] if position + 1 < len(tok) else None
        if following == ":":
            end = tok.index(";", position)
            stack[-1].attrs[word] = " ".join(tok[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            close = tok.index(")", position)
            args = [item.strip('"') for item in tok[position + 2:close] if item != ","]
            after = tok[close + 1] if close + 1 < len(tok) else ";"
            if after == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].attrs[word] = args
                position = close + 2 if after == ";" else close + 1
        else:
            raise SystemExit(f"macro_corner_factors: unparsed Liberty text near '{word} {following}'")
    if len(stack) != 1:
        raise SystemExit("macro_corner_factors: unbalanced braces in Liberty file")
    return root


def read_library(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        root = parse(tokens(handle.read()))
    libraries = root.find("library")
    if len(libraries) != 1:
        raise SystemExit(f"macro_corner_factors: {path} holds no single library")
    return libraries[0]


def table(group):
    values = group.attrs.get("values")
    if values is None:
        raise SystemExit(f"macro_corner_factors: table {group.kind} has no values")
    return [float(number) for row in values for number in row.split(",")]


# ----------------------------------------------------------------------------
# Arcs of one flip-flop
# ----------------------------------------------------------------------------
ARC_KINDS = {
    "rising_edge": "clock_to_output",
    "setup_rising": "setup",
    "hold_rising": "hold",
}
TABLE_KINDS = {
    "clock_to_output": ("cell_rise", "cell_fall"),
    "setup": ("rise_constraint", "fall_constraint"),
    "hold": ("rise_constraint", "fall_constraint"),
}


def arcs(library, cell_name):
    cells = [cell for cell in library.find("cell") if cell.args == [cell_name]]
    if len(cells) != 1:
        raise SystemExit(f"macro_corner_factors: cell {cell_name} not found once")
    found = {}
    for pin in cells[0].find("pin"):
        for timing in pin.find("timing"):
            kind = ARC_KINDS.get(timing.attrs.get("timing_type"))
            if kind is None:
                continue
            for table_kind in TABLE_KINDS[kind]:
                for group in timing.find(table_kind):
                    key = (kind, pin.args[0], table_kind)
                    found[key] = table(group)
    for kind in TABLE_KINDS:
        if not any(key[0] == kind for key in found):
            raise SystemExit(f"macro_corner_factors: {cell_name} has no {kind} arc")
    return found


def ratios(corner_arcs, typical_arcs):
    """Delay tables entry by entry; check tables by their largest entry,
    since single check entries sit near zero and change sign."""
    result = {kind: [] for kind in TABLE_KINDS}
    for key, typical in typical_arcs.items():
        corner = corner_arcs.get(key)
        if corner is None or len(corner) != len(typical):
            raise SystemExit(f"macro_corner_factors: arc {key} differs in shape between corners")
        if key[0] == "clock_to_output":
            result[key[0]].extend(value / base for value, base in zip(corner, typical))
        elif max(typical) >= CHECK_FLOOR_PS:
            result[key[0]].append(max(corner) / max(typical))
    return result


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    lib_dir = Path(sys.argv[1])
    output = Path(sys.argv[2])

    spread = {corner: {kind: [] for kind in TABLE_KINDS} for corner in ("SS", "FF")}
    for vt, suffix in VTS.items():
        libraries = {}
        for corner in CORNERS:
            path = lib_dir / LIB_NAME.format(vt=vt, corner=corner)
            if not path.exists():
                raise SystemExit(f"macro_corner_factors: missing {path}")
            libraries[corner] = read_library(path)
        for pattern in CELLS:
            cell = pattern.format(vt=suffix)
            typical = arcs(libraries["TT"], cell)
            for corner in ("SS", "FF"):
                for kind, values in ratios(arcs(libraries[corner], cell), typical).items():
                    spread[corner][kind].extend(values)

    for corner in spread:
        for kind, values in spread[corner].items():
            if not values:
                raise SystemExit(f"macro_corner_factors: no {kind} entries at {corner}")

    lines = [
        "# " + "=" * 76,
        "# macro_corners.tcl : corner factors of the array macro's typical view",
        "# " + "=" * 76,
        "# Generated by scripts/macro_corner_factors.py from the kit's SEQ Liberty",
        "# files (" + ", ".join(pattern.format(vt="*") for pattern in CELLS) + ", RVT and LVT).",
        "# Do not edit: rerun 'make macro-corners'.",
        "#",
        "# Clock-to-output: ratio of each table entry at the corner to the same entry",
        "# at TT. Setup and hold: ratio of each table's largest entry at the corner",
        f"# to its largest at TT, for tables whose largest entry at TT is {CHECK_FLOOR_PS:.0f} ps or more.",
        "#",
        "#   corner  arc              entries     min      max",
    ]
    for corner in ("SS", "FF"):
        for kind, values in spread[corner].items():
            lines.append(f"#   {corner:<7} {kind:<16} {len(values):7d}  {min(values):7.3f}  {max(values):7.3f}")
    lines.append("")

    # Each corner's factors bound the macro from the side that its checks
    # judge. A delay or check never goes below its typical value at SS nor
    # above it at FF, so the typical view's own 10% stands on the other side.
    margin_up = 1 + VIEW_MARGIN
    margin_down = 1 - VIEW_MARGIN
    ss = spread["SS"]
    ff = spread["FF"]
    factors = {
        "SS,delay,late": max(ss["clock_to_output"]) * margin_up,
        "SS,delay,early": margin_down,
        "SS,setup": max(1.0, max(ss["setup"])) * margin_up,
        "SS,hold": max(1.0, max(ss["hold"])) * margin_up,
        "FF,delay,late": margin_up,
        "FF,delay,early": min(ff["clock_to_output"]) * margin_down,
        "FF,setup": max(1.0, max(ff["setup"])) * margin_up,
        "FF,hold": max(1.0, max(ff["hold"])) * margin_up,
        "TT,delay,late": margin_up,
        "TT,delay,early": margin_down,
        "TT,setup": margin_up,
        "TT,hold": margin_up,
    }
    lines.append("# derates of the macro by corner: delays late and early, the setup check")
    lines.append("# late and the hold check early")
    for key, value in factors.items():
        lines.append(f"set macro_factor({key}) {value:.3f}")
    lines.append("")

    output.write_text("\n".join(lines))
    print("\n".join(line for line in lines if line.startswith(("#   ", "set "))))


if __name__ == "__main__":
    main()
