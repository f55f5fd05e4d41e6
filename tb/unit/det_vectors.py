#!/usr/bin/env python3
"""Stimulus and expected window control for the band detector testbench, from the model."""
import argparse
import pathlib
import sys
from dataclasses import dataclass, replace

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from nuller.detector import Decision, band_power, decide  # noqa: E402
from nuller.params import (ANTENNAS, BANDS, FLOOR_RANK_DEFAULT, FORGET_SHIFT_DEFAULT,  # noqa: E402
                           SLOTS, THRESH_OFF_DEFAULT, THRESH_ON_DEFAULT)


@dataclass
class Config:
    """The register fields the detector reads, as in the datapath model."""
    window_hops: int
    iterations: int
    thresh_on: int = THRESH_ON_DEFAULT
    thresh_off: int = THRESH_OFF_DEFAULT
    floor_rank: int = FLOOR_RANK_DEFAULT
    force_on: int = 0
    force_off: int = 0
    forget_shift: int = FORGET_SHIFT_DEFAULT


def word(re, im):
    return ((int(re) & 0x3FFFF) << 18) | (int(im) & 0x3FFFF)


def bits(*bands):
    return sum(1 << b for b in bands)


def hop_bands(rng, levels, mask=0xFFFF, noise=40.0):
    """X[16, 32, 2]: noise everywhere plus a tone of the given level in some bands."""
    X = rng.normal(0, noise, (ANTENNAS, BANDS, 2))
    for band, level in levels.items():
        phase = rng.uniform(-np.pi, np.pi, ANTENNAS)
        X[:, band, 0] += level * np.cos(phase)
        X[:, band, 1] += level * np.sin(phase)
    X = np.clip(np.round(X), -2**17, 2**17 - 1).astype(np.int64)
    X[[a for a in range(ANTENNAS) if not (mask >> a) & 1]] = 0
    return X


def scenario(seed):
    """Hops of band vectors and register writes (hop, field, value)."""
    rng = np.random.default_rng(seed)
    hops, events = [], []
    adjacent = {b: 3000.0 for b in range(4, 12)}

    def run(count, levels, **kw):
        for _ in range(count):
            hops.append(hop_bands(rng, levels, **kw))

    # Window 0 from zero energies: nine forced bands, one of them also forced
    # off, so 1, 2 and 4 to 9 take the slots by band number and 10 is
    # unslotted. The overrides are released for window 1, where 4 to 9 keep
    # their slots as threshold holders.
    events += [(0, "force_on", bits(*range(1, 11))), (0, "force_off", bits(3)),
               (1, "force_on", 0), (1, "force_off", 0)]

    # eight adjacent bands, then band 7 leaves and band 20 takes its slot
    run(40, adjacent)
    moved = dict(adjacent)
    del moved[7]
    moved[20] = 2500.0
    run(32, moved)

    # a ninth band, weaker than the eight holders
    ninth = dict(moved)
    ninth[25] = 1500.0
    run(32, ninth)

    # force band 30 on, which outranks the holders, then force band 5 off, and a
    # longer window from the next boundary
    events += [(len(hops) + 2, "force_on", 1 << 30), (len(hops) + 20, "force_off", 1 << 5),
               (len(hops) + 21, "window_hops", 24)]
    run(56, ninth)

    # hysteresis: band 9 falls between the two thresholds and stays flagged,
    # band 27 comes up to the same level and is not flagged
    between = dict(ninth)
    between[9] = 120.0
    between[27] = 120.0
    events += [(len(hops) + 1, "force_on", 0), (len(hops) + 1, "force_off", 0)]
    run(48, between, mask=0x7FFF)

    # equal energies: identical tones in many bands, a higher floor rank, shorter window
    events += [(len(hops) + 1, "floor_rank", 12), (len(hops) + 1, "thresh_on", 40),
               (len(hops) + 4, "window_hops", 16), (len(hops) + 4, "iterations", 2),
               (len(hops) + 4, "forget_shift", 4)]
    for _ in range(40):
        X = hop_bands(rng, {}, noise=0.0)
        tone = hop_bands(rng, {0: 900.0}, noise=0.0)[:, 0]
        for b in (1, 3, 8, 13, 14, 21, 22, 29, 30, 31):
            X[:, b] = tone
        hops.append(X)

    # Ranking past eight candidates, on 8-hop windows from hop 256. A stretch
    # starts two hops before a boundary, so the run of the decision at its end
    # covers it exactly, and its writes land on its fourth hop.
    def stretch(levels, windows=1, copies=(), **writes):
        events.extend((len(hops) + 3, name, value) for name, value in writes.items())
        for _ in range(8 * windows):
            X = hop_bands(rng, levels)
            for source, bands in copies:
                X[:, list(bands)] = X[:, [source]]
            hops.append(X)

    # exactly eight candidates: forced bands 0 and 1 with noise only, six by threshold
    holders = {2: 3000.0, 6: 2800.0, 10: 2600.0, 14: 2400.0, 18: 2200.0, 22: 2000.0}
    events += [(len(hops) + 1, "window_hops", 8), (len(hops) + 1, "floor_rank", FLOOR_RANK_DEFAULT),
               (len(hops) + 1, "thresh_on", THRESH_ON_DEFAULT), (len(hops) + 1, "force_on", bits(0, 1)),
               (len(hops) + 1, "forget_shift", 11)]
    run(6, holders)
    stretch(holders, windows=2)

    # Ten forced bands: holders 1, 6 and 14 stay ahead of seven new ones that
    # are all stronger. Bands 5, 9 and 13 have equal energies across the cut, so
    # 13 goes out with 11. Band 0 and the threshold holders free five slots,
    # which the new forced bands take in rank order at the same boundary, and
    # new band 26, the strongest of all, is unslotted. In the second window
    # all eight slots are forced holders and 13 and 11 stay out.
    forced = dict(holders)
    forced.update({26: 6000.0, 3: 5000.0, 15: 5000.0, 7: 4500.0, 5: 4000.0, 11: 3000.0})
    tie = (5, (9, 13))
    stretch(forced, windows=2, copies=[tie], force_on=bits(1, 6, 14, 3, 5, 7, 9, 11, 13, 15))

    # Forced and threshold holders mixed: 3 and 15 stay forced, 7 is forced off
    # and 1 falls away. New bands 4 and 8 tie with holders 5 and 9, and 4 takes
    # the last slot from 8 and 13.
    stretch(forced, copies=[(5, (4, 8, 9, 13))], force_on=bits(3, 15), force_off=bits(7))

    # everything released and nothing above threshold
    stretch({}, force_on=0, force_off=0)

    # Rank classes that start or end at the eighth rank. Each stretch sets up
    # the holders of the next. The bands of a lower class are mostly stronger
    # than those above it, so the class order and not the energy makes the cut.
    others = {24: 5000.0, 25: 5200.0, 26: 5400.0}
    stretch({20: 2000.0, 21: 2100.0, 22: 2200.0, 23: 2300.0})

    # eight forced bands, none holding, ahead of four holders and two others
    stretch({20: 2000.0, 21: 2100.0, 22: 2200.0, 23: 2300.0, 24: 5000.0, 25: 5200.0},
            force_on=bits(*range(8)))

    # the eight forced holders, then forced 8 and 9 at the eighth rank
    stretch({8: 3000.0, 9: 3100.0, 24: 5000.0, 25: 5200.0}, force_on=bits(*range(10)))

    # five forced holders, forced 10 and 11, holder 7 at the eighth rank, others out
    stretch({7: 1500.0, **others}, force_on=bits(0, 1, 2, 3, 4, 10, 11))

    # eight holders and no forced band ahead of stronger others
    holding = {0: 1000.0, 1: 1100.0, 2: 1200.0, 3: 1300.0, 4: 1400.0, 7: 1500.0, 10: 1600.0, 11: 1700.0}
    stretch({**holding, 24: 5000.0, 25: 5200.0}, force_on=0)

    # forced and holders nine: holder 1, the weakest, goes out at the ninth rank
    del holding[0]
    stretch({**holding, 24: 5000.0}, force_on=bits(0, 12))

    # forced and holders seven: others take the eighth rank and lose the ninth
    del holding[1], holding[11]
    stretch({**holding, **others}, force_on=bits(0, 13))

    # forced and holders eight, forced 0 and 2 holding, 14 and 15 new
    stretch({3: 1300.0, 4: 1400.0, 7: 1500.0, 10: 1600.0, 24: 5000.0, 25: 5200.0},
            force_on=bits(0, 2, 14, 15))

    # nine forced with three holders, so new forced band 16 goes out at the ninth rank
    forced_new = {b: 2000.0 + 100.0 * (b - 16) for b in range(16, 22)}
    stretch({**forced_new, 4: 3000.0, 7: 3100.0, 24: 5000.0}, force_on=bits(0, 2, 3, *forced_new))

    # the same walk short of eight: seven candidates, then five
    stretch({20: 2400.0, 21: 2500.0, 24: 5000.0}, force_on=bits(0, 2, 22, 23))
    stretch({21: 2500.0, 23: 2300.0, 26: 5400.0}, force_on=bits(0, 27))
    run(3, {})
    return hops, events


def expected(hops, events, config):
    """The model's window control for every hop, as the datapath drives the detector."""
    registers = replace(config)
    pending = sorted(events)
    energy = np.zeros((len(hops), BANDS), dtype=np.int64)
    state = Decision()
    flagged_before = 0
    window_start, window_number, next_start = None, -1, 0
    per_hop, decisions, config_rows, settings = [], [], [], []
    boundaries = []
    for h, X in enumerate(hops):
        while pending and pending[0][0] <= h:
            _, name, value = pending.pop(0)
            setattr(registers, name, value)
        config_rows.append(replace(registers))
        if h == next_start:
            sampled = replace(registers)
            if window_start is None:
                run_energy = [0] * BANDS
            else:
                run_energy = [int(e) for e in
                              energy[max(0, window_start - 2):max(0, h - 2)].sum(axis=0)]
            flagged_before = state.candidates
            state = decide(run_energy, state, sampled)
            window_start, window_number = h, window_number + 1
            length = sampled.window_hops
            iterations = sampled.iterations
            forget = sampled.forget_shift
            next_start = h + length
            boundaries.append(h)
            decisions.append(state)
            settings.append(sampled)
        energy[h] = band_power(X)
        slots = state.slots
        first = h == window_start
        per_hop.append(dict(
            number=window_number, first=first, last=h == next_start - 1,
            used=sum(1 << s for s in range(SLOTS) if slots.used[s]),
            new=sum(1 << s for s in range(SLOTS) if slots.new[s]),
            band=sum(slots.band[s] << (5 * s) for s in range(SLOTS)),
            flagged=state.candidates, unslotted=state.unslotted, iterations=iterations,
            forget=forget,
            unslotted_event=first and state.unslotted != 0,
            new_band_event=first and (state.candidates & ~flagged_before) != 0))

    # thresholds, ranks and forces are taken when the decision starts, two hops
    # before the boundary, so no such write may fall on the last three hops.
    # Window 0 takes those in force when hop 0 enters, which are hop 0's row.
    for h, name, _ in events:
        if name in ("thresh_on", "thresh_off", "floor_rank", "force_on", "force_off"):
            assert not any(b - 2 <= h <= b for b in boundaries[1:]), (h, name)
    return per_hop, decisions, config_rows, settings


def coverage(decisions, settings):
    """How often the model's decisions reach each ranking case around the eighth rank."""
    cases = dict.fromkeys(["eight candidates exactly", "forced holder kept over a stronger new forced band",
                           "threshold holder displaced", "equal energies across the cut",
                           "slot freed and retaken", "eight forced, then holders and others",
                           "eight forced holders, then forced", "forced and holders eight, then others",
                           "eight holders and none forced, then others", "forced across the cut",
                           "holders across the cut", "others across the cut",
                           "every class short of eight"], 0)
    previous = Decision()
    for d, c in zip(decisions, settings):
        forced = lambda b: (c.force_on >> b) & 1 and not (c.force_off >> b) & 1
        held = lambda b: previous.slots.holder(b) is not None
        out = [b for b in range(BANDS) if (d.unslotted >> b) & 1]
        kept = [b for b in range(BANDS) if (d.candidates >> b) & 1 and b not in out]
        cases["eight candidates exactly"] += bin(d.candidates).count("1") == SLOTS

        # class sizes in rank order: forced holders, other forced, other holders, the rest
        sizes = [0] * 4
        for b in kept + out:
            sizes[2 * (not forced(b)) + (not held(b))] += 1
        forced_held, forced_new, holders, rest = sizes
        forced_all, ahead = forced_held + forced_new, forced_held + forced_new + holders
        cases["eight forced, then holders and others"] += forced_all == SLOTS and holders > 0 and rest > 0
        cases["eight forced holders, then forced"] += forced_held == SLOTS and forced_new > 0
        cases["forced and holders eight, then others"] += ahead == SLOTS and rest > 0
        cases["eight holders and none forced, then others"] += holders == SLOTS and rest > 0
        cases["forced across the cut"] += forced_held < SLOTS < forced_all
        cases["holders across the cut"] += forced_all < SLOTS < ahead
        cases["others across the cut"] += ahead < SLOTS < ahead + rest
        cases["every class short of eight"] += 0 not in sizes and sum(sizes) < SLOTS
        cases["forced holder kept over a stronger new forced band"] += any(
            forced(k) and held(k) and forced(u) and not held(u) and d.energy[u] > d.energy[k]
            for k in kept for u in out)
        cases["threshold holder displaced"] += any(held(u) and not forced(u) for u in out)
        cases["equal energies across the cut"] += any(d.energy[k] == d.energy[u] for k in kept for u in out)
        cases["slot freed and retaken"] += any(previous.slots.used[s] and d.slots.new[s] for s in range(SLOTS))
        previous = d
    return cases


def write(out, hops, events, config):
    out.mkdir(parents=True, exist_ok=True)
    per_hop, decisions, config_rows, settings = expected(hops, events, config)
    cases = coverage(decisions, settings)
    missing = [name for name, count in cases.items() if count == 0]
    if missing:
        raise SystemExit(f"scenario reaches no decision with: {', '.join(missing)}")
    x_lines, hop_lines, cfg_lines, dec_lines = [], [], [], []
    for X in hops:
        for b in range(BANDS):
            for a in range(ANTENNAS):
                x_lines.append(f"{word(*X[a, b]):09x}")
    for e in per_hop:
        value = (e["forget"] << 146 | (e["number"] & 0xFFFF) << 130 | e["first"] << 129 | e["last"] << 128
                 | e["used"] << 120 | e["new"] << 112 | e["band"] << 72
                 | e["flagged"] << 40 | e["unslotted"] << 8 | e["unslotted_event"] << 5
                 | e["new_band_event"] << 4 | e["iterations"])
        hop_lines.append(f"{value:038x}")
    for c in config_rows:
        value = (c.window_hops << 112 | c.forget_shift << 108 | c.iterations << 104 | c.thresh_on << 88
                 | c.thresh_off << 72 | c.floor_rank << 64 | c.force_on << 32 | c.force_off)
        cfg_lines.append(f"{value:032x}")
    for d in decisions:
        dec_lines.append(f"{(d.floor >> 19) & 0xFFFFFFFF:08x}")
        for b in range(BANDS):
            dec_lines.append(f"{(d.energy[b] >> 19) & 0xFFFFFFFF:08x}")
    (out / "det_x.hex").write_text("\n".join(x_lines) + "\n")
    (out / "det_hop.hex").write_text("\n".join(hop_lines) + "\n")
    (out / "det_cfg.hex").write_text("\n".join(cfg_lines) + "\n")
    (out / "det_dec.hex").write_text("\n".join(dec_lines) + "\n")
    (out / "det_count.hex").write_text(f"{len(hops):08x}\n{len(decisions):08x}\n")
    unslotted = sum(1 for d in decisions if d.unslotted)
    new = sum(1 for d in decisions if any(d.slots.new))
    print(f"{len(hops)} hops, {len(decisions)} decisions, {unslotted} with unslotted bands, "
          f"{new} with new slots, written to {out}")
    print(", ".join(f"{name} {count}" for name, count in cases.items()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected slot band, to see the testbench fail")
    args = parser.parse_args()
    hops, events = scenario(args.seed)
    config = Config(window_hops=16, iterations=1)
    write(args.out, hops, events, config)
    if args.corrupt:
        path = args.out / "det_hop.hex"
        lines = path.read_text().split("\n")
        lines[60] = f"{int(lines[60], 16) ^ (1 << 72):038x}"
        path.write_text("\n".join(lines))


if __name__ == "__main__":
    main()
