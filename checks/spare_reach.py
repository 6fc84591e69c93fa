#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# spare_reach.py
# Spare group reach of each unit on a routed layout
# ------------------------------------------------------------------------------

import argparse
import math
import re
import statistics
import sys

LANES = 8
ROLES = ("tie", "dff", "nand0", "nand1", "nor0", "nor1", "aoi", "inv", "buf")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)\w*_ASAP7_75t_\w+$")
CLOCK_BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
DRIVER_PINS = ("Y", "GCLK")
PORT_UNIT = "Lane port registers"

UNITS = [("Intake", "u_intake."), ("Splitter", "u_splitter."), ("Tags", "u_tags."), ("Fill path", "u_fill.")]
UNITS += [(f"Lane {lane}", f"gen_lane[{lane}].u_lane.") for lane in range(LANES)]
UNITS += [("Register slave", "u_regs.")]


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def open_text(path, what):
    try:
        return open(path)
    except OSError as error:
        raise Unreadable(f"cannot read the {what} {path}: {error.strerror}")


# ------------------------------------------------------------------------------
# DEF: units, die and placed components
# ------------------------------------------------------------------------------

DEF_HEADER = re.compile(r"^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA|ROW|TRACKS|GCELLGRID|HISTORY)\b.*;$")
DEF_SKIPPED = ("VIAS", "NONDEFAULTRULES", "PINS", "PINPROPERTIES", "BLOCKAGES", "SPECIALNETS", "NETS",
               "REGIONS", "GROUPS", "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS", "STYLES")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)((?:\s+\+.*?)?)\s*;$")
OPTIONS = {"SOURCE", "PLACED", "FIXED", "COVER", "UNPLACED", "WEIGHT", "REGION", "HALO", "ROUTEHALO",
           "EEQMASTER", "GENERATE", "FOREIGN", "PROPERTY", "MASKSHIFT"}
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_def(path):
    units = None
    die = None
    components = {}
    declared = None
    section = None
    statement = ""
    ended = False
    with open_text(path, "DEF") as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if section in DEF_SKIPPED:
                if text == f"END {section}":
                    section = None
                continue
            if section == "COMPONENTS":
                if text == "END COMPONENTS":
                    if statement:
                        raise Unreadable(f"{path}:{number}: component without its semicolon")
                    section = None
                    continue
                statement = f"{statement} {text}".strip()
                if not statement.endswith(";"):
                    continue
                match = COMPONENT.match(statement)
                if not match:
                    raise Unreadable(f"{path}:{number}: unparsed component: {statement[:100]}")
                name, master, options = plain(match.group(1)), match.group(2), match.group(3)
                keywords = [part.split()[0] if part.split() else "" for part in options.split("+")[1:]]
                if any(keyword not in OPTIONS for keyword in keywords):
                    raise Unreadable(f"{path}:{number}: unparsed component option: {statement[:100]}")
                place = PLACEMENT.search(options)
                if place is None and "UNPLACED" not in options:
                    raise Unreadable(f"{path}:{number}: component {name} has no placement")
                location = (int(place.group(2)), int(place.group(3))) if place else None
                components[name] = (master, location)
                statement = ""
                continue
            if not text or text.startswith("#"):
                continue
            if text == "END DESIGN":
                ended = True
                continue
            if match := re.match(r"^COMPONENTS\s+(\d+)\s*;$", text):
                declared = int(match.group(1))
                section = "COMPONENTS"
                continue
            if match := re.match(r"^(\w+)\s+\d+\s*;$", text):
                if match.group(1) in DEF_SKIPPED:
                    section = match.group(1)
                    continue
            if match := re.match(r"^PROPERTYDEFINITIONS$", text):
                section = "PROPERTYDEFINITIONS"
                continue
            if not DEF_HEADER.match(text):
                raise Unreadable(f"{path}:{number}: unparsed line: {text[:100]}")
            if match := re.match(r"^UNITS DISTANCE MICRONS (\d+)\s*;$", text):
                units = int(match.group(1))
            if match := re.match(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;$", text):
                die = tuple(int(value) for value in match.groups())
    if section is not None or not ended:
        raise Unreadable(f"{path}: ends inside {section or 'the design'} (no END DESIGN)")
    if units is None or die is None or declared is None:
        raise Unreadable(f"{path}: no UNITS, DIEAREA or COMPONENTS statement")
    if declared != len(components):
        raise Unreadable(f"{path}: COMPONENTS declares {declared}, {len(components)} read")
    scale = 1.0 / units
    placed = {name: (master, (location[0] * scale, location[1] * scale) if location else None)
              for name, (master, location) in components.items()}
    return placed, tuple(value * scale for value in die)


# ------------------------------------------------------------------------------
# Netlist: cells and pin connections of the flat module
# ------------------------------------------------------------------------------

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
SCALAR = rf"(?:{IDENTIFIER}(?:\s*\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)"
NET = rf"(?:{SCALAR}|\{{\s*{SCALAR}(?:\s*,\s*{SCALAR})*\s*\}})?"
CONNECTION = re.compile(rf"\.(\w+)\s*\(\s*({NET})\s*\)")
INSTANCE = re.compile(rf"^(\w+)\s+({IDENTIFIER})\s*\((.*)\)$", re.S)
DECLARATION = re.compile(rf"^(input|output|inout|wire)\s+(?:\[\d+:\d+\]\s*)?{IDENTIFIER}(?:\s*,\s*{IDENTIFIER})*$", re.S)
ASSIGN = re.compile(rf"^assign\s+({SCALAR})\s*=\s*({SCALAR})$")
MODULE = re.compile(rf"^module\s+({IDENTIFIER})\s*\(.*\)$", re.S)


def read_netlist(path):
    instances = {}
    ports = set()
    aliases = {}
    modules = []
    statement = ""
    with open_text(path, "netlist") as lines:
        for number, line in enumerate(lines, 1):
            text = line.split("//", 1)[0].strip()
            if not text:
                continue
            if text == "endmodule" and not statement:
                continue
            statement = f"{statement} {text}".strip() if statement else text
            if not statement.endswith(";"):
                continue
            body = statement[:-1].strip()
            statement = ""
            if match := MODULE.match(body):
                modules.append(plain(match.group(1)))
                continue
            if match := DECLARATION.match(body):
                if match.group(1) in ("input", "inout"):
                    names = re.sub(r"^\w+\s+(\[\d+:\d+\])?", "", body)
                    ports.update(plain(name.strip()) for name in names.split(","))
                continue
            if match := ASSIGN.match(body):
                aliases[plain(match.group(1)).replace(" ", "")] = plain(match.group(2)).replace(" ", "")
                continue
            match = INSTANCE.match(body)
            if not match:
                raise Unreadable(f"{path}:{number}: unparsed statement: {body[:100]}")
            cell, name, inside = match.group(1), plain(match.group(2)), match.group(3)
            pins = {pin: plain(net).replace(" ", "") for pin, net in CONNECTION.findall(inside)}
            if CONNECTION.sub("", inside).replace(",", "").strip():
                raise Unreadable(f"{path}:{number}: unparsed connection of {name}: {inside[:100]}")
            instances[name] = (cell, pins)
    if statement:
        raise Unreadable(f"{path}: ends inside a statement")
    if len(modules) != 1:
        raise Unreadable(f"{path}: {len(modules)} modules, a flat netlist has one")
    return instances, ports, aliases


# Each flip-flop's clock is followed back through buffers and inverters to a
# port. A clock gate on the way makes the flip-flop gated.
def clock_sources(instances, ports, aliases, flops):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin in DRIVER_PINS:
            if pin in pins and pins[pin]:
                drivers[pins[pin]] = name
    found = {}
    for flop in flops:
        net = instances[flop][1].get("CLK")
        gated = False
        for _ in range(100):
            if net in ports:
                break
            if net not in drivers and net in aliases:
                net = aliases[net]
                continue
            driver = drivers.get(net)
            if driver is None:
                raise Unreadable(f"clock of {flop}: no driver of net {net}")
            cell, pins = instances[driver]
            if CLOCK_GATE.match(cell):
                gated = True
                net = pins.get("CLK")
            elif CLOCK_BUFFER.match(cell):
                net = pins.get("A")
            else:
                raise Unreadable(f"clock of {flop}: net {net} is driven by {driver} ({cell})")
        else:
            raise Unreadable(f"clock of {flop}: no port within 100 cells")
        found[flop] = (net, gated)
    return found


# ------------------------------------------------------------------------------
# Tool reports: detour delay and slack
# ------------------------------------------------------------------------------

def read_detour(path):
    header = []
    rows = []
    with open_text(path, "detour report") as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if text.startswith("#"):
                header.append(text[1:].strip())
                continue
            fields = text.split()
            try:
                values = [float(field) for field in fields]
            except ValueError:
                values = []
            if len(values) != 7:
                raise Unreadable(f"{path}:{number}: unparsed line: {text[:100]}")
            rows.append(values)
    if len(rows) < 2 or rows[0][0] != 0 or any(later[0] <= earlier[0] for earlier, later in zip(rows, rows[1:])):
        raise Unreadable(f"{path}: needs rising distances from 0, {len(rows)} rows read")
    return header, rows


def read_slack(path):
    header = []
    slack = {}
    with open_text(path, "slack report") as lines:
        for number, line in enumerate(lines, 1):
            text = line.rstrip("\n")
            if text.startswith("#"):
                header.append(text[1:].strip())
                continue
            fields = text.split("\t")
            try:
                if len(fields) != 2:
                    raise ValueError
                slack[plain(fields[0])] = math.inf if fields[1] == "INF" else float(fields[1])
            except ValueError:
                raise Unreadable(f"{path}:{number}: unparsed line: {text[:100]}")
    if not slack:
        raise Unreadable(f"{path}: no flip-flop")
    return header, slack


# The reach is the longest detour whose delay, its own buffer included, fits
# in the slack, read between the measured distances.
def reach(rows, column, budget):
    if budget < rows[0][column]:
        return 0.0, "none"
    for earlier, later in zip(rows, rows[1:]):
        if budget < later[column]:
            share = (budget - earlier[column]) / (later[column] - earlier[column])
            distance = earlier[0] + share * (later[0] - earlier[0])
            return distance, f"{distance:.0f}"
    return math.inf, f">{rows[-1][0]:.0f}"


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def base_name(name, prefix):
    return re.sub(r"\[\d+\]", "[]", re.sub(r"\$_.*$", "", name[len(prefix):]))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Spare group reach of each unit")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--detour", required=True, help="detour.rpt of spare_reach.tcl")
    parser.add_argument("--slack", required=True, help="slack.rpt of spare_reach.tcl")
    parser.add_argument("--max-slew", type=float, default=120.0, help="data net transition limit, ps")
    parser.add_argument("--run", default="", help="run name for the report's title")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    components, die = read_def(args.def_file)
    instances, ports, aliases = read_netlist(args.netlist)
    detour_header, detour = read_detour(args.detour)
    slack_header, slack = read_slack(args.slack)

    # Spare groups
    groups = {}
    for name, (master, location) in components.items():
        if match := re.match(r"^spare_(\d+)_(\w+)$", name):
            if match.group(2) not in ROLES or location is None:
                raise Unreadable(f"spare cell {name} ({master}) has an unknown role or no place")
            groups.setdefault(int(match.group(1)), {})[match.group(2)] = location
    if not groups:
        raise Unreadable(f"{args.def_file}: no spare group (no instance spare_<n>_<role>)")
    for number, cells in sorted(groups.items()):
        if sorted(cells) != sorted(ROLES):
            raise Unreadable(f"spare group {number} lacks {sorted(set(ROLES) - set(cells))}")
    centres = {number: (statistics.fmean(x for x, _ in cells.values()), statistics.fmean(y for _, y in cells.values()))
               for number, cells in groups.items()}

    # Flip-flops of the layout, held to the netlist
    flops = {name: location for name, (master, location) in components.items()
             if FLOP.match(master) and not name.startswith("spare_")}
    for name in flops:
        if name not in instances:
            raise Unreadable(f"flip-flop {name} of the DEF is not in the netlist")
        if instances[name][0] != components[name][0]:
            raise Unreadable(f"flip-flop {name} is {components[name][0]} in the DEF, {instances[name][0]} in the netlist")
        if flops[name] is None:
            raise Unreadable(f"flip-flop {name} is not placed")
    netlist_flops = {name for name, (cell, _) in instances.items() if FLOP.match(cell) and not name.startswith("spare_")}
    if netlist_flops != set(flops):
        raise Unreadable(f"{len(netlist_flops ^ set(flops))} flip-flops are in only one of the DEF and the netlist")

    # Lane port registers: the lane flip-flops clocked from clk with no gate
    lane_flops = [name for name in flops if name.startswith("gen_lane[")]
    sources = clock_sources(instances, ports, aliases, lane_flops)
    port_registers = sorted(name for name, (port, gated) in sources.items() if port == "clk" and not gated)
    odd = sorted({port for port, _ in sources.values()} - {"clk"})
    if odd:
        raise Unreadable(f"lane flip-flops clocked from {odd}")

    selections = [(unit, sorted(name for name in flops if name.startswith(prefix))) for unit, prefix in UNITS]
    selections.append((PORT_UNIT, port_registers))

    # Slew limit of one leg
    slew_limit = None
    for earlier, later in zip(detour, detour[1:]):
        if max(later[3], later[4]) > args.max_slew >= max(earlier[3], earlier[4]):
            share = (args.max_slew - max(earlier[3], earlier[4])) / (max(later[3], later[4]) - max(earlier[3], earlier[4]))
            slew_limit = earlier[0] + share * (later[0] - earlier[0])
            break

    # Distances and slack of each unit
    table = []
    unserved = []
    for unit, names in selections:
        if not names:
            raise Unreadable(f"unit {unit} matches no flip-flop")
        missing = [name for name in names if name not in slack]
        if missing:
            raise Unreadable(f"unit {unit}: {len(missing)} flip-flops have no slack line, first {missing[0]}")
        ranked = []
        for name in names:
            x, y = flops[name]
            ranked.append(sorted(abs(x - cx) + abs(y - cy) for cx, cy in centres.values()))
        nearest = {k: statistics.median(row[min(k, len(row)) - 1] for row in ranked) for k in (1, 2, 4)}
        worst = max(row[0] for row in ranked)
        xs = [flops[name][0] for name in names]
        ys = [flops[name][1] for name in names]
        timed = [slack[name] for name in names if math.isfinite(slack[name])]
        if not timed:
            raise Unreadable(f"unit {unit}: no flip-flop has a timed D pin")
        median_slack = statistics.median(timed)
        low_slack = percentile(timed, 0.10)
        median_reach, median_text = reach(detour, 1, median_slack)
        low_reach, low_text = reach(detour, 1, low_slack)
        cap = slew_limit if slew_limit is not None else math.inf
        served = sum(1 for name, row in zip(names, ranked) if min(reach(detour, 1, slack[name])[0], cap) >= row[0])
        beyond = sum(1 for row in ranked if row[0] > cap)
        table.append((unit, len(names), len(names) - len(timed), (statistics.fmean(xs), statistics.fmean(ys)),
                      (min(xs), max(xs), min(ys), max(ys)), nearest, worst, beyond, median_slack, low_slack,
                      median_text, low_text, 100.0 * served / len(names)))
        if median_reach < nearest[1]:
            unserved.append((unit, nearest[1], median_slack, median_text, "median"))
        elif low_reach < nearest[1]:
            unserved.append((unit, nearest[1], low_slack, low_text, "10th percentile"))

    # Report
    out = []
    out.append(f"Spare reach{' (' + args.run + ')' if args.run else ''}")
    out.append("=" * 78)
    out.append(f"Layout    {args.def_file}")
    out.append(f"Netlist   {args.netlist}")
    out.append(f"Detour    {args.detour}: {'; '.join(detour_header[:1])}")
    out.append(f"Slack     {args.slack}: {'; '.join(slack_header)}")
    north = sum(1 for _, y in centres.values() if y > (die[1] + die[3]) / 2)
    out.append(f"Groups    {len(groups)} ({north} in the north half, {len(groups) - north} in the south half), "
               f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    out.append("")
    out.append("Distance: Manhattan, from a flip-flop's placement origin to the mean origin of a group's nine")
    out.append("cells. dK is the median over the unit's flip-flops of the distance to the K-th nearest group,")
    out.append("worst is the largest distance of any flip-flop to its nearest group, and beyond counts the")
    out.append("flip-flops whose nearest group lies past the leg length at which the transition limit is")
    out.append("reached. Slack: setup at D, SS,")
    out.append("functional mode; p10 is the 10th percentile (nearest rank) of the timed flip-flops. Reach: the")
    out.append("detour length whose delay (both legs and the spare buffer) fits in that slack. Served: share")
    out.append("of the unit's flip-flops whose own slack affords the detour to their nearest group, and whose")
    out.append("nearest group lies within the leg length at which the transition limit is reached.")
    out.append("")
    out.append("Detour at SS")
    out.append("-" * 78)
    for line in detour_header[1:]:
        if not line.startswith("distance_um"):
            out.append(f"  {line}")
    out.append(f"  {'um':>5} {'detour ps':>10} {'wire ps':>8} {'slew at spare':>14} {'slew at load':>13} "
               f"{'via NAND2xp33':>14} {'its slew':>9}")
    for row in detour:
        out.append(f"  {row[0]:5.0f} {row[1]:10.1f} {row[2]:8.1f} {row[3]:14.1f} {row[4]:13.1f} {row[5]:14.1f} {row[6]:9.1f}")
    limit_text = f"{slew_limit:.0f} um" if slew_limit is not None else "not reached"
    out.append(f"  A leg driven by the BUFx2 passes the {args.max_slew:.0f} ps transition limit at {limit_text}.")
    out.append("")
    out.append("Units")
    out.append("-" * 78)
    out.append(f"{'Unit':<20} {'Flops':>6} {'Untimed':>7} {'Centroid um':>14} {'Box x um':>13} {'Box y um':>13} "
               f"{'d1':>6} {'d2':>6} {'d4':>6} {'worst':>6} {'Beyond':>6} {'Slack':>7} {'p10':>7} {'Reach':>6} {'p10':>6} {'Served':>7}")
    for (unit, count, untimed, centroid, box, nearest, worst, beyond, median_slack, low_slack,
         median_text, low_text, served) in table:
        out.append(f"{unit:<20} {count:6d} {untimed:7d} {centroid[0]:6.1f},{centroid[1]:6.1f} "
                   f"{box[0]:6.1f}-{box[1]:6.1f} {box[2]:6.1f}-{box[3]:6.1f} "
                   f"{nearest[1]:6.1f} {nearest[2]:6.1f} {nearest[4]:6.1f} {worst:6.1f} {beyond:6d} "
                   f"{median_slack:7.1f} {low_slack:7.1f} {median_text:>6} {low_text:>6} {served:6.1f}%")
    out.append("")
    out.append("Unserved units (median d1 beyond the reach at the median or the 10th percentile slack)")
    out.append("-" * 78)
    for unit, distance, budget, text, which in unserved:
        out.append(f"  {unit:<20} d1 {distance:6.1f} um, {which} slack {budget:6.1f} ps, reach {text}{'' if text == 'none' else ' um'}")
    if not unserved:
        out.append("  none")
    out.append("")
    out.append(f"{PORT_UNIT}: lane flip-flops clocked from clk with no clock gate on the way, by name")
    out.append("-" * 78)
    names = sorted({base_name(name, re.match(r"^gen_lane\[\d+\]\.u_lane\.", name).group(0)) for name in port_registers})
    for start in range(0, len(names), 6):
        out.append("  " + ", ".join(names[start:start + 6]))

    with open(args.output, "w") as report:
        report.write("\n".join(out) + "\n")
    print("\n".join(out))
    print(f"PASS spare_reach: {len(table)} units, {len(groups)} groups, {len(unserved)} unserved")


if __name__ == "__main__":
    try:
        main()
    except Unreadable as error:
        print(f"FAIL spare_reach: {error}")
        sys.exit(1)
