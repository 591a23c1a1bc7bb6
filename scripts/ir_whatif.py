"""Data of an IR estimate: instance power and feed points"""

import argparse
import csv
import fnmatch
import sys
import tomllib

# Sheet resistance of each metal (ohm per square) and resistance of one cut
# (ohm) of ASAP7, as the sign-off IR report states them
LAYER_OHMS = {
    "V0": 0.0, "M1": 1.268, "V1": 17.2, "M2": 0.832, "V2": 17.2, "M3": 0.654, "V3": 17.2,
    "M4": 0.487, "V4": 11.8, "M5": 0.463, "V5": 11.8, "M6": 0.38, "V6": 8.2,
    "M7": 0.401, "V7": 8.2, "M8": 0.401, "V8": 6.3, "M9": 0.401, "V9": 6.3, "Pad": 0.401,
}
SUPPLY_VOLTS = 0.63


def arguments():
    parser = argparse.ArgumentParser(description="Write the power and feed points of an IR estimate as Tcl.")
    parser.add_argument("--power", required=True, help="instances.tsv of a sign-off power run")
    parser.add_argument("--sources", required=True, help="[power] include that lists the feed points")
    parser.add_argument("--set-mw", action="append", default=[], metavar="PATTERN=MW",
                        help="whole power of each instance whose name or cell matches")
    parser.add_argument("--add-mw", action="append", default=[], metavar="PATTERN=MW",
                        help="power added to each instance whose name or cell matches")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def pairs(items):
    result = []
    for item in items:
        pattern, _, value = item.partition("=")
        result.append((pattern, float(value) * 1e-3))
    return result


def tcl_word(text):
    return "{" + text + "}"


def main():
    args = arguments()
    set_mw, add_mw = pairs(args.set_mw), pairs(args.add_mw)

    # Read each instance's power and apply the changes
    watts = {}
    matched = {pattern: 0 for pattern, _ in set_mw + add_mw}
    with open(args.power) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            name, cell, power = row["instance"], row["cell"], float(row["total_w"])
            for pattern, value in set_mw:
                if fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(cell, pattern):
                    power = value
                    matched[pattern] += 1
            for pattern, value in add_mw:
                if fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(cell, pattern):
                    power += value
                    matched[pattern] += 1
            if power > 0:
                watts[name] = power
    for pattern, count in matched.items():
        if count == 0:
            sys.exit(f"ir_whatif: no instance matches {pattern}")
        print(f"ir_whatif: {pattern} matches {count} instances")

    # Read the feed points
    with open(args.sources, "rb") as stream:
        sources = tomllib.load(stream)["power"]["sources"]

    with open(args.out, "w") as stream:
        stream.write("set layer_ohms {" + " ".join(f"{layer} {ohms}" for layer, ohms in LAYER_OHMS.items()) + "}\n")
        stream.write(f"set supply_volts {SUPPLY_VOLTS}\n")
        stream.write(f"set total_watts {sum(watts.values())!r}\n")
        stream.write("set watts [dict create]\n")
        for name, power in watts.items():
            stream.write(f"dict set watts {tcl_word(name)} {power!r}\n")
        stream.write("set sources [dict create]\n")
        for net, points in sources.items():
            flat = " ".join("{%s %s %s}" % (layer, x, y) for layer, x, y in points)
            stream.write(f"dict set sources {net} {{{flat}}}\n")
    print(f"ir_whatif: {len(watts)} instances, {sum(watts.values()) * 1e3:.2f} mW, wrote {args.out}")


if __name__ == "__main__":
    main()
