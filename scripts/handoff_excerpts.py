#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys


class Missing(Exception):
    pass


def read(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise Missing(f"no {path}")
    return path.read_text(errors="replace")


def report(folder, check):
    data = json.loads(read(folder / "report.json"))
    if check not in data.get("checks", {}):
        raise Missing(f"{folder}/report.json has no {check} check")
    return data


def layout_of(data):
    """The layout beside the signed-off GDS; a frozen check's start database is an input too."""
    inputs = data.get("inputs", {})
    folders = {name.rsplit("/", 1)[0] for name in inputs if name.endswith(".gds")}
    layouts = [name for name in sorted(inputs) if name.endswith((".odb", ".def"))]
    beside = [name for name in layouts if name.rsplit("/", 1)[0] in folders]
    for name in beside or layouts:
        return f"{name} (sha256 {inputs[name][:12]})"
    raise Missing("report.json names no layout among its inputs")


def base(port):
    return re.sub(r"\[\d+\]$", "", port)


def worst_paths(timing):
    """Worst slack of each start and end group of one mode and corner, from the timer's endpoint table."""
    sinks = {}
    ports = set()
    rows = []
    for line in read(timing / "sta.tsv").splitlines():
        field = line.split("\t")
        if field[0] == "sink":
            sinks[field[2].rsplit("/", 1)[0]] = field[1]
        elif field[0] == "port":
            ports.add(field[1])
        elif field[0] == "slack":
            rows.append(field)
    if not rows:
        raise Missing(f"{timing}/sta.tsv holds no endpoint slack")

    # registers by their clock; bank, clock gate and other cell pins have no sink entry
    def side(pin):
        if pin in ports:
            return base(pin), True
        return sinks.get(pin.rsplit("/", 1)[0], "other"), False

    groups = {}
    for _, _, check, _, slack, endpoint, startpoint in rows:
        launch, launch_port = side(startpoint)
        capture, capture_port = side(endpoint)
        if not (launch_port or capture_port):
            continue
        key = (check, launch, capture)
        if key not in groups or float(slack) < groups[key][0]:
            groups[key] = (float(slack), startpoint, endpoint)
    return groups


def clock_groups(timing, side):
    """First path of each path group in a timing report, which the timer sorts worst first."""
    groups = []
    start = end = group = None
    for line in read(timing / f"{side}.rpt").splitlines():
        if line.startswith("Startpoint:"):
            start = line.split()[1]
        elif line.startswith("Endpoint:"):
            end = line.split()[1]
        elif line.startswith("Path Group:"):
            group = line.split()[2]
        elif line.strip().endswith(("(MET)", "(VIOLATED)")) and group not in [g[0] for g in groups]:
            groups.append((group, float(line.split()[0]), start, end))
    if not groups:
        raise Missing(f"{timing}/{side}.rpt holds no path")
    return groups


CHECKS = ["setup", "hold", "recovery", "removal", "output setup", "output hold"]


def timing_excerpt(folder):
    data = report(folder, "slack")
    lines = [f"layout {layout_of(data)}",
             "clock lines give the first path of each path group, port lines the worst endpoint whose worst path",
             "starts or ends at a port of that name", ""]
    items = {item["name"]: item for item in data["checks"]["slack"]["items"]}
    corners = sorted(path.parent for path in folder.glob("timing/*/*/setup.rpt"))
    if not corners:
        raise Missing(f"{folder}/timing holds no mode and corner")
    for timing in corners:
        mode, corner = timing.parent.name, timing.name
        lines.append(f"{mode} {corner}")
        for name, item in items.items():
            if name.endswith(f"/{mode}/{corner}"):
                lines.append(f"  {item['status']:4}  {name.split('/')[0]:13} {item['text']}")
        for side in ("setup", "hold"):
            for group, slack, start, end in clock_groups(timing, side):
                lines.append(f"  {side:12} clock {group:28} {slack:+8.3f}  {start} to {end}")
        groups = worst_paths(timing)
        for check in CHECKS + sorted(set(key[0] for key in groups) - set(CHECKS)):
            for (kind, launch, capture), (slack, start, end) in sorted(groups.items()):
                if kind == check:
                    route = f"{launch} to {capture}"
                    lines.append(f"  {check:12} port  {route:28} {slack:+8.3f}  {start} to {end}")
        lines.append("")
    return lines


def ir_excerpt(folder):
    data = report(folder, "ir")
    lines = [f"layout {layout_of(data)}"]
    for check in ("power", "ir"):
        for item in data["checks"].get(check, {}).get("items", []):
            if check == "ir" or item["name"] == "total":
                lines.append(f"{item['status']:4}  {check} {item['name']}: {item['text']}")
    rails = sorted((folder / "ir").glob("*.log"))
    if not rails:
        raise Missing(f"no rail log in {folder}/ir")
    for rail in rails:
        kept = {}
        for line in read(rail).splitlines():
            field = re.match(r"(Net|Total power|Supply voltage|Worstcase IR drop|Percentage drop)\s*:\s*(.*)", line)
            if field:
                kept.setdefault(field.group(1), field.group(2).strip())
        if len(kept) < 5:
            raise Missing(f"{rail} has no complete IR report")
        lines.append(f"{rail.name}: " + "; ".join(f"{key} {value}" for key, value in kept.items()))
    return lines


def density_excerpt(path):
    text = read(path).splitlines()
    summary = [line for line in text if re.match(r"(current density|pad connections|missing):", line)]
    if not any(line.startswith("current density:") for line in summary):
        raise Missing(f"{path} has no current density summary line")
    if not any(line.startswith("pad connections:") for line in summary):
        raise Missing(f"{path} has no pad connection summary line")
    header = next((line for line in text if line.startswith("net ")), None)
    pad_header = next((line for line in text if line.startswith("pad ")), None)
    if header is None or pad_header is None:
        raise Missing(f"{path} lacks the rail table or the pad table")
    worst = {}
    for line in text:
        row = re.match(r"(VDD|VSS)\s+(\S+)\s+\d+\s+\S+\s+\S+ \S+\s+([0-9.]+)%", line)
        if row:
            key = (row.group(1), "via" if "Via" in row.group(2) else "segment")
            if key not in worst or float(row.group(3)) > worst[key][0]:
                worst[key] = (float(row.group(3)), line)
    if len(worst) < 4:
        raise Missing(f"{path} lacks the segment and via rows of both rails")
    # each pad row is followed by the rows of its via and ring parts; every pad is kept
    pads = []
    for line in text:
        if re.match(r"u_pad_\S+\s+\w+\s+(VDD|VSS)\s", line):
            pads.append([line])
        elif pads and line.startswith(" ") and len(pads[-1]) < 3:
            pads[-1].append(line)
    if not pads:
        raise Missing(f"{path} has no supply pad rows")
    pad_rows = [row for pad in sorted(pads, key=lambda pad: pad[0].split()[0]) for row in pad]
    return [header] + [worst[key][1] for key in sorted(worst)] + ["", pad_header] + pad_rows + [""] + summary


def bist_excerpt(checks):
    lines = []
    for run in ("final-good", "final-stuck"):
        log = read(checks / "bist_fault" / f"{run}.log").splitlines()
        kept = [line for line in log if re.match(r"(stuck bit|bank \d+ |bist fault:|\w+\s+\w+\s+(bist_pass|BIST_RESULT))", line)]
        if not any(line.startswith("bist fault:") for line in kept) or not any(line.startswith("bank ") for line in kept):
            raise Missing(f"{checks}/bist_fault/{run}.log has no bank lines or no closing line")
        lines += [f"{run} ({checks}/bist_fault/{run}.log)"] + kept + [""]
    return lines


def scan_excerpt(checks, count):
    log = read(checks / "scan_shift" / "shift.log").splitlines()
    tables = {}
    for line in log:
        if re.match(r"(chain|compared) ", line):
            table = tables.setdefault(line.split()[0], [line])
        elif re.match(r"\s+\d+\s+\d+\s+\w+\s*$", line) and tables:
            table.append(line)
    closing = [line for line in log if line.startswith("scan shift:")]
    if len(tables.get("chain", [])) != count + 1 or "compared" not in tables or not closing:
        raise Missing(f"{checks}/scan_shift/shift.log lacks the table of {count} chains, the compared bits or the closing line")
    return tables["chain"] + [""] + tables["compared"] + closing


def main():
    parser = argparse.ArgumentParser(description="short excerpts of the hand-off reports")
    parser.add_argument("--timing", type=pathlib.Path, required=True, help="sign-off output folder with timing")
    parser.add_argument("--ir", type=pathlib.Path, required=True, help="sign-off output folder with power and IR")
    parser.add_argument("--density", type=pathlib.Path, required=True, help="output of make check-current-density")
    parser.add_argument("--checks", type=pathlib.Path, required=True, help="own-check log folder")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    sources = {
        "timing.txt": (str(arguments.timing), lambda: timing_excerpt(arguments.timing)),
        "ir.txt": (str(arguments.ir), lambda: ir_excerpt(arguments.ir)),
        "current_density.txt": (str(arguments.density), lambda: density_excerpt(arguments.density)),
        "mbist.txt": (f"{arguments.checks}/bist_fault", lambda: bist_excerpt(arguments.checks)),
        "scan_shift.txt": (f"{arguments.checks}/scan_shift", lambda: scan_excerpt(arguments.checks, arguments.chains)),
    }

    # every excerpt is made before any is written, so a missing input leaves the folder as it was
    excerpts = {}
    try:
        for name, (source, make) in sources.items():
            excerpts[name] = [f"generated by scripts/handoff_excerpts.py (make handoff-excerpts) from {source}", ""] + make()
    except Missing as problem:
        print(f"handoff excerpts: CANNOT RUN, {problem}; nothing written", file=sys.stderr)
        return 2

    arguments.out.mkdir(parents=True, exist_ok=True)
    failed = []
    for name, lines in excerpts.items():
        (arguments.out / name).write_text("\n".join(lines).rstrip() + "\n")
        if any(re.match(r"(fail\b|.*: (FAIL|CANNOT RUN))", line.strip()) for line in lines[2:]):
            failed.append(name)
    print(f"handoff excerpts: {len(excerpts)} files in {arguments.out}")
    if failed:
        print(f"handoff excerpts: these excerpts report a failure: {', '.join(failed)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
