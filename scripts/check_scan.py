#!/usr/bin/env python3

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

from block_settings import Settings, SettingsError, level_name

NUMBERS = "zero one two three four five six seven eight nine ten eleven twelve".split()
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)(?=\s*,|\s*$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)


class Netlist:
    def __init__(self, path, ports, scan_out):
        self.ports = ports
        self.scan_out = scan_out
        text = Path(path).read_text()
        body = text[text.index(");") + 2:]
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.driver = {}
        for cell, name, connections in INSTANCE.findall(body):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {pin: net.strip() for pin, net in PIN.findall(connections)}
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                if not net or net.startswith("{"):
                    continue
                if pin in ("Y", "QN", "GCLK", "Q", "H", "L"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.aliases = defaultdict(list)
        for left, right in ASSIGN.findall(body):
            self.aliases[right].append(left)
            self.driver.setdefault(left, ("assign", right))

    def forward(self, net):
        """Scan inputs and ports reached from a net through buffers and inverters, with their inversion."""
        reached = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inversion = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current != net and current.startswith(self.scan_out) and ("port", current, inversion) not in reached:
                reached.append(("port", current, inversion))
            for alias in self.aliases.get(current, []):
                reached.append(("port", alias, inversion))
                stack.append((alias, inversion))
            for name, pin in self.loads.get(current, []):
                cell = self.cells[name]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    reached.append(("flop", name, inversion))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    output = self.pins[name].get("Y")
                    if output:
                        stack.append((output, inversion ^ bool(INVERTER.match(cell))))
        return reached

    def source(self, net, through_gates=False):
        """The port behind a net, back through buffers, inverters and, for clocks, clock gates."""
        inversion = 0
        for _ in range(200):
            if net in self.ports:
                return net, inversion
            if net not in self.driver:
                return None, inversion
            name, pin = self.driver[net]
            if name == "assign":
                net = pin
                continue
            cell = self.cells[name]
            if BUFFER.match(cell) or INVERTER.match(cell):
                inversion ^= bool(INVERTER.match(cell))
                net = self.pins[name].get("A", "")
            elif through_gates and CLOCK_GATE.match(cell):
                net = self.pins[name].get("CLK", "")
            else:
                return f"{cell} {name}", inversion
        return None, inversion



def trace(netlist_path, output, level):
    # the level's chains, scan ports and enable, and the prefix of the spare cells, whose flops have a tied clock and
    # join no chain until an ECO uses them
    try:
        settings = Settings(level)
        chain_plan = [(port, int(count)) for port, count in settings.pairs("block_scan_chains")]
        scan_in = settings.text("block_scan_in")
        scan_out = settings.text("block_scan_out")
        scan_enable = settings.text("block_scan_enable")
        prefix = settings.text("block_spare_prefix")
    except (SettingsError, ValueError) as error:
        sys.exit(f"FAIL {error}")
    clocks_planned = [port for port, _ in chain_plan]
    netlist = Netlist(netlist_path, {scan_enable, *clocks_planned}, scan_out)
    flops = [name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell) and not name.startswith(prefix)]
    spares = [name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell) and name.startswith(prefix)]
    failures = []
    chains = []
    on_chain = set()
    for index in range(sum(count for _, count in chain_plan)):
        start = f"{scan_in}[{index}]"
        port = f"{scan_out}[{index}]"
        net = start
        members = []
        inversion = 0
        reached_port = False
        while True:
            reached = netlist.forward(net)
            next_flops = [item for item in reached if item[0] == "flop"]
            ports = [item for item in reached if item[0] == "port" and item[1].startswith(scan_out)]
            if ports:
                if next_flops or len(ports) > 1 or ports[0][1] != port:
                    failures.append(f"chain {index}: net {net} reaches {[item[1] for item in reached]}")
                    break
                inversion ^= ports[0][2]
                reached_port = True
                break
            if len(next_flops) != 1:
                failures.append(f"chain {index}: net {net} reaches {len(next_flops)} scan inputs after "
                                f"{len(members)} flops")
                break
            _, flop, path_inversion = next_flops[0]
            if flop in on_chain:
                failures.append(f"chain {index}: {flop} is reached twice")
                break
            on_chain.add(flop)
            members.append(flop)
            pins = netlist.pins[flop]
            enable, enable_inversion = netlist.source(pins.get("SE", ""))
            if enable != scan_enable or enable_inversion:
                failures.append(f"chain {index}: {flop} has SE from {enable} (inverted {enable_inversion})")
            inversion ^= path_inversion ^ 1
            net = pins.get("QN", "")
            if not net:
                failures.append(f"chain {index}: {flop} has no QN net")
                break
        clocks = sorted({str(netlist.source(netlist.pins[flop].get("CLK", ""), through_gates=True)[0])
                         for flop in members})
        chains.append({"index": index, "length": len(members), "invert": inversion, "reaches_port": reached_port,
                       "clocks": clocks, "first": members[0] if members else None,
                       "last": members[-1] if members else None})
        if not reached_port:
            failures.append(f"chain {index} does not reach {port}")

    # the planned number of chains on each clock port, each chain on its clock port alone
    for chain in chains:
        if len(chain["clocks"]) != 1 or chain["clocks"][0] not in clocks_planned:
            failures.append(f"chain {chain['index']}: clocked from {chain['clocks']}")
    domains = sorted(chain["clocks"][0] for chain in chains if len(chain["clocks"]) == 1)
    if domains != sorted(port for port, count in chain_plan for _ in range(count)):
        plan = " and ".join(f"{NUMBERS[count] if count < len(NUMBERS) else count} on {port}"
                            for port, count in chain_plan)
        failures.append(f"chain clocks {domains}, not {plan}")

    off_chain = [flop for flop in flops if flop not in on_chain]
    if off_chain:
        failures.append(f"{len(off_chain)} scan flops on no chain, such as {off_chain[:3]}")
    for chain in chains:
        print(f"chain {chain['index']}: {chain['length']} flops, output inverted {chain['invert']}, "
              f"clock {','.join(chain['clocks'])}")
    print(f"{len(on_chain)} of {len(flops)} scan flops on the chains, {len(spares)} spare flops left out")
    chained_spares = [name for name in spares if name in on_chain]
    if chained_spares:
        failures.append(f"spare flop {chained_spares[0]} is on a chain")
    Path(output).write_text(json.dumps({"netlist": str(netlist_path), "chains": chains, "failures": failures},
                                       indent=1) + "\n")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


def plusargs(trace_file):
    chains = json.loads(Path(trace_file).read_text())["chains"]
    words = []
    for chain in chains:
        words.append(f"+length{chain['index']}={chain['length']}")
        words.append(f"+invert{chain['index']}={chain['invert']}")
    print(" ".join(words))
    return 0


def report(log, trace_file):
    data = json.loads(Path(trace_file).read_text())
    failures = list(data["failures"])
    text = Path(log).read_text(errors="replace")
    results = {}
    for line in text.splitlines():
        match = re.match(r"SCAN chain=(\d+) length=(\d+) compared=(\d+) mismatches=(\d+) unknown=(\d+) "
                         r"early_known=(\d+)$", line)
        if match:
            results[int(match.group(1))] = [int(group) for group in match.groups()[1:]]
        elif line.startswith("SCAN") and line != "SCAN DONE":
            failures.append(f"unparsed line: {line}")
        elif line.startswith("error"):
            failures.append(line)
    if "SCAN DONE" not in text:
        failures.append("the shift simulation did not finish")
    for chain in data["chains"]:
        index = chain["index"]
        if index not in results:
            failures.append(f"chain {index}: no result")
            continue
        length, compared, mismatches, unknown, early = results[index]
        state = "pass" if not (mismatches or unknown or early) and compared and length == chain["length"] else "FAIL"
        print(f"chain {index}: {length} flops, {compared} bits compared, {mismatches} mismatches, "
              f"{unknown} unknown, {early} known before the chain was filled: {state}")
        if length != chain["length"]:
            failures.append(f"chain {index}: simulated with length {length}, traced {chain['length']}")
        if compared == 0:
            failures.append(f"chain {index}: nothing compared")
        if mismatches or unknown or early:
            failures.append(f"chain {index}: {mismatches} mismatches, {unknown} unknown bits, "
                            f"{early} bits known before the chain was filled")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    print("scan check " + ("failed" if failures else "passed"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", default=argparse.SUPPRESS)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("trace")
    command.add_argument("--level", default=argparse.SUPPRESS)
    command.add_argument("netlist")
    command.add_argument("output")
    command = commands.add_parser("plusargs")
    command.add_argument("trace")
    command = commands.add_parser("report")
    command.add_argument("log")
    command.add_argument("trace")
    arguments = parser.parse_args()
    if arguments.command == "trace":
        return trace(arguments.netlist, arguments.output, level_name(getattr(arguments, "level", None)))
    if arguments.command == "plusargs":
        return plusargs(arguments.trace)
    return report(arguments.log, arguments.trace)


if __name__ == "__main__":
    sys.exit(main())
