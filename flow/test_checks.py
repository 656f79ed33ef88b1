#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

FLOW = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(os.path.dirname(FLOW), "tests", "cases")


def script(name):
    return [sys.executable, os.path.join(FLOW, name)]


def cases(args, work):
    release = ["--platform", args.platform, "--kit", args.kit, "--release", args.arrays]
    mapping = ["--platform", args.platform, "--arrays", args.arrays, "--json", os.path.join(work, "map.json")]
    bad_gds = os.path.join(work, "release_withdrawn.gds")
    bad_kit = os.path.join(work, "kit")
    return [
        ("netlist with the withdrawn macro", None,
         script("check_release.py") + release + ["--netlist", os.path.join(CASES, "release_withdrawn.v")],
         "which the release withdraws"),
        ("DEF with the withdrawn macro", None,
         script("check_release.py") + release + ["--def", os.path.join(CASES, "release_withdrawn.def")],
         "which the release withdraws"),
        ("GDS with the withdrawn macro",
         [sys.executable, os.path.join(CASES, "release_withdrawn_gds.py"), bad_gds],
         script("check_release.py") + release + ["--gds", bad_gds],
         "which the release withdraws"),
        ("release without fakeram_256x64 against the netlist", None,
         script("memory_map.py") + mapping + ["--withdraw", "fakeram_256x64", "--netlist", args.netlist],
         "which the release does not offer"),
        ("release without two-port shapes", None,
         script("memory_map.py") + mapping + ["--withdraw", "fakeregfile_128x64", "--withdraw", "fakeregfile_64x64",
                                              "--withdraw", "fakeregfile_32x46"],
         "the release has no shape for"),
        ("RVT cell and a flop without a scan twin", None,
         script("cell_report.py") + ["--netlist", os.path.join(CASES, "cells_barred.v"), "--top", "cells_barred",
                                     "--platform", args.platform, "--json", os.path.join(work, "cells.json")],
         "sequential masters outside"),
        ("timing session with a constraint that matched nothing", None,
         script("check_timing_log.py") + [os.path.join(CASES, name) for name in
                                          ("timing_unmatched.log", "timing_check_setup.txt", "timing_summary.txt")],
         "STA-0349"),
        ("kit file that names the withdrawn macro among other content",
         ["sh", "-c", f"rm -rf {bad_kit} && mkdir -p {bad_kit}/lef && "
                      f"printf 'MACRO fakeram_256x128\\nEND fakeram_256x128\\n' > {bad_kit}/lef/memories.lef"],
         script("platform.py") + ["--kit", bad_kit, "--out", os.path.join(work, "copy"), "--release", args.arrays],
         "beside other content"),
    ]


def main():
    parser = argparse.ArgumentParser(description="Show that each check of the flow fails on a bad input.")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--arrays", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    passed = failed = 0
    for title, prepare, command, expected in cases(args, args.work):
        if prepare:
            subprocess.run(prepare, check=True, capture_output=True)
        result = subprocess.run(command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        if result.returncode != 0 and expected in output:
            passed += 1
            print(f"ok      {title}")
        else:
            failed += 1
            print(f"FAILED  {title}: exit {result.returncode}, expected '{expected}'")
            print("        " + output.strip().replace("\n", "\n        "))
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
