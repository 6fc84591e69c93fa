#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# rev5_plan.py
# Revision 5 spare cell plan on revision 4's netlist
# ------------------------------------------------------------------------------

import argparse
import glob
import gzip
import os
import random
import re
import sys

SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG", "ASYNC")
PATTERNS = 4096

# Registers whose next state revision 5 changes, and nothing else
LANES = 8
CHANGED = [f"u_regs.lane_enable[{lane}]" for lane in range(LANES)] + ["u_regs.s_axil_rdata[4]"]

# Spare roles by the function that each can take. A NAND2 with its inputs
# joined is an inverter, and an AOI22 with each pair joined is a NOR2.
ROLES = {
    "nand":   ["nand0", "nand1"],
    "nor":    ["nor0", "nor1", "aoi"],
    "inv":    ["inv", "nand0", "nand1"],
    "driver": ["inv", "buf"],
    "buf":    ["buf"],
}

# A spare gate of the smallest size drives at most this far within the slew
# limit of 120 ps at SS (a NOR2 reached 123 ps over 12.7 um of wire), so a
# farther pin is driven by the group's inverter or buffer.
NEAR_UM = 11.0


def fail(message):
    sys.exit(f"rev5_plan: {message}")


# ------------------------------------------------------------------------------
# Libraries, netlist and placement
# ------------------------------------------------------------------------------

def cell_functions(library_dir):
    functions = {}
    files = sorted(glob.glob(os.path.join(library_dir, "asap7sc7p5t_*_TT_*.lib*")))
    if not files:
        fail(f"no libraries in {library_dir}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin.group(2))
                if function:
                    pins[pin.group(1)] = function.group(1)
            functions[cell.group(1)] = pins
    return functions


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def read_netlist(path, top):
    text = open(path).read()
    module = re.search(rf"module\s+{top}\s*\(.*?\);(.*?)endmodule", text, re.S)
    if not module:
        fail(f"no module {top} in {path}")
    cells = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in statement.finditer(module.group(1)):
        master, name, pins = match.group(1), plain(match.group(2)), match.group(3)
        if master in ("input", "output", "wire", "assign", "inout"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^)]*?)\s*\)", pins):
            if net:
                connections[pin] = plain(net)
        cells[name] = (master, connections)
    # Assignments only join output ports to nets, which the plan never uses
    for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(.*?);", module.group(1), re.M):
        if not re.fullmatch(r"scan_out\[\d+\]", target) or not re.fullmatch(r"[\w$\\\[\].]+", source.strip()):
            fail(f"assign {target} = {source} in {path}, which this script does not follow")
    return cells


def read_places(path):
    places = {}
    units = None
    inside = False
    statement = ""
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        statement += line
        if not line.rstrip().endswith(";"):
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        statement = ""
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        places[name] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if not units or not places:
        fail(f"no units or components in {path}")
    return {name: (master, x / units, y / units) for name, (master, x, y) in places.items()}


class Netlist:
    def __init__(self, path, top, functions):
        self.cells = read_netlist(path, top)
        self.functions = functions
        self.driver = {}
        self.loads = {}
        self.registers = {}
        for name, (master, pins) in self.cells.items():
            outputs = self.outputs(master)
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if master.startswith(SEQUENTIAL) and "D" in pins:
                self.registers[register_name(name)] = name

    def outputs(self, master):
        if master in self.functions and self.functions[master]:
            return set(self.functions[master])
        if master.startswith(SEQUENTIAL):
            return {"Q", "QN", "GCLK"}
        return {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK"} | {f"dout{i}" for i in range(512)}

    def combinational(self, master):
        return not master.startswith(SEQUENTIAL) and master in self.functions and self.functions[master] \
            and not master.startswith("TIE")

    # Bit-parallel value of a net, from given values at its sources
    def value(self, net, sources, mask, draw):
        stack = [net]
        values = sources
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                values[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                values[current] = mask
                stack.pop()
                continue
            source = self.driver.get(current)
            master = self.cells[source[0]][0] if source else None
            if master and master.startswith("TIELO"):
                values[current] = 0
            elif master and master.startswith("TIEHI"):
                values[current] = mask
            elif not source or not self.combinational(master):
                values[current] = draw(current)
            else:
                name, pin = source
                pins = self.cells[name][1]
                function = self.functions[master][pin]
                inputs = [p for p in pins if p != pin and re.search(rf"\b{p}\b", function)]
                pending = [pins[p] for p in inputs if pins[p] not in values]
                if pending:
                    stack.extend(pending)
                    continue
                expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", function)
                expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                values[current] = eval(expression, {}, {"v": {p: values[pins[p]] for p in inputs}}) & mask
            stack.pop()
        return values[net]

    def support(self, net):
        found = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source = self.driver.get(current)
            if not source or not self.combinational(self.cells[source[0]][0]):
                found.add(current)
                continue
            name, pin = source
            stack.extend(net for other, net in self.cells[name][1].items() if other != pin)
        return found


# ------------------------------------------------------------------------------
# Changed registers
# ------------------------------------------------------------------------------

# Both synthesized netlists are simulated from the same random register
# states and inputs, and a register whose next state differs in any pattern
# is changed. The proofs of sign-off then cover what random patterns miss.
def changed_registers(before, after):
    mask = (1 << PATTERNS) - 1
    generator = random.Random(5)
    drawn = {}

    def key(netlist, net):
        source = netlist.driver.get(net)
        if source and source[0] in netlist.cells and netlist.cells[source[0]][0].startswith(SEQUENTIAL):
            return ("state", register_name(source[0]), source[1])
        if source:
            return ("cell", source[0], source[1])
        return ("net", net)

    def draw_for(netlist):
        def draw(net):
            name = key(netlist, net)
            if name not in drawn:
                drawn[name] = generator.getrandbits(PATTERNS)
            return drawn[name]
        return draw

    common = sorted(set(before.registers) & set(after.registers))
    missing = sorted(set(before.registers) ^ set(after.registers))
    if missing:
        fail(f"registers in one synthesized netlist only: {', '.join(missing[:8])}")
    values_before = {}
    values_after = {}
    changed = []
    for register in common:
        next_before = before.value(before.cells[before.registers[register]][1]["D"], values_before, mask,
                                   draw_for(before))
        next_after = after.value(after.cells[after.registers[register]][1]["D"], values_after, mask,
                                 draw_for(after))
        if next_before != next_after:
            changed.append(register)
    return changed, len(common)


# ------------------------------------------------------------------------------
# Nets of the layout by function
# ------------------------------------------------------------------------------

def register_output(netlist, register, pin="QN"):
    if register not in netlist.registers:
        fail(f"no register {register} in the layout's netlist")
    return netlist.cells[netlist.registers[register]][1][pin]


# Nets that carry a register's value or its complement through buffers and
# inverters only, each with its polarity to the register's stored value
def buffered_copies(netlist, net, polarity):
    found = {net: polarity}
    stack = [net]
    while stack:
        current = stack.pop()
        for name, pin in netlist.loads.get(current, []):
            master, pins = netlist.cells[name]
            function = netlist.functions.get(master, {}).get("Y")
            if function not in ("A", "!A"):
                continue
            output = pins.get("Y")
            if output and output not in found:
                found[output] = found[current] ^ (function == "!A")
                stack.append(output)
    return found


# Nets whose support lies within the given registers, with their truth tables
# over those registers' stored values, by exhaustive simulation
def decodes(netlist, registers):
    outputs = [register_output(netlist, register) for register in registers]
    count = 1 << len(registers)
    mask = (1 << count) - 1
    sources = {}
    for bit, net in enumerate(outputs):
        stored = sum(1 << pattern for pattern in range(count) if (pattern >> bit) & 1)
        sources[net] = mask ^ stored
    allowed = set(outputs)
    tables = {}
    frontier = list(outputs)
    seen = set(outputs)
    while frontier:
        current = frontier.pop()
        for name, _ in netlist.loads.get(current, []):
            master, pins = netlist.cells[name]
            if not netlist.combinational(master):
                continue
            for pin in netlist.functions[master]:
                net = pins.get(pin)
                if not net or net in seen:
                    continue
                seen.add(net)
                if not netlist.support(net) <= allowed:
                    continue

                def undriven(name):
                    fail(f"net {name} left the registers' support")
                tables[net] = netlist.value(net, dict(sources), mask, undriven)
                frontier.append(net)
    return tables


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# ------------------------------------------------------------------------------
# Local proof
# ------------------------------------------------------------------------------

# The spare cells' pins take the plan's nets, the rewired pins their new nets,
# and each changed register's next state is compared with the new function:
# the old next state or axil_reset for the lane enables, and the old next
# state or a read of word 1 for the read data bit 4.
def verify(layout, gates, rewires, registers_moved, pending, word):
    cells = dict(layout.cells)
    for number, role, inputs, output in gates:
        name = f"spare_{number}_{role}"
        master, _ = cells[name]
        if master.startswith("AOI22"):
            pins = {"A1": inputs[0], "A2": inputs[0], "B1": inputs[1], "B2": inputs[1]}
        elif master.startswith(("NAND2", "NOR2")):
            pins = {"A": inputs[0], "B": inputs[-1]}
        else:
            pins = {"A": inputs[0]}
        pins["Y"] = output
        cells[name] = (master, pins)
    for instance, pin, old_net, new_net in rewires:
        master, pins = cells[instance]
        if pins[pin] != old_net:
            fail(f"{instance}/{pin} is on {pins[pin]}, not {old_net}")
        cells[instance] = (master, dict(pins, **{pin: new_net}))
    for instance, old_net, new_net in registers_moved:
        master, pins = cells[instance]
        cells[instance] = (master, dict(pins, D=new_net))
    patched = Netlist.__new__(Netlist)
    patched.cells = cells
    patched.functions = layout.functions
    patched.driver = {}
    patched.loads = {}
    patched.registers = layout.registers
    for name, (master, pins) in cells.items():
        outputs = patched.outputs(master)
        for pin, net in pins.items():
            if pin in outputs:
                patched.driver[net] = (name, pin)
            else:
                patched.loads.setdefault(net, []).append((name, pin))

    reset = register_output(layout, "u_axil_reset.reset")
    word_nets = [register_output(layout, name) for name in word]
    checks = []
    for lane in range(LANES):
        register = layout.registers[f"u_regs.lane_enable[{lane}]"]
        checks.append((register, "enable"))
    checks.append((layout.registers["u_regs.s_axil_rdata[4]"], "info"))

    results = []
    for register, kind in checks:
        old_next = layout.cells[register][1]["D"]
        new_next = cells[register][1]["D"]
        sources = sorted(layout.support(old_next) | patched.support(new_next) | {reset, pending, *word_nets})
        exhaustive = len(sources) <= 20
        count = 1 << len(sources) if exhaustive else PATTERNS
        mask = (1 << count) - 1
        generator = random.Random(7)
        values = {}
        for bit, net in enumerate(sources):
            if exhaustive:
                period = 1 << (bit + 1)
                block = ((1 << (period // 2)) - 1) << (period // 2)
                values[net] = block * (mask // ((1 << period) - 1))
            else:
                values[net] = generator.getrandbits(count)

        def undriven(net):
            fail(f"net {net} outside the support of {register}")
        old_value = layout.value(old_next, dict(values), mask, undriven)
        new_value = patched.value(new_next, dict(values), mask, undriven)
        if kind == "enable":
            expected = old_value | (mask ^ values[reset])
        else:
            stored = [mask ^ values[net] for net in word_nets]
            word_one = stored[0]
            for bit in range(1, 6):
                word_one &= mask ^ stored[bit]
            expected = old_value | ((mask ^ values[pending]) & word_one)
        if new_value != expected:
            fail(f"the patched next state of {register} is not the new function")
        results.append(f"{len(sources)}{'' if exhaustive else ' random'}")
    return f"{len(checks)} registers equal to the new function (inputs {', '.join(results)})"


# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="synthesized netlist of revision 4's RTL")
    parser.add_argument("--after", required=True, help="synthesized netlist of revision 5's RTL")
    parser.add_argument("--layout", required=True, help="revision 4's final netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="revision 4's final DEF")
    parser.add_argument("--libraries", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--plant-fault", action="store_true",
                        help="give lane 0's gate axil_reset's complement, which the local proof must refuse")
    options = parser.parse_args()

    functions = cell_functions(options.libraries)
    lines = []

    # Changed cone
    before = Netlist(options.before, options.top, functions)
    after = Netlist(options.after, options.top, functions)
    changed, compared = changed_registers(before, after)
    lines.append(f"registers compared      {compared}")
    lines.append(f"registers changed       {len(changed)}: {' '.join(changed)}")
    if sorted(changed) != sorted(CHANGED):
        fail(f"the patched RTL changes {changed}, the plan covers {CHANGED}")

    layout = Netlist(options.layout, options.top, functions)
    places = read_places(options.def_file)

    def place(instance):
        if instance not in places:
            fail(f"instance {instance} has no place in the DEF")
        return places[instance][1:]

    def net_place(net):
        source = layout.driver.get(net)
        if not source:
            fail(f"net {net} has no driver in the layout")
        return place(source[0])

    # Spare groups with their free roles
    groups = {}
    for name, (master, _, _) in places.items():
        match = re.match(r"spare_(\d+)_(\w+)$", name)
        if match and match.group(2) != "tie":
            groups.setdefault(int(match.group(1)), {})[match.group(2)] = place(name)
    if not groups:
        fail("no spare groups in the DEF")
    for number, roles in groups.items():
        for role in ("nand0", "nand1", "nor0", "nor1", "aoi", "inv"):
            if role not in roles:
                fail(f"spare group {number} has no {role}")
            instance = f"spare_{number}_{role}"
            master, pins = layout.cells.get(instance, (None, {}))
            ties = {net for pin, net in pins.items() if pin != "Y"}
            tie_net = f"spare_{number}_low"
            if ties != {tie_net}:
                fail(f"{instance} inputs are not all on {tie_net}: {pins}")
    used = set()

    # The nearest group that holds one of the given sets of functions, chosen
    # greedily in order
    def choose(target, options):
        best = None
        for number in sorted(groups):
            reach = distance(groups[number]["inv"], target)
            free = [role for role in groups[number] if (number, role) not in used]
            for needs in options(reach):
                taken = []
                for need in needs:
                    role = next((role for role in ROLES[need] if role in free and role not in taken), None)
                    if role is None:
                        break
                    taken.append(role)
                if len(taken) != len(needs):
                    continue
                if best is None or reach < best[0]:
                    best = (reach, number, taken, needs)
                break
        if best is None:
            fail(f"no spare group holds any of {options(0.0)}")
        reach, number, taken, needs = best
        for role in taken:
            used.add((number, role))
        return number, list(zip(needs, taken)), reach

    gates = []
    summary = []

    # BLOCK_INFO: the read data bit 4 also loads 1 when word 1 is read
    rdata = layout.registers.get("u_regs.s_axil_rdata[4]") or fail("no register u_regs.s_axil_rdata[4]")
    rdata_place = place(rdata)
    word = [f"u_regs.read_word[{bit}]" for bit in range(6)]
    tables = decodes(layout, word)
    word_one = 1 << 1
    candidates = [(net, table) for net, table in tables.items() if table & word_one]
    pair = None
    for first, first_table in candidates:
        for second, second_table in candidates:
            if first_table & second_table != word_one:
                continue
            reach = distance(net_place(first), rdata_place) + distance(net_place(second), rdata_place)
            if pair is None or reach < pair[0]:
                pair = (reach, first, second)
    if pair is None:
        fail("no two nets of the layout AND to read_word == 1")
    _, word_low, word_high = pair
    pending = register_output(layout, "u_regs.read_pending")
    old_next = layout.cells[rdata][1]["D"]
    number, roles, reach = choose(rdata_place, lambda reach: [["nand", "nor", "nor", "inv"]])
    nand, nor_read, nor_merge, inverter = (role for _, role in roles)
    prefix = "eco5_block_info"
    gates += [
        (number, nand, [word_low, word_high], f"{prefix}_word_n"),
        (number, nor_read, [pending, f"{prefix}_word_n"], f"{prefix}_read"),
        (number, nor_merge, [old_next, f"{prefix}_read"], f"{prefix}_next_n"),
        (number, inverter, [f"{prefix}_next_n"], f"{prefix}_next"),
    ]
    summary.append(("u_regs.s_axil_rdata[4]", rdata, old_next, f"{prefix}_next", number, reach))
    registers_moved = [(rdata, old_next, f"{prefix}_next")]
    lines.append(f"read word 1              {word_low} AND {word_high} (truth tables over read_word)")

    # LANE_ENABLE: each enable also loads 1 while axil_reset is asserted. The
    # enable's next state is an OAI32 of the write data (A), axil_reset (A),
    # the hold term (A), the load term and the enable itself (B). The old D
    # nets are driven by that weak gate, which cannot reach a spare group
    # within the slew limit, so the gate is rewired in place instead: its
    # reset pin takes the hold term's net, and its write data pin takes
    # NOR(write data, axil_reset) from a spare group, so that all three A
    # inputs are low and D is high while axil_reset is asserted.
    reset_copies = buffered_copies(layout, register_output(layout, "u_axil_reset.reset"), True)
    reset_true = [net for net, inverted in reset_copies.items() if not inverted]
    reset_false = [net for net, inverted in reset_copies.items() if inverted]
    if not reset_true or not reset_false:
        fail("no copies of axil_reset in the layout")
    rewires = []
    for lane in range(LANES):
        enable = layout.registers.get(f"u_regs.lane_enable[{lane}]") or fail(f"no lane_enable[{lane}]")
        old_next = layout.cells[enable][1]["D"]
        gate, _ = layout.driver[old_next]
        master, pins = layout.cells[gate]
        if not master.startswith("OAI32"):
            fail(f"lane_enable[{lane}] is fed by {gate} ({master}), where the plan expects an OAI32")
        data_copies = buffered_copies(layout, register_output(layout, f"u_regs.write_data[{lane}]"), True)
        group_a = ["A1", "A2", "A3"]
        reset_pin = [pin for pin in group_a if pins[pin] in reset_true]
        data_pin = [pin for pin in group_a if data_copies.get(pins[pin]) is True]
        if len(reset_pin) != 1 or len(data_pin) != 1:
            fail(f"{gate} of lane_enable[{lane}] has no single axil_reset and write data input")
        reset_pin, data_pin = reset_pin[0], data_pin[0]
        hold_pin = next(pin for pin in group_a if pin not in (reset_pin, data_pin))
        gate_place = place(gate)
        data_true = [net for net, inverted in data_copies.items() if not inverted]
        data_false = [net for net, inverted in data_copies.items() if inverted]

        # A NOR needs the write data itself, a NAND its complement
        def lane_options(reach):
            near = reach <= NEAR_UM
            found = []
            if data_true:
                found.append(["nor"] if near else ["nor", "buf"])
            if data_false:
                found.append(["nand", "inv"] if near else ["nand", "driver"])
            return found
        number, roles, reach = choose(gate_place, lane_options)
        group_place = groups[number]["inv"]

        def nearest(nets):
            return min(nets, key=lambda net: distance(net_place(net), group_place))
        prefix = f"eco5_lane_enable_{lane}"
        output = f"{prefix}_data"
        functions = [need for need, _ in roles]
        if functions[0] == "nor":
            data = nearest(data_true)
            reset = nearest(reset_false if options.plant_fault and lane == 0 else reset_true)
            if len(roles) == 1:
                gates.append((number, roles[0][1], [data, reset], output))
            else:
                gates.append((number, roles[0][1], [data, reset], f"{prefix}_data_buffered"))
                gates.append((number, roles[1][1], [f"{prefix}_data_buffered"], output))
        else:
            data = nearest(data_false)
            reset = nearest(reset_true if options.plant_fault and lane == 0 else reset_false)
            gates.append((number, roles[0][1], [data, reset], f"{prefix}_data_n"))
            gates.append((number, roles[1][1], [f"{prefix}_data_n"], output))
        rewires.append((gate, reset_pin, pins[reset_pin], pins[hold_pin]))
        rewires.append((gate, data_pin, pins[data_pin], output))
        summary.append((f"u_regs.lane_enable[{lane}]", gate, old_next, None, number, reach))
        lines.append(f"lane {lane} gate {gate}      {reset_pin} {pins[reset_pin]} -> {pins[hold_pin]}, "
                     f"{data_pin} {pins[data_pin]} -> {output} ({data}, {reset})")

    # Local proof: the patched cones against the new function, over every
    # state of their registers where they have at most 20, else over random
    # patterns
    proof = verify(layout, gates, rewires, registers_moved, pending, word)
    lines.append(f"local proof             {proof}")

    # Tcl plan: each spare cell with the nets of its inputs and output, and
    # each register with the net that its D pin takes
    with open(options.tcl, "w") as out:
        out.write("# Generated by eco/rev5_plan.py from revision 4's layout and both synthesized netlists\n")
        out.write("set eco_gates {\n")
        for number, role, inputs, output in gates:
            out.write(f"    {{spare_{number}_{role} {{{' '.join(inputs)}}} {output}}}\n")
        out.write("}\n")
        out.write("set eco_rewires {\n")
        for instance, pin, old_net, new_net in rewires:
            out.write(f"    {{{{{instance}}} {pin} {old_net} {new_net}}}\n")
        out.write("}\n")
        out.write("set eco_changed_registers {\n")
        for register in sorted(CHANGED):
            out.write(f"    {{{layout.registers[register]}}}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for instance, old_next, new_next in registers_moved:
            out.write(f"    {{{{{instance}}} {old_next} {new_next}}}\n")
        out.write("}\n")

    with open(options.report, "w") as out:
        out.write("\n".join(lines) + "\n\n")
        out.write(f"{'register':28s} {'group':>5s} {'reach um':>8s}  joins\n")
        for register, instance, old_next, new_next, number, reach in summary:
            out.write(f"{register:28s} {number:5d} {reach:8.1f}  {instance}\n")
        out.write(f"\n{'spare cell':18s} {'x um':>7s} {'y um':>7s}  inputs -> output\n")
        for number, role, inputs, output in gates:
            x, y = groups[number][role]
            out.write(f"spare_{number}_{role:11s} {x:7.2f} {y:7.2f}  {' '.join(inputs)} -> {output}\n")
    print(open(options.report).read(), end="")


if __name__ == "__main__":
    main()
