"""Simulation models of library cells"""

import argparse
import gzip
import re
import sys

# Sequential outputs change 10 ps after the clock edge, because the clock
# trees' buffers have no delay and must not race the data they launch.
OUTPUT_DELAY = 10

GROUP = re.compile(r"^\s*(cell|pin|ff|latch|bus|statetable|pg_pin)\s*\(\s*\"?([^\")]*)\"?\s*\)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


def arguments():
    parser = argparse.ArgumentParser(description="Write Verilog models of Liberty cells.")
    parser.add_argument("--out", required=True, help="Verilog file to write")
    parser.add_argument("--cells", help="netlist whose cells are modelled; every cell when absent")
    parser.add_argument("liberty", nargs="+", help="Liberty files, gzipped or not")
    return parser.parse_args()


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.state = None
        self.clock_gate = ""
        self.buses = False


def read_liberty(path, cells):
    """Collect the pins, functions and state groups of every cell in a file."""
    opener = gzip.open if path.endswith(".gz") else open
    cell = None
    group = None
    name = None
    depth = 0
    cell_depth = 0
    with opener(path, "rt") as handle:
        for line in handle:
            found = GROUP.match(line)
            if found:
                kind, label = found.groups()
                if kind == "cell":
                    cell = cells.setdefault(label, Cell(label))
                    cell_depth = depth
                elif cell is not None and depth == cell_depth + 1:
                    group = kind
                    cell.buses |= kind == "bus"
                    name = label
                    if kind in ("ff", "latch"):
                        cell.state = {"kind": kind, "variables": [item.strip() for item in label.split(",")]}
            elif cell is not None and depth == cell_depth + 2:
                attribute = ATTRIBUTE.match(line)
                if attribute:
                    key, value = attribute.groups()
                    if group == "pin" and key == "direction":
                        cell.pins[name] = value.strip()
                    elif group == "pin" and key == "function":
                        cell.functions[name] = value.strip()
                    elif group in ("ff", "latch"):
                        cell.state[key] = value.strip()
            elif cell is not None and depth == cell_depth + 1:
                attribute = ATTRIBUTE.match(line)
                if attribute and attribute.group(1) == "clock_gating_integrated_cell":
                    cell.clock_gate = attribute.group(2).strip()
            depth += line.count("{") - line.count("}")
            if cell is not None and depth <= cell_depth:
                cell = None


class Expression:
    """Liberty Boolean expression as a tree of (operator, operands)."""

    TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()'])")

    def __init__(self, text):
        self.items = self.TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ""

    def take(self):
        self.position += 1
        return self.items[self.position - 1]

    def tree(self):
        node = self.disjunction()
        if self.position != len(self.items):
            raise ValueError("unparsed Liberty function")
        return node

    def disjunction(self):
        terms = [self.exclusive()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.exclusive())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def exclusive(self):
        terms = [self.conjunction()]
        while self.peek() == "^":
            self.take()
            terms.append(self.conjunction())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def conjunction(self):
        terms = [self.factor()]
        while self.peek() not in ("", "+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.factor())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def factor(self):
        item = self.take()
        if item == "!":
            node = ("not", [self.factor()])
        elif item == "(":
            node = self.disjunction()
            self.take()
        elif item in ("0", "1"):
            node = ("constant", int(item))
        else:
            node = ("pin", item)
        while self.peek() == "'":
            self.take()
            node = ("not", [node])
        return node


def verilog(text):
    """Return a Liberty function as a Verilog expression."""
    def render(node):
        kind, value = node
        if kind == "pin":
            return value
        if kind == "constant":
            return f"1'b{value}"
        if kind == "not":
            return "~" + render(value[0])
        operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
        return "(" + operator.join(render(item) for item in value) + ")"
    return render(Expression(text).tree())


def python(text):
    """Return a Liberty function as a Python expression over 0, 1 and None.

    It calls NOT, AND, OR and XOR, which treat None as Verilog treats x."""
    def render(node):
        kind, value = node
        if kind == "pin":
            return f"pins[{value!r}]"
        if kind == "constant":
            return str(value)
        return kind.upper() + "(" + ", ".join(render(item) for item in value) + ")"
    return render(Expression(text).tree())


def model(cell):
    """Return the Verilog module of one cell, or None for a cell that cannot be modelled."""
    pins = sorted(pin for pin, direction in cell.pins.items() if direction != "internal")
    lines = [f"module {cell.name} ({', '.join(pins)});"]
    for pin in pins:
        direction = "output" if cell.pins[pin] == "output" else "input"
        lines.append(f"  {direction} {pin};")

    # Latch the gate's enable while the clock is low
    if cell.clock_gate:
        if cell.clock_gate != "latch_posedge_precontrol" or set(pins) != {"CLK", "ENA", "SE", "GCLK"}:
            return None
        lines += [
            "  reg enable_latch;",
            "  always @(CLK or ENA or SE)",
            "    if (!CLK) enable_latch <= ENA | SE;",
            "  assign GCLK = CLK & enable_latch;",
            "endmodule",
        ]
        return "\n".join(lines)

    state = cell.state
    if state is not None:
        stored, complement = state["variables"]
        lines.append(f"  reg {stored};")
        lines.append(f"  wire {complement} = ~{stored};")
        if state["kind"] == "ff":
            if "clear" in state or "preset" in state:
                return None
            clock = verilog(state["clocked_on"])
            edge = f"negedge {clock[1:]}" if clock.startswith("~") and re.fullmatch(r"~\w+", clock) else f"posedge {clock}"
            lines.append(f"  always @({edge}) {stored} <= {verilog(state['next_state'])};")
        else:
            enable = verilog(state["enable"])
            data = verilog(state["data_in"])
            lines.append(f"  always @(*) if ({enable}) {stored} <= {data};")
    for pin in pins:
        if cell.pins[pin] != "output":
            continue
        if pin not in cell.functions:
            return None
        delay = f"#{OUTPUT_DELAY} " if state is not None else ""
        lines.append(f"  assign {delay}{pin} = {verilog(cell.functions[pin])};")
    lines.append("endmodule")
    return "\n".join(lines)


def used_cells(path):
    with open(path) as handle:
        text = handle.read()
    return set(re.findall(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\(", text, flags=re.M))


def main():
    args = arguments()
    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    wanted = set(cells)
    if args.cells:
        wanted = set()
        for path in args.cells.split(","):
            wanted |= used_cells(path) & set(cells)
    macros = sorted(name for name in wanted if cells[name].buses)
    wanted -= set(macros)
    written = 0
    skipped = []
    physical = set()
    if args.cells:
        for path in args.cells.split(","):
            physical |= {name for name in used_cells(path) - set(cells) if PHYSICAL.match(name)}
    with open(args.out, "w") as handle:
        handle.write("`timescale 1ps/1ps\n\n")
        for name in sorted(physical):
            handle.write(f"module {name};\nendmodule\n\n")
        for name in sorted(wanted):
            text = model(cells[name])
            if text is None:
                skipped.append(name)
                continue
            handle.write(text + "\n\n")
            written += 1
    print(f"cell_models: {written} models and {len(physical)} empty physical cells in {args.out}")
    if macros:
        print(f"cell_models: {', '.join(macros)} left to their own models")
    if skipped:
        print(f"cell_models: no model for {', '.join(skipped)}")
        if args.cells:
            sys.exit(1)


if __name__ == "__main__":
    main()
