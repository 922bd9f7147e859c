#!/usr/bin/env python3
# Scan chain trace of the flat netlist

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\[|\]|[(){};,.=:]")
PASS_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_CELL = re.compile(r"^SDFH")


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.instances = []
        self.assigns = []


def tokens(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


# Read the structural netlists
def parse(paths):
    modules = {}
    for path in paths:
        stream = list(tokens(path))
        position = 0

        def take():
            nonlocal position
            position += 1
            return stream[position - 1]

        # Read one connection, high bit first
        def bits():
            token = take()
            if token == "{":
                result = []
                while True:
                    result += bits()
                    if take() == "}":
                        return result
            if "'" in token:
                return [token]
            if position < len(stream) and stream[position] == "[":
                take()
                index = take()
                take()
                return [f"{token}[{index}]"]
            return [token]

        while position < len(stream):
            if take() != "module":
                continue
            module = Module(take())
            modules[module.name] = module
            while stream[position] != ";":
                take()
            take()
            while True:
                word = take()
                if word == "endmodule":
                    break
                if word in ("input", "output", "inout", "wire"):
                    width = 1
                    if stream[position] == "[":
                        take()
                        high = int(take())
                        take()
                        low = int(take())
                        take()
                        width = abs(high - low) + 1
                    while True:
                        name = take()
                        if word != "wire":
                            module.widths[name] = width
                        if take() == ";":
                            break
                    continue
                if word == "assign":
                    left = bits()
                    take()
                    right = bits()
                    take()
                    module.assigns.append((left, right))
                    continue
                cell = word
                instance = take()
                take()
                pins = {}
                while True:
                    token = take()
                    if token == ")":
                        break
                    if token == ".":
                        pin = take()
                        take()
                        pins[pin] = bits() if stream[position] != ")" else []
                        take()
                take()
                module.instances.append((cell, instance, pins))
    return modules


# Flat nets across the hierarchy
class Flat:

    def __init__(self, modules, top):
        self.parent = {}
        self.loads = {}
        self.cells = {}
        self.modules = modules
        self.expand(top, "")

    def find(self, net):
        self.parent.setdefault(net, net)
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)

    def expand(self, name, prefix):
        module = self.modules[name]
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.join(prefix + target, prefix + source)
        for cell, instance, pins in module.instances:
            path = prefix + instance
            if cell in self.modules:
                child = self.modules[cell]
                for pin, nets in pins.items():
                    width = child.widths[pin]
                    if len(nets) != width:
                        raise ValueError(f"{path}.{pin}: {len(nets)} bits for a port of {width}")
                    for index, net in enumerate(nets):
                        inner = pin if width == 1 else f"{pin}[{width - 1 - index}]"
                        self.join(f"{path}/{inner}", prefix + net)
                self.expand(cell, path + "/")
                continue
            self.cells[path] = (cell, {pin: prefix + nets[0] for pin, nets in pins.items() if nets})

    def index(self):
        for path, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                self.loads.setdefault(self.find(net), []).append((path, pin))

    def output(self, path):
        cell, pins = self.cells[path]
        for pin in ("QN", "Y", "Q"):
            if pin in pins:
                return self.find(pins[pin])
        raise ValueError(f"{path} ({cell}) has no output")

    # Find the next scan inputs past buffers and inverters
    def next_links(self, net, target):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net == target:
                found.append(("port", inversions))
            for path, pin in self.loads.get(net, []):
                cell = self.cells[path][0]
                if SCAN_CELL.match(cell) and pin == "SI":
                    found.append((path, inversions))
                elif PASS_CELL.match(cell) and pin == "A":
                    pending.append((self.output(path), inversions + bool(INVERTING.match(cell))))
        return found


# Find the module that no other module instantiates
def find_top(modules):
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    roots = [name for name in modules if name not in used]
    if len(roots) != 1:
        raise ValueError(f"{len(roots)} top modules: {' '.join(roots)}")
    return roots[0]


def trace(flat, chain):
    source = flat.find(f"scan_in[{chain}]")
    target = flat.find(f"scan_out[{chain}]")
    flops = []
    inversions = 0
    net = source
    while True:
        links = flat.next_links(net, target)
        if len(links) != 1:
            names = ", ".join(link[0] for link in links[:4]) or "nothing"
            raise ValueError(f"chain {chain} forks or breaks after {len(flops)} flops: {names}")
        path, count = links[0]
        inversions += count
        if path == "port":
            return flops, inversions
        flops.append(path)
        inversions += 1
        net = flat.output(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", help="top module (default: the module that no other instantiates)")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--table", required=True, help="chain table for the bench")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    print(f"chains: reading {' '.join(options.netlists)}", flush=True)
    try:
        modules = parse(options.netlists)
        top = options.top or find_top(modules)
        flat = Flat(modules, top)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"chains: FAIL  netlist cannot be read: {error!r}")
        return 1

    # The top's scan ports must number the chains asked for
    ports = modules[top].widths.get("scan_in")
    if ports != options.chains:
        print(f"chains: FAIL  {top} has {ports} scan inputs for {options.chains} chains")
        return 1
    flat.index()
    scan_flops = {path for path, (cell, _) in flat.cells.items() if SCAN_CELL.match(cell)}
    print(f"chains: {len(flat.cells)} cells, {len(scan_flops)} scan flops")

    # Follow each chain from its scan input to its scan output
    rows = []
    chained = set()
    failures = 0
    for chain in range(options.chains):
        try:
            flops, inversions = trace(flat, chain)
        except (ValueError, KeyError) as error:
            print(f"chains: FAIL  {error}")
            failures += 1
            rows.append((0, 0))
            continue
        chained.update(flops)
        rows.append((len(flops), inversions % 2))
        print(f"chains: chain {chain}: {len(flops)} flops, {'inverting' if inversions % 2 else 'not inverting'}")

    # Every scan flop must sit on exactly one chain
    left = scan_flops - chained
    if left:
        print(f"chains: FAIL  {len(left)} scan flops on no chain, such as {sorted(left)[0]}")
        failures += 1
    with open(options.table, "w") as handle:
        for length, parity in rows:
            handle.write(f"{length * 2 + parity:08x}\n")
    if failures:
        print(f"chains: FAIL  {failures} faults in {options.chains} chains")
        return 1
    print(f"chains: pass  {options.chains} chains hold all {len(scan_flops)} scan flops, table in {options.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
