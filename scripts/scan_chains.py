#!/usr/bin/env python3
"""Scan chains of a netlist, their shift harness and its verdict."""

import argparse
import random
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK"}
FUNCTIONAL_CLOCKS = re.compile(r"^(core_clk|tx_clk|hclk|rx_clk(_\d+)?)$")
RESETS = re.compile(r"^(core_rst_n|tx_rst_n|hresetn|rx_rst_n(_\d+)?)$")


class TraceError(Exception):
    pass


def identifier(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.loads = {}
        self.parent = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def bits(self, expression):
        """Nets of an expression, most significant first."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            if not expression.endswith("}"):
                raise TraceError(f"{self.name}: unparsed concatenation {expression[:60]}")
            found = []
            for part in split_top_level(expression[1:-1]):
                found.extend(self.bits(part))
            return found
        if re.fullmatch(r"\d*'[bBhHdD][0-9a-fA-FxXzZ_]+", expression):
            return ["const:" + expression]
        if expression.startswith("\\"):
            return [identifier(expression)]
        match = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", expression)
        if match:
            name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        match = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[\s*(\d+)\s*\]", expression)
        if match:
            return [f"{match.group(1)}[{match.group(2)}]"]
        if re.fullmatch(r"[A-Za-z_][\w$]*", expression):
            if expression in self.widths:
                high, low = self.widths[expression]
                step = -1 if high >= low else 1
                return [f"{expression}[{index}]" for index in range(high, low + step, step)]
            return [expression]
        raise TraceError(f"{self.name}: unparsed expression {expression[:60]}")


def split_top_level(text):
    parts, depth, start = [], 0, 0
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
        index += 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


def statements(body):
    """Statements of a module body, split at semicolons outside escaped names."""
    found, start, index = [], 0, 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            while index < len(body) and not body[index].isspace():
                index += 1
            continue
        if char == ";":
            found.append(body[start:index].strip())
            start = index + 1
        index += 1
    return found


def parse(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
            module = Module(match.group(1))
            modules[module.name] = module
            body = statements(match.group(3))
            for statement in body:
                declaration = re.match(r"(input|output|inout|wire)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$",
                                       statement, re.S)
                if declaration:
                    kind = declaration.group(1)
                    for name in split_top_level(declaration.group(4)):
                        name = identifier(name)
                        if declaration.group(2) is not None:
                            module.widths[name] = (int(declaration.group(2)), int(declaration.group(3)))
                        if kind != "wire":
                            module.ports[name] = kind
            for statement in body:
                if re.match(r"(input|output|inout|wire)\b", statement):
                    continue
                assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
                if assign:
                    left, right = module.bits(assign.group(1)), module.bits(assign.group(2))
                    if len(left) != len(right):
                        raise TraceError(f"{module.name}: assign of unequal widths: {statement[:80]}")
                    for first, second in zip(left, right):
                        module.union(first, second)
                    continue
                instance = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
                if not instance:
                    raise TraceError(f"{module.name}: unparsed statement: {statement[:80]}")
                cell, name = instance.group(1), identifier(instance.group(2))
                pins = {}
                for connection in split_top_level(instance.group(3)):
                    pin = re.match(r"\s*\.\s*([A-Za-z_][\w$]*)\s*\((.*)\)\s*$", connection, re.S)
                    if not pin:
                        raise TraceError(f"{module.name}: unparsed connection in {name}: {connection[:80]}")
                    pins[pin.group(1)] = module.bits(pin.group(2))
                module.instances[name] = (cell, pins)
    return modules


def index_loads(modules):
    for module in modules.values():
        for name, (cell, pins) in module.instances.items():
            child = modules.get(cell)
            for pin, nets in pins.items():
                if child is not None:
                    if pin not in child.ports:
                        raise TraceError(f"{module.name}: {name} has no port {pin}")
                    direction = child.ports[pin]
                    high, low = child.widths.get(pin, (0, 0))
                    step = -1 if high >= low else 1
                    indices = list(range(high, low + step, step)) if pin in child.widths else [None]
                    if len(indices) != len(nets):
                        raise TraceError(f"{module.name}: {name}.{pin} joins {len(nets)} nets to {len(indices)} bits")
                    for index, net in zip(indices, nets):
                        bit = pin if index is None else f"{pin}[{index}]"
                        if direction == "input":
                            module.loads.setdefault(module.find(net), []).append((name, bit))
                elif pin not in OUTPUT_PINS:
                    for net in nets:
                        module.loads.setdefault(module.find(net), []).append((name, pin))


def kind_of(cell):
    if cell.startswith("SDFH"):
        return "flop"
    if cell.startswith("SDF"):
        return "other flop"
    if cell.startswith(("BUF", "HB")):
        return "buffer"
    if cell.startswith(("INV", "CKINV")):
        return "inverter"
    return "logic"


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.memo = {}

    def out_port(self, module, net):
        for port, direction in module.ports.items():
            if direction != "output" or not port.startswith("scan_out"):
                continue
            bits = [port] if port not in module.widths else module.bits(port)
            for bit in bits:
                if module.find(bit) == net:
                    return bit
        return None

    def next_stage(self, module, net):
        """The one scan input, child scan input or output port that a net reaches through buffers."""
        found = []
        waiting = [(module.find(net), 0)]
        seen = set()
        while waiting:
            current, polarity = waiting.pop()
            if current in seen:
                continue
            seen.add(current)
            port = self.out_port(module, current)
            if port is not None:
                found.append(("out", port, polarity))
            for instance, pin in module.loads.get(current, []):
                cell, pins = module.instances[instance]
                if cell in self.modules:
                    if pin.startswith("scan_in"):
                        found.append(("child", (instance, pin), polarity))
                    continue
                kind = kind_of(cell)
                if kind == "flop" and pin == "SI":
                    found.append(("flop", instance, polarity))
                elif kind == "other flop" and pin == "SI":
                    raise TraceError(f"{module.name}: {instance} is a {cell}, which this harness does not shift")
                elif kind in ("buffer", "inverter") and pin == "A":
                    output = pins.get("Y")
                    if output:
                        waiting.append((module.find(output[0]), polarity ^ (kind == "inverter")))
        if len(found) != 1:
            places = ", ".join(f"{kind} {where}" for kind, where, _ in found) or "nothing"
            raise TraceError(f"{module.name}: net {net} reaches {places}")
        return found[0]

    def trace(self, module_name, port_bit):
        """Flops, inversions and output port of the chain that starts at an input port bit."""
        key = (module_name, port_bit)
        if key in self.memo:
            return self.memo[key]
        module = self.modules[module_name]
        net = module.find(port_bit)
        flops, polarity = 0, 0
        for _ in range(1000000):
            kind, where, flipped = self.next_stage(module, net)
            polarity ^= flipped
            if kind == "out":
                self.memo[key] = (flops, polarity, where)
                return self.memo[key]
            if kind == "flop":
                flops += 1
                polarity ^= 1
                output = module.instances[where][1].get("QN")
                if not output:
                    raise TraceError(f"{module.name}: scan flop {where} drives nothing")
                net = output[0]
            else:
                instance, pin = where
                cell, pins = module.instances[instance]
                inner, inner_polarity, inner_out = self.trace(cell, pin)
                flops += inner
                polarity ^= inner_polarity
                name, index = re.fullmatch(r"(\w+)\[(\d+)\]", inner_out).groups()
                child = self.modules[cell]
                high, low = child.widths[name]
                position = high - int(index) if high >= low else int(index) - high
                net = pins[name][position]
        raise TraceError(f"{module.name}: chain from {port_bit} does not end")


def harness(arguments):
    modules = parse(arguments.netlist)
    if arguments.top not in modules:
        print(f"FAIL read: no module {arguments.top} in {' '.join(arguments.netlist)}")
        return 1
    index_loads(modules)
    top = modules[arguments.top]
    for port in ("scan_in", "scan_out", "scan_clk", "scan_en", "test_mode"):
        if port not in top.ports:
            print(f"FAIL read: {arguments.top} has no port {port}")
            return 1
    high, low = top.widths.get("scan_in", (0, 0))
    chains = list(range(min(high, low), max(high, low) + 1))
    print(f"scan_chains: {arguments.top}: {len(top.instances)} instances, {len(chains)} scan inputs")

    # Trace each chain for the length and polarity that the shift must show
    tracer = Tracer(modules)
    rows = []
    for chain in chains:
        try:
            flops, polarity, out = tracer.trace(arguments.top, f"scan_in[{chain}]")
            out_index = int(re.fullmatch(r"scan_out\[(\d+)\]", out).group(1))
            rows.append((chain, flops, polarity, out_index, "traced"))
            print(f"scan_chains: chain {chain}: {flops} flops to scan_out[{out_index}], "
                  f"{'inverted' if polarity else 'true'}")
        except (TraceError, AttributeError) as error:
            rows.append((chain, -1, -1, chain, f"untraced: {error}"))
            print(f"scan_chains: chain {chain}: not traced: {error}")
    longest = max([row[1] for row in rows] + [1])

    # Draw a pattern longer than every chain, and shift until all of it is out
    length = longest + 64
    cycles = length + longest + 8
    generator = random.Random(arguments.seed)
    patterns = {chain: [generator.randint(0, 1) for _ in range(length)] for chain in chains}
    width = max(high, low) + 1
    with open(f"{arguments.out}/stimulus.mem", "w") as handle:
        for cycle in range(cycles):
            word = ["0"] * width
            for chain in chains:
                if cycle < length:
                    word[width - 1 - chain] = str(patterns[chain][cycle])
            handle.write("".join(word) + "\n")
    with open(f"{arguments.out}/chains.tsv", "w") as handle:
        handle.write(f"# pattern {length} cycles {cycles}\n")
        for chain, flops, polarity, out_index, status in rows:
            pattern = "".join(map(str, patterns[chain]))
            handle.write(f"{chain}\t{flops}\t{polarity}\t{out_index}\t{status}\t{pattern}\n")
    with open(f"{arguments.out}/cells.txt", "w") as handle:
        used = set()
        for module in modules.values():
            used.update(cell for cell, _ in module.instances.values() if cell not in modules)
        handle.write("\n".join(sorted(used)) + "\n")

    # Write the harness, which shifts with scan_en and test_mode at 1 and the functional clocks low
    lines = ["// Scan shift harness", "`timescale 1ns / 1ps", "", "module scan_shift_harness;", ""]
    connections = []
    for port, direction in top.ports.items():
        declared = f"[{top.widths[port][0]}:{top.widths[port][1]}] " if port in top.widths else ""
        if direction == "input":
            if port == "scan_in":
                value = ""
            elif port in ("test_mode", "scan_en"):
                value = " = '1"
            else:
                value = " = '0"
            lines.append(f"  logic {declared}{port}{value};")
        else:
            lines.append(f"  wire {declared}{port};")
        connections.append(f".{port}({port})")
    lines += [
        "",
        f"  {arguments.top} dut ({', '.join(connections)});",
        "",
        f"  logic [{width - 1}:0] stimulus [0:{cycles - 1}];",
        "  integer response;",
        "",
        "  initial begin",
        '    $readmemb("stimulus.mem", stimulus);',
        '    response = $fopen("response.txt", "w");',
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      scan_in = stimulus[cycle];",
        "      #4;",
        '      $fwrite(response, "%b\\n", scan_out);',
        "      #1 scan_clk = 1'b1;",
        "      #5 scan_clk = 1'b0;",
        "      if (cycle % 500 == 499) begin",
        f'        $display("scan_shift: %0d of {cycles} shifts", cycle + 1);',
        "      end",
        "    end",
        "    $fclose(response);",
        '    $display("scan_shift: done");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    held = [port for port in top.ports if FUNCTIONAL_CLOCKS.match(port) or RESETS.match(port)]
    print(f"scan_chains: held low: {' '.join(held)}")
    with open(f"{arguments.out}/harness.sv", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"scan_chains: pattern of {length} bits a chain, {cycles} shifts, harness in {arguments.out}")
    return 0


def check(arguments):
    try:
        with open(f"{arguments.out}/chains.tsv") as handle:
            header = handle.readline()
            rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
        with open(f"{arguments.out}/response.txt") as handle:
            responses = [line.strip() for line in handle if line.strip()]
    except OSError as error:
        print(f"FAIL read: {error.filename}: {error.strerror}")
        return 1
    cycles = int(re.search(r"cycles (\d+)", header).group(1))
    if len(responses) != cycles:
        print(f"FAIL read: {len(responses)} of {cycles} shifts in response.txt, so the simulation stopped early")
        return 1
    width = len(responses[0])
    failures = 0
    for chain, flops, polarity, out_index, status, pattern in rows:
        chain, flops, polarity, out_index = int(chain), int(flops), int(polarity), int(out_index)
        seen = "".join(response[width - 1 - out_index] for response in responses)
        inverted = pattern.translate(str.maketrans("01", "10"))
        found = [(seen.find(pattern), 0), (seen.find(inverted), 1)]
        found = [(delay, flipped) for delay, flipped in found if delay >= 0]
        name = f"{arguments.level}/chain{chain}"
        if not found:
            stuck = "".join(sorted(set(seen[-len(pattern):])))
            print(f"FAIL {name}: the pattern never reached scan_out[{out_index}] (it showed only {stuck!r} at the end)"
                  + ("" if status == "traced" else f"; {status}"))
            failures += 1
            continue
        delay, flipped = found[0]
        shown = f"{len(pattern)} bits arrived after {delay} shifts, {'inverted' if flipped else 'true'}"
        if status != "traced":
            print(f"FAIL {name}: {shown}, but the chain could not be traced ({status})")
            failures += 1
        elif delay != flops or flipped != polarity:
            print(f"FAIL {name}: {shown}; the netlist holds {flops} flops, "
                  f"{'inverted' if polarity else 'true'}")
            failures += 1
        else:
            print(f"PASS {name}: {shown}, as its {flops} flops give")
    if failures:
        print(f"scan_chains: FAIL ({failures} of {len(rows)} chains) at {arguments.level}")
        return 1
    print(f"scan_chains: PASS, {len(rows)} chains at {arguments.level}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("harness")
    write.add_argument("--top", required=True)
    write.add_argument("--out", required=True)
    write.add_argument("--seed", type=int, default=1)
    write.add_argument("netlist", nargs="+")
    judge = commands.add_parser("check")
    judge.add_argument("--level", required=True)
    judge.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        return harness(arguments) if arguments.command == "harness" else check(arguments)
    except TraceError as error:
        print(f"FAIL read: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
