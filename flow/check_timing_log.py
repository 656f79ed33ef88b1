#!/usr/bin/env python3
import argparse
import re
import sys

# Liberty notes on the kit's own tables, which say nothing about the design or its constraints.
ALLOWED = {"STA-1212"}


def main():
    parser = argparse.ArgumentParser(
        description="Fail a timing session whose constraints matched nothing or left paths unconstrained.")
    parser.add_argument("log")
    parser.add_argument("check_setup", help="report of check_setup -verbose")
    parser.add_argument("summary", help="summary of the session, which it writes last")
    args = parser.parse_args()

    faults = []
    try:
        with open(args.log, errors="replace") as handle:
            log = handle.read().splitlines()
        with open(args.check_setup, errors="replace") as handle:
            setup = [line for line in handle.read().splitlines() if line.strip()]
        with open(args.summary) as handle:
            summary = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"timing: cannot read {error.filename}")

    for line in log:
        code = re.search(r"\[(?:WARNING|ERROR) (\w+-\d+)\]", line)
        if code and code.group(1) not in ALLOWED:
            faults.append(line.strip())
        elif re.match(r"\s*(Error|ERROR)\b", line):
            faults.append(line.strip())
    faults.extend(f"check_setup: {line.strip()}" for line in setup)
    if not any(line.startswith("max ") for line in summary):
        faults.append("the summary holds no setup path")

    for fault in faults:
        print(f"timing: {fault}")
    if faults:
        sys.exit(f"timing: {len(faults)} faults in {args.log}")
    print(f"timing: constraints matched, check_setup clean ({args.log})")


if __name__ == "__main__":
    main()
