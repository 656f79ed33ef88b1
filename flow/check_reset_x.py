#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import time

import simulation

CHECK = "reset_x"
OUTPUTS = ("rpt_valid", "rpt_last", "reg_ack")
RESETS = 2
PLUSARG = {"rst_core_n": "core_ns", "rst_smp_n": "smp_ns", "rst_reg_n": "reg_ns"}


def reset_lengths(path):
    """Minimum pulse of each reset, from the table in the specification's Resets section."""
    if not os.path.isfile(path):
        raise simulation.CannotRun(f"no specification at {path}")
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^Resets\n-+\n(.*?)(?=^\S[^\n]*\n-+\n)", text, re.M | re.S)
    if not section:
        raise simulation.CannotRun(f"{path} has no Resets section")
    lengths = {}
    for name, value in re.findall(r"^``(rst_\w+_n)``\s+\S.*?\s(\d+(?:\.\d+)?) ns\s*$", section.group(1), re.M):
        lengths[name] = float(value)
    if sorted(lengths) != sorted(PLUSARG):
        raise simulation.CannotRun(f"the Resets section of {path} gives minimum lengths for {sorted(lengths)}")
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Reset the block from X in four states and judge its control outputs.")
    design = parser.add_mutually_exclusive_group(required=True)
    design.add_argument("--netlist", help="gate netlist, simulated with the kit's cell models")
    design.add_argument("--rtl", help="design.json, whose RTL files are simulated")
    parser.add_argument("--spec", required=True, help="specification with the reset lengths")
    parser.add_argument("--platform", help="release copy of the kit, for a netlist")
    parser.add_argument("--models", required=True, help="folder of the macros' simulation models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True, help="hook that runs a bench in the four-state simulator")
    parser.add_argument("--work", required=True)
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE",
                        help="macro for the bench and RTL, such as the one that picks a derivative's top")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    start = time.time()

    try:
        lengths = reset_lengths(args.spec)
        if args.netlist:
            if not args.platform:
                raise simulation.CannotRun("a netlist needs --platform")
            files = simulation.design_files(args.netlist, args.platform, args.models, args.work)
            subject = args.netlist
        else:
            with open(args.rtl) as handle:
                rtl = json.load(handle)["files"]
            root = os.path.dirname(os.path.abspath(args.rtl))
            files = [os.path.join(root, path) for path in rtl]
            files += sorted(os.path.join(args.models, name) for name in os.listdir(args.models) if name.endswith(".sv"))
            files = simulation.rtl_cell_models(args.platform, files, args.work) + files
            subject = f"RTL of {args.rtl}"
        plusargs = [f"+{PLUSARG[name]}={value}" for name, value in sorted(lengths.items())]
        output = simulation.simulate(args.simulator, files + [args.bench], "reset_x_tb", args.threads, plusargs,
                                     args.timeout, args.work, "reset_x", args.define)
    except (simulation.CannotRun, OSError, KeyError, ValueError) as error:
        simulation.stop(CHECK, str(error))

    # RESULTS
    samples = {}
    reads = {}
    for line in output.splitlines():
        if not line.startswith("RESETX"):
            continue
        words = line.split()
        sample = re.match(r"RESETX reset (\d+) output (\w+) judged (\d+) unknown (\d+) first_unknown_ns (\S+) "
                          r"last_unknown_ns (\S+)$", line.strip())
        read = re.match(r"RESETX reset (\d+) read answered (\d) rdata (\S+)$", line.strip())
        if sample:
            samples[(int(sample.group(1)), sample.group(2))] = (int(sample.group(3)), int(sample.group(4)),
                                                                float(sample.group(5)), float(sample.group(6)))
        elif read:
            reads[int(read.group(1))] = (read.group(2) == "1", read.group(3))
        elif len(words) < 2 or words[1] not in ("lengths", "DONE"):
            simulation.stop(CHECK, f"the bench reports: {line.strip()}")
    wanted = {(reset, name) for reset in range(1, RESETS + 1) for name in OUTPUTS}
    if "RESETX DONE" not in output or set(samples) != wanted or sorted(reads) != list(range(1, RESETS + 1)):
        simulation.stop(CHECK, "the bench did not report every output after every reset")

    # A run that never saw an unknown output at the first reset did not start from X.
    if all(samples[(1, name)][3] < 0 for name in OUTPUTS):
        simulation.stop(CHECK, "no judged output was unknown when the first reset came, so the run did not start "
                               "from X")

    misses = []
    for reset in range(1, RESETS + 1):
        for name in OUTPUTS:
            judged, unknown, first, last = samples[(reset, name)]
            print(f"reset {reset}: {name} unknown in {unknown} of {judged} samples after release, last unknown "
                  f"{last:.2f} ns after assertion" if last >= 0 else
                  f"reset {reset}: {name} unknown in {unknown} of {judged} samples after release, known at assertion")
            if judged == 0:
                misses.append(f"reset {reset}: {name} was never sampled after release")
            elif unknown:
                misses.append(f"reset {reset}: {name} is unknown in {unknown} of {judged} samples, first "
                              f"{first:.2f} ns after assertion")
        answered, data = reads[reset]
        print(f"reset {reset}: register read {'answered' if answered else 'not answered'}, reg_rdata {data}")
        if not answered:
            misses.append(f"reset {reset}: reg_ack did not complete a read of ID")

    seconds = time.time() - start
    pulses = "/".join(f"{lengths[name]:g}" for name in PLUSARG)
    for miss in misses:
        print(f"FAIL {miss}")
    if misses:
        print(f"{CHECK}: fail, {len(misses)} faults, {misses[0]} ({subject}, {seconds:.0f} s)")
        sys.exit(1)
    total = sum(value[0] for value in samples.values())
    print(f"{CHECK}: pass, {', '.join(OUTPUTS)} known in all {total} samples after {RESETS} resets of "
          f"{pulses} ns (core/sample/register) from X; scan_out and the data outputs not judged "
          f"({subject}, {seconds:.0f} s)")


if __name__ == "__main__":
    main()
