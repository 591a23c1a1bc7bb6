"""Integrator checks of the hand-off"""

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import klayout.db as db

MODES = ["func", "shift", "capture"]
CORNERS = ["SS", "TT", "FF"]
CHECKS = ["layout", "ports", "sdc", "chains"]


def arguments():
    parser = argparse.ArgumentParser(description="Check each level's hand-off files against one another.")
    parser.add_argument("--handoff", default="build/handoff", help="hand-off folder")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--logs", default="build/handoff_check", help="folder for the timing sessions' logs")
    parser.add_argument("--only", default=",".join(CHECKS), help="checks to run, of " + ", ".join(CHECKS))
    parser.add_argument("--timer", default="sta", help="OpenSTA command for the constraint check")
    parser.add_argument("levels", nargs="*")
    return parser.parse_args()


class Report:
    def __init__(self):
        self.failed = []

    def check(self, name, problems, passed):
        if problems:
            self.failed.append(name)
            print(f"check_handoff: FAIL {name}: {len(problems)} problems")
            for problem in problems[:20]:
                print(f"    {problem}")
            if len(problems) > 20:
                print(f"    and {len(problems) - 20} more")
        else:
            print(f"check_handoff: pass {name}: {passed}")


# LEF abstract

def read_lef(path):
    with open(path) as source:
        words = re.sub(r"#[^\n]*", "", source.read()).split()
    macro = {"pins": {}, "obstructions": [], "origin": (0.0, 0.0)}
    pin_name = None
    layer = None
    in_obstructions = False
    for position, word in enumerate(words):
        following = words[position + 1] if position + 1 < len(words) else ""
        if word == "MACRO":
            macro["name"] = following
        elif word == "ORIGIN" and pin_name is None:
            macro["origin"] = (float(following), float(words[position + 2]))
        elif word == "SIZE":
            macro["size"] = (float(following), float(words[position + 3]))
        elif word == "PIN":
            pin_name = following
            macro["pins"][pin_name] = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
        elif word == "DIRECTION" and pin_name:
            macro["pins"][pin_name]["direction"] = following
        elif word == "USE" and pin_name:
            macro["pins"][pin_name]["use"] = following
        elif word == "OBS":
            in_obstructions = True
        elif word == "LAYER":
            layer = following
        elif word == "RECT":
            values = words[position + 1:position + 7]
            if values[0] == "MASK":
                values = values[2:]
            box = tuple(float(value) for value in values[:4])
            if in_obstructions:
                macro["obstructions"].append((layer, box))
            elif pin_name:
                macro["pins"][pin_name]["shapes"].append((layer, box))
        elif word == "END":
            if in_obstructions:
                in_obstructions = False
            elif pin_name and following == pin_name:
                pin_name = None
    return macro


# Layer map of the technology

def read_layer_map(path):
    with open(path) as source:
        text = source.read()
    layers = {}
    for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        layers[name] = (int(number), int(datatype))
    return layers


def metal_layers(layers):
    return sorted((name for name in layers if re.fullmatch(r"M\d+", name)), key=lambda name: int(name[1:]))


class Abstract:
    """A level's LEF beside its GDS"""

    def __init__(self, level, folder, tech):
        self.level = level
        self.lef = read_lef(os.path.join(folder, f"{level}.lef"))
        self.layers = read_layer_map(tech)
        self.metals = metal_layers(self.layers)
        self.layout = db.Layout()
        self.layout.read(os.path.join(folder, f"{level}.gds"))
        self.top = self.layout.cell(self.lef.get("name", level))
        self.unit = self.layout.dbu

        # The cells placed in the top cell, whose metal is not the level's own
        self.placed = [cell.cell_index() for cell in self.layout.each_cell()
                       if cell.cell_index() != self.top.cell_index() and not cell.name.upper().startswith("VIA")]

    def box(self, box):
        return db.Box(*(round(value / self.unit) for value in box))

    def index(self, name):
        return self.layout.find_layer(*self.layers[name]) if name in self.layers else None

    def metal_indexes(self, metal):
        return [index for index in (self.index(metal), self.index(metal + ".PIN")) if index is not None]

    def outline(self, report):
        # Texts have no extent and are left out, because the kit's cells
        # carry supply labels outside their own outlines
        width, height = self.lef["size"]
        x, y = self.lef["origin"]
        outline = self.box((-x, -y, width - x, height - y))
        extent = db.Box()
        reaches = []
        for index in self.layout.layer_indexes():
            reach = drawn_extent(self.layout, self.top, index, outline)
            extent += reach
            if not reach.empty() and not reach.inside(outline):
                reaches.append(f"GDS layer {self.layout.get_info(index)} reaches {reach.to_dtype(self.unit)}")
        problems = []
        if extent != outline:
            problems = [f"LEF outline {outline.to_dtype(self.unit)} against the GDS bounding box "
                        f"{extent.to_dtype(self.unit)}"] + reaches
        report.check(f"{self.level} outline", problems, f"{width} x {height} um, equal to the GDS cell's bounding box")

    def nets(self):
        # Connect the top cell's own metal and vias, named by its labels
        shapes = db.RecursiveShapeIterator(self.layout, self.top, [])
        shapes.unselect_cells(self.placed)
        netlist = db.LayoutToNetlist(shapes)
        conductors = {}
        for metal in self.metals:
            if self.index(metal) is None:
                continue
            region = netlist.make_polygon_layer(self.index(metal), metal)
            netlist.connect(region)
            if self.index(metal + ".PIN") is not None:
                pins = netlist.make_polygon_layer(self.index(metal + ".PIN"), metal + ".PIN")
                netlist.connect(pins)
                netlist.connect(region, pins)
            if self.index(metal + ".LABEL") is not None:
                labels = netlist.make_text_layer(self.index(metal + ".LABEL"), metal + ".LABEL")
                netlist.connect(region, labels)
            conductors[metal] = region
        for number in range(1, len(self.metals)):
            lower, upper = f"M{number}", f"M{number + 1}"
            if self.index(f"V{number}") is None or lower not in conductors or upper not in conductors:
                continue
            via = netlist.make_polygon_layer(self.index(f"V{number}"), f"V{number}")
            netlist.connect(via)
            netlist.connect(conductors[lower], via)
            netlist.connect(via, conductors[upper])
        netlist.extract_netlist()
        return netlist, conductors

    def pins(self, report):
        netlist, conductors = self.nets()

        # Find metal of the same layer under every shape, on the pin's own net
        problems = []
        shape_count = 0
        for name, pin in sorted(self.lef["pins"].items()):
            for layer, box in pin["shapes"]:
                shape_count += 1
                if layer not in conductors:
                    problems.append(f"{name}: no metal of {layer} in the GDS")
                    continue
                area = db.Region(self.box(box))
                metal = db.Region()
                for index in self.metal_indexes(layer):
                    shapes = db.RecursiveShapeIterator(self.layout, self.top, index, area.bbox(), True)
                    shapes.unselect_cells(self.placed)
                    metal += db.Region(shapes)
                if not (area - metal).is_empty():
                    problems.append(f"{name}: {layer} {box} is not covered by GDS metal")
                    continue
                net = netlist.probe_net(conductors[layer], self.box(box).center())
                net_name = net.expanded_name() if net else "nothing"
                if net_name != name:
                    problems.append(f"{name}: {layer} {box} lies on the GDS net {net_name}")

        # Find a LEF pin for every pin label of the top cell
        labelled = set()
        for metal in self.metals:
            if self.index(metal + ".LABEL") is None:
                continue
            for shape in self.top.shapes(self.index(metal + ".LABEL")).each(db.Shapes.STexts):
                labelled.add(shape.text_string)
                if shape.text_string not in self.lef["pins"]:
                    problems.append(f"GDS label {shape.text_string} on {metal} has no LEF pin")
        report.check(f"{self.level} pins", problems,
                     f"{shape_count} shapes of {len(self.lef['pins'])} LEF pins on GDS metal of their own nets, "
                     f"{len(labelled)} GDS labels")

    def obstructions(self, report):
        problems = []
        for metal in self.metals:
            reach = db.Box()
            for index in self.metal_indexes(metal):
                reach += self.top.bbox_per_layer(index)
            if reach.empty():
                continue

            # Cover the layer with its obstructions and pin shapes, and flatten
            # its metal only where the cover leaves part of its extent open
            cover = db.Region([self.box(box) for layer, box in self.lef["obstructions"] if layer == metal])
            cover += db.Region([self.box(box) for pin in self.lef["pins"].values()
                                for layer, box in pin["shapes"] if layer == metal])
            if (db.Region(reach) - cover).is_empty():
                continue
            drawn = db.Region()
            for index in self.metal_indexes(metal):
                drawn += db.Region(self.top.begin_shapes_rec(index))
            outside = drawn - cover
            if not outside.is_empty():
                problems.append(f"{metal}: {outside.count()} GDS shapes outside the LEF, "
                                f"spanning {outside.bbox().to_dtype(self.unit)}")
        report.check(f"{self.level} obstructions", problems,
                     f"the GDS metal of {len(self.metals)} layers lies within the LEF's pins and obstructions")


def layout_checks(level, folder, tech, report):
    abstract = Abstract(level, folder, tech)
    if abstract.top is None:
        report.check(f"{level} layout", [f"the GDS has no cell {abstract.lef.get('name')}"], "")
        return
    abstract.outline(report)
    abstract.pins(report)
    abstract.obstructions(report)


def drawn_extent(layout, top, index, outline):
    # Search for shapes only outside the outline, where the layer reaches
    reach = top.bbox_per_layer(index)
    if reach.empty() or reach.inside(outline):
        return reach
    extent = reach & outline
    bands = [db.Box(reach.left, reach.bottom, reach.right, outline.bottom),
             db.Box(reach.left, outline.top, reach.right, reach.top),
             db.Box(reach.left, reach.bottom, outline.left, reach.top),
             db.Box(outline.right, reach.bottom, reach.right, reach.top)]
    for band in bands:
        if band.width() <= 0 or band.height() <= 0:
            continue
        shapes = db.RecursiveShapeIterator(layout, top, index, band, True)
        while not shapes.at_end():
            if not shapes.shape().is_text():
                extent += shapes.shape().bbox().transformed(shapes.trans())
            shapes.next()
    return extent


# Ports of the netlist, the Liberty views and the LEF

def netlist_ports(path, module):
    ports = {}
    inside = False
    with open(path) as source:
        for line in source:
            if re.match(rf"\s*module\s+{re.escape(module)}\b", line):
                inside = True
            elif inside:
                match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", line)
                if match:
                    direction, msb, lsb, name = match.groups()
                    bits = None if msb is None else (int(msb), int(lsb))
                    ports[name.lstrip("\\")] = (direction, bits)
                elif re.match(r"\s*(wire|endmodule)\b", line) or re.match(r"\s*\w+\s+\S+\s*\(", line):
                    break
    return ports


def port_bits(ports):
    bits = {}
    for name, (direction, width) in ports.items():
        if width is None:
            bits[name] = direction
        else:
            step = 1 if width[1] >= width[0] else -1
            for bit in range(width[0], width[1] + step, step):
                bits[f"{name}[{bit}]"] = direction
    return bits


def liberty_ports(path, cell_name):
    with open(path) as source:
        text = re.sub(r"/\*.*?\*/", "", source.read(), flags=re.S)
    token = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|\}|(\w+)\s*:\s*"?([^;"]*)"?\s*;')
    stack = []
    types = {}
    ports = {}
    for match in token.finditer(text):
        if match.group(1):
            stack.append((match.group(1), match.group(2).strip(), {}))
        elif match.group(0) == "}":
            if not stack:
                continue
            kind, name, attributes = stack.pop()
            parents = [entry[0] for entry in stack]
            if kind == "type" and parents == ["library"]:
                types[name] = attributes
            elif kind in ("pin", "bus") and parents == ["library", "cell"] and stack[-1][1] == cell_name:
                ports[name] = (kind, attributes)
        elif stack:
            stack[-1][2][match.group(3)] = match.group(4).strip()
    result = {}
    for name, (kind, attributes) in ports.items():
        direction = attributes.get("direction", "")
        if kind == "bus":
            bus_type = types.get(attributes.get("bus_type", ""), {})
            bits = (int(bus_type.get("bit_from", -1)), int(bus_type.get("bit_to", -1)))
            result[name] = (direction, bits, int(bus_type.get("bit_width", 0)))
        else:
            result[name] = (direction, None, 1)
    return result


def port_checks(level, folder, report):
    ports = netlist_ports(os.path.join(folder, f"{level}.v"), level)
    if not ports:
        report.check(f"{level} netlist", [f"no ports of module {level} in {level}.v"], "")
        return

    # Compare each Liberty view with the netlist's ports
    for corner in CORNERS:
        view = liberty_ports(os.path.join(folder, f"{level}_{corner}.lib"), level)
        problems = []
        for name, (direction, bits) in sorted(ports.items()):
            if name not in view:
                problems.append(f"{name}: no pin or bus in the Liberty")
                continue
            view_direction, view_bits, width = view[name]
            if view_direction != direction:
                problems.append(f"{name}: {view_direction} in the Liberty, {direction} in the netlist")
            if view_bits != bits:
                problems.append(f"{name}: bits {view_bits} in the Liberty, {bits} in the netlist")
            elif bits is not None and width != abs(bits[0] - bits[1]) + 1:
                problems.append(f"{name}: bit_width {width} for bits {bits}")
        for name in sorted(set(view) - set(ports)):
            problems.append(f"{name}: in the Liberty, not in the netlist")
        report.check(f"{level} liberty {corner}", problems,
                     f"{len(ports)} ports of the netlist, with their directions and widths")

    # Compare the LEF's signal pins with the port bits
    lef = read_lef(os.path.join(folder, f"{level}.lef"))
    signals = {name: pin["direction"].lower() for name, pin in lef["pins"].items()
               if pin["use"] not in ("POWER", "GROUND")}
    bits = port_bits(ports)
    problems = [f"{name}: {direction} in the LEF, {bits.get(name, 'missing')} in the netlist"
                for name, direction in sorted(signals.items()) if bits.get(name) != direction]
    problems += [f"{name}: no LEF pin" for name in sorted(set(bits) - set(signals))]
    report.check(f"{level} lef pins", problems, f"{len(bits)} port bits, with their directions")


# Constraints in a fresh timing session, one a mode

def sdc_text(path):
    # A standalone file sources nothing and names no absolute path, which
    # would read on this machine alone
    problems = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if re.match(r"\s*source\b", line):
                problems.append(f"line {number} sources a file: {line.strip()}")
            elif re.search(r"(^|[\s{\"\[])/[\w.-]+/", line):
                problems.append(f"line {number} names an absolute path: {line.strip()[:100]}")
    return problems


def sdc_session(level, mode, handoff, logs, timer):
    path = os.path.join(handoff, level, f"{level}_{mode}.sdc")
    if not os.path.isfile(path):
        return mode, [f"{path} is missing"], []
    log = os.path.join(logs, f"{level}_{mode}.log")
    environment = dict(os.environ, LEVEL=level, MODE=mode, HANDOFF=handoff)
    with open(log, "w") as out:
        status = subprocess.call([timer, "-no_init", "-no_splash", "-exit", "scripts/check_handoff_sdc.tcl"],
                                 stdout=out, stderr=subprocess.STDOUT, env=environment)
    with open(log) as source:
        lines = source.read().splitlines()

    # Count only what follows the kit's Liberty, which warns of its own
    # tables (STA 1212) whatever the hand-off holds
    start = next((number for number, line in enumerate(lines) if line.startswith("check_handoff_sdc: kit read")), 0)
    problems = sdc_text(path)
    problems += [line for line in lines[start:] if re.match(r"(Warning|Error)\b", line, re.I)]
    if status != 0 or not any(line.startswith("check_handoff_sdc: read") for line in lines):
        problems.append(f"the session ended with status {status} before the constraints were read (see {log})")
    slacks = [line for line in lines if line.startswith("worst slack")]
    return mode, problems, slacks


def sdc_checks(level, handoff, logs, timer, report):
    os.makedirs(logs, exist_ok=True)
    with ThreadPoolExecutor(max_workers=len(MODES)) as pool:
        results = list(pool.map(lambda mode: sdc_session(level, mode, handoff, logs, timer), MODES))
    for mode, problems, slacks in results:
        report.check(f"{level} sdc {mode}", problems,
                     f"no warning or error in a fresh session ({', '.join(slacks)} ps)")


# Chain and phase definitions

def chain_checks(handoff, report):
    path = os.path.join(handoff, "scan_chains.json")
    if not os.path.isfile(path):
        report.check("chains", [f"{path} is missing"], "")
        return
    with open(path) as source:
        chains = json.load(source)
    problems = []
    for key in ("clk_period_ns", "shift_period_clk_cycles", "phases", "capture_order", "chains", "levels"):
        if key not in chains:
            problems.append(f"no {key}")
    if problems:
        report.check("chains", problems, "")
        return
    for level, netlist in chains.get("netlists", {}).items():
        if not netlist.endswith(".finish.v"):
            problems.append(f"traced in {netlist}, not in the finished netlist")

    # Check one scan_mark offset for each phase, within one shift period
    period = chains["shift_period_clk_cycles"]
    phases = {phase["phase"]: phase for phase in chains["phases"]}
    offsets = [phase.get("clk_cycles_after_mark") for phase in chains["phases"]]
    if None in offsets or sorted(offsets) != list(range(period)):
        problems.append(f"scan_mark offsets {offsets} do not cover 0 to {period - 1} clk cycles once each")
    domains = {phase["domain"] for phase in chains["phases"]}
    if sorted(chains["capture_order"]) != sorted(domains):
        problems.append(f"capture order {chains['capture_order']} against the domains {sorted(domains)}")

    # Check each chain's ports, phase, length and inversion parity
    top = netlist_ports(os.path.join(handoff, "conure_vpu", "conure_vpu.v"), "conure_vpu")
    top_bits = port_bits(top) if top else {}
    required = ("bit", "scan_in", "scan_out", "phase", "domain", "length", "flops", "links", "inversions", "inverts",
                "level", "level_bit")
    level_chains = {(level, entry["bit"]): entry for level, entries in chains["levels"].items() for entry in entries}
    for chain in chains["chains"]:
        missing = [key for key in required if key not in chain]
        if missing:
            problems.append(f"chain {chain.get('bit')}: no {', '.join(missing)}")
            continue
        label = f"chain {chain['bit']}"
        if top_bits and (top_bits.get(chain["scan_in"]) != "input" or top_bits.get(chain["scan_out"]) != "output"):
            problems.append(f"{label}: {chain['scan_in']} or {chain['scan_out']} is no port of conure_vpu")
        phase = phases.get(chain["phase"])
        if phase is None or not phase["scan_bits"][0] <= chain["bit"] <= phase["scan_bits"][1]:
            problems.append(f"{label}: phase {chain['phase']} does not hold bit {chain['bit']}")
        if len(chain["flops"]) != chain["length"]:
            problems.append(f"{label}: {len(chain['flops'])} flops for length {chain['length']}")
        if chain["inversions"] != chain["length"] + sum(chain["links"]):
            problems.append(f"{label}: {chain['inversions']} inversions for {chain['length']} flops "
                            f"and {sum(chain['links'])} inverters")
        if chain["inverts"] != (chain["inversions"] % 2 == 1):
            problems.append(f"{label}: inverts {chain['inverts']} with {chain['inversions']} inversions")
        prefix = "" if chain["domain"] == "top" else chain["domain"] + "/"
        entry = level_chains.get((chain["level"], chain["level_bit"]))
        if entry is None or [prefix + flop for flop in entry["flops"]] != chain["flops"]:
            problems.append(f"{label}: its flops differ from chain {chain['level_bit']} of {chain['level']}")
    bits = sorted(chain.get("bit") for chain in chains["chains"])
    if top_bits and bits != list(range(len([name for name in top_bits if name.startswith("scan_in[")]))):
        problems.append(f"chain bits {bits[:3]}... do not match the scan_in ports")

    # Check that every scan flop of each level's netlist is on a chain once
    for level, level_chains in chains["levels"].items():
        netlist = os.path.join(handoff, level, f"{level}.v")
        if not os.path.isfile(netlist):
            continue
        flops = scan_flops(netlist)
        listed = [flop for chain in level_chains for flop in chain["flops"]]
        if sorted(listed) != sorted(flops):
            problems.append(f"{level}: {len(listed)} flops on chains, {len(flops)} scan flops in {level}.v, "
                            f"{len(set(listed) ^ set(flops))} differ")
    report.check("chains", problems,
                 f"{len(chains['chains'])} chains with ports, phase, length, order and inversion parity, "
                 f"capture order and scan_mark offsets")


def scan_flops(path):
    flops = []
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*(SDF\w+)\s+(\\\S+|\w+)\s*\(", line)
            if match:
                flops.append(match.group(2).lstrip("\\"))
    return flops


def main():
    args = arguments()
    only = args.only.split(",")
    report = Report()
    for level in args.levels:
        folder = os.path.join(args.handoff, level)
        if "layout" in only:
            layout_checks(level, folder, args.tech, report)
        if "ports" in only:
            port_checks(level, folder, report)
        if "sdc" in only:
            sdc_checks(level, args.handoff, args.logs, args.timer, report)
    if "chains" in only:
        chain_checks(args.handoff, report)
    if report.failed:
        print(f"check_handoff: {len(report.failed)} checks failed: {', '.join(report.failed)}")
        sys.exit(1)
    print("check_handoff: every check passed")


if __name__ == "__main__":
    main()
