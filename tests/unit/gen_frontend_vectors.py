#!/usr/bin/env python3
"""Stimulus and expected values of the front-end testbench, from the reference model."""

import argparse
import os
import random
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

from geranium import frontend, transmit  # noqa: E402

# format, PRBs, symbols, DMRS symbols, payload bits, and optionally the shifts (hshift, zshift, llrshift)
# or descriptor fields that are damaged after the stimulus is built
SCENARIOS = {
    "design": [(3, 4, 14, 2, 40)] * 3,
    "mixed": [
        (2, 1, 1, 1, 6), (3, 1, 4, 1, 11), (2, 4, 2, 1, 30), (3, 2, 9, 2, 20),
        (2, 3, 2, 1, 12), (3, 4, 5, 4, 3), (2, 2, 2, 1, 53), (3, 1, 14, 2, 53),
        (2, 4, 1, 1, 11), (3, 2, 4, 1, 12), (3, 4, 10, 1, 24), (2, 1, 2, 1, 19),
    ],
    "stall": [(2, 1, 1, 1, 6), (3, 4, 4, 1, 40), (2, 4, 2, 1, 30), (2, 4, 2, 1, 12), (3, 2, 5, 1, 24),
              (2, 4, 2, 1, 20), (2, 1, 1, 1, 3), (2, 4, 2, 1, 11)],
    "modes": [(2, 3, 2, 1, 53), (3, 1, 5, 1, 12), (3, 2, 6, 1, 53), (2, 4, 2, 1, 40), (3, 4, 6, 2, 53)],
    "extreme": [
        (3, 4, 6, 2, 40, {"shifts": (0, 0, 0)}), (2, 4, 2, 1, 30, {"shifts": (0, 0, 0)}),
        (3, 2, 14, 4, 11, {"shifts": (0, 0, 0)}), (3, 1, 8, 1, 20, {"shifts": (7, 15, 15)}),
        (2, 1, 1, 1, 3, {"shifts": (0, 3, 0)}), (3, 4, 14, 1, 53, {"shifts": (2, 0, 1)}),
    ],
    "damaged": [
        (2, 2, 2, 1, 30), (3, 2, 6, 1, 24, {"damage": {"n_prb": 3}}), (2, 4, 2, 1, 40),
        (2, 2, 1, 1, 11, {"damage": {"n_prb": 0}}), (3, 4, 5, 1, 53),
        (3, 1, 6, 2, 20, {"damage": {"dmrs_symbols": 0}}), (2, 1, 2, 1, 20),
        (3, 2, 4, 1, 12, {"damage": {"symbols": 2}}), (3, 2, 8, 2, 30),
    ],
}


def word(re, im, bits):
    mask = (1 << bits) - 1
    return (re & mask) | ((im & mask) << bits)


def spoil(line, bit):
    """The hex line with one bit inverted."""
    value = int(line, 16) ^ (1 << bit)
    return "%0*x" % (len(line), value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("scenario", choices=sorted(SCENARIOS))
    parser.add_argument("out")
    parser.add_argument("--corrupt", action="store_true", help="spoil one expected value of each kind")
    parser.add_argument("--tail", type=int, help="front-end tail to demand instead of 64 and 360")
    args = parser.parse_args()
    scenario, out = args.scenario, args.out
    os.makedirs(out, exist_ok=True)
    rng = random.Random(scenario)
    files = {name: [] for name in ("re", "desc", "occasion", "matrix", "est", "comb", "xf", "image")}

    for index, entry in enumerate(SCENARIOS[scenario]):
        fmt, n_prb, symbols, dmrs, a = entry[:5]
        options = entry[5] if len(entry) > 5 else {}
        payload = [rng.randrange(2) for _ in range(a)]
        stim = transmit.build(payload, fmt=fmt, n_prb=n_prb, symbols=symbols, dmrs_symbols=dmrs,
                              seed=rng.randrange(1 << 30), tag=index, first_prb=8 * index,
                              selective=True, snr_db=rng.choice([3.0, 10.0, 25.0]))
        desc = stim.desc
        if "shifts" in options:
            desc.hshift, desc.zshift, desc.llrshift = options["shifts"]
        dmrs_res = stim.res[:desc.dmrs_count]
        data_res = stim.res[desc.dmrs_count:]
        h, g = frontend.estimate(desc, dmrs_res, stim.matrices)
        zu, zw = frontend.combine(desc, h, g, data_res)
        if desc.format == 3:
            xu = frontend.transform_symbols(desc, zu)
            xw = frontend.transform_symbols(desc, zw)
        else:
            xu, xw = zu, zw
        llrs_w, llrs_u = frontend.llr_stream(desc, zu, zw)
        image = frontend.chllr_image(desc, llrs_w, llrs_u)

        for i, sample in enumerate(stim.res):
            flags = (i == 0) | ((i == len(stim.res) - 1) << 1)
            data = sum(word(re, im, 12) << (24 * ant) for ant, (re, im) in enumerate(sample))
            files["re"].append("%01x%024x" % (flags, data))
        damage = options.get("damage", {})
        packed = desc.pack()
        if damage:
            for name, value in damage.items():
                setattr(desc, name, value)
            packed = desc.pack()
        files["desc"].append("%0104x" % sum(w << (32 * i) for i, w in enumerate(packed)))
        for prb, value in stim.matrices.items():
            files["matrix"].append("%02x%048x" % (prb, value))
        for i in range(0 if damage else len(data_res)):
            prb = frontend.data_prb(desc, i)
            hh = sum(word(*h[prb][ant], 12) << (24 * ant) for ant in range(4))
            gg = sum(word(*g[prb][ant], 12) << (24 * ant) for ant in range(4))
            files["est"].append("%024x%024x" % (gg, hh))
            files["comb"].append("%06x%06x" % (word(*zu[i], 12), word(*zw[i], 12)))
        for u, w in ([] if damage else zip(xu, xw)):
            files["xf"].append("%010x%010x" % (word(*u, 20), word(*w, 20)))
        for w in range(128):
            value = 0
            for lane in range(4):
                pair = image.get(4 * w + lane, (0, 0))
                value |= ((pair[0] & 0xFF) | ((pair[1] & 0xFF) << 8)) << (16 * lane)
            files["image"].append("%016x" % value)
        tail = args.tail or (64 if fmt == 2 else 360)
        flags = index % 2 | (2 if damage else 0)
        files["occasion"].append("%03x%01x%03x%03x%03x%03x" % (tail, flags, len(files["matrix"]), len(dmrs_res),
                                                              len(data_res), len(xw)))

    if args.corrupt:
        files["est"][3] = spoil(files["est"][3], 100)
        files["comb"][5] = spoil(files["comb"][5], 30)
        files["xf"][7] = spoil(files["xf"][7], 2)
        files["image"][128 + 2] = spoil(files["image"][128 + 2], 9)
    for name, lines in files.items():
        with open(os.path.join(out, name + ".hex"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    with open(os.path.join(out, "counts.hex"), "w") as handle:
        handle.write("%08x\n%08x\n%08x\n%08x\n%08x\n" % (len(files["occasion"]), len(files["re"]),
                                                       len(files["matrix"]), len(files["est"]), len(files["xf"])))


if __name__ == "__main__":
    main()
