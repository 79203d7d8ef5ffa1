import math

from .arith import cadd, cmul, cmul_conj, crnd, csat, rnd, sat, signed
from .ratematch import positions, shortened

CIRCLE = 2256
QUARTER = 564
UNIT = 1024
DMRS_F2_LEVEL = 724
DMRS_F2_SUBCARRIERS = (1, 4, 7, 10)
DATA_F2_SUBCARRIERS = (0, 2, 3, 5, 6, 8, 9, 11)


def _round_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


SINE_QUARTER = tuple(_round_away(UNIT * math.sin(2 * math.pi * p / CIRCLE)) for p in range(QUARTER + 1))


def sine(p):
    p %= CIRCLE
    if p <= QUARTER:
        return SINE_QUARTER[p]
    if p <= 2 * QUARTER:
        return SINE_QUARTER[2 * QUARTER - p]
    if p <= 3 * QUARTER:
        return -SINE_QUARTER[p - 2 * QUARTER]
    return -SINE_QUARTER[CIRCLE - p]


def unit(p):
    return (sine(p + QUARTER), sine(p))


def twiddle(m):
    return unit(47 * m)


def gold(x1, x2, count):
    """Bits c(0) .. c(count-1) from state words holding x(0) .. x(30) in bits 0 .. 30."""
    bits = []
    for _ in range(count):
        bits.append((x1 ^ x2) & 1)
        new1 = ((x1 >> 3) ^ x1) & 1
        new2 = ((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1
        x1 = (x1 >> 1) | (new1 << 30)
        x2 = (x2 >> 1) | (new2 << 30)
    return bits


def format3_phase(n, m_size, pattern, cs, q):
    if m_size == 48:
        m = n % 47
        p = -24 * q * m * (m + 1) + 188 * cs * n
    else:
        p = 282 * (2 * pattern[n] - 3) + 188 * cs * n
    return p % CIRCLE


def dmrs_reference(desc):
    """(PRB, R) of every DMRS RE in stream order."""
    out = []
    if desc.format == 2:
        per_symbol = 4 * desc.n_prb
        for symbol in range(desc.symbols):
            x1, x2 = desc.dmrs_gold[symbol]
            c = gold(x1, x2, 2 * per_symbol)
            for m in range(per_symbol):
                reference = ((1 - 2 * c[2 * m]) * DMRS_F2_LEVEL, (1 - 2 * c[2 * m + 1]) * DMRS_F2_LEVEL)
                out.append((m // 4, reference))
    else:
        m_size = desc.subcarriers
        for d in range(desc.dmrs_symbols):
            pattern, cs, q = desc.dmrs_f3[d]
            for n in range(m_size):
                out.append((n // 12, unit(format3_phase(n, m_size, pattern, cs, q))))
    return out


def data_prb(desc, index):
    if desc.format == 2:
        return index % (8 * desc.n_prb) // 8
    return index % desc.subcarriers // 12


def unpack_matrix(word):
    """Whitening matrix W as a 4 x 4 list of complex tuples (upper part zero)."""
    fields = [signed(word >> (12 * i), 12) for i in range(16)]
    matrix = [[(0, 0)] * 4 for _ in range(4)]
    for a in range(4):
        matrix[a][a] = (fields[a], 0)
    lower = [(1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (3, 2)]
    for i, (a, b) in enumerate(lower):
        matrix[a][b] = (fields[4 + 2 * i], fields[5 + 2 * i])
    return matrix


def pack_matrix(matrix):
    fields = [matrix[a][a][0] for a in range(4)]
    for a, b in [(1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (3, 2)]:
        fields += [matrix[a][b][0], matrix[a][b][1]]
    word = 0
    for i, value in enumerate(fields):
        word |= (value & 0xFFF) << (12 * i)
    return word


def weights(h, matrix):
    """Whitened channel hw and whitened weights g = W^H W h of one PRB."""
    hw = []
    for a in range(4):
        total = (0, 0)
        for b in range(a + 1):
            total = cadd(total, cmul(matrix[a][b], h[b]))
        hw.append(csat(crnd(total, 10), 12))
    g = []
    for b in range(4):
        total = (0, 0)
        for a in range(b, 4):
            total = cadd(total, cmul_conj(hw[a], matrix[a][b]))
        g.append(csat(crnd(total, 10), 12))
    return hw, g


def channel_sums(desc, dmrs_res):
    sums = [[(0, 0)] * 4 for _ in range(desc.n_prb)]
    references = dmrs_reference(desc)
    if len(dmrs_res) != len(references):
        raise ValueError("expected %d DMRS REs, got %d" % (len(references), len(dmrs_res)))
    for (prb, reference), sample in zip(references, dmrs_res):
        for a in range(4):
            sums[prb][a] = cadd(sums[prb][a], cmul_conj(tuple(sample[a]), reference))
    return sums


def estimate(desc, dmrs_res, matrices):
    """Per PRB k of the occasion and antenna a: (h[k][a], g[k][a]).

    The matrix of PRB k is matrices[first_prb + k]."""
    sums = channel_sums(desc, dmrs_res)
    h = [[csat(crnd(total, 10 + desc.hshift), 12) for total in row] for row in sums]
    g = []
    for k in range(desc.n_prb):
        matrix = unpack_matrix(matrices[desc.first_prb + k])
        g.append(weights(h[k], matrix)[1])
    return h, g


def combine_sums(desc, h, g, data_res):
    """Exact sums of conj(h) y and conj(g) y before rounding."""
    if len(data_res) != desc.data_count:
        raise ValueError("expected %d data REs, got %d" % (desc.data_count, len(data_res)))
    sums = []
    for index, sample in enumerate(data_res):
        prb = data_prb(desc, index)
        total_u, total_w = (0, 0), (0, 0)
        for a in range(4):
            y = tuple(sample[a])
            total_u = cadd(total_u, cmul_conj(y, h[prb][a]))
            total_w = cadd(total_w, cmul_conj(y, g[prb][a]))
        sums.append((total_u, total_w))
    return sums


def combine(desc, h, g, data_res):
    zu, zw = [], []
    for total_u, total_w in combine_sums(desc, h, g, data_res):
        zu.append(csat(crnd(total_u, desc.zshift), 12))
        zw.append(csat(crnd(total_w, desc.zshift), 12))
    return zu, zw


def _j_power(value, exponent):
    r, i = value
    return [(r, i), (-i, r), (-r, -i), (i, -r)][exponent % 4]


def transform(values, m):
    """Inverse transform of M = 12, 24 or 48 combined values of one symbol."""
    p = m // 3
    q = p // 4
    a = [[crnd(_sum(cmul(values[(p * n1 + 3 * n2) % m], twiddle(16 * n1 * k1 % 48)) for n1 in range(3)), 10)
          for n2 in range(p)] for k1 in range(3)]
    output = {}
    for k1 in range(3):
        c = [[None] * 4 for _ in range(q)]
        for m2 in range(q):
            for ka in range(4):
                b = _sum(_j_power(a[k1][q * m1 + m2], m1 * ka) for m1 in range(4))
                c[m2][ka] = crnd(cmul(b, twiddle((48 // p) * m2 * ka % 48)), 10)
        for ka in range(4):
            for kb in range(q):
                total = _sum(cmul(c[m2][ka], twiddle((48 // q) * m2 * kb % 48)) for m2 in range(q))
                assert total[0] % UNIT == 0 and total[1] % UNIT == 0
                output[(k1, ka + 4 * kb)] = (total[0] // UNIT, total[1] // UNIT)
    return [output[(k % 3, k % p)] for k in range(m)]


def _sum(items):
    total = (0, 0)
    for item in items:
        total = cadd(total, item)
    return total


def transform_symbols(desc, z):
    m = desc.subcarriers
    out = []
    for start in range(0, len(z), m):
        out.extend(transform(z[start:start + m], m))
    return out


def demap(values, llrshift):
    llrs = []
    for re, im in values:
        llrs.append(sat(rnd(re, llrshift), 6))
        llrs.append(sat(rnd(im, llrshift), 6))
    return llrs


def descramble(desc, llrs):
    c = gold(desc.scr_x1, desc.scr_x2, len(llrs))
    return [-value if bit else value for value, bit in zip(llrs, c)]


def llr_stream(desc, zu, zw):
    """(whitened, unwhitened) LLRs in bit order e after descrambling, format 3 values transformed first."""
    if desc.format == 3:
        zu = transform_symbols(desc, zu)
        zw = transform_symbols(desc, zw)
    whitened = descramble(desc, demap(zw, desc.llrshift))
    unwhitened = descramble(desc, demap(zu, desc.llrshift))
    if len(whitened) != desc.e:
        raise ValueError("descriptor E is %d but the occasion carries %d bits" % (desc.e, len(whitened)))
    return whitened, unwhitened


def chllr_image(desc, llrs_w, llrs_u):
    """Channel LLR memory after the occasion: code position -> (whitened, unwhitened)."""
    image = {}
    for n, w, u in zip(positions(desc), llrs_w, llrs_u):
        if n in image:
            old_w, old_u = image[n]
            image[n] = (sat(old_w + w, 8), sat(old_u + u, 8))
        else:
            image[n] = (w, u)
    return image


def decoder_inputs(desc, image):
    whitened, unwhitened = [], []
    for n in range(desc.n):
        if shortened(n, desc):
            pair = (127, 127)
        else:
            pair = image.get(n, (0, 0))
        whitened.append(pair[0])
        unwhitened.append(pair[1])
    return whitened, unwhitened
