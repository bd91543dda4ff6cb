#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
CLOCKS = ("core_clk", "sym_clk", "spi_sck")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "p2c", "pad", "L_LO", "L_HI"}

# cells that pass a scan bit or a clock in test mode: output pin, input pin; repair puts
# inverter pairs on scan paths, and the shift simulation checks the polarity that results
PASS = [
    (re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_\d+)$"), "X", "A"),
    (re.compile(r"^sg13g2_inv_\d+$"), "Y", "A"),
    (re.compile(r"^sg13g2_mux2_\d+$"), "X", "A1"),
    (re.compile(r"^sg13g2_IOPadIn$"), "p2c", "pad"),
    (re.compile(r"^sg13g2_IOPadOut\d+mA$"), "pad", "c2p"),
    (re.compile(r"^sg13g2_dllrq_\d+$"), "Q", "D"),
    (re.compile(r"^sg13g2_dlhq_\d+$"), "Q", "D"),
]
CLOCK_PASS = PASS + [
    (re.compile(r"^sg13g2_slgcp_\d+$"), "GCLK", "CLK"),
]


class CannotRun(Exception):
    pass


def plain(name):
    return name.strip().lstrip("\\").strip()


class Netlist:
    def __init__(self, path):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", pathlib.Path(path).read_text(), flags=re.S)
        modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
        if len(modules) != 1:
            raise CannotRun(f"{path} holds {len(modules)} modules; a flat netlist holds one")
        self.instances = {}
        self.loads = collections.defaultdict(list)
        self.driver = {}
        alias = {}
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement or re.match(r"^(module|endmodule|input|output|inout|wire|reg|supply[01])\b", statement):
                continue
            assigned = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if assigned:
                alias[plain(assigned.group(1))] = plain(assigned.group(2))
                continue
            cell = re.match(r"^(\S+)\s+(\\\S+|\S+?)\s*\((.*)\)$", statement, re.S)
            if not cell:
                raise CannotRun(f"{path}: cannot read '{' '.join(statement.split())[:80]}'")
            pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)", cell.group(3), re.S)}
            self.instances[plain(cell.group(2))] = (cell.group(1), pins)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                net = alias.get(net, net)
                pins[pin] = net
                if pin in OUTPUT_PINS and not (master.startswith("sg13g2_IOPadIn") and pin == "pad"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def back(self, net, rules, limit=64):
        """The port or register output that drives the net through pass-through cells."""
        for _ in range(limit):
            if net not in self.driver:
                return net
            name, pin = self.driver[net]
            master, pins = self.instances[name]
            step = next((source for pattern, output, source in rules if pattern.match(master) and output == pin), None)
            if step is None:
                return f"{name}/{pin}"
            net = pins[step]
        return net

    def next_flop(self, net, limit=64):
        """Scan flops whose SCD the net reaches through pass-through cells."""
        found = []
        waiting = [net]
        for _ in range(limit):
            if not waiting:
                break
            net = waiting.pop()
            for name, pin in self.loads.get(net, ()):
                master, pins = self.instances[name]
                if pin == "SCD" and SCAN_FLOP.match(master):
                    found.append(name)
                for pattern, output, source in PASS:
                    if pattern.match(master) and source == pin and output in pins:
                        waiting.append(pins[output])
        return found

    def reaches(self, net, port, limit=64):
        waiting = [net]
        for _ in range(limit):
            if not waiting:
                return False
            net = waiting.pop()
            if net == port:
                return True
            for name, pin in self.loads.get(net, ()):
                master, pins = self.instances[name]
                for pattern, output, source in PASS:
                    if pattern.match(master) and source == pin and output in pins:
                        waiting.append(pins[output])
        return False


def read_chains(path):
    chains = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6 or not fields[0].isdigit() or not fields[2].isdigit() or fields[5] not in ("rise", "fall"):
            raise CannotRun(f"{path}:{number}: not 'index clock length first_flop last_flop head_edge'")
        chains.append((int(fields[0]), fields[1], int(fields[2]), fields[3], fields[4]))
    return chains


def main():
    parser = argparse.ArgumentParser(description="scan chain description against the stitched netlist")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--count", type=int, default=16)
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        chains = read_chains(args.chains)
    except (CannotRun, OSError) as error:
        print(f"scan chains: CANNOT RUN: {error}")
        return 2

    problems = []
    if sorted(chain[0] for chain in chains) != list(range(args.count)):
        problems.append(f"chains {sorted(chain[0] for chain in chains)} are not 0 to {args.count - 1}")
    print(f"{'chain':>5}  {'clock':<8}  {'length':>6}  {'traced':>6}  first and last flop")
    for index, clock, length, first, last in chains:
        wrong = []
        if clock not in CLOCKS:
            wrong.append(f"clock {clock}")
        for name in (first, last):
            if name not in netlist.instances or not SCAN_FLOP.match(netlist.instances[name][0]):
                wrong.append(f"{name} is no scan flop of the netlist")
        traced = 0
        if not wrong:
            source = netlist.back(netlist.instances[first][1].get("SCD", ""), PASS)
            if source != f"sym_data[{index}]":
                wrong.append(f"scan input from {source}, not sym_data[{index}]")
            flop = first
            visited = set()
            while flop and flop not in visited:
                visited.add(flop)
                traced += 1
                master, pins = netlist.instances[flop]
                root = netlist.back(pins.get("CLK", ""), CLOCK_PASS)
                if root != clock:
                    wrong.append(f"{flop} clocked from {root}")
                    break
                if flop == last:
                    break
                following = netlist.next_flop(pins.get("Q", ""))
                if len(following) != 1:
                    wrong.append(f"{flop} feeds {len(following)} scan inputs")
                    break
                flop = following[0]
            if flop == last and not netlist.reaches(netlist.instances[last][1].get("Q", ""), f"out_data[{index}]"):
                wrong.append(f"{last} does not reach out_data[{index}]")
            if traced != length:
                wrong.append(f"{traced} flops traced, {length} described")
        print(f"{index:>5}  {clock:<8}  {length:>6}  {traced:>6}  {first} .. {last}")
        problems += [f"chain {index}: {text}" for text in wrong]

    for text in problems:
        print(f"wrong: {text}")
    if problems:
        print(f"scan chains: FAIL, {len(problems)} differences between {args.chains} and {args.netlist}")
        return 1
    print(f"scan chains: PASS, {len(chains)} chains of {sum(chain[2] for chain in chains)} flops as described")
    return 0


if __name__ == "__main__":
    sys.exit(main())
