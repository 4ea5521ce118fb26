#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py
# Scan shift simulation through every chain
# ============================================================================

import argparse
import os
import random
import re
import shutil
import subprocess
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_LIB = f"{PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAM_MODELS = [
    f"{ROOT}/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
    f"{ROOT}/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
]
# scan_in changes after the falling edge, so a falling-edge flop at the head
# of a chain takes it a full cycle later, as a rising one would. A chain then
# shows exactly its length as latency, and each falling-edge flop that
# follows a rising one costs a cycle, because the two hold the same bit.
TEST_PERIOD_NS = 40
DRIVE_NS = 25
SAMPLE_NS = 39

# Yosys builds no model for a cell with a statetable, so the clock gates
# get these. The latch is open while CLK is low.
CLOCK_GATE_MODELS = """
module sky130_fd_sc_hd__sdlclkp_{size}(input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
module sky130_fd_sc_hd__dlclkp_{size}(input CLK, input GATE, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule
"""


class CheckError(Exception):
    pass


# ============================================================================
# Liberty
# ============================================================================
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False

    def kind(self):
        if self.sequential or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        function = next(iter(self.outputs.values())).replace(" ", "").replace("(", "").replace(")", "")
        if function == self.inputs[0]:
            return "buffer"
        if function in (f"!{self.inputs[0]}", f"{self.inputs[0]}'"):
            return "inverter"
        return None

    def is_scan_flop(self):
        return self.sequential and "SCD" in self.inputs and "SCE" in self.inputs


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    direction = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if match:
            cell = cells.setdefault(match.group(1), Cell(match.group(1)))
            pin = None
            continue
        if cell is None:
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            direction = None
            continue
        if re.match(r"\s*(ff|latch|statetable)\s*\(", line) or "clock_gating_integrated_cell" in line:
            cell.sequential = True
            continue
        match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
        if match and pin:
            direction = match.group(1)
            if direction == "input":
                cell.inputs.append(pin)
            elif direction == "output":
                cell.outputs.setdefault(pin, "")
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and pin and direction == "output":
            cell.outputs[pin] = match.group(1)
    if not cells:
        raise CheckError(f"no cells read from {path}")
    return cells


# ============================================================================
# Netlist
# ============================================================================
TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<directive>`[^\n]*)
  | (?P<symbol>[()\[\]{},;.:=#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

SIMPLE_NAME = re.compile(r"^[A-Za-z_][\w$]*$")


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("comment", "space", "directive"):
            continue
        if kind == "other":
            raise CheckError(f"unparsed character {match.group()!r} in netlist")
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.+)", text)
    if not match:
        value = int(text)
        return [str((value >> i) & 1) for i in reversed(range(32))]
    width = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        value = int(digits)
        return [str((value >> i) & 1) for i in reversed(range(width))]
    step = {"b": 1, "o": 3, "h": 4}[base]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits += ["x"] * step
        else:
            bits += list(format(int(digit, 16), f"0{step}b"))
    bits = ["0"] * max(0, width - len(bits)) + bits
    return bits[-width:]


class Netlist:
    def __init__(self):
        self.ports = []
        self.vectors = {}
        self.instances = []
        self.assigns = []

    def bit(self, base, index):
        return f"{base}[{index}]"

    def is_vector_bit(self, bit):
        match = re.match(r"^(.*)\[(\d+)\]$", bit)
        return bool(match) and match.group(1) in self.vectors

    def bits_of(self, base):
        if base in self.vectors:
            msb, lsb = self.vectors[base]
            step = -1 if msb >= lsb else 1
            return [self.bit(base, i) for i in range(msb, lsb + step, step)]
        return [base]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        if self.position + offset < len(self.tokens):
            return self.tokens[self.position + offset][1]
        return None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise CheckError("netlist ends early")
        value = self.tokens[self.position][1]
        if expected is not None and value != expected:
            raise CheckError(f"netlist: expected {expected!r}, found {value!r} near token {self.position}")
        self.position += 1
        return value

    def number(self):
        return int(self.take())

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self, netlist):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(netlist)
                if self.take() == "}":
                    return bits
        if self.peek() is None:
            raise CheckError("netlist ends inside an expression")
        kind, value = self.tokens[self.position]
        self.position += 1
        if kind == "number":
            return constant_bits(value)
        if kind != "name":
            raise CheckError(f"netlist: unexpected {value!r} in a connection")
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            low = high
            if self.peek() == ":":
                self.take(":")
                low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [netlist.bit(value, i) for i in range(high, low + step, step)]
        return netlist.bits_of(value)

    def module(self, top):
        netlist = Netlist()
        while self.peek() is not None:
            if self.take() == "module":
                name = self.take()
                if name == top:
                    break
        else:
            raise CheckError(f"module {top} not found")
        self.take("(")
        while self.take() != ")":
            pass
        self.take(";")

        while True:
            word = self.take()
            if word == "endmodule":
                return netlist
            if word in ("input", "output", "inout", "wire"):
                declared = self.range()
                while True:
                    name = self.take()
                    if declared:
                        netlist.vectors[name] = declared
                    if word != "wire":
                        netlist.ports.append((word, name, declared))
                    if self.take() == ";":
                        break
            elif word == "assign":
                target = self.expression(netlist)
                self.take("=")
                source = self.expression(netlist)
                self.take(";")
                if len(target) != len(source):
                    raise CheckError(f"assign of {len(source)} bits to {len(target)}")
                netlist.assigns += list(zip(target, source))
            elif word in ("supply0", "supply1", "tri", "reg"):
                raise CheckError(f"netlist: {word} declarations are not expected in a mapped netlist")
            else:
                cell = word
                if self.peek() == "#":
                    raise CheckError(f"netlist: parameters on instance of {cell}")
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = [] if self.peek() == ")" else self.expression(netlist)
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                netlist.instances.append((cell, name, pins))


def read_netlist(path, top):
    with open(path) as handle:
        tokens = tokenize(handle.read())
    parser = Parser(tokens)
    netlist = parser.module(top)
    defined = {value for index, (kind, value) in enumerate(tokens)
               if kind == "name" and index and tokens[index - 1][1] == "module"}
    nested = {cell for cell, _, _ in netlist.instances if cell in defined}
    if nested:
        raise CheckError(f"netlist is hierarchical ({sorted(nested)[0]}); give a flat netlist")
    return netlist


# ============================================================================
# Chain trace
# ============================================================================
class Aliases:
    def __init__(self):
        self.parent = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            net, self.parent[net] = self.parent.get(net, net), root
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


def trace_chains(netlist, cells, chains):
    aliases = Aliases()
    for target, source in netlist.assigns:
        if source not in ("0", "1", "x"):
            aliases.join(target, source)

    # Spare flops carry the spare_ prefix and stand on no chain. One with an
    # output on a net is a functional flop under the prefix.
    loads = {}
    flops = {}
    spares = {}
    for cell_name, inst, pins in netlist.instances:
        cell = cells.get(cell_name)
        if cell is None:
            continue
        for pin, bits in pins.items():
            if pin in cell.inputs and len(bits) == 1 and bits[0] not in ("0", "1", "x"):
                loads.setdefault(aliases.find(bits[0]), []).append((inst, cell, pin, pins))
        if cell.sequential and inst.startswith("spare_"):
            spares[inst] = (cell, pins)
        elif cell.is_scan_flop():
            flops[inst] = (cell, pins)
    functional = sorted(inst for inst, (cell, pins) in spares.items() if any(pins.get(pin) for pin in cell.outputs))
    chained = []

    scan_out = {}
    for index in range(chains):
        scan_out[aliases.find(f"scan_out[{index}]")] = index

    def next_stops(net, inverted):
        stops = []
        pending = [(aliases.find(net), inverted)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in scan_out:
                stops.append(("port", scan_out[net], inverted))
            for inst, cell, pin, pins in loads.get(net, []):
                kind = cell.kind()
                if kind:
                    output = next(iter(cell.outputs))
                    if pins.get(output):
                        pending.append((aliases.find(pins[output][0]), inverted ^ (kind == "inverter")))
                elif pin == "SCD" and inst in flops:
                    stops.append(("flop", inst, inverted))
                elif pin == "SCD" and inst in spares:
                    stops.append(("spare", inst, inverted))
        return stops

    traced = []
    on_chain = {}
    for index in range(chains):
        members = []
        net = f"scan_in[{index}]"
        inverted = False
        while True:
            stops = next_stops(net, inverted)
            # A spare beside a functional flop is recorded and left behind.
            for stop in stops:
                if stop[0] == "spare":
                    chained.append(f"{stop[1]} on chain {index} after {len(members)} flops")
            if any(stop[0] != "spare" for stop in stops):
                stops = [stop for stop in stops if stop[0] != "spare"]
            if not stops:
                where = members[-1] if members else f"scan_in[{index}]"
                raise CheckError(f"chain {index} ends after {len(members)} flops at {where}: no scan flop or scan_out follows")
            if len(stops) > 1:
                names = ", ".join(str(stop[1]) for stop in stops[:3])
                raise CheckError(f"chain {index} forks after {len(members)} flops into {names}")
            kind, stop, inverted = stops[0]
            if kind == "port":
                if stop != index:
                    raise CheckError(f"chain {index} reaches scan_out[{stop}]")
                break
            if stop in on_chain:
                raise CheckError(f"flop {stop} sits on chains {on_chain[stop]} and {index}")
            on_chain[stop] = index
            members.append(stop)
            cell, pins = flops[stop] if stop in flops else spares[stop]
            outputs = [pin for pin in cell.outputs if pins.get(pin)]
            if len(outputs) != 1:
                raise CheckError(f"flop {stop} drives {len(outputs)} outputs; chain {index} is ambiguous")
            inverted ^= outputs[0].endswith("_N")
            net = pins[outputs[0]][0]
        traced.append((members, inverted))

    problems = []
    if functional:
        problems.append(f"{len(functional)} spare flops with an output on a net, first {functional[0]}")
    if chained:
        problems.append(f"{len(chained)} spare flops on a chain, first {chained[0]}")
    missing = [inst for inst in flops if inst not in on_chain]
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    if problems:
        raise CheckError("; ".join(problems))
    return traced, len(spares)


# ============================================================================
# Simulation netlist and testbench
# ============================================================================
def verilog_name(name):
    return name if SIMPLE_NAME.match(name) else f"\\{name} "


def verilog_bit(netlist, bit):
    if bit in ("0", "1", "x"):
        return f"1'b{bit}"
    if netlist.is_vector_bit(bit):
        base, index = bit[:-1].rsplit("[", 1)
        return f"{verilog_name(base)}[{index}]"
    return verilog_name(bit)


def write_simulation_netlist(netlist, models, top, path):
    ports = {name for _, name, _ in netlist.ports}
    scalars = set()
    kept = []
    dropped = 0
    for cell_name, inst, pins in netlist.instances:
        if not any(pins.values()):
            dropped += 1
            continue
        if cell_name not in models:
            raise CheckError(f"no simulation model for cell {cell_name} ({inst})")
        kept.append((cell_name, inst, pins))
        for bits in pins.values():
            scalars.update(bits)
    for target, source in netlist.assigns:
        scalars.update((target, source))
    scalars = {bit for bit in scalars if not netlist.is_vector_bit(bit)} - ports - {"0", "1", "x"}

    with open(path, "w") as out:
        out.write(f"module {top} ({', '.join(verilog_name(name) for _, name, _ in netlist.ports)});\n")
        for direction, name, declared in netlist.ports:
            width = f"[{declared[0]}:{declared[1]}] " if declared else ""
            out.write(f"  {direction} {width}{verilog_name(name)};\n")
        for name, declared in netlist.vectors.items():
            if name not in ports:
                out.write(f"  wire [{declared[0]}:{declared[1]}] {verilog_name(name)};\n")
        for name in sorted(scalars):
            out.write(f"  wire {verilog_name(name)};\n")
        for target, source in netlist.assigns:
            out.write(f"  assign {verilog_bit(netlist, target)} = {verilog_bit(netlist, source)};\n")
        for cell_name, inst, pins in kept:
            connections = []
            for pin, bits in pins.items():
                if len(bits) == 1:
                    connections.append(f".{pin}({verilog_bit(netlist, bits[0])})")
                elif bits:
                    connections.append(f".{pin}({{{', '.join(verilog_bit(netlist, bit) for bit in bits)}}})")
            out.write(f"  {cell_name} {verilog_name(inst)} ({', '.join(connections)});\n")
        out.write("endmodule\n")
    return len(kept), dropped


def write_testbench(netlist, top, holds, patterns, cycles, path):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for direction, name, declared in netlist.ports:
        width = f"[{declared[0]}:{declared[1]}] " if declared else ""
        if direction == "input":
            value = holds.get(name, 0)
            lines.append(f"  logic {width}{name} = {value};")
        else:
            lines.append(f"  wire {width}{name};")
        connections.append(f".{verilog_name(name)}({name})")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines.append("")
    chains = len(patterns)
    lines.append(f"  bit [{cycles - 1}:0] pattern [{chains}];")
    lines.append(f"  bit [{cycles - 1}:0] seen [{chains}];")
    lines.append(f"  always #{TEST_PERIOD_NS // 2} test_clk = ~test_clk;")
    lines.append("")
    lines.append("  initial begin")
    for index, pattern in enumerate(patterns):
        text = "".join(str(bit) for bit in reversed(pattern))
        lines.append(f"    pattern[{index}] = {cycles}'b{text};")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append("      @(posedge test_clk);")
    lines.append(f"      #{DRIVE_NS};")
    lines.append(f"      for (int chain = 0; chain < {chains}; chain++) scan_in[chain] = pattern[chain][cycle];")
    lines.append(f"      #{SAMPLE_NS - DRIVE_NS};")
    lines.append(f"      for (int chain = 0; chain < {chains}; chain++) seen[chain][cycle] = scan_out[chain];")
    lines.append("    end")
    lines.append(f"    for (int chain = 0; chain < {chains}; chain++) $display(\"OUT %0d %b\", chain, seen[chain]);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def run(command, log, timeout):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        tail = open(log).read().splitlines()[-15:]
        raise CheckError(f"{command[0]} failed with exit code {result.returncode}, see {log}:\n" + "\n".join(tail))


def netlist_from_database(database, out_dir):
    netlist = os.path.join(out_dir, "netlist.v")
    script = os.path.join(out_dir, "write_netlist.tcl")
    with open(script, "w") as out:
        out.write(f"read_db {database}\n")
        out.write(f"write_verilog {netlist}\n")
    if os.path.exists(netlist):
        os.remove(netlist)
    run(["openroad", "-threads", "4", "-no_init", "-no_splash", "-exit", script], os.path.join(out_dir, "write_netlist.log"), 900)
    if not os.path.exists(netlist):
        raise CheckError(f"openroad wrote no netlist from {database}")
    return netlist


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("design", help="netlist (.v) or placed database (.odb)")
    parser.add_argument("--top", default="slss_top")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--out", default="build/checks/scan")
    parser.add_argument("--hold", action="append", default=[],
                        help="input held during shift, NAME=VALUE (adds to test_mode, scan_en and the resets)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    holds = {"test_mode": 1, "scan_en": 1, "core_rst_n": 1, "rxa_rst_n": 1, "rxb_rst_n": 1}
    for item in args.hold:
        name, _, value = item.partition("=")
        holds[name] = int(value, 0)

    try:
        for tool in ("verilator", "yosys"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} not found")
        if not os.path.exists(args.design):
            raise CheckError(f"{args.design} does not exist")
        os.makedirs(args.out, exist_ok=True)

        # Netlist and cells
        netlist_path = args.design
        if args.design.endswith(".odb"):
            netlist_path = netlist_from_database(args.design, args.out)
        cells = read_liberty(CELL_LIB)
        netlist = read_netlist(netlist_path, args.top)
        port_names = {name for _, name, _ in netlist.ports}
        for name in ["test_clk", "scan_in", "scan_out", *holds]:
            if name not in port_names:
                raise CheckError(f"netlist {args.top} has no port {name}")
        width = netlist.vectors.get("scan_in", (0, 0))
        if abs(width[0] - width[1]) + 1 != args.chains:
            raise CheckError(f"scan_in has {abs(width[0] - width[1]) + 1} bits, expected {args.chains} chains")

        # Chains
        traced, spare_count = trace_chains(netlist, cells, args.chains)
        longest = max(len(members) for members, _ in traced)
        print(f"netlist   {netlist_path}")
        print(f"flops     {sum(len(members) for members, _ in traced)} on {args.chains} chains")
        print(f"spares    {spare_count} spare flops on no chain, left out")

        # Models
        models_v = os.path.join(args.out, "cell_models.v")
        run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIB}; write_verilog -noattr {models_v}"],
            os.path.join(args.out, "cell_models.log"), 600)
        gates_v = os.path.join(args.out, "clock_gate_models.v")
        with open(gates_v, "w") as out:
            for size in (1, 2, 4):
                out.write(CLOCK_GATE_MODELS.format(size=size))
        with open(models_v) as handle:
            models = set(re.findall(r"^module\s+([\w$]+)", handle.read(), re.MULTILINE))
        with open(gates_v) as handle:
            models |= set(re.findall(r"^module\s+([\w$]+)", handle.read(), re.MULTILINE))
        for path in SRAM_MODELS:
            with open(path) as handle:
                models |= set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.MULTILINE))
        sim_v = os.path.join(args.out, "shift_netlist.v")
        kept, dropped = write_simulation_netlist(netlist, models, args.top, sim_v)
        print(f"instances {kept} simulated, {dropped} without connections left out")

        # Patterns and testbench
        cycles = 2 * longest + 64
        generator = random.Random(args.seed)
        patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(args.chains)]
        bench_sv = os.path.join(args.out, "scan_shift_tb.sv")
        write_testbench(netlist, args.top, holds, patterns, cycles, bench_sv)

        # Build and run
        obj_dir = os.path.join(args.out, "obj")
        shutil.rmtree(obj_dir, ignore_errors=True)
        run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(args.threads),
             "--build-jobs", str(args.threads), "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
             "--x-assign", "unique", "--x-initial", "unique", "--top-module", "scan_shift_tb",
             "-Mdir", obj_dir, "-o", "scan_shift_tb", bench_sv, sim_v, models_v, gates_v, *SRAM_MODELS],
            os.path.join(args.out, "verilator.log"), 3600)
        sim_log = os.path.join(args.out, "simulation.log")
        run([os.path.join(obj_dir, "scan_shift_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
            sim_log, 1800)

        seen = {}
        for line in open(sim_log):
            match = re.match(r"OUT (\d+) ([01]+)\s*$", line)
            if match:
                seen[int(match.group(1))] = [int(bit) for bit in reversed(match.group(2))]
        if len(seen) != args.chains or any(len(bits) != cycles for bits in seen.values()):
            raise CheckError(f"simulation printed {len(seen)} of {args.chains} chains, see {sim_log}")
    except CheckError as error:
        print(f"SCAN FAIL  {error}")
        return 1

    # Compare
    failed = 0
    print()
    print(f"{'chain':<6} {'flops':>6}  {'inverted':<9} {'latency':>8}  result")
    for index, (members, inverted) in enumerate(traced):
        length = len(members)

        def matches(delay):
            return all(seen[index][cycle] == patterns[index][cycle - delay] ^ inverted
                       for cycle in range(delay, cycles))

        latencies = [delay for delay in range(0, cycles - 32) if matches(delay)]
        passed = latencies == [length]
        latency = ",".join(str(delay) for delay in latencies) if latencies else "none"
        print(f"{index:<6} {length:>6}  {'yes' if inverted else 'no':<9} {latency:>8}  {'pass' if passed else 'FAIL'}")
        failed += not passed

    print()
    if failed:
        print(f"SCAN FAIL  {failed} of {args.chains} chains do not shift their traced length")
        return 1
    print(f"SCAN PASS  {args.chains} chains, {cycles} shift cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
