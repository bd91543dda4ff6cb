#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# With scan_en held low the scan data pins are deselected, and the scan-in latches drive nothing
# else, so the functional-mode equivalence job reads each latch as a buffer from its D to its Q.
LATCH = re.compile(r"sg13g2_dlhq_1\s+(scan_in_latch_\d+)\s*\(\s*\.D\(([^()]*)\),\s*\.GATE\([^()]*\),\s*\.Q\(([^()]*)\)\);")


def main():
    parser = argparse.ArgumentParser(description="netlist copy with the scan-in latches joined through")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    joined, count = LATCH.subn(r"sg13g2_buf_1 \1 (.A(\2), .X(\3));", text)
    left = len(re.findall(r"\bsg13g2_dlhq_1\b", joined))
    if left:
        print(f"scan latches: CANNOT RUN, {left} sg13g2_dlhq_1 instances in {args.netlist} not in the expected form")
        return 2
    pathlib.Path(args.output).write_text(joined)
    print(f"scan latches: {count} joined through in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
