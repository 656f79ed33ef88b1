#!/usr/bin/env python3
import argparse
import re
import sys


def commands(text):
    """The SDC's commands as (first line number, text), with continued lines joined."""
    start = None
    pieces = []
    for number, line in enumerate(text.splitlines(keepends=True), 1):
        if start is None:
            start = number
        pieces.append(line)
        if not line.rstrip("\r\n").endswith("\\"):
            yield start, "".join(pieces)
            start = None
            pieces = []
    if pieces:
        yield start, "".join(pieces)


def main():
    parser = argparse.ArgumentParser(
        description="Copy an SDC without its set_driving_cell commands, for the block's timing models.")
    parser.add_argument("sdc")
    parser.add_argument("out")
    args = parser.parse_args()

    try:
        with open(args.sdc) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"drop_driving_cell: cannot read {error.filename}")

    kept = []
    dropped = []
    for number, command in commands(text):
        if re.match(r"\s*set_driving_cell\b", command):
            dropped.append(number)
        else:
            kept.append(command)

    # A driver named in any other form (inside a loop or proc, or after a semicolon) would still reach the models.
    left = [command for command in kept if "set_driving_cell" in command.split("#")[0]]
    if not dropped:
        sys.exit(f"drop_driving_cell: fail, {args.sdc} has no set_driving_cell command")
    if left:
        sys.exit(f"drop_driving_cell: fail, {args.sdc} still names set_driving_cell after the copy is made")

    with open(args.out, "w") as handle:
        handle.write("".join(kept))
    print(f"drop_driving_cell: {args.out} leaves out line {', '.join(map(str, dropped))} of {args.sdc}")


if __name__ == "__main__":
    main()
