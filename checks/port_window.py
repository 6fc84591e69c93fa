#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# port_window.py
# Setup and hold slack of each port group, from a sign-off run
# ------------------------------------------------------------------------------

# Reads the functional mode's timing tables of a sign-off run (setup at SS,
# hold at FF) and gives, for each group of ports, the worst setup and hold
# slack of the paths that start at its inputs and of those that end at its
# outputs, and their sum, the window that is left.

import argparse
import collections
import os
import re
import sys

GROUPS = ["lane_", "m_axi_", "fr_", "s_axil_"]


def group_of(port):
    name = re.sub(r"\[\d+\]$", "", port)
    return next((prefix + "*" for prefix in GROUPS if name.startswith(prefix)), None)


def read(path, kind):
    worst = {}
    found = 0
    if not os.path.isfile(path):
        sys.exit(f"port_window: no timing table {path}")
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            found += 1
            check, slack, end, start = fields[2], float(fields[4]), fields[5], fields[6]
            if check not in (kind, f"output {kind}"):
                continue
            side = "output" if check.startswith("output") else "input"
            group = group_of(end if side == "output" else start)
            if group:
                worst[(group, side)] = min(worst.get((group, side), 1e9), slack)
    if not found:
        sys.exit(f"port_window: no slack line in {path}")
    return worst


parser = argparse.ArgumentParser()
parser.add_argument("run", help="output folder of a sign-off run")
parser.add_argument("--out")
options = parser.parse_args()
setup = read(os.path.join(options.run, "timing/func/SS/sta.tsv"), "setup")
hold = read(os.path.join(options.run, "timing/func/FF/sta.tsv"), "hold")
lines = [f"{'ports':<12}{'side':<8}{'setup SS (ps)':>15}{'hold FF (ps)':>14}{'window (ps)':>13}"]
for group in [prefix + "*" for prefix in GROUPS]:
    for side in ("input", "output"):
        if (group, side) not in setup or (group, side) not in hold:
            continue
        s = setup[(group, side)] * 1000
        h = hold[(group, side)] * 1000
        lines.append(f"{group:<12}{side:<8}{s:>15.1f}{h:>14.1f}{s + h:>13.1f}")
if len(lines) == 1:
    sys.exit("port_window: no port path found")
print("\n".join(lines))
if options.out:
    open(options.out, "w").write("\n".join(lines) + "\n")
