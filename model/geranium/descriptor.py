from dataclasses import dataclass, field

WORDS = 13
MODE_REPETITION = 0
MODE_PUNCTURING = 1
MODE_SHORTENING = 2


def _field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


@dataclass
class Descriptor:
    tag: int = 0
    format: int = 2
    n_prb: int = 1
    first_prb: int = 0
    new_matrices: int = 0
    code_map: int = 0
    symbols: int = 1
    dmrs_symbols: int = 1
    a: int = 3
    log2n: int = 5
    rm_mode: int = MODE_REPETITION
    t_interleaver: int = 0
    e: int = 16
    hshift: int = 0
    zshift: int = 0
    llrshift: int = 0
    scr_x1: int = 0
    scr_x2: int = 0
    dmrs_gold: list = field(default_factory=list)
    dmrs_f3: list = field(default_factory=list)

    def __post_init__(self):
        self.dmrs_gold = [tuple(pair) for pair in self.dmrs_gold]
        self.dmrs_f3 = [(list(pattern) + [0] * (24 - len(pattern)), cs, q)
                        for pattern, cs, q in self.dmrs_f3]

    @property
    def polar(self):
        return self.a >= 12

    @property
    def n(self):
        return 1 << self.log2n if self.polar else 32

    @property
    def subcarriers(self):
        return 12 * self.n_prb

    @property
    def data_symbols(self):
        if self.format == 2:
            return self.symbols
        return self.symbols - self.dmrs_symbols

    @property
    def dmrs_count(self):
        if self.format == 2:
            return 4 * self.n_prb * self.symbols
        return self.subcarriers * self.dmrs_symbols

    @property
    def data_count(self):
        if self.format == 2:
            return 8 * self.n_prb * self.symbols
        return self.subcarriers * self.data_symbols

    def pack(self):
        words = [0] * WORDS
        words[0] = ((self.tag & 0xFF) | ((self.format == 3) << 8) | ((self.n_prb & 7) << 9)
                    | ((self.first_prb & 0xFF) << 16) | ((self.new_matrices & 1) << 24)
                    | ((self.code_map & 0xF) << 28))
        # log2 n takes bits 19:16 because 8 and 9 need four bits
        words[1] = ((self.symbols & 0xF) | ((self.dmrs_symbols & 7) << 4) | ((self.a & 0x3F) << 8)
                    | ((self.log2n & 0xF) << 16) | ((self.rm_mode & 3) << 20)
                    | ((self.t_interleaver & 0xFF) << 24))
        words[2] = ((self.e & 0x7FF) | ((self.hshift & 7) << 12) | ((self.zshift & 0xF) << 16)
                    | ((self.llrshift & 0xF) << 20))
        words[3] = self.scr_x1 & 0x7FFFFFFF
        words[4] = self.scr_x2 & 0x7FFFFFFF
        if self.format == 2:
            for symbol, (x1, x2) in enumerate(self.dmrs_gold[:2]):
                words[5 + 2 * symbol] = x1 & 0x7FFFFFFF
                words[6 + 2 * symbol] = x2 & 0x7FFFFFFF
        else:
            for d, (pattern, cs, q) in enumerate(self.dmrs_f3[:4]):
                low = 0
                for i in range(16):
                    low |= (pattern[i] & 3) << (2 * i)
                high = 0
                for i in range(16, 24):
                    high |= (pattern[i] & 3) << (2 * (i - 16))
                words[5 + 2 * d] = low
                words[6 + 2 * d] = high | ((cs & 0xF) << 16) | ((q & 0x3F) << 24)
        return words

    @classmethod
    def unpack(cls, words):
        words = list(words) + [0] * (WORDS - len(words))
        w0, w1, w2 = words[0], words[1], words[2]
        desc = cls(
            tag=_field(w0, 0, 8),
            format=3 if _field(w0, 8, 1) else 2,
            n_prb=_field(w0, 9, 3),
            first_prb=_field(w0, 16, 8),
            new_matrices=_field(w0, 24, 1),
            code_map=_field(w0, 28, 4),
            symbols=_field(w1, 0, 4),
            dmrs_symbols=_field(w1, 4, 3),
            a=_field(w1, 8, 6),
            log2n=_field(w1, 16, 4),
            rm_mode=_field(w1, 20, 2),
            t_interleaver=_field(w1, 24, 8),
            e=_field(w2, 0, 11),
            hshift=_field(w2, 12, 3),
            zshift=_field(w2, 16, 4),
            llrshift=_field(w2, 20, 4),
            scr_x1=_field(words[3], 0, 31),
            scr_x2=_field(words[4], 0, 31),
        )
        if desc.format == 2:
            desc.dmrs_gold = [(_field(words[5 + 2 * s], 0, 31), _field(words[6 + 2 * s], 0, 31))
                              for s in range(2)]
        else:
            entries = []
            for d in range(4):
                low, high = words[5 + 2 * d], words[6 + 2 * d]
                pattern = [_field(low, 2 * i, 2) for i in range(16)]
                pattern += [_field(high, 2 * i, 2) for i in range(8)]
                entries.append((pattern, _field(high, 16, 4), _field(high, 24, 6)))
            desc.dmrs_f3 = entries
        return desc
