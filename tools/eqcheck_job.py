#!/usr/bin/env python3
# ==============================================================
# eqcheck_job.py
# Equivalence job for a flow netlist against the RTL
# ==============================================================
"""Writes the reference and the job, and runs the equivalence checker."""

import argparse
import os
import re
import shutil
import subprocess
import sys

SCAN_OUTPUTS = "scan_out"


def strip_port(text, port):
    """The netlist with one output turned into a wire, as the reference lacks it."""
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"equivalence: {port} is no port of the netlist")
    kept = ", ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+" + port + r"\s*;", r"wire\1 " + port + ";", text)
    if count != 1:
        sys.exit(f"equivalence: no single output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    top = os.environ["TOP"]
    libs = [os.environ["SLOW_LIB"]] + os.environ["SRAM_SLOW_LIBS"].split()
    rtl = os.environ["RTL_FILES"].split()
    threads = os.environ.get("THREADS", "4")

    # The checker refuses links and inputs in its own folder.
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    reference = [
        "gatesyn", "ref", "--top", top, "-o", os.path.join(inputs, "ref.v"),
        "--findings", os.path.join(inputs, "ref.found"), "--remove-port", SCAN_OUTPUTS,
        "--threads", threads,
    ]
    for lib in libs:
        reference += ["--lib", lib]
    with open(os.path.join(work, "ref.log"), "w") as log:
        if subprocess.run(reference + [os.path.realpath(f) for f in rtl], stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"equivalence: the reference could not be written, see {work}/ref.log")

    with open(args.netlist) as source:
        netlist = strip_port(source.read(), SCAN_OUTPUTS)
    with open(os.path.join(inputs, "net.v"), "w") as copy:
        copy.write(netlist)

    stages = os.path.realpath(os.path.join(os.environ["SYNTH_DIR"], "stages"))
    if os.path.isdir(stages):
        shutil.copytree(stages, os.path.join(inputs, "stages"))

    # Where the RTL leaves values open, any value of the reference may
    # pass, as the reference's own manual asks.
    with open(os.path.join(inputs, "ref.found")) as file:
        open_values = [line for line in file if line.split()[:1] in (["x"], ["undriven"], ["full_case"], ["parallel_case"])]
    golden_x = "dont_care" if open_values else "free"

    # Scan is compared in functional mode. With two clocks the checker
    # leaves glitches and crossings unchecked, which the sign-off
    # crossing check covers.
    quoted = ", ".join(f"'{lib}'" for lib in libs)
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: [{quoted}]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        "clock: ['clk', 'hclk']",
        "control_rule: off",
        "constants: {scan_en: 0, scan_mode: 0}",
        "reset: {rst_n: 0, hresetn: 0}",
        "reset_cycles: 4",
        "budget_wall_s: 1800",
        f"threads: {threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if os.path.isdir(os.path.join(inputs, "stages")):
        job.append("hints: ['in/stages']")
    with open(os.path.join(work, "job.yaml"), "w") as file:
        file.write("\n".join(job) + "\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    if result.returncode:
        sys.exit(f"equivalence: not proved (exit {result.returncode}), see {work}/eqcheck.log")
    print("equivalence: proved")


if __name__ == "__main__":
    main()
