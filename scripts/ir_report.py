#!/usr/bin/env python3
# Static IR drop report of the block

import argparse
import csv
import math
import os
import re
import sys
import tomllib

RAILS = ("VDD", "VSS")
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
REGIONS = ("south_ring", "north_ring", "band", "strip")
TILE_NAME = re.compile(r"u_tile_(\d+)")
TILE_COMPONENT = re.compile(r"-\s+u_tile_\d+(\s|$)")
TILE_MACRO = "vrs_tile"
SCALE = 1.25
SPEC_LIMIT_PCT = 3.0
VIRUS_LIMIT_PCT = SPEC_LIMIT_PCT / SCALE
SWAPPED = {"E", "W", "FE", "FW"}
ORIENTS = {"N", "S", "FN", "FS"} | SWAPPED

# Allow for rounding where a feed point lies on a tile's outline.
EDGE_UM = 0.001


def stop(text):
    print(f"FAIL ir_report: {text}")
    sys.exit(1)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        stop(f"{where}: unparsed number '{text}'")
    if not math.isfinite(value):
        stop(f"{where}: unparsed number '{text}'")
    return value


def supply(folder):
    path = os.path.join(folder, "VDD.log")
    if not os.path.isfile(path):
        stop(f"missing {path}")
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            match = re.match(r"Supply voltage\s*:\s*(\S+)\s*V\s*$", line)
            if match:
                volts = number(match.group(1), f"{path} line {line_number}")
                if volts <= 0.0:
                    stop(f"{path} line {line_number}: supply {volts} V")
                return volts
            if line.startswith("Supply voltage"):
                stop(f"{path} line {line_number}: unparsed line '{line.strip()}'")
    stop(f"no supply voltage in {path}")


def tile_size(path):
    if not os.path.isfile(path):
        stop(f"missing {path}")
    inside = False
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            if words[:2] == ["MACRO", TILE_MACRO]:
                inside = True
            elif inside and words[:2] == ["END", TILE_MACRO]:
                break
            elif inside and words[:1] == ["SIZE"]:
                if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                    stop(f"{path} line {line_number}: unparsed line '{line.strip()}'")
                where = f"{path} line {line_number}"
                return number(words[1], where), number(words[3], where)
    stop(f"no SIZE of macro {TILE_MACRO} in {path}")


# Read only the units, the die and the tile instances' placement.
def tile_placements(path):
    if not os.path.isfile(path):
        stop(f"missing {path}")
    units = None
    die = None
    placements = {}
    in_components = False
    statement = None
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            text = line.strip()
            where = f"{path} line {line_number}"
            if text.startswith("UNITS DISTANCE MICRONS"):
                match = re.fullmatch(r"UNITS DISTANCE MICRONS\s+(\d+)\s*;", text)
                if not match:
                    stop(f"{where}: unparsed line '{text}'")
                units = int(match.group(1))
            elif text.startswith("DIEAREA"):
                points = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
                if len(points) != 2 or not text.endswith(";"):
                    stop(f"{where}: DIEAREA is not a rectangle or is unparsed: '{text}'")
                die = [number(value, where) for point in points for value in point]
            elif text.startswith("COMPONENTS"):
                in_components = True
            elif text.startswith("END COMPONENTS"):
                break
            elif in_components and statement is None and TILE_COMPONENT.match(text):
                statement = (line_number, text)
            elif statement is not None:
                statement = (statement[0], statement[1] + " " + text)
            if statement is not None and statement[1].endswith(";"):
                start, body = statement
                statement = None
                match = re.fullmatch(r"-\s+(u_tile_\d+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED|COVER)\s*"
                                     r"\(\s*(\S+)\s+(\S+)\s*\)\s*(\S+)\b.*;", body)
                if not match:
                    stop(f"{path} line {start}: unparsed or unplaced component '{body}'")
                name, master, x, y, orient = match.groups()
                if master != TILE_MACRO:
                    stop(f"{path} line {start}: {name} is a {master}, not a {TILE_MACRO}")
                if orient not in ORIENTS:
                    stop(f"{path} line {start}: unparsed orientation '{orient}' of {name}")
                if name in placements:
                    stop(f"{path} line {start}: {name} placed twice")
                placements[name] = (number(x, f"{path} line {start}"), number(y, f"{path} line {start}"), orient)
    if units is None:
        stop(f"no UNITS DISTANCE MICRONS in {path}")
    if die is None:
        stop(f"no DIEAREA in {path}")
    if statement is not None:
        stop(f"{path} line {statement[0]}: unterminated component '{statement[1]}'")
    die = [value / units for value in die]
    placements = {name: (x / units, y / units, orient) for name, (x, y, orient) in placements.items()}
    return (min(die[0], die[2]), min(die[1], die[3]), max(die[0], die[2]), max(die[1], die[3])), placements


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
        for row in reader:
            where = f"{path} line {reader.line_num}"
            if len(row) != len(COLUMNS):
                stop(f"{where}: {len(row)} fields, unparsed line")
            voltage = number(row[5], where)
            x = number(row[3], where)
            y = number(row[4], where)
            drop = volts - voltage if rail == "VDD" else voltage
            # Strip the backslashes that escape brackets in instance names.
            rows.append((drop, row[0].replace("\\", ""), x, y))
    if not rows:
        stop(f"no rows in {path}")
    print(f"ir_report: {len(rows)} rows in {path}")
    return rows


def rows_text(rows):
    return f"{len(rows)} row" if len(rows) == 1 else f"{len(rows)} rows"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="the tile's sign-off ir folder")
    parser.add_argument("--top", required=True, help="the top's sign-off ir folder")
    parser.add_argument("--def", dest="def_path", required=True, help="the top's final DEF")
    parser.add_argument("--lef", required=True, help="the tile's abstract LEF")
    parser.add_argument("--limits", default="signoff/vrs_top.limits.toml", help="the top's limits")
    parser.add_argument("--run", required=True, help="the top's run, named in the table")
    parser.add_argument("--tile-run", default="", help="the tile's run, named in the table")
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--table", required=True, help="reStructuredText table to write")
    arguments = parser.parse_args()
    if not arguments.run.strip():
        stop("no run name (--run)")

    # read the top's share
    if not os.path.isfile(arguments.limits):
        stop(f"missing {arguments.limits}")
    with open(arguments.limits, "rb") as handle:
        try:
            share_pct = tomllib.load(handle).get("limits", {}).get("ir_drop_pct")
        except tomllib.TOMLDecodeError as error:
            stop(f"unparsed {arguments.limits}: {error}")
    if not isinstance(share_pct, (int, float)) or share_pct <= 0:
        stop(f"no [limits] ir_drop_pct in {arguments.limits}")
    share_pct = float(share_pct)

    # read the supply of both levels
    volts = supply(arguments.tile)
    top_volts = supply(arguments.top)
    if abs(top_volts - volts) > 1e-6:
        stop(f"the top's supply {top_volts} V differs from the tile's {volts} V")
    print(f"ir_report: supply {volts:.3f} V, tile instances limited to {VIRUS_LIMIT_PCT:.1f}% at virus power, "
          f"top regions to the top's share of {share_pct}%, both to {SPEC_LIMIT_PCT}% at {SCALE} times")

    # place the tile boxes
    width, height = tile_size(arguments.lef)
    die, placements = tile_placements(arguments.def_path)
    expected = {f"u_tile_{index}" for index in range(arguments.tiles)}
    if set(placements) != expected:
        missing = sorted(expected - set(placements))
        extra = sorted(set(placements) - expected)
        stop(f"tile instances in {arguments.def_path}: missing {missing}, unexpected {extra}")
    boxes = {}
    for name, (x, y, orient) in placements.items():
        box_width, box_height = (height, width) if orient in SWAPPED else (width, height)
        boxes[name] = (x, y, x + box_width, y + box_height)
    print(f"ir_report: die ({die[0]:.3f}, {die[1]:.3f}) to ({die[2]:.3f}, {die[3]:.3f}) um, "
          f"{len(boxes)} tiles of {width:.3f} x {height:.3f} um")

    # bound the regions
    # The rings lie between the die edges and the tile rows, the strip east
    # of the last tile column, and the band between the rows.
    middle = (die[1] + die[3]) / 2
    south = [box for box in boxes.values() if box[1] < middle]
    north = [box for box in boxes.values() if box[1] >= middle]
    if not south or not north:
        stop(f"{len(south)} tiles in the south row and {len(north)} in the north row, the regions need both")
    south_top = min(box[1] for box in south)
    north_bottom = max(box[3] for box in north)
    strip_x = max(box[2] for box in boxes.values())
    print(f"ir_report: south ring below y {south_top:.3f} um, north ring above y {north_bottom:.3f} um, "
          f"strip east of x {strip_x:.3f} um")

    def region_of(x, y):
        if x > strip_x:
            return "strip"
        if y < south_top:
            return "south_ring"
        if y > north_bottom:
            return "north_ring"
        for box in boxes.values():
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                return "tiles"
        return "band"

    figures = []
    failures = 0
    for rail in RAILS:
        # take the tile's own worst drop
        tile_worst = max(drops(arguments.tile, rail, volts))
        print(f"ir_report: {rail} tile worst {tile_worst[0] * 1e3:.3f} mV at {tile_worst[1]} "
              f"({tile_worst[2]:.3f}, {tile_worst[3]:.3f}) um")

        # sort the top's rows into tile feeds and regions
        feeds = {name: [] for name in sorted(boxes, key=lambda name: int(name.split("_")[-1]))}
        regions = {region: [] for region in REGIONS + ("tiles",)}
        for row in drops(arguments.top, rail, volts):
            drop, name, x, y = row
            if TILE_NAME.fullmatch(name):
                if name not in boxes:
                    stop(f"{rail}: row of {name}, which is not in {arguments.def_path}")
                box = boxes[name]
                if not (box[0] - EDGE_UM <= x <= box[2] + EDGE_UM and box[1] - EDGE_UM <= y <= box[3] + EDGE_UM):
                    stop(f"{rail}: feed of {name} at ({x:.3f}, {y:.3f}) um lies outside its box")
                feeds[name].append(row)
            else:
                regions[region_of(x, y)].append(row)
        print(f"ir_report: {rail} top rows " + ", ".join(f"{len(rows)} {region}" for region, rows in regions.items()))

        # The top's worst drop at each instance and the tile's own worst
        # drop are added, as if the tile's worst cell sat under the worst
        # feed point.
        for name, rows in feeds.items():
            if not rows:
                stop(f"{rail}: no row for {name} in the top's {rail}.voltage.csv")
            top_worst = max(rows)
            figures.append({
                "rail": rail, "part": name, "drop": top_worst[0] + tile_worst[0],
                "cell": f"``{name}`` feed + tile's ``{tile_worst[1]}``",
                "place": f"({top_worst[2]:.3f}, {top_worst[3]:.3f}), "
                         f"in the tile ({tile_worst[2]:.3f}, {tile_worst[3]:.3f})",
                "detail": f"{top_worst[0] * 1e3:.3f} mV top, worst of {rows_text(rows)}, "
                          f"+ {tile_worst[0] * 1e3:.3f} mV tile",
                "limit": VIRUS_LIMIT_PCT,
            })

        # take the worst top cell of each region
        # Top cells over a tile's box are reported only where there are any,
        # since none can be placed there.
        for region, rows in regions.items():
            if not rows:
                if region == "tiles":
                    continue
                stop(f"{rail}: no top cell in the region {region}")
            worst = max(rows)
            figures.append({
                "rail": rail, "part": region, "drop": worst[0],
                "cell": f"``{worst[1]}``",
                "place": f"({worst[2]:.3f}, {worst[3]:.3f})",
                "detail": f"at {worst[1]} ({worst[2]:.3f}, {worst[3]:.3f}) um, worst of {rows_text(rows)}",
                "limit": share_pct,
            })

    # judge every figure at both powers
    # Static drop is linear in current, so the figure at 1.25 times virus
    # power is 1.25 times the figure at virus power.
    for figure in figures:
        figure["verdicts"] = []
        for scale, limit in ((1.0, figure["limit"]), (SCALE, SPEC_LIMIT_PCT)):
            drop = scale * figure["drop"]
            percent = 100.0 * drop / volts
            verdict = "PASS" if percent <= limit else "FAIL"
            failures += verdict == "FAIL"
            figure["verdicts"].append((drop, percent, limit, verdict))
            print(f"{verdict} ir_report {figure['rail']} {figure['part']} at {scale:g}x: {percent:.3f}% "
                  f"({drop * 1e3:.3f} mV, {figure['detail']}), limit {limit:g}%")

    # write the table
    caption = f'Static IR drop of run "{arguments.run}"'
    if arguments.tile_run:
        caption += f', tile share from run "{arguments.tile_run}"'
    lines = [
        f'.. Generated by scripts/ir_report.py from the sign-off IR output of run "{arguments.run}". Do not edit.',
        "",
        "Each tile instance's drop adds the top's worst drop at the instance's feed points and the tile's own",
        "worst drop. Each region's drop is that of its worst top-level cell. Percentages are of the",
        f"{volts:.2f} V supply, and the 1.25 times figures scale those at virus power.",
        "",
        f".. list-table:: {caption}",
        "   :header-rows: 1",
        "",
    ]
    header = ["rail", "part", "worst at", "location (um)", "virus power (mV)", "virus power (%)", "limit (%)",
              "1.25 times (mV)", "1.25 times (%)", "limit (%)", "result"]
    table = [header]
    for figure in figures:
        row = [figure["rail"], figure["part"], figure["cell"], figure["place"]]
        for drop, percent, limit, verdict in figure["verdicts"]:
            row += [f"{drop * 1e3:.3f}", f"{percent:.3f}", f"{limit:g}"]
        passed = all(verdict == "PASS" for *_, verdict in figure["verdicts"])
        table.append(row + ["PASS" if passed else "FAIL"])
    for row in table:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {entry}" for entry in row[1:])
    folder = os.path.dirname(arguments.table)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(arguments.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"ir_report: wrote {arguments.table}, {len(figures)} figures, {failures} over their limit")

    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
