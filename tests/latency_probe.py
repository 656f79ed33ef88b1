#!/usr/bin/env python3
"""Measures the RTL's frame-to-report latency, step by step, in the cases of the specification's
latency tables. Nothing is held to a limit here; the bench's own checks do that."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tests"))

from gen_cases import HOP, Case, Content, plan_gaps, report_fields  # noqa: E402

CORE_PERIOD = 0.69444
AFTER = 512 * 4 + 1024

# One missing sample before sample 10 moves every later sample by 4.5 core cycles, the other phase of the
# sample clock. Each seed gives the clocks other fine phases.
FLIP = {10: 1}
SEEDS = tuple(range(1, 13))

# name, gaps, samples, frame set, row of the specification's tables
CASES = (
    ("continuous", {}, 12 * HOP, (4, 1), "continuous input"),
    ("last", {}, 12 * HOP, (10, 0), "last frame set before the stream stops"),
    ("cut", {AFTER: 71}, 12 * HOP, (4, 1), "after a gap of 71 samples, waits for a cut"),
    ("dummy_end", {AFTER: 187}, 12 * HOP, (4, 1), "after a gap of 187 samples, waits for the end of a dummy"),
    ("dummy_start", {AFTER: 43}, 12 * HOP, (4, 1), "after a gap of 43 samples, ready just after a dummy starts"),
    ("dummy_start_last", {AFTER: 43}, 4 * HOP + 1280, (4, 1), "the same frame set is the last before the stream stops"),
)

STEPS = ("port to accept", "read to FFT input", "gap", "FFT", "scores and decision", "report FIFO")

PERIODS = re.compile(r"^test \S+ seed \d+: periods ([\d.]+) ([\d.]+) ([\d.]+) ns")
REPORT = re.compile(r"^report (\d+): (\d+) core cycles(?:, model (\d+))?$")
EVENT = re.compile(r"^EVENT (\w+) (\d+) (\d+) ([\d.]+)( dummy)?\s*$")
FLUSH_CUT = re.compile(r"^case_flush_cut: pause of (\d+) sample periods and ([\d.]+) core cycles "
                       r"before sample \d+, set \(0, 1\) reported after (\d+) cycles$")


def write_case(folder, gaps, count):
    """A gaps plan with the model's reports and latencies, in folder/tests/cases/gaps."""
    cases = folder / "tests" / "cases"
    case = Case("gaps", 0x1002, Content(), 2)
    latencies = plan_gaps(case, gaps, count)
    case.write(cases)
    common = cases / "common"
    if not common.exists():
        common.symlink_to(ROOT / "tests" / "cases" / "common")
    fields = [report_fields(report) for _, report in case.reports]
    order = [(field["frame"], field["parity"]) for field in fields]
    return order, latencies


def run_bench(bench, folder, plusargs, log):
    with open(log, "w") as out:
        status = subprocess.run([str(bench), *plusargs], cwd=folder, stdout=out, stderr=subprocess.STDOUT).returncode
    lines = Path(log).read_text().splitlines()
    return lines, status == 0 and "BENCH PASS" in lines


def steps_of(lines, frame_set, total, period, log):
    """Core cycles of each step of one frame set; the first step is what the port adds to the core's events."""
    times = {}
    firsts = []
    for line in lines:
        match = EVENT.match(line)
        if not match:
            continue
        name, key, time = match.group(1), (int(match.group(2)), int(match.group(3))), float(match.group(4))
        if name == "fft_first":
            firsts.append(time)
        elif key == frame_set:
            times.setdefault(name, time)
    missing = {"accept", "fft_last", "last_bin", "fifo", "port"} - set(times)
    following = [time for time in firsts if time > times.get("fft_last", float("inf"))]
    if missing or not following:
        raise SystemExit(f"latency_probe: events of frame set {frame_set} missing in {log}: "
                         f"{', '.join(sorted(missing)) or 'next frame'}")
    marks = [times["accept"], times["fft_last"], following[0], times["last_bin"], times["fifo"], times["port"]]
    cycles = [round((b - a) / period) for a, b in zip(marks, marks[1:])]
    return [total - sum(cycles)] + cycles


def build_bench(files, out):
    folder = out / "verilator"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--top-module", "latency_steps", "-Mdir",
               str(folder), "-j", "4", "-f", str(files), str(ROOT / "tests" / "latency_steps.sv")]
    with open(out / "build.log", "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise SystemExit(f"latency_probe: the bench build failed, see {out / 'build.log'}")
    return folder / "Vlatency_steps"


def main():
    parser = argparse.ArgumentParser(description="Measures the RTL's latency in the specification's cases.")
    parser.add_argument("--out", required=True, type=Path, help="folder for the bench, plans and logs")
    parser.add_argument("--files", type=Path, help="file list of tb/run.sh for release 1.2's RTL (default: "
                        "written by make platform eco-rtl and tb/run.sh under --out)")
    parser.add_argument("--bench", type=Path, help="a bench already built from tests/latency_steps.sv")
    args = parser.parse_args()
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)

    if args.bench:
        bench = args.bench.resolve()
    else:
        files = args.files
        if files is None:
            subprocess.run(["make", "--no-print-directory", "platform", "eco-rtl"], cwd=ROOT, check=True)
            environment = dict(os.environ, TB_OUT=str(out / "tb"), TB_RTL="build/eco/src/rtl",
                               TB_DESIGN_JSON="build/eco/src/design.json")
            subprocess.run(["tb/run.sh", "verilator", "+test=workload +revision=1"], cwd=ROOT, env=environment,
                           check=True)
            files = out / "tb" / "files.f"
        bench = build_bench(files.resolve(), out)
    if not bench.is_file():
        raise SystemExit(f"latency_probe: no bench at {bench}")

    # The bench moves the sample period of every seed but the first by up to 0.4%; the core period moves
    # with it, so the ratio stays 4.5.
    core_periods = {}
    for seed in SEEDS:
        lines, _ = run_bench(bench, ROOT, ["+test=workload", f"+seed={seed}", "+revision=1"],
                             out / f"periods_seed{seed}.log")
        match = next(filter(None, map(PERIODS.match, lines)), None)
        if match is None:
            raise SystemExit(f"latency_probe: no clock periods in the log of seed {seed}")
        core_periods[seed] = float(match.group(2)) / 4.5

    print(f"{'case':60s} {'model':>9s} {'RTL':>9s}  " + "  ".join(STEPS) + "  bench runs")
    for name, gaps, count, frame_set, row in CASES:
        models, measured, steps, failed = [], [], [], 0
        for phase, extra in enumerate(({}, FLIP)):
            folder = out / f"{name}_phase{phase}"
            order, latencies = write_case(folder, {**gaps, **extra}, count)
            models.append(latencies[frame_set])
            for seed in SEEDS:
                log = out / f"{name}_phase{phase}_seed{seed}.log"
                lines, passed = run_bench(bench, folder, ["+test=gaps", "+verbose", "+revision=1", f"+seed={seed}",
                                                          f"+period_ns={core_periods[seed]:.6f}"], log)
                found = {}
                for line in lines:
                    match = REPORT.match(line)
                    if match:
                        found[order[int(match.group(1))]] = int(match.group(2))
                if frame_set not in found:
                    raise SystemExit(f"latency_probe: no latency of frame set {frame_set} in {log}")
                measured.append(found[frame_set])
                steps.append(steps_of(lines, frame_set, found[frame_set], core_periods[seed], log))
                failed += not passed
        ranges = "  ".join(f"{min(s[i] for s in steps):>{len(step) - 5}d} to {max(s[i] for s in steps):<3d}"
                           for i, step in enumerate(STEPS))
        print(f"{row:60s} {min(models):4d}-{max(models):<4d} {min(measured):4d}-{max(measured):<4d}  {ranges}  "
              f"{len(measured) - failed} of {len(measured)} pass")

    # The slowest case is the bench's own flush-and-cut case, whose pauses step across the dummy frame's start
    # by whole sample periods and then by half core cycles. A longer core period gives a faster sample clock
    # in core cycles; over 2,200 cycles the bench fails, as expected.
    for label, scale in (("rated clocks", 1.0), ("sample clock 10% fast", 1.10), ("sample clock 12% fast", 1.12)):
        log = out / f"flush_cut_{scale:.2f}.log"
        lines, passed = run_bench(bench, ROOT, ["+test=case_flush_cut", "+verbose", "+revision=1",
                                                f"+period_ns={CORE_PERIOD * scale:.5f}"], log)
        pauses = [(int(m.group(3)), int(m.group(1)), float(m.group(2))) for m in map(FLUSH_CUT.match, lines) if m]
        if not pauses:
            raise SystemExit(f"latency_probe: no pause of the flush-and-cut case in {log}")
        worst, whole, fraction = max(pauses)
        print(f"{'flush-and-cut case, slowest pause, ' + label:60s} {'':9s} {worst:9d}  pause of {whole} sample "
              f"periods and {fraction} core cycles, bench {'pass' if passed else 'FAIL'}")


if __name__ == "__main__":
    main()
