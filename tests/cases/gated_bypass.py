# Clock gates bypassed in a netlist copy

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_netlist_edit as edit  # noqa: E402
import check_gated  # noqa: E402

netlist = edit.netlist


def main():
    parser = argparse.ArgumentParser(description="bypass clock gates until the gated share falls below a target")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="vrs_tile")
    parser.add_argument("--target", type=float, default=89.0, help="gated share to fall below, in percent")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # gates on each flop's clock path, nearest first
    library = netlist.Library(netlist.environment_flow_home())
    modules, flat = netlist.load_design(arguments.netlist, arguments.top, None, library, "gated_bypass")
    connectivity = netlist.Connectivity(flat, library)
    paths = []
    for index, (path, cell_name, level, pins) in enumerate(flat.cells):
        if not library.cell(cell_name).flop:
            continue
        gates = []
        net = pins["CLK"]
        while True:
            kind, source = check_gated.clock_source(connectivity, net)
            if kind != "gate":
                break
            gates.append(source)
            gate_index = next(entry for entry, cell in enumerate(flat.cells) if cell[0] == source)
            net = flat.cells[gate_index][3]["CLK"]
        paths.append(gates)
    flops = len(paths)

    # choose gates, largest first, each with the gates above it
    # A flop is ungated only once every gate on its path is bypassed.
    nearest = {}
    for gates in paths:
        if gates:
            nearest[gates[0]] = nearest.get(gates[0], 0) + 1
    chosen = set()
    gated = sum(1 for gates in paths if gates)
    for gate, count in sorted(nearest.items(), key=lambda entry: (-entry[1], entry[0])):
        if 100.0 * gated / flops < arguments.target:
            break
        for gates in paths:
            if gates and gates[0] == gate:
                chosen.update(gates)
                break
        gated = sum(1 for gates in paths if gates and not set(gates) <= chosen)

    # bypass the chosen gates
    # Every load of a gate's output moves to the gate's clock input, and the
    # gate keeps an output net of its own with no load.
    text = edit.Netlist(arguments.netlist)
    bypassed = []
    for gate in sorted(chosen):
        clock = text.pin(gate, "CLK")
        output = text.pin(gate, "GCLK")
        moved = text.rename_connections(output, clock)
        text.set_pin(gate, "GCLK", f"bypassed_gate_{len(bypassed)}")
        bypassed.append(f"{gate} ({moved - 1} loads moved)")
    text.write(arguments.out)
    print(f"gated_bypass: {len(bypassed)} gates bypassed: {'; '.join(bypassed)}")
    print(f"gated_bypass: {gated} of {flops} flops gated ({100.0 * gated / flops:.2f}%), wrote {arguments.out}")


if __name__ == "__main__":
    main()
