#!/usr/bin/env python3
"""Scan chains of a stitched netlist"""

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 17
RING_CHAINS = {16}
CORE_CLOCK = "core_clk"
RING_CLOCK = "ring_clk"

SCAN_FLOP = re.compile(r"^SDF")
OTHER_REGISTER = re.compile(r"^(DFF|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE_PREFIX = "spare_"
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{},.;:=])
""", re.S | re.X)


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, master, name, start):
        self.master = master
        self.name = name
        self.pins = {}
        self.start = start
        self.end = start


class Netlist:
    """One flat module: ports, instances and assigns, with nets joined by assigns."""

    def __init__(self, text):
        self.text = text
        self.inputs = set()
        self.outputs = set()
        self.widths = {}
        self.instances = []
        self.assigns = []
        self._parse(self._tokens(text))
        self._join_nets()
        self._index_pins()

    @staticmethod
    def _tokens(text):
        tokens = []
        position = 0
        for found in TOKEN.finditer(text):
            if found.start() != position:
                line = text.count("\n", 0, position) + 1
                raise NetlistError(f"line {line}: text not understood: {text[position:position + 40]!r}")
            position = found.end()
            kind = found.lastgroup
            if kind != "space":
                tokens.append((kind, found.group(), found.start()))
        if position != len(text):
            raise NetlistError(f"text not understood at offset {position}")
        return tokens

    def _parse(self, tokens):
        self._tokens_list = tokens
        self._at = 0
        if self._next_value() != "module":
            raise NetlistError("the netlist does not begin with a module")
        self.top = self._next_value()
        self._skip_to(";")
        while True:
            word = self._next_value()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout"):
                self._declaration(word)
            elif word in ("wire", "reg", "supply0", "supply1", "tri"):
                self._skip_to(";")
            elif word == "assign":
                left = self._expression()
                self._expect("=")
                right = self._expression()
                self._expect(";")
                self.assigns.append((left, right))
            else:
                self._instance(word)
        if self._at != len(tokens):
            raise NetlistError("more than one module in the netlist")

    def _next(self):
        if self._at >= len(self._tokens_list):
            raise NetlistError("the netlist ends inside a statement")
        token = self._tokens_list[self._at]
        self._at += 1
        return token

    def _next_value(self):
        return self._next()[1]

    def _peek_value(self):
        return self._tokens_list[self._at][1] if self._at < len(self._tokens_list) else None

    def _expect(self, value):
        kind, found, start = self._next()
        if found != value:
            line = self.text.count("\n", 0, start) + 1
            raise NetlistError(f"line {line}: expected {value!r}, found {found!r}")

    def _skip_to(self, value):
        while self._next_value() != value:
            pass

    def _declaration(self, direction):
        msb = lsb = None
        if self._peek_value() == "wire":
            self._next()
        if self._peek_value() == "[":
            self._next()
            msb = int(self._next_value())
            self._expect(":")
            lsb = int(self._next_value())
            self._expect("]")
        while True:
            name = self._next_value()
            bits = [name] if msb is None else [f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]
            self.widths[name] = len(bits)
            (self.inputs if direction == "input" else self.outputs).update(bits)
            if self._next_value() == ";":
                break

    def _expression(self):
        """A net name, a constant (None), or a concatenation (a list)."""
        kind, value, _ = self._next()
        if value == "{":
            parts = [self._expression()]
            while self._next_value() == ",":
                parts.append(self._expression())
            return parts
        if kind == "constant":
            return None
        if kind in ("name", "escaped"):
            if self._peek_value() == "[":
                self._next()
                bit = self._next_value()
                self._expect("]")
                return f"{value}[{bit}]"
            return value
        raise NetlistError(f"expression not understood at {value!r}")

    def _instance(self, master):
        kind, name, start = self._next()
        instance = Instance(master, name, start)
        self._expect("(")
        if self._peek_value() != ")":
            while True:
                self._expect(".")
                pin = self._next_value()
                self._expect("(")
                instance.pins[pin] = None if self._peek_value() == ")" else self._expression()
                self._expect(")")
                if self._peek_value() != ",":
                    break
                self._next()
        self._expect(")")
        kind, value, end = self._next()
        if value != ";":
            raise NetlistError(f"instance {name} is not closed")
        instance.end = end + 1
        self.instances.append(instance)

    def _join_nets(self):
        self.parent = {}
        for left, right in self.assigns:
            if isinstance(left, str) and isinstance(right, str):
                self.parent[self.net(left)] = self.net(right)

    def net(self, name):
        while name in self.parent:
            name = self.parent[name]
        return name

    def _index_pins(self):
        self.loads = defaultdict(list)
        self.driver = {}
        self.ports_on = defaultdict(list)
        for instance in self.instances:
            for pin, net in instance.pins.items():
                if not isinstance(net, str):
                    continue
                net = self.net(net)
                if pin in OUTPUT_PINS:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        for port in self.inputs | self.outputs:
            self.ports_on[self.net(port)].append(port)


def chain_step(netlist, net):
    """Scan inputs and scan_out ports reached from a net through buffers and inverters."""
    found = []
    seen = set()
    pending = [(net, 0)]
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in netlist.ports_on[net]:
            if port.startswith("scan_out["):
                found.append((port, inversions))
        for instance, pin in netlist.loads[net]:
            if pin == "SI" and SCAN_FLOP.match(instance.master):
                found.append((instance, inversions))
            elif pin == "A" and (BUFFER.match(instance.master) or INVERTER.match(instance.master)):
                output = instance.pins.get("Y")
                if isinstance(output, str):
                    flip = 1 if INVERTER.match(instance.master) else 0
                    pending.append((netlist.net(output), inversions + flip))
    return found


def clock_root(netlist, net, cache):
    """Port at the root of a clock net, through buffers, inverters and clock gates."""
    net = netlist.net(net)
    if net in cache:
        return cache[net]
    path = []
    inversions = 0
    while True:
        if net in cache:
            root, more = cache[net]
            inversions += more
            break
        inputs = [port for port in netlist.ports_on[net] if port in netlist.inputs]
        if inputs:
            root = inputs[0]
            break
        if net not in netlist.driver:
            root = None
            break
        if net in path:
            root = None
            break
        instance, _ = netlist.driver[net]
        path.append(net)
        if BUFFER.match(instance.master) or INVERTER.match(instance.master):
            inversions += 1 if INVERTER.match(instance.master) else 0
            source = instance.pins.get("A")
        elif CLOCK_GATE.match(instance.master):
            source = instance.pins.get("CLK")
        else:
            root = f"{instance.master} {instance.name}"
            break
        if not isinstance(source, str):
            root = None
            break
        net = netlist.net(source)
    result = (root, inversions)
    for step in path:
        cache[step] = result
    return result


def trace(netlist):
    """Follow every chain from scan_in to scan_out, and check that it holds every register once."""
    errors = []
    chains = []
    if netlist.widths.get("scan_in") != CHAINS or netlist.widths.get("scan_out") != CHAINS:
        raise NetlistError(f"expected scan_in and scan_out of {CHAINS} bits")
    owner = {}
    clocks = {}
    for index in range(CHAINS):
        flops = []
        inversions = 0
        net = netlist.net(f"scan_in[{index}]")
        while True:
            found = chain_step(netlist, net)
            where = flops[-1].name if flops else f"scan_in[{index}]"
            if len(found) != 1:
                names = ", ".join(item if isinstance(item, str) else item[0].name for item, _ in found) if found else "nothing"
                errors.append(f"chain {index}: after {where} the chain reaches {names}")
                flops = None
                break
            target, more = found[0]
            inversions += more
            if isinstance(target, str):
                if target != f"scan_out[{index}]":
                    errors.append(f"chain {index}: ends on {target}")
                    flops = None
                break
            if target.name in owner:
                errors.append(f"chain {index}: {target.name} is already on chain {owner[target.name]}")
                flops = None
                break
            owner[target.name] = index
            flops.append(target)
            output = "QN" if "QN" in target.pins else "Q"
            inversions += 1 if output == "QN" else 0
            net = target.pins.get(output)
            if not isinstance(net, str):
                errors.append(f"chain {index}: {target.name} has no {output} net")
                flops = None
                break
            net = netlist.net(net)
        if flops is None:
            chains.append(None)
            continue
        expected = RING_CLOCK if index in RING_CHAINS else CORE_CLOCK
        for flop in flops:
            clock = flop.pins.get("CLK")
            root, flips = clock_root(netlist, clock, clocks) if isinstance(clock, str) else (None, 0)
            if root != expected or flips % 2:
                errors.append(f"chain {index}: {flop.name} is clocked by {root or 'nothing'}"
                              f"{' inverted' if flips % 2 else ''}, not by {expected}")
        chains.append({"length": len(flops), "inverts": inversions % 2, "clock": expected, "flops": flops})
    registers = [inst for inst in netlist.instances
                 if SCAN_FLOP.match(inst.master) or OTHER_REGISTER.match(inst.master)]

    # leave out spare flops on no chain, whose scan pins are tied low by design
    unchained = [inst.name for inst in registers if inst.name not in owner]
    spares = [name for name in unchained if name.lstrip("\\").startswith(SPARE_PREFIX)]
    missing = [name for name in unchained if name not in spares]
    if missing:
        errors.append(f"{len(missing)} registers are on no chain, among them {', '.join(missing[:5])}")
    return chains, len(registers) - len(spares), len(spares), errors


def write_include(path, source, chains):
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverts = ", ".join(str(chain["inverts"]) for chain in chains)
    on_ring = ", ".join("1" if chain["clock"] == RING_CLOCK else "0" for chain in chains)
    with open(path, "w", encoding="utf-8") as handle:
        handle.write(f"// Scan chains of {source}\n")
        handle.write("// Generated by tests/scan/scan_chains.py from the netlist, do not edit\n\n")
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{inverts}}};\n")
        handle.write(f"localparam bit CHAIN_ON_RING_CLK [CHAINS] = '{{{on_ring}}};\n")


def write_description(path, chains):
    """The order of every chain, scan_in first, for the hand-off."""
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("# Generated by tests/scan/scan_chains.py from the routed tmu netlist, do not edit\n")
        for index, chain in enumerate(chains):
            polarity = "inverted" if chain["inverts"] else "true"
            handle.write(f"# chain {index}: scan_in[{index}] to scan_out[{index}], {chain['length']} flops "
                         f"on {chain['clock']}, output {polarity}\n")
        handle.write("chain\tposition\tflop\n")
        for index, chain in enumerate(chains):
            for position, flop in enumerate(chain["flops"]):
                handle.write(f"{index}\t{position}\t{flop.name.lstrip(chr(92))}\n")


def write_physical_stubs(path, netlist, models):
    """Empty modules for cells without function, which have no simulation model."""
    defined = set()
    for model in models:
        with open(model, encoding="utf-8") as handle:
            defined.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    masters = sorted({inst.master for inst in netlist.instances
                      if PHYSICAL_ONLY.match(inst.master) and not inst.pins and inst.master not in defined})
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("// Cells without function\n")
        handle.write("// Generated by tests/scan/scan_chains.py from the netlist, do not edit\n\n")
        for master in masters:
            handle.write(f"module {master};\nendmodule\n\n")
    return masters


def break_chain(netlist, chains, fault, index):
    """The netlist text with one fault on a chain, and a line that names it."""
    chain = chains[index]
    middle = chain["flops"][chain["length"] // 2]
    following = chain["flops"][chain["length"] // 2 + 1]
    text = netlist.text
    if fault == "scan-enable":
        block = text[middle.start:middle.end]
        changed, count = re.subn(r"\.SE\(\s*[^()]*?\s*\)", ".SE(1'b0)", block)
        if count != 1:
            raise NetlistError(f"{middle.name} has no SE pin")
        note = f"SE of {middle.name} tied low on chain {index}"
        return text[:middle.start] + changed + text[middle.end:], note
    first = text[middle.start:middle.end]
    second = text[following.start:following.end]
    pin = re.compile(r"\.SI\(\s*([^()]*?)\s*\)")
    first_net = pin.search(first)
    second_net = pin.search(second)
    if not first_net or not second_net:
        raise NetlistError("scan input pins not found")
    first = first[:first_net.start()] + f".SI({second_net.group(1)} )" + first[first_net.end():]
    second = second[:second_net.start()] + f".SI({first_net.group(1)} )" + second[second_net.end():]
    note = f"SI of {middle.name} and {following.name} swapped on chain {index}"

    # splice both back in the netlist's order, which need not be the chain's
    (early, early_text), (late, late_text) = sorted([(middle, first), (following, second)],
                                                    key=lambda edit: edit[0].start)
    return text[:early.start] + early_text + text[early.end:late.start] + late_text + text[late.end:], note


def read_netlist(path):
    with open(path, encoding="utf-8") as handle:
        return Netlist(handle.read())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    tracing = commands.add_parser("trace", help="write the chain lengths for the testbench")
    tracing.add_argument("netlist")
    tracing.add_argument("include")
    tracing.add_argument("--stubs", help="write empty modules of cells without function here")
    tracing.add_argument("--models", nargs="*", default=[], help="models that define cells already")
    tracing.add_argument("--describe", help="write the order of every chain here")
    breaking = commands.add_parser("break", help="write a copy of the netlist with one chain fault")
    breaking.add_argument("netlist")
    breaking.add_argument("copy")
    breaking.add_argument("--fault", choices=["scan-enable", "link"], required=True)
    breaking.add_argument("--chain", type=int, default=5)
    options = parser.parse_args()

    print(f"scan_chains: reading {options.netlist}")
    try:
        netlist = read_netlist(options.netlist)
        chains, registers, spares, errors = trace(netlist)
    except (OSError, NetlistError) as error:
        print(f"scan_chains: FAIL, {error}")
        return 1
    for index, chain in enumerate(chains):
        if chain:
            polarity = "inverted" if chain["inverts"] else "true"
            print(f"scan_chains: chain {index}: {chain['length']} flops on {chain['clock']}, output {polarity}")
    stitched = [flop.name for chain in chains if chain for flop in chain["flops"]
                if flop.name.lstrip("\\").startswith(SPARE_PREFIX)]
    if stitched:
        print(f"scan_chains: {len(stitched)} spare flops on chains: {', '.join(stitched)}")
    print(f"scan_chains: left out {spares} spare flops ({SPARE_PREFIX}*), which are on no chain by design")
    for error in errors:
        print(f"scan_chains: {error}")
    if errors:
        print(f"scan_chains: FAIL, {len(errors)} errors in the chains")
        return 1
    total = sum(chain["length"] for chain in chains)
    print(f"scan_chains: {len(chains)} chains hold all {total} of {registers} registers")

    if options.command == "trace":
        write_include(options.include, options.netlist, chains)
        print(f"scan_chains: wrote {options.include}")
        if options.describe:
            write_description(options.describe, chains)
            print(f"scan_chains: wrote {options.describe}")
        if options.stubs:
            masters = write_physical_stubs(options.stubs, netlist, options.models)
            print(f"scan_chains: wrote {options.stubs} with {len(masters)} empty cells")
        return 0

    text, note = break_chain(netlist, chains, options.fault, options.chain)
    with open(options.copy, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(f"scan_chains: wrote {options.copy}, {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
