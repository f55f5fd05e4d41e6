"""Covariance accumulator: Hermitian band products per slot with exponential forgetting."""
import numpy as np

from .params import (ACC_BITS, ANTENNAS, BANDS, COV_LANES, ENTRIES, FORGET_SHIFT_DEFAULT, SLOTS,
                     WINDOW_MAX)

STORE_WORDS = 512
HALF_WORDS = 256
SLOT_WORDS = 32


def entry_index(i, j):
    if not 0 <= i <= j < ANTENNAS:
        raise ValueError(f"entry ({i}, {j}) is not in the upper triangle")
    return i * ANTENNAS - i * (i - 1) // 2 + (j - i)


# entry number -> (row, column)
ROWS = np.array([i for i in range(ANTENNAS) for j in range(i, ANTENNAS)])
COLUMNS = np.array([j for i in range(ANTENNAS) for j in range(i, ANTENNAS)])
DIAGONAL = np.array([entry_index(i, i) for i in range(ANTENNAS)])


def as_mask(mask):
    """Antenna mask as a bool array, from a bitmap (bit a = antenna a) or a sequence."""
    if isinstance(mask, (int, np.integer)):
        return np.array([(int(mask) >> a) & 1 == 1 for a in range(ANTENNAS)])
    return np.asarray(mask, dtype=bool).reshape(ANTENNAS)


def mask_bits(mask):
    return sum(1 << a for a, valid in enumerate(as_mask(mask)) if valid)


def entries(x):
    """x[..., 16, 2] -> x_i conj(x_j) for every entry, [..., 136, 2]."""
    x = np.asarray(x, dtype=np.int64)
    xi = x[..., ROWS, :]
    xj = x[..., COLUMNS, :]
    out = np.empty(xi.shape, dtype=np.int64)
    out[..., 0] = xi[..., 0] * xj[..., 0] + xi[..., 1] * xj[..., 1]
    out[..., 1] = xi[..., 1] * xj[..., 0] - xi[..., 0] * xj[..., 1]
    return out


def hermitian(R):
    """Upper-triangle entries [..., 136, 2] -> full matrix [..., 16, 16, 2]."""
    R = np.asarray(R, dtype=np.int64)
    full = np.zeros(R.shape[:-2] + (ANTENNAS, ANTENNAS, 2), dtype=np.int64)
    full[..., ROWS, COLUMNS, :] = R
    full[..., COLUMNS, ROWS, 0] = R[..., 0]
    full[..., COLUMNS, ROWS, 1] = -R[..., 1]
    return full


# store layout
def lane(entry):
    return entry % COV_LANES


def address(slot, entry, half):
    """Word address of an entry in its lane's bank, half = window parity."""
    return half * HALF_WORDS + slot * SLOT_WORDS + entry // COV_LANES


def bank_image(R, half):
    """Place R[8, 136, 2] in the six banks: (words[6, 512, 2], written[6, 512])."""
    R = np.asarray(R, dtype=np.int64)
    words = np.zeros((COV_LANES, STORE_WORDS, 2), dtype=np.int64)
    written = np.zeros((COV_LANES, STORE_WORDS), dtype=bool)
    for slot in range(SLOTS):
        for entry in range(ENTRIES):
            words[lane(entry), address(slot, entry, half)] = R[slot, entry]
            written[lane(entry), address(slot, entry, half)] = True
    return words, written


def forget(R, shift):
    """R - (R >>> shift) on every part, the shift a floor."""
    if shift < 0:
        raise ValueError(f"forgetting shift {shift} is negative")
    R = np.asarray(R, dtype=np.int64)
    return R - (R >> min(int(shift), 63))


ACC_MIN = -(1 << (ACC_BITS - 1))
ACC_MAX = (1 << (ACC_BITS - 1)) - 1


def check_range(R, slots=range(SLOTS)):
    """Raise OverflowError where a part of R[slots] leaves the accumulator, which the RTL would wrap."""
    R = np.asarray(R, dtype=np.int64)
    outside = (R < ACC_MIN) | (R > ACC_MAX)
    if outside.any():
        row, entry, part = np.unravel_index(np.argmax(outside), R.shape)
        raise OverflowError(f"slot {list(slots)[row]} entry {entry} part {part} would be "
                            f"{int(R[row, entry, part])}, outside {ACC_BITS} bits")


class Covariance:
    """Store of eight slots, with the slot table and mask of the window in progress.

    band, used and mask describe the current window (mask is the AND over its
    hops so far) and fresh says which slots restarted at its first hop. Before
    the first hop after a reset they stand for an empty previous window, so
    every used slot starts fresh.
    """

    def __init__(self, fresh_start=True):
        # fresh_start=False keeps every history across reassignments and mask
        # changes. It is not the specified behaviour and serves only to show
        # what the fresh start gains.
        self.fresh_start = fresh_start
        self.reset()

    def reset(self):
        self.R = np.zeros((SLOTS, ENTRIES, 2), dtype=np.int64)
        self.mask = np.zeros(ANTENNAS, dtype=bool)
        self.band = [0] * SLOTS
        self.used = [False] * SLOTS
        self.fresh = [False] * SLOTS
        self.hops = 0

    def preset(self, R, band, used, mask):
        """Load the store and the ending window's slot table and mask, as if a window had just ended."""
        R = np.array(R, dtype=np.int64)
        if R.shape != (SLOTS, ENTRIES, 2):
            raise ValueError(f"store must be ({SLOTS}, {ENTRIES}, 2), not {R.shape}")
        check_range(R)
        self.R = R
        self.band = [int(b) for b in band]
        self.used = [bool(u) for u in used]
        self.mask = as_mask(mask).copy()
        self.fresh = [False] * SLOTS
        self.hops = 0

    def fresh_slots(self, slot_band, slot_used, hop_mask):
        """Used slots that restart at this window boundary, from the ending window's state."""
        returned = bool((hop_mask & ~self.mask).any())
        return [bool(slot_used[s]) and (returned or not self.used[s] or self.band[s] != int(slot_band[s]))
                for s in range(SLOTS)]

    def update(self, X, slot_band, slot_used, hop_mask, first, shift=FORGET_SHIFT_DEFAULT):
        """Take one hop of band samples X[16, 32, 2] for the window's slot table and forgetting shift."""
        X = np.asarray(X, dtype=np.int64)
        if X.shape != (ANTENNAS, BANDS, 2):
            raise ValueError(f"band samples must be (16, 32, 2), not {X.shape}")
        hop_mask = as_mask(hop_mask)

        # window boundary: fresh slots, then the new window's table and mask
        if first:
            fresh = self.fresh_slots(slot_band, slot_used, hop_mask)
            self.fresh = fresh if self.fresh_start else [False] * SLOTS
            self.mask = hop_mask.copy()
            self.band = [int(b) for b in slot_band]
            self.used = [bool(u) for u in slot_used]
            self.hops = 0
        else:
            self.mask &= hop_mask
        if self.hops >= WINDOW_MAX:
            raise ValueError(f"a window holds at most {WINDOW_MAX} hops")
        self.hops += 1

        # An unused slot is not touched. The model keeps one copy of the
        # store, so its entries hold its last used window, where the RTL's
        # half holds an older one. Neither is read again, because the slot is
        # fresh when it is next used.
        slots = [s for s in range(SLOTS) if self.used[s]]
        if not slots:
            return self.R
        products = entries(X[:, [self.band[s] for s in slots], :].transpose(1, 0, 2))
        kept = forget(self.R[slots], shift)
        if first:
            kept[[n for n, s in enumerate(slots) if self.fresh[s]]] = 0
        updated = kept + products
        check_range(updated, slots)
        self.R[slots] = updated
        return self.R
