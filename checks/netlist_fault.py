#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# netlist_fault.py
# Copy of a netlist with the next states of two registers swapped
# ------------------------------------------------------------------------------

# The D pins of the two named registers trade their nets, so that each loads
# the other's next state. Equivalence against the original must then fail.

import argparse
import re
import sys


def d_pin(text, register):
    pattern = re.compile(rf"(\\?{re.escape(register)}\s+\((?:[^;]*?)\.D\()([^()]*)(\))", re.S)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        sys.exit(f"netlist_fault: {len(matches)} registers named {register} with a D pin")
    return matches[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--swap", nargs=2, required=True, metavar="REGISTER")
    options = parser.parse_args()

    text = open(options.netlist).read()
    first, second = (d_pin(text, name) for name in options.swap)
    if first.group(2).strip() == second.group(2).strip():
        sys.exit("netlist_fault: the two registers load the same net")
    spans = sorted([(first, second.group(2)), (second, first.group(2))], key=lambda item: item[0].start(2))
    out = []
    at = 0
    for match, net in spans:
        out.append(text[at:match.start(2)])
        out.append(net)
        at = match.end(2)
    out.append(text[at:])
    open(options.out, "w").write("".join(out))
    print(f"netlist_fault: {options.swap[0]} and {options.swap[1]} trade next states in {options.out}")


if __name__ == "__main__":
    main()
