#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# views_diff.py
# Differences between the hand-off views of two revisions
# ------------------------------------------------------------------------------
"""Compare the hand-off views of two revisions of the block.

Reads the LEF abstract, the SS and FF timing models and the functional and
shift SDC of two views folders, prints what differs, and fails when anything
differs that the integrator is not told of:

- the LEF's pins (name, direction, use and shapes) must be identical, and
  only its obstructions may differ;
- each model must have the same pins, and each pin the same timing arcs,
  except the pins named with --arcs-may-change; the arcs' values may differ,
  and are reported pin by pin, largest first, each table read at no input
  slew and a load of 5.76 fF;
- the SDC files must be identical once the reference pins of the port budgets
  are taken out, since the budget helper picks the register nearest the mean
  clock arrival of each layout.

A missing file, an unbalanced group or a pin without a direction fails.
"""

import argparse
import re
import sys
from pathlib import Path

TOP = "tempest_fbuf"
CORNERS = ("SS", "FF")
MODES = ("func", "shift")
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
          "rise_constraint", "fall_constraint")


class Failure(Exception):
    """A view that cannot be read."""


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_groups(text, path):
    """Parse Liberty text into nested (kind, name, attributes, children)."""
    tokens = [t for t in TOKEN.findall(text) if not t.startswith("/*")]
    root = ("root", "", {}, [])
    stack = [root]
    i = 0
    n = len(tokens)
    while i < n:
        tok = tokens[i]
        if tok == "}":
            if len(stack) == 1:
                raise Failure(f"{path}: unbalanced '}}' at token {i}")
            stack.pop()
            i += 1
            continue
        if tok in ";\\":
            i += 1
            continue
        if i + 1 < n and tokens[i + 1] == ":":
            j = i + 2
            value = []
            while j < n and tokens[j] != ";":
                value.append(tokens[j])
                j += 1
            stack[-1][2].setdefault(tok, []).append(" ".join(value).strip('"'))
            i = j + 1
            continue
        if i + 1 < n and tokens[i + 1] == "(":
            j = i + 2
            args = []
            while j < n and tokens[j] != ")":
                if tokens[j] not in (",", "\\"):
                    args.append(tokens[j].strip('"'))
                j += 1
            if j >= n:
                raise Failure(f"{path}: unclosed '(' after {tok}")
            j += 1
            if j < n and tokens[j] == "{":
                group = (tok, ",".join(args), {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                i = j + 1
            else:
                stack[-1][2].setdefault(tok, []).append(args)
                i = j + (1 if j < n and tokens[j] == ";" else 0)
            continue
        raise Failure(f"{path}: unparsed token {tok!r} at {i}")
    if len(stack) != 1:
        raise Failure(f"{path}: {len(stack) - 1} groups left open")
    return root


def numbers(args):
    out = []
    for arg in args:
        for field in arg.split(","):
            field = field.strip().strip('"')
            if field:
                out.append(float(field))
    return out


# Each table is read at one point, since the models pick their index points
# from the slews of each layout: no input slew and the tile's load of the
# integration notes.
POINT = {"related_pin_transition": 0.0, "input_net_transition": 0.0,
         "constrained_pin_transition": 0.0, "total_output_net_capacitance": 5.76}


def interpolate(index, values, x):
    """Linear interpolation of one axis, extrapolated from the end segments."""
    if len(index) == 1:
        return values[0]
    k = 0
    while k < len(index) - 2 and x > index[k + 1]:
        k += 1
    x0, x1 = index[k], index[k + 1]
    return values[k] + (values[k + 1] - values[k]) * (x - x0) / (x1 - x0)


def table_at_point(table, templates, path, where):
    """Value of a Liberty table at POINT."""
    kind, template, attrs, _ = table
    if "values" not in attrs:
        raise Failure(f"{path}: {where} {kind} without values")
    values = numbers(attrs["values"][0])
    if template == "scalar":
        return values[0]
    if template not in templates:
        raise Failure(f"{path}: {where} {kind} names no known template {template}")
    variables, indices = templates[template]
    indices = [numbers(attrs[f"index_{k + 1}"][0]) if f"index_{k + 1}" in attrs else indices[k]
               for k in range(len(variables))]
    for variable in variables:
        if variable not in POINT:
            raise Failure(f"{path}: {where} {kind} varies with {variable}")
    if len(variables) == 1:
        if len(values) != len(indices[0]):
            raise Failure(f"{path}: {where} {kind} has {len(values)} values for {len(indices[0])} points")
        return interpolate(indices[0], values, POINT[variables[0]])
    rows, cols = indices
    if len(values) != len(rows) * len(cols):
        raise Failure(f"{path}: {where} {kind} has {len(values)} values for {len(rows)} x {len(cols)} points")
    across = [interpolate(cols, values[r * len(cols):(r + 1) * len(cols)], POINT[variables[1]])
              for r in range(len(rows))]
    return interpolate(rows, across, POINT[variables[0]])


def liberty_pins(path):
    """Map pin name -> {arc key: {table: value at POINT}} for the one cell."""
    if not path.is_file():
        raise Failure(f"{path}: missing")
    root = liberty_groups(path.read_text(), path)
    libraries = [g for g in root[3] if g[0] == "library"]
    if len(libraries) != 1:
        raise Failure(f"{path}: {len(libraries)} library groups")
    templates = {}
    for group in libraries[0][3]:
        if group[0] == "lu_table_template":
            variables = [group[2][f"variable_{k}"][0] for k in (1, 2, 3) if f"variable_{k}" in group[2]]
            indices = [numbers(group[2][f"index_{k + 1}"][0]) for k in range(len(variables))]
            templates[group[1]] = (variables, indices)
    cells = [g for g in libraries[0][3] if g[0] == "cell"]
    if len(cells) != 1:
        raise Failure(f"{path}: {len(cells)} cell groups")
    pins = {}

    def visit(group):
        for child in group[3]:
            if child[0] == "pin":
                pins[child[1]] = pin_arcs(child, templates, path)
            elif child[0] in ("bus", "bundle"):
                visit(child)

    visit(cells[0])
    if not pins:
        raise Failure(f"{path}: no pin")
    return pins


def pin_arcs(pin, templates, path):
    if "direction" not in pin[2]:
        raise Failure(f"{path}: pin {pin[1]} without a direction")
    arcs = {}
    for timing in (g for g in pin[3] if g[0] == "timing"):
        attrs = timing[2]
        key = tuple(attrs.get(name, [""])[0] for name in
                    ("related_pin", "timing_type", "timing_sense", "sdf_cond"))
        while key in arcs:
            key = key + ("again",)
        arcs[key] = {table[0]: table_at_point(table, templates, path, pin[1])
                     for table in timing[3] if table[0] in TABLES}
    return arcs


def compare_models(path_a, path_b, may_change):
    pins_a = liberty_pins(path_a)
    pins_b = liberty_pins(path_b)
    faults = []
    for name in sorted(set(pins_a) ^ set(pins_b)):
        faults.append(f"pin {name} only in {'the first' if name in pins_a else 'the second'}")
    deltas = []
    changed_arcs = []
    for name in sorted(set(pins_a) & set(pins_b)):
        arcs_a = pins_a[name]
        arcs_b = pins_b[name]
        if set(arcs_a) != set(arcs_b) or any(set(arcs_a[k]) != set(arcs_b[k]) for k in arcs_a if k in arcs_b):
            changed_arcs.append(f"{name}: {len(arcs_a)} arcs -> {len(arcs_b)} arcs")
            if name not in may_change:
                faults.append(f"pin {name}: its timing arcs differ")
            continue
        worst = 0.0
        for key, tables in arcs_a.items():
            for table, value in tables.items():
                worst = max(worst, abs(value - arcs_b[key][table]))
        if worst > 0:
            deltas.append((worst, name))
    return faults, changed_arcs, sorted(deltas, reverse=True), len(pins_a)


def port_group(name):
    """The interface a port belongs to, for the change table by group."""
    for prefix in ("m_axi_ar", "m_axi_r", "s_axil_", "fr_", "lane_", "scan_"):
        if name.startswith(prefix):
            return prefix + "*"
    return "other"


def group_changes(path_a, path_b):
    """Signed changes (second minus first), in ps, by port group and kind.

    Outputs give their clock-to-output (cell_rise and cell_fall of the
    rising_edge arcs), inputs their setup and hold constraints, and each clock
    its minimum period and clock tree paths, all at the point of
    table_at_point. Returns {(group, kind): [change, ...]} and the clock rows.
    """
    pins_a = liberty_pins(path_a)
    pins_b = liberty_pins(path_b)
    kinds = {"rising_edge": "clock to output", "setup_rising": "setup",
             "hold_rising": "hold"}
    changes = {}
    clocks = []
    for name in sorted(set(pins_a) & set(pins_b)):
        for key, tables in pins_a[name].items():
            if key not in pins_b[name]:
                continue
            other = pins_b[name][key]
            values = [(tables[t], other[t]) for t in tables if t in other]
            if not values:
                continue
            timing_type = key[1]
            if timing_type in kinds:
                worst_a = max(a for a, _ in values)
                worst_b = max(b for _, b in values)
                changes.setdefault((port_group(name), kinds[timing_type]), []).append(worst_b - worst_a)
            elif timing_type in ("minimum_period", "max_clock_tree_path", "min_clock_tree_path"):
                clocks.append((name or key[0], timing_type,
                               max(a for a, _ in values), max(b for _, b in values)))
    return changes, clocks


# ------------------------------------------------------------------------------
# LEF and SDC
# ------------------------------------------------------------------------------

def lef_parts(path):
    if not path.is_file():
        raise Failure(f"{path}: missing")
    text = path.read_text()
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        pins[match.group(1)] = " ".join(match.group(2).split())
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    if not pins:
        raise Failure(f"{path}: no PIN")
    if obs is None:
        raise Failure(f"{path}: no OBS")
    shapes = len(re.findall(r"^\s*RECT\b", obs.group(1), re.M))
    return pins, shapes, " ".join(obs.group(1).split())


def sdc_lines(path):
    if not path.is_file():
        raise Failure(f"{path}: missing")
    strip = re.compile(r"-reference_pin \[get_pins \{[^}]*\}\]\s*")
    return [strip.sub("", line) for line in path.read_text().splitlines()]


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first", type=Path, help="views folder of the earlier revision")
    parser.add_argument("second", type=Path, help="views folder of the later revision")
    parser.add_argument("--arcs-may-change", nargs="*", default=[],
                        help="pins whose timing arcs may be added or removed")
    parser.add_argument("--show", type=int, default=8, help="pins listed by largest change")
    parser.add_argument("--groups", action="store_true",
                        help="also list the signed changes by port group and the clocks' figures")
    args = parser.parse_args()
    faults = []
    try:
        pins_a, shapes_a, obs_a = lef_parts(args.first / f"{TOP}.lef")
        pins_b, shapes_b, obs_b = lef_parts(args.second / f"{TOP}.lef")
        same_pins = [p for p in pins_a if pins_b.get(p) == pins_a[p]]
        print(f"LEF: {len(pins_a)} and {len(pins_b)} pins, {len(same_pins)} identical; "
              f"obstructions {shapes_a} and {shapes_b} rectangles, "
              f"{'identical' if obs_a == obs_b else 'different'}")
        if set(pins_a) != set(pins_b) or len(same_pins) != len(pins_a):
            faults.append("LEF pins differ")
        for corner in CORNERS:
            name = f"{TOP}_{corner}.lib"
            model_faults, changed, deltas, count = compare_models(
                args.first / name, args.second / name, set(args.arcs_may_change))
            over = sum(1 for d, _ in deltas if d > 1.0)
            print(f"{corner} model: {count} pins; arcs changed on {len(changed)}; "
                  f"values at 0 ps slew and 5.76 fF differ on {len(deltas)} pins ({over} by more than 1 ps)")
            for line in changed:
                print(f"    arcs  {line}")
            for delta, pin in deltas[:args.show]:
                print(f"    delta {pin}: {delta:.1f} ps")
            faults += [f"{corner} model: {f}" for f in model_faults]
            if args.groups:
                changes, clocks = group_changes(args.first / name, args.second / name)
                if not changes:
                    faults.append(f"{corner} model: no arc to compare by group")
                for (group, kind), values in sorted(changes.items()):
                    print(f"    group {group:<10} {kind:<16} {len(values):5d} pins, "
                          f"change {min(values):+.1f} to {max(values):+.1f} ps")
                for pin, kind, first, second in clocks:
                    print(f"    clock {pin:<10} {kind:<20} {first:.1f} -> {second:.1f} ps")
        for mode in MODES:
            name = f"{TOP}_{mode}.sdc"
            lines_a = sdc_lines(args.first / name)
            lines_b = sdc_lines(args.second / name)
            diff = sum(1 for x, y in zip(lines_a, lines_b) if x != y) + abs(len(lines_a) - len(lines_b))
            print(f"{mode} SDC: {len(lines_a)} and {len(lines_b)} lines, "
                  f"{diff} differ once the budgets' reference pins are taken out")
            if diff:
                faults.append(f"{mode} SDC differs")
        for pin in args.arcs_may_change:
            if pin not in pins_a:
                faults.append(f"{pin} named in --arcs-may-change is not a pin")
    except (Failure, OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1
    for fault in faults:
        print(f"FAIL  {fault}")
    print("views diff: " + ("FAIL" if faults else "ok"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
