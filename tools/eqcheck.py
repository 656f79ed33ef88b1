#!/usr/bin/env python3
import argparse
import glob
import os
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description="Prove the synthesized netlist equal to the RTL with eqcheck.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="folder of gatesyn's synthesize -stages")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--vt", nargs="+", required=True)
    parser.add_argument("--lanes", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--resets", nargs="+", required=True, help="active-low reset inputs")
    parser.add_argument("--reset-cycles", default="8")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="3600", help="budget_wall_s")
    parser.add_argument("--out", required=True)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its working folder: it runs in the real folder, with
    # copies of its inputs one level below.
    out = os.path.realpath(args.out)
    if os.path.exists(out):
        shutil.rmtree(out)
    for folder in ("ref", "net"):
        os.makedirs(os.path.join(out, folder))
    shutil.copytree(args.stages, os.path.join(out, "stages"))

    nldm = os.path.join(args.platform, "lib", "NLDM")
    cells = []
    for vt in args.vt:
        cells.append(os.path.join(nldm, f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib"))
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            cells += sorted(glob.glob(os.path.join(nldm, f"asap7sc7p5t_{group}_{vt}_SS_nldm_2*.lib*")))
    macros = sorted(glob.glob(os.path.join(nldm, "fakeram*.lib")) + glob.glob(os.path.join(nldm, "fakeregfile*.lib")))
    libraries = [os.path.realpath(path) for path in cells + macros]

    # REFERENCE
    reference = [
        "gatesyn", "ref", "--top", args.top, "-G", f"LANES={args.lanes}", "-o", os.path.join(out, "ref", "ref.v"),
        "--findings", os.path.join(out, "ref", "findings.txt"), "--threads", args.threads,
    ]
    for path in libraries:
        reference += ["--lib", path]
    reference += [os.path.abspath(path) for path in args.sources]
    with open(os.path.join(out, "ref.log"), "w") as log:
        if subprocess.run(reference, stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"eqcheck: the reference was not written, see {out}/ref.log")
    with open(os.path.join(out, "ref", "findings.txt")) as handle:
        kinds = {line.split()[0] for line in handle if line.strip()}
    loose = kinds & {"x", "undriven", "full_case", "parallel_case"}

    # NETLIST
    netlist = os.path.join(out, "net", os.path.basename(args.netlist))
    shutil.copyfile(args.netlist, netlist)

    # JOB
    job = os.path.join(out, "job.yaml")
    with open(job, "w") as handle:
        handle.write("input_paths:\n")
        handle.write("  - ['ref/ref.v', 'ref/ref.v.boxes']\n")
        handle.write(f"  - ['net/{os.path.basename(netlist)}', 'ref/ref.v.boxes']\n")
        handle.write(f"verilog_design1_top: '{args.top}'\n")
        handle.write(f"verilog_design2_top: '{args.top}'\n")
        handle.write(f"liberty_files: [{', '.join(repr(path) for path in libraries)}]\n")
        handle.write("mode: replace\n")
        handle.write(f"golden_x: {'dont_care' if loose else 'free'}\n")
        handle.write("coarse_cells: true\n")
        handle.write(f"clock: [{', '.join(args.clocks)}]\n")
        handle.write(f"reset: {{{', '.join(f'{name}: 0' for name in args.resets)}}}\n")
        handle.write(f"reset_cycles: {args.reset_cycles}\n")
        # Several clocks: glitches and crossings are left to the crossing check of sign-off.
        handle.write("control_rule: off\n")
        handle.write("hints: ['stages']\n")
        handle.write(f"budget_wall_s: {args.wall}\n")
        handle.write(f"threads: {args.threads}\n")
        handle.write("report_json: 'report.json'\n")
        handle.write("log_file: 'eqcheck.log'\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=out)
    if result.returncode != 0:
        sys.exit(f"eqcheck: exit {result.returncode} (0 is a proof; 1 a difference, 2 no answer), see {out}")
    print(f"eqcheck: {args.netlist} is equal to the RTL")


if __name__ == "__main__":
    main()
