#!/usr/bin/env python3
# Cell-pin activity of a window, from two dumps of one run

# The simulation traces the netlists' nets alone, because tracing every cell
# pin of eight tiles made the model too large to compile. Each pin takes the
# activity of the net that it connects to, and the window is the difference
# between a dump stopped at its start and one stopped at its end.
# The result is a list of pins, not a SAIF file, because most of the top's
# cell names hold a slash, which SAIF cannot carry.

import argparse
import re
import sys

NET = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)$")
CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(?:R|L|SL))\s+(\\\S+\s|\S+)\s*\((.*)$")
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")


SCALES = {"(TIMESCALE 1ps)": 1e-12, "(TIMESCALE 1ns)": 1e-9, "(TIMESCALE 1fs)": 1e-15, "(TIMESCALE 10ps)": 1e-11,
          "(TIMESCALE 100ps)": 1e-10}


def fail(text):
    print(f"idle_saif: FAIL {text}")
    sys.exit(1)


def plain(name):
    return name.strip().replace("\\", "")


# {scope path: {net: [T0, T1, TC]}} and the duration of one dump
def read_dump(path):
    scopes = {}
    stack = []
    in_net = False
    duration = None
    timescale = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(DURATION "):
                duration = int(text[len("(DURATION "):-1])
            elif text.startswith("(TIMESCALE "):
                timescale = text
            elif text.startswith("(INSTANCE "):
                stack.append(plain(text[len("(INSTANCE "):]))
            elif text == "(NET":
                in_net = True
            elif text == ")":
                if in_net:
                    in_net = False
                elif stack:
                    stack.pop()
            elif in_net:
                match = NET.match(line)
                if not match:
                    fail(f"{path}: unreadable line {text[:80]}")
                scope = scopes.setdefault("/".join(stack), {})
                scope[plain(match.group(1))] = [int(match.group(index)) for index in (2, 3, 4)]
    if duration is None or timescale is None:
        fail(f"{path}: no duration or time scale")
    return scopes, duration, timescale


# [(instance, [(pin, net or constant)])] of one netlist module
def read_netlist(path, module):
    cells = []
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == module
                continue
            if not inside:
                continue
            if line.startswith("endmodule"):
                inside = False
                continue
            if statement or CELL.match(line):
                statement += line
                if line.rstrip().endswith(");"):
                    match = CELL.match(statement.replace("\n", " "))
                    if not match:
                        fail(f"{path}: unreadable instance {statement[:80]}")
                    pins = [(pin, net) for pin, net in CONNECTION.findall(match.group(3)) if net.strip()]
                    cells.append((plain(match.group(2)), pins))
                    statement = ""
    if not cells:
        fail(f"{path}: no cells in module {module}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--end", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--dut", default="vrs_tb/dut")
    parser.add_argument("--tiles", type=int, default=8)
    arguments = parser.parse_args()

    # window of every net
    start, start_duration, timescale = read_dump(arguments.start)
    end, end_duration, end_timescale = read_dump(arguments.end)
    if timescale != end_timescale:
        fail("the dumps differ in time scale")
    if timescale not in SCALES:
        fail(f"unknown {timescale}")
    duration = end_duration - start_duration
    if duration <= 0:
        fail("the second dump does not end later")
    window = {}
    for scope, nets in end.items():
        if scope != arguments.dut and not scope.startswith(arguments.dut + "/"):
            continue
        earlier = start.get(scope)
        if earlier is None or earlier.keys() != nets.keys():
            fail(f"the dumps differ in the nets of {scope}")
        window[scope] = {}
        for name, values in nets.items():
            change = [late - early for late, early in zip(values, earlier[name])]
            if min(change) < 0:
                fail(f"activity of {scope}/{name} falls between the dumps")
            window[scope][name] = change

    # cell pins of each netlist instance
    levels = [(f"{arguments.dut}/u_tile_{index}", f"u_tile_{index}/",
               read_netlist(arguments.tile_netlist, "vrs_tile")) for index in range(arguments.tiles)]
    if arguments.top_netlist:
        levels.append((arguments.dut, "", read_netlist(arguments.top_netlist, "vrs_top")))
    seconds = duration * SCALES[timescale]
    pins_total = 0
    pins_missing = 0
    with open(arguments.out, "w") as out:
        out.write(f"window_s {seconds:.6e}\n")
        for scope, prefix, cells in levels:
            nets = window.get(scope)
            if nets is None:
                fail(f"no scope {scope} in the dumps")
            for instance, pins in cells:
                for pin, net in pins:
                    pins_total += 1
                    name = plain(net)
                    if re.fullmatch(r"1'b[01]", name):
                        high = duration if name.endswith("1") else 0
                        toggles = 0
                    elif name in nets:
                        _, high, toggles = nets[name]
                    else:
                        pins_missing += 1
                        continue
                    # transitions a second and the share of time high
                    out.write(f"{prefix}{instance}/{pin} {toggles / seconds:.6e} {high / duration:.6f}\n")
    share = 100.0 * (pins_total - pins_missing) / pins_total
    print(f"idle_saif: {pins_total - pins_missing} of {pins_total} cell pins ({share:.1f}%) over "
          f"{seconds * 1e9:.3f} ns in {arguments.out}")
    if share < 95.0:
        fail(f"only {share:.1f}% of the cell pins found a simulated net")


if __name__ == "__main__":
    main()
