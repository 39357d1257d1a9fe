#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import json
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
KIT_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVOR = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL|SRAM)$")
CLOCK_TO_OUTPUT_NS = 0.05


class CheckFailure(Exception):
    pass


def fail(message):
    raise CheckFailure(message)


def run(command, log, timeout, env=None):
    started = time.monotonic()
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, env=env)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} did not finish in {timeout} s (log {log})")
    if result.returncode != 0:
        tail = "".join(Path(log).read_text(errors="replace").splitlines(True)[-15:])
        fail(f"{command[0]} exited with {result.returncode} (log {log}):\n{tail}")
    return time.monotonic() - started


# netlist reader
# OpenROAD writes one flat module: port and wire declarations, assigns, and
# one instance a statement with named pins. Bus pins of macros come as
# concatenations, most significant bit first.

TOKEN = re.compile(r"\s*(?:\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S))")


def tokenize(text):
    tokens = []
    position = 0
    end = len(text)
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                fail(f"netlist: cannot read {text[position:position + 40]!r}")
            break
        position = match.end()
        escaped, name, constant, number, mark = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped))
        elif name is not None:
            tokens.append(("id", name))
        elif constant is not None:
            tokens.append(("const", constant))
        elif number is not None:
            tokens.append(("num", number))
        elif mark is not None:
            tokens.append(("mark", mark))
    return tokens


def constant_bits(text):
    match = re.fullmatch(r"(\d+)'[sS]?([bBoOdDhH])([0-9a-fA-F_]+|.*)", text)
    width = int(match.group(1))
    digits = match.group(3).replace("_", "")
    if not re.fullmatch(r"[0-9a-fA-F]+", digits):
        return [None] * width
    number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()])
    return [f"const{(number >> i) & 1}" for i in range(width)]


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.instances = {}
        self.alias = {}
        self.parse(tokenize(Path(path).read_text()))

    def find(self, net):
        while net in self.alias and self.alias[net] != net:
            net = self.alias[net]
        return net

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        if second in self.ports:
            first, second = second, first
        self.alias[second] = first

    def bits_of(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = 1 if msb >= lsb else -1
        return [f"{name}[{i}]" for i in range(lsb, msb + step, step)]

    def parse(self, tokens):
        self.tokens = tokens
        self.index = 0
        self.expect("id", "module")
        self.module = self.take()[1]
        while self.peek() != ("mark", ";"):
            self.take()
        self.take()
        while True:
            kind, word = self.take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                left = self.expression()
                self.expect("mark", "=")
                right = self.expression()
                self.expect("mark", ";")
                if len(left) != len(right):
                    fail(f"assign of {len(right)} bits to {len(left)} bits")
                for target, source in zip(left, right):
                    if target and source:
                        self.union(target, source)
            elif kind == "id":
                self.instance(word)
            else:
                fail(f"netlist: unexpected {word!r} at token {self.index}")
        for name, info in self.ports.items():
            info["bits"] = self.bits_of(name)

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ("end", "")

    def take(self):
        if self.index >= len(self.tokens):
            fail("netlist ends before endmodule")
        token = self.tokens[self.index]
        self.index += 1
        return token

    def expect(self, kind, word):
        token = self.take()
        if token != (kind, word):
            fail(f"netlist: expected {word!r}, found {token[1]!r} at token {self.index}")

    def declaration(self, word):
        span = None
        if self.peek() == ("mark", "["):
            self.take()
            msb = int(self.take()[1])
            self.expect("mark", ":")
            lsb = int(self.take()[1])
            self.expect("mark", "]")
            span = (msb, lsb)
        while True:
            name = self.take()[1]
            if span:
                self.ranges[name] = span
            if word != "wire":
                self.ports[name] = {"direction": word, "width": abs(span[0] - span[1]) + 1 if span else 1}
                self.port_order.append(name)
            if self.take() == ("mark", ";"):
                break

    # bits of an expression, least significant first; None for an open or unknown bit
    def expression(self):
        token = self.peek()
        if token == ("mark", "{"):
            self.take()
            parts = []
            while True:
                parts.append(self.expression())
                if self.take() == ("mark", "}"):
                    break
            bits = []
            for part in reversed(parts):
                bits.extend(part)
            return bits
        if token[0] == "const":
            self.take()
            return constant_bits(token[1])
        if token[0] == "id":
            self.take()
            name = token[1]
            if self.peek() == ("mark", "["):
                self.take()
                high = int(self.take()[1])
                low = high
                if self.peek() == ("mark", ":"):
                    self.take()
                    low = int(self.take()[1])
                self.expect("mark", "]")
                step = 1 if high >= low else -1
                return [f"{name}[{i}]" for i in range(low, high + step, step)]
            return self.bits_of(name)
        return []

    def instance(self, master):
        name = self.take()[1]
        self.expect("mark", "(")
        pins = {}
        while self.peek() != ("mark", ")"):
            self.expect("mark", ".")
            pin = self.take()[1]
            self.expect("mark", "(")
            bits = self.expression()
            self.expect("mark", ")")
            pins[pin] = bits
            if self.peek() == ("mark", ","):
                self.take()
        self.take()
        self.expect("mark", ";")
        self.instances[name] = (master, pins)


# pin directions of every master in the database
def read_masters(path):
    masters = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 5:
            fail(f"{path}: cannot read {line!r}")
        master, kind, pin, direction, signal = fields
        entry = masters.setdefault(master, {"block": kind == "block", "pins": {}})
        entry["pins"][pin] = (direction, signal)
    return masters


def pin_bits(masters, master, pin):
    pins = masters[master]["pins"]
    if pin in pins:
        return [pin]
    bits = sorted((int(m.group(1)), name) for name in pins if (m := re.fullmatch(re.escape(pin) + r"\[(\d+)\]", name)))
    return [name for _, name in bits]


class Design:
    def __init__(self, netlist, masters, banks):
        self.netlist = netlist
        self.masters = masters
        self.banks = banks
        self.driver = {}
        self.inputs = {}
        for name, info in netlist.ports.items():
            if info["direction"] == "input":
                for bit in info["bits"]:
                    self.driver[netlist.find(bit)] = ("port", bit)
        for name, (master, pins) in netlist.instances.items():
            if master not in masters:
                fail(f"instance {name} has master {master}, which the database does not list")
            connections = {}
            for pin, bits in pins.items():
                names = pin_bits(masters, master, pin)
                if len(names) != len(bits):
                    fail(f"instance {name} pin {pin}: {len(bits)} bits for {len(names)} pins")
                for bit_name, net in zip(names, bits):
                    direction = masters[master]["pins"][bit_name][0]
                    net = netlist.find(net) if net else None
                    if direction == "OUTPUT" and net and not net.startswith("const"):
                        if net in self.driver:
                            fail(f"net {net} has two drivers: {self.describe(self.driver[net])} and {name}/{bit_name}")
                        self.driver[net] = (name, bit_name)
                    connections[bit_name] = net
            self.inputs[name] = connections

    def describe(self, driver):
        if driver[0] == "port":
            return f"port {driver[1]}"
        return f"{driver[0]}/{driver[1]} ({self.netlist.instances[driver[0]][0]})"

    def base(self, master):
        match = FLAVOR.match(master)
        return match.group(1) if match else master

    def port_net(self, bit):
        return self.netlist.find(bit)

    # follows buffers back to a port; returns the port bit and the inversions
    def source_port(self, net, through_gates=False):
        inversions = 0
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return None, inversions
            if driver[0] == "port":
                return driver[1], inversions
            instance, pin = driver
            base = self.base(self.netlist.instances[instance][0])
            if re.match(r"(BUF|HB)", base):
                net = self.inputs[instance].get("A")
            elif base.startswith("INV"):
                inversions += 1
                net = self.inputs[instance].get("A")
            elif through_gates and base.startswith("ICG") and pin == "GCLK":
                net = self.inputs[instance].get("CLK")
            else:
                return None, inversions
            if net is None:
                return None, inversions
        return None, inversions

    def scan_flops(self):
        return sorted(name for name, (master, _) in self.netlist.instances.items()
                      if self.base(master).startswith("SDF"))

    # ports that clock the scan flops and the banks
    def clock_ports(self):
        ports = set()
        for name, (master, _) in self.netlist.instances.items():
            pin = "CLK" if self.base(master).startswith("SDF") else "clk" if master in self.banks else None
            if pin:
                port, _ = self.source_port(self.inputs[name].get(pin), through_gates=True)
                if port is None:
                    fail(f"the clock of {name} comes from no port")
                ports.add(port)
        return sorted(ports)

    # a broken chain's failure carries the flops traced back to the break
    def trace(self, chain):
        members = []
        try:
            return self.follow(chain, members)
        except CheckFailure as problem:
            problem.members = members
            raise

    def follow(self, chain, flops):
        out_bit = f"scan_out[{chain}]"
        in_bit = f"scan_in[{chain}]"
        net = self.port_net(out_bit)
        length = 0
        inversions = 0
        clocks = set()
        seen = set()
        where = f"port {out_bit}"
        while True:
            if net is None or net.startswith("const"):
                fail(f"chain {chain} is broken: {where} is not connected")
            if net in seen:
                fail(f"chain {chain} loops at net {net}")
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                fail(f"chain {chain} is broken: net {net} at {where} has no driver")
            if driver[0] == "port":
                if driver[1] != in_bit:
                    fail(f"chain {chain} starts at port {driver[1]}, not {in_bit}")
                break
            instance, pin = driver
            master = self.netlist.instances[instance][0]
            base = self.base(master)
            pins = self.inputs[instance]
            where = f"{instance}/{pin}"
            if base.startswith("SDF") and pin == "QN":
                length += 1
                inversions += 1
                flops.append(instance)
                enable, enable_inversions = self.source_port(pins.get("SE"))
                if enable != "scan_en" or enable_inversions % 2:
                    fail(f"chain {chain}: SE of {instance} is not driven from scan_en")
                clock, _ = self.source_port(pins.get("CLK"), through_gates=True)
                if clock is None:
                    fail(f"chain {chain}: the clock of {instance} comes from no port")
                clocks.add(clock)
                net = pins.get("SI")
                where = f"{instance}/SI"
            elif re.match(r"(BUF|HB)", base):
                net = pins.get("A")
            elif base.startswith("INV"):
                inversions += 1
                net = pins.get("A")
            elif base.startswith("AND2") and self.source_port(pins.get("B")) == ("scan_mode", 0):
                net = pins.get("A")
            elif base.startswith("AND2") and self.source_port(pins.get("A")) == ("scan_mode", 0):
                net = pins.get("B")
            elif master in self.banks and (match := re.fullmatch(r"scan_out\[(\d+)\]", pin)):
                bank_chain = self.banks[master]["chains"][int(match.group(1))]
                length += bank_chain["length"]
                inversions += bank_chain["inversions"]
                flops.append(f"{instance}:{bank_chain['length']}")
                clock, _ = self.source_port(pins.get("clk"), through_gates=True)
                if clock is None:
                    fail(f"chain {chain}: the clock of {instance} comes from no port")
                clocks.add(clock)
                net = pins.get(f"scan_in[{match.group(1)}]")
                where = f"{instance}/scan_in[{match.group(1)}]"
            else:
                fail(f"chain {chain} passes {instance} ({master}) at pin {pin}, which is no scan cell")
        if len(clocks) > 1:
            fail(f"chain {chain} mixes the clocks {', '.join(sorted(clocks))}")
        flops.reverse()
        return {"index": chain, "length": length, "inversions": inversions, "clock": min(clocks) if clocks else None,
                "first": flops[0] if flops else None, "last": flops[-1] if flops else None, "members": flops}


# simulation models
def kit_folder():
    home = os.environ.get("FLOW_HOME")
    if not home:
        fail("FLOW_HOME is not set")
    return Path(home) / "platforms/asap7"


def kit_models():
    folder = kit_folder() / "verilog/stdcell"
    files = sorted(folder.glob("asap7sc7p5t_*.v")) + [folder / "empty.v"]
    for group in KIT_GROUPS:
        if not any(f"_{group}_" in path.name for path in files):
            fail(f"no {group} cell models in {folder}")
    defined = set()
    for path in files:
        if not path.is_file():
            fail(f"cell models {path} do not exist")
        defined.update(re.findall(r"^module\s+(\w+)", path.read_text(), re.M))
    return files, defined


# two-state cells for Verilator: the kit's typical Liberty through Yosys, which
# leaves out the clock gates, so these get a latch model of their own
def liberty_models(folder, timeout):
    libraries = []
    for group in KIT_GROUPS:
        found = sorted((kit_folder() / "lib/NLDM").glob(f"asap7sc7p5t_{group}_RVT_TT_nldm_*.lib*"))
        if not found:
            fail(f"no typical RVT Liberty for the {group} cells")
        libraries.append(found[-1])
    cells = folder / "liberty_cells.v"
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in libraries) + f"write_verilog -noattr {cells}"
    run(["yosys", "-q", "-p", script], folder / "yosys.log", timeout)
    text = cells.read_text()
    defined = set(re.findall(r"^module\s+(\w+)", text, re.M))
    gates = []
    for path in libraries:
        with (gzip.open(path, "rt") if path.suffix == ".gz" else open(path)) as source:
            for name in re.findall(r"^\s*cell\s*\(\s*\"?(ICG\w+_ASAP7_75t_R)", source.read(), re.M):
                if name not in defined:
                    gates.append(f"module {name} (output GCLK, input ENA, input SE, input CLK);\n"
                                 "  reg enable;\n  always_latch if (!CLK) enable = ENA | SE;\n"
                                 "  assign GCLK = CLK & enable;\nendmodule\n")
                    defined.add(name)
    (folder / "clock_gates.v").write_text("\n".join(gates))
    empty = kit_folder() / "verilog/stdcell/empty.v"
    defined.update(re.findall(r"^module\s+(\w+)", empty.read_text(), re.M))
    return [cells, folder / "clock_gates.v", empty], defined


def model_files(design, netlist_path, folder, defined):
    masters = design.masters
    used = sorted({master for master, _ in design.netlist.instances.values()})
    rename = {}
    wrappers = []
    boxes = []
    for master in used:
        info = masters[master]
        if master in design.banks:
            boxes.append(bank_model(master, design.banks[master]))
            continue
        if info["block"]:
            boxes.append(black_box(master, info["pins"]))
            continue
        base = design.base(master)
        kit_name = f"{base}_ASAP7_75t_R"
        if kit_name not in defined:
            fail(f"no simulation model for {master}")
        if base.startswith(("SDF", "DFF")):
            wrapper = f"{master}_delayed"
            rename[master] = wrapper
            wrappers.append(delayed_flop(wrapper, kit_name, info["pins"]))
        elif master != kit_name:
            rename[master] = kit_name
    text = Path(netlist_path).read_text()
    pattern = re.compile(r"^( +)([A-Za-z0-9_]+)(?= )", re.M)
    text = pattern.sub(lambda m: m.group(1) + rename.get(m.group(2), m.group(2)), text)
    (folder / "netlist_sim.v").write_text(text)
    (folder / "models.v").write_text("`timescale 1ns/1ps\n\n" + "\n".join(wrappers + boxes))
    return [folder / "models.v", folder / "netlist_sim.v"]


def grouped_pins(pins):
    groups = {}
    for name, (direction, signal) in pins.items():
        if signal in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = groups.setdefault(base, {"direction": direction, "bits": []})
        if bit is not None:
            entry["bits"].append(bit)
    return groups


def declarations(groups):
    lines = []
    for name, info in sorted(groups.items()):
        direction = {"INPUT": "input", "OUTPUT": "output"}.get(info["direction"], "inout")
        span = f"[{max(info['bits'])}:0] " if info["bits"] else ""
        lines.append(f"  {direction} {span}{name}")
    return ",\n".join(lines)


# fakeram macros take no part in shift
def black_box(master, pins):
    return f"module {master} (\n{declarations(grouped_pins(pins))}\n);\nendmodule\n"


# a hardened bank: each chain as a shift register of the length that the bank's
# own check found, with its parity of inversions and the scan_mode gate
def bank_model(master, bank):
    groups = {name: {"direction": info["direction"].upper(), "bits": list(range(info["width"])) if info["width"] > 1 else []}
              for name, info in bank["ports"].items()}
    lines = [f"module {master} (\n{declarations(groups)}\n);"]
    for chain in bank["chains"]:
        index = chain["index"]
        length = chain["length"]
        invert = "~" if chain["inversions"] % 2 else ""
        lines.append(f"  reg [{length - 1}:0] chain_{index};")
        lines.append(f"  always @(posedge clk) if (scan_en) chain_{index} <= "
                     + (f"{{chain_{index}[{length - 2}:0], scan_in[{index}]}};" if length > 1 else f"scan_in[{index}];"))
        lines.append(f"  assign #{CLOCK_TO_OUTPUT_NS} scan_out[{index}] = scan_mode & {invert}chain_{index}[{length - 1}];")
    lines.append("endmodule\n")
    return "\n".join(lines)


# the kit's flop with a clock-to-output delay, so that a flop behind a clock
# gate does not take the new value of a flop on the ungated clock in the same step
def delayed_flop(wrapper, kit_name, pins):
    inputs = [name for name, (direction, signal) in pins.items() if direction == "INPUT" and signal in ("SIGNAL", "CLOCK")]
    outputs = [name for name, (direction, signal) in pins.items() if direction == "OUTPUT"]
    lines = [f"module {wrapper} ({', '.join(outputs + inputs)});"]
    lines += [f"  output {name};" for name in outputs] + [f"  input {name};" for name in inputs]
    lines += [f"  wire {name}_cell;" for name in outputs]
    connections = ", ".join([f".{name}({name}_cell)" for name in outputs] + [f".{name}({name})" for name in inputs])
    lines.append(f"  {kit_name} kit ({connections});")
    lines += [f"  assign #{CLOCK_TO_OUTPUT_NS} {name} = {name}_cell;" for name in outputs]
    lines.append("endmodule\n")
    return "\n".join(lines)


def bench(design, folder, chains, cycles, clocks):
    netlist = design.netlist
    lines = ["`timescale 1ns/1ps", "module scan_bench;"]
    connections = []
    for name in netlist.port_order:
        info = netlist.ports[name]
        span = f"[{info['width'] - 1}:0] " if name in netlist.ranges else ""
        if info["direction"] == "input":
            value = "1'b1" if name in ("scan_en", "scan_mode") else "0"
            lines.append(f"  reg {span}{name} = {value};")
        else:
            lines.append(f"  wire {span}{name};")
        connections.append(f".{name}({name})")
    lines.append(f"  reg [{chains - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    lines.append(f"  {netlist.module} dut ({', '.join(connections)});")
    rise = " ".join(f"{clock} = 1;" for clock in clocks)
    drop = " ".join(f"{clock} = 0;" for clock in clocks)
    lines += [
        "  initial begin",
        f'    $readmemb("{folder}/pattern.mem", pattern);',
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = pattern[cycle];",
        "      #4;",
        '      $display("OUT %0d %b", cycle, scan_out);',
        f"      #1 {rise}",
        f"      #5 {drop}",
        "    end",
        '    $display("SHIFT DONE");',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    (folder / "bench.v").write_text("\n".join(lines) + "\n")
    return folder / "bench.v"


def simulate(simulator, files, folder, timeout, threads):
    if simulator == "icarus":
        binary = folder / "shift.vvp"
        compile_time = run(["iverilog", "-g2005", "-s", "scan_bench", "-o", str(binary)] + [str(path) for path in files],
                           folder / "iverilog.log", timeout)
        run_time = run(["vvp", "-n", str(binary)], folder / "shift_1.log", timeout)
        return compile_time, run_time, [folder / "shift_1.log"]

    # Verilator knows no X, so the shift runs from two random start states and
    # a sample that differs between them counts as unknown
    build = folder / "verilator"
    compile_time = run(["verilator", "--binary", "--timing", "-j", str(threads), "--x-initial", "unique",
                        "--x-assign", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "scan_bench",
                        "-Mdir", str(build), "-o", "shift"] + [str(path) for path in files],
                       folder / "verilator.log", timeout)
    logs = []
    run_time = 0.0
    for seed in (1, 2):
        log = folder / f"shift_{seed}.log"
        run_time += run([str(build / "shift"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"], log, timeout)
        logs.append(log)
    return compile_time, run_time, logs


def samples_of(log, chain_count, cycles):
    samples = {}
    done = False
    for line in log.read_text(errors="replace").splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "OUT":
            samples[int(fields[1])] = fields[2][::-1].lower()
        elif line.strip() == "SHIFT DONE":
            done = True
    if not done or len(samples) != cycles:
        fail(f"the simulation ended after {len(samples)} of {cycles} cycles (log {log})")
    ordered = [samples[k] for k in range(cycles)]
    if any(len(sample) != chain_count for sample in ordered):
        fail(f"the simulation printed scan_out with the wrong width (log {log})")
    return ordered


def compare(chain, samples, pattern, cycles, window):
    index = chain["index"]
    seen = "".join(sample[index] for sample in samples)
    sent = "".join(str(bits[index]) for bits in pattern)
    flipped = "".join("1" if bit == "0" else "0" for bit in sent)
    true_delay = seen.find(sent[:window])
    inverted_delay = seen.find(flipped[:window])
    if chain.get("broken"):
        if true_delay >= 0 or inverted_delay >= 0:
            return f"chain {index}: the simulation shifts the pattern through in " \
                   f"{max(true_delay, inverted_delay)} cycles, but the trace breaks"
        unknown = next((k for k in range(cycles) if seen[k] not in "01" and all(b not in "01" for b in seen[k:])), None)
        if unknown is not None:
            return f"chain {index}: the simulation shows no pattern, and scan_out stays unknown from cycle {unknown} on"
        return f"chain {index}: the simulation shows no pattern on scan_out"

    length = chain["length"]
    invert = chain["inversions"] % 2
    expected = flipped if invert else sent
    unknown = [k for k in range(length, cycles) if seen[k] not in "01"]
    delay = inverted_delay if invert else true_delay
    other = true_delay if invert else inverted_delay
    if unknown:
        return f"chain {index}: scan_out shows {seen[unknown[0]]} in cycle {unknown[0]} ({len(unknown)} unknown cycles " \
               f"after the traced length {length})"
    if delay == length:
        return None
    if delay >= 0:
        return f"chain {index}: the pattern arrives after {delay} cycles, the netlist traces {length} flops"
    if other >= 0:
        return f"chain {index}: the pattern arrives after {other} cycles with the wrong polarity " \
               f"({chain['inversions']} inversions traced)"
    first = next(k for k in range(length, cycles) if seen[k] != expected[k - length])
    return f"chain {index}: scan_out differs from the pattern from cycle {first} on and never shows it"


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="shift a random pattern through every scan chain of a placed database")
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--banks", action="append", default=[], help="result file of a hardened bank's own check")
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    parser.add_argument("--threads", type=int, default=4, help="for the Verilator build")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    args = parser.parse_args()

    folder = Path(args.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    result_file = folder / "scan_chains.json"
    if result_file.exists():
        result_file.unlink()
    started = time.monotonic()
    try:
        database = Path(args.odb)
        if not database.is_file():
            fail(f"database {database} does not exist")
        banks = {}
        for path in args.banks:
            if not Path(path).is_file():
                fail(f"bank result {path} does not exist; run the bank's scan check first")
            bank = json.loads(Path(path).read_text())
            banks[bank["module"]] = bank

        # netlist and pin directions
        netlist_path = folder / "netlist.v"
        masters_path = folder / "masters.txt"
        env = dict(os.environ, SCAN_DATABASE=str(database.resolve()), SCAN_NETLIST=str(netlist_path),
                   SCAN_MASTERS=str(masters_path))
        write_time = run([args.openroad, "-no_init", "-no_splash", "-threads", "1", "-exit",
                          str(SCRIPTS / "scan_netlist.tcl")], folder / "openroad.log", args.timeout, env)
        netlist = Netlist(netlist_path)
        design = Design(netlist, read_masters(masters_path), banks)
        print(f"scan: {netlist.module}, {len(netlist.instances)} instances, netlist written in {write_time:.1f} s")

        # chains from the netlist
        if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports or "scan_mode" not in netlist.ports:
            fail(f"{netlist.module} has no scan_in, scan_out or scan_mode port")
        chain_count = netlist.ports["scan_out"]["width"]
        if netlist.ports["scan_in"]["width"] != chain_count:
            fail("scan_in and scan_out differ in width")
        # a broken chain is still shifted, so that the simulation shows it too
        chains = []
        problems = []
        for index in range(chain_count):
            try:
                chains.append(design.trace(index))
            except CheckFailure as problem:
                traced = getattr(problem, "members", [])
                chains.append({"index": index, "broken": f"{problem} ({len(traced)} flops traced back from "
                               f"scan_out[{index}])", "members": traced})
                problems.append(chains[-1]["broken"])
        on_chains = [member for chain in chains for member in chain["members"] if ":" not in member]
        flops = design.scan_flops()
        doubles = len(on_chains) - len(set(on_chains))
        if doubles:
            problems.append(f"{doubles} scan flops sit on two chains")
        missing = sorted(set(flops) - set(on_chains))
        if missing:
            problems.append(f"{len(missing)} of {len(flops)} scan flops are on no chain traced to its port, "
                            f"such as {missing[0]}")
        for chain in chains:
            if chain.get("broken"):
                print(f"scan: chain {chain['index']} does not trace: {chain['broken']}")
            else:
                print(f"scan: chain {chain['index']} traced: {chain['length']} flops, {chain['inversions']} "
                      f"inversions, clock {chain['clock']}")

        # shift
        whole = [chain for chain in chains if not chain.get("broken")]
        clocks = design.clock_ports()
        longest = max([chain["length"] for chain in whole] + [len(flops) // max(chain_count, 1)])
        cycles = 2 * longest + 64
        generator = random.Random(args.seed)
        pattern = [[generator.randint(0, 1) for _ in range(chain_count)] for _ in range(cycles)]
        (folder / "pattern.mem").write_text("".join("".join(str(b) for b in reversed(bits)) + "\n" for bits in pattern))
        if args.simulator == "icarus":
            cell_files, defined = kit_models()
        else:
            cell_files, defined = liberty_models(folder, args.timeout)
        files = model_files(design, netlist_path, folder, defined)
        files.append(bench(design, folder, chain_count, cycles, clocks))
        compile_time, run_time, logs = simulate(args.simulator, cell_files + files, folder, args.timeout, args.threads)
        runs = [samples_of(log, chain_count, cycles) for log in logs]
        ordered = [
            "".join(bit if all(other[k][index] == bit for other in runs) else "x" for index, bit in enumerate(sample))
            for k, sample in enumerate(runs[0])]
        problems += [problem for chain in chains if (problem := compare(chain, ordered, pattern, cycles, cycles - longest))]
        print(f"scan: {cycles} shift cycles in {args.simulator}; build {compile_time:.1f} s, simulation {run_time:.1f} s")
        if problems:
            fail("\n".join(problems))

        for chain in chains:
            chain["members"] = len(chain["members"])
        result = {"module": netlist.module, "database": str(database), "database_sha256": digest(database),
                  "ports": {name: {"direction": netlist.ports[name]["direction"], "width": netlist.ports[name]["width"]}
                            for name in netlist.port_order},
                  "chains": chains, "cycles": cycles, "seed": args.seed}
        result_file.write_text(json.dumps(result, indent=1) + "\n")
        summary = ", ".join(f"{chain['index']}:{chain['length']}" for chain in chains)
        print(f"SCAN PASS {netlist.module}: {chain_count} chains shift their length with the traced polarity "
              f"({summary}) in {time.monotonic() - started:.0f} s")
        return 0
    except CheckFailure as problem:
        sys.stdout.flush()
        print(f"SCAN FAIL {args.odb}: {problem}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
