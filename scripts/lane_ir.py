#!/usr/bin/env python3
"""Static IR drop of every lane in place: the top grid at the lane's pins plus the lane's own grid."""

import argparse
import csv
import json
import math
import os
import re
import sys

RAILS = ("VDD", "VSS")

# The specification's limit holds at 1.25 times peak workload power, while
# sign-off solves both grids at the workload's own power. Static drop is
# linear in current, so the summed drop is scaled by 1.25 before the check.
LIMIT_PCT = 3.0
POWER_MARGIN = 1.25


class InputError(Exception):
    pass


def need_file(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing")
    if os.path.getsize(path) == 0:
        raise InputError(f"{path}: empty")
    return path


def unescape(name):
    return name.replace("\\", "")


# Supply voltage
def read_supply(ir_dir):
    path = need_file(os.path.join(ir_dir, "VDD.log"))
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*Supply voltage\s*:\s*(\S+)\s*V", line)
            if match:
                try:
                    return float(match.group(1))
                except ValueError:
                    break
    raise InputError(f"{path}: no supply voltage line")


# Power that the maps were solved at
def analysed_power(run_dir):
    path = need_file(os.path.join(run_dir, "report.json"))
    try:
        with open(path) as stream:
            check = json.load(stream)["checks"]["power"]
        total = next(item["text"] for item in check["items"] if item["name"] == "total")
    except (ValueError, KeyError, StopIteration):
        raise InputError(f"{path}: no power total")
    window = "the whole run"
    for note in check.get("notes", []):
        match = re.match(r"activity is counted from (\S+) to (\S+) ns", note)
        if match:
            window = f"{match.group(1)} to {match.group(2)} ns"
    return f"{total}, averaged over {window}"


# Voltage maps
def read_voltage_map(path):
    need_file(path)
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None:
            raise InputError(f"{path}: no header")
        names = [name.strip().lower() for name in header]
        try:
            columns = [names.index(key) for key in ("instance", "terminal", "layer", "x location", "y location", "voltage")]
        except ValueError:
            raise InputError(f"{path}: header {header} lacks a column")
        for number, row in enumerate(reader, start=2):
            try:
                instance, terminal, layer, x, y, volts = (row[i] for i in columns)
                rows.append((unescape(instance), terminal, layer, float(x), float(y), float(volts)))
            except (IndexError, ValueError):
                raise InputError(f"{path}: line {number} cannot be read: {','.join(row)[:120]}")
            if not all(math.isfinite(value) for value in rows[-1][3:]):
                raise InputError(f"{path}: line {number} is not a finite number")
    if not rows:
        raise InputError(f"{path}: no nodes")
    return rows


def drop_of(rail, volts, supply):
    return supply - volts if rail == "VDD" else volts


# Lane placements from the top's DEF
def read_placements(path, master):
    need_file(path)
    units = None
    placements = {}
    in_components = False
    statement = []
    with open(path) as stream:
        for line in stream:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if not in_components:
                in_components = line.startswith("COMPONENTS")
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line.split()
            if not statement or statement[-1] != ";":
                continue
            if len(statement) > 2 and statement[0] == "-" and statement[2] == master:
                match = re.search(r"\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(statement))
                if not match or units is None:
                    raise InputError(f"{path}: placement of {statement[1]} cannot be read")
                placements[unescape(statement[1])] = (int(match.group(2)) / units, int(match.group(3)) / units, match.group(4))
            statement = []
    if not placements:
        raise InputError(f"{path}: no placed instance of {master}")
    return placements


# Lane supply pins from its LEF
def read_lane_pins(path, master):
    need_file(path)
    size = None
    pins = {}
    macro = pin = use = layer = None
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro != master:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, use, layer = words[1], "SIGNAL", None
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT" and use in ("POWER", "GROUND"):
                pins.setdefault(pin, []).append((layer, *map(float, words[1:5])))
            elif pin and words[0] == "POLYGON" and use in ("POWER", "GROUND"):
                raise InputError(f"{path}: polygon on supply pin {pin} of {master}")
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                break
    if size is None:
        raise InputError(f"{path}: no macro {master}")
    for rail in RAILS:
        if rail not in pins:
            raise InputError(f"{path}: {master} has no shapes on supply pin {rail}")
    return size, pins


def place_rect(rect, origin_x, origin_y, orient, size):
    width, height = size
    layer, x1, y1, x2, y2 = rect
    corners = []
    for x, y in ((x1, y1), (x2, y2)):
        if orient == "N":
            corners.append((x, y))
        elif orient == "S":
            corners.append((width - x, height - y))
        elif orient == "FN":
            corners.append((width - x, y))
        elif orient == "FS":
            corners.append((x, height - y))
        elif orient == "W":
            corners.append((height - y, x))
        elif orient == "E":
            corners.append((y, width - x))
        elif orient == "FW":
            corners.append((y, x))
        elif orient == "FE":
            corners.append((height - y, width - x))
        else:
            raise InputError(f"orientation {orient} is not known")
    xs = sorted(corner[0] + origin_x for corner in corners)
    ys = sorted(corner[1] + origin_y for corner in corners)
    return layer, xs[0], ys[0], xs[1], ys[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-dir", required=True, help="top sign-off output (holds ir/)")
    parser.add_argument("--lane-dir", required=True, help="lane sign-off output (holds ir/)")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--master", default="srhv_lane")
    args = parser.parse_args()

    try:
        top_ir = os.path.join(args.top_dir, "ir")
        lane_ir = os.path.join(args.lane_dir, "ir")
        supply = read_supply(top_ir)
        lane_supply = read_supply(lane_ir)
        if abs(supply - lane_supply) > 1e-6:
            raise InputError(f"supply {supply} V at the top and {lane_supply} V in the lane")
        top_power = analysed_power(args.top_dir)
        lane_power = analysed_power(args.lane_dir)
        placements = read_placements(args.top_def, args.master)
        size, pins = read_lane_pins(args.lane_lef, args.master)

        # Worst drop inside the lane, from its pins to its cells
        lane_worst = {}
        for rail in RAILS:
            path = os.path.join(lane_ir, f"{rail}.voltage.csv")
            worst = max(read_voltage_map(path), key=lambda row: drop_of(rail, row[5], supply))
            lane_worst[rail] = (drop_of(rail, worst[5], supply), worst)

        # Top grid at each lane's pins
        # psm joins every pin shape of a macro to one node at the mean of the
        # shapes' centres, through 1 mOhm each. That node's voltage is the
        # voltage of every pin shape to within about 25 uV at 25 mA.
        top_worst = {}
        for rail in RAILS:
            path = os.path.join(top_ir, f"{rail}.voltage.csv")
            nodes = {}
            for row in read_voltage_map(path):
                if row[0] in placements and row[1] == rail:
                    nodes.setdefault(row[0], []).append(row)
            for lane, (origin_x, origin_y, orient) in placements.items():
                if lane not in nodes:
                    raise InputError(f"{path}: no node for {lane} pin {rail}")
                shapes = [place_rect(rect, origin_x, origin_y, orient, size) for rect in pins[rail]]
                centre_x = sum((shape[1] + shape[3]) / 2 for shape in shapes) / len(shapes)
                centre_y = sum((shape[2] + shape[4]) / 2 for shape in shapes) / len(shapes)
                for row in nodes[lane]:
                    if abs(row[3] - centre_x) > 0.005 or abs(row[4] - centre_y) > 0.005:
                        raise InputError(
                            f"{path}: {lane} {rail} node at ({row[3]:.3f}, {row[4]:.3f}) is not at its pins' centre "
                            f"({centre_x:.3f}, {centre_y:.3f}): the map and the DEF differ")
                worst = max(nodes[lane], key=lambda row: drop_of(rail, row[5], supply))
                top_worst[(lane, rail)] = (drop_of(rail, worst[5], supply), worst)
    except (InputError, OSError) as error:
        print(f"lane_ir: error: {error}")
        return 1

    # Report
    limit_mv = LIMIT_PCT / 100 * supply * 1000
    print(f"supply {supply:.3f} V, limit {LIMIT_PCT:.1f}% ({limit_mv:.1f} mV) per rail at {POWER_MARGIN} times the analysed power")
    print(f"top map {top_ir}, lane map {lane_ir}, placement {args.top_def} ({os.path.realpath(args.top_def)})")
    print(f"top solved at {top_power}")
    print(f"lane solved at {lane_power}")
    for rail in RAILS:
        drop, row = lane_worst[rail]
        print(f"lane's own worst {rail} drop {drop * 1000:.3f} mV at {row[0]} ({row[3]:.3f}, {row[4]:.3f})")
    print()
    print(f"{'lane':<20} {'rail':<4} {'top mV':>8} {'lane mV':>8} {'sum mV':>8} {'sum %':>7} "
          f"{'x' + str(POWER_MARGIN) + ' %':>8} {'limit %':>8}  result")
    failures = 0
    for lane in sorted(placements, key=lambda name: [int(n) for n in re.findall(r"\d+", name)]):
        for rail in RAILS:
            top_drop = top_worst[(lane, rail)][0]
            lane_drop = lane_worst[rail][0]
            total = top_drop + lane_drop
            share = total / supply * 100
            scaled = share * POWER_MARGIN
            verdict = "pass" if scaled <= LIMIT_PCT else "FAIL"
            failures += verdict == "FAIL"
            print(f"{lane:<20} {rail:<4} {top_drop * 1000:8.3f} {lane_drop * 1000:8.3f} {total * 1000:8.3f} "
                  f"{share:7.3f} {scaled:8.3f} {LIMIT_PCT:8.1f}  {verdict}")
    print()
    if failures:
        print(f"lane_ir: FAIL, {failures} of {2 * len(placements)} lane rails over {LIMIT_PCT:.1f}%")
        return 1
    print(f"lane_ir: PASS, {2 * len(placements)} lane rails within {LIMIT_PCT:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
