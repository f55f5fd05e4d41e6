#!/usr/bin/env python3
"""Stimulus and expected readout for the covariance accumulator testbench."""
import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from nuller import covariance  # noqa: E402
from nuller.params import (ANTENNAS, BANDS, BAND_BITS, CLOCKS_PER_HOP, COV_LANES, ENTRIES,  # noqa: E402
                           FORGET_SHIFT_DEFAULT, ITER_DEFAULT, READOUT_HOPS, SLOTS, window_min)

WINDOW = 67
LEAD_HOPS = 3
KICK_CLOCK = 40
TAIL_HOPS = READOUT_HOPS + 3
ACC_MASK = (1 << 48) - 1
LIMIT = 1 << (BAND_BITS - 1)

# A preset is written into the banks during a longer gap before the boundary
# hop, after the last write of the ending window has left the lane pipelines.
PRESET_GAP = 128

# readout handshake per hop
READY_ALWAYS, READY_RANDOM, READY_NEVER = 0, 1, 2

# expected window tags
MUST, PREFIX, TIMED = 0, 1, 2

CARD_B = 0xFF00
# full-scale band sample per antenna: card A at (-2**17, -2**17), card B at (2**17 - 1, 2**17 - 1)
SIGNS = [1 if a < 8 else -1 for a in range(ANTENNAS)]


def upper_bound(shift):
    return ((1 << 35) + 1 << shift) - 1


def pack_vector(x):
    """x[16, 2] -> 576-bit band vector, antenna a in bits 36a + 35 to 36a."""
    word = 0
    for a in range(ANTENNAS):
        re, im = (int(v) & ((1 << BAND_BITS) - 1) for v in x[a])
        word |= ((re << BAND_BITS) | im) << (2 * BAND_BITS * a)
    return word


def header_word(iterations, number, mask, used, new, band):
    slots = 0
    for s in range(SLOTS):
        slots |= ((int(used[s]) << 6) | (int(new[s]) << 5) | band[s]) << (7 * s)
    return (1 << 107) | (iterations << 88) | (number << 72) | (mask << 56) | slots


def entry_word(slot, entry, value):
    re, im = (int(v) & ACC_MASK for v in value)
    return (slot << 104) | (entry << 96) | (re << 48) | im


def near_bound(rng, shift):
    """A slot at the edges of the specification's range for full-scale samples of SIGNS.

    Entries between antennas of one card hold the upper bound in the real
    part, entries across the cards the lower bound, and imaginary parts are
    spread over the whole range.
    """
    R = np.zeros((ENTRIES, 2), dtype=np.int64)
    for e in range(ENTRIES):
        i, j = covariance.ROWS[e], covariance.COLUMNS[e]
        R[e, 0] = upper_bound(shift) if SIGNS[i] == SIGNS[j] else -(1 << (35 + shift))
        R[e, 1] = 0 if i == j else rng.integers(-(1 << (35 + shift)), upper_bound(shift) + 1)
    return R


class Plan:
    """Window table: slots, bands, masks, shifts, presets, handshake and eigen resets per window.

    fresh lists the slots that the specification makes fresh in each window,
    which the generator checks against the model before writing any file.
    """

    def __init__(self):
        base = list(range(10, 18))
        edge = [10, 0, 12, 31, 3, 15, 16, 17]
        wide = [21, 22, 23, 24, 25, 26, 27, 28]
        self.windows = [
            # eight adjacent used slots, all fresh after reset
            dict(band=base, used=[1] * 8, forget=9, fresh=range(8)),
            # two slots reassigned, one goes unused, antenna 11 drops for 20 hops;
            # shift from 9 to 1
            dict(band=[10, 11, 12, 20, 3, 15, 16, 17], used=[1, 1, 1, 1, 1, 0, 1, 1],
                 drop={11: range(20, 40)}, ready=READY_RANDOM, forget=1, fresh=[3, 4]),
            # antenna 11 back at the boundary hop, so slot 6 is fresh although it
            # keeps band 16; card B drops at hop 50 and is still out at the next
            # boundary
            dict(band=edge, used=[0, 1, 0, 1, 0, 0, 1, 0], forget=9,
                 drop={a: range(50, WINDOW) for a in range(8, 16)}, fresh=[1, 3, 6]),
            # card B returns at hop 10, which makes nothing fresh; slot 5 newly
            # used with the band it held unused; shift from 9 to 11
            dict(band=edge, used=[0, 1, 0, 1, 0, 1, 1, 0], forget=11,
                 drop={a: range(0, 10) for a in range(8, 16)}, fresh=[5]),
            # card B back in the boundary mask
            dict(band=[5, 6, 7, 8, 9, 1, 2, 30], used=[1] * 8, forget=9, fresh=range(8)),
            # readout of the previous window blocked for the whole window;
            # antenna 2 drops at the boundary hop, which makes nothing fresh
            dict(band=[5, 6, 7, 8, 9, 1, 2, 30], used=[1] * 8, ready=READY_NEVER,
                 full_scale="random", forget=9, drop={2: range(WINDOW)}, fresh=[]),
            # full readout of eight slots while eight slots accumulate
            dict(band=wide, used=[1] * 8, forget=11, fresh=range(8)),
            # eigen reset with the first hop_ready, so the readout is lost
            dict(band=wide, used=[1, 1, 1, 1, 1, 1, 1, 0], ready=READY_RANDOM,
                 eig_reset=[(0, 0)], forget=11, fresh=[]),
            # window too short for five iterations, so no readout; eigen reset in
            # the clock before the next window, which keeps the next readout
            dict(band=wide, used=[1] * 8, iterations=5, forget=11, fresh=[7],
                 eig_reset=[(WINDOW - 1, CLOCKS_PER_HOP - 1)]),
            # slot 7 reassigned; every slot preset near the bound at the end
            dict(band=[4, 22, 23, 24, 25, 26, 27, 29], used=[0, 1, 1, 1, 1, 1, 1, 1],
                 iterations=3, forget=11, fresh=[7], preset=range(8)),
            # at the bound with full-scale samples; slot 0 newly used ignores its preset
            dict(band=[4, 22, 23, 24, 25, 26, 27, 29], used=[1] * 8,
                 full_scale="bound", forget=11, fresh=[0]),
            # shift from 11 to 1 at the bound
            dict(band=[4, 22, 23, 24, 25, 26, 27, 29], used=[1] * 8,
                 full_scale="bound", forget=1, fresh=[]),
            # and back to 11
            dict(band=[4, 22, 23, 24, 25, 26, 27, 29], used=[1] * 8,
                 full_scale="bound", forget=11, fresh=[]),
            # antenna 5 is out in the last hop alone
            dict(band=[4, 22, 23, 14, 25, 26, 27, 29], used=[1, 1, 1, 1, 0, 1, 1, 1],
                 forget=9, drop={5: [WINDOW - 1]}, fresh=[3]),
            # antenna 5 back, so every used slot is fresh; eigen reset in the
            # middle of the readout of the previous window
            dict(band=[4, 22, 23, 14, 25, 26, 27, 29], used=[1, 1, 1, 1, 0, 1, 1, 1],
                 forget=9, eig_reset=[(6, 76)], fresh=[0, 1, 2, 3, 5, 6, 7]),
            # no slot in use, so the readout is a header alone
            dict(band=[0] * 8, used=[0] * 8, forget=9, fresh=[]),
        ]


def build(seed):
    rng = np.random.default_rng(seed)
    plan = Plan().windows
    hops = []

    # hops before the first window start: no readout may come from them
    for h in range(LEAD_HOPS):
        hops.append(dict(first=0, last=int(h == LEAD_HOPS - 1), number=0xFFFF,
                         window=None, band=[0] * 8, used=[1] * 8, new=[0] * 8,
                         mask=0xFFFF, ready=READY_ALWAYS, eig_reset=0,
                         iterations=ITER_DEFAULT, forget=FORGET_SHIFT_DEFAULT, gap=0))

    for k, win in enumerate(plan):
        prev = plan[k - 1] if k else None
        new = [int(not prev or not prev["used"][s] or prev["band"][s] != win["band"][s])
               for s in range(SLOTS)]
        for h in range(WINDOW):
            mask = 0xFFFF
            for antenna, span in win.get("drop", {}).items():
                if h in span:
                    mask &= ~(1 << antenna)
            # eigen reset field: clock after hop_ready plus one, 0 for none
            reset = 0
            for hop, clock in win.get("eig_reset", []):
                if hop == h:
                    reset = clock + 1
            gap = PRESET_GAP if h == 0 and prev and prev.get("preset") else 0
            hops.append(dict(first=int(h == 0), last=int(h == WINDOW - 1), number=k,
                             window=k, band=win["band"], used=win["used"], new=new,
                             mask=mask, ready=win.get("ready", READY_ALWAYS),
                             eig_reset=reset, full_scale=win.get("full_scale", False),
                             iterations=win.get("iterations", ITER_DEFAULT),
                             forget=win["forget"], gap=gap))

    # first hops of one more window so that the last readout completes
    tail = len(plan)
    for h in range(TAIL_HOPS):
        hops.append(dict(first=int(h == 0), last=0, number=tail, window=tail,
                         band=[0] * 8, used=[0] * 8, new=[1] * 8, mask=0xFFFF,
                         ready=READY_ALWAYS, eig_reset=0, iterations=ITER_DEFAULT,
                         forget=FORGET_SHIFT_DEFAULT, gap=0))

    # band samples, invalid antennas already zero
    for hop in hops:
        if hop.get("full_scale") == "bound":
            x = np.empty((ANTENNAS, BANDS, 2), dtype=np.int64)
            for a in range(ANTENNAS):
                x[a] = -LIMIT if SIGNS[a] > 0 else LIMIT - 1
        elif hop.get("full_scale"):
            x = rng.choice([-LIMIT, LIMIT - 1, -LIMIT + 1], size=(ANTENNAS, BANDS, 2))
        else:
            x = rng.integers(-LIMIT, LIMIT, size=(ANTENNAS, BANDS, 2))
        for a in range(ANTENNAS):
            if not (hop["mask"] >> a) & 1:
                x[a] = 0
        hop["x"] = x.astype(np.int64)

    # preset slots near the specification's bound
    presets = {}
    for k, win in enumerate(plan):
        for s in win.get("preset", {}):
            presets[(k, s)] = near_bound(rng, win["forget"])
    return plan, hops, presets


def wrong(shift):
    return shift - 1 if shift > 1 else 2


def expected(plan, hops, presets, wrong_shift=False):
    """Readout words of every finished window in order, with their tags."""
    model = covariance.Covariance()
    finished = {}
    for hop in hops:
        if hop["window"] is None:
            continue
        k = hop["window"]
        R = model.update(hop["x"], hop["band"], hop["used"], hop["mask"], hop["first"],
                         shift=wrong(hop["forget"]) if wrong_shift else hop["forget"])
        if hop["first"] and k < len(plan):
            fresh = [s for s in range(SLOTS) if model.fresh[s]]
            if fresh != list(plan[k]["fresh"]):
                raise SystemExit(f"window {k}: model makes slots {fresh} fresh, the plan {list(plan[k]['fresh'])}")
        if hop["last"]:
            R = np.array(R, dtype=np.int64)
            mask = covariance.mask_bits(model.mask)
            preset = [s for (w, s) in presets if w == k]
            if preset:
                for s in preset:
                    R[s] = presets[(k, s)]
                model.preset(R, hop["band"], hop["used"], mask)
            finished[k] = (R, mask, hop)

    # fate of the readout of window k, which runs during window k + 1
    lines = []
    starts = dones = 0
    error_window = None
    for k in range(len(plan)):
        R, mask, hop = finished[k]
        reader = plan[k + 1] if k + 1 < len(plan) else {}
        iterations = reader.get("iterations", ITER_DEFAULT)
        resets = reader.get("eig_reset", [])
        if WINDOW < window_min(iterations):
            continue
        if any(h == 0 and clock <= KICK_CLOCK for h, clock in resets):
            continue
        if resets:
            tag = PREFIX
        elif reader.get("ready") == READY_NEVER:
            tag = PREFIX
            error_window = k + 2
        elif reader.get("ready", READY_ALWAYS) == READY_ALWAYS:
            tag = TIMED
        else:
            tag = MUST
        starts += 1
        dones += tag != PREFIX
        lines.append((tag, header_word(iterations, k, mask, hop["used"], hop["new"],
                                       hop["band"])))
        for s in range(SLOTS):
            if hop["used"][s]:
                for e in range(ENTRIES):
                    lines.append((tag, entry_word(s, e, R[s, e])))
    return lines, starts, dones, error_window


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "build/cov"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one bit of one expected entry, to see the testbench fail")
    parser.add_argument("--wrong-shift", action="store_true",
                        help="expect every window with its shift off by one, to see the testbench fail")
    args = parser.parse_args()

    plan, hops, presets = build(args.seed)
    lines, starts, dones, error_window = expected(plan, hops, presets, args.wrong_shift)
    if args.corrupt:
        tag, word = lines[500]
        lines[500] = (tag, word ^ (1 << 30))

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    error_hop = None
    if error_window is not None:
        error_hop = next(i for i, hop in enumerate(hops) if hop["window"] == error_window)

    preset_hops = {}
    for i, hop in enumerate(hops):
        if hop["gap"]:
            preset_hops[hop["window"] - 1] = i

    with open(out / "hops.hex", "w") as f:
        f.write(f"{len(hops):x}\n")
        for i, hop in enumerate(hops):
            used = sum(int(u) << s for s, u in enumerate(hop["used"]))
            new = sum(int(n) << s for s, n in enumerate(hop["new"]))
            band = sum(b << (5 * s) for s, b in enumerate(hop["band"]))
            error = int(error_hop is not None and i >= error_hop)
            f.write(f"{i:x} {hop['mask']:x} {hop['first']:x} {hop['last']:x} "
                    f"{hop['number']:x} {used:x} {new:x} {band:x} {hop['ready']:x} "
                    f"{hop['eig_reset']:x} {error:x} {hop['iterations']:x} {WINDOW:x} "
                    f"{hop['forget']:x} {hop['gap']:x}\n")

    # bank words to write before a hop: hop, lane, address, re, im
    with open(out / "preset.hex", "w") as f:
        f.write(f"{len(presets) * ENTRIES:x}\n")
        for (k, s), R in sorted(presets.items()):
            for e in range(ENTRIES):
                re, im = (int(v) & ACC_MASK for v in R[e])
                f.write(f"{preset_hops[k]:x} {e % COV_LANES:x} {covariance.address(s, e, k % 2):x} "
                        f"{re:012x} {im:012x}\n")

    with open(out / "vectors.hex", "w") as f:
        for hop in hops:
            for b in range(BANDS):
                f.write(f"{pack_vector(hop['x'][:, b, :]):0144x}\n")

    with open(out / "expected.hex", "w") as f:
        f.write(f"{len(lines):x} {starts:x} {dones:x}\n")
        for tag, word in lines:
            f.write(f"{tag:x} {word:027x}\n")

    print(f"{len(hops)} hops, {len(lines)} expected words, {starts} readouts, "
          f"{dones} complete, error from hop {error_hop}, {len(presets)} slots preset")


if __name__ == "__main__":
    main()
