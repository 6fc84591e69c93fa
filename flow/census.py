#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# census.py
# Cells added by the layout, by kind and region
# ------------------------------------------------------------------------------

import argparse
import collections
import re
import sys

KINDS = [
    ("spare", r"^spare_"),
    ("hold", r"^hold"),
    ("clock tree", r"^(clkbuf|clkload|bank_tap|bank_clock|leaf_delay|axil_clk_delay|lane_root|clone_\d+_lane_root)"),
    ("port", r"^(input|output|port_buffer)\d*"),
    ("scan enable", r"^scan_en"),
    ("tie", r"^tie"),
    ("timing repair", r"^(rebuffer|remap|split|load_slew|gate_clone|clone|wire|max_length|buffer)"),
]

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="synthesized netlist")
parser.add_argument("def_file", help="layout DEF")
args = parser.parse_args()

instance = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
synthesized = set()
with open(args.netlist) as netlist:
    for line in netlist:
        match = instance.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
            synthesized.add(match.group(2).lstrip("\\"))
if not synthesized:
    sys.exit(f"census: no instance read from {args.netlist}")

units = None
components = []
in_components = False
with open(args.def_file) as layout:
    for line in layout:
        if units is None:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if in_components:
            match = re.match(r"\s*- (\S+) (\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name, master, x, y = match.groups()
                components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units))
if not components or units is None:
    sys.exit(f"census: no component read from {args.def_file}")

# Regions from the banks: lanes by bank column pairs, bands above and below
banks = [c for c in components if c[1] == "fakeram_256x128"]
bank_low = min(c[3] for c in banks)
bank_high = max(c[3] for c in banks) + 84.0
lane_edges = collections.defaultdict(list)
for name, master, x, y in banks:
    lane = int(re.search(r"gen_lane\[(\d+)\]", name).group(1))
    lane_edges[lane].append(x)


def region(x, y):
    if y >= bank_high:
        return "north band"
    if y < bank_low:
        return "south band"
    for lane, xs in sorted(lane_edges.items()):
        if min(xs) - 5 <= x <= max(xs) + 16.72 + 5:
            return f"lane {lane}"
    return "between lanes"


counts = collections.Counter()
by_region = collections.defaultdict(collections.Counter)
removed = len(synthesized)
layout_cells = 0
for name, master, x, y in components:
    if master.startswith(("TAPCELL", "FILLER", "DECAP")) or master.startswith("fake"):
        if name in synthesized:
            removed -= 1
        continue
    layout_cells += 1
    if name in synthesized:
        removed -= 1
        continue
    short = name.split(".")[-1]
    if master.startswith(("TIEHI", "TIELO")):
        kind = "tie"
    else:
        kind = next((label for label, pattern in KINDS if re.match(pattern, short)), "other")
    counts[kind] += 1
    by_region[region(x, y)][kind] += 1

added = sum(counts.values())
print(f"synthesized instances {len(synthesized)}, removed by the layout {removed}, "
      f"added {added}, layout cells without taps and fill {layout_cells}")
print()
kinds = [label for label, _ in KINDS] + ["other"]
print(f"{'region':<14}" + "".join(f"{kind:>15}" for kind in kinds) + f"{'all':>9}")
for name in sorted(by_region, key=lambda r: (r.startswith("lane"), r)):
    row = by_region[name]
    print(f"{name:<14}" + "".join(f"{row[kind]:>15}" for kind in kinds) + f"{sum(row.values()):>9}")
print(f"{'all':<14}" + "".join(f"{counts[kind]:>15}" for kind in kinds) + f"{added:>9}")
