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
    parser.add_argument("--models", required=True, help="folder of the project's behavioural model of each macro")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--netlist", help="routed netlist, which must not name a withdrawn macro")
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
        instances = None
        if args.netlist:
            modules = release.netlist_modules([args.netlist])
            if not modules:
                raise ValueError(f"{args.netlist} holds no module")
            instances = collections.Counter(master for body in modules.values() for master, _ in body)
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

    # WITHDRAWN SHAPES
    absent = []
    for master in sorted(withdrawn):
        places = [f"{used[master]} in the DEF"]
        if instances is not None:
            places.append(f"{instances[master]} in the netlist")
            if instances[master]:
                faults.append(f"{master}: {instances[master]} instances in {args.netlist}, which the release withdraws")
        if defined is not None:
            named = master in defined or any(master in references for references in defined.values())
            places.append("named in the GDS" if named else "not named in the GDS")
            if named:
                faults.append(f"{master}: {args.gds} defines or refers to it, which the release withdraws")
        absent.append(f"{master} ({', '.join(places)})")

    # VIEWS OF EACH MASTER
    rows = []
    views = []
    for master, number in sorted(used.items()):
        if master in withdrawn:
            continue
        files = (("LEF", os.path.join(args.platform, "lef", master + ".lef")),
                 ("Liberty", os.path.join(args.platform, "lib", "NLDM", master + ".lib")),
                 ("model", os.path.join(args.models, master + ".sv")))
        lacking = [kind for kind, path in files if not os.path.isfile(path)]
        if lacking:
            faults.append(f"{master}: no {' or '.join(lacking)} view")
            continue
        size = f"{blocks[master]['width']:.3f} x {blocks[master]['height']:.3f}"
        layout = "none" if defined is None or master not in defined else "in GDS"
        rows.append((master, str(number), size, layout))
        for kind, path in files:
            shown = os.path.relpath(path, args.platform) if kind != "model" else path
            views.append(f"{digest(path)}  {master} {kind} {shown}")

    for fault in faults:
        print(f"macros: {fault}")
    if faults:
        sys.exit(f"macros: fail, {len(faults)} faults")

    header = ("master", "count", "size (um)", "layout")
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
    lines += ["", "release views (sha256, master, view, file below the release copy or the project)"] + views
    lines += ["", f"withdrawn shapes: none present, {'; '.join(absent)}"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
