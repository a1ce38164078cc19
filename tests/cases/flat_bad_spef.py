#!/usr/bin/env python3
# Tile parasitics with one planted fault

# slow_data: 20 pF on the driver of a net whose only load is a scan flop's
# D pin, so that setup fails first at that D pin in every tile.
# late_clock: 20 pF on the driver of one clock leaf net, so that its
# registers' clock arrives last and the block's skew exceeds 100 ps.
# Both loads are far beyond any real one, so that the planted fault stays
# the worst even on a top without its clock tree.
# dropped_net: the section of one loaded top net whose flat name holds a
# '/' is taken out, so that the parasitics test must name one driver.
# The names of the planted endpoints go to NAME.txt beside the output.

import re
import sys

EXTRA_PF = {"slow_data": 20.0, "late_clock": 20.0, "dropped_net": 0.0}


def fail(text):
    print(f"flat_bad_spef: {text}")
    sys.exit(1)


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in EXTRA_PF:
        fail("usage: flat_bad_spef.py slow_data|late_clock|dropped_net GOOD.spef BAD.spef")
    fault, good, bad = sys.argv[1:]
    with open(good) as handle:
        lines = handle.read().split("\n")

    # names of the map
    names = {}
    for line in lines:
        if line.startswith("*D_NET"):
            break
        match = re.match(r"^(\*\d+) (\S+)$", line)
        if match:
            names[match.group(1)] = match.group(2)

    def pin_name(pin):
        instance, _, port = pin.rpartition(":")
        return names.get(instance, instance).replace("\\", "") + "/" + port

    # first net that fits the fault
    chosen = None
    index = 0
    while index < len(lines):
        if not lines[index].startswith("*D_NET"):
            index += 1
            continue
        start = index
        connections = []
        index += 1
        while not lines[index].startswith("*END"):
            if lines[index].startswith("*I "):
                words = lines[index].split()
                connections.append((words[1], words[2], words[-1]))
            index += 1
        drivers = [item for item in connections if item[1] == "O"]
        loads = [item for item in connections if item[1] == "I"]
        if len(drivers) == 1:
            driver = drivers[0]
            if fault == "slow_data" and not driver[2].startswith("TIE") \
                    and len(loads) == 1 and loads[0][2].startswith("SDFH") and loads[0][0].endswith(":D"):
                chosen = (start, driver, loads)
                break
            if fault == "dropped_net" and loads and "/" in names.get(lines[start].split()[1], ""):
                chosen = (start, driver, loads)
                break
            if fault == "late_clock" and driver[2].startswith("BUF") and len(loads) >= 4 \
                    and all(load[0].endswith(":CLK") and load[2].startswith("SDFH") for load in loads):
                chosen = (start, driver, loads)
                break
        index += 1
    if chosen is None:
        fail(f"no net fits {fault}")
    start, driver, loads = chosen

    header = lines[start].split()
    net = names.get(header[1], header[1])

    # take the net's section out
    if fault == "dropped_net":
        end = start
        while not lines[end].startswith("*END"):
            end += 1
        del lines[start:end + 1]
        with open(bad, "w") as handle:
            handle.write("\n".join(lines))
        with open(bad.rsplit(".", 1)[0] + ".txt", "w") as handle:
            handle.write(pin_name(driver[0]) + "\n")
        print(f"flat_bad_spef: {fault}: section of net {net} taken out, driven by {pin_name(driver[0])}")
        return

    # add the capacitance at the driver
    extra = EXTRA_PF[fault]
    lines[start] = f"{header[0]} {header[1]} {float(header[2]) + extra:g}"
    cursor = start
    while lines[cursor] != "*CAP":
        cursor += 1
    cursor += 1
    while not lines[cursor].startswith("*RES") and not lines[cursor].startswith("*END"):
        words = lines[cursor].split()
        if len(words) == 3 and words[1] == driver[0]:
            lines[cursor] = f"{words[0]} {words[1]} {float(words[2]) + extra:g}"
            break
        cursor += 1
    else:
        fail("no capacitance line at the driver")

    with open(bad, "w") as handle:
        handle.write("\n".join(lines))
    with open(bad.rsplit(".", 1)[0] + ".txt", "w") as handle:
        for load in loads:
            handle.write(pin_name(load[0]).rsplit("/", 1)[0] + "\n")
    print(f"flat_bad_spef: {fault}: {extra} pF on net {net}, driven by {pin_name(driver[0])}, "
          f"{len(loads)} loads from {pin_name(loads[0][0])}")


if __name__ == "__main__":
    main()
