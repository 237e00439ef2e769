#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")
RESULT = re.compile(r"^chain (\d+) length (\d+) compared (\d+) wrong (\d+) unknown (\d+) first_wrong (-?\d+)$")
REPORTED = re.compile(r"scan: chain (\d+) on (\S+), (\d+) flops")

SCAN_FLOP = re.compile(r"sg13g2_sdf\w*")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*")
INVERTER = re.compile(r"sg13g2_inv\w*")
SCAN_OUT_GATE = re.compile(r"u_scan_out_gate_\d+")
CONE_DEPTH = 2           # logic gates of the scan-output AND, as repair may rebuild it
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp\w*")
PAD_IN = re.compile(r"sg13g2_IOPadIn\b")
PAD_OUT = re.compile(r"sg13g2_IOPadOut\w*")


class CheckError(Exception):
    pass


# CELL PINS
def read_cell_pins(paths):
    """Pin directions of every module in the cell model files."""
    directions = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", " ", Path(path).read_text(errors="replace"))
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)\bendmodule\b", text, re.S | re.M):
            pins = {}
            for kind, names in re.findall(r"\b(input|output|inout)\b\s*(?:\[[^\]]*\])?\s*([^;]*);", match.group(2)):
                for name in names.split(","):
                    name = name.strip()
                    if name:
                        pins[name] = kind
            directions[match.group(1)] = pins
    if not directions:
        raise CheckError("no cell models read")
    return directions


# NETLIST
class Netlist:
    def __init__(self):
        self.ports = {}            # port name -> direction
        self.widths = {}           # bus name -> (msb, lsb)
        self.instances = {}        # name -> (cell, {pin: [bit nets]})
        self.parent = {}
        self.constants = set()

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[right] = left

    def bits(self, name, select=None):
        if select is not None:
            msb, lsb = select
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        if name in self.widths:
            return self.bits(name, self.widths[name])
        return [name]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", symbol)


class Parser:
    def __init__(self, text, netlist):
        self.items = list(tokens(text))
        self.position = 0
        self.netlist = netlist

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ("end", "")

    def take(self, value=None):
        item = self.peek()
        if item[0] == "end":
            raise CheckError("netlist ends inside a statement")
        if value is not None and item[1] != value:
            raise CheckError(f"netlist: expected '{value}' and found '{item[1]}' at token {self.position}")
        self.position += 1
        return item

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def range_select(self):
        self.take("[")
        msb = int(self.take()[1])
        lsb = msb
        if self.peek()[1] == ":":
            self.take(":")
            lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                if self.peek()[0] == "num" and self.items[self.position + 1][1] == "{":
                    count = int(self.take()[1])
                    inner = self.expression()
                    bits.extend(inner * count)
                else:
                    bits.extend(self.expression())
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "const":
            self.take()
            size, _, digits = value.partition("'")
            radix = digits.lstrip("sS")[0].lower()
            body = digits.lstrip("sS")[1:].replace("_", "")
            width = int(size) if size else 32
            if radix == "b":
                text = body.rjust(width, body[0] if body[0] in "xXzZ" else "0")[-width:]
            else:
                value_int = int(body, {"h": 16, "d": 10, "o": 8}[radix]) if not re.search(r"[xXzZ?]", body) else 0
                text = format(value_int, "b").rjust(width, "0")[-width:]
            bits = []
            for digit in text:
                name = f"1'b{digit.lower()}"
                self.netlist.constants.add(name)
                bits.append(name)
            return bits
        if kind == "num":
            self.take()
            return [f"1'b{digit}" for digit in format(int(value), "b")]
        if kind == "id":
            self.take()
            if self.peek()[1] == "[":
                return self.netlist.bits(value, self.range_select())
            return self.netlist.bits(value)
        if value == ")":
            return []
        raise CheckError(f"netlist: cannot read the expression at '{value}'")

    def module(self, top):
        while True:
            kind, value = self.peek()
            if kind == "end":
                raise CheckError(f"netlist holds no module {top}")
            self.take()
            if value == "module":
                name = self.take()[1]
                if name == top:
                    break
        self.skip_statement()
        found = False
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                found = True
                break
            if kind == "end":
                break
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration()
            elif value == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    raise CheckError(f"netlist: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    self.netlist.join(source, target)
            else:
                self.instance()
        if not found:
            raise CheckError(f"module {top} has no endmodule")

    def declaration(self):
        kind = self.take()[1]
        select = None
        if self.peek()[1] == "[":
            select = self.range_select()
        while True:
            name = self.take()[1]
            if select is not None:
                self.netlist.widths[name] = select
            if kind in ("input", "output", "inout"):
                self.netlist.ports[name] = kind
            separator = self.take()[1]
            if separator == ";":
                return
            if separator != ",":
                raise CheckError(f"netlist: unexpected '{separator}' in a declaration")

    def instance(self):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.take("#")
            depth = 0
            while True:
                value = self.take()[1]
                depth += value == "("
                depth -= value == ")"
                if depth == 0:
                    break
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = self.expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.netlist.instances[name] = (cell, pins)


def read_netlist(path, top):
    netlist = Netlist()
    Parser(Path(path).read_text(errors="replace"), netlist).module(top)
    return netlist


# CONNECTIVITY
class Graph:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.inputs = defaultdict(list)
        unknown = sorted({cell for cell, _ in netlist.instances.values() if cell not in directions})
        if unknown:
            raise CheckError(f"no model for cells {', '.join(unknown[:5])}")
        for name, (cell, pins) in netlist.instances.items():
            for pin, bits in pins.items():
                kind = directions[cell].get(pin)
                if kind is None:
                    raise CheckError(f"{cell} has no pin {pin} (instance {name})")
                if kind == "inout" and pin == "pad":
                    kind = "input" if PAD_IN.fullmatch(cell) else "output"
                for index, bit in enumerate(bits):
                    label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    net = netlist.find(bit)
                    if kind == "output":
                        self.drivers[net].append((name, label))
                    elif kind == "input":
                        self.loads[net].append((name, label))
                        self.inputs[name].append(net)
        for port, kind in netlist.ports.items():
            for bit in netlist.bits(port):
                net = netlist.find(bit)
                if kind == "input":
                    self.drivers[net].append(("port", bit))
                else:
                    self.loads[net].append(("port", bit))

        self.scan_out_cone = {}

    def scan_out_cones(self, scan_out):
        """Nets ahead of each scan output pad within CONE_DEPTH logic gates (buffers and inverters free),
        mapped to the pad's core-side net. Scan flops, pads and clock gates end the cone."""
        cones = {}
        for name, (cell, _) in self.netlist.instances.items():
            if not PAD_OUT.fullmatch(cell):
                continue
            pad_net = self.pin_net(name, "pad")
            if not any(sink == "port" and pin.startswith(f"{scan_out}[") for sink, pin in self.loads.get(pad_net, [])):
                continue
            gated = self.pin_net(name, "c2p")
            pending = [(gated, 0)]
            best = {gated: 0}
            while pending:
                current, level = pending.pop()
                for source, _ in self.drivers.get(current, []):
                    cell = "" if source == "port" else self.cell(source)
                    if source == "port" or SCAN_FLOP.fullmatch(cell) or PAD_IN.fullmatch(cell) \
                            or PAD_OUT.fullmatch(cell) or CLOCK_GATE.fullmatch(cell):
                        continue
                    next_level = level if BUFFER.fullmatch(cell) or INVERTER.fullmatch(cell) else level + 1
                    if next_level > CONE_DEPTH:
                        continue
                    for net in self.inputs[source]:
                        cones.setdefault(net, gated)
                        if best.get(net, CONE_DEPTH + 1) > next_level:
                            best[net] = next_level
                            pending.append((net, next_level))
        return cones

    def pin_net(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin)
        if not bits or len(bits) != 1:
            return None
        return self.netlist.find(bits[0])

    def cell(self, instance):
        return self.netlist.instances[instance][0]


def clock_root(graph, instance, pin, memo):
    """Clock port behind a clock pin, and the number of inversions on the way."""
    net = graph.pin_net(instance, pin)
    seen = []
    inversions = 0
    while True:
        if net is None:
            raise CheckError(f"{instance} has an open clock pin")
        if net in memo:
            root, more = memo[net]
            result = (root, inversions + more)
            break
        seen.append((net, inversions))
        drivers = graph.drivers.get(net, [])
        if len(drivers) != 1:
            raise CheckError(f"clock net {net} of {instance} has {len(drivers)} drivers")
        source, source_pin = drivers[0]
        if source == "port":
            result = (re.sub(r"\[\d+\]$", "", source_pin), inversions)
            break
        cell = graph.cell(source)
        if PAD_IN.fullmatch(cell):
            net = graph.pin_net(source, "pad")
        elif BUFFER.fullmatch(cell):
            net = graph.pin_net(source, "A")
        elif INVERTER.fullmatch(cell):
            net = graph.pin_net(source, "A")
            inversions += 1
        elif CLOCK_GATE.fullmatch(cell):
            net = graph.pin_net(source, "CLK")
        else:
            raise CheckError(f"the clock of {instance} passes {cell} {source}")
        if len(seen) > 200:
            raise CheckError(f"the clock of {instance} loops")
    root, total = result
    for net_seen, inversions_seen in seen:
        memo[net_seen] = (root, total - inversions_seen)
    return result


def scan_successors(graph, net):
    """Scan inputs and output ports that a net reaches through buffers, inverters and pads."""
    found = []
    pending = [net]
    visited = set()
    while pending:
        current = pending.pop()
        if current in visited:
            continue
        visited.add(current)
        for sink, pin in graph.loads.get(current, []):
            if sink == "port":
                found.append(("port", pin))
                continue
            cell = graph.cell(sink)
            if SCAN_FLOP.fullmatch(cell) and pin == "SCD":
                found.append((sink, pin))
            elif PAD_OUT.fullmatch(cell) and pin == "c2p":
                pending.append(graph.pin_net(sink, "pad"))
            elif PAD_IN.fullmatch(cell) and pin == "pad":
                pending.append(graph.pin_net(sink, "p2c"))
            elif (BUFFER.fullmatch(cell) or INVERTER.fullmatch(cell)) and pin == "A":
                pending.append(graph.pin_net(sink, "Y" if INVERTER.fullmatch(cell) else "X"))
            elif SCAN_OUT_GATE.fullmatch(sink) and pin == "A":
                # the AND with scan_en that holds the scan output low in functional mode
                pending.append(graph.pin_net(sink, "X"))
        if current in graph.scan_out_cone:
            # repair may rebuild that AND in other gates under names of its own; the shift run proves the function
            pending.append(graph.scan_out_cone[current])
    return found


def trace_chains(graph, chains, scan_in, scan_out):
    graph.scan_out_cone = graph.scan_out_cones(scan_out)
    members = {}
    for chain in range(chains):
        start = graph.netlist.find(f"{scan_in}[{chain}]")
        order = []
        net = start
        on_chain = set()
        while True:
            found = [item for item in scan_successors(graph, net) if item[0] != "port" or item[1].startswith(scan_out)]
            if len(found) != 1:
                where = order[-1] if order else f"{scan_in}[{chain}]"
                names = ", ".join(f"{a}/{b}" for a, b in found[:4]) or "nothing"
                raise CheckError(f"chain {chain}: after {where} the scan path reaches {names}")
            sink, pin = found[0]
            if sink == "port":
                if pin != f"{scan_out}[{chain}]":
                    raise CheckError(f"chain {chain} ends on {pin}")
                break
            if sink in on_chain:
                raise CheckError(f"chain {chain} loops at {sink}")
            on_chain.add(sink)
            order.append(sink)
            outputs = [graph.pin_net(sink, pin_name) for pin_name in ("Q", "Q_N") if graph.pin_net(sink, pin_name)]
            if len(outputs) != 1:
                used = [output for output in outputs if scan_successors(graph, output)]
                if len(used) != 1:
                    raise CheckError(f"chain {chain}: {sink} drives the scan path from {len(used)} outputs")
                outputs = used
            net = outputs[0]
        members[chain] = order
    return members


# REPORTS
def read_report(path, chains):
    lengths = {}
    for line in Path(path).read_text(errors="replace").splitlines():
        match = REPORTED.search(line)
        if match:
            lengths[int(match.group(1))] = (match.group(2), int(match.group(3)))
    missing = [chain for chain in range(chains) if chain not in lengths]
    if missing:
        raise CheckError(f"the scan report {path} has no line for chains {missing}")
    return lengths


def chain_clocks(specs, chains):
    clocks = {}
    for spec in specs:
        clock, _, numbers = spec.partition(":")
        for part in numbers.split(","):
            low, _, high = part.partition("-")
            for chain in range(int(low), int(high or low) + 1):
                clocks[chain] = clock
    if sorted(clocks) != list(range(chains)):
        raise CheckError(f"--clock gives chains {sorted(clocks)}, not 0 to {chains - 1}")
    return clocks


def main():
    parser = argparse.ArgumentParser(description="traces the scan chains of a netlist and shifts a pattern through each")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="alfonsino")
    parser.add_argument("--cells", nargs="+", required=True, help="cell model files, for pin directions")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True, help="command: LOG TOP FILE... +PLUSARG...")
    parser.add_argument("--work", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--clock", action="append", default=[], help="CLOCK:FIRST-LAST, the chains on that clock")
    parser.add_argument("--report", help="flow log with the stitcher's chain lines")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    failures = []
    try:
        clocks = chain_clocks(args.clock, args.chains)
        for path in [args.netlist, args.bench, *args.cells] + ([args.report] if args.report else []):
            if not Path(path).is_file():
                raise CheckError(f"missing input {path}")
        graph = Graph(read_netlist(args.netlist, args.top), read_cell_pins(args.cells))
        members = trace_chains(graph, args.chains, "scan_in", "scan_out")

        # CHAINS
        memo = {}
        chained = set()
        print(f"{'chain':>5}  {'clock':<10} {'flops':>6} {'falling':>7}  last flop")
        for chain, order in members.items():
            roots = defaultdict(int)
            falling = 0
            for flop in order:
                root, inversions = clock_root(graph, flop, "CLK", memo)
                roots[root] += 1
                falling += inversions % 2
            chained.update(order)
            names = ", ".join(f"{root} x{count}" for root, count in sorted(roots.items())) or "-"
            print(f"{chain:>5}  {names:<10} {len(order):>6} {falling:>7}  {order[-1] if order else '-'}")
            if not order:
                failures.append(f"chain {chain} holds no flop")
            elif set(roots) != {clocks[chain]}:
                failures.append(f"chain {chain} holds flops on {names}, expected {clocks[chain]} only")
        loose = sorted(name for name, (cell, _) in graph.netlist.instances.items()
                       if SCAN_FLOP.fullmatch(cell) and name not in chained)
        if loose:
            failures.append(f"{len(loose)} scan flops on no chain, such as {loose[0]}")
        lengths = {chain: len(order) for chain, order in members.items()}
        print(f"scan flops on chains: {len(chained)}")

        if args.report:
            for chain, (clock, count) in read_report(args.report, args.chains).items():
                if chain < args.chains and (count != lengths[chain] or clock != clocks[chain]):
                    failures.append(f"chain {chain}: the scan report gives {count} flops on {clock}, "
                                    f"the netlist {lengths[chain]}")

        # SHIFT
        log = work / "scan_shift.log"
        command = [*args.simulator.split(), str(log), "scan_shift_tb", args.netlist, args.bench]
        command += [f"+length{chain}={length}" for chain, length in lengths.items()]
        status = subprocess.run(command).returncode
        if not log.is_file():
            raise CheckError(f"the simulator wrote no log ({log})")
        results = {}
        verdict = None
        for line in log.read_text(errors="replace").splitlines():
            match = RESULT.match(line.strip())
            if match:
                results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
            if line.startswith("SCAN SHIFT"):
                verdict = line.strip()
        if status != 0:
            failures.append(f"the simulator ended with status {status}; see {log}")
        if verdict != "SCAN SHIFT PASS":
            failures.append(f"the bench says '{verdict or 'nothing'}'; see {log}")
        for chain in range(args.chains):
            if chain not in results:
                failures.append(f"chain {chain}: no result in {log}")
                continue
            length, compared, wrong, unknown, first = results[chain]
            print(f"chain {chain}: {compared} bits out after {length} shifts, {wrong} wrong, {unknown} unknown")
            if length != lengths[chain] or compared == 0 or wrong or unknown:
                failures.append(f"chain {chain}: {wrong} of {compared} bits wrong after {length} shifts"
                                f" (first at pattern bit {first})")
    except (CheckError, OSError, ValueError) as error:
        failures.append(str(error))

    for failure in failures:
        print(f"error: {failure}")
    if failures:
        print("scan_shift FAIL")
        return 1
    print(f"scan_shift PASS: {args.chains} chains, {sum(lengths.values())} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
