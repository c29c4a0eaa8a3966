#!/usr/bin/env python3
"""Scan chain tracer for gate-level netlists."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.directions = {}
        self.instances = {}


def expand(name, ranges):
    if name in ranges:
        high, low = ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def parse_expression(tokens, position, ranges):
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position, ranges)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if token == ")":
        return [], position
    if "'" in token:
        return [f"const:{token}"], position + 1
    name = token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        if tokens[position + 2] == ":":
            high, low = int(tokens[position + 1]), int(tokens[position + 3])
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)], position + 5
        return [f"{name}[{tokens[position + 1]}]"], position + 3
    return expand(name, ranges), position


def parse_netlist(paths):
    modules = {}
    for path in paths:
        with open(path) as stream:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", stream.read(), flags=re.S)
        tokens = TOKEN.findall(text)
        position = 0
        module = None
        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                module = Module(tokens[position + 1])
                modules[module.name] = module
                while tokens[position] != ";":
                    position += 1
                position += 1
            elif token == "endmodule":
                module = None
                position += 1
            elif module is None:
                position += 1
            elif token in ("input", "output", "inout", "wire"):
                position += 1
                bus = None
                if tokens[position] == "[":
                    bus = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        if bus:
                            module.ranges[tokens[position]] = bus
                        if token != "wire":
                            module.directions[tokens[position]] = token
                    position += 1
                position += 1
            elif token == "assign":
                raise SystemExit(f"scan chains: {path} has assign statements, which the tracer does not follow")
            else:
                cell, instance = token, tokens[position + 1]
                position += 2
                if tokens[position] != "(":
                    raise SystemExit(f"scan chains: cannot read instance {instance} of {cell} in {path}")
                position += 1
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    pin = tokens[position + 1]
                    bits, position = parse_expression(tokens, position + 3, module.ranges)
                    pins[pin] = bits
                    position += 1
                module.instances[instance] = (cell, pins)
                position += 2
    return modules


def is_buffer(cell):
    return re.match(r"^(BUF|HB|INV)", cell) is not None


def is_scan_flop(cell):
    return cell.startswith("SDFH")


def is_lockup(cell):
    return cell.startswith("DLL")


def trace_module(modules, name, chains):
    module = modules[name]
    loads = {}
    for instance, (cell, pins) in module.instances.items():
        for pin, bits in pins.items():
            for index, bit in enumerate(bits):
                loads.setdefault(bit, []).append((instance, pin, index))
    output_bits = set(expand("scan_out", module.ranges))

    sub_chains = {}
    for instance, (cell, pins) in module.instances.items():
        if cell in modules and cell not in sub_chains:
            sub_chains[cell] = trace_module(modules, cell, chains)

    # Walk each chain through buffers and inverters to its next scan element
    def sinks(bit, parity):
        found = []
        todo = [(bit, parity)]
        seen = set()
        while todo:
            current, current_parity = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in output_bits:
                found.append(("port", current, current_parity))
            for instance, pin, index in loads.get(current, []):
                cell, pins = module.instances[instance]
                if is_buffer(cell) and pin == "A":
                    inverts = 1 if cell.startswith("INV") else 0
                    for out in pins.get("Y", []):
                        todo.append((out, current_parity ^ inverts))
                elif is_scan_flop(cell) and pin == "SI":
                    found.append(("flop", instance, current_parity))
                elif is_lockup(cell) and pin == "D":
                    found.append(("latch", instance, current_parity))
                elif cell in modules and pin == "scan_in":
                    width = len(pins[pin])
                    found.append(("block", (instance, width - 1 - index), current_parity))
        return found

    result = []
    chained = set()
    for chain in range(chains):
        bit = f"scan_in[{chain}]"
        parity = 0
        length = 0
        latches = 0
        path = []
        broken = None
        while True:
            found = sinks(bit, parity)
            if len(found) != 1:
                broken = f"{len(found)} scan sinks after {length} flops on net {bit}"
                break
            kind, element, parity = found[0]
            if kind == "port":
                if element != f"scan_out[{chain}]":
                    broken = f"chain ends at {element}"
                break
            if kind == "flop":
                if element in chained:
                    broken = f"{element} is in two chains"
                    break
                chained.add(element)
                length += 1
                parity ^= 1
                bit = module.instances[element][1]["QN"][0]
                path.append("flop")
            elif kind == "latch":
                bit = module.instances[element][1]["Q"][0]
                latches += 1
                path.append("latch")
            else:
                instance, index = element
                cell, pins = module.instances[instance]
                if index != chain:
                    broken = f"chain enters {instance}/scan_in[{index}]"
                    break
                inner = sub_chains[cell][chain]
                if inner["broken"]:
                    broken = f"{instance}: {inner['broken']}"
                    break
                length += inner["length"]
                latches += inner["latches"]
                parity ^= inner["parity"]
                scan_out = pins["scan_out"]
                bit = scan_out[len(scan_out) - 1 - chain]
                path.append(instance)
        result.append({"chain": chain, "length": length, "parity": parity, "latches": latches, "path": path,
                       "broken": broken})
    flops = [instance for instance, (cell, pins) in module.instances.items() if is_scan_flop(cell)]
    loose = len(flops) - len(chained)
    for entry in result:
        entry["loose"] = loose
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plusargs", help="file that takes the bench's chain plusargs")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = parse_netlist(args.netlists)
    if args.top not in modules:
        print(f"scan chains: no module {args.top}")
        return 1
    chains = trace_module(modules, args.top, args.chains)
    failures = 0
    for entry in chains:
        blocks = [element for element in entry["path"] if element not in ("flop", "latch")]
        if entry["broken"]:
            print(f"scan chains: FAIL  chain {entry['chain']} broken: {entry['broken']}")
            failures += 1
            continue
        through = f", through {' '.join(blocks)}" if blocks else ""
        print(f"scan chains: chain {entry['chain']} has {entry['length']} flops, {entry['latches']} lockup latches"
              f"{through}, {'inverting' if entry['parity'] else 'non-inverting'}")
    loose = chains[0]["loose"]
    if loose:
        print(f"scan chains: FAIL  {loose} scan flops of {args.top} outside every chain")
        failures += 1
    if failures:
        return 1
    if args.plusargs:
        with open(args.plusargs, "w") as stream:
            for entry in chains:
                stream.write(f"+length{entry['chain']}={entry['length']} +invert{entry['chain']}={entry['parity']}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
