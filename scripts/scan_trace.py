#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

CHAIN_CLOCKS = ["clk_core"] * 8 + ["dma_clk", "cfg_clk"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rdata_out"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
ASSIGNMENT = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", re.M)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def is_scan_flop(master):
    return master.startswith("SDFH")


def is_buffer(master):
    return re.match(r"(BUF|HB|CKBUF)", master) is not None


def is_inverter(master):
    return re.match(r"(INV|CKINV)", master) is not None


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.masters = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.driver = {}
        for match in INSTANCE.finditer(text):
            master, name, body = match.groups()
            if master in KEYWORDS:
                continue
            name = plain(name)
            self.masters[name] = master
            self.pins[name] = {}
            for pin, net in CONNECTION.findall(body):
                if net.strip().startswith("{") or not net.strip():
                    continue
                net = plain(net)
                self.pins[name][pin] = net
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

        # An assignment joins two nets, as a buffer would.
        for number, (target, value) in enumerate(ASSIGNMENT.findall(text)):
            name = f"assign {number}"
            self.masters[name] = "BUF_assign"
            self.pins[name] = {"A": plain(value), "Y": plain(target)}
            self.loads[plain(value)].append((name, "A"))
            self.driver[plain(target)] = (name, "Y")

    def output(self, name):
        for pin, net in self.pins[name].items():
            if pin in OUTPUT_PINS:
                return net
        return None

    def scan_stops(self, net, port):
        """Scan inputs and the port that a net reaches through buffers and inverters."""
        stops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == port:
                stops.append((port, inversions))
            for name, pin in self.loads[current]:
                master = self.masters[name]
                if is_scan_flop(master) and pin == "SI":
                    stops.append((name, inversions))
                elif (is_buffer(master) or is_inverter(master)) and pin == "A":
                    pending.append((self.output(name), inversions + is_inverter(master)))
        return stops

    def source(self, net, through_gates):
        """The port behind a net, through buffers (and clock gates), with its inversions."""
        inversions = 0
        for _ in range(256):
            if net not in self.driver:
                return net, inversions
            name, _ = self.driver[net]
            master = self.masters[name]
            if is_buffer(master) or is_inverter(master):
                inversions += is_inverter(master)
                net = self.pins[name].get("A")
            elif through_gates and master.startswith("ICG"):
                net = self.pins[name].get("CLK")
            else:
                return f"{name} ({master})", inversions
        return "a loop", inversions


def read_chains(path):
    chains = defaultdict(list)
    clocks = defaultdict(set)
    with open(path) as file:
        lines = [line.rstrip("\n") for line in file if line.strip() and not line.startswith("#")]
    if not lines or lines[0].split() != ["chain", "position", "clock", "instance"]:
        raise ValueError("the chain file has no header line")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            raise ValueError(f"cannot read line {number}: {line}")
        chain, position = int(fields[0]), int(fields[1])
        if position != len(chains[chain]):
            raise ValueError(f"chain {chain} position {position} is out of order")
        chains[chain].append(fields[3])
        clocks[chain].add(fields[2])
    return chains, clocks


def main():
    if len(sys.argv) != 4:
        print("SCAN: usage: scan_trace.py NETLIST CHAINS PLUSARGS")
        return 1
    netlist_path, chain_path, plusargs_path = sys.argv[1:]

    faults = []
    try:
        chains, clocks = read_chains(chain_path)
    except (OSError, ValueError) as error:
        print(f"SCAN: chain file: {error}")
        return 1
    try:
        netlist = Netlist(netlist_path)
    except OSError as error:
        print(f"SCAN: netlist: {error}")
        return 1
    flops = {name for name, master in netlist.masters.items() if is_scan_flop(master)}
    if not flops:
        print(f"SCAN: {netlist_path} has no scan flops")
        return 1

    # CHAIN FILE AGAINST THE NETLIST
    if sorted(chains) != list(range(len(CHAIN_CLOCKS))):
        faults.append(f"the chain file has chains {sorted(chains)}, not 0 to {len(CHAIN_CLOCKS) - 1}")
    listed = [name for chain in chains.values() for name in chain]
    if len(listed) != len(set(listed)):
        faults.append(f"{len(listed) - len(set(listed))} flops appear twice in the chain file")
    missing = sorted(set(listed) - flops)
    unlisted = sorted(flops - set(listed))
    if missing:
        faults.append(f"{len(missing)} flops of the chain file are not in the netlist, first {missing[0]}")
    if unlisted:
        faults.append(f"{len(unlisted)} scan flops are on no chain, first {unlisted[0]}")

    # CHAINS
    plusargs = []
    reached = set()
    for chain, clock in enumerate(CHAIN_CLOCKS):
        expected = chains.get(chain, [])
        if clocks.get(chain, {clock}) != {clock}:
            faults.append(f"chain {chain} is listed on {sorted(clocks[chain])}, not {clock}")
        traced = []
        inversions = 0
        net = f"scan_in[{chain}]"
        port = f"scan_out[{chain}]"
        fault = None
        while fault is None:
            stops = netlist.scan_stops(net, port)
            if len(stops) != 1:
                where = f"after {traced[-1]}" if traced else f"at scan_in[{chain}]"
                names = ", ".join(stop for stop, _ in stops[:3]) or "nothing"
                fault = f"chain {chain} reaches {names} {where}"
                break
            stop, added = stops[0]
            inversions += added
            if stop == port:
                break
            if stop in traced or len(traced) > len(flops):
                fault = f"chain {chain} loops back to {stop}"
                break
            traced.append(stop)
            net = netlist.pins[stop].get("QN")
        if fault:
            faults.append(fault)
        reached.update(traced)

        first_difference = next((index for index, (a, b) in enumerate(zip(traced, expected)) if a != b),
                                min(len(traced), len(expected)))
        if fault is None and traced != expected:
            if first_difference < min(len(traced), len(expected)):
                faults.append(f"chain {chain} position {first_difference} is {traced[first_difference]} "
                              f"in the netlist and {expected[first_difference]} in the chain file")
            else:
                faults.append(f"chain {chain} has {len(traced)} flops in the netlist and {len(expected)} "
                              f"in the chain file")

        # Clock and scan enable of every flop on the traced part
        wrong_clock = []
        wrong_enable = []
        for name in traced:
            source, _ = netlist.source(netlist.pins[name].get("CLK"), True)
            if source != clock:
                wrong_clock.append((name, source))
            source, inverted = netlist.source(netlist.pins[name].get("SE"), False)
            if source != "scan_en" or inverted % 2:
                wrong_enable.append((name, source))
        if wrong_clock:
            name, source = wrong_clock[0]
            faults.append(f"chain {chain}: {len(wrong_clock)} flops are not clocked by {clock}, first {name} "
                          f"by {source}")
        if wrong_enable:
            name, source = wrong_enable[0]
            faults.append(f"chain {chain}: {len(wrong_enable)} flops take SE from no scan_en, first {name} "
                          f"from {source}")

        state = "broken" if fault else ("matches" if traced == expected else "differs")
        print(f"SCAN: chain {chain} on {clock}: {len(traced)} flops traced, {len(expected)} in the chain file, "
              f"order {state}, {inversions} inverters on the path")
        plusargs.append(f"+length{chain}={len(expected)} +invert{chain}={(len(expected) + inversions) % 2}")

    untraced = sorted(flops - reached)
    if untraced:
        faults.append(f"{len(untraced)} scan flops lie on no traced chain, first {untraced[0]}")

    with open(plusargs_path, "w") as file:
        file.write("\n".join(plusargs) + "\n")
    for fault in faults:
        print(f"SCAN: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
