#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# split.py
# Revision 4's RTL against revision 3's, proved unit by unit with eqcheck
# ------------------------------------------------------------------------------
#
# Each step proves one module of revision 4 equal to the same module of
# revision 3, through revisions.py. The modules that the step's module
# instantiates and that revision 4 changed are black boxes with revision 3's
# pins on both sides: in revision 4's copy, each such instance has the
# connections of the pins that revision 4 added taken off. The step's module
# itself sits in a wrapper with revision 4's pins on both sides, so that an
# input that revision 4 added is free in the proof (or held, where the step
# says so) and unread in revision 3.
#
# Composition: a module of revision 3 in that wrapper is the golden side of
# its own step, and it is what a boxed instance stands for once the added pins
# are taken off. A step that passes proves revision 4's module equal to it;
# putting each module back in place of its box therefore makes every level
# equal, from the macro wrappers to the top, whose step compares the two top
# modules at the block's ports.
#
# With --bad, each step's revision 4 copy gets one change that must make the
# step fail as not equivalent (eqcheck exit 1), and the run passes only if
# every step does so.
#
# The steps take no hints from synthesis: with them, the lane's step found no
# relation between revision 3's list memory and revision 4's list entries.

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

TOP = "tempest_fbuf"

# module, boxed modules, held inputs, clocks, and the change of the bad run
STEPS = [
    ("fbuf_bank_ram", [], ["none"], ["clk"],
     (".enable    (enable),", ".enable    (write),")),
    ("fbuf_tag_ram", [], ["none"], ["clk"],
     (".enable    (read),", ".enable    (write),")),
    ("fbuf_queue_ram", [], ["none"], ["clk"],
     (".enable    (read),", ".enable    (write),")),
    ("fbuf_intake", ["fbuf_queue_ram"], ["none"], ["clk"],
     (".write         (port_valid),", ".write         (1'b0),")),
    ("fbuf_tags", ["fbuf_tag_ram"], ["none"], ["clk"],
     (".write         (write & (write_tag[TAG_BITS-1] == 1'(k))),",
      ".write         (write),")),
    ("fbuf_lane", ["fbuf_bank_ram"], ["scan_en=0"], ["clk"],
     ("(list_write_pointer == 5'(e))", "(list_write_pointer == 5'(31 - e))")),
    (TOP, ["fbuf_intake", "fbuf_tags", "fbuf_lane"], ["scan_en=0"], ["clk", "axil_clk"],
     (".offer_take   (tag_take),", ".offer_take   (1'b0),")),
]


def header(path, module):
    """The text between a module's name and the ');' that ends its ports."""
    text = open(path).read()
    match = re.search(r"^module\s+" + module + r"\b(.*?)^\);", text, re.S | re.M)
    if not match:
        raise SystemExit(f"split: no port list of {module} in {path}")
    if "#(" in match.group(1):
        raise SystemExit(f"split: {module} has parameters, which the wrapper does not pass")
    return match.group(1)


def ports(text):
    """Port names of a port list."""
    return re.findall(r"\b(?:input|output|inout)\s+logic\s*(?:\[[^\]]*\]\s*)?(\w+)", text)


def strip_pins(text, box, pins, module):
    """Take the connections of the given pins off the one instance of box."""
    pattern = re.compile(r"^\s*" + box + r"\s+u_\w+\s*\((.*?)^\s*\);", re.S | re.M)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        raise SystemExit(f"split: {box} is instantiated {len(found)} times in {module}, not once")
    body = found[0].group(1)
    for pin in pins:
        body, count = re.subn(r"^\s*\." + pin + r"\s*\([^()]*\),[ \t]*\n", "", body, flags=re.M)
        if count != 1:
            raise SystemExit(f"split: pin {pin} of {box} in {module} is connected {count} times")
    start, end = found[0].span(1)
    return text[:start] + body + text[end:]


def by_module(files):
    found = {}
    for name in files:
        found[os.path.splitext(os.path.basename(name))[0]] = os.path.abspath(name)
    return found


def prepare(step, golden, candidate, work, bad):
    """Write the step's sources; return revisions.py's arguments."""
    module, boxes, held, clocks, change = step
    folder = os.path.join(work, module)
    sources = os.path.join(folder, "src")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(sources)
    old = by_module(golden)
    new = by_module(candidate)
    for name in [module] + boxes:
        if name not in old or name not in new:
            raise SystemExit(f"split: {name} is missing from a revision's sources")

    # Revision 4's module, with the pins that revision 4 added taken off each
    # boxed instance, which then takes revision 3's module
    text = open(new[module]).read()
    for box in boxes:
        added = sorted(set(ports(header(new[box], box))) - set(ports(header(old[box], box))))
        text = strip_pins(text, box, added, module)
    if bad:
        if text.count(change[0]) != 1:
            raise SystemExit(f"split: the bad run's change of {module} does not apply once")
        text = text.replace(change[0], change[1])
    changed = os.path.join(sources, f"{module}.sv")
    open(changed, "w").write(text)

    # Boxes with revision 3's pins
    parts = [f"(* blackbox *)\nmodule {box}{header(old[box], box)});\nendmodule\n" for box in boxes]
    declarations = os.path.join(sources, "boxes.sv")
    open(declarations, "w").write("\n".join(parts))

    # Wrappers with revision 4's pins around a unit
    golden_files = [os.path.abspath(name) for name in golden]
    candidate_files = [path for name, path in new.items() if name not in [module] + boxes]
    candidate_files += [declarations, changed]
    top = module
    if module != TOP:
        top = "proof_unit"
        wrapper = f"module proof_unit{header(new[module], module)});\n  {module} u_unit (.*);\nendmodule\n"
        for side, files in (("golden", golden_files), ("candidate", candidate_files)):
            path = os.path.join(sources, f"{side}_wrapper.sv")
            open(path, "w").write(wrapper)
            files.append(path)

    arguments = ["--top", top, "--golden"] + golden_files + ["--candidate"] + candidate_files
    if boxes:
        arguments += ["--blackbox"] + boxes
    for item in held:
        arguments += ["--constant", item]
    for clock in clocks:
        arguments += ["--clock", clock]
    return folder, arguments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--golden", nargs="+", required=True)
    parser.add_argument("--candidate", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--wall", default="3600")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--bad", action="store_true")
    options = parser.parse_args()

    work = os.path.realpath(options.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    summary = os.path.join(work, "summary.txt")
    open(summary, "w").write("split FAIL: no step was run\n")
    here = os.path.dirname(os.path.abspath(__file__))

    def run_step(step):
        folder, arguments = prepare(step, options.golden, options.candidate, work, options.bad)
        command = [sys.executable, os.path.join(here, "revisions.py")] + arguments + [
            "--models"] + options.models + [
            "--work", os.path.join(folder, "proof"), "--wall", options.wall,
            "--threads", options.threads, "--memory-gb", "12", "--no-hints"]
        with open(os.path.join(folder, "revisions.log"), "w") as log:
            subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        verdict_file = os.path.join(folder, "proof", "verdict.txt")
        verdict = open(verdict_file).read().strip() if os.path.isfile(verdict_file) else \
            "revisions FAIL: no verdict written"
        measures_file = os.path.join(folder, "proof", "measures.txt")
        measures = open(measures_file).read() if os.path.isfile(measures_file) else ""
        return step[0], verdict, measures

    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(run_step, STEPS))

    lines = []
    good = 0
    for module, verdict, measures in results:
        if options.bad:
            ok = verdict.startswith("revisions FAIL: eqcheck exit 1:")
            word = "fails as it must" if ok else "DOES NOT FAIL AS NOT EQUIVALENT"
        else:
            ok = verdict.startswith("revisions PASS:")
            word = "proved" if ok else "NOT PROVED"
        good += ok
        lines.append(f"{module:16s} {word}: {verdict}\n")
        lines += [f"{'':16s} {line}\n" for line in measures.splitlines()]
    kind = "bad run" if options.bad else "proof"
    verdict = "PASS" if good == len(STEPS) else "FAIL"
    lines.append(f"split {verdict}: {kind}, {good} of {len(STEPS)} steps as required\n")
    open(summary, "w").write("".join(lines))
    sys.stdout.write("".join(lines))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
