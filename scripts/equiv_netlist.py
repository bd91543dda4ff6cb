#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# With scan_en held low the scan data pins are deselected. The scan-in latches drive nothing else, so
# the functional-mode equivalence job reads each latch as a buffer from its D to its Q. An unused
# spare flop drives nothing else either, and the job reads it as a tie cell, since the checker stops
# on a register that has no partner in the synthesized netlist.
LATCH = re.compile(r"sg13g2_dlhq_1\s+(scan_in_latch_\d+)\s*\(\s*\.D\(([^()]*)\),\s*\.GATE\([^()]*\),\s*\.Q\(([^()]*)\)\);")
SPARE_FLOP = re.compile(r"sg13g2_sdfrbpq_1\s+(spare_\w+)\s*\(([^;]*)\);")
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser(description="netlist copy for the functional-mode equivalence job")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    joined, latches = LATCH.subn(r"sg13g2_buf_1 \1 (.A(\2), .X(\3));", text)
    left = len(re.findall(r"\bsg13g2_dlhq_1\b", joined))
    if left:
        print(f"scan latches: CANNOT RUN, {left} sg13g2_dlhq_1 instances in {args.netlist} not in the expected form")
        return 2

    # a spare flop whose D is still tied is unused; one that an ECO has given logic stays a register
    ties = {net for pin, net in PIN.findall(joined) if pin in ("L_LO", "L_HI")}
    tied = []

    def tie(match):
        pins = dict(PIN.findall(match.group(2)))
        output = pins.get("Q", "")
        if output and pins.get("D") in ties:
            tied.append(match.group(1))
            ending = " " if output.startswith("\\") else ""
            return f"sg13g2_tielo {match.group(1)} (.L_LO({output}{ending}));"
        return match.group(0)

    joined = SPARE_FLOP.sub(tie, joined)
    spares = len(SPARE_FLOP.findall(text))
    pathlib.Path(args.output).write_text(joined)
    print(f"scan latches: {latches} joined through in {args.output}")
    print(f"spare flops: {len(tied)} of {spares} read as tie cells, {spares - len(tied)} in use kept as registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
