#!/usr/bin/env python3
"""Top-level smoke test on the synthesized netlist, checked at the pins against the model."""
import argparse
import hashlib
import json
import pathlib
import subprocess
import sys
import time

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tb/top"))

import run_top as top  # noqa: E402

SYNTH_JSON = ROOT / "build/synth/flat/nuller.json"
BUILD = ROOT / "build/netlist"

# Commands whose effect the pin-level analysis can place. Resets, card and
# skew changes and window waits need the internal events that a netlist lacks.
PIN_COMMANDS = {"setup", "write", "bwrite", "read", "bread", "poll", "calibrate", "wait_ns", "wait_hops",
                "timing", "mark", "trig", "wait_until_ns"}
COMMAND_REGISTER = 0x0002

NOT_AT_PINS = ("hop numbering and masks as presented, presented samples against the stimulus, window starts "
               "and iterations, register-write timing and rejection, corner-turn reads after rewrite, "
               "zeros of invalid antennas at the projection, the fresh slots and forgetting shift that the "
               "covariance accumulator takes (the model's fresh rule is checked, and the bit-exact output judges them indirectly)")


# netlist

def yosys_share():
    result = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True)
    return pathlib.Path(result.stdout.strip())


def write_netlist(invert_lut):
    """Verilog of the flat synthesis result, with one LUT4 inverted when asked."""
    if not SYNTH_JSON.is_file():
        raise SystemExit(f"FAIL netlist: {SYNTH_JSON.relative_to(ROOT)} missing, run make synth first")
    BUILD.mkdir(parents=True, exist_ok=True)
    source = SYNTH_JSON
    if invert_lut:
        design = json.loads(SYNTH_JSON.read_text())
        cell = design["modules"]["nuller_top"]["cells"].get(invert_lut)
        if cell is None or cell["type"] != "LUT4":
            raise SystemExit(f"FAIL netlist: no LUT4 named {invert_lut}")
        before = cell["parameters"]["INIT"]
        cell["parameters"]["INIT"] = "".join("1" if bit == "0" else "0" for bit in before)
        print(f"LUT4 {invert_lut}: INIT {int(before, 2):04X} inverted to {int(cell['parameters']['INIT'], 2):04X}")
        source = BUILD / "nuller_changed.json"
        source.write_text(json.dumps(design))
    verilog = BUILD / ("nuller_changed.v" if invert_lut else "nuller.v")
    subprocess.run(["yosys", "-q", "-l", str(BUILD / "write_verilog.log"), "-p",
                    f"read_json {source}; write_verilog -noattr {verilog}"], check=True)
    return verilog


def build(verilog):
    share = yosys_share()
    files = sorted((ROOT / "tb/ecp5").glob("*.sv"))
    files += [share / "ecp5/common_sim.vh", share / "ecp5/ccu2c_sim.vh", share / "simcells.v", verilog,
              ROOT / "tb/top/tb_top.sv"]
    obj = BUILD / f"obj_{verilog.stem}"

    # Yosys's cells_sim.v is not read, because its DP16KD is an empty black box
    # that would clash with ours, so its two parts are named here without the
    # flip-flop and I/O wrappers they include (NO_INCLUDES). The C++ is compiled
    # at -O0, because GCC takes over half an hour at -Os on the netlist's
    # 13,000-line functions.
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1fs", "-O2", "-j", "3",
               "-MAKEFLAGS", "OPT_FAST=-O0",
               "-Wno-WIDTH", "-Wno-INITIALDLY", "-Wno-PINMISSING", "-Wno-fatal", "--top-module", "tb_top",
               "+define+NETLIST", "+define+NO_INCLUDES", "-Mdir", str(obj),
               f"-I{ROOT / 'tb/top'}", f"-I{ROOT / 'tb/netlist'}"] + [str(f) for f in files]
    digest = hashlib.sha256(" ".join(command).encode())
    for f in files + [ROOT / "tb/netlist/pin_probes.svh"]:
        digest.update(f.read_bytes())
    stamp = obj / "inputs.sha256"
    binary = obj / "Vtb_top"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        print(f"{binary.relative_to(ROOT)}: inputs unchanged, kept")
        return binary
    obj.mkdir(parents=True, exist_ok=True)
    if stamp.exists():
        stamp.unlink()
    log = obj / "verilator.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not binary.is_file():
        errors = [line for line in log.read_text().splitlines() if line.startswith("%Error")]
        raise SystemExit("FAIL netlist: Verilator build failed\n" + "\n".join(errors[:10]))
    stamp.write_text(digest.hexdigest())
    return binary


# pin-level placement of the run

def refuse_commands(case):
    problems = []
    for line in case["commands"]:
        words = line.split()
        if words[0] not in PIN_COMMANDS:
            problems.append(line)
        elif words[0] in ("write", "bwrite") and int(words[1], 16) == COMMAND_REGISTER:
            problems.append(line)
    return problems


def placed_outputs(logs, base_a, n0):
    """Baseband words by core output sample, at the nominal latency."""
    placed = {}
    for t, _, text in logs.outputs:
        raw = int(round((t - top.LATENCY_CLOCKS * top.CORE_PERIOD - base_a) / top.SAMPLE_PERIOD))
        placed[raw - n0 + top.PROTOTYPE_DELAY] = top.unpack_output(text)
    return placed


def first_valid_hops(check, config, x, placed):
    """Hop at which each card's antennas became valid, from the first output hops.

    Until the first vectors are applied an antenna's output depends on its own
    input only, so each card is matched alone against the model run with its
    antennas zero before hop 0 to 8. Exactly one start must match. Otherwise the
    start with the most matching samples is taken, so that the comparison shows
    where the outputs differ.
    """
    hops = min(x.shape[1] // top.HOP, 24)
    samples = [j for j in range(top.OUTPUT_OFFSET, hops * top.HOP) if j in placed]
    matching = np.zeros((2, 9), dtype=int)
    for start in range(9):
        masks = np.ones((hops, top.ANTENNAS), dtype=bool)
        masks[:start] = False
        y = top.Nuller(config).run(x[:, :hops * top.HOP], masks, []).y
        for card in range(2):
            bank = slice(card * 8, card * 8 + 8)
            matching[card, start] = sum(np.array_equal(placed[j][bank], y[bank, j]) for j in samples)
    for card in range(2):
        full = np.flatnonzero(matching[card] == len(samples))
        if len(full) != 1:
            check.fail(f"card {'AB'[card]}: {len(full)} first valid hops match the first {hops} output hops, "
                       f"hop {np.argmax(matching[card])} matches {matching[card].max()} of {len(samples)} samples")
    return [int(np.argmax(matching[card])) for card in range(2)]


def pin_segments(check, logs, pins, case):
    """The one alignment of a pin-level run, placed from the first baseband word.

    The first word after alignment is core output sample 15, which every RTL run
    checks, so it fixes the stimulus sample of core sample 0.
    """
    check.note("not checked at the pins: " + NOT_AT_PINS)
    refused = refuse_commands(case)
    if refused:
        check.fail("commands that a pin-level run cannot place: " + ", ".join(refused))
        return []
    base_a = top.card_time_base(logs, 0)
    if not check.require(base_a is not None and logs.outputs, "no card A marker or no baseband word"):
        return []
    first = int(round((logs.outputs[0][0] - top.LATENCY_CLOCKS * top.CORE_PERIOD - base_a) / top.SAMPLE_PERIOD))
    segment = top.Segment(0, 0.0)
    segment.n0 = first + top.PROTOTYPE_DELAY - top.OUTPUT_OFFSET
    segment.start = base_a + segment.n0 * top.SAMPLE_PERIOD
    if not check.require(segment.n0 % top.HOP == 0 and segment.n0 >= 0,
                         f"the first baseband word puts core sample 0 at stimulus sample {segment.n0}"):
        return [segment]
    hops = min(sum(1 for n in logs.marks[0] if n >= segment.n0), (pins.shape[1] - segment.n0) // top.HOP)
    x = pins[:, segment.n0:segment.n0 + hops * top.HOP]

    # configuration written before the marker of core hop 0
    config = top.Config()
    for address, value, t in logs.writes:
        if address not in top.MODEL_REGISTERS:
            continue
        if t > segment.start - 1000.0:
            check.fail(f"write of {address:#06x} at {t:.0f} ns is not clear of the alignment at {segment.start:.0f} ns")
        else:
            top.write_register(config, top.MODEL_REGISTERS[address], value)
    segment.config = config

    starts = first_valid_hops(check, config, x, placed_outputs(logs, base_a, segment.n0))
    masks = np.ones((hops, top.ANTENNAS), dtype=bool)
    for card, start in enumerate(starts):
        masks[:start, card * 8:card * 8 + 8] = False
    check.note(f"core sample 0 at stimulus sample {segment.n0}, cards A and B valid from hops {starts[0]} and "
               f"{starts[1]}, {hops} hops")

    result = top.Nuller(config).run(x, masks, [])
    segment.hops = [(h, 0, 0.0) for h in range(hops)]
    segment.result = result.y
    segment.model = result
    if result.counters["late_solve"]:
        check.fail(f"the model counts {result.counters['late_solve']} late solves")
    return [segment]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tests", nargs="*", default=["smoke"], help="top-level test names (default: smoke)")
    parser.add_argument("--invert-lut", metavar="CELL", help="invert one LUT4 of the netlist to show the test fail")
    parser.add_argument("--plant", choices=top.PLANTS, help="plant a bad expectation to show the checks fail")
    parser.add_argument("--wall-limit", type=int, default=3600, help="seconds of wall time per simulation")
    args = parser.parse_args()

    started = time.time()
    verilog = write_netlist(args.invert_lut)
    binary = build(verilog)
    print(f"netlist written and built in {time.time() - started:.0f} s")

    failed = 0
    for name in args.tests:
        check = top.run_test(name, binary, False, args.wall_limit, args.plant, segmenter=pin_segments,
                             runs=BUILD / f"runs_{verilog.stem}", probes=False)
        print(top.report(check), flush=True)
        failed += bool(check.failures)
    if args.invert_lut:
        print(f"LUT4 {args.invert_lut} was inverted")
    if args.plant:
        print(f"a bad expectation was planted ({args.plant})")
    print(f"{len(args.tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
