#!/usr/bin/env python3
"""Writes the two-chain part's RTL: release 1.2's patched copy of rtl/ with the two-chain patch on top."""
import argparse
import json
import os
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design.json of the four-chain block")
    parser.add_argument("--eco-patch", required=True)
    parser.add_argument("--patch", required=True, help="the two-chain patch, applied after the ECO's")
    parser.add_argument("--bench-plusargs", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--define", action="append", default=[], help="NAME=VALUE for the RTL and the bench")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # RELEASE 1.2
    here = os.path.dirname(os.path.abspath(__file__))
    subprocess.run([sys.executable, os.path.join(here, "eco_rtl.py"), "--design", args.design,
                    "--patch", args.eco_patch, "--out", args.out, "--bench-plusargs", args.bench_plusargs],
                   check=True)

    # TWO-CHAIN PATCH
    with open(args.patch) as handle:
        text = handle.read()
    result = subprocess.run(["patch", "--batch", "--forward", "-p1", "-d", args.out], input=text, text=True,
                            capture_output=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        print(result.stderr, end="", file=sys.stderr)
        sys.exit(f"two_chain_rtl: the patch does not apply ({args.patch})")
    if any(name.endswith((".rej", ".orig")) for name in os.listdir(os.path.join(args.out, "rtl"))):
        sys.exit("two_chain_rtl: the patch left rejected or backup files")

    # DESIGN DESCRIPTION
    path = os.path.join(args.out, "design.json")
    with open(path) as handle:
        design = json.load(handle)
    design["top"] = args.top
    design["defines"] = args.define
    design["bench"]["defines"] = args.define
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"two_chain_rtl: top {args.top}, defines {' '.join(args.define)}, in {args.out}")


if __name__ == "__main__":
    main()
