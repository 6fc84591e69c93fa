#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# def_compare.py
# Cells, power and untouched nets of two layouts
# ------------------------------------------------------------------------------

import argparse
import re
import sys


def fail(message):
    sys.exit(f"def_compare: {message}")


# Each statement of a section, from its "- NAME" line to its ";", as one
# string with single spaces
def sections(path, wanted):
    found = {name: {} for name in wanted}
    current = None
    statement = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in wanted and len(words) >= 2:
                    current = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                if statement:
                    fail(f"{path}: statement left open at the end of {current}")
                current = None
                continue
            statement.extend(words)
            if statement[-1] == ";" or line.rstrip().endswith(";"):
                if statement[0] != "-" or len(statement) < 2:
                    fail(f"{path}: unparsed statement in {current}: {' '.join(statement[:8])}")
                name = statement[1]
                if name in found[current]:
                    fail(f"{path}: {current} holds {name} twice")
                found[current][name] = " ".join(statement[2:])
                statement = []
    for name in wanted:
        if not found[name]:
            fail(f"{path}: no {name} section")
    return found


def place(text):
    match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
    master = text.split()[0]
    return (master, match.groups() if match else None)


# Connections of a net and its routing, apart
def net_parts(text):
    connections = set(re.findall(r"\( (\S+) (\S+) \)", text.split("+", 1)[0]))
    routing = text.split("+", 1)[1] if "+" in text else ""
    return connections, routing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--touched", required=True, help="file whose first word on each line is a net that may change")
    parser.add_argument("--report", required=True)
    parser.add_argument("--top-layer", type=int, default=0,
                        help="highest metal that a net of the change may use, 0 for any")
    parser.add_argument("--near-um", type=float, default=3.0,
                        help="how close to a cell of the change a neighbour's wire may move")
    options = parser.parse_args()

    touched = set()
    with open(options.touched) as source:
        for line in source:
            if line.strip():
                touched.add(line.split()[0])
    if not touched:
        fail(f"no nets in {options.touched}")

    wanted = ["COMPONENTS", "SPECIALNETS", "NETS"]
    before = sections(options.before, wanted)
    after = sections(options.after, wanted)
    faults = []

    # Cells
    cells_before = before["COMPONENTS"]
    cells_after = after["COMPONENTS"]
    counts = {"added": 0, "removed": 0, "resized": 0, "moved": 0}
    for name in cells_after.keys() - cells_before.keys():
        counts["added"] += 1
        faults.append(f"cell added: {name}")
    for name in cells_before.keys() - cells_after.keys():
        counts["removed"] += 1
        faults.append(f"cell removed: {name}")
    for name in cells_before.keys() & cells_after.keys():
        master_before, place_before = place(cells_before[name])
        master_after, place_after = place(cells_after[name])
        if master_before != master_after:
            counts["resized"] += 1
            faults.append(f"cell resized: {name} {master_before} -> {master_after}")
        elif place_before != place_after:
            counts["moved"] += 1
            faults.append(f"cell moved: {name} {place_before} -> {place_after}")

    # Power and ground
    special_differ = 0
    for name in sorted(before["SPECIALNETS"].keys() | after["SPECIALNETS"].keys()):
        if before["SPECIALNETS"].get(name) != after["SPECIALNETS"].get(name):
            special_differ += 1
            faults.append(f"special net differs: {name}")

    # Cells on the nets of the change, where the router may move a
    # neighbour's wire to reach their pins
    units = 1000
    with open(options.after) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
                break
    nets_before = before["NETS"]
    nets_after = after["NETS"]
    change_cells = []
    for name in touched:
        for text in (nets_before.get(name), nets_after.get(name)):
            if text is None:
                continue
            for component, _ in net_parts(text)[0]:
                if component in cells_after:
                    location = place(cells_after[component])[1]
                    if location:
                        change_cells.append((int(location[1]), int(location[2])))
    near = options.near_um * units

    def beside_change(text_before, text_after):
        elements_before = set(text_before.split(" NEW "))
        elements_after = set(text_after.split(" NEW "))
        for element in elements_before ^ elements_after:
            points = re.sub(r"RECT \( [^)]* \)", "", element)
            for x, y in re.findall(r"\( (-?\d+) (-?\d+)", points):
                if not any(abs(int(x) - cx) <= near and abs(int(y) - cy) <= near for cx, cy in change_cells):
                    return False
        return True

    # Layers of the change: the metal of each wire and the upper metal of
    # each via
    top_used = 0
    for name in touched:
        text = nets_after.get(name)
        if text is None:
            continue
        routing = net_parts(text)[1]
        for layer in re.findall(r"(?:ROUTED|NEW) M(\d+)", routing):
            top_used = max(top_used, int(layer))
        for lower, upper in re.findall(r"\b[Vv][Ii][Aa](\d)_?(\d)", routing):
            top_used = max(top_used, int(upper))
    if options.top_layer and top_used > options.top_layer:
        faults.append(f"the change reaches M{top_used}, above M{options.top_layer}")

    # Signal nets outside the change, and pins that lost their net
    untouched_differ = 0
    moved_beside = []
    touched_differ = 0
    for name in sorted(nets_before.keys() | nets_after.keys()):
        text_before = nets_before.get(name)
        text_after = nets_after.get(name)
        if text_before == text_after:
            continue
        if name in touched:
            touched_differ += 1
            continue
        untouched_differ += 1
        if text_before is None:
            faults.append(f"net added outside the change: {name}")
        elif text_after is None:
            faults.append(f"net removed outside the change: {name}")
        else:
            connections_before, routing_before = net_parts(text_before)
            connections_after, routing_after = net_parts(text_after)
            if connections_before == connections_after and beside_change(routing_before, routing_after):
                untouched_differ -= 1
                moved_beside.append(name)
                continue
            what = "pins" if connections_before != connections_after else "wires"
            faults.append(f"net outside the change differs in its {what}: {name}")
    pins_before = set()
    pins_after = set()
    for text in nets_before.values():
        pins_before |= net_parts(text)[0]
    for text in nets_after.values():
        pins_after |= net_parts(text)[0]
    lost = sorted(pins_before - pins_after)
    for component, pin in lost:
        faults.append(f"pin left without a net: {component}/{pin}")

    lines = [
        f"before {options.before}",
        f"after  {options.after}",
        "",
        f"{'item':36s} {'count':>9s}",
        f"{'cells compared':36s} {len(cells_before):9d}",
        *[f"{'cells ' + kind:36s} {count:9d}" for kind, count in counts.items()],
        f"{'special nets compared':36s} {len(before['SPECIALNETS']):9d}",
        f"{'special nets that differ':36s} {special_differ:9d}",
        f"{'signal nets compared':36s} {len(nets_before.keys() | nets_after.keys()):9d}",
        f"{'nets of the change that differ':36s} {touched_differ:9d}",
        f"{'other nets moved beside the change':36s} {len(moved_beside):9d}",
        f"{'other nets that differ':36s} {untouched_differ:9d}",
        f"{'pins left without a net':36s} {len(lost):9d}",
        f"{'highest metal of the change':36s} {'M' + str(top_used):>9s}",
        "",
    ]
    lines += [f"moved within {options.near_um} um of a cell of the change, same pins: {name}" for name in moved_beside]
    lines += faults[:50]
    if len(faults) > 50:
        lines.append(f"... {len(faults) - 50} more")
    verdict = "DEF FAIL" if faults else "DEF PASS"
    lines.append(f"{verdict}: {len(faults)} differences outside the change")
    with open(options.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
