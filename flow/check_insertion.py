#!/usr/bin/env python3
import argparse
import fnmatch
import os
import sys
from collections import defaultdict

from check_floorplan import read_settings

CHECK = "insertion"
FIELDS = {"parasitics": 2, "sdc": 2, "macros": 2, "inputs": 2, "latency": 7, "unclocked": 4, "port": 6,
          "hold": 4, "untimed": 4, "hold_cell": 3, "hold_cells_design": 2, "lead": 5, "end": 1}


def read_table(path):
    """The rows of a clock report by kind. A table without its end line was cut short."""
    rows = defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if words[0] not in FIELDS or len(words) != FIELDS[words[0]]:
                raise ValueError(f"{path} line {number} is not a clock report line: {line.strip()[:80]}")
            rows[words[0]].append(words[1:])
    if "end" not in rows:
        raise ValueError(f"{path} has no end line")
    return rows


def read_tables(pairs, stop):
    tables = {}
    for pair in pairs:
        mode, _, path = pair.partition("=")
        if not path or not os.path.isfile(path):
            stop(f"no clock report for mode {mode} ({path or 'not given'})")
        try:
            tables[mode] = read_table(path)
        except (OSError, ValueError) as error:
            stop(str(error))
    return tables


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay at every register and macro clock pin.")
    parser.add_argument("--settings", required=True, help="the flow's settings.tcl, for insertion_limit")
    parser.add_argument("--table", action="append", required=True, metavar="MODE=PATH",
                        help="clock report of one mode, written by flow/clock_report.tcl")
    parser.add_argument("--clock", default="clk_core", help="the clock held to the limit")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--spares", help="spare flops, whose tied clock pins must have no clock arrival")
    args = parser.parse_args()

    def stop(message):
        print(f"{CHECK}: cannot run, {message}")
        sys.exit(2)

    if not os.path.isfile(args.settings):
        stop(f"cannot read {args.settings}")
    try:
        limit = float(read_settings(args.settings)["insertion_limit"])
    except (KeyError, ValueError) as error:
        stop(f"no insertion_limit in {args.settings} ({error})")
    tables = read_tables(args.table, stop)

    # MEASURE
    # Latency counts from the clock edge at the port. Early and late arrivals carry the constraints' derates, so
    # the largest is a late arrival and the smallest an early one.
    faults = []
    figures = {}
    spares = set()
    parasitics = set()
    try:
        for mode, rows in tables.items():
            parasitics.add(rows["parasitics"][0][0])
            macro_pins = int(rows["macros"][0][0].split()[0])
            source = {(clock, corner): (float(early), float(late))
                      for clock, corner, _, early, late in rows["port"]}
            for corner, kind, name in rows["unclocked"]:
                if args.spares and fnmatch.fnmatchcase(name.split("/")[0], args.spares):
                    spares.add(name)
                    continue
                faults.append(f"{name} has no clock arrival ({mode}, {corner})")
            seen = defaultdict(set)
            for clock, corner, kind, name, early, late in rows["latency"]:
                if args.spares and fnmatch.fnmatchcase(name.split("/")[0], args.spares):
                    faults.append(f"spare flop pin {name} has a clock arrival ({mode}, {corner})")
                start = source.get((clock, corner), (0.0, 0.0))
                early = float(early) - start[0]
                late = float(late) - start[1]
                key = (clock, corner, mode)
                low, high, pins = figures.get(key, ((early, name), (late, name), 0))
                figures[key] = (min(low, (early, name)), max(high, (late, name)), pins + 1)
                if kind == "macro":
                    seen[(clock, corner)].add(name)
            for corner in args.corners:
                if (args.clock, corner, mode) not in figures:
                    stop(f"no {args.clock} latency at the {corner} corner in mode {mode}")
                if len(seen[(args.clock, corner)]) != macro_pins:
                    faults.append(f"{macro_pins - len(seen[(args.clock, corner)])} of {macro_pins} macro clock "
                                  f"pins have no {args.clock} arrival ({mode}, {corner})")
    except (KeyError, ValueError, IndexError) as error:
        stop(f"cannot read the clock reports ({type(error).__name__}: {error})")

    # REPORT
    print(f"parasitics: {'; '.join(sorted(parasitics))}")
    if args.spares:
        print(f"spares: {len(spares)} clock pins of {args.spares} with no clock arrival, as tied")
    print(f"{'clock':<9} {'corner':<6} {'mode':<6} {'pins':>6} {'smallest':>9} {'largest':>9}  largest at")
    for (clock, corner, mode), (low, high, pins) in sorted(figures.items()):
        print(f"{clock:<9} {corner:<6} {mode:<6} {pins:>6} {low[0]:>9.1f} {high[0]:>9.1f}  {high[1]}")

    judged = {key: value for key, value in figures.items() if key[0] == args.clock}
    (clock, corner, mode), (_, worst, _) = max(judged.items(), key=lambda item: item[1][1][0])
    over = sum(1 for key, (_, high, _) in judged.items() if high[0] > limit)
    if worst[0] > limit:
        faults.append(f"{args.clock} reaches {worst[1]} after {worst[0]:.1f} ps ({corner}, {mode}), over "
                      f"{limit:g} ps; {over} of {len(judged)} corner and mode pairs miss")
    others = ", ".join(f"{name} {max(high[0] for key, (_, high, _) in figures.items() if key[0] == name):.1f}"
                       for name in sorted({key[0] for key in figures} - {args.clock}))
    summary = (f"{args.clock} largest {worst[0]:.1f} ps ({corner}, {mode}) against {limit:g} ps"
               f"{', ' + others + ' ps' if others else ''}, modes {' '.join(sorted(tables))}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"{CHECK}: fail, {summary}")
        sys.exit(1)
    print(f"{CHECK}: pass, {summary}")


if __name__ == "__main__":
    main()
