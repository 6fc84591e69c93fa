#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# revisions.py
# eqcheck of one RTL revision against another
# ------------------------------------------------------------------------------

import argparse
import os
import resource
import shutil
import subprocess
import sys
import time

TOP = "tempest_fbuf"
CLOCKS = ["clk", "axil_clk"]
CONSTANTS = {"scan_en": 0}
LIBRARY_GROUPS = [
    "SEQ_RVT_SS_nldm_220123.lib",
    "INVBUF_RVT_SS_nldm_220122.lib.gz",
    "SIMPLE_RVT_SS_nldm_211120.lib.gz",
    "AO_RVT_SS_nldm_211120.lib.gz",
    "OA_RVT_SS_nldm_211120.lib.gz",
]

SYNTH_SCRIPT = """\
# ------------------------------------------------------------------------------
# candidate.tcl
# Candidate RTL and macro models mapped for the revision check
# ------------------------------------------------------------------------------

set_thread_count {threads}

foreach library {{{libraries}}} {{
    read_liberty $library
}}

# Memories are built from flops. Each bank model holds 32,768 bits, above the
# default limit.
set_memory_limit 40000
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top {top} {parameters} {sources}
link_design

set_dont_touch [get_cells *.u_icg]

synthesize -effort 0 {stages}
write_netlist in/candidate.v
"""


def libraries():
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    files = [f"{lib_dir}/asap7sc7p5t_{group}" for group in LIBRARY_GROUPS]
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        raise SystemExit(f"revisions: missing library {missing[0]}")
    return files


def tree_rss(root):
    """Resident memory in KiB of a process and all its descendants."""
    parents, sizes = {}, {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            fields = open(f"/proc/{entry}/stat").read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        parents[int(entry)] = int(fields[1])
        sizes[int(entry)] = int(fields[21]) * resource.getpagesize() // 1024
    total, pending = 0, [root]
    while pending:
        pid = pending.pop()
        total += sizes.get(pid, 0)
        pending += [child for child, parent in parents.items() if parent == pid]
    return total


def run(command, work, log):
    """Run a tool in the work folder and return its exit code, seconds and peak GiB."""
    start = time.time()
    peak = 0
    with open(os.path.join(work, log), "w") as output:
        process = subprocess.Popen(command, cwd=work, stdout=output, stderr=subprocess.STDOUT)
        while process.poll() is None:
            peak = max(peak, tree_rss(process.pid))
            time.sleep(2)
    seconds = time.time() - start
    return process.returncode, seconds, peak / 2**20


def last_verdict(log):
    lines = [line.strip() for line in open(log, errors="replace") if "Verdict:" in line]
    return lines[-1].split("[eqcheck] ")[-1] if lines else "no verdict line"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--golden", nargs="+", required=True)
    parser.add_argument("--candidate", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--lanes", default="8")
    parser.add_argument("--wall", default="3600")
    parser.add_argument("--threads", default="6")
    parser.add_argument("--memory-gb", default="24")
    parser.add_argument("--no-hints", action="store_true")
    parser.add_argument("--top", default=TOP)
    parser.add_argument("--blackbox", nargs="*", default=[])
    parser.add_argument("--constant", action="append", default=None,
                        help="NAME=VALUE held in the proof, or 'none'; default scan_en=0")
    parser.add_argument("--clock", action="append", default=None)
    options = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder, so it
    # runs in the real folder with every input one level below.
    work = os.path.realpath(options.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    verdict_file = os.path.join(work, "verdict.txt")
    measures = []

    def finish(verdict, detail):
        line = f"revisions {verdict}: {detail}"
        open(verdict_file, "w").write(line + "\n")
        open(os.path.join(work, "measures.txt"), "w").write("".join(measures))
        print(line)
        return 0 if verdict == "PASS" else 1

    # Anything that stops the script before the proof leaves a failure behind.
    finish("FAIL", "no proof was run")

    sources = options.golden + options.candidate + options.models
    missing = [name for name in sources if not os.path.isfile(name)]
    if missing:
        return finish("FAIL", f"missing input {missing[0]}")
    lib_files = libraries()
    models = [os.path.abspath(name) for name in options.models]

    # Golden reference
    parameters = ["-G", f"LANES={options.lanes}"] if options.top == TOP else []
    reference = ["gatesyn", "ref", "--top", options.top] + parameters + [
                 "-o", "in/golden.v", "--findings", "in/golden.findings"]
    for name in lib_files:
        reference += ["--lib", name]
    for name in options.blackbox:
        reference += ["--blackbox", name]
    reference += [os.path.abspath(name) for name in options.golden] + models
    code, seconds, peak = run(reference, work, "golden.log")
    measures.append(f"golden reference   exit {code}  {seconds:8.0f} s  {peak:6.1f} GiB\n")
    if code != 0:
        return finish("FAIL", f"golden reference exit {code}, see golden.log")

    # Candidate netlist
    stages = "" if options.no_hints else "-stages in/stages"
    script = SYNTH_SCRIPT.format(
        threads=options.threads, libraries=" ".join(lib_files), top=options.top,
        parameters=f"-parameter LANES={options.lanes}" if options.top == TOP else "",
        sources=" ".join([os.path.abspath(name) for name in options.candidate] + models),
        stages=stages)
    open(os.path.join(work, "candidate.tcl"), "w").write(script)
    code, seconds, peak = run(["gatesyn", "candidate.tcl"], work, "candidate.log")
    measures.append(f"candidate netlist  exit {code}  {seconds:8.0f} s  {peak:6.1f} GiB\n")
    if code != 0 or not os.path.isfile(os.path.join(inputs, "candidate.v")):
        return finish("FAIL", f"candidate synthesis exit {code}, see candidate.log")

    # Job
    def quoted(names):
        return "[" + ", ".join(f"'{name}'" for name in names) + "]"

    if options.constant:
        held = dict(item.split("=", 1) for item in options.constant if item != "none")
    else:
        held = CONSTANTS
    constants = ", ".join(f"{name}: {value}" for name, value in held.items())
    job = [
        "input_paths:",
        "  - ['in/golden.v', 'in/golden.v.boxes']",
        "  - ['in/candidate.v', 'in/golden.v.boxes']",
        f"verilog_design1_top: '{options.top}'",
        f"verilog_design2_top: '{options.top}'",
        f"liberty_files: {quoted(lib_files)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock_gates: as_cells",
        f"clock: {quoted(options.clock or CLOCKS)}",
        "control_rule: off",
        f"budget_wall_s: {options.wall}",
        f"budget_rss_gb: {options.memory_gb}",
        f"threads: {options.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if constants:
        job.append(f"constants: {{{constants}}}")
    if not options.no_hints:
        job.append("hints: ['in/stages']")
    open(os.path.join(work, "job.yaml"), "w").write("\n".join(job) + "\n")

    # Proof
    code, seconds, peak = run(["eqcheck", "--config", "job.yaml"], work, "eqcheck.out")
    measures.append(f"proof              exit {code}  {seconds:8.0f} s  {peak:6.1f} GiB\n")
    log = os.path.join(work, "eqcheck.log")
    detail = last_verdict(log if os.path.isfile(log) else os.path.join(work, "eqcheck.out"))
    if code == 0:
        return finish("PASS", detail)
    return finish("FAIL", f"eqcheck exit {code}: {detail}")


if __name__ == "__main__":
    sys.exit(main())
