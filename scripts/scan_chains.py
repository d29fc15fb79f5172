#!/usr/bin/env python3
"""Trace the scan chains of a gate-level netlist of weevil, from each scan_out back to its scan_in."""

import argparse
import re
import sys

from check_floorplan import read_setup

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}

# output pins of the kit's cells and the macros; every other pin is taken as an input
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}


def is_output(cell, pin):
    return pin in OUTPUT_PINS or (cell.startswith("fake") and pin.endswith("_out"))


def is_buffer(cell):
    return re.match(r"(BUF|HB)", cell) is not None


def is_inverter(cell):
    # repair also uses the clock inverter CKINVDC as a data repeater
    return cell.startswith(("INV", "CKINVDC"))


class Netlist:
    def __init__(self, path):
        self.ranges = {}
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.pins = {}
        self.alias = {}
        self.drivers = {}
        self.errors = []
        self.modules = 0
        text = COMMENT.sub(" ", open(path).read())
        for statement in self.statements(text):
            self.read(statement)
        if self.modules != 1:
            self.errors.append(f"{path}: {self.modules} modules, expected exactly one flat module")
        for instance, pins in self.pins.items():
            cell = self.cells[instance]
            for pin, bits in pins.items():
                if not is_output(cell, pin):
                    continue
                for bit in bits:
                    net = self.net(bit)
                    if net in self.drivers:
                        self.errors.append(f"net {net} has two drivers, {self.drivers[net][0]} and {instance}")
                    self.drivers[net] = (instance, pin)

    @staticmethod
    def statements(text):
        statement = []
        for match in TOKEN.finditer(text):
            escaped, word, number, symbol = match.groups()
            if escaped is not None:
                statement.append(("id", escaped))
            elif word is not None:
                if word == "endmodule":
                    if statement:
                        yield statement
                    statement = []
                    continue
                statement.append(("id", word))
            elif number is not None:
                statement.append(("num", number))
            elif symbol == ";":
                yield statement
                statement = []
            else:
                statement.append(("sym", symbol))
        if statement:
            yield statement

    def read(self, statement):
        if not statement:
            return
        kind, word = statement[0]
        if word == "module":
            self.modules += 1
        elif word in DECLARATIONS:
            self.declare(word, statement[1:])
        elif word == "assign":
            position = [tok[1] for tok in statement].index("=")
            left, _ = self.bits(statement, 1)
            right, _ = self.bits(statement, position + 1)
            if len(left) != len(right):
                raise ValueError(f"assign of {len(right)} bits to {len(left)}: {self.text(statement)}")
            for target, source in zip(left, right):
                self.join(target, source)
        elif kind == "id":
            self.instance(statement)
        else:
            raise ValueError(f"unparsed statement: {self.text(statement)}")

    @staticmethod
    def text(statement):
        return " ".join(tok[1] for tok in statement)[:160]

    def declare(self, kind, tokens):
        span = None
        position = 0
        while position < len(tokens) and tokens[position][1] in ("reg", "wire", "logic", "signed"):
            position += 1
        if position < len(tokens) and tokens[position][1] == "[":
            span = (int(tokens[position + 1][1]), int(tokens[position + 3][1]))
            position += 5
        names = [tok[1] for tok in tokens[position:] if tok[0] == "id"]
        for name in names:
            if span:
                self.ranges[name] = span
            bits = self.expand(name)
            if kind == "input":
                self.inputs.update(bits)
            elif kind == "output":
                self.outputs.update(bits)

    def expand(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def bits(self, tokens, position):
        """Bits of the expression at position, most significant first, and the position after it."""
        kind, word = tokens[position]
        if word == "{":
            bits = []
            position += 1
            while tokens[position][1] != "}":
                part, position = self.bits(tokens, position)
                bits += part
                if tokens[position][1] == ",":
                    position += 1
            return bits, position + 1
        if kind == "num":
            match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.*)", word)
            width = int(match.group(1) or 32) if match else 32
            return [f"const:{word}"] * width, position + 1
        if kind != "id":
            raise ValueError(f"unparsed expression at {word!r}: {self.text(tokens)}")
        position += 1
        if position < len(tokens) and tokens[position][1] == "[":
            first = int(tokens[position + 1][1])
            if tokens[position + 2][1] == ":":
                last = int(tokens[position + 3][1])
                step = -1 if first >= last else 1
                return [f"{word}[{index}]" for index in range(first, last + step, step)], position + 5
            return [f"{word}[{first}]"], position + 3
        return self.expand(word), position

    def instance(self, statement):
        cell = statement[0][1]
        position = 1
        if statement[position][1] == "#":
            depth = 0
            while True:
                position += 1
                symbol = statement[position][1]
                depth += symbol == "("
                depth -= symbol == ")"
                if depth == 0:
                    break
            position += 1
        name = statement[position][1]
        if statement[position + 1][1] != "(":
            raise ValueError(f"unparsed instance: {self.text(statement)}")
        position += 2
        pins = {}
        while statement[position][1] != ")":
            if statement[position][1] == ",":
                position += 1
                continue
            if statement[position][1] != ".":
                raise ValueError(f"instance {name} connects pins by order, which is not read")
            pin = statement[position + 1][1]
            position += 3
            if statement[position][1] == ")":
                bits = []
            else:
                bits, position = self.bits(statement, position)
            pins[pin] = bits
            position += 1
        if name in self.cells:
            raise ValueError(f"instance {name} appears twice")
        self.cells[name] = cell
        self.pins[name] = pins

    def net(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def join(self, target, source):
        target, source = self.net(target), self.net(source)
        if target != source:
            self.alias[target] = source

    def pin(self, instance, pin):
        bits = self.pins[instance].get(pin)
        if not bits or len(bits) != 1:
            return None
        return self.net(bits[0])


def trace_clock(netlist, net, input_nets, memo):
    """The clock port behind a clock pin, through buffers and clock gates, with a ~ if inverted."""
    path = []
    inverted = False
    found = None
    while net is not None and len(path) < 256:
        if net in memo:
            found = memo[net]
            break
        path.append((net, inverted))
        if net in input_nets:
            found = (input_nets[net], False)
            break
        driver = netlist.drivers.get(net)
        if driver is None:
            break
        instance, pin = driver
        cell = netlist.cells[instance]
        if cell.startswith("ICG") and pin == "GCLK":
            net = netlist.pin(instance, "CLK")
        elif is_buffer(cell) and pin == "Y":
            net = netlist.pin(instance, "A")
        elif is_inverter(cell) and pin == "Y":
            inverted = not inverted
            net = netlist.pin(instance, "A")
        else:
            break
    for step, passed in path:
        memo[step] = None if found is None else (found[0], found[1] != (inverted != passed))
    if found is None:
        return None
    port, flipped = found[0], found[1] != inverted
    return ("~" if flipped else "") + port


def trace_chains(netlist, count, prefix, limit, spare_prefix=None):
    errors = list(netlist.errors)
    input_nets = {netlist.net(bit): bit for bit in netlist.inputs}
    owner = {}
    chains = []
    clock_memo = {}
    for index in range(count):
        port = f"scan_out[{index}]"
        if port not in netlist.outputs:
            errors.append(f"chain {index}: no output port {port}")
            chains.append(None)
            continue
        net = netlist.net(port)
        flops = []
        inversions = 0
        visited = set()
        source = None
        problem = None
        while problem is None:
            if net in input_nets:
                source = input_nets[net]
                break
            if net.startswith("const:"):
                problem = f"tied to {net[6:]}"
                break
            driver = netlist.drivers.get(net)
            if driver is None:
                problem = f"net {net} has no driver"
                break
            instance, pin = driver
            if instance in visited:
                problem = f"loop at {instance}"
                break
            visited.add(instance)
            cell = netlist.cells[instance]
            if cell.startswith(prefix) and pin == "QN":
                flops.append(instance)
                inversions += 1
                net = netlist.pin(instance, "SI")
            elif is_buffer(cell) and pin == "Y":
                net = netlist.pin(instance, "A")
            elif is_inverter(cell) and pin == "Y":
                inversions += 1
                net = netlist.pin(instance, "A")
            else:
                problem = f"net {net} is driven by {cell} {instance}.{pin}, which is no chain stage"
            if net is None and problem is None:
                problem = f"{instance} has no single-bit input on its chain pin"
        if problem is None and source != f"scan_in[{index}]":
            problem = f"starts at {source}, expected scan_in[{index}]"
        if problem is None and not flops:
            problem = "holds no flop"
        if problem is None and len(flops) > limit:
            problem = f"holds {len(flops)} flops, more than {limit}"
        flops.reverse()
        clocks = {trace_clock(netlist, netlist.pin(flop, "CLK"), input_nets, clock_memo) for flop in flops}
        if problem is None and (len(clocks) != 1 or None in clocks):
            names = ", ".join(sorted(str(clock) for clock in clocks))
            problem = f"flops on more than one clock or on none found: {names}"
        if problem is None and next(iter(clocks)) not in netlist.inputs:
            problem = f"flops on {next(iter(clocks))}, not on the rising edge of a clock port"
        for flop in flops:
            if flop in owner:
                errors.append(f"chain {index}: {flop} is also on chain {owner[flop]}")
            owner[flop] = index
        if problem:
            errors.append(f"chain {index}: {problem}")
            chains.append(None)
            continue
        chains.append((index, next(iter(clocks)), len(flops), inversions, flops))

    # spare flops stand apart: on no chain, and never on one
    scan_flops = [name for name, cell in netlist.cells.items() if cell.startswith(prefix)]
    spares = [name for name in scan_flops if spare_prefix and name.startswith(spare_prefix)]
    chained_spares = [name for name in spares if name in owner]
    if chained_spares:
        errors.append(f"{len(chained_spares)} spare flops on a chain, such as {chained_spares[0]}")
    outside = [name for name in scan_flops if name not in owner and name not in spares]
    if outside:
        errors.append(f"{len(outside)} scan flops on no chain, such as {outside[0]}")
    return chains, len(scan_flops) - len(spares), errors


def read_stitch_report(path):
    """Clock and flop order of each chain, as the stitch wrote them."""
    chains = {}
    lines = open(path).read().splitlines()
    if not lines or lines[0].split() != ["chain", "clock", "flops", "inversions"]:
        raise ValueError(f"{path}: not a stitch report")
    current = None
    for line in lines[1:]:
        words = line.split()
        if re.match(r"\d+ \S+ \d+ \d+$", line):
            current = {"clock": words[1], "flops": []}
            chains[int(words[0])] = current
        elif re.match(r"  \d+ \S+ [01]$", line) and current is not None:
            if int(words[0]) != len(current["flops"]):
                raise ValueError(f"{path}: position out of order: {line}")
            current["flops"].append(words[1].replace("\\", ""))
        elif line.strip():
            raise ValueError(f"{path}: unparsed line: {line}")
    return chains


def compare_order(chains, reference):
    errors = []
    for chain in chains:
        if chain is None:
            continue
        index, clock, count, _, flops = chain
        expected = reference.get(index)
        if expected is None:
            errors.append(f"chain {index}: not in the stitch report")
            continue
        if clock != expected["clock"]:
            errors.append(f"chain {index}: on {clock}, the stitch report has {expected['clock']}")
        for position, (found, wanted) in enumerate(zip(flops, expected["flops"])):
            if found != wanted:
                errors.append(f"chain {index}: {found} at position {position}, the stitch report has {wanted}")
                break
        else:
            if count != len(expected["flops"]):
                errors.append(f"chain {index}: {count} flops, the stitch report has {len(expected['flops'])}")
    if len(reference) != len(chains):
        errors.append(f"the stitch report has {len(reference)} chains, the netlist {len(chains)}")
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--setup", required=True, help="flow settings with scan_chains, scan_chain_limit and scan_master_prefix")
    parser.add_argument("--stitch-report", required=True, help="chains as the stitch wrote them")
    parser.add_argument("--out", required=True, help="table of chains for the shift testbench")
    parser.add_argument("--spares", help="name prefix of spare flops, which are counted apart and on no chain")
    arguments = parser.parse_args()

    setup = read_setup(arguments.setup)
    for name in ("scan_chains", "scan_chain_limit", "scan_master_prefix"):
        if name not in setup:
            sys.exit(f"scan_chains: {name} is not set in {arguments.setup}")
    try:
        netlist = Netlist(arguments.netlist)
    except (ValueError, IndexError) as error:
        sys.exit(f"scan_chains: {arguments.netlist}: {error}")
    chains, flops, errors = trace_chains(netlist, int(setup["scan_chains"]), setup["scan_master_prefix"],
                                         int(setup["scan_chain_limit"]), arguments.spares)
    spares = sum(1 for name, cell in netlist.cells.items()
                 if arguments.spares and name.startswith(arguments.spares) and cell.startswith(setup["scan_master_prefix"]))
    try:
        errors += compare_order(chains, read_stitch_report(arguments.stitch_report))
    except (OSError, ValueError) as error:
        errors.append(str(error))

    for error in errors:
        print(f"error: {error}")
    if errors:
        print(f"scan_chains: FAIL, {len(errors)} error{'s' if len(errors) > 1 else ''}")
        return 1

    with open(arguments.out, "w") as table:
        table.write("chain clock flops inversions\n")
        for chain in chains:
            table.write("{} {} {} {}\n".format(*chain[:4]))
    lengths = [chain[2] for chain in chains]
    spare_note = f", {spares} spare flops apart" if arguments.spares else ""
    print(f"scan_chains: {len(chains)} chains, {flops} scan flops, {min(lengths)} to {max(lengths)} a chain{spare_note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
