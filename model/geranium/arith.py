def rnd(v, s):
    """Divide by 2**s, rounding to nearest with ties away from zero."""
    if s == 0:
        return v
    half = 1 << (s - 1)
    if v >= 0:
        return (v + half) >> s
    return -((-v + half) >> s)


def sat(v, n):
    """Limit v symmetrically to n bits, never producing the most negative code."""
    top = (1 << (n - 1)) - 1
    if v > top:
        return top
    if v < -top:
        return -top
    return v


def crnd(v, s):
    return (rnd(v[0], s), rnd(v[1], s))


def csat(v, n):
    return (sat(v[0], n), sat(v[1], n))


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    """a times the conjugate of b."""
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value
