#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_groups.py
# Workload power of a sign-off run by group
# ------------------------------------------------------------------------------

import argparse
import csv
import re
import sys

# Macro allowance of the specification, added by sign-off to each instance
ALLOWANCE_MW = {"fakeram_256x128": 4.0, "fakeregfile_128x64": 1.5, "fakeregfile_32x46": 1.5}

GROUPS = [
    "Macro allowance",
    "Banks",
    "Tag table register files",
    "Descriptor queue register files",
    "Lane clock gates",
    "Bank clock gates",
    "Register file port gates",
    "List entry gates",
    "List entry flip-flops",
    "Other flip-flops",
    "Clock tree buffers",
    "Other buffers and inverters",
    "Spare cells",
    "Other logic",
]


def group_of(instance, cell):
    if cell == "fakeram_256x128":
        return "Banks"
    if cell == "fakeregfile_128x64":
        return "Tag table register files"
    if cell == "fakeregfile_32x46":
        return "Descriptor queue register files"
    if instance.startswith("spare_"):
        return "Spare cells"
    if cell.startswith("ICG"):
        if instance.endswith("u_gate.u_icg"):
            return "Lane clock gates"
        if instance.endswith("u_clock_gate.u_icg"):
            return "Bank clock gates"
        if instance.endswith(("u_write_gate.u_icg", "u_read_gate.u_icg")):
            return "Register file port gates"
        if instance.endswith("u_entry_gate.u_icg"):
            return "List entry gates"
        return None
    if re.match(r"^(DFF|SDF)", cell):
        if re.search(r"\.(gen_entry\[\d+\]\.entry|list_memory\[\d+\])\[\d+\]", instance):
            return "List entry flip-flops"
        return "Other flip-flops"
    if re.match(r"^(clkbuf|bank_tap|bank_clock|leaf_delay|axil_clk_delay)", instance):
        return "Clock tree buffers"
    if re.match(r"^(BUF|INV|HB|CKINV)", cell):
        return "Other buffers and inverters"
    if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "Other logic"
    return "Other logic"


def read(path):
    totals = {name: [0.0, 0] for name in GROUPS}
    totals["leakage"] = {"macros": 0.0, "standard cells": 0.0}
    with open(path) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows or "total_w" not in rows[0] or "leakage_w" not in rows[0]:
        sys.exit(f"power_groups: {path} is not an instance table")
    for row in rows:
        kind = "macros" if row["cell"].startswith("fake") else "standard cells"
        totals["leakage"][kind] += float(row["leakage_w"]) * 1e3
        group = group_of(row["instance"], row["cell"])
        if group is None:
            sys.exit(f"power_groups: no group for {row['instance']} ({row['cell']})")
        totals[group][0] += float(row["total_w"]) * 1e3
        totals[group][1] += 1
        allowance = ALLOWANCE_MW.get(row["cell"])
        if allowance is not None:
            totals["Macro allowance"][0] += allowance
    return totals


def registers(path, count):
    """Flip-flop power of one table by register name, bit and lane indices
    folded, the largest first."""
    sums = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if not re.match(r"^(DFF|SDF)", row["cell"]):
                continue
            name = re.sub(r"\$_.*$", "", row["instance"])
            name = re.sub(r"\[\d+\]", "[*]", name)
            entry = sums.setdefault(name, [0, 0.0])
            entry[0] += 1
            entry[1] += float(row["total_w"]) * 1e3
    if not sums:
        sys.exit(f"power_groups: {path} has no flip-flop")
    total = sum(value[1] for value in sums.values())
    print(f"Flip-flops of {path}: {sum(value[0] for value in sums.values())}, {total:.2f} mW")
    for name, (flops, power) in sorted(sums.items(), key=lambda item: -item[1][1])[:count]:
        print(f"  {name:<60} {flops:6d} {power:8.3f} mW")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="LABEL=power/instances.tsv of a sign-off run")
    parser.add_argument("--registers", type=int, default=0,
                        help="also list the flip-flop power of the last table by register, this many")
    options = parser.parse_args()

    labels = []
    columns = []
    for item in options.tables:
        label, _, path = item.partition("=")
        if not path:
            sys.exit(f"power_groups: give LABEL=PATH, not {item}")
        labels.append(label)
        columns.append(read(path))

    width = max(len(name) for name in GROUPS + ["All"])
    print(f"{'Group':<{width}}  " + "  ".join(f"{label:>14}" for label in labels))
    for name in GROUPS:
        cells = "  ".join(f"{column[name][0]:11.1f} mW" for column in columns)
        print(f"{name:<{width}}  {cells}")
    totals = "  ".join(f"{sum(column[name][0] for name in GROUPS):11.1f} mW" for column in columns)
    print(f"{'All':<{width}}  {totals}")
    counts = "  ".join(f"{column['List entry gates'][1] + column['Bank clock gates'][1] + column['Register file port gates'][1]:>14}"
                       for column in columns)
    print(f"{'New clock gates':<{width}}  {counts}")
    for kind in ("macros", "standard cells"):
        cells = "  ".join(f"{column['leakage'][kind]:11.2f} mW" for column in columns)
        print(f"{'Leakage, ' + kind:<{width}}  {cells}")
    if options.registers:
        registers(options.tables[-1].partition("=")[2], options.registers)
    return 0


if __name__ == "__main__":
    sys.exit(main())
