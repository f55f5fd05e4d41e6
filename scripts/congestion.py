#!/usr/bin/env python3
"""Routing demand of a placed or routed design, estimated from its placement.

congestion.py NETLIST [--block N] [--top K] [--json OUT]

For every net that the fabric routes (global clock nets and constants are
left out), the net's half-perimeter wire length is spread evenly over the
tiles of its bounding box (the RUDY estimate: each tile of a w x h box gets
(w + h) / (w * h)). The sums per tile are reported, with the pins per tile
beside them, per block of N x N tiles and for the busiest single tiles.
Nothing here reads the routing, so the estimate can be compared between
placements before any of them is routed.
"""
import argparse
import collections
import json
import re
import sys

import numpy as np

BEL = re.compile(r"X(\d+)/Y(\d+)/")


def load(path):
    design = json.load(open(path))
    tops = [m for m in design["modules"].values() if str(m.get("attributes", {}).get("top", "0")).strip("0") != ""]
    if len(tops) != 1:
        raise SystemExit(f"{path}: {len(tops)} top modules, not one")
    return tops[0]


def net_boxes(module):
    """Bounding boxes and pin counts of the nets the fabric routes, and the pins of each tile."""
    where = {}
    drivers = {}
    unplaced = []
    members = collections.defaultdict(list)
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = BEL.match(bel)
        if not match:
            unplaced.append(name)
            continue
        loc = (int(match.group(1)), int(match.group(2)))
        where[name] = loc
        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            for bit in bits:
                if isinstance(bit, str):  # constant
                    continue
                members[bit].append(loc)
                if directions.get(port) == "output":
                    drivers[bit] = cell["type"]
    if unplaced:
        raise SystemExit(f"{len(unplaced)} cells without a placement, for example {unplaced[0]}")
    if not where:
        raise SystemExit("no placed cell in the netlist")
    skipped = 0
    boxes = []
    for bit, locs in members.items():
        if len(locs) < 2:
            continue
        if drivers.get(bit) in ("DCCA", "DCSC", "ECLKSYNCB", "CLKDIVF", "EHXPLLL", "TRELLIS_IO"):
            skipped += 1
            continue
        xs = [x for x, _ in locs]
        ys = [y for _, y in locs]
        boxes.append((min(xs), min(ys), max(xs), max(ys), len(locs)))
    return where, boxes, members, skipped


def demand_maps(where, boxes, members):
    width = max(x for x, _ in where.values()) + 2
    height = max(y for _, y in where.values()) + 2
    diff = np.zeros((height + 1, width + 1))
    for x0, y0, x1, y1, _ in boxes:
        w = x1 - x0 + 1
        h = y1 - y0 + 1
        value = (w + h) / (w * h)
        diff[y0, x0] += value
        diff[y0, x1 + 1] -= value
        diff[y1 + 1, x0] -= value
        diff[y1 + 1, x1 + 1] += value
    rudy = diff.cumsum(axis=0).cumsum(axis=1)[:height, :width]
    pins = np.zeros((height, width))
    for locs in members.values():
        if len(locs) < 2:
            continue
        for x, y in locs:
            pins[y, x] += 1
    return rudy, pins


def blocks(grid, size):
    height, width = grid.shape
    rows = (height + size - 1) // size
    cols = (width + size - 1) // size
    padded = np.zeros((rows * size, cols * size))
    padded[:height, :width] = grid
    return padded.reshape(rows, size, cols, size).sum(axis=(1, 3))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("--block", type=int, default=8)
    parser.add_argument("--top", type=int, default=10)
    parser.add_argument("--json", help="write the summary here as well")
    args = parser.parse_args()

    module = load(args.netlist)
    where, boxes, members, skipped = net_boxes(module)
    if not boxes:
        raise SystemExit("no routed net found")
    rudy, pins = demand_maps(where, boxes, members)
    hpwl = sum((x1 - x0) + (y1 - y0) for x0, y0, x1, y1, _ in boxes)
    used = rudy[rudy > 0]
    block = blocks(rudy, args.block)
    summary = {
        "nets": len(boxes),
        "clock_nets_left_out": skipped,
        "hpwl_tiles": int(hpwl),
        "tile_demand_max": round(float(rudy.max()), 2),
        "tile_demand_p99": round(float(np.percentile(used, 99)), 2),
        "tile_demand_p95": round(float(np.percentile(used, 95)), 2),
        "tiles_over_40": int((rudy > 40).sum()),
        "tiles_over_50": int((rudy > 50).sum()),
        "tile_pins_max": int(pins.max()),
        "block_demand_max": round(float(block.max()), 1),
        "block_demand_p90": round(float(np.percentile(block[block > 0], 90)), 1),
    }
    order = np.argsort(rudy, axis=None)[::-1][: args.top]
    hottest = []
    for flat in order:
        y, x = np.unravel_index(flat, rudy.shape)
        hottest.append({"x": int(x), "y": int(y), "demand": round(float(rudy[y, x]), 2), "pins": int(pins[y, x])})
    summary["hottest_tiles"] = hottest
    for key, value in summary.items():
        if key != "hottest_tiles":
            print(f"{key} {value}")
    for tile in hottest:
        print(f"tile X{tile['x']}/Y{tile['y']} demand {tile['demand']} pins {tile['pins']}")
    if args.json:
        json.dump(summary, open(args.json, "w"), indent=1)


if __name__ == "__main__":
    sys.exit(main())
