#!/usr/bin/env python3
# =============================================================================
# sim_netlist.py : netlist copy that every simulator accepts
# =============================================================================

# A layout can give a buffer the name of the net that it drives, as the clock
# trunk of run 8 did (clk_trunk_0). A module may not hold an instance and a
# net of one name, and the Verilator build refuses it, so such instances get
# the suffix _cell.

import re
import sys

DECLARATION = re.compile(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;")
INSTANCE = re.compile(r"^(\s*)(\w+)(\s+)(\\\S+|\w+)(\s*\()")


def main():
    if len(sys.argv) != 3:
        print("usage: sim_netlist.py NETLIST COPY")
        return 1
    try:
        with open(sys.argv[1]) as file:
            lines = file.readlines()
    except OSError as error:
        print(f"sim_netlist: {error}")
        return 1

    nets = set()
    for line in lines:
        match = DECLARATION.match(line)
        if match:
            nets.add(match.group(1))
    if not nets:
        print(f"sim_netlist: no declarations in {sys.argv[1]}")
        return 1

    renamed = []
    for number, line in enumerate(lines):
        match = INSTANCE.match(line)
        if match and match.group(2) not in ("module", "input", "output", "inout", "wire") and match.group(4) in nets:
            name = match.group(4)
            lines[number] = f"{match.group(1)}{match.group(2)}{match.group(3)}{name}_cell{line[match.end(4):]}"
            renamed.append(name)

    with open(sys.argv[2], "w") as file:
        file.writelines(lines)
    print(f"sim_netlist: {len(renamed)} instances renamed {' '.join(renamed)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
