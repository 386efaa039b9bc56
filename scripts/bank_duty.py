#!/usr/bin/env python3
# Register bank duty

import argparse
import csv
import json
import os
import re
import subprocess
import sys
import threading
import time

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SRAM_MODELS = [
    os.path.join(KIT, "sg13g2_sram", "verilog", name)
    for name in ("RM_IHPSG13_2P_256x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
]
CLOCK_GATE_MODEL = "tb/models/sg13g2_slgcp_1.v"
CLOCK_GATE_MODULE = "hutt_clock_gate"
CLOCK_GATE_RTL = "rtl/hutt_clock_gate.sv"
BENCH_PATH = "bank_duty_top.u_bench"
DUT_PATH = BENCH_PATH + ".dut"

# Signals that load in slices of their own rather than as a whole. The dematch bank takes one group of eight
# lanes at a time, selected by its index.
SLICES = {"u_dematch.bank": 80}

# The cones that take a bank's value, each with the signals whose AND says that it uses a new value. A change
# that a cone does not use is counted apart, as a change of an idle datapath. A condition is sampled in the cycle
# ahead of the edge that loads ("ahead") or in the cycle that holds the new value ("after").
USE = {
    "cand_data_q": [("u_ctrl", "ahead", ["cand_valid"])],
    "fetch_rsp_data_q": [("u_dematch", "ahead", ["fetch_rsp_valid"])],
    "u_dematch.aligned_llr": [("u_dematch", "ahead", ["fetch_rsp_valid_q"])],
    "u_dematch.buffer_write_address": [("u_candidate_buffer", "ahead", ["u_dematch.emit"])],
    "u_dematch.buffer_write_data": [("u_candidate_buffer", "ahead", ["u_dematch.emit"])],
    "u_dematch.buffer_write_mask": [("u_candidate_buffer", "ahead", ["u_dematch.emit"])],
    "u_candidate_buffer.read_data": [("u_bmu", "after", ["u_decoder.acs_valid[2]"]),
                                     ("u_reencode", "after", ["u_decoder.correlation_valid[2]"])],
    "u_decoder.u_acs.decisions": [("survivors", "ahead", ["u_decoder.acs_valid[3]"])],
    "u_decoder.u_traceback.decoded_bit": [("u_crc", "ahead", ["u_decoder.u_traceback.step",
                                                              "u_decoder.u_traceback.emit"])],
}

DUTY_LINE = re.compile(r"^BANK (\S+) (\d+) (\d+)$")
IDLE_LINE = re.compile(r"^IDLE (\S+) (\S+) (\d+)$")
PORT_LINE = re.compile(r"^PORT (\S+) ([AB]) (\d+) (\d+)$")
GATE_LINE = re.compile(r"^GATE (\S+) (\d+)$")
EDGE_LINE = re.compile(r"^EDGE (\S+) (\d+) (\d+) (\d+)$")
CYCLES_LINE = re.compile(r"^CYCLES (\d+)$")
BENCH_CYCLE = re.compile(r"^cycle (\d+): (\d+) results checked")


def say(text):
    print(text, flush=True)


class Failure(Exception):
    pass


def design_sources(design):
    """Return the RTL files, the top, the bench, the macros and the clock period of a design's JSON."""
    with open(design) as handle:
        spec = json.load(handle)
    return spec["files"], spec["top"], spec["bench"], set(spec.get("macros", [])), spec["clocks"][0]["period_ns"]


def elaborate(files, top, work):
    """Elaborate the RTL with Verilator and return its JSON tree."""
    output = os.path.join(work, "elaborated.json")
    command = ["verilator", "--json-only", "--json-only-output", output, "--Mdir", os.path.join(work, "elaborated"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "--top-module", top, *files, CLOCK_GATE_MODEL,
               *SRAM_MODELS]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(output):
        raise Failure("Verilator does not elaborate the RTL:\n" + result.stderr[-2000:])
    with open(output) as handle:
        return json.load(handle)


def index_nodes(tree):
    """Map every node address of the JSON tree to its node."""
    nodes = {}
    stack = [tree]
    while stack:
        node = stack.pop()
        if isinstance(node, dict):
            if "addr" in node:
                nodes[node["addr"]] = node
            stack.extend(node.values())
        elif isinstance(node, list):
            stack.extend(node)
    return nodes


def range_size(text):
    """Return the number of entries of a range such as '[7:0]' or '19:0'."""
    high, low = (int(value) for value in text.strip("[]").split(":"))
    return abs(high - low) + 1


def range_indices(text):
    """Return the indices of an unpacked range in declaration order."""
    first, last = (int(value) for value in text.strip("[]").split(":"))
    step = 1 if last >= first else -1
    return list(range(first, last + step, step))


def packed_bits(nodes, address):
    """Return the width of a packed type."""
    node = nodes[address]
    kind = node["type"]
    if kind == "BASICDTYPE":
        return range_size(node["range"]) if node.get("range") else 1
    if kind == "PACKARRAYDTYPE":
        return range_size(node["declRange"]) * packed_bits(nodes, node["refDTypep"])
    if kind in ("REFDTYPE", "ENUMDTYPE"):
        return packed_bits(nodes, node["refDTypep"])
    raise Failure(f"type {kind} of {address} is not known to this script")


def variable_shape(nodes, variable):
    """Return (bits of one element, unpacked indices or None) of a variable."""
    node = nodes[variable["dtypep"]]
    if node["type"] == "UNPACKARRAYDTYPE":
        if nodes[node["refDTypep"]]["type"] == "UNPACKARRAYDTYPE":
            raise Failure(f"{variable['name']} has more than one unpacked dimension")
        return packed_bits(nodes, node["refDTypep"]), range_indices(node["declRange"])
    return packed_bits(nodes, variable["dtypep"]), None


def walk(node):
    """Yield every node below a node, itself included."""
    stack = [node]
    while stack:
        item = stack.pop()
        if isinstance(item, dict):
            yield item
            stack.extend(value for value in item.values() if isinstance(value, (dict, list)))
        elif isinstance(item, list):
            stack.extend(item)


def written_names(always):
    """Return (name, variable address) of the variables that an always_ff block assigns with <=, in order of
    first assignment."""
    names = []
    for node in walk(always):
        if node["type"] != "ASSIGNDLY":
            continue
        for target in walk(node["lhsp"]):
            found = (target["name"], target.get("varp"))
            if target["type"] == "VARREF" and target.get("access") == "WR" and found not in names:
                names.append(found)
    return names


def scope_items(module):
    """Yield (generate prefix, items) for a module and each of its generate blocks."""
    pending = [("", module.get("stmtsp", []))]
    while pending:
        prefix, items = pending.pop(0)
        yield prefix, items
        for item in items:
            if item["type"] == "GENBLOCK":
                pending.append((prefix + item["name"] + ".", item.get("itemsp", [])))


def find_banks(tree, top, design_modules, macro_modules):
    """Return the register banks, memory macros and clock gates below the top, in hierarchy order. Each bank
    also names the clock of its register: a port of the top or a clock gate's instance."""
    nodes = index_nodes(tree)
    modules = {module["addr"]: module for module in tree["modulesp"]}
    by_name = {module["name"]: module for module in tree["modulesp"]}
    banks = []
    macros = []
    gates = []
    places = {"": {"module": by_name[top], "parent": None, "cell": None, "followed": True}}

    def visit(module, path):
        # A name can be declared again in each generate block, so take the variable that the reference links to
        declared = {}
        for prefix, items in scope_items(module):
            for item in items:
                if item["type"] == "VAR":
                    declared[item["addr"]] = (prefix, item)
        for prefix, items in scope_items(module):
            for item in items:
                if item["type"] == "ALWAYS" and item.get("keyword") == "always_ff":
                    clock = clock_edge(item, path or top)
                    for name, address in written_names(item):
                        if address not in declared:
                            raise Failure(f"{path or top}: {name} is assigned but not declared")
                        var_prefix, variable = declared[address]
                        bits, elements = variable_shape(nodes, variable)
                        signal = path + var_prefix + name
                        for bank in split_signal(signal, bits, elements):
                            bank["clock"] = (path.rstrip("."), clock)
                            banks.append(bank)
                elif item["type"] == "CELL":
                    child = modules[item["modp"]]
                    child_path = path + prefix + item["name"]
                    origin = child.get("origName", child["name"])
                    places[child_path] = {"module": child, "parent": path.rstrip("."), "cell": item,
                                          "followed": origin in design_modules}
                    if origin == CLOCK_GATE_MODULE:
                        gates.append(child_path)
                    if origin in design_modules:
                        visit(child, child_path + ".")
                    elif origin in macro_modules:
                        macros.append(child_path)

    visit(by_name[top], "")
    if not banks:
        raise Failure("no always_ff register found in the RTL")

    # Follow each register's clock up to a port of the top or a clock gate
    tracer = ClockTracer(nodes, places)
    for bank in banks:
        path, clock = bank["clock"]
        bank["clock"] = tracer.source(path, clock, bank["name"])
    return banks, macros, gates


def clock_edge(always, where):
    """Return the expression of the one rising edge that an always_ff block waits for."""
    edges = [item["sensp"][0] for item in walk(always.get("sentreep", [])) if item["type"] == "SENITEM"
             and item.get("edgeType") == "POS" and item.get("sensp")]
    if len(edges) != 1:
        raise Failure(f"{where}: an always_ff block at {always.get('loc')} waits for {len(edges)} rising edges")
    return edges[0]


def constant_value(node):
    """Return the value of a constant node such as 2'h1 or 32'sh0."""
    match = re.match(r"^\d*'s?([hdbo])([0-9a-fA-F_]+)$", node["name"])
    if node["type"] != "CONST" or not match:
        raise Failure(f"constant {node['name']} is not read by this script")
    return int(match.group(2).replace("_", ""), {"h": 16, "d": 10, "b": 2, "o": 8}[match.group(1)])


class ClockTracer:
    """Follow a clock net of the elaborated design from a register back to its source."""

    def __init__(self, nodes, places):
        self.nodes = nodes
        self.places = places
        self.drivers = {}

    def key(self, expression, where):
        """Return (variable address, bit) of a plain or one-bit-selected variable, bit None for a whole one."""
        if expression["type"] == "VARREF":
            return expression["varp"], None
        if (expression["type"] == "SEL" and expression.get("widthConst") == 1 and len(expression["fromp"]) == 1
                and expression["fromp"][0]["type"] == "VARREF" and len(expression["lsbp"]) == 1
                and expression["lsbp"][0]["type"] == "CONST"):
            return expression["fromp"][0]["varp"], constant_value(expression["lsbp"][0])
        raise Failure(f"{where}: the clock passes through {expression['type']} at {expression.get('loc')}, "
                      f"which this script does not follow")

    def module_drivers(self, module):
        """Map each (variable, bit) that a cell output or a continuous assignment drives to its driver."""
        if module["addr"] not in self.drivers:
            found = {}
            for prefix, items in scope_items(module):
                for item in items:
                    if item["type"] == "CELL":
                        for pin in item.get("pinsp", []):
                            port = self.nodes.get(pin.get("modVarp"))
                            if port is not None and port.get("direction") == "OUTPUT" and pin.get("exprp"):
                                try:
                                    key = self.key(pin["exprp"][0], item["name"])
                                except Failure:
                                    continue
                                found[key] = ("cell", prefix + item["name"], port)
                    elif item["type"] == "ALWAYS" and item.get("keyword") == "cont_assign":
                        for assign in item.get("stmtsp", []):
                            if assign["type"] == "ASSIGNW" and assign["lhsp"][0]["type"] in ("VARREF", "SEL"):
                                try:
                                    key = self.key(assign["lhsp"][0], module["name"])
                                except Failure:
                                    continue
                                found[key] = ("assign", assign["rhsp"][0], None)
            self.drivers[module["addr"]] = found
        return self.drivers[module["addr"]]

    def source(self, path, expression, bank):
        """Return ("port", name) or ("gate", instance path) for the clock of a register at a path."""
        where = f"clock of {bank}"
        key = self.key(expression, where)
        for _ in range(100):
            place = self.places[path]
            variable = self.nodes[key[0]]
            if variable.get("direction") == "INPUT":
                if place["parent"] is None:
                    return ("port", variable["name"])
                pins = [pin for pin in place["cell"].get("pinsp", []) if pin.get("modVarp") == key[0]]
                if len(pins) != 1 or not pins[0].get("exprp"):
                    raise Failure(f"{where}: port {path}.{variable['name']} is not connected")
                outer = pins[0]["exprp"][0]
                if outer["type"] == "CONST":
                    return ("constant", outer["name"])
                outer_key = self.key(outer, where)
                key = (outer_key[0], key[1] if outer_key[1] is None else outer_key[1])
                path = place["parent"]
                continue
            driver = self.module_drivers(place["module"]).get(key)
            if driver is None and key[1] is not None:
                driver = self.module_drivers(place["module"]).get((key[0], None))
            if driver is None:
                value = variable.get("valuep") or []
                if variable.get("isConst") and value and value[0]["type"] == "CONST":
                    return ("constant", value[0]["name"])
                raise Failure(f"{where}: nothing drives {path or 'the top'}.{variable['name']}")
            kind, item, port = driver
            if kind == "assign":
                if item["type"] == "CONST":
                    return ("constant", item["name"])
                key = self.key(item, where)
                continue
            child_path = f"{path}.{item}" if path else item
            child = self.places[child_path]["module"]
            if child.get("origName", child["name"]) == CLOCK_GATE_MODULE and port["name"] == "gated_clk":
                return ("gate", child_path)
            if not self.places[child_path]["followed"]:
                raise Failure(f"{where}: {child_path}.{port['name']} is the output of a model")
            path, key = child_path, (port["addr"], key[1])
        raise Failure(f"{where}: the clock does not reach a port or a gate in 100 steps")


def split_signal(signal, bits, elements):
    """Return the banks of one signal: one for each unpacked element or slice, else the whole signal."""
    if elements is not None:
        return [{"name": f"{signal}[{index}]", "reference": f"{signal}[{index}]", "bits": bits}
                for index in elements]
    if signal in SLICES:
        size = SLICES[signal]
        if bits % size:
            raise Failure(f"{signal} has {bits} bits, not a multiple of its slice of {size}")
        return [{"name": f"{signal}[{low + size - 1}:{low}]", "reference": f"{signal}[{low + size - 1}:{low}]",
                 "bits": size} for low in range(0, bits, size)]
    return [{"name": signal, "reference": signal, "bits": bits}]


def design_module_names(files):
    """Return the names of the modules that the design's own files define."""
    names = set()
    for path in files:
        with open(path) as handle:
            names.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    return names


def monitor_text(banks, macros, gates, design, bench_top):
    """Return the SystemVerilog of the wrapper top and the monitor."""
    clock = f"{BENCH_PATH}.clk_core"
    lines = [
        f"// Generated by scripts/bank_duty.py from the RTL of {design}",
        "",
        "`timescale 1ns / 1ps",
        "",
        "module bank_duty_top;",
        "",
        f"  {bench_top} u_bench ();",
        "  bank_duty_monitor u_monitor ();",
        "",
        "endmodule",
        "",
        "module bank_duty_monitor;",
        "",
        "  int cycles = 0;",
        "  bit sampled = 1'b0;",
        "",
        "  // Count the clock edges of the run",
        f"  always @(posedge {clock}) begin",
        "    cycles++;",
        "  end",
        "",
    ]

    for number, bank in enumerate(banks):
        lines.append(f"  // {bank['name']}, {bank['bits']} bit{'' if bank['bits'] == 1 else 's'}")
        lines.append(f"  logic [{bank['bits'] - 1}:0] last_{number};")
        lines.append(f"  int changes_{number} = 0;")
        for consumer, (cone, timing, condition) in enumerate(consumers(bank["name"])):
            lines.append(f"  int idle_{number}_{consumer} = 0;")
            if timing == "ahead":
                lines.append(f"  bit use_{number}_{consumer} = 1'b1;")
    lines.append("")

    for number, macro in enumerate(macros):
        lines.append(f"  // {macro}")
        lines.append(f"  int write_a_{number} = 0;")
        lines.append(f"  int read_a_{number} = 0;")
        lines.append(f"  int write_b_{number} = 0;")
        lines.append(f"  int read_b_{number} = 0;")
    for number, gate in enumerate(gates):
        lines.append(f"  int gate_{number} = 0;")
        lines.append(f"  int edge_enable_{number} = 0;")
        lines.append(f"  int edge_test_{number} = 0;")
        lines.append(f"  int pulses_{number} = 0;")
    lines.append("")

    # Compare every bank with its value a cycle earlier, then sample the enables for the next edge
    lines.append("  // Count the cycles in which each bank takes a new value, and the memory accesses")
    lines.append(f"  always @(negedge {clock}) begin")
    for number, bank in enumerate(banks):
        value = f"{DUT_PATH}.{bank['reference']}"
        lines.append(f"    if (sampled && {value} !== last_{number}) begin")
        lines.append(f"      changes_{number}++;")
        for consumer, (cone, timing, condition) in enumerate(consumers(bank["name"])):
            used = f"use_{number}_{consumer}" if timing == "ahead" else condition
            lines.append(f"      idle_{number}_{consumer} += int'(!({used}));")
        lines.append("    end")
        lines.append(f"    last_{number} = {value};")
        for consumer, (cone, timing, condition) in enumerate(consumers(bank["name"])):
            if timing == "ahead":
                lines.append(f"    use_{number}_{consumer} = {condition};")
    for number, macro in enumerate(macros):
        pins = f"{DUT_PATH}.{macro}"
        lines.append(f"    write_a_{number} += int'({pins}.A_MEN & {pins}.A_WEN);")
        lines.append(f"    read_a_{number} += int'({pins}.A_MEN & ~{pins}.A_WEN & {pins}.A_REN);")
        lines.append(f"    write_b_{number} += int'({pins}.B_MEN & {pins}.B_WEN);")
        lines.append(f"    read_b_{number} += int'({pins}.B_MEN & ~{pins}.B_WEN & {pins}.B_REN);")
    for number, gate in enumerate(gates):
        pins = f"{DUT_PATH}.{gate}"
        lines.append(f"    gate_{number} += int'({pins}.enable | {pins}.test_enable);")
    lines.append("    sampled = 1'b1;")
    lines.append("  end")
    lines.append("")

    # The enables are sampled before the edge's own updates, like the gate's latch, and the pulses of the gated
    # clock are counted apart as a check of that sampling
    if gates:
        lines.append("  // Sample every gate's enable at the rising edge")
        lines.append(f"  always @(posedge {clock}) begin")
        for number, gate in enumerate(gates):
            pins = f"{DUT_PATH}.{gate}"
            lines.append(f"    edge_enable_{number} += int'({pins}.enable === 1'b1);")
            lines.append(f"    edge_test_{number} += int'({pins}.test_enable === 1'b1);")
        lines.append("  end")
        lines.append("")
        lines.append("  // Count the pulses of every gated clock")
        for number, gate in enumerate(gates):
            lines.append(f"  always @(posedge {DUT_PATH}.{gate}.gated_clk) pulses_{number}++;")
        lines.append("")

    # Report the counts when the bench finishes
    lines.append("  // Report the counts at the end of the run")
    lines.append("  final begin")
    lines.append('    $display("CYCLES %0d", cycles);')
    for number, bank in enumerate(banks):
        lines.append(f'    $display("BANK {bank["name"]} {bank["bits"]} %0d", changes_{number});')
        for consumer, (cone, timing, condition) in enumerate(consumers(bank["name"])):
            lines.append(f'    $display("IDLE {bank["name"]} {cone} %0d", idle_{number}_{consumer});')
    for number, macro in enumerate(macros):
        lines.append(f'    $display("PORT {macro} A %0d %0d", write_a_{number}, read_a_{number});')
        lines.append(f'    $display("PORT {macro} B %0d %0d", write_b_{number}, read_b_{number});')
    for number, gate in enumerate(gates):
        lines.append(f'    $display("GATE {gate} %0d", gate_{number});')
    for number, gate in enumerate(gates):
        lines.append(f'    $display("EDGE {gate} %0d %0d %0d", edge_enable_{number}, edge_test_{number}, '
                     f'pulses_{number});')
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def consumers(name):
    """Return (cone, timing, expression) for each cone that takes a bank's value."""
    signal = re.sub(r"\[[^\]]*\]$", "", name)
    found = []
    for cone, timing, names in USE.get(name) or USE.get(signal) or []:
        found.append((cone, timing, " & ".join(f"{DUT_PATH}.{item}" for item in names)))
    return found


def reference_cycles(signoff):
    """Return the closing cycle of the bench in sign-off's power run."""
    for name in ("activity/run.log", "activity_run.log"):
        path = os.path.join(signoff, name)
        if os.path.exists(path):
            with open(path) as handle:
                lines = handle.read().splitlines()
            closing = [int(match.group(1)) for match in map(BENCH_CYCLE.match, lines) if match]
            if len(closing) != 1 or "BENCH PASS" not in lines:
                raise Failure(f"{path} has no single closing cycle line and BENCH PASS")
            return closing[0], path
    raise Failure(f"{signoff} has no log of the power run (activity/run.log)")


def build(design, work, files, bench, monitor):
    """Compile the bench, the RTL, the models and the monitor, and return the binary."""
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "--x-initial", "unique", "--x-assign", "unique", "-j", "2", "--top-module", "bank_duty_top",
               "--Mdir", os.path.join(work, "obj"), "-o", "bench", *bench["files"], *files, CLOCK_GATE_MODEL,
               *SRAM_MODELS, monitor]
    start = time.time()
    with open(os.path.join(work, "build.log"), "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    binary = os.path.join(work, "obj", "bench")
    if result.returncode != 0 or not os.path.exists(binary):
        raise Failure(f"the bench with the monitor does not build, see {work}/build.log")
    say(f"bank_duty: built the bench with the monitor of {design} in {time.time() - start:.0f} s")
    return binary


def run(binary, work, plusargs, limit_seconds):
    """Run the bench, echo its progress, and return its output lines."""
    command = [binary, "+verilator+seed+1", *plusargs]
    lines = []
    start = time.time()
    with open(os.path.join(work, "run.log"), "w") as log:
        log.write(" ".join(command) + "\n")
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(limit_seconds, process.kill)
        timer.start()
        try:
            for line in process.stdout:
                log.write(line)
                lines.append(line.rstrip("\n"))
                if line.startswith(("cycle ", "test ", "BENCH")):
                    say("bench: " + line.rstrip())
        finally:
            process.wait()
            timer.cancel()
    if process.returncode != 0:
        raise Failure(f"the run exited with {process.returncode} (stopped after {limit_seconds} s if killed), "
                      f"see {work}/run.log")
    say(f"bank_duty: ran {' '.join(plusargs)} in {time.time() - start:.0f} s")
    return lines


def read_counts(lines, banks, macros, gates, expected_cycles):
    """Check a run's output and return its rows. Any missing, repeated or unread count fails."""
    problems = []
    if "BENCH PASS" not in lines:
        problems.append("the bench did not print BENCH PASS")
    closing = [int(match.group(1)) for match in map(BENCH_CYCLE.match, lines) if match]
    if len(closing) != 1:
        problems.append(f"the bench printed {len(closing)} closing cycle lines, not one")
    elif closing[0] != expected_cycles:
        problems.append(f"the bench closed at cycle {closing[0]}, sign-off's run at {expected_cycles}")

    # Read every line that the monitor printed
    cycles = None
    seen = {}
    for line in lines:
        if not line.startswith(("CYCLES", "BANK", "IDLE", "PORT", "GATE")):
            continue
        for kind, pattern in (("cycles", CYCLES_LINE), ("bank", DUTY_LINE), ("idle", IDLE_LINE),
                              ("port", PORT_LINE), ("gate", GATE_LINE)):
            match = pattern.match(line)
            if match:
                break
        else:
            problems.append(f"unread line: {line}")
            continue
        values = match.groups()
        if kind == "cycles":
            key, counts = ("cycles",), (int(values[0]),)
        elif kind == "bank":
            key, counts = ("bank", values[0]), (int(values[1]), int(values[2]))
        elif kind == "idle":
            key, counts = ("idle", values[0], values[1]), (int(values[2]),)
        elif kind == "port":
            key, counts = ("port", values[0], values[1]), (int(values[2]), int(values[3]))
        else:
            key, counts = ("gate", values[0]), (int(values[1]),)
        if key in seen:
            problems.append(f"{' '.join(key)} reported twice")
        seen[key] = counts

    cycles = seen.pop(("cycles",), (None,))[0]
    if cycles is None:
        problems.append("the monitor printed no CYCLES line")
    elif closing and cycles != closing[0]:
        problems.append(f"the monitor counted {cycles} clock edges, the bench {closing[0]}")

    # Match the counts with the banks, ports and gates of the RTL
    rows = []
    for bank in banks:
        found = seen.pop(("bank", bank["name"]), None)
        if found is None:
            problems.append(f"no count for bank {bank['name']}")
            continue
        bits, changes = found
        if bits != bank["bits"]:
            problems.append(f"bank {bank['name']} reported with {bits} bits, the RTL has {bank['bits']}")
        if changes > (cycles or 0):
            problems.append(f"bank {bank['name']} changes in {changes} cycles, more than the run has")
        rows.append({"kind": "bank", "name": bank["name"], "cone": "", "bits": bits, "count": changes})
        for cone, timing, condition in consumers(bank["name"]):
            idle = seen.pop(("idle", bank["name"], cone), None)
            if idle is None:
                problems.append(f"no count of the changes of {bank['name']} that {cone} leaves unused")
                continue
            if idle[0] > changes:
                problems.append(f"{bank['name']} has more unused changes for {cone} than changes")
            rows.append({"kind": "idle", "name": bank["name"], "cone": cone, "bits": bits, "count": idle[0]})
    for macro in macros:
        for port in ("A", "B"):
            found = seen.pop(("port", macro, port), None)
            if found is None:
                problems.append(f"no count for port {port} of {macro}")
                continue
            rows.append({"kind": "write", "name": f"{macro}.{port}", "cone": "", "bits": "", "count": found[0]})
            rows.append({"kind": "read", "name": f"{macro}.{port}", "cone": "", "bits": "", "count": found[1]})
    for gate in gates:
        found = seen.pop(("gate", gate), None)
        if found is None:
            problems.append(f"no count for clock gate {gate}")
            continue
        rows.append({"kind": "gate", "name": gate, "cone": "", "bits": "", "count": found[0]})
    for key in seen:
        problems.append(f"{' '.join(key)} is not in the RTL")

    if problems:
        raise Failure("\n".join(problems))
    for row in rows:
        row["cycles"] = cycles
    return rows


def read_edges(lines, gates, cycles):
    """Check the edge counts of the clock gates and return the cycles with each gate's enable high. The enable
    must agree with the pulses of the gated clock, and the test enable must stay low."""
    problems = []
    seen = {}
    for line in lines:
        if not line.startswith("EDGE"):
            continue
        match = EDGE_LINE.match(line)
        if not match:
            problems.append(f"unread line: {line}")
            continue
        gate, enabled, tested, pulses = match.group(1), *(int(value) for value in match.groups()[1:])
        if gate in seen:
            problems.append(f"edge counts of {gate} reported twice")
        seen[gate] = (enabled, tested, pulses)
    counts = {}
    for gate in gates:
        found = seen.pop(gate, None)
        if found is None:
            problems.append(f"no edge count for clock gate {gate}")
            continue
        enabled, tested, pulses = found
        if tested:
            problems.append(f"{gate}: test enable high at {tested} rising edges of a functional run")
        if pulses != enabled:
            problems.append(f"{gate}: enable high at {enabled} rising edges, but {pulses} pulses of its clock")
        if enabled > cycles:
            problems.append(f"{gate}: enable high at {enabled} edges, more than the run's {cycles}")
        counts[gate] = enabled
    for gate in seen:
        problems.append(f"edge counts of {gate}, which is not a gate of the RTL")
    if problems:
        raise Failure("\n".join(problems))
    return counts


def gate_rows(banks, gates, counts, cycles, changes):
    """Return one row for each clock gate with its flops and enable duty. A gate that clocks no register fails,
    and so does a bank that changes in more cycles than its gate passes edges."""
    rows = []
    problems = []
    for gate in gates:
        behind = [bank for bank in banks if bank["clock"] == ("gate", gate)]
        flops = sum(bank["bits"] for bank in behind)
        if not flops:
            problems.append(f"clock gate {gate} clocks no register of the RTL")
        # A reset in the middle of the run also loads the gated registers that have one, and would end up here
        for bank in behind:
            if changes.get(bank["name"], 0) > counts[gate]:
                problems.append(f"bank {bank['name']} changes in {changes[bank['name']]} cycles, but its gate "
                                f"{gate} passes only {counts[gate]} edges")
        rows.append({"gate": gate, "flops": flops, "banks": len(behind), "enabled": counts[gate],
                     "cycles": cycles, "duty": f"{counts[gate] / cycles:.6f}"})
    if problems:
        raise Failure("\n".join(problems))
    return rows


def clock_label(clock):
    """Return the name of a bank's clock as the tables show it."""
    return clock[1] if clock[0] != "constant" else f"constant {clock[1]}"


def csv_table(header, rows):
    """Return a reStructuredText csv-table."""
    lines = [".. csv-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   " + ",".join('"' + str(cell).replace('"', '""') + '"' for cell in row))
    return "\n".join(lines) + "\n"


def write_tables(folder, design, banks, rows, gates_found):
    """Write the gate duties as CSV and both tables as reStructuredText fragments."""
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "gate_duty.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["gate", "flops", "banks", "enabled", "cycles", "duty"])
        writer.writeheader()
        writer.writerows(gates_found)
    note = f".. Generated by scripts/bank_duty.py from the RTL of {design}\n\n"
    table = [[row["gate"], row["flops"], row["banks"], f"{row['enabled']:,}", f"{float(row['duty']):.4f}"]
             for row in gates_found]
    with open(os.path.join(folder, "gate_duty.rst"), "w") as handle:
        handle.write(note + csv_table(["Clock gate", "Flops", "Banks", "Enabled edges", "Duty"], table))
    changes = {row["name"]: row for row in rows if row["kind"] == "bank"}
    table = [[bank["name"], bank["bits"], f"{changes[bank['name']]['count'] / changes[bank['name']]['cycles']:.4f}",
              clock_label(bank["clock"])] for bank in sorted(banks, key=lambda bank: (-bank["bits"], bank["name"]))]
    with open(os.path.join(folder, "bank_duty.rst"), "w") as handle:
        handle.write(note + csv_table(["Bank", "RTL bits", "Duty", "Clock"], table))


def write_rows(rows, path):
    """Write the counts as CSV, with the fraction of the run's cycles of each."""
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["kind", "name", "cone", "bits", "count", "cycles", "duty"])
        writer.writeheader()
        for row in rows:
            writer.writerow({**row, "duty": f"{row['count'] / row['cycles']:.6f}"})


def fake_output(banks, macros, gates, cycles):
    """Return the output of a clean run with made-up counts, for the self-test."""
    lines = ["test workload seed 1", f"cycle {cycles}: 10 results checked, 10 matched, 0 lost to 0 resets",
             "BENCH PASS", f"CYCLES {cycles}"]
    for number, bank in enumerate(banks):
        lines.append(f"BANK {bank['name']} {bank['bits']} {number}")
        lines += [f"IDLE {bank['name']} {cone} 0" for cone, timing, condition in consumers(bank["name"])]
    lines += [f"PORT {macro} {port} 5 7" for macro in macros for port in ("A", "B")]
    lines += [f"GATE {gate} 9" for gate in gates]
    lines += [f"EDGE {gate} 9 0 9" for gate in gates]
    return lines


def selftest(banks, macros, gates):
    """Check that a clean output passes and that each kind of broken output fails."""
    cycles = 1000
    clean = fake_output(banks, macros, gates, cycles)
    cases = {
        "a bank missing": [line for line in clean if not line.startswith(f"BANK {banks[-1]['name']} ")],
        "a bank twice": clean + [line for line in clean if line.startswith("BANK ")][:1],
        "a memory port missing": [line for line in clean if not line.startswith(f"PORT {macros[-1]} B ")],
        "no BENCH PASS": [line for line in clean if line != "BENCH PASS"],
        "another cycle count": [line.replace(f"cycle {cycles}:", f"cycle {cycles + 1}:") for line in clean],
        "an unused-change count missing": [line for line in clean if not line.startswith("IDLE ")],
        "an unread count line": clean + ["BANK broken"],
    }
    good = True
    try:
        read_counts(clean, banks, macros, gates, cycles)
        say("selftest: a clean output passes")
    except Failure as error:
        say(f"selftest: a clean output FAILS: {error}")
        good = False
    for name, lines in cases.items():
        try:
            read_counts(lines, banks, macros, gates, cycles)
            say(f"selftest: {name} does NOT fail")
            good = False
        except Failure as error:
            say(f"selftest: {name} fails, as expected ({str(error).splitlines()[0]})")
    return good


def selftest_gates():
    """Check that clean gate counts pass and that each kind of broken gate count fails."""
    cycles = 1000
    gates = ["u_left_gate", "u_right.g_lane[1].u_gate"]
    banks = [{"name": "u_left.values", "bits": 4, "clock": ("gate", gates[0])},
             {"name": "u_right.g_lane[1].values", "bits": 2, "clock": ("gate", gates[1])},
             {"name": "state", "bits": 3, "clock": ("port", "clk_core")}]
    clean = [f"EDGE {gate} 9 0 9" for gate in gates]
    changes = {"u_left.values": 9, "u_right.g_lane[1].values": 3, "state": 20}
    cases = {
        "a gate's edge count missing": (clean[:-1], banks),
        "a gate's edge count twice": (clean + clean[:1], banks),
        "gated clock pulses that differ from the enable": ([clean[0], f"EDGE {gates[1]} 9 0 8"], banks),
        "a test enable high at an edge": ([clean[0], f"EDGE {gates[1]} 9 1 9"], banks),
        "an enable high in more edges than the run has": ([clean[0], f"EDGE {gates[1]} 1001 0 1001"], banks),
        "an edge count of a gate not in the RTL": (clean + ["EDGE u_other_gate 1 0 1"], banks),
        "an unread edge line": (clean + ["EDGE broken"], banks),
        "a gate without flops": (clean, banks[:1] + banks[2:]),
        "a bank that changes more often than its gate passes edges": ([f"EDGE {gates[0]} 8 0 8", clean[1]], banks),
    }
    good = True
    try:
        rows = gate_rows(banks, gates, read_edges(clean, gates, cycles), cycles, changes)
        if [row["flops"] for row in rows] != [4, 2]:
            raise Failure(f"flops {[row['flops'] for row in rows]}, not [4, 2]")
        say("selftest: clean gate counts pass")
    except Failure as error:
        say(f"selftest: clean gate counts FAIL: {error}")
        good = False
    for name, (lines, found) in cases.items():
        try:
            gate_rows(found, gates, read_edges(lines, gates, cycles), cycles, changes)
            say(f"selftest: {name} does NOT fail")
            good = False
        except Failure as error:
            say(f"selftest: {name} fails, as expected ({str(error).splitlines()[0]})")
    return good


SELFTEST_RTL = """// Clock tracing test design

module duty_selftest_leaf (
  input  logic       clk,
  input  logic [3:0] d,
  output logic [3:0] q
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule

module duty_selftest_top (
  input  logic       clk_core,
  input  logic [1:0] enable,
  input  logic [3:0] d,
  output logic [3:0] q,
  output logic [4:0] r
);

  logic [1:0] gated;
  logic [1:0] spare_clk;

  for (genvar index = 0; index < 2; index++) begin : g_lane
    logic [1:0] values;

    hutt_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (enable[index]),
      .test_enable (1'b0),
      .gated_clk   (gated[index])
    );

    always_ff @(posedge gated[index]) begin
      values <= d[1:0];
    end
  end

  hutt_clock_gate u_spare_gate (
    .clk         (clk_core),
    .enable      (enable[0]),
    .test_enable (1'b0),
    .gated_clk   (spare_clk[0])
  );

  duty_selftest_leaf u_leaf (
    .clk (LEAF_CLOCK),
    .d   (d),
    .q   (q[3:0])
  );

  always_ff @(posedge clk_core) begin
    r <= {g_lane[0].values, g_lane[1].values, spare_clk[1]};
  end

endmodule
"""


def selftest_clocks(work):
    """Trace the clocks of a small design, and check that a clock through logic and a gate that clocks nothing
    fail."""
    folder = os.path.join(work, "selftest_clocks")
    os.makedirs(folder, exist_ok=True)
    if not os.path.exists(CLOCK_GATE_RTL):
        say(f"selftest: {CLOCK_GATE_RTL} is missing, so the clock tracing cannot be tested")
        return False
    expected = {"g_lane[0].u_gate": 2, "g_lane[1].u_gate": 6}

    # The spare gate drives no register, so it is left out of the check except in its own case
    cases = {
        "clean": ("gated[1]", False),
        "a clock through logic": ("gated[1] & enable[1]", False),
        "a gate that clocks no register": ("gated[1]", True),
    }
    good = True
    for name, (leaf_clock, with_spare) in cases.items():
        source = os.path.join(folder, "duty_selftest.sv")
        with open(source, "w") as handle:
            handle.write(SELFTEST_RTL.replace("LEAF_CLOCK", leaf_clock))
        files = [source, CLOCK_GATE_RTL]
        try:
            tree = elaborate(files, "duty_selftest_top", folder)
            banks, macros, gates = find_banks(tree, "duty_selftest_top", design_module_names(files), set())
            checked = [gate for gate in gates if gate != "u_spare_gate" or with_spare]
            rows = gate_rows(banks, checked, {gate: 1 for gate in checked}, 10, {})
            found = {row["gate"]: row["flops"] for row in rows}
            ungated = sum(bank["bits"] for bank in banks if bank["clock"] == ("port", "clk_core"))
            if found != expected or ungated != 5:
                raise Failure(f"gates {found} and {ungated} ungated flops, not {expected} and 5")
            result = None
        except Failure as error:
            result = str(error).splitlines()[0]
        if name == "clean" and result is None:
            say(f"selftest: the clocks of a small design are traced ({expected}, 5 flops on clk_core)")
        elif name == "clean":
            say(f"selftest: the clocks of a small design FAIL: {result}")
            good = False
        elif result is None:
            say(f"selftest: {name} does NOT fail")
            good = False
        else:
            say(f"selftest: {name} fails, as expected ({result})")
    return good


def main():
    parser = argparse.ArgumentParser(description="Count how often each register bank of the engine loads a new value "
                                                 "over the workload run, and each memory port's accesses.")
    parser.add_argument("signoff", nargs="?", default="build/signoff/hutt_engine_eco",
                        help="sign-off folder whose power run the bench must match")
    parser.add_argument("--design", default="designs/hutt_engine_eco.json")
    parser.add_argument("--work", default="build/lp_breakdown/duty")
    parser.add_argument("--out", default="build/lp_breakdown/bank_duty.csv")
    parser.add_argument("--test", default="+test=workload", help="the bench's run, as in the design's JSON")
    parser.add_argument("--limit", type=int, default=1200, help="seconds that the run may take")
    parser.add_argument("--tables", help="folder for the duty of every clock gate (gate_duty.csv) and the tables of "
                                         "gates and banks as reStructuredText fragments")
    parser.add_argument("--selftest", action="store_true", help="feed broken run outputs and expect each to fail")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    try:
        # Find the banks in the elaborated RTL
        files, top, bench, macro_modules, period_ns = design_sources(arguments.design)
        tree = elaborate(files, top, arguments.work)
        banks, macros, gates = find_banks(tree, top, design_module_names(files), macro_modules)
        say(f"bank_duty: {len(banks)} banks of {sum(bank['bits'] for bank in banks)} bits, {len(macros)} memories, "
            f"{len(gates)} clock gates in {top}")

        if arguments.selftest:
            good = selftest(banks, macros, gates)
            good = selftest_gates() and good
            good = selftest_clocks(arguments.work) and good
            say(f"bank_duty: selftest {'PASS' if good else 'FAIL'}")
            sys.exit(0 if good else 1)

        # Write the monitor and run the workload with it
        if arguments.test not in bench["plusargs"]:
            raise Failure(f"{arguments.design} has no run {arguments.test}")
        expected, reference = reference_cycles(arguments.signoff)
        say(f"bank_duty: sign-off's run closes at cycle {expected} ({reference})")
        monitor = os.path.join(arguments.work, "bank_duty_monitor.sv")
        with open(monitor, "w") as handle:
            handle.write(monitor_text(banks, macros, gates, arguments.design, bench["top"]))
        binary = build(arguments.design, arguments.work, files, bench, monitor)
        lines = run(binary, arguments.work, arguments.test.split() + [f"+period_ns={period_ns}"], arguments.limit)

        # Check the counts and write them
        rows = read_counts(lines, banks, macros, gates, expected)
        write_rows(rows, arguments.out)

        # Check the gates' edge counts and write their duties
        if arguments.tables:
            counts = read_edges(lines, gates, rows[0]["cycles"])
            changes = {row["name"]: row["count"] for row in rows if row["kind"] == "bank"}
            gates_found = gate_rows(banks, gates, counts, rows[0]["cycles"], changes)
            write_tables(arguments.tables, arguments.design, banks, rows, gates_found)
    except Failure as error:
        for line in str(error).splitlines():
            say(f"bank_duty: {line}")
        say("bank_duty: FAIL")
        sys.exit(1)

    cycles = rows[0]["cycles"]
    for row in rows:
        if row["kind"] == "idle":
            say(f"unused {row['name']:36} by {row['cone']:20} {row['count']:8d} of {cycles} cycles")
        elif row["kind"] != "bank":
            say(f"{row['kind']:6} {row['name']:59} {row['count']:8d} of {cycles} cycles")
    say(f"bank_duty: {sum(row['kind'] == 'bank' for row in rows)} banks counted over {cycles} cycles, "
        f"written to {arguments.out}")
    if arguments.tables:
        for row in gates_found:
            say(f"gate   {row['gate']:46} {row['flops']:4d} flops {row['enabled']:8d} of {cycles} edges, "
                f"duty {float(row['duty']):.4f}")
        flops = sum(row["flops"] for row in gates_found)
        weighted = sum(row["flops"] * row["enabled"] for row in gates_found) / (flops * cycles) if flops else 0.0
        say(f"bank_duty: {len(gates_found)} clock gates over {flops} of "
            f"{sum(bank['bits'] for bank in banks)} flops, duty {weighted:.4f} weighted by flops, written to "
            f"{arguments.tables}/gate_duty.csv")
    say("bank_duty: PASS")


if __name__ == "__main__":
    main()
