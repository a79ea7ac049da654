#!/usr/bin/env python3
import argparse
import re
from collections import defaultdict

# output pins of the kit's cells; every other pin of a cell is read as an input
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|SL|R)$")
INVERTER = re.compile(r"^(CK)?INV\w*_ASAP7_75t_(L|SL|R)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|SL|R)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+(?::\d+)?\])?|\[\d+:\d+\]|\d+'[bhd][0-9a-fA-FxXzZ_]+|[(){},;.=]|(\S)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = []


def strip_escape(name):
    return name[1:] if name.startswith("\\") else name


def expand(name, widths):
    # a bus name or part select becomes its bits, most significant first
    match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
    if match:
        base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def parse(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
    tokens = []
    for match in TOKEN.finditer(text):
        if match.group(1):
            line = text.count("\n", 0, match.start()) + 1
            raise SystemExit(f"{path}:{line}: unparsed text at {text[match.start():match.start() + 40]!r}")
        tokens.append(match.group(0))
    modules = {}
    index = 0

    def statement():
        nonlocal index
        start = index
        while tokens[index] != ";":
            index += 1
        index += 1
        return tokens[start:index - 1]

    module = None
    while index < len(tokens):
        word = tokens[index]
        if word == "module":
            module = Module(strip_escape(tokens[index + 1]))
            modules[module.name] = module
            statement()
        elif word == "endmodule":
            module = None
            index += 1
        elif module is None:
            index += 1
        elif word in ("input", "output", "inout", "wire"):
            body = statement()
            names = body[1:]
            bus = None
            if names and re.fullmatch(r"\[\d+:\d+\]", names[0]):
                bus = tuple(int(bound) for bound in names.pop(0)[1:-1].split(":"))
            for name in [strip_escape(name) for name in names if name != ","]:
                if bus:
                    module.widths[name] = bus
                if word != "wire":
                    module.ports[name] = word
        elif word == "assign":
            body = statement()
            if len(body) != 4 or body[2] != "=":
                raise SystemExit(f"{path}: unparsed assign {' '.join(body)}")
            module.aliases.append((strip_escape(body[1]), strip_escape(body[3])))
        else:
            body = statement()
            cell, name = body[0], strip_escape(body[1])
            pins = {}
            position = 3
            while position < len(body) - 1:
                if body[position] == ",":
                    position += 1
                    continue
                if body[position] != "." or body[position + 2] != "(":
                    raise SystemExit(f"{path}: unparsed connection in {name}: {' '.join(body[position:position + 6])}")
                pin = body[position + 1]
                position += 3
                nets = []
                depth = 0
                while True:
                    token = body[position]
                    position += 1
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    elif token not in ("{", "}", ","):
                        nets.append(strip_escape(token))
                pins[pin] = nets
            module.instances.append((cell, name, pins))
    return modules


class Level:
    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.aliases:
            parent[find(left)] = find(right)
        self.find = find
        self.loads = defaultdict(list)
        self.driven = {}
        self.cells = {}
        for cell, name, pins in module.instances:
            self.cells[name] = (cell, pins)
            block = blocks.get(cell)
            for pin, nets in pins.items():
                if block is not None:
                    nets = [bit for net in nets for bit in expand(net, module.widths)]
                    bits = expand(pin, block.widths)
                    if len(bits) != len(nets):
                        raise SystemExit(f"{name}.{pin}: {len(nets)} nets for {len(bits)} bits")
                    for bit, net in zip(bits, nets):
                        self.connect(block.ports.get(pin) == "output", find(net), name, bit)
                elif "_ASAP7_75t_" not in cell:
                    # a macro's pins are never on a chain, so they count as loads alone
                    for bit, net in enumerate(reversed(nets)):
                        self.connect(False, find(net), name, f"{pin}[{bit}]")
                elif len(nets) != 1:
                    raise SystemExit(f"{name}.{pin}: a cell pin with {len(nets)} nets")
                else:
                    self.connect(pin in OUTPUT_PINS, find(nets[0]), name, pin)
        self.port_of = defaultdict(list)
        for port, direction in module.ports.items():
            if direction == "output":
                for bit in expand(port, module.widths):
                    self.port_of[find(bit)].append(bit)

    def connect(self, is_output, net, name, pin):
        if is_output:
            self.driven[(name, pin)] = net
        else:
            self.loads[net].append((name, pin))

    def next_stop(self, net, where):
        # scan inputs, scan outputs and block scan pins that the net reaches through buffers and inverters alone
        stops = []
        pending = [(net, 0, 0)]
        seen = set()
        while pending:
            net, inversions, buffers = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.port_of.get(net, []):
                if port.startswith("scan_out["):
                    stops.append(("port", port, inversions, buffers))
            for name, pin in self.loads.get(net, []):
                cell = self.cells[name][0]
                if cell in self.blocks:
                    if pin.startswith("scan_in["):
                        stops.append(("block", (name, pin), inversions, buffers))
                elif SCAN_FLOP.match(cell):
                    if pin == "SI":
                        stops.append(("flop", name, inversions, buffers))
                elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                    output = self.driven.get((name, "Y"))
                    if output is not None:
                        pending.append((output, inversions + (1 if INVERTER.match(cell) else 0), buffers + 1))
        if len(stops) != 1:
            names = ", ".join(str(stop[1]) for stop in stops) or "nothing"
            raise SystemExit(f"{where}: {len(stops)} scan successors ({names})")
        return stops[0]

    def trace(self, net, where, blocks_chains):
        chain = {"flops": 0, "inversions": 0, "buffers": 0, "first": None, "last": None}
        passed = set()
        while True:
            kind, target, inversions, buffers = self.next_stop(net, where)
            if str(target) in passed:
                raise SystemExit(f"{where}: the chain comes back to {target}")
            passed.add(str(target))
            chain["inversions"] += inversions
            chain["buffers"] += buffers
            if kind == "port":
                chain["end"] = target
                return chain
            if kind == "flop":
                chain["flops"] += 1
                chain["inversions"] += 1
                chain["first"] = chain["first"] or target
                chain["last"] = target
                net = self.driven.get((target, "QN"))
                if net is None:
                    raise SystemExit(f"{where}: {target} drives no net from QN")
                continue
            name, pin = target
            inner = blocks_chains[self.cells[name][0]][pin]
            chain["flops"] += inner["flops"]
            chain["inversions"] += inner["inversions"]
            chain["buffers"] += inner["buffers"]
            chain["first"] = chain["first"] or f"{name}/{inner['first']}"
            chain["last"] = f"{name}/{inner['last']}"
            out_pin = "scan_out" + pin[len("scan_in"):]
            net = self.driven.get((name, out_pin))
            if net is None:
                raise SystemExit(f"{where}: {name}/{out_pin} drives no net")


def chains_of(level, blocks_chains, label):
    if "scan_in" not in level.module.ports:
        raise SystemExit(f"{label}: no scan_in port")
    chains = {}
    for bit in expand("scan_in", level.module.widths):
        result = level.trace(level.find(bit), f"{label} {bit}", blocks_chains)
        expected = "scan_out" + bit[len("scan_in"):]
        if result["end"] != expected:
            raise SystemExit(f"{label} {bit}: the chain ends at {result['end']}, not {expected}")
        chains[bit] = result
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_netlist")
    parser.add_argument("block_netlist", nargs="*")
    parser.add_argument("--top", default="farsund_det")
    parser.add_argument("--table", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    # hardened blocks first, so that the top can step over their chains
    blocks = {}
    blocks_chains = {}
    for path in arguments.block_netlist:
        for name, module in parse(path).items():
            blocks[name] = module
            blocks_chains[name] = chains_of(Level(module, {}), {}, name)
    modules = parse(arguments.top_netlist)
    if arguments.top not in modules:
        raise SystemExit(f"{arguments.top_netlist}: no module {arguments.top}")
    top = Level(modules[arguments.top], blocks)
    chains = chains_of(top, blocks_chains, arguments.top)

    with open(arguments.table, "w") as table, open(arguments.report, "w") as report:
        report.write("chain  flops  inverting  buffers  first / last\n")
        for bit, chain in sorted(chains.items(), key=lambda item: int(item[0][len("scan_in["):-1])):
            number = int(bit[len("scan_in["):-1])
            parity = chain["inversions"] % 2
            table.write(f"{parity:01x}{chain['flops']:07x}\n")
            report.write(f"{number:5d}  {chain['flops']:5d}  {'yes' if parity else 'no ':9s}  {chain['buffers']:7d}  "
                         f"{chain['first']} / {chain['last']}\n")
    print(f"{len(chains)} chains, {min(c['flops'] for c in chains.values())} to "
          f"{max(c['flops'] for c in chains.values())} flops")


if __name__ == "__main__":
    main()
