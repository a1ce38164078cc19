#!/usr/bin/env python3
# Tile netlist with an ungated clock branch

# Hangs a chain of 1,000 clock buffers on the tile's clock input, ahead of
# the root gate, as a tree branch left ungated would be. The chain drives
# nothing, so the tile works as before, but its clock never stops while the
# tile is idle.

import sys

LENGTH = 1000
CELL = "BUFx12_ASAP7_75t_L"


def main():
    if len(sys.argv) != 3:
        print("usage: idle_free_clock.py GOOD.v BAD.v")
        sys.exit(1)
    good, bad = sys.argv[1:]
    with open(good) as source:
        text = source.read()
    module = text.find("module vrs_tile")
    end = text.find("endmodule", module)
    if module < 0 or end < 0 or CELL not in text:
        print(f"idle_free_clock: no vrs_tile module or no {CELL} in {good}")
        sys.exit(1)

    # chain of buffers from the clock port
    lines = [f" wire free_clock_{index};\n" for index in range(LENGTH)]
    for index in range(LENGTH):
        source_net = "clk" if index == 0 else f"free_clock_{index - 1}"
        lines.append(f" {CELL} free_clock_buffer_{index} (.A({source_net}),\n    .Y(free_clock_{index}));\n")
    with open(bad, "w") as target:
        target.write(text[:end] + "".join(lines) + text[end:])
    print(f"idle_free_clock: {LENGTH} ungated {CELL} on the clock input")


if __name__ == "__main__":
    main()
