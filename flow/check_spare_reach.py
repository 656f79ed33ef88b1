#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import re
import sys

import numpy

from check_floorplan import read_lefs

CHECK = "spare reach"
MIX = "INVx2 NAND2x1 NOR2x1 AOI22x1 OAI22x1 XOR2x1 BUFx4f SDFHx1"
PLACEMENT = re.compile(r"^- (\S+) (\S+)(?: \+ SOURCE \w+)?(?: \+ WEIGHT \d+)? \+ (PLACED|FIXED|FIRM|COVER) "
                       r"\( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)(?: \+ \w+ .*)? ;$")


class CannotJudge(Exception):
    pass


def stop(message):
    print(f"{CHECK}: fail, cannot judge, {message}")
    sys.exit(2)


# COMPONENTS
# The DEF is read line by line and left at END COMPONENTS, which keeps the wires of a routed block out of memory.
def read_components(path):
    dbu = None
    declared = None
    components = []
    statement = ""
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if declared is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    dbu = float(words[3])
                elif words and words[0] == "COMPONENTS":
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                if statement:
                    raise CannotJudge(f"line {start} of {path} is cut off: '{statement[:100]}'")
                break
            if not words:
                continue
            if not statement:
                start = number
            statement = f"{statement} {line.strip()}".strip()
            if not statement.endswith(";"):
                continue
            match = PLACEMENT.match(statement)
            if not match:
                raise CannotJudge(f"line {start} of {path} can't be parsed as a placed component: "
                                  f"'{statement[:100]}'")
            name, master, _, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, int(x), int(y), orient))
            statement = ""
        else:
            raise CannotJudge(f"{path} has no COMPONENTS section" if declared is None
                              else f"{path} ends inside its COMPONENTS section")
    if dbu is None:
        raise CannotJudge(f"{path} has no UNITS DISTANCE MICRONS")
    if len(components) != declared:
        raise CannotJudge(f"{path} declares {declared} components and lists {len(components)}")
    return dbu, components


def centre(size, dbu, x, y, orient):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / dbu + width / 2, y / dbu + height / 2


def main():
    parser = argparse.ArgumentParser(
        description="Largest distance from a standard cell to the nearest spare cell of each kind.")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF")
    parser.add_argument("--lef-dir", required=True, help="folder of the platform's LEF files")
    parser.add_argument("--bound-um", type=float, required=True, help="largest reach allowed for every kind")
    parser.add_argument("--spares", default="spare_*", help="name pattern of the spare cells")
    parser.add_argument("--kinds", default=MIX, help=f"masters of the spare mix, without the library suffix "
                                                     f"(default: {MIX})")
    args = parser.parse_args()

    if not os.path.isfile(args.def_file):
        stop(f"cannot read {args.def_file}")
    lefs = sorted(glob.glob(os.path.join(args.lef_dir, "*.lef")))
    if not lefs:
        stop(f"no LEF in {args.lef_dir}")
    kinds = args.kinds.split()
    try:
        sizes, _, classes = read_lefs(lefs)
        dbu, components = read_components(args.def_file)
    except CannotJudge as error:
        stop(str(error))
    except (OSError, ValueError, IndexError) as error:
        stop(f"cannot read the inputs ({type(error).__name__}: {error})")

    # SORTING
    # Taps, fillers, decaps and ties carry a LEF class of their own, and macros are BLOCK, so plain CORE
    # leaves the logic alone. Spare cells outside the mix, such as each group's tie cell, are skipped.
    spares = {kind: [] for kind in kinds}
    cells = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            stop(f"{master} of {name} is in no LEF of {args.lef_dir}")
        point = centre(sizes[master], dbu, x, y, orient)
        if fnmatch.fnmatchcase(name, args.spares):
            kind = master.split("_")[0]
            if kind in spares:
                spares[kind].append((name, *point))
        elif classes.get(master) == "CORE":
            cells.append((name, *point))
    missing = [kind for kind in kinds if not spares[kind]]
    if missing:
        stop(f"no spare cell of {', '.join(missing)} among {args.spares} in {args.def_file}")
    if not cells:
        stop(f"no standard cell in {args.def_file}")

    # REACH
    cell_x = numpy.array([cell[1] for cell in cells])
    cell_y = numpy.array([cell[2] for cell in cells])
    print(f"Manhattan distance between cell centres, from each of {len(cells)} standard cells to the nearest "
          f"spare cell of each kind, bound {args.bound_um:.1f} um")
    print(f"{'kind':<8} {'spares':>6} {'reach (um)':>10}  farthest cell at (x, y) um")
    beyond = []
    largest = (0.0, None)
    for kind in kinds:
        nearest = numpy.full(len(cells), numpy.inf)
        for _, spare_x, spare_y in spares[kind]:
            numpy.minimum(nearest, numpy.abs(cell_x - spare_x) + numpy.abs(cell_y - spare_y), out=nearest)
        index = int(nearest.argmax())
        reach = float(nearest[index])
        name, x, y = cells[index]
        print(f"{kind:<8} {len(spares[kind]):>6} {reach:>10.2f}  {name} at ({x:.2f}, {y:.2f})")
        if reach > args.bound_um:
            beyond.append(f"{kind} {reach:.2f} um at {name}")
        if reach > largest[0]:
            largest = (reach, kind)

    if beyond:
        print(f"{CHECK}: fail, {len(beyond)} of {len(kinds)} kinds reach beyond {args.bound_um:.1f} um: "
              f"{', '.join(beyond)}")
        sys.exit(1)
    print(f"{CHECK}: pass, largest {largest[0]:.2f} um ({largest[1]}) within {args.bound_um:.1f} um for "
          f"{len(kinds)} kinds")


if __name__ == "__main__":
    main()
