#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# census_causes.py
# Cells and area that the layout added, by kind, region and cause
# ------------------------------------------------------------------------------
#
# Reads the synthesized netlist, the layout's netlist and DEF, and the kit's and
# macros' LEF. Every cell of the layout that synthesis did not write is an added
# cell; its kind comes from its name (flow/census.py's kinds) and its region
# from its place. For each timing repair and hold cell the script walks back
# through added buffers and inverters to the net's root driver (a synthesized
# cell, a macro pin or an input port), and forward to the net's sinks, and names
# the cause by the root's unit and the sinks' kind. A synthesized cell's unit is
# its name's first level (u_fill, gen_lane[3], ...); a cell that synthesis named
# by number takes the unit of the flip-flops that it reaches or is reached from.
#
# Usage: census_causes.py SYNTH.v FINAL.v FINAL.def LEF... [--out FILE]

import argparse
import collections
import gzip
import re
import sys

KINDS = [
    ("spare", r"^spare_"),
    ("hold", r"^hold"),
    ("clock tree", r"^(clkbuf|clkload|bank_tap|bank_repeater|bank_clock|leaf_delay|axil_clk_delay|lane_root|clone_\d+_lane_root|cts_)"),
    ("port", r"^(input|output|port_buffer)\d*"),
    ("scan enable", r"^scan_en"),
    ("tie", r"^tie"),
    ("timing repair", r"^(rebuffer|remap|split|load_slew|gate_clone|clone|wire|max_length|buffer|delay)"),
]
OUTPUT_PINS_DEFAULT = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

parser = argparse.ArgumentParser()
parser.add_argument("synth")
parser.add_argument("final")
parser.add_argument("def_file")
parser.add_argument("lefs", nargs="+")
parser.add_argument("--out", help="write the report here as well")
args = parser.parse_args()

out_lines = []


def say(text=""):
    out_lines.append(text)
    print(text)


# ------------------------------------------------------------------------------
# LEF: sizes and pin directions
# ------------------------------------------------------------------------------

sizes = {}
outputs = collections.defaultdict(set)
for path in args.lefs:
    opener = gzip.open if path.endswith(".gz") else open
    macro = pin = None
    with opener(path, "rt") as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = float(words[1]) * float(words[3])
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                if words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
if not sizes:
    sys.exit("census: no cell size read from the LEF files")

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

START = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def read_netlist(path):
    cells = {}
    ports_in, ports_out = set(), set()
    assigns = []
    with open(path) as netlist:
        text = None
        for line in netlist:
            if text is None:
                stripped = line.strip()
                if stripped.startswith("input "):
                    for name in re.findall(r"([\w$]+)\s*[,;]", stripped.split("]")[-1]):
                        ports_in.add(name)
                    continue
                if stripped.startswith("output "):
                    for name in re.findall(r"([\w$]+)\s*[,;]", stripped.split("]")[-1]):
                        ports_out.add(name)
                    continue
                if stripped.startswith("assign "):
                    assigns.append(stripped)
                    continue
                match = START.match(line)
                if not match or match.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
                    continue
                master, name = match.group(1), match.group(2).strip().lstrip("\\")
                text = line[match.end():]
            else:
                text += line
            if text is not None and ");" in text:
                pins = {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(text)}
                cells[name] = (master, pins)
                text = None
    return cells, ports_in, ports_out, assigns


synth_cells, _, _, _ = read_netlist(args.synth)
cells, ports_in, ports_out, assigns = read_netlist(args.final)
if not synth_cells or not cells:
    sys.exit("census: a netlist has no cell")

# Nets: driver and sinks. A port name is its own net; buses by bit.
driver = {}
sinks = collections.defaultdict(list)
for name, (master, pins) in cells.items():
    outs = outputs.get(master, OUTPUT_PINS_DEFAULT)
    for pin, net in pins.items():
        if pin in outs:
            driver[net] = (name, pin)
        else:
            sinks[net].append((name, pin))

# ------------------------------------------------------------------------------
# Placement from the DEF
# ------------------------------------------------------------------------------

units = None
place = {}
with open(args.def_file) as layout:
    inside = False
    for line in layout:
        if units is None:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*- (\S+) (\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name, master, x, y = match.groups()
                place[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
if not place or units is None:
    sys.exit(f"census: no component read from {args.def_file}")

banks = [(n, x, y) for n, (m, x, y) in place.items() if m == "fakeram_256x128"]
if not banks:
    sys.exit("census: no bank in the DEF")
bank_low = min(y for _, _, y in banks)
bank_high = max(y for _, _, y in banks) + 84.0


def region(x, y):
    if y >= bank_high:
        return "north band"
    if y < bank_low:
        return "south band"
    return "bank rows"


# ------------------------------------------------------------------------------
# Units of synthesized cells
# ------------------------------------------------------------------------------


def name_unit(name):
    match = re.match(r"(gen_lane\[\d+\]|u_\w+)\.", name)
    return match.group(1) if match else None


unit = {name: name_unit(name) for name in cells}
# Numbered cells take a unit from named neighbours, nearest first.
for _ in range(12):
    changed = 0
    for name, (master, pins) in cells.items():
        if unit[name] is not None:
            continue
        votes = collections.Counter()
        outs = outputs.get(master, OUTPUT_PINS_DEFAULT)
        for pin, net in pins.items():
            if pin in outs:
                for sink, _ in sinks.get(net, []):
                    if unit.get(sink):
                        votes[unit[sink]] += 1
            elif net in driver and unit.get(driver[net][0]):
                votes[unit[driver[net][0]]] += 2
        if votes:
            unit[name] = votes.most_common(1)[0][0]
            changed += 1
    if not changed:
        break


def lane_free(text):
    return re.sub(r"gen_lane\[\d+\]", "lane", text)


# ------------------------------------------------------------------------------
# Kinds
# ------------------------------------------------------------------------------

def kind_of(name, master):
    if name in synth_cells:
        return "synthesized"
    if master.startswith(("TIEHI", "TIELO")):
        return "tie"
    short = name.split(".")[-1]
    return next((label for label, pattern in KINDS if re.match(pattern, short)), "other")


added = {n for n in cells if n not in synth_cells and not cells[n][0].startswith(("TAPCELL", "FILLER", "DECAP"))}
buffer_like = re.compile(r"^(BUF|INV|HB\dx)")


def is_chain(name):
    return name in added and buffer_like.match(cells[name][0]) and kind_of(name, cells[name][0]) in ("timing repair", "hold", "port", "scan enable")


def root_of(name):
    """Walk back through added buffers to the driver that is not one."""
    seen = set()
    while True:
        master, pins = cells[name]
        inputs = [net for pin, net in pins.items() if pin not in outputs.get(master, OUTPUT_PINS_DEFAULT)]
        if len(inputs) != 1:
            return ("cell", name)
        net = inputs[0]
        if net not in driver:
            return ("port", net)
        up = driver[net][0]
        if up in seen or not is_chain(up):
            return ("cell", up) if up in cells else ("port", net)
        seen.add(up)
        name = up


def leaves_of(name):
    """Walk forward through added buffers to the sinks that are not ones."""
    found = []
    stack = [name]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        master, pins = cells[current]
        for pin, net in pins.items():
            if pin not in outputs.get(master, OUTPUT_PINS_DEFAULT):
                continue
            if net in ports_out or not sinks.get(net):
                found.append(("port", net))
            for sink, sink_pin in sinks.get(net, []):
                if is_chain(sink):
                    stack.append(sink)
                else:
                    found.append((sink, sink_pin))
    return found


def start_points(name, depth=8):
    """Registers, macros and ports in the fan-in of a gate, nearest first."""
    found = collections.Counter()
    frontier = [name]
    seen = {name}
    for _ in range(depth):
        following = []
        for current in frontier:
            master, pins = cells[current]
            for pin, net in pins.items():
                if pin in outputs.get(master, OUTPUT_PINS_DEFAULT) or pin in ("SE", "SI", "CLK"):
                    continue
                if net not in driver:
                    if net in ports_in or re.sub(r"\[\d+\]$", "", net) in ports_in:
                        found[("port", net)] += 1
                    continue
                up = driver[net][0]
                if up in seen:
                    continue
                seen.add(up)
                up_master = cells[up][0]
                if up_master.startswith(("SDF", "DFF", "ASYNC", "fake", "ICG")):
                    found[("cell", up)] += 1
                else:
                    following.append(up)
        if found:
            return found
        frontier = following
    return found


def source_label(root, trace=True):
    kind, name = root
    if kind == "cell" and trace:
        master = cells[name][0]
        if not master.startswith(("SDF", "DFF", "ASYNC", "fake", "ICG")):
            starts = start_points(name)
            if starts:
                labels = collections.Counter()
                for start, weight in starts.items():
                    labels[source_label(start, trace=False)] += weight
                return labels.most_common(1)[0][0] + " via logic"
    if kind == "port":
        base = re.sub(r"\[\d+\]$", "", name)
        for prefix in ("m_axi_r", "m_axi_ar", "m_axi_", "lane_", "fr_", "s_axil_", "scan_"):
            if base.startswith(prefix):
                return f"input {prefix}*"
        return f"input {base}"
    master = cells[name][0]
    if master.startswith("fakeram"):
        return "bank read data"
    if master.startswith("fakeregfile"):
        return "register file read data"
    where = lane_free(unit.get(name) or "top")
    if name in added:
        return f"{where} (repaired logic)"
    if master.startswith(("SDF", "DFF", "ASYNC")):
        return f"{where} register"
    if master.startswith("ICG"):
        return f"{where} clock gate"
    return f"{where} logic"


def sink_label(leaves):
    labels = collections.Counter()
    for sink, pin in leaves:
        if sink == "port":
            base = re.sub(r"\[\d+\]$", "", pin)
            labels[f"output {base.split('_')[0]}_*"] += 1
            continue
        master = cells[sink][0]
        if master.startswith("fakeram"):
            labels[f"bank {re.sub(r'_?[0-9]+$', '', pin) or pin}"] += 1
        elif master.startswith("fakeregfile"):
            labels["register file"] += 1
        elif master.startswith("ICG"):
            labels[f"{lane_free(unit.get(sink) or 'top')} clock gate"] += 1
        elif master.startswith(("SDF", "DFF", "ASYNC")):
            labels[f"{lane_free(unit.get(sink) or 'top')} register"] += 1
        else:
            labels[f"{lane_free(unit.get(sink) or 'top')} logic"] += 1
    if not labels:
        return "no sink"
    banks = [label for label in labels if label.startswith("bank ")]
    if banks:
        return "bank " + "/".join(sorted(label[5:] for label in banks))
    top = labels.most_common(2)
    return top[0][0] if len(top) == 1 else f"{top[0][0]} (+{top[1][0]})"


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

kinds = [label for label, _ in KINDS] + ["other"]
regions = ["north band", "bank rows", "south band"]
count = collections.defaultdict(collections.Counter)
area = collections.defaultdict(collections.Counter)
synth_area = 0.0
kept_area = 0.0
resized = 0
resize_area = 0.0
scan_swapped = 0
scan_area = 0.0
for name, (master, pins) in cells.items():
    if master.startswith(("TAPCELL", "FILLER", "DECAP")) or master.startswith("fake"):
        continue
    if master not in sizes:
        sys.exit(f"census: no size for {master}")
    if name in synth_cells:
        kept_area += sizes[master]
        if master != synth_cells[name][0]:
            change = sizes[master] - sizes.get(synth_cells[name][0], 0.0)
            if master.startswith("SDF") and not synth_cells[name][0].startswith("SDF"):
                scan_swapped += 1
                scan_area += change
            else:
                resized += 1
                resize_area += change
        continue
    kind = kind_of(name, master)
    entry = place.get(name)
    if entry is None:
        sys.exit(f"census: {name} is in the netlist but not in the DEF")
    where = region(entry[1], entry[2])
    count[kind][where] += 1
    area[kind][where] += sizes[master]
for name, (master, pins) in synth_cells.items():
    if master.startswith("fake"):
        continue
    synth_area += sizes.get(master, 0.0)

std_cells = [n for n, (m, p) in cells.items() if not m.startswith(("TAPCELL", "FILLER", "DECAP", "fake"))]
total_area = sum(sizes[cells[n][0]] for n in std_cells)
say(f"Synthesized: {sum(1 for n, (m, p) in synth_cells.items() if not m.startswith('fake'))} cells, {synth_area:.1f} um2")
say(f"Layout: {len(std_cells)} standard cells, {total_area:.1f} um2 (taps, fill and macros left out)")
say(f"Synthesized cells kept: {kept_area:.1f} um2; {scan_swapped} flip-flops made scan flip-flops "
    f"({scan_area:+.1f} um2), {resized} other cells resized or swapped in threshold voltage ({resize_area:+.1f} um2)")
say()
say("Added cells by kind and region: count / um2")
say()
header = f"{'kind':<15}" + "".join(f"{r:>22}" for r in regions) + f"{'all':>22}"
say(header)
for kind in kinds:
    if not sum(count[kind].values()):
        continue
    row = f"{kind:<15}"
    for where in regions:
        row += f"{count[kind][where]:>12,} {area[kind][where]:>9.1f}"
    row += f"{sum(count[kind].values()):>12,} {sum(area[kind].values()):>9.1f}"
    say(row)
row = f"{'all':<15}"
for where in regions:
    row += f"{sum(count[k][where] for k in kinds):>12,} {sum(area[k][where] for k in kinds):>9.1f}"
row += f"{sum(sum(count[k].values()) for k in kinds):>12,} {sum(sum(area[k].values()) for k in kinds):>9.1f}"
say(row)
say()

# Causes of the repair and hold cells
for wanted in ("timing repair", "hold"):
    causes = collections.defaultdict(lambda: [0, 0.0, collections.Counter()])
    done = set()
    for name in added:
        master = cells[name][0]
        if kind_of(name, master) != wanted:
            continue
        if not buffer_like.match(master):
            root = ("cell", name)
            label = (f"{source_label(root)}", "restructured gate")
        else:
            root = root_of(name)
            if root not in done:
                done.add(root)
            label = (source_label(root), sink_label(leaves_of(name)))
        entry = place[name]
        cause = causes[label]
        cause[0] += 1
        cause[1] += sizes[master]
        cause[2][region(entry[1], entry[2])] += 1
    say(f"{wanted.capitalize()} cells by cause (source -> sinks), largest first")
    say()
    say(f"{'source':<40}{'sinks':<52}{'cells':>8}{'um2':>9}  regions (N/B/S)")
    total = [0, 0.0]
    for (source, sink), (n, a, where) in sorted(causes.items(), key=lambda item: -item[1][1]):
        total[0] += n
        total[1] += a
        if a < 5.0:
            continue
        spread = "/".join(str(where[r]) for r in regions)
        say(f"{source:<40}{sink:<52}{n:>8,}{a:>9.1f}  {spread}")
    small = [(k, v) for k, v in causes.items() if v[1] < 5.0]
    say(f"{'other causes under 5 um2 each':<92}{sum(v[0] for k, v in small):>8,}{sum(v[1] for k, v in small):>9.1f}  ({len(small)} causes)")
    say(f"{'all':<92}{total[0]:>8,}{total[1]:>9.1f}")
    say()

# Repair cells whose net starts, through logic, at a lane register: by the
# register's name, with the lane and bit indices taken out
def register_base(name):
    name = re.sub(r"gen_lane\[\d+\]", "lane", name)
    name = re.sub(r"\[\d+\]", "[]", name)
    return re.sub(r"\$_\w+", "", name)


by_register = collections.defaultdict(lambda: [0, 0.0, collections.Counter()])
for name in added:
    master = cells[name][0]
    if kind_of(name, master) != "timing repair" or not buffer_like.match(master):
        continue
    root = root_of(name)
    if root[0] != "cell":
        continue
    if cells[root[1]][0].startswith(("SDF", "DFF")):
        starts = {root: 1}
    else:
        starts = start_points(root[1])
    if not starts:
        continue
    first = max(starts.items(), key=lambda item: item[1])[0]
    if first[0] != "cell" or not (unit.get(first[1]) or "").startswith("gen_lane"):
        continue
    entry = by_register[register_base(first[1])]
    entry[0] += 1
    entry[1] += sizes[master]
    entry[2][region(place[name][1], place[name][2])] += 1
say("Timing repair buffers behind lane registers, by register (all lanes), largest first")
say()
say(f"{'register':<60}{'cells':>8}{'um2':>9}  regions (N/B/S)")
for register, (n, a, where) in sorted(by_register.items(), key=lambda item: -item[1][1])[:12]:
    spread = "/".join(str(where[r]) for r in regions)
    say(f"{register:<60}{n:>8,}{a:>9.1f}  {spread}")
say()

if args.out:
    with open(args.out, "w") as handle:
        handle.write("\n".join(out_lines) + "\n")
