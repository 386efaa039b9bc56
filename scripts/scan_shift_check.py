#!/usr/bin/env python3
# Scan shift check

import argparse
import os
import random
import re
import subprocess
import sys
import time

import numpy as np

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
CELL_PRIMITIVES = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v")
SRAM_MODELS = [
    os.path.join(KIT, "sg13g2_sram", "verilog", name)
    for name in (
        "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
        "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
        "RM_IHPSG13_1P_256x48_c2_bm_bist.v",
        "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    )
]

MAX_LENGTH = 600
SYNCHRONIZER_FIRST_STAGE = r"_sync/stage1_reg$"
SHIFT_MARGIN = 128
MIN_OVERLAP = 64
Q_DELAY_NS = 0.1
SEED = 36

ENGINE_CHAINS = {bit: "clk_core" for bit in range(6)}
TOP_CHAINS = {bit: "clk_core" for bit in range(34)}
TOP_CHAINS.update({34: "clk_fabric", 35: "clk_fabric"})
ENGINES = 4
CLOCK_TREE_DEPTH = 6

LEVELS = {
    "hutt_engine": {"bench": "tb/scan/scan_shift_engine_tb.sv", "bench_top": "scan_shift_engine_tb",
                    "chains": ENGINE_CHAINS},
    "hutt_bd": {"bench": "tb/scan/scan_shift_top_tb.sv", "bench_top": "scan_shift_top_tb", "chains": TOP_CHAINS},
}

# Cells that pass a scan or clock signal straight through: input, output, inverting
PASS_CELLS = [("sg13g2_buf_", "A", "X", 0), ("sg13g2_dlygate", "A", "X", 0), ("sg13g2_inv_", "A", "Y", 1)]
CLOCK_GATES = {"sg13g2_slgcp_1": ("CLK", "GCLK"), "sg13g2_lgcp_1": ("CLK", "GCLK")}

TOKEN = re.compile(r"\\\S+|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|\S")


def say(text):
    print(text, flush=True)


# Netlist reading

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = {}

    def canonical(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def bit_names(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(text):
    size, value = text.split("'")
    size = int(size)
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xz" else digit * 4 for digit in digits)
    elif base == "o":
        bits = "".join(format(int(digit, 8), "03b") if digit not in "xz" else digit * 3 for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(size, "0")[-size:]
    return [f"1'b{bit}" for bit in bits]


class Parser:
    def __init__(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise ValueError(f"netlist: expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Return the bits of a connection, most significant first."""
        if self.peek() == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if "'" in self.peek():
            return constant_bits(self.take())
        name = self.name()
        if self.peek() != "[":
            return bit_names(name, module.widths.get(name))
        self.take("[")
        first = int(self.take())
        if self.peek() == ":":
            self.take(":")
            second = int(self.take())
            self.take("]")
            return bit_names(name, (first, second))
        self.take("]")
        return [f"{name}[{first}]"]

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.name())
        while self.take() != ";":
            pass
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                width = self.range() if self.peek() == "[" else None
                while True:
                    name = self.name()
                    module.widths[name] = width
                    if token != "wire":
                        module.ports[name] = (token, width)
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                for target, source in zip(left, right):
                    if target != source:
                        module.aliases[target] = source
            else:
                self.position -= 1
                module.instances.append(self.instance(module))

    def instance(self, module):
        instance = Instance(self.name(), None)
        if self.peek() == "#":
            self.take("#")
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if depth == 0:
                    break
        instance.name = self.name()
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return instance


def read_cell_ports(paths):
    """Return the output pins of every cell or macro model."""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", " ", handle.read())
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            pins = set()
            for declaration in re.findall(r"\boutput\b\s*(?:reg|wire)?\s*(?:\[[^\]]*\])?\s*([^;]+);", body):
                pins.update(pin.strip() for pin in declaration.split(","))
            outputs[name] = pins
    return outputs


class Design:
    """A netlist level with its sub-blocks, indexed for tracing."""

    def __init__(self, modules, top, cell_outputs):
        self.modules = modules
        self.top = modules[top]
        self.cell_outputs = cell_outputs
        self.loads = {}
        self.drivers = {}
        for module in modules.values():
            self.index(module)

    def pin_bits(self, instance):
        """Return the connection of every pin bit of an instance."""
        sub = self.modules.get(instance.cell)
        pairs = []
        for pin, bits in instance.pins.items():
            width = sub.ports[pin][1] if sub is not None and pin in sub.ports else None
            names = bit_names(pin, width) if width is not None else [pin]
            if len(names) != len(bits):
                names = [pin] if len(bits) == 1 else [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
            pairs.extend(zip(names, bits))
        return pairs

    def is_output(self, instance, pin):
        sub = self.modules.get(instance.cell)
        base = pin.split("[")[0]
        if sub is not None:
            return sub.ports.get(base, ("input",))[0] == "output"
        return base in self.cell_outputs.get(instance.cell, ())

    def index(self, module):
        loads = {}
        drivers = {}
        for instance in module.instances:
            instance.bits = {}
            for pin, net in self.pin_bits(instance):
                net = module.canonical(net)
                instance.bits[pin] = net
                if self.is_output(instance, pin):
                    drivers[net] = (instance, pin)
                else:
                    loads.setdefault(net, []).append((instance, pin))
        self.loads[module.name] = loads
        self.drivers[module.name] = drivers

    def scan_flops(self, module, prefix=""):
        """Return the full names of every scan flop below a module."""
        names = []
        for instance in module.instances:
            if instance.cell in self.modules:
                names += self.scan_flops(self.modules[instance.cell], prefix + instance.name + "/")
            elif instance.cell.startswith("sg13g2_sdf"):
                names.append(prefix + instance.name)
        return names

    def plain_flops(self, module, prefix=""):
        names = []
        for instance in module.instances:
            if instance.cell in self.modules:
                names += self.plain_flops(self.modules[instance.cell], prefix + instance.name + "/")
            elif re.match(r"sg13g2_(df|dl[hl])", instance.cell):
                names.append(prefix + instance.name)
        return names


class Frame:
    """One placement of a module in the hierarchy."""

    def __init__(self, module, prefix="", parent=None, instance=None):
        self.module = module
        self.prefix = prefix
        self.parent = parent
        self.instance = instance


def pass_through(cell):
    for prefix, source, target, inverting in PASS_CELLS:
        if cell.startswith(prefix):
            return source, target, inverting
    return None


def fanout(design, module, net):
    """Return the scan hops that a net reaches through buffers and inverters."""
    hops = []
    queue = [(net, 0)]
    seen = {net}
    loads = design.loads[module.name]
    while queue:
        current, parity = queue.pop()
        base = current.split("[")[0]
        if base == "scan_out" and base in module.ports:
            hops.append(("port", current, parity))
        for instance, pin in loads.get(current, ()):
            route = pass_through(instance.cell)
            if route and pin == route[0]:
                target = instance.bits.get(route[1])
                if target is not None and target not in seen:
                    seen.add(target)
                    queue.append((target, parity ^ route[2]))
            elif pin == "SCD":
                hops.append(("flop", instance, parity))
            elif instance.cell in design.modules and pin.startswith("scan_in["):
                hops.append(("down", (instance, pin), parity))
    return hops


def clock_source(design, frame, net):
    """Return the clock port of the level that drives a clock net, or a note on what stops the trace."""
    while True:
        module = frame.module
        base = net.split("[")[0]
        if base in module.ports and module.ports[base][0] == "input":
            if frame.parent is None:
                return net
            net = frame.instance.bits.get(net)
            if net is None:
                return "unconnected"
            frame = frame.parent
            continue
        driver = design.drivers[module.name].get(net)
        if driver is None:
            return "undriven"
        instance, pin = driver
        route = pass_through(instance.cell)
        if route and pin == route[1]:
            net = instance.bits[route[0]]
        elif instance.cell in CLOCK_GATES and pin == CLOCK_GATES[instance.cell][1]:
            net = instance.bits[CLOCK_GATES[instance.cell][0]]
        else:
            return f"{instance.cell} {instance.name}"


def trace_chain(design, bit, frames):
    """Follow chain bit from its scan input to the output that it reaches."""
    frame = frames[""]
    port = f"scan_in[{bit}]"
    chain = {"bit": bit, "flops": [], "clocks": {}, "parity": 0, "end": None, "note": ""}
    if port not in design.loads[frame.module.name] and port not in design.drivers[frame.module.name]:
        chain["end"] = "missing"
        chain["note"] = f"{port} has no load"
        return chain
    net = port
    seen = set()
    while True:
        hops = fanout(design, frame.module, net)
        where = chain["flops"][-1] if chain["flops"] else port
        if not hops:
            chain["end"] = "missing" if not chain["flops"] else "open"
            chain["note"] = f"{where} reaches no scan input and no scan output"
            return chain
        if len(hops) > 1:
            chain["end"] = "fork"
            chain["note"] = f"{where} reaches {len(hops)} scan inputs or outputs"
            return chain
        kind, target, parity = hops[0]
        chain["parity"] ^= parity
        if kind == "flop":
            name = frame.prefix + target.name
            if name in seen:
                chain["end"] = "loop"
                chain["note"] = f"{name} is reached twice"
                return chain
            seen.add(name)
            chain["flops"].append(name)
            clock = clock_source(design, frame, target.bits.get("CLK", "undriven"))
            chain["clocks"].setdefault(clock, []).append(name)
            net = target.bits.get("Q")
            if net is None:
                chain["end"] = "open"
                chain["note"] = f"{name} has no Q net"
                return chain
        elif kind == "down":
            instance, pin = target
            prefix = frame.prefix + instance.name + "/"
            if prefix not in frames:
                frames[prefix] = Frame(design.modules[instance.cell], prefix, frame, instance)
            frame = frames[prefix]
            net = frame.module.canonical(pin)
        elif frame.parent is None:
            chain["end"] = target
            return chain
        else:
            net = frame.instance.bits.get(target)
            frame = frame.parent
            if net is None:
                chain["end"] = "open"
                chain["note"] = f"{frame.prefix}{target} is not connected"
                return chain


def read_scan_log(path):
    """Return the chains that the flow reported, by bit."""
    chains = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"scan: chain (\d+) on (\S+), (\d+) flops", line)
            if match:
                chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    return chains


# Simulation

def write_cell_models(work, q_delay):
    """Write the kit's cell models with a delay on every flop output."""
    with open(CELL_MODELS) as handle:
        text = handle.read()
    if not q_delay:
        return CELL_MODELS, 0
    patched = 0

    def delay_outputs(match):
        nonlocal patched
        body = match.group(0)
        if "ihp_dff" not in body:
            return body
        patched += 1
        return re.sub(r"\bbuf\s*\((Q|Q_N),", lambda found: f"buf #({q_delay}) ({found.group(1)},", body)

    text = re.sub(r"\bmodule\s+\w+.*?\bendmodule", delay_outputs, text, flags=re.S)
    path = os.path.join(work, "sg13g2_stdcell_q_delay.v")
    with open(path, "w") as handle:
        handle.write(text)
    return path, patched


def measure(outputs, pattern):
    """Return the lag and polarity at which a scan output repeats its input, or None."""
    total = len(outputs)
    for lag in range(0, total - MIN_OVERLAP + 1):
        seen = outputs[lag:]
        sent = pattern[: total - lag]
        if np.array_equal(seen, sent):
            return lag, 0
        if np.array_equal(seen, 1 - sent):
            return lag, 1
    return None


def simulate(level, netlists, chain_bits, cycles, work, cell_models):
    """Shift a random pattern through every chain and return each scan output's trace by clock."""
    setting = LEVELS[level]
    width = len(setting["chains"])
    generator = random.Random(SEED)
    pattern = np.array([[generator.getrandbits(1) for _ in range(width)] for _ in range(cycles)], dtype=np.int8)
    pattern_path = os.path.join(work, "pattern.mem")
    with open(pattern_path, "w") as handle:
        for row in pattern:
            handle.write("".join(str(value) for value in row[::-1]) + "\n")

    # Compile the bench with the netlists and the kit models
    binary = os.path.join(work, "shift.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", setting["bench_top"], "-o", binary, setting["bench"],
               *netlists, cell_models, CELL_PRIMITIVES, *SRAM_MODELS]
    names = [os.path.join(os.path.basename(os.path.dirname(path)), os.path.basename(path)) for path in netlists]
    say(f"{level}: compiling {' and '.join(names)}")
    start = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(work, "compile.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        say(result.stderr[-3000:])
        return None, f"compile failed, see {work}/compile.log"
    say(f"{level}: compiled in {time.time() - start:.0f} s")

    # Shift, one clock at a time
    trace_path = os.path.join(work, "trace.txt")
    start = time.time()
    with open(os.path.join(work, "shift.log"), "w") as log:
        process = subprocess.Popen(["vvp", "-n", binary, f"+pattern={pattern_path}", f"+trace={trace_path}",
                                    f"+cycles={cycles}"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith("scan_shift:"):
                say(f"{level}: {line.strip()[12:]}")
        process.wait()
    say(f"{level}: simulated in {time.time() - start:.0f} s")

    traces = {}
    finished = False
    with open(trace_path) as handle:
        for line in handle:
            words = line.split()
            if words == ["done"]:
                finished = True
            elif len(words) == 3:
                traces.setdefault(words[0], []).append(words[2][::-1])
    if not finished:
        return None, f"simulation ended early, see {work}/shift.log"

    measured = {}
    for clock, rows in traces.items():
        for bit in chain_bits:
            values = [row[bit] if bit < len(row) else "x" for row in rows]
            outputs = np.array([int(value) if value in "01" else -1 for value in values], dtype=np.int8)
            known = [index for index, value in enumerate(values) if value in "01"]
            found = measure(outputs, pattern[: len(outputs), bit])
            measured[(clock, bit)] = {
                "found": found,
                "first_known": known[0] if known else None,
                "levels": "".join(sorted(set(values))),
            }
    return measured, None


# Check

def check_level(level, netlist, engine_netlist, log_path, engine_log_path, work, q_delay):
    setting = LEVELS[level]
    failures = []
    os.makedirs(work, exist_ok=True)

    # Read the netlists and the cell models
    start = time.time()
    netlists = [netlist] if level == "hutt_engine" else [netlist, engine_netlist]
    modules = {}
    for path in netlists:
        if not os.path.exists(path):
            say(f"FAIL {level}: netlist {path} is missing")
            return False
        with open(path) as handle:
            modules.update(Parser(handle.read()).modules())
    if level not in modules:
        say(f"FAIL {level}: no module {level} in {netlist}")
        return False
    if level == "hutt_bd" and "hutt_engine" not in modules:
        say(f"FAIL {level}: no module hutt_engine in {engine_netlist}")
        return False
    design = Design(modules, level, read_cell_ports([CELL_MODELS, *SRAM_MODELS[0::2]]))
    say(f"{level}: read {sum(len(module.instances) for module in modules.values())} instances "
        f"in {time.time() - start:.0f} s")

    # Trace every chain through the netlist
    frames = {"": Frame(design.top)}
    chains = {}
    expected = setting["chains"]
    ports = design.top.ports
    width = ports["scan_in"][1][0] + 1 if "scan_in" in ports and ports["scan_in"][1] else 0
    if width != len(expected):
        failures.append(f"FAIL {level}: scan_in has {width} bits, expected {len(expected)}")
    for bit in range(max(width, len(expected))):
        chains[bit] = trace_chain(design, bit, frames)

    all_flops = design.scan_flops(design.top)
    chained = set()
    for chain in chains.values():
        chained.update(chain["flops"])
    say(f"{level}: {len(all_flops)} scan flops, {len(chained)} of them on a chain")
    plain = design.plain_flops(design.top)
    if plain:
        failures.append(f"FAIL {level}: {len(plain)} flops without scan, first {plain[0]}")
    unchained = [name for name in all_flops if name not in chained]
    if unchained:
        failures.append(f"FAIL {level}: {len(unchained)} scan flops on no chain, first {unchained[0]}")

    # Compare with the flow's own account
    logged = {}
    if os.path.exists(log_path):
        logged.update(read_scan_log(log_path))
    else:
        failures.append(f"FAIL {level}: scan log {log_path} is missing")
    if engine_log_path is not None and os.path.exists(engine_log_path):
        for engine_bit, entry in read_scan_log(engine_log_path).items():
            for engine in range(ENGINES):
                logged[len(ENGINE_CHAINS) * engine + engine_bit] = entry
    elif engine_log_path is not None:
        failures.append(f"FAIL {level}: scan log {engine_log_path} is missing")

    # Shift every chain in simulation
    cycles = max([MAX_LENGTH] + [len(chain["flops"]) for chain in chains.values()]) + SHIFT_MARGIN
    cell_models, patched = write_cell_models(work, q_delay)
    if q_delay:
        say(f"{level}: Q delay of {q_delay} ns on {patched} flop models")
        if patched == 0:
            failures.append(f"FAIL {level}: no flop model took the Q delay")
    else:
        say(f"{level}: kit cell models as they are, without a Q delay")
    measured, problem = simulate(level, netlists, sorted(chains), cycles, work, cell_models)
    if problem:
        failures.append(f"FAIL {level}: {problem}")
        measured = {}

    # Judge every chain
    say(f"{level}: chain  clock       netlist  simulated  first known  flow log")
    for bit in sorted(chains):
        chain = chains[bit]
        clock = expected.get(bit)
        length = len(chain["flops"])
        result = measured.get((clock, bit)) if clock else None
        found = result["found"] if result else None
        simulated = "none" if found is None else f"{found[0]}{' inv' if found[1] else ''}"
        first = result["first_known"] if result and result["first_known"] is not None else "-"
        log_entry = logged.get(bit)
        log_text = f"{log_entry[1]} on {log_entry[0]}" if log_entry else "-"
        clocks = sorted(chain["clocks"])
        say(f"{level}: {bit:5d}  {clock or '-':10s}  {length:7d}  {simulated:>9s}  {first!s:>11}  {log_text}")

        label = f"FAIL chain {bit}"
        port = f"scan_out[{bit}]"
        if clock is None:
            failures.append(f"{label}: is not expected on {level}")
            continue
        if chain["end"] == "missing":
            failures.append(f"{label}: missing, {chain['note']}")
        elif chain["end"] in ("open", "fork", "loop"):
            failures.append(f"{label}: broken after {length} flops, {chain['note']}")
        elif chain["end"] != port:
            failures.append(f"{label}: ends on {chain['end']} instead of {port}")
        if length > MAX_LENGTH:
            failures.append(f"{label}: {length} flops, over {MAX_LENGTH}")
        if len(clocks) > 1:
            counts = ", ".join(f"{len(chain['clocks'][name])} on {name}" for name in clocks)
            failures.append(f"{label}: mixes clock domains ({counts})")
        elif clocks and clocks[0] != clock:
            failures.append(f"{label}: on {clocks[0]}, expected {clock}")
        if chain["flops"] and re.search(SYNCHRONIZER_FIRST_STAGE, chain["flops"][-1]):
            failures.append(f"{label}: ends on the first stage of a synchronizer, {chain['flops'][-1]}")
        if chain["parity"]:
            failures.append(f"{label}: inverts the scan data")
        if result is not None:
            if found is None:
                levels = result["levels"]
                what = f"stays at {levels}" if len(levels) == 1 else "never repeats the pattern"
                failures.append(f"{label}: broken in simulation, {port} {what} over {cycles} {clock} cycles")
            elif chain["end"] == port and (found[0] != length or found[1] != chain["parity"]):
                failures.append(f"{label}: simulated length {simulated} differs from the netlist's {length}")
            elif found[0] > MAX_LENGTH:
                failures.append(f"{label}: simulated length {found[0]}, over {MAX_LENGTH}")
        elif not problem:
            failures.append(f"{label}: not simulated")
        if log_entry is None:
            failures.append(f"{label}: not in the flow log")
        elif chain["end"] == port and log_entry != (clock, length):
            failures.append(f"{label}: flow log has {log_text}, netlist has {length} on {clock}")

    for failure in failures:
        say(failure)
    if failures:
        say(f"{level}: FAIL, {len(failures)} problems")
        return False
    lengths = [len(chains[bit]["flops"]) for bit in sorted(chains)]
    say(f"{level}: PASS, {len(chains)} chains of {min(lengths)} to {max(lengths)} flops shift exactly")
    return True


# Bad netlists for the self-test

ENGINE_PORTS = [
    ("input", "clk_core", None), ("input", "rst_core_n", None), ("input", "test_se", None),
    ("input", "test_mode", None), ("input", "scan_in", 6), ("output", "scan_out", 6), ("input", "cand_valid", None),
    ("input", "cand_data", 20), ("output", "cand_ready", None), ("output", "fetch_req_valid", None),
    ("output", "fetch_req_addr", 10), ("input", "fetch_req_ready", None), ("input", "fetch_rsp_valid", None),
    ("input", "fetch_rsp_data", 48), ("output", "res_valid", None), ("output", "res_data", 48),
    ("input", "res_ready", None),
]
TOP_PORTS = [
    ("input", "clk_core", None), ("input", "clk_fabric", None), ("input", "rst_core_n", None),
    ("input", "test_se", None), ("input", "test_mode", None), ("input", "scan_in", 36), ("output", "scan_out", 36),
    ("input", "llr_valid", None), ("output", "llr_ready", None), ("input", "llr_data", 48),
    ("input", "llr_last", None), ("input", "llr_subframe", 4), ("output", "rpt_tvalid", None),
    ("input", "rpt_tready", None), ("output", "rpt_tdata", 64), ("output", "rpt_tlast", None),
    ("input", "cap_in_valid", None), ("input", "cap_in_tag", 4), ("input", "cap_in_data", 128),
    ("output", "cap_out_valid", None), ("output", "cap_out_tag", 4), ("output", "cap_out_data", 128),
    ("input", "ahb_hresetn", None), ("input", "ahb_hsel", None), ("input", "ahb_htrans", 2),
    ("input", "ahb_hwrite", None), ("input", "ahb_hsize", 3), ("input", "ahb_haddr", 12),
    ("input", "ahb_hwdata", 32), ("input", "ahb_hready", None), ("output", "ahb_hrdata", 32),
    ("output", "ahb_hreadyout", None), ("output", "ahb_hresp", None),
]


def module_header(name, ports):
    lines = [f"module {name} ({', '.join(port for _, port, _ in ports)});"]
    for direction, port, width in ports:
        lines.append(f" {direction} {'[%d:0] ' % (width - 1) if width else ''}{port};")
    return lines


def sample_chain(lines, bit, length, clocks, reset, skip_link=None, prefix="chain", last_name=None):
    """Write one chain of scan flops with a buffer after every third flop."""
    net = f"scan_in[{bit}]"
    for index in range(length):
        name = f"{prefix}{bit}_{index}"
        instance = f"\\{last_name} " if last_name and index == length - 1 else name
        clock = clocks(index)
        scan_data = "1'b0" if index == skip_link else net
        lines.append(f" sg13g2_sdfrbpq_1 {instance} (.Q({name}_q), .CLK({clock}), .D(1'b0), .RESET_B({reset}), "
                     f".SCD({scan_data}), .SCE(test_se));")
        net = f"{name}_q"
        if index % 3 == 2:
            lines.append(f" sg13g2_buf_1 {name}_buffer (.A({net}), .X({net}_buffered));")
            net = f"{net}_buffered"
    lines.append(f" sg13g2_buf_1 output{bit} (.A({net}), .X(scan_out[{bit}]));")


def sample_engine(lengths, skip=None, missing=None):
    """Return a small engine netlist in which every other flop of chain 0 sits behind a clock tree and of
    chain 1 behind a clock gate."""
    lines = module_header("hutt_engine", ENGINE_PORTS)
    net = "clk_core"
    for level in range(CLOCK_TREE_DEPTH):
        lines.append(f" sg13g2_buf_8 clock_tree{level} (.A({net}), .X(clock_tree{level}_x));")
        net = f"clock_tree{level}_x"
    lines.append(" sg13g2_slgcp_1 gate (.GATE(1'b0), .SCE(test_se), .CLK(clk_core), .GCLK(gated_clk));")
    late_clock = {0: net, 1: "gated_clk"}
    for bit, length in enumerate(lengths):
        if bit == missing:
            lines.append(f" sg13g2_tielo tie{bit} (.L_LO(scan_out[{bit}]));")
            continue
        late = late_clock.get(bit, "clk_core")
        clocks = lambda index, late=late: late if index % 2 else "clk_core"
        sample_chain(lines, bit, length, clocks, "rst_core_n", skip[1] if skip and skip[0] == bit else None)
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def sample_top(lengths, core_flop_in=None, synchronizer_end=None):
    """Return a small top netlist with four engines, ten core chains and two fabric chains."""
    lines = module_header("hutt_bd", TOP_PORTS)
    for engine in range(ENGINES):
        bits = ", ".join(f"scan_in[{6 * engine + index}]" for index in range(5, -1, -1))
        outputs = ", ".join(f"scan_out[{6 * engine + index}]" for index in range(5, -1, -1))
        lines.append(f" hutt_engine u_engine_{engine} (.clk_core(clk_core), .rst_core_n(rst_core_n), "
                     f".test_se(test_se), .test_mode(test_mode), .scan_in({{{bits}}}), .scan_out({{{outputs}}}));")
    for bit, length in zip(range(24, 36), lengths):
        fabric = bit >= 34
        if fabric and bit == core_flop_in:
            clocks = lambda index: "clk_core" if index == 2 else "clk_fabric"
        else:
            clocks = lambda index, fabric=fabric: "clk_fabric" if fabric else "clk_core"
        last_name = "u_regs/u_request_sync/stage1_reg" if bit == synchronizer_end else None
        sample_chain(lines, bit, length, clocks, "ahb_hresetn" if fabric else "rst_core_n", prefix="top_chain",
                     last_name=last_name)
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def sample_log(chains):
    return "".join(f"scan: chain {bit} on {clock}, {length} flops\n" for bit, (clock, length) in chains.items())


def cut_link(netlist, chain_bit, position, path):
    """Copy a placed engine netlist with one scan link of a chain tied low."""
    with open(netlist) as handle:
        text = handle.read()
    modules = Parser(text).modules()
    design = Design(modules, "hutt_engine", read_cell_ports([CELL_MODELS, *SRAM_MODELS[0::2]]))
    chain = trace_chain(design, chain_bit, {"": Frame(design.top)})
    name = chain["flops"][position]
    escaped = re.escape("\\" + name + " ") if re.search(r"[^\w]", name) else r"(?<![\w\\])" + re.escape(name) + r"\s"
    pattern = re.compile(r"(" + escaped + r"\s*\(.*?\.SCD\()([^()]*?)(\))", re.S)
    text, count = pattern.subn(lambda match: match.group(1) + "1'b0" + match.group(3), text, count=1)
    if count != 1:
        raise ValueError(f"selftest: cannot find the scan input of {name}")
    with open(path, "w") as handle:
        handle.write(text)
    return name


def run_case(arguments, expectation, log_path):
    """Run the check on a bad input and return whether it failed for the expected reason."""
    command = [sys.executable, os.path.abspath(__file__), *arguments]
    result = subprocess.run(command, capture_output=True, text=True)
    with open(log_path, "w") as handle:
        handle.write(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    if expectation is None:
        return result.returncode == 0, lines
    matched = [line for line in lines if re.search(expectation, line)]
    return result.returncode != 0 and bool(matched), matched or lines


def selftest(work, build, real):
    os.makedirs(work, exist_ok=True)
    engine_lengths = [7, 8, 9, 10, 11, 12]
    top_lengths = [5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 6, 7]
    engine_log = {bit: ("clk_core", length) for bit, length in enumerate(engine_lengths)}
    top_log = {24 + index: ("clk_fabric" if index >= 10 else "clk_core", length)
               for index, length in enumerate(top_lengths)}
    long_lengths = engine_lengths[:4] + [MAX_LENGTH + 1] + engine_lengths[5:]
    long_log = dict(engine_log)
    long_log[4] = ("clk_core", MAX_LENGTH + 1)

    samples = {
        "engine_good.v": sample_engine(engine_lengths),
        "engine_broken.v": sample_engine(engine_lengths, skip=(2, 4)),
        "engine_long.v": sample_engine(long_lengths),
        "engine_missing.v": sample_engine(engine_lengths, missing=5),
        "top_mixed.v": sample_top(top_lengths, core_flop_in=34),
        "top_synchronizer.v": sample_top(top_lengths, synchronizer_end=25),
        "engine_good.log": sample_log(engine_log),
        "engine_long.log": sample_log(long_log),
        "top.log": sample_log(top_log),
    }
    for name, text in samples.items():
        with open(os.path.join(work, name), "w") as handle:
            handle.write(text)

    def path(name):
        return os.path.join(work, name)

    def engine_case(netlist, log):
        return ["hutt_engine", "--netlist", path(netlist), "--log", path(log), "--work", path(netlist[:-2])]

    cases = [
        ("good sample engine passes", engine_case("engine_good.v", "engine_good.log"), None),
        ("broken link in chain 2", engine_case("engine_broken.v", "engine_good.log"), r"^FAIL chain 2: broken"),
        ("chain 4 over 600 flops", engine_case("engine_long.v", "engine_long.log"), r"^FAIL chain 4: .*over 600"),
        ("chain 5 missing", engine_case("engine_missing.v", "engine_good.log"), r"^FAIL chain 5: missing"),
        ("flop models without a Q delay lose bits behind the clock tree",
         engine_case("engine_good.v", "engine_good.log")[:-1] + [path("engine_race"), "--no-q-delay"],
         r"^FAIL chain 0: simulated length \d+ differs"),
        ("chain 34 mixes clocks", ["hutt_bd", "--netlist", path("top_mixed.v"), "--engine-netlist",
                                   path("engine_good.v"), "--log", path("top.log"), "--engine-log",
                                   path("engine_good.log"), "--work", path("top_mixed")],
         r"^FAIL chain 34: mixes clock domains"),
        ("chain 25 ends on a synchronizer", ["hutt_bd", "--netlist", path("top_synchronizer.v"), "--engine-netlist",
                                             path("engine_good.v"), "--log", path("top.log"), "--engine-log",
                                             path("engine_good.log"), "--work", path("top_synchronizer")],
         r"^FAIL chain 25: ends on the first stage of a synchronizer"),
    ]
    if real:
        netlist = os.path.join(build, "hutt_engine", "3_place.v")
        cut = path("engine_cut.v")
        name = cut_link(netlist, 3, 100, cut)
        say(f"selftest: placed engine copy with the scan input of {name} (chain 3) tied low")
        cases.append(("placed engine with a cut link in chain 3",
                      ["hutt_engine", "--netlist", cut, "--log",
                       os.path.join(build, "hutt_engine", "logs", "3_1_global.log"), "--work", path("engine_cut")],
                      r"^FAIL chain 3: broken"))

    passed = 0
    for title, arguments, expectation in cases:
        start = time.time()
        log_path = os.path.join(work, re.sub(r"\W+", "_", title) + ".log")
        good, lines = run_case(arguments, expectation, log_path)
        verdict = "as expected" if good else "NOT as expected"
        say(f"selftest: {title}: {verdict} in {time.time() - start:.0f} s")
        for line in lines[:3]:
            say(f"selftest:   {line}")
        passed += good
    say(f"selftest: {passed} of {len(cases)} cases behaved as expected")
    return passed == len(cases)


def main():
    parser = argparse.ArgumentParser(description="Shift every scan chain of a placed or routed netlist in simulation.")
    parser.add_argument("levels", nargs="*", help="hutt_engine, hutt_bd or both (the default)")
    parser.add_argument("--build", default="build")
    parser.add_argument("--routed", action="store_true",
                        help="read the routed netlists build/LEVEL/6_final.v instead of the placed 3_place.v")
    parser.add_argument("--netlist", help="netlist of the level, instead of build/LEVEL/3_place.v")
    parser.add_argument("--engine-netlist", help="engine netlist under the top")
    parser.add_argument("--log", help="flow log with the scan lines of the level")
    parser.add_argument("--engine-log", help="flow log with the engine's scan lines")
    parser.add_argument("--work", help="scratch folder")
    parser.add_argument("--no-q-delay", action="store_true", help="use the kit's flop models without a Q delay")
    parser.add_argument("--selftest", action="store_true", help="expect a failure on each bad input")
    parser.add_argument("--selftest-samples-only", action="store_true", help="leave out the placed engine case")
    arguments = parser.parse_args()

    root = os.path.join(arguments.build, "own_checks", "scan")
    if arguments.selftest or arguments.selftest_samples_only:
        good = selftest(os.path.join(root, "selftest"), arguments.build, not arguments.selftest_samples_only)
        sys.exit(0 if good else 1)

    unknown = [level for level in arguments.levels if level not in LEVELS]
    if unknown:
        parser.error(f"unknown level {unknown[0]}")
    q_delay = 0 if arguments.no_q_delay else Q_DELAY_NS
    results = []
    for level in arguments.levels or list(LEVELS):
        start = time.time()
        stage = "6_final.v" if arguments.routed else "3_place.v"
        netlist = arguments.netlist or os.path.join(arguments.build, level, stage)
        engine_netlist = arguments.engine_netlist or os.path.join(arguments.build, "hutt_engine", stage)
        log_path = arguments.log or os.path.join(arguments.build, level, "logs", "3_1_global.log")
        engine_log = None
        if level == "hutt_bd":
            engine_log = arguments.engine_log or os.path.join(arguments.build, "hutt_engine", "logs", "3_1_global.log")
        work = arguments.work or os.path.join(root, level)
        good = check_level(level, netlist, engine_netlist, log_path, engine_log, work, q_delay)
        say(f"{level}: checked in {time.time() - start:.0f} s")
        results.append(good)
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
