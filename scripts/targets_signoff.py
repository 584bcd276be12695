#!/usr/bin/env python3
# ============================================================================
# targets_signoff.py : IR split and clock figures from sign-off reports
# ============================================================================
"""Each level's sign-off report gives its own static drop, judged there
against its share. The specification's limit holds for the sum of the drops
of both levels, which no single run sees. Clock skew and insertion delay are
printed for each level and each clock, in mode func at the slow corner;
sign-off judges them against its port window.
A level without a whole sign-off run fails as not run."""

import argparse
import json
import pathlib
import sys

IR_LIMIT_PCT = 3.0


def report(folder, name):
    path = pathlib.Path(folder) / name / "report.json"
    if not path.is_file():
        return None, f"{name}: not run (no {path})"
    try:
        data = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        return None, f"{name}: {path} unreadable ({error})"
    return data, ""


def clock_lines(data):
    """Insertion and port skew of each clock in mode func at the slow corner."""
    figures = data.get("figures", {})
    items = data.get("checks", {}).get("clocks", {}).get("items", [])
    lines = []
    for item in items:
        parts = item.get("name", "").split("/")
        if len(parts) != 4 or parts[0] != "port_skew" or parts[1] != "func" or parts[2] != "SS":
            continue
        clock = parts[3]
        insertion = figures.get(f"clock_arrival_{clock}_func_SS_ns")
        text = item.get("text", "")
        try:
            skew = float(text.split()[0])
        except (IndexError, ValueError):
            return []
        if insertion is None:
            return []
        lines.append(f"{clock} insertion {1000 * insertion:.1f} ps, port skew {1000 * skew:.1f} ps")
    return sorted(lines)


def line(ok, item, text):
    print(f"{'PASS' if ok else 'FAIL':5} check-targets  {item:12} {text}")
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off output folder")
    parser.add_argument("levels", nargs="+", help="configuration names, partition first")
    args = parser.parse_args()

    passed = True
    drops = []
    missing = []
    for name in args.levels:
        data, why = report(args.signoff, name)
        if data is None:
            missing.append(why)
            passed &= line(False, "clock", why)
            continue
        figures = data.get("figures", {})

        # IR drop
        ir_run = "ir" in data.get("checks", {}) and "ir" not in data.get("not_run", [])
        if ir_run and "ir_drop_pct" in figures:
            drops.append((name, figures["ir_drop_pct"]))
        else:
            missing.append(f"{name}: ir not run")

        # Clock tree
        clocks = clock_lines(data)
        if clocks and "clock_skew_ns" in figures:
            passed &= line(True, "clock", f"{name}: " + "; ".join(clocks)
                           + f"; largest skew of any clock {1000 * figures['clock_skew_ns']:.1f} ps;"
                           f" limit: sign-off's port window")
        else:
            passed &= line(False, "clock", f"{name}: no clock figures, timing not run")

    if missing:
        passed &= line(False, "ir_split", "; ".join(missing) + "; "
                       + ", ".join(f"{name} {drop:.2f}%" for name, drop in drops))
    else:
        total = sum(drop for _, drop in drops)
        passed &= line(total <= IR_LIMIT_PCT, "ir_split",
                       " + ".join(f"{name} {drop:.2f}%" for name, drop in drops)
                       + f" = {total:.2f}% of the supply, limit {IR_LIMIT_PCT:.0f}% per rail")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
