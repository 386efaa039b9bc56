#!/usr/bin/env python3
# Capture-bus stage check

import argparse
import os
import re
import sys
import tempfile

KIT_LIB = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib",
                       "sg13g2_stdcell_typ_1p20V_25C.lib")
STAGE_WINDOWS = {1: (0.25, 0.42), 2: (0.58, 0.75)}


def read_cells(path):
    """Return, for every cell of a Liberty file, its kind and its input and output pins."""
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = match.group(1)
        end = text.find("\n  cell", match.end())
        body = text[match.end():end if end > 0 else len(text)]
        pins = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', body, re.S):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
            function = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
            pins[pin.group(1)] = (direction.group(1) if direction else "", function.group(1) if function else "")
        if re.search(r"\bff\s*\(", body):
            kind = "flop"
        elif len([p for p in pins.values() if p[0] == "output"]) == 1 and len(pins) == 2:
            function = next(p[1] for p in pins.values() if p[0] == "output").replace(" ", "")
            kind = "inverter" if function.startswith("!") else "buffer" if re.fullmatch(r"\(?\w+\)?", function) else "logic"
        else:
            kind = "logic"
        cells[name] = (kind, pins)
    return cells


def plain(name):
    """Return a Verilog or DEF name without escapes, with a bit select joined to its name."""
    name = name.strip()
    match = re.fullmatch(r"\\(\S+)\s*(\[\d+\])?", name)
    if match:
        return match.group(1) + (match.group(2) or "")
    return name.replace("\\", "").replace(" ", "")


def read_netlist(path):
    """Return the ports by direction, the instances and the driver of every net of a flat netlist."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    ports = {"input": set(), "output": set()}
    instances = {}
    aliases = {}
    for statement in text.split(";"):
        statement = statement.strip()
        declaration = re.fullmatch(r"(input|output)\s+(\[(\d+):(\d+)\]\s+)?(.+)", statement, re.S)
        if declaration:
            for name in declaration.group(5).split(","):
                name = plain(name)
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[declaration.group(1)].add(f"{name}[{bit}]")
                else:
                    ports[declaration.group(1)].add(name)
            continue
        assignment = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
        if assignment:
            aliases[plain(assignment.group(1))] = plain(assignment.group(2))
            continue
        instance = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
        if instance and instance.group(1) not in ("module", "wire", "endmodule"):
            connections = {}
            for pin in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", instance.group(3)):
                if pin.group(2).strip():
                    connections[pin.group(1)] = plain(pin.group(2))
            instances[plain(instance.group(2))] = (instance.group(1), connections)
    return ports, instances, aliases


def find_drivers(instances, cells):
    """Return the driving instance and pin of every net."""
    drivers = {}
    for name, (cell, connections) in instances.items():
        pins = cells.get(cell, ("logic", {}))[1]
        for pin, net in connections.items():
            if pins.get(pin, ("",))[0] == "output":
                drivers[net] = (name, pin)
    return drivers


def trace(output, ports, instances, aliases, drivers, cells):
    """Walk back from an output bit to its source, and return the source, the flops and any problems."""
    net = output
    flops = []
    inversions = 0
    problems = []
    for _ in range(1000):
        while net in aliases:
            net = aliases[net]
        if net in ports["input"]:
            return net, flops, inversions, problems
        if net not in drivers:
            problems.append(f"net {net} has no driver")
            return None, flops, inversions, problems
        name, pin = drivers[net]
        cell, connections = instances[name]
        kind, pins = cells.get(cell, ("logic", {}))
        if kind == "flop":
            flops.append(name)
            function = pins.get(pin, ("", ""))[1].replace(" ", "")
            if function.startswith("!") or function.endswith("QN"):
                inversions += 1
            net = connections.get("D")
        elif kind in ("buffer", "inverter"):
            inversions += kind == "inverter"
            net = next(connections[p] for p, (direction, _) in pins.items() if direction == "input")
        else:
            problems.append(f"logic cell {name} ({cell}) on the path")
            return None, flops, inversions, problems
        if net is None:
            problems.append(f"{name} has no data input")
            return None, flops, inversions, problems
    problems.append("no source within 1000 cells")
    return None, flops, inversions, problems


def read_def(path):
    """Return the die's left edge and width and the x of every placed component, in microns."""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    left, right = int(die.group(1)) / units, int(die.group(3)) / units
    section = text[text.find("\nCOMPONENTS"):text.find("\nEND COMPONENTS")]
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+\w+[^;]*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        places[plain(match.group(1))] = int(match.group(2)) / units
    return left, right - left, places


def check(netlist, def_path, cells, quiet=False):
    """Check every capture bit and return the list of problems."""
    def say(line):
        if not quiet:
            print(line, flush=True)

    ports, instances, aliases = read_netlist(netlist)
    drivers = find_drivers(instances, cells)
    outputs = sorted(port for port in ports["output"] if port.startswith("cap_out_"))
    inputs = sorted(port for port in ports["input"] if port.startswith("cap_in_"))
    say(f"capture: {len(inputs)} input bits and {len(outputs)} output bits in {netlist}")
    problems = []
    if not outputs or len(outputs) != len(inputs):
        problems.append(f"{len(inputs)} cap_in bits against {len(outputs)} cap_out bits")
    placement = read_def(def_path) if def_path else None
    reached = set()
    positions = {1: [], 2: []}
    for output in outputs:
        expected = output.replace("cap_out_", "cap_in_", 1)
        source, flops, inversions, found = trace(output, ports, instances, aliases, drivers, cells)
        found = [f"{output}: {problem}" for problem in found]
        if source is not None:
            reached.add(source)
            if source != expected:
                found.append(f"{output} comes from {source}, not {expected}")
            if len(flops) != 2:
                found.append(f"{output} passes {len(flops)} flops ({', '.join(reversed(flops))})")
            if inversions % 2:
                found.append(f"{output} is inverted {inversions} times")
        if placement and len(flops) == 2 and not found:
            left, width, places = placement
            for stage, name in ((2, flops[0]), (1, flops[1])):
                if name not in places:
                    found.append(f"{output}: stage {stage} register {name} is not placed")
                    continue
                share = (places[name] - left) / width
                positions[stage].append(share)
                low, high = STAGE_WINDOWS[stage]
                if not low <= share <= high:
                    found.append(f"{output}: stage {stage} register {name} at {100 * share:.1f}% of the die width, "
                                 f"outside {100 * low:.0f}% to {100 * high:.0f}%")
        problems.extend(found)
    for source in sorted(set(inputs) - reached):
        problems.append(f"{source} reaches no cap_out bit")
    for stage, shares in positions.items():
        if shares:
            say(f"capture: stage {stage} registers from {100 * min(shares):.1f}% to {100 * max(shares):.1f}% "
                f"of the die width")
    for problem in problems[:40]:
        say(f"capture: MISS {problem}")
    if len(problems) > 40:
        say(f"capture: and {len(problems) - 40} more")
    return problems


def write_case(folder, name, bits, def_stage_x=(35.0, 65.0)):
    """Write a small netlist and DEF of a capture bus, one list of cells from input to output for each bit."""
    lines = ["module hutt_bd (clk_core, cap_in_data, cap_out_data);", " input clk_core;",
             f" input [{len(bits) - 1}:0] cap_in_data;", f" output [{len(bits) - 1}:0] cap_out_data;"]
    components = []
    for bit, chain in enumerate(bits):
        net = f"cap_in_data[{bit}]"
        stage = 0
        for index, cell in enumerate(chain):
            output = f"cap_out_data[{bit}]" if index == len(chain) - 1 else f"bit{bit}_n{index}"
            if output != f"cap_out_data[{bit}]":
                lines.append(f" wire {output};")
            if cell == "flop":
                stage += 1
                instance = f"\\u_capture_pipe/stage{stage}_data[{bit}]_reg "
                lines.append(f" sg13g2_dfrbpq_1 {instance} (.D({net}), .CLK(clk_core), .RESET_B(1'b1), .Q({output}));")
                x = def_stage_x[min(stage, 2) - 1] if isinstance(def_stage_x, tuple) else def_stage_x(bit, stage)
                components.append(f"    - u_capture_pipe\\/stage{stage}_data\\[{bit}\\]_reg sg13g2_dfrbpq_1 "
                                  f"+ PLACED ( {int(x * 1000)} 10000 ) N ;")
            elif cell == "and":
                lines.append(f" sg13g2_and2_1 gate{bit}_{index} (.A({net}), .B(clk_core), .X({output}));")
            else:
                master = {"buffer": "sg13g2_buf_4", "inverter": "sg13g2_inv_1"}[cell]
                pin = "X" if cell == "buffer" else "Y"
                lines.append(f" {master} {cell}{bit}_{index} (.A({net}), .{pin}({output}));")
            net = output
    lines.append("endmodule")
    netlist = os.path.join(folder, f"{name}.v")
    with open(netlist, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    def_path = os.path.join(folder, f"{name}.def")
    with open(def_path, "w") as handle:
        handle.write("VERSION 5.8 ;\nDESIGN hutt_bd ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                     "DIEAREA ( 0 0 ) ( 100000 100000 ) ;\n"
                     f"COMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\nEND DESIGN\n")
    return netlist, def_path


def add_third_stage(netlist, folder):
    """Copy a real netlist with one more flop in front of the stage 2 register of cap_out_data[5]."""
    with open(netlist) as handle:
        text = handle.read()
    pattern = re.compile(r"(\\u_capture_pipe/stage2_data\[5\]_reg\s+\(.*?\.D\()([^()]*)(\))", re.S)
    match = pattern.search(text)
    if not match:
        return None
    source = match.group(2)
    text = text[:match.start()] + match.group(1) + "extra_stage_q" + match.group(3) + text[match.end():]
    extra = (f" wire extra_stage_q;\n sg13g2_dfrbpq_1 extra_stage_reg (.D({source}), .CLK(clk_core), "
             f".RESET_B(1'b1), .Q(extra_stage_q));\nendmodule")
    text = text[:text.rindex("endmodule")] + extra + text[text.rindex("endmodule") + len("endmodule"):]
    path = os.path.join(folder, "three_stages_real.v")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def selftest(cells, netlist, def_path):
    """Check that a good bus passes and that every bad one fails."""
    good = ["buffer", "flop", "buffer", "buffer", "flop", "buffer"]
    cases = {
        "good": ([good, good, ["inverter", "flop", "inverter", "flop"]], (35.0, 65.0), True),
        "three stages": ([good, ["flop", "flop", "flop"], good], (35.0, 65.0), False),
        "one stage": ([good, ["buffer", "flop", "buffer"], good], (35.0, 65.0), False),
        "logic between": ([good, ["flop", "and", "flop"], good], (35.0, 65.0), False),
        "odd inverters": ([good, ["flop", "inverter", "flop"], good], (35.0, 65.0), False),
        "stage 1 misplaced": ([good, good, good], (50.0, 65.0), False),
        "stage 2 misplaced": ([good, good, good], (35.0, 80.0), False),
    }
    passed = True
    with tempfile.TemporaryDirectory() as folder:
        for name, (bits, stage_x, accept) in cases.items():
            case_netlist, case_def = write_case(folder, name.replace(" ", "_"), bits, stage_x)
            problems = check(case_netlist, case_def, cells, quiet=True)
            verdict = "accepted" if not problems else f"rejected ({problems[0]})"
            ok = (not problems) == accept
            passed &= ok
            print(f"capture selftest: {name}: {verdict}{'' if ok else ' UNEXPECTED'}", flush=True)
        if netlist:
            real = add_third_stage(netlist, folder)
            if real is None:
                print("capture selftest: three stages in the real netlist: stage 2 of cap_out_data[5] not found")
                passed = False
            else:
                problems = check(real, def_path, cells, quiet=True)
                ok = any("passes 3 flops" in problem for problem in problems)
                passed &= ok
                verdict = f"rejected ({problems[0]})" if problems else "accepted"
                print(f"capture selftest: three stages in the real netlist: {verdict}{'' if ok else ' UNEXPECTED'}")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Check the two capture-bus stages of the top's netlist.")
    parser.add_argument("--netlist", default="build/hutt_bd/3_place.v")
    parser.add_argument("--def", dest="def_path", default="build/hutt_bd/3_place.def")
    parser.add_argument("--liberty", default=KIT_LIB)
    parser.add_argument("--selftest", action="store_true", help="check that bad buses are rejected")
    arguments = parser.parse_args()
    cells = read_cells(arguments.liberty)
    if arguments.selftest:
        passed = selftest(cells, arguments.netlist, arguments.def_path)
        print("capture selftest: PASS" if passed else "capture selftest: FAIL")
        return 0 if passed else 1
    for path in (arguments.netlist, arguments.def_path):
        if not os.path.exists(path):
            print(f"capture: FAIL, {path} is missing")
            return 1
    problems = check(arguments.netlist, arguments.def_path, cells)
    print(f"capture: FAIL, {len(problems)} problems" if problems else "capture: PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
