#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gds_moved_copy.py
# Copy of a layout with one cell moved
# ------------------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--step-um", type=float, default=0.054)
    options = parser.parse_args()

    layout = kdb.Layout()
    layout.read(options.gds)
    top = layout.top_cell()

    # The first standard-cell instance of the top moves right by one site
    moved = None
    for instance in top.each_inst():
        if instance.cell.name.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")):
            moved = instance
            break
    if moved is None:
        sys.exit("gds_moved_copy: no standard cell in the top")
    step = int(round(options.step_um / layout.dbu))
    moved.transform(kdb.Trans(step, 0))
    os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
    layout.write(options.out)
    print(f"gds_moved_copy: {moved.cell.name} moved by {options.step_um} um in {options.out}")


if __name__ == "__main__":
    main()
