# SLVT share of the final netlists

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_scan_shift_netlist as netlist  # noqa: E402

TOOL = "check_slvt"


def main():
    parser = argparse.ArgumentParser(description="SLVT cells as a share of all cells")
    parser.add_argument("--tile", required=True, help="tile netlist")
    parser.add_argument("--top", help="top netlist, read with the tile netlist")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    library = netlist.Library(netlist.environment_flow_home())
    failures = 0
    # Fill, tap and decap cells are left out of both counts: they hold no
    # logic and do not appear in every netlist that the flow writes.
    for level, flat, indexes in netlist.design_levels(arguments.tile, arguments.top, library, TOOL):
        counts = {"LVT": 0, "RVT": 0, "SLVT": 0, "SRAM": 0}
        physical = 0
        for index in indexes:
            cell_name = flat.cells[index][1]
            if netlist.PHYSICAL_ONLY.match(cell_name):
                physical += 1
                continue
            vt = netlist.vt_of(cell_name)
            if vt is None:
                raise netlist.CheckError(f"{level}: no threshold voltage in the name {cell_name}")
            counts[vt] += 1
        total = sum(counts.values())
        if total == 0:
            raise netlist.CheckError(f"{level}: no cells")
        share = 100.0 * counts["SLVT"] / total
        verdict = "PASS" if share <= arguments.limit else "FAIL"
        failures += verdict == "FAIL"
        mix = ", ".join(f"{vt} {count}" for vt, count in counts.items() if count)
        print(f"{verdict}  slvt {level}: {counts['SLVT']} of {total} cells SLVT ({share:.2f}%), limit "
              f"{arguments.limit:g}%; {mix}; {physical} fill, tap and decap cells left out", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(netlist.run(main))
