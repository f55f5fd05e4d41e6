"""Bit-exact nuller datapath, run hop by hop from input to output samples."""
from dataclasses import dataclass, replace

import numpy as np

from .covariance import Covariance, as_mask
from .detector import Decision, band_power, decide
from .eigen import solve_window
from .filterbank import AnalysisBank, SynthesisBank
from .params import (ANTENNAS, BANDS, FLOOR_RANK_DEFAULT, FORGET_SHIFT_DEFAULT, FORGET_SHIFT_MAX,
                     FORGET_SHIFT_MIN, HOP, ITER_DEFAULT, ITER_MAX, SLOTS, THRESH_OFF_DEFAULT,
                     THRESH_ON_DEFAULT, WINDOW_DEFAULT, WINDOW_MAX, window_min)
from .projection import applied_slots, project_hop

# synthesis output of hop m starts at sample 16m + 15
OUTPUT_OFFSET = 15

# Hops 0 to 7 stand for the start after alignment, and the 32-bit hop number
# follows 2**32 - 1 with 8.
START_HOPS = 8
HOP_NUMBERS = 1 << 32


def hop_number(index, start=START_HOPS):
    """Hop number of the hop `index` hops after alignment.

    `start` is the number that hop 8 carries: 8 from the counter itself, or
    the number a testbench moved the counter to in hop 7 to reach the wrap
    sooner.
    """
    if index < START_HOPS:
        return index
    return START_HOPS + (index - START_HOPS + start - START_HOPS) % (HOP_NUMBERS - START_HOPS)


def hop_index(number, start=START_HOPS):
    """Hops since alignment of a hop number, the inverse of hop_number."""
    if number < START_HOPS:
        return number
    return START_HOPS + (number - start) % (HOP_NUMBERS - START_HOPS)


@dataclass
class Config:
    window_hops: int = WINDOW_DEFAULT
    iterations: int = ITER_DEFAULT
    thresh_on: int = THRESH_ON_DEFAULT
    thresh_off: int = THRESH_OFF_DEFAULT
    floor_rank: int = FLOOR_RANK_DEFAULT
    force_on: int = 0
    force_off: int = 0
    ant_enable: int = 0xFFFF
    forget_shift: int = FORGET_SHIFT_DEFAULT

    def __post_init__(self):
        # The pair rule W >= Wmin(N) is left to register writes, so that a
        # start-up configuration can still exercise the late-solve path.
        if not 1 <= self.window_hops <= WINDOW_MAX:
            raise ValueError(f"window_hops {self.window_hops} outside 1 to {WINDOW_MAX}")
        if not 1 <= self.iterations <= ITER_MAX:
            raise ValueError(f"iterations {self.iterations} outside 1 to {ITER_MAX}")
        if not 1 <= self.floor_rank <= BANDS:
            raise ValueError(f"floor_rank {self.floor_rank} outside 1 to {BANDS}")
        if not FORGET_SHIFT_MIN <= self.forget_shift <= FORGET_SHIFT_MAX:
            raise ValueError(f"forget_shift {self.forget_shift} outside {FORGET_SHIFT_MIN} to {FORGET_SHIFT_MAX}")


FIELD_MASKS = {
    "window_hops": 0xFFF,
    "iterations": 0xF,
    "thresh_on": 0xFFFF,
    "thresh_off": 0xFFFF,
    "floor_rank": 0x3F,
    "force_on": 0xFFFFFFFF,
    "force_off": 0xFFFFFFFF,
    "ant_enable": 0xFFFF,
    "forget_shift": 0xF,
}


def write_register(registers, name, value):
    """Apply one register write in place. Returns False when it is rejected."""
    name = name.lower()
    if name not in FIELD_MASKS:
        raise ValueError(f"unknown register {name!r}")
    value = int(value)
    if name == "window_hops":
        if not window_min(registers.iterations) <= value <= WINDOW_MAX:
            return False
    elif name == "iterations":
        if not 1 <= value <= ITER_MAX or window_min(value) > registers.window_hops:
            return False
    elif name == "floor_rank":
        if not 1 <= value <= BANDS:
            return False
    elif name == "forget_shift":
        if not FORGET_SHIFT_MIN <= value <= FORGET_SHIFT_MAX:
            return False
    setattr(registers, name, value & FIELD_MASKS[name])
    return True


@dataclass
class Window:
    number: int
    start: int
    length: int
    iterations: int
    decision: Decision
    forget_shift: int = FORGET_SHIFT_DEFAULT
    fresh: list = None
    applied: object = None
    mask: np.ndarray = None
    covariance: np.ndarray = None
    vectors: object = None
    late: bool = False

    @property
    def slots(self):
        return self.decision.slots


@dataclass
class Result:
    """Output samples and the per-hop trace.

    applied_window is the window of the vector set in force, or -1 when none
    is in force or it holds no valid vector. applied_slots has a bit per slot
    whose vector matches the slot's band, and nulled_slots leaves out those
    passed through because too little of the vector was left on valid antennas.
    """
    y: np.ndarray
    mask: np.ndarray
    energy: np.ndarray
    window: np.ndarray
    applied_window: np.ndarray
    applied_slots: np.ndarray
    nulled_slots: np.ndarray
    windows: list
    counters: dict
    bands: np.ndarray = None


class Nuller:
    def __init__(self, config=None):
        self.config = config if config is not None else Config()

    def run(self, x, masks, events=(), keep_bands=False, keep_covariance=False, fresh_start=True):
        """Run x[16, 16 * hops, 2] with link masks[hops, 16] from hop 0.

        An event (hop, name, value) is a register write seen from the start of
        that hop, so a write at a window's first hop already counts for that
        window. Names are the Config fields, plus "eigen_reset" whose value is
        ignored. fresh_start=False is for measurements only: it keeps every
        slot's history across reassignments and returning antennas, which the
        specification does not.
        """
        x = np.asarray(x, dtype=np.int64)
        if x.ndim != 3 or x.shape[0] != ANTENNAS or x.shape[2] != 2 or x.shape[1] % HOP:
            raise ValueError(f"x must be (16, 16 * hops, 2), not {x.shape}")
        hops = x.shape[1] // HOP
        masks = np.asarray(masks, dtype=bool)
        if masks.shape != (hops, ANTENNAS):
            raise ValueError(f"masks must be ({hops}, 16), not {masks.shape}")
        pending_events = sorted(events, key=lambda event: event[0])

        registers = replace(self.config)
        counters = {"late_solve": 0, "unslotted": 0, "rejected": 0}
        analysis = AnalysisBank(ANTENNAS)
        synthesis = SynthesisBank(ANTENNAS)
        covariance = Covariance(fresh_start=fresh_start)

        y = np.zeros_like(x)
        energy = np.zeros((hops, BANDS), dtype=np.int64)
        hop_masks = np.zeros((hops, ANTENNAS), dtype=bool)
        window_of_hop = np.zeros(hops, dtype=np.int64)
        applied_window = np.full(hops, -1, dtype=np.int64)
        applied_bits = np.zeros(hops, dtype=np.int64)
        nulled_bits = np.zeros(hops, dtype=np.int64)
        bands = np.zeros((hops, ANTENNAS, BANDS, 2), dtype=np.int64) if keep_bands else None

        windows = []
        window = None
        state = Decision()
        next_start = 0
        pending = {}
        applied = None
        previous = None
        marked_new = [False] * SLOTS

        def close(window):
            window.mask = covariance.mask.copy()
            if keep_covariance:
                window.covariance = covariance.R.copy()

        for h in range(hops):
            # register writes and eigen reset
            while pending_events and pending_events[0][0] <= h:
                _, name, value = pending_events.pop(0)
                if name.lower() == "eigen_reset":
                    pending.clear()
                    applied = None
                    previous = None
                    marked_new = [True] * SLOTS
                elif not write_register(registers, name, value):
                    counters["rejected"] += 1

            if h == next_start:
                if window is not None:
                    close(window)

                # decision from the run of hops ending two before this boundary
                sampled = replace(registers)
                if window is None:
                    run_energy = [0] * BANDS
                else:
                    first = max(0, window.start - 2)
                    last = max(0, h - 2)
                    run_energy = [int(e) for e in energy[first:last].sum(axis=0)]
                state = decide(run_energy, state, sampled)
                if state.unslotted:
                    counters["unslotted"] += 1

                # hand-over, then readout and solve of the finished window
                number = 0 if window is None else window.number + 1
                applied = pending.pop(number, None)
                if window is not None:
                    if sampled.window_hops < window_min(sampled.iterations):
                        window.late = True
                        counters["late_solve"] += 1
                        pending[number + 1] = applied
                    else:
                        slots = window.slots
                        vectors, marked_new = solve_window(
                            covariance.R, window.mask, slots.band, slots.used, slots.new,
                            previous, marked_new, sampled.iterations, window.number)
                        window.vectors = vectors
                        previous = vectors
                        pending[number + 1] = vectors

                window = Window(number=number, start=h, length=sampled.window_hops,
                                iterations=sampled.iterations, decision=state,
                                forget_shift=sampled.forget_shift, applied=applied)
                windows.append(window)
                next_start = h + sampled.window_hops

            # validity zeroing on both sides of the analysis bank
            mask = masks[h] & as_mask(registers.ant_enable)
            samples = x[:, h * HOP:(h + 1) * HOP].copy()
            samples[~mask] = 0
            X = analysis.hop(samples)
            X[~mask] = 0

            energy[h] = band_power(X)
            covariance.update(X, window.slots.band, window.slots.used, mask,
                              first=(h == window.start), shift=window.forget_shift)
            if h == window.start:
                window.fresh = list(covariance.fresh)
            Y, nulled = project_hop(X, window.slots, applied, mask)
            out = synthesis.hop(Y)

            start = h * HOP + OUTPUT_OFFSET
            stop = min(start + HOP, y.shape[1])
            y[:, start:stop] = out[:, :stop - start]

            hop_masks[h] = mask
            window_of_hop[h] = window.number
            if applied is not None and any(applied.valid):
                applied_window[h] = applied.window
            applied_bits[h] = sum(1 << s for s in applied_slots(window.slots, applied))
            nulled_bits[h] = sum(1 << s for s in nulled)
            if keep_bands:
                bands[h] = X

        # the last window may be partial and is never solved
        if window is not None:
            close(window)

        return Result(y=y, mask=hop_masks, energy=energy, window=window_of_hop,
                      applied_window=applied_window, applied_slots=applied_bits,
                      nulled_slots=nulled_bits, windows=windows, counters=counters,
                      bands=bands)

