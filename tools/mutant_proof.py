#!/usr/bin/env python3
"""Equivalence of a surviving mutant with the RTL: the mutated copy is synthesized and
proved against the reference of the unmutated design."""
import argparse
import json
import os
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eqcheck_job import drop_output, liberty_files  # noqa: E402

# mutants as source edits: file, text, replacement
# Each edit makes in the RTL the change that sign-off's draw makes in its netlist.
MUTANTS = {
    "s1_3": ("rtl/mce_xlate.sv",
             "    .enable      (place_active || icfg_start),",
             "    .enable      (1'b1 || icfg_start),"),
    "s1_23": ("rtl/mce_xlate.sv",
              "p < int'(lane_xpos) + int'(lane_xcount);",
              "p < int'({1'b1, lane_xpos[3:0]}) + int'(lane_xcount);"),
    "s1_24": ("rtl/mce_opbuf.sv",
              "      if (hit ? queue_hit[j] : queue_can_write[j]) begin",
              "      if (hit ? queue_hit[j] && (OPERAND != 1 || j != 0) : queue_can_write[j]) begin"),
    "s1_96": ("rtl/mce_seq.sv",
              "    if (cmp_done) begin\n"
              "      compare_wait   <= 1'b0;\n"
              "      compare_result <= cmp_found ? cmp_cc : 2'd0;\n"
              "    end\n",
              "    if (cmp_done) begin\n"
              "      compare_wait   <= 1'b0;\n"
              "    end\n"
              "    compare_result <= cmp_found ? cmp_cc : 2'd0;\n"),
    "s2_10": ("rtl/mce_stbuf.sv",
              "    mce_clock_gate u_gate (\n      .clk         (clk),\n      .enable      (merge_write",
              "    mce_clock_gate u_gate (\n      .clk         (i == 2 ? ~clk : clk),\n      .enable      (merge_write"),
    "s2_28": ("rtl/mce_opbuf.sv",
              "  assign ram1_addr  = read_on[1] ? access.slot[6:1] : ret_write[1] ? ret_slot[6:1] : queue_slot[pick][6:1];",
              "  assign ram1_addr  = (read_on[1] ? access.slot[6:1] : ret_write[1] ? ret_slot[6:1] : queue_slot[pick][6:1])\n"
              "                    & (OPERAND == 1 ? 6'b101111 : 6'b111111);"),
    "s2_8": ("rtl/mce_regport.sv",
             ["  assign core_start = request_seen && !acknowledge && !in_flight;",
              "      end else if (in_flight && !request_seen) begin"],
             ["  assign core_start = request_seen && !acknowledge && !1'b0;",
              "      end else if (1'b0 && !request_seen) begin"]),
    "s2_104": ("rtl/mce_seq.sv",
               "      compare_wait <= is_clc;\n",
               "      compare_wait <= is_clc && 1'b0;\n"),
    # edits that break the interface, to show that the proof can fail
    "bad_cc": ("rtl/mce_seq.sv",
               "      cc = compare_result;\n",
               "      cc = compare_result ^ 2'd1;\n"),
    "bad_ready": ("rtl/mce_seq.sv",
                  "((state == STATE_IDLE && !accept) ||",
                  "((state == STATE_IDLE) ||"),
    # no edit, to show that the proof can pass
    "none": ("rtl/mce_seq.sv", "", ""),
}


TOP = "apiary_mce"


def mutate(name, root, source):
    path, texts, replacements = MUTANTS[name]
    if isinstance(texts, str):
        texts, replacements = [texts], [replacements]
    target = os.path.join(source, path)
    content = open(os.path.join(root, path)).read()
    for text, replacement in zip(texts, replacements):
        if not text:
            continue
        if content.count(text) != 1:
            sys.exit(f"mutant_proof: the text of {name} is not found exactly once in {path}")
        content = content.replace(text, replacement)
    with open(target, "w") as handle:
        handle.write(content)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="working folder, not behind a link")
    parser.add_argument("--mutant", required=True, choices=sorted(MUTANTS))
    parser.add_argument("--wall", type=int, default=1200)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--reset-cycles", type=int, default=4)
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    source = os.path.join(work, "source")
    for folder in (inputs, source):
        if os.path.isdir(folder):
            shutil.rmtree(folder)
    os.makedirs(inputs)
    os.makedirs(os.path.join(source, "rtl"))

    design_files = json.load(open(os.path.join(root, "design.json")))["files"]
    for path in design_files:
        shutil.copy(os.path.join(root, path), os.path.join(source, path))
    mutate(args.mutant, root, source)
    with open(os.path.join(work, "files.txt"), "w") as handle:
        handle.write("\n".join(os.path.join(source, p) for p in design_files) + "\n")

    # mutated netlist, with the project's synthesis settings
    netlist = os.path.join(work, "synth", "net.v")
    os.makedirs(os.path.dirname(netlist), exist_ok=True)
    with open(os.path.join(work, "synth.log"), "w") as log:
        subprocess.run(["gatesyn", os.path.join(root, "tools/synth.tcl"), netlist,
                        os.path.join(work, "files.txt"), os.path.join(root, "constraints/func.sdc"),
                        str(args.threads)], check=True, stdout=log, stderr=subprocess.STDOUT, cwd=root)

    # reference of the unmutated RTL
    cells, macros = liberty_files(os.environ["FLOW_HOME"])
    command = ["gatesyn", "ref", "--top", TOP, "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(inputs, "findings.txt"), "--remove-port", "scan_out",
               "--threads", str(args.threads)]
    for lib in cells + macros:
        command += ["--lib", lib]
    command += [os.path.join(root, p) for p in design_files]
    with open(os.path.join(work, "ref.log"), "w") as log:
        subprocess.run(command, check=True, stdout=log, stderr=subprocess.STDOUT)

    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(drop_output(netlist, "scan_out"))
    shutil.copytree(os.path.join(work, "synth", "net", "stages"), os.path.join(inputs, "stages"))

    def quoted(items):
        return "[" + ", ".join(f"'{i}'" for i in items) + "]"
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{TOP}'",
        f"verilog_design2_top: '{TOP}'",
        f"liberty_files: {quoted(cells + macros)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: ['clk', 'reg_clk']",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "reset: {rst_n: 0, reg_rst_n: 0}",
        f"reset_cycles: {args.reset_cycles}",
        "unset_registers: chosen_after_reset",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    with open(os.path.join(work, "run.log"), "w") as log:
        status = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work,
                                stdout=log, stderr=subprocess.STDOUT).returncode
    print(f"mutant_proof: {args.mutant}: eqcheck exit {status}")
    sys.exit(status)


if __name__ == "__main__":
    main()
