#!/usr/bin/env python3
import argparse
import re
import sys


def read_pending(path):
    """Keys of the pending rows; a row is a key, spaces, and its reason."""
    keys = set()
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def router_markers(path):
    """Markers the detailed route left, one 'violation type' entry each."""
    with open(path) as handle:
        return sum(1 for line in handle if line.startswith("violation type:"))


def unrouted_nets(path):
    with open(path) as handle:
        first = handle.readline()
    found = re.match(r"unrouted nets (\d+)$", first.strip())
    if not found:
        raise ValueError(f"{path}: first line is not 'unrouted nets N': {first.strip()!r}")
    return int(found.group(1))


def worst_slacks(path):
    """Worst slack of each group in the first three tables: setup at the slow corner, hold at the fast one and
    hold at the slow one, in the order the final stage writes them."""
    tables = []
    current = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("Group") and "Slack" in line:
                current = {}
                tables.append(current)
                continue
            if current is None:
                continue
            if not line.strip() or line.startswith("---"):
                if not line.strip() and current:
                    current = None
                continue
            fields = line.split()
            try:
                current[" ".join(fields[:-1])] = float(fields[-1])
            except ValueError:
                raise ValueError(f"{path}: unreadable slack line {line!r}")
    if len(tables) < 3 or not all(tables[:3]):
        raise ValueError(f"{path}: expected three slack tables, found {len(tables)}")
    return tables[:3]


def electrical_violators(path):
    """Pins that the limit sections of the final report (max slew, capacitance, fanout) list as violated."""
    pins = []
    section = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text in ("max slew", "max capacitance", "max fanout"):
                section = text
                continue
            if section and "(VIOLATED)" in text:
                pins.append(f"{text.split()[0]} ({section})")
            elif section and text.startswith("Clock "):
                section = None
    return pins


def main():
    parser = argparse.ArgumentParser(description="Hold the routed layout to a clean route and met slack, "
                                     "unless tb/pending lists the miss.")
    parser.add_argument("--drc", required=True, help="the last detailed route's marker report")
    parser.add_argument("--route", required=True, help="the final stage's unrouted-net report")
    parser.add_argument("--timing", required=True, help="the final stage's timing report")
    parser.add_argument("--pending", required=True)
    arguments = parser.parse_args()

    try:
        pending = read_pending(arguments.pending)
        markers = router_markers(arguments.drc)
        unrouted = unrouted_nets(arguments.route)
        setup, hold_fast, hold_slow = worst_slacks(arguments.timing)
        violators = electrical_violators(arguments.timing)
    except (OSError, ValueError) as error:
        print(f"route check: cannot run: {error}")
        return 2

    findings = []
    findings.append(("router_drc", markers > 0, f"{markers} router markers"))
    findings.append(("unrouted_nets", unrouted > 0, f"{unrouted} unrouted nets"))
    worst_setup = min(setup.values())
    worst_hold = min(min(hold_fast.values()), min(hold_slow.values()))
    findings.append(("routed_setup", worst_setup < 0, f"setup {worst_setup:.1f} ps at the slow corner"))
    findings.append(("routed_hold", worst_hold < 0, f"hold {worst_hold:.1f} ps"))
    findings.append(("routed_electrical", bool(violators),
                     f"{len(violators)} pins over a slew, capacitance or fanout limit"
                     + (f", such as {violators[0]}" if violators else "")))

    failed = []
    for key, missed, text in findings:
        if not missed:
            state = "met"
        elif key in pending:
            state = "missed, pending"
        else:
            state = "missed"
            failed.append(key)
        print(f"  {key:17s} {text}: {state}")
    if failed:
        print(f"route check: fail, {', '.join(failed)} not in {arguments.pending}")
        return 1
    print("route check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
