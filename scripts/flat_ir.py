"""Flat IR drop of the strip"""

import argparse
import fnmatch
import json
import math
import os
import re
import sys
import time
import tomllib
from collections import defaultdict

import numpy as np
import scipy.sparse as sparse
import scipy.sparse.csgraph as csgraph
import scipy.sparse.linalg as linalg

NETS = ("VDD", "VSS")
SUPPLY = 0.63
BUDGET_PCT = 2.4
PARTITION = "vpu_pair"
BUCKET = 2000

# Sign-off runs of each case: top run, partition run, sources
CASES = {
    "func": ("conure_vpu", "vpu_pair", None),
    "shift": ("conure_vpu_shift", "vpu_pair_shift", None),
    "single": ("conure_vpu", "vpu_pair", "signoff/conure_vpu_single_power.toml"),
}
SINGLE_RUN = "conure_vpu_single"
DECIDING = ("func", "shift")


class Failure(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="Solve the supply grid of the top and its partitions as one network.")
    parser.add_argument("--top-dump", default="build/verify/flat_ir/conure_vpu.dump")
    parser.add_argument("--partition-dump", default="build/verify/flat_ir/vpu_pair.dump")
    parser.add_argument("--signoff", default="build/signoff", help="folder of the sign-off runs")
    parser.add_argument("--flow", default="build/flow", help="folder of the finished layouts")
    parser.add_argument("--func-sources", default="signoff/conure_vpu_func_power.toml",
                        help="include whose points are checked against the top func run's source boxes")
    parser.add_argument("--case", action="append", choices=sorted(CASES), help="case to solve (default: all)")
    parser.add_argument("--cut", action="append", default=[], metavar="LAYER:X1,Y1,X2,Y2",
                        help="remove the shapes and vias of a layer inside a box in um (repeatable)")
    parser.add_argument("--set-power", action="append", default=[], metavar="GLOB=WATTS",
                        help="set the power of the matching instances of every partition (repeatable)")
    parser.add_argument("--extra-power", action="append", default=[], metavar="GLOB=WATTS",
                        help="add power to the matching instances of every partition (repeatable)")
    parser.add_argument("--macro-entry", choices=("landings", "tied"), default="landings",
                        help="where a macro's current enters: evenly over the vias on its pins, or at one node "
                             "tied to the centre of each pin shape as in sign-off")
    parser.add_argument("--decide", action="append", default=[], choices=sorted(CASES),
                        help="let a reported-only case decide the exit status too (repeatable)")
    parser.add_argument("--no-calibration", action="store_true", help="skip the solves of each level alone")
    parser.add_argument("--out", default="build/verify/flat_ir", help="folder of the summary and results")
    return parser.parse_args()


# Inputs

def read_dump(path):
    """Units, outline, layers, supply shapes, vias, instances and rows of one level."""
    if not os.path.exists(path):
        raise Failure(f"no dump {path}")
    level = {"layers": {}, "wire": defaultdict(list), "pin": defaultdict(list), "via": defaultdict(list),
             "inst": [], "row": [], "master": {}, "macropin": defaultdict(list)}
    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "source":
                    level["source"] = fields[1]
                elif kind == "unit":
                    level["dbu"] = int(fields[1])
                    level["die"] = tuple(int(value) for value in fields[2:6])
                elif kind == "layer":
                    level["layers"][fields[1]] = (fields[2], fields[3], int(fields[4]), int(fields[5]))
                elif kind in ("wire", "pin"):
                    level[kind][fields[1]].append((fields[2], *(int(value) for value in fields[3:7])))
                elif kind == "via":
                    x, y = int(fields[2]), int(fields[3])
                    extent = tuple(int(value) for value in fields[8:12])
                    level["via"][fields[1]].append((x, y, fields[4], fields[5], fields[6], int(fields[7]), extent))
                elif kind == "inst":
                    box = tuple(int(value) for value in fields[6:10])
                    level["inst"].append((fields[1], fields[2], fields[5], box, fields[10] == "1"))
                elif kind == "master":
                    level["master"][fields[1]] = (int(fields[2]), int(fields[3]))
                elif kind == "macropin":
                    level["macropin"][fields[1], fields[2]].append((fields[3], *(int(value) for value in fields[4:8])))
                elif kind == "row":
                    level["row"].append((fields[1], fields[3], tuple(int(value) for value in fields[4:8])))
                else:
                    raise ValueError(kind)
            except (ValueError, IndexError) as error:
                raise Failure(f"{path}:{number}: unparsed line ({error})")
    if "dbu" not in level or not level["inst"]:
        raise Failure(f"{path}: no units or no instances")
    return level


def tcl_line(text, path, name):
    match = re.search(rf"^set ::so::{name} (.*)$", text, re.M)
    if not match:
        raise Failure(f"{path}: no ::so::{name} line")
    return match.group(1)


def read_ir_run(run_dir, net):
    """Sheet and cut resistances, supply, instance powers and source boxes of one sign-off IR run."""
    path = os.path.join(run_dir, "ir", f"{net}.tcl")
    if not os.path.exists(path):
        raise Failure(f"no sign-off IR script {path}")
    text = open(path).read()
    if tcl_line(text, path, "net").strip('"') != net:
        raise Failure(f"{path}: not the run of {net}")

    line = tcl_line(text, path, "ohms")
    tokens = re.findall(r'"([^"]*)"', line)
    if not line.startswith("[list ") or len(tokens) % 2 or len(tokens) < 4:
        raise Failure(f"{path}: ::so::ohms unparsed")
    ohms = {layer: float(value) for layer, value in zip(tokens[::2], tokens[1::2])}

    volts = float(tcl_line(text, path, "volts").strip('"'))

    line = tcl_line(text, path, "watts")
    tokens = [re.sub(r"\\(.)", r"\1", token) for token in re.findall(r'"((?:[^"\\]|\\.)*)"', line)]
    if not line.startswith("[list ") or len(tokens) % 2 or len(re.findall(r'(?<!\\)"', line)) != 2 * len(tokens):
        raise Failure(f"{path}: ::so::watts unparsed")
    watts = {name: float(value) for name, value in zip(tokens[::2], tokens[1::2])}

    line = tcl_line(text, path, "sources")
    pattern = r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]'
    sources = [(layer, tuple(int(value) for value in box)) for layer, *box in re.findall(pattern, line)]
    if not sources or line.count("[list ") != 1 + 2 * len(sources):
        raise Failure(f"{path}: ::so::sources unparsed")
    return {"path": path, "ohms": ohms, "volts": volts, "watts": watts, "sources": sources}


def read_report(run_dir):
    """Sign-off IR figure of a run, with each rail's own where the report gives it."""
    path = os.path.join(run_dir, "report.json")
    if not os.path.exists(path):
        return None
    report = json.load(open(path))
    figure = report.get("figures", {}).get("ir_drop_pct")
    rails = {}
    steps = [value["ir"] for value in report.values() if isinstance(value, dict) and isinstance(value.get("ir"), dict)]
    for item in (steps[0] if steps else {}).get("items", []):
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        value = re.match(r"([\d.]+) %", item.get("text", ""))
        if match and value:
            rails[match.group(1)] = float(value.group(1))
    return {"pct": figure, "rails": rails, "path": path}


def read_toml_points(path, net):
    if not os.path.exists(path):
        raise Failure(f"no power include {path}")
    data = tomllib.load(open(path, "rb"))
    try:
        points = data["power"]["sources"][net]
    except KeyError:
        raise Failure(f"{path}: no [power.sources] {net}")
    return [(layer, x, y) for layer, x, y in points]


# Geometry

def placement(die, box, orient):
    """Map from a partition's own coordinates into the top's."""
    width, height = die[2] - die[0], die[3] - die[1]
    if (box[2] - box[0], box[3] - box[1]) != (width, height):
        raise Failure(f"partition outline {box} does not match its die {die}")
    if orient not in ("R0", "MY", "MX", "R180"):
        raise Failure(f"partition orientation {orient} is not handled")
    flip_x = orient in ("MY", "R180")
    flip_y = orient in ("MX", "R180")

    def point(x, y):
        x, y = x - die[0], y - die[1]
        return (box[0] + (width - x if flip_x else x), box[1] + (height - y if flip_y else y))

    def rect(x1, y1, x2, y2):
        ax, ay = point(x1, y1)
        bx, by = point(x2, y2)
        return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))

    def extent(x1, y1, x2, y2):
        if flip_x:
            x1, x2 = -x2, -x1
        if flip_y:
            y1, y2 = -y2, -y1
        return (x1, y1, x2, y2)

    return point, rect, extent


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def parse_cut(text):
    match = re.fullmatch(r"(\w+):(-?[\d.]+),(-?[\d.]+),(-?[\d.]+),(-?[\d.]+)", text)
    if not match:
        raise Failure(f"--cut {text}: not LAYER:X1,Y1,X2,Y2")
    box = [round(float(value) * 1000) for value in match.groups()[1:]]
    return match.group(1), (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))


def parse_extra(text, option="--extra-power"):
    match = re.fullmatch(r"([^=]+)=([\d.eE+-]+)", text)
    if not match:
        raise Failure(f"{option} {text}: not GLOB=WATTS")
    return match.group(1), float(match.group(2)), option


# Network

class Network:
    """Resistive network of one rail, built from shapes, vias, loads and sources."""

    def __init__(self, net, layers, ohms):
        self.net = net
        self.layers = layers
        self.ohms = ohms
        self.boxes = []
        self.shape_layer = []
        self.shape_owner = []
        self.shape_macro = []
        self.index = defaultdict(list)
        self.requests = []
        self.points = {}
        self.vias = []
        self.joins = []
        self.loads = []
        self.load_names = {}
        self.sources = []
        self.removed = 0
        self.macro_entry = "landings"

    def pitch(self, layer):
        """Nodes on a shape closer than this are one node, as in the sign-off solver."""
        return min(10000, 10 * max(1, self.layers[layer][2]))

    def add_shapes(self, shapes, owner, macro=None):
        for layer, x1, y1, x2, y2 in shapes:
            if layer not in self.ohms or self.layers.get(layer, ("",))[0] != "ROUTING":
                raise Failure(f"{self.net}: shape on {layer}, which has no sheet resistance")
            if x2 <= x1 or y2 <= y1:
                continue
            self.boxes.append((x1, y1, x2, y2))
            self.shape_layer.append(layer)
            self.shape_owner.append(owner)
            self.shape_macro.append(macro)

    def remove(self, cuts):
        keep = [index for index, box in enumerate(self.boxes)
                if not any(layer == self.shape_layer[index] and overlap(box, area) for layer, area in cuts)]
        self.removed += len(self.boxes) - len(keep)
        self.boxes = [self.boxes[index] for index in keep]
        self.shape_layer = [self.shape_layer[index] for index in keep]
        self.shape_owner = [self.shape_owner[index] for index in keep]
        self.shape_macro = [self.shape_macro[index] for index in keep]

    def merge_shapes(self):
        """Drop shapes that another of the same layer covers, and join the rest where they touch."""
        buckets = defaultdict(list)
        for index, box in enumerate(self.boxes):
            for key in bucket_keys(self.shape_layer[index], box):
                buckets[key].append(index)
        pairs = set()
        for members in buckets.values():
            for position, first in enumerate(members):
                for second in members[position + 1:]:
                    pairs.add((first, second))
        covered = set()
        touching = []
        for first, second in sorted(pairs):
            a, b = self.boxes[first], self.boxes[second]
            if not overlap(a, b):
                continue
            if contains(b, a) and second not in covered:
                covered.add(first)
                self.shape_macro[second] = self.shape_macro[second] or self.shape_macro[first]
            elif contains(a, b):
                covered.add(second)
                self.shape_macro[first] = self.shape_macro[first] or self.shape_macro[second]
            else:
                touching.append((first, second))
        keep = [index for index in range(len(self.boxes)) if index not in covered]
        renumber = {old: new for new, old in enumerate(keep)}
        self.boxes = [self.boxes[index] for index in keep]
        self.shape_layer = [self.shape_layer[index] for index in keep]
        self.shape_owner = [self.shape_owner[index] for index in keep]
        self.shape_macro = [self.shape_macro[index] for index in keep]
        for index, box in enumerate(self.boxes):
            for key in bucket_keys(self.shape_layer[index], box):
                self.index[key].append(index)
        for first, second in touching:
            if first in covered or second in covered:
                continue
            a, b = self.boxes[renumber[first]], self.boxes[renumber[second]]
            x = (max(a[0], b[0]) + min(a[2], b[2])) // 2
            y = (max(a[1], b[1]) + min(a[3], b[3])) // 2
            self.joins.append((self.on_shape(renumber[first], x, y), self.on_shape(renumber[second], x, y)))
        return len(covered)

    def shape_at(self, layer, x, y):
        for index in self.index.get((layer, x // BUCKET, y // BUCKET), ()):
            if inside(self.boxes[index], x, y):
                return index
        return None

    def on_shape(self, shape, x, y):
        box = self.boxes[shape]
        along = 0 if box[2] - box[0] >= box[3] - box[1] else 1
        self.requests.append((shape, (x, y)[along]))
        return len(self.requests) - 1

    def attach(self, layer, x, y, point_ok):
        """Request a node on the shape of a layer under a point, or a bare point node."""
        shape = self.shape_at(layer, x, y)
        if shape is not None:
            return self.on_shape(shape, x, y)
        if not point_ok:
            return None
        key = (layer, x, y)
        if key not in self.points:
            self.requests.append((-1 - len(self.points), 0))
            self.points[key] = len(self.requests) - 1
        return self.points[key]

    def add_vias(self, vias, owner, cuts):
        """Join both ends of every via, with long arrays split into pieces along their length."""
        for x, y, bottom, top, cut, count, extent in vias:
            if any(inside(area, x, y) and name in (cut, bottom, top) for name, area in cuts):
                self.removed += 1
                continue
            if cut not in self.ohms:
                raise Failure(f"{self.net}: via on {cut}, which has no cut resistance")
            length_x, length_y = extent[2] - extent[0], extent[3] - extent[1]
            pieces = max(1, min(count, math.ceil(max(length_x, length_y) / self.pitch(bottom))))
            for piece in range(pieces):
                fraction = (piece + 0.5) / pieces
                if pieces == 1:
                    px, py = x, y
                elif length_x >= length_y:
                    px, py = x + round(extent[0] + fraction * length_x), y + (extent[1] + extent[3]) // 2
                else:
                    px, py = x + (extent[0] + extent[2]) // 2, y + round(extent[1] + fraction * length_y)
                lower = self.attach(bottom, px, py, True)
                upper = self.attach(top, px, py, True)
                self.vias.append((lower, upper, self.ohms[cut] * pieces / count, owner))

    def landings(self):
        """Places where each macro's current enters: the lower ends of the vias on its pins, or one
        node that joins the centres of all its pin shapes, as in sign-off's solver."""
        found = defaultdict(list)
        if self.macro_entry == "tied":
            for shape, label in enumerate(self.shape_macro):
                if label:
                    box = self.boxes[shape]
                    centre = self.on_shape(shape, (box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
                    if found[label]:
                        self.joins.append((found[label][0], centre))
                    else:
                        found[label].append(centre)
            return found
        for lower, _, _, _ in self.vias:
            shape = self.requests[lower][0]
            if shape >= 0 and self.shape_macro[shape]:
                found[self.shape_macro[shape]].append(lower)
        return found

    def add_load(self, request, amps, name):
        self.loads.append((request, amps))
        if request is not None:
            self.load_names.setdefault(request, []).append((amps, name))

    def solve(self):
        """Nodes, conductance matrix and drops; raises on an unsolved network."""
        started = time.time()

        # Place nodes along each shape
        by_shape = defaultdict(list)
        for request, (shape, position) in enumerate(self.requests):
            if shape >= 0:
                by_shape[shape].append((position, request))
        for shape in range(len(self.boxes)):
            if shape not in by_shape:
                box = self.boxes[shape]
                self.on_shape(shape, (box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
                by_shape[shape].append((self.requests[-1][1], len(self.requests) - 1))
        node_of = np.full(len(self.requests), -1, dtype=np.int64)
        node_x, node_y, node_layer, node_owner, node_shape = [], [], [], [], []
        rows, cols, values = [], [], []
        layer_names = sorted(self.ohms)
        layer_code = {name: code for code, name in enumerate(layer_names)}
        for shape, entries in by_shape.items():
            box = self.boxes[shape]
            layer = self.shape_layer[shape]
            horizontal = box[2] - box[0] >= box[3] - box[1]
            width = (box[3] - box[1]) if horizontal else (box[2] - box[0])
            across = (box[1] + box[3]) / 2 if horizontal else (box[0] + box[2]) / 2
            pitch = self.pitch(layer)
            entries.sort()
            clusters = []
            for position, request in entries:
                if clusters and position - clusters[-1][0] < pitch:
                    clusters[-1][1].append(position)
                    clusters[-1][2].append(request)
                else:
                    clusters.append((position, [position], [request]))
            previous = None
            for _, positions, requests in clusters:
                node = len(node_x)
                place = sum(positions) / len(positions)
                node_x.append(place if horizontal else across)
                node_y.append(across if horizontal else place)
                node_layer.append(layer_code[layer])
                node_owner.append(self.shape_owner[shape])
                node_shape.append(shape)
                node_of[requests] = node
                if previous is not None:
                    length = place - previous[1]
                    rows.append(previous[0])
                    cols.append(node)
                    values.append(width / max(length, 1.0) / self.ohms[layer])
                previous = (node, place)
        for (layer, x, y), request in self.points.items():
            node_of[request] = len(node_x)
            node_x.append(x)
            node_y.append(y)
            node_layer.append(layer_code[layer])
            node_owner.append(None)
            node_shape.append(-1)
        count = len(node_x)

        # Vias and joins
        for lower, upper, resistance, owner in self.vias:
            rows.append(node_of[lower])
            cols.append(node_of[upper])
            values.append(1.0 / resistance if resistance > 0 else 1e6)
            if node_owner[node_of[lower]] is None:
                node_owner[node_of[lower]] = owner
            if node_owner[node_of[upper]] is None:
                node_owner[node_of[upper]] = owner
        parent = np.arange(count)

        def find(node):
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        for first, second in self.joins:
            a, b = find(node_of[first]), find(node_of[second])
            if a != b:
                parent[max(a, b)] = min(a, b)
        root = np.array([find(node) for node in range(count)])
        rows = root[np.array(rows, dtype=np.int64)]
        cols = root[np.array(cols, dtype=np.int64)]
        values = np.array(values)
        keep = rows != cols
        rows, cols, values = rows[keep], cols[keep], values[keep]

        # Loads and feeds
        current = np.zeros(count)
        lost = 0.0
        for request, amps in self.loads:
            if request is None:
                lost += amps
            else:
                current[root[node_of[request]]] += amps
        node_x, node_y = np.array(node_x), np.array(node_y)
        node_layer = np.array(node_layer)
        fixed = np.zeros(count, dtype=bool)
        for layer, box in self.sources:
            on = ((node_layer == layer_code[layer]) & (node_x >= box[0]) & (node_x <= box[2])
                  & (node_y >= box[1]) & (node_y <= box[3]))
            fixed[root[np.nonzero(on)[0]]] = True
        if not fixed.any():
            raise Failure(f"{self.net}: no node inside the source boxes")
        alive = root == np.arange(count)
        fixed &= alive

        # Floating shapes
        matrix = sparse.coo_matrix((values, (rows, cols)), shape=(count, count)).tocsr()
        matrix = matrix + matrix.T
        _, component = csgraph.connected_components(matrix, directed=False)
        fed = np.zeros(component.max() + 1, dtype=bool)
        fed[component[fixed]] = True
        floating = alive & ~fed[component]
        floating_amps = current[floating].sum()
        lost_nodes = floating[root]
        node_shape = np.array(node_shape)
        floating_shapes = len(set(node_shape[lost_nodes & (node_shape >= 0)].tolist()))
        floating_shapes += int((lost_nodes & (node_shape < 0)).sum())
        floating_list = sorted(set(node_shape[lost_nodes & (node_shape >= 0)].tolist()))
        self.floating_list = [(self.shape_layer[shape], self.shape_owner[shape], self.boxes[shape])
                              for shape in floating_list]
        self.floating_points = [(layer, x, y) for (layer, x, y), request in self.points.items()
                                if lost_nodes[node_of[request]]]
        free = alive & ~floating & ~fixed

        # Solve for the drop
        diagonal = np.asarray(matrix.sum(axis=1)).ravel()
        laplacian = (sparse.diags(diagonal) - matrix).tocsr()
        order = np.nonzero(free)[0]
        reduced = laplacian[order][:, order].tocsc()
        loads = current[order]
        drop_free, method = conjugate_gradient(reduced, loads)
        if drop_free is None:
            raise Failure(f"{self.net}: solve did not converge")
        residual = np.linalg.norm(reduced @ drop_free - loads) / max(np.linalg.norm(loads), 1e-30)
        drop = np.zeros(count)
        drop[order] = drop_free
        flow = laplacian @ drop
        fed_amps = -flow[fixed].sum()
        load_amps = current[free].sum() + current[fixed].sum()
        seconds = time.time() - started

        return {
            "drop": drop, "x": node_x, "y": node_y, "layer": node_layer, "layers": layer_names,
            "owner": node_owner, "nodes": int(alive.sum()), "free": int(free.sum()),
            "fixed": int(fixed.sum()), "floating": int(floating.sum()), "floating_shapes": floating_shapes, "floating_amps": floating_amps,
            "lost_amps": lost, "residual": float(residual), "fed_amps": float(fed_amps),
            "load_amps": float(load_amps), "seconds": seconds, "method": method, "alive": alive, "root": root,
            "node_of": node_of, "fixed_mask": fixed, "floating_mask": floating,
        }


def conjugate_gradient(matrix, loads):
    """Preconditioned CG: an incomplete LU first, and the diagonal where that stalls."""
    diagonal = matrix.diagonal()
    tries = [("CG with Jacobi", lambda vector: vector / diagonal, 100000)]
    try:
        factor = linalg.spilu(matrix, drop_tol=1e-5, fill_factor=10)
        tries.insert(0, ("CG with incomplete LU", factor.solve, 300))
    except RuntimeError:
        pass
    for method, step, limit in tries:
        preconditioner = linalg.LinearOperator(matrix.shape, matvec=step)
        solution, info = linalg.cg(matrix, loads, rtol=1e-10, maxiter=limit, M=preconditioner)
        if info == 0 and np.all(np.isfinite(solution)):
            return solution, method
    return None, tries[-1][0]


def overlap(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def bucket_keys(layer, box):
    for bx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
        for by in range(box[1] // BUCKET, box[3] // BUCKET + 1):
            yield (layer, bx, by)


# Cases

def plain(name):
    return name.replace("\\", "")


def add_cells(network, instances, watts, volts, prefix, names):
    """Load each powered cell on its own rail and each macro evenly over the landings on its pins."""
    landings = network.landings()
    unplaced = []
    for name, master, _, box, block in instances:
        power = watts.get(plain(name), 0.0)
        if power <= 0:
            continue
        names.add(plain(name))
        amps = power / volts
        label = prefix + plain(name)
        if block:
            spots = landings.get(label, [])
            if not spots:
                raise Failure(f"{network.net}: macro {label} ({master}) has no landing of the grid on its pins")
            for request in spots:
                network.add_load(request, amps / len(spots), label)
            continue
        centre = (box[0] + box[2]) // 2
        request = None
        for y in (box[1], box[3]):
            for x in (centre, box[0] + 1, box[2] - 1):
                if network.shape_at("M1", x, y) is not None:
                    request = network.attach("M1", x, y, False)
                    break
            if request is not None:
                break
        if request is None:
            unplaced.append(label)
        network.add_load(request, amps, label)
    if unplaced:
        raise Failure(f"{network.net}: {len(unplaced)} powered cells have no {network.net} rail, first {unplaced[0]}")


def check_names(watts, names, skip, run):
    missing = [name for name, power in watts.items() if power > 0 and name not in names and name not in skip]
    if missing:
        raise Failure(f"{run}: {len(missing)} powered instances of the sign-off run are not in the layout "
                      f"(first {missing[0]}); the run and the layout disagree")


def partition_watts(run, extra):
    watts = dict(run["watts"])
    for pattern, value, option in extra:
        matched = [name for name in watts if fnmatch.fnmatchcase(name, pattern)]
        if not matched:
            raise Failure(f"{option} {pattern}: no instance of the partition matches")
        for name in matched:
            if option == "--set-power":
                watts[name] = value
            else:
                watts[name] += value
    return watts


def build(net, mode, top, part, top_run, part_run, sources, extra, cuts, entry="landings"):
    """Network of one rail: mode flat (top and partitions), partition (alone) or top (as sign-off)."""
    network = Network(net, top["layers"], top_run["ohms"] if top_run else part_run["ohms"])
    network.macro_entry = entry
    partitions = [inst for inst in top["inst"] if inst[1] == PARTITION] if mode != "partition" else []
    regions = [(name, box) for name, _, _, box, _ in partitions]
    levels = []
    if mode == "partition":
        levels.append((part, 0, "", None))
    else:
        levels.append((top, -1, "", None))
        if mode == "flat":
            for number, (name, _, orient, box, _) in enumerate(partitions):
                levels.append((part, number, name + "/", placement(part["die"], box, orient)))

    # Shapes, with the supply pins of the macros
    for level, owner, prefix, moved in levels:
        shapes = level["wire"][net] + level["pin"][net]
        if moved:
            shapes = [(layer, *moved[1](*corners)) for layer, *corners in shapes]
        network.add_shapes(shapes, owner)
        for name, master, orient, box, block in level["inst"]:
            if not block or master == PARTITION:
                continue
            width, height = level["master"][master]
            inner = placement((0, 0, width, height), box if not moved else moved[1](*box), orient)
            pins = level["macropin"][master, net]
            if not pins:
                raise Failure(f"{net}: macro master {master} has no {net} pin")
            network.add_shapes([(layer, *inner[1](*corners)) for layer, *corners in pins], owner, prefix + plain(name))
    if mode == "top":
        width, height = top["master"][PARTITION]
        for number, (name, _, orient, box, _) in enumerate(partitions):
            _, rect, _ = placement((0, 0, width, height), box, orient)
            network.add_shapes([(layer, *rect(*corners)) for layer, *corners in top["macropin"][PARTITION, net]],
                               number, name)
    if cuts:
        network.remove(cuts)
    covered = network.merge_shapes()

    # Vias
    for level, owner, prefix, moved in levels:
        vias = level["via"][net]
        if moved:
            vias = [(*moved[0](x, y), bottom, upper, cut, count, moved[2](*span))
                    for x, y, bottom, upper, cut, count, span in vias]
        network.add_vias(vias, owner, cuts)

    # Loads
    if mode == "partition":
        watts = partition_watts(part_run, extra)
        names = set()
        add_cells(network, part["inst"], watts, part_run["volts"], "", names)
        check_names(watts, names, (), part_run["path"])
    else:
        skip = {name for name, *_ in partitions}
        names = set()
        add_cells(network, [inst for inst in top["inst"] if inst[0] not in skip], top_run["watts"],
                  top_run["volts"], "", names)
        check_names(top_run["watts"], names, skip, top_run["path"])
    if mode == "flat":
        watts = partition_watts(part_run, extra)
        for level, owner, prefix, moved in levels[1:]:
            cells = [(name, master, orient, moved[1](*box), block) for name, master, orient, box, block in level["inst"]]
            names = set()
            add_cells(network, cells, watts, part_run["volts"], prefix, names)
            check_names(watts, names, (), part_run["path"])
    if mode == "top":
        width, height = top["master"][PARTITION]
        for number, (name, _, orient, box, _) in enumerate(partitions):
            _, rect, _ = placement((0, 0, width, height), box, orient)
            pieces = []
            for layer, *corners in top["macropin"][PARTITION, net]:
                x1, y1, x2, y2 = rect(*corners)
                pieces.append(network.attach(layer, (x1 + x2) // 2, (y1 + y2) // 2, False))
            pieces = [piece for piece in pieces if piece is not None]
            if not pieces:
                raise Failure(f"{net}: no pin piece of {name} lies on a shape")
            network.joins.extend((pieces[0], piece) for piece in pieces[1:])
            network.add_load(pieces[0], top_run["watts"].get(name, 0.0) / top_run["volts"], name)

    # Sources
    for layer, box in sources:
        request = network.attach(layer, (box[0] + box[2]) // 2, (box[1] + box[3]) // 2, False)
        if request is None:
            raise Failure(f"{net}: source box {box} on {layer} lies on no shape")
        network.sources.append((layer, box))
    return network, regions, covered


def instance_boxes(top, part, partitions_flat):
    """Names and outlines of every cell of the flat strip, for naming the place of the worst drop."""
    names, boxes = [], []
    partitions = [inst for inst in top["inst"] if inst[1] == PARTITION]
    for name, master, _, box, _ in top["inst"]:
        if master == PARTITION and partitions_flat:
            continue
        names.append(plain(name))
        boxes.append(box)
    if partitions_flat:
        for name, _, orient, box, _ in partitions:
            _, rect, _ = placement(part["die"], box, orient)
            for inst, _, _, inner, _ in part["inst"]:
                names.append(f"{name}/{plain(inst)}")
                boxes.append(rect(*inner))
    return names, np.array(boxes)


def describe(result, network, regions, cells, volts, net):
    """Worst drop of the rail and of each region."""
    drop = np.where(result["alive"] & ~result["floating_mask"], result["drop"], -np.inf)
    worst = int(np.argmax(drop))
    x, y = result["x"][worst], result["y"][worst]
    layer = result["layers"][result["layer"][worst]]
    place = "top"
    for name, box in regions:
        if inside(box, x, y):
            place = name
    where = None
    loaded = []
    for request, entries in network.load_names.items():
        if result["root"][result["node_of"][request]] == worst:
            loaded.extend(entries)
    if loaded:
        where = max(loaded)[1]
    elif cells is not None:
        names, boxes = cells
        hits = np.nonzero((boxes[:, 0] <= x) & (x <= boxes[:, 2]) & (boxes[:, 1] <= y) & (y <= boxes[:, 3]))[0]
        if len(hits):
            where = names[hits[0]]
    by_region = {}
    claimed = np.zeros(len(drop), dtype=bool)
    for name, box in regions:
        mask = (result["x"] >= box[0]) & (result["x"] <= box[2]) & (result["y"] >= box[1]) & (result["y"] <= box[3])
        claimed |= mask
        by_region[name] = float(drop[mask].max()) if mask.any() else None
    if regions:
        rest = drop[~claimed]
        by_region["top"] = float(rest.max()) if len(rest) else None
    # Profile the drop by layer around the worst node
    near = (np.abs(result["x"] - x) <= 15000) & (np.abs(result["y"] - y) <= 15000) & np.isfinite(drop)
    by_layer = {}
    for index, name in enumerate(result["layers"]):
        mask = near & (result["layer"] == index)
        if mask.any():
            by_layer[name] = (float(drop[mask].min()) * 1e3, float(drop[mask].max()) * 1e3)
    worst_volts = float(drop[worst])
    return {
        "layers_mv": by_layer, "net": net, "drop_mv": worst_volts * 1e3, "drop_pct": worst_volts / volts * 100,
        "x_um": x / 1000, "y_um": y / 1000, "layer": layer, "region": place, "instance": where,
        "regions_mv": {name: value * 1e3 if value is not None else None for name, value in by_region.items()},
        "amps": result["load_amps"], "fed_amps": result["fed_amps"], "nodes": result["nodes"],
        "fixed": result["fixed"], "floating_nodes": result["floating"], "floating_shapes": result["floating_shapes"],
        "floating_amps": float(result["floating_amps"]), "residual": result["residual"],
        "seconds": result["seconds"], "method": result["method"], "removed": network.removed,
        "floating_list": [(layer, "top" if owner == -1 else f"partition {owner}", [value / 1000 for value in box])
                          for layer, owner, box in network.floating_list[:200]]
        + [(layer, "via end", [x / 1000, y / 1000]) for layer, x, y in network.floating_points[:200]],
    }


def checked(figure, label):
    """Fail on an unsolved network; floating shapes are left for the verdict."""
    if figure["residual"] > 1e-6:
        raise Failure(f"{label}: residual {figure['residual']:.2e} of the solve is too large")
    balance = abs(figure["fed_amps"] - (figure["amps"])) / max(figure["amps"], 1e-30)
    if balance > 1e-3:
        raise Failure(f"{label}: feeds give {figure['fed_amps'] * 1e3:.4f} mA for "
                      f"{figure['amps'] * 1e3:.4f} mA of load ({balance * 100:.3f} %)")
    figure["balance"] = balance
    return figure


def toml_boxes(points, network, layer_name):
    """Source boxes as sign-off draws them: a square as wide as the strap under each point."""
    boxes = []
    for layer, x_um, y_um in points:
        x, y = round(x_um * 1000), round(y_um * 1000)
        shape = network.shape_at(layer, x, y)
        if shape is None:
            raise Failure(f"{layer_name}: point ({x_um}, {y_um}) on {layer} lies on no strap")
        box = network.boxes[shape]
        half = min(box[2] - box[0], box[3] - box[1]) // 2
        boxes.append((layer, (x - half, y - half, x + half, y + half)))
    return boxes


# Report

class Log:
    def __init__(self, path):
        self.path = path
        self.lines = []

    def __call__(self, text):
        line = f"flat_ir: {text}"
        print(line, flush=True)
        self.lines.append(line)

    def write(self):
        with open(self.path, "w") as out:
            out.write("\n".join(self.lines) + "\n")


def regions_text(figure):
    parts = [f"{name} {value:.3f}" for name, value in figure["regions_mv"].items() if value is not None]
    return ", ".join(parts)


def signoff_sum(top_report, part_report, net):
    if top_report is None:
        return None, None
    total = None
    if top_report["pct"] is not None and part_report and part_report["pct"] is not None:
        total = top_report["pct"] + part_report["pct"]
    rail = None
    if net in top_report["rails"] and part_report and net in part_report["rails"]:
        rail = top_report["rails"][net] + part_report["rails"][net]
    return total, rail


def main():
    args = arguments()
    os.makedirs(args.out, exist_ok=True)
    log = Log(os.path.join(args.out, "summary.log"))
    cases = args.case or list(CASES)
    results = {"cases": {}, "calibration": {}, "cuts": args.cut, "extra_power": args.extra_power,
               "set_power": args.set_power}
    status = 0
    deciding_cases = set(DECIDING) | set(args.decide)
    try:
        cuts = [parse_cut(text) for text in args.cut]
        extra = [parse_extra(text, "--set-power") for text in args.set_power]
        extra += [parse_extra(text) for text in args.extra_power]
        top = read_dump(args.top_dump)
        part = read_dump(args.partition_dump)
        log(f"read {args.top_dump} ({len(top['inst'])} instances) and {args.partition_dump} ({len(part['inst'])})")
        for level, data in (("conure_vpu", top), ("vpu_pair", part)):
            source = data.get("source", "")
            exported = os.path.join(args.signoff, level, "layout", "final.def")
            log(f"{level}: layout from {source}")
            if os.path.exists(source) and os.path.exists(exported) and not os.path.samefile(source, exported) \
                    and os.path.getmtime(source) > os.path.getmtime(exported):
                log(f"warning: {source} is newer than the layout of sign-off run {level}; "
                    f"the runs and the layout may disagree")
        for pattern, value, option in extra:
            kind = "power set to" if option == "--set-power" else "extra power:"
            log(f"{kind} {value * 1e3:.4f} mW on every partition instance matching {pattern}")
        for layer, box in cuts:
            log(f"cut: {layer} inside ({box[0] / 1000}, {box[1] / 1000}) to ({box[2] / 1000}, {box[3] / 1000}) um")

        verdicts = {}
        for case in cases:
            top_name, part_name, points_path = CASES[case]
            reports = (read_report(os.path.join(args.signoff, top_name)), read_report(os.path.join(args.signoff, part_name)))
            if case == "single":
                single_dir = os.path.join(args.signoff, SINGLE_RUN)
                reports = (read_report(single_dir) if os.path.isdir(single_dir) else None, reports[1])
            figures = []
            for net in NETS:
                top_run = read_ir_run(os.path.join(args.signoff, top_name), net)
                part_run = read_ir_run(os.path.join(args.signoff, part_name), net)
                if abs(top_run["volts"] - SUPPLY) > 1e-9 or abs(part_run["volts"] - SUPPLY) > 1e-9:
                    raise Failure(f"{case} {net}: sign-off supply is not {SUPPLY} V")
                sources = top_run["sources"]
                if points_path:
                    probe, _, _ = build(net, "top", top, part, top_run, part_run, [], [], [])
                    sources = toml_boxes(read_toml_points(points_path, net), probe, points_path)
                    check = toml_boxes(read_toml_points(args.func_sources, net), probe, args.func_sources)
                    if sorted(check) != sorted(top_run["sources"]):
                        raise Failure(f"{args.func_sources}: {net} boxes drawn from its points differ from "
                                      f"{top_run['path']}; the conversion of points is not sign-off's")
                    log(f"{case} {net}: {len(sources)} source boxes from {points_path}, drawn as the "
                        f"{len(check)} of the func run are")
                    single_tcl = os.path.join(args.signoff, SINGLE_RUN, "ir", f"{net}.tcl")
                    if os.path.exists(single_tcl):
                        same = sorted(read_ir_run(os.path.join(args.signoff, SINGLE_RUN), net)["sources"]) == sorted(sources)
                        log(f"{case} {net}: the boxes {'match' if same else 'differ from'} those of sign-off run {SINGLE_RUN}")
                network, regions, _ = build(net, "flat", top, part, top_run, part_run, sources, extra, cuts,
                                                args.macro_entry)
                result = network.solve()
                cells = instance_boxes(top, part, True)
                figure = checked(describe(result, network, regions, cells, SUPPLY, net), f"{case} {net}")
                total, rail = signoff_sum(*reports, net)
                figure["signoff_sum_pct"] = total
                figure["signoff_rail_sum_pct"] = rail
                figures.append(figure)
                where = f"{figure['instance']}" if figure["instance"] else figure["region"]
                summed = (f"sign-off {total:.3f} % ({net} {rail:.3f} %)" if total is not None and rail is not None
                          else f"sign-off {total:.3f} %" if total is not None else "sign-off figure of the top missing")
                log(f"{case} {net}: {figure['drop_mv']:.3f} mV ({figure['drop_pct']:.3f} %) at "
                    f"({figure['x_um']:.3f}, {figure['y_um']:.3f}) {figure['layer']} in {figure['region']}, {where}; "
                    f"worst mV {regions_text(figure)}; {figure['amps'] * 1e3:.3f} mA, {figure['nodes']} nodes, "
                    f"{figure['floating_shapes']} floating shapes, {figure['seconds']:.1f} s ({figure['method']}); {summed}")
                profile = ", ".join(f"{name} {low:.2f}-{high:.2f}" for name, (low, high) in figure["layers_mv"].items())
                log(f"{case} {net}: drop by layer within 15 um of the worst node, mV: {profile}")
            for figure in figures:
                if figure["floating_shapes"]:
                    layers = defaultdict(int)
                    for layer, *_ in figure["floating_list"]:
                        layers[layer] += 1
                    log(f"{case} {figure['net']}: {figure['floating_shapes']} shapes and via ends with no path to a "
                        f"feed, {figure['floating_amps'] * 1e3:.3f} mA unfed, listed in results.json: "
                        + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
            worst = max(figure["drop_pct"] for figure in figures)
            floating = sum(figure["floating_shapes"] for figure in figures)
            passed = worst <= BUDGET_PCT and floating == 0
            verdicts[case] = passed
            reason = f"worst {worst:.3f} % of {SUPPLY} V against {BUDGET_PCT} %"
            if floating:
                reason += f", {floating} floating shapes"
            note = "" if case in deciding_cases else " (single bump row: reported only, the exit status does not depend on it)"
            log(f"{case}: {'PASS' if passed else 'FAIL'}, {reason}{note}")
            results["cases"][case] = {"pass": passed, "rails": figures,
                                      "signoff": {"top": reports[0], "partition": reports[1]}}

            if not args.no_calibration and case in DECIDING:
                calibration = {}
                for net in NETS:
                    top_run = read_ir_run(os.path.join(args.signoff, top_name), net)
                    part_run = read_ir_run(os.path.join(args.signoff, part_name), net)
                    alone = {}
                    for entry in ("landings", "tied"):
                        network, _, _ = build(net, "partition", top, part, None, part_run, part_run["sources"],
                                              extra, [], entry)
                        alone[entry] = checked(describe(network.solve(), network, [], None, SUPPLY, net),
                                               f"{part_name} {net}")
                    signed = reports[1]["rails"].get(net) if reports[1] else None
                    log(f"calibration {part_name} {net}: partition alone {alone['landings']['drop_pct']:.3f} % "
                        f"with macro current over the landings, {alone['tied']['drop_pct']:.3f} % with pins tied "
                        f"({alone['tied']['drop_mv']:.3f} mV at {alone['tied']['instance']}, "
                        f"{alone['tied']['amps'] * 1e3:.3f} mA, {alone['tied']['nodes']} nodes), "
                        f"sign-off {signed if signed is not None else 'missing'} %")
                    network, regions, _ = build(net, "top", top, part, top_run, part_run, top_run["sources"], [], cuts,
                                                "tied")
                    lumped = checked(describe(network.solve(), network, regions, instance_boxes(top, part, False),
                                              SUPPLY, net), f"{top_name} {net}")
                    signed_top = reports[0]["rails"].get(net) if reports[0] else None
                    log(f"calibration {top_name} {net}: top with lumped partitions {lumped['drop_pct']:.3f} % "
                        f"({lumped['drop_mv']:.3f} mV at {lumped['instance'] or lumped['region']}) "
                        f"against sign-off {signed_top if signed_top is not None else 'missing'} %")
                    calibration[net] = {"partition": alone, "partition_signoff_pct": signed,
                                        "top": lumped, "top_signoff_pct": signed_top}
                results["calibration"][case] = calibration

        deciding = [case for case in cases if case in deciding_cases]
        if any(not verdicts[case] for case in deciding):
            status = 1
        log(f"{'FAIL' if status else 'PASS'}: " + ", ".join(
            f"{case} {'pass' if verdicts[case] else 'fail'}" for case in cases))
    except Failure as error:
        log(f"ERROR: {error}")
        status = 2
    results["status"] = status
    with open(os.path.join(args.out, "results.json"), "w") as out:
        json.dump(results, out, indent=1, default=str)
    log.write()
    return status


if __name__ == "__main__":
    sys.exit(main())
