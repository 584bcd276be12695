#!/usr/bin/env python3
# ============================================================================
# block_wrapper.py : one-instance wrapper of a block from its netlist
# ============================================================================
"""Wrapper that instantiates a block once, every port under its own name."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("module")
    parser.add_argument("output")
    options = parser.parse_args()

    ports = []
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+?)\s*;")
    with open(options.netlist) as netlist:
        for line in netlist:
            if re.match(rf"^\s*module\s+{re.escape(options.module)}\b", line):
                inside = True
                continue
            if not inside:
                continue
            match = declaration.match(line)
            if match:
                ports.append((match.group(1), match.group(2) or "", match.group(3)))
            elif re.match(r"^\s*(wire|endmodule)\b", line) or re.match(r"^\s*\S+\s+\S+\s*\(", line):
                break
    if not ports:
        sys.exit(f"block_wrapper: no ports of {options.module} in {options.netlist}")

    names = [name for _, _, name in ports]
    with open(options.output, "w") as out:
        out.write(f"// Wrapper of {options.module}, written by scripts/block_wrapper.py\n")
        out.write(f"module {options.module}_wrapper ({', '.join(names)});\n")
        for direction, width, name in ports:
            out.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        connections = ",\n    ".join(f".{name}({name})" for name in names)
        out.write(f"  {options.module} u_block (\n    {connections});\n")
        out.write("endmodule\n")
    print(f"block_wrapper: {len(ports)} ports of {options.module}")


if __name__ == "__main__":
    main()
