# Share of flops behind a clock gate in the final netlists

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_scan_shift_netlist as netlist  # noqa: E402

TOOL = "check_gated"


def clock_source(connectivity, net):
    """Follow a clock net back through buffers and inverters. Returns
    ('gate', cell path), ('port', name) or ('other', description)."""
    flat = connectivity.flat
    for depth in range(128):
        bits = [bit for bit in connectivity.port_of_net.get(net, [])
                if flat.port_directions[bit] == "input"]
        if bits:
            return ("port", bits[0])
        drivers = connectivity.drivers.get(net, [])
        if not drivers:
            return ("other", "undriven net")
        if len(drivers) > 1:
            return ("other", f"{len(drivers)} drivers")
        index, pin = drivers[0]
        info = connectivity.info(index)
        path, cell_name, level, pins = flat.cells[index]
        if info.clock_gate:
            return ("gate", path)
        kind = info.pass_kind()
        if kind is None:
            return ("other", f"{cell_name} {path}")
        net = pins.get(info.inputs()[0])
        if net is None:
            return ("other", f"unconnected input of {path}")
    return ("other", "more than 128 buffers")


def main():
    parser = argparse.ArgumentParser(description="flops clocked through a clock gate")
    parser.add_argument("--tile", required=True, help="tile netlist")
    parser.add_argument("--top", help="top netlist, read with the tile netlist")
    parser.add_argument("--limit", type=float, default=90.0, help="smallest gated share in percent")
    arguments = parser.parse_args()

    library = netlist.Library(netlist.environment_flow_home())
    failures = 0
    connectivity = None
    last_flat = None
    for level, flat, indexes in netlist.design_levels(arguments.tile, arguments.top, library, TOOL):
        if flat is not last_flat:
            connectivity = netlist.Connectivity(flat, library)
            last_flat = flat
        gated = 0
        gates = set()
        ungated = {}
        examples = {}
        latches = 0
        for index in indexes:
            path, cell_name, cell_level, pins = flat.cells[index]
            info = library.cell(cell_name)
            if info is None:
                continue
            if info.latch and not info.clock_gate:
                latches += 1
            if not info.flop:
                continue
            if "CLK" not in pins:
                raise netlist.CheckError(f"{level}: flop {path} has no clock net")
            kind, source = clock_source(connectivity, pins["CLK"])
            if kind == "gate":
                gated += 1
                gates.add(source)
                continue
            reason = f"clock port {source}" if kind == "port" else source.split(" ")[0]
            ungated[reason] = ungated.get(reason, 0) + 1
            examples.setdefault(reason, []).append(path)
        total = gated + sum(ungated.values())
        if total == 0:
            raise netlist.CheckError(f"{level}: no flops")
        share = 100.0 * gated / total
        verdict = "PASS" if share >= arguments.limit else "FAIL"
        failures += verdict == "FAIL"
        for reason, count in sorted(ungated.items()):
            netlist.progress(TOOL, f"{level}: {count} flops ungated, {reason}, such as {' '.join(examples[reason][:4])}")
        if latches:
            netlist.progress(TOOL, f"{level}: {latches} latches outside the clock gates are not counted as flops")
        print(f"{verdict}  gated {level}: {gated} of {total} flops behind {len(gates)} clock gates ({share:.2f}%), "
              f"limit {arguments.limit:g}%", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(netlist.run(main))
