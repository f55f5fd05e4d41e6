"""Covariance entry numbering, products and the forgetting recursion."""
import numpy as np
import pytest

from nuller import covariance


def reference_entries(x):
    out = []
    for i in range(16):
        for j in range(i, 16):
            xr, xi = int(x[i][0]), int(x[i][1])
            yr, yi = int(x[j][0]), int(x[j][1])
            out.append([xr * yr + xi * yi, xi * yr - xr * yi])
    return out


def reference_forgetting(hops_of_bands, band, shift, start=None):
    """R <- R - floor(R / 2**shift) + x x^H in Python integers, from start or a fresh slot."""
    R = None if start is None else [[int(v) for v in part] for part in start]
    for X in hops_of_bands:
        products = reference_entries(X[:, band])
        if R is None:
            R = products
        else:
            R = [[r - (r >> shift) + q for r, q in zip(entry, product)] for entry, product in zip(R, products)]
    return R


# entry numbering

@pytest.mark.parametrize("i, j, e", [(0, 0, 0), (0, 1, 1), (0, 15, 15), (1, 1, 16), (1, 15, 30),
                                     (2, 2, 31), (14, 15, 134), (15, 15, 135)])
def test_entry_index_hand_cases(i, j, e):
    assert covariance.entry_index(i, j) == e


def test_entry_index_is_formula_and_covers_every_entry():
    seen = []
    for i in range(16):
        for j in range(i, 16):
            e = covariance.entry_index(i, j)
            assert e == i * 16 - i * (i - 1) // 2 + (j - i)
            seen.append(e)
    assert seen == list(range(136))


def test_lanes_take_entries_modulo_six():
    counts = [0] * 6
    for e in range(136):
        assert covariance.lane(e) == e % 6
        counts[covariance.lane(e)] += 1
    assert counts == [23, 23, 23, 23, 22, 22]


def test_store_address_of_every_entry():
    seen = set()
    for half in (0, 1):
        for slot in range(8):
            for e in range(136):
                address = covariance.address(slot, e, half)
                assert address == 256 * half + 32 * slot + e // 6
                assert (e % 6, address) not in seen
                seen.add((e % 6, address))
    assert max(a for _, a in seen) < 512


def test_bank_image_places_entries(rng):
    R = rng.integers(-(2**47), 2**47, size=(8, 136, 2), dtype=np.int64)
    for half in (0, 1):
        words, written = (np.asarray(a) for a in covariance.bank_image(R, half))
        assert words.shape == (6, 512, 2) and written.shape == (6, 512)
        assert int(written.sum()) == 8 * 136
        for slot in range(8):
            for e in range(136):
                bank, address = e % 6, 256 * half + 32 * slot + e // 6
                assert written[bank, address]
                assert (words[bank, address] == R[slot, e]).all()


# products

def test_entry_products_hand_case():
    x = np.zeros((16, 2), dtype=np.int64)
    x[0] = (1, 2)
    x[1] = (3, -4)
    out = np.asarray(covariance.entries(x))
    assert out.shape == (136, 2)
    assert out[covariance.entry_index(0, 0)].tolist() == [5, 0]
    assert out[covariance.entry_index(0, 1)].tolist() == [-5, 10]
    assert out[covariance.entry_index(1, 1)].tolist() == [25, 0]
    assert (np.delete(out, [0, 1, 16], axis=0) == 0).all()


def test_entry_products_full_scale(rng):
    x = rng.choice([-131072, 131071], size=(16, 2)).astype(np.int64)
    assert np.asarray(covariance.entries(x)).tolist() == reference_entries(x)


def test_entry_products_random(rng):
    for _ in range(10):
        x = rng.integers(-(2**17), 2**17, size=(16, 2), dtype=np.int64)
        assert np.asarray(covariance.entries(x)).tolist() == reference_entries(x)


# forgetting recursion

FULL = np.ones(16, dtype=bool)


def hop_bands(rng, hops, limit=2**17):
    return [rng.integers(-limit, limit, size=(16, 32, 2), dtype=np.int64) for _ in range(hops)]


def run_window(acc, hops, slot_band, slot_used, shift, masks=None):
    for h, X in enumerate(hops):
        acc.update(X, slot_band, slot_used, FULL if masks is None else masks[h], h == 0, shift)


@pytest.mark.parametrize("shift", [1, 3, 9, 11])
def test_forgetting_recursion_per_slot(rng, shift):
    slot_band = [4, 9, 0, 0, 0, 0, 0, 31]
    slot_used = [True, True, False, False, False, False, False, True]
    hops = hop_bands(rng, 7)
    acc = covariance.Covariance()
    run_window(acc, hops, slot_band, slot_used, shift)
    for slot in (0, 1, 7):
        assert np.asarray(acc.R[slot]).tolist() == reference_forgetting(hops, slot_band[slot], shift), f"slot {slot}"
    assert not np.asarray(acc.R[2:7]).any()


def test_forget_is_a_floor_on_each_part():
    R = np.array([[[0, -1], [1, -2]], [[2**47 - 1, -(2**47)], [4095, -4097]]], dtype=np.int64)
    for shift in (0, 1, 9, 12, 63, 70):
        expected = [[[v - (v >> min(shift, 63)) for v in entry] for entry in row] for row in R.tolist()]
        assert np.asarray(covariance.forget(R, shift)).tolist() == expected, f"shift {shift}"
    assert np.asarray(covariance.forget(R, 2))[0].tolist() == [[0, 0], [1, -1]]
    with pytest.raises(ValueError):
        covariance.forget(R, -1)


def test_kept_slot_continues_across_the_boundary_and_reassigned_slot_restarts(rng):
    # Slot 0 keeps band 3, slot 1 moves from band 5 to band 8, slot 2 was unused.
    acc = covariance.Covariance()
    old = hop_bands(rng, 5)
    run_window(acc, old, [3, 5, 6] + [0] * 5, [True, True, False] + [False] * 5, 9)
    before = np.asarray(acc.R).copy()
    new = hop_bands(rng, 4)
    run_window(acc, new, [3, 8, 6] + [0] * 5, [True, True, True] + [False] * 5, 9)

    assert acc.fresh == [False, True, True] + [False] * 5
    assert np.asarray(acc.R[0]).tolist() == reference_forgetting(new, 3, 9, start=before[0])
    assert np.asarray(acc.R[0]).tolist() == reference_forgetting(old + new, 3, 9)
    assert np.asarray(acc.R[1]).tolist() == reference_forgetting(new, 8, 9)
    assert np.asarray(acc.R[2]).tolist() == reference_forgetting(new, 6, 9)


def test_fresh_rules_follow_the_ending_window():
    X = np.ones((16, 32, 2), dtype=np.int64)
    band = [1, 2, 3, 4, 0, 0, 0, 0]
    used = [True, True, True, False, False, False, False, False]
    acc = covariance.Covariance()

    # after a reset every used slot is fresh
    acc.update(X, band, used, FULL, True)
    assert acc.fresh == used

    # same table and mask: nothing fresh
    acc.update(X, band, used, FULL, True)
    assert acc.fresh == [False] * 8

    # antenna 6 drops for one hop: no fresh start while it is out
    dropped = FULL.copy()
    dropped[6] = False
    acc.update(X, band, used, FULL, True)
    acc.update(X, band, used, dropped, False)
    assert not covariance.as_mask(acc.mask)[6]
    acc.update(X, band, used, dropped, True)
    assert acc.fresh == [False] * 8

    # back in the first hop of a window: every used slot is fresh
    acc.update(X, band, used, FULL, True)
    assert acc.fresh == used

    # back only after the first hop: not yet, then at the following boundary
    acc.update(X, band, used, dropped, True)
    acc.update(X, band, used, FULL, False)
    acc.update(X, band, used, FULL, True)
    assert acc.fresh == used

    # reassigned, newly used and released slots
    moved = [1, 7, 3, 4, 0, 0, 0, 0]
    taken = [True, True, False, True, False, False, False, False]
    acc.update(X, moved, taken, FULL, True)
    assert acc.fresh == [False, True, False, True, False, False, False, False]
    acc.update(X, moved, used, FULL, True)
    assert acc.fresh == [False, False, True, False, False, False, False, False]


def test_without_fresh_start_a_reassigned_slot_continues(rng):
    acc = covariance.Covariance(fresh_start=False)
    old = hop_bands(rng, 3)
    run_window(acc, old, [3] * 8, [True] + [False] * 7, 9)
    before = np.asarray(acc.R[0]).copy()
    new = hop_bands(rng, 2)
    run_window(acc, new, [8] * 8, [True] * 2 + [False] * 6, 9)
    assert acc.fresh == [False] * 8
    assert np.asarray(acc.R[0]).tolist() == reference_forgetting(new, 8, 9, start=before)


def test_unused_slot_keeps_its_entries(rng):
    acc = covariance.Covariance()
    run_window(acc, hop_bands(rng, 3), [2] * 8, [True] * 8, 9)
    kept = np.asarray(acc.R).copy()
    run_window(acc, hop_bands(rng, 3), [2] * 8, [True] + [False] * 7, 9)
    assert (np.asarray(acc.R[1:]) == kept[1:]).all()
    assert (np.asarray(acc.R[0]) != kept[0]).any()


def test_dr10_eight_adjacent_flagged_bands_all_accumulated(rng):
    slot_band = [10, 11, 12, 13, 14, 15, 16, 17]
    slot_used = [True] * 8
    hops = hop_bands(rng, 6)
    acc = covariance.Covariance()
    run_window(acc, hops, slot_band, slot_used, 9)
    for slot, band in enumerate(slot_band):
        assert np.asarray(acc.R[slot]).tolist() == reference_forgetting(hops, band, 9), f"band {band}"


def test_window_mask_is_and_over_hops(rng):
    masks = [np.ones(16, dtype=bool) for _ in range(6)]
    masks[2][9] = False
    masks[5][12] = False
    acc = covariance.Covariance()
    for h in range(6):
        X = rng.integers(-1000, 1000, size=(16, 32, 2), dtype=np.int64)
        X[~masks[h]] = 0
        acc.update(X, [1] * 8, [True] + [False] * 7, masks[h], h == 0)
    expected = np.ones(16, dtype=bool)
    expected[[9, 12]] = False
    assert (covariance.as_mask(acc.mask) == expected).all()


def full_scale_store(value):
    R = np.zeros((8, 136, 2), dtype=np.int64)
    R[0, :, 0] = value
    return R


def test_full_scale_diagonal_holds_its_bound_at_shift_11():
    # The largest product part is 2**35, from a band sample at (-2**17, -2**17).
    X = np.full((16, 32, 2), -131072, dtype=np.int64)
    bound = (2**35 + 1) * 2**11 - 1
    acc = covariance.Covariance()
    acc.preset(full_scale_store(bound), [0] * 8, [True] + [False] * 7, 0xFFFF)
    for h in range(8):
        acc.update(X, [0] * 8, [True] + [False] * 7, FULL, h == 0, 11)
        assert acc.fresh[0] is False
        assert (np.asarray(acc.R[0]) == full_scale_store(bound)[0]).all()


def test_shift_12_overflow_raises_and_leaves_the_store():
    X = np.full((16, 32, 2), -131072, dtype=np.int64)
    acc = covariance.Covariance()
    start = full_scale_store(2**47 - 1)
    acc.preset(start, [0] * 8, [True] + [False] * 7, 0xFFFF)
    with pytest.raises(OverflowError):
        acc.update(X, [0] * 8, [True] + [False] * 7, FULL, True, 12)
    assert (np.asarray(acc.R) == start).all()

    negative = full_scale_store(0)
    negative[3, 20, 1] = -(2**47) - 1
    with pytest.raises(OverflowError):
        acc.preset(negative, [0] * 8, [True] * 8, 0xFFFF)


def test_full_scale_diagonal_at_shift_12_wraps_after_101722_hops():
    X = np.full((16, 32, 2), -131072, dtype=np.int64)
    diagonal = np.zeros(1, dtype=np.int64)
    hops = 0
    while True:
        following = covariance.forget(diagonal, 12) + 2**35
        if following[0] > 2**47 - 1:
            break
        diagonal = following
        hops += 1
    assert hops + 1 == 101722

    acc = covariance.Covariance()
    acc.preset(full_scale_store(int(diagonal[0])), [0] * 8, [True] + [False] * 7, 0xFFFF)
    with pytest.raises(OverflowError):
        acc.update(X, [0] * 8, [True] + [False] * 7, FULL, True, 12)
