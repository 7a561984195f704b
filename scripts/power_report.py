#!/usr/bin/env python3
"""Sign-off power at the workload and SLVT share of cells, for each level."""

import argparse
import csv
import hashlib
import json
import os
import re
import sys

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


class ReportError(Exception):
    pass


def need_file(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ReportError(f"{path}: missing or empty")
    return path


def figure(figures, name, path):
    value = figures.get(name)
    if not isinstance(value, (int, float)):
        raise ReportError(f"{path}: no figure {name}")
    return float(value)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


def where(path):
    real = os.path.realpath(path)
    build = os.path.realpath("build")
    return "build/" + os.path.relpath(real, build) if real.startswith(build + os.sep) else path


# Standard cells, and whether each is physical only (fill, tap, decap)
def read_cell_lefs(paths):
    physical_only = {}
    for path in paths:
        need_file(path)
        macro = pin = use = None
        with open(path) as stream:
            for line in stream:
                words = line.replace(";", " ").split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    physical_only[macro] = True
                elif macro and words[0] == "PIN":
                    pin, use = words[1], "SIGNAL"
                elif pin and words[0] == "USE":
                    use = words[1]
                elif pin and words[0] == "END" and words[1] == pin:
                    if use not in ("POWER", "GROUND"):
                        physical_only[macro] = False
                    pin = None
                elif macro and words[0] == "END" and words[1] == macro:
                    macro = None
    if not physical_only:
        raise ReportError("no standard cell in the cell LEFs")
    return physical_only


# Power at the workload
def power_of(signoff_dir, level):
    path = need_file(os.path.join(signoff_dir, level, "report.json"))
    try:
        with open(path) as stream:
            report = json.load(stream)
        figures = report["figures"]
        check = report["checks"]["power"]
    except (ValueError, KeyError) as error:
        raise ReportError(f"{path}: cannot be read ({error})")

    total = figure(figures, "power_mw", path)
    macros = figure(figures, "macro_power_mw", path)
    parts = {name: figure(figures, f"{name}_power_mw", path) for name in ("sequential", "combinational", "clock", "leakage")}

    summary = next((item["text"] for item in check.get("items", []) if item.get("name") == "total"), "")
    match = re.match(r"([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)", summary)
    if not match:
        raise ReportError(f"{path}: power item 'total' cannot be read: {summary!r}")
    run, mode, corner = match.group(2, 3, 4)

    window = None
    for note in check.get("notes", []):
        counted = re.match(r"activity is counted from (\S+) to (\S+) ns of the run's (\S+)", note)
        if counted:
            window = f"{counted.group(1)} to {counted.group(2)} ns of {counted.group(3)} ns"
    if window is None:
        window = f"the whole run, 0 to {figure(figures, 'workload_ns', path):.0f} ns"
    phase = ""
    if "bench_workload_start_ns" in figures and "bench_workload_end_ns" in figures:
        phase = (f", back-to-back phase {figures['bench_workload_start_ns']:.0f} to "
                 f"{figures['bench_workload_end_ns']:.0f} ns")

    # Liberty's share of each macro master, from the per-instance table
    table = need_file(os.path.join(signoff_dir, level, "power", "instances.tsv"))
    liberty = 0.0
    by_master = {}
    with open(table, newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        for number, row in enumerate(reader, start=2):
            try:
                watts = float(row["total_w"])
            except (KeyError, TypeError, ValueError):
                raise ReportError(f"{table}: line {number} cannot be read")
            liberty += watts
            by_master.setdefault(row["cell"], [0, 0.0])
            by_master[row["cell"]][0] += 1
            by_master[row["cell"]][1] += watts
    added = total - liberty * 1000

    database = next((key for key in report.get("inputs", {}) if key.endswith(".odb")), None)
    if database is None:
        raise ReportError(f"{path}: names no database among its inputs")
    recorded = report["inputs"][database]
    if os.path.isfile(database):
        same = "the same as" if sha256(database) == recorded else "not the same as"
        current = database if where(database) == database else f"{database} ({where(database)})"
        provenance = f"database sha256 {recorded[:12]}, {same} the current {current}"
    else:
        provenance = f"database sha256 {recorded[:12]}, {database} no longer exists"

    print(f"{level}: {total:.2f} mW at corner {corner}, mode {mode}, run {run}, averaged over {window}{phase}")
    print(f"  sign-off run {os.path.join(signoff_dir, level)}, verdict {report.get('verdict')}, {provenance}")
    cells = parts["sequential"] + parts["combinational"] + parts["clock"]
    print(f"  standard cells {cells:.2f} mW (sequential {parts['sequential']:.2f}, "
          f"combinational {parts['combinational']:.2f}, clock {parts['clock']:.2f}), "
          f"leakage of cells and macros {parts['leakage']:.2f} mW")
    print(f"  macros {macros:.2f} mW, of which {added:.2f} mW is added to Liberty's power "
          f"(power.macro_mw, or a hardened block's own run)")
    for cell, (count, watts) in sorted(by_master.items()):
        if "_ASAP7_" not in cell:
            print(f"    {count} x {cell}, Liberty {watts * 1000:.2f} mW in all")
    return total


# SLVT share of the final netlist
def vt_count(path, physical_only):
    need_file(path)
    logic = 0
    slvt = 0
    blocks = {}
    modules = 0
    instance = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as stream:
        for line in stream:
            match = instance.match(line)
            if not match:
                continue
            master = match.group(1)
            if master == "module":
                modules += 1
            if master in KEYWORDS:
                continue
            if master not in physical_only:
                if "_ASAP7_" in master:
                    raise ReportError(f"{path}: cell {master} is in none of the cell LEFs")
                blocks[master] = blocks.get(master, 0) + 1
                continue
            if not physical_only[master]:
                logic += 1
                slvt += master.endswith("_SL")
    if modules != 1:
        raise ReportError(f"{path}: {modules} modules, a flat netlist has one")
    if logic == 0:
        raise ReportError(f"{path}: no standard cell")
    return logic, slvt, blocks


def share_line(name, logic, slvt, source):
    share = 100.0 * slvt / logic
    bound = "within" if share <= 32.0 else "over"
    print(f"  SLVT {name}: {slvt} of {logic} cells, {share:.1f}%, {bound} the specification's 32%, from {source}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff-dir", default="build/signoff")
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--lane", default="srhv_lane")
    parser.add_argument("--top", default="srhv")
    args = parser.parse_args()

    try:
        physical_only = read_cell_lefs(args.cell_lef)

        power_of(args.signoff_dir, args.lane)
        lane_logic, lane_slvt, lane_blocks = vt_count(args.lane_netlist, physical_only)
        share_line(args.lane, lane_logic, lane_slvt, where(args.lane_netlist))
        print(f"  macros in the netlist: {', '.join(f'{n} x {m}' for m, n in sorted(lane_blocks.items())) or 'none'}")

        print()
        power_of(args.signoff_dir, args.top)
        top_logic, top_slvt, top_blocks = vt_count(args.top_netlist, physical_only)
        lanes = top_blocks.get(args.lane, 0)
        if lanes == 0:
            raise ReportError(f"{args.top_netlist}: no instance of {args.lane}")
        share_line(f"{args.top} own cells", top_logic, top_slvt, where(args.top_netlist))
        share_line(f"total with {lanes} lanes", top_logic + lanes * lane_logic, top_slvt + lanes * lane_slvt,
                   f"{where(args.top_netlist)} and {where(args.lane_netlist)}")
    except (ReportError, OSError) as error:
        print(f"power_report: error: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
