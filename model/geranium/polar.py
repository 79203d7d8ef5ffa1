from dataclasses import dataclass, field

from .arith import sat

LIST_SIZE = 8
METRIC_MAX = 255
NORMALISE_STEP = 128

CRC6 = (6, 0x21)
CRC11 = (11, 0x621)


def crc_params(a):
    return CRC6 if a <= 19 else CRC11


def crc_step(register, bit, params):
    length, poly = params
    feedback = ((register >> (length - 1)) & 1) ^ bit
    register = (register << 1) & ((1 << length) - 1)
    return register ^ poly if feedback else register


def crc_bits(payload):
    params = crc_params(len(payload))
    register = 0
    for bit in payload:
        register = crc_step(register, bit, params)
    length = params[0]
    return [(register >> (length - 1 - i)) & 1 for i in range(length)]


def pc_rotate(register):
    return (register >> 1) | ((register & 1) << 4)


def f_node(a, b):
    magnitude = min(abs(a), abs(b))
    return -magnitude if (a < 0) != (b < 0) else magnitude


def g_node(a, b, u):
    return sat(b - a if u else b + a, 8)


def penalty(llr, u):
    if (u == 0 and llr < 0) or (u == 1 and llr > 0):
        return abs(llr)
    return 0


def polar_transform(bits):
    x = list(bits)
    size = len(x)
    step = 1
    while step < size:
        for start in range(0, size, 2 * step):
            for i in range(start, start + step):
                x[i] ^= x[i + step]
        step *= 2
    return x


def cycles(n):
    """Decode cycles of one hypothesis without stalls, for N = 2**n."""
    if not 5 <= n <= 9:
        raise ValueError("log2 N must be 5 to 9")
    size = 1 << n
    memory_stages = n - 5
    return 3 * size // 16 * memory_stages + size // 8 + size // 8 + size // 4 + size // 2 + size


def window(n):
    return cycles(n) + 20


def leaf_kinds(n, frozen, pc):
    kinds = []
    for position in range(1 << n):
        if frozen[position]:
            kinds.append("frozen")
        elif pc[position]:
            kinds.append("pc")
        else:
            kinds.append("info")
    return kinds


def encode(payload, n, frozen, pc):
    """Code bits x = u G_N of a payload with its CRC, PC bits set by the register rule."""
    info = list(payload) + crc_bits(payload)
    kinds = leaf_kinds(n, frozen, pc)
    if kinds.count("info") != len(info):
        raise ValueError("code map has %d information positions, payload and CRC need %d"
                         % (kinds.count("info"), len(info)))
    u = []
    register = 0
    source = iter(info)
    for kind in kinds:
        register = pc_rotate(register)
        if kind == "frozen":
            bit = 0
        elif kind == "pc":
            bit = register & 1
        else:
            bit = next(source)
            register ^= bit
        u.append(bit)
    return polar_transform(u)


class _Path:
    __slots__ = ("llr", "x", "left", "pc", "crc", "metric", "active", "u")

    def __init__(self, n):
        self.llr = [[0] * (1 << (n - d)) for d in range(n + 1)]
        self.x = [[0] * (1 << (n - d)) for d in range(n + 1)]
        self.left = [[0] * (1 << max(n - d - 1, 0)) for d in range(n + 1)]
        self.pc = 0
        self.crc = 0
        self.metric = 0
        self.active = False
        self.u = []

    def copy(self):
        other = _Path.__new__(_Path)
        other.llr = [row[:] for row in self.llr]
        other.x = [row[:] for row in self.x]
        other.left = [row[:] for row in self.left]
        other.pc = self.pc
        other.crc = self.crc
        other.metric = self.metric
        other.active = self.active
        other.u = self.u[:]
        return other


@dataclass
class PolarResult:
    payload: list
    crc_ok: bool
    metric: int
    slot: int
    offset: int
    slot_metrics: list
    active: list
    crc_registers: list
    decisions: list
    trace: list = field(default=None, repr=False)


class _Decoder:
    def __init__(self, llrs, n, frozen, pc, a, trace):
        self.n = n
        self.kinds = leaf_kinds(n, frozen, pc)
        self.crc = crc_params(a)
        self.paths = [_Path(n) for _ in range(LIST_SIZE)]
        self.paths[0].active = True
        for path in self.paths:
            path.llr[0] = list(llrs)
        self.offset = 0
        self.trace = [] if trace else None

    def run(self):
        self.node(0, 0)

    def node(self, depth, start):
        if depth == self.n:
            self.leaf(start)
            return
        half = 1 << (self.n - depth - 1)
        for path in self.paths:
            if path.active:
                parent = path.llr[depth]
                path.llr[depth + 1] = [f_node(parent[i], parent[i + half]) for i in range(half)]
        self.node(depth + 1, start)
        for path in self.paths:
            path.left[depth] = path.x[depth + 1]
            if path.active:
                parent = path.llr[depth]
                bits = path.left[depth]
                path.llr[depth + 1] = [g_node(parent[i], parent[i + half], bits[i]) for i in range(half)]
        self.node(depth + 1, start + half)
        for path in self.paths:
            left = path.left[depth]
            right = path.x[depth + 1]
            path.x[depth] = [left[i] ^ right[i] for i in range(half)] + right

    def leaf(self, position):
        kind = self.kinds[position]
        lambdas = [path.llr[self.n][0] if path.active else 0 for path in self.paths]
        parents = list(range(LIST_SIZE))
        for path in self.paths:
            path.pc = pc_rotate(path.pc)
        if kind == "info":
            candidates = []
            for slot, path in enumerate(self.paths):
                for u in (0, 1):
                    metric = min(METRIC_MAX, path.metric + penalty(lambdas[slot], u))
                    candidates.append((not path.active, metric, 2 * slot + u))
            candidates.sort()
            survivors = []
            for rank in range(LIST_SIZE):
                _, metric, c = candidates[rank]
                slot, u = c >> 1, c & 1
                path = self.paths[slot].copy()
                path.metric = metric
                path.u.append(u)
                path.x[self.n] = [u]
                path.crc = crc_step(path.crc, u, self.crc)
                path.pc ^= u
                parents[rank] = slot
                survivors.append(path)
            self.paths = survivors
        else:
            for slot, path in enumerate(self.paths):
                if kind == "pc":
                    u = path.pc & 1
                else:
                    u = 0
                path.metric = min(METRIC_MAX, path.metric + penalty(lambdas[slot], u))
                path.u.append(u)
                path.x[self.n] = [u]

        active = [path for path in self.paths if path.active]
        normalised = all(path.metric >= NORMALISE_STEP for path in active)
        if normalised:
            for path in active:
                path.metric -= NORMALISE_STEP
            self.offset += NORMALISE_STEP

        if self.trace is not None:
            self.trace.append({
                "position": position,
                "kind": kind,
                "llr": lambdas,
                "parents": parents,
                "decisions": [path.u[-1] for path in self.paths],
                "metrics": [path.metric for path in self.paths],
                "active": [int(path.active) for path in self.paths],
                "normalised": int(normalised),
                "offset": self.offset,
            })


def decode(llrs, n, frozen, pc, a, trace=False):
    """SC list-8 decoding of N = 2**n channel LLRs (8-bit, positive favours 0)."""
    if len(llrs) != 1 << n:
        raise ValueError("expected %d LLRs" % (1 << n))
    decoder = _Decoder(llrs, n, frozen, pc, a, trace)
    decoder.run()
    paths = decoder.paths

    chosen = None
    for slot, path in enumerate(paths):
        if path.active and path.crc == 0 and (chosen is None or path.metric < paths[chosen].metric):
            chosen = slot
    crc_ok = chosen is not None
    if not crc_ok:
        for slot, path in enumerate(paths):
            if path.active and (chosen is None or path.metric < paths[chosen].metric):
                chosen = slot

    path = paths[chosen]
    info = [u for u, kind in zip(path.u, decoder.kinds) if kind == "info"]
    return PolarResult(
        payload=info[:a],
        crc_ok=crc_ok,
        metric=decoder.offset + path.metric,
        slot=chosen,
        offset=decoder.offset,
        slot_metrics=[p.metric for p in paths],
        active=[int(p.active) for p in paths],
        crc_registers=[p.crc for p in paths],
        decisions=list(path.u),
        trace=decoder.trace,
    )


def code_map_words(frozen, pc):
    """The four 256-bit CMAP words of a map: frozen flags, then PC flags."""
    words = []
    for flags in (frozen, pc):
        for half in range(2):
            words.append(sum(flags[256 * half + i] << i for i in range(256)))
    return words


def code_map_flags(words):
    frozen = [words[i // 256] >> (i % 256) & 1 for i in range(512)]
    pc = [words[2 + i // 256] >> (i % 256) & 1 for i in range(512)]
    return frozen, pc
