"""Checks and summary of one level's hand-off views."""

import argparse
import csv
import hashlib
import re
import sys
from pathlib import Path

CORNERS = ("ss", "tt", "ff")
# test_mode and scan_en by mode, from the specification, section Clocks, modes and resets
MODES = {"func": ("0", "0"), "shift": ("1", "1"), "capture": ("1", "0")}
SUPPLIES = ("VDD", "VSS")
DELAY_TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


class ViewError(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise ViewError(message)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            hasher.update(block)
    return hasher.hexdigest()[:16]


def read_lef(path, design):
    text = path.read_text()
    macro = re.search(rf"^MACRO {re.escape(design)}\n(.*?)^END {re.escape(design)}\n", text, re.S | re.M)
    expect(macro, f"{path}: no MACRO {design}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    expect(size, f"{path}: MACRO {design} has no SIZE")
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        use = re.search(r"USE (\w+) ;", pin)
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": layer_rects(pin)}
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    return {
        "width": float(size.group(1)),
        "height": float(size.group(2)),
        "pins": pins,
        "obstructions": layer_rects(obstruction.group(1)) if obstruction else {},
    }


def layer_rects(text):
    found = {}
    layer = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            found.setdefault(layer, [])
        elif words[:1] == ["RECT"]:
            expect(layer, f"RECT before any LAYER: {line.strip()}")
            found[layer].append(tuple(float(value) for value in words[1:5]))
    return found


def side(rect, width, height):
    left, low, right, high = rect
    if left <= 0.0:
        return "west"
    if right >= width:
        return "east"
    if low <= 0.0:
        return "south"
    if high >= height:
        return "north"
    return None


def read_liberty(path, design):
    pins = {}
    cells = []
    pin = None
    arc = None
    for line in path.read_text().splitlines():
        if match := re.match(r'\s*cell\s*\("?([^")]+)"?\)', line):
            cells.append(match.group(1))
        elif match := re.match(r'\s*pin\s*\("?([^")]+)"?\)', line):
            pin = match.group(1)
            pins[pin] = {"direction": None, "arcs": []}
        elif pin and (match := re.match(r"\s*direction\s*:\s*(\w+)", line)):
            pins[pin]["direction"] = match.group(1)
        elif pin and re.match(r"\s*timing\s*\(\s*\)", line):
            arc = {"related": None, "type": None, "values": []}
            table = None
            pins[pin]["arcs"].append(arc)
        elif arc is not None and (match := re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?', line)):
            arc["related"] = match.group(1)
        elif arc is not None and (match := re.match(r"\s*timing_type\s*:\s*(\w+)", line)):
            arc["type"] = match.group(1)
        elif arc is not None and (match := re.match(r"\s*(\w+)\s*\([^)]*\)\s*\{", line)):
            table = match.group(1)
        elif arc is not None and (match := re.match(r'\s*values\s*\(\s*"([^"]+)"', line)):
            if table in DELAY_TABLES:
                arc["values"].append(float(match.group(1).split(",")[0]))
    expect(cells == [design], f"{path}: cells {cells}, expected only {design}")
    expect(any(entry["arcs"] for entry in pins.values()), f"{path}: no timing arcs")
    for name, entry in pins.items():
        for arc in entry["arcs"]:
            expect(arc["type"] and arc["values"], f"{path}: pin {name} has an arc without type or values")
    return pins


def read_netlist(path, design):
    text = path.read_text()
    modules = re.findall(r"^module (\S+)\s*\(", text, re.M)
    expect(design in modules, f"{path}: no module {design}")
    header = re.search(rf"^module {re.escape(design)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    ports = set()
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", header.group(2), re.M):
        for name in (word.strip() for word in names.split(",")):
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)
    masters = re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", header.group(2), re.M)
    return {"modules": modules, "ports": ports, "masters": masters}


def read_gds_cells(path):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    shapes = {}
    for cell in layout.each_cell():
        shapes[cell.name] = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    return tops, shapes


def read_sdc(path, mode):
    text = path.read_text()
    expect(re.search(r"^create_clock ", text, re.M), f"{path}: no create_clock")
    expect(not re.search(r"^\s*source\b", text, re.M), f"{path}: sources another file")
    cases = dict((port, value) for value, port in re.findall(r"^set_case_analysis (\S+) \[get_ports \{(\w+)\}\]", text, re.M))
    expected = dict(zip(("test_mode", "scan_en"), MODES[mode]))
    expect(all(cases.get(port) == value for port, value in expected.items()),
           f"{path}: case analysis {cases}, expected {expected} in mode {mode}")
    budgets = set(re.findall(r"^set_(?:input|output)_delay .*\[get_ports \{([^}]+)\}\]$", text, re.M))
    expect(budgets, f"{path}: no port budget")
    return {"clocks": re.findall(r"^create_clock -name (\S+)", text, re.M), "budgets": budgets}


def read_spef(path, design):
    with open(path) as stream:
        head = stream.read(4096)
    expect(re.search(rf'^\*DESIGN "{re.escape(design)}"', head, re.M), f"{path}: not a SPEF of {design}")
    nets = 0
    with open(path) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                nets += 1
    expect(nets, f"{path}: no net")
    return nets


def port_group(name):
    return name.split("[")[0]


def bumps_of(path, script, pins, top_layer):
    pad = re.search(r"^set pad ([\d.]+)", script.read_text(), re.M)
    pitch = re.search(r"^set bump_pitch ([\d.]+)", script.read_text(), re.M)
    expect(pad and pitch, f"{script}: no bump pad or pitch")
    half = float(pad.group(1)) / 2
    with open(path) as stream:
        rows = list(csv.DictReader(stream))
    expect(rows, f"{path}: no bumps")
    columns = sorted({float(row["x_um"]) for row in rows})
    lines = sorted({float(row["y_um"]) for row in rows})
    bumps = []
    for row in rows:
        net = row["net"]
        x = float(row["x_um"])
        y = float(row["y_um"])
        expect(net in SUPPLIES, f"{path}: bump on {net}")
        straps = [
            rect for rect in pins[net]["shapes"].get(top_layer, [])
            if rect[0] >= x - half and rect[2] <= x + half and rect[1] <= y <= rect[3]
        ]
        expect(straps, f"bump {net} at ({x}, {y}) is over no {top_layer} pin of {net}")
        name = f"{chr(ord('A') + lines.index(y))}{columns.index(x) + 1}"
        bumps.append({"bump": name, "net": net, "x_um": f"{x:.3f}", "y_um": f"{y:.3f}", "straps": len(straps)})
    return bumps, float(pad.group(1)), float(pitch.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--top-layer", required=True)
    parser.add_argument("--database", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--lane")
    parser.add_argument("--package", type=Path)
    parser.add_argument("--bumps", type=Path)
    parser.add_argument("--bump-script", type=Path)
    parser.add_argument("--bump-map", type=Path)
    args = parser.parse_args()
    design = args.design
    views = args.views
    out = []

    # LEF
    lef_path = views / f"{design}.lef"
    lef = read_lef(lef_path, design)
    width, height = lef["width"], lef["height"]
    top_index = int(args.top_layer[1:])
    for index in range(1, top_index + 1):
        expect(lef["obstructions"].get(f"M{index}"), f"{lef_path}: no obstruction on M{index}")
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    expect(signals, f"{lef_path}: no signal pins")
    for supply in SUPPLIES:
        expect(supply in lef["pins"], f"{lef_path}: no pin {supply}")
        layers = set(lef["pins"][supply]["shapes"])
        expect(layers == {args.top_layer}, f"{lef_path}: {supply} on {sorted(layers)}, expected {args.top_layer} alone")
    sides = {}
    for name, pin in signals.items():
        for layer, rects in pin["shapes"].items():
            for rect in rects:
                where = side(rect, width, height)
                expect(where, f"{lef_path}: pin {name} at {rect} is on no die edge")
                sides.setdefault(where, {"pins": set(), "layers": set()})
                sides[where]["pins"].add(name)
                sides[where]["layers"].add(layer)

    # Netlist
    netlist_path = views / f"{design}.v"
    netlist = read_netlist(netlist_path, design)
    expect(netlist["ports"] == set(signals),
           f"{netlist_path}: ports differ from the LEF pins: {sorted(netlist['ports'] ^ set(signals))[:10]}")
    scan_flops = sum(1 for master in netlist["masters"] if master.startswith("SDF"))
    expect(scan_flops, f"{netlist_path}: no scan flop")
    lanes = None
    if args.lane:
        expect(args.lane not in netlist["modules"], f"{netlist_path}: defines module {args.lane}, which must stay a macro")
        lanes = netlist["masters"].count(args.lane)
        wanted = re.search(r"^\s*localparam int LANES = (\d+);", args.package.read_text(), re.M)
        expect(wanted, f"{args.package}: no default LANES")
        expect(lanes == int(wanted.group(1)), f"{netlist_path}: {lanes} instances of {args.lane}, expected {wanted.group(1)}")

    # SPEF
    spef_path = views / f"{design}_nominal.spef"
    spef_nets = read_spef(spef_path, design)

    # SDC
    modes = {}
    for mode in MODES:
        modes[mode] = read_sdc(views / f"{design}_{mode}.sdc", mode)

    # Liberty
    liberty = {}
    for corner in CORNERS:
        path = views / f"{design}_{corner}.lib"
        liberty[corner] = read_liberty(path, design)
        ports = {name for name in liberty[corner] if name not in SUPPLIES}
        expect(ports == set(signals), f"{path}: pins differ from the LEF pins: {sorted(ports ^ set(signals))[:10]}")

    # Bumps
    bumps = None
    if args.bumps:
        bumps, pad, pitch = bumps_of(args.bumps, args.bump_script, lef["pins"], args.top_layer)
        with open(args.bump_map, "w", newline="") as stream:
            writer = csv.DictWriter(stream, fieldnames=["bump", "net", "x_um", "y_um", "straps"])
            writer.writeheader()
            for bump in bumps:
                writer.writerow({key: bump[key] for key in writer.fieldnames})

    # GDS, last because it is the slowest to read
    gds = views / f"{design}.gds"
    tops, shapes = read_gds_cells(gds)
    expect(tops == [design], f"{gds}: top cells {tops}, expected {design}")
    if args.lane:
        expect(shapes.get(args.lane, 0) > 0, f"{gds}: cell {args.lane} is missing or empty")

    # Report
    out.append(f"{design} hand-off views")
    out.append("")
    out.append(f"Database {args.database} (sha256 {digest(args.database)}), die {width:.3f} x {height:.3f} um.")
    out.append(f"The netlist has {len(netlist['ports'])} ports and {scan_flops} scan flops"
               + (f", with {lanes} instances of {args.lane}." if args.lane else "."))
    out.append(f"The SPEF holds {spef_nets} nets from the kit's single RC corner and serves SS, TT and FF.")
    out.append("")
    out.append("Signal pins by side")
    out.append(f"  {'side':<6} {'pins':>6}  layers")
    for where in ("west", "east", "south", "north"):
        entry = sides.get(where, {"pins": set(), "layers": set()})
        out.append(f"  {where:<6} {len(entry['pins']):>6}  {' '.join(sorted(entry['layers'])) or '-'}")
    out.append("")
    out.append(f"Supply pins on {args.top_layer}")
    for supply in SUPPLIES:
        rects = lef["pins"][supply]["shapes"][args.top_layer]
        out.append(f"  {supply}: {len(rects)} straps, {min(r[2] - r[0] for r in rects):.3f} um wide")
    if bumps:
        counts = {supply: sum(1 for bump in bumps if bump["net"] == supply) for supply in SUPPLIES}
        fewest = min(bump["straps"] for bump in bumps)
        out.append(f"  bumps: {len(bumps)} ({counts['VDD']} VDD, {counts['VSS']} VSS) at {pitch:g} um pitch,"
                   f" each {pad:g} um pad over {fewest} or more straps of its own net")
    out.append("")
    out.append("Obstructions")
    out.append(f"  {'layer':<6} {'rects':>5} {'share of die':>13}")
    die = width * height
    for layer, rects in lef["obstructions"].items():
        if not re.fullmatch(r"M\d+", layer):
            continue
        area = sum((r[2] - r[0]) * (r[3] - r[1]) for r in rects)
        out.append(f"  {layer:<6} {len(rects):>5} {100 * area / die:>12.1f}%")
    out.append("")
    out.append("Mode constraints")
    for mode, entry in modes.items():
        out.append(f"  {mode}: clocks {' '.join(entry['clocks'])}, {len(entry['budgets'])} ports with a budget")
    out.append("")
    out.append("Timing arcs by port group, range over the group in ps (output arcs at the smallest load)")
    out.append(f"  {'group':<14} {'ports':>5} {'arc':<22} " + " ".join(f"{corner:>17}" for corner in CORNERS))
    groups = {}
    for name in sorted(signals):
        groups.setdefault(port_group(name), []).append(name)
    for group, names in sorted(groups.items()):
        kinds = {}
        for corner in CORNERS:
            for name in names:
                for arc in liberty[corner][name]["arcs"]:
                    label = f"{arc['type']} {arc['related'] or ''}".strip()
                    kinds.setdefault(label, {}).setdefault(corner, []).extend(arc["values"])
        if not kinds:
            out.append(f"  {group:<14} {len(names):>5} {'none':<22}")
            continue
        for label, values in sorted(kinds.items()):
            cells = []
            for corner in CORNERS:
                found = values.get(corner, [])
                cells.append(f"{min(found):>8.1f}..{max(found):<7.1f}" if found else f"{'-':>17}")
            out.append(f"  {group:<14} {len(names):>5} {label:<22} " + " ".join(cells))
    args.report.write_text("\n".join(out) + "\n")
    print("\n".join(out))


if __name__ == "__main__":
    try:
        main()
    except ViewError as error:
        print(f"views check failed: {error}", file=sys.stderr)
        sys.exit(1)
