#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# def_faults.py
# Copy of a layout with four planted faults
# ------------------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--untouched", required=True, help="a net outside the change that loses a wire")
    parser.add_argument("--tie-pin", required=True, help="INSTANCE PIN of an unused spare cell that leaves its tie")
    options = parser.parse_args()

    instance, pin = options.tie_pin.split()
    planted = {"moved": 0, "strap": 0, "wire": 0, "open": 0}
    section = None
    net = None
    with open(options.def_file) as source, open(options.out, "w") as out:
        for line in source:
            words = line.split()
            if words and words[0] in ("COMPONENTS", "SPECIALNETS", "NETS"):
                section = words[0]
            elif words and words[0] == "END":
                section = None
            if section and words and words[0] == "-":
                net = words[1]

            # A standard cell one site to the right
            if section == "COMPONENTS" and not planted["moved"] and "+ PLACED (" in line and "_ASAP7_75t_" in line:
                line = re.sub(r"\+ PLACED \( (-?\d+) ", lambda m: f"+ PLACED ( {int(m.group(1)) + 54} ", line, count=1)
                planted["moved"] = 1

            # A stripe of the grid left out
            elif section == "SPECIALNETS" and not planted["strap"] and line.lstrip().startswith("NEW M5") and "STRIPE" in line:
                planted["strap"] = 1
                continue

            # A segment of a net outside the change left out
            elif section == "NETS" and net == options.untouched and not planted["wire"] \
                    and line.lstrip().startswith("NEW M"):
                planted["wire"] = 1
                continue

            # A spare input off its tie net
            if section == "NETS" and f"( {instance} {pin} )" in line and not planted["open"]:
                line = line.replace(f"( {instance} {pin} ) ", "", 1)
                planted["open"] = 1
            out.write(line)
    missing = [name for name, done in planted.items() if not done]
    if missing:
        sys.exit(f"def_faults: could not plant {', '.join(missing)}")
    print(f"def_faults: a cell moved, a stripe, a wire of {options.untouched} and {instance}/{pin} taken out in {options.out}")


if __name__ == "__main__":
    main()
