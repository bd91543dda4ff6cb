#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

# wire length by layer and via count of some nets of a routed DEF, in um

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def net_records(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for record in section.split(";")[1:]:
        match = re.match(r"\s*-\s+(\S+)", record)
        if match:
            yield match.group(1), record, units


def measure(record, units):
    lengths = defaultdict(float)
    vias = 0
    for piece in re.split(r"\+ ROUTED|\+ FIXED|\bNEW\b", record)[1:]:
        tokens = piece.split(None, 1)
        if not tokens:
            continue
        layer = tokens[0]
        rest = tokens[1] if len(tokens) > 1 else ""
        x = y = None
        for match in POINT.finditer(rest):
            nx = x if match.group(1) == "*" else int(match.group(1))
            ny = y if match.group(2) == "*" else int(match.group(2))
            if x is not None:
                lengths[layer] += (abs(nx - x) + abs(ny - y)) / units
            x, y = nx, ny
        after = POINT.sub(" ", rest).split()
        vias += sum(1 for token in after if not re.match(r"^[-+*\d.]+$", token) and token not in ("RECT", "MASK", "VIRTUAL"))
    return lengths, vias


def main():
    parser = argparse.ArgumentParser(description="wire length by layer of the listed nets in two routed DEFs")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("nets", nargs="?", help="file with one net name a line; without it, every net whose wiring differs")
    args = parser.parse_args()

    if args.nets:
        names = {line.strip() for line in open(args.nets) if line.strip()}
    else:
        wiring = {name: re.sub(r"\s+", " ", record.split("+", 1)[1]) if "+" in record else ""
                  for name, record, units in net_records(args.before)}
        names = {name for name, record, units in net_records(args.after)
                 if wiring.get(name) != (re.sub(r"\s+", " ", record.split("+", 1)[1]) if "+" in record else "")}
        print("nets whose wiring differs: " + ", ".join(sorted(names)))
    if not names:
        print("wire lengths: CANNOT RUN, no nets listed")
        return 2
    figures = {}
    for label, path in (("before", args.before), ("after", args.after)):
        total = defaultdict(float)
        vias = 0
        found = 0
        for name, record, units in net_records(path):
            if name in names:
                lengths, count = measure(record, units)
                for layer, length in lengths.items():
                    total[layer] += length
                vias += count
                found += 1
        figures[label] = (total, vias, found)
    layers = sorted(set(figures["before"][0]) | set(figures["after"][0]))
    print(f"{'layer':<10} {'before um':>12} {'after um':>12} {'change um':>12}")
    for layer in layers:
        before = figures["before"][0].get(layer, 0.0)
        after = figures["after"][0].get(layer, 0.0)
        print(f"{layer:<10} {before:12.1f} {after:12.1f} {after - before:+12.1f}")
    print(f"{'vias':<10} {figures['before'][1]:12d} {figures['after'][1]:12d} {figures['after'][1] - figures['before'][1]:+12d}")
    print(f"nets listed {len(names)}, found before {figures['before'][2]}, after {figures['after'][2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
