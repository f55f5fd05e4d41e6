"""Datapath timing: hand-over, slot reuse, window changes and antenna validity."""
import math

import numpy as np
import pytest

from nuller import datapath, eigen, params
from nuller.datapath import Config, Nuller

W = params.window_min(1)
ALL_BANDS = 0xFFFFFFFF
CARD_A = np.arange(16) < 8
CARD_B = ~CARD_A


def bits(*bands):
    return sum(1 << b for b in bands)


def only(*bands, **changes):
    """Config with exactly these bands forced on and every other band forced off."""
    values = dict(window_hops=W, iterations=1, force_on=bits(*bands), force_off=ALL_BANDS & ~bits(*bands))
    values.update(changes)
    return Config(**values)


def steering(theta_deg, phi_deg=0.0):
    column = np.arange(16) % 4
    row = np.arange(16) // 4
    u = math.sin(math.radians(theta_deg))
    return np.exp(1j * math.pi * u * (column * math.cos(math.radians(phi_deg))
                                      + row * math.sin(math.radians(phi_deg))))


def tone(samples, band, direction, amplitude, start=0, stop=None, offset=0.0):
    n = np.arange(samples)
    z = amplitude * direction[:, None] * np.exp(2j * np.pi * (band + offset) * n / 32)[None, :]
    z[:, :start] = 0
    if stop is not None:
        z[:, stop:] = 0
    return z


def noise(rng, samples, rms=20.0):
    return rms * (rng.standard_normal((16, samples)) + 1j * rng.standard_normal((16, samples)))


def to_input(z):
    parts = np.stack([np.round(z.real), np.round(z.imag)], axis=-1)
    return np.clip(parts, -2048, 2047).astype(np.int64)


def run(config, z, masks=None, events=(), **options):
    x = to_input(z)
    hops = x.shape[1] // 16
    if masks is None:
        masks = np.ones((hops, 16), dtype=bool)
    return Nuller(config).run(x, masks, events, **options)


def window_span(k, length=W, first=0):
    """Output samples that depend only on projection hops of window k, cut to whole 256-sample periods."""
    start = first + k * length
    n0 = 16 * (start + 7) + 15
    n1 = 16 * (start + length)
    return n0, n0 + 256 * ((n1 - n0) // 256)


def tone_power(y, band, span, antennas=slice(None), offset=0.0):
    n0, n1 = span
    n = np.arange(n0, n1)
    yc = y[antennas, n0:n1, 0] + 1j * y[antennas, n0:n1, 1]
    amplitude = (yc * np.exp(-2j * np.pi * (band + offset) * n / 32)[None, :]).mean(axis=1)
    return float(np.sum(np.abs(amplitude) ** 2))


def level_db(y, band, span, amplitude, antennas=slice(None), offset=0.0):
    count = len(np.arange(16)[antennas])
    return 10 * math.log10(tone_power(y, band, span, antennas, offset) / (amplitude**2 * count) + 1e-30)


def hops_of(result):
    return len(result.window)


def forgetting(x, shift, start=None):
    """Store of one slot after band vectors x[hops, 16, 2], in Python integers, fresh unless start is given."""
    R = start
    for vector in x.astype(object):
        xr, xi = vector[:, 0], vector[:, 1]
        real = np.outer(xr, xr) + np.outer(xi, xi)
        imag = np.outer(xi, xr) - np.outer(xr, xi)
        products = [[real[i, j], imag[i, j]] for i in range(16) for j in range(i, 16)]
        if R is None:
            R = products
        else:
            R = [[r - (r >> shift) + q for r, q in zip(entry, product)] for entry, product in zip(R, products)]
    return R


# pass-through

def test_pass_through_reproduces_input_127_samples_later(rng):
    z = noise(rng, 16 * 60, rms=400)
    result = run(Config(window_hops=W, iterations=1, force_off=ALL_BANDS), z)
    x = to_input(z)
    xc = x[..., 0] + 1j * x[..., 1]
    yc = result.y[..., 0] + 1j * result.y[..., 1]
    error = yc[:, 300:] - xc[:, 300 - 127:-127]
    reference = xc[:, 300 - 127:-127]
    assert np.vdot(error, error).real < 10**-4.5 * np.vdot(reference, reference).real
    assert not result.applied_slots.any()


# hand-over timing

@pytest.fixture(scope="module")
def single_band():
    rng = np.random.default_rng(7)
    hops = 5 * W
    z = tone(16 * hops, 6, steering(40, 30), 600) + noise(rng, 16 * hops)
    return z, run(only(6), z), run(only(force_on=0, force_off=ALL_BANDS), z)


def test_vectors_of_window_k_applied_from_window_k_plus_2(single_band):
    _, result, _ = single_band
    for h in range(hops_of(result)):
        k = h // W
        assert result.window[h] == k
        assert result.applied_window[h] == (k - 2 if k >= 2 else -1), f"hop {h}"
        assert bool(result.applied_slots[h] & 1) == (k >= 2), f"hop {h}"


def test_output_untouched_until_window_2(single_band):
    _, result, passed = single_band
    switch = 16 * 2 * W + 15
    assert (result.y[:, :switch] == passed.y[:, :switch]).all()
    assert (result.y[:, switch:switch + 32] != passed.y[:, switch:switch + 32]).any()


def test_null_depth_by_window(single_band):
    _, result, _ = single_band
    assert abs(level_db(result.y, 6, window_span(1), 600)) < 0.5
    for k in (2, 3, 4):
        assert level_db(result.y, 6, window_span(k), 600) < -25, f"window {k}"
    assert result.counters["late_solve"] == 0


def test_flag_from_energy_is_one_window_later(rng):
    # Decision for window 1 uses hops -2 to W - 3, so an interferer present from
    # hop 0 is first slotted in window 1 and nulled in window 3.
    hops = 4 * W
    z = tone(16 * hops, 21, steering(-20, 80), 500) + noise(rng, 16 * hops)
    result = run(Config(window_hops=W, iterations=1), z)
    assert not any(result.windows[0].slots.used)
    assert result.windows[1].slots.holder(21) is not None
    assert (result.applied_window[:3 * W] == -1).all()
    assert level_db(result.y, 21, window_span(2), 500) > -1
    assert level_db(result.y, 21, window_span(3), 500) < -25


def test_decision_energy_is_run_ending_two_hops_before_window(rng):
    hops = 4 * W
    z = noise(rng, 16 * hops, rms=50) + tone(16 * hops, 3, steering(10), 300, start=16 * 30)
    result = run(Config(window_hops=W, iterations=1), z, keep_bands=True)
    bands = np.asarray(result.bands)
    for h in (0, 31, hops - 1):
        power = [int(np.sum(bands[h, :, b].astype(object) ** 2)) for b in range(32)]
        assert [int(p) for p in result.energy[h]] == power
    for k in range(1, 4):
        first, last = k * W - 2 - W, k * W - 3
        expected = result.energy[max(first, 0):last + 1].sum(axis=0)
        assert [int(e) for e in result.windows[k].decision.energy] == [int(e) for e in expected], f"window {k}"


# slots

def test_dr10_eight_adjacent_bands_and_a_ninth(rng):
    hops = 3 * W
    bands = list(range(10, 19))
    directions = {b: steering(-60 + 15 * i, 37 * i) for i, b in enumerate(bands)}
    z = noise(rng, 16 * hops)
    for b in bands:
        z = z + tone(16 * hops, b, directions[b], 200)
    result = run(only(*bands), z, keep_bands=True, keep_covariance=True)

    # eight slotted, the ninth reported
    for k in range(3):
        window = result.windows[k]
        held = sorted(window.slots.band[s] for s in range(8) if window.slots.used[s])
        assert held == bands[:8]
        assert window.decision.unslotted == bits(18)
    assert result.counters["unslotted"] >= 3

    # every slot fresh in window 0 and updated in every hop of it
    X = np.asarray(result.bands)
    window = result.windows[0]
    assert window.fresh == [True] * 8 and result.windows[1].fresh == [False] * 8
    for s in range(8):
        expected = forgetting(X[0:W, :, window.slots.band[s]], window.forget_shift)
        assert np.asarray(window.covariance)[s].tolist() == expected, f"slot {s}"

    # the eight nulled, the ninth passed
    for b in bands[:8]:
        assert level_db(result.y, b, window_span(2), 200) < -25, f"band {b}"
    assert abs(level_db(result.y, 18, window_span(2), 200)) < 1


def test_dr12_reassigned_slot_passes_until_its_own_vector(rng):
    hops = 4 * W
    z = (tone(16 * hops, 12, steering(50, 0), 500) + tone(16 * hops, 25, steering(-30, 90), 500)
         + noise(rng, 16 * hops))
    events = [(W // 2, "force_on", bits(25)), (W // 2, "force_off", ALL_BANDS & ~bits(25))]
    result = run(only(12), z, events=events)
    passed = run(only(force_on=0, force_off=ALL_BANDS), z)

    assert result.windows[0].slots.band[0] == 12 and result.windows[0].slots.used[0]
    assert result.windows[1].slots.band[0] == 25 and result.windows[1].slots.new[0]
    assert not result.applied_slots[2 * W:3 * W].any()

    switch = 16 * 3 * W + 15
    assert (result.y[:, :switch] == passed.y[:, :switch]).all()
    assert level_db(result.y, 25, window_span(3), 500) < -25
    assert abs(level_db(result.y, 12, window_span(3), 500)) < 1


def test_zero_eigenvector_never_warm_started(rng):
    # Band 9 is slotted with nothing in it for a whole window, so its solve gets
    # R = 0. The interferer that appears in window 1 must be nulled in window 3.
    hops = 4 * W
    samples = 16 * hops
    z = tone(samples, 9, steering(-45, 10), 500) + noise(rng, samples)
    z[:, :16 * W] = 0
    result = run(only(9), z)

    assert result.windows[0].slots.used[0]
    assert not result.windows[0].vectors.valid[0]
    assert result.windows[1].vectors.valid[0]
    assert level_db(result.y, 9, window_span(3), 500) < -25


# window length

def test_dr4_shortest_window_accepted_one_less_rejected():
    for iterations in (1, 4, 15):
        shortest = 23 + 8 * (iterations + 1) + 4
        assert params.window_min(iterations) == shortest
        registers = Config(window_hops=4095, iterations=iterations)
        assert datapath.write_register(registers, "window_hops", shortest - 1) is False
        assert registers.window_hops == 4095
        assert datapath.write_register(registers, "window_hops", shortest) is True
        assert registers.window_hops == shortest
    assert params.window_min(4) == 67

    registers = Config(window_hops=67, iterations=4)
    assert datapath.write_register(registers, "iterations", 5) is False
    assert registers.iterations == 4
    assert datapath.write_register(registers, "window_hops", 4096) is False
    assert datapath.write_register(registers, "iterations", 0) is False


def test_window_length_change_takes_effect_at_next_boundary(rng):
    longer = W + 9
    hops = 2 * W + 3 * longer
    z = tone(16 * hops, 6, steering(40, 30), 600) + noise(rng, 16 * hops)
    assert params.window_min(2) <= longer
    events = [(W + 20, "window_hops", longer), (W + 22, "iterations", 2), (W + 25, "window_hops", W - 1)]
    result = run(only(6), z, events=events, keep_covariance=True)

    starts = [w.start for w in result.windows]
    lengths = [w.length for w in result.windows]
    assert starts[:5] == [0, W, 2 * W, 2 * W + longer, 2 * W + 2 * longer]
    assert lengths[:4] == [W, W, longer, longer]
    assert [w.iterations for w in result.windows[:3]] == [1, 1, 2]
    assert result.counters["rejected"] == 1
    assert result.counters["late_solve"] == 0
    h = 2 * W + 2 * longer
    assert result.applied_window[h - 1] == 1 and result.applied_window[h] == 2
    assert level_db(result.y, 6, window_span(0, longer, first=h), 600) < -25

    # each decision sums from two hops before the previous window to three before its own
    for k in range(1, 5):
        expected = result.energy[max(starts[k - 1] - 2, 0):starts[k] - 2].sum(axis=0)
        assert [int(e) for e in result.windows[k].decision.energy] == [int(e) for e in expected], f"window {k}"

    # window 1 is solved during window 2, with window 2's iteration count
    first, second = result.windows[0], result.windows[1]
    solved = {}
    for iterations in (1, 2):
        valid, vector, _ = eigen.solve(np.asarray(second.covariance)[0], np.asarray(second.mask, dtype=bool),
                                       np.asarray(first.vectors.vector)[0], first.vectors.valid[0],
                                       bool(second.slots.new[0]), iterations)
        solved[iterations] = np.asarray(vector)
    assert (solved[1] != solved[2]).any()
    assert (np.asarray(second.vectors.vector)[0] == solved[2]).all()


# forgetting shift

def test_forget_shift_register_range():
    registers = Config()
    assert registers.forget_shift == params.FORGET_SHIFT_DEFAULT == 9
    for value in (0, 12, 15, 0x19, 0x109, 1 << 31):
        assert datapath.write_register(registers, "forget_shift", value) is False, value
        assert registers.forget_shift == 9
    for value in (1, 11, 4):
        assert datapath.write_register(registers, "forget_shift", value) is True
        assert registers.forget_shift == value
    for value in (0, 12):
        with pytest.raises(ValueError):
            Config(forget_shift=value)


def test_forget_shift_sampled_at_window_boundary(rng):
    # Writes in windows 1 and 2 take effect at the boundary after them, and
    # the rejected one changes nothing. The store must follow the recursion
    # with each window's own shift through every boundary.
    hops = 4 * W
    z = tone(16 * hops, 6, steering(40, 30), 600) + noise(rng, 16 * hops)
    events = [(W + 5, "forget_shift", 3), (2 * W + 7, "forget_shift", 12), (2 * W + 9, "forget_shift", 11)]
    result = run(only(6), z, events=events, keep_bands=True, keep_covariance=True)

    assert [w.forget_shift for w in result.windows] == [9, 9, 3, 11]
    assert result.counters["rejected"] == 1
    assert [w.fresh for w in result.windows] == [[True] + [False] * 7] + [[False] * 8] * 3

    X = np.asarray(result.bands)[:, :, 6]
    R = None
    for window in result.windows:
        R = forgetting(X[window.start:window.start + window.length], window.forget_shift, start=R)
        assert np.asarray(window.covariance)[0].tolist() == R, f"window {window.number}"
    assert level_db(result.y, 6, window_span(3), 600) < -25


def test_eigen_reset_drops_vectors_until_next_readout(rng):
    # Reset in window 2: window 1's readout had already started, so nothing is
    # applied in window 3, and window 2's vectors arrive on time for window 4.
    hops = 5 * W
    z = tone(16 * hops, 6, steering(40, 30), 600) + noise(rng, 16 * hops)
    reset = 2 * W + 20
    result = run(only(6), z, events=[(reset, "eigen_reset", 1)])

    assert (result.applied_window[2 * W:reset - 1] == 0).all()
    assert (result.applied_window[reset + 1:4 * W] == -1).all()
    assert not result.applied_slots[reset + 1:4 * W].any()
    assert (result.applied_window[4 * W:] == 2).all()
    assert abs(level_db(result.y, 6, window_span(3), 600)) < 0.5
    assert level_db(result.y, 6, window_span(4), 600) < -25


def test_late_solve_is_counted_and_dropped(rng):
    # W = Wmin(1) with two iterations breaks the pair rule, which only a start-up configuration can do
    hops = 4 * W
    z = tone(16 * hops, 6, steering(40, 30), 600) + noise(rng, 16 * hops)
    assert params.window_min(2) > W
    result = run(only(6, iterations=2), z)
    passed = run(only(force_on=0, force_off=ALL_BANDS), z)
    assert result.counters["late_solve"] >= 2
    assert (result.applied_window == -1).all()
    assert (result.y == passed.y).all()


# validity

def test_invalid_antennas_are_zero_at_output(rng):
    hops = 3 * W
    z = tone(16 * hops, 6, steering(40, 30), 600) + noise(rng, 16 * hops, rms=200)
    masks = np.ones((hops, 16), dtype=bool)
    masks[30:, CARD_B] = False
    events = [(50, "ant_enable", 0xFFFF & ~bits(3))]
    result = run(only(6), z, masks=masks, events=events, keep_bands=True)

    assert (result.mask[30:, 8:] == 0).all()
    assert (result.mask[51:, 3] == 0).all() and result.mask[49, 3]
    assert (np.asarray(result.bands)[30:, 8:] == 0).all()
    assert (np.asarray(result.bands)[51:, 3] == 0).all()
    assert (result.y[8:, 16 * 37 + 15:] == 0).all()
    assert (result.y[3, 16 * 58 + 15:] == 0).all()
    assert (result.y[8:, 16 * 29:16 * 30] != 0).all(axis=1).any()


@pytest.fixture(scope="module")
def card_b_outage():
    # card B lost mid-window 1 and back mid-window 3
    rng = np.random.default_rng(11)
    hops = 7 * W
    z = tone(16 * hops, 6, steering(0), 600) + noise(rng, 16 * hops)
    masks = np.ones((hops, 16), dtype=bool)
    masks[W + 20:3 * W + 20, CARD_B] = False
    return run(only(6), z, masks=masks)


def test_dr3_window_mask_excludes_lost_card(card_b_outage):
    masks = [np.asarray(w.mask, dtype=bool) for w in card_b_outage.windows]
    assert masks[0].all() and masks[4].all()
    for k in (1, 2, 3):
        assert (masks[k] == CARD_A).all(), f"window {k}"


def test_card_return_restarts_the_slot_and_loss_does_not(card_b_outage):
    fresh = [w.fresh[0] for w in card_b_outage.windows]
    assert fresh == [True, False, False, False, True, False, False]


def test_dr3_card_lost_mid_window_keeps_null_on_remaining_card(card_b_outage):
    y = card_b_outage.y
    for k in (2, 3):
        assert level_db(y, 6, window_span(k), 600, antennas=CARD_A) < -25, f"window {k}"

    # hops W + 20 to 3W + 19 invalid, so outputs of hops W + 27 to 3W + 19 are zero
    assert (y[8:, 16 * (W + 27) + 15:16 * (3 * W + 19) + 31] == 0).all()
    assert (y[8:, 16 * (3 * W + 19) + 31:] != 0).any()


def test_dr3_returning_card_nulled_three_windows_later(card_b_outage):
    y = card_b_outage.y
    assert level_db(y, 6, window_span(5), 600, antennas=CARD_A) < -25
    assert level_db(y, 6, window_span(5), 600, antennas=CARD_B) > -3
    assert level_db(y, 6, window_span(6), 600) < -25


# wanted signal inside a nulled band

def test_dr7_wanted_loss_inside_nulled_band(rng):
    # interferer at the band centre, wanted tone an eighth of a band higher, both 60 degrees off broadside
    hops = 3 * W
    samples = 16 * hops
    z = (tone(samples, 6, steering(60), 1000) + tone(samples, 6, steering(-60), 60, offset=0.125)
         + noise(rng, samples, rms=3))
    result = run(only(6), z)
    loss = level_db(result.y, 6, window_span(2), 60, offset=0.125)
    assert -2.4 < loss < -1.6
    assert abs(level_db(result.y, 6, window_span(1), 60, offset=0.125)) < 0.3
    assert level_db(result.y, 6, window_span(2), 1000) < -25
