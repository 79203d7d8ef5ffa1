import cmath
import math
import random
from dataclasses import dataclass

from . import frontend, polar, rm
from .arith import rnd
from .descriptor import Descriptor, MODE_PUNCTURING, MODE_REPETITION, MODE_SHORTENING
from .polar import crc_params
from .ratematch import subblock, transmit_bits, triangle_size

MAP_SIZE = 512


def polarization_weight(index):
    return sum(2 ** (bit / 4) for bit in range(10) if index >> bit & 1)


def choose_code(a, e, max_log2n=9):
    """Code length and rate-matching mode as the NR rules pick them, for A >= 12."""
    k = a + crc_params(a)[0]
    ceil_log2e = math.ceil(math.log2(e))
    if e <= 9 / 8 * 2 ** (ceil_log2e - 1) and k / e < 9 / 16:
        n1 = ceil_log2e - 1
    else:
        n1 = ceil_log2e
    n2 = math.ceil(math.log2(8 * k))
    log2n = max(min(n1, n2, max_log2n), 5)
    size = 1 << log2n
    if e >= size:
        mode = MODE_REPETITION
    elif k / e <= 7 / 16:
        mode = MODE_PUNCTURING
    else:
        mode = MODE_SHORTENING
    return log2n, mode


def code_map(a, e, log2n, mode):
    """Frozen and PC flags (512 each) for a test occasion.

    This is a test construction, not the standard's reliability sequence: positions are ranked
    by polarization weight, the rate-matching pre-frozen set follows the NR rules, and for
    A = 12 to 19 the three least reliable information positions become PC positions.
    """
    size = 1 << log2n
    k = a + crc_params(a)[0]
    n_pc = 3 if a <= 19 else 0
    prefrozen = set()
    if e < size:
        if mode == MODE_PUNCTURING:
            prefrozen.update(subblock(s, size) for s in range(size - e))
            if e >= 3 * size / 4:
                limit = math.ceil(3 * size / 4 - e / 2)
            else:
                limit = math.ceil(9 * size / 16 - e / 4)
            prefrozen.update(range(limit))
        elif mode == MODE_SHORTENING:
            prefrozen.update(subblock(s, size) for s in range(e, size))
    candidates = sorted((polarization_weight(i), i) for i in range(size) if i not in prefrozen)
    chosen = [i for _, i in candidates[len(candidates) - (k + n_pc):]]
    if len(chosen) != k + n_pc:
        raise ValueError("N = %d leaves too few positions for K = %d" % (size, k))
    frozen = [1] * MAP_SIZE
    pc = [0] * MAP_SIZE
    for i in chosen:
        frozen[i] = 0
    for i in chosen[:n_pc]:
        pc[i] = 1
    return frozen, pc


def advance_states(c_init, offset=0):
    """Gold state words (x1, x2) at element 1600 + offset of the sequence for c_init."""
    x1 = [1] + [0] * 30
    x2 = [c_init >> i & 1 for i in range(31)]
    start = 1600 + offset
    for n in range(start):
        x1.append(x1[n + 3] ^ x1[n])
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
    return (sum(x1[start + i] << i for i in range(31)), sum(x2[start + i] << i for i in range(31)))


def cholesky(matrix):
    size = len(matrix)
    lower = [[0j] * size for _ in range(size)]
    for i in range(size):
        diagonal = matrix[i][i].real - sum(abs(lower[i][k]) ** 2 for k in range(i))
        lower[i][i] = complex(math.sqrt(diagonal), 0)
        for j in range(i + 1, size):
            total = matrix[j][i] - sum(lower[j][k] * lower[i][k].conjugate() for k in range(i))
            lower[j][i] = total / lower[i][i].real
    return lower


def lower_inverse(lower):
    size = len(lower)
    inverse = [[0j] * size for _ in range(size)]
    for i in range(size):
        inverse[i][i] = 1 / lower[i][i]
        for j in range(i):
            total = sum(lower[i][k] * inverse[k][j] for k in range(j, i))
            inverse[i][j] = -total / lower[i][i]
    return inverse


def whitening_matrix(noise_power, interferer, interference_power):
    """12-bit W with W R W^H proportional to I, for R = noise I + interference h_i h_i^H.

    W is scaled so that its largest singular value is 0.9, to keep hw and g inside 12 bits."""
    covariance = [[(noise_power if a == b else 0)
                   + interference_power * interferer[a] * interferer[b].conjugate()
                   for b in range(4)] for a in range(4)]
    inverse = lower_inverse(cholesky(covariance))
    scale = 0.9 * math.sqrt(noise_power)
    matrix = [[(0, 0)] * 4 for _ in range(4)]
    for a in range(4):
        for b in range(a + 1):
            value = inverse[a][b] * scale * 1024
            matrix[a][b] = (round(value.real), round(value.imag) if a != b else 0)
    return matrix


@dataclass
class Stimulus:
    desc: Descriptor
    res: list
    matrices: dict
    code_maps: dict
    payload: list


def _gaussian(rng, power):
    sigma = math.sqrt(power / 2)
    return complex(rng.gauss(0, sigma), rng.gauss(0, sigma))


def _qpsk(bits):
    return [complex(1 - 2 * bits[i], 1 - 2 * bits[i + 1]) / math.sqrt(2) for i in range(0, len(bits), 2)]


def _quantize(value):
    return (max(-2047, min(2047, round(value.real))), max(-2047, min(2047, round(value.imag))))


def make_descriptor(rng, fmt, n_prb, symbols, a, dmrs_symbols=1, tag=0, first_prb=0, code_map_index=0):
    if fmt == 2:
        e = 16 * n_prb * symbols
    else:
        e = 24 * n_prb * (symbols - dmrs_symbols)
    desc = Descriptor(tag=tag, format=fmt, n_prb=n_prb, first_prb=first_prb, new_matrices=1,
                      code_map=code_map_index, symbols=symbols,
                      dmrs_symbols=dmrs_symbols if fmt == 3 else 0, a=a, e=e)
    if a >= 12:
        desc.log2n, desc.rm_mode = choose_code(a, e)
        desc.t_interleaver = triangle_size(e)
    desc.scr_x1, desc.scr_x2 = advance_states(rng.getrandbits(31))
    if fmt == 2:
        desc.dmrs_gold = [advance_states(rng.getrandbits(31), 8 * first_prb) for _ in range(symbols)]
    else:
        m_size = 12 * n_prb
        desc.dmrs_f3 = [([rng.randrange(4) for _ in range(24)] if m_size < 48 else [0] * 24,
                         rng.randrange(12), rng.randrange(1, 47) if m_size == 48 else 0)
                        for _ in range(dmrs_symbols)]
    return desc


def encode_bits(desc, payload):
    """Received-order bits e = 0 .. E-1 before scrambling, and the code map used."""
    if not desc.polar:
        code = rm.encode(payload)
        return [code[k % 32] for k in range(desc.e)], None
    k = desc.a + crc_params(desc.a)[0] + (3 if desc.a <= 19 else 0)
    if desc.e < k:
        raise ValueError("E = %d cannot carry K = %d" % (desc.e, k))
    frozen, pc = code_map(desc.a, desc.e, desc.log2n, desc.rm_mode)
    code = polar.encode(payload, desc.log2n, frozen, pc)
    return transmit_bits(code, desc), (frozen, pc)


def modulate(desc, bits):
    """Data symbols per data RE in stream order, transform precoded for format 3."""
    c = frontend.gold(desc.scr_x1, desc.scr_x2, len(bits))
    symbols = _qpsk([b ^ s for b, s in zip(bits, c)])
    if desc.format == 2:
        return symbols
    m = desc.subcarriers
    out = []
    for start in range(0, len(symbols), m):
        block = symbols[start:start + m]
        for k in range(m):
            out.append(sum(block[i] * cmath.exp(-2j * math.pi * i * k / m) for i in range(m)) / math.sqrt(m))
    return out


def reference_symbols(desc):
    return [(prb, complex(*reference) / 1024) for prb, reference in frontend.dmrs_reference(desc)]


def choose_shifts(desc, res, matrices):
    """Descriptor shifts that keep h, z and the LLRs inside their formats for this occasion."""
    dmrs_res = res[:desc.dmrs_count]
    data_res = res[desc.dmrs_count:]
    sums = frontend.channel_sums(desc, dmrs_res)
    peak = max(max(abs(v[0]), abs(v[1])) for row in sums for v in row)
    desc.hshift = next((s for s in range(8) if rnd(peak, 10 + s) <= 1023), 7)

    h, g = frontend.estimate(desc, dmrs_res, matrices)
    sums = frontend.combine_sums(desc, h, g, data_res)
    peak = max(max(abs(c) for c in total) for pair in sums for total in pair)
    desc.zshift = next((s for s in range(16) if rnd(peak, s) <= 1023), 15)

    # aim the whitened LLRs at an rms of 12, well inside the 6-bit range
    zu, zw = frontend.combine(desc, h, g, data_res)
    if desc.format == 3:
        zw = frontend.transform_symbols(desc, zw)
    power = sum(v[0] ** 2 + v[1] ** 2 for v in zw) / (2 * len(zw))
    level = math.sqrt(power) / 12
    desc.llrshift = max(0, min(15, round(math.log2(level)))) if level > 0 else 0


def build(payload, fmt=2, n_prb=1, symbols=2, dmrs_symbols=1, snr_db=20.0, inr_db=10.0,
          seed=0, tag=0, first_prb=0, code_map_index=0, selective=False):
    """REs, matrices and code maps of one occasion that carries payload.

    The channel is Rayleigh per antenna, flat across PRBs unless selective, with complex noise
    and one QPSK interferer of its own flat channel on every RE. snr_db is the signal to noise
    ratio per antenna and inr_db the interference to noise ratio."""
    rng = random.Random(seed)
    desc = make_descriptor(rng, fmt, n_prb, symbols, len(payload), dmrs_symbols, tag, first_prb,
                           code_map_index)
    bits, maps = encode_bits(desc, payload)
    data = modulate(desc, bits)
    dmrs = reference_symbols(desc)

    noise_power = 10 ** (-snr_db / 10)
    interference_power = noise_power * 10 ** (inr_db / 10)
    channels = [[_gaussian(rng, 1) for _ in range(4)] for _ in range(n_prb if selective else 1)]
    interferer = [_gaussian(rng, 1) for _ in range(4)]
    amplitude = 400 / math.sqrt((1 + noise_power + interference_power) / 2)

    def receive(prb, symbol):
        channel = channels[prb if selective else 0]
        hit = _qpsk([rng.randrange(2), rng.randrange(2)])[0] * math.sqrt(interference_power)
        return [_quantize(amplitude * (channel[antenna] * symbol + interferer[antenna] * hit
                                       + _gaussian(rng, noise_power)))
                for antenna in range(4)]

    res = [receive(prb, symbol) for prb, symbol in dmrs]
    res += [receive(frontend.data_prb(desc, i), symbol) for i, symbol in enumerate(data)]

    word = frontend.pack_matrix(whitening_matrix(noise_power, interferer, interference_power))
    matrices = {first_prb + k: word for k in range(n_prb)}
    code_maps = {code_map_index: maps} if maps else {}
    choose_shifts(desc, res, matrices)
    return Stimulus(desc=desc, res=res, matrices=matrices, code_maps=code_maps, payload=list(payload))
