#!/usr/bin/env python3
"""Register depth from processor outputs to trace lanes."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import expand, parse_netlist  # noqa: E402

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "rd_out"}
MAX_DEPTH = 20


def is_register(cell):
    return re.match(r"^(DFF|SDF|ASYNC_DFF|fakeram)", cell) is not None


def is_clock_only(cell):
    return cell.startswith("ICG")


def depths(modules, name, source, sink, blocks):
    """Map each sink bit to {depth: bitset of source bits that reach it}."""
    module = modules[name]
    sources = expand(source, module.ranges)
    sinks = set(expand(sink, module.ranges))
    loads = {}
    for instance, (cell, pins) in module.instances.items():
        for pin, bits in pins.items():
            if pin in OUTPUT_PINS and cell not in modules:
                continue
            for index, bit in enumerate(bits):
                loads.setdefault(bit, []).append((instance, pin, index))

    reached = {}
    todo = [(bit, 0, 1 << index) for index, bit in enumerate(reversed(sources))]
    while todo:
        net, depth, bits = todo.pop()
        if depth > MAX_DEPTH:
            raise SystemExit(f"lane latency: {name}: a path from {source} passes more than {MAX_DEPTH} registers")
        known = reached.setdefault(net, {})
        new = bits & ~known.get(depth, 0)
        if not new:
            continue
        known[depth] = known.get(depth, 0) | new
        for instance, pin, index in loads.get(net, []):
            cell, pins = module.instances[instance]
            if cell in modules:
                # Step through a block by its own depths
                if pin != blocks[cell]["input"]:
                    continue
                width = len(pins[pin])
                for out_index, step in blocks[cell]["map"].get(width - 1 - index, ()):
                    out_bits = pins[blocks[cell]["output"]]
                    todo.append((out_bits[len(out_bits) - 1 - out_index], depth + step, new))
                continue
            if is_clock_only(cell) or pin in ("CLK", "SI", "SE"):
                continue
            step = 1 if is_register(cell) else 0
            for out_pin, out_bits in pins.items():
                if out_pin in OUTPUT_PINS:
                    for out in out_bits:
                        todo.append((out, depth + step, new))
    return {bit: reached.get(bit, {}) for bit in sinks}, len(sources)


def bit_index(bit):
    return int(re.search(r"\[(\d+)\]$", bit).group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", help="hardened block inside the top, traced on its own first")
    parser.add_argument("--lanes-per-block", type=int, default=64)
    parser.add_argument("--inputs-per-block", type=int, default=256)
    parser.add_argument("--expect", type=int, required=True, help="registers on every path")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = parse_netlist(args.netlists)
    blocks = {}
    if args.block:
        block_sinks, inputs = depths(modules, args.block, "proc_data", "trace_lane", {})
        by_input = {}
        for bit, found in block_sinks.items():
            for depth, bits in found.items():
                for index in range(inputs):
                    if bits >> index & 1:
                        by_input.setdefault(index, []).append((bit_index(bit), depth))
        steps = sorted({depth for found in block_sinks.values() for depth in found})
        print(f"lane latency: {args.block}: {len(block_sinks)} lanes, registers from proc_data: {steps}")
        blocks[args.block] = {"input": "proc_data", "output": "trace_lane", "map": by_input}

    print(f"lane latency: tracing {args.top}")
    sinks, inputs = depths(modules, args.top, "proc_data", "trace_lane", blocks)
    failures = 0
    counts = {}
    for bit in sorted(sinks, key=bit_index):
        lane = bit_index(bit)
        found = sinks[bit]
        block = lane // args.lanes_per_block
        first = block * args.inputs_per_block
        wanted = ((1 << args.inputs_per_block) - 1) << first
        seen = 0
        for bits in found.values():
            seen |= bits
        steps = sorted(found)
        counts[tuple(steps)] = counts.get(tuple(steps), 0) + 1
        if steps != [args.expect] or seen != wanted:
            if failures < 10:
                sources = bin(seen).count("1")
                stray = bin(seen & ~wanted).count("1")
                print(f"lane latency: FAIL  {bit}: registers {steps}, {sources} inputs reach it, {stray} from another tile")
            failures += 1
    for steps, count in sorted(counts.items()):
        print(f"lane latency: {count} lanes at {list(steps)} registers from proc_data")
    if failures or not sinks:
        print(f"lane latency: {failures} of {len(sinks)} lanes fail, expected {args.expect} registers from each of "
              f"their tile's {args.inputs_per_block} inputs")
        return 1
    print(f"lane latency: all {len(sinks)} lanes at {args.expect} registers from each of their tile's "
          f"{args.inputs_per_block} inputs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
