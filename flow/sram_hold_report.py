#!/usr/bin/env python3
import argparse
import sys
from collections import Counter, defaultdict

from check_insertion import read_tables

CHECK = "sram_hold"


def main():
    parser = argparse.ArgumentParser(description="Hold at the SRAM inputs, the hold buffers there and the macro clock lead.")
    parser.add_argument("--table", action="append", required=True, metavar="MODE=PATH",
                        help="clock report of one mode, written by flow/clock_report.tcl")
    parser.add_argument("--corners", nargs="+", default=["fast", "slow"])
    args = parser.parse_args()

    def stop(message):
        print(f"{CHECK}: cannot run, {message}")
        sys.exit(2)

    tables = read_tables(args.table, stop)
    lines = []
    worst = {}
    below = defaultdict(set)
    try:
        for mode, rows in tables.items():
            inputs = int(rows["inputs"][0][0].split()[0])
            lines.append(f"{mode}: {rows['parasitics'][0][0]}")

            # HOLD
            # An input without a timed path must be tied, or it cannot be judged.
            for corner in args.corners:
                slacks = [(float(slack), name) for found, name, slack in rows["hold"] if found == corner]
                untimed = Counter(source for found, _, source in rows["untimed"] if found == corner)
                if not slacks:
                    stop(f"no hold path to an SRAM input at the {corner} corner in mode {mode}")
                loose = {source: count for source, count in untimed.items() if not source.startswith("TIE")}
                if loose:
                    stop(f"SRAM inputs without a timed path and without a tie cell in mode {mode}: {loose}")
                if len(slacks) + sum(untimed.values()) != inputs:
                    stop(f"{len(slacks)} timed and {sum(untimed.values())} tied of {inputs} SRAM inputs "
                         f"({mode}, {corner})")
                least = min(slacks)
                negative = sum(1 for slack, _ in slacks if slack < 0)
                lines.append(f"  hold {corner:<4} worst {least[0]:7.1f} ps at {least[1]}, {negative} of "
                             f"{len(slacks)} timed inputs below 0, {sum(untimed.values())} tied")
                below[corner].update(name for slack, name in slacks if slack < 0)
                if corner not in worst or least[0] < worst[corner][0]:
                    worst[corner] = (least[0], mode)

            # HOLD BUFFERS
            masters = Counter(master for _, master in rows["hold_cell"])
            lines.append(f"  hold buffers in the fan-in of the SRAM inputs {sum(masters.values())} "
                         f"({', '.join(f'{master} {count}' for master, count in sorted(masters.items()))}), "
                         f"{rows['hold_cells_design'][0][0]} in the design")

            # CLOCK LEAD
            for corner in args.corners:
                leads = [(float(lead), name) for found, name, lead, _ in rows["lead"]
                         if found == corner and lead != "none"]
                bare = [name for found, name, lead, _ in rows["lead"] if found == corner and lead == "none"]
                if bare:
                    stop(f"no register feeds {bare[0]} or it has no arrival ({mode}, {corner})")
                lines.append(f"  lead {corner:<4} {min(leads)[0]:6.1f} to {max(leads)[0]:6.1f} ps over "
                             f"{len(leads)} macro clock pins (midway arrivals), least at {min(leads)[1]}")
    except (KeyError, ValueError, IndexError) as error:
        stop(f"cannot read the clock reports ({type(error).__name__}: {error})")

    # REPORT
    # Only negative hold slack fails. The lead and the buffer count are figures for the run record.
    print("\n".join(lines))
    summary = ", ".join(f"{corner} {slack:.1f} ps ({mode}) with {len(below[corner])} pins below 0"
                        for corner, (slack, mode) in worst.items())
    if any(below.values()):
        print(f"{CHECK}: fail, worst hold slack at the SRAM inputs {summary}")
        sys.exit(1)
    print(f"{CHECK}: pass, worst hold slack at the SRAM inputs {summary}")


if __name__ == "__main__":
    main()
