#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys

FREQUENCY = 1e6
CORNERS = (
    ("typical", "mos_tt", 1.20, 25, "typ_1p20V_25C"),
    ("slow", "mos_ss", 1.08, 125, "slow_1p08V_125C"),
)
POWER_UNITS = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3, "W": 1.0}
PLACED = {"PLACED", "FIXED", "COVER"}


class CannotRun(Exception):
    pass


def read(path, what):
    if not path.is_file():
        raise CannotRun(f"no {what} at {path}")
    return path.read_text(errors="replace")


def subcircuit(netlist, text, cell):
    match = re.search(rf"^\.subckt\s+{cell}\s+(.*?)^\.ends", text, re.M | re.S | re.I)
    if not match:
        raise CannotRun(f"{netlist} has no subcircuit {cell}")
    lines = match.group(1).splitlines()
    ports = lines[0].split()
    if ports != ["VDD", "VSS"]:
        raise CannotRun(f"{netlist}: {cell} has ports {ports}, not VDD VSS")
    devices = [line for line in lines[1:] if line.strip() and not line.lstrip().startswith(("*", "+"))]
    return devices


def lef_macros(lef, cells):
    text = read(lef, "cell LEF")
    macros = {}
    for cell in cells:
        match = re.search(rf"^MACRO\s+{cell}\s*$(.*?)^END\s+{cell}\s*$", text, re.M | re.S)
        if not match:
            raise CannotRun(f"{lef} has no macro {cell}")
        kind = re.search(r"^\s*CLASS\s+([^;]+?)\s*;", match.group(1), re.M)
        size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", match.group(1), re.M)
        if not kind or not size:
            raise CannotRun(f"{lef}: macro {cell} gives no CLASS or SIZE")
        macros[cell] = (kind.group(1), float(size.group(1)) * float(size.group(2)))
    return macros


def liberty_leakage(liberty, cells):
    """Leakage of each cell in watts, from cell_leakage_power and the library's unit."""
    text = read(liberty, "Liberty")
    unit = re.search(r'^\s*leakage_power_unit\s*:\s*"?([0-9.]+)\s*([pnum]?W)"?\s*;', text, re.M)
    if not unit:
        raise CannotRun(f"{liberty} gives no leakage_power_unit")
    scale = float(unit.group(1)) * POWER_UNITS[unit.group(2)]
    leakage = {}
    for cell in cells:
        start = re.search(rf'^\s*cell\s*\(\s*"?{cell}"?\s*\)\s*\{{', text, re.M)
        if not start:
            raise CannotRun(f"{liberty} has no cell {cell}")
        following = re.search(r'^\s*cell\s*\(', text[start.end():], re.M)
        body = text[start.end():start.end() + following.start()] if following else text[start.end():]
        figure = re.search(r"^\s*cell_leakage_power\s*:\s*([-+0-9.eE]+)\s*;", body, re.M)
        if not figure:
            raise CannotRun(f"{liberty}: {cell} has no cell_leakage_power")
        leakage[cell] = float(figure.group(1)) * scale
    return leakage, f"{unit.group(1)}{unit.group(2)}"


def simulate(work, pdk, netlist, cell, corner):
    """Capacitance (F) and DC current (A) seen by the supply across one cell."""
    name, section, volts, temperature, _ = corner
    models = pdk / "libs.tech/ngspice/models/cornerMOSlv.lib"
    if not models.is_file():
        raise CannotRun(f"no MOS model library at {models}")
    deck = work / f"{cell}_{name}.cir"
    deck.write_text(
        f"{cell} supply capacitance at {name}\n"
        f".lib {models} {section}\n"
        f".include {netlist}\n"
        f".temp {temperature}\n"
        f"vdd vdd 0 dc {volts} ac 1\n"
        f"xcell vdd 0 {cell}\n"
        ".control\n"
        f"ac lin 1 {FREQUENCY:g} {FREQUENCY:g}\n"
        f"let capacitance = -imag(i(vdd)) / (2 * pi * {FREQUENCY:g})\n"
        "print capacitance\n"
        "op\n"
        "let current = -i(vdd)\n"
        "print current\n"
        ".endc\n"
        ".end\n")

    environment = dict(os.environ, PDK_ROOT=str(pdk.parent), PDK=pdk.name)
    log = deck.with_suffix(".log")
    try:
        run = subprocess.run(["ngspice", "-b", deck.name], cwd=work, env=environment,
                             capture_output=True, text=True, timeout=300)
    except FileNotFoundError:
        raise CannotRun("ngspice is not installed")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"ngspice ran past 300 s on {deck}")
    log.write_text(run.stdout + run.stderr)

    # ngspice reports some model faults as warnings and carries on, so those end the run too
    faults = [line for line in (run.stdout + run.stderr).splitlines()
              if re.search(r"\berror\b|unknown model|could not|not found|singular", line, re.I)]
    if run.returncode != 0 or faults:
        detail = faults[0].strip() if faults else f"exit {run.returncode}"
        raise CannotRun(f"ngspice failed on {deck} ({detail}), see {log}")
    figures = {}
    for key in ("capacitance", "current"):
        match = re.search(rf"^{key}\s*=\s*([-+0-9.eE]+)\s*$", run.stdout, re.M)
        if not match:
            raise CannotRun(f"{log} gives no {key}")
        figures[key] = float(match.group(1))
    if not figures["capacitance"] > 0:
        raise CannotRun(f"{log}: capacitance {figures['capacitance']} is not positive")
    return figures["capacitance"], figures["current"]


def count_instances(def_path, masters):
    """Placed instances of each master in the DEF's COMPONENTS section."""
    if not def_path.is_file():
        raise CannotRun(f"no DEF at {def_path}")
    counts = dict.fromkeys(masters, 0)
    declared = None
    parsed = 0
    statement = ""
    with open(def_path, errors="replace") as lines:
        for line in lines:
            if declared is None:
                match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if re.match(r"\s*END\s+COMPONENTS\b", line):
                break
            statement += " " + line
            if ";" not in line:
                continue
            words = statement.replace(";", " ").split()
            statement = ""
            if len(words) < 3 or words[0] != "-":
                raise CannotRun(f"{def_path}: unparsed component '{' '.join(words)}'")
            parsed += 1
            if words[2] in counts and PLACED & set(words[3:]):
                counts[words[2]] += 1
        else:
            raise CannotRun(f"{def_path} has no complete COMPONENTS section")
    if declared != parsed:
        raise CannotRun(f"{def_path} declares {declared} components and {parsed} were read")
    return counts, declared


def main():
    parser = argparse.ArgumentParser(description="decoupling capacitance and leakage of the decap cells in a DEF")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--work", required=True, help="folder for the decks and simulator logs")
    parser.add_argument("--pdk", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2"),
                        help="the kit's ihp-sg13g2 folder")
    parser.add_argument("--decaps", nargs="+", default=["sg13g2_decap_4", "sg13g2_decap_8"])
    parser.add_argument("--fills", nargs="+", default=["sg13g2_fill_1", "sg13g2_fill_2", "sg13g2_fill_4", "sg13g2_fill_8"])
    parser.add_argument("--report", help="also write the figures to this file")
    args = parser.parse_args()

    pdk = pathlib.Path(args.pdk).resolve()
    cells = pdk / "libs.ref/sg13g2_stdcell"
    work = pathlib.Path(args.work).resolve()
    masters = args.decaps + args.fills
    try:
        # kit views
        netlist = cells / "spice/sg13g2_stdcell.spice"
        netlist_text = read(netlist, "cell netlist")
        devices = {cell: subcircuit(netlist, netlist_text, cell) for cell in masters}
        for cell in args.decaps:
            if not devices[cell]:
                raise CannotRun(f"{netlist}: decap {cell} contains no devices")
        macros = lef_macros(cells / "lef/sg13g2_stdcell.lef", masters)
        spiceinit = pdk / "libs.tech/ngspice/.spiceinit"
        if not spiceinit.is_file():
            raise CannotRun(f"no .spiceinit at {spiceinit}")
        work.mkdir(parents=True, exist_ok=True)
        shutil.copy(spiceinit, work / ".spiceinit")

        # capacitance and leakage per corner
        figures = {}
        for corner in CORNERS:
            name, section, volts, temperature, suffix = corner
            liberty = cells / f"lib/sg13g2_stdcell_{suffix}.lib"
            leakage, unit = liberty_leakage(liberty, masters)
            for cell in masters:
                if devices[cell]:
                    capacitance, current = simulate(work, pdk, netlist, cell, corner)
                else:
                    capacitance, current = 0.0, 0.0
                figures[name, cell] = (capacitance, leakage[cell], current * volts)
            figures[name] = (section, volts, temperature, liberty.name, unit)

        counts, components = count_instances(pathlib.Path(args.def_path), masters)
    except CannotRun as fault:
        print(f"decap figures: CANNOT RUN, {fault}", file=sys.stderr)
        return 2

    out = [f"DEF {args.def_path}: {components} components"]
    out.append(f"capacitance from AC analysis between VDD and VSS at {FREQUENCY / 1e6:g} MHz, "
               f"leakage from cell_leakage_power, simulated leakage from the operating point")
    out.append("")

    # per cell
    out.append(f"{'master':<16} {'class':<12} {'area um2':>9} {'C typical fF':>13} {'C slow fF':>10} "
               f"{'typical fF/um2':>15} {'slow fF/um2':>12}")
    for cell in masters:
        kind, area = macros[cell]
        typical = figures["typical", cell][0] * 1e15
        slow = figures["slow", cell][0] * 1e15
        note = "" if devices[cell] else "  (no devices in the netlist)"
        out.append(f"{cell:<16} {kind:<12} {area:>9.4f} {typical:>13.3f} {slow:>10.3f} "
                   f"{typical / area:>15.3f} {slow / area:>12.3f}{note}")

    # per corner
    for name, *_ in CORNERS:
        section, volts, temperature, liberty, unit = figures[name]
        out.append("")
        out.append(f"{name}: {volts:.2f} V, {temperature} C, models {section}, {liberty} (leakage unit {unit})")
        out.append(f"{'master':<16} {'count':>8} {'C each fF':>10} {'C total pF':>12} "
                   f"{'leak each pW':>13} {'leak total uW':>14} {'simulated pW':>13}")
        total_capacitance = total_leakage = 0.0
        for cell in masters:
            capacitance, leakage, simulated = figures[name, cell]
            total_capacitance += counts[cell] * capacitance
            total_leakage += counts[cell] * leakage
            out.append(f"{cell:<16} {counts[cell]:>8} {capacitance * 1e15:>10.3f} "
                       f"{counts[cell] * capacitance * 1e12:>12.4f} {leakage * 1e12:>13.3f} "
                       f"{counts[cell] * leakage * 1e6:>14.6f} {simulated * 1e12:>13.3f}")
        decaps = sum(counts[cell] for cell in args.decaps)
        out.append(f"{'decap total':<16} {decaps:>8} {'':>10} {total_capacitance * 1e12:>12.4f} "
                   f"{'':>13} {total_leakage * 1e6:>14.6f}")

    text = "\n".join(out) + "\n"
    print(text, end="")
    if args.report:
        pathlib.Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(args.report).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
