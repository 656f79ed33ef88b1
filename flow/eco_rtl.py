#!/usr/bin/env python3
"""Applies the ECO's RTL patch to a copy of rtl/ and writes the patched design's description beside it."""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design.json of the frozen design")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--out", required=True, help="folder that gets rtl/ and design.json")
    parser.add_argument("--bench-plusargs", help="file of plusargs added to every run of the bench, one a line")
    args = parser.parse_args()

    # COPY AND PATCH
    rtl = os.path.join(args.out, "rtl")
    shutil.rmtree(args.out, ignore_errors=True)
    shutil.copytree("rtl", rtl)
    with open(args.patch) as handle:
        text = handle.read()
    result = subprocess.run(["patch", "--batch", "--forward", "-p1", "-d", args.out], input=text, text=True,
                            capture_output=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        print(result.stderr, end="", file=sys.stderr)
        sys.exit(f"eco_rtl: the patch does not apply ({args.patch})")
    if any(name.endswith((".rej", ".orig")) for name in os.listdir(rtl)):
        sys.exit("eco_rtl: the patch left rejected or backup files")

    # DESIGN DESCRIPTION
    # Files of the frozen design keep their order, and files that the patch adds come before the first
    # file that instantiates them.
    with open(args.design) as handle:
        design = json.load(handle)
    added = re.findall(r"^\+\+\+ b/(rtl/\S+)$", text, flags=re.M)
    added = [path for path in added if path not in design["files"]]
    files = [os.path.join(args.out, path) for path in design["files"]]
    for path in added:
        module = os.path.splitext(os.path.basename(path))[0]
        users = [index for index, name in enumerate(files)
                 if re.search(rf"\b{module}\b", open(name).read())]
        files.insert(min(users) if users else len(files), os.path.join(args.out, path))
    design["files"] = files
    extra = []
    if args.bench_plusargs:
        with open(args.bench_plusargs) as handle:
            extra = [line.strip() for line in handle if line.strip()]
        if not extra:
            sys.exit(f"eco_rtl: {args.bench_plusargs} holds no plusarg")
    design["bench"]["plusargs"] = [" ".join([run] + extra) for run in design["bench"]["plusargs"]]
    with open(os.path.join(args.out, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_rtl: {len(design['files'])} files, {len(added)} added by the patch, in {args.out}")


if __name__ == "__main__":
    main()
