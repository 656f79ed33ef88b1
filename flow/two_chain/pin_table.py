#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from check_floorplan import read_lefs, read_settings  # noqa: E402

PIN_DEPTH = 0.084
PIN_WIDTH = 0.024


# PORTS
def read_ports(path, top):
    with open(path) as handle:
        text = handle.read()
    module = re.search(rf"^module {re.escape(top)}\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        sys.exit(f"pin_table: no module {top} in {path}")
    ports = {}
    for direction, low_high, names in re.findall(r"^\s*(input|output)\s+(?:\[(\d+:\d+)\]\s+)?([^;]+);",
                                                 module.group(1), re.M):
        for name in (word.strip() for word in names.split(",")):
            if low_high:
                high, low = (int(value) for value in low_high.split(":"))
                ports[name] = list(range(min(low, high), max(low, high) + 1))
            else:
                ports[name] = None
    return ports


def bits(ports, name):
    if name not in ports:
        sys.exit(f"pin_table: the design has no port {name}")
    if ports[name] is None:
        return [name]
    return [f"{name}[{bit}]" for bit in ports[name]]


# TRACKS
def read_tracks(path):
    tracks = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"make_tracks (M\d) -x_offset (\S+) -x_pitch (\S+) -y_offset (\S+) -y_pitch (\S+)", line)
            if match:
                tracks.setdefault(match.group(1), tuple(float(value) for value in match.groups()[1:]))
    return tracks


def on_track(value, offset, pitch, low, high):
    """The track nearest value that lies within low and high."""
    first = math.ceil((low - offset) / pitch - 1e-6)
    last = math.floor((high - offset) / pitch + 1e-6)
    index = min(max(round((value - offset) / pitch), first), last)
    return offset + index * pitch


def spread(names, low, high, offset, pitch):
    """Names in order, evenly over low to high, each on a track of its own."""
    step = (high - low) / len(names)
    places = []
    for index, name in enumerate(names):
        place = on_track(low + (index + 0.5) * step, offset, pitch, low, high)
        if places and place <= places[-1][1] + 1e-6:
            place = places[-1][1] + pitch
        places.append((name, place))
    if places and places[-1][1] > high + 1e-6:
        sys.exit(f"pin_table: {len(names)} pins do not fit between {low:.3f} and {high:.3f} um")
    return places


def main():
    parser = argparse.ArgumentParser(description="Write the two-chain part's signal pins as a table of fixed positions.")
    parser.add_argument("--settings", required=True, help="the part's settings.tcl")
    parser.add_argument("--platform", required=True, help="the platform folder, for its LEFs and tracks")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lefs = [os.path.join(args.platform, "lef", name) for name in sorted(os.listdir(os.path.join(args.platform, "lef")))
            if name.endswith(".lef")]
    sizes, _, _ = read_lefs(lefs)
    site_width = 0.054
    row_height = 0.270
    ram_height = sizes["fakeram_256x64"][1]
    tracks = read_tracks(os.path.join(args.platform, "openRoad", "make_tracks.tcl"))
    ports = read_ports(args.netlist, args.top)

    # OUTLINE
    margin = float(settings["core_margin"])
    core_width = int(settings["core_sites"]) * site_width
    core_height = int(settings["core_rows"]) * row_height
    die_width = core_width + 2 * margin
    die_height = core_height + 2 * margin
    band = (margin + ram_height, margin + core_height - ram_height)
    middle = die_width / 2
    horizontal = settings["pin_hor_layer"]
    vertical = settings["pin_ver_layer"]
    _, _, y_offset, y_pitch = tracks[horizontal]
    x_offset, x_pitch, _, _ = tracks[vertical]

    # SIDES
    # Samples and report enter and leave along the cell band, each bus in bit order from south to north
    # with its clock and handshake in the middle. The register port takes the middle half of the north edge.
    samples = bits(ports, "smp_data")
    west = samples[:32] + bits(ports, "smp_valid") + bits(ports, "clk_smp") + bits(ports, "rst_smp_n") + samples[32:]
    report = bits(ports, "rpt_data")
    east = report[:32] + bits(ports, "rpt_valid") + bits(ports, "rpt_ready") + bits(ports, "rpt_last") + report[32:]
    north = (bits(ports, "reg_addr") + bits(ports, "reg_wdata") + bits(ports, "reg_req") + bits(ports, "reg_write")
             + bits(ports, "clk_reg") + bits(ports, "rst_reg_n") + bits(ports, "reg_ack") + bits(ports, "reg_rdata"))

    rows = []
    for name, y in spread(west, *band, y_offset, y_pitch):
        rows.append((name, horizontal, PIN_DEPTH / 2, y, PIN_DEPTH, PIN_WIDTH))
    for name, y in spread(east, *band, y_offset, y_pitch):
        rows.append((name, horizontal, die_width - PIN_DEPTH / 2, y, PIN_DEPTH, PIN_WIDTH))
    for name, x in spread(north, middle - die_width / 4, middle + die_width / 4, x_offset, x_pitch):
        rows.append((name, vertical, x, die_height - PIN_DEPTH / 2, PIN_WIDTH, PIN_DEPTH))

    # SOUTH EDGE
    # The core clock and reset sit within the clock span at the centre. Each core chain's scan_in and
    # scan_out lie under the west and east quarters of its stripe, since a chain runs up its stripe's west
    # half and back down the east half. The sample chain's ends are at the west end, beside the sample
    # FIFO, and the register chain's next to the clock span, below the register block.
    south = {}
    clock = float(settings["clock_pin_span"]) / 2
    south["rst_core_n"] = middle - clock / 2
    south["clk_core"] = middle + clock / 2
    domains = settings["scan_domains"]
    core_chains = int(settings["core_chains"])
    for index in range(core_chains):
        south[f"scan_in[{index}]"] = margin + core_width * (index + 0.25) / core_chains
        south[f"scan_out[{index}]"] = margin + core_width * (index + 0.75) / core_chains
    sample_chain = int(re.search(r"clk_smp \{(\d+)\}", domains).group(1))
    register_chain = int(re.search(r"clk_reg \{(\d+)\}", domains).group(1))
    south[f"scan_in[{sample_chain}]"] = margin + 2.0
    south[f"scan_out[{sample_chain}]"] = margin + 5.0
    south[f"scan_in[{register_chain}]"] = middle - clock - 2.0
    south[f"scan_out[{register_chain}]"] = middle + clock + 2.0
    south["scan_en"] = middle - clock - 6.0
    south["scan_mode"] = middle + clock + 6.0
    expected = set(bits(ports, "scan_in") + bits(ports, "scan_out") + ["scan_en", "scan_mode", "clk_core", "rst_core_n"])
    if set(south) != expected:
        sys.exit(f"pin_table: south edge lists {sorted(set(south) ^ expected)} wrongly")
    taken = set()
    for name, x in sorted(south.items(), key=lambda item: item[1]):
        x = on_track(x, x_offset, x_pitch, margin, die_width - margin)
        if round(x, 3) in taken:
            sys.exit(f"pin_table: {name} shares its track at {x:.3f} um")
        taken.add(round(x, 3))
        rows.append((name, vertical, x, PIN_DEPTH / 2, PIN_WIDTH, PIN_DEPTH))

    listed = {row[0] for row in rows}
    missing = [name for port in ports for name in bits(ports, port) if name not in listed]
    if missing or len(listed) != len(rows):
        sys.exit(f"pin_table: {len(missing)} ports have no place, such as {missing[:3]}, or a port has two")

    with open(args.out, "w") as handle:
        handle.write(f"# Generated by flow/two_chain/pin_table.py from {args.settings} and the platform's tracks: "
                     "pin, layer, centre x and y, width, height (um)\n")
        for name, layer, x, y, width, height in sorted(rows):
            handle.write(f"{name}\t{layer}\t{x:.3f}\t{y:.3f}\t{width:.3f}\t{height:.3f}\n")
    print(f"pin_table: {len(rows)} signal pins, die {die_width:.3f} x {die_height:.3f} um, "
          f"band {band[0]:.3f} to {band[1]:.3f} um")


if __name__ == "__main__":
    main()
