#!/usr/bin/env python3
"""Power breakdown of a level."""

import argparse
import collections
import gzip
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram|fakeregfile|vpu_pair)")
REPAIR = re.compile(r"^(rebuffer|split|remap|load_slew|input|output|wire|max_cap|max_length|port)\d")
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|cts|clk_port)|_clock\d|_feed\d|_clock$|_feed$")
NON_UNIT = re.compile(r"\$.*$|\[\d+\]")


def fail(message):
    print(f"power_breakdown: error: {message}", file=sys.stderr)
    sys.exit(2)


def read_directions(lef_paths):
    """Return the output pins of every macro in the LEF files."""
    outputs = collections.defaultdict(set)
    for path in lef_paths:
        opener = gzip.open if path.endswith(".gz") else open
        macro = pin = None
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    if words[1].startswith("OUTPUT"):
                        outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


def read_netlist(path, outputs):
    """Return each instance's master, the driver of each net and its loads."""
    text = open(path).read()
    body = text[text.index(");", text.index("module")) + 2:]
    master = {}
    drives = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
    for match in pattern.finditer(body):
        cell, name, pins = match.group(1), match.group(2), match.group(3)
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\").strip()
        master[name] = cell
        for pin, net in connection.findall(pins):
            net = net.strip().lstrip("\\").strip()
            if not net or net.startswith("1'b"):
                continue
            if pin in outputs.get(cell, ()):
                drives[name].append(net)
            else:
                loads[net].append((name, pin))
    return master, drives, loads


def unit_of(name):
    """Return the unit that a register or macro belongs to."""
    parts = NON_UNIT.sub("", name).split(".")
    parts = [re.sub(r"^(u_lane|u_pair|g_thread|gen_bank|g_bank)\d+$", r"\1*", part) for part in parts]
    if len(parts) == 1:
        return "(level) " + parts[0]
    if len(parts) > 2 and parts[1].startswith("u_"):
        return ".".join(parts[:2])
    return parts[0] + "." + parts[1] if not parts[1].startswith("u_") else ".".join(parts[:2])


def main():
    parser = argparse.ArgumentParser(description="Break a level's power down by unit and kind")
    parser.add_argument("--instances", required=True, help="instance power table of a sign-off run")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--activity", help="activity of the sign-off run, for the macros' clock pins")
    parser.add_argument("--clock-energy", action="append", default=[],
                        help="MASTER:PIN=PJ energy a transition of a macro clock pin")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    if not outputs:
        fail("no output pins read from the LEF files")
    master, drives, loads = read_netlist(args.netlist, outputs)

    power = {}
    with open(args.instances) as table:
        header = table.readline().split("\t")
        if header[0] != "instance":
            fail(f"{args.instances} is not an instance table")
        for line in table:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            power[name] = (cell, float(internal), float(switching), float(leakage), float(total))
    missing = [name for name, row in power.items() if name not in master and row[4] > 0.0]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the netlist, first {missing[0]}")

    # Owners of each combinational cell: the registers, macros and ports in its fan-out
    owners = {}
    sys.setrecursionlimit(100000)

    def owners_of(name):
        if name in owners:
            return owners[name]
        owners[name] = frozenset()
        found = set()
        for net in drives.get(name, ()):
            sinks = loads.get(net, ())
            if not sinks:
                found.add("(ports)")
            for sink, _pin in sinks:
                cell = master.get(sink, "")
                if SEQUENTIAL.match(cell):
                    found.add(unit_of(sink))
                else:
                    found |= owners_of(sink)
        owners[name] = frozenset(found)
        return owners[name]

    kinds = collections.Counter()
    counts = collections.Counter()
    units = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    total = 0.0
    for name, (cell, internal, switching, leakage, watts) in power.items():
        total += watts
        if cell.startswith(("FILLER", "TAP", "DECAP")):
            kind = "fill and taps"
        elif cell.startswith(("fakeregfile", "fakeram", "vpu_pair")):
            kind = f"macro {cell}"
        elif name.startswith("hold"):
            kind = "hold buffers"
        elif REPAIR.match(name):
            kind = "repair buffers"
        elif cell.startswith("ICG") or CLOCK_TREE.search(name):
            kind = "clock tree (buffers and gates)"
        elif SEQUENTIAL.match(cell):
            kind = "registers"
            units[unit_of(name)][0] += 1
            units[unit_of(name)][1] += watts
        else:
            kind = "combinational logic"
            found = owners_of(name) or {"(none)"}
            for unit in found:
                units[unit][2] += 1.0 / len(found)
                units[unit][3] += watts / len(found)
        kinds[kind] += watts
        counts[kind] += 1

    print(f"power_breakdown: {args.title} total {total * 1e3:.3f} mW in {len(power)} instances")
    print("power_breakdown: by kind")
    for kind, watts in kinds.most_common():
        print(f"  {kind:40s} {counts[kind]:7d} {watts * 1e3:9.3f} mW {100 * watts / total:6.2f} %")

    # Macro clock pins by port
    if args.activity:
        rates = {}
        pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
        with open(args.activity) as activity:
            for line in activity:
                match = pattern.match(line)
                if match:
                    rates[match.group(1)] = float(match.group(2))
        energies = {}
        for item in args.clock_energy:
            key, value = item.split("=")
            cell, pin = key.split(":")
            energies.setdefault(cell, {})[pin] = float(value) * 1e-12
        print("power_breakdown: macro clock pins (transitions/s x energy of the view)")
        for name, (cell, *_rest, watts) in sorted(power.items()):
            for pin, energy in energies.get(cell, {}).items():
                net = f"{name}.{pin}"
                if net not in rates:
                    fail(f"no activity for {name}/{pin}")
                print(f"  {name:30s} {pin:6s} {rates[net]:10.4g} /s {rates[net] * energy * 1e3:8.3f} mW of {watts * 1e3:.3f} mW")

    print("power_breakdown: by unit (registers, and combinational logic by the registers it feeds)")
    for unit, (registers, register_watts, cells, logic_watts) in sorted(
            units.items(), key=lambda item: -(item[1][1] + item[1][3])):
        combined = register_watts + logic_watts
        if combined * 1e3 < 0.005:
            continue
        print(f"  {unit:40s} {registers:6d} {register_watts * 1e3:8.3f} mW {cells:8.0f} {logic_watts * 1e3:8.3f} mW"
              f" {100 * combined / total:6.2f} %")


if __name__ == "__main__":
    main()
