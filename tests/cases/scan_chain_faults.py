# Scan chain faults planted in a netlist copy

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_netlist_edit as edit  # noqa: E402
import check_scan_shift  # noqa: E402

netlist = edit.netlist


def chain_flops(path, top, chains):
    library = netlist.Library(netlist.environment_flow_home())
    modules, flat = netlist.load_design(path, top, None, library, "scan_chain_faults")
    connectivity = netlist.Connectivity(flat, library)
    seen = {}
    result = {}
    for chain in chains:
        flops, parity, end, fault = check_scan_shift.trace_chain(connectivity, chain, seen)
        if fault is not None or not flops:
            raise SystemExit(f"chain {chain} of the good netlist does not trace: {fault}")
        result[chain] = [flat.cells[index][0] for index in flops]
    return result


def main():
    parser = argparse.ArgumentParser(description="plant one scan fault in a netlist copy")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="vrs_tile")
    parser.add_argument("--fault", required=True, choices=["break", "swap", "enable"])
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--other-chain", type=int, default=-1)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    chains = [arguments.chain] + ([arguments.other_chain] if arguments.fault == "swap" else [])
    flops = chain_flops(arguments.netlist, arguments.top, chains)
    text = edit.Netlist(arguments.netlist)
    victim = flops[arguments.chain][len(flops[arguments.chain]) // 2]

    # break: tie the middle flop's scan input to its own output
    if arguments.fault == "break":
        own = text.pin(victim, "QN")
        text.set_pin(victim, "SI", own)
        print(f"scan_chain_faults: chain {arguments.chain} broken at {victim}, SI on its own QN")

    # swap: exchange the scan inputs of two flops on different chains
    if arguments.fault == "swap":
        partner = flops[arguments.other_chain][len(flops[arguments.other_chain]) // 2]
        first = text.pin(victim, "SI")
        second = text.pin(partner, "SI")
        text.set_pin(victim, "SI", second)
        text.set_pin(partner, "SI", first)
        print(f"scan_chain_faults: SI of {victim} (chain {arguments.chain}) and {partner} "
              f"(chain {arguments.other_chain}) swapped")

    # enable: hold one flop's scan enable low, so that it captures D
    if arguments.fault == "enable":
        text.set_pin(victim, "SE", "1'b0")
        print(f"scan_chain_faults: chain {arguments.chain}, SE of {victim} tied low")

    text.write(arguments.out)
    print(f"scan_chain_faults: wrote {arguments.out}")


if __name__ == "__main__":
    main()
