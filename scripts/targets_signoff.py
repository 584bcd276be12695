#!/usr/bin/env python3
# ============================================================================
# targets_signoff.py : IR split and clock figures from sign-off reports
# ============================================================================
"""Each level's sign-off report gives its own static drop, judged there
against its share. The specification's limit holds for the sum of the drops
of both levels, which no single run sees. Clock skew and insertion delay are
printed for each level and each clock, in mode func at the slow corner;
sign-off judges them against its port window.
Hold at the fast corner is split into scan links and functional paths from
sign-off's endpoint tables. Energy per cycle in the workload at the typical
corner, total power times the clock period, is held to 3% above release
2.1's. The top's figure takes the banks in, whose timing views carry no
power.
A level without a whole sign-off run fails as not run."""

import argparse
import csv
import json
import os
import pathlib
import re
import sys

IR_LIMIT_PCT = 3.0

# Energy per cycle at TT in the workload, the top's own cells with eight
# banks. The limits stand 3% above release 2.1's figures.
ENERGY_2_1_PJ = {"svc_bank": 58.5, "svc_top": 476.3}
ENERGY_LIMIT_PJ = {"svc_bank": 60.3, "svc_top": 490.6}
HOLD_1_1_PS = {"svc_bank": 13.7, "svc_top": 13.5}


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


def endpoint_class(pin):
    """Scan link for a scan input, a lockup latch or a bank's scan input."""
    leaf = pin.rpartition("/")[2]
    cell = pin.rpartition("/")[0].rpartition("/")[2]
    if leaf == "SI" or leaf.startswith("scan_in") or cell.startswith("scan_lockup_"):
        return "scan link"
    return "functional"


def worst_hold(folder, name, corner="FF"):
    """Worst hold slack in ps of each class, with its endpoint and mode.
    Scan links count in every mode, functional paths in mode func only."""
    worst = {}
    found = False
    for mode in ("func", "shift"):
        table = pathlib.Path(folder) / name / "timing" / mode / corner / "sta.tsv"
        if not table.is_file():
            return None, f"no {table}"
        rows = 0
        with table.open() as handle:
            for row in csv.reader(handle, delimiter="\t"):
                if len(row) < 6 or row[0] != "slack" or row[1] != "min":
                    continue
                rows += 1
                try:
                    slack = 1000 * float(row[4])
                except ValueError:
                    return None, f"{table}: slack '{row[4]}' not understood"
                kind = endpoint_class(row[5])
                if kind == "functional" and mode != "func":
                    continue
                if kind not in worst or slack < worst[kind][0]:
                    worst[kind] = (slack, row[5], mode)
        found |= rows > 0
    if not found or len(worst) < 2:
        return None, "hold endpoints of both classes not found"
    return worst, ""


def power_figures(data, folder, name, bank):
    """Total and clock network power in mW, with the banks at the top."""
    figures = data.get("figures", {})
    check = data.get("checks", {}).get("power")
    if check is None:
        return None, "power not run"
    if "power_mw" not in figures or "clock_power_mw" not in figures:
        errors = [item.get("text", "") for item in check.get("items", []) if item.get("status") != "pass"]
        return None, f"power {check.get('status', 'failed')}: " + ("; ".join(errors) or "no power figures")
    total, clock = figures["power_mw"], figures["clock_power_mw"]
    table = pathlib.Path(folder) / name / "power" / "instances.tsv"
    if not table.is_file():
        return None, f"no {table}"
    with table.open() as handle:
        banks = sum(1 for row in csv.reader(handle, delimiter="\t") if len(row) > 1 and row[1] == bank)
    text = ""
    if banks and figures.get("macro_power_mw", 0.0) == 0.0:
        data_bank, why = report(folder, bank)
        if data_bank is None:
            return None, f"{banks} banks without power, and {why}"
        bank_power, why = power_figures(data_bank, folder, bank, bank)
        if bank_power is None:
            return None, f"{banks} banks without power, and {bank}: {why}"
        periods = (figures.get("period_ns"), data_bank.get("figures", {}).get("period_ns"))
        if periods[0] != periods[1]:
            return None, f"{banks} banks from a run at a clock period of {periods[1]} ns, this level's at {periods[0]} ns"
        bank_figures = {"power_mw": bank_power[0], "clock_power_mw": bank_power[1]}
        text = (f" ({total:.2f} mW own and {banks} x {bank_figures['power_mw']:.2f} mW of {bank},"
                f" clock {clock:.2f} + {banks} x {bank_figures['clock_power_mw']:.2f} mW)")
        total += banks * bank_figures["power_mw"]
        clock += banks * bank_figures["clock_power_mw"]
    return (total, clock, text), ""


def pending_rows(path="tb/pending"):
    """The project's own rows of the pending list: key, reason and bound.

    A target's row opens with its recorded figure as a bound, [bound N], and
    a miss beyond it fails."""
    rows = {}
    for text in pathlib.Path(path).read_text().splitlines():
        if text.strip() and not text.startswith("#"):
            key, _, reason = text.strip().partition(" ")
            reason = reason.strip()
            found = re.match(r"\[bound ([0-9.]+)\]", reason)
            rows[key] = (reason, float(found.group(1)) if found else None)
    return rows


PENDING = pending_rows()


# A derivative's targets have pending rows of their own, keyed with its name.
VARIANT = os.environ.get("PENDING_VARIANT", "")


def line(ok, item, text, pending=None, figure=None):
    """A miss whose target stands on the pending list is printed OPEN and does
    not fail, as long as its figure stays within the row's bound."""
    if pending and VARIANT:
        pending = f"{pending}-{VARIANT}"
    if not ok and pending in PENDING:
        _, bound = PENDING[pending]
        if bound is None:
            text += f"; pending row {pending} has no [bound N]"
        elif figure is None:
            text += f"; no figure to hold to the bound of pending row {pending}"
        elif figure > bound:
            text += f"; {figure:g} is beyond the bound {bound:g} of pending row {pending}"
        else:
            print(f"OPEN  check-targets  {item:12} {text}; pending as {pending}, bound {bound:g}")
            return True
    print(f"{'PASS' if ok else 'FAIL':5} check-targets  {item:12} {text}")
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off output folder")
    parser.add_argument("levels", nargs="*", help="configuration names, partition first; none for the route log alone")
    parser.add_argument("--energy-limit", nargs=2, action="append", default=[], metavar=("LEVEL", "PJ"),
                        help="a level's energy limit per cycle in place of the specification's")
    parser.add_argument("--hold-limit", type=float, default=0.0, help="least hold slack at FF, ps")
    parser.add_argument("--route-log", help="the top's global-route log, for the edges over capacity")
    args = parser.parse_args()
    energy_limits = dict(ENERGY_LIMIT_PJ, **{name: float(value) for name, value in args.energy_limit})
    bank = args.levels[0] if args.levels else None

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

        # Hold at FF by class
        worst, why = worst_hold(args.signoff, name)
        if worst is None:
            passed &= line(False, "hold_class", f"{name}: {why}")
        else:
            for kind in ("scan link", "functional"):
                slack, pin, mode = worst[kind]
                passed &= line(slack >= args.hold_limit, "hold_class",
                               f"{name}: worst {kind} at FF {slack:+.1f} ps ({mode}, {pin}),"
                               f" limit {args.hold_limit:+.1f} ps; 1.x {HOLD_1_1_PS.get(name.removesuffix('_eco'), 0):+.1f} ps on a scan link")

        # Energy at TT. An ECO configuration is held to its level's limit
        # and shares its pending row.
        level = name.removesuffix("_eco")
        power, why = power_figures(data, args.signoff, name, bank)
        period = figures.get("period_ns")
        limit = energy_limits.get(name, energy_limits.get(level))
        if power is None:
            passed &= line(False, "energy", f"{name}: {why}")
        elif not period:
            passed &= line(False, "energy", f"{name}: no clock period in the sign-off figures")
        elif limit is None:
            passed &= line(False, "energy", f"{name}: no energy limit")
        else:
            total, clock, text = power
            energy = total * period
            reference = ENERGY_2_1_PJ.get(level)
            passed &= line(energy <= limit, "energy",
                           f"{name}: {energy:.1f} pJ per cycle, {total:.3f} mW at TT in the workload"
                           f" x {period:.3f} ns, clock network {clock:.3f} mW{text}; limit {limit:.1f} pJ"
                           + (f" (2.1 {reference:.1f} pJ)" if reference is not None else ""),
                           pending=f"target-energy-{level}", figure=round(energy, 1))

    # Edges over the adjusted capacity at the end of the top's global route
    if not args.levels and not args.route_log:
        passed &= line(False, "overflow", "no levels and no global-route log given")
    if args.route_log:
        path = pathlib.Path(args.route_log)
        # The last count stands: an iteration's overflow line, or the summary
        # that the router writes after its own passes and after the repair's
        # incremental route.
        found = re.findall(r"GRT-9038\] Overflow: (\d+) tracks on (\d+) gcell edges"
                           r"|GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks",
                           path.read_text()) if path.is_file() else []
        if not found:
            passed &= line(False, "overflow", f"no global-route overflow line in {path}")
        else:
            last = found[-1]
            tracks, edges = (int(last[0]), int(last[1])) if last[0] else (int(last[3]), int(last[2]))
            passed &= line(edges == 0, "overflow",
                           f"top: {edges} gcell edges over the adjusted capacity by {tracks} tracks at the end"
                           " of global route, goal 0 (1.x 23)", pending="target-top-overflow", figure=edges)

    if args.levels and missing:
        passed &= line(False, "ir_split", "; ".join(missing) + "; "
                       + ", ".join(f"{name} {drop:.2f}%" for name, drop in drops))
    elif args.levels:
        total = sum(drop for _, drop in drops)
        passed &= line(total <= IR_LIMIT_PCT, "ir_split",
                       " + ".join(f"{name} {drop:.2f}%" for name, drop in drops)
                       + f" = {total:.2f}% of the supply, limit {IR_LIMIT_PCT:.0f}% per rail")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
