"""Supply feed points for the IR runs"""

import argparse
import json
import re
import subprocess
import sys

GENERATOR = "scripts/bump_sources.py"
NETS = ("VDD", "VSS")


def arguments():
    parser = argparse.ArgumentParser(description="Write the [power] include of one level and one workload.")
    parser.add_argument("level", choices=("top", "partition"), help="top: bumps over the strip; partition: the top's M6 straps")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of the level")
    parser.add_argument("--out", required=True, help="TOML include to write")
    parser.add_argument("--mode", required=True, help="sign-off mode whose constraints the power run takes")
    parser.add_argument("--workload", required=True, help="bench run of the workload")
    parser.add_argument("--from-ns", required=True, help="start of the window, in ns or as a FIGURE name")
    parser.add_argument("--to-ns", required=True, help="end of the window, in ns or as a FIGURE name")
    parser.add_argument("--name", help="name of the run, where it is not the configuration's own")

    bumps = parser.add_argument_group("top")
    bumps.add_argument("--bump-layer", default="M9")
    bumps.add_argument("--bump-pitch", type=float, default=50.0, help="um between neighbouring bump columns")
    bumps.add_argument("--pad", type=float, default=16.0, help="side of the square landing pad, um")
    bumps.add_argument("--case", action="append", default=[], metavar="NET:ROWS:END:ROW",
                       help="alignment of one rail's bumps in two rows, such as VDD:8,58:east:south: "
                            "row centres in um from the south edge, the strip end that lies farthest "
                            "from its nearest column, and the row of the rail's bump in that column")
    bumps.add_argument("--end-gap", type=float, default=58.0,
                       help="um from the farther strip end to the centre of its nearest column")
    bumps.add_argument("--single-row", type=float, metavar="Y",
                       help="one row at Y um from the south edge instead, VDD and VSS alternating")
    bumps.add_argument("--end-distance", type=float, default=99.0,
                       help="single row: um from a strip end to the nearest bump of the rail "
                            "(VDD: west end, VSS: east end)")

    bumps.add_argument("--partition-run", metavar="REPORT",
                       help="report.json of the partition's sign-off run in this workload; its power "
                            "stands for each partition instance")
    bumps.add_argument("--partition", default="vpu_pair", help="master of the partitions")

    crossings = parser.add_argument_group("partition")
    crossings.add_argument("--pin-layer", default="M5")
    crossings.add_argument("--pin-width", type=float, default=0.12, help="width of the pin straps, um")
    crossings.add_argument("--top-config", default="flow/conure_vpu.cfg.tcl",
                           help="top settings that give the M6 straps over the partitions")
    crossings.add_argument("--points", type=int, default=3, help="feed points across the width of each M6 strap")
    return parser.parse_args()


def read_def(path):
    """Die box in um, and {net: [(layer, box)]} of the supply nets' wires."""
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
    corners = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not corners:
        sys.exit(f"bump_sources: {path} has no rectangular DIEAREA")
    die = tuple(int(value) / units for value in corners.groups())

    # Read the two-point wires of the supply nets
    start = text.find("\nSPECIALNETS")
    end = text.find("\nEND SPECIALNETS")
    if start < 0 or end < 0:
        sys.exit(f"bump_sources: {path} has no SPECIALNETS")
    wires = {net: [] for net in NETS}
    segment = re.compile(r"(?:ROUTED|NEW) (\w+) (\d+)(?: \+ SHAPE \w+)? \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
    for block in re.split(r"\n    - ", text[start:end])[1:]:
        net = block.split()[0]
        if net not in wires:
            continue
        for layer, width, x1, y1, x2, y2 in segment.findall(block):
            half = int(width) / units / 2
            if half == 0:
                continue
            x1, y1 = int(x1) / units, int(y1) / units
            x2 = x1 if x2 == "*" else int(x2) / units
            y2 = y1 if y2 == "*" else int(y2) / units
            if x1 == x2:
                box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            else:
                box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            wires[net].append((layer, box))
    return die, wires


def vertical_straps(wires, layer):
    return sorted((box for on, box in wires if on == layer and box[3] - box[1] > box[2] - box[0]), key=lambda box: box[0])


def points_along(strap, low, high, step):
    """Centres of feed points spread evenly along a vertical strap between low and high."""
    low, high = max(low, strap[1]), min(high, strap[3])
    if high <= low:
        return []
    count = max(1, int((high - low) / step + 1e-9))
    pitch = (high - low) / count
    centre = (strap[0] + strap[2]) / 2
    return [(centre, low + pitch * (index + 0.5)) for index in range(count)]


def single_row(args, die):
    """Pad centres of each rail in one row, VDD and VSS alternating, each at its worst alignment."""
    west, south, east, north = die
    row = south + args.single_row
    rail_pitch = 2 * args.bump_pitch
    pads = {"VDD": [], "VSS": []}
    x = west + args.end_distance
    while x <= east:
        pads["VDD"].append((x, row))
        x += rail_pitch
    x = east - args.end_distance
    while x >= west:
        pads["VSS"].insert(0, (x, row))
        x -= rail_pitch
    return pads


def two_rows(args, die):
    """Pad centres of each rail in two rows, in a checkerboard, at the alignment of its case."""
    west, south, east, north = die
    half = args.pad / 2
    cases = {}
    for text in args.case:
        try:
            net, rows, end, row = text.split(":")
            rows = [south + float(value) for value in rows.split(",")]
        except ValueError:
            sys.exit(f"bump_sources: cannot read the case {text}")
        if net not in NETS or len(rows) != 2 or end not in ("west", "east") or row not in ("south", "north"):
            sys.exit(f"bump_sources: cannot read the case {text}")
        if min(rows) - half < south or max(rows) + half > north:
            sys.exit(f"bump_sources: a pad of the case {text} does not lie wholly over the outline")
        cases[net] = (rows, end, row)
    if sorted(cases) != sorted(NETS):
        sys.exit("bump_sources: give one case for each of " + " and ".join(NETS))

    # Count columns from the farther end, alternating the rail's row
    pads = {}
    for net, (rows, end, row) in cases.items():
        step = -args.bump_pitch if end == "east" else args.bump_pitch
        x = east - args.end_gap if end == "east" else west + args.end_gap
        index = 0 if row == "south" else 1
        pads[net] = []
        while west + half <= x <= east - half:
            pads[net].append((x, sorted(rows)[index % 2]))
            x += step
            index += 1
        if not pads[net]:
            sys.exit(f"bump_sources: no column of {net} lies over the outline")
    return pads


def bump_sources(args, die, wires):
    """Points on each rail's straps under its own pads."""
    west, south, east, north = die
    if args.single_row is not None:
        pads = single_row(args, die)
        print(f"bump_sources: die {east - west:g} x {north - south:g} um, one bump row at y = {args.single_row:g} um")
    else:
        pads = two_rows(args, die)
        print(f"bump_sources: die {east - west:g} x {north - south:g} um, two bump rows, cases {', '.join(args.case)}")

    # Collect the points on the straps under each pad
    sources, missing = {}, []
    half = args.pad / 2
    for net in NETS:
        straps = vertical_straps(wires[net], args.bump_layer)
        if not straps:
            sys.exit(f"bump_sources: {net} has no {args.bump_layer} strap")
        points = []
        for x, y in pads[net]:
            under = [strap for strap in straps if strap[0] >= x - half and strap[2] <= x + half]
            if not under:
                missing.append(f"{net} bump at x = {x:g}")
            for strap in under:
                width = strap[2] - strap[0]
                points.append(points_along(strap, y - half, y + half, width))
        sources[net] = points
        print(f"bump_sources: {net} bumps at " + ", ".join(f"({x:g}, {y:g})" for x, y in pads[net])
              + f": {len(points)} straps, {sum(map(len, points))} points")

    if missing:
        sys.exit(f"bump_sources: no {args.bump_layer} strap of its own net lies wholly under the pad of "
                 + ", ".join(missing))
    return sources


def top_straps(path):
    """Width, pitch and offset of the top's M6 straps, read the way the flow reads them."""
    script = f"source {path}; puts [list $m6_strap_width $m6_strap_pitch $m6_strap_offset]"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"bump_sources: {path} gives no M6 strap settings: {result.stderr.strip()}")
    return tuple(float(value) for value in result.stdout.split()[-3:])


def crossing_sources(args, die, wires):
    """Points where the top's sparser M6 straps cross the partition's pin straps of the same net."""
    west, south, east, north = die
    width, pitch, offset = top_straps(args.top_config)
    print(f"bump_sources: die {east - west:g} x {north - south:g} um, "
          f"top M6 straps {width:g} um wide, each net every {pitch:g} um from {offset:g} um")

    # Centre lines of the M6 straps of each net; the partition stands at the
    # top's south edge, and a mirror about the y axis keeps them
    centres = {"VDD": [], "VSS": []}
    for net, start in (("VDD", offset), ("VSS", offset + pitch / 2)):
        y = south + start
        while y + width <= north:
            centres[net].append(y + width / 2)
            y += pitch

    # Spread points across each M6 strap on each pin strap
    sources = {}
    for net in NETS:
        straps = [strap for strap in vertical_straps(wires[net], args.pin_layer)
                  if abs(strap[2] - strap[0] - args.pin_width) < 1e-3 and strap[1] <= south + 1 and strap[3] >= north - 1]
        if not straps:
            sys.exit(f"bump_sources: {net} has no {args.pin_layer} pin strap")
        points = []
        for strap in straps:
            x = (strap[0] + strap[2]) / 2
            across = [(index + 0.5) / args.points - 0.5 for index in range(args.points)]
            points.append([(x, y + fraction * width) for y in centres[net] for fraction in across])
        sources[net] = points
        print(f"bump_sources: {net}: {len(straps)} pin straps, {len(centres[net])} M6 straps, "
              f"{sum(map(len, points))} points")
    return sources


def window_value(text):
    try:
        return f"{float(text):g}"
    except ValueError:
        return f'"{text}"'


def partition_power(args):
    """Power of the partition's own run, in mW."""
    with open(args.partition_run) as stream:
        report = json.load(stream)
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)) or power <= 0:
        sys.exit(f"bump_sources: {args.partition_run} gives no power_mw")
    print(f"bump_sources: {args.partition} counts {power:.3f} mW, the power of run {report.get('name')} "
          f"({report.get('verdict')})")
    return power


def write_include(args, sources, layer):
    command = " ".join(["python3", GENERATOR, *sys.argv[1:]])
    lines = [
        f"# Generated by {GENERATOR} with the command below. Run it again after a layout change.",
        f"# {command}",
        "",
    ]
    if args.name:
        lines += [f'name = "{args.name}"', ""]
    lines += [
        "[power]",
        f'mode = "{args.mode}"',
        f'workload = "{args.workload}"',
        f"from_ns = {window_value(args.from_ns)}",
        f"to_ns = {window_value(args.to_ns)}",
    ]
    if args.level == "top" and args.partition_run:
        lines.append(f"macro_mw.{args.partition} = {partition_power(args):.4f}")
    lines += ["", "[power.sources]"]
    # Write the points of one strap and one pad or band to a line
    for net in NETS:
        lines.append(f"{net} = [")
        for group in sources[net]:
            lines.append("    " + " ".join(f'["{layer}", {x:.3f}, {y:.3f}],' for x, y in group))
        lines.append("]")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"bump_sources: wrote {args.out}")


def main():
    args = arguments()
    die, wires = read_def(args.def_file)
    print(f"bump_sources: read {args.def_file}")
    if args.level == "top":
        write_include(args, bump_sources(args, die, wires), args.bump_layer)
    else:
        write_include(args, crossing_sources(args, die, wires), args.pin_layer)


if __name__ == "__main__":
    main()
