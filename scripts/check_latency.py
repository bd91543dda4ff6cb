#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

FIGURE = "bench_max_tag_latency_cycles"
PRINTED = "tag_latency_cycles"
PERIOD = "period_core_clk_ns"


class CannotRun(Exception):
    pass


def core_period(report):
    """The core clock period of the grade that the sign-off run judged, and where it was read."""
    if not report.is_file():
        raise CannotRun(f"no sign-off report {report}, so the grade's core period is unknown")
    figures = json.loads(report.read_text()).get("figures", {})
    if PERIOD not in figures:
        raise CannotRun(f"{report} gives no figures.{PERIOD}")
    return float(figures[PERIOD]), f"{report}: figures.{PERIOD}"


def bench_cycles(report, logs):
    """The bench's greatest tag latency in core cycles, and where it was read."""
    if report.is_file():
        figures = json.loads(report.read_text()).get("figures", {})
        if FIGURE in figures:
            return float(figures[FIGURE]), f"{report}: figures.{FIGURE}"
    found = []
    for log in sorted(logs.glob("run.*.log")):
        for number, line in enumerate(log.read_text(errors="replace").splitlines(), 1):
            match = re.fullmatch(rf"FIGURE +{PRINTED} +([-+0-9.eE]+)\s*", line)
            if match:
                found.append((float(match.group(1)), f"{log}:{number}: {line.strip()}"))
    if not found:
        raise CannotRun(f"neither {report} nor {logs}/run.*.log gives {FIGURE} or 'FIGURE {PRINTED}'")
    return max(found)


def clock_to_pad(setup, ports):
    """The greatest launch-to-pad delay over the paths to the east outputs, with the two lines read for it."""
    if not setup.is_file():
        raise CannotRun(f"no timing report {setup}")
    lines = setup.read_text().splitlines()
    starts = [number for number, line in enumerate(lines) if line.startswith("Startpoint:")]
    if not starts:
        raise CannotRun(f"{setup} holds no path")
    paths = []
    for first, last in zip(starts, starts[1:] + [len(lines)]):
        block = "\n".join(lines[first:last])
        endpoint = re.search(r"^Endpoint:\s+(\S+)\s+\(output port clocked by (\S+)\)", block, re.M)
        if not endpoint or not re.match(ports, endpoint.group(1)):
            continue
        launch = arrival = None
        for number in range(first, last):
            numbers = re.match(r"^\s*((?:-?[0-9.]+\s+)+)(clock \S+ \((?:rise|fall) edge\)|data arrival time)\s*$", lines[number])
            if not numbers:
                continue
            value = float(numbers.group(1).split()[-1])
            if numbers.group(2).startswith("clock") and launch is None:
                launch = (value, number)
            elif numbers.group(2) == "data arrival time" and arrival is None:
                arrival = (value, number)
        if launch is None or arrival is None:
            raise CannotRun(f"{setup}:{first + 1}: the path to {endpoint.group(1)} has no launching clock edge or no data arrival time")
        read = [f"{setup}:{index + 1}: {lines[index].strip()}" for index in (launch[1], arrival[1])]
        paths.append((arrival[0] - launch[0], endpoint.group(1), endpoint.group(2), read))
    if not paths:
        raise CannotRun(f"{setup} lists no path to an output matching {ports}")
    return max(paths), len(paths)


def main():
    parser = argparse.ArgumentParser(description="tag word latency at the east pads")
    parser.add_argument("--signoff", default="build/signoff/chakwal", help="sign-off output folder")
    parser.add_argument("--report", help="report.json (default: in --signoff)")
    parser.add_argument("--setup", help="setup paths (default: timing/func/slow_1p08V_125C/setup.rpt in --signoff)")
    parser.add_argument("--ports", default=r"out_(data|valid|sof|err|stream)\b", help="east outputs whose paths count")
    parser.add_argument("--limit", type=float, default=22.0, help="core cycles")
    args = parser.parse_args()

    folder = pathlib.Path(args.signoff)
    report = pathlib.Path(args.report) if args.report else folder / "report.json"
    setup = pathlib.Path(args.setup) if args.setup else folder / "timing/func/slow_1p08V_125C/setup.rpt"
    try:
        period, period_source = core_period(report)
        cycles, source = bench_cycles(report, folder / "bench")
        (delay, port, clock, read), count = clock_to_pad(setup, args.ports)
    except (CannotRun, OSError, ValueError, json.JSONDecodeError) as error:
        print(f"latency: CANNOT RUN: {error}")
        return 2

    pad_cycles = delay / period
    total = cycles + pad_cycles
    print(f"read: {period_source}")
    print(f"read: {source}")
    for line in read:
        print(f"read: {line}")
    print(f"{'item':<58} {'ns':>8} {'cycles':>8}")
    print(f"{'bench tag latency at the RTL pads':<58} {cycles * period:8.3f} {cycles:8.3f}")
    print(f"{'clock to pad, ' + port + ' against ' + clock + f' (worst of {count})':<58} {delay:8.3f} {pad_cycles:8.3f}")
    print(f"{'total':<58} {total * period:8.3f} {total:8.3f}")
    print(f"{'limit':<58} {args.limit * period:8.3f} {args.limit:8.3f}")
    if total > args.limit:
        print(f"latency: FAIL, {total:.3f} core cycles from the header's last symbol to the tag word at the pads, over {args.limit:g}")
        return 1
    print(f"latency: PASS, {total:.3f} core cycles from the header's last symbol to the tag word at the pads, {args.limit - total:.3f} to spare")
    return 0


if __name__ == "__main__":
    sys.exit(main())
