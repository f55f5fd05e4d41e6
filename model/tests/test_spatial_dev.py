"""Development checks of the spatial part and the datapath runner."""
import numpy as np
import pytest

from nuller import covariance, detector, eigen, projection
from nuller.params import COV_LANES, ENTRIES, SLOTS

FULL = 0xFFFF


def pairs(z):
    z = np.asarray(z)
    return np.stack([np.round(z.real), np.round(z.imag)], axis=-1).astype(np.int64)


def unit(v):
    return (v[:, 0] + 1j * v[:, 1]) / 2**17


def rank_one(rng, direction, hops=200, amplitude=20000.0, noise=600.0):
    s = (rng.normal(size=hops) + 1j * rng.normal(size=hops)) * amplitude
    n = (rng.normal(size=(hops, 16)) + 1j * rng.normal(size=(hops, 16))) * noise
    return pairs(s[:, None] * direction[None, :] + n)


@pytest.fixture
def rng():
    return np.random.default_rng(7)


# covariance

def test_entry_numbering_and_store_layout():
    seen = {covariance.entry_index(i, j) for i in range(16) for j in range(i, 16)}
    assert seen == set(range(ENTRIES))
    per_lane = np.bincount([covariance.lane(e) for e in range(ENTRIES)], minlength=COV_LANES)
    assert list(per_lane) == [23, 23, 23, 23, 22, 22]
    words = {(covariance.lane(e), covariance.address(s, e, half))
             for half in (0, 1) for s in range(SLOTS) for e in range(ENTRIES)}
    assert len(words) == 2 * SLOTS * ENTRIES
    assert max(address for _, address in words) < 512


def test_fresh_window_writes_first_hop_and_ands_masks(rng):
    X = rng.integers(-2**17, 2**17, size=(3, 16, 32, 2))
    acc = covariance.Covariance()
    acc.R[:] = 12345
    band = [3, 0, 9, 0, 0, 0, 0, 0]
    used = [True, False, True] + [False] * 5
    masks = [FULL, FULL & ~(1 << 4), FULL & ~(1 << 9)]
    shift = 2
    for h in range(3):
        acc.update(X[h], band, used, masks[h], first=(h == 0), shift=shift)
    z = (X[..., 0] + 1j * X[..., 1])[:, :, 9]
    expected = np.zeros((16, 16), dtype=complex)
    for h in range(3):
        # exact in float, every part stays far below 2**53
        kept = expected - (np.floor(expected.real / 2**shift) + 1j * np.floor(expected.imag / 2**shift))
        expected = kept + np.outer(z[h], z[h].conj())
    upper = expected[covariance.ROWS, covariance.COLUMNS]
    assert np.array_equal(acc.R[2, :, 0] + 1j * acc.R[2, :, 1], upper)
    assert (acc.R[1] == 12345).all()
    assert covariance.mask_bits(acc.mask) == FULL & ~(1 << 4) & ~(1 << 9)


# eigen solver

def test_solver_finds_dominant_direction(rng):
    direction = np.exp(1j * rng.uniform(0, 2 * np.pi, 16))
    R = covariance.entries(rank_one(rng, direction)).sum(axis=0)
    valid, v, new = eigen.solve(R, FULL, None, False, True, 4)
    assert valid and not new
    assert abs(np.vdot(direction / 4, unit(v))) > 0.9999
    assert abs(np.linalg.norm(unit(v)) - 1) < 1e-4


def test_solver_zero_matrix_and_zero_iterate(rng):
    zero = np.zeros((ENTRIES, 2), dtype=np.int64)
    valid, v, new = eigen.solve(zero, FULL, None, False, False, 4)
    assert (valid, new) == (False, True) and not v.any()

    # energy only on an excluded antenna counts as a zero matrix
    only = np.zeros((ENTRIES, 2), dtype=np.int64)
    only[covariance.entry_index(5, 5), 0] = 10**9
    assert eigen.solve(only, FULL & ~(1 << 5), None, False, False, 4)[0] is False

    # previous vector orthogonal to the matrix gives a zero iterate
    previous = np.zeros((16, 2), dtype=np.int64)
    previous[1, 0] = 2**17 - 1
    valid, v, new = eigen.solve(only, FULL, previous, True, False, 4)
    assert (valid, new) == (False, True)
    valid, v, new = eigen.solve(only, FULL, previous, True, True, 4)
    assert valid and v[5, 0] == 2**17 - 1


def test_solver_masks_rows_and_start_vector(rng):
    direction = np.exp(1j * rng.uniform(0, 2 * np.pi, 16))
    R = covariance.entries(rank_one(rng, direction)).sum(axis=0)
    mask = FULL & ~0xFF00
    previous = pairs(direction * 2**15)
    valid, v, _ = eigen.solve(R, mask, previous, True, False, 2)
    assert valid and not v[8:].any()
    assert abs(np.vdot(direction[:8] / np.sqrt(8), unit(v)[:8])) > 0.9999


# projection

def test_projection_removes_direction_and_rescales(rng):
    direction = np.exp(1j * rng.uniform(0, 2 * np.pi, 16))
    x = rank_one(rng, direction, hops=50)
    R = covariance.entries(x).sum(axis=0)
    _, v, _ = eigen.solve(R, FULL, None, False, True, 4)

    # full mask: the interferer is left at the noise level
    y = np.array([projection.project(x[h], v, FULL, FULL) for h in range(50)])
    assert 10 * np.log10((x.astype(float) ** 2).sum() / (y.astype(float) ** 2).sum()) > 25

    # card B lost: its outputs are zero even with stale inputs, card A still nulled
    card_a = FULL & 0x00FF
    y = np.array([projection.project(x[h], v, FULL, card_a) for h in range(50)])
    assert not y[:, 8:].any()
    xa = x[:, :8].astype(float)
    assert 10 * np.log10((xa ** 2).sum() / (y.astype(float) ** 2).sum()) > 25

    # too little of the vector left on valid antennas: pass through
    small = np.zeros((16, 2), dtype=np.int64)
    small[0, 0] = 2**15 - 1
    small[9, 0] = 2**17 - 1
    assert np.array_equal(projection.project(x[0], small, FULL, card_a), x[0])


# detector

class Settings:
    thresh_on = 160
    thresh_off = 64
    floor_rank = 4
    force_on = 0
    force_off = 0


def test_detector_ranking_and_slot_keeping():
    energy = [1000] * 32
    loud = {2: 50000, 4: 90000, 6: 20000, 8: 30000, 10: 40000, 12: 60000, 14: 70000,
            16: 80000, 18: 100000, 20: 15000}
    for b, e in loud.items():
        energy[b] = e
    first = detector.decide(energy, detector.Decision(), Settings)
    assert first.floor == 1000
    assert first.candidates == sum(1 << b for b in loud)
    assert first.slots.band == [18, 4, 16, 14, 12, 2, 10, 8]
    assert first.unslotted == (1 << 6) | (1 << 20)
    assert all(first.slots.new)

    # band 14 falls below T_on but stays above T_off, band 4 drops out, band 22 forced
    energy[14] = 5000
    energy[4] = 1000
    settings = type("Forced", (Settings,), {"force_on": 1 << 22, "force_off": 1 << 2})
    second = detector.decide(energy, first, settings)
    assert second.candidates & ((1 << 2) | (1 << 4)) == 0
    assert second.slots.band == [18, 22, 16, 14, 12, 6, 10, 8]
    assert second.slots.new == [False, True, False, False, False, True, False, False]
    assert second.unslotted == 1 << 20


# datapath

SHORT = 67
TONE_BAND = 5


def tone_scenario(hops, seed=3, amplitude=200.0, noise=20.0):
    rng = np.random.default_rng(seed)
    column, row = np.arange(16) % 4, np.arange(16) // 4
    steering = np.exp(1j * np.pi * np.sin(np.radians(30)) * (column + row) / np.sqrt(2))
    n = np.arange(16 * hops)
    tone = amplitude * np.exp(2j * np.pi * TONE_BAND / 32 * n)
    z = steering[:, None] * tone[None, :]
    z = z + noise * (rng.normal(size=z.shape) + 1j * rng.normal(size=z.shape))
    return pairs(z)


def tone_power(y, first_hop, last_hop):
    n = np.arange(16 * first_hop, 16 * last_hop)
    z = y[:, n, 0] + 1j * y[:, n, 1]
    a = (z * np.exp(-2j * np.pi * TONE_BAND / 32 * n)).mean(axis=1)
    return float((abs(a) ** 2).sum())


@pytest.fixture(scope="module")
def tone_run():
    from nuller.datapath import Config, Nuller
    hops = 6 * SHORT
    x = tone_scenario(hops)
    return x, Nuller(Config(window_hops=SHORT)).run(x, np.ones((hops, 16), bool))


def test_tone_is_flagged_solved_and_nulled_from_window_k_plus_2(tone_run):
    x, result = tone_run
    assert result.y.shape == x.shape
    assert not any(result.windows[0].slots.used)

    slot = result.windows[1].slots.holder(TONE_BAND)
    assert slot is not None
    vectors = result.windows[1].vectors
    assert vectors.valid[slot] and vectors.band[slot] == TONE_BAND

    window = result.window
    assert not result.applied_slots[window <= 2].any()
    assert (result.applied_window[window == 3] == 1).all()
    assert ((result.nulled_slots[window == 3] >> slot) & 1).all()

    # skip the synthesis delay of eight hops at each window start
    before = tone_power(result.y, SHORT + 8, 3 * SHORT)
    after = tone_power(result.y, 3 * SHORT + 8, 6 * SHORT)
    assert 10 * np.log10(before / after) > 25


def test_eigen_reset_window_change_and_rejected_write():
    from nuller.datapath import Config, Nuller
    hops = 520
    events = [(10, "WINDOW_HOPS", 40), (150, "window_hops", 100), (250, "eigen_reset", 1)]
    result = Nuller(Config(window_hops=SHORT)).run(tone_scenario(hops), np.ones((hops, 16), bool),
                                                   events)
    assert result.counters["rejected"] == 1
    assert [w.start for w in result.windows] == [0, 67, 134, 201, 301, 401, 501]

    # reset drops the set in use and the pending one, window 3 returns at 401
    applied = result.applied_window
    assert (applied[201:250] == 1).all()
    assert (applied[250:401] == -1).all()
    assert (applied[401:501] == 3).all()


def test_short_window_solves_late():
    from nuller.datapath import Config, Nuller
    hops = 150
    result = Nuller(Config(window_hops=30)).run(tone_scenario(hops), np.ones((hops, 16), bool))
    assert result.counters["late_solve"] == 4
    assert (result.applied_window == -1).all()
