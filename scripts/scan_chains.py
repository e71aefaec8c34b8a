#!/usr/bin/env python3
"""Trace the scan chains of a flat dbe netlist and write the shift bench's plusargs."""

import argparse
import re
import sys

CHAINS = 16
RING_CHAIN = 15
CLOCKS = ("clk", "ring_in_clk")
SHOWN = 5

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


def fail(message):
    print(f"FAIL scan_flush: {message}")
    sys.exit(1)


# An escaped name is one token, even where it holds a comment's opening
def tokens(text):
    return [word for word in TOKEN.findall(text) if not word.startswith(("//", "/*"))]


# Cell models
def output_pins(paths):
    outputs = {}
    sequential = set()
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, flags=re.S | re.M):
            name, body = match.group(1), match.group(2)
            pins = set()
            for declaration in re.finditer(r"\boutput\b(?:\s+(?:wire|reg))?\s*(?:\[[^\]]*\])?\s*([^;]+);", body):
                pins.update(pin.strip() for pin in declaration.group(1).split(","))
            outputs[name] = pins
            if re.search(r"\bihp_dff\w*\s*\(", body):
                sequential.add(name)
    return outputs, sequential


# Netlist
class Netlist:
    def __init__(self, path, outputs):
        try:
            words = tokens(open(path).read())
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        self.words = words
        self.position = 0
        self.alias = {}
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.pins = {}
        modules = []
        while self.position < len(words):
            if self.next() != "module":
                fail(f"{path}: expected a module at token {self.position}")
            modules.append(self.next())
            self.module_body(outputs)
        if modules != ["dbe"]:
            fail(f"{path} holds modules {', '.join(modules)}, not a flat dbe")
        self.driver = {}
        self.loads = {}
        for name, (direction, _) in self.ports.items():
            for net in self.bits(name):
                if direction == "input":
                    self.drive(self.find(net), ("port", net))
                else:
                    self.loads.setdefault(self.find(net), []).append(("port", net))
        for inst, pins in self.pins.items():
            cell = self.cells[inst]
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    if net is None:
                        continue
                    net = self.find(net)
                    if pin in outputs[cell]:
                        self.drive(net, (inst, pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"))
                    else:
                        self.loads.setdefault(net, []).append((inst, pin))

    def next(self):
        if self.position >= len(self.words):
            fail("netlist ends inside a statement")
        word = self.words[self.position]
        self.position += 1
        return word

    def peek(self):
        return self.words[self.position] if self.position < len(self.words) else ""

    def expect(self, word):
        found = self.next()
        if found != word:
            fail(f"netlist: expected '{word}' and found '{found}' at token {self.position}")

    def identifier(self, word):
        if word.startswith("\\"):
            name = word[1:]
            return name if SIMPLE.match(name) else word
        return word

    def range_of(self):
        if self.peek() != "[":
            return None
        self.next()
        high = int(self.next())
        self.expect(":")
        low = int(self.next())
        self.expect("]")
        return high, low

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    # One net, a bit select or a constant
    def net(self):
        word = self.next()
        if re.match(r"\d+'", word):
            return [None] * int(word.split("'")[0])
        name = self.identifier(word)
        if self.peek() == "[":
            self.next()
            bit = self.next()
            self.expect("]")
            return [f"{name}[{bit}]"]
        return self.bits(name)

    def expression(self):
        if self.peek() == ")":
            return []
        if self.peek() != "{":
            return self.net()
        self.next()
        nets = self.net()
        while self.peek() == ",":
            self.next()
            nets += self.net()
        self.expect("}")
        return nets

    def module_body(self, outputs):
        while self.peek() != ";":
            self.next()
        self.next()
        while True:
            word = self.next()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                width = self.range_of()
                while True:
                    name = self.identifier(self.next())
                    self.widths[name] = width
                    if word != "wire":
                        self.ports[name] = (word, width)
                    if self.next() == ";":
                        break
            elif word == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                if len(left) != len(right):
                    fail("netlist: an assign joins buses of different widths")
                for one, other in zip(left, right):
                    if one is not None and other is not None:
                        self.join(one, other)
            else:
                if word not in outputs:
                    fail(f"netlist: cell {word} has no model")
                inst = self.identifier(self.next())
                self.cells[inst] = word
                pins = {}
                self.expect("(")
                while self.peek() != ")":
                    self.expect(".")
                    pin = self.next()
                    self.expect("(")
                    pins[pin] = self.expression()
                    self.expect(")")
                    if self.peek() == ",":
                        self.next()
                self.expect(")")
                self.expect(";")
                self.pins[inst] = pins

    def find(self, net):
        root = net
        while root in self.alias:
            root = self.alias[root]
        while net != root:
            following = self.alias[net]
            self.alias[net] = root
            net = following
        return root

    def join(self, one, other):
        one, other = self.find(one), self.find(other)
        if one != other:
            self.alias[one] = other

    def drive(self, net, driver):
        if net in self.driver:
            fail(f"netlist: net {net} has two drivers, {self.driver[net]} and {driver}")
        self.driver[net] = driver

    def pin_net(self, inst, pin):
        nets = self.pins[inst].get(pin) or [None]
        return self.find(nets[0]) if nets[0] is not None else None


# Buffers, inverters and delay cells pass a scan bit or a clock
def passing(cell):
    if re.match(r"sg13g2_(buf|dlygate\w*)_\d+$", cell):
        return "A", 0
    if re.match(r"sg13g2_inv_\d+$", cell):
        return "A", 1
    return None


# An AND with scan_en passes a scan bit on its A input, since scan_en is 1 in shift
def shift_gate(netlist, inst, pin, memo):
    return (re.match(r"sg13g2_and2_\d+$", netlist.cells[inst]) is not None and pin == "A"
            and source_of(netlist, netlist.pin_net(inst, "B"), memo) == ("scan_en", 0))


def clock_gate(cell):
    return re.match(r"sg13g2_s?lgcp_\d+$", cell) is not None


def describe(netlist, driver):
    inst, pin = driver
    if inst == "port":
        return f"port {pin}"
    return f"{netlist.cells[inst]} {inst} pin {pin}"


# Source of a clock or enable net: port and inversion, or what stopped the trace
def source_of(netlist, net, memo):
    seen = []
    inverted = 0
    result = None
    while result is None:
        if net is None:
            result = ("unconnected", 0)
            break
        if net in memo:
            source, parity = memo[net]
            result = (source, parity ^ inverted) if source in CLOCKS + ("scan_en",) else (source, 0)
            break
        seen.append((net, inverted))
        driver = netlist.driver.get(net)
        if driver is None:
            result = (f"undriven net {net}", 0)
        elif driver[0] == "port":
            result = (driver[1], inverted)
        else:
            inst, pin = driver
            cell = netlist.cells[inst]
            through = passing(cell)
            if through is not None:
                inverted ^= through[1]
                net = netlist.pin_net(inst, through[0])
            elif clock_gate(cell) and pin == "GCLK":
                net = netlist.pin_net(inst, "CLK")
            else:
                result = (describe(netlist, driver), 0)
    source, parity = result
    for net, inverted in seen:
        memo[net] = (source, parity ^ inverted) if source in CLOCKS + ("scan_en",) else (source, 0)
    return result


# Scan loads reached from a net through buffers and inverters
def scan_loads(netlist, net, scan_flops):
    found = []
    pending = [net]
    visited = set()
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for inst, pin in netlist.loads.get(net, []):
            if inst == "port":
                if pin.startswith("scan_out["):
                    found.append(("port", pin))
                continue
            cell = netlist.cells[inst]
            if inst in scan_flops and pin == "SCD":
                found.append((inst, pin))
            elif (passing(cell) is not None and pin == passing(cell)[0]) or shift_gate(netlist, inst, pin, {}):
                for output in netlist.pins[inst]:
                    if output != pin:
                        output_net = netlist.pin_net(inst, output)
                        if output_net is not None:
                            pending.append(output_net)
    return found


# Walk from scan_out back to scan_in, through buffers, inverters and scan flops
def trace(netlist, chain, scan_flops):
    flops = []
    scan_nets = []
    inverted = 0
    problem = None
    net = netlist.find(f"scan_out[{chain}]")
    while problem is None:
        driver = netlist.driver.get(net)
        if driver is None:
            problem = f"has an undriven net {net}"
            break
        if driver[0] == "port":
            if driver[1] != f"scan_in[{chain}]":
                problem = f"reaches {describe(netlist, driver)} instead of scan_in[{chain}]"
            break
        inst, pin = driver
        cell = netlist.cells[inst]
        through = passing(cell)
        if through is not None:
            inverted ^= through[1]
            net = netlist.pin_net(inst, through[0])
        elif shift_gate(netlist, inst, "A", {}):
            net = netlist.pin_net(inst, "A")
        elif inst in scan_flops and pin in ("Q", "Q_N") and inst not in flops:
            flops.append(inst)
            scan_nets.append(netlist.pin_net(inst, pin))
            inverted ^= pin == "Q_N"
            net = netlist.pin_net(inst, "SCD")
        elif inst in flops:
            problem = f"loops at {inst}"
        else:
            problem = f"is cut at {describe(netlist, driver)}"
        if net is None:
            problem = f"is cut at an unconnected input of {cell} {inst}"
    if problem is not None:
        problem += f", {len(flops)} flops before scan_out[{chain}]"
    return flops[::-1], scan_nets[::-1], inverted, problem


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--orders", help="file for each chain's flops from scan_in to scan_out")
    arguments = parser.parse_args()

    outputs, sequential = output_pins(arguments.models)
    netlist = Netlist(arguments.netlist, outputs)
    for port, direction in (("scan_in", "input"), ("scan_out", "output"), ("scan_en", "input"),
                            ("test_mode", "input"), *((clock, "input") for clock in CLOCKS)):
        if netlist.ports.get(port, ("",))[0] != direction:
            fail(f"netlist has no {direction} {port}")

    scan_flops = {inst for inst, cell in netlist.cells.items() if cell in sequential and "SCD" in netlist.pins[inst]}
    plain_flops = sorted(inst for inst, cell in netlist.cells.items() if cell in sequential and inst not in scan_flops)
    if not scan_flops:
        fail("netlist has no scan flops")

    # Domains and scan enables
    memo = {}
    domain = {inst: source_of(netlist, netlist.pin_net(inst, "CLK"), memo) for inst in scan_flops}
    enable_memo = {}
    wrong_enable = sorted(inst for inst in scan_flops
                          if source_of(netlist, netlist.pin_net(inst, "SCE"), enable_memo) != ("scan_en", 0))

    # Chains from their outputs back to their inputs
    orders = []
    problems = {}
    owner = {}
    plusargs = []
    for chain in range(CHAINS):
        flops, scan_nets, inverted, problem = trace(netlist, chain, scan_flops)
        orders += [f"{chain} {position} {inst}" for position, inst in enumerate(flops, 1)]
        reasons = [problem] if problem else []
        shared = [inst for inst in flops if inst in owner]
        if shared:
            others = sorted({owner[inst] for inst in shared})
            reasons.append(f"shares {len(shared)} flops with chain {', '.join(map(str, others))}, first {shared[0]}")
        for inst in flops:
            owner.setdefault(inst, chain)

        # Every hop must reach exactly one scan input
        starts = [netlist.find(f"scan_in[{chain}]")] + scan_nets
        if problem is None:
            for start, source in zip(starts, [f"scan_in[{chain}]"] + flops):
                loads = scan_loads(netlist, start, scan_flops)
                if len(loads) != 1:
                    reasons.append(f"forks after {source} into {len(loads)} scan inputs")
                    break

        # One clock domain, the planned one
        expected = ("ring_in_clk" if chain == RING_CHAIN else "clk", 0)
        sources = sorted({domain[inst] for inst in flops})
        if len(sources) > 1:
            reasons.append("mixes clocks " + ", ".join(f"{'inverted ' if parity else ''}{source}"
                                                       for source, parity in sources))
        elif sources and sources[0] != expected:
            source, parity = sources[0]
            reasons.append(f"is clocked by {'inverted ' if parity else ''}{source}, not {expected[0]}")
        if not flops and problem is None:
            reasons.append("holds no flop")
        enables = [inst for inst in flops if inst in wrong_enable]
        if enables:
            reasons.append(f"has {len(enables)} flops whose SCE is not scan_en, first {enables[0]}")

        if reasons:
            problems[chain] = "; ".join(reasons)
            plusargs.append(f"+length{chain}=0")
        else:
            plusargs += [f"+length{chain}={len(flops)}", f"+invert{chain}={inverted}",
                         f"+ring{chain}={int(expected[0] == 'ring_in_clk')}"]
        print(f"CHAIN {chain} {len(flops)} {'ring_in_clk' if chain == RING_CHAIN else 'clk'} "
              f"{inverted} {problems.get(chain, 'ok')}")

    with open(arguments.plusargs, "w") as file:
        file.write("\n".join(plusargs) + "\n")
    if arguments.orders:
        with open(arguments.orders, "w") as file:
            file.write("\n".join(orders) + "\n")

    # Flops outside every chain
    loose = sorted(scan_flops - set(owner))
    if loose:
        print(f"LOOSE {len(loose)} scan flops on no chain, first {', '.join(loose[:SHOWN])}")
    if plain_flops:
        print(f"LOOSE {len(plain_flops)} flops without scan, first {', '.join(plain_flops[:SHOWN])}")
    print(f"FLOPS {len(scan_flops)} scan flops, {len(netlist.cells)} instances")


if __name__ == "__main__":
    main()
