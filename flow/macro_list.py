#!/usr/bin/env python3
import argparse
import collections
import hashlib
import json
import os
import sys
import tomllib

import release


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser(
        description="List the memory macros that a routed layout uses, with their counts and release views.")
    parser.add_argument("--platform", required=True, help="release copy of the kit")
    parser.add_argument("--release", required=True, help="release data (TOML)")
    parser.add_argument("--memory-map", required=True, help="arrays mapped onto release shapes (JSON)")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--gds", help="merged layout, to tell whether it defines the macros")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.release, "rb") as handle:
            withdrawn = tomllib.load(handle)["release"]["withdrawn"]
        with open(args.memory_map) as handle:
            mapping = json.load(handle)
        with open(args.platform + ".manifest") as handle:
            kit = next(line.split(None, 1)[1].strip() for line in handle if line.startswith("kit "))
        blocks = release.block_macros(args.platform)
        used = collections.Counter(master for master, _ in release.def_components(args.def_file)
                                   if master in blocks or master in withdrawn)
        defined = release.gds_structures(args.gds) if args.gds else None
    except (OSError, ValueError, KeyError, StopIteration) as error:
        sys.exit(f"macros: cannot read {error}")

    # COUNTS AGAINST THE MEMORY MAP
    planned = collections.Counter()
    for array in mapping["arrays"]:
        for master, number in array["shapes"].items():
            planned[master] += number * array["copies"]
    faults = []
    for master in sorted(set(used) | set(planned)):
        if used[master] != planned[master]:
            faults.append(f"{master}: {used[master]} in the layout, {planned[master]} in the memory map")
        if master in withdrawn or master not in mapping["release"]:
            faults.append(f"{master}: not a shape of the release")
    if not used:
        faults.append(f"{args.def_file} places no macro of the release")

    # VIEWS OF EACH MASTER
    rows = []
    for master, number in sorted(used.items()):
        lef = os.path.join(args.platform, "lef", master + ".lef")
        liberty = os.path.join(args.platform, "lib", "NLDM", master + ".lib")
        if not os.path.isfile(lef) or not os.path.isfile(liberty):
            faults.append(f"{master}: the release copy lacks its LEF or Liberty view")
            continue
        size = f"{blocks[master]['width']:.3f} x {blocks[master]['height']:.3f}"
        layout = "none" if defined is None or master not in defined else "in GDS"
        rows.append((master, str(number), size, layout, digest(lef), digest(liberty)))

    for fault in faults:
        print(f"macros: {fault}")
    if faults:
        sys.exit(f"macros: fail, {len(faults)} faults")

    header = ("master", "count", "size (um)", "layout", "LEF sha256", "Liberty sha256")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    lines = [
        f"memory release: kit {kit}, less {', '.join(withdrawn)}",
        f"memory map: LANES = {mapping['lanes']}",
        "",
        "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(),
    ]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(f"total {sum(used.values())} macros of {len(used)} masters")
    if defined is not None and any(row[3] == "none" for row in rows):
        lines.append("The GDS refers to the masters without a layout of them, which the kit does not have.")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
