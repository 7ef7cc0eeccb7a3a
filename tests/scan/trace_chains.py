#!/usr/bin/env python3
"""Trace the scan chains of a gate-level netlist from its scan inputs to its scan outputs."""
import argparse
import gzip
import math
import re
import sys


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = None
        self.clocked_on = None
        self.next_state = None
        self.latch_enable = None
        self.latch_data = None
        self.clock_gate = False

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]


def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = not primary()
        elif token == "(":
            value = either()
            take()
        elif token in ("0", "1"):
            value = token == "1"
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = not value
        return value

    def both():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = primary() and value
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value = value != both()
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = exclusive() or value
        return value

    return either()


def read_liberty(paths):
    cells = {}
    header = re.compile(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as source:
            text = source.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r"\s*\"?([\w$]+)", chunk).group(1)
            cell = Cell(name)
            headers = list(header.finditer(chunk))
            for index, found in enumerate(headers):
                end = headers[index + 1].start() if index + 1 < len(headers) else len(chunk)
                body = chunk[found.end():end]
                pin = found.group(2)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", body)
                if direction is None:
                    continue
                if pin not in cell.directions:
                    cell.directions[pin] = direction.group(1)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body)
                if function:
                    cell.functions[pin] = function.group(1)
            flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", chunk)
            if flop:
                cell.state = (flop.group(1), flop.group(2))
                cell.clocked_on = re.search(r"\bclocked_on\s*:\s*\"([^\"]*)\"", chunk).group(1)
                cell.next_state = re.search(r"\bnext_state\s*:\s*\"([^\"]*)\"", chunk).group(1)
            latch = re.search(r"\blatch\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", chunk)
            if latch:
                cell.state = (latch.group(1), latch.group(2))
                cell.latch_enable = re.search(r"\benable\s*:\s*\"([^\"]*)\"", chunk).group(1)
                cell.latch_data = re.search(r"\bdata_in\s*:\s*\"([^\"]*)\"", chunk).group(1)
            cell.clock_gate = "clock_gating_integrated_cell" in chunk
            cells.setdefault(name, cell)
    return cells


def classify(cell):
    """Chain role of a kit cell: scan flop, latch, buffer, inverter or none."""
    outputs = [pin for pin in cell.outputs() if pin in cell.functions]
    if cell.clock_gate or len(outputs) != 1:
        return None
    output = outputs[0]
    inputs = cell.inputs()
    if cell.clocked_on and "SI" in inputs and "SE" in inputs:
        values = {pin: False for pin in inputs}
        values["SE"] = True
        seen = []
        for scan_input in (False, True):
            values["SI"] = scan_input
            state = evaluate(cell.next_state, values)
            seen.append(evaluate(cell.functions[output], {cell.state[0]: state, cell.state[1]: not state}))
        if seen[0] == seen[1]:
            return None
        edge = "falling" if cell.clocked_on.replace(" ", "").startswith("!") else "rising"
        return ("flop", "SI", output, not seen[1], edge)
    if cell.latch_enable and cell.latch_data in inputs:
        invert = cell.functions[output].strip("() ") == cell.state[1]
        phase = "low" if cell.latch_enable.replace(" ", "").startswith("!") else "high"
        return ("latch", cell.latch_data, output, invert, phase)
    if len(inputs) == 1 and not cell.state:
        low = evaluate(cell.functions[output], {inputs[0]: False})
        high = evaluate(cell.functions[output], {inputs[0]: True})
        if low != high:
            return ("buffer", inputs[0], output, not high, None)
    return None


# structural Verilog

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def read_verilog(paths):
    modules = {}
    for path in paths:
        text = open(path, errors="replace").read()
        text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", text, flags=re.S)
        tokens = []
        for found in TOKEN.finditer(text):
            escaped, word, number, symbol = found.groups()
            if escaped is not None:
                tokens.append(("id", escaped))
            elif word is not None:
                tokens.append(("id", word))
            elif number is not None:
                tokens.append(("num", number))
            else:
                tokens.append(("sym", symbol))
        parse_tokens(tokens, modules)
    return modules


def parse_tokens(tokens, modules):
    position = 0

    def take(expected=None):
        nonlocal position
        kind, value = tokens[position]
        position += 1
        if expected is not None and value != expected:
            raise SyntaxError(f"expected {expected!r}, found {value!r} near token {position}")
        return value

    def peek():
        return tokens[position][1] if position < len(tokens) else None

    def range_of():
        take("[")
        high = int(take())
        take(":")
        low = int(take())
        take("]")
        return high, low

    def expression(module):
        if peek() == "{":
            take("{")
            bits = []
            while True:
                bits += expression(module)
                if take() == "}":
                    return bits
        kind, value = tokens[position]
        take()
        if kind == "num":
            width = int(value.split("'")[0]) if "'" in value else 32
            return ["const"] * width
        if peek() == "[":
            take("[")
            high = int(take())
            if peek() == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            take("]")
            return [f"{value}[{high}]"]
        return module.bits(value)

    while position < len(tokens):
        take("module")
        module = Module(take())
        modules[module.name] = module
        if peek() == "(":
            take("(")
            while peek() != ")":
                name = take()
                if name != ",":
                    module.ports.append(name)
            take(")")
        take(";")
        while peek() != "endmodule":
            keyword = take()
            if keyword in ("input", "output", "inout", "wire"):
                span = range_of() if peek() == "[" else None
                while True:
                    name = take()
                    if span:
                        module.ranges[name] = span
                    if keyword != "wire":
                        module.directions[name] = keyword
                    if take() == ";":
                        break
            elif keyword == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                module.aliases += list(zip(left, right))
            else:
                if peek() == "#":
                    take("#")
                    depth = 0
                    while True:
                        symbol = take()
                        depth += symbol == "("
                        depth -= symbol == ")"
                        if depth == 0:
                            break
                name = take()
                take("(")
                pins = {}
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = expression(module) if peek() != ")" else []
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((keyword, name, pins))
        take("endmodule")


# chain tracing

def describe(order):
    """A chain's order: its blocks by name, runs of this level's flops and latches by count."""
    parts = []
    for part in order:
        if isinstance(part, list):
            flops, latches = part
            latches = f", {latches} {'latch' if latches == 1 else 'latches'}" if latches else ""
            parts.append(f"{flops} flops{latches}")
        else:
            parts.append(part)
    return " > ".join(parts)


class Failure(Exception):
    pass


def shift_cycles(stages):
    """Cycles from a bit driven at a quarter period to its sample at a quarter period, later."""
    time = 0.25
    for stage in stages:
        if stage == "rising":
            time = math.floor(time) + 1
        elif stage == "falling":
            time = math.floor(time - 0.5) + 1.5
        elif stage == "low":
            time = time if time % 1 >= 0.5 else math.floor(time) + 0.5
        elif stage == "high":
            time = time if time % 1 < 0.5 else math.floor(time) + 1
    return math.floor(time - 0.25) + 1


class Netlist:
    def __init__(self, module, modules, cells, chains_below, scan_in, scan_out):
        self.module = module
        self.chains_below = chains_below
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.parent = {}
        for left, right in module.aliases:
            if "const" not in (left, right):
                self.join(left, right)
        self.loads = {}
        self.roles = {}
        self.scan_flops = set()
        missing = set()
        for cell_type, name, pins in module.instances:
            if cell_type in modules:
                directions = modules[cell_type].directions
            elif cell_type in cells:
                directions = cells[cell_type].directions
                role = classify(cells[cell_type])
                if role:
                    self.roles[name] = role
                    if role[0] == "flop":
                        self.scan_flops.add(name)
            elif pins:
                missing.add(cell_type)
                continue
            else:
                continue
            for pin, bits in pins.items():
                if directions.get(pin) == "input":
                    for bit in bits:
                        if bit != "const":
                            self.loads.setdefault(self.find(bit), []).append((cell_type, name, pin))
        if missing:
            raise Failure(f"no Liberty cell or module for {sorted(missing)}")
        self.instances = {name: (cell_type, pins) for cell_type, name, pins in module.instances}
        self.output_bits = {}
        for bit in module.bits(scan_out):
            self.output_bits.setdefault(self.find(bit), []).append(bit)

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
            self.parent[left] = right

    def net_of(self, instance, pin):
        bits = self.instances[instance][1].get(pin, [])
        if len(bits) != 1 or bits[0] == "const":
            raise Failure(f"{instance} pin {pin} has no single net")
        return self.find(bits[0])

    def next_stops(self, net):
        """Chain elements reached from a net through buffers and inverters, with their parity."""
        stops = []
        pending = [(net, False)]
        seen = set()
        while pending:
            net, invert = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in self.output_bits.get(net, []):
                stops.append(("port", bit, invert))
            for cell_type, name, pin in self.loads.get(net, []):
                if cell_type in self.chains_below and pin == self.scan_in:
                    stops.append(("block", name, invert))
                    continue
                role = self.roles.get(name)
                if role is None or pin != role[1]:
                    continue
                if role[0] == "buffer":
                    pending.append((self.net_of(name, role[2]), invert != role[3]))
                else:
                    stops.append((role[0], name, invert))
        return stops

    def trace(self, start, end, head=None):
        stages = []
        flops = []
        latches = []
        order = []
        invert = False
        net = self.find(start)
        visited = set()
        while True:
            stops = self.next_stops(net)
            if not stops:
                raise Failure(f"the chain from {start} ends after {len(flops)} flops, at net {net}")
            if len(stops) > 1:
                names = ", ".join(stop[1] for stop in stops[:4])
                raise Failure(f"the chain from {start} forks after {len(flops)} flops, into {names}")
            kind, name, through = stops[0]
            if head and not order and (kind != "block" or name != head):
                raise Failure(f"the chain from {start} meets {name} first, not the scan input of {head}")
            invert ^= through
            if kind == "port":
                if name != end:
                    raise Failure(f"the chain from {start} reaches {name}, not {end}")
                order.append(name)
                return {"flops": flops, "latches": latches, "stages": stages, "invert": invert, "order": order}
            if name in visited:
                raise Failure(f"the chain from {start} loops back to {name}")
            visited.add(name)
            if kind == "block":
                order.append(name)
            else:
                if not order or not isinstance(order[-1], list):
                    order.append([0, 0])
                order[-1][0 if kind == "flop" else 1] += 1
            if kind == "block":
                cell_type = self.instances[name][0]
                below = self.chains_below[cell_type]
                flops += [f"{name}/{flop}" for flop in below["flops"]]
                latches += [f"{name}/{latch}" for latch in below["latches"]]
                stages += below["stages"]
                invert ^= below["invert"]
                net = self.net_of(name, self.scan_out)
                continue
            role = self.roles[name]
            invert ^= role[3]
            stages.append(role[4])
            (flops if kind == "flop" else latches).append(name)
            net = self.net_of(name, role[2])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--head", help="instance whose scan input every chain must meet first, {index} for the chain's")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    try:
        modules = read_verilog(arguments.netlist)
    except (SyntaxError, IndexError, ValueError) as error:
        print(f"trace: the netlist could not be read, {error}")
        return 1
    if arguments.top not in modules:
        print(f"trace: module {arguments.top} is not in {' '.join(arguments.netlist)}")
        return 1

    # Blocks below the top are traced first, each once, as a single chain.
    chains_below = {}
    failed = False
    for cell_type in sorted({cell_type for cell_type, _, _ in modules[arguments.top].instances} & set(modules)):
        try:
            netlist = Netlist(modules[cell_type], modules, cells, {}, arguments.scan_in, arguments.scan_out)
            chain = netlist.trace(arguments.scan_in, arguments.scan_out)
        except Failure as failure:
            print(f"trace: {cell_type}: {failure}")
            failed = True
            continue
        unchained = netlist.scan_flops - set(chain["flops"])
        if unchained:
            print(f"trace: {cell_type}: {len(unchained)} scan flops off the chain, {sorted(unchained)[:3]}")
            failed = True
        chains_below[cell_type] = chain

    try:
        netlist = Netlist(modules[arguments.top], modules, cells, chains_below, arguments.scan_in, arguments.scan_out)
    except Failure as failure:
        print(f"trace: {arguments.top}: {failure}")
        return 1
    # chain k runs from scan_in[k] to scan_out[k]
    def bit_index(bit):
        return int(re.sub(r"\D", "", bit) or 0)

    starts = sorted(modules[arguments.top].bits(arguments.scan_in), key=bit_index)
    ends = sorted(modules[arguments.top].bits(arguments.scan_out), key=bit_index)
    if len(starts) != len(ends):
        print(f"trace: {len(starts)} scan inputs against {len(ends)} scan outputs")
        return 1

    plusargs = [f"+chains={len(starts)}"]
    chained = set()
    for index, (start, end) in enumerate(zip(starts, ends)):
        head = arguments.head.replace("{index}", str(index)) if arguments.head else None
        try:
            chain = netlist.trace(start, end, head)
        except Failure as failure:
            print(f"chain {index} {start} -> {end}: untraced, {failure}")
            plusargs.append(f"+cycles{index}=0")
            failed = True
            continue
        chained |= set(chain["flops"])
        cycles = shift_cycles(chain["stages"])
        falling = chain["stages"].count("falling")
        latches = len(chain["latches"])
        print(f"chain {index} {start} -> {end}: {len(chain['flops'])} flops ({falling} on the falling edge),"
              f" {latches} {'latch' if latches == 1 else 'latches'},"
              f" {'inverting' if chain['invert'] else 'non-inverting'}, {cycles} shift cycles,"
              f" through {describe(chain['order'])}")
        plusargs += [f"+cycles{index}={cycles}", f"+invert{index}={int(chain['invert'])}"]

    unchained = netlist.scan_flops - chained
    if unchained and not failed:
        print(f"trace: {len(unchained)} scan flops of {arguments.top} off every chain, {sorted(unchained)[:3]}")
        failed = True

    # An untraced chain is searched for its real length up to every scan flop of the level.
    bound = len(netlist.scan_flops)
    for cell_type, _, _ in modules[arguments.top].instances:
        if cell_type in chains_below:
            bound += len(chains_below[cell_type]["flops"])
    plusargs.append(f"+bound={bound}")
    with open(arguments.plusargs, "w") as output:
        output.write("\n".join(plusargs) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
