# ============================================================================
# scan_chains.py
# Scan chain lengths and parities from a netlist
# ============================================================================

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
BUFFERS     = ("BUF", "HB")
INVERTERS   = ("INV", "CKINV")
SCAN_FLOPS  = ("SDF",)
UNSCANNED   = ("DFF", "DHL", "DLL")

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
""", re.VERBOSE)


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name      = name
        self.ports     = {}
        self.ranges    = {}
        self.instances = []
        self.assigns   = []
        self.pins      = {}


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        kind  = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        yield kind, value


class Parser:
    def __init__(self, text):
        self.tokens   = list(tokens_of(text))
        self.position = 0

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position][1]
        return None

    def take(self, wanted=None):
        kind, value = self.tokens[self.position]
        if wanted is not None and value != wanted:
            raise SyntaxError(f"expected '{wanted}', found '{value}'")
        self.position += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def bit_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        self.skip_to(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                width = self.bit_range()
                while True:
                    name = self.take()
                    if width is not None:
                        module.ranges[name] = width
                    if word != "wire":
                        module.ports[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.extend(zip(left, right))
            else:
                module.instances.append(self.instance(module, word))

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                value = self.take()
                depth += {"(": 1, ")": -1}.get(value, 0)
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        return cell, name, pins

    def expression(self, module):
        if self.peek() == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        kind, value = self.tokens[self.position]
        self.position += 1
        if kind == "number":
            width, _, digits = value.partition("'")
            digits = digits.lstrip("sS")[1:]
            return [f"const:{digits}"] * int(width or 1)
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            lsb = msb
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
            self.take("]")
            return [f"{value}[{i}]" for i in span(msb, lsb)]
        if value in module.ranges:
            return [f"{value}[{i}]" for i in span(*module.ranges[value])]
        return [value]


def span(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


def port_bits(module, port):
    if port in module.ranges:
        return [f"{port}[{i}]" for i in span(*module.ranges[port])]
    return [port]


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, modules):
        self.modules = modules
        self.drivers = {}
        self.traced  = {}
        for module in modules.values():
            self.drivers[module.name] = self.index(module)

    def index(self, module):
        drivers = {}
        for left, right in module.assigns:
            drivers[left] = ("assign", right)
        for cell, name, pins in module.instances:
            module.pins[name] = pins
            child = self.modules.get(cell)
            for pin, bits in pins.items():
                if child is not None:
                    if child.ports.get(pin) != "output":
                        continue
                    inner = port_bits(child, pin)
                    for outer_bit, inner_bit in zip(bits, inner):
                        drivers[outer_bit] = ("child", cell, name, inner_bit)
                elif pin in OUTPUT_PINS and bits:
                    drivers[bits[0]] = ("cell", cell, name)
        return drivers

    # Flops from the input port on, inversions and the input port bit
    def trace(self, module_name, net):
        key = (module_name, net)
        if key in self.traced:
            return self.traced[key]
        module  = self.modules[module_name]
        drivers = self.drivers[module_name]
        flops   = []
        inverts = 0
        seen    = set()
        while True:
            if net in seen:
                raise ValueError(f"{module_name}: loop at net {net}")
            seen.add(net)
            base = net.split("[")[0]
            if module.ports.get(base) == "input" and net in port_bits(module, base):
                break
            driver = drivers.get(net)
            if driver is None:
                raise ValueError(f"{module_name}: net {net} has no driver on the chain")
            if driver[0] == "assign":
                net = driver[1]
                continue
            if driver[0] == "child":
                _, cell, name, inner = driver
                inner_flops, inner_inverts, inner_input = self.trace(cell, inner)
                flops.extend(f"{name}/{flop}" for flop in reversed(inner_flops))
                inverts += inner_inverts
                index = port_bits(self.modules[cell], inner_input.split("[")[0]).index(inner_input)
                net = module.pins[name][inner_input.split("[")[0]][index]
                continue
            _, cell, name = driver
            pins = module.pins[name]
            if cell.startswith(SCAN_FLOPS):
                flops.append(name)
                inverts += 1
                net = pins["SI"][0]
            elif cell.startswith(INVERTERS):
                inverts += 1
                net = pins["A"][0]
            elif cell.startswith(BUFFERS):
                net = pins["A"][0]
            else:
                raise ValueError(f"{module_name}: chain passes through {cell} {name}")
        result = (list(reversed(flops)), inverts, net)
        self.traced[key] = result
        return result

    def flops(self, module_name, prefix=""):
        scan      = []
        unscanned = []
        for cell, name, pins in self.modules[module_name].instances:
            if cell in self.modules:
                child_scan, child_unscanned = self.flops(cell, f"{prefix}{name}/")
                scan.extend(child_scan)
                unscanned.extend(child_unscanned)
            elif cell.startswith(SCAN_FLOPS):
                scan.append(prefix + name)
            elif cell.startswith(UNSCANNED):
                unscanned.append(prefix + name)
        return scan, unscanned


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--max-length", type=int, default=600)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    modules = {}
    for path in options.netlists:
        with open(path) as netlist:
            modules.update(Parser(netlist.read()).modules())
    design = Design(modules)
    top    = modules[options.top]
    errors = []

    outputs = port_bits(top, "scan_out")
    if len(outputs) != options.chains:
        errors.append(f"{len(outputs)} scan_out ports, expected {options.chains}")

    chains = {}
    for chain in range(len(outputs)):
        try:
            flops, inverts, start = design.trace(top.name, f"scan_out[{chain}]")
        except ValueError as error:
            errors.append(f"chain {chain}: {error}")
            continue
        if start != f"scan_in[{chain}]":
            errors.append(f"chain {chain} starts at {start}")
        if not flops:
            errors.append(f"chain {chain} holds no flop")
        if len(flops) > options.max_length:
            errors.append(f"chain {chain} holds {len(flops)} flops, more than {options.max_length}")
        chains[chain] = (flops, inverts % 2)

    # Spare flops have their clock tied and join no chain.
    scan, unscanned = design.flops(top.name)
    spares = [flop for flop in scan if flop.rsplit("/", 1)[-1].startswith("spare_")]
    scan = [flop for flop in scan if not flop.rsplit("/", 1)[-1].startswith("spare_")]
    placed = {}
    for chain, (flops, parity) in chains.items():
        for flop in flops:
            placed.setdefault(flop, []).append(chain)
    for flop, on in placed.items():
        if len(on) > 1:
            errors.append(f"{flop} sits on chains {on}")
    missing = sorted(set(scan) - set(placed))
    for flop in missing[:10]:
        errors.append(f"{flop} sits on no chain")
    if len(missing) > 10:
        errors.append(f"{len(missing) - 10} more scan flops sit on no chain")

    print(f"{'chain':>5}  {'flops':>6}  {'parity':>6}  first flop")
    for chain, (flops, parity) in sorted(chains.items()):
        first = flops[0] if flops else "-"
        print(f"{chain:>5}  {len(flops):>6}  {parity:>6}  {first}")
    print(f"scan flops {len(scan)}, on chains {len(placed)}, flops and latches without scan {len(unscanned)}, "
          f"spare flops {len(spares)}")

    with open(options.out, "w") as table:
        for chain, (flops, parity) in sorted(chains.items()):
            table.write(f"{chain} {len(flops)} {parity}\n")

    for error in errors:
        print(f"error: {error}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
