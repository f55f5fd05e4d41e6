#!/usr/bin/env python3
"""Top-level tests of nuller_top: stimulus, Verilator run, bit-exact comparison with the model."""
import argparse
import concurrent.futures
import hashlib
import json
import math
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from nuller import link  # noqa: E402
from nuller.capture import capture_window, window_words  # noqa: E402
from nuller.datapath import (HOP_NUMBERS, START_HOPS, Config, Nuller,  # noqa: E402
                             hop_index, hop_number, write_register)
from nuller.params import (ANTENNAS, BANK_ANTENNAS, CAPTURE_DEPTH, HOP,  # noqa: E402
                           SAMPLE_WORD_BITS, window_min)

BUILD = ROOT / "build" / "tb_top"
CASES = ROOT / "tests" / "cases"

CORE_PERIOD = 1000.0 / 92.16
SAMPLE_PERIOD = 48 * 1000.0 / 368.64
LATENCY_CLOCKS = 2400
PROTOTYPE_DELAY = 127
OUTPUT_OFFSET = 15
ERROR_WORD = 0xBAD0BAD0
# capture aperture that the IDDRX2F model is given unless a case says otherwise
CAPTURE_SETUP_PS = 100
CAPTURE_HOLD_PS = 100

# registers the model takes as events, by word address
MODEL_REGISTERS = {0x3: "window_hops", 0x4: "iterations", 0x5: "thresh_on", 0x6: "thresh_off",
                   0x7: "floor_rank", 0x8: "force_on", 0x9: "force_off", 0xC: "forget_shift"}
DETECTOR_REGISTERS = {"thresh_on", "thresh_off", "floor_rank", "force_on", "force_off"}
RESET_NAMES = ["device", "core", "eigen", "link_a", "link_b"]

SETUP = ["write 0004 00000002", "write 0003 00000040", "calibrate", "poll aligned 0020 00000100 00000100 200"]


# build

def rtl_files(substitute):
    files = [ROOT / "tb/ecp5" / name for name in sorted(os.listdir(ROOT / "tb/ecp5")) if name.endswith(".sv")]
    files += [ROOT / line for line in (ROOT / "syn/files.txt").read_text().split()]
    files.append(ROOT / "tb/top/tb_top.sv")
    if substitute is not None:
        files = [substitute / f.name if (substitute / f.name).is_file() else f for f in files]
    return files


def build(substitute=None, defines=(), coverage=False):
    files = rtl_files(substitute)
    missing = [str(f) for f in files if not f.is_file()]
    if missing:
        return None, "missing source: " + ", ".join(missing)
    obj = BUILD / ("obj" if substitute is None else f"obj_{substitute.name}")
    if defines:
        obj = obj.with_name(obj.name + "_" + "_".join(d.lower() for d in defines))
    if coverage:
        obj = obj.with_name(obj.name + "_coverage")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1fs", "-O2", "-j", "3",
               "-Wno-WIDTH", "-Wno-INITIALDLY", "-Wno-fatal", "--top-module", "tb_top",
               "-Mdir", str(obj), f"-I{ROOT / 'tb/top'}", f"-I{ROOT / 'rtl/gen'}", "-y", str(ROOT / "rtl")]
    command += [f"+define+{d}" for d in defines] + [str(f) for f in files]
    if coverage:
        command.insert(1, "--coverage-line")
    digest = hashlib.sha256(" ".join(command).encode())
    for f in files + [ROOT / "tb/top/probes.svh", ROOT / "tb/top/monitors.svh"]:
        digest.update(f.read_bytes())
    stamp = obj / "inputs.sha256"
    binary = obj / "Vtb_top"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        return binary, None
    obj.mkdir(parents=True, exist_ok=True)
    if stamp.exists():
        stamp.unlink()
    log = obj / "verilator.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not binary.is_file():
        tail = log.read_text().splitlines()[-15:]
        return None, "Verilator build failed:\n" + "\n".join(tail)
    stamp.write_text(digest.hexdigest())
    return binary, None


# stimulus

def generate_signals(stimulus, samples):
    """Antenna samples (16, samples, 2) from model/scenario.py, or noise plus a steered tone."""
    hops = samples // HOP
    described = dict(stimulus)
    for item in described.get("interferers", []):
        for key in ("start", "stop"):
            if f"{key}_us" in item:
                item[f"{key}_hop"] = int(item.pop(f"{key}_us") * 1000.0 / SAMPLE_PERIOD / HOP)
    try:
        import scenario as scenario_module
    except ImportError:
        scenario_module = None
    if scenario_module is not None:
        text = {"name": described.get("name", "top"), "seed": described.get("seed", 1), "hops": hops,
                "noise_dbfs": described.get("noise_dbfs", -40.0),
                "interferers": described.get("interferers", [])}
        if "wanted" in described:
            text["wanted"] = described["wanted"]
        return scenario_module.Scenario.from_dict(text).generate().x
    rng = np.random.default_rng(described.get("seed", 1))
    sigma = 2047 * 10 ** (described.get("noise_dbfs", -40.0) / 20)
    z = sigma * (rng.normal(size=(ANTENNAS, samples)) + 1j * rng.normal(size=(ANTENNAS, samples)))
    t = np.arange(samples)
    for item in described.get("interferers", []):
        u = math.sin(math.radians(item["direction"]["off"]))
        axis = math.radians(item["direction"].get("axis", 0.0))
        phase = math.pi * u * (np.arange(ANTENNAS) % 4 * math.cos(axis) + np.arange(ANTENNAS) // 4 * math.sin(axis))
        amplitude = sigma * math.sqrt(2 / 32 * 10 ** (item.get("level_db", 30) / 10))
        gate = np.zeros(samples)
        gate[item.get("start_hop", 0) * HOP:(item.get("stop_hop") or hops) * HOP] = 1
        z += amplitude * np.exp(1j * phase)[:, None] * (np.exp(2j * math.pi * item["band"] * t / 32) * gate)[None, :]
    return np.clip(np.round(np.stack((z.real, z.imag), axis=-1)), -2048, 2047).astype(np.int64)


def write_stimulus(run, case):
    stimulus = case["stimulus"]
    samples = int(math.ceil(stimulus["us"] * 1000.0 / SAMPLE_PERIOD / HOP)) * HOP
    x = generate_signals(stimulus, samples)
    pins = np.zeros_like(x)
    frame_flips = {0: [], 1: []}
    for card in range(2):
        antennas = slice(card * BANK_ANTENNAS, (card + 1) * BANK_ANTENNAS)
        bits = link.encode(x[antennas])
        for flip in case.get("bit_errors", []):
            if "AB".index(flip["card"]) != card:
                continue
            sample = int(flip["us"] * 1000.0 / SAMPLE_PERIOD)
            position = sample * SAMPLE_WORD_BITS + flip["bit"]
            if flip["pair"] == "frame":
                bits["frame"][position] ^= 1
                frame_flips[card].append(sample)
            else:
                bits["data"][flip["pair"], position] ^= 1
        decoded = link.decode(bits)
        if decoded.bit_offset != 0 or decoded.samples.shape[1] != samples:
            raise RuntimeError("link.decode did not find the stimulus frame at bit 0")
        pins[antennas] = decoded.samples
        words = np.zeros((samples, 5), dtype=object)
        weights = 1 << np.arange(SAMPLE_WORD_BITS - 1, -1, -1, dtype=np.int64)
        for pair in range(4):
            words[:, pair] = (bits["data"][pair].reshape(samples, SAMPLE_WORD_BITS).astype(np.int64) * weights).sum(axis=1)
        words[:, 4] = (bits["frame"].reshape(samples, SAMPLE_WORD_BITS).astype(np.int64) * weights).sum(axis=1)
        lines = ["".join(f"{int(w):012x}" for w in reversed(row)) for row in words]
        (run / f"card_{'ab'[card]}.hex").write_text(f"{samples}\n" + "\n".join(lines) + "\n")
    return pins, frame_flips


def expand_repeat(block):
    """A sweep: the block's commands once per value, with {k} the index, {n} = k + 1 and {v} the value."""
    lines = []
    for k, value in enumerate(block["repeat"]):
        fields = dict(value) if isinstance(value, dict) else {"v": value}
        for command in block["commands"]:
            lines.extend(SETUP if command == "setup" else [command.format(k=k, n=k + 1, **fields)])
    return lines


def expand_commands(case):
    lines = []
    for command in case["commands"]:
        if isinstance(command, dict):
            lines.extend(expand_repeat(command))
        else:
            lines.extend(SETUP if command == "setup" else [command])
    lines += ["read late_solve 0036", "end"]
    return "\n".join(lines) + "\n"


# logs

class Logs:
    def __init__(self, run):
        self.marks = {0: {}, 1: {}}
        self.resets = []
        self.hops = []
        self.data = []
        self.zeros = []
        self.windows = []
        self.eigen_resets = []
        self.eigen_commands = []
        self.requests = []
        self.regwrites = []
        self.irq = []
        self.labels = []
        self.reset_accesses = []
        self.errors = []
        self.finish = None
        self.timeout = None
        self.hop_preset = None
        self.hop_numbers = []
        self.raw_windows = []
        self.outputs = []
        self.bad = []
        self.reads = []
        self.writes = []
        self.register_events = []
        self.timed_writes = []
        self.cut_writes = []
        self.patterns = []
        self.flips = []
        self.pair_settings = []
        self.prbs_blocks = []
        self.link_states = []
        self.shifts = []
        self.stops = []
        self.resumes = []
        self.parse(run)

    def parse(self, run):
        for line in (run / "events.log").read_text().splitlines():
            f = line.split()
            if not f:
                continue
            kind = f[0]
            if kind == "mark":
                self.marks[int(f[1])][int(f[2])] = float(f[3])
            elif kind == "reset":
                self.resets.append((int(f[1]), int(f[2]), float(f[3])))
            elif kind == "hop":
                self.hops.append((int(f[1]), int(f[2], 16), float(f[3])))
            elif kind == "data":
                self.data.append((int(f[1]), int(f[2]), int(f[3], 16), int(f[4], 16), float(f[5])))
            elif kind == "zero":
                self.zeros.append((int(f[1]), int(f[2]), int(f[3]), float(f[4])))
            elif kind == "window":
                self.windows.append((int(f[1]), int(f[2]), int(f[3]), float(f[4])))
            elif kind == "eigen_reset":
                self.eigen_resets.append((int(f[1]), float(f[2])))
            elif kind == "eigen_command":
                self.eigen_commands.append((int(f[1]), int(f[2]), float(f[3])))
            elif kind == "request":
                self.requests.append((int(f[1]), int(f[2], 16), int(f[3]), float(f[4])))
            elif kind == "regwrite":
                self.regwrites.append((int(f[1], 16), int(f[2], 16), int(f[3]), int(f[4]), int(f[5]), float(f[6])))
            elif kind == "irq":
                self.irq.append((int(f[1]), float(f[2])))
            elif kind == "label":
                self.labels.append((f[1], float(f[2])))
            elif kind == "reset_access":
                self.reset_accesses.append((int(f[1]), int(f[2]), f[3], float(f[4])))
            elif kind == "error":
                self.errors.append(line)
            elif kind == "finish":
                self.finish = float(f[1])
            elif kind == "timeout":
                self.timeout = float(f[1])
            elif kind == "event":
                self.register_events.append((f[1], float(f[2])))
            elif kind == "timed_write":
                self.timed_writes.append((f[1], int(f[2]), int(f[3], 16), int(f[4], 16), float(f[5]), float(f[6])))
            elif kind == "cut_write":
                self.cut_writes.append((int(f[1], 16), int(f[2]), int(f[3]), float(f[4])))
            elif kind == "hop_preset":
                self.hop_preset = (int(f[1]), float(f[2]))
            elif kind == "pattern":
                self.patterns.append((int(f[1]), int(f[2]), int(f[3]), float(f[4])))
            elif kind == "flip":
                self.flips.append((int(f[1]), int(f[2]), int(f[3]), int(f[4]), float(f[5])))
            elif kind == "link_state":
                self.link_states.append((int(f[1]), int(f[2]), float(f[3])))
            elif kind == "shift":
                self.shifts.append((int(f[1]), int(f[2]), int(f[3]), int(f[4]), float(f[5])))
            elif kind == "stop":
                self.stops.append((int(f[1]), int(f[2]), int(f[3]), float(f[4]), int(f[5])))
            elif kind == "resume":
                self.resumes.append((int(f[1]), int(f[2]), float(f[3])))
            elif kind in ("pair_skew", "pair_jitter"):
                self.pair_settings.append((kind[5:], int(f[1]), int(f[2]), float(f[3]), float(f[4])))
        for line in (run / "baseband.log").read_text().splitlines():
            f = line.split()
            if f and f[0] == "out":
                self.outputs.append((float(f[1]), int(f[2]), f[3]))
            elif f and f[0] == "bad":
                self.bad.append(float(f[1]))
            elif f and f[0] == "prbs":
                self.prbs_blocks.append((float(f[1]), int(f[2]), int(f[3]), int(f[4])))
        for line in (run / "spi.log").read_text().splitlines():
            f = line.split()
            if f and f[0] == "read":
                self.reads.append((f[1], int(f[2], 16), int(f[3], 16), float(f[4]), float(f[5])))
            elif f and f[0] == "write":
                self.writes.append((int(f[1], 16), int(f[2], 16), float(f[3])))

    def read_values(self, label):
        return [value for name, _, value, _, _ in self.reads if name == label]

    def label_time(self, label):
        for name, t in self.labels:
            if name == label:
                return t
        raise KeyError(f"no label {label} in the event log")


def unpack_samples(value, antennas):
    """Antenna samples (antennas, 2) from a word with antenna a in bits 24a + 23 to 24a, I above Q."""
    out = np.zeros((antennas, 2), dtype=np.int64)
    for a in range(antennas):
        word = (value >> (24 * a)) & 0xFFFFFF
        for part, shift in ((0, 12), (1, 0)):
            v = (word >> shift) & 0xFFF
            out[a, part] = v - 4096 if v >= 2048 else v
    return out


def unpack_output(text):
    """Baseband word (pair 7 first, each pair its first antenna in the upper 24 bits) to (16, 2)."""
    value = int(text, 16)
    out = np.zeros((ANTENNAS, 2), dtype=np.int64)
    for p in range(8):
        word = (value >> (48 * p)) & ((1 << 48) - 1)
        pair = unpack_samples(((word >> 24) & 0xFFFFFF) | ((word & 0xFFFFFF) << 24), 2)
        out[2 * p:2 * p + 2] = pair
    return out


# checking

class Check:
    def __init__(self, name):
        self.name = name
        self.failures = []
        self.notes = []

    def fail(self, message):
        self.failures.append(message)

    def note(self, message):
        self.notes.append(message)

    def require(self, condition, message):
        if not condition:
            self.fail(message)
        return condition


class Segment:
    """Everything from one alignment of the hop counter to the next core or device reset."""

    def __init__(self, index, start):
        self.index = index
        self.start = start
        self.end = math.inf
        self.hops = []
        self.n0 = None
        self.aligned_to_b = False
        self.config = None
        self.events = []
        self.result = None
        self.compared = 0
        self.latencies = []
        self.latency_hops = []
        self.latency_times = []
        self.shifts = set()
        self.received = {}
        self.untrained_damaged = 0
        self.fault_hops = []


def renumber_hops(logs):
    """After a hop_preset, logged hop numbers become hops since alignment up to the next core reset."""
    if logs.hop_preset is None:
        return
    start, preset_time = logs.hop_preset
    later = [t for kind, level, t in logs.resets if kind in (0, 1) and level == 1 and t > preset_time]
    end = later[0] if later else math.inf

    def index(h, t):
        return hop_index(h, start) if t < end else h

    logs.hop_numbers = [(h, t) for h, _, t in logs.hops if t < end]
    logs.raw_windows = [w for w in logs.windows if w[3] < end]
    logs.hops = [(index(h, t), mask, t) for h, mask, t in logs.hops]
    logs.data = [(index(h, t), i, mask, value, t) for h, i, mask, value, t in logs.data]
    logs.zeros = [(index(h, t), i, card, t) for h, i, card, t in logs.zeros]
    logs.windows = [(number, index(h, t), iterations, t) for number, h, iterations, t in logs.windows]
    logs.eigen_resets = [(index(h, t), t) for h, t in logs.eigen_resets]
    logs.regwrites = [(address, value, rejected, index(h, t), window, t)
                      for address, value, rejected, h, window, t in logs.regwrites]


def card_time_base(logs, card):
    """Offset a with a marker of sample n leaving the card at a + n * SAMPLE_PERIOD, from the logged markers."""
    marks = logs.marks[card]
    if not marks:
        return None
    return float(np.median([t - n * SAMPLE_PERIOD for n, t in marks.items()]))


def build_segments(logs, check):
    core_resets = sorted(t for kind, level, t in logs.resets if kind in (0, 1) and level == 1)
    segments = []
    for h, mask, t in logs.hops:
        if h == 0:
            segments.append(Segment(len(segments), t))
        if not segments:
            check.fail(f"hop {h} presented before any alignment")
            continue
        segments[-1].hops.append((h, mask, t))
    for segment in segments:
        later = [t for t in core_resets if t > segment.start]
        segment.end = later[0] if later else math.inf
        numbers = [h for h, _, _ in segment.hops]
        if numbers != list(range(len(numbers))):
            gap = next(i for i, h in enumerate(numbers) if h != i)
            check.fail(f"segment {segment.index}: hops not consecutive at position {gap} ({numbers[gap]})")
    return segments


def find_alignment(segment, logs, pins, check):
    """Stimulus sample number of core sample 0, from the samples the front end presented first."""
    candidates = set()
    for h, i, mask, value, t in logs.data:
        if not segment.start <= t < segment.end:
            continue
        samples = unpack_samples(value, ANTENNAS)
        for card in range(2):
            bank = slice(card * 8, card * 8 + 8)
            if (mask >> (card * 8)) & 0xFF != 0xFF or not samples[bank].any():
                continue
            match = np.flatnonzero((pins[bank] == samples[bank][:, None, :]).all(axis=(0, 2)))
            candidates.update(int(n) - (16 * h + i) for n in match)
        if len(candidates) == 1 and h >= 1:
            break
    if len(candidates) != 1:
        check.fail(f"segment {segment.index}: cannot place core sample 0 in the stimulus "
                   f"({len(candidates)} candidates)")
        return False
    segment.n0 = candidates.pop()
    if segment.n0 % HOP:
        check.fail(f"segment {segment.index}: core hop 0 starts at stimulus sample {segment.n0}, not a marker")
    return True


def model_input(segment, logs, pins, check, untrained=()):
    hops = len(segment.hops)
    x = pins[:, segment.n0:segment.n0 + hops * HOP].copy()
    if x.shape[1] != hops * HOP:
        check.fail(f"segment {segment.index}: stimulus shorter than the hops presented")
        return None, None
    masks = np.array([[(mask >> a) & 1 for a in range(ANTENNAS)] for _, mask, _ in segment.hops], dtype=bool)

    # A card that faults mid-hop keeps its mask bit to the end of the hop with its samples zero from the
    # fault. Samples of that hop from before the fault was detected may already be damaged (a slip reads
    # the wrong slot, a stopping clock garbles the last word), so the model takes the whole hop of that
    # card as the front end presented it, but only where the card is invalid from the next hop.
    presented = {}
    for h, i, mask, value, t in logs.data:
        if segment.start <= t < segment.end and h < hops:
            presented[(h, i)] = unpack_samples(value, ANTENNAS)
    for h, i, card, t in logs.zeros:
        if not segment.start <= t < segment.end:
            continue
        bank = slice(card * 8, card * 8 + 8)
        if h + 1 < hops and masks[h + 1, bank].any():
            check.fail(f"segment {segment.index}: card {'AB'[card]} samples zero at hop {h} index {i} "
                       f"while the card stays valid")
    differing = 0
    first_damaged = ""
    for h in range(hops):
        for card in range(2):
            bank = slice(card * 8, card * 8 + 8)
            if not masks[h, bank].any():
                continue
            if any((h, i) not in presented for i in range(HOP)):
                # the hop that a core reset cut short
                if h == hops - 1:
                    continue
                check.fail(f"segment {segment.index}: hop {h} was not logged in full")
                return None, None
            damaged = [i for i in range(HOP)
                       if not np.array_equal(presented[(h, i)][bank] * masks[h, bank, None],
                                             x[bank, 16 * h + i] * masks[h, bank, None])]
            if not damaged:
                continue
            # a card whose link is not trained yet delivers what it captures, so the model takes that
            hop_start = segment.hops[h][2]
            if any(card == c and start - HOP * SAMPLE_PERIOD <= hop_start < stop for c, start, stop in untrained):
                segment.untrained_damaged += len(damaged)
                for i in range(HOP):
                    x[bank, 16 * h + i] = presented[(h, i)][bank]
                continue
            if h + 1 < hops and masks[h + 1, bank].any():
                if not differing:
                    first_damaged = f", first at hop {h} index {damaged[0]} card {'AB'[card]}"
                differing += len(damaged)
                continue
            segment.fault_hops.append((h, card, len(damaged)))
            for i in range(HOP):
                x[bank, 16 * h + i] = presented[(h, i)][bank]
    check.require(differing == 0, f"segment {segment.index}: {differing} presented card samples differ "
                                  f"from the stimulus in hops after which the card stays valid{first_damaged}")
    return x, masks


def configuration_at(logs, start, device_reset):
    """Register values in force when a segment starts: defaults, then every accepted write since the device reset."""
    config = Config()
    for address, value, rejected, _, _, t in logs.regwrites:
        if device_reset <= t < start and address in MODEL_REGISTERS and not rejected:
            write_register(config, MODEL_REGISTERS[address], value)
    return config


# The detector takes its registers 391 clocks before a window boundary, and a
# write reaches it four clocks after its request clock.
DECISION_LEAD = 391
CONFIG_DELAY = 4


def boundary_lead(boundary_logged, commit_logged):
    """Boundary clock minus request clock, from a window's logged time (two clocks after its boundary) and a
    write's logged commit (one clock after its request)."""
    return int(round((boundary_logged - commit_logged) / CORE_PERIOD)) - 1


def model_events(segment, logs, check):
    starts = {number: hop for number, hop, _, t in logs.windows if segment.start <= t < segment.end}
    logged = {number: t for number, _, _, t in logs.windows if segment.start <= t < segment.end}
    events = []
    for address, value, rejected, hop, window, t in logs.regwrites:
        if not segment.start <= t < segment.end or address not in MODEL_REGISTERS:
            continue
        if window not in starts:
            check.fail(f"segment {segment.index}: write of {address:#06x} in window {window}, whose start was not seen")
            continue
        following = starts.get(window + 1)
        if following is None:
            continue

        if MODEL_REGISTERS[address] in DETECTOR_REGISTERS:
            if boundary_lead(logged[window + 1], t) >= DECISION_LEAD + CONFIG_DELAY:
                events.append((following, MODEL_REGISTERS[address], value))
            elif window + 2 in starts:
                events.append((starts[window + 2], MODEL_REGISTERS[address], value))
            continue

        # window registers are sampled in the boundary clock itself
        if following - hop < 4:
            if boundary_lead(logged[window + 1], t) >= CONFIG_DELAY:
                events.append((following, MODEL_REGISTERS[address], value))
            elif window + 2 in starts:
                events.append((starts[window + 2], MODEL_REGISTERS[address], value))
            continue

        if hop - starts[window] < 1:
            check.fail(f"segment {segment.index}: write of {address:#06x} at hop {hop} is too close to the window "
                       f"boundary at hop {starts[window]} for the order to be defined")
        events.append((following, MODEL_REGISTERS[address], value))
    for hop, t in logs.eigen_resets:
        if segment.start <= t < segment.end:
            events.append((hop, "eigen_reset", 0))
    return events


# Baseband words carry the pattern from the first word boundary after a BB_PATTERN write commits and normal
# data again from the first one after it is cleared, so a sample that leaves within this many samples of the
# clearing write may be lost with the receiver's relock.
PATTERN_RESUME = 3


def bb_pattern_spans(logs):
    """Times from each accepted write that sets BB_PATTERN to the next that clears it."""
    spans = []
    start = None
    for address, value, rejected, _, _, t in logs.regwrites:
        if address != 0x15 or rejected:
            continue
        if value & 1 and start is None:
            start = t
        elif not value & 1 and start is not None:
            spans.append((start, t))
            start = None
    if start is not None:
        spans.append((start, math.inf))
    return spans


def compare_outputs(check, logs, segments, case, standin):
    base_a = card_time_base(logs, 0)
    if base_a is None:
        check.fail("card A sent no hop marker")
        return
    finish = logs.finish if logs.finish is not None else max(t for t, _, _ in logs.outputs) if logs.outputs else 0
    # Samples are placed by arrival time at the nominal latency, then moved so
    # that the hop markers of each unbroken run of words fall on y[16m + 15].
    # A latency error then shows as a latency figure, not as a data mismatch.
    got = {}
    runs = []
    for t, marker, text in logs.outputs:
        if runs and abs(t - runs[-1][-1][0] - SAMPLE_PERIOD) < 1.0:
            runs[-1].append((t, marker, text))
        else:
            runs.append([(t, marker, text)])
    for run in runs:
        owner = None
        for segment in segments:
            if segment.start <= run[0][0] and segment.n0 is not None:
                owner = segment
        if owner is None:
            continue
        placed = [(int(round((t - LATENCY_CLOCKS * CORE_PERIOD - base_a) / SAMPLE_PERIOD)) - owner.n0
                   + PROTOTYPE_DELAY, t, marker, text) for t, marker, text in run]
        shifts = {(OUTPUT_OFFSET - j + 8) % HOP - 8 for j, _, marker, _ in placed if marker}
        if len(shifts) > 1:
            check.fail(f"segment {owner.index}: hop markers at {run[0][0]:.1f} ns are not 16 samples apart")
        shift = shifts.pop() if len(shifts) == 1 else 0
        if shift:
            owner.shifts.add(shift)
        got.setdefault(owner.index, []).extend((j + shift, t, marker, text) for j, t, marker, text in placed)
    for segment in segments:
        if segment.shifts:
            check.fail(f"segment {segment.index}: output markers {sorted(segment.shifts)} samples away "
                       f"from where a latency of {LATENCY_CLOCKS} clocks puts them")

    first_mismatch = None
    last_mismatch = None
    mismatches = 0
    pattern_spans = bb_pattern_spans(logs)
    for segment in segments:
        if segment.result is None:
            continue
        y = segment.result
        limit = y.shape[1]
        lowest = PROTOTYPE_DELAY if standin else OUTPUT_OFFSET
        seen = set()
        for j, t, marker, text in got.get(segment.index, []):
            # A core reset drops the samples still in the pipeline and cuts the word being sent. The
            # last bits of a word are still in the transmit gearing when they leave the core, so the
            # word before the one being sent can be cut too.
            if t + 2 * SAMPLE_PERIOD >= segment.end:
                continue
            if not lowest <= j < limit:
                check.fail(f"segment {segment.index}: output at {t:.1f} ns maps to sample {j}, outside {lowest} to {limit - 1}")
                continue
            if j in seen:
                check.fail(f"segment {segment.index}: sample {j} arrived twice")
                continue
            seen.add(j)
            if (marker == 1) != (j % HOP == OUTPUT_OFFSET):
                check.fail(f"segment {segment.index}: sample {j} at {t:.1f} ns has marker {marker}")
            value = unpack_output(text)
            segment.received[j] = value
            want = y[:, j]
            if not np.array_equal(value, want):
                mismatches += 1
                last_mismatch = f"sample {j} at {t:.1f} ns"
                if os.environ.get("TB_TOP_DEBUG"):
                    print(f"mismatch segment {segment.index} sample {j} t {t:.1f} antennas "
                          f"{np.flatnonzero((value != want).any(axis=1)).tolist()}")
                if first_mismatch is None:
                    bad = np.flatnonzero((value != want).any(axis=1))
                    a = int(bad[0])
                    first_mismatch = (f"segment {segment.index} sample {j} (hop {(j - OUTPUT_OFFSET) // HOP}) at "
                                      f"{t:.1f} ns: antenna {a} got {tuple(int(v) for v in value[a])} want {tuple(int(v) for v in want[a])}, "
                                      f"{len(bad)} antennas differ")
            segment.compared += 1
            if marker == 1:
                n = segment.n0 + j - PROTOTYPE_DELAY
                if n in logs.marks[0]:
                    segment.latencies.append((t - logs.marks[0][n]) / CORE_PERIOD)
                    segment.latency_hops.append((j - PROTOTYPE_DELAY) // HOP)
                    segment.latency_times.append(t)

        # every sample due before the segment ended and before the run finished must be there
        due_limit = min(segment.end - 40 * CORE_PERIOD, finish - 200 * CORE_PERIOD)
        early = max(segment.shifts, default=0) * SAMPLE_PERIOD
        due = {j: base_a + (segment.n0 + j - PROTOTYPE_DELAY) * SAMPLE_PERIOD + LATENCY_CLOCKS * CORE_PERIOD - early
               for j in range(lowest, limit)}
        missing = [j for j in range(lowest, limit) if due[j] < due_limit and j not in seen
                   and not any(on <= due[j] <= off + PATTERN_RESUME * SAMPLE_PERIOD
                               for on, off in pattern_spans)]
        if missing:
            check.fail(f"segment {segment.index}: {len(missing)} output samples missing, first {missing[0]}")
        if not seen:
            check.fail(f"segment {segment.index}: no output compared")
    if mismatches:
        check.fail(f"{mismatches} output samples differ from the model, first: {first_mismatch}, "
                   f"last: {last_mismatch}")


def check_latency(check, segments, case, expected_latency=LATENCY_CLOCKS):
    everything = []
    for segment in segments:
        if not segment.latencies:
            continue
        # The figure is 2400 plus card A's phase against the core (0 to 1 clock),
        # less the one clock that the alignment's marker synchronizer may or may
        # not take, so 2399 to 2401. After an alignment to card B the offset
        # error adds up to one more clock.
        first = next((mask for _, mask, _ in segment.hops if mask), 0)
        bound = 2.0 if first & 0xFF == 0 and first & 0xFF00 else 1.0
        centre = expected_latency
        values = np.array(segment.latencies)
        everything.extend(values)
        check.note(f"segment {segment.index}: latency {values.min():.3f} to {values.max():.3f} core clocks "
                   f"over {len(values)} markers")
        worst = values[np.argmax(np.abs(values - centre))]
        check.require(abs(worst - centre) <= bound,
                      f"segment {segment.index}: latency {worst:.3f} core clocks, {centre - bound:.2f} to "
                      f"{centre + bound:.2f} expected")
        # only card A's wander moves it within a segment
        check.require(values.max() - values.min() <= 0.5,
                      f"segment {segment.index}: latency moved by {values.max() - values.min():.3f} core clocks")
    check.require(len(everything) >= case.get("min_markers", 4), f"latency measured on {len(everything)} markers only")


def run_model(check, logs, segments, pins, case, standin):
    device_resets = [0.0] + sorted(t for kind, level, t in logs.resets if kind == 0 and level == 0)
    for segment in segments:
        if not find_alignment(segment, logs, pins, check):
            continue
        untrained = [("AB".index(item["card"]), logs.label_time(item["from"]), logs.label_time(item["to"]))
                     for item in case.get("untrained", [])]
        x, masks = model_input(segment, logs, pins, check, untrained)
        if x is None:
            continue
        if standin:
            shifted = np.zeros_like(x)
            masked = x * np.repeat(masks.T, HOP, axis=1)[:, :, None]
            shifted[:, PROTOTYPE_DELAY:] = masked[:, :-PROTOTYPE_DELAY]
            segment.result = shifted
            continue
        device_reset = max(t for t in device_resets if t <= segment.start)
        segment.config = configuration_at(logs, segment.start, device_reset)
        segment.events = model_events(segment, logs, check)
        result = Nuller(segment.config).run(x, masks, segment.events)
        segment.result = result.y
        segment.model = result
        rtl_windows = [(number, hop, iterations) for number, hop, iterations, t in logs.windows
                       if segment.start <= t < segment.end]
        model_windows = [(w.number, w.start, w.iterations) for w in result.windows]
        for rtl, model in zip(rtl_windows, model_windows):
            if rtl != model:
                check.fail(f"segment {segment.index}: window (number, first hop, iterations) is {rtl} in the RTL, "
                           f"{model} in the model")
                break
        if len(rtl_windows) + 1 < len(model_windows):
            check.fail(f"segment {segment.index}: {len(rtl_windows)} windows seen in the RTL, {len(model_windows)} in the model")
        rejected = sum(1 for address, _, flag, _, _, t in logs.regwrites
                       if flag and address in MODEL_REGISTERS and segment.start <= t < segment.end)
        if result.counters["rejected"] != rejected:
            check.fail(f"segment {segment.index}: {rejected} model-register writes rejected by the RTL, "
                       f"{result.counters['rejected']} by the model")
        if result.counters["late_solve"]:
            check.fail(f"segment {segment.index}: the model counts {result.counters['late_solve']} late solves")


def summary_reads(check, logs):
    values = logs.read_values("late_solve")
    if check.require(values, "late-solve counter not read"):
        check.require(values[-1] == 0, f"CNT_LATE_SOLVE reads {values[-1]}")


# test-specific checks

def nulled_hops(segment):
    model = getattr(segment, "model", None)
    if model is None:
        return np.zeros(0, dtype=bool)
    return model.nulled_slots != 0


def check_smoke(check, ctx):
    segment = ctx.segments[-1] if ctx.segments else None
    if not check.require(segment is not None and segment.result is not None, "no model run"):
        return
    nulled = nulled_hops(segment)
    check.require(nulled.sum() >= ctx.case.get("min_nulled_hops", 32),
                  f"only {nulled.sum()} hops nulled in the model run")

    # power at the baseband pins against the input it reproduces, over the hops the model nulled
    x = ctx.pins[:, segment.n0:]
    output = source = 0.0
    samples = 0
    for h in np.flatnonzero(nulled):
        for j in range(16 * h + OUTPUT_OFFSET, 16 * h + OUTPUT_OFFSET + HOP):
            if j in segment.received:
                output += float((segment.received[j].astype(float) ** 2).sum())
                source += float((x[:, j - PROTOTYPE_DELAY].astype(float) ** 2).sum())
                samples += 1
    if check.require(samples >= 256, f"only {samples} output samples received in nulled hops"):
        ratio = 10 * math.log10(source / max(output, 1e-9))
        check.note(f"{int(nulled.sum())} hops nulled in the model, pins {ratio:.1f} dB below the input over them")
        check.require(ratio >= ctx.case.get("min_power_drop_db", 6.0),
                      f"output power at the pins only {ratio:.1f} dB below the input while nulled")


def expect_reads(check, logs, expected):
    for label, want in expected.items():
        values = logs.read_values(label)
        if not check.require(values, f"read {label} missing"):
            continue
        wants = want if isinstance(want, list) else [want] * len(values)
        check.require(len(values) == len(wants), f"read {label}: {len(values)} values, {len(wants)} expected")
        for k, (got, value) in enumerate(zip(values, wants)):
            value = int(value, 16) if isinstance(value, str) else value
            check.require(got == value, f"read {label}[{k}] = {got:#010x}, {value:#010x} expected")


def check_expected_reads(check, ctx):
    logs = ctx.logs
    expect_reads(check, logs, ctx.case.get("expect_reads", {}))
    for label, (mask, value) in ctx.case.get("expect_bits", {}).items():
        values = logs.read_values(label)
        if check.require(values, f"read {label} missing"):
            mask, value = int(mask, 16), int(value, 16)
            check.require(values[-1] & mask == value,
                          f"read {label} = {values[-1]:#010x}, {value:#010x} under mask {mask:#010x} expected")
    for label, (low, high) in ctx.case.get("expect_range", {}).items():
        check_counter(check, logs, label, low, math.inf if high is None else high)
    for first, second in ctx.case.get("expect_equal", []):
        a, b = logs.read_values(first), logs.read_values(second)
        if check.require(a and b, f"reads {first} and {second} missing"):
            check.require(a == b, f"read {first} = {[hex(v) for v in a]} but {second} = {[hex(v) for v in b]}")


def check_reset_accesses(check, ctx):
    """A read whose request reached the core during a reset returns the error word, and one after it the value."""
    logs = ctx.logs
    for kind, offset, label, t in logs.reset_accesses:
        values = logs.read_values(label)
        want = int(ctx.case["reset_access_values"][label], 16)
        reads = [(address, sent) for name, address, _, _, sent in logs.reads if name == label]
        requests = [r for r in logs.requests if reads and r[0] == 0 and r[1] == reads[-1][0] and r[3] >= reads[-1][1]]
        if not check.require(values and requests, f"reset access {label}: no read or request logged"):
            continue
        write, address, in_reset, arrival = requests[0]
        releases = [rt for k, level, rt in logs.resets if k == (1 if kind in (0, 1) else kind) and level == 0]
        before = [rt for rt in releases if rt <= arrival]
        after = [rt for rt in releases if rt > arrival]
        if in_reset and after:
            clocks = (arrival - after[0]) / CORE_PERIOD
        else:
            clocks = (arrival - before[-1]) / CORE_PERIOD if before else float("nan")
        check.note(f"{RESET_NAMES[kind]} reset: request reached the core {clocks:.1f} clocks after the release, read {values[-1]:#010x}")
        if kind in (0, 1) and in_reset:
            check.require(values[-1] == ERROR_WORD, f"{label}: read during core reset gave {values[-1]:#010x}")
        else:
            check.require(values[-1] == want, f"{label}: read gave {values[-1]:#010x}, {want:#010x} expected")


def check_counter(check, logs, label, low, high=None):
    values = logs.read_values(label)
    if check.require(values, f"read {label} missing"):
        high = low if high is None else high
        check.require(low <= values[-1] <= high, f"{label} reads {values[-1]}, {low} to {high} expected")


def check_window_limits(check, ctx):
    logs = ctx.logs
    check_expected_reads(check, ctx)
    rejected = [r for r in logs.regwrites if r[2]]
    check.require(len(rejected) == ctx.case["rejected_writes"],
                  f"{len(rejected)} writes rejected, {ctx.case['rejected_writes']} expected")
    check.require(any(level for level, _ in logs.irq), "irq_n never asserted on a rejected write")


def check_burst_prefetch(check, ctx):
    check_expected_reads(check, ctx)


def check_eigen_reset(check, ctx):
    segment = ctx.segments[-1]
    model = getattr(segment, "model", None)
    resets = [hop for hop, t in ctx.logs.eigen_resets]
    if not check.require(model is not None and len(resets) == ctx.case["eigen_resets"],
                         f"{len(resets)} eigen resets logged, {ctx.case['eigen_resets']} expected"):
        return
    for hop in resets:
        after = model.applied_window[hop:]
        back = np.flatnonzero(after >= 0)
        check.require(after[0] == -1 and len(back), f"eigen reset at hop {hop}: no pass-through or no return")
        if len(back):
            check.note(f"eigen reset at hop {hop}: pass-through for {back[0]} hops, then vectors of window "
                       f"{after[back[0]]}")


def check_eigen_reset_boundary(check, ctx):
    """An eigen reset seen two clocks before a window's first hop_ready keeps the readout of the window before."""
    segment = ctx.segments[-1]
    model = getattr(segment, "model", None)
    if not check.require(model is not None, "no model run"):
        return
    commands = ctx.logs.eigen_commands
    offsets = [offset for _, offset, _ in commands]
    wanted = ctx.case["eigen_command_offsets"]
    if not check.require(offsets == wanted, f"eigen reset commands seen at offsets {offsets}, {wanted} expected"):
        return
    starts = {w.start: w for w in model.windows}
    numbers = {w.number: w for w in model.windows}
    resets = [hop for hop, _ in ctx.logs.eigen_resets]
    check.require(len(resets) == len(commands), f"{len(commands)} eigen reset commands, {len(resets)} resets logged")
    for (hop, offset, _), logged in zip(commands, resets):
        window = starts.get(hop)
        if not check.require(window is not None, f"eigen reset command next to hop {hop}, not a window's first hop"):
            continue
        owner = hop if offset <= -2 else hop + 1
        check.require(logged == owner, f"eigen reset at offset {offset} logged at hop {logged}, hop {owner} expected")
        kept = owner == window.start
        back = numbers.get(window.number + (1 if kept else 2))
        source = window.number - 1 if kept else window.number
        if not check.require(back is not None, f"window {window.number + (1 if kept else 2)} not reached after the reset"):
            continue
        applied = model.applied_window
        check.require(model.nulled_slots[owner - 1] != 0 and model.nulled_slots[back.start] != 0,
                      f"no band nulled at hop {owner - 1} or {back.start}, so the pass-through cannot be seen")
        check.require((applied[owner:back.start] == -1).all(),
                      f"vectors in force between the reset at hop {owner} and hop {back.start}")
        check.require(applied[back.start] == source,
                      f"vectors of window {applied[back.start]} at hop {back.start}, window {source} expected")
        check.note(f"eigen reset seen {-offset} clocks before the first hop of window {window.number}: pass-through "
                   f"from hop {owner}, vectors of window {applied[back.start]} from hop {back.start}")


def status_expected(model, window, address):
    """Value of a status register in the middle of a model window."""
    decision = window.decision
    if address == 0x22:
        return decision.candidates
    if address == 0x23:
        return decision.unslotted
    if address == 0x24:
        return (decision.floor >> 19) & 0xFFFFFFFF
    if address == 0x25:
        return window.number
    if 0x28 <= address <= 0x2F:
        slot = address - 0x28
        slots = decision.slots
        in_use = (int(model.applied_slots[window.start]) >> slot) & 1
        band = slots.band[slot] if slots.used[slot] else None
        return (int(slots.new[slot]) << 10 | in_use << 9 | int(slots.used[slot]) << 8), band
    if 0x40 <= address <= 0x5F:
        return (decision.energy[address - 0x40] >> 19) & 0xFFFFFFFF
    raise KeyError(f"no model value for status register {address:#06x}")


def check_status_reads(check, ctx):
    """Status registers read in the middle of a window against the model's decision and vector use."""
    segment = ctx.segments[-1]
    model = getattr(segment, "model", None)
    if not check.require(model is not None, "no model run"):
        return
    starts = sorted((t, number) for number, _, _, t in ctx.logs.windows if segment.start <= t < segment.end)
    numbers = {w.number: w for w in model.windows}
    hop_time = HOP * SAMPLE_PERIOD
    for label in ctx.case["status_reads"]:
        reads = [r for r in ctx.logs.reads if r[0] == label]
        if not check.require(reads, f"status read {label} missing"):
            continue
        sent, finished = reads[0][4], reads[-1][3]
        current = [(t, n) for t, n in starts if t <= sent]
        if not check.require(current and current[-1][1] in numbers, f"status read {label} not inside a logged window"):
            continue
        begun, number = current[-1]
        following = begun + numbers[number].length * hop_time
        if not check.require(sent - begun >= 2 * hop_time and following - finished >= 4 * hop_time,
                             f"status read {label} too close to a window boundary"):
            continue
        window = numbers[number]
        for _, address, value, _, _ in reads:
            want = status_expected(model, window, address)
            if isinstance(want, tuple):
                flags, band = want
                good = value & 0x700 == flags and value & ~0x71F == 0 and (band is None or value & 0x1F == band)
                want = f"flags {flags:#05x} band {band}"
            else:
                good = value == want
                want = f"{want:#010x}"
            check.require(good, f"{label}: register {address:#06x} in window {number} reads {value:#010x}, {want} expected")
        check.note(f"{label}: {len(reads)} registers in window {number} match the model")


def check_lock_loss(check, ctx):
    """Four bad frame words in a row drop a card's lock, three do not."""
    flips = {card: sorted(ctx.frame_flips[card]) for card in range(2)}
    lost = "AB".index(ctx.case["lost_card"])
    kept = 1 - lost
    segment = ctx.segments[-1]
    if not check.require(segment.n0 is not None and flips[lost], "no alignment or no bad words on the lost card"):
        return
    first = (min(flips[lost]) - segment.n0) // HOP
    invalid = [h for h, mask, t in segment.hops if h >= first and (mask >> (8 * lost)) & 0xFF == 0]
    if check.require(invalid, f"card {'AB'[lost]} never marked invalid after {len(flips[lost])} bad frame words"):
        back = [h for h, mask, t in segment.hops if h > invalid[-1] and (mask >> (8 * lost)) & 0xFF == 0xFF]
        check.require(back, f"card {'AB'[lost]} not valid again after the lock was lost")
        check.note(f"card {'AB'[lost]} invalid in hops {invalid[0]} to {invalid[-1]}, bad words from hop {first}")
    valid = [h for h, mask, t in segment.hops if (mask >> (8 * kept)) & 0xFF == 0xFF]
    partial = [h for h, mask, t in segment.hops if valid and h > valid[0] and (mask >> (8 * kept)) & 0xFF != 0xFF]
    check.require(valid and not partial,
                  f"card {'AB'[kept]} invalid at hops {partial[:4]} after {len(flips[kept])} bad frame words")
    errors = ctx.logs.read_values(f"frame_err_{'ab'[lost]}")
    if check.require(errors, f"frame_err_{'ab'[lost]} not read"):
        check.require(errors[-1] >= len(flips[lost]), f"CNT_FRAME_ERR_{'AB'[lost]} reads {errors[-1]}, "
                                                      f"at least {len(flips[lost])} expected")


def check_frame_loss(check, ctx):
    """A card whose frame pair stays low loses its lock and keeps retrying until the frame returns."""
    logs = ctx.logs
    stop, back = logs.label_time("frame_b_stopped"), logs.label_time("frame_b_started")
    segment = ctx.segments[-1]
    during = [(h, mask) for h, mask, t in segment.hops if stop + 5000 < t < back]
    check.require(during and all(mask & 0xFF00 == 0 for _, mask in during),
                  "card B valid while its frame pair was low")
    check.require(all(mask & 0xFF == 0xFF for _, mask in during), "card A invalid while card B's frame pair was low")
    valid = [t for h, mask, t in segment.hops if t > back and mask & 0xFF00 == 0xFF00]
    if check.require(valid, "card B not valid again after its frame pair returned"):
        check.note(f"card B invalid for {(back - stop) / 1000:.0f} us of missing frames, valid "
                   f"{(valid[0] - back) / 1000:.1f} us after they returned")
        check.require(valid[0] - back < 1.0e6, f"relock took {(valid[0] - back) / 1000:.1f} us")
    check_counter(check, logs, "frame_err_b", 4, 10 ** 6)


def check_card_loss(check, ctx):
    logs = ctx.logs
    stop = logs.label_time("card_a_stopped")
    back = logs.label_time("card_a_started")
    segment = ctx.segments[-1]
    invalid = [(h, t) for h, mask, t in segment.hops if mask & 0xFF == 0 and t > stop]
    if check.require(invalid, "card A never marked invalid"):
        valid_again = [t for h, mask, t in segment.hops if mask & 0xFF == 0xFF and t > back]
        if check.require(valid_again, "card A never valid again"):
            relock = valid_again[0] - back
            check.note(f"card A invalid at hop {invalid[0][0]}, valid {relock / 1000:.2f} us after its clock returned")
            check.require(relock < 1.0e6, f"relock took {relock / 1000:.1f} us")
    nulled = nulled_hops(segment)
    check.require(nulled.sum() >= 16, "no nulling around the card loss")
    check_counter(check, logs, "clock_loss_a", 1)


def link_events(check, logs):
    """Stream moves and short stops as (time, card, kind, samples), each stop checked to span whole samples and to
    start where the command asked, that many samples after a hop marker."""
    events = [(t, card, "shift", samples) for card, samples, _, _, t in logs.shifts]
    for card, samples, k, t, after in logs.stops:
        resumed = [(rk, rt) for rc, rk, rt in logs.resumes if rc == card and rk > k]
        if not check.require(resumed, f"card {'AB'[card]} stopped at {t:.1f} ns and never resumed"):
            continue
        rk, rt = resumed[0]
        clocks = (rt - t) / CORE_PERIOD
        check.require(k % 48 == 0 and rk - k == 48 * samples and abs(clocks - 12 * samples) < 0.01,
                      f"card {'AB'[card]} stopped from bit {k} to bit {rk} ({clocks:.3f} core clocks), "
                      f"not {samples} whole samples from a word boundary")
        base = card_time_base(logs, card)
        position = math.nan if base is None else (t - base) / SAMPLE_PERIOD
        check.require(abs(position - round(position)) < 0.01 and round(position) % HOP == after,
                      f"card {'AB'[card]} stopped at sample {position:.2f}, not {after} samples after a marker")
        check.note(f"card {'AB'[card]} stopped for {rk - k} bits ({clocks:.3f} core clocks) at {t:.1f} ns, "
                   f"{after} samples after a marker")
        events.append((t, card, "stop", samples))
    return sorted(events)


def check_link_events(check, ctx):
    """After each move or short stop of its stream a card goes invalid within two hops, is valid again within
    1 ms and stays valid, and no sample of it is taken as presented. In every hop in which the card is valid its
    samples are the stimulus, except that the hop in which it goes invalid may end in zeros, so every output is the
    model's at the fixed latency."""
    logs, case = ctx.logs, ctx.case
    events = link_events(check, logs)
    if not check.require(len(events) == case["link_events"],
                         f"{len(events)} stream moves or stops logged, {case['link_events']} expected"):
        return
    if not check.require(len(ctx.segments) == 1, f"{len(ctx.segments)} alignments, the core must not realign"):
        return
    segment = ctx.segments[0]
    presented = {(h, i): unpack_samples(value, ANTENNAS) for h, i, _, value, t in logs.data
                 if segment.start <= t < segment.end}
    for n, (t, card, kind, samples) in enumerate(events):
        name = f"{kind} of {samples} on card {'AB'[card]} at {t / 1000:.1f} us"
        bank = 0xFF << (8 * card)
        until = events[n + 1][0] if n + 1 < len(events) else math.inf
        after = [(h, mask & bank, ht) for h, mask, ht in segment.hops if t < ht < until]
        partial = [h for h, mask, _ in after if mask not in (0, bank)]
        check.require(not partial, f"{name}: card partly valid in hops {partial[:4]}")
        invalid = [k for k, (_, mask, _) in enumerate(after) if mask == 0]
        if not check.require(invalid, f"{name}: card never invalid afterwards"):
            continue
        check.require(invalid[0] <= 2, f"{name}: card still valid {invalid[0]} hops later")
        back = [k for k in range(invalid[0], len(after)) if after[k][1] == bank]
        if not check.require(back, f"{name}: card never valid again"):
            continue
        relock = after[back[0]][2] - t
        check.require(relock < 1.0e6, f"{name}: valid again only after {relock / 1000:.1f} us")
        dropped = [after[k][0] for k in range(back[0], len(after)) if after[k][1] != bank]
        check.require(not dropped, f"{name}: card invalid again at hops {dropped[:4]} after its relock")
        first, last = after[0][0], after[back[0]][0]
        # The hop of the event may end in zeros, read after the front end saw the fault. Any other sample that
        # differs from the stimulus is one the model would have to take as presented.
        bank_rows = slice(card * 8, card * 8 + 8)
        taken = sorted(h for h, c, _ in segment.fault_hops if c == card and first - 1 <= h < last)
        wrong = []
        for h in taken:
            good = [(h, i) in presented and np.array_equal(presented[(h, i)][bank_rows],
                                                           ctx.pins[bank_rows, segment.n0 + HOP * h + i])
                    for i in range(HOP)]
            zero = [(h, i) in presented and not presented[(h, i)][bank_rows].any() for i in range(HOP)]
            start = zero.index(True) if any(zero) else HOP
            if start == HOP or not all(good[:start]) or not all(zero[start:]):
                wrong.append(h)
        check.require(not wrong, f"{name}: samples of hops {wrong} taken as presented, neither the stimulus nor "
                                 f"zero to the end of the hop")
        check.note(f"{name}: invalid in hops {after[invalid[0]][0]} to {after[back[0] - 1][0]}, valid again "
                   f"{relock / 1000:.2f} us after it, "
                   + (f"samples of hops {wrong} taken as presented" if wrong else "no sample taken as presented")
                   + (f", hops {taken} end in zeros" if taken and not wrong else ""))

def check_card_skew(check, ctx):
    logs = ctx.logs
    check.require(len(ctx.segments) >= 2, "no realignment seen")
    status = logs.read_values("offset")
    if check.require(status, "offset not read"):
        offset = (status[0] >> 16) & 0x3FF
        offset = offset - 1024 if offset >= 512 else offset
        check.note(f"measured A-to-B offset {offset} core clocks")
        check.require(45 <= offset <= 52, f"measured offset {offset}, about 48 expected for four samples")
    # without calibration nothing is read
    uncalibrated = logs.read_values("uncalibrated")
    if check.require(uncalibrated, "uncalibrated status not read"):
        check.require(uncalibrated[-1] & 0x144 == 0, f"LINK_STATUS {uncalibrated[-1]:#010x} with no calibrated offset")
    latencies = [np.mean(s.latencies) for s in ctx.segments if s.latencies]
    if len(latencies) >= 2:
        check.note("mean latency per segment: " + ", ".join(f"{v:.3f}" for v in latencies))
        check.require(max(latencies) - min(latencies) <= 2.0,
                      "latency moved by more than one core clock plus the offset error across the core reset")
    check_counter(check, logs, "slip_b", 1, 10 ** 6)


def check_adjacent(check, ctx):
    segment = ctx.segments[-1]
    model = getattr(segment, "model", None)
    if check.require(model is not None, "no model run"):
        most = max(bin(int(b)).count("1") for b in model.nulled_slots)
        check.note(f"at most {most} slots nulled in one hop")
        check.require(most == 8, f"only {most} of the eight forced bands nulled")


def check_slot_reassign(check, ctx):
    segment = ctx.segments[-1]
    model = getattr(segment, "model", None)
    if not check.require(model is not None, "no model run"):
        return
    unslotted = ctx.logs.read_values("unslotted")
    if check.require(unslotted, "BAND_UNSLOTTED not read"):
        check.require(bin(unslotted[-1]).count("1") == 1, f"BAND_UNSLOTTED reads {unslotted[-1]:#010x}")
    # a slot whose band changed must pass through before nulling again
    passes = 0
    for w in model.windows[1:]:
        for s in range(8):
            if w.slots.used[s] and w.slots.new[s]:
                passes += 1
    check.note(f"{passes} new slot assignments in the model")
    check.require(passes >= 2, "no slot was reassigned")
    check_counter(check, ctx.logs, "cnt_unslotted", 1, 10 ** 6)


def check_resets(check, ctx):
    check_reset_accesses(check, ctx)
    check_expected_reads(check, ctx)


def check_link_errors(check, ctx):
    expected = len(ctx.frame_flips[0])
    check_counter(check, ctx.logs, "frame_err_a", expected)
    check.note(f"{expected} frame-pair bit errors sent on card A")
    check_expected_reads(check, ctx)


def capture_streams(check, ctx):
    """The two capture sources of the last alignment: input after validity zeroing and the model's output."""
    segment = ctx.segments[-1] if ctx.segments else None
    if not check.require(segment is not None and segment.result is not None, "no model run"):
        return None
    x = ctx.pins[:, segment.n0:segment.n0 + len(segment.hops) * HOP].copy()
    masks = np.array([[(m >> a) & 1 for a in range(ANTENNAS)] for _, m, _ in segment.hops], dtype=bool)
    x[~np.repeat(masks.T, HOP, axis=1)] = 0
    return {"input": x, "output": segment.result}


def check_capture(check, ctx):
    logs = ctx.logs
    streams = capture_streams(check, ctx)
    if streams is None:
        return
    for source, pretrigger, antennas in ctx.case["captures"]:
        trigger = logs.read_values(f"trigger_{source}")
        if not check.require(trigger, f"CAPTURE_TRIGGER of the {source} capture not read"):
            continue
        window = capture_window(streams[source], trigger[-1], pretrigger)
        for antenna in antennas:
            words = logs.read_values(f"capture_{source}_{antenna}")
            want = [(int(i) & 0xFFF) << 12 | (int(q) & 0xFFF) for i, q in window[:, antenna]]
            if not check.require(len(words) == CAPTURE_DEPTH, f"{source} capture antenna {antenna}: {len(words)} words read"):
                continue
            bad = [k for k in range(CAPTURE_DEPTH) if words[k] != want[k]]
            if bad:
                check.fail(f"{source} capture antenna {antenna}: {len(bad)} words differ, first at position {bad[0]}: "
                           f"{words[bad[0]]:#08x} against {want[bad[0]]:#08x}")
            else:
                check.note(f"{source} capture antenna {antenna}: trigger sample {trigger[-1]}, 2048 words match")


# checks of the meeting rules in the interface document

def labelled_times(logs, name):
    return [t for label, t in logs.labels if label == name]


def sample_at(logs, t):
    """Core sample number of the last input sample the front end presented at or before time t."""
    best = None
    for h, i, _, _, seen in logs.data:
        if seen > t:
            break
        best = 16 * h + i
    return best


def write_commit_after(logs, t):
    commits = [r[5] for r in logs.regwrites if r[5] >= t]
    return commits[0] if commits else None


def requests_after(logs, t, write=None, address=None):
    return [r for r in logs.requests if r[3] >= t and (write is None or r[0] == write)
            and (address is None or r[1] == address)]


def core_release_after(logs, t):
    releases = [rt for kind, level, rt in logs.resets if kind == 1 and level == 0 and rt > t]
    return releases[0] if releases else None


def check_reads_differ(check, ctx):
    for label, value in ctx.case.get("expect_not_reads", {}).items():
        values = ctx.logs.read_values(label)
        if check.require(values, f"read {label} missing"):
            bad = [v for v in values if v == int(value, 16)]
            check.require(not bad, f"read {label} returned {value} in {len(bad)} of {len(values)} words")


def check_read_series(check, ctx):
    """Reads repeated once per sweep point, each against its own expected bits."""
    planted = ctx.case.get("planted", False)
    for label, (mask, value) in ctx.case.get("expect_series", {}).items():
        values = ctx.logs.read_values(label)
        mask, value = int(mask, 16), int(value, 16) ^ (1 if planted else 0)
        count = ctx.case.get("points", len(values))
        if not check.require(len(values) == count, f"read {label}: {len(values)} values, one per point ({count}) expected"):
            continue
        wrong = [k for k, v in enumerate(values) if v & mask != value & mask]
        check.require(not wrong, f"read {label}: points {wrong} differ from {value:#010x} under {mask:#010x} "
                                 f"(first {values[wrong[0]] if wrong else 0:#010x})")


def capture_stream(ctx, source):
    segment = ctx.segments[-1]
    x = ctx.pins[:, segment.n0:segment.n0 + len(segment.hops) * HOP].copy()
    masks = np.array([[(m >> a) & 1 for a in range(ANTENNAS)] for _, m, _ in segment.hops], dtype=bool)
    x[~np.repeat(masks.T, HOP, axis=1)] = 0
    return x if source == "input" else segment.result


def check_capture_triggers(check, ctx):
    """CAPTURE_TRIGGER against the sample the front end presented when the deciding request reached the core."""
    logs = ctx.logs
    shift = HOP if ctx.case.get("planted") else 0
    for item in ctx.case.get("capture_triggers", []):
        values = logs.read_values(item["read"])
        marks = labelled_times(logs, item["mark"])
        if not check.require(values and marks, f"trigger {item['read']}: read or mark {item['mark']} missing"):
            continue
        event = write_commit_after(logs, marks[-1]) if item["by"] == "write" else marks[-1]
        sample = sample_at(logs, event) if event is not None else None
        if not check.require(sample is not None, f"trigger {item['read']}: no input sample at the event"):
            continue
        want = sample + item["samples"] + shift
        check.note(f"{item['read']}: CAPTURE_TRIGGER {values[-1]}, {values[-1] - sample} samples after the "
                   f"{item['by']} at {item['mark']}")
        check.require(abs(values[-1] - want) <= item.get("tolerance", 3),
                      f"{item['read']}: CAPTURE_TRIGGER {values[-1]}, {want} expected from {item['mark']}")


def check_capture_words(check, ctx):
    """Short bursts of capture memory against the model's stream at the reported trigger."""
    logs = ctx.logs
    segment = ctx.segments[-1] if ctx.segments else None
    if not check.require(segment is not None and segment.result is not None, "no model run"):
        return
    planted = 1 if ctx.case.get("planted") else 0
    for label, source, trigger_label, pretrigger, antenna, first, *aligned_by in ctx.case.get("capture_words", []):
        words = logs.read_values(label)
        trigger = logs.read_values(trigger_label)
        if not check.require(words and trigger, f"capture words {label}: read or trigger missing"):
            continue
        # Words written after a source change follow the new stream's numbering. Its offset against the
        # old one is taken from a plain capture of the new stream: each trigger read is compared with the
        # sample presented when its trigger write, after the mark of the same name, reached the core.
        shift = planted
        if aligned_by:
            offsets = []
            for name in (aligned_by[0], trigger_label):
                reference, marks = logs.read_values(name), labelled_times(logs, name)
                if reference and marks:
                    offsets.append(reference[-1] - sample_at(logs, write_commit_after(logs, marks[-1])))
            if not check.require(len(offsets) == 2, f"capture words {label}: trigger or mark missing"):
                continue
            shift += offsets[0] - offsets[1]
            check.note(f"capture words {label}: {source} stream {offsets[0] - offsets[1]:+d} samples against the old one")
        window = capture_window(capture_stream(ctx, source), trigger[-1] + shift, pretrigger)
        want = window_words(window, antenna)[first:first + len(words)]
        differing = np.flatnonzero(np.array(words) != want)
        check.require(not len(differing), f"capture words {label}: {len(differing)} of {len(words)} differ from the "
                                          f"{source} stream, first at position {first + differing[0] if len(differing) else 0}")
        check.note(f"capture words {label}: {len(words) - len(differing)} of {len(words)} from position {first} "
                   f"match the {source} stream")


def check_irq_levels(check, ctx):
    """irq_n as it stood when a read started."""
    logs = ctx.logs
    planted = ctx.case.get("planted", False)
    for label, asserted in ctx.case.get("irq_levels", {}).items():
        starts = [start for name, _, _, start, _ in logs.reads if name == label]
        if not check.require(starts, f"read {label} missing"):
            continue
        level = 0
        for value, t in logs.irq:
            if t <= starts[-1]:
                level = value
        check.require(level == (asserted ^ planted), f"irq_n {'asserted' if level else 'released'} at read {label}")


def check_link_reset_loss(check, ctx):
    """Loss count for a link reset at offset d (core clocks) from the card's clock stop."""
    logs = ctx.logs
    sweep = ctx.case["loss_sweep"]
    stops = labelled_times(logs, f"card_{sweep['card']}_0")
    commands = [t for t in (r[3] for r in requests_after(logs, 0.0, 1, 0x0002))]
    counts = logs.read_values(sweep["count"])
    if not check.require(len(stops) == len(commands) == len(counts) == ctx.case["points"],
                         f"{len(stops)} stops, {len(commands)} link resets and {len(counts)} counts for "
                         f"{ctx.case['points']} points"):
        return
    detect, margin = sweep["detect_clocks"], sweep["margin_clocks"]
    judged = {0: 0, 1: 0}
    offsets = []
    for k, (stop, request, count) in enumerate(zip(stops, commands, counts)):
        d = (request - stop) / CORE_PERIOD
        offsets.append(f"{d:+.0f}:{count}")
        if abs(abs(d) - detect) < margin:
            continue
        want = 1 if abs(d) > detect else 0
        judged[want] += 1
        if ctx.case.get("planted"):
            want ^= 1
        check.require(count == want, f"point {k}: link reset {d:+.1f} clocks from the clock stop, "
                                     f"CNT_CLKLOSS reads {count}, {want} expected")
    check.note("reset clocks from the stop, count: " + " ".join(offsets))
    check.note(f"{judged[1]} points with the loss counted and {judged[0]} without, judged")
    check.require(judged[0] >= 2 and judged[1] >= 4, "the sweep did not reach both sides of the detection time")


def check_link_relock_restart(check, ctx):
    """A link reset during a relock makes the card valid no earlier than one full relock later."""
    logs = ctx.logs
    sweep = ctx.case["relock_sweep"]
    bank = 0xFF << (8 * "AB".index(sweep["card"]))
    hops = [(mask, t) for _, mask, t in logs.hops]

    def valid_after(t):
        later = [ht for mask, ht in hops if ht > t and mask & bank == bank]
        return later[0] if later else None

    references = []
    for t in labelled_times(logs, "reference"):
        request = requests_after(logs, t, 1, 0x0002)
        valid = valid_after(request[0][3]) if request else None
        if valid is not None:
            references.append(valid - request[0][3])
    if not check.require(len(references) == sweep["references"], "reference relocks missing"):
        return
    full = min(references)
    check.note("full relock after a link reset: " + ", ".join(f"{r / 1000:.2f}" for r in references) + " us")
    bound = 2 * full if ctx.case.get("planted") else full - HOP * 12 * CORE_PERIOD
    judged = 0
    backs = labelled_times(logs, "clock_back")
    for k, back in enumerate(backs):
        request = requests_after(logs, back, 1, 0x0002)
        if not check.require(request, f"point {k}: no link reset after the clock returned"):
            continue
        t = request[0][3]
        natural = valid_after(back)
        if natural is not None and natural < t:
            check.note(f"point {k}: card valid {(natural - back) / 1000:.2f} us after the clock returned, "
                       f"before the reset (not judged)")
            continue
        valid = valid_after(t)
        if not check.require(valid is not None, f"point {k}: card never valid after the reset"):
            continue
        judged += 1
        check.note(f"point {k}: reset {(t - back) / 1000:.2f} us into the relock, valid {(valid - t) / 1000:.2f} us later")
        check.require(valid - t >= bound, f"point {k}: valid {(valid - t) / 1000:.2f} us after a reset during the "
                                          f"relock, a full relock is {full / 1000:.2f} us")
        check.require(valid - t < 1.0e6, f"point {k}: relock took {(valid - t) / 1000:.1f} us")
    check.require(judged >= sweep["min_judged"], f"only {judged} resets fell inside a relock")


def check_eigen_boundary(check, ctx):
    """Eigen resets that land at window position 0, where a new vector set is applied."""
    segment = ctx.segments[-1]
    model = getattr(segment, "model", None)
    if not check.require(model is not None, "no model run"):
        return
    starts = [w.start + (1 if ctx.case.get("planted") else 0) for w in model.windows]
    outcomes = {0: 0, 1: 0}
    due = None
    for hop, t in ctx.logs.eigen_resets:
        if not segment.start <= t < segment.end:
            continue
        boundary = min(starts, key=lambda s: abs(hop - s))
        position = hop - boundary
        if not check.require(position in (0, 1), f"eigen reset at hop {hop} is {position} hops from a window start"):
            continue
        outcomes[position] += 1
        applied = model.applied_window
        # after an earlier reset the next set is due two boundaries after the first readout that follows it
        check.require(applied[boundary - 1] >= 0 or boundary == due,
                      f"eigen reset at hop {hop}: no vector set due at hop {boundary}")
        later = [s for s in starts if s >= hop]
        due = later[1] if len(later) > 1 else None
        if position == 0:
            check.require(applied[boundary] == -1, f"eigen reset at hop {hop}: the new set is used in its own hop")
        following = applied[hop:hop + ctx.case.get("pass_hops", 64)]
        check.require((following == -1).all(), f"eigen reset at hop {hop}: a vector set is used after the reset")
    check.note(f"{outcomes[0]} resets in the hop the new set would start, {outcomes[1]} in the hop after")
    check.require(outcomes[0] >= 1 and outcomes[1] >= 1, "the sweep did not cross the hop boundary")


def check_iteration_changes(check, ctx):
    segment = ctx.segments[-1]
    model = getattr(segment, "model", None)
    if not check.require(model is not None, "no model run"):
        return
    counts = [w.iterations for w in model.windows]
    check.note("iterations by window: " + " ".join(str(c) for c in counts))
    check.require(len(set(counts)) >= 3, "the iteration count never changed between solves")
    check.require(nulled_hops(segment).sum() >= ctx.case.get("min_nulled_hops", 64), "too few hops nulled")


def check_core_reset_access(check, ctx):
    """Accesses that reach the core inside a core soft reset or just after it, one per point of each sweep."""
    logs = ctx.logs
    planted = ctx.case.get("planted", False)
    judged = {"error": 0, "value": 0, "dropped": 0, "landed": 0}
    for sweep in ctx.case["access_sweeps"]:
        prefix = sweep["prefix"]
        points = 0
        while labelled_times(logs, f"{prefix}_{points}"):
            label = f"{prefix}_{points}"
            mark = labelled_times(logs, label)[-1]
            points += 1
            requests = requests_after(logs, mark)
            release = core_release_after(logs, requests[0][3]) if requests else None
            if not check.require(len(requests) >= 2 and release is not None, f"{label}: requests or release missing"):
                continue
            offset = round((requests[1][3] - release) / CORE_PERIOD)
            values = logs.read_values(label)
            if not check.require(values, f"{label}: read missing"):
                continue
            value = values[-1]
            if sweep["kind"] == "write":
                landed = value == int(sweep.get("landed", f"{points:x}"), 16)
                check.note(f"{label}: write request {offset:+d} clocks from the release, "
                           f"{'landed' if landed else 'dropped'}")
                judged["landed" if offset >= 0 else "dropped"] += 1
                check.require(landed == ((offset >= 0) != planted),
                              f"{label}: write {offset:+d} clocks from the release "
                              f"{'landed' if landed else 'was dropped'}")
                continue
            errors = logs.read_values(f"{prefix}_errors_{points - 1}")
            sent = [s for name, _, _, _, s in logs.reads if name == label]
            if not check.require(errors, f"{label}: CNT_SPI_ERROR read missing"):
                continue
            count = errors[-1]
            first_bit = (sent[-1] + sweep["stall"] + 8 * sweep["period"] - release) / CORE_PERIOD
            check.note(f"{label}: request {offset:+d} clocks from the release, first bit {first_bit:+.1f}, "
                       f"read {value:#010x}, CNT_SPI_ERROR {count}")
            if offset <= -1:
                judged["error"] += 1
                check.require((value == ERROR_WORD) != planted, f"{label}: read in reset gave {value:#010x}")
            elif sweep["stall"] > 0:
                judged["value"] += 1
                check.require((value == int(sweep["value"], 16)) != planted,
                              f"{label}: read {offset:+d} clocks after the reset gave {value:#010x}")
            # the counter rule, except within two clocks of the release
            if value != ERROR_WORD or first_bit >= 2:
                want = int(value == ERROR_WORD)
                check.require(count == want, f"{label}: CNT_SPI_ERROR {count}, {want} expected")
            elif first_bit <= -2:
                check.require(count == 0, f"{label}: error word clocked out in reset counted")
    check.note(", ".join(f"{n} {k}" for k, n in judged.items()))
    outcomes = {"read": ("error", "value"), "write": ("dropped", "landed")}
    needed = {k for sweep in ctx.case["access_sweeps"] for k in outcomes[sweep["kind"]]}
    check.require(all(judged[k] >= 2 for k in needed), "the sweeps did not reach both sides of the release")


def check_command_resets(check, ctx):
    """Link resets carried out as part of a core soft reset written in the same COMMAND word."""
    logs = ctx.logs
    for mark, kinds in ctx.case.get("command_resets", {}).items():
        times = labelled_times(logs, mark)
        if not check.require(times, f"mark {mark} missing"):
            continue
        request = requests_after(logs, times[-1], 1, 0x0002)
        release = core_release_after(logs, request[0][3]) if request else None
        if not check.require(release is not None, f"{mark}: no core reset"):
            continue
        for kind in kinds:
            asserted = [t for k, level, t in logs.resets if k == kind and level == 1
                        and request[0][3] <= t <= release + HOP * 12 * CORE_PERIOD]
            if asserted:
                check.note(f"{mark}: {RESET_NAMES[kind]} reset asserted "
                           f"{(asserted[0] - release) / CORE_PERIOD:+.0f} clocks from the core reset's release")
            check.require(bool(asserted) != ctx.case.get("planted", False),
                          f"{mark}: {RESET_NAMES[kind]} reset not asserted within a hop of the core reset")


def status_word(model, window, address):
    """Expected value of a status register in a model window, and the bits that count."""
    want = status_expected(model, window, address)
    if isinstance(want, tuple):
        flags, band = want
        # an empty slot's band field is not defined
        return flags | (band or 0), 0xFFFFFFFF if band is not None else 0xFFFFFFE0
    return want, 0xFFFFFFFF


def window_switches(ctx, lead=0):
    """Time at which each window's status takes over, `lead` core clocks before its logged boundary."""
    segment = ctx.segments[-1]
    return {number: t - lead * CORE_PERIOD for number, _, _, t in ctx.logs.windows
            if segment.start <= t < segment.end and number >= 1}


def judge_words(check, ctx, label, switches, before, after, planted):
    """Each word of a read or burst against the model windows either side of the switch it spans, or the nearest.
    Words requested more than `before` clocks ahead of the switch must show the window before it, words more than
    `after` clocks past it the window after, and words in between either one."""
    model = getattr(ctx.segments[-1], "model", None)
    words = [(address, value, sent) for name, address, value, _, sent in ctx.logs.reads if name == label]
    if not check.require(model is not None and words and switches, f"{label}: read, model run or windows missing"):
        return None, False, []
    numbers = {w.number: w for w in model.windows}
    times = []
    for address, value, sent in words:
        # the request is logged two to three core clocks after the header's last edge, `sent` 20 ns after it
        requests = [r[3] for r in ctx.logs.requests if r[0] == 0 and r[1] == address and r[3] >= sent - 25.0]
        if not check.require(requests, f"{label}: no request of {address:#06x} logged"):
            return None, False, []
        times.append(requests[0])
    inside = [n for n, s in switches.items() if times[0] < s < times[-1]]
    middle = (times[0] + times[-1]) / 2
    switch = inside[0] if inside else min(switches, key=lambda n: abs(switches[n] - middle))
    if not check.require(len(inside) <= 1 and switch - 1 in numbers and switch in numbers,
                         f"{label}: spans {len(inside)} switches or its windows are not in the model"):
        return None, False, []
    outcomes = []
    for (address, value, _), t in zip(words, times):
        offset = (t - switches[switch]) / CORE_PERIOD
        old, old_mask = status_word(model, numbers[switch - 1], address)
        new, new_mask = status_word(model, numbers[switch], address)
        mask = old_mask & new_mask
        shows = {side for side, want, bits in (("old", old, old_mask), ("new", new, new_mask))
                 if value & bits == want & bits}
        shown = "same" if (old ^ new) & mask == 0 and shows else shows.pop() if len(shows) == 1 else "neither"
        allowed = {"old", "new", "same"} if -before <= offset <= after else {"same", "new" if offset > 0 else "old"}
        if planted and len(allowed) == 2:
            allowed = {"same", "old" if offset > 0 else "new"}
        check.require(shown in allowed, f"{label}: {address:#06x} requested {offset:+.0f} clocks from the switch "
                                        f"to window {switch} reads {value:#010x}, window {switch - 1} has {old:#010x} "
                                        f"and window {switch} {new:#010x}")
        outcomes.append((address, offset, shown))
    return switch, bool(inside), outcomes


def check_window_bursts(check, ctx):
    """Bursts of SLOT_0 to SLOT_7 and of BAND_FLAGGED and BAND_UNSLOTTED near window boundaries, each between
    two WINDOW_COUNT reads that must differ exactly when the burst spans a boundary."""
    planted = ctx.case.get("planted", False)
    guard = ctx.case["boundary_guard"]
    switches = window_switches(ctx)
    spanning = 0
    for burst, first, last, spans in ctx.case["window_bursts"]:
        switch, crossed, outcomes = judge_words(check, ctx, burst, switches, guard, guard, planted)
        for label in (first, last):
            judge_words(check, ctx, label, switches, guard, guard, planted)
        values = [ctx.logs.read_values(label) for label in (first, last)]
        if switch is None or not all(values):
            continue
        check.require(crossed == spans, f"{burst}: {'spans' if crossed else 'does not span'} a window boundary")
        changed = values[1][-1] != values[0][-1]
        check.require(changed == (crossed != planted),
                      f"{burst}: WINDOW_COUNT {values[0][-1]} before and {values[1][-1]} after the burst")
        shown = {s for _, _, s in outcomes}
        if crossed:
            spanning += 1
            check.require({"old", "new"} <= shown, f"{burst}: words of only one window differ ({sorted(shown)})")
            check.note(f"{burst}: " + " ".join(f"{a:#06x}{o:+.0f}:{s}" for a, o, s in outcomes)
                       + f" around boundary {switch}, WINDOW_COUNT {values[0][-1]} then {values[1][-1]}")
    check.require(spanning >= 1, "no burst spans a window boundary")


def check_energy_bursts(check, ctx):
    """BAND_ENERGY bursts across the hop in which the next decision's energies are written, and single NOISE_FLOOR
    reads swept across its change after the decision starts."""
    planted = ctx.case.get("planted", False)
    guard = ctx.case["boundary_guard"]
    timing = ctx.case["decision_timing"]
    decisions = window_switches(ctx, timing["lead"])
    for burst in ctx.case["energy_bursts"]:
        switch, crossed, outcomes = judge_words(check, ctx, burst, decisions, HOP * 12 + guard, guard, planted)
        if switch is None:
            continue
        shown = {s for _, _, s in outcomes}
        check.require(crossed and {"old", "new"} <= shown,
                      f"{burst}: the burst does not show both runs around decision {switch} ({sorted(shown)})")
        old = [a - 0x40 for a, _, s in outcomes if s == "old"]
        within = [f"band {a - 0x40} {o:+.0f} {s}" for a, o, s in outcomes if -HOP * 12 <= o < 0]
        check.note(f"{burst}: old run up to band {max(old, default=None)} around decision {switch}, "
                   f"clocks from its start in the writing hop: " + ", ".join(within))

    # NOISE_FLOOR, single reads swept across the change
    floor = {n: s + timing["floor"] * CORE_PERIOD for n, s in decisions.items()}
    tolerance = timing["floor_tolerance"]
    points = []
    k = 0
    while ctx.logs.read_values(f"floor_{k}"):
        _, _, outcomes = judge_words(check, ctx, f"floor_{k}", floor, tolerance, tolerance, planted)
        points += [(offset + timing["floor"], shown) for _, offset, shown in outcomes]
        k += 1
    old = [o for o, s in points if s == "old"]
    new = [o for o, s in points if s == "new"]
    check.note("NOISE_FLOOR read clocks after the decision starts: "
               + ", ".join(f"{o:.0f} {s}" for o, s in sorted(points)))
    if check.require(old and new, f"NOISE_FLOOR shows only {'the new' if new else 'the old'} floor over the sweep"):
        check.require(max(old) < min(new), f"NOISE_FLOOR shows the old floor at {max(old):.0f} clocks and the new "
                                           f"at {min(new):.0f}")
        low, high = timing["floor"] - tolerance, timing["floor"] + tolerance
        check.require(low <= max(old) and min(new) <= high,
                      f"NOISE_FLOOR changes between {max(old):.0f} and {min(new):.0f} clocks, "
                      f"{low} to {high} expected")
        check.note(f"NOISE_FLOOR changes between {max(old):.0f} and {min(new):.0f} clocks after the decision starts")


def requested_lead(check, logs, start, logged, address, value, boundary, planned):
    """Clocks from the request of an accepted write to a window boundary, checked against the planned figure."""
    commits = [t for a, v, rejected, _, _, t in logs.regwrites
               if a == address and v == value and not rejected and t >= start]
    if not check.require(commits and boundary in logged, f"write {value:#010x} to {address:#06x} or the "
                                                         f"boundary of window {boundary} not logged"):
        return None
    lead = boundary_lead(logged[boundary], commits[0])
    check.require(lead == planned, f"write {value:#010x} to {address:#06x} requested {lead} clocks before "
                                   f"the boundary of window {boundary}, {planned} planned")
    return lead


def check_decision_edge(check, ctx):
    """Detector register writes requested a planned number of clocks before a window boundary, on either side of
    the last request clock that reaches the decision for that window. Each write's band must change in the window
    that the measured request clock gives, in the BAND_FLAGGED reads and in the model: it becomes a candidate, or
    with "drops" stops being one. The model must null a new candidate from the first hop two windows later, and
    null a dropped band through the window before the change and in no hop of the window after it."""
    logs = ctx.logs
    planted = getattr(ctx, "plant", None) == "meeting"
    segment = ctx.segments[-1] if ctx.segments else None
    model = getattr(segment, "model", None)
    if not check.require(model is not None, "no model run"):
        return
    logged = {number: t for number, _, _, t in logs.windows if t >= segment.start}
    flagged = {int(name[len("flagged_w"):]): value for name, _, value, _, _ in logs.reads
               if name.startswith("flagged_w")}
    for k, edge in enumerate(ctx.case["decision_edge"]):
        address, value, band = int(edge["address"], 16), int(edge["value"], 16), edge["band"]
        boundary, drops = edge["boundary"], edge.get("drops", False)
        lead = requested_lead(check, logs, segment.start, logged, address, value, boundary, edge["lead"])
        if lead is None:
            continue
        reaches = boundary if lead >= DECISION_LEAD + CONFIG_DELAY else boundary + 1
        reaches += planted and k == 0
        windows = range(boundary - 1, reaches + 1)
        changed = "no longer a candidate" if drops else "a candidate"

        # the RTL's candidates, read early in each window
        missing = [n for n in windows if n not in flagged]
        if check.require(not missing, f"BAND_FLAGGED not read in windows {missing}"):
            rtl = [n for n in windows if (flagged[n] >> band & 1) != drops]
            check.require(rtl == [reaches], f"band {band} {changed} in windows {rtl} of {list(windows)} in the "
                                            f"RTL, written {lead} clocks before boundary {boundary}")

        # the model's decisions and nulling
        needed = reaches if drops else reaches + 2
        if not check.require(len(model.windows) > needed, f"model window {needed} missing"):
            continue
        candidate = [n for n in windows if (model.windows[n].decision.candidates >> band & 1) != drops]
        check.require(candidate == [reaches], f"band {band} {changed} in model windows {candidate} of "
                                              f"{list(windows)}, written {lead} clocks before boundary {boundary}")
        nulled = [h for h in np.flatnonzero(model.nulled_slots)
                  if model.windows[model.window[h]].slots.holder(band) is not None
                  and model.nulled_slots[h] >> model.windows[model.window[h]].slots.holder(band) & 1]
        if drops:
            begin, start = model.windows[reaches - 1].start, model.windows[reaches].start
            end = model.windows[reaches + 1].start if len(model.windows) > reaches + 1 else len(model.nulled_slots)
            around = [h for h in nulled if begin <= h < end]
            check.require(around == list(range(begin, start)),
                          f"band {band} nulled in {len(around)} model hops of {begin} to {end - 1}, "
                          f"every hop of {begin} to {start - 1} and none after expected")
            check.note(f"{address:#06x} = {value:#010x} requested {lead} clocks before boundary {boundary}: band "
                       f"{band} no longer a candidate from window {reaches} and not nulled from hop {start}")
            continue
        start = model.windows[reaches + 2].start
        check.require(nulled and nulled[0] == start, f"band {band} first nulled at model hop "
                                                     f"{nulled[0] if nulled else None}, hop {start} expected")
        check.note(f"{address:#06x} = {value:#06x} requested {lead} clocks before boundary {boundary}: band {band} "
                   f"a candidate from window {reaches} and nulled from hop {start}")


MEET_CHECKS = {
    "meet_link_enable_loss": [check_expected_reads],
    "meet_link_reset_counters": [check_expected_reads],
    "meet_link_reset_loss": [check_link_reset_loss, check_read_series],
    "meet_link_reset_relock": [check_link_relock_restart],
    "meet_link_slip_loss": [check_read_series, check_expected_reads],
    "meet_eigen_boundary": [check_eigen_boundary],
    "meet_eigen_iterations": [check_iteration_changes],
    "meet_capture_triggers": [check_capture_triggers, check_capture_words, check_reads_differ,
                              check_expected_reads],
    "meet_reset_core_contents": [check_expected_reads, check_irq_levels, check_command_resets],
    "meet_reset_core_fast": [check_core_reset_access],
    "meet_spi_window_burst": [check_window_bursts],
    "meet_spi_energy_burst": [check_energy_bursts],
    "meet_config_decision_edge": [check_decision_edge, check_expected_reads],
    "meet_config_decision_edge_off": [check_decision_edge, check_expected_reads],
    "meet_config_decision_edge_rank": [check_decision_edge, check_expected_reads],
    "meet_config_decision_edge_force_off": [check_decision_edge, check_expected_reads],
}


# requests that meet on one register or resource

def irq_level_at(logs, t):
    """1 while irq_n is asserted at time t, from the logged changes."""
    level = 0
    for value, when in logs.irq:
        if when > t:
            break
        level = value
    return level


def event_starts(logs, kind):
    """Time of the first clock of every run of clocks in which the register file sees the event."""
    times = [t for name, t in logs.register_events if name == kind]
    return [t for k, t in enumerate(times) if k == 0 or t - times[k - 1] > 1.5 * CORE_PERIOD]


def timed_offsets(check, logs, kind):
    """Every write timed against an event of this kind, with the event's clock minus the commit clock."""
    times = [t for _, _, t in logs.hops] if kind == "hop" else event_starts(logs, kind)
    points = []
    for write_kind, planned, address, value, target, edge in logs.timed_writes:
        if write_kind != kind:
            continue
        commits = [t for a, v, _, _, _, t in logs.regwrites
                   if a == address and v == value and edge < t < edge + 20 * CORE_PERIOD]
        near = [t for t in times if abs(t - target) < 40 * CORE_PERIOD]
        if not check.require(commits and near, f"write of {address:#06x} timed against {kind} at {edge:.1f} ns: "
                                               f"{'no event near it' if commits else 'no commit logged'}"):
            continue
        event = min(near, key=lambda t: abs(t - commits[0]))
        points.append({"planned": planned, "address": address, "value": value, "edge": edge, "commit": commits[0],
                       "event": event, "offset": int(round((event - commits[0]) / CORE_PERIOD))})
    return points


def check_sweep(check, ctx, sweep, planted):
    """A write swept across an event: the register keeps the event if it came in the commit clock or later."""
    logs = ctx.logs
    address = int(sweep["read"], 16)
    mask, kept, cleared = (int(sweep[key], 16) for key in ("mask", "kept", "cleared"))
    rule = sweep.get("rule", 0)
    enable = int(sweep["irq_enable"], 16) if "irq_enable" in sweep else None
    seen = []
    for point in timed_offsets(check, logs, sweep["kind"]):
        after = [r for r in logs.reads if r[1] == address and r[3] > point["edge"]]
        if not check.require(after, f"no read of {address:#06x} after the write timed at {point['edge']:.1f} ns"):
            continue
        label, _, value, _, request = after[0]
        want = kept if point["offset"] >= rule + planted else cleared
        seen.append((point["offset"], "kept" if value & mask == kept else "cleared" if value & mask == cleared
                     else f"{value:#x}"))
        check.require(value & mask == want, f"{label}: event {point['offset']} clocks after the commit, "
                                            f"read {value:#010x}, {want:#010x} under {mask:#010x} expected")
        if enable is not None:
            level = irq_level_at(logs, request)
            check.require(level == bool(value & enable), f"{label}: irq_n is {'asserted' if level else 'released'} "
                                                         f"with IRQ_STATUS {value:#010x} and IRQ_ENABLE {enable:#04x}")
    check.note(f"{sweep['kind']} event minus commit clock: " + ", ".join(f"{o} {r}" for o, r in sorted(seen)))
    needed = {rule - 2, rule - 1, rule, rule + 1}
    check.require(needed <= {o for o, _ in seen}, f"the sweep reached offsets {sorted({o for o, _ in seen})}, "
                                                  f"{sorted(needed)} needed")


def check_ant_enable_sweep(check, ctx, planted):
    """Each ANT_ENABLE write changes the logged hop masks at exactly one hop, the anchor hop or the next,
    and the switch moves to the next hop once the write comes too late for the anchor."""
    hops = ctx.logs.hops
    index = {t: k for k, (_, _, t) in enumerate(hops)}
    switches = []
    for point in timed_offsets(check, ctx.logs, "hop"):
        k = index[point["event"]]
        new = [(hops[j][1] ^ point["value"]) & 1 == 0 for j in range(k - 1, min(k + 4, len(hops)))]
        if not check.require(len(new) == 5 and not new[0],
                             f"ANT_ENABLE {point['value']:#06x} at hop {hops[k][0]}: mask already changed or run too short"):
            continue
        first = new.index(True) if True in new else None
        if not check.require(first in (1, 2) and all(new[first:]),
                             f"ANT_ENABLE {point['value']:#06x} timed at hop {hops[k][0]}: hop masks "
                             + " ".join(f"{hops[j][1]:04x}" for j in range(k - 1, k + 4))):
            continue
        switches.append((point["offset"], first - 1))
    switches.sort()
    check.note("ANT_ENABLE commit before the first sample of a hop (clocks) and the hop it took: "
               + ", ".join(f"{o} {'same' if s == 0 else 'next'}" for o, s in switches))
    late = [o for o, s in switches if s == 1]
    timely = [o for o, s in switches if s == 0]
    if planted:
        late = timely = []
    if check.require(late and timely, "the sweep did not reach both the same hop and the next"):
        check.require(max(late) < min(timely), f"the hop taken is not decided by one clock: late at {late}, "
                                               f"in time at {timely}")
        check.note(f"in time for the hop when committed {min(timely)} or more clocks before its first sample")


def check_meetings(check, ctx):
    logs, case = ctx.logs, ctx.case
    planted = getattr(ctx, "plant", None) == "meeting"

    # irq_n at marks
    for k, (label, level) in enumerate(case.get("expect_irq", {}).items()):
        want = level ^ (planted and k == 0)
        got = irq_level_at(logs, logs.label_time(label))
        check.require(got == want, f"irq_n {'asserted' if got else 'released'} at {label}, "
                                   f"{'asserted' if want else 'released'} expected")
    for k, (first, last, level) in enumerate(case.get("expect_irq_steady", [])):
        start, stop = logs.label_time(first), logs.label_time(last)
        want = level ^ (planted and k == 0)
        changes = [t for _, t in logs.irq if start < t <= stop]
        check.require(irq_level_at(logs, start) == want and not changes,
                      f"irq_n not {'asserted' if want else 'released'} throughout {first} to {last}")

    # registers that must not move
    for k, (first, second, mask) in enumerate(case.get("expect_same", [])):
        a, b = logs.read_values(first), logs.read_values(second)
        mask = int(mask, 16)
        if check.require(a and len(a) == len(b), f"reads {first} and {second} missing or of different length"):
            b = [v ^ (planted and k == 0) for v in b]
            differ = [n for n in range(len(a)) if (a[n] ^ b[n]) & mask]
            check.require(not differ, f"{second} differs from {first} under {mask:#010x}"
                          + (f" in word {differ[0]}: {a[differ[0]]:#010x} then {b[differ[0]]:#010x}" if differ else ""))

    # bands held by the slots of a SLOT_0 to SLOT_7 burst
    for k, (label, bands) in enumerate(case.get("expect_slot_bands", {}).items()):
        values = logs.read_values(label)
        if check.require(len(values) == 8, f"read {label}: {len(values)} slot words"):
            held = sorted(v & 0x1F for v in values if v & 0x100)
            want = sorted(bands) + ([32] if planted and k == 0 else [])
            check.require(held == want, f"{label}: slots hold bands {held}, {want} expected")

    # detector and window register writes land where the test meant them to
    aligned = ctx.segments[-1].start if ctx.segments else 0.0
    starts = {number: hop for number, hop, _, t in logs.windows if t >= aligned}
    for k, (address, value, position) in enumerate(case.get("write_positions", [])):
        address, value = int(address, 16), int(value, 16)
        found = [(hop - starts[window]) for a, v, _, hop, window, t in logs.regwrites
                 if a == address and v == value and window in starts and t >= aligned]
        want = position + (planted and k == 0)
        check.require(found and found[0] == want, f"write {value:#010x} to {address:#06x} landed at window positions "
                                                  f"{found}, {want} planned")

    # window lengths and iteration counts in the RTL
    windows = sorted((hop, number, iterations) for number, hop, iterations, t in logs.windows
                     if not ctx.segments or t >= ctx.segments[-1].start)
    for k, (number, (length, iterations)) in enumerate(case.get("expect_windows", {}).items()):
        found = [n for n in range(len(windows) - 1) if windows[n][1] == int(number)]
        if check.require(found, f"window {number} not logged with its successor"):
            n = found[0]
            got = (windows[n + 1][0] - windows[n][0], windows[n][2])
            want = (length, iterations + (planted and k == 0))
            check.require(got == want, f"window {number}: {got[0]} hops with {got[1]} iterations, "
                                       f"{want[0]} and {want[1]} expected")

    # hops the model nulled, window by window
    segment = ctx.segments[-1] if ctx.segments else None
    model = getattr(segment, "model", None)
    for k, (first, last, nulled) in enumerate(case.get("expect_nulled", [])):
        if not check.require(model is not None and len(model.windows) > last, f"model windows {first} to {last} missing"):
            continue
        begin = model.windows[first].start
        end = model.windows[last + 1].start if len(model.windows) > last + 1 else len(model.nulled_slots)
        count = int((model.nulled_slots[begin:end] != 0).sum())
        want = nulled ^ (planted and k == 0)
        check.note(f"windows {first} to {last}: {count} of {end - begin} hops nulled in the model")
        check.require(count == end - begin if want else count == 0,
                      f"windows {first} to {last}: {count} of {end - begin} hops nulled, "
                      f"{'all' if want else 'none'} expected")
    for k, (window, band, flagged) in enumerate(case.get("expect_candidates", [])):
        if check.require(model is not None and len(model.windows) > window, f"model window {window} missing"):
            got = bool(model.windows[window].decision.candidates >> band & 1)
            check.require(got == (flagged ^ (planted and k == 0)),
                          f"model window {window}: band {band} {'is' if got else 'is not'} a candidate")

    # alignments
    if "segments" in case:
        check.require(len(ctx.segments) == case["segments"] + planted,
                      f"{len(ctx.segments)} alignments, {case['segments'] + planted} expected")
    for index, label in case.get("aligned_after", {}).items():
        index = int(index)
        if check.require(len(ctx.segments) > index, f"alignment {index} missing"):
            after = ctx.segments[index].start > logs.label_time(label)
            check.require(after != planted, f"alignment {index} at {ctx.segments[index].start:.0f} ns, "
                                            f"{'after' if planted else 'before'} {label}")

    if "cut_writes" in case:
        check.require(len(logs.cut_writes) == case["cut_writes"] + planted,
                      f"{len(logs.cut_writes)} cut writes sent, {case['cut_writes'] + planted} expected")
    if "sweep" in case:
        check_sweep(check, ctx, case["sweep"], planted)
    if case.get("ant_enable_sweep"):
        check_ant_enable_sweep(check, ctx, planted)


def check_capture_slices(check, ctx):
    """Parts of a capture read back by address, against the model's capture window at the reported trigger."""
    streams = capture_streams(check, ctx)
    if streams is None:
        return
    for source, pretrigger, antenna, first, label in ctx.case["capture_slices"]:
        trigger = ctx.logs.read_values(f"trigger_{source}")
        words = ctx.logs.read_values(label)
        if not check.require(trigger and words, f"{label}: trigger or capture words not read"):
            continue
        window = capture_window(streams[source], trigger[-1], pretrigger)
        want = [(int(i) & 0xFFF) << 12 | (int(q) & 0xFFF) for i, q in window[first:first + len(words), antenna]]
        bad = [k for k in range(len(words)) if k >= len(want) or words[k] != want[k]]
        if bad:
            check.fail(f"{label}: {len(bad)} of {len(words)} words differ, first at position {first + bad[0]}")
        else:
            check.note(f"{label}: positions {first} to {first + len(words) - 1} of antenna {antenna} match, "
                       f"trigger sample {trigger[-1]}")


def check_hop_wrap(check, ctx):
    logs = ctx.logs
    if not check.require(logs.hop_preset is not None, "the hop counter was never preset"):
        return
    start = logs.hop_preset[0]
    wrap = hop_index(START_HOPS, start)
    numbers = [h for h, _ in logs.hop_numbers]
    crossed = any(a == HOP_NUMBERS - 1 and b == START_HOPS for a, b in zip(numbers, numbers[1:]))
    check.require(crossed, f"hop {HOP_NUMBERS - 1} never followed by hop {START_HOPS}")
    segment = ctx.segments[0] if ctx.segments else None
    model = getattr(segment, "model", None)
    if not check.require(model is not None, "no model run"):
        return

    # windows in hop numbers, against the model's windows numbered from the same start
    rtl = [(number, h) for number, h, _, t in logs.raw_windows if segment.start <= t < segment.end]
    want = [(w.number, hop_number(w.start, start)) for w in model.windows]
    if check.require(len(rtl) >= len(want) - 1 and rtl == want[:len(rtl)],
                     f"windows (number, first hop) {rtl[:8]} in the RTL, {want[:8]} in the model"):
        check.note(f"windows 0 to {len(rtl) - 1} start at hops " + ", ".join(str(h) for _, h in rtl) + " as in the model")
    spanning = [w for w in model.windows if w.start < wrap < w.start + w.length]
    if not check.require(spanning, f"no window spans the wrap at hop {wrap} after alignment"):
        return
    window = spanning[0]
    check.note(f"window {window.number} runs from hop {hop_number(window.start, start)} to "
               f"{hop_number(window.start + window.length - 1, start)}, {wrap - window.start} hops before the wrap")
    check.require(any(number == window.number + 1 for number, _ in rtl),
                  f"no window follows window {window.number} in the RTL")
    applied = np.flatnonzero(model.applied_window == window.number)
    if check.require(len(applied), f"the vectors of window {window.number} were never applied"):
        check.note(f"its vectors applied from hop {hop_number(int(applied[0]), start)}")

    # nulling, compared samples and latency on both sides
    nulled = nulled_hops(segment)
    check.require(nulled[wrap - HOP:wrap].any() and nulled[wrap:wrap + HOP].any(),
                  "no nulling on one side of the wrap")
    sides = [[], []]
    for j in segment.received:
        sides[(j - PROTOTYPE_DELAY) // HOP >= wrap].append(j)
    delays = [[], []]
    for value, m in zip(segment.latencies, segment.latency_hops):
        delays[m >= wrap].append(value)
    for side, name in enumerate(("before", "after")):
        check.require(len(sides[side]) >= 16 * HOP, f"only {len(sides[side])} samples compared {name} the wrap")
        if check.require(len(delays[side]) >= 8, f"latency measured on {len(delays[side])} markers {name} the wrap"):
            check.note(f"{name} the wrap: {len(sides[side])} samples compared, latency "
                       f"{min(delays[side]):.3f} to {max(delays[side]):.3f} core clocks")
    if delays[0] and delays[1]:
        shift = np.mean(delays[1]) - np.mean(delays[0])
        check.require(abs(shift) <= 0.5, f"latency moved by {shift:.3f} core clocks across the wrap")


CHECKS = {
    "smoke": [check_smoke],
    "spi_handshake": [check_expected_reads, check_reset_accesses],
    "burst_prefetch": [check_burst_prefetch],
    "window_limits": [check_window_limits, check_smoke],
    "eigen_reset": [check_smoke, check_eigen_reset],
    "eigen_reset_boundary": [check_eigen_reset_boundary, check_eigen_reset],
    "registers": [check_expected_reads, check_status_reads],
    "capture_full_pretrigger": [check_capture_slices, check_expected_reads],
    "dead_window": [check_status_reads, check_expected_reads],
    "lock_loss": [check_lock_loss, check_expected_reads],
    "frame_loss": [check_frame_loss, check_expected_reads],
    "card_skew": [check_card_skew, check_expected_reads],
    "card_loss": [check_card_loss, check_expected_reads],
    "link_marker_shift": [check_link_events, check_expected_reads],
    "link_short_stop": [check_link_events, check_expected_reads],
    "reset_core_link_bits": [check_meetings, check_expected_reads],
    "adjacent_bands": [check_adjacent, check_expected_reads],
    "slot_reassign": [check_slot_reassign, check_expected_reads],
    "resets": [check_resets],
    "link_errors": [check_link_errors],
    "capture": [check_capture, check_expected_reads],
    "meet_spi_cut_word": [check_meetings, check_expected_reads],
    "meet_spi_read_only": [check_meetings, check_expected_reads],
    "meet_spi_counter_clear": [check_meetings, check_expected_reads],
    "meet_config_iterations": [check_meetings, check_expected_reads],
    "meet_config_decision": [check_meetings, check_expected_reads],
    "meet_config_force_off": [check_meetings, check_expected_reads],
    "meet_config_force_both": [check_meetings, check_expected_reads],
    "meet_config_ant_enable": [check_meetings, check_expected_reads],
    "meet_config_ab_offset": [check_meetings, check_expected_reads],
    "meet_config_nine_forced": [check_meetings, check_expected_reads],
    "meet_config_forced_realign": [check_meetings, check_expected_reads],
    "meet_irq_unslotted": [check_meetings, check_expected_reads],
    "meet_irq_enable": [check_meetings, check_expected_reads],
    "meet_irq_antenna": [check_meetings, check_expected_reads],
    "meet_irq_core_reset": [check_meetings, check_expected_reads, check_reset_accesses],
    "hop_wrap": [check_smoke, check_hop_wrap],
}


CHECKS.update(MEET_CHECKS)


# exponential forgetting

def fresh_expected(model, window, previous):
    """Slots that must start fresh in a window: new in the detector's table, or every used slot when the
    window's first hop mask holds an antenna that the window before excluded or when it is the first window."""
    slots = window.slots
    returned = previous is None or bool((model.mask[window.start] & ~previous.mask).any())
    return [bool(slots.used[s] and (slots.new[s] or returned)) for s in range(8)]


def check_fresh_rule(check, ctx):
    """The model's fresh slots in every window against the rule recomputed from its slot tables and masks."""
    windows = fresh = 0
    for segment in ctx.segments:
        model = getattr(segment, "model", None)
        if model is None:
            continue
        previous = None
        for window in model.windows:
            want = fresh_expected(model, window, previous)
            got = [bool(f) for f in window.fresh]
            check.require(got == want, f"segment {segment.index} window {window.number}: fresh slots "
                                       f"{[s for s in range(8) if got[s]]}, {[s for s in range(8) if want[s]]} expected")
            windows += 1
            fresh += sum(got)
            previous = window
    if check.require(windows, "no model window to judge the fresh rule on"):
        check.note(f"{fresh} fresh slot starts in {windows} model windows, as the fresh rule gives")


def window_labels(ctx, kind):
    """Window values the testbench logs as labels KIND_WINDOW_VALUE, with the model window and alignment of each."""
    for name, t in ctx.logs.labels:
        if not name.startswith(kind + "_"):
            continue
        _, number, value = name.split("_")
        segment = next((s for s in ctx.segments if s.start <= t < s.end), None)
        model = getattr(segment, "model", None)
        if model is not None and int(number) < len(model.windows):
            yield segment, model.windows[int(number)], value


def check_rtl_shift(check, ctx):
    """The forgetting shift the RTL's window control gives each window against the model's."""
    judged = 0
    for segment, window, value in window_labels(ctx, "forget"):
        check.require(int(value) == window.forget_shift, f"segment {segment.index} window {window.number}: "
                                                         f"shift {value} in the RTL, {window.forget_shift} in the model")
        judged += 1
    if check.require(judged, "no window shift logged by the RTL for a model window"):
        check.note(f"the RTL's forgetting shift judged against the model's in {judged} windows")


def check_rtl_fresh(check, ctx):
    """Fresh slots that the RTL's covariance accumulator took in each window against the model's, for used slots."""
    judged = 0
    for segment, window, bits in window_labels(ctx, "fresh"):
        used = sum(1 << s for s in range(8) if window.slots.used[s])
        want = sum(1 << s for s in range(8) if window.fresh[s])
        check.require(int(bits, 16) & used == want, f"segment {segment.index} window {window.number}: the RTL takes "
                                                    f"slots {int(bits, 16) & used:#04x} as fresh, the model {want:#04x}")
        judged += 1
    if check.require(judged, "no fresh slots logged by the RTL for a model window"):
        check.note(f"the RTL's fresh slots judged against the model's in {judged} windows")


def check_expected_fresh(check, ctx):
    """Fresh flags of named slots in named windows of the last alignment."""
    model = getattr(ctx.segments[-1], "model", None) if ctx.segments else None
    for window, slot, fresh in ctx.case.get("expect_fresh", []):
        if check.require(model is not None and len(model.windows) > window, f"model window {window} missing"):
            got = bool(model.windows[window].fresh[slot])
            check.require(got == fresh, f"model window {window}: slot {slot} {'is' if got else 'is not'} fresh")


def check_forget_shifts(check, ctx):
    """FORGET_SHIFT in force in the model, window by window, against the windows the writes were meant for."""
    for index, number, shift in ctx.case["expect_forget_shifts"]:
        model = getattr(ctx.segments[index], "model", None) if len(ctx.segments) > index else None
        if check.require(model is not None and len(model.windows) > number,
                         f"alignment {index}: model window {number} missing"):
            got = model.windows[number].forget_shift
            check.require(got == shift, f"alignment {index} window {number}: forgetting shift {got}, {shift} expected")
    for segment in ctx.segments:
        model = getattr(segment, "model", None)
        if model is not None:
            check.note(f"alignment {segment.index}: shifts by window " + " ".join(str(w.forget_shift) for w in model.windows))


def check_forget_edges(check, ctx):
    """FORGET_SHIFT writes requested a planned number of clocks before a boundary: four or more set the window that
    starts there, fewer the one after, in the window shifts that the RTL logs."""
    logs = ctx.logs
    segment = ctx.segments[-1] if ctx.segments else None
    if not check.require(segment is not None, "no alignment"):
        return
    logged = {number: t for number, _, _, t in logs.windows if t >= segment.start}
    shifts = {int(name.split("_")[1]): int(name.split("_")[2]) for name, t in logs.labels
              if name.startswith("forget_") and t >= segment.start}
    for edge in ctx.case["forget_edges"]:
        value, boundary = int(edge["value"], 16), edge["boundary"]
        lead = requested_lead(check, logs, segment.start, logged, 0xC, value, boundary, edge["lead"])
        if lead is None:
            continue
        reaches = boundary if lead >= CONFIG_DELAY else boundary + 1
        got = [n for n in range(boundary - 1, boundary + 2) if shifts.get(n) == value]
        check.require(got and got[0] == reaches, f"FORGET_SHIFT {value} written {lead} clocks before boundary "
                                                 f"{boundary} is in force in RTL windows {got}, from {reaches} expected")
        check.note(f"FORGET_SHIFT {value} requested {lead} clocks before the boundary of window {boundary}, "
                   f"in force from window {got[0] if got else None}")


def tone_power(values, first, band):
    """Power of a tone at the centre of `band`, summed over antennas, in samples (antennas, n, 2) from `first`."""
    z = values[..., 0].astype(float) + 1j * values[..., 1].astype(float)
    phase = np.exp(-2j * math.pi * band * (first + np.arange(values.shape[1])) / 32)
    return float((np.abs(z @ phase) ** 2).sum())


def suppression_db(check, ctx, segment, window, band, antennas, begin=None, y=None):
    """Tone suppression at the pins, or in the model output y, over the output hops of a window from hop `begin`
    (its start by default) that no earlier hop reaches through the filter banks."""
    begin = window.start if begin is None else begin
    first = 16 * (begin + 8) + OUTPUT_OFFSET
    last = 16 * (window.start + window.length) + OUTPUT_OFFSET
    if y is None:
        missing = [j for j in range(first, last) if j not in segment.received]
        if not check.require(not missing and last - first >= 16 * HOP,
                             f"window {window.number}: {len(missing)} of its output samples not received or too few"):
            return None
        output = np.stack([segment.received[j] for j in range(first, last)], axis=1)[antennas]
    else:
        output = y[antennas, first:last]
    source = ctx.pins[antennas, segment.n0 + first - PROTOTYPE_DELAY:segment.n0 + last - PROTOTYPE_DELAY]
    return 10 * math.log10(tone_power(source, first, band) / max(tone_power(output, first, band), 1e-9))


def slot_words(check, logs, number):
    values = logs.read_values(f"slots_{number}")
    check.require(len(values) == 8, f"SLOT_0 to SLOT_7 of window {number}: {len(values)} words read")
    return values if len(values) == 8 else None


def hops_nulled(model, window, slot):
    hops = model.nulled_slots[window.start:window.start + window.length]
    return (hops >> slot) & 1 != 0


def check_reassign_fresh(check, ctx):
    """A slot left by a strong band and taken by another starts fresh, and the new band is nulled from the
    hand-over of the first vectors computed for it, two windows after it took the slot."""
    spec = ctx.case["reassign"]
    segment = ctx.segments[-1] if ctx.segments else None
    model = getattr(segment, "model", None)
    if not check.require(model is not None, "no model run"):
        return
    slot, old, new = spec["slot"], spec["from_band"], spec["to_band"]
    windows = model.windows
    taken = [w.number for w in windows if w.slots.used[slot] and w.slots.band[slot] == new]
    if not check.require(taken, f"band {new} never holds slot {slot}"):
        return
    k = taken[0]
    check.require(k == spec["window"], f"band {new} takes slot {slot} in window {k}, window {spec['window']} planned")
    if not check.require(k >= 1 and len(windows) > k + 3, f"windows {k - 1} to {k + 2} not all in the run"):
        return
    before = windows[k - 1].slots
    check.require(before.used[slot] and before.band[slot] == old,
                  f"slot {slot} does not hold band {old} in window {k - 1}, so it is not reassigned")
    check.require(bool(windows[k].fresh[slot]), f"slot {slot} is not fresh in window {k}")

    # passes through until its own vectors arrive, then nulled in every hop
    for number, nulled in ((k, False), (k + 1, False), (k + 2, True)):
        hops = hops_nulled(model, windows[number], slot)
        check.require(hops.all() if nulled else not hops.any(),
                      f"window {number}: slot {slot} nulled in {int(hops.sum())} of {len(hops)} hops, "
                      f"{'all' if nulled else 'none'} expected")
    applied = windows[k + 2].applied
    check.require(applied is not None and applied.window == k and applied.valid[slot] and applied.band[slot] == new,
                  f"window {k + 2} does not apply a valid vector of window {k} for band {new} in slot {slot}")

    # SLOT register: new in window k, held but not nulled in k + 1, nulled in k + 2
    for number, flags in ((k, 0x500), (k + 1, 0x100), (k + 2, 0x300)):
        values = slot_words(check, ctx.logs, number)
        if values is not None:
            check.require(values[slot] & 0x71F == flags | new,
                          f"SLOT_{slot} in window {number} reads {values[slot]:#06x}, {flags | new:#06x} expected")

    # at the pins the new band's interferer passes in window k + 1 and is suppressed in k + 2
    every = np.arange(ANTENNAS)
    passed = suppression_db(check, ctx, segment, windows[k + 1], new, every)
    nulled = suppression_db(check, ctx, segment, windows[k + 2], new, every)
    if passed is not None and nulled is not None:
        check.note(f"band {new} in slot {slot} from window {k}: interferer {passed:.1f} dB down in window {k + 1}, "
                   f"{nulled:.1f} dB in window {k + 2}")
        check.require(passed <= spec["max_pass_db"], f"band {new} already {passed:.1f} dB down in window {k + 1}")
        check.require(nulled >= spec["min_suppression_db"], f"band {new} only {nulled:.1f} dB down in window {k + 2}")

    # the same input through the model without fresh starts, to show that the stimulus needs them
    x, masks = model_input(segment, ctx.logs, ctx.pins, check)
    if x is not None:
        kept = Nuller(segment.config).run(x, masks, segment.events, fresh_start=False)
        stale = suppression_db(check, ctx, segment, kept.windows[k + 2], new, every, y=kept.y)
        check.note(f"without fresh starts the model leaves band {new} {stale:.1f} dB down in window {k + 2}")
        check.require(stale <= spec["max_stale_db"], f"band {new} is {stale:.1f} dB down in window {k + 2} even "
                                                     f"without fresh starts, so the test does not need them")


def held_bands(values):
    return {v & 0x1F: s for s, v in enumerate(values) if v & 0x100}


def check_slot_keeping(check, ctx):
    """No band that stays slotted changes slot, in the model and in SLOT_0 to SLOT_7 read every window, the slot
    that a band leaves starts fresh with the band that takes it, and the bands that stay keep their null."""
    spec = ctx.case["slot_keep"]
    segment = ctx.segments[-1] if ctx.segments else None
    model = getattr(segment, "model", None)
    if not check.require(model is not None, "no model run"):
        return
    windows = model.windows
    tables = [{w.slots.band[s]: s for s in range(8) if w.slots.used[s]} for w in windows]
    for number in range(1, len(windows)):
        for band in set(tables[number - 1]) & set(tables[number]):
            check.require(tables[number - 1][band] == tables[number][band],
                          f"model: band {band} moves from slot {tables[number - 1][band]} to "
                          f"{tables[number][band]} in window {number}")

    # registers read every window
    read = []
    for number in range(spec["first_read"], len(windows)):
        if not ctx.logs.read_values(f"slots_{number}"):
            break
        values = slot_words(check, ctx.logs, number)
        if values is None:
            continue
        held = held_bands(values)
        check.require(held == tables[number], f"window {number}: SLOT registers hold {held}, the model {tables[number]}")
        if read:
            last = read[-1]
            for band in set(last) & set(held):
                check.require(last[band] == held[band], f"window {number}: band {band} moves from slot "
                                                        f"{last[band]} to {held[band]} in the SLOT registers")
        read.append(held)
    check.require(len(read) >= spec["min_reads"], f"SLOT registers read in {len(read)} windows")

    # the hand-over of one slot
    k, left, entered = spec["window"], spec["left"], spec["entered"]
    if not check.require(len(windows) > k + 3, f"window {k + 2} not complete in the run"):
        return
    slot = tables[k - 1].get(left)
    check.require(slot is not None and tables[k].get(entered) == slot and left not in tables[k],
                  f"band {entered} does not take band {left}'s slot {slot} in window {k}")
    if slot is not None:
        fresh = [s for s in range(8) if windows[k].fresh[s]]
        check.require(fresh == [slot], f"window {k}: fresh slots {fresh}, only slot {slot} expected")
        for number, nulled in ((k + 1, False), (k + 2, True)):
            hops = hops_nulled(model, windows[number], slot)
            check.require(hops.all() if nulled else not hops.any(),
                          f"window {number}: band {entered} nulled in {int(hops.sum())} of {len(hops)} hops")
    unslotted = [w.number for w in windows[:k] if (w.decision.unslotted >> entered) & 1]
    check.note(f"band {entered} unslotted in windows {unslotted}, then takes slot {slot} of band {left} in window {k}")

    # bands that stay flagged never lose their null
    last = len(windows) - 2
    for band in spec["staying"]:
        slots = {tables[n].get(band) for n in range(spec["nulled_from"] - 2, last + 1)}
        if not check.require(len(slots) == 1 and None not in slots, f"band {band} not held throughout"):
            continue
        held = slots.pop()
        begin, end = windows[spec["nulled_from"]].start, windows[last].start + windows[last].length
        hops = (model.nulled_slots[begin:end] >> held) & 1 != 0
        check.require(hops.all(), f"band {band} in slot {held} passes through in {int((~hops).sum())} hops "
                                  f"of windows {spec['nulled_from']} to {last}")
        check.note(f"band {band} keeps slot {held} and is nulled in every hop of windows {spec['nulled_from']} to {last}")


def check_card_return(check, ctx):
    """A card lost in window k and back in window k + 1: nothing fresh until window k + 2, where every used slot
    starts fresh, the other card nulled throughout, and the returning card nulled from window k + 4."""
    spec = ctx.case["card_return"]
    segment = ctx.segments[-1] if ctx.segments else None
    model = getattr(segment, "model", None)
    if not check.require(model is not None, "no model run"):
        return
    card = "AB".index(spec["card"])
    bank = np.arange(8 * card, 8 * card + 8)
    others = np.arange(8 * (1 - card), 8 * (1 - card) + 8)
    present = model.mask[:, bank].all(axis=1)
    lost = [h for h in range(1, len(present)) if present[h - 1] and not present[h]]
    if not check.require(lost, f"card {spec['card']} never lost"):
        return
    back = [h for h in range(lost[0], len(present)) if present[h]]
    if not check.require(back, f"card {spec['card']} never back"):
        return
    windows = model.windows
    k = int(model.window[lost[0]])
    check.note(f"card {spec['card']} lost at position {lost[0] - windows[k].start} of window {k} and back at "
               f"position {back[0] - windows[model.window[back[0]]].start} of window {model.window[back[0]]}")
    check.require(model.window[back[0]] == k + 1, f"card {spec['card']} back in window {model.window[back[0]]}, "
                                                  f"window {k + 1} planned")
    if not check.require(len(windows) > k + 6, f"window {k + 5} not complete in the run"):
        return

    # fresh only where the mask holds the card again
    for number in range(k, k + 5):
        used = [s for s in range(8) if windows[number].slots.used[s]]
        fresh = [s for s in used if windows[number].fresh[s]]
        want = used if number == k + 2 else []
        check.require(used and fresh == want, f"window {number}: fresh slots {fresh} of used {used}, {want} expected")

    # vectors in use leave the card out until those of window k + 2
    for number in range(k + 2, k + 6):
        applied = windows[number].applied
        if check.require(applied is not None, f"window {number}: no vector set in use"):
            has = bool(np.asarray(applied.mask)[bank].all())
            check.require(has == (number >= k + 4), f"window {number}: vectors of window {applied.window} "
                                                    f"{'hold' if has else 'leave out'} card {spec['card']}")

    # the band's slot nulled in every hop, and the interferer suppressed at the pins
    band = spec["band"]
    slots = {windows[n].slots.holder(band) for n in range(k, k + 6)}
    if not check.require(len(slots) == 1 and None not in slots, f"band {band} not held throughout"):
        return
    slot = slots.pop()
    levels = []
    for number in range(k, k + 6):
        hops = hops_nulled(model, windows[number], slot)
        check.require(hops.all(), f"window {number}: band {band} nulled in {int(hops.sum())} of {len(hops)} hops")
        kept = suppression_db(check, ctx, segment, windows[number], band, others)
        if kept is not None:
            levels.append(f"{kept:.1f}")
            check.require(kept >= spec["min_suppression_db"],
                          f"window {number}: card {'AB'[1 - card]} only {kept:.1f} dB down")
    check.note(f"card {'AB'[1 - card]}: interferer down " + ", ".join(levels) + f" dB in windows {k} to {k + 5}")
    # The card is nulled again by the set of window k - 1 for the rest of window k + 1, not by those of
    # windows k and k + 1, and from window k + 4 by that of window k + 2.
    returned = suppression_db(check, ctx, segment, windows[k + 1], band, bank, back[0])
    waiting = suppression_db(check, ctx, segment, windows[k + 3], band, bank)
    nulled = suppression_db(check, ctx, segment, windows[k + 4], band, bank)
    if returned is not None and waiting is not None and nulled is not None:
        check.note(f"card {spec['card']}: interferer down {returned:.1f} dB in window {k + 1} after the return, "
                   f"{waiting:.1f} dB in window {k + 3} and {nulled:.1f} dB in window {k + 4}")
        check.require(returned >= spec["min_suppression_db"], f"card {spec['card']} only {returned:.1f} dB down "
                                                              f"in window {k + 1} after its return")
        check.require(waiting <= spec["max_pass_db"], f"card {spec['card']} already {waiting:.1f} dB down in "
                                                      f"window {k + 3}")
        check.require(nulled >= spec["min_suppression_db"], f"card {spec['card']} only {nulled:.1f} dB down in "
                                                            f"window {k + 4}")

    # ANT_VALID bits 31:16: the card is left out of the sets of windows k and k + 1, in use in k + 2 and k + 3.
    # In window k + 1 the set in use is that of window k - 1, which holds the card, so the bits are clear.
    pending = sum(1 << a for a in bank) << 16
    for number in range(k + 1, k + 6):
        values = ctx.logs.read_values(f"ant_valid_{number}")
        if check.require(values, f"ANT_VALID not read in window {number}"):
            want = 0xFFFF | (pending if number in (k + 2, k + 3) else 0)
            check.require(values[-1] == want, f"window {number}: ANT_VALID reads {values[-1]:#010x}, "
                                              f"{want:#010x} expected")


FORGETTING_CHECKS = {
    "forgetting_reassign": [check_reassign_fresh, check_status_reads, check_expected_reads],
    "forgetting_slot_keep": [check_slot_keeping, check_status_reads],
    "forgetting_card_loss": [check_card_return, check_expected_reads],
    "forgetting_shift": [check_forget_shifts, check_forget_edges, check_meetings, check_expected_reads],
    "forgetting_resets": [check_forget_shifts, check_resets],
}
CHECKS.update(FORGETTING_CHECKS)
# link training

UNIT_INTERVAL = 1000.0 / 368.64
LOCK_TIMEOUT_US = 4095 * CORE_PERIOD / 1000.0
TRAIN_STATUS = {0: 0x60, 1: 0x61}
PAIR_BASE = {0: 0x68, 1: 0x70}


def training_model():
    """The model's training rules, imported on first use so that the other tests run without them."""
    from nuller import training
    return training


def pair_fields(word):
    lag = (word >> 8) & 7
    return {"delay": word & 0x7F, "lag": lag - 8 if lag & 4 else lag, "width": (word >> 16) & 0xFF,
            "passed": bool(word >> 24 & 1), "reason": (word >> 25) & 3, "held": bool(word >> 27 & 1)}


def setting_at(logs, kind, card, pair, t):
    value = 0.0
    for name, c, p, ns, when in logs.pair_settings:
        if name == kind and c == card and p == pair and when <= t:
            value = ns
    return value


class PairGeometry:
    """Where one pair's transitions and eye centres lie on the tap scale, from the testbench's own timing.

    The pair's bits leave the card `skew` ns after the card's bit times, each with its own jitter, uniform over
    `jitter` ns peak to peak. The forwarded clock has an edge in the middle of every bit and reaches the IDDRX2F
    with no delay in the models (ECLKSYNCB, and ECLKBRIDGECS on card B), while DELAYF delays the data by
    tap * step. A data edge that lands from `setup` before to `hold` after a clock edge gives a random bit.
    Positions are in taps and repeat every unit interval."""

    def __init__(self, skew, jitter, step, setup, hold, shift=0.0):
        self.step = step
        self.ui = UNIT_INTERVAL / step
        self.eye = (shift - skew + (hold - setup) / 2) / step
        self.transition = self.eye + self.ui / 2
        self.fail_half = ((setup + hold) / 2 + jitter / 2) / step
        # Inside a failing region a tap this close to its edge sees few enough transitions land in the aperture
        # that 1,024 bits may all come out right (under one chance in 10**5 at the 1,024 bits' 516 transitions).
        self.tail = 0.05 * jitter / step
        self.skew = skew

    def nearest(self, position, centre):
        return centre + round((position - centre) / self.ui) * self.ui

    def fail_distance(self, tap):
        """Distance from the tap to the nearest transition centre, less the failing half width."""
        return abs(tap - self.nearest(tap, self.transition)) - self.fail_half

    def expected_map(self):
        """Per tap: True surely good, False surely failing, None within the tail of a failing region."""
        out = []
        for tap in range(128):
            distance = self.fail_distance(tap)
            out.append(True if distance > 0 else False if distance < -self.tail else None)
        return out

    def eye_error(self, point):
        return abs(point - self.nearest(point, self.eye))

    def bit_offset(self, point):
        """Edge m of the clock takes bit m plus this of the pair."""
        return math.floor((UNIT_INTERVAL / 2 - self.skew - point * self.step) / UNIT_INTERVAL)

    def hidden(self, fail_run):
        """How far the failing region that holds the run reaches past the end of the range it touches."""
        a, b = fail_run
        centre = self.nearest((a + b) / 2, self.transition)
        return max(0.0, centre + self.fail_half - 127) if b == 127 else max(0.0, -(centre - self.fail_half))


def point_bound(geometry, decision, pair_decision, good):
    """The distance from the eye centre within which the decision rule puts a pair's kept point, in taps.

    A run whose two ends are seen has its centre within (1 + tail) / 2 of the true one, because each end is
    within one tap plus the tail of its region's edge and both move inwards or both outwards. The unit interval
    that the rule uses, floor(UI_h / 2) / 2 taps for half of it, is off the testbench's half unit interval by
    e_half, which for a measured UI_h is within (1 + tail) / 2 + 1/4 and for the nominal 217 half taps is
    |54 - UI / 2| at the step in use. The kept point then lies within
      eye:  (1 + tail) / 2 + 1/2                           of the centre of the eye,
      edge: (1 + tail) / 2 + e_half + 1/2                  (half a unit interval from the bounded failing run),
      cut:  (1 + tail) / 2 + hidden / 2 + e_half + 1/2     (its failing run reaches `hidden` taps past the range),
    the last 1/2 being the rule's floor to whole taps. An open map keeps tap 63, which must lie in the eye."""
    run = (1 + geometry.tail) / 2
    e_half = abs((decision.ui_half // 2) / 2 - geometry.ui / 2)
    case = pair_decision.case
    if case == "open":
        return geometry.ui / 2 - geometry.fail_half
    if case == "eye":
        return run + 0.5
    training = training_model()
    if case == "edge":
        return run + e_half + 0.5
    if case == "cut":
        fails = [(a, b) for level, a, b in training.runs(good) if not level]
        return run + geometry.hidden(fails[0]) / 2 + e_half + 0.5
    return None


def card_geometry(ctx, card, t, shift=0.0):
    step = ctx.case.get("delayf_step_ps", 25) / 1000.0
    setup = ctx.case.get("capture_setup_ps", CAPTURE_SETUP_PS) / 1000.0
    hold = ctx.case.get("capture_hold_ps", CAPTURE_HOLD_PS) / 1000.0
    return [PairGeometry(setting_at(ctx.logs, "skew", card, p, t), setting_at(ctx.logs, "jitter", card, p, t), step,
                         setup, hold, shift) for p in range(5)]


def last_start(logs, card, t):
    """Commit time of the last LINK_TRAIN write with the card's start bit before t."""
    starts = [when for address, value, rejected, _, _, when in logs.regwrites
              if address == 0x13 and value >> (4 * card + 1) & 1 and when < t]
    return starts[-1] if starts else None


def read_pairs(check, logs, label):
    values = logs.read_values(label)
    if not check.require(len(values) == 5, f"read {label}: {len(values)} PAIR words, 5 expected"):
        return None
    return [pair_fields(v) for v in values]


def check_training(check, ctx):
    """Each training of the case against the eye that the testbench built and the decision rule.

    The map read back must show every tap outside a failing region as good and every tap inside one, farther
    than the tail from its edge, as failing. The model's decision on that map, committed over the PAIR values
    read before the start with the lags that the kept delays give at the testbench's timing, must match PAIR
    and TRAIN_STATUS bit for bit, and fail exactly the pairs that the case means to fail. Every kept point must
    lie within the rule's bound of its eye centre (point_bound)."""
    logs = ctx.logs
    planted = ctx.case.get("planted", False)
    training = training_model()
    reasons = {"ok": 0, "narrow": 1, "dead": 2, "lag": 3}
    for item in ctx.case["trainings"]:
        card = "AB".index(item["card"])
        name = item["status"]
        status = logs.read_values(name)
        reads = [r for r in logs.reads if r[0] == name]
        if not check.require(status and reads, f"TRAIN_STATUS read {name} missing"):
            continue
        status = status[-1]
        start = last_start(logs, card, reads[-1][3])
        if not check.require(start is not None, f"{name}: no training start before it"):
            continue
        changes = [t for _, c, _, _, t in logs.pair_settings if c == card and start < t < reads[-1][3]]
        check.require(not changes, f"{name}: a skew or jitter of card {item['card']} changed during the scan")
        before = read_pairs(check, logs, item["before"])
        after = read_pairs(check, logs, item["pairs"])
        words = logs.read_values(item["map"])
        if before is None or after is None or not check.require(len(words) == 20, f"{item['map']}: {len(words)} "
                                                                                   f"MAP words, 20 expected"):
            continue

        # the map against the eyes built
        geometry = card_geometry(ctx, card, start, UNIT_INTERVAL / 2 if planted else 0.0)
        maps = [[bool(words[4 * p + t // 32] >> (t % 32) & 1) for t in range(128)] for p in range(5)]
        for p in range(5):
            expected = geometry[p].expected_map()
            wrong = [t for t in range(128) if expected[t] is not None and expected[t] != maps[p][t]]
            check.require(not wrong, f"{name} pair {p}: taps {wrong[:8]} of the map differ from the eye built at "
                                     f"skew {geometry[p].skew:+.3f} ns")

        # the model's decision and commit
        decision = training.decide(maps)
        lags = []
        for p in range(4):
            lag = geometry[4].bit_offset(decision.pairs[4].point) - geometry[p].bit_offset(decision.pairs[p].point)
            lags.append(lag if abs(lag) <= training.LAG_RANGE else None)
        committed = training.Committed(tuple(b["delay"] for b in before), tuple(b["lag"] for b in before[:4]),
                                       tuple(b["held"] for b in before[:4]))
        want = training.commit(decision, lags, committed)
        meant = [reasons[item.get("failing", {}).get(str(p), "ok")] for p in range(5)]
        check.require(list(want.reason) == meant, f"{name}: the model gives reasons {list(want.reason)} on this "
                                                  f"map, the case means {meant}")
        flags = {1: False, 2: True, 3: not want.frame_failed, 4: want.frame_failed, 5: False,
                 7: decision.ui_measured}
        for bit, level in flags.items():
            check.require(bool(status >> bit & 1) == level, f"{name}: TRAIN_STATUS {status:#010x}, bit {bit} "
                                                            f"{'set' if level else 'clear'} expected")
        fields = (status >> 8 & 0x1F, status >> 16 & 0xF, status >> 20 & 0x1FF)
        wanted = (sum(int(v) << p for p, v in enumerate(want.passed)),
                  sum(int(v) << p for p, v in enumerate(want.held_invalid)), decision.ui_half)
        check.require(fields == wanted, f"{name}: pairs passed, held invalid and unit interval {fields}, the model "
                                        f"{wanted}")
        for p in range(5):
            got = after[p]
            model = (want.delay[p], want.lag[p] if p < 4 else 0, decision.pairs[p].width, want.passed[p],
                     want.reason[p], want.held_invalid[p] if p < 4 else False)
            rtl = (got["delay"], got["lag"], got["width"], got["passed"], got["reason"], got["held"])
            check.require(rtl == model, f"{name} pair {p}: delay, lag, width, passed, reason, held {rtl}, the "
                                        f"model {model}")

        # kept points against the eye centres
        if decision.ui_measured:
            error = abs(decision.ui_half / 2 - geometry[0].ui)
            limit = 1 + geometry[0].tail
            check.require(error <= limit, f"{name}: measured unit interval {decision.ui_half / 2} taps, "
                                          f"{geometry[0].ui:.2f} built, {limit:.2f} allowed")
        lines = []
        for p in range(5):
            if want.frame_failed or not want.passed[p]:
                continue
            bound = point_bound(geometry[p], decision, decision.pairs[p], maps[p])
            error = geometry[p].eye_error(after[p]["delay"])
            lines.append(f"{p}:{decision.pairs[p].case} {after[p]['delay']} ({error:.2f} of {bound:.2f})")
            check.require(error <= bound, f"{name} pair {p}: kept tap {after[p]['delay']} is {error:.2f} taps from "
                                          f"the eye centre, {bound:.2f} allowed in the {decision.pairs[p].case} case")
        if "returned" in item:
            check_return(check, ctx, name, logs.label_time(item["returned"]), start)
        check.note(f"{name}: card {item['card']} unit interval {decision.ui_half} half taps "
                   f"({'measured' if decision.ui_measured else 'nominal'}), reasons {list(want.reason)}, kept "
                   f"pair:case tap (taps from the eye centre of those allowed) " + ", ".join(lines))


def check_return(check, ctx, name, back, start):
    """Card A's hop markers reach the pins at the same latency after its return as before its pattern."""
    for segment in ctx.segments:
        if not segment.start <= start < segment.end:
            continue
        before = [v for v, t in zip(segment.latencies, segment.latency_times) if t < start]
        after = [v for v, t in zip(segment.latencies, segment.latency_times) if t > back]
        if check.require(len(before) >= 4 and len(after) >= 8, f"{name}: {len(before)} markers before the training "
                                                                f"and {len(after)} after the return"):
            shift = np.mean(after) - np.mean(before)
            check.require(abs(shift) <= 0.5, f"{name}: latency {shift:+.3f} core clocks after the return")
            check.note(f"{name}: latency {np.mean(before):.3f} core clocks before, {np.mean(after):.3f} after the return")
        return
    check.fail(f"{name}: no alignment holds the training")


def card_valid_after(logs, card, t):
    bank = 0xFF << (8 * card)
    later = [when for _, mask, when in logs.hops if when > t and mask & bank == bank]
    return later[0] if later else None


def check_aborts(check, ctx):
    """A scan cut by a clock loss, a reset or the end of pattern mode: aborted, nothing committed, no map, and
    the card valid within 1 ms of its return with the committed delays (the outputs stay bit exact)."""
    logs = ctx.logs
    planted = ctx.case.get("planted", False)
    for item in ctx.case["aborts"]:
        card = "AB".index(item["card"])
        status = logs.read_values(item["status"])
        if not check.require(status, f"read {item['status']} missing"):
            continue
        want = 0x04 if planted else 0x20
        check.require(status[-1] & 0x26 == want, f"{item['status']}: TRAIN_STATUS {status[-1]:#010x}, aborted and "
                                                 f"neither busy nor done expected")
        before, after = read_pairs(check, logs, item["before"]), read_pairs(check, logs, item["after"])
        if before is not None and after is not None:
            check.require([(a["delay"], a["lag"], a["held"]) for a in after]
                          == [(b["delay"], b["lag"], b["held"]) for b in before],
                          f"{item['after']}: committed values changed by the aborted scan")
        if "map" in item:
            words = logs.read_values(item["map"])
            check.require(words and not any(words), f"{item['map']}: MAP reads nonzero after an aborted scan")
        back = logs.label_time(item["back"])
        valid = card_valid_after(logs, card, back)
        if check.require(valid is not None, f"card {item['card']} never valid after {item['back']}"):
            check.note(f"{item['status']}: aborted, card {item['card']} valid {(valid - back) / 1000:.1f} us after "
                       f"{item['back']}")
            check.require(valid - back < 1.0e6, f"card {item['card']} valid {(valid - back) / 1000:.1f} us after "
                                                f"{item['back']}")


def check_error_rate(check, ctx):
    """PRBS_ERR read after an error-rate run against the bit errors that the testbench put on the pairs in
    pattern mode between the clear and the read, one count each. The run must outlast several lock timeouts
    with the card's rx domain never reset."""
    logs = ctx.logs
    planted = ctx.case.get("planted", False)
    for item in ctx.case["error_rates"]:
        card = "AB".index(item["card"])
        cleared = logs.label_time(item["clear"])
        values = logs.read_values(item["read"])
        reads = [r for r in logs.reads if r[0] == item["read"]]
        if not check.require(len(values) == 5, f"read {item['read']}: {len(values)} PRBS_ERR words"):
            continue
        read_at = reads[0][4]
        margin = 3000.0
        flips = [(p, t) for c, p, _, pattern, t in logs.flips if c == card and pattern and cleared < t < read_at]
        close = [t for _, t in flips if t < cleared + margin or t > read_at - margin]
        check.require(not close, f"{item['read']}: bit errors within {margin / 1000:.0f} us of the clear or the read")
        want = [sum(1 for p, _ in flips if p == pair) for pair in range(5)]
        if planted:
            want[want.index(max(want))] += 1
        check.require(values == want, f"{item['read']}: PRBS_ERR {values}, {want} bit errors sent")
        span = (read_at - cleared) / 1000.0
        check.require(span >= item.get("min_timeouts", 3) * LOCK_TIMEOUT_US,
                      f"{item['read']}: run of {span:.0f} us, under {item.get('min_timeouts', 3)} lock timeouts")
        resets = [t for kind, level, t in logs.resets if kind == 3 + card and level == 1 and cleared < t < read_at]
        check.require(not resets, f"{item['read']}: rx domain of card {item['card']} reset during the run")
        check.note(f"{item['read']}: {sum(want)} bit errors over {span:.0f} us ({span / LOCK_TIMEOUT_US:.1f} lock "
                   f"timeouts), PRBS_ERR {values}")


def check_bb_pattern(check, ctx):
    """The nine baseband pairs carry one PRBS-7 stream while BB_PATTERN is set, and never while it is clear.

    The testbench's receiver logs a block of 48 edges whenever it has no lock. Blocks that end from six words
    after BB_PATTERN is set up to its clearing must all hold the pattern: no bit against x^7 + x^6 + 1, all
    nine pairs equal, some ones. Blocks from a core or device reset to two words after it are left out. Outside
    those spans no run of three pattern blocks may appear."""
    logs = ctx.logs
    planted = ctx.case.get("planted", False)
    spans = bb_pattern_spans(logs)
    if planted:
        spans = [(off, on) for (_, off), (on, _) in zip(spans, spans[1:])] or [(0.0, spans[0][0] if spans else 0.0)]
    # a core reset stops the transmitter, and the stream resumes further along the generator's sequence
    asserted = [t for kind, level, t in logs.resets if kind in (0, 1) and level == 1]
    cuts = [(t, next((r for kind, level, r in logs.resets if kind in (0, 1) and level == 0 and r > t), math.inf)
             + 2 * SAMPLE_PERIOD) for t in asserted]
    judged = 0
    for on, off in spans:
        end = min(off, logs.finish or off)
        blocks = [b for b in logs.prbs_blocks if on + 6 * SAMPLE_PERIOD <= b[0] <= end
                  and not any(first <= b[0] <= last for first, last in cuts)]
        bad = [b for b in blocks if b[1] or b[2] or not b[3]]
        length = (end - on) / SAMPLE_PERIOD - sum(min(last, end) - max(first, on) for first, last in cuts
                                                  if first < end and last > on) / SAMPLE_PERIOD
        check.require(len(blocks) >= length - 8, f"BB_PATTERN from {on:.0f} ns: {len(blocks)} pattern blocks over "
                                                 f"{length:.0f} words")
        check.require(not bad, f"BB_PATTERN from {on:.0f} ns: {len(bad)} of {len(blocks)} blocks break the pattern, "
                               f"first at {bad[0][0] if bad else 0:.1f} ns")
        judged += len(blocks)
    clean = [b[0] for b in logs.prbs_blocks if not b[1] and not b[2] and b[3]
             and not any(on <= b[0] <= off + 2 * SAMPLE_PERIOD for on, off in spans)]
    runs = [t for k, t in enumerate(clean[2:], 2) if t - clean[k - 2] < 2.5 * SAMPLE_PERIOD]
    check.require(not runs, f"pattern on the baseband pins at {runs[0] if runs else 0:.0f} ns with BB_PATTERN clear")
    check.require(judged >= ctx.case.get("min_pattern_blocks", 100), f"only {judged} pattern blocks judged")
    check.note(f"{len(spans)} BB_PATTERN spans, {judged} blocks of 48 bits judged as PRBS-7 on all nine pairs")


def check_clean_card(check, ctx):
    """Between two marks every sample that the front end presents for the card, with the card valid, is the
    card's own stimulus or zero, so no pattern bit reaches the covariance or the outputs."""
    logs = ctx.logs
    planted = ctx.case.get("planted", False)
    item = ctx.case["clean_card"]
    card = "AB".index(item["card"])
    start, stop = logs.label_time(item["from"]), logs.label_time(item["to"])
    bank = slice(8 * card, 8 * card + 8)
    judged = zeros = 0
    for segment in ctx.segments:
        if segment.n0 is None:
            continue
        for h, i, mask, value, t in logs.data:
            if not (start <= t <= stop and segment.start <= t < segment.end) or not (mask >> (8 * card)) & 0xFF:
                continue
            n = segment.n0 + 16 * h + i
            samples = unpack_samples(value, ANTENNAS)[bank]
            own = ctx.pins[bank, n] if n < ctx.pins.shape[1] else None
            judged += 1
            if not samples.any():
                zeros += 1
                continue
            if planted or own is None or not np.array_equal(samples, own):
                check.fail(f"card {item['card']} presents a sample at hop {h} index {i} ({t:.0f} ns) that is "
                           f"neither its stimulus nor zero")
                break
    check.require(judged >= 16, f"only {judged} samples of card {item['card']} presented between the marks")
    check.note(f"card {item['card']}: {judged} samples presented between {item['from']} and {item['to']}, "
               f"{zeros} of them zero, the rest its stimulus")


def check_held_outputs(check, ctx):
    """Antennas of a data pair held invalid: out of every hop mask between two marks, and zero at the pins from
    when the filter banks hold none of their earlier samples to the last of those hops."""
    logs = ctx.logs
    planted = ctx.case.get("planted", False)
    item = ctx.case["held_antennas"]
    since, until = logs.label_time(item["from"]), logs.label_time(item["to"])
    antennas = item["antennas"]
    bits = sum(1 << a for a in antennas)
    masks = [(h, mask) for h, mask, t in logs.hops if since <= t < until]
    shown = [h for h, mask in masks if mask & bits]
    check.require(masks and not shown, f"antennas {antennas} valid in hops {shown[:4]} after {item['from']}")
    others = [h for h, mask in masks if (mask | bits) != 0xFFFF]
    check.require(len(others) < len(masks), "the other antennas never all valid after the mark")
    judged = 0
    segment = ctx.segments[-1] if ctx.segments else None
    if segment is not None and masks:
        settled = 16 * masks[0][0] + 4 * PROTOTYPE_DELAY
        for j, value in segment.received.items():
            if settled <= j < 16 * masks[-1][0] + PROTOTYPE_DELAY:
                judged += 1
                nonzero = value[antennas].any()
                if nonzero != planted:
                    check.fail(f"output sample {j}: antennas {antennas} {'nonzero' if nonzero else 'zero'}")
                    break
    check.require(judged >= 256, f"only {judged} output samples judged for the held antennas")
    check.note(f"antennas {antennas} invalid in {len(masks)} hops after {item['from']} and zero in {judged} "
               f"output samples")


LINK_STATES = ("DOWN", "RESTART", "LOCKING", "LOCKED", "READY", "PATTERN")


def link_state_at(logs, card, t):
    state = None
    for c, value, when in logs.link_states:
        if c == card and when <= t:
            state = value
    return state


def check_start_sweep(check, ctx):
    """Training starts whose request clock is swept across a card's way back to its pattern state (after a link
    reset or a clock return). A start taken while the supervisor is in PATTERN makes the card busy and counts
    as a start, and one taken in DOWN or RESTART is refused and counted in CNT_TRAIN_REFUSED. Points within two
    clocks of a state change are not judged."""
    for item in ctx.case["start_sweeps"]:
        judge_start_sweep(check, ctx, item)


def judge_start_sweep(check, ctx, item):
    logs = ctx.logs
    planted = ctx.case.get("planted", False)
    card = "AB".index(item["card"])
    judged = {"taken": 0, "refused": 0}
    points = []
    k = 0
    while labelled_times(logs, f"{item['prefix']}_{k}"):
        mark = labelled_times(logs, f"{item['prefix']}_{k}")[-1]
        status = logs.read_values(f"{item['prefix']}_status_{k}")
        refused = logs.read_values(f"{item['prefix']}_refused_{k}")
        starts = requests_after(logs, mark, 1, 0x13)
        k += 1
        if not check.require(status and refused and starts, f"{item['prefix']} point {k - 1}: reads or start request "
                                                            f"missing"):
            continue
        request = starts[0][3]
        busy, counted = bool(status[-1] >> 1 & 1), refused[-1]
        check.require(busy != bool(counted) and counted <= 1, f"{item['prefix']} point {k - 1}: TRAIN_STATUS "
                                                             f"{status[-1]:#010x} with {counted} refused starts")
        state = link_state_at(logs, card, request + CORE_PERIOD)
        changes = [when for c, _, when in logs.link_states if c == card and abs(when - request) < 3 * CORE_PERIOD]
        name = LINK_STATES[state] if state is not None else "unknown"
        points.append(f"{name}{'' if not changes else '~'}:{'taken' if busy else 'refused'}")
        if changes or state is None:
            continue
        want = (LINK_STATES[state] == "PATTERN") != planted
        judged["taken" if want else "refused"] += 1
        check.require(busy == want, f"{item['prefix']} point {k - 1}: start in {name} "
                                    f"{'taken' if busy else 'refused'}")
    check.note(f"{item['prefix']}: supervisor state at each start and its outcome (~ near a change, not judged): "
               + " ".join(points))
    check.require(all(n >= item.get("min_each", 2) for n in judged.values()),
                  f"{item['prefix']}: the sweep judged {judged['taken']} taken and {judged['refused']} refused starts")


# A delay command takes two rx clocks a tap moved and at most this many more for its two crossings.
DELAY_COMMAND_CLOCKS = 32


def check_delay_sweep(check, ctx):
    """LINK_DELAY_SET writes met by a stop of the card's clock, stepped from well before the write to well after
    it. Each point is judged from the core clocks, counted from the write's request clock, in which the clock
    stopped and the supervisor left PATTERN:
      left <= -2      TRAIN_STATUS reaches the register file's check two clocks late, so the write is rejected:
                      CNT_REJECTED counts once, IRQ_STATUS bit 5 is set, TRAIN_STATUS and PAIR keep their values;
      left -1 to 1    taken by the register file, but the training control sees the card out of PATTERN (taken
                      late): aborted, nothing committed;
      left 2          busy, and out of PATTERN before the command is sent: aborted;
      stopped <= 2    the command went to a card whose clock had stopped: aborted;
      stopped later than the command's moves and crossings take: done, the delay in PAIR and bit 6 set;
      in between      done or aborted, never neither.
    The supervisor returns to PATTERN after every point."""
    logs = ctx.logs
    planted = ctx.case.get("planted", False)
    item = ctx.case["delay_sweep"]
    card = "AB".index(item["card"])
    prefix = item["prefix"]
    status = logs.read_values(f"{prefix}_status_start")
    rejected = logs.read_values(f"{prefix}_rejected_start")
    pairs = logs.read_values(f"{prefix}_pairs_start")
    if not check.require(status and rejected and len(pairs) == 5, f"{prefix}: reads before the sweep missing"):
        return
    status, rejected = status[-1], rejected[-1]
    seen = {"rejected": [], "taken late": [], "aborted": [], "done": []}
    k = 0
    while labelled_times(logs, f"{prefix}_{k}"):
        mark = labelled_times(logs, f"{prefix}_{k}")[-1]
        name = f"{prefix} point {k}"
        got_status = logs.read_values(f"{prefix}_status_{k}")
        got_rejected = logs.read_values(f"{prefix}_rejected_{k}")
        got_irq = logs.read_values(f"{prefix}_irq_{k}")
        got_pairs = logs.read_values(f"{prefix}_pairs_{k}")
        back = logs.read_values(f"{prefix}_back_{k}")
        requests = requests_after(logs, mark, 1, 0x14)
        commits = [r for r in logs.regwrites if r[0] == 0x14 and r[5] > mark]
        stops = [t for t in labelled_times(logs, f"card_{item['card']}_0") if t >= mark]
        exits = [t for c, value, t in logs.link_states if c == card and t > mark and LINK_STATES[value] != "PATTERN"]
        k += 1
        if not check.require(got_status and got_rejected and got_irq and len(got_pairs) == 5 and requests
                             and commits and stops and exits, f"{name}: reads, write or clock stop missing"):
            break
        got_status, got_rejected, got_irq = got_status[-1], got_rejected[-1], got_irq[-1]
        check.require(LINK_STATES[link_state_at(logs, card, mark)] == "PATTERN", f"{name}: not in PATTERN at the start")
        returns = [t for c, value, t in logs.link_states
                   if c == card and t > exits[0] and LINK_STATES[value] == "PATTERN"]
        check.require(back and back[-1] >> (4 * card + 3) & 1 and returns,
                      f"{name}: the supervisor did not return to PATTERN after the clock came back")

        # the clocks that decide the point
        request = requests[0][3]
        commit = commits[0]
        check.require(abs(commit[5] - request - CORE_PERIOD) < 0.1,
                      f"{name}: write committed {(commit[5] - request) / CORE_PERIOD:.2f} clocks after its request")
        left = round((exits[0] - request) / CORE_PERIOD)
        stopped = (stops[0] - request) / CORE_PERIOD
        pair, delay = commit[1] >> 16 & 7, commit[1] & 0x7F
        moved = abs(delay - (pairs[pair] & 0x7F))
        if left <= -2:
            kind, outcomes = "rejected", {"rejected"}
        elif left <= 1:
            kind, outcomes = "taken late", {"neither" if planted else "aborted"}
        elif left == 2 or stopped <= 2:
            kind, outcomes = "aborted", {"aborted"}
        elif stopped > 2 * moved + DELAY_COMMAND_CLOCKS:
            kind, outcomes = "done", {"done"}
        else:
            kind, outcomes = "either", {"done", "aborted"}

        # what the registers show
        words = {"rejected": (status, rejected + 1, pairs),
                 "aborted": (status & ~0x3E | 0x20, rejected, pairs),
                 "neither": (status & ~0x3E, rejected, pairs),
                 "done": (status & ~0x3E | 0x44, rejected,
                          [w & ~0x7F | delay if p == pair else w for p, w in enumerate(pairs)])}
        got = (got_status, got_rejected, got_pairs)
        outcome = next((o for o in ("rejected", "aborted", "done", "neither") if words[o] == got), None)
        check.require(bool(commit[2]) == (kind == "rejected"),
                      f"{name}: the supervisor left PATTERN {left} clocks after the request clock and the register "
                      f"file {'rejected' if commit[2] else 'took'} the write")
        check.require(outcome in outcomes,
                      f"{name}: PATTERN left {left} and clock stopped {stopped:.1f} clocks after the request clock, "
                      f"TRAIN_STATUS {got_status:#010x}, CNT_REJECTED {got_rejected}, PAIR "
                      f"{[hex(w) for w in got_pairs]}: {outcome or 'no allowed outcome'}, "
                      f"{' or '.join(sorted(outcomes))} expected")
        check.require(bool(got_irq >> 5 & 1) == (outcome == "rejected"),
                      f"{name}: IRQ_STATUS {got_irq:#04x} after a write with outcome {outcome}")
        if outcome in outcomes and outcome in seen:
            seen["taken late" if kind == "taken late" else outcome].append((left, stopped))
        status, rejected, pairs = got_status, got_rejected, got_pairs

    spans = [f"{len(v)} {o} (PATTERN left {min(v)[0]} to {max(v)[0]}, clock stopped "
             f"{min(s for _, s in v):.1f} to {max(s for _, s in v):.1f})" for o, v in seen.items() if v]
    check.note(f"{prefix}: {k} writes, clocks counted from the request clock: " + ", ".join(spans))
    needed = item.get("min_each", 2)
    check.require(all(len(v) >= needed for v in seen.values()),
                  f"{prefix}: the sweep gave " + ", ".join(f"{len(v)} {o}" for o, v in seen.items())
                  + f", {needed} of each needed")


def check_untrained(check, ctx):
    """The untrained link really fails: its card presented damaged samples while valid before training."""
    for item in ctx.case["untrained"]:
        damaged = sum(s.untrained_damaged for s in ctx.segments)
        want = damaged + 1 if ctx.case.get("planted", False) else item.get("min_damaged", 1)
        check.note(f"card {item['card']} untrained: {damaged} damaged samples presented while valid")
        check.require(damaged >= want, f"card {item['card']} presented {damaged} damaged samples untrained, "
                                       f"{want} expected")


TRAINING_CHECKS = {
    "train_skew": [check_training, check_expected_reads],
    "train_skew_step12": [check_training, check_expected_reads],
    "train_skew_step35": [check_training, check_expected_reads],
    "train_skew_card_b": [check_training, check_expected_reads],
    "train_untrained_fails": [check_untrained, check_training, check_expected_reads],
    "train_error_rate": [check_training, check_error_rate, check_expected_reads],
    "train_narrow_eye": [check_training, check_held_outputs, check_expected_reads],
    "train_frame_fail": [check_training, check_expected_reads],
    "train_abort": [check_training, check_aborts, check_expected_reads],
    "train_refused": [check_training, check_expected_reads],
    "train_repeat": [check_training, check_expected_reads],
    "train_switch_order": [check_clean_card, check_training, check_expected_reads],
    "bb_pattern": [check_bb_pattern, check_expected_reads],
    "train_resets": [check_training, check_aborts, check_error_rate, check_untrained, check_reset_accesses,
                     check_expected_reads],
    "meet_train_start_busy": [check_training, check_expected_reads],
    "meet_train_same_write": [check_training, check_expected_reads],
    "meet_train_off_scan": [check_training, check_aborts, check_expected_reads],
    "meet_train_link_reset": [check_start_sweep, check_training, check_expected_reads],
    "meet_train_delay_set": [check_training, check_expected_reads],
    "meet_train_delay_clock_loss": [check_delay_sweep, check_expected_reads],
    "meet_train_counter_clear": [check_meetings, check_expected_reads],
    "meet_train_bb_pattern_reset": [check_core_reset_access, check_bb_pattern, check_expected_reads],
}
CHECKS.update(TRAINING_CHECKS)


for name in ("card_loss", "dead_window", "slot_reassign"):
    CHECKS[name].append(check_expected_fresh)
for checks in CHECKS.values():
    checks += [check_fresh_rule, check_rtl_fresh, check_rtl_shift]
# checks that read the RTL's internal probes, which a netlist run does not have
PROBE_CHECKS = (check_rtl_fresh, check_rtl_shift)


class Context:
    pass


PLANTS = ("sample", "latency", "read", "short", "meet", "meeting")


def plant_fault(plant, logs, case):
    """Bad inputs that every check must catch: an expected sample, the latency, an expected read, a short output."""
    if plant == "short":
        del logs.outputs[-100:]
    elif plant == "read":
        for label, value in list(case.get("expect_reads", {}).items())[:1]:
            case["expect_reads"][label] = f"{int(value if isinstance(value, str) else value[0], 16) ^ 1:08X}"
    elif plant == "meet":
        # Meeting checks turn their expected outcome around, and register
        # writes named by the case reach the model one window late.
        case["planted"] = True
        shifted = {int(address, 16) for address in case.get("plant_late_writes", [])}
        length = case.get("window_hops", 64)
        logs.regwrites = [(a, v, r, h + length, w + 1, t) if a in shifted else (a, v, r, h, w, t)
                          for a, v, r, h, w, t in logs.regwrites]


def analyse(name, case, run, pins, frame_flips, standin, plant=None, segmenter=None, probes=True):
    check = Check(name)
    logs = Logs(run)
    renumber_hops(logs)
    plant_fault(plant, logs, case)
    for line in logs.errors[:5]:
        check.fail("testbench: " + line.split(" ", 2)[2])
    if logs.timeout is not None:
        check.fail(f"simulation time-out at {logs.timeout / 1000:.0f} us")
    if logs.finish is None:
        check.fail("testbench did not finish")
    check.note(f"{len(logs.outputs)} baseband words, {len(logs.bad)} without a frame word")

    if segmenter is None:
        segments = build_segments(logs, check)
        check.require(segments, "the core never aligned")
        run_model(check, logs, segments, pins, case, standin)
    else:
        segments = segmenter(check, logs, pins, case)
    if plant == "sample":
        for segment in segments:
            if segment.result is not None:
                segment.result = segment.result.copy()
                segment.result[3, segment.result.shape[1] // 2, 0] ^= 1
    compare_outputs(check, logs, segments, case, standin)
    check_latency(check, segments, case, LATENCY_CLOCKS + (2 if plant == "latency" else 0))
    summary_reads(check, logs)

    ctx = Context()
    ctx.case, ctx.logs, ctx.segments, ctx.pins, ctx.frame_flips = case, logs, segments, pins, frame_flips
    check.context = ctx
    ctx.plant = plant
    expectations = sorted(key for key in case if key.startswith("expect"))
    if not standin and name not in CHECKS and expectations:
        check.fail(f"no checks registered for this case, so {', '.join(expectations)} would go unchecked")
    for function in ([] if standin else CHECKS.get(name, [])):
        if not probes and function in PROBE_CHECKS:
            continue
        try:
            function(check, ctx)
        except (KeyError, IndexError, ValueError) as error:
            check.fail(f"{function.__name__} could not run: {error}")
    compared = sum(s.compared for s in segments)
    check.note(f"{len(segments)} alignments, {compared} output samples compared bit for bit")
    check.require(compared >= case.get("min_compared", 1000), f"only {compared} output samples compared")
    return check


def load_case(name):
    path = CASES / f"top_{name}.json"
    if not path.is_file():
        raise FileNotFoundError(f"no test description {path.relative_to(ROOT)}")
    return json.loads(path.read_text())


def run_test(name, binary, standin, wall_limit, plant=None, coverage=None, segmenter=None, runs=None, probes=True):
    check = Check(name)
    started = time.time()
    try:
        case = load_case(name)
        run = (runs or BUILD / "runs") / name
        shutil.rmtree(run, ignore_errors=True)
        run.mkdir(parents=True)
        pins, frame_flips = write_stimulus(run, case)
        (run / "commands.txt").write_text(expand_commands(case))
        arguments = [str(binary), f"+run={run}", f"+limit_us={case.get('limit_us', 2000)}",
                     f"+delayf_step_ps={case.get('delayf_step_ps', 25)}",
                     f"+capture_setup_ps={case.get('capture_setup_ps', CAPTURE_SETUP_PS)}",
                     f"+capture_hold_ps={case.get('capture_hold_ps', CAPTURE_HOLD_PS)}"]
        for card, amplitude in zip("ab", case.get("wander_ns", [])):
            arguments.append(f"+wander_{card}_ns={amplitude}")
        if coverage is not None:
            data = coverage / f"{name}.dat"
            data.unlink(missing_ok=True)
            arguments.append(f"+verilator+coverage+file+{data}")
        with open(run / "sim.log", "w") as handle:
            result = subprocess.run(arguments, cwd=run, stdout=handle, stderr=subprocess.STDOUT, timeout=wall_limit)
        check = analyse(name, case, run, pins, frame_flips, standin, plant, segmenter, probes)
        if result.returncode != 0:
            tail = [line for line in (run / "sim.log").read_text().splitlines() if line.strip()][-3:]
            check.fail(f"simulation exit status {result.returncode}: " + " | ".join(tail))
    except subprocess.TimeoutExpired:
        check.fail(f"simulation ran past {wall_limit} s of wall time")
    except Exception as error:  # a check that cannot run is a failure
        check.fail(f"{type(error).__name__}: {error}")
    check.seconds = time.time() - started
    return check


def report(check):
    status = "PASS" if not check.failures else "FAIL"
    lines = [f"{status} {check.name} ({check.seconds:.0f} s)"]
    lines += [f"    {note}" for note in check.notes]
    lines += [f"    FAIL: {failure}" for failure in check.failures[:12]]
    if len(check.failures) > 12:
        lines.append(f"    ... {len(check.failures) - 12} more")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tests", nargs="*", help="test names (default: the CI set)")
    parser.add_argument("--all", action="store_true", help="every test in tests/cases")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--standin", action="store_true",
                        help="build with the delay-line stand-in top of build/tb_top/standin and expect y[j] = x[j - 127]")
    parser.add_argument("--substitute", type=pathlib.Path,
                        help="replace sources by file name from this folder (results do not count)")
    parser.add_argument("--wall-limit", type=int, default=900, help="seconds of wall time per simulation")
    parser.add_argument("--plant", choices=PLANTS, help="plant a bad expectation to show the checks fail")
    parser.add_argument("--coverage", type=pathlib.Path, metavar="DIR",
                        help="build with line coverage in its own folder and write each test's data to DIR/NAME.dat")
    args = parser.parse_args()

    every = sorted(p.stem[len("top_"):] for p in CASES.glob("top_*.json"))
    ci = [name for name in every if load_case(name).get("ci", False)]
    tests = args.tests or (every if args.all else ci)
    if not tests:
        print("no tests selected")
        print("0 passed, 1 failed")
        return 1

    substitute = BUILD / "standin" if args.standin else args.substitute
    if substitute is not None:
        substitute = substitute.resolve()
        print("sources substituted from " + str(substitute) + ": "
              + ", ".join(sorted(p.name for p in substitute.glob("*.sv"))))
    if args.coverage is not None:
        args.coverage = args.coverage.resolve()
        args.coverage.mkdir(parents=True, exist_ok=True)
    binary, error = build(substitute, coverage=args.coverage is not None)
    if binary is None:
        for name in tests:
            print(f"FAIL {name}: {error}")
        print(f"0 passed, {len(tests)} failed")
        return 1

    results = []
    with concurrent.futures.ProcessPoolExecutor(max_workers=max(1, min(4, args.jobs))) as pool:
        futures = {pool.submit(run_test, name, binary, args.standin, args.wall_limit, args.plant, args.coverage): name
                   for name in tests}
        for future in concurrent.futures.as_completed(futures):
            check = future.result()
            print(report(check), flush=True)
            results.append(check)
    passed = sum(1 for c in results if not c.failures)
    if substitute is not None:
        print("these results used substituted sources")
    if args.plant:
        print(f"a bad expectation was planted ({args.plant})")
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
