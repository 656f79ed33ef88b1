#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
import time

import simulation

CHECK = "scan_shift"
CHAINS = 10


def read_chains(path):
    """{index: (clock, [flop names])} from the chain list that stitching writes. A list that cannot be
    read, has a line of another form, repeats a chain, lists other flops than its lengths give or holds
    other chains than 0 to CHAINS - 1 raises ValueError."""
    if not os.path.isfile(path):
        raise ValueError(f"no chain list at {path}")
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            header = re.match(r"chain (\d+) (\S+) (\d+)\s*$", line)
            if header:
                current = int(header.group(1))
                if current in chains:
                    raise ValueError(f"{path}:{number} repeats chain {current}")
                chains[current] = (header.group(2), [], int(header.group(3)))
            elif line.startswith("  ") and current is not None and len(line.split()) == 1:
                chains[current][1].append(line.strip())
            else:
                raise ValueError(f"{path}:{number} is not a chain line: {line.strip()[:60]}")
    for index, (clock, flops, length) in chains.items():
        if len(flops) != length:
            raise ValueError(f"chain {index} in {path} lists {len(flops)} flops under a length of {length}")
    if sorted(chains) != list(range(CHAINS)):
        raise ValueError(f"{path} holds chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return {index: (clock, flops) for index, (clock, flops, _) in chains.items()}


def scan_flops(netlist, prefix):
    names = set()
    with open(netlist, errors="replace") as handle:
        for line in handle:
            match = re.match(r"\s*" + prefix + r"\w*\s+(\\\S+|\w+)\s*\(", line)
            if match:
                names.add(match.group(1).lstrip("\\"))
    return names


# Spare flops of an ECO: off every chain, with clock, data and both scan pins on tie-low nets. Returns the
# spares and the names of those with a pin that is not tied.
def spare_flops(netlist, prefix, pattern):
    with open(netlist, errors="replace") as handle:
        text = handle.read()
    tied = set(re.findall(r"\bTIELO\w*\s+\S+\s*\(\s*\.L\(\s*(\\\S+ |[\w\[\]]+)\s*\)", text))
    tied = {net.strip().lstrip("\\") for net in tied}
    spares = set()
    loose = []
    for name, body in re.findall(r"\b" + prefix + r"\w*\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
        name = name.lstrip("\\")
        if not fnmatch.fnmatchcase(name, pattern):
            continue
        spares.add(name)
        pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        if any(pins.get(pin) not in tied for pin in ("CLK", "D", "SE", "SI")):
            loose.append(name)
    return spares, loose


def main():
    parser = argparse.ArgumentParser(description="Shift a known stream through every scan chain of a gate netlist.")
    parser.add_argument("--netlist", required=True, help="placed or routed netlist")
    parser.add_argument("--chains", required=True, help="chain list of the stitching step")
    parser.add_argument("--platform", required=True, help="release copy of the kit")
    parser.add_argument("--models", required=True, help="folder of the macros' simulation models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True, help="hook that runs a bench in the four-state simulator")
    parser.add_argument("--work", required=True)
    parser.add_argument("--scan-prefix", default="SDFH", help="masters of the scan flops")
    parser.add_argument("--spares", help="names of spare flops, which must be tied and on no chain")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE",
                        help="macro for the bench, such as the one that picks a derivative's top")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    start = time.time()

    try:
        chains = read_chains(args.chains)
        files = simulation.design_files(args.netlist, args.platform, args.models, args.work) + [args.bench]

        # CHAIN LIST AGAINST THE NETLIST
        listed = [flop for _, flops in chains.values() for flop in flops]
        present = scan_flops(args.netlist, args.scan_prefix)
        absent = [flop for flop in listed if flop not in present]
        spares, loose = spare_flops(args.netlist, args.scan_prefix, args.spares) if args.spares else (set(), [])
        unlisted = present - set(listed) - spares

        # Every stage inverts, and each chain is flushed once more than its length so that every flop
        # passes known bits.
        lengths = {index: len(flops) for index, (_, flops) in chains.items()}
        plusargs = [f"+length_{index}={length}" for index, length in sorted(lengths.items())]
        plusargs.append(f"+extra={max(lengths.values())}")
        output = simulation.simulate(args.simulator, files, "scan_shift_tb", args.threads, plusargs, args.timeout,
                                     args.work, "scan_shift", args.define)
    except (simulation.CannotRun, OSError, ValueError) as error:
        simulation.stop(CHECK, str(error))

    # RESULTS
    results = {}
    pattern = re.compile(r"SHIFT chain (\d+) length (\d+) shifts (\d+) first_known (-?\d+) compared (\d+) "
                         r"wrong (\d+) wrong_inverted (\d+) first_wrong (-?\d+)$")
    for line in output.splitlines():
        if not line.startswith("SHIFT"):
            continue
        match = pattern.match(line.strip())
        if match:
            numbers = [int(value) for value in match.groups()]
            results[numbers[0]] = dict(zip(("length", "shifts", "first_known", "compared", "wrong",
                                            "wrong_inverted", "first_wrong"), numbers[1:]))
        elif line.strip() != "SHIFT DONE":
            simulation.stop(CHECK, f"the bench reports: {line.strip()}")
    if "SHIFT DONE" not in output or sorted(results) != list(range(CHAINS)):
        simulation.stop(CHECK, f"the bench gave results for chains {sorted(results)} and no closing line")

    misses = []
    if absent:
        misses.append(f"{len(absent)} listed flops are not scan flops of the netlist, such as {absent[0]}")
    if unlisted:
        misses.append(f"{len(unlisted)} scan flops of the netlist are on no listed chain, "
                      f"such as {sorted(unlisted)[0]}")
    if loose:
        misses.append(f"{len(loose)} spare flops have a clock, data or scan pin that no tie-low cell drives, "
                      f"such as {sorted(loose)[0]}")
    on_chain = spares & set(listed)
    if on_chain:
        misses.append(f"{len(on_chain)} spare flops are on a chain, such as {sorted(on_chain)[0]}")
    if args.spares:
        print(f"spares: {len(spares)} flops {args.spares} off the chains, {len(spares) - len(loose)} of them tied")
    for index in range(CHAINS):
        result = results[index]
        length = lengths[index]
        clock = chains[index][0]
        if result["length"] != length:
            simulation.stop(CHECK, f"the bench took chain {index} as {result['length']} flops, not {length}")
        line = (f"chain {index} on {clock}: {length} flops, first known bit after {result['first_known']} shifts, "
                f"{result['compared']} bits compared, {result['wrong']} wrong")
        if result["wrong"] == 0 and result["first_known"] == length:
            print(line)
            continue
        print(f"FAIL {line}")
        if result["first_known"] < 0:
            misses.append(f"chain {index}: scan_out[{index}] stays unknown through {result['shifts']} shifts")
        elif result["first_known"] != length:
            misses.append(f"chain {index}: the first known bit leaves after {result['first_known']} shifts, "
                          f"not {length}")
        if result["wrong_inverted"] == 0:
            misses.append(f"chain {index}: every bit leaves inverted against the list's {length} inverting stages")
        elif result["wrong"]:
            misses.append(f"chain {index}: {result['wrong']} of {result['compared']} bits wrong, the first after "
                          f"{result['first_wrong']} shifts")

    flops = sum(lengths.values())
    seconds = time.time() - start
    for miss in misses:
        print(f"FAIL {miss}")
    if misses:
        failed = sorted({int(m.group(1)) for m in (re.match(r"chain (\d+)", miss) for miss in misses) if m})
        where = f" on chain{'s' if len(failed) > 1 else ''} {', '.join(map(str, failed))}" if failed else ""
        print(f"{CHECK}: fail, {len(misses)} faults{where} ({args.netlist}, {seconds:.0f} s)")
        sys.exit(1)
    print(f"{CHECK}: pass, {CHAINS} chains and {flops} flops shift with the listed length and polarity, "
          f"{sum(result['compared'] for result in results.values())} bits compared ({args.netlist}, {seconds:.0f} s)")


if __name__ == "__main__":
    main()
