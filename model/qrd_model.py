"""Bit-exact reference model of the colonia-qrd arithmetic and of the block at pixel level.

Every value is an integer. Lane words are 36-bit two's complement with 18 fraction bits, factor entries 32-bit
with 16 fraction bits. The lane functions take Python ints or numpy int64 arrays; the pixel model uses the array
form along a row and the scalar form on the diagonal.
"""

import numpy as np

LANE_BITS = 36
LANE_MAX = (1 << 35) - 1
LANE_MIN = -(1 << 35)
LANE_MASK = (1 << 36) - 1
ENTRY_MAX = (1 << 31) - 1
ENTRY_MIN = -(1 << 31)

ITERATIONS = 24
CIRCULAR_SHIFTS = tuple(range(24))
HYPERBOLIC_SHIFTS = (1, 2, 3, 4, 4) + tuple(range(5, 14)) + (13,) + tuple(range(14, 23))
LINEAR_SHIFTS = tuple(range(24))

GAIN_CIRCULAR = 20376027
GAIN_HYPERBOLIC = 40516878
GAIN_SHIFT = 25

PIXEL_SHIFT = 12
ENTRY_SHIFT = 2
PRODUCT_SHIFT = 16
RESULT_SHIFT = 8
WINDOW = 256
INDEX_MODULO = 4096
RECIPROCAL_ONE = 1 << 34


# range events, counted only while tracking is on
counters = None


def track(enabled=True):
    global counters
    counters = {"wrap36": 0, "sat36": 0, "sat32": 0, "sat16": 0, "prerotation": 0} if enabled else None
    return counters


def _count(name, v, low, high):
    if isinstance(v, np.ndarray):
        counters[name] += int(np.count_nonzero((v > high) | (v < low)))
    elif v > high or v < low:
        counters[name] += 1


def saturate(v, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if counters is not None:
        _count("sat%d" % bits, v, low, high)
    if isinstance(v, np.ndarray):
        return np.clip(v, low, high)
    return min(max(v, low), high)


def sat36(v):
    return saturate(v, 36)


def sat32(v):
    return saturate(v, 32)


def sat16(v):
    return saturate(v, 16)


def wrap36(v):
    # the iteration registers are 36 bits wide, so an out-of-range value wraps instead of clamping
    if counters is not None:
        _count("wrap36", v, LANE_MIN, LANE_MAX)
    if isinstance(v, np.ndarray):
        if v.size and (v.max() > LANE_MAX or v.min() < LANE_MIN):
            return ((v + (1 << 35)) & LANE_MASK) - (1 << 35)
        return v
    return ((v + (1 << 35)) & LANE_MASK) - (1 << 35)


def shift_left_sat36(v, m):
    if counters is not None:
        _count("prerotation", v, LANE_MIN >> m, LANE_MAX >> m)
    if isinstance(v, np.ndarray):
        return np.where(v > (LANE_MAX >> m), LANE_MAX, np.where(v < (LANE_MIN >> m), LANE_MIN, v << m))
    return sat36(v << m)


def compensate(v, gain):
    return sat36((v * gain) >> GAIN_SHIFT)


# scaling and entry format

def from_pixel(p):
    if isinstance(p, np.ndarray):
        return p.astype(np.int64) << PIXEL_SHIFT
    return int(p) << PIXEL_SHIFT


def from_entry(e):
    return e << ENTRY_SHIFT


def to_entry(v):
    if isinstance(v, np.ndarray):
        rounded = np.where(v >= 0, (v + 2) >> 2, -((2 - v) >> 2))
        return sat32(rounded)
    rounded = (v + 2) >> 2 if v >= 0 else -((-v + 2) >> 2)
    return sat32(rounded)


# cordic iterations

def _rotate(x, y, dirs, shifts, hyperbolic):
    for n, s in enumerate(shifts):
        sx = x >> s
        sy = y >> s
        if (dirs >> n) & 1:
            if hyperbolic:
                x, y = x - sy, y - sx
            else:
                x, y = x + sy, y - sx
        else:
            if hyperbolic:
                x, y = x + sy, y + sx
            else:
                x, y = x - sy, y + sx
        if n & 1:
            x = wrap36(x)
            y = wrap36(y)
    return x, y


def _vector(x, y, shifts, hyperbolic):
    dirs = 0
    for n, s in enumerate(shifts):
        sx = x >> s
        sy = y >> s
        if y >= 0:
            dirs |= 1 << n
            if hyperbolic:
                x, y = x - sy, y - sx
            else:
                x, y = x + sy, y - sx
        else:
            if hyperbolic:
                x, y = x + sy, y + sx
            else:
                x, y = x - sy, y + sx
        if n & 1:
            x = wrap36(x)
            y = wrap36(y)
    return x, y, dirs


def _prerotate(x, y, m, n):
    u = x + y
    v = x - y
    if n:
        u_shifted = shift_left_sat36(u, m)
        v_shifted = v >> m
    else:
        u_shifted = u >> m
        v_shifted = shift_left_sat36(v, m)
    return wrap36((u_shifted + v_shifted) >> 1), wrap36((u_shifted - v_shifted) >> 1)


# lane operations
#
# Direction bits are returned as an int with d_n in bit n, the layout of the broadcast payload [23:0].
# The iteration registers sit after every second iteration, so an out-of-range value wraps only after an odd n,
# and a vectoring direction at an odd n is taken from the unwrapped value.

def circ_vec(x, y):
    """Circular vectoring: returns (comp_c(X_24), dirs)."""
    x24, _, dirs = _vector(int(x), int(y), CIRCULAR_SHIFTS, False)
    return compensate(x24, GAIN_CIRCULAR), dirs


def circ_rot(x, y, dirs):
    """Circular rotation: returns (comp_c(X_24), comp_c(Y_24))."""
    x24, y24 = _rotate(x, y, dirs, CIRCULAR_SHIFTS, False)
    return compensate(x24, GAIN_CIRCULAR), compensate(y24, GAIN_CIRCULAR)


def prerotation_shift(u, v):
    """Pre-rotation (m, n) of a positive pair: n = 1 turns the other way, for u < v."""
    u_length = int(u).bit_length()
    v_length = int(v).bit_length()
    if u >= v:
        return (u_length - v_length) >> 1, 0
    return (v_length - u_length) >> 1, 1


def hyp_vec(x, y, skip=False):
    """Hyperbolic vectoring: returns (R'', dirs, m, skip, fault, n).

    A skipped or faulting row returns x unchanged with dirs, m and n at 0.
    """
    x = int(x)
    y = int(y)
    if skip:
        return x, 0, 0, 1, 0, 0
    u = x + y
    v = x - y
    if u <= 0 or v <= 0:
        return x, 0, 0, 1, 1, 0
    m, n = prerotation_shift(u, v)
    x0, y0 = _prerotate(x, y, m, n)
    x24, _, dirs = _vector(x0, y0, HYPERBOLIC_SHIFTS, True)
    return compensate(x24, GAIN_HYPERBOLIC), dirs, m, 0, 0, n


def hyp_rot(x, y, dirs, m, skip, n):
    """Hyperbolic rotation: returns (R'', y')."""
    if skip:
        return x, y
    x0, y0 = _prerotate(x, y, m, n)
    x24, y24 = _rotate(x0, y0, dirs, HYPERBOLIC_SHIFTS, True)
    return compensate(x24, GAIN_HYPERBOLIC), compensate(y24, GAIN_HYPERBOLIC)


def recip(x):
    """Reciprocal word {2'b00, p[5:0], q[23:0]} of the lane word x."""
    x = max(int(x), 1)
    p = x.bit_length() - 1
    normalized = x << (34 - p)
    y = RECIPROCAL_ONE
    quotient = 0
    for n, s in enumerate(LINEAR_SHIFTS):
        if y >= 0:
            quotient |= 1 << (23 - n)
            y -= normalized >> s
        else:
            y += normalized >> s
        if n & 1:
            y = wrap36(y)
    q = 2 * quotient - ((1 << 24) - 1)
    return (p << 24) | q


def recip_fields(word):
    return (word >> 24) & 0x3F, word & 0xFFFFFF


def hyp_payload(dirs, m, skip, fault, n):
    return dirs | (m << 24) | (skip << 29) | (fault << 30) | (n << 31)


def zw_payload(z, w):
    return (z & LANE_MASK) | ((w & LANE_MASK) << 36)


# multiplier operations

def scale(a, word):
    """z[k] or w[k] from b[k] or c[k] and the reciprocal word."""
    p, q = recip_fields(word)
    return sat36((int(a) * q) >> (p + 5))


def fwd(acc, e, zw):
    """Forward step acc - ((e * zw) >>> 16), saturated to 36 bits."""
    zw = int(zw)
    if isinstance(e, np.ndarray):
        # e * zw needs up to 67 bits, so the product is split at bit 18 of zw to stay inside int64
        high = zw >> 18
        low = zw & ((1 << 18) - 1)
        product = e * high * 4 + ((e * low) >> 16)
        return sat36(acc - product)
    return sat36(int(acc) - ((int(e) * zw) >> PRODUCT_SHIFT))


def acc_product(a, b):
    return (int(a) * int(b)) >> PRODUCT_SHIFT


# score and result

def ace(a_wz, a_zz, a_ww, tau):
    return (a_wz * a_wz) << 16 >= tau * a_ww * a_zz


def result_field(total):
    return sat16(total >> RESULT_SHIFT) & 0xFFFF


def result_beat(target, fault, degraded, warm, index, a_wz, a_zz, a_ww):
    beat = int(bool(target)) << 63
    beat |= int(bool(fault)) << 62
    beat |= int(bool(degraded)) << 61
    beat |= int(bool(warm)) << 60
    beat |= (index % INDEX_MODULO) << 48
    beat |= result_field(a_wz) << 32
    beat |= result_field(a_zz) << 16
    beat |= result_field(a_ww)
    return beat


def decode_beat(beat):
    def signed16(v):
        return v - 0x10000 if v & 0x8000 else v
    return dict(
        target=(beat >> 63) & 1,
        fault=(beat >> 62) & 1,
        degraded=(beat >> 61) & 1,
        warm=(beat >> 60) & 1,
        index=(beat >> 48) & 0xFFF,
        wz=signed16((beat >> 32) & 0xFFFF),
        zz=signed16((beat >> 16) & 0xFFFF),
        ww=signed16(beat & 0xFFFF),
    )


# bank map

def column_slots(bands):
    return (bands + 7) // 8


def bank_base(tile, slot):
    return slot * (tile + 1) + 4 * slot * (slot - 1)


def bank_address(row, column):
    tile = column % 8
    slot = column // 8
    return bank_base(tile, slot) + row


def recip_address(column):
    return 255 - column // 8


class Block:
    """colonia_qrd at pixel level: one call of pixel() is one accepted pixel and its result beat."""

    def __init__(self, bands=48):
        if not 40 <= bands <= 52:
            raise ValueError("band count must be 40 to 52")
        self.bands = bands
        self.factor = np.zeros((bands, bands), dtype=np.int64)
        self.reciprocals = np.zeros(bands, dtype=np.int64)
        self.window = np.zeros((WINDOW, bands), dtype=np.int64)
        self.count = 0
        self.degraded = False
        self.has_set = False
        self.start_pending = True
        self.tau = 0
        self.d0 = 0
        self.signature = np.zeros(bands, dtype=np.int64)
        self.trace = None

    # register set and starts

    def commit(self, tau, d0, sig, start=False):
        if len(sig) != self.bands:
            raise ValueError("signature needs one value a band")
        self.tau = int(tau) & 0xFFFF
        self.d0 = ((int(d0) + (1 << 31)) & 0xFFFFFFFF) - (1 << 31)
        self.signature = np.array(sig, dtype=np.int64) & 0xFFFF
        self.has_set = True
        if start or self.start_pending:
            self.start()

    def start(self):
        if not self.has_set:
            raise RuntimeError("a start needs a committed set")
        self.factor[:] = 0
        np.fill_diagonal(self.factor, self.d0)
        self.reciprocals[:] = 0
        self.count = 0
        self.degraded = False
        self.start_pending = False

    def core_reset(self):
        self.count = 0
        self.degraded = False
        self.has_set = False
        self.start_pending = True

    @property
    def index(self):
        return self.count % INDEX_MODULO

    @property
    def warm(self):
        return self.count < WINDOW

    def bank_image(self, tile):
        words = [0] * 256
        for column in range(tile, self.bands, 8):
            for row in range(column + 1):
                words[bank_address(row, column)] = int(self.factor[row, column]) & 0xFFFFFFFF
            words[recip_address(column)] = int(self.reciprocals[column])
        return words

    # one pixel

    def pixel(self, bands, trace=False):
        if not self.has_set or self.start_pending:
            raise RuntimeError("no committed set in the core")
        n = self.bands
        values = np.array(bands, dtype=np.int64)
        if values.shape != (n,) or values.min() < 0 or values.max() > 0xFFFF:
            raise ValueError("a pixel is %d unsigned 16-bit bands" % n)

        # window
        warm = self.warm
        index = self.index
        address = self.count % WINDOW
        leaving = self.window[address].copy()
        self.window[address] = values

        x = from_pixel(values)
        y = from_pixel(leaving)
        b = x.copy()
        c = from_pixel(self.signature)
        fault = False
        a_wz = a_zz = a_ww = 0
        rows = [] if trace else None

        for k in range(n):
            row = from_entry(self.factor[k, k:])

            # update
            updated = np.empty(n - k, dtype=np.int64)
            updated[0], circ_dirs = circ_vec(row[0], x[k])
            if k + 1 < n:
                updated[1:], x[k + 1:] = circ_rot(row[1:], x[k + 1:], circ_dirs)

            # downdate
            downdated = updated.copy()
            diagonal, hyp_dirs, m, skip, row_fault, hyp_n = hyp_vec(updated[0], y[k], warm)
            downdated[0] = diagonal
            fault |= bool(row_fault)
            if not skip and k + 1 < n:
                downdated[1:], y[k + 1:] = hyp_rot(updated[1:], y[k + 1:], hyp_dirs, m, skip, hyp_n)

            # write-back and reciprocal
            entries = to_entry(downdated)
            self.factor[k, k:] = entries
            word = recip(diagonal)
            self.reciprocals[k] = word

            # forward substitution
            z = scale(b[k], word)
            w = scale(c[k], word)
            if k + 1 < n:
                b[k + 1:] = fwd(b[k + 1:], entries[1:], z)
                c[k + 1:] = fwd(c[k + 1:], entries[1:], w)
            a_wz += acc_product(w, z)
            a_zz += acc_product(z, z)
            a_ww += acc_product(w, w)

            if trace:
                rows.append(dict(
                    row=k, circ_dirs=circ_dirs, updated=[int(v) for v in updated],
                    hyp_payload=hyp_payload(hyp_dirs, m, skip, row_fault, hyp_n),
                    downdated=[int(v) for v in downdated],
                    entries=[int(v) for v in entries], reciprocal=word, z=z, w=w,
                    b=int(b[k]), c=int(c[k])))

        # score
        self.count += 1
        self.degraded |= fault
        target = ace(a_wz, a_zz, a_ww, self.tau)
        beat = result_beat(target, fault, self.degraded, warm, index, a_wz, a_zz, a_ww)
        result = dict(beat=beat, target=bool(target), fault=fault, degraded=self.degraded, warm=warm,
                      index=index, wz=a_wz, zz=a_zz, ww=a_ww)
        if trace:
            result["rows"] = rows
        return result
