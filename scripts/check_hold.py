#!/usr/bin/env python3
"""Hold with the clock network's skew on every clock of routed runs: check_hold.py [--allowance NS] [--runs DIR] SEED..."""
import argparse
import collections
import concurrent.futures
import glob
import json
import os
import pathlib
import re
import sys

import pnr_endpoints

ROOT = pathlib.Path(__file__).resolve().parents[1]
DEVICE = "LFE5U-85F"
SPEED = "speed_7"
EDGE_CLOCK_MHZ = 184.32
UNIT_LIMIT = 20
# endpoints named under each clock as the ones that set its tolerated skew
LIMITING = 3

# every wire a global clock route may use, from the DCC to the pin of a cell
PRIMARY_WIRES = [
    ("dcc output", r"G_CLKO_[LRTB]DCC\d+"),
    ("mid mux output", r"G_(HPFE|HPFW|VPFN|VPFS)\d{4}"),
    ("quadrant clock", r"G_(UL|UR|LL|LR)PCLK\d+"),
    ("spine feed", r"G_HPRX\d{4}"),
    ("spine", r"G_VPTX\d{4}"),
    ("branch driver", r"[LR]_HPBX\d{4}"),
    ("branch", r"G_HPBX\d{4}"),
    ("tile clock", r"J?CLK\d"),
    ("slice clock mux", r"MUXCLK\d"),
    ("slice clock", r"(CLK|WCK)\d_SLICE"),
    ("block RAM clock", r"JCLK[AB]_EBR"),
    ("multiplier clock", r"JCLK\d_MULT18"),
    ("I/O logic clock", r"JCLK[A-D]_IOLOGIC"),
]
PRIMARY = [(kind, re.compile(pattern + "$")) for kind, pattern in PRIMARY_WIRES]
PIP = re.compile(r"^X(\d+)/Y(\d+)/(-?\d+)_(-?\d+)_(.+)->(-?\d+)_(-?\d+)_(.+)$")

# clock pin of each cell type as a wire of its tile
CLOCK_PIN_WIRE = {
    ("TRELLIS_FF", "CLK"): lambda bel, port: f"CLK{'ABCD'.index(bel[5])}_SLICE",
    ("TRELLIS_COMB", "WCK"): lambda bel, port: f"WCK{'ABCD'.index(bel[5])}_SLICE",
    ("DP16KD", "CLKA"): lambda bel, port: "JCLKA_EBR",
    ("DP16KD", "CLKB"): lambda bel, port: "JCLKB_EBR",
    ("MULT18X18D", "CLK0"): lambda bel, port: "JCLK0_MULT18",
    ("MULT18X18D", "CLK1"): lambda bel, port: "JCLK1_MULT18",
    ("MULT18X18D", "CLK2"): lambda bel, port: "JCLK2_MULT18",
    ("MULT18X18D", "CLK3"): lambda bel, port: "JCLK3_MULT18",
    ("IOLOGIC", "CLK"): lambda bel, port: f"JCLK{bel[-1]}_IOLOGIC",
}


class Failure(Exception):
    pass


def trellis_database():
    """The installed Trellis database folder, next to nextpnr's."""
    candidates = [os.environ.get("TRELLIS_DB", "")]
    candidates += glob.glob("/usr/local/share/trellis/database") + glob.glob("/usr/share/trellis/database")
    candidates += glob.glob(os.path.expanduser("~/.local/share/trellis/database"))
    for folder in candidates:
        if folder and os.path.isfile(os.path.join(folder, "ECP5", "timing", SPEED, "interconnect.json")):
            return pathlib.Path(folder)
    raise Failure("Trellis database not found (set TRELLIS_DB)")


def load_database():
    folder = trellis_database()
    timing = folder / "ECP5" / "timing" / SPEED
    interconnect = json.loads((timing / "interconnect.json").read_text())
    cells = json.loads((timing / "cells.json").read_text())
    structure = json.loads((folder / "ECP5" / DEVICE / "globals.json").read_text())

    # The grade 7 database has no class for any wire of the global network.
    # Should a later release add one, its figures must be used instead of
    # the allowance, so the check stops here until this script reads them.
    global_classes = [name for name in interconnect
                      if re.search(r"hpbx|vptx|hprx|pclk|dcc|glb|global|clk", name, re.IGNORECASE)]
    if global_classes:
        raise Failure(f"timing database has global network classes {global_classes}, not read by this check")

    figures = {}
    for mode in ("ODDRX2F", "IDDRX2F"):
        entries = cells.get(f"IOLOGIC:MODE={mode}")
        if not entries:
            raise Failure(f"timing database has no IOLOGIC:MODE={mode}")
        for entry in entries:
            if entry["type"] == "SetupHold" and isinstance(entry["pin"], str):
                figures[(mode, entry["pin"], "setup")] = max(entry["setup"]) / 1000
                figures[(mode, entry["pin"], "hold")] = max(entry["hold"]) / 1000
            elif entry["type"] == "IOPath":
                figures[(mode, entry["from_pin"], entry["to_pin"])] = min(entry["rising"] + entry["falling"]) / 1000
            elif entry["type"] == "Width":
                key = (mode, entry["clock"][1], "width")
                figures[key] = max(figures.get(key, 0), max(entry["width"]) / 1000)
    return structure, figures


def wire_kind(name):
    for kind, pattern in PRIMARY:
        if pattern.match(name):
            return kind
    return None


def parse_routing(net_name, text):
    """Driving wire of every wire of a routed net, None at the roots."""
    fields = text.split(";")
    if len(fields) < 3 or len(fields) % 3 != 0:
        raise Failure(f"{net_name}: ROUTING attribute not understood")
    parent = {}
    for index in range(0, len(fields), 3):
        wire, pip = fields[index], fields[index + 1]
        if not pip:
            parent[wire] = None
            continue
        match = PIP.match(pip)
        if not match:
            raise Failure(f"{net_name}: pip {pip} not understood")
        x, y = int(match.group(1)), int(match.group(2))
        source = f"X{x + int(match.group(3))}/Y{y + int(match.group(4))}/{match.group(5)}"
        parent[wire] = source
    return parent


class ClockTree:
    """Path of one global clock from its DCC to every cell clock pin, by the routed netlist."""

    def __init__(self, name, parent, dcc_bel, structure):
        self.name = name
        self.parent = parent
        self.structure = structure
        self.dcc = "G_CLKO_" + dcc_bel.split("/")[-1]
        self.found = {}

    def quadrant(self, x, y):
        for name, box in self.structure["quadrants"].items():
            if box["x0"] <= x <= box["x1"] and box["y0"] <= y <= box["y1"]:
                return name
        raise Failure(f"{self.name}: no quadrant holds X{x}/Y{y}")

    def alias(self, wire):
        """The routed wire that drives a wire the route names only by its tile."""
        location, name = wire.rsplit("/", 1)
        x, y = (int(part[1:]) for part in location.split("/"))
        number = re.search(r"(\d\d)00$", name)
        if name.startswith("G_HPBX"):
            for tap, span in self.structure["taps"].items():
                column = int(tap[1:])
                for side in ("l", "r"):
                    if span[side + "x0"] <= x <= span[side + "x1"]:
                        return f"X{column}/Y{y}/{side.upper()}_HPBX{number.group(1)}00"
        if name.startswith("G_VPTX"):
            spine = self.structure["spines"].get(f"{self.quadrant(x, y)}{x}")
            if spine:
                return f"X{spine['x']}/Y{spine['y']}/G_VPTX{number.group(1)}00"
        if name.startswith("G_HPRX"):
            return f"X0/Y0/G_{self.quadrant(x, y)}PCLK{int(number.group(1))}"
        return None

    def trace(self, wire):
        """(tile, branch driver, spine, quadrant clock) of a wire, following it up to the DCC."""
        if wire in self.found:
            return self.found[wire]
        chain = []
        step = wire
        while True:
            if step in self.found:
                result = self.found[step]
                break
            name = step.rsplit("/", 1)[1]
            if wire_kind(name) is None:
                raise Failure(f"{self.name}: wire {step} is not on the primary clock network")
            chain.append(step)
            if len(chain) > 64:
                raise Failure(f"{self.name}: route from {wire} does not end")
            if step not in self.parent:
                source = self.alias(step)
                if source is None or source not in self.parent:
                    raise Failure(f"{self.name}: route cut at {step}, its driver is not routed")
                step = source
                continue
            source = self.parent[step]
            if source is None:
                if name == self.dcc:
                    result = {"dcc": name}
                    break
                source = self.alias(step)
                if source is None or source not in self.parent:
                    raise Failure(f"{self.name}: route cut at {step}, its driver is not routed")
            step = source
        for item in reversed(chain):
            name = item.rsplit("/", 1)[1]
            kind = wire_kind(name)
            result = dict(result)
            if kind == "quadrant clock":
                result.setdefault("quadrant", name)
            elif kind == "spine":
                result.setdefault("spine", item)
            elif kind == "branch driver":
                result.setdefault("branch", item)
            self.found[item] = result
        return self.found[wire]


def clock_trees(module, structure):
    """Trace of every clock pin on every global clock net."""
    bit_net = {}
    trees = {}
    dcc_of = {}
    for cell_name, cell in module["cells"].items():
        if cell["type"] == "DCCA":
            dcc_of[cell["connections"]["CLKO"][0]] = cell["attributes"]["NEXTPNR_BEL"]
    for name, net in module["netnames"].items():
        if not name.startswith("$glbnet$"):
            continue
        routing = net.get("attributes", {}).get("ROUTING")
        if not routing:
            raise Failure(f"{name}: no routing in the netlist")
        bit = net["bits"][0]
        if bit not in dcc_of:
            raise Failure(f"{name}: not driven by a DCC")
        bit_net[bit] = name
        trees[name] = ClockTree(name, parse_routing(name, routing), dcc_of[bit], structure)

    pins = {}
    for cell_name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if len(bits) != 1 or bits[0] not in bit_net or cell["port_directions"].get(port) != "input":
                continue
            net = bit_net[bits[0]]
            if cell["type"] == "DCCA":
                continue
            make = CLOCK_PIN_WIRE.get((cell["type"], port))
            if make is None:
                raise Failure(f"{net}: clock pin {cell['type']}.{port} of {cell_name} has no known wire")
            location, bel = cell["attributes"]["NEXTPNR_BEL"].rsplit("/", 1)
            wire = f"{location}/{make(bel, port)}"
            if wire not in trees[net].parent:
                raise Failure(f"{net}: clock pin {cell_name}.{port} is not reached by the route")
            info = dict(trees[net].trace(wire))
            if not {"quadrant", "spine", "branch"} <= set(info):
                raise Failure(f"{net}: clock pin {cell_name}.{port} is reached without a spine and branch")
            info["tile"] = location
            pins[(cell_name, net)] = info
    return trees, pins


RELATIONS = ("same tile", "same branch", "same spine", "same quadrant", "other quadrant")


def relation(launch, capture):
    if launch["tile"] == capture["tile"]:
        return "same tile"
    if launch["branch"] == capture["branch"]:
        return "same branch"
    if launch["spine"] == capture["spine"]:
        return "same spine"
    if launch["quadrant"] == capture["quadrant"]:
        return "same quadrant"
    return "other quadrant"


def gearing(module, figures):
    """Each DDR I/O cell's edge clock, divider and SCLK, and the figures of its mode."""
    rows = []
    problems = []
    drivers = {}
    for cell_name, cell in module["cells"].items():
        if cell["type"] in ("ECLKSYNCB", "TRELLIS_ECLKBUF", "CLKDIVF", "DCCA", "ECLKBRIDGECS", "EHXPLLL"):
            for port, bits in cell["connections"].items():
                if len(bits) == 1 and cell["port_directions"].get(port) == "output":
                    drivers[bits[0]] = (cell_name, cell)

    def driver(bit):
        return drivers.get(bit, (None, None))

    dividers = {cell["connections"]["CLKI"][0]: (name, cell) for name, cell in module["cells"].items()
                if cell["type"] == "CLKDIVF"}
    half_period = 1000.0 / EDGE_CLOCK_MHZ / 2
    for name, cell in sorted(module["cells"].items()):
        if cell["type"] != "IOLOGIC":
            continue
        mode = cell["parameters"].get("MODE")
        primitive = {"ODDRXN": "ODDRX2F", "IDDRXN": "IDDRX2F"}.get(mode)
        if primitive is None:
            problems.append(f"{name}: I/O logic mode {mode} not checked")
            continue
        eclk = cell["connections"]["ECLK"][0]
        sclk = cell["connections"]["CLK"][0]
        source, source_cell = driver(eclk)
        while source_cell is not None and source_cell["type"] == "TRELLIS_ECLKBUF":
            source, source_cell = driver(source_cell["connections"]["ECLKI"][0])
        divider, divider_cell = dividers.get(eclk, (None, None))
        buffer, buffer_cell = driver(sclk)
        if source_cell is None or source_cell["type"] != "ECLKSYNCB":
            problems.append(f"{name}: edge clock not from an ECLKSYNCB")
        elif divider_cell is None:
            problems.append(f"{name}: no CLKDIVF on its edge clock")
        elif buffer_cell is None or buffer_cell["type"] != "DCCA" or \
                buffer_cell["connections"]["CLKI"] != divider_cell["connections"]["CDIVX"]:
            problems.append(f"{name}: SCLK is not the CLKDIVF output of its own edge clock")
        width = figures[(primitive, "ECLK", "width")]
        if width > half_period:
            problems.append(f"{name}: ECLK pulse {half_period:.3f} ns under the {width:.3f} ns minimum")
        rows.append((name, primitive, source, divider, buffer))
    return rows, problems


def iologic_figures(sdf_path):
    """nextpnr's own clock-to-output, setup and hold of each I/O cell, from its SDF."""
    text = open(sdf_path).read()
    launch = {}
    checks = {}
    for block in text.split("(CELL\n")[1:]:
        if '(CELLTYPE "IOLOGIC")' not in block:
            continue
        instance = pnr_endpoints.unescape(re.search(r"\(INSTANCE ?([^)]*)\)", block).group(1).strip())
        delays = [float(m.group(1)) / 1000 for m in re.finditer(r"\(IOPATH CLK RXDATA\d \((-?[\d.]+):", block)]
        if delays:
            launch[instance] = min(delays)
        for m in re.finditer(r"\(SETUPHOLD \(\w+ (TXDATA\d)\) \(posedge CLK\) \(([\d.]+):[^)]*\) \(([\d.]+):", block):
            checks[(instance, m.group(1))] = (float(m.group(2)) / 1000, float(m.group(3)) / 1000)
    return launch, checks


def table_counts(path):
    """Endpoints per clock as pnr_endpoints.py wrote them beside the run."""
    counts = {}
    clock = None
    for line in path.read_text().splitlines():
        heading = re.match(r"^### (\S+), [\d.]+ ns$", line)
        if heading:
            clock = heading.group(1)
            continue
        count = re.match(r"^(\d+) endpoints, ", line)
        if count:
            if clock is None:
                raise Failure(f"{path}: endpoint count before any clock")
            counts[clock] = int(count.group(1))
    if not counts:
        raise Failure(f"{path}: no endpoint counts")
    return counts


def check_seed(folder, seed, allowance, structure, figures):
    files = {name: folder / name for name in ("routed.json", "routed.sdf", "report.json", "endpoints.md")}
    for name, path in files.items():
        if not path.is_file():
            raise Failure(f"no {name} in {folder}")
    design = json.load(open(files["routed.json"]))
    module = design["modules"]["top"]
    trees, pins = clock_trees(module, structure)
    period, endpoints = pnr_endpoints.analyse(files["routed.sdf"], files["routed.json"], files["report.json"], design)
    del design
    written = table_counts(files["endpoints.md"])
    launch_delay, oddr_checks = iologic_figures(files["routed.sdf"])
    rows, gearing_problems = gearing(module, figures)

    result = {"seed": seed, "clocks": {}, "problems": [], "gearing": rows}
    result["problems"] += [f"seed {seed}: {problem}" for problem in gearing_problems]
    clock_out = figures[("IDDRX2F", "CLK", "RXDATA0")]
    setup_out = figures[("ODDRX2F", "TXDATA0", "setup")]
    hold_out = figures[("ODDRX2F", "TXDATA0", "hold")]
    for clock in sorted(period):
        timed = [e for e in endpoints if e["clock"] == clock]
        if written.get(clock) != len(timed):
            raise Failure(f"{clock} has {len(timed)} endpoints here and "
                          f"{written.get(clock)} in endpoints.md")
        if clock not in trees:
            raise Failure(f"{clock} is not a traced global clock")
        checked = []
        for e in timed:
            if e["hold_slack"] is None:
                continue
            slack = e["hold_slack"] - allowance

            # nextpnr's clock-to-output of the I/O logic is later than the database's
            if e["hold_start"] in launch_delay:
                slack -= max(0.0, launch_delay[e["hold_start"]] - clock_out)
            if e["port"].startswith("TXDATA"):
                slack -= max(0.0, hold_out - oddr_checks[(e["cell"], e["port"])][1])
            capture = pins.get((e["cell"], clock))
            launch = pins.get((e["hold_start"], clock))
            if capture is None or launch is None:
                raise Failure(f"{clock} endpoint {e['cell']}.{e['port']} has no traced clock pin")
            checked.append({**e, "skew_slack": round(slack, 3), "relation": relation(launch, capture)})
        if not checked:
            raise Failure(f"{clock} has no register-to-register endpoint")
        failing = sorted((e for e in checked if e["skew_slack"] < 0), key=lambda e: e["skew_slack"])
        oddr = [e for e in checked if e["port"].startswith("TXDATA")]
        result["clocks"][clock] = {
            "endpoints": len(checked),
            "zero_skew": min(e["hold_slack"] for e in checked),
            "worst": min(e["skew_slack"] for e in checked),
            "failing": failing,
            "relations": collections.Counter(e["relation"] for e in failing),
            "limiting": sorted(checked, key=lambda e: e["skew_slack"])[:LIMITING],
            "tolerated": {kind: round(min(e["skew_slack"] for e in checked if e["relation"] == kind) + allowance, 3)
                          for kind in RELATIONS if any(e["relation"] == kind for e in checked)},
            "oddr": (len(oddr),
                     min((e["slack"] - max(0.0, setup_out - oddr_checks[(e["cell"], e["port"])][0]) for e in oddr),
                         default=None),
                     min((e["skew_slack"] for e in oddr), default=None)),
        }
    return result


def report(result, allowance):
    lines = [f"seed {result['seed']}:"]
    for clock, figures in result["clocks"].items():
        name = clock.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
        state = "met" if not figures["failing"] else "missed"
        lines.append(f"  {name:10s} {figures['endpoints']:6d} endpoints, zero-skew worst {figures['zero_skew']:.3f} ns, "
                     f"with {allowance:.3f} ns skew worst {figures['worst']:.3f} ns, "
                     f"{len(figures['failing'])} failing, {state}")
        lines.append(f"  {'':10s} largest skew tolerated by clock relation: " +
                     ", ".join(f"{kind} {value:.3f} ns" for kind, value in figures["tolerated"].items()))
        for e in figures["limiting"]:
            lines.append(f"  {'':10s} limiting: {e['hold_start']} -> {e['cell']}.{e['port']} "
                         f"({e['relation']}), tolerates {e['skew_slack'] + allowance:.3f} ns")
        count, setup, hold = figures["oddr"]
        if count:
            lines.append(f"  {'':10s} ODDRX2F data from the core: {count} endpoints, setup slack {setup:.3f} ns, "
                         f"hold slack with skew {hold:.3f} ns")
        if not figures["failing"]:
            continue
        lines.append(f"  {'':10s} failing by clock relation: " +
                     ", ".join(f"{kind} {count}" for kind, count in figures["relations"].most_common()))
        groups = collections.defaultdict(list)
        for e in figures["failing"]:
            groups[(pnr_endpoints.unit_of(e["hold_start"]), e["to_unit"])].append(e)
        ranked = sorted(groups.items(), key=lambda item: item[1][0]["skew_slack"])
        for (source, sink), members in ranked[:UNIT_LIMIT]:
            worst = members[0]
            lines.append(f"    {source} -> {sink}: {len(members)} endpoints, worst {worst['skew_slack']:.3f} ns, "
                         f"{worst['hold_start']} -> {worst['cell']}.{worst['port']} ({worst['relation']})")
        if len(ranked) > UNIT_LIMIT:
            lines.append(f"    {len(ranked) - UNIT_LIMIT} more unit pairs, "
                         f"{sum(len(m) for _, m in ranked[UNIT_LIMIT:])} endpoints")
    groups = collections.Counter((primitive, source, divider, buffer)
                                 for _, primitive, source, divider, buffer in result["gearing"])
    for (primitive, source, divider, buffer), count in sorted(groups.items()):
        lines.append(f"  gearing: {count} {primitive}, ECLK from {source}, SCLK from {divider} through {buffer}")
    return "\n".join(lines)


def run(folder, seed, allowance):
    try:
        structure, figures = load_database()
        return check_seed(folder, seed, allowance, structure, figures), None
    except (Failure, SystemExit, OSError, ValueError, KeyError) as problem:
        return None, f"seed {seed}: {problem}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("seeds", nargs="+")
    parser.add_argument("--allowance", type=float,
                        help="skew between two registers of one primary clock, ns (data sheet, grade 7); "
                             "without it the largest skew each clock tolerates is reported and hold is not judged")
    parser.add_argument("--runs", type=pathlib.Path, default=ROOT / "build" / "pnr",
                        help="folder holding one seedN folder per seed")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    judged = args.allowance is not None
    if not judged:
        args.allowance = 0.0
    if args.allowance < 0:
        parser.error("the allowance is a skew, not negative")

    try:
        load_database()
    except Failure as problem:
        print(f"hold not judged: {problem}")
        return 1

    if judged:
        print(f"hold with {args.allowance:.3f} ns of primary clock skew between any two registers")
    else:
        print("no skew allowance given: the largest skew each clock tolerates is reported, hold is not judged")
    missed = False
    with concurrent.futures.ProcessPoolExecutor(max_workers=min(args.jobs, len(args.seeds))) as pool:
        futures = [pool.submit(run, args.runs / f"seed{seed}", seed, args.allowance) for seed in args.seeds]
        for future in futures:
            result, problem = future.result()
            if problem:
                print(f"  {problem}")
                missed = True
                continue
            print(report(result, args.allowance))
            for line in result["problems"]:
                print("  " + line)
            missed |= bool(result["problems"]) or any(c["failing"] for c in result["clocks"].values())
    if not judged:
        print("hold not judged: no primary clock skew figure for speed grade 7")
        return 1
    print("hold missed or not judged" if missed else "hold met on every clock of every seed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
