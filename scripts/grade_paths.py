#!/usr/bin/env python3
"""Worst setup (slow) and hold (fast) slack of the structures that a faster core clock tightens,
read from the endpoint slacks of a sign-off run."""
import argparse
import re
import sys
from pathlib import Path

BANK = r"u_core\.u_frame_buffer\.g_bank\[(\d+)\]\.u_bank\."

# structure name, endpoint pattern, startpoint pattern (None: any)
STRUCTURES = [
    ("bank {} read data", BANK + r"read_data\[", BANK + r"u_sram/A_DOUT"),
    ("bank {} inputs", BANK + r"u_sram/", None),
    ("bank {} BIST compare", BANK + r"bist_fail", None),
    ("router to bank registers", BANK + r"(address_q|data_q|write_q|enable_q)", r"u_core\.u_router\."),
    ("read data to arbiter", r"u_core\.u_frame_buffer\.u_arbiter\.", BANK + r"read_data"),
    ("correlator", r"u_core\.u_correlator\.", None),
    ("sync state machine", r"u_core\.u_frame_sync\.", None),
    ("aligner", r"u_core\.u_aligner\.", None),
    ("router", r"u_core\.u_router\.", None),
    ("clock-gate enables", r"(u_gate|_gate)\S*/GATE$", None),
    ("ready capture", r"u_core\.u_out_port\.ready", r"out_ready"),
    ("paths from the ready registers", r".", r"u_core\.u_out_port\.ready"),
    ("east port registers", r"u_core\.u_out_port\.out_", None),
    ("arbiter", r"u_core\.u_frame_buffer\.u_arbiter\.", None),
    ("register file", r"u_core\.u_reg_file\.", None),
    ("BIST controller", r"u_core\.u_frame_buffer\.u_mbist|u_core\.u_mbist", None),
]


class CannotRun(Exception):
    pass


def slacks(path, kind):
    """Endpoint slacks of one check kind: {(endpoint, startpoint): slack}."""
    if not path.exists():
        raise CannotRun(f"{path} is missing")
    found = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[2] != kind:
            continue
        if len(fields) < 7:
            raise CannotRun(f"unparsed line in {path}: {line[:120]}")
        found[(fields[5], fields[6])] = float(fields[4])
    if not found:
        raise CannotRun(f"no {kind} slack in {path}")
    return found


def group(found):
    """Worst slack and its endpoint for every structure, banks one by one."""
    table = {}
    for (end, start), slack in found.items():
        for name, end_pattern, start_pattern in STRUCTURES:
            match = re.search(end_pattern, end)
            if not match or (start_pattern and not re.search(start_pattern, start)):
                continue
            key = name.format(match.group(1)) if "{}" in name else name
            if key not in table or slack < table[key][0]:
                table[key] = (slack, end, start)
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", type=Path, help="a sign-off run's output folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--slow", default="slow_1p08V_125C")
    parser.add_argument("--fast", default="fast_1p32V_m40C")
    args = parser.parse_args()
    try:
        setup = group(slacks(args.signoff / "timing" / args.mode / args.slow / "sta.tsv", "setup"))
        hold = group(slacks(args.signoff / "timing" / args.mode / args.fast / "sta.tsv", "hold"))
    except CannotRun as error:
        print(f"grade paths: CANNOT RUN, {error}")
        return 2

    keys = sorted(set(setup) | set(hold), key=lambda key: (re.sub(r"\d+", "", key), key))
    print(f"{'structure':32} {'setup slow':>11} {'hold fast':>10}  worst setup endpoint")
    for key in keys:
        setup_slack = f"{setup[key][0]:+.3f}" if key in setup else "-"
        hold_slack = f"{hold[key][0]:+.3f}" if key in hold else "-"
        end = setup[key][1] if key in setup else ""
        print(f"{key:32} {setup_slack:>11} {hold_slack:>10}  {end}")

    # a bank's lead moves slack between its read and input sides, so their sum decides
    print()
    print(f"{'bank':6} {'read':>8} {'inputs':>8} {'sum':>8}")
    for bank in sorted({int(m.group(1)) for key in setup for m in [re.match(r"bank (\d+) ", key)] if m}):
        read = setup.get(f"bank {bank} read data")
        inputs = setup.get(f"bank {bank} inputs")
        if read is None or inputs is None:
            print(f"grade paths: bank {bank} lacks a read or an input path")
            return 1
        print(f"{bank:<6} {read[0]:+8.3f} {inputs[0]:+8.3f} {read[0] + inputs[0]:+8.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
