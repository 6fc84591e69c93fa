#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# run.py
# eqcheck of a tempest_fbuf netlist against the RTL
# ------------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

TOP = "tempest_fbuf"
MACROS = ["fakeram_256x128", "fakeregfile_128x64", "fakeregfile_32x46"]
SCAN_OUTPUTS = ["scan_out"]
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")


def libraries(vts):
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    files = []
    for vt in vts:
        files += [
            f"{lib_dir}/asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib",
            f"{lib_dir}/asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
            f"{lib_dir}/asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz",
            f"{lib_dir}/asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz",
            f"{lib_dir}/asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz",
        ]
    files += [f"{lib_dir}/{macro}.lib" for macro in MACROS]
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        sys.exit(f"equiv: missing library {missing[0]}")
    return files


def strip_scan_outputs(source, target):
    """Copy the netlist with the scan outputs turned into plain wires."""
    text = open(source).read()
    header = re.search(rf"module\s+{TOP}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"equiv: no module {TOP} in {source}")
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if port not in SCAN_OUTPUTS]
    if len(kept) != len(ports) - len(SCAN_OUTPUTS):
        sys.exit(f"equiv: {source} lacks a scan output port")
    text = text[: header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for port in SCAN_OUTPUTS:
        text, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){port}\s*;",
                              rf"\1wire\2{port};", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"equiv: no output declaration of {port} in {source}")
    open(target, "w").write(text)
    return sorted({cell for cell in re.findall(r"^\s*(\w+)\s+\S+\s*\(", text, re.M)
                   if cell.startswith(PHYSICAL_CELLS)})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--lanes", default="8")
    parser.add_argument("--vts", default="RVT LVT SLVT")
    parser.add_argument("--wall", default="3600")
    parser.add_argument("rtl", nargs="+")
    options = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder, so it
    # runs in the real folder with every input copied one level below.
    work = os.path.realpath(options.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    for name in [options.netlist, options.stages] + options.rtl:
        if not os.path.exists(name):
            sys.exit(f"equiv: missing input {name}")

    lib_files = libraries(options.vts.split())

    # Reference, without the scan outputs that the RTL ties low
    reference = ["gatesyn", "ref", "--top", TOP, "-G", f"LANES={options.lanes}",
                 "-o", f"{inputs}/ref.v", "--findings", f"{inputs}/ref.findings"]
    for name in lib_files:
        reference += ["--lib", name]
    for port in SCAN_OUTPUTS:
        reference += ["--remove-port", port]
    reference += [os.path.abspath(name) for name in options.rtl]
    subprocess.run(reference, check=True)

    physical = strip_scan_outputs(options.netlist, f"{inputs}/net.v")
    shutil.copytree(options.stages, f"{inputs}/stages")

    # Job
    def quoted(names):
        return "[" + ", ".join(f"'{name}'" for name in names) + "]"

    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{TOP}'",
        f"verilog_design2_top: '{TOP}'",
        f"liberty_files: {quoted(lib_files)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: ['clk', 'axil_clk']",
        "control_rule: off",
        "constants: {scan_en: 0, test_mode: 0}",
        "hints: ['in/stages']",
        f"budget_wall_s: {options.wall}",
        "threads: 4",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if physical:
        job.append(f"ignored_cells: {quoted(physical)}")
    open(os.path.join(work, "job.yaml"), "w").write("\n".join(job) + "\n")

    start = time.time()
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    seconds = time.time() - start
    verdict = {0: "PASS", 1: "FAIL not equivalent", 2: "FAIL no answer"}.get(
        result.returncode, f"FAIL exit {result.returncode}")
    line = f"equiv {verdict}: {options.netlist} against the RTL in {seconds:.0f} s"
    open(os.path.join(work, "verdict.txt"), "w").write(line + "\n")
    print(line)
    return 0 if result.returncode == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
