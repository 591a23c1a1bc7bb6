"""Scan chain and phase definitions"""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist as netlist

GENERATOR = "scripts/chain_defs.py"
TOP = "conure_vpu"
PARTITION = "vpu_pair"
PARTITIONS = 4
CHAINS_PER_DOMAIN = 8
CLK_PERIOD_NS = 1.176

# Phase p clocks u_pair<p>, phase 4 the top. The rotation pulses root gate
# 0 first, so the partitions follow the top's edge by p + 1 clk cycles.
DOMAINS = [f"u_pair{index}" for index in range(PARTITIONS)] + ["top"]
ROOT_GATE = re.compile(r"u_root_gate(\d)\.u_icg$")


def arguments():
    parser = argparse.ArgumentParser(description="Trace the stitched scan chains and write their definitions.")
    parser.add_argument("--top", required=True, help="netlist of the top level")
    parser.add_argument("--partition", required=True, help="netlist of the lane-pair partition")
    parser.add_argument("--top-chains", help="chain list written by the top's stitch")
    parser.add_argument("--partition-chains", help="chain list written by the partition's stitch")
    parser.add_argument("--json", required=True, help="machine-readable definitions")
    parser.add_argument("--rst", required=True, help="definitions as a document")
    return parser.parse_args()


def output_bits(module):
    return {bit for port, direction in module.directions.items() if direction == "output"
            for bit in module.port_bits(port)}


def clock_domain(flat, cell):
    """Return the domain whose root gate clocks a cell in the test modes."""
    net = flat.cells[cell][1]["CLK"]
    for _ in range(32):
        source, _ = flat.trace_back(net)
        if source[0] != "cell":
            return source[1]
        driver = source[1]
        master, pins = flat.cells[driver]
        if master.startswith("ICG") and not ROOT_GATE.search(driver):
            net = pins["CLK"]
            continue
        return gate_domain(flat, driver, 0) or f"behind {driver}"
    return "unknown"


def gate_domain(flat, driver, depth):
    """Return the domain of the one root gate at or above a cell, or None.

    A clock that passes logic, such as the ring clock mux, takes the domain
    of the root gate among the logic's inputs, because its ports carry no
    test clock."""
    found = ROOT_GATE.search(driver)
    if found:
        return DOMAINS[int(found.group(1))]
    master, pins = flat.cells[driver]
    if depth > 3 or netlist.FLOP.match(master):
        return None
    domains = set()
    for pin, net in pins.items():
        if pin not in netlist.OUTPUT_PINS:
            upstream, _ = flat.trace_back(net)
            if upstream[0] == "cell":
                domains.add(gate_domain(flat, upstream[1], depth + 1))
    domains.discard(None)
    return domains.pop() if len(domains) == 1 else None


def trace_chain(flat, outputs, scan_in):
    """Walk a chain from a scan input to a scan output.

    Return the flops in order, the inverters before each flop and after the
    last, the scan output reached and a fault, if any."""
    flops = []
    links = []
    net = flat.net(scan_in)

    def accept(cell, pin):
        return pin == "SI" and netlist.SCAN_FLOP.match(flat.cells[cell][0])

    while True:
        found = flat.trace_forward(net, accept, outputs)
        cells = [item for item in found if item[0][0] == "cell"]
        ports = [item for item in found if item[0][0] == "port" and item[0][1].startswith("scan_out")]
        if len(cells) > 1:
            return flops, links, None, f"branches to {len(cells)} scan inputs after {len(flops)} flops"
        if cells:
            (_, cell, _), passed = cells[0]
            if cell in flops:
                return flops, links, None, f"loops back to {cell}"
            flops.append(cell)
            links.append(passed)
            net = flat.cells[cell][1]["QN"]
            continue
        if len(ports) != 1:
            return flops, links, None, f"ends after {len(flops)} flops at no single scan output"
        (_, port), passed = ports[0]
        return flops, links + [passed], port, ""


def read_stitch(path):
    """Return the chains of a stitch record by scan input bit."""
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"chain (\d+) (\S+) (\S+) length (\d+)", line)
            if found:
                current = chains.setdefault(int(found.group(1)), [])
            elif line.strip() and current is not None:
                current.append(line.strip().replace("\\", ""))
    return chains


def level_chains(flat, module, first_bit, record, faults):
    """Trace the eight chains of one level and compare them with its stitch record."""
    outputs = output_bits(module)
    chains = []
    for bit in range(first_bit, first_bit + CHAINS_PER_DOMAIN):
        flops, links, port, fault = trace_chain(flat, outputs, f"scan_in[{bit}]")
        if fault:
            faults.append(f"{module.name} scan_in[{bit}] {fault}")
        elif port != f"scan_out[{bit}]":
            faults.append(f"{module.name} scan_in[{bit}] ends at {port}")
        if record is not None and record.get(bit) != flops:
            faults.append(f"{module.name} scan_in[{bit}] differs from the stitch record")
        chains.append({"bit": bit, "length": len(flops), "inversions": len(flops) + sum(links),
                       "flops": flops, "links": links})
    return chains


def describe(args):
    faults = []
    top_modules = netlist.read(args.top)
    partition_modules = netlist.read(args.partition)
    partition = partition_modules[PARTITION]
    top = top_modules[TOP]

    # Trace the partition alone, then the whole
    print(f"chain_defs: tracing {PARTITION} in {args.partition}")
    partition_flat = netlist.Flat(partition)
    partition_record = read_stitch(args.partition_chains) if args.partition_chains else None
    partition_chains = level_chains(partition_flat, partition, 0, partition_record, faults)

    print(f"chain_defs: tracing {TOP} with four partitions in {args.top}")
    flat = netlist.Flat(top, {PARTITION: partition})
    top_record = read_stitch(args.top_chains) if args.top_chains else None
    own_first = PARTITIONS * CHAINS_PER_DOMAIN
    top_chains = level_chains(flat, top, own_first, top_record, faults)

    # Describe the 40 chains seen at the top's ports
    outputs = output_bits(top)
    chains = []
    for bit in range(own_first + CHAINS_PER_DOMAIN):
        flops, links, port, fault = trace_chain(flat, outputs, f"scan_in[{bit}]")
        inversions = len(flops) + sum(links)
        if fault:
            faults.append(f"{TOP} scan_in[{bit}] {fault}")
        domain = DOMAINS[min(bit // CHAINS_PER_DOMAIN, PARTITIONS)]
        clocks = sorted({clock_domain(flat, cell) for cell in flops})
        if clocks != [domain]:
            faults.append(f"scan_in[{bit}] should run on {domain} alone, its flops are clocked by {', '.join(clocks)}")
        if port != f"scan_out[{bit}]":
            faults.append(f"scan_in[{bit}] ends at {port}")
        if bit < own_first:
            inner = partition_chains[bit % CHAINS_PER_DOMAIN]
            expected = [f"{domain}/{name}" for name in inner["flops"]]
            if flops != expected:
                faults.append(f"scan_in[{bit}] does not reach {domain}/scan_in[{bit % CHAINS_PER_DOMAIN}] or differs from its chain")
        phase = DOMAINS.index(domain)
        chains.append({
            "bit": bit,
            "scan_in": f"scan_in[{bit}]",
            "scan_out": port or "",
            "domain": domain,
            "phase": f"scan_ph{phase}",
            "clk_cycles_after_mark": (phase + 1) % 5,
            "length": len(flops),
            "first": flops[0] if flops else "",
            "last": flops[-1] if flops else "",
            "inversions": inversions,
            "inverts": inversions % 2 == 1,
            "level": PARTITION if bit < own_first else TOP,
            "level_bit": bit % CHAINS_PER_DOMAIN if bit < own_first else bit,
            "flops": flops,
            "links": links,
        })

    # Chains of one phase within 2% of each other
    for domain in DOMAINS:
        lengths = [chain["length"] for chain in chains if chain["domain"] == domain]
        if lengths and max(lengths) - min(lengths) > 0.02 * max(lengths):
            faults.append(f"chains of {domain} range from {min(lengths)} to {max(lengths)} flops, over 2% apart")

    return {
        "generator": GENERATOR,
        "netlists": {TOP: args.top, PARTITION: args.partition},
        "clk_period_ns": CLK_PERIOD_NS,
        "shift_period_clk_cycles": 5,
        "phases": [
            {"phase": f"scan_ph{index}", "root_gate": f"u_root_gate{index}", "domain": domain,
             "scan_bits": [8 * index, 8 * index + 7], "clk_cycles_after_mark": (index + 1) % 5}
            for index, domain in enumerate(DOMAINS)
        ],
        "capture_order": ["top"] + DOMAINS[:PARTITIONS],
        "levels": {PARTITION: partition_chains, TOP: top_chains},
        "chains": chains,
        "faults": faults,
    }


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def stage(path, level):
    """Return the stage that a netlist's name gives, or its file name."""
    found = re.match(rf"{level}\.(\w+)\.v$", os.path.basename(path))
    return f"at {found.group(1)}" if found else os.path.basename(path)


def document(definitions):
    netlists = definitions["netlists"]
    chains = definitions["chains"]
    lines = [
        f".. Generated by {GENERATOR} from the {TOP} netlist {stage(netlists[TOP], TOP)} and the {PARTITION} "
        f"netlist {stage(netlists[PARTITION], PARTITION)}. Run make chain-defs to refresh it.",
        "",
        "Scan chains and phases",
        "======================",
        "",
        "Conure-VPU has 40 scan chains, eight in each lane-pair partition and eight in the top. The five",
        "clock domains are clocked in turn by five scan phases one ``clk`` period (1.176 ns) apart, and",
        "every chain stays within one phase. A shift period is five ``clk`` cycles. The hand-off holds the",
        "same definitions as ``scan_chains.json``, which also lists every chain's flops in order.",
        "",
        "Phases",
        "------",
        "",
        "Set ``test_mode`` to 1 and run ``clk`` continuously. Two ``clk`` cycles later the phase generator",
        "starts its rotation. ``scan_mark`` toggles after every rising ``clk`` edge that clocks the top",
        "(``scan_ph4``), so you find the alignment from it before you shift. Each partition's edge follows",
        "the top's by the number of ``clk`` cycles given below.",
        "",
    ]
    rows = []
    for phase in definitions["phases"]:
        first, last = phase["scan_bits"]
        rows.append([f"``{phase['phase']}``", f"``{phase['root_gate']}``", phase["domain"],
                     f"``scan_in[{last}:{first}]``, ``scan_out[{last}:{first}]``", str(phase["clk_cycles_after_mark"])])
    lines += table(["Phase", "Root gate", "Domain", "Chain ports", "Edge after a scan_mark toggle (clk cycles)"], rows)
    lines += [
        "",
        "Shift",
        "-----",
        "",
        "Hold ``scan_en`` high. Apply each chain's ``scan_in`` bit around the edge of its own phase and",
        "sample its ``scan_out`` after that edge. A bit that enters a chain appears at its ``scan_out``",
        "after as many shifts as the chain has flops. The scan flops have an inverted output (QN) only, so",
        "every flop inverts, and so does any inverter between them. A chain whose inversions add up to an",
        "odd number returns its input inverted, as the last column of the chain table shows.",
        "",
        "Capture",
        "-------",
        "",
        "Drive ``scan_en`` low for exactly one shift period, from two ``clk`` cycles before an edge of",
        "``scan_ph4`` to two cycles after it, so that the top's scan-enable register samples it low at that",
        "edge alone. Every domain still shifts in that period. The top captures at its next edge, and each",
        "partition, which registers the enable again on its own phase, captures at the edge of its phase",
        "that follows: ``u_pair0`` 1.176 ns after the top, then ``u_pair1``, ``u_pair2`` and ``u_pair3`` at",
        "1.176 ns intervals. Every domain captures exactly once, and shifting resumes in the next period.",
        "The SRAMs are not scanned and are disabled while the scan-enable register of their domain is set.",
        "",
        "Chains",
        "------",
        "",
        "A flop in a partition is named ``u_pair<p>/NAME``, where ``NAME`` is its name in the partition's",
        "own netlist. The inversions count the flops and the inverters from ``scan_in`` to ``scan_out``.",
        "",
    ]
    rows = []
    for chain in chains:
        rows.append([
            f"``{chain['scan_in']}``", f"``{chain['scan_out']}``", f"``{chain['phase']}``", str(chain["length"]),
            f"``{chain['first']}``", f"``{chain['last']}``", str(chain["inversions"]),
            "inverted" if chain["inverts"] else "true",
        ])
    lines += table(["Input", "Output", "Phase", "Flops", "First flop", "Last flop", "Inversions", "Output"], rows)
    return "\n".join(lines) + "\n"


def main():
    args = arguments()
    definitions = describe(args)
    for chain in definitions["chains"]:
        print(f"chain_defs: {chain['scan_in']} {chain['domain']} {chain['phase']} length {chain['length']} "
              f"inversions {chain['inversions']} {'inverted' if chain['inverts'] else 'true'}")
    for path in (args.json, args.rst):
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(args.json, "w") as handle:
        json.dump(definitions, handle, indent=1)
    text = document(definitions)
    with open(args.rst, "w") as handle:
        handle.write(text)
    print(f"chain_defs: wrote {args.json} and {args.rst}")
    for fault in definitions["faults"]:
        print(f"chain_defs: FAULT {fault}")
    if definitions["faults"]:
        sys.exit(1)
    print(f"chain_defs: {len(definitions['chains'])} chains traced, no faults")


if __name__ == "__main__":
    main()
