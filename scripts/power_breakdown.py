#!/usr/bin/env python3
# Engine power breakdown

import argparse
import collections
import csv
import json
import os
import re
import statistics
import sys
import tempfile
import tomllib

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
MACRO_LIBERTY = os.path.join(KIT, "sg13g2_sram", "lib", "{}_typ_1p20V_25C.lib")

# Sign-off's group figures, in the order of its report
GROUPS = [
    ("clock", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macro", "macro_power_mw"),
]

# Units of the breakdown, in table order, with the instance-name prefixes of their registers and macros. The
# longest prefix that matches wins, and registers at the top level belong to the pins.
UNITS = [
    ("pins", "hutt_engine pin registers and port buffers", []),
    ("u_ctrl", "u_ctrl", ["u_ctrl/"]),
    ("u_dematch", "u_dematch", ["u_dematch/"]),
    ("u_issue_walk", "u_dematch.u_issue_walk", ["u_dematch/u_issue_walk/"]),
    ("u_response_walk", "u_dematch.u_response_walk", ["u_dematch/u_response_walk/"]),
    ("candidate_macro", "u_candidate_buffer macro", ["u_candidate_buffer/u_macro"]),
    ("candidate_read", "u_candidate_buffer read register", ["u_candidate_buffer/"]),
    ("u_decoder", "u_decoder control", ["u_decoder/"]),
    ("u_bmu", "u_decoder.u_bmu", ["u_decoder/u_bmu/"]),
    ("path_metric", "u_decoder.u_acs path metrics", ["u_decoder/u_acs/path_metric"]),
    ("decisions", "u_decoder.u_acs decisions", ["u_decoder/u_acs/"]),
    ("survivor_macros", "survivor memories", ["u_decoder/u_survivor_low/u_macro",
                                               "u_decoder/u_survivor_high/u_macro"]),
    ("survivor_read", "survivor read registers", ["u_decoder/u_survivor_low/", "u_decoder/u_survivor_high/"]),
    ("u_traceback", "u_decoder.u_traceback", ["u_decoder/u_traceback/"]),
    ("u_crc", "u_decoder.u_crc", ["u_decoder/u_crc/"]),
    ("u_reencode", "u_decoder.u_reencode", ["u_decoder/u_reencode/"]),
    ("u_divider", "u_decoder.u_reencode.u_divider", ["u_decoder/u_reencode/u_divider/"]),
    ("clock", "clock network", []),
    ("other", "other (scan, reset, ties, fill)", []),
]
LABELS = {key: label for key, label, prefixes in UNITS}

# Cone names of the duty counts, and the units that they stand for
CONES = {
    "u_ctrl": "u_ctrl",
    "u_dematch": "u_dematch",
    "u_candidate_buffer": "candidate_macro",
    "u_bmu": "u_bmu",
    "u_reencode": "u_reencode",
    "survivors": "survivor_macros",
    "u_crc": "u_crc",
}

# Register and gate pins that serve scan and reset, not the function
TEST_PINS = {"SCD", "SCE", "RESET_B", "SET_B"}

# Banks that stay as they are under clock gating: the captures at the engine's pins, the gated path metrics, and
# the banks that the other changes cover
PIN_BANKS = ["cand_data_q", "fetch_rsp_data_q", "cand_valid_q", "fetch_req_ready_q", "fetch_rsp_valid_q",
             "res_ready_q", "reset_release"]
GATED_BANKS = ["u_decoder.u_acs.path_metric"]
READ_BANKS = {
    "u_candidate_buffer.read_data": "u_candidate_buffer.u_macro",
    "u_decoder.u_survivor_low.read_data": "u_decoder.u_survivor_low.u_macro",
    "u_decoder.u_survivor_high.read_data": "u_decoder.u_survivor_high.u_macro",
}
QUIET_BANKS = ["u_dematch.aligned_llr"]
SURVIVORS = ["u_decoder.u_survivor_low.u_macro", "u_decoder.u_survivor_high.u_macro"]

# A bank loads "well under half" of the cycles at this duty or below, and smaller banks share one gate per unit
GATE_DUTY = 0.25
GATE_FLOPS = 8

# Two totals agree within this fraction of the sign-off power
TOLERANCE = 0.001

SHOW_TABLES = True


def say(text=""):
    print(text, flush=True)


class Failure(Exception):
    pass


def read_report(folder):
    """Return the name, verdict and figures of a sign-off run."""
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        raise Failure(f"{path} does not exist")
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    needed = ["power_mw", "leakage_power_mw", "workload_ns", "workload_energy_nj", "period_ns"]
    missing = [name for name in needed + [figure for group, figure in GROUPS] if name not in figures]
    if missing:
        raise Failure(f"{path} lacks the figures {', '.join(missing)}")
    return report.get("name"), report.get("verdict"), figures


def read_instances(path):
    """Return each instance's cell and power in W from sign-off's instance table."""
    if not os.path.exists(path):
        raise Failure(f"{path} does not exist")
    instances = {}
    problems = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path} has another header: {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                problems.append(f"{path}:{number}: unread line {line.strip()[:80]}")
                continue
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                problems.append(f"{path}:{number}: {fields[0]} total is not the sum of its parts")
            if fields[0] in instances:
                problems.append(f"{path}:{number}: {fields[0]} is listed twice")
            instances[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching,
                                    "leakage": leakage, "total": total}
    if problems:
        raise Failure("\n".join(problems[:20]))
    return instances


def read_liberty_cells(path):
    """Return each cell's output pins, bus outputs included, and whether it holds state."""
    if not os.path.exists(path):
        raise Failure(f"{path} does not exist")
    with open(path) as handle:
        text = handle.read()
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)]
    cells = {}
    for number, (start, name) in enumerate(starts):
        body = text[start:starts[number + 1][0] if number + 1 < len(starts) else len(text)]
        outputs = {pin for pin, direction in re.findall(
            r'\b(?:pin|bus)\s*\(\s*"?([\w\[\]:]+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?(\w+)"?', body)
            if direction == "output"}
        outputs = {re.sub(r"\[.*", "", pin) for pin in outputs}
        cells[name] = {"outputs": outputs, "flop": bool(re.search(r"\bff\s*\(", body)),
                       "gate": "clock_gating_integrated_cell" in body}
    return cells


def read_netlist(path):
    """Return the instances (cell, pin to nets) and port directions of a flat Verilog netlist."""
    if not os.path.exists(path):
        raise Failure(f"{path} does not exist")
    with open(path) as handle:
        text = handle.read()
    header_end = text.index(");")
    body = text[header_end + 2:]
    ports = {}
    instances = {}
    aliases = []
    statement = re.compile(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
    for item in body.split(";"):
        item = item.strip()
        if not item or item.startswith("endmodule"):
            continue
        words = item.split()
        if words[0] in ("input", "output", "inout"):
            ports.update((net_name(name), words[0]) for name in expand_declaration(item))
            continue
        if words[0] == "wire":
            continue
        if words[0] == "assign":
            left, right = item[len("assign"):].split("=")
            aliases.append((net_name(left), net_name(right)))
            continue
        match = statement.match(item)
        if not match:
            raise Failure(f"{path}: unread statement {item[:80]}")
        cell, name, text_pins = match.groups()
        pins = {}
        for pin, nets in connection.findall(text_pins):
            if nets.startswith("{"):
                parts = [net_name(part) for part in nets.strip("{}").split(",")]
                for bit, part in enumerate(reversed(parts)):
                    pins[f"{pin}[{bit}]"] = part
            elif nets:
                pins[pin] = net_name(nets)
        instances[name.lstrip("\\")] = (cell, pins)
    return instances, ports, aliases


def net_name(text):
    """Return a net name without its escape and the space before a bit index."""
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return re.sub(r"\s+", "", text)


def expand_declaration(item):
    """Return the port bits of one input or output declaration."""
    match = re.match(r"(?:input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.*)", item, re.S)
    high, low, names = match.groups()
    found = []
    for name in (part.strip() for part in names.split(",")):
        if high is None:
            found.append(name)
        else:
            step = 1 if int(high) >= int(low) else -1
            found.extend(f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step))
    return found


class Design:
    """The netlist's connections with each instance's kind, group and unit."""

    def __init__(self, instances, ports, aliases, cells, clock_ports):
        self.instances = instances
        self.cells = cells
        unknown = sorted({cell for cell, pins in instances.values() if cell not in cells})
        if unknown:
            raise Failure(f"cells without a Liberty view: {', '.join(unknown[:10])}")
        canonical = dict((left, right) for left, right in aliases)
        self.loads = collections.defaultdict(list)
        self.drivers = {}
        self.outputs = collections.defaultdict(list)
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                net = canonical.get(net, net)
                if re.sub(r"\[.*", "", pin) in cells[cell]["outputs"]:
                    self.drivers[net] = (name, pin)
                    self.outputs[name].append(net)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in ports.items():
            if direction == "output":
                self.loads[canonical.get(port, port)].append((None, port))
        self.clock_nets = self.trace_clocks(clock_ports)
        self.kind = {name: self.kind_of(name) for name in instances}

    def trace_clocks(self, clock_ports):
        """Return the nets reached from the clock ports through every cell but registers and macros."""
        nets = set(clock_ports)
        pending = list(clock_ports)
        while pending:
            net = pending.pop()
            for name, pin in self.loads[net]:
                if name is None:
                    continue
                cell = self.instances[name][0]
                if self.cells[cell]["flop"] or self.cells[cell].get("macro"):
                    continue
                for output in self.outputs[name]:
                    if output not in nets:
                        nets.add(output)
                        pending.append(output)
        return nets

    def kind_of(self, name):
        """Return the power group of an instance, decided as sign-off's power tool decides it."""
        cell = self.cells[self.instances[name][0]]
        if cell.get("macro"):
            return "macro"
        outputs = self.outputs[name]
        if outputs and all(net in self.clock_nets for net in outputs):
            return "clock"
        if cell["flop"]:
            return "sequential"
        return "combinational"


def named_unit(name):
    """Return the unit of a register, macro or clock gate by its instance name."""
    if "/" not in name:
        return "pins"
    best = None
    for key, label, prefixes in UNITS:
        for prefix in prefixes:
            if name.startswith(prefix) and (best is None or len(prefix) > len(best[1])):
                best = (key, prefix)
    if best is None:
        raise Failure(f"{name} matches no unit")
    return best[0]


def endpoint_unit(design, name, pin):
    """Return the unit of a load pin that ends a combinational cone, an empty name for a scan or reset pin,
    or None for another logic cell."""
    if name is None:
        return "pins"
    kind = design.kind[name]
    cell = design.cells[design.instances[name][0]]
    if kind == "combinational":
        return None
    if re.sub(r"\[.*", "", pin) in TEST_PINS:
        return ""
    if kind == "clock" and not cell["gate"]:
        return "clock"
    return named_unit(name)


def attribute(design):
    """Give every instance a unit. A logic cell takes the majority unit of the functional register, memory and
    port pins that its output reaches through the fewest cells. A cell that reaches only scan and reset pins
    belongs to the other cells."""
    order = [key for key, label, prefixes in UNITS]
    nearest = {}

    def reach(start):
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in nearest and nearest[name] is not None:
                continue
            loads = [(load, pin) for net in design.outputs[name] for load, pin in design.loads[net]]
            if not expanded:
                nearest[name] = None
                stack.append((name, True))
                for load, pin in loads:
                    if endpoint_unit(design, load, pin) is None and load not in nearest:
                        stack.append((load, False))
                continue
            depth = None
            counts = collections.Counter()
            for load, pin in loads:
                unit = endpoint_unit(design, load, pin)
                if unit == "":
                    continue
                if unit is not None:
                    found_depth, found = 1, {unit: 1}
                else:
                    if nearest.get(load) is None:
                        raise Failure(f"combinational loop through {load}")
                    if not nearest[load][1]:
                        continue
                    found_depth, found = nearest[load][0] + 1, nearest[load][1]
                if depth is None or found_depth < depth:
                    depth, counts = found_depth, collections.Counter(found)
                elif found_depth == depth:
                    counts.update(found)
            nearest[name] = (depth, counts)

    units = {}
    for name in design.instances:
        kind = design.kind[name]
        if kind == "clock":
            units[name] = "clock"
        elif kind in ("sequential", "macro"):
            units[name] = named_unit(name)
        elif not design.outputs[name]:
            units[name] = "other"
        else:
            reach(name)
            counts = nearest[name][1]
            units[name] = max(counts, key=lambda unit: (counts[unit], -order.index(unit))) if counts else "other"
    return units


def read_duty(path):
    """Return the bank, cone, port and gate counts of scripts/bank_duty.py."""
    if not os.path.exists(path):
        raise Failure(f"{path} does not exist: run scripts/bank_duty.py first")
    banks, idle, ports, gates = {}, {}, collections.defaultdict(dict), {}
    cycles = set()
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            try:
                count = int(row["count"])
                cycles.add(int(row["cycles"]))
                kind = row["kind"]
                if kind == "bank":
                    banks[row["name"]] = {"bits": int(row["bits"]), "changes": count}
                elif kind == "idle":
                    idle[(row["name"], row["cone"])] = count
                elif kind in ("write", "read"):
                    macro, port = row["name"].rsplit(".", 1)
                    ports[macro][(kind, port)] = count
                elif kind == "gate":
                    gates[row["name"]] = count
                else:
                    raise ValueError(kind)
            except (KeyError, ValueError, TypeError) as error:
                raise Failure(f"{path}: unread row {row} ({error})")
    if len(cycles) != 1 or not banks:
        raise Failure(f"{path} holds no banks or more than one cycle count")
    return banks, idle, dict(ports), gates, cycles.pop()


def read_activity(folder):
    """Return the toggle rate (per s) and high fraction of every pin of sign-off's power run."""
    path = os.path.join(folder, "activity", "activity.tcl")
    if not os.path.exists(path):
        raise Failure(f"{path} does not exist")
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.rstrip("\n"))
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise Failure(f"{path} holds no pin activity")
    return activity


def flop_signal(name):
    """Split a register's instance name into its signal (dotted) and bit indices."""
    match = re.match(r"^(.*?)((?:\[\d+\])*)_reg$", name)
    if not match:
        raise Failure(f"register {name} does not end in _reg")
    return match.group(1).replace("/", "."), [int(index) for index in re.findall(r"\d+", match.group(2))]


def bank_unit(bank):
    """Return the unit of an RTL bank, as its registers would be named in the netlist."""
    return named_unit(re.sub(r"\[.*", "", bank).replace(".", "/") + "_reg")


def map_banks(design, banks):
    """Return the registers of the netlist for each RTL bank. Every register must fall in exactly one bank."""
    by_signal = collections.defaultdict(list)
    for bank, values in banks.items():
        match = re.match(r"^(.*?)(?:\[(\d+)(?::(\d+))?\])?$", bank)
        signal, first, second = match.groups()
        if second is not None:
            by_signal[signal].append(("slice", int(second), int(first), bank, values["bits"]))
        elif first is not None:
            by_signal[signal].append(("element", int(first), int(first), bank, values["bits"]))
        else:
            by_signal[signal].append(("whole", 0, 0, bank, values["bits"]))
    flops = {bank: [] for bank in banks}
    problems = []
    for name, kind in design.kind.items():
        if kind != "sequential":
            continue
        signal, indices = flop_signal(name)
        choices = by_signal.get(signal, [])
        chosen = None
        for form, low, high, bank, bits in choices:
            if form == "whole":
                chosen = bank
            elif form == "slice" and len(indices) == 1 and low <= indices[0] <= high:
                chosen = bank
            elif form == "element" and len(indices) == 2 and indices[0] == low:
                chosen = bank
            elif form == "element" and len(indices) == 1 and bits > 1 and indices[0] // bits == low:
                chosen = bank
            elif form == "element" and len(indices) == 1 and bits == 1 and indices[0] == low:
                chosen = bank
        if chosen is None:
            problems.append(f"register {name} falls in no bank of the duty count")
        else:
            flops[chosen].append(name)
    if problems:
        raise Failure("\n".join(problems[:20]))
    return flops


def clock_shares(design, table):
    """Return, for each register, the clock buffers on its path with their power per sink and sink count."""
    sinks = {}
    parents = {}
    children = collections.defaultdict(list)
    for name, kind in design.kind.items():
        if kind != "clock":
            continue
        cell, pins = design.instances[name]
        for pin, net in pins.items():
            if net in design.clock_nets and net in design.drivers and pin not in design.cells[cell]["outputs"]:
                driver = design.drivers[net][0]
                if design.kind.get(driver) == "clock" and driver != name:
                    parents[name] = driver
                    children[driver].append(name)

    def count(name):
        if name not in sinks:
            total = 0
            for net in design.outputs[name]:
                for load, pin in design.loads[net]:
                    if load is not None and design.kind[load] == "clock":
                        total += count(load)
                    elif load is not None:
                        total += 1
            sinks[name] = total
        return sinks[name]

    for name in [name for name, kind in design.kind.items() if kind == "clock"]:
        count(name)
    paths = {}
    for name, kind in design.kind.items():
        if kind != "sequential":
            continue
        clock_net = design.instances[name][1].get("CLK")
        driver = design.drivers.get(clock_net, (None,))[0]
        path = []
        while driver is not None:
            path.append((table[driver]["total"] / sinks[driver], sinks[driver], design.instances[driver][0]))
            driver = parents.get(driver)
        paths[name] = path
    return paths, sinks


def read_macro_energy(path):
    """Return the clock-edge energies in pJ of a two-port memory for each state of its enables."""
    if not os.path.exists(path):
        raise Failure(f"{path} does not exist")
    with open(path) as handle:
        text = handle.read()
    if (not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text)
            or not re.search(r'voltage_unit\s*:\s*"1V"', text)):
        raise Failure(f"{path} does not give its energy in pF times V squared (pJ)")
    energy = {}
    for port in ("A", "B"):
        start = re.search(rf"pin\s*\(\s*{port}_CLK\s*\)", text)
        if not start:
            raise Failure(f"{path} has no pin {port}_CLK")
        following = re.search(r"\bpin\s*\(", text[start.end():])
        block = text[start.end():start.end() + (following.start() if following else len(text))]
        for when, value in re.findall(r'when\s*:\s*"([^"]*)"\s*;\s*rise_power\s*\(\s*"scalar"\s*\)\s*\{\s*'
                                      r'values\s*\(\s*([-\d.eE+]+)\s*\)', block):
            energy[re.sub(r"\s+", "", when)] = float(value)
    needed = {"write": "A_MEN&A_WEN&!A_REN", "write_idle": "!A_MEN&A_WEN&!A_REN",
              "read": "B_MEN&!B_WEN&B_REN", "read_idle": "!B_MEN&!B_WEN&B_REN"}
    missing = [when for when in needed.values() if when not in energy]
    if missing:
        raise Failure(f"{path} has no clock energy for {', '.join(missing)}")
    return {name: energy[when] for name, when in needed.items()}


def cone(design, starts, unit, units):
    """Return the logic cells of one unit that the registers' outputs reach before any register."""
    seen = set()
    pending = [net for name in starts for net in design.outputs[name]]
    while pending:
        net = pending.pop()
        for load, pin in design.loads[net]:
            if load is None or load in seen or design.kind[load] != "combinational":
                continue
            seen.add(load)
            pending.extend(design.outputs[load])
    return [name for name in seen if units[name] == unit]


def reset_tree(design, units):
    """Return the other cells whose outputs reach a reset pin, the tie cells aside."""
    found = set()
    pending = [net for net, loads in design.loads.items()
               if any(load is not None and pin == "RESET_B" for load, pin in loads)]
    seen = set(pending)
    while pending:
        net = pending.pop()
        driver = design.drivers.get(net, (None,))[0]
        if driver is None or units[driver] != "other" or not design.instances[driver][1].keys() - {"L_HI", "L_LO"}:
            continue
        found.add(driver)
        cell, pins = design.instances[driver]
        for pin, source in pins.items():
            if re.sub(r"\[.*", "", pin) not in design.cells[cell]["outputs"] and source not in seen:
                seen.add(source)
                pending.append(source)
    return found


def list_table(title, header, rows, widths=None):
    """Return a reStructuredText list-table."""
    lines = [f".. list-table:: {title}".rstrip(), "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for number, cell in enumerate(row):
            lines.append(("   * - " if number == 0 else "     - ") + str(cell))
    return "\n".join(lines) + "\n"


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def load_design(folder, netlist, design_file, views=None):
    """Read the run's instance table and the netlist, and check that they describe the same cells. The views name
    the Liberty of each macro that is not the kit's."""
    table = read_instances(os.path.join(folder, "power", "instances.tsv"))
    with open(design_file) as handle:
        spec = json.load(handle)
    cells = read_liberty_cells(CELL_LIBERTY)
    for macro in spec.get("macros", []):
        for name, view in read_liberty_cells((views or {}).get(macro) or MACRO_LIBERTY.format(macro)).items():
            cells[name] = {**view, "macro": True}
    instances, ports, aliases = read_netlist(netlist)
    missing = sorted(set(instances) - set(table))
    extra = sorted(set(table) - set(instances))
    changed = sorted(name for name in set(instances) & set(table) if instances[name][0] != table[name]["cell"])
    if missing or extra or changed:
        raise Failure(f"the instance table and {netlist} differ: {len(missing)} instances missing from the table "
                      f"({', '.join(missing[:3])}), {len(extra)} not in the netlist ({', '.join(extra[:3])}), "
                      f"{len(changed)} of another cell ({', '.join(changed[:3])})")
    design = Design(instances, ports, aliases, cells, [clock["port"] for clock in spec["clocks"]])
    return table, design, spec


def check_close(name, value, reference, scale):
    """Fail when two figures differ by more than the tolerance of the total power."""
    if abs(value - reference) > TOLERANCE * scale:
        raise Failure(f"{name}: {value * 1e3:.4f} mW against {reference * 1e3:.4f} mW, more than "
                      f"{TOLERANCE:.1%} of {scale * 1e3:.2f} mW apart")


def group_table(table, design, figures):
    """Recompute sign-off's groups from the instance table, check them, and return the table rows."""
    total = sum(row["total"] for row in table.values())
    sums = collections.Counter()
    for name, row in table.items():
        sums[design.kind[name]] += row["total"]
    scale = figures["power_mw"] * 1e-3
    rows = []
    for group, figure in GROUPS:
        check_close(f"group {group}", sums[group], figures[figure] * 1e-3, scale)
        rows.append([group, f"{figures[figure]:.3f}", milliwatts(sums[group])])
    leakage = sum(row["leakage"] for row in table.values())
    check_close("leakage", leakage, figures["leakage_power_mw"] * 1e-3, scale)
    rows.append(["leakage (within the groups above)", f"{figures['leakage_power_mw']:.4f}", f"{leakage * 1e3:.4f}"])
    check_close("total", total, scale, scale)
    rows.append(["total", f"{figures['power_mw']:.3f}", milliwatts(total)])
    return rows, total


def unit_table(table, design, units, total):
    """Sum the power of each unit, check the sum against the total, and return the table rows."""
    power = collections.Counter()
    flop_power = collections.Counter()
    flops = collections.Counter()
    for name, unit in units.items():
        power[unit] += table[name]["total"]
        if design.kind[name] == "sequential":
            flop_power[unit] += table[name]["total"]
            flops[unit] += 1
    summed = sum(power.values())
    say(f"units: sum {summed * 1e3:.4f} mW, total {total * 1e3:.4f} mW")
    check_close("sum over units", summed, total, total)
    rows = []
    for key, label, prefixes in UNITS:
        rows.append([label, flops[key], milliwatts(flop_power[key]), milliwatts(power[key] - flop_power[key]),
                     milliwatts(power[key]), f"{100 * power[key] / total:.1f}"])
    rows.append(["total", sum(flops.values()), milliwatts(sum(flop_power.values())),
                 milliwatts(summed - sum(flop_power.values())), milliwatts(summed), "100.0"])
    return rows, power


def idle_clock_pin(design, table, activity, period_ns):
    """Return the median internal power of the registers clocked every cycle whose output toggles in at most
    0.01% of the cycles."""
    full_rate = 2e9 / period_ns
    idle = []
    still = []
    for name, kind in design.kind.items():
        if kind != "sequential":
            continue
        key = name.replace("/", ".")
        if f"{key}.Q" not in activity or f"{key}.CLK" not in activity:
            raise Failure(f"sign-off's activity lacks the pins of {name}")
        if activity[f"{key}.Q"][0] <= 1e-4 * full_rate / 2 and activity[f"{key}.CLK"][0] >= 0.99 * full_rate:
            idle.append(table[name]["internal"])
            if activity[f"{key}.Q"][0] == 0:
                still.append(table[name]["internal"])
    if len(idle) < 10:
        raise Failure(f"only {len(idle)} registers with a full clock and a quiet output")
    return statistics.median(idle), len(idle), statistics.median(still) if still else 0.0, len(still)


def check_duties(banks, flops, activity, period_ns, cycles):
    """Check each bank's duty against the toggle rates of its registers in sign-off's gate-level run: the
    busiest bit bounds it from below and, where synthesis kept every bit, the sum of the bits from above. A bank
    of one bit changes as often as its flop toggles."""
    problems = []
    slack = 0.001
    checked = [0, 0, 0]
    for bank, names in flops.items():
        if not names:
            continue
        duty = banks[bank]["changes"] / cycles
        rates = [activity[name.replace("/", ".") + ".Q"][0] * period_ns * 1e-9 for name in names]
        complete = len(names) == banks[bank]["bits"]
        checked[0] += 1
        checked[1] += complete
        if max(rates) > duty + slack or (complete and duty > sum(rates) + slack):
            problems.append(f"bank {bank}: duty {duty:.4f} against bit toggle rates {max(rates):.4f} (busiest) "
                            f"and {sum(rates):.4f} (sum)")
        if complete and len(names) == 1 and abs(rates[0] * cycles - banks[bank]["changes"]) > 2:
            problems.append(f"bank {bank}: {banks[bank]['changes']} changes against {rates[0] * cycles:.1f} "
                            f"toggles of its flop")
        checked[2] += complete and len(names) == 1
    if problems:
        raise Failure("\n".join(problems))
    return checked


def estimates(context):
    """Return the rows of the recoverable power, one for each planned change, and the new gates."""
    table, design, units = context["table"], context["design"], context["units"]
    banks, flops, idle = context["banks"], context["flops"], context["idle"]
    cycles, workload_ns = context["cycles"], context["workload_ns"]
    clock_pin, paths = context["clock_pin"], context["paths"]

    def tree_part(names, size):
        return sum(share for name in names for share, sinks, cell in paths[name]
                   if sinks <= size and not design.cells[cell]["gate"])

    gated = []

    # (a) Gate the banks that load in well under half of the cycles
    excluded = set(PIN_BANKS) | set(GATED_BANKS) | set(READ_BANKS) | set(QUIET_BANKS)
    candidates = [bank for bank in banks if flops[bank] and bank not in excluded
                  and banks[bank]["changes"] / cycles <= GATE_DUTY]
    shared = collections.defaultdict(list)
    for bank in candidates:
        if len(flops[bank]) >= GATE_FLOPS:
            gated.append({"change": "a", "banks": [bank], "enable": banks[bank]["changes"] / cycles})
        else:
            shared[bank_unit(bank)].append(bank)
    for unit, members in shared.items():
        enable = min(1.0, sum(banks[bank]["changes"] for bank in members) / cycles)
        if enable <= GATE_DUTY:
            gated.append({"change": "a", "banks": members, "enable": enable})

    # (b) Load the read registers of each memory only after a read
    for bank, macro in READ_BANKS.items():
        reads = sum(count for (kind, port), count in context["ports"][macro].items() if kind == "read")
        gated.append({"change": "b", "banks": [bank], "enable": reads / cycles})

    # (d) Hold the banks that feed a datapath while it is idle
    for bank in QUIET_BANKS:
        used = banks[bank]["changes"] - sum(count for (name, cone_name), count in idle.items() if name == bank)
        gated.append({"change": "d", "banks": [bank], "enable": used / cycles})

    for group in gated:
        names = [name for bank in group["banks"] for name in flops[bank]]
        group["flops"] = len(names)
        group["clock"] = len(names) * clock_pin * (1 - group["enable"])
        group["tree"] = tree_part(names, len(names)) * (1 - group["enable"])

    # (c) Read one survivor memory for each traceback step
    energy = context["energy"]
    survivor_reads = [sum(count for (kind, port), count in context["ports"][macro].items() if kind == "read")
                      for macro in SURVIVORS]
    saved_reads = min(survivor_reads)
    traceback = saved_reads * (energy["read"] - energy["read_idle"]) * 1e-12 / (workload_ns * 1e-9)

    # (d) Quiet the cones behind the banks that change while their cone is idle
    quiet = []
    for (bank, cone_name), count in sorted(idle.items()):
        if bank in PIN_BANKS or not flops[bank] or not banks[bank]["changes"]:
            continue
        cells = cone(design, flops[bank], CONES[cone_name], units)
        share = count / banks[bank]["changes"]
        cone_power = sum(table[name]["total"] for name in cells)
        own = 0.0
        if bank in QUIET_BANKS:
            own = sum(max(0.0, table[name]["internal"] - clock_pin) for name in flops[bank]) * share
        quiet.append({"bank": bank, "cone": cone_name, "cells": len(cells), "cone_power": cone_power,
                      "share": share, "saving": cone_power * share + own})
    left = []
    for (bank, cone_name), count in sorted(idle.items()):
        if bank in PIN_BANKS and flops[bank]:
            cells = cone(design, flops[bank], CONES[cone_name], units)
            left.append({"bank": bank, "cone": cone_name, "cells": len(cells),
                         "cone_power": sum(table[name]["total"] for name in cells),
                         "share": count / banks[bank]["changes"]})

    # (e) Reach only the control state with the reset
    reset_cells = reset_tree(design, units)
    reset_power = sum(table[name]["total"] for name in reset_cells)
    reset_sinks = sum(1 for name, kind in design.kind.items() if kind == "sequential"
                      and design.drivers.get(design.instances[name][1].get("RESET_B"), (None,))[0] in reset_cells)

    gate_cost = statistics.mean(table[name]["total"] for name, kind in design.kind.items()
                                if kind == "clock" and design.cells[design.instances[name][0]]["gate"])
    return {"gated": gated, "traceback": traceback, "saved_reads": saved_reads, "quiet": quiet, "left": left,
            "reset_power": reset_power, "reset_cells": len(reset_cells), "reset_sinks": reset_sinks,
            "gate_cost": gate_cost}


def split_power(folder, netlist, design_file, figures):
    """Check the run's groups, split its power by unit, and return the design and both tables."""
    table, design, spec = load_design(folder, netlist, design_file)
    say(f"power_breakdown: {len(table)} instances in the table and in {netlist}")
    tables = {}
    rows, total = group_table(table, design, figures)
    tables["groups"] = list_table("", ["Group", "Sign-off (mW)", "Instance table (mW)"], rows)
    show("Groups", ["group", "sign-off", "table"], rows)
    units = attribute(design)
    rows, power = unit_table(table, design, units, total)
    tables["units"] = list_table("", ["Unit", "Flops", "In flops (mW)", "Other cells (mW)", "Total (mW)",
                                      "Share (%)"], rows)
    show("Units", ["unit", "flops", "in flops", "other cells", "total", "share"], rows)
    return table, design, spec, units, tables


def clock_tree_rows(design, table):
    """Return the clock network split into the gated subtrees, the gates and the rest."""
    behind = set()
    gates = [name for name, kind in design.kind.items()
             if kind == "clock" and design.cells[design.instances[name][0]]["gate"]]
    pending = list(gates)
    while pending:
        name = pending.pop()
        for net in design.outputs[name]:
            for load, pin in design.loads[net]:
                if load is not None and design.kind[load] == "clock" and load not in behind:
                    behind.add(load)
                    pending.append(load)
    parts = {"behind the clock gates": behind, "clock gates": set(gates),
             "rest of the network": {name for name, kind in design.kind.items() if kind == "clock"}
             - behind - set(gates)}
    rows = []
    for part, names in parts.items():
        sinks = sum(1 for name in names for net in design.outputs[name] for load, pin in design.loads[net]
                    if load is not None and design.kind[load] != "clock")
        buffers = sum(1 for name in names if design.instances[name][0] == "sg13g2_buf_16")
        rows.append([part, len(names), buffers, sinks, milliwatts(sum(table[name]["total"] for name in names))])
    return rows


def breakdown(arguments):
    """Run the whole breakdown and write its tables."""
    name, verdict, figures = read_report(arguments.signoff)
    say(f"power_breakdown: run {name}, verdict {verdict}, {figures['power_mw']:.2f} mW over "
        f"{figures['workload_ns']:,.2f} ns ({arguments.signoff})")
    os.makedirs(arguments.out, exist_ok=True)
    fragments = {}

    # Check the groups and split the power by unit
    table, design, spec, units, tables = split_power(arguments.signoff, arguments.netlist, arguments.design,
                                                     figures)
    fragments.update(tables)
    rows = clock_tree_rows(design, table)
    fragments["clock"] = list_table("", ["Part of the clock network", "Cells", "buf_16", "Sinks", "Power (mW)"],
                                    rows)
    show("Clock network", ["part", "cells", "buf_16", "sinks", "mW"], rows)

    # Place every register in its bank and check the duties against sign-off's activity
    banks, idle, ports, gates, cycles = read_duty(arguments.duty)
    flops = map_banks(design, banks)
    activity = read_activity(arguments.signoff)
    period_ns = figures["period_ns"]
    checked = check_duties(banks, flops, activity, period_ns, cycles)
    clock_pin, quiet_flops, still_pin, still_flops = idle_clock_pin(design, table, activity, period_ns)
    paths = clock_shares(design, table)[0]
    for gate, count in sorted(gates.items()):
        say(f"banks: clock gate {gate} enabled in {count / cycles:.4f} of the cycles")
    say(f"banks: {len(banks)} banks, {sum(len(names) for names in flops.values())} registers placed; the duties "
        f"of {checked[0]} banks are within their busiest bit's toggle rate and, for the {checked[1]} with every bit "
        f"kept, the sum of their bits' rates in sign-off's run; {checked[2]} one-bit banks change as often as "
        f"their flops toggle")
    say(f"banks: clock pin {clock_pin * 1e6:.3f} uW a flop, the median of {quiet_flops} flops with a full clock and "
        f"a quiet output; the {still_flops} of them whose output never toggles draw {still_pin * 1e6:.3f} uW")
    rows = []
    for bank in sorted(banks, key=lambda bank: (-len(flops[bank]), bank)):
        names = flops[bank]
        tree = sum(share for name in names for share, count, cell in paths[name])
        rows.append([bank, LABELS[bank_unit(bank)], banks[bank]["bits"], len(names),
                     f"{banks[bank]['changes'] / cycles:.4f}", milliwatts(sum(table[n]["total"] for n in names)),
                     milliwatts(tree)])
    fragments["banks"] = csv_table(["Bank", "Unit", "RTL bits", "Flops", "Duty", "Flops (mW)", "Clock tree (mW)"],
                                   rows)
    show("Banks", ["bank", "unit", "bits", "flops", "duty", "flops mW", "tree mW"], rows)

    # Count the memory accesses and their energy
    energy = read_macro_energy(MACRO_LIBERTY.format(spec["macros"][0]))
    rows = []
    frequency = 1e9 / period_ns
    for macro in sorted(ports):
        writes = ports[macro].get(("write", "A"), 0) + ports[macro].get(("write", "B"), 0)
        reads = ports[macro].get(("read", "A"), 0) + ports[macro].get(("read", "B"), 0)
        access = (writes * energy["write"] + reads * energy["read"] + (cycles - reads) * energy["read_idle"])
        access_mw = access * 1e-12 / (figures["workload_ns"] * 1e-9) * 1e3
        write_share = writes / cycles
        independent = (write_share * write_share * energy["write"] + (1 - write_share) * write_share
                       * energy["write_idle"] + reads / cycles * energy["read"] + (1 - reads / cycles)
                       * energy["read_idle"]) * 1e-12 * frequency * 1e3
        macro_name = macro.replace(".", "/")
        for count, pin in ((writes, "A_MEN"), (reads, "B_MEN")):
            high = activity[f"{macro}.{pin}"][1] * figures["workload_ns"] / period_ns
            if abs(high - count) > 1e-4 * cycles:
                raise Failure(f"{macro}: {count} cycles with {pin} high, sign-off's activity gives {high:.0f}")
        rows.append([macro.rsplit(".", 1)[0], f"{writes:,}", f"{reads:,}", f"{write_share:.4f}",
                     f"{reads / cycles:.4f}",
                     f"{access_mw:.3f}", f"{independent:.3f}", milliwatts(table[macro_name]["total"])])
    fragments["ports"] = list_table("", ["Memory", "Writes (port A)", "Reads (port B)", "Write duty", "Read duty",
                                         "Clock energy over the run (mW)", "Same, enables taken as independent (mW)",
                                         "Instance table (mW)"], rows)
    show("Memory ports", ["memory", "writes", "reads", "write duty", "read duty", "access mW", "independent mW",
                          "table mW"], rows)
    say("memory ports: every count agrees with the high fraction of its enable in sign-off's activity")
    say(f"memory clock energy (pJ): write {energy['write']}, read {energy['read']}, idle read port "
        f"{energy['read_idle']}, idle write port with its write enable {energy['write_idle']}")

    # Estimate what each planned change recovers
    found = estimates({"table": table, "design": design, "units": units, "banks": banks, "flops": flops,
                       "idle": idle, "cycles": cycles, "workload_ns": figures["workload_ns"], "clock_pin": clock_pin,
                       "paths": paths, "ports": ports, "energy": energy})
    floor = locked_power(arguments.limits)
    if arguments.target > floor:
        raise Failure(f"the target {arguments.target} mW is above the locked goal of {floor} mW")
    rows = recoverable_rows(found, figures, arguments.target, floor)
    fragments["recoverable"] = list_table("", ["Change", "Estimate", "Recovered (mW)"], rows, [10, 70, 20])
    show("Recoverable", ["change", "estimate", "mW"], rows)
    rows = []
    for group in sorted(found["gated"], key=lambda group: (group["change"], -group["clock"] - group["tree"])):
        rows.append([group["change"], " ".join(group["banks"]), group["flops"], f"{group['enable']:.4f}",
                     milliwatts(group["clock"]), milliwatts(group["tree"])])
    fragments["gates"] = csv_table(["Change", "Banks behind one gate", "Flops", "Enable", "Flop clock pins (mW)",
                                    "Clock tree (mW)"], rows)
    show("New gates", ["change", "banks", "flops", "enable", "clock pins", "tree"], rows)
    rows = [[item["bank"], item["cone"], item["cells"], f"{item['share']:.3f}", milliwatts(item["cone_power"]),
             milliwatts(item["saving"])] for item in found["quiet"]]
    rows += [[item["bank"] + " (pin capture, stays)", item["cone"], item["cells"], f"{item['share']:.3f}",
              milliwatts(item["cone_power"]), "0.000"] for item in found["left"]]
    fragments["cones"] = list_table("", ["Bank", "Cone", "Cells", "Unused changes", "Cone (mW)", "Recovered (mW)"],
                                    rows)
    show("Idle cones", ["bank", "cone", "cells", "unused", "cone mW", "recovered mW"], rows)

    for key, text in fragments.items():
        with open(os.path.join(arguments.out, f"{key}.rst"), "w") as handle:
            handle.write(f".. Generated by scripts/power_breakdown.py from {arguments.signoff}\n\n{text}")
    say(f"power_breakdown: tables written to {arguments.out}/")


def unit_sums(table, units):
    """Return the power of every unit that has an instance."""
    power = collections.Counter()
    for name, unit in units.items():
        power[unit] += table[name]["total"]
    return power


def signed(value):
    return f"{value * 1e3:+.3f}"


def compare(arguments):
    """Compare two runs by sign-off group and by unit, check every total against its sign-off figure, and write
    both tables."""
    sides = [(arguments.before_name, arguments.signoff, arguments.netlist, arguments.design),
             (arguments.after_name, arguments.after, arguments.after_netlist, arguments.after_design)]
    reports = [read_report(folder) for label, folder, netlist, design_file in sides]
    figures = []
    powers = []
    for (label, folder, netlist, design_file), (name, verdict, found) in zip(sides, reports):
        say(f"power_breakdown: {label}: run {name}, verdict {verdict}, {found['power_mw']:.2f} mW over "
            f"{found['workload_ns']:,.2f} ns ({folder}, {netlist})")

        # Check that sign-off's groups add up to its total
        scale = found["power_mw"] * 1e-3
        check_close(f"{label}: sum of sign-off's groups", sum(found[figure] for group, figure in GROUPS) * 1e-3,
                    scale, scale)

        # Split the run by group and unit, each checked against sign-off
        table, design, spec, units, tables = split_power(folder, netlist, design_file, found)
        power = unit_sums(table, units)
        check_close(f"{label}: sum over units", sum(power.values()), scale, scale)
        figures.append(found)
        powers.append(power)
    os.makedirs(arguments.out, exist_ok=True)
    before, after = (f"{label} (mW)" for label, folder, netlist, design_file in sides)

    # Compare the groups
    group_rows = []
    for group, figure in GROUPS + [("leakage (within the groups above)", "leakage_power_mw"), ("total", "power_mw")]:
        digits = 4 if figure == "leakage_power_mw" else 3
        old, new = figures[0][figure], figures[1][figure]
        group_rows.append([group, f"{old:.{digits}f}", f"{new:.{digits}f}", f"{new - old:+.{digits}f}"])
    show("Groups compared", ["group", "before", "after", "difference"], group_rows)

    # Compare the units, leaving a side empty where the unit has no instance
    unit_rows = []
    for key, label, prefixes in UNITS:
        cells = [milliwatts(power[key]) if key in power else "" for power in powers]
        unit_rows.append([label, *cells, signed(powers[1][key] - powers[0][key]) if any(cells) else ""])
    totals = [sum(power.values()) for power in powers]
    unit_rows.append(["total", milliwatts(totals[0]), milliwatts(totals[1]), signed(totals[1] - totals[0])])
    show("Units compared", ["unit", "before", "after", "difference"], unit_rows)

    tables = {"compare_groups": list_table("", ["Group", before, after, "Difference (mW)"], group_rows),
              "compare_units": list_table("", ["Unit", before, after, "Difference (mW)"], unit_rows)}
    for key, text in tables.items():
        with open(os.path.join(arguments.out, f"{key}.rst"), "w") as handle:
            handle.write(f".. Generated by scripts/power_breakdown.py from {arguments.signoff} and "
                         f"{arguments.after}\n\n{text}")
    say(f"power_breakdown: {totals[0] * 1e3:.3f} mW before, {totals[1] * 1e3:.3f} mW after, "
        f"{signed(totals[1] - totals[0])} mW; tables written to {arguments.out}/compare_groups.rst and "
        f"compare_units.rst")
    return {"header": [before, after], "groups": group_rows, "units": unit_rows}


def compare_top(arguments):
    """Compare two sign-off runs of the top by group, with the engines apart from the top's own power, check every
    group against its sign-off figure, write the table and hold the later run to the power goal."""
    engine_name, engine_verdict, engine_figures = read_report(arguments.engine_signoff)
    engine_power = engine_figures["power_mw"]
    say(f"power_breakdown: each hutt_engine at {engine_power:.3f} mW, run {engine_name}, verdict {engine_verdict} "
        f"({arguments.engine_signoff})")
    sides = [(arguments.before_name, arguments.signoff, arguments.netlist, arguments.design),
             (arguments.after_name, arguments.after, arguments.after_netlist, arguments.after_design)]
    columns = []
    for label, folder, netlist, design_file in sides:
        name, verdict, found = read_report(folder)
        say(f"power_breakdown: {label}: run {name}, verdict {verdict}, {found['power_mw']:.2f} mW over "
            f"{found['workload_ns']:,.2f} ns ({folder}, {netlist})")
        scale = found["power_mw"] * 1e-3
        check_close(f"{label}: sum of sign-off's groups", sum(found[figure] for group, figure in GROUPS) * 1e-3,
                    scale, scale)

        # Count each engine at its own run's power, as sign-off does, and check the groups against sign-off
        table, design, spec = load_design(folder, netlist, design_file, {"hutt_engine": arguments.engine_liberty})
        engines = sorted(name for name, row in table.items() if row["cell"] == "hutt_engine")
        if not engines:
            raise Failure(f"{label}: no hutt_engine in the instance table")
        own = [name for name in engines if table[name]["total"] != 0]
        if own:
            raise Failure(f"{label}: the instance table gives {', '.join(own)} a power of its own, and the engine "
                          f"run's would be counted again")
        for name in engines:
            table[name] = {**table[name], "total": engine_power * 1e-3}
        group_table(table, design, found)
        engines_mw = len(engines) * engine_power
        columns.append({"clock": found["clock_power_mw"], "sequential": found["sequential_power_mw"],
                        "combinational": found["combinational_power_mw"],
                        "memories": found["macro_power_mw"] - engines_mw,
                        "leakage": found["leakage_power_mw"], "own": found["power_mw"] - engines_mw,
                        "engines": engines_mw, "count": len(engines), "total": found["power_mw"]})
        say(f"power_breakdown: {label}: the top's own {found['power_mw'] - engines_mw:.3f} mW, "
            f"{len(engines)} engines {engines_mw:.3f} mW")

    # Compare the groups, the engines apart
    before, after = columns
    labels = [("clock", "clock network"), ("sequential", "registers"), ("combinational", "logic"),
              ("memories", "soft-buffer memories"), ("leakage", "leakage (within the groups above)"),
              ("own", "the top's own"), ("engines", f"{after['count']} engines, each at its own run's power"),
              ("total", "total")]
    rows = []
    for key, label in labels:
        digits = 4 if key == "leakage" else 3
        rows.append([label, f"{before[key]:.{digits}f}", f"{after[key]:.{digits}f}",
                     f"{after[key] - before[key]:+.{digits}f}"])
    show("The top's power by group", ["group", "before", "after", "difference"], rows)
    os.makedirs(arguments.out, exist_ok=True)
    path = os.path.join(arguments.out, "power_table.rst")
    with open(path, "w") as handle:
        handle.write(f".. Generated by scripts/power_breakdown.py from {arguments.signoff} and {arguments.after}\n\n"
                     + list_table("", ["Group", f"{arguments.before_name} (mW)", f"{arguments.after_name} (mW)",
                                       "Difference (mW)"], rows))
    say(f"power_breakdown: the top's own {before['own']:.3f} mW before, {after['own']:.3f} mW after, "
        f"{after['own'] - before['own']:+.3f} mW; table written to {path}")

    # Hold the later run to the power goal
    goal = locked_power(arguments.limits)
    if after["total"] > goal:
        raise Failure(f"{arguments.after_name}: {after['total']:.3f} mW, over the power goal of {goal} mW")
    say(f"power_breakdown: {arguments.after_name}: {after['total']:.3f} mW, within the power goal of {goal} mW")
    return rows


def recoverable_rows(found, figures, target, floor):
    """Return the rows of the recoverable figures, their total and the target."""
    gated = found["gated"]
    clock_a = sum(group["clock"] for group in gated if group["change"] == "a")
    clock_b = sum(group["clock"] for group in gated if group["change"] == "b")
    clock_d = sum(group["clock"] for group in gated if group["change"] == "d")
    cones = sum(item["saving"] for item in found["quiet"])
    tree = sum(group["tree"] for group in gated)
    gates = len(gated) * found["gate_cost"]
    count_a = sum(1 for group in gated if group["change"] == "a")
    banks_a = sum(len(group["banks"]) for group in gated if group["change"] == "a")
    flops_a = sum(group["flops"] for group in gated if group["change"] == "a")
    total = clock_a + clock_b + found["traceback"] + clock_d + cones + found["reset_power"] + tree - gates
    power = figures["power_mw"] * 1e-3
    rows = [
        ["(a)", f"clock pins of {flops_a} flops in {banks_a} banks behind {count_a} gates, each flop at the median "
                f"clock-pin power times the cycles its gate is off", milliwatts(clock_a)],
        ["(b)", "clock pins of the three read registers, off except in the cycle after a read", milliwatts(clock_b)],
        ["(c)", f"{found['saved_reads']:,} survivor reads fewer, each the Liberty read energy less the idle port's",
         milliwatts(found["traceback"])],
        ["(d)", "clock pins of aligned_llr off without a valid response, and the cones behind the banks scaled by "
                "the share of changes that they leave unused", milliwatts(clock_d + cones)],
        ["(e)", f"the whole reset tree ({found['reset_cells']} cells, {found['reset_sinks']} reset pins, "
                f"{found['reset_power'] * 1e6:.2f} uW), which does not toggle", milliwatts(found["reset_power"])],
        ["(f)", "the tree below each new gate, taken as the buffers on its flops' paths that serve no more sinks "
                "than the gate drives", milliwatts(tree)],
        ["gates", f"{len(gated)} new gates at the power of the released gate", "-" + milliwatts(gates)],
        ["total", "", milliwatts(total)],
        ["estimate", "released power less the total", milliwatts(power - total)],
        ["target", f"{100 * (1 - target * 1e-3 / power):.1f}% below the released {figures['power_mw']:.2f} mW",
         f"{target:.3f}"],
        ["margin", "target less the estimate", milliwatts(target * 1e-3 - (power - total))],
        ["floor", f"the locked goal, {floor - target:.1f} mW above the target", f"{floor:.3f}"],
    ]
    return rows


def locked_power(path):
    """Return the power goal in mW of a locked limits file."""
    if not os.path.exists(path):
        raise Failure(f"{path} does not exist")
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    goals = [goal["max"] for goal in limits.get("goal", []) if goal.get("figure") == "power_mw" and "max" in goal]
    if len(goals) != 1:
        raise Failure(f"{path} has no single power_mw goal")
    return float(goals[0])


def csv_table(header, rows):
    """Return a reStructuredText csv-table."""
    lines = [".. csv-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   " + ",".join('"' + str(cell).replace('"', '""') + '"' for cell in row))
    return "\n".join(lines) + "\n"


def show(title, header, rows):
    """Print a table as aligned columns."""
    if not SHOW_TABLES:
        return
    widths = [max(len(str(row[number])) for row in [header] + rows) for number in range(len(header))]
    widths = [min(width, 60) for width in widths]
    say()
    say(title)
    for row in [header] + rows:
        say("  " + "  ".join(str(cell)[:60].ljust(width) for cell, width in zip(row, widths)))
    say()


SELFTEST_NETLIST = """module hutt_engine (clk_core, data_in, data_out);
 input clk_core;
 input data_in;
 output data_out;
 wire clock_leaf;
 sg13g2_buf_16 clkbuf_0_clk_core (.A(clk_core), .X(clock_leaf));
 sg13g2_buf_1 input1 (.A(data_in), .X(net1));
 sg13g2_tiehi tie1 (.L_HI(net9));
 sg13g2_tielo tie2 (.L_LO(net8));
 sg13g2_sdfrbpq_1 \\u_ctrl/first_reg  (.Q(first), .CLK(clock_leaf), .RESET_B(net9), .SCD(net8), .D(net1), .SCE(net8));
 sg13g2_inv_1 _1_ (.A(first), .Y(net2));
 sg13g2_sdfrbpq_1 \\u_dematch/second_reg  (.Q(second), .CLK(clock_leaf), .RESET_B(net9), .SCD(first), .D(net2),
    .SCE(net8));
 sg13g2_buf_1 output1 (.A(second), .X(data_out));
endmodule
"""

SELFTEST_POWER = {
    "clkbuf_0_clk_core": ("sg13g2_buf_16", 20e-6, 5e-6, 1e-9),
    "input1": ("sg13g2_buf_1", 1e-6, 1e-6, 1e-10),
    "tie1": ("sg13g2_tiehi", 0.0, 0.0, 1e-11),
    "tie2": ("sg13g2_tielo", 0.0, 0.0, 1e-11),
    "u_ctrl/first_reg": ("sg13g2_sdfrbpq_1", 5e-6, 1e-6, 2e-9),
    "_1_": ("sg13g2_inv_1", 1e-7, 2e-7, 5e-11),
    "u_dematch/second_reg": ("sg13g2_sdfrbpq_1", 5e-6, 1e-6, 2e-9),
    "output1": ("sg13g2_buf_1", 1e-6, 3e-6, 1e-10),
}


def selftest_run(folder, table_lines, drop_unit=None):
    """Write a small run with the given instance table, and split its power. Return None or the failure."""
    power = os.path.join(folder, "power")
    os.makedirs(power, exist_ok=True)
    with open(os.path.join(power, "instances.tsv"), "w") as handle:
        handle.write("\n".join(table_lines) + "\n")
    groups = {"clock": ["clkbuf_0_clk_core"], "sequential": ["u_ctrl/first_reg", "u_dematch/second_reg"],
              "combinational": ["input1", "tie1", "tie2", "_1_", "output1"], "macro": []}
    figures = {figure: 1e3 * sum(sum(SELFTEST_POWER[name][1:]) for name in groups[group])
               for group, figure in GROUPS}
    figures["power_mw"] = sum(figures.values())
    figures["leakage_power_mw"] = 1e3 * sum(values[3] for values in SELFTEST_POWER.values())
    figures.update({"workload_ns": 1000.0, "workload_energy_nj": 1.0, "period_ns": 7.5})
    with open(os.path.join(folder, "report.json"), "w") as handle:
        json.dump({"name": "selftest", "verdict": "PASS", "figures": figures}, handle)
    netlist = os.path.join(folder, "netlist.v")
    with open(netlist, "w") as handle:
        handle.write(SELFTEST_NETLIST)
    design_file = os.path.join(folder, "design.json")
    with open(design_file, "w") as handle:
        json.dump({"clocks": [{"port": "clk_core"}], "macros": []}, handle)
    try:
        if drop_unit is None:
            split_power(folder, netlist, design_file, figures)
        else:
            table, design, spec = load_design(folder, netlist, design_file)
            units = attribute(design)
            del units[drop_unit]
            unit_table(table, design, units, sum(row["total"] for row in table.values()))
    except Failure as error:
        return str(error).splitlines()[0]
    return None


def selftest_rows(power):
    """Return instance table lines for the small run."""
    return ["\t".join([name, cell, repr(internal), repr(switching), repr(leakage),
                       repr(internal + switching + leakage)])
            for name, (cell, internal, switching, leakage) in power.items()]


def selftest():
    """Check that a clean small run passes and that each kind of broken instance table fails."""
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    clean = [header] + selftest_rows(SELFTEST_POWER)
    doubled = [header] + selftest_rows({**SELFTEST_POWER, "u_ctrl/first_reg": ("sg13g2_sdfrbpq_1", 1e-5, 2e-6,
                                                                                2e-9)})
    cases = {
        "a row missing": (clean[:-1], None),
        "a register at twice its power": (doubled, None),
        "an unread line": (clean + ["broken line"], None),
        "a total that is not the sum of its parts": ([clean[0], clean[1].rsplit("\t", 1)[0] + "\t1.0"]
                                                     + clean[2:], None),
        "an instance without a unit": (clean, "_1_"),
    }
    good = True
    with tempfile.TemporaryDirectory() as folder:
        problem = selftest_run(folder, clean)
        if problem is None:
            say("selftest: a clean run passes")
        else:
            say(f"selftest: a clean run FAILS: {problem}")
            good = False
        for name, (lines, drop_unit) in cases.items():
            problem = selftest_run(folder, lines, drop_unit)
            if problem is None:
                say(f"selftest: {name} does NOT fail")
                good = False
            else:
                say(f"selftest: {name} fails, as expected ({problem})")
    return good


SELFTEST_AFTER_NETLIST = """module hutt_engine (clk_core, data_in, data_out);
 input clk_core;
 input data_in;
 output data_out;
 wire clock_leaf;
 sg13g2_buf_16 clkbuf_0_clk_core (.A(clk_core), .X(clock_leaf));
 sg13g2_slgcp_1 \\u_dematch/u_gate/u_cell  (.CLK(clock_leaf), .GATE(first), .SCE(net8), .GCLK(gated_clock));
 sg13g2_buf_16 clkbuf_1_gated (.A(gated_clock), .X(gated_leaf));
 sg13g2_buf_1 input1 (.A(data_in), .X(net1));
 sg13g2_tiehi tie1 (.L_HI(net9));
 sg13g2_tielo tie2 (.L_LO(net8));
 sg13g2_sdfrbpq_1 \\u_decoder/u_crc/first_reg  (.Q(first), .CLK(clock_leaf), .RESET_B(net9), .SCD(net8), .D(net1),
    .SCE(net8));
 sg13g2_inv_1 _1_ (.A(first), .Y(net2));
 sg13g2_sdfrbpq_1 \\u_dematch/second_reg  (.Q(second), .CLK(gated_leaf), .RESET_B(net9), .SCD(first), .D(net2),
    .SCE(net8));
 sg13g2_buf_1 output1 (.A(second), .X(data_out));
endmodule
"""

SELFTEST_AFTER_POWER = {
    "clkbuf_0_clk_core": ("sg13g2_buf_16", 20e-6, 5e-6, 1e-9),
    "u_dematch/u_gate/u_cell": ("sg13g2_slgcp_1", 3e-6, 1e-6, 1e-10),
    "clkbuf_1_gated": ("sg13g2_buf_16", 4e-6, 1e-6, 1e-9),
    "input1": ("sg13g2_buf_1", 1e-6, 1e-6, 1e-10),
    "tie1": ("sg13g2_tiehi", 0.0, 0.0, 1e-11),
    "tie2": ("sg13g2_tielo", 0.0, 0.0, 1e-11),
    "u_decoder/u_crc/first_reg": ("sg13g2_sdfrbpq_1", 5e-6, 1e-6, 2e-9),
    "_1_": ("sg13g2_inv_1", 1e-7, 2e-7, 5e-11),
    "u_dematch/second_reg": ("sg13g2_sdfrbpq_1", 1e-6, 1e-6, 2e-9),
    "output1": ("sg13g2_buf_1", 1e-6, 3e-6, 1e-10),
}

SELFTEST_AFTER_GROUPS = {
    "clock": ["clkbuf_0_clk_core", "u_dematch/u_gate/u_cell", "clkbuf_1_gated"],
    "sequential": ["u_decoder/u_crc/first_reg", "u_dematch/second_reg"],
    "combinational": ["input1", "tie1", "tie2", "_1_", "output1"],
    "macro": [],
}


def selftest_side(folder, netlist_text, power, groups, table_lines=None, changes=None):
    """Write one small run for the comparison: its netlist, instance table, report and design file. The changes
    are added to the report's figures."""
    os.makedirs(os.path.join(folder, "power"), exist_ok=True)
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    with open(os.path.join(folder, "power", "instances.tsv"), "w") as handle:
        handle.write("\n".join(table_lines or [header] + selftest_rows(power)) + "\n")
    figures = {figure: 1e3 * sum(sum(power[name][1:]) for name in groups[group]) for group, figure in GROUPS}
    figures["power_mw"] = sum(figures.values())
    figures["leakage_power_mw"] = 1e3 * sum(values[3] for values in power.values())
    figures.update({"workload_ns": 1000.0, "workload_energy_nj": 1.0, "period_ns": 7.5})
    for figure, offset in (changes or {}).items():
        figures[figure] += offset
    with open(os.path.join(folder, "report.json"), "w") as handle:
        json.dump({"name": os.path.basename(folder), "verdict": "PASS", "figures": figures}, handle)
    with open(os.path.join(folder, "netlist.v"), "w") as handle:
        handle.write(netlist_text)
    with open(os.path.join(folder, "design.json"), "w") as handle:
        json.dump({"clocks": [{"port": "clk_core"}], "macros": []}, handle)
    return os.path.join(folder, "netlist.v"), os.path.join(folder, "design.json")


def selftest_compare():
    """Compare two small runs, one with a clock gate, and check that each kind of broken later run fails."""
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    before_groups = {"clock": ["clkbuf_0_clk_core"], "sequential": ["u_ctrl/first_reg", "u_dematch/second_reg"],
                     "combinational": ["input1", "tie1", "tie2", "_1_", "output1"], "macro": []}
    clean = [header] + selftest_rows(SELFTEST_AFTER_POWER)
    cases = {
        "a later run with an instance table row missing": {"table_lines": clean[:-1]},
        "a later run whose clock group is off its sign-off figure": {"changes": {"clock_power_mw": 0.006,
                                                                                 "power_mw": 0.006}},
        "a later run whose groups do not add up to its sign-off total": {"changes": {"power_mw": 0.006}},
        "a later run whose leakage is off its sign-off figure": {"changes": {"leakage_power_mw": 0.006}},
    }
    good = True
    with tempfile.TemporaryDirectory() as folder:
        netlist, design_file = selftest_side(os.path.join(folder, "before"), SELFTEST_NETLIST, SELFTEST_POWER,
                                             before_groups)
        arguments = argparse.Namespace(
            signoff=os.path.join(folder, "before"), netlist=netlist, design=design_file, before_name="before run",
            after=os.path.join(folder, "after"), after_netlist=os.path.join(folder, "after", "netlist.v"),
            after_design=os.path.join(folder, "after", "design.json"), after_name="after run",
            out=os.path.join(folder, "out"))

        # A clean pair must pass, with the gate in the clock network and one-sided units left empty
        selftest_side(arguments.after, SELFTEST_AFTER_NETLIST, SELFTEST_AFTER_POWER, SELFTEST_AFTER_GROUPS)
        try:
            found = compare(arguments)
            rows = {row[0]: row[1:] for row in found["units"]}
            clock_after = 1e3 * sum(sum(SELFTEST_AFTER_POWER[name][1:]) for name in SELFTEST_AFTER_GROUPS["clock"])
            total_after = 1e3 * sum(sum(values[1:]) for values in SELFTEST_AFTER_POWER.values())
            if (rows["u_ctrl"][0] == "" or rows["u_ctrl"][1] != "" or rows["u_decoder.u_crc"][0] != ""
                    or rows["u_decoder.u_crc"][1] == "" or rows["clock network"][1] != f"{clock_after:.3f}"
                    or rows["u_decoder.u_reencode.u_divider"] != ["", "", ""]
                    or rows["total"][1] != f"{total_after:.3f}"
                    or found["header"] != ["before run (mW)", "after run (mW)"]):
                raise Failure(f"unexpected unit rows {rows}")
            say("selftest: a clean comparison passes, with the gate in the clock network and one-sided units "
                "left empty")
        except Failure as error:
            say(f"selftest: a clean comparison FAILS: {str(error).splitlines()[0]}")
            good = False

        for name, broken in cases.items():
            selftest_side(arguments.after, SELFTEST_AFTER_NETLIST, SELFTEST_AFTER_POWER, SELFTEST_AFTER_GROUPS,
                          **broken)
            try:
                compare(arguments)
                say(f"selftest: {name} does NOT fail")
                good = False
            except Failure as error:
                say(f"selftest: {name} fails, as expected ({str(error).splitlines()[0]})")
    return good


SELFTEST_TOP_NETLIST = """module hutt_bd (clk_core, data_in, data_out);
 input clk_core;
 input data_in;
 output data_out;
 wire clock_leaf;
 sg13g2_buf_16 clkbuf_0_clk_core (.A(clk_core), .X(clock_leaf));
 sg13g2_buf_1 input1 (.A(data_in), .X(net1));
 sg13g2_tiehi tie1 (.L_HI(net9));
 sg13g2_tielo tie2 (.L_LO(net8));
 sg13g2_sdfrbpq_1 \\u_fetch/first_reg  (.Q(first), .CLK(clock_leaf), .RESET_B(net9), .SCD(net8), .D(net1), .SCE(net8));
 hutt_engine u_engine_0 (.clk_core(clock_leaf), .cand_data(first), .res_data(net2));
 sg13g2_buf_1 output1 (.A(net2), .X(data_out));
endmodule
"""

SELFTEST_TOP_POWER = {
    "clkbuf_0_clk_core": ("sg13g2_buf_16", 20e-6, 5e-6, 1e-9),
    "input1": ("sg13g2_buf_1", 1e-6, 1e-6, 1e-10),
    "tie1": ("sg13g2_tiehi", 0.0, 0.0, 1e-11),
    "tie2": ("sg13g2_tielo", 0.0, 0.0, 1e-11),
    "u_fetch/first_reg": ("sg13g2_sdfrbpq_1", 5e-6, 1e-6, 2e-9),
    "u_engine_0": ("hutt_engine", 0.0, 0.0, 0.0),
    "output1": ("sg13g2_buf_1", 1e-6, 3e-6, 1e-10),
}

SELFTEST_TOP_GROUPS = {"clock": ["clkbuf_0_clk_core"], "sequential": ["u_fetch/first_reg"],
                       "combinational": ["input1", "tie1", "tie2", "output1"], "macro": []}

SELFTEST_ENGINE_LIBERTY = """library (hutt_engine_typ) {
  cell (hutt_engine) {
    pin (clk_core) {
      direction : input;
    }
    pin (cand_data) {
      direction : input;
    }
    pin (res_data) {
      direction : output;
    }
  }
}
"""


def selftest_top():
    """Compare two small runs of a top with one engine, and check that a run over the power goal, an engine run
    whose power the top did not count and an instance table that counts the engine itself each fail."""
    engine_mw = 0.05
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    counted = dict(SELFTEST_TOP_POWER, u_engine_0=("hutt_engine", 1e-5, 0.0, 0.0))
    cases = {
        "a later run over the power goal": {"goal": 0.05},
        "an engine run whose power the top's macro group did not count": {"engine_offset": 0.01},
        "an instance table that gives the engine a power of its own": {
            "table_lines": [header] + selftest_rows(counted)},
    }
    good = True
    with tempfile.TemporaryDirectory() as folder:
        liberty = os.path.join(folder, "hutt_engine_typ.lib")
        with open(liberty, "w") as handle:
            handle.write(SELFTEST_ENGINE_LIBERTY)
        top_power = 1e3 * sum(sum(values[1:]) for values in SELFTEST_TOP_POWER.values()) + engine_mw

        def run_case(goal=1.0, engine_offset=0.0, table_lines=None):
            engine = os.path.join(folder, "engine")
            os.makedirs(engine, exist_ok=True)
            figures = {figure: 0.0 for group, figure in GROUPS}
            figures.update({"power_mw": engine_mw + engine_offset, "macro_power_mw": engine_mw + engine_offset,
                            "leakage_power_mw": 0.0, "workload_ns": 1000.0, "workload_energy_nj": 1.0,
                            "period_ns": 7.5})
            with open(os.path.join(engine, "report.json"), "w") as handle:
                json.dump({"name": "engine", "verdict": "PASS", "figures": figures}, handle)
            paths = {}
            for side in ("before", "after"):
                paths[side] = selftest_side(os.path.join(folder, side), SELFTEST_TOP_NETLIST, SELFTEST_TOP_POWER,
                                            SELFTEST_TOP_GROUPS, table_lines if side == "after" else None,
                                            {"macro_power_mw": engine_mw, "power_mw": engine_mw})
                with open(paths[side][1], "w") as handle:
                    json.dump({"clocks": [{"port": "clk_core"}], "macros": ["hutt_engine"]}, handle)
            limits = os.path.join(folder, "limits.toml")
            with open(limits, "w") as handle:
                handle.write(f"[[goal]]\nfigure = \"power_mw\"\nmax = {goal}\n")
            arguments = argparse.Namespace(
                signoff=os.path.join(folder, "before"), netlist=paths["before"][0], design=paths["before"][1],
                before_name="before run", after=os.path.join(folder, "after"), after_netlist=paths["after"][0],
                after_design=paths["after"][1], after_name="after run", engine_signoff=engine,
                engine_liberty=liberty, limits=limits, out=os.path.join(folder, "out"))
            return compare_top(arguments)

        # A clean pair must pass, with the engine apart from the top's own power
        try:
            rows = {row[0]: row[1:] for row in run_case()}
            if rows["the top's own"][1] != f"{top_power - engine_mw:.3f}" or rows["total"][1] != f"{top_power:.3f}":
                raise Failure(f"unexpected rows {rows}")
            say("selftest: a clean comparison of two tops passes, with the engine apart from the top's own power")
        except Failure as error:
            say(f"selftest: a clean comparison of two tops FAILS: {str(error).splitlines()[0]}")
            good = False

        for name, broken in cases.items():
            try:
                run_case(**broken)
                say(f"selftest: {name} does NOT fail")
                good = False
            except Failure as error:
                say(f"selftest: {name} fails, as expected ({str(error).splitlines()[0]})")
    return good


def main():
    parser = argparse.ArgumentParser(description="Break the engine's sign-off power down by group, unit and bank, "
                                                 "and estimate what each planned change recovers.")
    parser.add_argument("signoff", nargs="?", default="build/signoff/hutt_engine_eco",
                        help="sign-off folder with report.json, power/instances.tsv and activity/activity.tcl")
    parser.add_argument("--netlist", default="build/eco/hutt_engine/6_final.v")
    parser.add_argument("--design", default="designs/hutt_engine_eco.json")
    parser.add_argument("--duty", default="build/lp_breakdown/bank_duty.csv", help="output of scripts/bank_duty.py")
    parser.add_argument("--out", default="build/lp_breakdown")
    parser.add_argument("--limits", default="signoff/hutt_engine_lp.limits.toml",
                        help="locked limits of the low-power revision, for its power goal")
    parser.add_argument("--target", type=float, default=34.0, help="proposed power target in mW")
    parser.add_argument("--after", help="sign-off folder of a later run, to compare with the first by group and unit")
    parser.add_argument("--after-netlist", default="build/hutt_engine_lp/6_final.v")
    parser.add_argument("--after-design", default="designs/hutt_engine_lp.json")
    parser.add_argument("--after-name", help="name of the later run in the comparison")
    parser.add_argument("--before-name", default="release 1.1, hutt_engine_eco in make-signoff-5",
                        help="name of the first run in the comparison")
    parser.add_argument("--top", action="store_true", help="compare two runs of the top by group instead, each "
                        "engine at its own run's power, and hold the later run to the power goal of --limits")
    parser.add_argument("--engine-signoff", default="build/signoff/hutt_engine_lp",
                        help="sign-off folder of the engine whose power the top's runs count")
    parser.add_argument("--engine-liberty", default="build/hutt_engine_lp/hutt_engine_typ.lib",
                        help="the engine's timing view, for its pins")
    parser.add_argument("--selftest", action="store_true", help="feed broken instance tables and expect each to fail")
    arguments = parser.parse_args()
    if arguments.after and not arguments.after_name:
        parser.error("--after needs --after-name")
    if arguments.top and not arguments.after:
        parser.error("--top needs --after")
    if arguments.selftest:
        global SHOW_TABLES
        SHOW_TABLES = False
        good = selftest()
        good = selftest_compare() and good
        good = selftest_top() and good
        say(f"power_breakdown: selftest {'PASS' if good else 'FAIL'}")
        sys.exit(0 if good else 1)
    try:
        if arguments.top:
            compare_top(arguments)
        elif arguments.after:
            compare(arguments)
        else:
            breakdown(arguments)
    except Failure as error:
        for line in str(error).splitlines():
            say(f"power_breakdown: {line}")
        say("power_breakdown: FAIL")
        sys.exit(1)
    say("power_breakdown: PASS")


if __name__ == "__main__":
    main()
