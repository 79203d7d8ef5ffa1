"""Write the power feed points of the sign-off configuration from the block's M7 straps.

The next level's M8 straps run west to east every 20 um. Each crossing with a
vertical M7 strap of the block is a feed point of that strap's net.
"""
import argparse
import collections
import math
import pathlib
import sys

M8_PITCH = 20.0
BEGIN = "# begin power sources"
END = "# end power sources"


def points(straps_file):
    found = collections.defaultdict(list)
    for line in pathlib.Path(straps_file).read_text().splitlines():
        net, *box = line.split()
        x0, y0, x1, y1 = map(float, box)
        x = round((x0 + x1) / 2, 3)
        for step in range(math.ceil(y0 / M8_PITCH), math.floor(y1 / M8_PITCH) + 1):
            found[net].append((x, step * M8_PITCH))
    return found


def block(found):
    lines = [BEGIN, "[power]"]
    for net in sorted(found):
        places = [f'["M7", {x:.3f}, {y:.1f}]' for x, y in sorted(set(found[net]))]
        lines.append(f"sources.{net} = [")
        lines += ["  " + ", ".join(places[start:start + 5]) + "," for start in range(0, len(places), 5)]
        lines.append("]")
    lines.append(END)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("straps")
    parser.add_argument("config")
    parser.add_argument("--check", action="store_true", help="fail if the configuration holds other points")
    args = parser.parse_args()
    found = points(args.straps)
    if set(found) != {"VDD", "VSS"} or not all(found.values()):
        sys.exit(f"power sources: M7 straps found for {sorted(found)}, not VDD and VSS")
    text = pathlib.Path(args.config).read_text()
    head, start, rest = text.partition(BEGIN)
    _, end, tail = rest.partition(END)
    if not start or not end:
        sys.exit(f"power sources: {args.config} has no '{BEGIN}' ... '{END}' block")
    new = head + block(found) + tail
    if args.check:
        if new != text:
            sys.exit(f"power sources: {args.config} does not hold the feed points of this layout")
        return
    pathlib.Path(args.config).write_text(new)
    print(f"power sources: {len(found['VDD'])} VDD and {len(found['VSS'])} VSS points")


if __name__ == "__main__":
    main()
