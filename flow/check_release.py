#!/usr/bin/env python3
import argparse
import collections
import sys
import tomllib

import release


def judge(kind, path, masters, offered, kit_blocks, withdrawn, own):
    """Faults of one file: every master is offered by the release or is the file's own structure."""
    faults = []
    blocks = collections.Counter()
    for master, number in sorted(masters.items()):
        if master in withdrawn:
            faults.append(f"{kind} {path}: {number} instances of {master}, which the release withdraws")
        elif master in offered:
            if offered[master]["class"] == "BLOCK":
                blocks[master] += number
        elif master in kit_blocks:
            faults.append(f"{kind} {path}: {number} instances of {master}, which the release does not offer")
        elif master not in own:
            faults.append(f"{kind} {path}: {number} instances of {master}, which no view of the release holds")
    return faults, blocks


def main():
    parser = argparse.ArgumentParser(
        description="Check that netlists, DEFs and GDS files instantiate only shapes that the release offers.")
    parser.add_argument("--platform", required=True, help="release copy of the kit")
    parser.add_argument("--kit", required=True, help="installed kit, to name the shapes outside the release")
    parser.add_argument("--release", required=True, help="release data (TOML)")
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--def", dest="defs", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    args = parser.parse_args()
    if not (args.netlist or args.defs or args.gds):
        sys.exit("release: nothing to check")

    with open(args.release, "rb") as handle:
        withdrawn = set(tomllib.load(handle)["release"]["withdrawn"])
    offered = release.lef_macros(args.platform)
    kit_blocks = set(release.block_macros(args.kit))
    leaked = sorted(withdrawn & set(offered))
    if leaked:
        sys.exit(f"release: the release copy still holds {', '.join(leaked)}")

    faults = []
    used = collections.Counter()
    try:
        for path in args.netlist:
            modules = release.netlist_modules([path])
            if not modules:
                raise ValueError(f"{path} holds no module")
            masters = collections.Counter(master for body in modules.values() for master, _ in body)
            found, blocks = judge("netlist", path, masters, offered, kit_blocks, withdrawn, set(modules))
            faults += found
            used.update(blocks)
            print(f"netlist {path}: {sum(masters.values())} instances, {sum(blocks.values())} macros")
        for path in args.defs:
            masters = collections.Counter(master for master, _ in release.def_components(path))
            found, blocks = judge("DEF", path, masters, offered, kit_blocks, withdrawn, set())
            faults += found
            used.update(blocks)
            print(f"DEF {path}: {sum(masters.values())} components, {sum(blocks.values())} macros")
        for path in args.gds:
            structures = release.gds_structures(path)
            masters = collections.Counter(name for refs in structures.values() for name in refs)
            # A structure that the file defines is its own, unless it carries the name of a kit macro.
            own = {name for name in structures if name not in kit_blocks and name not in withdrawn}
            masters.update({name: 0 for name in structures if name in withdrawn or name in kit_blocks})
            found, blocks = judge("GDS", path, masters, offered, kit_blocks, withdrawn, own)
            faults += found
            used.update(blocks)
            print(f"GDS {path}: {len(structures)} structures, {sum(masters.values())} references")
    except (OSError, ValueError) as error:
        sys.exit(f"release: cannot read {error}")

    for name, number in sorted(used.items()):
        print(f"  {name:<24} {number}")
    for fault in faults:
        print(f"release: {fault}")
    if faults:
        sys.exit(f"release: {len(faults)} faults")
    print("release: every instance is a shape of the release")


if __name__ == "__main__":
    main()
