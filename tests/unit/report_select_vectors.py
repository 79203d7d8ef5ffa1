#!/usr/bin/env python3
"""Admissions, decoder results and expected reports for the report selection testbench.

One event a line, in hexadecimal: cycle, kind, then the fields.
kind 0 admission: tag format A rm latency
kind 1 polar result: hyp crc_ok metric payload
kind 2 Reed-Muller result: hyp crc_ok metric payload scale
kind 3 expected report: tag format whitened crc_ok A metric payload
"""
import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

from geranium import occasion, polar  # noqa: E402
from geranium.descriptor import Descriptor  # noqa: E402


def hypothesis(rng, desc):
    payload = [rng.randint(0, 1) for _ in range(desc.a)]
    if desc.polar:
        metric = rng.choice((rng.randint(0, 300), rng.randint(0, 20), rng.randint(200, 4000)))
        return payload, rng.randint(0, 1), metric
    return payload, 0, rng.choice((rng.randint(0, 4096), rng.randint(4000, 4096), rng.randint(0, 64)))


def scale_of(rng, metric):
    """An input scale that allows the metric, the sum of |r(i)| of 32 inputs of at most 128."""
    return rng.choice((metric, rng.randint(metric, 4096), rng.randint(metric, min(4096, 2 * metric + 64))))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--occasions", type=int, default=300)
    parser.add_argument("--drop-result", action="store_true", help="leave out one result")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    events = []
    last_report = 0
    last_result = {1: 0, 2: 0}
    reports = {1: [0, 0], 2: [0, 0]}
    t = 20
    pending = []
    for index in range(args.occasions):
        desc = Descriptor(tag=rng.randint(0, 255), format=rng.choice((2, 3)), a=rng.randint(3, 53),
                          log2n=rng.randint(5, 9))
        latency = occasion.latency(desc)
        kind = 1 if desc.polar else 2

        # at most four occasions wait for their reports
        pending = [cycle for cycle in pending if cycle > t]
        if len(pending) == 4:
            t = pending.pop(0)
        if t + latency <= last_report:
            t = last_report - latency + 1 + rng.choice((0, 0, 1, 5, 100))

        # results in decoder order, the second at least two cycles before the report, and at
        # most two chosen results of one decoder waiting
        # a Reed-Muller choice takes a cycle more
        margin = 5 if kind == 2 else 4
        t = max(t, last_result[kind] + margin - latency, reports[kind][0] + margin - latency)
        report = t + latency
        first = max(last_result[kind] + 1, reports[kind][0],
                    report - rng.choice((2, 3, 10, 79, 80)) - 1 - (margin - 4))
        second = min(first + rng.choice((1, 1, 2, 40)), report - (margin - 2))
        last_result[kind] = second
        pending.append(report)
        reports[kind] = [reports[kind][1], report]

        whitened = hypothesis(rng, desc)
        unwhitened = hypothesis(rng, desc)
        scales = (scale_of(rng, whitened[2]), scale_of(rng, unwhitened[2]))
        draw = rng.random()
        if draw < 0.2:
            unwhitened = (unwhitened[0], whitened[1], whitened[2])
            scales = (scales[0], scales[0])
        elif draw < 0.3 and not desc.polar and whitened[2] <= 2048:
            # equal products from different metrics
            unwhitened = (unwhitened[0], 0, 2 * whitened[2])
            scales = (scales[0], min(2 * scales[0], 4096))
        if desc.polar:
            expected = occasion.select(desc, whitened, unwhitened)
        else:
            expected = occasion.select(desc, whitened, unwhitened, scales=scales)

        events.append((t, 0, desc.tag, 1 if desc.format == 3 else 0, desc.a, 0 if desc.polar else 1, latency))
        for hyp, (payload, crc_ok, metric) in enumerate((whitened, unwhitened)):
            if args.drop_result and index == args.occasions // 2 and hyp == 1:
                continue
            cycle = first if hyp == 0 else second
            event = (cycle, kind, hyp, int(crc_ok), metric, sum(b << i for i, b in enumerate(payload)))
            events.append(event + ((scales[hyp],) if kind == 2 else ()))
        events.append((report, 3, expected.tag, 1 if expected.format == 3 else 0, expected.whitened,
                       expected.crc_ok, expected.length, expected.metric, expected.payload))
        last_report = report

        t += rng.choice((1, 60, 176, 300, 500, 900))

    events.sort(key=lambda event: (event[0], event[1]))
    with open(args.output, "w") as handle:
        for event in events:
            handle.write(" ".join("%x" % value for value in event) + "\n")


if __name__ == "__main__":
    main()
