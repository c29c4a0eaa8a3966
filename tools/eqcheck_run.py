#!/usr/bin/env python3
"""Equivalence run of a tile netlist against the RTL reference (eqcheck)."""

import argparse
import os
import re
import shutil
import subprocess
import sys


def drop_output_ports(text, ports):
    """Turn the named outputs of the first module into plain wires."""
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    text = text[: header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"\boutput(\s+(?:wire\s+)?(\[[^\]]*\]\s*)?)" + port + r"\s*;",
                              r"wire\1" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"eqcheck_run: no output {port} in the netlist")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="run folder, no symbolic link on its path")
    parser.add_argument("--ref", required=True, help="reference from gatesyn ref")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="stages folder of the synthesis")
    parser.add_argument("--top", default="trace_tile")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in the check")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--threads", type=int, default=6)
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--tool", default="eqcheck")
    args = parser.parse_args()

    # Lay out the run folder
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    if os.path.isdir(inputs):
        shutil.rmtree(inputs)
    os.makedirs(inputs)
    shutil.copy(args.ref, os.path.join(inputs, "ref.v"))
    shutil.copy(args.ref + ".boxes", os.path.join(inputs, "ref.v.boxes"))
    shutil.copytree(args.stages, os.path.join(inputs, "stages"))

    # Copy the netlist without the scan outputs
    with open(args.netlist) as source:
        netlist = source.read()
    with open(os.path.join(inputs, "net.v"), "w") as target:
        target.write(drop_output_ports(netlist, args.remove_port))

    # Write the job
    holds = ", ".join(f"{name}: {value}" for name, value in
                      (item.split("=") for item in args.hold))
    libs = ", ".join(f"'{os.path.realpath(lib)}'" for lib in args.lib)
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: {args.top}",
        f"verilog_design2_top: {args.top}",
        f"liberty_files: [{libs}]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: ['{args.clock}']",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if holds:
        job.append(f"constants: {{{holds}}}")
    with open(os.path.join(work, "job.yaml"), "w") as target:
        target.write("\n".join(job) + "\n")

    # Run the check
    print(f"eqcheck_run: {args.netlist} against {args.ref} in {work}", flush=True)
    result = subprocess.run([args.tool, "--config", "job.yaml"], cwd=work,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(work, "eqcheck.out"), "w") as target:
        target.write(result.stdout)
    verdicts = [line for line in result.stdout.splitlines() if "Verdict" in line]
    print(verdicts[-1] if verdicts else result.stdout[-2000:])
    print(f"eqcheck_run: exit {result.returncode}")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
