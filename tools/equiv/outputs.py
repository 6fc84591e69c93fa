#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# outputs.py
# eqcheck of two tempest_fbuf netlists on kept outputs
# ------------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

from run import TOP, libraries


def strip_outputs(source, target, names):
    """Copy the netlist with the named output ports turned into plain wires."""
    text = open(source).read()
    header = re.search(rf"module\s+{TOP}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"outputs: no module {TOP} in {source}")
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"outputs: {source} has no port {missing[0]}")
    kept = [port for port in ports if port not in names]
    text = text[: header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for name in names:
        text, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;",
                              rf"\1wire\2{name};", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"outputs: no output declaration of {name} in {source}")
    open(target, "w").write(text)


def cut_inputs(path, registers):
    """Give each named register's D pin a new input port of its own."""
    text = open(path).read()
    header = re.search(rf"module\s+{TOP}\s*\((.*?)\);", text, re.S)
    ports = []
    for index, register in enumerate(registers):
        port = f"cut_d_{index}"
        pattern = re.compile(rf"(\\?{re.escape(register)}\s+\((?:[^;]*?))\.D\(([^()]*)\)", re.S)
        text, count = pattern.subn(rf"\1.D({port})", text, count=1)
        if count != 1:
            sys.exit(f"outputs: no register {register} with a D pin in {path}")
        ports.append(port)
    if ports:
        header = re.search(rf"module\s+{TOP}\s*\((.*?)\);", text, re.S)
        text = (text[: header.end(1)] + ", " + ", ".join(ports) + text[header.end(1): header.end()]
                + "".join(f"\n  input {port};" for port in ports) + text[header.end():])
    open(path, "w").write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--golden", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--except", dest="excepted", action="append", default=[],
                        help="output port left out of the comparison")
    parser.add_argument("--cut-d", dest="cut", action="append", default=[],
                        help="register whose next state is left out: its D pin becomes an input")
    parser.add_argument("--expect-differ", dest="expected", action="append", default=[],
                        help="register whose next state must differ; with it the run passes only if exactly "
                             "these registers differ")
    parser.add_argument("--vts", default="RVT LVT SLVT")
    parser.add_argument("--wall", default="3600")
    options = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder, so it
    # runs in the real folder with every input copied one level below.
    work = os.path.realpath(options.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    for name in [options.golden, options.candidate]:
        if not os.path.isfile(name):
            sys.exit(f"outputs: missing netlist {name}")

    lib_files = libraries(options.vts.split())
    strip_outputs(options.golden, f"{inputs}/golden.v", options.excepted)
    strip_outputs(options.candidate, f"{inputs}/candidate.v", options.excepted)
    cut_inputs(f"{inputs}/golden.v", options.cut)
    cut_inputs(f"{inputs}/candidate.v", options.cut)

    # Both netlists hold the same registers under the same names, so they are
    # paired one to one, in every mode: scan and test inputs stay free.
    def quoted(names):
        return "[" + ", ".join(f"'{name}'" for name in names) + "]"

    job = [
        "input_paths: ['in/golden.v', 'in/candidate.v']",
        f"verilog_design1_top: '{TOP}'",
        f"verilog_design2_top: '{TOP}'",
        f"liberty_files: {quoted(lib_files)}",
        "registers: paired",
        "clock: ['clk', 'axil_clk']",
        "control_rule: off",
        f"budget_wall_s: {options.wall}",
        "threads: 4",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    open(os.path.join(work, "job.yaml"), "w").write("\n".join(job) + "\n")

    start = time.time()
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    seconds = time.time() - start
    verdict = {0: "PASS", 1: "FAIL not equivalent", 2: "FAIL no answer"}.get(
        result.returncode, f"FAIL exit {result.returncode}")
    left_out = ", ".join(options.excepted) if options.excepted else "none"
    cut = ", ".join(options.cut) if options.cut else "none"
    line = (f"outputs {verdict}: {options.candidate} against {options.golden}, "
            f"outputs left out: {left_out}, next states left out: {cut}, in {seconds:.0f} s")
    if options.expected:
        # The comparison must fail, and at the next states of exactly the
        # expected registers
        import json
        report = json.load(open(os.path.join(work, "report.json")))
        comparison = report.get("comparison", {})
        differ = sorted({point["golden"].rsplit(":", 1)[0] for point in comparison.get("differences", [])})
        expected = sorted(options.expected)
        exact = (result.returncode == 1 and not comparison.get("differences_truncated", True)
                 and differ == expected)
        line = (f"outputs {'PASS' if exact else 'FAIL'}: {options.candidate} against {options.golden} "
                f"differs at {len(differ)} points ({', '.join(differ) or 'none'}), expected {len(expected)}, "
                f"checker verdict {verdict}, in {seconds:.0f} s")
        open(os.path.join(work, "verdict.txt"), "w").write(line + "\n")
        print(line)
        return 0 if exact else 1
    open(os.path.join(work, "verdict.txt"), "w").write(line + "\n")
    print(line)
    return 0 if result.returncode == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
