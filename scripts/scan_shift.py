#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
CONSTANT = re.compile(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)$")


class NetlistError(Exception):
    pass


# PARSING

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def constant_bits(token):
    match = CONSTANT.match(token)
    width = int(match.group(1) or 32)
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        raise NetlistError("unknown constant %s in a connection" % token)
    value = int(digits, base)
    return ["1'b%d" % ((value >> bit) & 1) for bit in reversed(range(width))]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


def parse_range(tokens, position):
    if tokens[position] != "[":
        return None, position
    close = tokens.index("]", position)
    inner = tokens[position + 1:close]
    colon = inner.index(":")
    try:
        return (int("".join(inner[:colon])), int("".join(inner[colon + 1:]))), close + 1
    except ValueError:
        # A parameterised range, as in macro models, where only directions are read.
        return None, close + 1


def expression_bits(module, tokens):
    """Bits of a connection or assign expression, most significant first."""
    bits = []
    position = 0
    if tokens and tokens[0] == "{":
        tokens = tokens[1:-1]
    while position < len(tokens):
        token = tokens[position]
        if token == ",":
            position += 1
            continue
        if CONSTANT.match(token):
            bits.extend(constant_bits(token))
            position += 1
            continue
        name = token[1:] if token.startswith("\\") else token
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            close = tokens.index("]", position)
            inner = tokens[position + 1:close]
            position = close + 1
            if ":" in inner:
                colon = inner.index(":")
                msb = int("".join(inner[:colon]))
                lsb = int("".join(inner[colon + 1:]))
                step = -1 if msb >= lsb else 1
                bits.extend("%s[%d]" % (name, index) for index in range(msb, lsb + step, step))
            else:
                bits.append("%s[%d]" % (name, int("".join(inner))))
        else:
            bits.extend(module.bits(name))
    return bits


def parse_modules(text, interface_only=False):
    tokens = TOKEN.findall(strip_comments(text))
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        end = tokens.index("endmodule", position)
        module = parse_module(tokens[position + 1:end], interface_only)
        modules[module.name] = module
        position = end + 1
    return modules


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)


def parse_module(tokens, interface_only=False):
    name = tokens[0].lstrip("\\")
    module = Module(name)
    header_end = tokens.index(";")
    header = tokens[1:header_end]
    body = list(split_statements(tokens[header_end + 1:]))
    if "input" in header or "output" in header:
        body = [list(group) for group in ansi_declarations(header)] + body
    else:
        module.ports = [token.lstrip("\\") for token in header if token not in "(),"]
    for statement in body:
        if not statement:
            continue
        keyword = statement[0]
        if keyword in ("input", "output", "inout", "wire", "logic", "reg", "tri", "supply0", "supply1"):
            declare(module, statement)
        elif interface_only:
            continue
        elif keyword == "assign":
            equals = statement.index("=")
            left = expression_bits(module, statement[1:equals])
            right = expression_bits(module, statement[equals + 1:])
            if len(left) != len(right):
                right = right[-len(left):] if len(right) > len(left) else ["1'b0"] * (len(left) - len(right)) + right
            module.assigns.extend(zip(left, right))
        elif keyword in ("timeunit", "timeprecision", "specify", "parameter", "localparam"):
            continue
        else:
            module.instances.append(parse_instance(statement))
    return module


def ansi_declarations(header):
    prefix = []
    in_range = False
    for token in header[1:-1]:
        if token in ("input", "output", "inout"):
            prefix = [token]
        elif token == "[" or in_range:
            prefix.append(token)
            in_range = token != "]"
        elif token in ("wire", "logic", "reg", "signed"):
            prefix.append(token)
        elif token != ",":
            yield prefix + [token]


def declare(module, statement):
    keyword = statement[0]
    position = 1
    while position < len(statement) and statement[position] in ("wire", "logic", "reg", "signed"):
        position += 1
    width, position = parse_range(statement, position) if position < len(statement) else (None, position)
    for token in statement[position:]:
        if token in (",",):
            continue
        name = token.lstrip("\\")
        if width:
            module.ranges[name] = width
        if keyword in ("input", "output", "inout"):
            module.directions[name] = keyword
            if name not in module.ports:
                module.ports.append(name)


def parse_instance(statement):
    cell = statement[0].lstrip("\\")
    position = 1
    if statement[position] == "#":
        depth = 0
        while True:
            token = statement[position]
            depth += token == "("
            depth -= token == ")"
            position += 1
            if depth == 0 and token == ")":
                break
    name = statement[position].lstrip("\\")
    position += 1
    if statement[position] == "[":
        position = statement.index("]", position) + 1
    connections = {}
    inner = statement[position + 1:-1]
    index = 0
    while index < len(inner):
        if inner[index] == ".":
            pin = inner[index + 1].lstrip("\\")
            depth = 0
            start = index + 2
            end = start
            while True:
                depth += inner[end] == "("
                depth -= inner[end] == ")"
                if depth == 0:
                    break
                end += 1
            connections[pin] = inner[start + 1:end]
            index = end + 1
        else:
            index += 1
    return cell, name, connections


# FLATTENING

class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, node):
        self.parent.setdefault(node, node)
        root = node
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[node] != root:
            self.parent[node], node = root, self.parent[node]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first


def global_bit(path, bit):
    return bit if bit.startswith("1'b") else path + bit


def flatten(modules, cells, top):
    nets = Nets()
    leaves = []

    def walk(module, path):
        for left, right in module.assigns:
            nets.join(global_bit(path, left), global_bit(path, right))
        for cell, name, connections in module.instances:
            child_path = "%s%s/" % (path, name)
            if cell in modules:
                child = modules[cell]
                for pin, expression in connections.items():
                    outer = expression_bits(module, expression)
                    inner = child.bits(pin)
                    for outer_bit, inner_bit in zip(reversed(outer), reversed(inner)):
                        nets.join(global_bit(path, outer_bit), child_path + inner_bit)
                walk(child, child_path)
            elif cell in cells:
                pins = {}
                for pin, expression in connections.items():
                    bits = expression_bits(module, expression)
                    if len(bits) == 1:
                        pins[pin] = global_bit(path, bits[0])
                leaves.append((cell, path + name, pins))
            else:
                raise NetlistError("no netlist or cell model for %s (instance %s%s)" % (cell, path, name))

    walk(modules[top], "")
    return nets, leaves


def read_cell_directions(paths):
    cells = {}
    for path in paths:
        for name, module in parse_modules(Path(path).read_text(errors="replace"), interface_only=True).items():
            cells[name] = module.directions
    return cells


# TRACING

def trace(modules, cells, top, options):
    nets, leaves = flatten(modules, cells, top)
    flop = re.compile(options.flop_cells)
    inverter = re.compile(options.inverter_cells)
    buffer = re.compile(options.buffer_cells)
    spare = re.compile(options.spare_cells)

    loads = {}
    flops = []
    for cell, name, pins in leaves:
        directions = cells[cell]
        for pin, net in pins.items():
            if directions.get(pin) == "input":
                loads.setdefault(nets.find(net), []).append((cell, name, pin, pins))
        if flop.match(cell) and not spare.search(name):
            flops.append(name)

    top_module = modules[top]
    scan_in = top_module.bits(options.scan_in)
    scan_out = top_module.bits(options.scan_out)
    out_nets = {nets.find(bit): bit for bit in scan_out}

    def next_stage(net, chain_end):
        """The one scan input or chain end reached from net through buffers and inverters."""
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, polarity = frontier.pop()
            root = nets.find(current)
            if root in seen:
                continue
            seen.add(root)
            if out_nets.get(root) == chain_end:
                found.append(("end", None, polarity))
            for cell, name, pin, pins in loads.get(root, []):
                if pin == options.scan_pin and flop.match(cell):
                    found.append(("flop", (cell, name, pins), polarity))
                elif (inverter.match(cell) or buffer.match(cell)) and options.cell_output in pins:
                    frontier.append((pins[options.cell_output], polarity ^ bool(inverter.match(cell))))
        return found

    chains = []
    on_chain = set()
    for index, (start, end) in enumerate(zip(reversed(scan_in), reversed(scan_out))):
        net = start
        polarity = 0
        length = 0
        last = start
        while True:
            found = next_stage(net, end)
            if not found:
                raise NetlistError("chain %d is broken after %s: no scan input or %s follows" % (index, last, end))
            if len(found) > 1:
                raise NetlistError("chain %d forks after %s into %d paths" % (index, last, len(found)))
            kind, target, step = found[0]
            polarity ^= step
            if kind == "end":
                break
            cell, name, pins = target
            if name in on_chain:
                raise NetlistError("chain %d reaches %s a second time" % (index, name))
            on_chain.add(name)
            length += 1
            last = name
            output = [pin for pin in pins if cells[cell].get(pin) == "output"]
            if len(output) != 1:
                raise NetlistError("flop %s (%s) has no single output" % (name, cell))
            polarity ^= output[0] in options.inverting_outputs
            net = pins[output[0]]
        chains.append({"chain": index, "length": length, "inverted": polarity})

    missing = [name for name in flops if name not in on_chain]
    if missing:
        raise NetlistError("%d of %d flops are on no chain, such as %s" % (len(missing), len(flops), ", ".join(missing[:5])))
    return chains, len(flops)


# TESTBENCH

def write_bench(path, top_module, chains, options):
    margin = options.margin
    cycles = max(chain["length"] for chain in chains) + margin
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverted = "".join(str(chain["inverted"]) for chain in reversed(chains))
    count = len(chains)
    connections = []
    for port in top_module.ports:
        direction = top_module.directions.get(port)
        width = len(top_module.bits(port))
        if port in options.clock:
            connections.append(".%s(clk)" % port)
        elif port == options.scan_enable:
            connections.append(".%s(1'b1)" % port)
        elif port == options.scan_in:
            connections.append(".%s(scan_in)" % port)
        elif port == options.scan_out:
            connections.append(".%s(scan_out)" % port)
        elif direction == "input":
            connections.append(".%s(%d'b0)" % (port, width))
        else:
            connections.append(".%s()" % port)
    instance = ",\n    ".join(connections)
    bench = f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam logic [CHAINS-1:0] INVERTED = {count}'b{inverted};

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  int mismatches [CHAINS];
  int checked [CHAINS];
  int failed = 0;

  always #5 clk = !clk;

  {options.top} dut (
    {instance}
  );

  initial begin
    void'($urandom({options.seed}));
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      checked[chain] = 0;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      sent[cycle] = CHAINS'($urandom());
      scan_in = sent[cycle];
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[cycle - LENGTH[chain]][chain] ^ INVERTED[chain])) begin
            mismatches[chain]++;
          end
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits checked, %0d wrong", chain, LENGTH[chain], checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] < {margin}) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("SCAN SHIFT FAIL: %0d chains", failed);
    end
    $finish;
  end
endmodule
"""
    Path(path).write_text(bench)


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist and write a shift testbench for them.")
    parser.add_argument("--netlist", action="append", required=True, help="stitched netlist files of the level")
    parser.add_argument("--cells", action="append", required=True, help="Verilog models that give the cells' pin directions")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="folder for the testbench and the chain table")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-pin", default="SI")
    parser.add_argument("--cell-output", default="Y")
    parser.add_argument("--inverting-outputs", default="QN")
    parser.add_argument("--flop-cells", default=r"(SDF|DFF)\w*_ASAP7")
    parser.add_argument("--spare-cells", default=r"(^|[./])spare_\d+_", help="instances that no chain holds")
    parser.add_argument("--inverter-cells", default=r"(INV|CKINV)\w*_ASAP7")
    parser.add_argument("--buffer-cells", default=r"(BUF|HB)\w*_ASAP7")
    parser.add_argument("--margin", type=int, default=64, help="bits checked on every chain")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()
    options.inverting_outputs = options.inverting_outputs.split(",")

    try:
        modules = {}
        for path in options.netlist:
            if not Path(path).is_file():
                raise NetlistError("no netlist at %s" % path)
            modules.update(parse_modules(Path(path).read_text(errors="replace")))
        if options.top not in modules:
            raise NetlistError("the netlists hold no module %s" % options.top)
        cells = read_cell_directions(options.cells)
        chains, flops = trace(modules, cells, options.top, options)
    except (NetlistError, ValueError, IndexError, KeyError) as error:
        print("SCAN SHIFT FAIL: %s" % error, file=sys.stderr)
        return 1

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "chains.json").write_text(json.dumps({"flops": flops, "chains": chains}, indent=2) + "\n")
    write_bench(out / "scan_shift_tb.sv", modules[options.top], chains, options)
    for chain in chains:
        print("chain %d: length %d%s" % (chain["chain"], chain["length"], ", inverted" if chain["inverted"] else ""))
    print("%d flops, all on chains" % flops)
    return 0


if __name__ == "__main__":
    sys.exit(main())
