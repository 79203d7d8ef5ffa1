#!/usr/bin/env python3
"""Print the intermediate values of one occasion for comparison with the RTL.

  dump.py generate [options] -o occasion.json
  dump.py show occasion.json [--only h,g,...] [--trace]
"""
import argparse
import json
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from geranium import occasion, polar, transmit
from geranium.descriptor import Descriptor

SECTIONS = ("descriptor", "h", "g", "z", "x", "llr", "image", "inputs", "decoder", "report")


def _int(value):
    return int(value, 0) if isinstance(value, str) else int(value)


def load(path):
    data = json.loads(Path(path).read_text())
    if "words" in data:
        desc = Descriptor.unpack([_int(w) for w in data["words"]])
    else:
        desc = Descriptor(**data["descriptor"])
    res = [[tuple(pair) for pair in sample] for sample in data["res"]]
    matrices = {int(prb): _int(word) for prb, word in data.get("matrices", {}).items()}
    code_maps = {}
    for index, entry in data.get("code_maps", {}).items():
        if "words" in entry:
            code_maps[int(index)] = polar.code_map_flags([_int(w) for w in entry["words"]])
        else:
            code_maps[int(index)] = (entry["frozen"], entry["pc"])
    return desc, res, matrices, code_maps


def save(stimulus, path):
    data = {
        "words": ["0x%08x" % w for w in stimulus.desc.pack()],
        "payload": stimulus.payload,
        "res": [[list(pair) for pair in sample] for sample in stimulus.res],
        "matrices": {str(prb): "0x%048x" % word for prb, word in stimulus.matrices.items()},
        "code_maps": {str(index): {"words": ["0x%064x" % w for w in polar.code_map_words(*flags)]}
                      for index, flags in stimulus.code_maps.items()},
    }
    Path(path).write_text(json.dumps(data, indent=1) + "\n")


def complex_list(values):
    return " ".join("%d%+dj" % (v[0], v[1]) for v in values)


def print_decoder(name, result, trace):
    if isinstance(result, tuple):
        payload, metric = result
        print("%s payload %s metric %d" % (name, "".join(map(str, payload)), metric))
        return
    print("%s payload %s crc_ok %d metric %d slot %d offset %d" % (
        name, "".join(map(str, result.payload)), result.crc_ok, result.metric, result.slot, result.offset))
    print("%s slot metrics %s active %s crc %s" % (
        name, result.slot_metrics, result.active, [hex(r) for r in result.crc_registers]))
    if trace and result.trace:
        for step in result.trace:
            print("%s leaf %3d %-6s llr %s u %s parents %s metrics %s active %s offset %d" % (
                name, step["position"], step["kind"], step["llr"], step["decisions"], step["parents"],
                step["metrics"], "".join(map(str, step["active"])), step["offset"]))


def show(arguments):
    desc, res, matrices, code_maps = load(arguments.file)
    result = occasion.process(desc, res, matrices, code_maps, trace=arguments.trace)
    wanted = set(arguments.only.split(",")) if arguments.only else set(SECTIONS)

    if "descriptor" in wanted:
        print("descriptor", desc)
        print("words", " ".join("%08x" % w for w in desc.pack()))
        print("latency", occasion.latency(desc))
    if "h" in wanted:
        for k, row in enumerate(result.h):
            print("h prb %d %s" % (k, complex_list(row)))
    if "g" in wanted:
        for k, row in enumerate(result.g):
            print("g prb %d %s" % (k, complex_list(row)))
    if "z" in wanted:
        for i, (u, w) in enumerate(zip(result.zu, result.zw)):
            print("z %4d zu %s zw %s" % (i, complex_list([u]), complex_list([w])))
    if "x" in wanted and result.xu is not None:
        for i, (u, w) in enumerate(zip(result.xu, result.xw)):
            print("x %4d xu %s xw %s" % (i, complex_list([u]), complex_list([w])))
    if "llr" in wanted:
        for e, (w, u) in enumerate(zip(result.llrs_whitened, result.llrs_unwhitened)):
            print("llr %4d whitened %3d unwhitened %3d" % (e, w, u))
    if "image" in wanted:
        for n in sorted(result.image):
            print("image %3d whitened %4d unwhitened %4d" % ((n,) + result.image[n]))
    if "inputs" in wanted:
        print("inputs whitened", result.inputs_whitened)
        print("inputs unwhitened", result.inputs_unwhitened)
    if "decoder" in wanted:
        print_decoder("whitened", result.result_whitened, arguments.trace)
        print_decoder("unwhitened", result.result_unwhitened, arguments.trace)
        if result.scale_whitened is not None:
            print("scale whitened %d unwhitened %d" % (result.scale_whitened, result.scale_unwhitened))
    if "report" in wanted:
        for port, value in result.report.ports().items():
            print("%s %s" % (port, hex(value) if port == "rpt_payload" else value))


def generate(arguments):
    rng = random.Random(arguments.seed)
    payload = [rng.randrange(2) for _ in range(arguments.a)]
    stimulus = transmit.build(payload, fmt=arguments.format, n_prb=arguments.prb, symbols=arguments.symbols,
                              dmrs_symbols=arguments.dmrs, snr_db=arguments.snr, inr_db=arguments.inr,
                              seed=arguments.seed, tag=arguments.tag, first_prb=arguments.first_prb,
                              code_map_index=arguments.map)
    save(stimulus, arguments.output)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)

    show_parser = commands.add_parser("show", help="print the intermediate values of an occasion")
    show_parser.add_argument("file")
    show_parser.add_argument("--only", help="comma-separated sections: " + ",".join(SECTIONS))
    show_parser.add_argument("--trace", action="store_true", help="print the decoder leaf by leaf")
    show_parser.set_defaults(handler=show)

    generate_parser = commands.add_parser("generate", help="write a random occasion as JSON")
    generate_parser.add_argument("--format", type=int, choices=(2, 3), default=2)
    generate_parser.add_argument("--prb", type=int, default=1)
    generate_parser.add_argument("--symbols", type=int, default=2)
    generate_parser.add_argument("--dmrs", type=int, default=1)
    generate_parser.add_argument("--a", type=int, default=20)
    generate_parser.add_argument("--snr", type=float, default=10.0)
    generate_parser.add_argument("--inr", type=float, default=10.0)
    generate_parser.add_argument("--seed", type=int, default=0)
    generate_parser.add_argument("--tag", type=int, default=0)
    generate_parser.add_argument("--first-prb", type=int, default=0)
    generate_parser.add_argument("--map", type=int, default=0)
    generate_parser.add_argument("-o", "--output", required=True)
    generate_parser.set_defaults(handler=generate)

    arguments = parser.parse_args()
    arguments.handler(arguments)


if __name__ == "__main__":
    main()
