#!/usr/bin/env python3
# Static IR drop per tile instance at 1.25 times power-virus power

import argparse
import csv
import os
import re
import sys

RAILS = ("VDD", "VSS")
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def stop(text):
    print(f"FAIL ir_1p25: {text}")
    sys.exit(1)


def supply(folder):
    path = os.path.join(folder, "VDD.log")
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"Supply voltage\s*:\s*(\S+)\s*V", line)
            if match:
                return float(match.group(1))
    stop(f"no supply voltage in {path}")


# Drop of every row: below the supply on VDD, above ground on VSS.
def drops(folder, rail, volts):
    path = os.path.join(folder, f"{rail}.voltage.csv")
    if not os.path.isfile(path):
        stop(f"missing {path}")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            stop(f"unexpected header in {path}: {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(COLUMNS):
                stop(f"{path} line {number}: {len(row)} fields")
            try:
                voltage = float(row[5])
                place = (float(row[3]), float(row[4]))
            except ValueError:
                stop(f"{path} line {number}: unreadable number")
            drop = volts - voltage if rail == "VDD" else voltage
            rows.append((drop, row[0], row[2], place))
    if not rows:
        stop(f"no rows in {path}")
    print(f"ir_1p25: {len(rows)} rows in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="the tile's sign-off output")
    parser.add_argument("--top", required=True, help="the top's sign-off output")
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    arguments = parser.parse_args()

    # supply of both runs
    volts = supply(arguments.tile)
    if volts is None:
        stop(f"missing {os.path.join(arguments.tile, 'VDD.log')}")
    top_volts = supply(arguments.top)
    if top_volts is not None and abs(top_volts - volts) > 1e-6:
        stop(f"the top's supply {top_volts} V differs from the tile's {volts} V")
    print(f"ir_1p25: supply {volts:.3f} V, drops scaled by {arguments.scale}, limit {arguments.limit_pct}% per rail")

    failures = 0
    for rail in RAILS:
        # the tile's own worst drop, from its feed points
        tile_rows = drops(arguments.tile, rail, volts)
        tile_worst = max(tile_rows)
        print(f"ir_1p25: {rail} tile worst {tile_worst[0] * 1e3:.3f} mV at {tile_worst[1]} "
              f"({tile_worst[3][0]:.3f}, {tile_worst[3][1]:.3f}) um")

        # the top's drop at each tile instance, and at its own cells
        top_rows = drops(arguments.top, rail, volts)
        spine = [row for row in top_rows if not re.fullmatch(r"u_tile_\d+", row[1])]
        for index in range(arguments.tiles):
            name = f"u_tile_{index}"
            feeds = [row for row in top_rows if row[1] == name]
            if not feeds:
                print(f"FAIL ir {rail} {name}: no row for the instance in the top's {rail}.voltage.csv")
                failures += 1
                continue
            # The top's worst drop at the instance and the tile's own worst
            # drop are added, as if the tile's worst cell sat under its
            # worst feed point. Static drop is linear in current, so the sum
            # is then scaled to 1.25 times virus power.
            top_worst = max(feeds)
            total = arguments.scale * (top_worst[0] + tile_worst[0])
            percent = 100.0 * total / volts
            verdict = "PASS" if percent <= arguments.limit_pct else "FAIL"
            failures += verdict == "FAIL"
            print(f"{verdict} ir {rail} {name}: {percent:.2f}% ({total * 1e3:.2f} mV = {arguments.scale} x "
                  f"({top_worst[0] * 1e3:.3f} mV top, worst of {len(feeds)} rows, + {tile_worst[0] * 1e3:.3f} mV tile), "
                  f"limit {arguments.limit_pct}%)")
        if not spine:
            print(f"FAIL ir {rail} spine: no spine rows in the top's {rail}.voltage.csv")
            failures += 1
            continue
        spine_worst = max(spine)
        percent = 100.0 * arguments.scale * spine_worst[0] / volts
        verdict = "PASS" if percent <= arguments.limit_pct else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} ir {rail} spine: {percent:.2f}% ({arguments.scale} x {spine_worst[0] * 1e3:.3f} mV at "
              f"{spine_worst[1]}, limit {arguments.limit_pct}%)")

    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
