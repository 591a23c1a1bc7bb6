"""Netlist copy with one register that never resets"""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import gate_netlist as netlist


def arguments():
    parser = argparse.ArgumentParser(description="Make a register keep its value, so that no reset reaches it.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--port", required=True, help="output port that the register drives")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    args = arguments()
    module = netlist.read(args.netlist)[args.module]
    flat = netlist.Flat(module)

    # Find the register behind the port
    source, _ = flat.trace_back(flat.net(args.port))
    if source[0] != "cell" or not netlist.FLOP.match(flat.cells[source[1]][0]):
        sys.exit(f"hold_register: {args.port} is not driven by a register through buffers")
    register = source[1]
    output = flat.cells[register][1]["QN"]

    # Feed its D input from its own output through an inverter
    with open(args.netlist) as handle:
        text = handle.read()
    escaped = "\\" + register if re.search(r"[^A-Za-z0-9_]", register) else register
    start = re.search(r"\s" + re.escape(escaped) + r"\s+\(", text).start()
    end = text.index(";", start)
    instance = re.sub(r"\.D\([^)]*\)", ".D(held_register_d)", text[start:end])
    text = text[:start] + instance + text[end:]
    closing = text.rindex("endmodule")
    text = text[:closing] + f" INVx1_ASAP7_75t_R held_register_inverter (.A({output}),\n    .Y(held_register_d));\n" + text[closing:]
    first_wire = text.index("\n wire ")
    text = text[:first_wire] + "\n wire held_register_d;" + text[first_wire:]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"hold_register: wrote {args.out}, where {register} behind {args.port} keeps its value")


if __name__ == "__main__":
    main()
