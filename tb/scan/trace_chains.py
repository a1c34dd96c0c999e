#!/usr/bin/env python3
# Scan chain tracer

import argparse
import glob
import json
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)
CONSTANT = re.compile(r"\d+'[bBhHdD]")


class TraceError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}

    def port_bits(self, name):
        bounds = self.ranges.get(name)
        if bounds is None:
            return [name]
        high, low = bounds
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def tokens_of(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token[1:] if token.startswith("\\") else token


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token in ("endmodule", "endcelldefine"):
            if statement:
                yield statement
            yield [token]
            statement = []
        else:
            statement.append(token)


def parse_range(tokens, position):
    if position < len(tokens) and tokens[position] == "[":
        high = int(tokens[position + 1])
        low = int(tokens[position + 3])
        return (high, low), position + 5
    return None, position


def parse_expression(module, tokens, position):
    # Return the bits of one connection, most significant first
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(module, tokens, position)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if CONSTANT.match(token):
        width = int(token.split("'")[0])
        digits = token.split("'")[1][1:].replace("_", "")
        radix = {"b": 2, "h": 16, "d": 10}[token.split("'")[1][0].lower()]
        value = int(digits, radix) if not re.search("[xXzZ]", digits) else None
        return [f"const:{'x' if value is None else (value >> bit) & 1}"
                for bit in range(width - 1, -1, -1)], position + 1
    if position + 1 < len(tokens) and tokens[position + 1] == "[":
        if tokens[position + 3] == ":":
            high, low = int(tokens[position + 2]), int(tokens[position + 4])
            step = -1 if high >= low else 1
            return [f"{token}[{index}]" for index in range(high, low + step, step)], position + 6
        return [f"{token}[{tokens[position + 2]}]"], position + 4
    return module.port_bits(token), position + 1


def parse_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        module = None
        for statement in split_statements(tokens_of(text)):
            if not statement:
                continue
            keyword = statement[0]
            if keyword == "module":
                module = Module(statement[1])
                modules[module.name] = module
            elif keyword == "endmodule":
                module = None
            elif module is None:
                continue
            elif keyword in ("input", "output", "inout", "wire"):
                bounds, position = parse_range(statement, 1)
                for name in statement[position:]:
                    if name == ",":
                        continue
                    if bounds is not None:
                        module.ranges[name] = bounds
                    if keyword != "wire":
                        module.directions[name] = keyword
            elif keyword == "assign":
                equals = statement.index("=")
                left, _ = parse_expression(module, statement[1:equals], 0)
                right, _ = parse_expression(module, statement, equals + 1)
                for target, source in zip(left, right):
                    module.aliases[target] = source
            elif len(statement) > 2 and statement[2] == "(":
                pins = {}
                position = 3
                while position < len(statement) and statement[position] == ".":
                    pin = statement[position + 1]
                    position += 3
                    if statement[position] == ")":
                        bits = []
                    else:
                        bits, position = parse_expression(module, statement, position)
                    pins[pin] = bits
                    position += 1
                    if position < len(statement) and statement[position] == ",":
                        position += 1
                module.instances[statement[1]] = (keyword, pins)
    return modules


def read_lef_outputs(paths):
    outputs = {}
    macro = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    return outputs


class Tracer:
    def __init__(self, modules, lef_outputs, scan_in, scan_out):
        self.modules = modules
        self.lef_outputs = lef_outputs
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.drivers = {}
        self.traced = {}

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for instance, (cell, pins) in module.instances.items():
            if cell in self.modules:
                child = self.modules[cell]
                outputs = {name for name, kind in child.directions.items() if kind == "output"}
            else:
                outputs = self.lef_outputs.get(cell, set())
            for pin, bits in pins.items():
                if pin not in outputs:
                    continue
                width = len(bits)
                for offset, net in enumerate(bits):
                    key = pin if width == 1 and cell not in self.modules else self.pin_bit(cell, pin, width, offset)
                    if net in drivers:
                        raise TraceError(f"{module.name}: net {net} has two drivers")
                    drivers[net] = (instance, key)
        self.drivers[module.name] = drivers
        return drivers

    def pin_bit(self, cell, pin, width, offset):
        child = self.modules.get(cell)
        if child is None or pin not in child.ranges:
            return pin
        return child.port_bits(pin)[offset]

    def pin_net(self, module, instance, pin_bit):
        cell, pins = module.instances[instance]
        name = pin_bit.split("[")[0]
        bits = pins.get(name, [])
        if cell in self.modules and name in self.modules[cell].ranges:
            index = self.modules[cell].port_bits(name).index(pin_bit)
            return bits[index] if index < len(bits) else None
        return bits[0] if bits else None

    def scan_flops(self, module):
        return [name for name, (cell, _) in module.instances.items() if cell.startswith("SDF")]

    def plain_flops(self, module):
        return [name for name, (cell, _) in module.instances.items()
                if re.match(r"^(DFF|DHL|DLL)", cell)]

    def trace(self, module_name, out_bit):
        # Follow one scan_out bit back through SI pins to the scan_in bit that feeds it
        key = (module_name, out_bit)
        if key in self.traced:
            return self.traced[key]
        module = self.modules[module_name]
        drivers = self.driver_map(module)
        flops = []
        inverted = False
        net = out_bit
        seen = set()
        while True:
            if net in seen:
                raise TraceError(f"{module_name}: {out_bit} runs into a loop at {net}")
            seen.add(net)
            if net.startswith("const:"):
                raise TraceError(f"{module_name}: {out_bit} is tied to {net[6:]}")
            base = net.split("[")[0]
            if module.directions.get(base) == "input":
                if base != self.scan_in:
                    raise TraceError(f"{module_name}: {out_bit} is driven from the input {net}")
                break
            if net in module.aliases:
                net = module.aliases[net]
                continue
            if net not in drivers:
                raise TraceError(f"{module_name}: {out_bit} reaches the undriven net {net}")
            instance, pin = drivers[net]
            cell, _ = module.instances[instance]
            if cell in self.modules:
                start, inner, inner_inverted = self.trace(cell, pin)
                flops.extend(f"{instance}/{flop}" for flop in inner)
                inverted ^= inner_inverted
                net = self.pin_net(module, instance, start)
            elif cell.startswith("SDF"):
                flops.append(instance)
                inverted ^= pin == "QN"
                net = self.pin_net(module, instance, "SI")
            elif cell.startswith("TIE"):
                raise TraceError(f"{module_name}: {out_bit} is tied off by {cell} {instance}")
            elif re.match(r"^(BUF|HB)", cell):
                net = self.pin_net(module, instance, "A")
            elif cell.startswith("INV"):
                inverted = not inverted
                net = self.pin_net(module, instance, "A")
            else:
                raise TraceError(f"{module_name}: {out_bit} passes {cell} {instance} at {net}")
            if net is None:
                raise TraceError(f"{module_name}: {out_bit} reaches an open pin of {instance}")
        flops.reverse()
        result = (net, flops, inverted)
        self.traced[key] = result
        return result

    def total_scan_flops(self, module_name):
        module = self.modules[module_name]
        total = len(self.scan_flops(module))
        for cell, _ in module.instances.values():
            if cell in self.modules:
                total += self.total_scan_flops(cell)
        return total


def bit_index(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="module whose chains are traced")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF files or globs for pin directions")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--table", help="chain table for the testbench ($readmemh)")
    parser.add_argument("--report", help="chains as JSON")
    arguments = parser.parse_args()

    lefs = sorted({path for pattern in arguments.lef for path in glob.glob(pattern)})
    print(f"Reading {len(arguments.netlist)} netlists and {len(lefs)} LEF files")
    modules = parse_netlists(arguments.netlist)
    if arguments.top not in modules:
        raise SystemExit(f"TRACE FAIL: no module {arguments.top} in {arguments.netlist}")
    tracer = Tracer(modules, read_lef_outputs(lefs), arguments.scan_in, arguments.scan_out)
    top = modules[arguments.top]
    outputs = top.port_bits(arguments.scan_out)
    inputs = top.port_bits(arguments.scan_in)
    print(f"{arguments.top}: {len(inputs)} {arguments.scan_in} and {len(outputs)} {arguments.scan_out} bits")

    chains = []
    failures = []
    for out_bit in sorted(outputs, key=bit_index):
        try:
            start, flops, inverted = tracer.trace(arguments.top, out_bit)
        except TraceError as error:
            failures.append(str(error))
            print(f"  {out_bit}: {error}")
            continue
        chains.append({"scan_out": bit_index(out_bit), "scan_in": bit_index(start), "length": len(flops),
                       "inverting": inverted, "first": flops[0] if flops else None,
                       "last": flops[-1] if flops else None, "flops": flops})
        print(f"  {start} -> {out_bit}: {len(flops)} flops, {'inverting' if inverted else 'not inverting'}")

    # Check that the chains hold every scan flop exactly once
    on_chains = [flop for chain in chains for flop in chain["flops"]]
    total = tracer.total_scan_flops(arguments.top)
    repeated = len(on_chains) - len(set(on_chains))
    sources = [chain["scan_in"] for chain in chains]
    plain = tracer.plain_flops(top)
    for module in modules.values():
        if module.name != arguments.top:
            plain += [f"{module.name}/{flop}" for flop in tracer.plain_flops(module)]
    print(f"{len(on_chains)} flops on chains, {total} scan flops in the netlist, "
          f"{len(plain)} flops without scan {plain[:4]}")
    if repeated:
        failures.append(f"{repeated} flops sit on more than one chain")
    if len(set(on_chains)) != total:
        failures.append(f"{total - len(set(on_chains))} scan flops are on no chain")
    if len(set(sources)) != len(sources):
        failures.append("two chains start at the same scan input")
    if any(chain["length"] == 0 for chain in chains):
        failures.append("a chain holds no flop")

    if arguments.table:
        os.makedirs(os.path.dirname(arguments.table) or ".", exist_ok=True)
        with open(arguments.table, "w") as handle:
            for chain in chains:
                handle.write(f"{chain['scan_out']:08x} {chain['scan_in']:08x} {chain['length']:08x} "
                             f"{int(chain['inverting']):08x}\n")
    if arguments.report:
        os.makedirs(os.path.dirname(arguments.report) or ".", exist_ok=True)
        with open(arguments.report, "w") as handle:
            json.dump({"top": arguments.top, "netlists": arguments.netlist, "scan_flops": total,
                       "plain_flops": plain, "failures": failures,
                       "chains": [{key: value for key, value in chain.items() if key != "flops"}
                                  for chain in chains]}, handle, indent=2)
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"TRACE {'FAIL' if failures else 'PASS'}: {len(chains)} of {len(outputs)} chains traced")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
