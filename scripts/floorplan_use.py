#!/usr/bin/env python3
"""Use of each floorplan region in a routed design, against the sites the LFE5U-85F has there."""
import argparse
import ast
import collections
import json
import pathlib
import re
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[1]
KINDS = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D")
NEXTPNR = ["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "7"]

ENUMERATE = """
import json
sites = {}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in %r:
        loc = ctx.getBelLocation(bel)
        sites.setdefault(kind, []).append([loc.x, loc.y])
json.dump(sites, open(%r, "w"))
"""


def read_floorplan(path):
    """REGIONS, UNITS, NETS and NET_CELL of the pre-place script, read without running it."""
    tree = ast.parse(pathlib.Path(path).read_text())
    found = {}
    for node in tree.body:
        if isinstance(node, ast.Assign) and len(node.targets) == 1 and isinstance(node.targets[0], ast.Name):
            if node.targets[0].id in ("REGIONS", "UNITS", "NETS", "NET_CELL"):
                found[node.targets[0].id] = ast.literal_eval(node.value)
    if set(found) != {"REGIONS", "UNITS", "NETS", "NET_CELL"}:
        raise ValueError(f"{path}: no REGIONS, UNITS, NETS or NET_CELL")
    return found["REGIONS"], found["UNITS"], found["NETS"], found["NET_CELL"]


def device_sites():
    """Site locations of the device, from nextpnr's own chip database."""
    with tempfile.TemporaryDirectory() as scratch:
        folder = pathlib.Path(scratch)
        design = folder / "empty.json"
        design.write_text(json.dumps({"modules": {"top": {"attributes": {"top": "1"}, "ports": {}, "cells": {},
                                                          "netnames": {}}}}))
        output = folder / "sites.json"
        script = folder / "sites.py"
        script.write_text(ENUMERATE % (KINDS, str(output)))
        result = subprocess.run(NEXTPNR + ["--json", str(design), "--pre-pack", str(script), "--pack-only", "-q"],
                                capture_output=True, text=True)
        if result.returncode != 0 or not output.exists():
            raise RuntimeError("nextpnr-ecp5 could not list the device sites: " + result.stderr.strip()[-400:])
        sites = json.loads(output.read_text())
    for kind in KINDS:
        if not sites.get(kind):
            raise RuntimeError(f"the device has no {kind} site")
    return sites


def unit_of(name, nets, net_cell):
    """The unit of a cell, or for a top-level cell named after a net in NETS that net."""
    if "." in name:
        return name.split(".", 1)[0]
    match = re.match(net_cell, name)
    return match.group(1) if match and match.group(1) in nets else "top"


def placed_cells(netlist, nets, net_cell):
    design = json.load(open(netlist))
    module = design["modules"].get("top") or next(iter(design["modules"].values()))
    cells = []
    unplaced = []
    for name, cell in module["cells"].items():
        if cell["type"] not in KINDS:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", cell["attributes"].get("NEXTPNR_BEL", ""))
        if not match:
            unplaced.append(name)
            continue
        cells.append((unit_of(name, nets, net_cell), cell["type"], int(match.group(1)), int(match.group(2))))
    if unplaced:
        raise ValueError(f"{len(unplaced)} cells have no placement, for example {unplaced[0]}")
    if not cells:
        raise ValueError(f"{netlist}: no placed cells")
    return cells


def columns(positions):
    """Compact list of the site columns, for example 4-10 (4 columns)."""
    xs = sorted(set(positions))
    return f"{len(xs)} columns, x {', '.join(str(x) for x in xs)}"


def analyse(netlist, floorplan):
    regions, units, nets, net_cell = read_floorplan(floorplan)
    units = {**units, **nets}
    sites = device_sites()
    cells = placed_cells(netlist, nets, net_cell)
    present = {unit for unit, _, _, _ in cells}
    missing = sorted(set(units) - present)
    if missing:
        raise ValueError(f"units of the floorplan with no placed cell: {', '.join(missing)}")

    report = {"regions": {}, "units": {}}
    for name, (x0, y0, x1, y1) in regions.items():
        inside = lambda x, y: x0 <= x <= x1 and y0 <= y <= y1  # noqa: E731
        capacity = {kind: sum(1 for x, y in sites[kind] if inside(x, y)) for kind in KINDS}
        members = [unit for unit, region in units.items() if region == name]
        constrained = collections.Counter(kind for unit, kind, _, _ in cells if unit in members)
        occupied = collections.Counter(kind for _, kind, x, y in cells if inside(x, y))
        strays = sum(1 for unit, _, x, y in cells if unit in members and not inside(x, y))
        report["regions"][name] = {
            "columns": [x0, x1],
            "rows": [y0, y1],
            "units": members,
            "capacity": capacity,
            "constrained": dict(constrained),
            "occupied": dict(occupied),
            "outside": strays,
            "ebr_columns": columns(x for x, y in sites["DP16KD"] if inside(x, y)),
            "ebr_rows": sorted({y for x, y in sites["DP16KD"] if inside(x, y)}),
            "mult_columns": columns(x for x, y in sites["MULT18X18D"] if inside(x, y)),
            "mult_rows": sorted({y for x, y in sites["MULT18X18D"] if inside(x, y)}),
        }

    for unit in sorted(present):
        members = [(kind, x, y) for name, kind, x, y in cells if name == unit]
        xs = sorted(x for _, x, _ in members)
        ys = sorted(y for _, _, y in members)
        report["units"][unit] = {
            "region": units.get(unit, "none"),
            "counts": dict(collections.Counter(kind for kind, _, _ in members)),
            "x_range": [xs[0], xs[-1]],
            "x_median": xs[len(xs) // 2],
            "y_range": [ys[0], ys[-1]],
            "y_median": ys[len(ys) // 2],
        }
    report["device"] = {kind: len(sites[kind]) for kind in KINDS}
    return report


def markdown(report, netlist):
    lines = [f"Floorplan use of {netlist}", ""]
    lines.append("| Region | Columns | Units | LUT4 | FF | DP16KD | MULT18X18D |")
    lines.append("|---|---|---|---|---|---|---|")
    for name, region in report["regions"].items():
        used, cap = region["constrained"], region["capacity"]
        cells = " | ".join(f"{used.get(kind, 0):,} of {cap[kind]:,}" for kind in KINDS)
        lines.append(f"| {name} | {region['columns'][0]} to {region['columns'][1]} | "
                     f"{', '.join(region['units'])} | {cells} |")
    lines += ["", "Cells of every unit that sit inside each region's columns, constrained or not:", ""]
    lines.append("| Region | LUT4 | FF | DP16KD | MULT18X18D | Constrained cells outside |")
    lines.append("|---|---|---|---|---|---|")
    for name, region in report["regions"].items():
        occupied, cap = region["occupied"], region["capacity"]
        cells = " | ".join(f"{occupied.get(kind, 0):,} of {cap[kind]:,} ({100 * occupied.get(kind, 0) / cap[kind]:.0f}%)"
                           if cap[kind] else f"{occupied.get(kind, 0):,} of 0"
                           for kind in KINDS)
        lines.append(f"| {name} | {cells} | {region['outside']} |")
    lines += ["", "| Region | DP16KD sites (rows) | MULT18X18D sites (rows) |", "|---|---|---|"]
    for name, region in report["regions"].items():
        lines.append(f"| {name} | {region['ebr_columns']} ({', '.join(map(str, region['ebr_rows']))}) | "
                     f"{region['mult_columns']} ({', '.join(map(str, region['mult_rows']))}) |")
    lines += ["", "| Unit | Region | LUT4 | FF | DP16KD | MULT18X18D | Columns (median) | Rows (median) |",
              "|---|---|---|---|---|---|---|---|"]
    for unit, data in report["units"].items():
        counts = " | ".join(f"{data['counts'].get(kind, 0):,}" for kind in KINDS)
        lines.append(f"| {unit} | {data['region']} | {counts} | {data['x_range'][0]} to {data['x_range'][1]} "
                     f"({data['x_median']}) | {data['y_range'][0]} to {data['y_range'][1]} ({data['y_median']}) |")
    device = report["device"]
    lines += ["", "Device: " + ", ".join(f"{device[kind]:,} {kind}" for kind in KINDS)]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="routed.json written by nextpnr-ecp5 --write")
    parser.add_argument("--floorplan", default=str(ROOT / "syn/floorplan.py"))
    parser.add_argument("--json")
    args = parser.parse_args()

    try:
        report = analyse(args.netlist, args.floorplan)
    except (OSError, ValueError, KeyError, RuntimeError, SyntaxError) as problem:
        print(f"floorplan_use could not run: {problem}", file=sys.stderr)
        return 1
    sys.stdout.write(markdown(report, args.netlist))
    if args.json:
        json.dump(report, open(args.json, "w"), indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
