#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : sign-off power of one level by group and kind
# ============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

GROUPS = ["array macros, Liberty part", "array macros, added power", "banks",
          "registers", "clock network", "clock gates", "hold cells", "combinational cells"]
KINDS = ["internal", "switching", "leakage", "added"]


def fail(text):
    print(f"power breakdown: FAIL: {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Clock net drivers from the DEF
# ----------------------------------------------------------------------------
def clock_drivers(def_path):
    cells = {}
    drivers = set()
    section = None
    statement = ""
    with open(def_path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS"):
                section = "components"
                continue
            if stripped.startswith("NETS"):
                section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            text, statement = statement, ""
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", text)
                if match:
                    cells[match.group(1).replace("\\", "")] = match.group(2)
            elif "USE CLOCK" in text:
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                    if pin in ("Y", "GCLK") and inst != "PIN":
                        drivers.add(inst.replace("\\", ""))
    if not cells:
        fail(f"no components read from {def_path}")
    return cells, drivers


# ----------------------------------------------------------------------------
# Group of one instance
# ----------------------------------------------------------------------------
def group_of(name, cell, clock_net_drivers, macro_cell):
    if cell == macro_cell:
        return "array macros, Liberty part"
    if cell == "svc_bank":
        return "banks"
    if cell.startswith("ICG"):
        return "clock gates"
    if re.match(r"(DFF|SDF|DLL|DHL|DLH)", cell):
        return "registers"
    if name in clock_net_drivers:
        return "clock network"
    if re.match(r"(.*\.)?hold[0-9]", name):
        return "hold cells"
    return "combinational cells"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir", help="sign-off output folder of the level")
    parser.add_argument("--macro-cell", default="fakeregfile_128x64")
    parser.add_argument("--macro-mw", type=float, required=True, help="power added to each macro instance")
    parser.add_argument("--bank-report", help="the bank's own report.json, for the banks' row at the top")
    parser.add_argument("--bank-instances", type=int, default=0)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    folder = Path(args.signoff_dir)
    report_path = folder / "report.json"
    table_path = folder / "power" / "instances.tsv"
    def_path = folder / "layout" / "final.def"
    for path in (report_path, table_path, def_path):
        if not path.is_file():
            fail(f"{path} is missing")
    figures = json.loads(report_path.read_text()).get("figures", {})
    for key in ("power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw",
                "leakage_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw"):
        if key not in figures:
            fail(f"{report_path} has no figure {key}")

    cells, clock_net_drivers = clock_drivers(def_path)

    # Instances
    power = defaultdict(lambda: defaultdict(float))
    count = defaultdict(int)
    macros = 0
    rows = 0
    with open(table_path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {table_path}: {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unparsed line in {table_path}: {line.strip()}")
            name, cell = fields[0], fields[1]
            internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
            rows += 1
            if cell.startswith(("FILLER", "TAPCELL", "DECAP")) and total == 0.0:
                continue
            group = group_of(name, cell, clock_net_drivers, args.macro_cell)
            count[group] += 1
            power[group]["internal"] += internal
            power[group]["switching"] += switching
            power[group]["leakage"] += leakage
            if cell == args.macro_cell:
                macros += 1
    if rows == 0:
        fail(f"{table_path} holds no instance")

    # Added macro power and the banks at their own run's power
    if macros:
        count["array macros, added power"] = macros
        power["array macros, added power"]["added"] = macros * args.macro_mw
    bank_split = None
    if count.get("banks"):
        if not args.bank_report:
            fail("the level holds banks: give --bank-report")
        bank_figures = json.loads(Path(args.bank_report).read_text())["figures"]
        banks = count["banks"]
        bank_mw = bank_figures["power_mw"]
        power["banks"] = defaultdict(float)
        for kind in ("internal", "switching", "leakage"):
            power["banks"][kind] = banks * bank_figures[f"{kind}_power_mw"]
        power["banks"]["added"] = banks * (bank_mw - sum(bank_figures[f"{kind}_power_mw"]
                                                         for kind in ("internal", "switching", "leakage")))
        bank_split = (banks, bank_mw)

    # Tables
    total = sum(sum(kinds.values()) for kinds in power.values())
    print(f"power breakdown {args.title}: total of the groups {total:.3f} mW, sign-off power_mw "
          f"{figures['power_mw']:.3f} mW")
    print()
    print("| Group | Instances | Internal, mW | Switching, mW | Leakage, mW | Added, mW | Total, mW | pJ a cycle | Share |")
    print("|---|---|---|---|---|---|---|---|---|")
    for group in GROUPS:
        if group not in power:
            continue
        kinds = power[group]
        group_total = sum(kinds.values())
        print(f"| {group} | {count[group]:,} | " + " | ".join(f"{kinds[kind]:.3f}" for kind in KINDS)
              + f" | {group_total:.3f} | {group_total * args.period_ns:.2f} | {100 * group_total / total:.1f}% |")
    sums = {kind: sum(power[group][kind] for group in power) for kind in KINDS}
    print("| total | | " + " | ".join(f"{sums[kind]:.3f}" for kind in KINDS)
          + f" | {total:.3f} | {total * args.period_ns:.2f} | 100% |")
    print()
    cells_mw = figures["power_mw"] - figures["macro_power_mw"]
    print(f"standard cells (power_mw - macro_power_mw): {cells_mw:.3f} mW, {cells_mw * args.period_ns:.2f} pJ a cycle")
    print(f"sign-off figures, mW: internal {figures['internal_power_mw']:.3f}, switching "
          f"{figures['switching_power_mw']:.3f}, leakage {figures['leakage_power_mw']:.3f}, clock "
          f"{figures['clock_power_mw']:.3f}, sequential {figures['sequential_power_mw']:.3f}, combinational "
          f"{figures['combinational_power_mw']:.3f}, macro {figures['macro_power_mw']:.3f}")
    if bank_split:
        print(f"banks: {bank_split[0]} at their own run's {bank_split[1]:.3f} mW")

    # Sign-off counts each bank at the power of the bank's own sign-off run.
    # Given another bank run (an idle window), the total is the top's own
    # cells from sign-off plus the banks at that run's power.
    expected = figures["power_mw"]
    if bank_split:
        counted = figures["macro_power_mw"] / bank_split[0]
        if abs(counted - bank_split[1]) > 1e-3 * counted:
            expected = figures["power_mw"] - figures["macro_power_mw"] + bank_split[0] * bank_split[1]
            print(f"banks: sign-off counted each at {counted:.3f} mW; the total with the given bank run is "
                  f"{expected:.3f} mW")
    error = abs(total - expected) / expected
    if error > 0.01:
        fail(f"the groups add up to {total:.3f} mW, {100 * error:.2f}% off {expected:.3f} mW")
    print(f"power breakdown: PASS, the groups add up to the total within {100 * error:.3f}%")


if __name__ == "__main__":
    main()
