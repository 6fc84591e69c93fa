#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# chains.py
# Scan chain lengths and inversions from a netlist
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDFH")
# Cells that repair may put on a chain, with the inversion of each
REPEATER = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)


def net_name(text):
    return text.strip()


def read_netlist(path, top):
    text = open(path).read()
    match = re.search(rf"^\s*module\s+{top}\b.*?\);(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        sys.exit(f"FAIL scan chains: no module {top} in {path}")
    loads = defaultdict(list)
    masters = {}
    pins = {}
    aliases = defaultdict(list)
    for statement in match.group(1).split(";"):
        if not statement.strip():
            continue
        assign = ASSIGN.match(statement)
        if assign:
            target, source = net_name(assign.group(1)), net_name(assign.group(2))
            aliases[source].append(target)
            continue
        found = STATEMENT.match(statement)
        if not found or found.group(1) in ("input", "output", "wire", "inout"):
            continue
        master, name = found.group(1), found.group(2).strip()
        masters[name] = master
        pins[name] = {pin: net_name(net) for pin, net in CONNECTION.findall(found.group(3))}
        for pin, net in pins[name].items():
            loads[net].append((name, pin))
    return masters, pins, loads, aliases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="tempest_fbuf")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--include", required=True, help="SystemVerilog include to write")
    options = parser.parse_args()

    masters, pins, loads, aliases = read_netlist(options.netlist, options.top)
    scan_flops = {name for name, master in masters.items() if SCAN_FLOP.match(master)}

    # Next element from a net: a scan input, or a scan output port, through
    # repeaters only. A fork to more than one element is an error.
    def follow(net, inversions):
        queue = [(net, inversions)]
        found = []
        seen = set()
        while queue:
            net, inversions = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            port = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if port:
                found.append(("port", int(port.group(1)), inversions))
            queue.extend((alias, inversions) for alias in aliases.get(net, []))
            for inst, pin in loads.get(net, []):
                master = masters[inst]
                if inst in scan_flops and pin == "SI":
                    found.append(("flop", inst, inversions))
                elif REPEATER.match(master) and pin == "A" and "Y" in pins[inst]:
                    queue.append((pins[inst]["Y"], inversions + bool(INVERTER.match(master))))
        return found

    failed = False
    visited = set()
    lengths = []
    inversions_of = []
    print(f"{'chain':>5} {'flops':>6} {'inverters':>9} {'output':>8}")
    for chain in range(options.chains):
        flops = 0
        inverters = 0
        net = f"scan_in[{chain}]"
        while True:
            steps = follow(net, 0)
            if len(steps) != 1:
                where = "scan_in" if flops == 0 else f"flop {flops}"
                print(f"FAIL scan chains: chain {chain} has {len(steps)} next elements after {where}")
                failed = True
                break
            kind, target, extra = steps[0]
            inverters += extra
            if kind == "port":
                if target != chain:
                    print(f"FAIL scan chains: chain {chain} ends at scan_out[{target}]")
                    failed = True
                break
            if target in visited:
                print(f"FAIL scan chains: chain {chain} reaches {target} a second time")
                failed = True
                break
            visited.add(target)
            flops += 1
            net = pins[target].get("QN")
            if net is None:
                print(f"FAIL scan chains: {target} has no QN connection")
                failed = True
                break
        # Every SDFH output is QN, so each flop inverts once.
        inverted = (flops + inverters) % 2
        lengths.append(flops)
        inversions_of.append(inverted)
        print(f"{chain:>5} {flops:>6} {inverters:>9} {'inverted' if inverted else 'true':>8}")

    if len(visited) != len(scan_flops):
        print(f"FAIL scan chains: {len(visited)} of {len(scan_flops)} scan flops are on the chains")
        failed = True
    else:
        print(f"every one of the {len(scan_flops)} scan flops is on a chain")
    if failed:
        return 1

    with open(options.include, "w") as out:
        out.write(f"// Generated by checks/scan_shift/chains.py from {options.netlist}\n")
        out.write(f"localparam int CHAINS = {options.chains};\n")
        out.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        out.write("localparam bit CHAIN_INVERTS [CHAINS] = '{" + ", ".join(map(str, inversions_of)) + "};\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
