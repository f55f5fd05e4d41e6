#!/usr/bin/env python3
"""Every clock crossing of the nuller against the table in syn/crossings.toml.

    check_crossings.py --netlist build/synth/flat/nuller.json
        [--seed-dir build/pnr/seed1 ...] [--rst table.rst] [--list]

The synthesized netlist alone gives the structural check. Each routed seed is
classified in the same way, and every crossing bit is timed from the seed's SDF
against the bound of its crossing.
"""
import argparse
import ast
import collections
import json
import pathlib
import re
import sys
import time
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from pnr_endpoints import TRIPLE, parse_sdf  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[1]
TABLE = ROOT / "syn" / "crossings.toml"

# nextpnr leaves out the write-clock-to-output arc of distributed RAM, so it is
# taken from the installed Trellis database for the design's speed grade
TRELLIS_TIMING = [pathlib.Path(prefix) / "share/trellis/database/ECP5/timing/speed_7/cells.json"
                  for prefix in ("/usr/local", "/usr")]

COMB_TYPES = {"LUT4", "CCU2C", "PFUMX", "L6MUX21", "DELAYG", "DELAYF", "TRELLIS_RAMW", "$_TBUF_", "DCCA",
              "TRELLIS_ECLKBUF", "ECLKBRIDGECS"}
SDF_LINE = re.compile(
    r"^\s*(\(DELAYFILE|\(SDFVERSION \"3\.0\"\)|\(DESIGN \"top\"\)|\(VENDOR \"nextpnr\"\)|"
    r"\(PROGRAM \"nextpnr\"\)|\(DIVIDER /\)|\(TIMESCALE 1ps\)|\(CELL|\(CELLTYPE \"[^\"]*\"\)|"
    r"\(INSTANCE ?[^()]*\)|\(DELAY|\(ABSOLUTE|\(TIMINGCHECK|\)|"
    r"\(INTERCONNECT \S+ \S+ " + TRIPLE + r" " + TRIPLE + r"\)|"
    r"\(IOPATH \S+ \S+ " + TRIPLE + r" " + TRIPLE + r"\)|"
    r"\(SETUPHOLD \((?:posedge|negedge) \S+\) \((?:posedge|negedge) \S+\) " + TRIPLE + " " + TRIPLE + r"\)|"
    r"\(WIDTH \((?:posedge|negedge) \S+\) " + TRIPLE + r"\)|)\s*$")
MAX_DELAY = re.compile(r"^Info: Max delay (<async>|(?:posedge|negedge) \S+)\s+-> (<async>|(?:posedge|negedge) \S+)\s*: "
                       r"([\d.]+) ns$")


class CheckError(Exception):
    pass


def pattern(text):
    """A name pattern in which only * is a wildcard, so that bit indices match literally."""
    return re.compile(".*".join(re.escape(part) for part in text.split("*")) + r"\Z")


def clock_name(net):
    return net.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def number(value):
    if isinstance(value, int):
        return value
    text = str(value).strip()
    return int(text, 2) if text and set(text) <= {"0", "1"} else int(text)


# -----------------------------------------------------------------------------
# crossing table

def evaluate(expression, periods):
    """Value of a bound such as '24 * clk_rx_a' or 'clk_eigen + clk_core', in ns."""
    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, (int, float)):
            return float(node.value)
        if isinstance(node, ast.Name) and node.id in periods:
            return periods[node.id]
        if isinstance(node, ast.BinOp) and isinstance(node.op, (ast.Add, ast.Sub, ast.Mult, ast.Div)):
            left, right = walk(node.left), walk(node.right)
            return {ast.Add: left + right, ast.Sub: left - right, ast.Mult: left * right,
                    ast.Div: left / right}[type(node.op)]
        raise CheckError(f"bound '{expression}': only numbers, clock names and + - * / are allowed")
    return walk(ast.parse(expression, mode="eval"))


def load_table(path):
    if not path.is_file():
        raise CheckError(f"{path}: crossing table missing")
    data = tomllib.loads(path.read_text())
    periods = {name: 1000.0 / mhz for name, mhz in data["clocks"].items()}
    entries = []
    for entry in data.get("crossing", []):
        missing = {"name", "label", "from", "to", "method", "sources", "destinations"} - set(entry)
        if missing:
            raise CheckError(f"crossing '{entry.get('name', '?')}': no {', '.join(sorted(missing))}")
        for side in ("from", "to"):
            if isinstance(entry[side], str):
                entry[side] = [entry[side]]
            for clock in entry[side]:
                if clock not in periods and clock != "async":
                    raise CheckError(f"crossing '{entry['name']}': unknown clock {clock}")
        if entry["method"] not in METHODS:
            raise CheckError(f"crossing '{entry['name']}': unknown method {entry['method']}")
        if entry["method"] != "input" and "bound" not in entry:
            raise CheckError(f"crossing '{entry['name']}': no bound")
        entry["source_patterns"] = [pattern(text) for text in entry["sources"]]
        entry["destination_patterns"] = [pattern(text) for text in entry["destinations"]]
        entry["bound_ns"] = evaluate(entry["bound"], periods) if "bound" in entry else None
        entry["skew_ns"] = evaluate(entry["skew"], periods) if "skew" in entry else None
        if entry["method"] == "gray":
            # the source may change once in each of its clocks, the destination samples once in each of its own
            shorter = min(periods[clock] for clock in entry["from"] + entry["to"] if clock in periods)
            if entry["skew_ns"] is None:
                raise CheckError(f"crossing '{entry['name']}': Gray bus without a skew bound")
            if entry["skew_ns"] > shorter + 1e-9:
                raise CheckError(f"crossing '{entry['name']}': Gray bus skew bound {entry['skew_ns']:.2f} ns "
                                 f"is longer than the shorter clock period {shorter:.2f} ns")
        entries.append(entry)
    return periods, entries


# pins a destination of each method may use
METHODS = {
    "gray": {"DI", "M"},
    "single": {"DI", "M"},
    "bundled": {"DI", "M", "CE", "LSR"},
    "elastic": {"DI", "M", "CE"},
    "reset": {"LSR", "RST", "STOP"},
    "ram": set(),
    "input": {"DI", "M", "CE", "LSR"},
}


# -----------------------------------------------------------------------------
# structure: launch points, combinational arcs and capture points on net bits

class Design:
    def __init__(self, path, names_from=None):
        self.names_from = names_from
        if not path.is_file():
            raise CheckError(f"{path}: netlist missing")
        data = json.loads(path.read_text())
        modules = data.get("modules", {})
        self.routed = "top" in modules
        name = "top" if self.routed else "nuller_top"
        if name not in modules:
            raise CheckError(f"{path}: no module {name}")
        module = modules[name]
        self.cells = module["cells"]
        self.aliases = collections.defaultdict(list)
        for net, info in module["netnames"].items():
            bits = info["bits"]
            for index, bit in enumerate(bits):
                label = net if len(bits) == 1 else f"{net}[{index}]"
                self.aliases[bit].append((info.get("hide_name", 0), label))
        # nextpnr ties unused inputs to these nets
        self.constant = {bit for bit, names in self.aliases.items()
                         if any(name in ("$PACKER_GND_NET", "$PACKER_VCC_NET") for _, name in names)}
        self.launch = {}                            # bit -> (clock, edge, cell, port)
        self.fanout = collections.defaultdict(list)  # bit -> bits
        self.fanin = collections.defaultdict(list)
        self.capture = []                           # (bit, clock, edge, cell, port)
        self.sinks = collections.defaultdict(list)   # bit -> (cell, port) of every input
        self.dual_clock_rams = []                   # (cell, write clock, read clock)
        if not self.routed:
            for port, info in module["ports"].items():
                if info["direction"] == "input":
                    for bit in info["bits"]:
                        if isinstance(bit, int):
                            self.launch[bit] = ("async", "rise", f"pin:{port}", port)
        for cell_name, cell in self.cells.items():
            self.add_cell(cell_name, cell)

    # names

    def clock_of(self, cell_name, bit):
        for _, alias in self.aliases.get(bit, ()):
            name = clock_name(alias)
            if name in KNOWN_CLOCKS:
                return name
        raise CheckError(f"{cell_name}: clock net {sorted(a for _, a in self.aliases.get(bit, ()))[:3]} "
                         "is not a known clock")

    def names(self, cell_name):
        """Every name of a register: the public names of its output net, or the cell's own name."""
        if self.names_from is not None and cell_name in self.names_from.cells:
            return self.names_from.names(cell_name)
        cell = self.cells[cell_name]
        base = cell_name.split("_TRELLIS_FF")[0] if cell["type"] == "TRELLIS_FF" else cell_name.split("$")[0]
        if cell["type"] == "TRELLIS_IO":
            return ["pin:" + base]
        if cell["type"] != "TRELLIS_FF":
            return [base]
        bit = cell["connections"]["Q"][0]
        public = [alias for hidden, alias in self.aliases.get(bit, ()) if not hidden and "$" not in alias]
        own = [alias for alias in public if alias == base or alias.startswith(base + "[")]
        rest = sorted(set(public) - set(own), key=lambda a: (-a.count("."), a))
        return own + rest if own or rest else [base]

    # cells

    def bits(self, cell, port):
        return [bit for bit in cell["connections"].get(port, []) if isinstance(bit, int) and bit not in self.constant]

    def add_comb(self, cell, inputs, outputs):
        ins = [bit for port in inputs for bit in self.bits(cell, port)]
        outs = [bit for port in outputs for bit in self.bits(cell, port)]
        for a in ins:
            for b in outs:
                self.fanout[a].append(b)
                self.fanin[b].append(a)

    def add_launch(self, cell_name, cell, port, clock, edge):
        for bit in self.bits(cell, port):
            self.launch[bit] = (clock, edge, cell_name, port)

    def add_capture(self, cell_name, cell, port, clock, edge):
        for bit in self.bits(cell, port):
            self.capture.append((bit, clock, edge, cell_name, port))

    def add_cell(self, name, cell):
        kind = cell["type"]
        directions = cell.get("port_directions", {})
        inputs = [p for p, d in directions.items() if d == "input" and self.bits(cell, p)]
        outputs = [p for p, d in directions.items() if d == "output" and self.bits(cell, p)]
        for port in inputs:
            for bit in self.bits(cell, port):
                self.sinks[bit].append((name, port))
        params = cell.get("parameters", {})

        if kind in COMB_TYPES or (kind == "TRELLIS_COMB" and params.get("MODE") != "DPRAM"):
            self.add_comb(cell, inputs, outputs)
        elif kind == "TRELLIS_FF":
            clock = self.clock_of(name, cell["connections"]["CLK"][0])
            edge = "fall" if params.get("CLKMUX") == "INV" else "rise"
            self.add_launch(name, cell, "Q", clock, edge)
            for port in ("DI", "M", "CE", "LSR"):
                self.add_capture(name, cell, port, clock, edge)
        elif kind in ("TRELLIS_DPR16X4", "TRELLIS_COMB"):
            # distributed RAM: write side on WCK, asynchronous read
            read, out = (["RAD"], "DO") if kind == "TRELLIS_DPR16X4" else (["A", "B", "C", "D"], "F")
            clock = self.clock_of(name, cell["connections"]["WCK"][0])
            edge = "fall" if params.get("WCKMUX") == "INV" else "rise"
            self.add_comb(cell, read, [out])
            self.add_launch(name, cell, out, clock, edge)
            for port in inputs:
                if port not in read and port != "WCK":
                    self.add_capture(name, cell, port, clock, edge)
        elif kind == "DP16KD":
            pdp = 36 in (number(params.get("DATA_WIDTH_A", 0)), number(params.get("DATA_WIDTH_B", 0)))
            clocks = {}
            for port in ("CLKA", "CLKB"):
                bits = self.bits(cell, port)
                if bits:
                    clocks[port] = self.clock_of(name, bits[0])
            for port in inputs + outputs:
                if port in ("CLKA", "CLKB"):
                    continue
                half = "CLKA" if port.rstrip("0123456789")[-1] == "A" else "CLKB"
                if pdp:
                    # in the 36-bit mode port A writes and port B reads, as nextpnr times it
                    read_side = (port in outputs or port in ("OCEB", "CEB")
                                 or (re.fullmatch(r"ADB\d+", port) is not None and int(port[3:]) >= 5))
                    half = "CLKB" if read_side else "CLKA"
                if half not in clocks:
                    raise CheckError(f"{name}.{port}: its port clock {half} is not connected")
                if port in outputs:
                    self.add_launch(name, cell, port, clocks[half], "rise")
                else:
                    self.add_capture(name, cell, port, clocks[half], "rise")
            if len(set(clocks.values())) > 1:
                self.dual_clock_rams.append((name, clocks.get("CLKA"), clocks.get("CLKB")))
        elif kind == "MULT18X18D":
            clocked = any(v != "NONE" for k, v in params.items() if k.startswith("REG_") and k.endswith("_CLK"))
            if not clocked:
                self.add_comb(cell, inputs, outputs)
            else:
                clock = self.clock_of(name, self.bits(cell, "CLK0")[0])
                for port in outputs:
                    self.add_launch(name, cell, port, clock, "rise")
                for port in inputs:
                    if not port.startswith("CLK"):
                        self.add_capture(name, cell, port, clock, "rise")
        elif kind in ("IDDRX2F", "ODDRX2F", "IOLOGIC"):
            clock_bits = self.bits(cell, "SCLK" if kind != "IOLOGIC" else "CLK")
            if not clock_bits:
                raise CheckError(f"{name}: I/O register without a clock")
            clock = self.clock_of(name, clock_bits[0])
            for port in outputs:
                if port.startswith("Q") or port.startswith("RXDATA"):
                    self.add_launch(name, cell, port, clock, "rise")
            for port in inputs:
                # pin data is covered by the interface timing budgets
                if port in ("D", "DI", "PADDI", "SCLK", "CLK", "ECLK"):
                    continue
                self.add_capture(name, cell, port, clock, "rise")
        elif kind == "ECLKSYNCB":
            self.add_comb(cell, ["ECLKI"], ["ECLKO"])
            if self.bits(cell, "STOP"):
                self.add_capture(name, cell, "STOP", self.clock_of(name, self.bits(cell, "ECLKO")[0]), "rise")
        elif kind == "CLKDIVF":
            self.add_comb(cell, ["CLKI"], ["CDIVX"])
            clock = self.clock_of(name, self.bits(cell, "CDIVX")[0])
            for port in ("RST", "ALIGNWD"):
                self.add_capture(name, cell, port, clock, "rise")
        elif kind == "EHXPLLL":
            self.add_launch(name, cell, "LOCK", "async", "rise")
        elif kind == "TRELLIS_IO":
            if params.get("DIR") == "INPUT" or "O" in outputs:
                self.add_launch(name, cell, "O", "async", "rise")
        else:
            raise CheckError(f"{name}: cell type {kind} is not understood")

    # crossings

    def crossings(self):
        """(source launch, destination capture) pairs whose clocks differ."""
        by_clock = collections.defaultdict(list)
        for bit, (clock, *_rest) in self.launch.items():
            by_clock[clock].append(bit)
        reach = {}
        for clock, bits in by_clock.items():
            seen = set(bits)
            stack = list(bits)
            while stack:
                bit = stack.pop()
                for nxt in self.fanout.get(bit, ()):
                    if nxt not in seen:
                        seen.add(nxt)
                        stack.append(nxt)
            reach[clock] = seen
        pairs = []
        for bit, clock, edge, cell, port in self.capture:
            for source_clock, seen in reach.items():
                if source_clock == clock or bit not in seen:
                    continue
                for source in self.sources(bit, source_clock, seen):
                    pairs.append((source, (clock, edge, cell, port, bit)))
        return pairs

    def sources(self, bit, clock, seen):
        found = []
        visited = {bit}
        stack = [bit]
        while stack:
            here = stack.pop()
            launch = self.launch.get(here)
            if launch is not None and launch[0] == clock:
                found.append(launch + (here,))
                if self.cells.get(launch[2], {}).get("type") not in ("TRELLIS_DPR16X4", "TRELLIS_COMB"):
                    continue
            for before in self.fanin.get(here, ()):
                if before in seen and before not in visited:
                    visited.add(before)
                    stack.append(before)
        return found

    def second_stage(self, cell_name, clock):
        """The register that a synchronizer's first flop drives, or a reason why there is none."""
        bit = self.cells[cell_name]["connections"]["Q"][0]
        sinks = self.sinks.get(bit, [])
        if len(sinks) != 1:
            return None, f"its output has {len(sinks)} loads"
        sink, port = sinks[0]
        cell = self.cells[sink]
        if cell["type"] != "TRELLIS_FF" or port not in ("DI", "M"):
            return None, f"its output drives {cell['type']} pin {port}, not a flop"
        if self.clock_of(sink, cell["connections"]["CLK"][0]) != clock:
            return None, "its second flop is on another clock"
        return sink, None


KNOWN_CLOCKS = set()


def classify(design, entries):
    """Match every crossing pair to exactly one table entry."""
    problems = []
    matched = collections.defaultdict(list)
    for source, destination in design.crossings():
        source_clock, _, source_cell, source_port, _ = source
        clock, edge, cell, port, _ = destination
        if source_cell.startswith("pin:"):
            source_names = [source_cell]
        elif source_port == "LOCK":
            source_names = [f"{source_cell}.LOCK"]
        else:
            source_names = design.names(source_cell)
        kind = design.cells[cell]["type"]
        destination_names = design.names(cell)
        if kind != "TRELLIS_FF":
            destination_names = [f"{name}.{port}" for name in destination_names]
        source_name, destination_name = source_names[0], destination_names[0]
        hits = [entry for entry in entries
                if source_clock in entry["from"] and clock in entry["to"]
                and entry.get("edge", edge) == edge
                and any(p.match(n) for n in source_names for p in entry["source_patterns"])
                and any(p.match(n) for n in destination_names for p in entry["destination_patterns"])]
        where = f"{source_name} ({source_clock}) -> {destination_name} pin {port} ({clock})"
        if not hits:
            problems.append(f"unlisted crossing: {where}")
            continue
        if len(hits) > 1:
            problems.append(f"crossing in {len(hits)} entries ({', '.join(e['name'] for e in hits)}): {where}")
            continue
        entry = hits[0]
        pin = "DI" if port == "M" else port
        if pin not in METHODS[entry["method"]]:
            problems.append(f"{entry['name']}: {where} ends at pin {port}, which a {entry['method']} crossing "
                            "may not use")
        matched[entry["name"]].append({
            "source": source_name, "source_cell": source_cell, "source_port": source_port,
            "source_clock": source_clock, "destination": destination_name, "cell": cell, "port": port,
            "clock": clock, "edge": edge})

    # the first flop of every synchronizer feeds its second flop and nothing else
    for entry in entries:
        if entry["method"] not in ("gray", "single"):
            continue
        for cell in sorted({pair["cell"] for pair in matched.get(entry["name"], [])}):
            _, reason = design.second_stage(cell, entry["to"][0])
            if reason:
                problems.append(f"{entry['name']}: {design.names(cell)[0]} is not the first flop of a "
                                f"two-flop synchronizer ({reason})")

    # dual-clock block RAMs are crossings of their own
    for cell, write_clock, read_clock in design.dual_clock_rams:
        hits = [entry for entry in entries if entry["method"] == "ram"
                and write_clock in entry["from"] and read_clock in entry["to"]
                and any(p.match(cell) for p in entry["destination_patterns"])]
        if len(hits) != 1:
            problems.append(f"dual-clock block RAM {cell} ({write_clock} to {read_clock}) is in "
                            f"{len(hits)} entries")
            continue
        matched[hits[0]["name"]].append({"source": cell, "source_cell": cell, "source_port": None,
                                         "source_clock": write_clock, "destination": cell, "cell": cell,
                                         "port": None, "clock": read_clock, "edge": "rise"})

    for entry in entries:
        if not matched.get(entry["name"]):
            problems.append(f"table entry matches nothing in the netlist: {entry['name']}")
    return matched, problems


# -----------------------------------------------------------------------------
# routed delays

def check_sdf_lines(path):
    with open(path) as sdf:
        for line_number, line in enumerate(sdf, 1):
            if not SDF_LINE.match(line):
                raise CheckError(f"{path}:{line_number}: unparsed line: {line.strip()[:100]}")


def ram_write_to_output():
    found = [path for path in TRELLIS_TIMING if path.is_file()]
    if not found:
        raise CheckError(f"Trellis timing database missing ({', '.join(map(str, TRELLIS_TIMING))})")
    cells = json.loads(found[0].read_text())
    delays = [entry["rising"][2] / 1000.0 for entry in cells.get("SDPRAME", [])
              if entry.get("type") == "IOPath" and entry.get("from_pin") == "WCK"]
    if not delays:
        raise CheckError(f"{found[0]}: no WCK to F arc for SDPRAME")
    return max(delays)


class Timing:
    """Longest and shortest routed delays between pins, from the SDF."""

    def __init__(self, sdf, design):
        check_sdf_lines(sdf)
        _, arcs, checks, wires = parse_sdf(sdf)
        self.fanin = collections.defaultdict(list)
        self.clock_to_out = {}
        self.setup = {}
        for instance, src, dst, low, high in arcs:
            if src in ("CLK", "CLKA", "CLKB", "CLK0", "WCK"):
                self.clock_to_out[(instance, dst)] = (low, high)
            else:
                self.fanin[(instance, dst)].append(((instance, src), low, high))
        for si, sp, di, dp, low, high in wires:
            self.fanin[(di, dp)].append(((si, sp), low, high))
        for instance, data, _, setup, _ in checks:
            self.setup[(instance, data)] = max(setup, self.setup.get((instance, data), 0.0))
        ram = ram_write_to_output()
        for name, cell in design.cells.items():
            if cell["type"] == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "DPRAM":
                self.clock_to_out[(name, "F")] = (ram, ram)
            elif cell["type"] in ("TRELLIS_IO", "EHXPLLL"):
                for port in ("O", "LOCK"):
                    self.clock_to_out.setdefault((name, port), (0.0, 0.0))
        self.ram_delay = ram

    def cone(self, end):
        """Longest and shortest delay from every pin in the fan-in of end to end."""
        longest = {end: 0.0}
        shortest = {end: 0.0}
        order = []
        state = {end: 1}
        stack = [(end, iter(self.fanin.get(end, ())))]
        while stack:
            pin, arcs = stack[-1]
            step = next(arcs, None)
            if step is None:
                stack.pop()
                order.append(pin)
                state[pin] = 2
                continue
            before = step[0]
            if before not in state:
                state[before] = 1
                stack.append((before, iter(self.fanin.get(before, ()))))
        # pins in order are post-order from end backwards: fan-in first
        reverse = collections.defaultdict(list)
        for pin in order:
            for before, low, high in self.fanin.get(pin, ()):
                reverse[before].append((pin, low, high))
        for pin in reversed(order):
            if pin == end:
                continue
            best_long = max((high + longest[nxt] for nxt, _, high in reverse[pin] if nxt in longest), default=None)
            best_short = min((low + shortest[nxt] for nxt, low, _ in reverse[pin] if nxt in shortest), default=None)
            if best_long is not None:
                longest[pin] = best_long
                shortest[pin] = best_short
        return longest, shortest

    def delays(self, end, starts):
        """Routed delay of each start pin to end, clock-to-out plus path plus setup: {start: (min, max)}."""
        longest, shortest = self.cone(end)
        setup = self.setup.get(end, 0.0)
        result = {}
        for start in starts:
            if start not in longest:
                continue
            low, high = self.clock_to_out.get(start, (None, None))
            if high is None:
                raise CheckError(f"{start[0]}.{start[1]}: no clock-to-out arc in the SDF")
            result[start] = (low + shortest[start] + setup, high + longest[start] + setup)
        return result


def nextpnr_cross_delays(log):
    """nextpnr's worst delay of every clock pair, from the end of its log."""
    text = log.read_text()
    if "Info: Program finished normally." not in text:
        raise CheckError(f"{log}: nextpnr did not finish normally")
    delays = {}
    for line in text.splitlines():
        if line.startswith("Info: Max delay "):
            found = MAX_DELAY.match(line)
            if not found:
                raise CheckError(f"{log}: unparsed line: {line}")
            source, sink = (None if side == "<async>" else (clock_name(side.split()[1]), side.split()[0])
                            for side in found.group(1, 2))
            delays[(source, sink)] = float(found.group(3))
    if not delays:
        raise CheckError(f"{log}: no cross-domain delays")
    return delays


def measure(seed_dir, periods, entries, synthesized):
    for name in ("routed.json", "routed.sdf", "report.json", "pnr.log"):
        if not (seed_dir / name).is_file():
            raise CheckError(f"{seed_dir / name}: missing")
    report = json.loads((seed_dir / "report.json").read_text())
    fmax = report.get("fmax")
    if not fmax:
        raise CheckError(f"{seed_dir / 'report.json'}: no fmax section")
    for net, value in fmax.items():
        clock = clock_name(net)
        if clock not in periods:
            raise CheckError(f"{seed_dir}: clock {clock} is not in the crossing table")
        constrained = 1000.0 / value["constraint"]
        if abs(constrained - periods[clock]) > 0.001 * periods[clock]:
            raise CheckError(f"{clock}: constrained to {constrained:.3f} ns, the table says {periods[clock]:.3f} ns")

    # names come from the synthesized netlist, because nextpnr keeps one name per net
    design = Design(seed_dir / "routed.json", names_from=synthesized)
    flops = {name for name, cell in design.cells.items() if cell["type"] == "TRELLIS_FF"}
    known = {name for name, cell in synthesized.cells.items() if cell["type"] == "TRELLIS_FF"}
    if flops != known:
        raise CheckError(f"{seed_dir}: the routed flops are not those of the synthesized netlist "
                         f"({len(flops - known)} new, {len(known - flops)} gone)")
    matched, problems = classify(design, entries)
    timing = Timing(seed_dir / "routed.sdf", design)
    reported = nextpnr_cross_delays(seed_dir / "pnr.log")

    results = []
    pair_worst = collections.defaultdict(float)
    for entry in entries:
        pairs = matched.get(entry["name"], [])
        bits = {}
        if entry["method"] == "ram":
            results.append({"entry": entry, "bits": len({p["cell"] for p in pairs}), "worst": None,
                            "skew": None, "margin": None, "pairs": pairs})
            continue
        by_end = collections.defaultdict(list)
        for pair in pairs:
            by_end[(pair["cell"], pair["port"])].append(pair)
        for end, members in by_end.items():
            starts = [(pair["source_cell"], pair["source_port"]) for pair in members]
            found = timing.delays(end, starts)
            missing = set(starts) - set(found)
            if missing:
                problems.append(f"{entry['name']}: no routed path from {sorted(missing)[0]} to {end[0]}.{end[1]}")
            if not found:
                continue
            bits[end] = (min(value[0] for value in found.values()), max(value[1] for value in found.values()))
            for pair in members:
                start = (pair["source_cell"], pair["source_port"])
                # nextpnr times neither pins nor distributed RAM writes
                if start not in found or pair["source_clock"] == "async" \
                        or design.cells[start[0]]["type"] == "TRELLIS_COMB":
                    continue
                # nextpnr files clock-primitive inputs under <async>
                sink = None if design.cells[end[0]]["type"] in ("CLKDIVF", "ECLKSYNCB") else pair["clock"]
                key = (pair["source_clock"], sink, pair["edge"])
                pair_worst[key] = max(pair_worst[key], found[start][1])
        if not bits:
            results.append({"entry": entry, "bits": 0, "worst": None, "skew": None, "margin": None,
                            "pairs": pairs})
            continue
        worst = max(high for _, high in bits.values())
        skew = worst - min(low for low, _ in bits.values()) if entry["method"] in ("gray", "bundled") else None
        margin = None
        if entry["bound_ns"] is not None:
            margin = entry["bound_ns"] - worst
            if margin < 0:
                problems.append(f"{entry['name']}: worst routed delay {worst:.3f} ns exceeds the bound "
                                f"{entry['bound_ns']:.3f} ns")
        if entry["skew_ns"] is not None:
            if skew > entry["skew_ns"]:
                problems.append(f"{entry['name']}: bus skew {skew:.3f} ns exceeds {entry['skew_ns']:.3f} ns")
            margin = min(margin, entry["skew_ns"] - skew) if margin is not None else entry["skew_ns"] - skew
        results.append({"entry": entry, "bits": len(bits), "worst": worst, "skew": skew, "margin": margin,
                        "pairs": pairs})

    # our worst path of each clock pair must be nextpnr's; <async> also holds the output pins
    for (source, sink, edge), worst in pair_worst.items():
        target = None if sink is None else (sink, "posedge" if edge == "rise" else "negedge")
        reference = reported.get(((source, "posedge"), target))
        name = f"{source} to {sink or 'clock primitives'}"
        if reference is None:
            problems.append(f"{name}: nextpnr reports no delay for this pair")
        elif worst - reference > 0.02 or (sink is not None and reference - worst > 0.02):
            problems.append(f"{name}: worst path {worst:.3f} ns here, {reference:.3f} ns from nextpnr")
    return results, problems, timing.ram_delay


# -----------------------------------------------------------------------------
# output

def figure(value):
    return "-" if value is None else f"{value:.2f}"


def rst_table(results):
    lines = [".. list-table::", "   :header-rows: 1", "",
             "   * - Crossing", "     - Method", "     - Bits", "     - Worst delay (ns)",
             "     - Bus skew (ns)", "     - Bound (ns)", "     - Margin (ns)"]
    for result in results:
        entry = result["entry"]
        bound = figure(entry["bound_ns"])
        if entry["skew_ns"] is not None:
            bound = f"{bound}, skew {entry['skew_ns']:.2f}"
        lines += [f"   * - {entry['name']}", f"     - {entry['label']}", f"     - {result['bits']}",
                  f"     - {figure(result['worst'])}", f"     - {figure(result['skew'])}",
                  f"     - {bound}", f"     - {figure(result['margin'])}"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", type=pathlib.Path,
                        help="synthesized netlist, checked alone and used for names in the routed ones")
    parser.add_argument("--seed-dir", type=pathlib.Path, action="append", default=[],
                        help="routed seed folder with routed.json, routed.sdf, report.json and pnr.log")
    parser.add_argument("--table", type=pathlib.Path, default=TABLE)
    parser.add_argument("--rst", type=pathlib.Path, help="write the first seed's table here as RST")
    parser.add_argument("--list", action="store_true", help="print every crossing bit")
    parser.add_argument("--table-only", action="store_true", help="check the table alone")
    args = parser.parse_args()

    start = time.time()
    failed = False
    try:
        periods, entries = load_table(args.table)
        KNOWN_CLOCKS.update(periods)
        if args.table_only:
            print(f"{args.table}: {len(entries)} crossings")
            print(f"PASS in {time.time() - start:.0f} s")
            return 0
        if not args.netlist:
            raise CheckError("the synthesized netlist (--netlist) is needed for register names")
        design = Design(args.netlist)
        matched, problems = classify(design, entries)
        print(f"{args.netlist}: {sum(len({(p['cell'], p['port']) for p in v}) for v in matched.values())} "
              f"crossing bits in {len(matched)} of {len(entries)} crossings")
        for entry in entries:
            pairs = matched.get(entry["name"], [])
            print(f"  {entry['name']}: {len({(p['cell'], p['port']) for p in pairs})} bits")
            if args.list:
                for pair in sorted(pairs, key=lambda p: (p["destination"], p["source"])):
                    print(f"      {pair['source']} -> {pair['destination']} pin {pair['port']}")
        for problem in problems:
            print(f"FAIL {problem}")
        failed |= bool(problems)
        for index, seed_dir in enumerate(args.seed_dir):
            results, problems, ram = measure(seed_dir, periods, entries, design)
            print(f"{seed_dir}: {sum(r['bits'] for r in results)} crossing bits, distributed RAM write to "
                  f"output {ram:.3f} ns from the Trellis database")
            table = rst_table(results)
            print(table)
            tightest = min((r for r in results if r["margin"] is not None), key=lambda r: r["margin"])
            print(f"tightest margin {tightest['margin']:.2f} ns: {tightest['entry']['name']}")
            if args.list:
                for result in results:
                    for pair in result["pairs"]:
                        print(f"      {result['entry']['name']}: {pair['source']} -> {pair['destination']}")
            if index == 0 and args.rst:
                args.rst.write_text(table)
            for problem in problems:
                print(f"FAIL {problem}")
            failed |= bool(problems)
    except CheckError as problem:
        print(f"FAIL {problem}")
        failed = True
    print(f"{'FAIL' if failed else 'PASS'} in {time.time() - start:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
