#!/usr/bin/env python3
# ============================================================================
# ir_figure.py : deliberate test bug, static drop raised in a report
# ============================================================================
"""Usage: ir_figure.py REPORT PERCENT. Sets the static drop of a level's
sign-off report, as a run on a thinner grid would give it. The report is
rewritten in place and must be a copy."""

import json
import pathlib
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: ir_figure.py REPORT PERCENT")
    path = pathlib.Path(sys.argv[1])
    percent = float(sys.argv[2])
    data = json.loads(path.read_text())
    figures = data.get("figures", {})
    if "ir_drop_pct" not in figures:
        sys.exit(f"ir_figure: {path} has no static drop")
    print(f"ir_figure: {data.get('name', path)} static drop {figures['ir_drop_pct']:.2f}% set to {percent:.2f}%")
    figures["ir_drop_pct"] = percent
    path.write_text(json.dumps(data, indent=2) + "\n")


if __name__ == "__main__":
    main()
