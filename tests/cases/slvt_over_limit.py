# SLVT swap past the limit in a netlist copy

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_netlist_edit as edit  # noqa: E402

netlist = edit.netlist


def main():
    parser = argparse.ArgumentParser(description="swap cells to SLVT until the share passes a target")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--target", type=float, default=26.0, help="SLVT share to reach, in percent")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    library = netlist.Library(netlist.environment_flow_home())
    cells = [(instance, cell) for instance, cell in edit.cell_names(arguments.netlist)
             if netlist.vt_of(cell) is not None]
    slvt = sum(1 for instance, cell in cells if netlist.vt_of(cell) == "SLVT")
    needed = int(arguments.target / 100.0 * len(cells)) + 1 - slvt
    if needed <= 0:
        raise SystemExit(f"the netlist already holds {slvt} SLVT cells of {len(cells)}")

    # swap cells in file order to their SLVT twins
    text = edit.Netlist(arguments.netlist)
    swaps = {}
    for instance, cell in cells:
        if len(swaps) == needed:
            break
        if netlist.vt_of(cell) == "SLVT":
            continue
        twin = netlist.CELL_NAME.match(cell).group(1) + "_ASAP7_75t_SL"
        if library.cell(twin) is None:
            continue
        swaps[instance] = twin
    text.set_cells(swaps)
    swapped = len(swaps)
    if swapped < needed:
        raise SystemExit(f"only {swapped} of {needed} cells have an SLVT twin")
    text.write(arguments.out)
    print(f"slvt_over_limit: {swapped} cells swapped to SLVT, {slvt + swapped} of {len(cells)} "
          f"({100.0 * (slvt + swapped) / len(cells):.2f}%), wrote {arguments.out}")


if __name__ == "__main__":
    main()
