#!/usr/bin/env python3
"""Scan chain tracer for the shift simulation."""

import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"SDFH")
BUFFER = re.compile(r"(BUF|HB)[0-9x]")
INVERTER = re.compile(r"INV[0-9x]")
CLAMP = re.compile(r"AND2x")
OUTPUTS = {"Y", "QN", "H", "L", "GCLK", "CON", "SN"}


class NetlistError(Exception):
    pass


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.loads = {}
        self.pins = {}
        self.read(Path(path).read_text())

    def read(self, text):
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        modules = re.findall(r"\bmodule\s+(\S+?)\s*\(", text)
        if len(modules) != 1:
            raise NetlistError(f"{self.path}: expected one module, found {len(modules)}")
        self.module = modules[0]
        body = text[text.index(";") + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement == "endmodule":
                continue
            self.read_statement(statement)
        if not self.instances:
            raise NetlistError(f"{self.path}: no instances read")

    def read_statement(self, statement):
        declaration = re.match(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
        if declaration:
            kind, msb, lsb, names = declaration.groups()
            for name in names.split(","):
                name = unescape(name.strip())
                if msb is not None:
                    self.widths[name] = (int(msb), int(lsb))
                if kind != "wire":
                    self.ports[name] = kind
            return
        assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
        if assign:
            left = self.expand(assign.group(1))
            right = self.expand(assign.group(2))
            if len(left) != len(right):
                raise NetlistError(f"{self.path}: assign of unequal widths: {statement[:80]}")
            for target, source in zip(left, right):
                self.connect(f"assign {target}", "A", source)
                self.pins[(f"assign {target}", "Y")] = target
                self.instances[f"assign {target}"] = "assign"
            return
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise NetlistError(f"{self.path}: statement not read: {statement[:80]}")
        cell, name, connections = instance.groups()
        name = unescape(name)
        self.instances[name] = cell
        for pin, expression in re.findall(r"\.\s*(\w+)\s*\(([^()]*)\)", connections):
            bits = self.expand(expression)
            if len(bits) == 1:
                self.pins[(name, pin)] = bits[0]
                if pin not in OUTPUTS:
                    self.connect(name, pin, bits[0])
                continue
            for index, bit in enumerate(reversed(bits)):
                self.pins[(name, f"{pin}[{index}]")] = bit
                self.connect(name, f"{pin}[{index}]", bit)

    def connect(self, name, pin, net):
        if net is not None:
            self.loads.setdefault(net, []).append((name, pin))

    def expand(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            bits = []
            for item in split_concatenation(expression[1:-1]):
                bits.extend(self.expand(item))
            return bits
        constant = re.match(r"(\d+)'[bB]([01xXzZ_]+)$", expression)
        if constant:
            return [None] * int(constant.group(1))
        if expression.startswith("\\"):
            return [unescape(expression)]
        part = re.match(r"(\S+?)\s*\[(\d+):(\d+)\]$", expression)
        if part:
            name, msb, lsb = part.group(1), int(part.group(2)), int(part.group(3))
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        if re.search(r"\[\d+\]$", expression):
            return [expression]
        if expression in self.widths:
            msb, lsb = self.widths[expression]
            step = -1 if msb >= lsb else 1
            return [f"{expression}[{index}]" for index in range(msb, lsb + step, step)]
        return [expression]

    def port_bits(self, name):
        if name not in self.ports:
            raise NetlistError(f"{self.path}: no port {name}")
        return self.expand(name)


def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def split_concatenation(text):
    items, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            items.append(text[start:index])
            start = index + 1
    items.append(text[start:])
    return [item for item in items if item.strip()]


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = 0
        self.inverters = 0
        self.first = None
        self.last = None
        self.blocks = []
        self.members = []
        self.error = None

    @property
    def inversions(self):
        return self.flops + self.inverters


def trace(netlist, blocks):
    """Follow every scan_in bit to its scan_out bit through flops, buffers, inverters, clamps, output gates and blocks."""
    inputs = netlist.port_bits("scan_in")
    outputs = netlist.port_bits("scan_out")
    output_index = {net: index for index, net in enumerate(reversed(outputs))}
    chains = []
    visited = set()
    for index, net in enumerate(reversed(inputs)):
        chain = Chain(index)
        chains.append(chain)
        inversions = 0
        while True:
            ends = []
            reach(netlist, net, 0, output_index, blocks, ends, set())
            if len(ends) != 1:
                kinds = ", ".join(f"{kind} {name}" for kind, name, _, _ in ends[:4]) or "nothing"
                chain.error = (f"cut after {chain.last or 'scan_in'}: its output reaches {len(ends)} chain loads "
                               f"({kinds})")
                break
            kind, name, detail, inverters = ends[0]
            chain.inverters += inverters
            if kind == "port":
                if detail != index:
                    chain.error = f"ends at scan_out[{detail}], not scan_out[{index}]"
                break
            key = name if kind == "flop" else f"{name} chain {detail}"
            if key in visited:
                chain.error = f"passes {key} twice"
                break
            visited.add(key)
            if kind == "flop":
                chain.flops += 1
                chain.members.append(name)
                chain.first = chain.first or name
                chain.last = name
                net = netlist.pins.get((name, "QN"))
            else:
                block = blocks[netlist.instances[name]][detail]
                if block.error:
                    chain.error = f"block {name} chain {detail} {block.error}"
                    break
                chain.flops += block.flops
                chain.inverters += block.inverters
                chain.blocks.append(f"{name}:{detail}")
                chain.last = f"{name}/{block.last}"
                chain.first = chain.first or f"{name}/{block.first}"
                net = netlist.pins.get((name, f"scan_out[{detail}]"))
            if net is None:
                chain.error = f"{name} has no output net"
                break
        if not chain.error and chain.flops == 0:
            chain.error = "holds no flop"
    flops = [name for name, cell in netlist.instances.items() if SCAN_FLOP.match(cell)]
    stray = [name for name in flops if name not in visited]
    return chains, len(flops), stray


def reach(netlist, net, inverters, output_index, blocks, ends, seen):
    if net in seen:
        return
    seen.add(net)
    if net in output_index:
        ends.append(("port", net, output_index[net], inverters))
        return
    for name, pin in netlist.loads.get(net, []):
        cell = netlist.instances[name]
        if SCAN_FLOP.match(cell) and pin == "SI":
            ends.append(("flop", name, None, inverters))
        elif cell in blocks and pin.startswith("scan_in["):
            ends.append(("block", name, int(pin[8:-1]), inverters))
        elif pin != "A":
            continue
        elif BUFFER.match(cell) or cell == "assign" or (CLAMP.match(cell) and ("u_clamp" in name or "u_scan_gate" in name)):
            reach(netlist, netlist.pins.get((name, "Y")), inverters, output_index, blocks, ends, seen)
        elif INVERTER.match(cell):
            reach(netlist, netlist.pins.get((name, "Y")), inverters + 1, output_index, blocks, ends, seen)



def bit_range(text):
    first, _, last = text.partition("-")
    return range(int(first), int(last or first) + 1)


def clock_port(netlist, drivers, net):
    """Input port that a clock net comes from, through buffers, inverters and clock gates."""
    for _ in range(64):
        if net is None:
            return None
        if netlist.ports.get(net.split("[")[0]) == "input":
            return net
        driver = drivers.get(net)
        if driver is None:
            return None
        name, pin = driver
        cell = netlist.instances[name]
        if cell == "assign" or BUFFER.match(cell) or INVERTER.match(cell):
            net = netlist.pins.get((name, "A"))
        elif cell.startswith("ICG") and pin == "GCLK":
            net = netlist.pins.get((name, "CLK"))
        else:
            return None
    return None


def check_layout(netlist, chains, blocks, arguments):
    """Holds the chains to their expected count, the bits that pass through block chains, and clocks."""
    problems = []
    if arguments.chains is not None and len(chains) != arguments.chains:
        problems.append(f"{len(chains)} chains, {arguments.chains} expected")
    if arguments.block_chains is not None:
        per_block = max((len(block) for block in blocks.values()), default=0)
        for chain in chains:
            if chain.index < arguments.block_chains:
                expected = chain.index % per_block if per_block else None
                names = [entry.rsplit(":", 1) for entry in chain.blocks]
                index = [re.findall(r"\[(\d+)\]", name) for name, _ in names]
                if (len(names) != 1 or int(names[0][1]) != expected or not index[0]
                        or int(index[0][0]) != chain.index // per_block):
                    problems.append(f"chain {chain.index} passes {', '.join(chain.blocks) or 'no block chain'}, "
                                    f"not chain {expected} of block {chain.index // per_block if per_block else '-'}")
            elif chain.blocks:
                problems.append(f"chain {chain.index} passes block chain {', '.join(chain.blocks)}")
    drivers = {net: key for key, net in netlist.pins.items() if key[1] in OUTPUTS and net is not None}
    for entry in arguments.clock:
        bits, _, port = entry.partition("=")
        found = len(problems)
        for index in bit_range(bits):
            if index >= len(chains):
                problems.append(f"chain {index} for clock {port} does not exist")
                continue
            chain = chains[index]
            sources = {clock_port(netlist, drivers, netlist.pins.get((name, "CLK"))) for name in chain.members}
            sources |= {clock_port(netlist, drivers, netlist.pins.get((block.rsplit(":", 1)[0], "clk")))
                        for block in chain.blocks}
            if sources != {port}:
                listed = ", ".join(sorted(str(source) for source in sources)) or "no flop"
                problems.append(f"chain {index} is clocked from {listed}, not {port}")
        if len(problems) == found:
            print(f"scan_shift: {netlist.module} chains {bits}: every flop clocked from {port}")
    for line in problems:
        print(f"scan_shift: {netlist.module}: layout: {line}")
    if arguments.chains is not None or arguments.block_chains is not None or arguments.clock:
        print(f"scan_shift: {netlist.module}: chain layout {'BROKEN' if problems else 'as expected'}")
    return len(problems)


def flow_counts(path):
    counts = {}
    if path and Path(path).exists():
        for match in re.finditer(r"chain (\d+) has (\d+) flops", Path(path).read_text()):
            counts[int(match.group(1))] = int(match.group(2))
    return counts


def write_header(path, chains, source):
    lengths = ", ".join(str(0 if chain.error else chain.flops) for chain in chains)
    inverts = ", ".join(str(chain.inversions % 2) for chain in chains)
    path.write_text(
        f"// Scan chains of {source}, written by scripts/scan_shift.py\n\n"
        f"localparam int SCAN_PORTS = {len(chains)};\n"
        f"localparam int CHAIN_LENGTH [SCAN_PORTS] = '{{{lengths}}};\n"
        f"localparam bit CHAIN_INVERTS [SCAN_PORTS] = '{{{inverts}}};\n")


def command_trace(arguments):
    blocks = {}
    errors = 0
    for entry in arguments.block:
        module, path = entry.split("=", 1)
        print(f"scan_shift: reading block {module} from {path}")
        block = Netlist(path)
        block_chains, block_flops, stray = trace(block, {})
        blocks[module] = block_chains
        errors += report(block, block_chains, block_flops, stray, None)
    print(f"scan_shift: reading {arguments.netlist}")
    netlist = Netlist(arguments.netlist)
    chains, flops, stray = trace(netlist, blocks)
    errors += report(netlist, chains, flops, stray, flow_counts(arguments.flow_log))
    layout_errors = check_layout(netlist, chains, blocks, arguments)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "chains.txt", "w") as table:
        table.write("chain flops inverters parity first last\n")
        for chain in chains:
            table.write(f"{chain.index} {chain.flops} {chain.inverters} {chain.inversions % 2} "
                        f"{chain.first} {chain.last} {chain.error or ''}\n")
    if errors and not (arguments.partial and any(not chain.error for chain in chains)):
        print(f"scan_shift: {errors} chains are broken, no harness written")
        return 1
    if layout_errors:
        print(f"scan_shift: {layout_errors} faults in the chain layout, no harness written")
        return 1
    write_header(out / "scan_chains.svh", chains, arguments.netlist)
    if errors:
        print(f"scan_shift: wrote {out / 'scan_chains.svh'} with {errors} broken chains left unchecked")
    else:
        print(f"scan_shift: wrote {out / 'scan_chains.svh'}")
    return 0


def report(netlist, chains, flops, stray, flow):
    errors = 0
    print(f"scan_shift: {netlist.module}: {len(chains)} chains, {flops} scan flops of its own")
    for chain in chains:
        blocks = f", through {len(chain.blocks)} block chain" if chain.blocks else ""
        line = (f"scan_shift: {netlist.module} chain {chain.index}: {chain.flops} flops, "
                f"{chain.inverters} inverters{blocks}, output {'inverted' if chain.inversions % 2 else 'true'}")
        if flow and chain.index in flow and flow[chain.index] != chain.flops:
            line += f", but the flow's log gives {flow[chain.index]} flops"
            chain.error = chain.error or "length differs from the flow's log"
        if chain.error:
            line += f": BROKEN, {chain.error}"
            errors += 1
        print(line)
    if stray:
        print(f"scan_shift: {netlist.module}: {len(stray)} scan flops on no chain, first {stray[0]}")
        errors += 1
    if flow:
        print(f"scan_shift: {netlist.module}: lengths compared with the flow's log for {len(flow)} chains")
    return errors


def command_fault(arguments):
    """Write a copy of a netlist with one chain cut in its middle or two scan outputs swapped."""
    netlist = Netlist(arguments.netlist)
    text = Path(arguments.netlist).read_text()
    if arguments.kind == "cut":
        chains, _, _ = trace(netlist, {})
        chain = chains[arguments.chain]
        target = None
        net = netlist.port_bits("scan_in")[::-1][arguments.chain]
        for _ in range(chain.flops // 2):
            ends = []
            reach(netlist, net, 0, {}, {}, ends, set())
            target = ends[0][1]
            net = netlist.pins[(target, "QN")]
        escaped = re.escape(target)
        pattern = re.compile(r"(?<=\s)(\\?" + escaped + r"\s*\((?:[^;]*?))\.SI\(([^()]*)\)", re.S)
        text, count = pattern.subn(r"\1.SI(1'b0)", text, count=1)
        if count != 1:
            raise NetlistError(f"SI of {target} not found")
        print(f"scan_shift: chain {arguments.chain} cut at the SI pin of {target}")
    else:
        first, second = (f"(scan_out[{index}])" for index in arguments.swap)
        text = text.replace(first, "(SWAP)").replace(second, first).replace("(SWAP)", second)
        print(f"scan_shift: scan_out[{arguments.swap[0]}] and scan_out[{arguments.swap[1]}] swapped")
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(text)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    tracer = commands.add_parser("trace", help="trace the chains and write the harness header")
    tracer.add_argument("netlist")
    tracer.add_argument("--block", action="append", default=[], help="MODULE=NETLIST of a hardened block")
    tracer.add_argument("--flow-log", help="log of the flow's stitching step, to compare lengths")
    tracer.add_argument("--partial", action="store_true", help="write the header with broken chains at length 0")
    tracer.add_argument("--chains", type=int, help="number of chains that the netlist must have")
    tracer.add_argument("--block-chains", type=int,
                        help="chains below this bit each pass one block chain in order, the others none")
    tracer.add_argument("--clock", action="append", default=[], metavar="BITS=PORT",
                        help="chains (such as 24-31) whose flops must all be clocked from the port")
    tracer.add_argument("--out", required=True)
    fault = commands.add_parser("fault", help="write a netlist with a broken chain")
    fault.add_argument("netlist")
    fault.add_argument("--kind", choices=["cut", "swap"], required=True)
    fault.add_argument("--chain", type=int, default=1)
    fault.add_argument("--swap", type=int, nargs=2, default=[0, 1])
    fault.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        return command_trace(arguments) if arguments.command == "trace" else command_fault(arguments)
    except NetlistError as error:
        print(f"scan_shift: netlist not read: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
