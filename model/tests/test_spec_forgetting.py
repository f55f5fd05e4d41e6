"""Exponential forgetting in the covariance accumulator: arithmetic, range, fresh starts and null timing."""
import math

import numpy as np
import pytest

import scenario
from nuller import covariance, eigen, params, projection
from nuller.covariance import entries, entry_index
from nuller.datapath import Config, Nuller, write_register

PRODUCT_MAX = 2**35
ACC_MIN = -(2**47)
ACC_MAX = 2**47 - 1
ALL = 0xFFFF
LIMIT = 2**17


def upper_bound(shift):
    return (PRODUCT_MAX + 1) * 2**shift - 1


def lower_bound(shift):
    return -(2**(35 + shift))


def table(*bands, slots=8):
    """Slot table with band b in slot s for every (s, b)."""
    band = [0] * slots
    used = [False] * slots
    for s, b in bands:
        band[s] = b
        used[s] = True
    return band, used


def full_scale_hop():
    return np.full((16, 32, 2), -LIMIT, dtype=np.int64)


def random_hop(rng, limit=LIMIT):
    return rng.integers(-limit, limit, size=(16, 32, 2), dtype=np.int64)


def store(values):
    """A whole store [8, 136, 2] from a per-entry (re, im) pair or array."""
    R = np.zeros((8, 136, 2), dtype=np.int64)
    R[...] = np.asarray(values, dtype=np.int64)
    return R


# reference arithmetic on Python ints, where >> is a floor

def reference_step(R, x, shift, fresh):
    products = np.array(entries(x), dtype=object)
    if fresh:
        return products
    R = np.asarray(R, dtype=object)
    return R - (R >> shift) + products


class Reference:
    """The specification's accumulator rule, kept apart from the model's own state."""

    def __init__(self):
        self.R = np.zeros((8, 136, 2), dtype=object)
        self.window_band = [None] * 8
        self.window_mask = 0
        self.fresh = [False] * 8

    def hop(self, X, band, used, mask, first, shift):
        holds = [band[s] if used[s] else None for s in range(8)]
        if first:
            returned = mask & ~self.window_mask != 0
            self.fresh = [used[s] and (returned or holds[s] != self.window_band[s]) for s in range(8)]
            self.window_mask = mask
            self.window_band = holds
        else:
            self.window_mask &= mask
        for s in range(8):
            if used[s]:
                self.R[s] = reference_step(self.R[s], X[:, band[s]], shift, first and self.fresh[s])
        return self.R


def run_window(acc, hops, band, used, masks=ALL, shift=params.FORGET_SHIFT_DEFAULT, reference=None):
    """One window of hops through the model, and through the reference when given."""
    if not isinstance(masks, list):
        masks = [masks] * len(hops)
    for h, X in enumerate(hops):
        acc.update(X, band, used, masks[h], h == 0, shift=shift)
        if reference is not None:
            reference.hop(X, band, used, masks[h], h == 0, shift)
    return np.asarray(acc.R).copy()


def zero_invalid(X, mask):
    X = X.copy()
    X[~covariance.as_mask(mask)] = 0
    return X


# registers and constants

def test_forget_shift_limits_and_default():
    assert (params.FORGET_SHIFT_MIN, params.FORGET_SHIFT_MAX, params.FORGET_SHIFT_DEFAULT) == (1, 11, 9)
    assert Config().forget_shift == 9


@pytest.mark.parametrize("value", [0, 12, 15, 16])
def test_forget_shift_write_outside_1_to_11_rejected(value):
    registers = Config(forget_shift=5)
    assert write_register(registers, "forget_shift", value) is False
    assert registers.forget_shift == 5


@pytest.mark.parametrize("value", [1, 11])
def test_forget_shift_write_inside_1_to_11_accepted(value):
    registers = Config()
    assert write_register(registers, "forget_shift", value) is True
    assert registers.forget_shift == value


# arithmetic

@pytest.mark.parametrize("value, shift, expected", [
    (5, 2, 4),
    (-5, 2, -3),
    (-1, 1, 0),
    (-3, 1, -1),
    (-1, 9, 0),
    (511, 9, 511),
    (-512, 9, -511),
    (-513, 9, -511),
    (-(2**46) - 1, 11, -(2**46) + 2**35),
    (ACC_MIN, 11, ACC_MIN + 2**36),
    (ACC_MAX, 11, 2**47 - 2**36),
    (ACC_MIN, 1, -(2**46)),
])
def test_forget_floors_hand_cases(value, shift, expected):
    # a truncating shift gives -4, -2, -1 and -512 on the negative rows
    assert int(np.asarray(covariance.forget(np.array([value], dtype=np.int64), shift))[0]) == expected


def test_forget_acts_on_each_part():
    R = np.array([[-3, 3], [3, -3], [-2**40 - 1, 2**40 + 1]], dtype=np.int64)
    out = np.asarray(covariance.forget(R, 1))
    assert out.tolist() == [[-1, 2], [2, -1], [-(2**39), 2**39 + 1]]


def test_update_adds_product_to_forgotten_entry_per_part():
    band, used = table((0, 6))
    R = store([0, 0])
    R[0, entry_index(0, 1)] = (-5, 7)
    R[0, entry_index(0, 0)] = (-513, -1)
    R[0, entry_index(1, 1)] = (2**46, -(2**46) - 1)
    X = np.zeros((16, 32, 2), dtype=np.int64)
    X[0, 6] = (1, 2)
    X[1, 6] = (3, -4)

    acc = covariance.Covariance()
    acc.preset(R, band, used, ALL)
    acc.update(X, band, used, ALL, True, shift=2)
    out = np.asarray(acc.R[0]).copy()
    # products (0, 1) = (-5, 10), (0, 0) = (5, 0), (1, 1) = (25, 0)
    assert out[entry_index(0, 1)].tolist() == [-5 + 2 - 5, 7 - 1 + 10]
    assert out[entry_index(0, 0)].tolist() == [-513 + 129 + 5, -1 + 1]
    assert out[entry_index(1, 1)].tolist() == [2**46 - 2**44 + 25, -(2**46) - 1 + 2**44 + 1]
    assert not acc.fresh[0]

    acc.update(X, band, used, ALL, False, shift=9)
    assert np.asarray(acc.R[0]).tolist() == reference_step(out, X[:, 6], 9, False).tolist()


def test_update_matches_reference_on_random_hops(rng):
    band, used = table((0, 3), (2, 30), (5, 17))
    reference = Reference()
    acc = covariance.Covariance()
    for shift, count in ((9, 5), (1, 3), (11, 4)):
        run_window(acc, [random_hop(rng) for _ in range(count)], band, used, shift=shift, reference=reference)
        assert np.asarray(acc.R).tolist() == reference.R.tolist(), f"shift {shift}"


# range

def full_scale_trajectory(shift, hops):
    """Diagonal part under a constant full-scale product from a fresh start, one value a hop."""
    R = np.array([0], dtype=np.int64)
    values = []
    for _ in range(hops):
        R = np.asarray(covariance.forget(R, shift)) + PRODUCT_MAX
        values.append(int(R[0]))
        if values[-1] > ACC_MAX or len(values) > 1 and values[-1] == values[-2]:
            break
    return values


def full_scale_confirmation(start, shift, hops):
    """Every entry preset to start, then hops of the full-scale band sample through the model."""
    band, used = table((0, 0))
    acc = covariance.Covariance()
    acc.preset(store([start, 0]), band, used, ALL)
    X = full_scale_hop()
    values = []
    for h in range(hops):
        acc.update(X, band, used, ALL, h == 0, shift=shift)
        R = np.asarray(acc.R[0])
        assert (R[:, 0] == R[0, 0]).all() and (R[:, 1] == 0).all()
        values.append(int(R[0, 0]))
    return values


def test_full_scale_product_is_2_to_35():
    x = full_scale_hop()[:, 0]
    products = np.asarray(entries(x))
    assert (products[:, 0] == PRODUCT_MAX).all() and (products[:, 1] == 0).all()


def test_full_scale_settles_inside_48_bits_at_shift_11():
    values = full_scale_trajectory(11, 80000)
    assert values[-1] == values[-2] == 2**46
    assert max(values) <= upper_bound(11) < ACC_MAX
    assert values == sorted(values)

    tail = full_scale_confirmation(values[-40], 11, 80)
    assert tail[:39] == values[-39:]
    assert tail[39:] == [2**46] * 41


def test_full_scale_overflows_at_shift_12():
    values = full_scale_trajectory(12, 200000)
    assert values[-1] == 2**47 and values[-2] <= ACC_MAX
    assert len(values) == 101722

    # the model raises on exactly the hop that reaches 2**47
    before = values[-17]
    assert full_scale_confirmation(before, 12, 15) == values[-16:-1]
    with pytest.raises(OverflowError):
        full_scale_confirmation(before, 12, 16)


def test_shift_11_never_exceeds_its_bound(rng):
    # from the bound itself and from everywhere inside it, for any product
    parts = np.concatenate([
        np.array([upper_bound(11), lower_bound(11), 0, -1, 2047, -2048], dtype=np.int64),
        rng.integers(lower_bound(11), upper_bound(11) + 1, size=200000, dtype=np.int64)])
    products = rng.integers(-PRODUCT_MAX, PRODUCT_MAX + 1, size=parts.shape, dtype=np.int64)
    products[:6] = PRODUCT_MAX
    products[6:12] = -PRODUCT_MAX
    for _ in range(4):
        parts = np.asarray(covariance.forget(parts, 11)) + products
        assert parts.max() <= upper_bound(11) and parts.min() >= lower_bound(11)
    assert upper_bound(11) == 2**46 + 2047

    # the store at both bounds under full-scale samples of either sign
    band, used = table((0, 0))
    R = store([upper_bound(11), lower_bound(11)])
    acc = covariance.Covariance()
    acc.preset(R, band, used, ALL)
    for h in range(200):
        X = rng.choice([-LIMIT, LIMIT - 1], size=(16, 32, 2)).astype(np.int64)
        acc.update(X, band, used, ALL, h == 0, shift=11)
        part = np.asarray(acc.R[0])
        assert part.max() <= upper_bound(11) and part.min() >= lower_bound(11), f"hop {h}"


def test_shift_change_11_to_1_at_settled_full_scale_store():
    values = full_scale_confirmation(upper_bound(11), 1, 60)
    assert values == sorted(values, reverse=True)
    # from above, the floor leaves the part at the top of its settling range
    assert values[-1] == values[-2] == 2**36 + 1
    # above the new bound, every hop lowers the part
    above = [v for v in values if v > upper_bound(1)]
    assert all(a > b for a, b in zip([upper_bound(11)] + above, above))


def test_shift_change_1_to_11_at_settled_full_scale_store():
    settled = full_scale_trajectory(1, 100)[-1]
    assert settled == 2**36
    values = full_scale_confirmation(settled, 11, 300)
    assert values == sorted(values) and values[0] > settled

    R = np.array([values[-1]], dtype=np.int64)
    peak = 0
    for _ in range(60000):
        R = np.asarray(covariance.forget(R, 11)) + PRODUCT_MAX
        peak = max(peak, int(R[0]))
    assert int(R[0]) == 2**46 and peak <= upper_bound(11)


# bias and silence

@pytest.mark.parametrize("shift", [1, 9])
def test_silence_keeps_small_positive_parts_and_raises_negative_ones(shift):
    band, used = table((1, 4))
    limit = 2**shift
    R = store([0, 0])
    R[1, :, 0] = np.arange(136) % limit
    R[1, :, 1] = -1 - np.arange(136) % limit
    acc = covariance.Covariance()
    acc.preset(R, band, used, ALL)
    silent = np.zeros((16, 32, 2), dtype=np.int64)
    for h in range(limit + 3):
        acc.update(silent, band, used, ALL, h == 0, shift=shift)
        out = np.asarray(acc.R[1])
        assert (out[:, 0] == R[1, :, 0]).all(), f"hop {h}"
        assert (out[:, 1] == np.minimum(0, R[1, :, 1] + h + 1)).all(), f"hop {h}"


def test_silence_leaves_large_positive_parts_below_2_to_f():
    values = np.array([2**40, 2**20 + 7, 513, 512], dtype=np.int64)
    for _ in range(30000):
        values = np.asarray(covariance.forget(values, 9))
    assert ((values > 0) & (values < 512)).all()


@pytest.mark.parametrize("shift", [1, 9, 11])
def test_constant_product_settles_between_gain_times_product_and_2_to_f_above(shift):
    products = np.array([0, 1, -1, 3, -3, 1000, -1000, PRODUCT_MAX, -PRODUCT_MAX], dtype=np.int64)
    R = np.zeros_like(products)
    for _ in range(40 * 2**shift):
        after = np.asarray(covariance.forget(R, shift)) + products
        if (after == R).all():
            break
        R = after
    assert (after == R).all()
    assert ((R >= products * 2**shift) & (R <= products * 2**shift + 2**shift - 1)).all()


def test_varying_product_settles_half_a_gain_lsb_high(rng):
    shift = 9
    R = np.zeros(4096, dtype=np.int64)
    total = 0.0
    for h in range(10 * 2**shift):
        R = np.asarray(covariance.forget(R, shift)) + rng.integers(-64, 65, size=R.shape)
        if h >= 6 * 2**shift:
            total += R.mean()
    bias = total / (4 * 2**shift)
    # zero-mean products, so the whole mean is the bias, 2**(f - 1) - 1/2
    assert abs(bias - (2**(shift - 1) - 0.5)) < 32


# fresh start and snapshot

def test_new_accumulator_makes_every_used_slot_fresh(rng):
    band, used = table((0, 3), (4, 9), (7, 31))
    acc = covariance.Covariance()
    X = random_hop(rng)
    acc.update(X, band, used, ALL, True)
    assert list(acc.fresh) == used
    for s in (0, 4, 7):
        assert np.asarray(acc.R[s]).tolist() == np.asarray(entries(X[:, band[s]])).tolist()


def test_reassigned_and_newly_used_slots_are_fresh_and_kept_bands_are_not(rng):
    reference = Reference()
    acc = covariance.Covariance()
    first_band, first_used = table((0, 3), (1, 7), (2, 12))
    run_window(acc, [random_hop(rng) for _ in range(4)], first_band, first_used, reference=reference)

    # slot 0 reassigned, slot 1 kept, slot 2 dropped, slot 3 newly used
    band, used = table((0, 5), (1, 7), (3, 20))
    before = np.asarray(acc.R).copy()
    X = random_hop(rng)
    acc.update(X, band, used, ALL, True)
    reference.hop(X, band, used, ALL, True, params.FORGET_SHIFT_DEFAULT)
    assert list(acc.fresh) == [True, False, False, True, False, False, False, False]
    assert np.asarray(acc.R[0]).tolist() == np.asarray(entries(X[:, 5])).tolist()
    assert np.asarray(acc.R[3]).tolist() == np.asarray(entries(X[:, 20])).tolist()
    assert np.asarray(acc.R[1]).tolist() == reference_step(before[1], X[:, 7], 9, False).tolist()
    assert (np.asarray(acc.R[2]) == before[2]).all()
    assert np.asarray(acc.R).tolist() == reference.R.tolist()


def test_slot_unused_in_the_window_before_is_fresh_even_with_the_same_band(rng):
    acc = covariance.Covariance()
    band, used = table((0, 8), (2, 14))
    run_window(acc, [random_hop(rng) for _ in range(3)], band, used)

    # slot 2 keeps band 14 in its table entry but is not used for a window
    idle_used = [True, False] + [False] * 6
    kept = np.asarray(acc.R[2]).copy()
    run_window(acc, [random_hop(rng) for _ in range(3)], band, idle_used)
    assert (np.asarray(acc.R[2]) == kept).all()

    X = random_hop(rng)
    acc.update(X, band, used, ALL, True)
    assert list(acc.fresh) == [False, False, True, False, False, False, False, False]
    assert np.asarray(acc.R[2]).tolist() == np.asarray(entries(X[:, 14])).tolist()


def test_unused_slots_untouched_through_a_window(rng):
    acc = covariance.Covariance()
    run_window(acc, [random_hop(rng) for _ in range(3)], *table((0, 1), (5, 2), (6, 3)))
    before = np.asarray(acc.R).copy()
    band, used = table((0, 1))
    for h in range(5):
        acc.update(random_hop(rng), band, used, ALL, h == 0, shift=1)
        assert (np.asarray(acc.R[1:]) == before[1:]).all(), f"hop {h}"


def test_antenna_back_at_the_boundary_hop_makes_every_used_slot_fresh(rng):
    band, used = table((0, 3), (1, 7), (6, 22))
    masks = [ALL, ALL & ~(1 << 4), ALL & ~(1 << 4), ALL]
    hops = [zero_invalid(random_hop(rng), m) for m in masks]
    acc = covariance.Covariance()
    run_window(acc, hops, band, used, masks)
    assert covariance.mask_bits(acc.mask) == ALL & ~(1 << 4)

    X = random_hop(rng)
    acc.update(X, band, used, ALL, True)
    assert list(acc.fresh) == used
    for s in (0, 1, 6):
        assert np.asarray(acc.R[s]).tolist() == np.asarray(entries(X[:, band[s]])).tolist(), f"slot {s}"


def test_antenna_enabled_at_the_boundary_after_a_whole_window_out_makes_slots_fresh(rng):
    band, used = table((2, 9))
    mask = ALL & ~(0xFF << 8)
    acc = covariance.Covariance()
    run_window(acc, [zero_invalid(random_hop(rng), mask) for _ in range(3)], band, used, mask)
    run_window(acc, [zero_invalid(random_hop(rng), mask) for _ in range(2)], band, used, mask)
    assert not any(acc.fresh)
    acc.update(random_hop(rng), band, used, ALL & ~(0x7F << 8), True)
    assert list(acc.fresh) == used


@pytest.mark.parametrize("drop_hop", [1, 3, 4])
def test_antenna_dropping_out_makes_nothing_fresh(rng, drop_hop):
    # hop 4 is the boundary hop of the next window
    band, used = table((0, 3), (1, 7))
    masks = [ALL if h < drop_hop else ALL & ~(1 << 11) for h in range(7)]
    hops = [zero_invalid(random_hop(rng), m) for m in masks]
    reference = Reference()
    acc = covariance.Covariance()
    run_window(acc, hops[:4], band, used, masks[:4], reference=reference)
    before = np.asarray(acc.R).copy()
    run_window(acc, hops[4:], band, used, masks[4:], reference=reference)
    assert not any(acc.fresh)
    assert np.asarray(acc.R).tolist() == reference.R.tolist()
    assert (np.asarray(acc.R[:2]) != before[:2]).any()


def test_card_lost_in_one_window_and_back_in_the_next_makes_the_one_after_fresh(rng):
    band, used = table((0, 3), (4, 11))
    card_b = ALL & ~(0xFF << 8)
    plan = [[ALL] * 4, [ALL, card_b, card_b, card_b], [card_b, ALL, ALL, ALL], [ALL] * 3]
    acc = covariance.Covariance()
    reference = Reference()
    fresh = []
    for masks in plan:
        hops = [zero_invalid(random_hop(rng), m) for m in masks]
        run_window(acc, hops, band, used, masks, reference=reference)
        fresh.append(list(acc.fresh))
        assert np.asarray(acc.R).tolist() == reference.R.tolist()
    assert fresh[1] == fresh[2] == [False] * 8
    assert fresh[3] == used


def test_window_covariance_is_store_after_last_hop_and_history_continues(rng):
    band, used = table((3, 17))
    acc = covariance.Covariance()
    reference = Reference()
    windows = [[random_hop(rng) for _ in range(count)] for count in (5, 4, 6)]
    for k, hops in enumerate(windows):
        R = run_window(acc, hops, band, used, reference=reference)
        assert R.tolist() == reference.R.tolist()
        assert list(acc.fresh) == [k == 0 and s == 3 for s in range(8)]

    # the last window alone, as a block window or a fresh start would hold it
    alone = Reference()
    for h, X in enumerate(windows[2]):
        alone.hop(X, band, used, ALL, h == 0, 9)
    assert R[3].tolist() != alone.R[3].tolist()


# datapath: snapshot, fresh flags and register timing

W = params.window_min(1)
ALL_BANDS = 0xFFFFFFFF


def bits(*bands):
    return sum(1 << b for b in bands)


def forced(*bands, **changes):
    values = dict(window_hops=W, iterations=1, force_on=bits(*bands), force_off=ALL_BANDS & ~bits(*bands))
    values.update(changes)
    return Config(**values)


def replay(result, shifts):
    """Reference store at the end of every window and its fresh flags, from the band samples of each hop."""
    reference = Reference()
    bands = np.asarray(result.bands)
    stores, fresh = [], []
    for window in result.windows:
        for h in range(window.start, min(window.start + window.length, len(result.window))):
            reference.hop(bands[h], window.slots.band, window.slots.used,
                          covariance.mask_bits(result.mask[h]), h == window.start, shifts[window.number])
        stores.append(reference.R.copy())
        fresh.append(list(reference.fresh))
    return stores, fresh


def datapath_input(rng, hops, level=600):
    return rng.integers(-level, level, size=(16, 16 * hops, 2), dtype=np.int64)


def test_datapath_window_covariance_and_fresh_flags(rng):
    # band 9 joins in window 2, card B is out from hop 20 of window 1 to hop 10
    # of window 2, band 20 takes the slot of band 4 in window 3 and band 25
    # that of band 6 in window 4
    hops = 6 * W
    masks = np.ones((hops, 16), dtype=bool)
    masks[W + 20:2 * W + 10, 8:] = False
    events = []
    for hop, held in ((W + 10, (4, 6, 9)), (2 * W + 10, (6, 9, 20)), (3 * W + 10, (9, 20, 25))):
        events += [(hop, "force_on", bits(*held)), (hop, "force_off", ALL_BANDS & ~bits(*held))]
    result = Nuller(forced(4, 6)).run(datapath_input(rng, hops), masks, events,
                                      keep_bands=True, keep_covariance=True)
    assert [[w.slots.band[s] if w.slots.used[s] else None for s in range(3)] for w in result.windows] == [
        [4, 6, None], [4, 6, None], [4, 6, 9], [20, 6, 9], [20, 25, 9], [20, 25, 9]]

    expected = [[0, 1], [], [2], [0, 1, 2], [1], []]
    stores, fresh = replay(result, [9] * 6)
    for window in result.windows:
        k = window.number
        assert fresh[k] == [s in expected[k] for s in range(8)], f"reference, window {k}"
        assert [bool(f) for f in window.fresh] == fresh[k], f"window {k}"
        assert window.forget_shift == 9
        assert np.asarray(window.covariance).tolist() == stores[k].tolist(), f"window {k}"


def test_forget_shift_write_takes_effect_at_the_next_window_boundary(rng):
    hops = 5 * W
    masks = np.ones((hops, 16), dtype=bool)
    events = [(W + 10, "forget_shift", 3), (2 * W - 1, "forget_shift", 12),
              (3 * W - 1, "forget_shift", 11), (3 * W + 1, "forget_shift", 1)]
    result = Nuller(forced(4, 6)).run(datapath_input(rng, hops), masks, events,
                                      keep_bands=True, keep_covariance=True)
    shifts = [9, 9, 3, 11, 1]
    assert [w.forget_shift for w in result.windows] == shifts
    assert result.counters["rejected"] == 1

    stores, _ = replay(result, shifts)
    for window in result.windows[:-1]:
        assert np.asarray(window.covariance).tolist() == stores[window.number].tolist(), \
            f"window {window.number}"


# timing of the null

def correlated_direction(target=0.5):
    """Direction along the columns whose squared correlation with broadside is target."""
    low, high = 0.0, 0.5
    for _ in range(60):
        middle = (low + high) / 2
        if scenario.correlation(scenario.Direction(0, 0), scenario.Direction(middle, 0)) > target:
            low = middle
        else:
            high = middle
    return scenario.Direction(low, 0)


def suppression_db(vector, direction, amplitude):
    a = scenario.steering(direction) * amplitude
    x = np.stack([np.round(a.real), np.round(a.imag)], axis=-1).astype(np.int64)
    y = np.asarray(projection.project(x, vector, ALL, ALL)).astype(float)
    return 10 * math.log10(float((x.astype(float) ** 2).sum()) / float((y ** 2).sum()))


def test_direction_change_is_nulled_from_window_k_plus_4():
    # 30 dB above noise per antenna in the band, W = 480 and f = 9
    rng = np.random.default_rng(11)
    old, new = scenario.Direction(0, 0), correlated_direction()
    assert abs(scenario.correlation(old, new) - 0.5) < 1e-9
    window, change = 480, 6
    sigma = 64.0
    amplitude = math.sqrt(1000 * 2 * sigma**2)

    band, used = table((0, 13))
    acc = covariance.Covariance()
    previous = None
    figures = []
    for k in range(change + 3):
        steering = scenario.steering(old if k < change else new)
        hops = []
        for _ in range(window):
            z = amplitude * np.exp(2j * math.pi * rng.random()) * steering
            z = z + sigma * (rng.standard_normal(16) + 1j * rng.standard_normal(16))
            X = np.zeros((16, 32, 2), dtype=np.int64)
            X[:, 13, 0], X[:, 13, 1] = np.round(z.real), np.round(z.imag)
            hops.append(X)
        R = run_window(acc, hops, band, used, shift=9)
        valid, vector, _ = eigen.solve(R[0], ALL, previous, previous is not None, previous is None,
                                       params.ITER_DEFAULT)
        assert valid
        previous = vector
        if k >= change:
            figures.append(suppression_db(vector, new, amplitude))

    # windows k, k + 1 and k + 2, with the vectors of window j applied from j + 2
    assert figures[0] < figures[1] < figures[2]
    assert figures[1] < 25 <= figures[2]
    for figure, predicted in zip(figures, (11, 21, 30)):
        assert abs(figure - predicted) < 2, figures


@pytest.mark.slow
def test_direction_change_through_the_datapath_is_nulled_from_window_k_plus_4():
    import perf

    change, window = 6, params.WINDOW_DEFAULT
    new = correlated_direction()
    description = dict(name="direction_change", seed=5, hops=(change + 5) * window, interferers=[
        dict(band=5, level_db=30.0, direction=dict(off=0.0), stop_hop=change * window),
        dict(band=5, level_db=30.0, direction=dict(off=math.degrees(math.asin(new.u))),
             start_hop=change * window)])
    run = perf.Run(description)
    assert run.exact
    assert run.result.counters["late_solve"] == 0

    # the band stays flagged in one slot and never restarts after its first window
    windows = run.result.windows
    held = [w.number for w in windows if w.slots.holder(5) is not None]
    slot = windows[held[0]].slots.holder(5)
    assert held == list(range(held[0], len(windows))) and held[0] < change
    assert all(w.slots.holder(5) == slot and w.fresh[slot] == (w.number == held[0]) for w in windows[held[0]:])
    assert all(w.forget_shift == 9 for w in windows)

    # windows k + 2 to k + 4 apply the vectors of windows k to k + 2
    figures = [run.suppression("interferer1", change + n) for n in (2, 3, 4)]
    assert [windows[change + n].applied.window for n in (2, 3, 4)] == [change, change + 1, change + 2]
    assert figures[0] < figures[1] < 25 <= figures[2]
    for figure, predicted in zip(figures, (11, 21, 30)):
        assert abs(figure - predicted) < 2, figures
