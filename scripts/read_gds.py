# ============================================================================
# read_gds.py : a hand-off GDS read back against its LEF
# ============================================================================
# Run by the stream tool with -rd gds=, lef=, design= and blocks="NAME:COUNT
# or NAME:COUNT:LEF ...". A block named with its LEF must hold a layout of
# that outline. The array macros have none in the kit and are only counted.

import re
import sys

import pya


def lef_size(path, macro):
    text = open(path).read()
    match = re.search(rf"^MACRO {re.escape(macro)}\b.*?^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M | re.S)
    if not match:
        raise SystemExit(f"gds: no SIZE of {macro} in {path}")
    return float(match.group(1)), float(match.group(2))


def same_box(box, size):
    return abs(box.left) < 1e-6 and abs(box.bottom) < 1e-6 and \
        abs(box.width() - size[0]) < 1e-3 and abs(box.height() - size[1]) < 1e-3


faults = []
layout = pya.Layout()
layout.read(gds)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != design:
    faults.append(f"top cells {[cell.name for cell in tops]}, not {design} alone")
else:
    top = tops[0]
    size = lef_size(lef, design)
    if not same_box(top.dbbox(), size):
        faults.append(f"{design} spans {top.dbbox()}, the LEF {size[0]} x {size[1]} um")

    # Hardened blocks: count, outline and content
    counts = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        counts[name] = counts.get(name, 0) + 1
    for block in globals().get("blocks", "").split():
        name, count, *block_lef = block.split(":")
        if counts.get(name, 0) != int(count):
            faults.append(f"{counts.get(name, 0)} instances of {name}, not {count}")
            continue
        if not block_lef:
            continue
        block_lef = block_lef[0]
        cell = layout.cell(layout.cell_by_name(name))
        if cell.is_empty() or not same_box(cell.dbbox(), lef_size(block_lef, name)):
            faults.append(f"{name} is empty or spans {cell.dbbox()} against its LEF")

    print(f"gds: {design} {top.dbbox().width():.3f} x {top.dbbox().height():.3f} um, "
          f"{sum(counts.values())} instances of {len(counts)} cells")

for fault in faults:
    print(f"gds: FAIL {fault}")
sys.exit(1 if faults else 0)
