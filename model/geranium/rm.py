_BASIS_ROWS = (
    "11000000001", "11100000011", "10010010111", "10110000101",
    "11110001001", "11001011101", "10101010111", "10011001101",
    "11011001011", "10111010011", "10100111011", "11100110101",
    "10010101111", "11010101011", "10001101001", "11001111011",
    "11101110010", "10011100100", "11011111000", "10000110000",
    "10100010001", "11010000011", "10001001101", "11101000111",
    "11111011110", "11000111001", "10110100110", "11110101110",
    "10101110100", "10111111100", "11111111111", "10000000000",
)

BASIS = tuple(tuple(int(c) for c in row) for row in _BASIS_ROWS)

ROW_INDEX = tuple(sum(BASIS[i][k] << (k - 1) for k in range(1, 6)) for i in range(32))


def encode(payload):
    k = len(payload)
    return [sum(payload[j] * BASIS[i][j] for j in range(k)) % 2 for i in range(32)]


def hadamard(x):
    values = list(x)
    step = 1
    while step < 32:
        for start in range(0, 32, 2 * step):
            for i in range(start, start + step):
                a, b = values[i], values[i + step]
                values[i], values[i + step] = a + b, a - b
        step *= 2
    return values


def decode(llrs32, a):
    """Correlation decoding of the (32, A) code. Returns (payload bits, metric)."""
    k = a
    masks = 1 << (k - 6) if k > 6 else 1
    w_limit = 1 << (k - 1) if k <= 6 else 32
    best = None
    for mv in range(masks):
        x = [0] * 32
        for i in range(32):
            flip = 0
            for j in range(max(k - 6, 0)):
                flip ^= (mv >> j & 1) & BASIS[i][6 + j]
            x[ROW_INDEX[i]] = -llrs32[i] if flip else llrs32[i]
        spectrum = hadamard(x)
        for w in range(w_limit):
            if best is None or abs(spectrum[w]) > abs(best[2]):
                best = (mv, w, spectrum[w])
    mv, w, value = best
    payload = [1 if value < 0 else 0]
    payload += [w >> (j - 1) & 1 for j in range(1, min(k, 6))]
    payload += [mv >> j & 1 for j in range(k - 6)]
    return payload, abs(value)
