"""Scan shift and capture stimulus and checks"""

import argparse
import json
import os
import random
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import cell_models
import gate_netlist as netlist

PERIOD = 5
EXTRA_BITS = 40
CAPTURE_ORDER = ["top", "u_pair0", "u_pair1", "u_pair2", "u_pair3"]
ROOT_GATE = re.compile(r"u_root_gate\d\.u_icg$")

# Functional inputs, most significant first
INPUTS = {
    "vpu_pair": [
        ("row_data", 64), ("row_valid", 1), ("rst_n", 1), ("uop_fmt", 2), ("uop_imm", 16), ("uop_mask", 2),
        ("uop_op", 6), ("uop_ra", 5), ("uop_rb", 5), ("uop_rc", 5), ("uop_rd", 5), ("uop_scalar", 32),
        ("uop_sel_a", 3), ("uop_sel_b", 3), ("uop_sel_c", 3), ("uop_thread", 1), ("uop_valid", 1), ("uop_wen", 1),
    ],
    "conure_vpu": [
        ("fill_data", 512), ("fill_req_ready", 1), ("fill_tag", 4), ("fill_valid", 1), ("iss_instr", 64),
        ("iss_scalar", 32), ("iss_thread", 1), ("iss_valid", 1), ("res_ready", 1), ("ring_in_frame", 48),
        ("ring_in_valid", 1), ("ring_out_ready", 1), ("ring_rst_n", 1), ("rst_n", 1), ("store_ready", 1),
    ],
}
RESETS = ("rst_n", "ring_rst_n")


def arguments():
    parser = argparse.ArgumentParser(description="Plan and check a scan shift simulation.")
    parser.add_argument("command", choices=["plan", "check", "mutate"])
    parser.add_argument("--level", required=True, choices=sorted(INPUTS))
    parser.add_argument("--definitions", required=True, help="scan_chains.json")
    parser.add_argument("--netlist", help="netlist under test, with --partition for the top")
    parser.add_argument("--partition", help="partition netlist under test")
    parser.add_argument("--work", required=True, help="folder of the plan and the samples")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", help="mutated netlist")
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty files of the cells")
    return parser.parse_args()


def input_bits(level):
    """Return each functional input bit with its place in a data row, counted from bit 0."""
    places = {}
    offset = sum(width for _, width in INPUTS[level])
    for port, width in INPUTS[level]:
        offset -= width
        for index in range(width):
            places[port if width == 1 else f"{port}[{index}]"] = offset + index
    return places


def level_chains(definitions, level):
    """Return the chains that the bench drives, with flops, links and phase offset."""
    chains = []
    if level == "vpu_pair":
        for chain in definitions["levels"]["vpu_pair"]:
            chains.append(dict(chain, domain="u_pair0", offset=0, port_bit=chain["bit"]))
    else:
        for chain in definitions["chains"]:
            offset = 0 if chain["domain"] == "top" else int(chain["domain"][-1]) + 1
            chains.append(dict(chain, offset=offset, port_bit=chain["bit"]))
    return chains


class Schedule:
    """Cycle numbers of the plan. Cycle 0 is an edge of the top's phase, or
    of the partition's own clock when it stands alone."""

    def __init__(self, longest):
        self.load = longest + EXTRA_BITS
        self.unload = longest + EXTRA_BITS
        self.capture_period = self.load + 1
        self.cycles = PERIOD * (self.capture_period + self.unload + 1)

    def edge(self, offset, period):
        return PERIOD * period + offset

    def load_edges(self, offset):
        return [self.edge(offset, period) for period in range(self.load + 1)]

    def capture_edge(self, offset):
        return self.edge(offset, self.capture_period)

    def unload_edges(self, offset):
        return [self.edge(offset, self.capture_period + shift) for shift in range(self.unload + 1)]


def plan(args):
    definitions = load(args.definitions)
    chains = level_chains(definitions, args.level)
    schedule = Schedule(max(chain["length"] for chain in chains))
    generator = random.Random(args.seed)
    places = input_bits(args.level)
    data_width = sum(width for _, width in INPUTS[args.level])
    scan_width = 8 if args.level == "vpu_pair" else 40

    # Draw the load and unload bits
    streams = {}
    for chain in chains:
        streams[chain["port_bit"]] = {
            "load": [generator.randrange(2) for _ in range(schedule.load + 1)],
            "unload": [generator.randrange(2) for _ in range(schedule.unload + 1)],
        }

    # Hold each bit for one clk cycle around the edge of its own phase and
    # drive its complement elsewhere, so that a shift on another phase reads
    # inverted data.
    control = []
    for cycle in range(schedule.cycles):
        scan_in = 0
        for chain in chains:
            stream = streams[chain["port_bit"]]
            period, phase = divmod(cycle - chain["offset"], PERIOD)
            period += 0 if phase == 0 else 1
            if period <= schedule.load:
                bit = stream["load"][max(period, 0)]
            elif period == schedule.capture_period:
                bit = 0
            else:
                bit = stream["unload"][min(period - schedule.capture_period, schedule.unload)]
            if phase != 0:
                bit ^= 1
            scan_in |= bit << chain["port_bit"]
        capture = abs(cycle - PERIOD * schedule.load) <= PERIOD // 2
        clock = 1 if args.level == "conure_vpu" or cycle % PERIOD == 0 else 0
        control.append((clock, 0 if capture else 1, scan_in))

    # Randomize the functional inputs around the capture and pull both resets
    # low at the top's capture edge alone, so that the captured inputs tell
    # the capture edge.
    capture_edge = schedule.capture_edge(0)
    data = []
    for cycle in range(schedule.cycles):
        value = 0
        if abs(cycle - capture_edge) <= 2 * PERIOD:
            value = generator.getrandbits(data_width)
        for port in RESETS:
            if port in places:
                value &= ~(1 << places[port])
                if cycle != capture_edge:
                    value |= 1 << places[port]
        data.append(value)

    os.makedirs(args.work, exist_ok=True)
    with open(os.path.join(args.work, "control.mem"), "w") as handle:
        for clock, enable, scan_in in control:
            handle.write(f"{clock:01b}{enable:01b}{scan_in:0{scan_width}b}\n")
    with open(os.path.join(args.work, "data.mem"), "w") as handle:
        digits = (data_width + 3) // 4
        for value in data:
            handle.write(f"{value:0{digits}x}\n")
    with open(os.path.join(args.work, "plan.json"), "w") as handle:
        json.dump({"level": args.level, "seed": args.seed, "cycles": schedule.cycles,
                   "control": [f"{clock}{enable}" for clock, enable, _ in control],
                   "streams": {str(key): value for key, value in streams.items()}, "data": [f"{value:x}" for value in data]},
                  handle)
    print(f"scan_sim: plan of {schedule.cycles} cycles for {len(chains)} chains, {schedule.load + 1} shifts "
          f"in, capture at cycle {capture_edge}, {schedule.unload} shifts out")


def load(path):
    with open(path) as handle:
        return json.load(handle)


def read_samples(path, width):
    """Return the sampled bits of each cycle, bit 0 first, None where unknown."""
    rows = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            bits = [None if char not in "01" else int(char) for char in reversed(line)]
            rows.append(bits + [None] * (width - len(bits)))
    return rows


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, passed, text, details=()):
        if passed:
            self.passed += 1
        else:
            self.failed += 1
        print(f"scan_sim: {'pass' if passed else 'FAIL'}  {text}", flush=True)
        for line in list(details)[:4]:
            print(f"scan_sim:         {line}")


def measure_lag(inputs, outputs, least=32):
    """Return the lag and polarity at which outputs repeat inputs, or None.

    inputs[k] enters at shift k and outputs[k] is seen after shift k; every
    output from the lag on must be known and agree."""
    found = []
    for lag in range(len(outputs) - least + 1):
        for polarity in (0, 1):
            if all(outputs[k] is not None and outputs[k] == inputs[k - lag] ^ polarity
                   for k in range(lag, len(outputs))):
                found.append((lag, polarity))
    return found[0] if len(found) == 1 else None


def flat_netlist(args):
    if args.level == "vpu_pair":
        modules = netlist.read(args.netlist)
        return netlist.Flat(modules["vpu_pair"])
    top = netlist.read(args.netlist)["conure_vpu"]
    partition = netlist.read(args.partition)["vpu_pair"]
    return netlist.Flat(top, {"vpu_pair": partition})


def shift_in(chain, stream):
    """Return the value each flop holds after the stream is shifted in."""
    state = [None] * chain["length"]
    links = [count % 2 for count in chain["links"]]
    for bit in stream:
        previous = state
        state = [bit ^ links[0]] + [None if previous[index - 1] is None else 1 ^ previous[index - 1] ^ links[index]
                                    for index in range(1, chain["length"])]
    return state


def check(args):
    definitions = load(args.definitions)
    chains = level_chains(definitions, args.level)
    planned = load(os.path.join(args.work, "plan.json"))
    schedule = Schedule(max(chain["length"] for chain in chains))
    width = 8 if args.level == "vpu_pair" else 41
    samples = read_samples(os.path.join(args.work, "samples.mem"), width)
    results = Results()
    if len(samples) != schedule.cycles:
        results.report(False, f"the bench sampled {len(samples)} cycles of {schedule.cycles}")
        return results

    # Check the phase marker
    if args.level == "conure_vpu":
        marks = [row[40] for row in samples]
        toggles = [cycle for cycle in range(1, len(marks)) if marks[cycle] != marks[cycle - 1]]
        expected = list(range(PERIOD, len(marks), PERIOD))
        unknown = sum(mark is None for mark in marks)
        results.report(toggles == expected and unknown == 0,
                       f"scan_mark toggles on every top edge, every {PERIOD} clk cycles ({len(toggles)} toggles, "
                       f"{len(expected)} expected, {unknown} unknown)")

    # Flush every chain
    for chain in chains:
        stream = planned["streams"][str(chain["port_bit"])]
        bit = chain["port_bit"]
        load_out = [samples[cycle][bit] for cycle in schedule.load_edges(chain["offset"])]
        unload_edges = schedule.unload_edges(chain["offset"])[1:]
        unload_out = [samples[cycle][bit] for cycle in unload_edges]
        measured_in = measure_lag(stream["load"], load_out)
        measured_out = measure_lag(stream["unload"][1:], unload_out)
        defined = (chain["length"] - 1, (chain["length"] + sum(chain["links"])) % 2)
        names = {0: "true", 1: "inverted"}
        text = f"scan_in[{bit}] {chain['domain']}: length {chain['length']} {names[defined[1]]} defined"
        if measured_in is None or measured_out is None:
            results.report(False, text + ", no single length and polarity measured",
                           [f"shifting in: {measured_in}, shifting out: {measured_out}"])
        else:
            seen = f"measured {measured_in[0] + 1} {names[measured_in[1]]} in, {measured_out[0] + 1} {names[measured_out[1]]} out"
            results.report(measured_in == defined and measured_out == defined, f"{text}, {seen}")

    capture_checks(args, chains, planned, schedule, samples, results)
    return results


def classify(flat, chains, level):
    """Return the chain flops by name, and those whose D input a buffer path
    drives from a functional input port."""
    places = {}
    for chain in chains:
        for position, name in enumerate(chain["flops"]):
            places[name] = (chain, position)
    inputs = input_bits(level)
    checks = []
    for name in places:
        source, inversions = flat.trace_back(flat.cells[name][1]["D"])
        if source[0] == "port" and source[1] in inputs:
            checks.append({"flop": name, "source": source[1], "inversions": inversions})
    return places, checks


def NOT(value):
    return None if value is None else 1 - value


def AND(*values):
    if 0 in values:
        return 0
    return None if None in values else 1


def OR(*values):
    if 1 in values:
        return 1
    return None if None in values else 0


def XOR(*values):
    if None in values:
        return None
    result = 0
    for value in values:
        result ^= value
    return result


class Evaluator:
    """Values of the nets at one capture edge, from the flops' states, the
    ports and the cells' Liberty functions. Unknown values are None."""

    def __init__(self, flat, library):
        self.flat = flat
        self.functions = {}
        for name, cell in library.items():
            if cell.state is None and not cell.clock_gate and not cell.buses:
                self.functions[name] = {pin: eval("lambda pins: " + cell_models.python(text))
                                        for pin, text in cell.functions.items() if cell.pins.get(pin) == "output"}

    def start(self, states, ports):
        self.states = states
        self.ports = ports
        self.values = {}

    def inputs(self, net):
        driver = self.flat.drivers.get(net)
        if driver is None:
            return []
        cell, pin = driver
        master, pins = self.flat.cells[cell]
        if master not in self.functions:
            return []
        return [input_net for input_pin, input_net in pins.items() if input_pin not in self.functions[master]]

    def compute(self, net):
        if net.startswith("1'b"):
            return int(net[-1])
        driver = self.flat.drivers.get(net)
        if driver is None:
            return self.ports.get(net)
        cell, pin = driver
        master, pins = self.flat.cells[cell]
        if netlist.FLOP.match(master):
            state = self.states(cell)
            return NOT(state) if pin == "QN" else state
        if master not in self.functions or pin not in self.functions[master]:
            return None
        values = {input_pin: self.values.get(input_net) for input_pin, input_net in pins.items()}
        return self.functions[master][pin](values)

    def value(self, net):
        stack = [net]
        visiting = set()
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            missing = [item for item in self.inputs(current) if item not in self.values]
            if missing and current not in visiting:
                visiting.add(current)
                for item in missing:
                    if item in visiting:
                        self.values[item] = None
                    else:
                        stack.append(item)
                continue
            self.values[current] = self.compute(current)
            stack.pop()
        return self.values[net]

    def gate(self, cell):
        """Return 1 when every clock gate above a flop passes the edge, 0
        when one stops it, None when an enable is unknown."""
        net = self.flat.cells[cell][1]["CLK"]
        result = 1
        for _ in range(32):
            source, _ = self.flat.trace_back(net)
            if source[0] != "cell" or ROOT_GATE.search(source[1]):
                return result
            master, pins = self.flat.cells[source[1]]
            if not master.startswith("ICG"):
                return result
            result = AND(result, OR(self.value(pins["ENA"]), self.value(pins["SE"])))
            net = pins["CLK"]
        return None


def capture_checks(args, chains, planned, schedule, samples, results):
    flat = flat_netlist(args)
    places, checks = classify(flat, chains, args.level)

    # Check that the bench drives every functional input
    module = flat.top
    ports = sorted((port, len(module.port_bits(port))) for port, direction in module.directions.items()
                   if direction == "input" and port not in ("clk", "ring_clk", "test_mode", "scan_en", "scan_in"))
    results.report(ports == sorted(INPUTS[args.level]),
                   f"the bench drives the {len(ports)} functional inputs of the {args.level} netlist")
    inputs = input_bits(args.level)
    data = [int(value, 16) for value in planned["data"]]
    control = planned["control"]
    library = {}
    for path in args.liberty:
        cell_models.read_liberty(path, library)
    evaluator = Evaluator(flat, library)

    # Read the loaded and captured values
    loaded = {}
    captured = {}
    for chain in chains:
        stream = planned["streams"][str(chain["port_bit"])]["load"]
        state = shift_in(chain, stream)
        edges = schedule.unload_edges(chain["offset"])
        length = chain["length"]
        links = chain["links"]
        for position, name in enumerate(chain["flops"]):
            loaded[name] = state[position]
            seen = samples[edges[length - 1 - position]][chain["port_bit"]]
            parity = (length - position + sum(links[position + 1:])) % 2
            captured[name] = None if seen is None else seen ^ parity

    order = CAPTURE_ORDER if args.level == "conure_vpu" else ["u_pair0"]
    offsets = {"top": 0, "u_pair0": 1, "u_pair1": 2, "u_pair2": 3, "u_pair3": 4}
    if args.level == "vpu_pair":
        offsets = {"u_pair0": 0}

    def port_values(cycle):
        values = {}
        for port, place in inputs.items():
            values[port] = (data[cycle] >> place) & 1
        row = control[cycle]
        values["scan_en"] = int(row[1])
        values["test_mode"] = 1
        return values

    def states(domain, swapped):
        """Return the state of each flop at a domain's capture edge. Flops of
        domains that capture earlier hold their captured values, unless the
        order is swapped to see what the data would show then."""
        earlier = set(order[:order.index(domain)])

        def state(cell):
            if cell in places:
                source = places[cell][0]["domain"]
                if source == domain:
                    return loaded[cell]
                return captured[cell] if (source in earlier) != swapped else loaded[cell]
            # The scan-enable registers hold 0 at their own domain's capture
            # edge and 1 elsewhere, and the test_mode synchronizer holds 1.
            if re.search(r"(^|/)scan_en(able|_q)\$", cell):
                own = "top" if "/" not in cell else cell.split("/")[0]
                return 0 if own == domain or args.level == "vpu_pair" else 1
            if "u_test_sync.stage" in cell:
                return 1
            return None
        return state

    for domain in order:
        edge = schedule.capture_edge(offsets[domain])
        mine = [name for name in places if places[name][0]["domain"] == domain]

        # Predict every flop at the edge
        evaluator.start(states(domain, False), port_values(edge))
        expected = {}
        gated = 0
        unknown_gate = 0
        for name in mine:
            gate = evaluator.gate(name)
            if gate is None:
                unknown_gate += 1
            elif gate == 0:
                gated += 1
                expected[name] = loaded[name]
            else:
                expected[name] = evaluator.value(flat.cells[name][1]["D"])

        # Find the edge from port-fed flops
        open_ports = [check for check in checks if check["flop"] in expected and evaluator.gate(check["flop"]) == 1]
        if open_ports:
            window = range(edge - 2 * PERIOD, edge + 2 * PERIOD + 1)

            def port_bit(check, cycle):
                return ((data[cycle] >> inputs[check["source"]]) & 1) ^ (check["inversions"] % 2)
            matching = [cycle for cycle in window
                        if all(captured[check["flop"]] == port_bit(check, cycle) for check in open_ports)]
            resets = [check for check in open_ports if check["source"] in RESETS]
            results.report(matching == [edge],
                           f"{domain}: {len(open_ports)} flops fed by input ports behind open clock gates, {len(resets)} "
                           f"of them by a reset, hold the inputs of clk edge {matching if matching else 'none'}, "
                           f"planned {edge}")

        known = {name: value for name, value in expected.items() if value is not None}
        wrong = [name for name, value in known.items() if captured[name] != value]
        changed = [name for name, value in known.items() if value != loaded[name]]
        results.report(known and not wrong and changed,
                       f"{domain}: {len(known)} of {len(mine)} flops predicted from the loaded state match a single "
                       f"capture, {len(changed)} of them changed by it, {gated} held by a closed clock gate, "
                       f"{len(wrong)} differ ({unknown_gate} behind a gate of unknown enable, "
                       f"{len(expected) - len(known)} unknown)",
                       [f"{name} holds {captured[name]}, expected {known[name]}" for name in wrong])

        # Reverse the capture order
        if args.level == "conure_vpu":
            evaluator.start(states(domain, True), port_values(edge))
            telling = 0
            for name, value in known.items():
                gate = evaluator.gate(name)
                other = loaded[name] if gate == 0 else (None if gate is None else evaluator.value(flat.cells[name][1]["D"]))
                if other is not None and other != value:
                    telling += 1
            text = "after the top" if domain != "top" else "before the partitions"
            results.report(telling > 0 and not wrong,
                           f"{domain}: {telling} of those flops would differ had it captured in the other order, "
                           f"so {domain} captured {text}")


def mutate(args):
    """Swap two neighbouring flops of a partition chain.

    The pair is chosen among flops fed by input ports whose planned values
    at the capture edge differ, with no clock gate above them and no
    inverter between them, so that the swap is visible in the unloaded
    data."""
    definitions = load(args.definitions)
    chains = level_chains(definitions, args.level)
    planned = load(os.path.join(args.work, "plan.json"))
    schedule = Schedule(max(chain["length"] for chain in chains))
    flat = flat_netlist(args)
    places, checks = classify(flat, chains, args.level)
    inputs = input_bits(args.level)
    data = int(planned["data"][schedule.capture_edge(0)], 16)
    by_flop = {check["flop"]: check for check in checks}

    def value(name):
        check = by_flop[name]
        return ((data >> inputs[check["source"]]) & 1) ^ (check["inversions"] % 2)

    def gated(name):
        net = flat.cells[name][1]["CLK"]
        for _ in range(32):
            source, _ = flat.trace_back(net)
            if source[0] != "cell":
                return False
            master, pins = flat.cells[source[1]]
            if not master.startswith("ICG"):
                return False
            if not ROOT_GATE.search(source[1]):
                return True
            net = pins["CLK"]
        return True

    choice = None
    for chain in chains:
        flops = chain["flops"]
        for position in range(1, chain["length"] - 2):
            first, second = flops[position], flops[position + 1]
            if first in by_flop and second in by_flop and value(first) != value(second) and \
                    not gated(first) and not gated(second) and \
                    not any(count % 2 for count in chain["links"][position:position + 3]):
                choice = (chain, position)
                break
        if choice:
            break
    if choice is None:
        sys.exit("scan_sim: no pair of neighbouring port-fed flops to swap")
    chain, position = choice
    flops = chain["flops"]
    first, second = flops[position], flops[position + 1]

    # Rotate three scan inputs
    third = flops[position + 2]
    nets = {name: flat.cells[name][1]["SI"] for name in (first, second, third)}
    wanted = {second: nets[first], first: nets[third], third: nets[second]}
    with open(args.netlist) as handle:
        text = handle.read()
    for name, net in wanted.items():
        escaped = "\\" + name if re.search(r"[^A-Za-z0-9_]", name) else name
        start = re.search(r"\s" + re.escape(escaped) + r"\s+\(", text).start()
        end = text.index(";", start)
        instance = re.sub(r"\.SI\([^)]*\)", f".SI({net})", text[start:end])
        text = text[:start] + instance + text[end:]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"scan_sim: wrote {args.out} with {first} and {second} swapped, places {position} and {position + 1} "
          f"of scan_in[{chain['port_bit']}]")


def main():
    args = arguments()
    if args.command == "plan":
        plan(args)
    elif args.command == "mutate":
        mutate(args)
    else:
        results = check(args)
        print(f"scan_sim: {results.passed} passed, {results.failed} failed")
        sys.exit(1 if results.failed else 0)


if __name__ == "__main__":
    main()
