#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gds_xor.py
# Layer by layer XOR of two layouts
# ------------------------------------------------------------------------------

import argparse
import sys

import klayout.db as kdb


def fail(message):
    sys.exit(f"gds_xor: {message}")


def read(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells, not one")
    return layout


def layers(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--may-change", action="append", default=[], help="LAYER/DATATYPE that may differ")
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    may_change = set()
    for item in options.may_change:
        try:
            layer, datatype = (int(part) for part in item.split("/"))
        except ValueError:
            fail(f"layer {item} is not LAYER/DATATYPE")
        may_change.add((layer, datatype))

    before = read(options.before)
    after = read(options.after)
    if before.dbu != after.dbu:
        fail(f"database units differ: {before.dbu} and {after.dbu}")
    before_layers = layers(before)
    after_layers = layers(after)

    # Both layouts are compared flat, in deep mode so that the cells'
    # hierarchy is kept while the XOR is formed.
    store_before = kdb.DeepShapeStore()
    store_after = kdb.DeepShapeStore()
    store_before.threads = options.threads
    store_after.threads = options.threads
    top_before = before.top_cell()
    top_after = after.top_cell()

    rows = []
    kept_differ = []
    for key in sorted(set(before_layers) | set(after_layers)):
        if key in before_layers:
            region_before = kdb.Region(top_before.begin_shapes_rec(before_layers[key]), store_before)
        else:
            region_before = kdb.Region()
        if key in after_layers:
            region_after = kdb.Region(top_after.begin_shapes_rec(after_layers[key]), store_after)
        else:
            region_after = kdb.Region()
        difference = (region_before ^ region_after).merged()
        count = difference.count()
        area = difference.area() * before.dbu * before.dbu
        allowed = key in may_change
        rows.append((key, region_before.count(), region_after.count(), count, area, allowed))
        if count and not allowed:
            kept_differ.append(key)

    lines = [f"before {options.before}", f"after  {options.after}", "",
             f"{'layer':>8s} {'shapes before':>14s} {'shapes after':>13s} {'differ':>8s} {'area um2':>10s}  plan"]
    for (layer, datatype), count_before, count_after, count, area, allowed in rows:
        plan = "may change" if allowed else "kept"
        lines.append(f"{layer:>5d}/{datatype:<2d} {count_before:14d} {count_after:13d} {count:8d} {area:10.3f}  {plan}")
    lines.append("")
    if kept_differ:
        names = ", ".join(f"{layer}/{datatype}" for layer, datatype in kept_differ)
        lines.append(f"XOR FAIL: kept layers differ: {names}")
    else:
        changed = [f"{layer}/{datatype}" for (layer, datatype), _, _, count, _, _ in rows if count]
        lines.append(f"XOR PASS: {len(rows)} layers compared, differences only on {', '.join(changed) or 'none'}")
    with open(options.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if kept_differ else 0)


if __name__ == "__main__":
    main()
