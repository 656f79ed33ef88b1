#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import sys

from check_floorplan import core_box, read_def, read_lefs, read_settings

CHECK = "utilisation"
PHYSICAL = ("WELLTAP", "SPACER")


def stop(message):
    print(f"{CHECK}: cannot run, {message}")
    sys.exit(2)


def utilisation(path, sizes, classes, leave_out=None):
    """Standard-cell and macro area over the core, without taps, fillers and decaps."""
    design = read_def(path)
    if leave_out:
        design["components"] = {name: component for name, component in design["components"].items()
                                if not fnmatch.fnmatchcase(name, leave_out)}
    if not design["rows"] or not design["components"]:
        raise ValueError(f"{path} has no rows or no components")
    unknown = sorted({component["master"] for component in design["components"].values()
                      if component["master"] not in sizes})
    if unknown:
        raise ValueError(f"no LEF for {', '.join(unknown[:5])}")
    cells = 0.0
    macros = 0.0
    for component in design["components"].values():
        width, height = sizes[component["master"]]
        kind = classes.get(component["master"], "")
        if kind.startswith("BLOCK"):
            macros += width * height
        elif not any(word in kind for word in PHYSICAL):
            cells += width * height
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return (cells + macros) / core_area, cells, macros, core


def main():
    parser = argparse.ArgumentParser(description="Utilisation of the floorplan against its target, and of later layouts.")
    parser.add_argument("--settings", required=True, help="the flow's settings.tcl")
    parser.add_argument("--lef-dir", required=True, help="folder of the platform's LEF files")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan, judged")
    parser.add_argument("--placed", help="DEF of the placed design, measured")
    parser.add_argument("--routed", help="DEF of the routed design, measured")
    parser.add_argument("--leave-out", help="instances also measured without, in the routed design, by name pattern")
    args = parser.parse_args()

    for path in [args.settings, args.floorplan, args.placed, args.routed]:
        if path and not os.path.isfile(path):
            stop(f"cannot read {path}")
    lefs = sorted(glob.glob(os.path.join(args.lef_dir, "*.lef")))
    if not lefs:
        stop(f"no LEF in {args.lef_dir}")
    try:
        settings = read_settings(args.settings)
        target = float(settings["target_utilisation"])
        tolerance = float(settings["utilisation_tolerance"])
        sizes, _, classes = read_lefs(lefs)
        figures = {}
        for stage, path in (("floorplan", args.floorplan), ("placed", args.placed), ("routed", args.routed)):
            if path:
                figures[stage] = utilisation(path, sizes, classes)
        if args.routed and args.leave_out:
            figures[f"routed without {args.leave_out}"] = utilisation(args.routed, sizes, classes, args.leave_out)
    except (KeyError, ValueError, AttributeError, IndexError, ZeroDivisionError) as error:
        stop(f"cannot read the inputs ({type(error).__name__}: {error})")

    # REPORT
    # Only the floorplan has a bar. Placement and routing add scan flops, buffers and repair, so their
    # figures are measurements against the start.
    for stage, (value, cells, macros, core) in figures.items():
        print(f"{stage:<10} {100 * value:.1f}% (cells {cells:.0f} um2, macros {macros:.0f} um2, core "
              f"{core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um)")
    start = figures["floorplan"][0]
    later = "".join(f", {stage} {100 * value:.1f}% ({100 * (value - start):+.1f} points, measured)"
                    for stage, (value, *_) in figures.items() if stage != "floorplan")
    bar = f"{100 * target:.0f}% +/- {100 * tolerance:g} points"
    if abs(start - target) > tolerance:
        print(f"FAIL the floorplan's {100 * start:.1f}% is not within {bar}")
        print(f"{CHECK}: fail, floorplan {100 * start:.1f}% against {bar}{later}")
        sys.exit(1)
    print(f"{CHECK}: pass, floorplan {100 * start:.1f}% against {bar}{later}")


if __name__ == "__main__":
    main()
