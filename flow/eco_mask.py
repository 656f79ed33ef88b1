#!/usr/bin/env python3
"""Copy of a netlist with the release 1.2 register changes masked, for an equivalence check against release 1.1."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--revision-ties", default=r"u_regs.g_revision[*].u_tie.u_high",
                        help="tie-high cells of the REVISION field, which become tie-low cells")
    parser.add_argument("--hold-low", nargs="+", default=[], metavar="NET",
                        help="nets whose driving gate (output Y) becomes a tie-low cell")
    parser.add_argument("--tie-pin", nargs="+", default=[], metavar="INSTANCE/PIN=VALUE",
                        help="input pins of one gate each that get a constant in place of their net")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # REVISION READS 0
    pattern = re.escape(args.revision_ties).replace(r"\*", r"\d+")
    tie = re.compile(r"TIEHIx1_ASAP7_75t_(\w+) (\\" + pattern + r" )\s*\(\.H\(")
    text, ties = tie.subn(lambda match: f"TIELOx1_ASAP7_75t_{match.group(1)} {match.group(2)} (.L(", text)
    if ties == 0:
        sys.exit(f"eco_mask: no tie cell matches {args.revision_ties}")

    # NETS HELD LOW
    for net in args.hold_low:
        driver = re.compile(r"\n\s*\w+ (\S+)\s*\([^;]*?\.Y\(" + re.escape(net) + r"\)[^;]*;")
        matches = driver.findall(text)
        if len(matches) != 1:
            sys.exit(f"eco_mask: {len(matches)} gates drive {net} from Y, not one")
        text = driver.sub(lambda match: f"\n TIELOx1_ASAP7_75t_L {match.group(1)} (.L({net}));", text)

    # PINS TIED
    for item in args.tie_pin:
        match = re.fullmatch(r"(\S+)/(\w+)=([01])", item)
        if not match:
            sys.exit(f"eco_mask: cannot read --tie-pin {item}")
        instance, pin, value = match.groups()
        gate = re.compile(r"(\n\s*\w+ " + re.escape(instance) + r"\s*\([^;]*?\." + pin + r"\()([^()]*)(\))")
        matches = gate.findall(text)
        if len(matches) != 1:
            sys.exit(f"eco_mask: {len(matches)} gates {instance} with pin {pin}, not one")
        text = gate.sub(lambda found: f"{found.group(1)}1'b{value}{found.group(3)}", text)

    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"eco_mask: {ties} REVISION tie cells set to 0, {len(args.hold_low)} nets held low, "
          f"{len(args.tie_pin)} pins tied, in {args.out}")


if __name__ == "__main__":
    main()
