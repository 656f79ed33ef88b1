#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import json
import re
import sys

import release

VT_SUFFIX = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_SRAM": "SRAM"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description="Count cells, flops, threshold flavours and macros of a netlist or DEF.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist")
    source.add_argument("--def", dest="def_file", help="placed or routed layout")
    parser.add_argument("--top", help="top module of the netlist")
    parser.add_argument("--platform", required=True, help="release copy of the kit")
    parser.add_argument("--slvt-max", type=float, default=0.32, help="largest SLVT share of standard cells")
    parser.add_argument("--flops", default=r"DFFHQNx[123]_", help="flop masters that may appear")
    parser.add_argument("--gates", default=r"ICGx4_ASAP7_75t_SL$", help="clock-gate masters that may appear")
    parser.add_argument("--json", required=True)
    parser.add_argument("--leave-out", help="instances of a layout left out of the count, by name pattern")
    args = parser.parse_args()

    lef = release.lef_macros(args.platform)
    masters = collections.Counter()
    if args.def_file:
        try:
            masters.update(master for master, name in release.def_components(args.def_file)
                           if not (args.leave_out and fnmatch.fnmatchcase(name, args.leave_out)))
        except (OSError, ValueError) as error:
            sys.exit(f"cells: {error}")
    else:
        if not args.top:
            sys.exit("cells: a netlist needs --top")
        modules = release.netlist_modules([args.netlist])
        if args.top not in modules:
            sys.exit(f"cells: {args.netlist} has no module {args.top}")

        # FLATTEN
        stack = [(args.top, 1)]
        while stack:
            module, copies = stack.pop()
            for master, _ in modules[module]:
                if master in modules:
                    stack.append((master, copies))
                else:
                    masters[master] += copies
    source = args.def_file or args.netlist
    if args.leave_out:
        source += f" without {args.leave_out}"

    # CLASSIFY
    faults = []
    unknown = sorted(name for name in masters if name not in lef)
    if unknown:
        faults.append(f"masters without a LEF view: {', '.join(unknown[:10])}")
    counts = collections.Counter()
    area = collections.Counter()
    macros = collections.Counter()
    flops = collections.Counter()
    gates = collections.Counter()
    physical = 0
    for master, number in masters.items():
        data = lef.get(master, {"class": "", "width": 0.0, "height": 0.0})
        size = data["width"] * data["height"] * number
        if data["class"] == "BLOCK":
            macros[master] += number
            area["macros"] += size
            continue

        # Taps, fillers and decaps carry no logic and stay out of the threshold shares.
        if PHYSICAL.match(master):
            physical += number
            continue
        vt = next((flavour for suffix, flavour in VT_SUFFIX.items() if master.endswith(suffix)), "other")
        counts[vt] += number
        area["cells"] += size
        if re.match(args.gates, master):
            gates[master] += number
        elif SEQUENTIAL.match(master):
            flops[master] += number
    cells = sum(counts.values())
    slvt_share = counts["SLVT"] / cells if cells else 0.0

    if slvt_share > args.slvt_max:
        faults.append(f"SLVT is {100 * slvt_share:.1f}% of cells, over {100 * args.slvt_max:.0f}%")
    if counts["RVT"] or counts["SRAM"] or counts["other"]:
        faults.append(f"cells outside LVT and SLVT: RVT {counts['RVT']}, SRAM {counts['SRAM']}, "
                      f"other {counts['other']}")
    barred = sorted(master for master in flops if not re.match(args.flops, master))
    if barred:
        faults.append(f"sequential masters outside {args.flops}: {', '.join(barred)}")

    # REPORT
    lines = [
        f"{'layout' if args.def_file else 'netlist':<19}{source}",
        f"standard cells     {cells}",
        f"taps and fillers   {physical}",
        f"flops              {sum(flops.values())}",
        f"clock gates        {sum(gates.values())}",
        f"LVT                {counts['LVT']} ({100 * counts['LVT'] / max(cells, 1):.1f}%)",
        f"SLVT               {counts['SLVT']} ({100 * slvt_share:.1f}%, at most {100 * args.slvt_max:.0f}%)",
        f"RVT                {counts['RVT']}",
        f"cell area          {area['cells']:.1f} um2",
        f"macros             {sum(macros.values())}",
        f"macro area         {area['macros']:.1f} um2",
    ]
    lines += [f"  {name:<24} {number}" for name, number in sorted(macros.items())]
    lines += ["flop masters"] + [f"  {name:<24} {number}" for name, number in sorted(flops.items())]
    print("\n".join(lines))
    with open(args.json, "w") as handle:
        json.dump({
            "netlist": source,
            "cells": cells,
            "physical_cells": physical,
            "flops": sum(flops.values()),
            "vt": dict(counts),
            "slvt_share": round(slvt_share, 4),
            "cell_area_um2": round(area["cells"], 1),
            "macros": dict(macros),
            "macro_count": sum(macros.values()),
            "macro_area_um2": round(area["macros"], 1),
            "flop_masters": dict(flops),
            "clock_gates": sum(gates.values()),
            "faults": faults,
        }, handle, indent=2)
    for fault in faults:
        print(f"cells: {fault}")
    share = f"SLVT {100 * slvt_share:.1f}% of {cells} cells, at most {100 * args.slvt_max:.0f}% ({source})"
    if faults:
        print(f"cells: fail, {len(faults)} faults, {share}")
        sys.exit(1)
    print(f"cells: pass, {share}")


if __name__ == "__main__":
    main()
