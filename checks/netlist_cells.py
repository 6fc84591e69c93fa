#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# netlist_cells.py
# SLVT share and scan-ready flops of a netlist
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

# Flops that have a scan twin (DFFHQN to SDFH of the same size), and the scan
# flops themselves
SCAN_READY = re.compile(r"^(DFFHQNx[123]|SDFHx[1234])_ASAP7_75t_(R|L|SL)$")
FLOP = re.compile(r"^(DFF|SDF)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="tempest_fbuf")
    parser.add_argument("--max-slvt-pct", type=float, default=32.0)
    options = parser.parse_args()

    text = open(options.netlist).read()
    match = re.search(rf"^\s*module\s+{options.top}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        print(f"FAIL netlist_cells: no module {options.top} in {options.netlist}")
        return 1

    masters = Counter()
    for master, _ in INSTANCE.findall(match.group(1)):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        if not PHYSICAL.match(master):
            masters[master] += 1
    cells = sum(masters.values())
    if cells == 0:
        print(f"FAIL netlist_cells: no cell instances in {options.top}")
        return 1

    slvt = sum(count for master, count in masters.items() if master.endswith("_SL"))
    share = 100.0 * slvt / cells
    flops = {master: count for master, count in masters.items() if FLOP.match(master)}
    unready = {master: count for master, count in flops.items() if not SCAN_READY.match(master)}

    print(f"cells {cells}, SLVT {slvt} ({share:.1f}%, limit {options.max_slvt_pct:.0f}%), "
          f"flops {sum(flops.values())}")
    failed = False
    if share > options.max_slvt_pct:
        print(f"FAIL netlist_cells: SLVT share {share:.1f}% is over {options.max_slvt_pct:.0f}%")
        failed = True
    for master, count in sorted(unready.items()):
        print(f"FAIL netlist_cells: {count} flops of {master}, which has no scan twin")
        failed = True
    if not failed:
        print("PASS netlist_cells")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
