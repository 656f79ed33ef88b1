#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

BUDGET_PROCEDURES = re.compile(r"^\s*source\s+\S*/signoff/sdc\.tcl\s*$")
REFERENCE = re.compile(r"^(\s*set\s+(\w+)\s+)\[at_mean_arrival\s+([^\]\s]+)\]\s*$")
BUDGET = re.compile(r"(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(\S+)")
OUTSIDE_WORDS = re.compile(r"\b(at_mean_arrival|mean_clock_arrival|source)\b|\{\*\}\$")


def read_arrivals(path):
    """{clock: (register pin, early, late)} that a session measured at one corner."""
    clocks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5 or fields[0] != "clock":
                raise ValueError(f"{path}: line not understood: {line.strip()!r}")
            early, late = float(fields[3]), float(fields[4])
            if not (math.isfinite(early) and math.isfinite(late)) or early > late:
                raise ValueError(f"{path}: {fields[1]} has early {early} and late {late}")
            clocks[fields[1]] = (fields[2], early, late)
    if not clocks:
        raise ValueError(f"{path} names no clock")
    return clocks


def budget(found):
    """A port budget with its delay counted from the clock arrival in place of the reference register."""
    command, name, side, value = found.groups()
    # An input starts at the reference's arrival, and an output is captured there, so its delay shrinks.
    table = "clock_late" if (command == "set_input_delay") == (side == "-max") else "clock_early"
    sign = "+" if command == "set_input_delay" else "-"
    return f"{command} -clock ${name} {side} [expr {{{value} {sign} ${table}(${name})}}]"


def rewrite(text, sdc):
    """The SDC's lines ahead of the section that sources the sign-off procedures and from it on, without them
    and with every budget counted from the arrival tables."""
    lines = text.splitlines()
    source = [index for index, line in enumerate(lines) if BUDGET_PROCEDURES.match(line)]
    if len(source) != 1:
        raise ValueError(f"{sdc} sources the sign-off command's sdc.tcl {len(source)} times, not once")

    # The table goes ahead of the comments that head that section.
    start = source[0]
    while start > 0 and lines[start - 1].lstrip().startswith("#"):
        start -= 1

    skipped = {source[0]}
    if source[0] + 1 < len(lines) and not lines[source[0] + 1].strip():
        skipped.add(source[0] + 1)
    references = set()
    kept = []
    for number, line in enumerate(lines, 1):
        if number - 1 in skipped:
            continue
        match = REFERENCE.match(line)
        if match:
            references.add(match.group(2))
            kept.append(f"{match.group(1)}{match.group(3)}")
            continue
        if not line.lstrip().startswith("#"):
            line = BUDGET.sub(lambda found: budget(found) if found.group(2) in references else found.group(0), line)
        if not line.lstrip().startswith("#") and OUTSIDE_WORDS.search(line):
            raise ValueError(f"{sdc}:{number}: cannot rewrite {line.strip()!r}")
        kept.append(line)
    if not references:
        raise ValueError(f"{sdc} has no port budget that counts from at_mean_arrival")
    return kept[:start], kept[start:]


def table(design, mode, corners):
    variable = f"::{design}_corner"
    names = " ".join(corners)
    lines = [
        "# PORT BUDGET REFERENCES",
        "# Every port budget counts from its clock's arrival at one register near the clock's mean arrival, measured",
        "# on the routed block with its SPEF. Inputs take the late arrival for -max and the early one for -min,",
        "# outputs the other way round, in ps. Set the corner, one a session, before this file is read:",
        f"#   set {design}_corner slow",
        "set_propagated_clock [all_clocks]",
        f"if {{![info exists {variable}]}} {{",
        f"  error \"{design}_{mode}.sdc: set {design}_corner to one of {names}\"",
        "}",
        f"switch -- ${variable} {{",
    ]
    for corner, clocks in corners.items():
        lines.append(f"  {corner} {{")
        for clock, (pin, _, _) in sorted(clocks.items()):
            lines.append(f"    # {clock} at {pin}")
        for name, column in (("clock_early", 1), ("clock_late", 2)):
            values = " ".join(f"{clock} {clocks[clock][column]:.3f}" for clock in sorted(clocks))
            lines.append(f"    array set {name} {{{values}}}")
        lines.append("  }")
    lines += [
        "  default {",
        f"    error \"{design}_{mode}.sdc: {design}_corner is ${variable}, not one of {names}\"",
        "  }",
        "}",
        "",
    ]
    return lines


def write(args):
    corners = {}
    for item in args.arrivals:
        corner, _, path = item.partition("=")
        corners[corner] = read_arrivals(path)
    clocks = {tuple(sorted(clocks)) for clocks in corners.values()}
    if len(clocks) != 1:
        raise ValueError("the corners' arrival files name different clocks")
    with open(args.sdc) as handle:
        head, rest = rewrite(handle.read(), args.sdc)
    mode = os.path.splitext(os.path.basename(args.sdc))[0]
    lines = [
        f"# Generated by {args.script} from {args.sdc}, with the clock arrivals that {args.session}",
        f"# measured on {os.path.basename(args.database)} and {os.path.basename(args.spef)}. Do not edit: change the "
        "constraints and make the views again.",
        "",
    ]
    lines += head + table(args.design, mode, corners) + rest
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"sdc: {args.out} from {args.sdc}, {len(corners)} corners, clocks {' '.join(sorted(clocks.pop()))}")


# COMPARISON

def read_slacks(path):
    ports = {}
    worst = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5 and fields[0] == "port":
                ports[fields[1]] = (fields[2], slack(fields[3]), slack(fields[4]))
            elif len(fields) == 3 and fields[0] == "worst":
                worst[fields[1]] = slack(fields[2])
            else:
                raise ValueError(f"{path}: line not understood: {line.strip()!r}")
    if not ports or set(worst) != {"max", "min"}:
        raise ValueError(f"{path} lacks its ports or worst slacks")
    return ports, worst


def slack(text):
    try:
        return float(text)
    except ValueError:
        if text.upper() in ("INF", "INFINITY", "1E+30"):
            return math.inf
        raise ValueError(f"slack {text!r} not understood") from None


def compare(args):
    reference, reference_worst = read_slacks(args.reference)
    alone, alone_worst = read_slacks(args.alone)
    faults = []
    missing = sorted(set(reference) - set(alone))
    if missing:
        faults.append(f"{len(missing)} ports without slack: {' '.join(missing[:5])}")
    inputs = 0
    loss = (0.0, "")
    for name, (direction, *slacks) in sorted(reference.items()):
        if name not in alone:
            continue
        for side, before, after in zip(("setup", "hold"), slacks, alone[name][1:]):
            if math.isinf(before) or math.isinf(after):
                if before != after:
                    faults.append(f"{name} {side} slack {before} with the original SDC, {after} alone")
                continue
            change = after - before
            if direction == "input" and abs(change) > args.tolerance:
                faults.append(f"{name} {side} slack {before:.3f} ps with the original SDC, {after:.3f} ps alone")
            elif change > args.tolerance:
                faults.append(f"{name} {side} slack {before:.3f} ps with the original SDC, {after:.3f} ps alone, "
                              "which is better")
            elif -change > loss[0]:
                loss = (-change, f"{name} {side}")
        inputs += direction == "input"
    for side in ("max", "min"):
        if alone_worst[side] > reference_worst[side] + args.tolerance:
            faults.append(f"worst {side} slack {reference_worst[side]:.3f} ps with the original SDC, "
                          f"{alone_worst[side]:.3f} ps alone")

    label = f"sdc {args.label}:"
    for fault in faults:
        print(f"{label} {fault}")
    if faults:
        sys.exit(f"{label} fail, {len(faults)} faults")
    others = len(reference) - inputs
    worst = f"at most {loss[0]:.2f} ps lower ({loss[1]})" if loss[1] else "unchanged"
    least = [min((values[side] for values in alone.values() if values[0] == "output"), default=math.inf)
             for side in (1, 2)]
    print(f"{label} pass, {inputs} inputs within {args.tolerance} ps of their slack with the original SDC, "
          f"{others} outputs and clocks {worst}, least output slack {least[0]:.2f} ps setup and {least[1]:.2f} ps "
          f"hold alone; worst setup {alone_worst['max']:.2f} ps and hold {alone_worst['min']:.2f} ps alone "
          f"({reference_worst['max']:.2f} and {reference_worst['min']:.2f} with the original SDC)")


def main():
    parser = argparse.ArgumentParser(
        description="Write a mode's constraints without the sign-off command's procedures, with each port budget counted from "
                    "measured clock arrivals, or compare the port slacks of the two.")
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("--sdc", required=True, help="the mode's constraints, which source the sign-off procedures")
    writer.add_argument("--design", required=True)
    writer.add_argument("--arrivals", action="append", required=True, help="CORNER=FILE, from flow/views.tcl")
    writer.add_argument("--database", required=True, help="routed database that the arrivals come from")
    writer.add_argument("--spef", required=True)
    writer.add_argument("--script", default="flow/standalone_sdc.py")
    writer.add_argument("--session", default="flow/views.tcl")
    writer.add_argument("--out", required=True)
    checker = commands.add_parser("compare")
    checker.add_argument("--reference", required=True, help="port slacks with the sign-off constraints")
    checker.add_argument("--alone", required=True, help="port slacks with the stand-alone SDC")
    checker.add_argument("--label", required=True)
    checker.add_argument("--tolerance", type=float, default=0.01, help="ps")
    args = parser.parse_args()
    try:
        write(args) if args.command == "write" else compare(args)
    except (OSError, ValueError) as error:
        sys.exit(f"sdc: fail, {error}")


if __name__ == "__main__":
    main()
