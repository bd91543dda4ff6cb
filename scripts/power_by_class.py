#!/usr/bin/env python3
"""Power of a sign-off run's instances, summed by class from their names and cells."""
import argparse
import collections
import re
import sys
from pathlib import Path

CLASSES = [
    ("clock tree", lambda name, cell: name.startswith(("clkbuf", "clkload"))),
    ("bank clock buffers and branches", lambda name, cell: "bank_clock" in name),
    ("capture lag cells", lambda name, cell: "bank_capture_delay" in name),
    ("hold ECO cells", lambda name, cell: name.startswith("eco_hold")),
    ("clock gates", lambda name, cell: "u_gate" in name),
    ("banks", lambda name, cell: cell.startswith("RM_")),
    ("pads", lambda name, cell: cell.startswith("sg13g2_IOPad")),
    ("registers", lambda name, cell: re.match(r"sg13g2_s?df", cell)),
    ("other delay cells", lambda name, cell: cell.startswith("sg13g2_dlygate")),
    ("buffers and inverters", lambda name, cell: cell.startswith(("sg13g2_buf", "sg13g2_inv"))),
    ("logic", lambda name, cell: True),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", type=Path, help="a sign-off run's output folder")
    args = parser.parse_args()
    report = args.signoff / "power" / "instances.tsv"
    if not report.exists():
        print(f"power by class: CANNOT RUN, {report} is missing")
        return 2
    power = collections.Counter()
    count = collections.Counter()
    lines = report.read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        print(f"power by class: CANNOT RUN, {report} has no instance header")
        return 2
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            print(f"power by class: CANNOT RUN, unparsed line in {report}: {line[:100]}")
            return 2
        name, cell, total = fields[0], fields[1], float(fields[5])
        for label, test in CLASSES:
            if test(name, cell):
                power[label] += total
                count[label] += 1
                break
    for label, watts in power.most_common():
        print(f"{label:34} {watts * 1e3:8.3f} mW {count[label]:7d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
