#!/usr/bin/env python3
"""Reset crossing check: no register input or clock-gate enable of one clock
domain may depend through logic on a reset that another domain asserts
asynchronously.

Usage: scripts/reset_crossing.py [--design designs/dbe.json] [--files F.sv ... --top TOP]
                                 --reset PORT=CLOCK ... [--build DIR] [--root DIR]

Each --reset names a reset port and the clock port of the domain that owns it.
A reset signal is a reset port, the output of a reset synchronizer (a chain of
flops cleared by the port that loads a constant), and every net that logic
derives from these. A register input or clock-gate enable in the domain of
CLOCK may depend on a reset signal of its own domain. A reset of another domain
may only reach the data input of a synchronizer's first stage, with no logic in
front and the flop's output going straight into a second stage.

The RTL is elaborated by Yosys (read_slang, proc, memory, flatten) with the
kit's cells and SRAMs as black boxes. Any run that cannot judge every sink
fails.
"""

import argparse
import json
import os
import subprocess
import sys
from collections import defaultdict

FLOPS = {"$dff", "$adff", "$dffe", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
         "$dffsr", "$dffsre"}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr"}
CLOCK_GATE = "sg13g2_slgcp_1"


def fail(text):
    print(f"FAIL reset_crossing: {text}")
    sys.exit(1)


def elaborate(files, top, build):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    cell_lib = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    sram_dir = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
    for path in [cell_lib, sram_dir] + files:
        if not os.path.exists(path):
            fail(f"missing {path}")
    sram_libs = sorted(os.path.join(sram_dir, name) for name in os.listdir(sram_dir)
                       if name.endswith("_typ_1p20V_25C.lib"))
    os.makedirs(build, exist_ok=True)
    netlist = os.path.join(build, f"{top}.json")
    script = [f"read_liberty -lib {cell_lib}"]
    script += [f"read_liberty -lib {lib}" for lib in sram_libs]
    script += [f"read_slang {' '.join(files)} --top {top}",
               f"hierarchy -top {top}",
               "proc",
               "memory",
               "flatten",
               "opt_clean",
               f"write_json {netlist}"]
    log = os.path.join(build, "yosys.log")
    with open(log, "w") as out:
        result = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"yosys ended with {result.returncode}, see {log}")
    with open(netlist) as handle:
        return json.load(handle)["modules"][top]


class Netlist:
    def __init__(self, module):
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.names = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, int) or (net.get("hide_name") and bit in self.names):
                    continue
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                known = self.names.get(bit)
                if known is None or (label.count("."), len(label)) < (known.count("."), len(known)):
                    self.names[bit] = label
        self.driver = {}
        self.port_of = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input" and isinstance(bit, int):
                    self.driver[bit] = ("port", name)
                    self.port_of[bit] = name
        self.readers = defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if directions.get(pin) == "output":
                        self.driver[bit] = (name, pin)
                    elif directions.get(pin) == "input":
                        self.readers[bit].append((name, pin, index))
                    else:
                        fail(f"cell {name} ({cell['type']}) pin {pin} has no direction")

    def kind(self, name):
        kind = self.cells[name]["type"]
        if kind in FLOPS:
            return "flop"
        if kind in LATCHES:
            return "latch"
        if kind.startswith("$"):
            return "logic"
        return "box"

    def label(self, bit):
        return self.names.get(bit, f"net {bit}")

    def inputs(self, name):
        cell = self.cells[name]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input":
                for bit in bits:
                    yield pin, bit

    def cone(self, bits):
        """Bits reached backwards through logic from bits, the start bits included."""
        seen = set()
        stack = [bit for bit in bits if isinstance(bit, int)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            source = self.driver.get(bit)
            if source is None or source[0] == "port" or self.kind(source[0]) != "logic":
                continue
            stack.extend(b for _, b in self.inputs(source[0]) if isinstance(b, int))
        return seen


def clock_domain(netlist, bits, clocks):
    """Clock ports behind a clock pin, through clock gates and logic."""
    found = set()
    seen = set()
    stack = [bit for bit in bits if isinstance(bit, int)]
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        source = netlist.driver.get(bit)
        if source is None:
            continue
        if source[0] == "port":
            if source[1] in clocks:
                found.add(source[1])
            continue
        cell = netlist.cells[source[0]]
        if cell["type"] == CLOCK_GATE:
            stack.extend(cell["connections"]["CLK"])
        elif netlist.kind(source[0]) == "logic":
            stack.extend(b for _, b in netlist.inputs(source[0]))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--design", default="designs/dbe.json")
    parser.add_argument("--files", nargs="*")
    parser.add_argument("--top")
    parser.add_argument("--reset", action="append", default=[], metavar="PORT=CLOCK")
    parser.add_argument("--root", default=".")
    parser.add_argument("--build", default="build/reset-crossing")
    args = parser.parse_args()

    if args.files:
        if not args.top:
            fail("--files needs --top")
        files, top = args.files, args.top
    else:
        with open(args.design) as handle:
            design = json.load(handle)
        files = [os.path.join(args.root, name) for name in design["files"]]
        top = design["top"]
    owner = {}
    for item in args.reset:
        port, _, clock = item.partition("=")
        if not port or not clock:
            fail(f"--reset {item} is not PORT=CLOCK")
        owner[port] = clock
    if not owner:
        fail("no --reset given")
    clocks = set(owner.values())

    netlist = Netlist(elaborate(files, top, args.build))
    for port, clock in owner.items():
        for name in (port, clock):
            if name not in netlist.ports or netlist.ports[name]["direction"] != "input":
                fail(f"{top} has no input port {name}")

    # Flops and their clock domains
    flops = [name for name in netlist.cells if netlist.kind(name) == "flop"]
    latches = [name for name in netlist.cells if netlist.kind(name) == "latch"]
    if latches:
        fail(f"latches are not judged: {', '.join(sorted(latches)[:5])}")
    domain = {}
    for name in flops + [n for n in netlist.cells if netlist.kind(n) == "box"]:
        cell = netlist.cells[name]
        clock_pins = [pin for pin in cell["connections"]
                      if cell["port_directions"].get(pin) == "input" and "CLK" in pin.upper()]
        if not clock_pins:
            if netlist.kind(name) == "flop":
                fail(f"flop {name} has no clock pin")
            domain[name] = None
            continue
        found = set()
        for pin in clock_pins:
            found |= clock_domain(netlist, cell["connections"][pin], clocks)
        if len(found) != 1:
            fail(f"{name} ({cell['type']}) has clock domains {sorted(found) or 'none'}")
        domain[name] = found.pop()

    # Reset signals: ports, then synchronizer flops cleared by a port that load a constant or an
    # earlier such flop of the same port
    tags = defaultdict(set)
    for port in owner:
        for bit in netlist.ports[port]["bits"]:
            tags[bit].add(port)
    synchronizer_of = {}
    changed = True
    while changed:
        changed = False
        for name in flops:
            cell = netlist.cells[name]
            clear = [pin for pin in ("ARST", "ALOAD", "CLR", "SET") if pin in cell["connections"]]
            if name in synchronizer_of or not clear:
                continue
            clear_bits = [bit for pin in clear for bit in cell["connections"][pin]]
            reset_ports = {netlist.port_of[b] for b in netlist.cone(clear_bits)
                           if netlist.port_of.get(b) in owner}
            for port in reset_ports:
                loads = cell["connections"]["D"]
                constant = all(not isinstance(b, int) for b in loads)
                chained = all(isinstance(b, int) and port in tags.get(b, ()) and
                              netlist.driver.get(b, ("port",))[0] in synchronizer_of for b in loads)
                if constant or chained:
                    synchronizer_of[name] = port
                    for bit in cell["connections"]["Q"]:
                        tags[bit].add(port)
                    changed = True
                    break

    # Forward through logic
    stack = list(tags)
    while stack:
        bit = stack.pop()
        for reader, _, _ in netlist.readers.get(bit, []):
            if netlist.kind(reader) != "logic":
                continue
            for pin, bits in netlist.cells[reader]["connections"].items():
                if netlist.cells[reader]["port_directions"].get(pin) != "output":
                    continue
                for out in bits:
                    if isinstance(out, int) and not tags[bit] <= tags[out]:
                        tags[out] |= tags[bit]
                        stack.append(out)

    # Judge every register input and clock-gate enable
    sinks = []
    for name in flops:
        if name in synchronizer_of:
            continue
        cell = netlist.cells[name]
        for pin in ("D", "EN", "SRST", "CE"):
            if pin in cell["connections"]:
                sinks.append((name, pin, cell["connections"][pin]))
    for name in netlist.cells:
        if netlist.kind(name) != "box" or domain.get(name) is None:
            continue
        cell = netlist.cells[name]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input" and "CLK" not in pin.upper():
                if cell["type"] == CLOCK_GATE and pin != "GATE":
                    continue
                sinks.append((name, pin, bits))

    violations = []
    own_uses = 0
    first_stages = []
    for name, pin, bits in sinks:
        clock = domain[name]
        foreign = set()
        own = False
        for bit in netlist.cone(bits):
            for port in tags.get(bit, ()):
                if owner[port] == clock:
                    own = True
                else:
                    foreign.add((port, bit))
        own_uses += own
        if not foreign:
            continue
        # A synchronizer's first stage: the raw foreign reset on D, the output into one flop's D
        cell = netlist.cells[name]
        if netlist.kind(name) == "flop" and pin == "D" and len(bits) == 1 and bits[0] in netlist.port_of:
            readers = netlist.readers.get(cell["connections"]["Q"][0], [])
            if (len(readers) == 1 and netlist.kind(readers[0][0]) == "flop" and readers[0][1] == "D"
                    and domain[readers[0][0]] == clock):
                first_stages.append(name)
                continue
        ports = sorted({port for port, _ in foreign})
        through = sorted({netlist.label(bit) for _, bit in foreign if bit not in netlist.port_of})
        target = netlist.label(cell["connections"]["Q"][0]) if netlist.kind(name) == "flop" else name
        violations.append(f"{clock}: {target} ({cell['type']} {pin}) depends on {', '.join(ports)}"
                          + (f" through {', '.join(through[:3])}" if through else ""))

    print(f"reset_crossing {top}: {len(flops)} registers, {len(sinks)} register inputs and enables judged, "
          f"{len(synchronizer_of)} reset synchronizer registers, {len(first_stages)} synchronizer first stages "
          f"on a foreign reset, {own_uses} sinks that use their own domain's reset (not judged)")
    for line in sorted(violations):
        print(f"  {line}")
    if violations:
        fail(f"{len(violations)} register inputs or enables depend on another domain's reset")
    print(f"PASS reset_crossing {top}")


if __name__ == "__main__":
    main()
