from functools import lru_cache

from .descriptor import MODE_PUNCTURING, MODE_REPETITION, MODE_SHORTENING

SUBBLOCK_PATTERN = (0, 1, 2, 4, 3, 5, 6, 7, 8, 16, 9, 17, 10, 18, 11, 19,
                    12, 20, 13, 21, 14, 22, 15, 23, 24, 25, 26, 28, 27, 29, 30, 31)


def triangle_size(e):
    t = 0
    while t * (t + 1) // 2 < e:
        t += 1
    return t


def subblock(s, size):
    """J(s): code position of interleaved index s."""
    block = size // 32
    return SUBBLOCK_PATTERN[s // block] * block + s % block


@lru_cache(maxsize=None)
def subblock_inverse(size):
    inverse = [0] * size
    for s in range(size):
        inverse[subblock(s, size)] = s
    return tuple(inverse)


@lru_cache(maxsize=None)
def channel_order(e, t):
    """Row-major triangle index f of every received bit e, read column by column."""
    order = []
    for column in range(t):
        for row in range(t - column):
            f = row * t - row * (row - 1) // 2 + column
            if f < e:
                order.append(f)
    if len(order) != e:
        raise ValueError("triangle of %d rows cannot hold %d bits" % (t, e))
    return tuple(order)


def select(f, mode, size, e):
    if mode == MODE_REPETITION:
        return f % size
    if mode == MODE_PUNCTURING:
        return f + size - e
    if mode == MODE_SHORTENING:
        return f
    raise ValueError("rate-matching mode %d" % mode)


@lru_cache(maxsize=None)
def _positions(polar, log2n, mode, e, t):
    if not polar:
        return tuple(index % 32 for index in range(e))
    size = 1 << log2n
    return tuple(subblock(select(f, mode, size, e), size) for f in channel_order(e, t))


def positions(desc):
    """Code position of every received bit index e = 0 .. E-1."""
    return _positions(desc.polar, desc.log2n, desc.rm_mode, desc.e, desc.t_interleaver)


def position(e_index, desc):
    return positions(desc)[e_index]


def shortened(n_position, desc):
    """True when the decoder reads this position as a known zero (+127)."""
    if not desc.polar or desc.rm_mode != MODE_SHORTENING:
        return False
    return subblock_inverse(desc.n)[n_position] >= desc.e


def rate_match(code_bits, desc):
    """Transmitted bits in received order e = 0 .. E-1 from N code bits."""
    return [code_bits[n] for n in positions(desc)]


def circular_buffer(code_bits):
    size = len(code_bits)
    return [code_bits[subblock(s, size)] for s in range(size)]


def select_forward(buffer, mode, e):
    size = len(buffer)
    if mode == MODE_REPETITION:
        return [buffer[k % size] for k in range(e)]
    if mode == MODE_PUNCTURING:
        return [buffer[k + size - e] for k in range(e)]
    return buffer[:e]


def interleave_forward(bits, t):
    """Channel interleaver: write the triangle row by row, read it column by column."""
    e = len(bits)
    rows = []
    k = 0
    for row in range(t):
        entries = []
        for _ in range(t - row):
            entries.append(bits[k] if k < e else None)
            k += 1
        rows.append(entries)
    out = []
    for column in range(t):
        for row in range(t - column):
            if rows[row][column] is not None:
                out.append(rows[row][column])
    return out


def transmit_bits(code_bits, desc):
    """The transmitter's chain, written from the standard's description, not from positions()."""
    if not desc.polar:
        return [code_bits[k % 32] for k in range(desc.e)]
    buffer = circular_buffer(code_bits)
    selected = select_forward(buffer, desc.rm_mode, desc.e)
    return interleave_forward(selected, desc.t_interleaver)
