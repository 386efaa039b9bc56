#!/usr/bin/env python3
# Timing views against a reference

import argparse
import bisect
import os
import re
import sys
import tempfile

LIMIT = 0.05
EPSILON = 1e-9
CHECKS = {f"{check}_{edge}" for check in ("setup", "recovery", "hold", "removal") for edge in ("rising", "falling")}
EDGES = {"rising_edge", "falling_edge"}
TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"}
TIME_SCALE = {"ps": 0.001, "ns": 1.0, "us": 1000.0}

# Library attributes that must be equal, so that both views describe the same corner in the same units
MATCHED = ["time_unit", "capacitive_load_unit", "delay_model", "nom_process", "nom_temperature", "nom_voltage",
           "input_threshold_pct_rise", "input_threshold_pct_fall", "output_threshold_pct_rise",
           "output_threshold_pct_fall", "slew_lower_threshold_pct_rise", "slew_lower_threshold_pct_fall",
           "slew_upper_threshold_pct_rise", "slew_upper_threshold_pct_fall", "slew_derate_from_library"]

# Pin attributes: held ones must be equal, listed ones are printed with their difference
HELD = {"direction", "clock", "function", "three_state", "bus_type", "pg_type", "voltage_name"}
LISTED = {"capacitance", "max_transition", "max_capacitance"}
CELL_WORDS = {"area", "is_macro_cell", "interface_timing", "cell_footprint", "user_function_class", "dont_use",
              "dont_touch"}

GROUP = re.compile(r"^(\w+)\s*\((.*)\)\s*\{$")
COMPLEX = re.compile(r"^(\w+)\s*\((.*)\)\s*;?$")
SIMPLE = re.compile(r"^(\w+)\s*:\s*(.*?)\s*;?$")
QUOTED = re.compile(r'"[^"]*"')
STRINGS = re.compile(r'^\s*"[^"]*"(\s*,?\s*"[^"]*")*\s*$')


class ViewError(Exception):
    pass


class Group:
    def __init__(self, name, args, line):
        self.name = name
        self.args = args
        self.line = line
        self.end = None
        self.attributes = []
        self.groups = []


def say(text, out=sys.stdout):
    print(text, file=out, flush=True)


def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == text[-1] == '"':
        return text[1:-1]
    return text


def logical_lines(text):
    # Blank out comments, keeping the line count
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)

    # Join lines continued with a backslash
    pending = ""
    start = None
    for number, line in enumerate(text.split("\n"), 1):
        if start is None:
            start = number
        stripped = line.rstrip()
        if stripped.endswith("\\"):
            pending += stripped[:-1] + " "
            continue
        yield start, (pending + line).strip()
        pending = ""
        start = None
    if pending:
        raise ViewError("the file ends inside a continued line")


def parse(path):
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    root = Group("file", "", 0)
    stack = [root]
    for number, line in logical_lines(text):
        if not line:
            continue
        where = f"{path}:{number}"

        # Close a group
        if line in ("}", "};"):
            if len(stack) == 1:
                raise ViewError(f"{where}: closing brace outside any group")
            stack.pop().end = number
            continue

        # Open a group
        match = GROUP.match(line)
        if match and not re.search(r"[;{}]", QUOTED.sub("", match.group(2))):
            group = Group(match.group(1), unquote(match.group(2)), number)
            stack[-1].groups.append(group)
            stack.append(group)
            continue

        # Keep an attribute, simple or complex
        match = COMPLEX.match(line)
        kind = "complex"
        if not match:
            match = SIMPLE.match(line)
            kind = "simple"
        if match and not re.search(r"[;{}]", QUOTED.sub("", match.group(2))):
            stack[-1].attributes.append((match.group(1), match.group(2).strip(), kind, number))
            continue
        raise ViewError(f"{where}: line not understood: {line}")
    if len(stack) != 1:
        raise ViewError(f"{path}: the file ends inside {stack[-1].name} opened at line {stack[-1].line}")
    return root


def numbers(text, where):
    if not STRINGS.match(text):
        raise ViewError(f"{where}: expected quoted numbers, found {text}")
    found = []
    for string in QUOTED.findall(text):
        for word in string.strip('"').split(","):
            if word.strip():
                try:
                    found.append(float(word))
                except ValueError:
                    raise ViewError(f"{where}: {word.strip()} is not a number") from None
    return found


def read_template(group, path):
    axes = {}
    for name, value, kind, number in group.attributes:
        match = re.match(r"^(variable|index)_([123])$", name)
        if not match:
            raise ViewError(f"{path}:{number}: {name} not understood in lu_table_template")
        axis = axes.setdefault(int(match.group(2)), [None, None])
        if match.group(1) == "variable":
            axis[0] = unquote(value)
        else:
            axis[1] = numbers(value, f"{path}:{number}")
    if sorted(axes) != list(range(1, len(axes) + 1)) or any(axis[0] is None for axis in axes.values()):
        raise ViewError(f"{path}:{group.line}: template {group.args} has incomplete axes")
    return [axes[position] for position in sorted(axes)]


def read_table(group, templates, scale, path):
    if group.groups:
        raise ViewError(f"{path}:{group.groups[0].line}: group {group.groups[0].name} not understood in a table")
    template = group.args.strip()
    if template == "scalar":
        axes = []
    elif template in templates:
        axes = [list(axis) for axis in templates[template]]
    else:
        raise ViewError(f"{path}:{group.line}: template {template} is not defined")

    # Take the table's own indices over the template's
    values = None
    values_line = None
    for name, value, kind, number in group.attributes:
        where = f"{path}:{number}"
        match = re.match(r"^index_([123])$", name)
        if match and kind == "complex":
            position = int(match.group(1)) - 1
            if position >= len(axes):
                raise ViewError(f"{where}: {name} beyond the axes of template {template}")
            axes[position][1] = numbers(value, where)
        elif name == "values" and kind == "complex":
            values = [entry * scale for entry in numbers(value, where)]
            values_line = number
        else:
            raise ViewError(f"{where}: {name} not understood in a table")

    # Check the shape
    size = 1
    for variable, index in axes:
        if not index:
            raise ViewError(f"{path}:{group.line}: no index for {variable}")
        if any(later <= earlier for earlier, later in zip(index, index[1:])):
            raise ViewError(f"{path}:{group.line}: index of {variable} is not increasing")
        size *= len(index)
    if values is None or len(values) != size:
        raise ViewError(f"{path}:{group.line}: {0 if values is None else len(values)} values for {size} entries")
    return {"template": template, "variables": [axis[0] for axis in axes], "indices": [axis[1] for axis in axes],
            "values": values, "line": group.line, "end": group.end, "values_line": values_line}


def read_timing(group, templates, scale, path):
    related, timing_type, sense = "-", "combinational", "-"
    for name, value, kind, number in group.attributes:
        if kind != "simple" or name not in ("related_pin", "timing_type", "timing_sense"):
            raise ViewError(f"{path}:{number}: {name} not understood in a timing group")
        value = " ".join(unquote(value).split())
        if name == "related_pin":
            related = value
        elif name == "timing_type":
            timing_type = value
        else:
            sense = value
    tables = {}
    for table in group.groups:
        if table.name not in TABLES:
            raise ViewError(f"{path}:{table.line}: group {table.name} not understood in a timing group")
        if table.name in tables:
            raise ViewError(f"{path}:{table.line}: second {table.name} in one timing group")
        tables[table.name] = read_table(table, templates, scale, path)
    return (related, timing_type, sense), tables


def read_pin(group, templates, types, scale, path):
    pin = {"kind": group.name, "line": group.line, "end": group.end, "held": {}, "listed": {}, "arcs": {},
           "timing": []}
    for name, value, kind, number in group.attributes:
        where = f"{path}:{number}"
        if kind == "simple" and name in HELD:
            pin["held"][name] = unquote(value)
        elif kind == "simple" and name in LISTED:
            try:
                pin["listed"][name] = float(unquote(value))
            except ValueError:
                raise ViewError(f"{where}: {name} {value} is not a number") from None
        else:
            raise ViewError(f"{where}: {name} not understood in {group.name} {group.args}")
    if group.name == "bus":
        bus_type = pin["held"].get("bus_type")
        if bus_type not in types:
            raise ViewError(f"{path}:{group.line}: bus {group.args} has no known bus_type")
        pin["held"]["bit range"] = types[bus_type]

    # Key each table by its arc, counting repeats of the same timing group
    members = []
    for child in group.groups:
        if child.name == "timing" and group.name != "pg_pin":
            key, tables = read_timing(child, templates, scale, path)
            pin["timing"].append(child)
            repeat = 1
            while any((*key, repeat, kind) in pin["arcs"] for kind in tables):
                repeat += 1
            for kind, table in tables.items():
                pin["arcs"][(*key, repeat, kind)] = table
        elif child.name == "pin" and group.name == "bus":
            members.append(child)
        else:
            raise ViewError(f"{path}:{child.line}: group {child.name} not understood in {group.name} {group.args}")
    return pin, members


def read_view(path):
    root = parse(path)
    libraries = [group for group in root.groups if group.name == "library"]
    if len(libraries) != 1 or root.attributes or len(root.groups) != 1:
        raise ViewError(f"{path}: expected exactly one library group")
    library = libraries[0]
    view = {"header": {}, "pins": {}, "order": [], "cell": None, "cell_attributes": {}}

    # Read the header
    for name, value, kind, number in library.attributes:
        view["header"][name] = " ".join(unquote(value).split())
    unit = re.match(r"^([\d.]+)\s*(ps|ns|us)$", view["header"].get("time_unit", ""))
    if not unit:
        raise ViewError(f"{path}: time_unit {view['header'].get('time_unit')} not understood")
    scale = float(unit.group(1)) * TIME_SCALE[unit.group(2)]
    cap_unit = view["header"].get("capacitive_load_unit", "1,pF").replace(" ", "").split(",")
    view["cap_unit"] = cap_unit[-1] if cap_unit[0] == "1" else " ".join(cap_unit)

    templates = {}
    types = {}
    cells = []
    for group in library.groups:
        if group.name == "lu_table_template":
            templates[group.args.strip()] = read_template(group, path)
        elif group.name == "type":
            fields = {name: value for name, value, kind, number in group.attributes}
            types[group.args] = f"[{fields.get('bit_from')}:{fields.get('bit_to')}]"
        elif group.name == "cell":
            cells.append(group)
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells, expected one")
    cell = cells[0]
    view["cell"] = cell.args

    # Read the cell and its pins, buses and members
    for name, value, kind, number in cell.attributes:
        if name not in CELL_WORDS:
            raise ViewError(f"{path}:{number}: {name} not understood in cell {cell.args}")
        view["cell_attributes"][name] = unquote(value)
    pending = list(cell.groups)
    while pending:
        group = pending.pop(0)
        if group.name not in ("pin", "bus", "pg_pin"):
            raise ViewError(f"{path}:{group.line}: group {group.name} not understood in cell {cell.args}")
        if group.args in view["pins"]:
            raise ViewError(f"{path}:{group.line}: {group.args} appears twice")
        pin, members = read_pin(group, templates, types, scale, path)
        view["pins"][group.args] = pin
        view["order"].append(group.args)
        pending[0:0] = members
    return view


def same_axes(reference, new):
    if reference["variables"] != new["variables"]:
        return False
    for first, second in zip(reference["indices"], new["indices"]):
        if len(first) != len(second) or any(abs(a - b) > EPSILON for a, b in zip(first, second)):
            return False
    return True


def value_at(table, point):
    # Interpolate linearly on each axis, and extrapolate beyond its ends as the timer does
    corners = [(0, 1.0)]
    stride = len(table["values"])
    for variable, index in zip(table["variables"], table["indices"]):
        stride //= len(index)
        position = point[variable]
        if len(index) == 1:
            shares = [(0, 1.0)]
        else:
            segment = max(0, min(len(index) - 2, bisect.bisect_right(index, position) - 1))
            fraction = (position - index[segment]) / (index[segment + 1] - index[segment])
            shares = [(segment, 1.0 - fraction), (segment + 1, fraction)]
        corners = [(offset + entry * stride, weight * share) for offset, weight in corners for entry, share in shares]
    return sum(weight * table["values"][offset] for offset, weight in corners)


def grid(table):
    points = [{}]
    for variable, index in zip(table["variables"], table["indices"]):
        points = [dict(point, **{variable: position}) for point in points for position in index]
    return points


def differences(reference, new):
    """Differences new minus reference, with a note when the tables had to be interpolated."""
    if same_axes(reference, new):
        note = "" if reference["template"] == new["template"] else \
            f"template {reference['template']} against {new['template']}, same axes"
        return [b - a for a, b in zip(reference["values"], new["values"])], note
    source, side = (reference, "reference") if reference["variables"] else (new, "new")
    for table in (reference, new):
        if not set(table["variables"]) <= set(source["variables"]):
            return None, f"axes differ: {'/'.join(reference['variables']) or 'scalar'} against " \
                         f"{'/'.join(new['variables']) or 'scalar'}"
    points = grid(source)
    return [value_at(new, point) - value_at(reference, point) for point in points], \
        f"interpolated on the {side} index, templates {reference['template']} and {new['template']}"


def judge(timing_type, kind, found, limit, binding=None):
    if found is None:
        return "FAIL"
    if max(abs(entry) for entry in found) <= limit + EPSILON:
        return "pass"
    if timing_type in CHECKS and kind.endswith("_constraint") and max(found) <= limit + EPSILON:
        return "better"

    # A clock-to-output delay that only fell leaves the receiver more setup time, and one that only rose more hold
    if timing_type in EDGES and kind in ("cell_rise", "cell_fall"):
        if binding == "setup" and max(found) <= limit + EPSILON:
            return "better"
        if binding == "hold" and min(found) >= -limit - EPSILON:
            return "better"
    return "FAIL"


def arc_name(pin, key):
    related, timing_type, sense, repeat, kind = key
    repeat = f" #{repeat}" if repeat > 1 else ""
    return f"{pin} {related} {timing_type} {sense} {kind}{repeat}"


def compare(reference_path, new_path, limit=LIMIT, binding=None):
    """Compare two views and return the listing lines and the counts."""
    reference = read_view(reference_path)
    new = read_view(new_path)
    lines = []
    result = {"lines": lines, "verdicts": {}, "failed": 0, "missing": 0, "other": 0, "better": 0, "within": 0,
              "interpolated": 0, "largest": (0.0, None), "capacitance": [], "pins": 0, "arcs": 0}

    # Check the cell, units and corner
    if reference["cell"] != new["cell"]:
        raise ViewError(f"cell {reference['cell']} against {new['cell']}")
    for name in MATCHED:
        if reference["header"].get(name) != new["header"].get(name):
            raise ViewError(f"library {name} {reference['header'].get(name)} against {new['header'].get(name)}, "
                            "the views are not comparable")
    for name in sorted(set(reference["cell_attributes"]) | set(new["cell_attributes"])):
        before = reference["cell_attributes"].get(name)
        after = new["cell_attributes"].get(name)
        if before != after:
            lines.append(("note", f"cell {name}: {before} against {after}"))

    # Walk the pins in the reference order, then those of the new view alone
    cap_unit = reference["cap_unit"]
    for name in reference["order"] + [name for name in new["order"] if name not in reference["pins"]]:
        before = reference["pins"].get(name)
        after = new["pins"].get(name)
        if before is None or after is None:
            side = "reference" if after is None else "new view"
            present = before or after
            lines.append(("issue", f"MISSING  {present['kind']} {name}: only in the {side}, "
                                   f"with {len(present['arcs'])} arcs"))
            result["missing"] += 1
            continue
        result["pins"] += 1

        # Compare the held attributes
        held = dict(before["held"], kind=before["kind"])
        held_new = dict(after["held"], kind=after["kind"])
        for attribute in sorted(set(held) | set(held_new)):
            if held.get(attribute) != held_new.get(attribute):
                lines.append(("issue", f"FAIL     {name} {attribute}: {held.get(attribute)} against "
                                       f"{held_new.get(attribute)}"))
                result["other"] += 1

        # List the capacitances and limits
        listed = []
        changes = []
        for attribute in sorted(set(before["listed"]) | set(after["listed"])):
            first = before["listed"].get(attribute)
            second = after["listed"].get(attribute)
            if first is None or second is None:
                listed.append(f"{attribute} {first} against {second}")
                continue
            listed.append(f"{attribute} {first:.4f} against {second:.4f} {cap_unit if 'cap' in attribute else 'ns'}"
                          f" ({second - first:+.4f})")
            changes.append((first, second))
            if attribute == "capacitance" and abs(second - first) > EPSILON:
                result["capacitance"].append((second - first, name))
        level = "note" if any(abs(first - second) > EPSILON for first, second in changes) else "pass"
        lines.append((level, f"pin      {name}: {before['held'].get('direction')}, {', '.join(listed)}"))

        # Compare the arcs entry by entry
        for key in list(before["arcs"]) + [key for key in after["arcs"] if key not in before["arcs"]]:
            label = arc_name(name, key)
            if key not in before["arcs"] or key not in after["arcs"]:
                side = "reference" if key in before["arcs"] else "new view"
                lines.append(("issue", f"MISSING  arc {label}: only in the {side}"))
                result["missing"] += 1
                result["verdicts"][label] = ("MISSING", None)
                continue
            result["arcs"] += 1
            found, note = differences(before["arcs"][key], after["arcs"][key])
            verdict = judge(key[1], key[4], found, limit, binding)
            if "interpolated" in note:
                result["interpolated"] += 1
            if found is None:
                text = "      n/a"
                result["verdicts"][label] = (verdict, None)
            else:
                largest = max(found, key=abs)
                text = f"{largest:+9.5f}"
                result["verdicts"][label] = (verdict, largest)
                if abs(largest) > abs(result["largest"][0]):
                    result["largest"] = (largest, label)
            if verdict == "FAIL":
                result["failed"] += 1
            elif verdict == "better":
                result["better"] += 1
            else:
                result["within"] += 1
            level = "pass" if verdict == "pass" and not note else "note" if verdict != "FAIL" else "issue"
            lines.append((level, f"{verdict:<8} {text}  {label}{'  (' + note + ')' if note else ''}"))
    return result


def summary(result, limit):
    largest, where = result["largest"]
    lines = [f"view_compare: {result['pins']} pins and buses and {result['arcs']} arcs in both views, {result['within']} "
             f"within {limit:g} ns, {result['better']} better, {result['failed']} over the limit, "
             f"{result['interpolated']} interpolated",
             f"view_compare: largest difference {largest:+.5f} ns" + (f" on {where}" if where else "")]
    if result["capacitance"]:
        change, pin = max(result["capacitance"], key=lambda item: abs(item[0]))
        lines.append(f"view_compare: {len(result['capacitance'])} pins with another capacitance, largest "
                     f"{change:+.4f} on {pin}")
    if result["failed"] or result["missing"] or result["other"]:
        text = f"view_compare: FAIL, {result['failed']} arcs over the limit, {result['missing']} missing"
        if result["other"]:
            text += f", {result['other']} pin attributes differ"
        lines.append(text)
    else:
        lines.append("view_compare: PASS")
    return lines


def run(reference_path, new_path, limit, out_path, binding=None):
    side = f", clock-to-output judged on the {binding} side" if binding else ""
    say(f"view_compare: reference {reference_path}, new {new_path}, limit {limit:g} ns{side}")
    try:
        result = compare(reference_path, new_path, limit, binding)
    except (ViewError, OSError) as error:
        say(f"view_compare: FAIL, {error}")
        return 1
    closing = summary(result, limit)
    if out_path:
        with open(out_path, "w") as handle:
            say(f"view_compare: reference {reference_path}, new {new_path}, limit {limit:g} ns{side}", handle)
            for level, text in result["lines"]:
                say(text, handle)
            for text in closing:
                say(text, handle)
        say(f"view_compare: listing of every pin and arc in {out_path}")
    for level, text in result["lines"]:
        if not out_path or level == "issue":
            say(text)
    for text in closing:
        say(text)
    return 1 if closing[-1] != "view_compare: PASS" else 0


def shifted(lines, table, shift, first=None):
    """Return the lines with every value of a one-line table moved by shift, the first value by first if given."""
    number = table["values_line"] - 1
    match = re.search(r'values\("([^"]*)"\)', lines[number])
    values = [float(word) + shift for word in match.group(1).split(",")]
    if first is not None:
        values[0] += first - shift
    text = ",".join(f"{value:.5f}" for value in values)
    return lines[:number] + [lines[number][:match.start(1)] + text + lines[number][match.end(1):]] + lines[number + 1:]


def refined(lines, table):
    """Return the lines with a midpoint added between each pair of index entries of a one-axis table."""
    index = table["indices"][0]
    values = table["values"]
    finer_index, finer_values = [index[0]], [values[0]]
    for position in range(1, len(index)):
        finer_index += [(index[position - 1] + index[position]) / 2, index[position]]
        finer_values += [(values[position - 1] + values[position]) / 2, values[position]]
    number = table["values_line"] - 1
    indent = re.match(r"^\s*", lines[number]).group(0)
    body = [f'{indent}index_1("{", ".join(f"{value:.6f}" for value in finer_index)}");',
            f'{indent}values("{",".join(f"{value:.6f}" for value in finer_values)}");']
    kept = [line for line in lines[table["line"]:number] if "index_1" not in line]
    return lines[:table["line"]] + kept + body + lines[number + 1:]


def selftest(view_path):
    say(f"selftest: bad copies of {view_path}")
    with open(view_path, encoding="utf-8") as handle:
        lines = handle.read().split("\n")
    view = read_view(view_path)

    # Pick the arcs and the pin to change
    def one_line(table):
        return re.search(r'values\("[^"]*"\);?\s*$', lines[table["values_line"] - 1]) is not None

    def only(found, what):
        if not found:
            raise ViewError(f"{view_path}: no {what} for the selftest")
        return found[0]

    def first(test):
        for name in view["order"]:
            for key, table in view["pins"][name]["arcs"].items():
                if test(key, table) and one_line(table):
                    return arc_name(name, key), table
        raise ViewError(f"{view_path}: no arc for the selftest")

    delay = first(lambda key, table: key[4] == "cell_rise" and len(table["variables"]) == 1)
    fall = first(lambda key, table: key[4] == "cell_fall" and len(table["variables"]) == 1)
    setup = first(lambda key, table: key[1].startswith("setup") and key[4] == "rise_constraint")
    hold = first(lambda key, table: key[1].startswith("hold") and key[4] == "fall_constraint")
    removed = only([name for name in view["order"] if view["pins"][name]["arcs"] and
                    view["pins"][name]["kind"] == "pin" and view["pins"][name]["held"].get("direction") == "input"],
                   "input pin with arcs")
    pin = view["pins"][removed]
    timing = pin["timing"][0]
    unit_line = only([number for number, line in enumerate(lines) if re.match(r"^\s*time_unit\s*:", line)],
                     "time_unit")
    direction_line = only([number for number in range(pin["line"], pin["end"])
                           if re.match(r"^\s*direction\s*:\s*input", lines[number])], f"direction of {removed}")
    capacitance_line = only([number for number in range(pin["line"], pin["end"])
                             if re.match(r"^\s*capacitance\s*:", lines[number])], f"capacitance of {removed}")
    capacitance = float(re.search(r":\s*([-\d.]+)", lines[capacitance_line]).group(1))

    def replaced(number, text):
        return lines[:number] + [text] + lines[number + 1:]

    # Give each copy its expected summary, counts and changed arc with its verdict and difference
    cases = [
        ("itself", lines, "PASS", (0, 0, 0), None),
        ("delay 0.06 ns later", shifted(lines, delay[1], 0.06), "FAIL", (1, 0, 0), (delay[0], "FAIL", 0.06)),
        ("delay 0.06 ns earlier", shifted(lines, fall[1], -0.06, 0.02), "FAIL", (1, 0, 0), (fall[0], "FAIL", -0.06)),
        ("delay 0.04 ns later", shifted(lines, delay[1], 0.04), "PASS", (0, 0, 0), (delay[0], "pass", 0.04)),
        ("setup 0.06 ns higher", shifted(lines, setup[1], 0.06), "FAIL", (1, 0, 0), (setup[0], "FAIL", 0.06)),
        ("setup 0.2 ns lower", shifted(lines, setup[1], -0.2), "PASS", (0, 0, 0), (setup[0], "better", -0.2)),
        ("hold 0.2 ns lower", shifted(lines, hold[1], -0.2), "PASS", (0, 0, 0), (hold[0], "better", -0.2)),
        ("hold table removed", lines[:hold[1]["line"] - 1] + lines[hold[1]["end"]:], "FAIL", (0, 1, 0),
         (hold[0], "MISSING", None)),
        (f"pin {removed} removed", lines[:pin["line"] - 1] + lines[pin["end"]:], "FAIL", (0, 1, 0), None),
        (f"pin {removed} an output", replaced(direction_line, "      direction : output;"), "FAIL", (0, 0, 1),
         None),
        (f"pin {removed} capacitance 0.01 higher",
         replaced(capacitance_line, f"      capacitance : {capacitance + 0.01:.4f};"), "PASS", (0, 0, 0), None),
        ("index refined", refined(lines, delay[1]), "PASS", (0, 0, 0), (delay[0], "pass", 0.0)),
        ("unknown line in a timing group",
         lines[:timing.line] + ['        sdf_cond : "test_mode";'] + lines[timing.line:], "ERROR", (0, 0, 0), None),
        ("time_unit 1ps", replaced(unit_line, '  time_unit : "1ps";'), "ERROR", (0, 0, 0), None),
        ("delay 0.2 ns earlier, setup side", shifted(lines, delay[1], -0.2), "PASS", (0, 0, 0),
         (delay[0], "better", -0.2), "setup"),
        ("delay 0.2 ns later, setup side", shifted(lines, delay[1], 0.2), "FAIL", (1, 0, 0),
         (delay[0], "FAIL", 0.2), "setup"),
        ("delay 0.2 ns later, hold side", shifted(lines, delay[1], 0.2), "PASS", (0, 0, 0),
         (delay[0], "better", 0.2), "hold"),
        ("delay 0.2 ns earlier, hold side", shifted(lines, delay[1], -0.2), "FAIL", (1, 0, 0),
         (delay[0], "FAIL", -0.2), "hold"),
        ("setup 0.06 ns higher, setup side", shifted(lines, setup[1], 0.06), "FAIL", (1, 0, 0),
         (setup[0], "FAIL", 0.06), "setup"),
    ]

    misses = 0
    with tempfile.TemporaryDirectory(prefix="view_compare_") as folder:
        for number, (name, text, verdict, counts, arc, *side) in enumerate(cases):
            path = os.path.join(folder, f"case_{number}.lib")
            with open(path, "w", encoding="utf-8") as handle:
                handle.write("\n".join(text))
            try:
                result = compare(view_path, path, LIMIT, side[0] if side else None)
                got = summary(result, LIMIT)[-1]
                found = (result["failed"], result["missing"], result["other"])
            except ViewError as error:
                got = f"ERROR {error}"
                found = (0, 0, 0)
                result = None
            good = got.startswith("ERROR" if verdict == "ERROR" else f"view_compare: {verdict}") and found == counts
            detail = ""
            if result and arc:
                label, expected, shift = arc
                actual, largest = result["verdicts"].get(label, ("absent", None))
                good = good and actual == expected and (largest == shift if shift is None else
                                                        largest is not None and abs(largest - shift) < 1e-6)
                detail = f", {label} {actual} {largest:+.5f}" if largest is not None else f", {label} {actual}"
            if result and name == "index refined":
                good = good and result["interpolated"] == 1
                detail += f", {result['interpolated']} interpolated"
            if result and name.endswith("capacitance 0.01 higher"):
                good = good and len(result["capacitance"]) == 1
                detail += f", {len(result['capacitance'])} capacitance listed"
            if result and name == "itself":
                good = good and result["largest"][0] == 0.0
                detail += f", largest difference {result['largest'][0]:+.5f}"
            say(f"selftest: {'ok  ' if good else 'MISS'} {name}: {got}{detail}")
            misses += 0 if good else 1
    say(f"selftest: {'PASS' if not misses else 'FAIL'}, {len(cases) - misses} of {len(cases)} cases as expected")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser(
        description="Compare a block's Liberty view with a reference of the same corner, pin by pin and arc by arc. "
        "An arc passes when every table entry is within the limit of the reference's. Beyond it, a setup, "
        "recovery, hold or removal constraint passes as better when it only fell, and with --binding a "
        "clock-to-output delay passes as better when it only fell (setup) or only rose (hold). Any other change, a "
        "pin or arc "
        "in one view alone, a pin of another direction or a line not understood fails. Differences are new minus "
        "reference, in ns.")
    parser.add_argument("files", nargs="+", help="REFERENCE.lib NEW.lib, or the view for --selftest")
    parser.add_argument("--limit", type=float, default=LIMIT, help="largest difference of an arc in ns (0.05)")
    parser.add_argument("--out", help="write the listing of every pin and arc here")
    parser.add_argument("--binding", choices=["setup", "hold"],
                        help="the check that binds at this corner, which decides when a clock-to-output delay is better")
    parser.add_argument("--selftest", action="store_true", help="check the verdicts on bad copies of one view")
    arguments = parser.parse_args()
    if arguments.limit <= 0:
        parser.error("--limit must be positive")
    if arguments.selftest:
        if len(arguments.files) != 1:
            parser.error("--selftest takes one view")
        try:
            return selftest(arguments.files[0])
        except (ViewError, OSError) as error:
            say(f"selftest: FAIL, {error}")
            return 1
    if len(arguments.files) != 2:
        parser.error("give the reference and the new view")
    return run(arguments.files[0], arguments.files[1], arguments.limit, arguments.out, arguments.binding)


if __name__ == "__main__":
    sys.exit(main())
