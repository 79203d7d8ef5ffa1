"""Raise a block's timing model by the timing arcs that the model writer leaves out.

The kit's full and half adders have timing arcs from one output to another (CON to SN). The flow's
timer counts them; the model writer leaves them out, so that a port whose worst path runs through
such an arc gets a model that is faster than the block (9.8 ps of setup at SS on the layout of run r8).

The block is timed twice at the corner, at zero slew, once as it is and once with those arcs left
out (flow/handoff_model.tcl, CHECK_OMIT). Each setup, hold and clock-to-output table of the
written model is shifted by the difference of the two readings for its port, clock and edge, in the
direction that makes the model slower: later setup and clock-to-output, more hold, earlier
earliest output. The model writer's own tables are kept otherwise, so the view check still measures
the writer's error against the block.

The script fails if a cell of the kit's Liberty files has an arc between two outputs that the list
of left-out arcs does not name, or if a difference points the other way by more than 0.01 ps.
"""
import argparse
import fnmatch
import gzip
import pathlib
import re
import sys

NOISE = 0.01  # ps
KINDS = {  # (timing_type, has sdf_cond): kind in the block's readings
    ("setup_rising", False): "setup",
    ("hold_rising", False): "hold",
    ("rising_edge", False): "latest",
    ("rising_edge", True): "earliest",
}
EDGE_OF_TABLE = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}


def output_arcs(path):
    """{(cell, from, to)} of timing arcs between two output pins in a Liberty file."""
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    arcs = set()
    for cell in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{(.*?)(?=\bcell\s*\(|\Z)", text, re.S):
        name, body = cell.group(1), cell.group(2)
        pins = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*direction\s*:\s*(\w+)", body))
        outputs = {pin.group(1) for pin in pins if pin.group(2) == "output"}
        for index, pin in enumerate(pins):
            end = pins[index + 1].start() if index + 1 < len(pins) else len(body)
            for related in re.findall(r"related_pin\s*:\s*\"(\w+)\"", body[pin.start():end]):
                if related in outputs and pin.group(1) in outputs:
                    arcs.add((name, related, pin.group(1)))
    return arcs


def read_edges(path):
    values = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 5:
            raise ValueError(f"{path}:{number}: unparsed line {line!r}")
        port, clock, kind, edge, value = fields
        values[(port, clock, kind, edge)] = float(value)
    if not values:
        raise ValueError(f"{path}: no readings")
    return values


def shift_table(block, table, delta):
    """Add delta to every number of the values(...) of one table group in a timing block."""
    pattern = re.compile(r"(\b" + table + r"\s*\([^)]*\)\s*\{\s*values\s*\()(.*?)(\)\s*;)", re.S)
    match = pattern.search(block)
    if not match:
        raise ValueError(f"no {table} values")

    def shifted(number):
        return f"{float(number.group(0)) + delta:.2f}"

    body = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", shifted, match.group(2))
    return block[:match.start(2)] + body + block[match.end(2):]


def fold(text, deltas):
    """The model text with each table shifted by its delta; returns (text, [(key, delta)])."""
    out = []
    applied = []
    position = 0
    pin = None
    for match in re.finditer(r"\bpin\s*\(\s*\"([^\"]+)\"\s*\)\s*\{|\btiming\s*\(\s*\)\s*\{", text):
        if match.group(0).startswith("pin"):
            pin = match.group(1)
            continue
        if match.start() < position:
            continue
        depth, end = 1, match.end()
        while depth:
            character = text[end]
            depth += {"{": 1, "}": -1}.get(character, 0)
            end += 1
        block = text[match.start():end]
        related = re.search(r"related_pin\s*:\s*\"(\w+)\"", block)
        kind = re.search(r"timing_type\s*:\s*(\w+)", block)
        key_kind = KINDS.get((kind.group(1) if kind else "combinational", "sdf_cond" in block))
        if related and key_kind:
            for table, edge in EDGE_OF_TABLE.items():
                key = (pin, related.group(1), key_kind, edge)
                if key in deltas and re.search(r"\b" + table + r"\s*\(", block):
                    block = shift_table(block, table, deltas[key])
                    applied.append((key, deltas[key]))
        out.append(text[position:match.start()])
        out.append(block)
        position = end
    out.append(text[position:])
    return "".join(out), applied


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="the model writer's Liberty")
    parser.add_argument("--with-arcs", required=True, help="edge readings of the block as it is")
    parser.add_argument("--without-arcs", required=True, help="edge readings with the listed arcs left out")
    parser.add_argument("--omitted", required=True, help="'PATTERN FROM TO ...', as given to the timer")
    parser.add_argument("--kit-libs", nargs="+", required=True, help="the kit's Liberty files of the corner")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    words = args.omitted.split()
    if not words or len(words) % 3:
        sys.exit(f"FAIL  model fold: left-out arcs must come in threes: {args.omitted!r}")
    omitted = [tuple(words[index:index + 3]) for index in range(0, len(words), 3)]
    unnamed = set()
    for path in args.kit_libs:
        for cell, source, sink in output_arcs(path):
            if not any(fnmatch.fnmatch(cell, pattern.split("/")[-1]) and (source, sink) == (start, end)
                       for pattern, start, end in omitted):
                unnamed.add(f"{cell} {source}->{sink}")
    if unnamed:
        sys.exit(f"FAIL  model fold: arcs between outputs not in the list: {', '.join(sorted(unnamed)[:6])}")

    with_arcs = read_edges(args.with_arcs)
    without_arcs = read_edges(args.without_arcs)
    if set(with_arcs) != set(without_arcs):
        sys.exit(f"FAIL  model fold: the two readings time different arcs "
                 f"({len(set(with_arcs) ^ set(without_arcs))} differ)")
    deltas, wrong = {}, []
    for key, value in with_arcs.items():
        delta = value - without_arcs[key]
        slower = -delta if key[2] == "earliest" else delta
        if slower < -NOISE:
            wrong.append(f"{key[0]} {key[2]} {key[3]} {delta:+.3f}")
        elif slower > NOISE:
            deltas[key] = delta
    if wrong:
        sys.exit(f"FAIL  model fold: the block reads faster with the arcs than without on {', '.join(wrong[:6])}")

    text, applied = fold(pathlib.Path(args.model).read_text(), deltas)
    missing = set(deltas) - {key for key, delta in applied}
    if missing:
        sys.exit(f"FAIL  model fold: no table for {', '.join(sorted(' '.join(key) for key in missing)[:6])}")
    note = ("/* Setup, hold and clock-to-output tables of the ports below were shifted by flow/model_fold.py "
            f"for the timing arcs between two outputs of one cell ({args.omitted}), which the model writer "
            f"leaves out: {len(applied)} tables, largest shift "
            f"{max((abs(delta) for key, delta in applied), default=0.0):.2f} ps. */\n")
    library = re.search(r"\blibrary\s*\([^)]*\)\s*\{\n", text)
    if not library:
        sys.exit("FAIL  model fold: no library group in the model")
    text = text[:library.end()] + note + text[library.end():]
    pathlib.Path(args.out).write_text(text)
    for key, delta in sorted(applied, key=lambda item: -abs(item[1])):
        print(f"shifted {' '.join(key)} by {delta:+.2f} ps")
    print(f"model fold: {len(applied)} tables shifted, {len(with_arcs)} readings compared")


if __name__ == "__main__":
    main()
