#!/usr/bin/env python3

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

CHAINS = {"rob_partition": 2, "pollux_rob": 19}
PARTITION_CHAINS = 2
CLAMPED_CHAINS = range(8, 16)
CLAMP_REGISTER = r"^\\?(u_regs\.clamp|u_clamp[4-7]\.clamp_local)_reg$"
COMPARED_BITS = 1000
CLAMP_CHECK_CYCLES = 200
MAX_FAULT_LINES = 10
CLOCK_TO_OUTPUT = 0.05

SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
BUFFER = re.compile(r"^(BUFx|HB\dxp|CKBUF)")
INVERTER = re.compile(r"^(INVx|CKINVDCx|INVxp)")
CLAMP_GATE = re.compile(r"^AND2x")
CELL_MODELS = "platforms/asap7/verilog/stdcell"
MODEL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]


class CheckError(Exception):
    pass


def say(message):
    print(f"scan: {message}", flush=True)


# netlist reader
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")


class Instance:
    def __init__(self, cell, name, start, end):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.start = start
        self.end = end


class Module:
    def __init__(self, name, text):
        self.name = name
        self.text = text
        self.ports = {}
        self.ranges = {}
        self.port_order = []
        self.instances = {}
        self.aliases = []
        self.nets = set()
        self.header_end = 0


def bit_key(name, index):
    # an escaped name may itself end in brackets, so its bit-select keeps the space
    return f"{name} [{index}]" if name.startswith("\\") else f"{name}[{index}]"


def parse_netlist(path):
    text = Path(path).read_text()
    modules = {}
    module = None
    position = 0
    for match in re.finditer(r";", text):
        statement = text[position:match.start()]
        start = position
        position = match.end()
        tokens = TOKEN.findall(re.sub(r"//[^\n]*", "", statement))
        if not tokens:
            continue
        if tokens[0] == "endmodule":
            tokens = tokens[1:]
            module = None
            if not tokens:
                continue
        if tokens[0] == "module":
            module = Module(tokens[1], text)
            module.header_end = match.end()
            modules[module.name] = module
            continue
        if module is None:
            raise CheckError(f"{path}: statement outside a module: {statement.strip()[:80]}")
        word = tokens[0]
        if word in ("input", "output", "inout", "wire"):
            names, bits = declaration(tokens[1:])
            for name in names:
                module.nets.add(name)
                if bits:
                    module.ranges[name] = bits
                if word != "wire":
                    module.ports[name] = word
                    module.port_order.append(name)
        elif word == "assign":
            equal = tokens.index("=")
            left = expression(module, tokens[1:equal])
            right = expression(module, tokens[equal + 1:])
            if len(left) != len(right):
                raise CheckError(f"{path}: assign of unequal widths: {statement.strip()[:80]}")
            module.aliases.extend(zip(left, right))
        elif len(tokens) >= 3 and tokens[2] == "(":
            instance = Instance(tokens[0], tokens[1], start, match.start())
            read_pins(module, instance, tokens[3:], path)
            module.instances[instance.name] = instance
        else:
            raise CheckError(f"{path}: can't read statement: {statement.strip()[:80]}")
    if not modules:
        raise CheckError(f"{path} holds no module")
    return modules


def declaration(tokens):
    bits = None
    if tokens and tokens[0] == "[":
        close = tokens.index("]")
        msb, lsb = int(tokens[1]), int(tokens[3])
        bits = (msb, lsb)
        tokens = tokens[close + 1:]
    return [token for token in tokens if token != ","], bits


def expand(module, name):
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [bit_key(name, index) for index in range(msb, lsb + step, step)]
    return [name]


def expression(module, tokens):
    bits = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("{", "}", ","):
            index += 1
            continue
        if "'" in token:
            width, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
            count = int(width) if width else 32
            bits.extend(f"1'b{(number >> bit) & 1}" for bit in range(count - 1, -1, -1))
            index += 1
            continue
        name = token
        if index + 1 < len(tokens) and tokens[index + 1] == "[":
            if tokens[index + 3] == ":":
                msb, lsb = int(tokens[index + 2]), int(tokens[index + 4])
                step = -1 if msb >= lsb else 1
                bits.extend(bit_key(name, bit) for bit in range(msb, lsb + step, step))
                index += 6
            else:
                bits.append(bit_key(name, int(tokens[index + 2])))
                index += 4
            continue
        bits.extend(expand(module, name))
        index += 1
    return bits


def read_pins(module, instance, tokens, path):
    index = 0
    while index < len(tokens):
        if tokens[index] == ".":
            pin = tokens[index + 1]
            depth = 0
            end = index + 2
            while True:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            instance.pins[pin] = expression(module, tokens[index + 3:end])
            index = end + 1
        else:
            index += 1


def cell_directions(model_paths):
    directions = {}
    for path in model_paths:
        text = path.read_text()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            pins = {}
            for kind, names in re.findall(r"\b(input|output)\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);",
                                          match.group(3)):
                for name in names.replace(" ", "").split(","):
                    if name:
                        pins[name] = kind
            directions[match.group(1)] = pins
    return directions


# chain trace
class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.index = {}

    def direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].ports.get(pin)
        model = self.cells.get(re.sub(r"_ASAP7_75t_[A-Z]+$", "_ASAP7_75t_R", cell))
        if model is not None:
            return model.get(pin)
        if pin.endswith("_out") or pin == "rdata_out":
            return "output"
        return "input"

    def net_index(self, module):
        if module.name in self.index:
            return self.index[module.name]
        loads = {}
        drivers = {}
        alias = {}
        for left, right in module.aliases:
            alias.setdefault(right, []).append(left)
        for instance in module.instances.values():
            for pin, bits in instance.pins.items():
                kind = self.direction(instance.cell, pin)
                width = len(bits)
                for position, net in enumerate(bits):
                    bit = width - 1 - position
                    entry = (instance.name, pin, bit if width > 1 or self.is_bus(instance.cell, pin) else None)
                    if kind == "output":
                        drivers.setdefault(net, []).append(entry)
                    else:
                        loads.setdefault(net, []).append(entry)
        self.index[module.name] = (loads, drivers, alias)
        return self.index[module.name]

    def is_bus(self, cell, pin):
        module = self.modules.get(cell)
        return module is not None and pin in module.ranges

    def pin_net(self, module, instance_name, pin, bit):
        bits = module.instances[instance_name].pins.get(pin)
        if not bits:
            return None
        if bit is None:
            return bits[0]
        return bits[len(bits) - 1 - bit]


class Chain:
    def __init__(self, number):
        self.number = number
        self.flops = []
        self.parity = 0
        self.notes = []
        self.successor = {}


def trace_module(design, module, chain_count, traces):
    """Trace every chain of one module, descending into hardened blocks first."""
    loads, drivers, alias = design.net_index(module)
    for instance in module.instances.values():
        if instance.cell in design.modules and instance.cell not in traces:
            sub = design.modules[instance.cell]
            traces[instance.cell] = trace_module(design, sub, PARTITION_CHAINS, traces)

    scan_flops = {name for name, instance in module.instances.items() if SCAN_FLOP.match(instance.cell)}
    on_chain = {}
    chains = []
    faults = []
    for number in range(chain_count):
        chain = Chain(number)
        chains.append(chain)
        start = f"scan_in[{number}]" if "scan_in" in module.ranges else "scan_in"
        net = start
        previous = None
        while True:
            sinks, parity, notes, first = follow(design, module, net, loads, alias)
            if len(sinks) != 1:
                where = f"after {previous}" if previous else f"from {start}"
                if not sinks:
                    faults.append(f"{module.name} chain {number}: net {net} {where} reaches no scan input "
                                  f"or scan_out port")
                else:
                    names = ", ".join(describe(sink) for sink in sinks[:4])
                    faults.append(f"{module.name} chain {number}: net {net} {where} forks to {names}")
                break
            sink = sinks[0]
            if previous in module.instances:
                chain.successor[previous] = (net, first)
            chain.parity ^= parity
            chain.notes.extend(notes)
            if sink[0] == "port":
                end = sink[1]
                if end != f"scan_out[{number}]" and not (end == "scan_out" and chain_count == 1):
                    faults.append(f"{module.name} chain {number}: ends on {end}")
                break
            kind, instance_name, pin, bit = sink
            instance = module.instances[instance_name]
            if kind == "flop":
                if instance_name in on_chain:
                    faults.append(f"{module.name} chain {number}: runs into itself at {instance_name} "
                                  f"(already chain {on_chain[instance_name][0]} position "
                                  f"{on_chain[instance_name][1]})")
                    break
                on_chain[instance_name] = (number, len(chain.flops))
                chain.flops.append(instance_name)
                chain.parity ^= 1
                previous = instance_name
                net = design.pin_net(module, instance_name, "QN", None)
                if net is None:
                    faults.append(f"{module.name} chain {number}: {instance_name} has no QN net")
                    break
            else:
                sub_chains = traces[instance.cell]
                sub = sub_chains[bit]
                chain.flops.extend(f"{instance_name}/{name}" for name in sub.flops)
                chain.parity ^= sub.parity
                chain.notes.append(f"{instance_name} chain {bit}")
                previous = f"{instance_name} scan_out[{bit}]"
                net = design.pin_net(module, instance_name, "scan_out", bit)
                if net is None:
                    faults.append(f"{module.name} chain {number}: {instance_name}.scan_out[{bit}] is open")
                    break
    missing = sorted(scan_flops - set(on_chain))
    if missing:
        faults.append(f"{module.name}: {len(missing)} scan flops lie on no chain, first {missing[0]}")
        loop = closed_loop(design, module, missing[0], loads, alias)
        if loop:
            faults.append(f"{module.name}: {missing[0]} lies on a closed loop of {loop} scan flops")
    if faults:
        lengths = ", ".join(f"chain {chain.number} {len(chain.flops)}" for chain in chains)
        raise CheckError("\n".join(faults + [f"{module.name} flops traced: {lengths}"]))
    return chains


def follow(design, module, net, loads, alias):
    """Scan inputs and scan_out ports reached from a net through buffers, inverters and clamp gates.

    Gives the sinks, and for a single sink its parity, the cells on the way and
    the first load taken from the start net.
    """
    sinks = []
    pending = [(net, 0, (), None)]
    seen = set()
    while pending:
        current, parity, notes, first = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for other in alias.get(current, []):
            pending.append((other, parity, notes, first))
        base = current.split("[")[0] if not current.startswith("\\") else current
        if current.startswith("scan_out") and module.ports.get(base) == "output":
            sinks.append((("port", current), parity, notes, first))
        for instance_name, pin, bit in loads.get(current, []):
            instance = module.instances[instance_name]
            cell = instance.cell
            load = first or (instance_name, pin)
            if SCAN_FLOP.match(cell) and pin == "SI":
                sinks.append((("flop", instance_name, pin, bit), parity, notes, load))
            elif cell in design.modules and pin == "scan_in":
                sinks.append((("block", instance_name, pin, bit if bit is not None else 0), parity, notes, load))
            elif BUFFER.match(cell) and pin == "A":
                pending.append((instance.pins["Y"][0], parity, notes, load))
            elif INVERTER.match(cell) and pin == "A":
                pending.append((instance.pins["Y"][0], parity ^ 1, notes + (f"inverter {instance_name}",), load))
            elif CLAMP_GATE.match(cell) and "clamp" in instance_name and pin in ("A", "B"):
                # placement repair may swap the gate's inputs, so the chain enters on either
                enable = "B" if pin == "A" else "A"
                note = f"clamp gate {instance_name} ({enable} on {instance.pins[enable][0]})"
                pending.append((instance.pins["Y"][0], parity, notes + (note,), load))
    if len(sinks) == 1:
        sink, parity, notes, first = sinks[0]
        return [sink], parity, list(notes), first
    return [sink for sink, _, _, _ in sinks], 0, [], None


def closed_loop(design, module, start, loads, alias):
    flop = start
    for count in range(1, len(module.instances) + 1):
        net = design.pin_net(module, flop, "QN", None)
        sinks, _, _, _ = follow(design, module, net, loads, alias) if net else ([], 0, [], None)
        if len(sinks) != 1 or sinks[0][0] != "flop":
            return 0
        flop = sinks[0][1]
        if flop == start:
            return count
    return 0


def describe(sink):
    if sink[0] == "port":
        return f"port {sink[1]}"
    return f"{sink[1]}.{sink[2]}"


# recipes
def read_recipe(path):
    edits = []
    settings = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "swap-si" and len(words) == 5:
            edits.append(("swap-si", words[1], int(words[2]), int(words[3]), int(words[4])))
        elif words[0] == "tie-se" and len(words) == 4:
            edits.append(("tie-se", words[1], int(words[2]), int(words[3])))
        elif words[0] == "set" and len(words) == 3 and words[1] in ("test_mode",):
            settings[words[1]] = int(words[2])
        else:
            raise CheckError(f"{path}:{number}: can't read '{line.strip()}'")
    if not edits and not settings:
        raise CheckError(f"{path} holds no edit")
    return edits, settings


def replace_pin(text, instance, pin, new):
    statement = text[instance.start:instance.end]
    edited, count = re.subn(r"\.%s\s*\(\s*([^()]*?)\s*\)" % pin, lambda match: f".{pin}({new})", statement)
    if count != 1:
        raise CheckError(f"pin {pin} of {instance.name} not found once in its statement")
    return edited


def written(net):
    if net.startswith("\\") and " [" not in net:
        return net + " "
    return net


def edit_module(module, changes, declarations=()):
    """Apply statement replacements, given as instance name to new text, to the module's text."""
    text = module.text
    for name in sorted(changes, key=lambda name: module.instances[name].start, reverse=True):
        instance = module.instances[name]
        text = text[:instance.start] + changes[name] + text[instance.end:]
    if declarations:
        extra = "".join(f"\n wire {written(net)};" for net in declarations)
        text = text[:module.header_end] + extra + text[module.header_end:]
    return text


# simulation
def vt_copies(flow_home, run_dir, netlist_texts):
    model_dir = Path(flow_home) / CELL_MODELS
    models = [model_dir / name for name in MODEL_FILES]
    for path in models:
        if not path.is_file():
            raise CheckError(f"cell model {path} is missing")
    flavours = set()
    for text in netlist_texts:
        flavours.update(re.findall(r"_ASAP7_75t_([A-Z]+)\b", text))
    cell_dir = run_dir.parent / "cells"
    cell_dir.mkdir(parents=True, exist_ok=True)
    copies = []
    for flavour in sorted(flavours):
        for path in models:
            text = path.read_text()
            if flavour != "R":
                text = re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", text)
            # The models switch in zero time, so a flop behind a clock gate could
            # take the new value of the flop before it on the chain. Every
            # storage output gets a 50 ps clock-to-output delay.
            if "_SEQ_" in path.name:
                text, count = re.subn(r"\bbuf \((QN?), (int_fwire_\w+)\);",
                                      rf"buf #({CLOCK_TO_OUTPUT}) (\1, \2);", text)
                if count == 0:
                    raise CheckError(f"no storage output found in {path}")
            copy = cell_dir / f"{path.stem}_{flavour}.v"
            if not copy.exists() or copy.read_text() != text:
                copy.write_text(text)
            copies.append(copy)
    return models, copies


def chain_model(module, chains):
    """A stand-in for a hardened block: its traced chains as shift registers, every other output at 0."""
    lines = [f"module {module.name} ("]
    lines.append(",\n".join(f"  {name}" for name in module.port_order) + ");")
    for name in module.port_order:
        width = module.ranges.get(name)
        span = f"[{width[0]}:{width[1]}] " if width else ""
        lines.append(f"  {module.ports[name]} {span}{name};")
    for name in module.port_order:
        if module.ports[name] == "output" and name != "scan_out":
            lines.append(f"  assign {name} = '0;")
    for chain in chains:
        length = len(chain.flops)
        lines.append(f"  reg [{length - 1}:0] chain_{chain.number};")
        lines.append(f"  always @(posedge clk) if (scan_en) chain_{chain.number} <= "
                     f"{{chain_{chain.number}[{max(length - 2, 0)}:0], scan_in[{chain.number}]}};")
        lines.append(f"  assign scan_out[{chain.number}] = chain_{chain.number}[{length - 1}] ^ 1'b{chain.parity};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def tb_config(level, module, chain_count, cycles, clamp):
    for name in ("clk", "rst_n", "scan_en", "test_mode", "scan_in", "scan_out"):
        if name not in module.ports:
            raise CheckError(f"{level} has no {name} port")
    params = [f"localparam int CHAINS = {chain_count};",
              f"localparam int CYCLES = {cycles};",
              f"localparam int CLAMP_CYCLES = {CLAMP_CHECK_CYCLES if clamp else 0};",
              f"localparam bit HAS_CLAMP = 1'b{int(clamp is not None)};"]
    driven = {"clk", "pclk", "rst_n", "presetn", "scan_en", "test_mode", "scan_in"}
    connections = []
    for name in module.port_order:
        if module.ports[name] == "input":
            connections.append(f"  .{name}({name if name in driven else chr(39) + '0'})")
        elif name == "scan_out":
            connections.append("  .scan_out(scan_out)")
        else:
            connections.append(f"  .{name}()")
    lines = [f"{level} dut (", ",\n".join(connections), ");", "", "task hold_clamp();"]
    if clamp:
        for flop_net, hold_net, parity in clamp:
            lines.append(f"  clamp_value = dut.{written(flop_net)};")
            lines.append(f"  force dut.{written(hold_net)} = {'~' if parity else ''}clamp_value;")
    else:
        lines.append("  clamp_value = 1'bx;")
    lines.append("endtask")
    return "\n".join(params) + "\n", "\n".join(lines) + "\n"


def run(command, log, timeout, cwd):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} did not finish in {timeout} s, see {log}")
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise CheckError(f"{command[0]} exit {result.returncode}, see {log}\n" + "\n".join(tail))


def simulate(args, run_dir, level, netlists, copies, config, hardened, settings):
    (run_dir / "scan_shift_params.svh").write_text(config[0])
    (run_dir / "scan_shift_dut.svh").write_text(config[1])
    tb = ROOT / "tb/scan_shift_tb.sv"
    macro_models = sorted(str(path) for path in (ROOT / "rtl/macro_models").glob("*.sv"))
    sources = [str(tb)] + [str(path) for path in netlists] + macro_models + [str(path) for path in copies]
    dump = run_dir / "shift.txt"
    if dump.exists():
        dump.unlink()
    plusargs = [f"+dump={dump}", f"+seed={args.seed}"] + [f"+{name}={value}" for name, value in settings.items()]
    start = time.time()
    if args.simulator == "verilator":
        # each hardened block is compiled once, not once an instance
        blocks = [name for name in hardened if name != level]
        if blocks:
            rules = "".join(f'no_inline -module "{name}"\n' for name in blocks)
            (run_dir / "blocks.vlt").write_text("`verilator_config\n" + rules)
            sources.insert(0, str(run_dir / "blocks.vlt"))
        options = ["--binary", "--timing", "-j", str(args.jobs), "--threads", "1",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
                   "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--x-initial", "unique", "--x-assign", "unique",
                   "-CFLAGS", "-O1", "--top-module", "scan_shift_tb"]

        # a build is kept by the hash of its inputs, so that runs on one netlist share it
        digest = hashlib.sha256(" ".join(options).encode())
        for path in sources + [str(run_dir / "scan_shift_params.svh"), str(run_dir / "scan_shift_dut.svh")]:
            digest.update(Path(path).read_bytes())
        obj_dir = args.out.resolve() / "obj" / digest.hexdigest()[:16]
        binary = obj_dir / "Vscan_shift_tb"
        if binary.exists():
            say(f"verilator build reused from {obj_dir}")
        else:
            partial = obj_dir.with_suffix(".partial")
            partial.parent.mkdir(parents=True, exist_ok=True)
            if partial.exists():
                shutil.rmtree(partial)
            run(["verilator"] + options + ["-I" + str(run_dir), "-Mdir", str(partial)] + sources,
                run_dir / "compile.log",
                args.timeout, run_dir)
            partial.rename(obj_dir)
            say(f"verilator build {time.time() - start:.0f} s in {obj_dir}")
        start = time.time()
        run([str(binary)] + plusargs + [f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"],
            run_dir / "sim.log", args.timeout, run_dir)
    else:
        image = run_dir / "scan_shift.vvp"
        command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-I", str(run_dir), "-o", str(image)] + sources
        run(command, run_dir / "compile.log", args.timeout, run_dir)
        say(f"icarus build {time.time() - start:.0f} s")
        start = time.time()
        run(["vvp", "-n", str(image)] + plusargs, run_dir / "sim.log", args.timeout, run_dir)
    say(f"simulation {time.time() - start:.0f} s, log {run_dir / 'sim.log'}")
    sim_log = (run_dir / "sim.log").read_text()
    for line in sim_log.splitlines():
        if line.startswith("SCAN"):
            say(line)
    if "SCAN DONE" not in sim_log or not dump.exists():
        raise CheckError(f"the bench did not finish its run, see {run_dir / 'sim.log'}")
    return dump


def compare(dump, chains, chain_count, clamp_expected):
    rows = {"C": [], "S": []}
    for line in dump.read_text().splitlines():
        phase, scan_in, scan_out = line.split()
        rows[phase].append((scan_in, scan_out))
    faults = []

    def bits(row_list, chain, column):
        values = []
        for row in row_list:
            text = row[column]
            if any(character in "xXzZ" for character in text):
                values.append(None)
            else:
                values.append((int(text, 16) >> chain) & 1)
        return values

    if clamp_expected:
        closed = rows["C"]
        if not closed:
            faults.append("no cycles were recorded with test_mode low")
        for chain in CLAMPED_CHAINS:
            seen = set(bits(closed, chain, 1))
            if seen != {0}:
                faults.append(f"chain {chain}: scan_out reads {sorted(seen, key=str)} with CLAMP held at 1 and "
                              f"test_mode low, expected 0 (clamp closed)")
        if not faults:
            say(f"clamps closed: scan_out[15:8] read 0 over {len(closed)} cycles with CLAMP 1 and test_mode 0")

    shift = rows["S"]
    results = []
    for chain in range(chain_count):
        length = len(chains[chain].flops)
        parity = chains[chain].parity
        stream_in = bits(shift, chain, 0)
        stream_out = bits(shift, chain, 1)
        checked = len(shift) - length
        if checked < COMPARED_BITS:
            faults.append(f"chain {chain}: only {checked} cycles beyond the chain length were recorded")
            continue
        wrong = [cycle for cycle in range(length, len(shift))
                 if stream_out[cycle] is None or stream_out[cycle] != stream_in[cycle - length] ^ parity]
        if not wrong:
            results.append((chain, length, parity, checked))
            continue
        observed = observed_lag(stream_in, stream_out)
        faults.append(f"chain {chain}: {len(wrong)} of {checked} bits differ from scan_in delayed by {length} "
                      f"cycles ({'inverted' if parity else 'true'}), first at cycle {wrong[0]}; {observed}")
    for chain, length, parity, checked in results:
        say(f"chain {chain:2d}: {length} cycles, {'inverted' if parity else 'true'}, {checked} bits match")
    if faults:
        raise CheckError("\n".join(faults[:MAX_FAULT_LINES * 2]))


def observed_lag(stream_in, stream_out):
    known = [value for value in stream_out if value is not None]
    if not known:
        return "scan_out is unknown throughout"
    if len(set(known)) == 1:
        return f"scan_out stays at {known[0]}"
    size = len(stream_in)
    for lag in range(size - COMPARED_BITS // 2):
        for polarity in (0, 1):
            if all(stream_out[cycle] == stream_in[cycle - lag] ^ polarity for cycle in range(lag, size)):
                return f"scan_out follows scan_in after {lag} cycles ({'inverted' if polarity else 'true'})"
    return "scan_out follows scan_in at no fixed delay"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(CHAINS))
    parser.add_argument("netlists", nargs="+", type=Path,
                        help="the level's netlist, and for the top the partition's netlist")
    parser.add_argument("--case", type=Path, help="recipe of netlist edits or settings that must fail")
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--trace-only", action="store_true")
    parser.add_argument("--block-model", action="store_true",
                        help="simulate each hardened block as shift registers of its traced chains")
    args = parser.parse_args()

    start = time.time()
    level = args.level
    run_name = f"{level}_{args.case.stem}" if args.case else level
    run_dir = (args.out / "runs" / run_name).resolve()
    try:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise CheckError("FLOW_HOME is not set, so the ASAP7 cell models can't be found")
        tool = "verilator" if args.simulator == "verilator" else "iverilog"
        if not args.trace_only and shutil.which(tool) is None:
            raise CheckError(f"{tool} not found on PATH")
        for path in args.netlists:
            if not path.is_file():
                raise CheckError(f"netlist {path} is missing")
        if run_dir.exists():
            shutil.rmtree(run_dir)
        run_dir.mkdir(parents=True)

        # netlists
        sources = {}
        modules = {}
        for path in args.netlists:
            parsed = parse_netlist(path)
            for name in parsed:
                if name in modules:
                    raise CheckError(f"module {name} is defined twice")
                sources[name] = path
            modules.update(parsed)
        if level not in modules:
            raise CheckError(f"no module {level} in {', '.join(map(str, args.netlists))}")
        if level == "pollux_rob" and "rob_partition" not in modules:
            raise CheckError("the top needs the partition netlist as well")
        models, _ = vt_copies(flow_home, run_dir, [])
        design = Design(modules, cell_directions(models))
        say(f"read {sum(len(module.instances) for module in modules.values())} instances from "
            f"{len(args.netlists)} netlists in {time.time() - start:.0f} s")

        # bad case edits on run-time copies
        edits, settings = read_recipe(args.case) if args.case else ([], {})
        if edits:
            traces = {}
            for name in modules:
                if name != level:
                    traces[name] = trace_module(design, modules[name], PARTITION_CHAINS, traces)
            traces[level] = trace_module(design, modules[level], CHAINS[level], traces)
            changed = {}
            for edit in edits:
                module = modules[edit[1]]
                chain = traces[edit[1]][edit[2]]
                changes = changed.setdefault(edit[1], {})
                if edit[0] == "swap-si":
                    first, second = (module.instances[chain.flops[position]] for position in edit[3:5])
                    first_net = first.pins["SI"][0]
                    second_net = second.pins["SI"][0]
                    changes[first.name] = replace_pin(module.text, first, "SI", written(second_net))
                    changes[second.name] = replace_pin(module.text, second, "SI", written(first_net))
                    say(f"bad case: {first.name} and {second.name} ({edit[1]} chain {edit[2]}, positions "
                        f"{edit[3]} and {edit[4]}) exchange their SI nets")
                else:
                    flop = module.instances[chain.flops[edit[3]]]
                    changes[flop.name] = replace_pin(module.text, flop, "SE", "1'b0")
                    say(f"bad case: SE of {flop.name} ({edit[1]} chain {edit[2]}, position {edit[3]}) "
                        f"tied to 0")
            for name, changes in changed.items():
                copy = run_dir / f"{name}.v"
                copy.write_text(edit_module(modules[name], changes))
                modules[name] = parse_netlist(copy)[name]
                sources[name] = copy
            design = Design(modules, design.cells)
        for name, value in settings.items():
            say(f"bad case: {name} held at {value} during shift")

        # chain trace
        traces = {}
        for name in modules:
            if name != level and name in (instance.cell for instance in modules[level].instances.values()):
                traces[name] = trace_module(design, modules[name], PARTITION_CHAINS, traces)
        chains = trace_module(design, modules[level], CHAINS[level], traces)
        for chain in chains:
            inverters = sum(1 for note in chain.notes if note.startswith("inverter"))
            gates = [note.split()[2] for note in chain.notes if note.startswith("clamp gate")]
            blocks = [note for note in chain.notes if note.startswith("u_")]
            extra = ""
            if blocks:
                extra += f", through {', '.join(blocks)}"
            if gates:
                extra += f", clamp gate {', '.join(gates)}"
            if inverters:
                extra += f", {inverters} inverters"
            say(f"chain {chain.number:2d}: {len(chain.flops)} flops, "
                f"{'inverting' if chain.parity else 'non-inverting'}{extra}")
        say(f"trace passes: {len(chains)} chains from scan_in to scan_out, {time.time() - start:.0f} s")
        if args.trace_only:
            return

        # simulation edits on run-time copies
        changes = {name: {} for name in modules}
        declarations = {name: [] for name in modules}

        def statement(module, name):
            instance = module.instances[name]
            return changes[module.name].get(name, module.text[instance.start:instance.end])

        # The clamp registers shift with their chains, but the clamp logic reads
        # copies that the bench holds at the registers' reset values. A netlist
        # has the register of the block area, a copy at each clamp, or both;
        # synthesis merges copies that it is not told to keep, which left one
        # of the four in the routed top of r20, so one to four copies stand.
        clamp = None
        if level == "pollux_rob":
            top = modules[level]
            found = sorted(name for name in top.instances if re.search(CLAMP_REGISTER, name)
                           and SCAN_FLOP.match(top.instances[name].cell))
            copies = [name for name in found if "clamp_local" in name]
            if len(found) - len(copies) > 1 or len(copies) > 4 or not found:
                raise CheckError(f"{len(found)} scan flops match {CLAMP_REGISTER}, expected the block area's "
                                 f"register and up to four copies")
            if len(copies) not in (0, 4):
                say(f"{len(copies)} of the four clamp register copies stand: {', '.join(copies)}")
            loads, _, _ = design.net_index(top)
            clamp = []
            for index, flop_name in enumerate(found):
                flop = top.instances[flop_name]
                flop_net = flop.pins["QN"][0]
                if not any(flop.name in chain.successor for chain in chains):
                    raise CheckError(f"clamp register {flop.name} is on no chain")

                # Placement repair buffers the register's output, so its logic loads are found
                # behind repeaters, each with the parity of the inverters on the way. The
                # repeaters stay and carry the chain.
                pending = [(flop_net, 0)]
                seen = set()
                moved = 0
                while pending:
                    net, parity = pending.pop()
                    if net in seen:
                        continue
                    seen.add(net)
                    for instance_name, pin, _ in loads.get(net, []):
                        instance = top.instances[instance_name]
                        if BUFFER.match(instance.cell) and pin == "A":
                            pending.append((instance.pins["Y"][0], parity))
                            continue
                        if INVERTER.match(instance.cell) and pin == "A":
                            pending.append((instance.pins["Y"][0], parity ^ 1))
                            continue
                        if (SCAN_FLOP.match(instance.cell) and pin == "SI") or \
                                (instance.cell in modules and pin == "scan_in"):
                            continue
                        hold_net = f"clamp_hold_{index}_{parity}"
                        if hold_net not in declarations[level]:
                            if re.search(r"\b%s\b" % hold_net, top.text):
                                raise CheckError(f"{level} already has a net {hold_net}")
                            declarations[level].append(hold_net)
                            clamp.append((flop_net, hold_net, parity))
                        edited, count = re.subn(r"\.%s\s*\(\s*%s\s*\)" % (pin, re.escape(written(net).strip())),
                                                lambda match: f".{pin}({hold_net})", statement(top, instance_name))
                        if count != 1:
                            raise CheckError(f"can't move {instance_name}.{pin} off {net}")
                        changes[level][instance_name] = edited
                        moved += 1
                if moved == 0:
                    raise CheckError(f"clamp register {flop.name} reaches no logic besides its chain")
                say(f"clamp register {flop.name}: {moved} logic loads behind {len(seen) - 1} repeater nets "
                    f"moved to nets that the bench holds at the register's reset value")

        # Verilog keeps instances and nets in one name space, so an instance
        # that shares its name with a net is renamed in the copy.
        for name, module in modules.items():
            clashes = sorted(set(module.instances) & module.nets)
            for instance_name in clashes:
                cell = module.instances[instance_name].cell
                pattern = r"^(\s*%s\s+)%s(\s)" % (re.escape(cell), re.escape(written(instance_name).strip()))
                edited, count = re.subn(pattern, lambda match: match.group(1) + written(instance_name).strip()
                                        + "_cell" + match.group(2), statement(module, instance_name))
                if count != 1:
                    raise CheckError(f"can't rename instance {instance_name}")
                changes[name][instance_name] = edited
            if clashes:
                say(f"{name}: {len(clashes)} instances share their name with a net, first {clashes[0]}; "
                    f"renamed in the simulation copy")

        if args.block_model:
            for name in traces:
                copy = run_dir / f"{name}.chains.v"
                copy.write_text(chain_model(modules[name], traces[name]))
                sources[name] = copy
                changes[name] = {}
                say(f"{name} is simulated as its traced chains, which its own run shifts through the netlist")

        for name, module in modules.items():
            if changes[name] or declarations[name]:
                copy = run_dir / f"{name}.sim.v"
                copy.write_text(edit_module(module, changes[name], declarations[name]))
                sources[name] = copy

        # shift
        longest = max(len(chain.flops) for chain in chains)
        cycles = longest + COMPARED_BITS + 16
        config = tb_config(level, modules[level], CHAINS[level], cycles, clamp)
        netlist_paths = sorted(set(Path(path).resolve() for path in sources.values()))
        _, copies = vt_copies(flow_home, run_dir, [Path(path).read_text() for path in netlist_paths])
        dump = simulate(args, run_dir, level, netlist_paths, copies, config, list(modules), settings)
        compare(dump, chains, CHAINS[level], clamp is not None)
        say(f"PASS: {level}, {len(chains)} chains shift with the traced length and polarity "
            f"({time.time() - start:.0f} s)")
    except CheckError as error:
        for line in str(error).splitlines():
            say(f"FAIL: {line}")
        say(f"FAIL: {level}" + (f" with {args.case}" if args.case else "") + f" ({time.time() - start:.0f} s)")
        sys.exit(1)


if __name__ == "__main__":
    main()
