#!/usr/bin/env python3
"""Equivalence job of the placed netlist against the RTL: reference, netlist copy and job file."""
import argparse
import os
import re
import shutil
import subprocess
import sys


def liberty_files(flow_home):
    lib_dir = os.path.join(flow_home, "platforms/asap7/lib/NLDM")
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in (f"INVBUF_{vt}_SS_nldm_220122.lib.gz", f"SIMPLE_{vt}_SS_nldm_211120.lib.gz",
                      f"AO_{vt}_SS_nldm_211120.lib.gz", f"OA_{vt}_SS_nldm_211120.lib.gz",
                      f"SEQ_{vt}_SS_nldm_220123.lib"):
            files.append(os.path.join(lib_dir, "asap7sc7p5t_" + group))
    return files, [os.path.join(lib_dir, m + ".lib") for m in ("fakeram7_64x256", "fakeram7_256x32")]


def read_file_list(path):
    files, includes = [], []
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if line.startswith("include "):
            includes.append(line.split(None, 1)[1])
        else:
            files.append(line)
    return files, includes


def drop_output(netlist, port):
    """Turns a top output into a plain wire, as the reference has it removed."""
    text = open(netlist).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    ports = [p.strip() for p in header.group(1).split(",")]
    kept = [p for p in ports if p != port]
    if len(kept) == len(ports):
        sys.exit(f"eqcheck_job: {port} is no port of the netlist")
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    text, count = re.subn(r"^(\s*)output(\s+(\[\d+:\d+\]\s*)?)" + re.escape(port) + r"\s*;",
                          r"\1wire\2" + port + ";", text, flags=re.M)
    if count != 1:
        sys.exit(f"eqcheck_job: no single output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="working folder, not behind a link")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--files", required=True, help="RTL file list of the synthesis")
    parser.add_argument("--stages", required=True, help="stages folder of the synthesis")
    parser.add_argument("--top", default="apiary_mce")
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()

    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    if os.path.isdir(inputs):
        shutil.rmtree(inputs)
    os.makedirs(inputs)
    cells, macros = liberty_files(os.environ["FLOW_HOME"])
    sources, includes = read_file_list(args.files)

    command = ["gatesyn", "ref", "--top", args.top, "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(inputs, "findings.txt"), "--remove-port", "scan_out",
               "--threads", str(args.threads)]
    for lib in cells + macros:
        command += ["--lib", lib]
    for folder in includes:
        command += ["-I", os.path.realpath(folder)]
    command += [os.path.realpath(s) for s in sources]
    subprocess.run(command, check=True)

    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(drop_output(args.netlist, "scan_out"))
    shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))

    def quoted(items):
        return "[" + ", ".join(f"'{i}'" for i in items) + "]"
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(cells + macros)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: ['clk', 'reg_clk']",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
