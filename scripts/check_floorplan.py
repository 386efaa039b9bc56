#!/usr/bin/env python3
# Floorplan and scan check

import fnmatch
import glob
import os
import re
import sys
import tomllib

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
ORIENTATIONS = {"N": "R0", "S": "R180", "FS": "MX", "FN": "MY", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def read_setup(block):
    """Return the plain settings of a block's setup file."""
    settings = {}
    with open(f"flow/{block}/setup.tcl") as handle:
        for line in handle:
            match = re.match(r"set (\w+) (\{.*\}|[\w.+-]+)\s*$", line)
            if match:
                value = match.group(2)
                settings[match.group(1)] = value[1:-1] if value.startswith("{") else value
    return settings


def read_lef_sizes(paths):
    """Return the width and height of every LEF macro, in microns."""
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    """Return the die, components, pins and nets of a DEF."""
    design = {"die": None, "units": 1000.0, "components": {}, "pins": {}, "nets": {}, "sections": set()}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) / design["units"] for value in re.findall(r"-?\d+", line)]
                design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
                design["sections"].add(section)
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    parse_statement(design, section, statement.strip())
                    statement = ""
    return design


def parse_statement(design, section, statement):
    units = design["units"]
    if section == "COMPONENTS":
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if match:
            name = match.group(1).replace("\\", "")
            design["components"][name] = {
                "master": match.group(2),
                "x": float(match.group(3)) / units,
                "y": float(match.group(4)) / units,
                "orient": match.group(5),
            }
    elif section == "PINS":
        match = re.match(r"- (\S+) \+ NET (\S+)", statement)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if match:
            design["pins"][match.group(1)] = {
                "net": match.group(2),
                "layer": layer.group(1) if layer else None,
                "x": float(place.group(1)) / units if place else None,
                "y": float(place.group(2)) / units if place else None,
                "special": "+ SPECIAL" in statement,
            }
    elif section == "NETS":
        match = re.match(r"- (\S+)", statement)
        if match:
            connections = re.findall(r"\( (\S+) (\S+) \)", statement)
            design["nets"][match.group(1)] = [(inst.replace("\\", ""), pin) for inst, pin in connections]


def pin_side(pin, die):
    left, bottom, right, top = die
    distances = {"west": pin["x"] - left, "east": right - pin["x"], "south": pin["y"] - bottom, "north": top - pin["y"]}
    return min(distances, key=distances.get)


def trace_chains(design, max_length):
    """Follow every chain from its scan input port and return its length and last flop."""
    loads = {}
    outputs = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            loads.setdefault(net, []).append((inst, pin))
            outputs.setdefault((inst, pin), net)
    port_nets = {pin["net"]: name for name, pin in design["pins"].items()}
    chains = {}
    for name, pin in design["pins"].items():
        if not name.startswith("scan_in["):
            continue
        net = pin["net"]
        length = 0
        last = None
        end = None
        while net is not None and length <= max_length * 2:
            step = next_in_chain(design, loads, outputs, port_nets, net)
            if step is None:
                break
            kind, target = step
            if kind == "port":
                end = target
                break
            length += 1
            last = target
            net = outputs.get((target, "Q"))
        chains[name] = (length, last, end)
    return chains


def next_in_chain(design, loads, outputs, port_nets, net, depth=0):
    """Return the next scan flop or scan output behind a net, through buffers."""
    if depth > 20:
        return None
    if net in port_nets and port_nets[net].startswith("scan_out["):
        return ("port", port_nets[net])
    for inst, pin in loads.get(net, []):
        if pin == "SCD":
            return ("flop", inst)
    for inst, pin in loads.get(net, []):
        master = design["components"].get(inst, {}).get("master", "")
        if pin == "A" and master.startswith("sg13g2_buf"):
            found = next_in_chain(design, loads, outputs, port_nets, outputs.get((inst, "X")), depth + 1)
            if found:
                return found
    return None


def main():
    if len(sys.argv) != 3:
        print("usage: check_floorplan.py BLOCK DEF")
        return 2
    block, path = sys.argv[1], sys.argv[2]
    print(f"floorplan: checking {path} against flow/{block}/setup.tcl")
    setup = read_setup(block)
    with open(f"signoff/{block}.limits.toml", "rb") as handle:
        limits = tomllib.load(handle)
    design = read_def(path)
    misses = []

    def check(condition, message):
        print(("  ok    " if condition else "  MISS  ") + message)
        if not condition:
            misses.append(message)

    # Die shape
    die = design["die"]
    check(die is not None, "the DEF has a die area")
    if die is None:
        die = (0.0, 0.0, 1.0, 1.0)
    width, height = die[2] - die[0], die[3] - die[1]
    if block == "hutt_engine":
        check(abs(height / width / 1.3 - 1) <= 0.02, f"engine aspect 1:{height / width:.3f} is 1:1.3 within 2%")
    else:
        check(abs(width / height / 1.7 - 1) <= 0.05, f"top aspect {width / height:.3f}:1 is about 1.7:1")

    # Routing layers
    routing = limits.get("routing", {})
    check(setup.get("max_route_layer") == routing.get("top_layer"),
          f"top routing layer {setup.get('max_route_layer')} is {routing.get('top_layer')}")
    check(setup.get("supply_pin_layer") == routing.get("top_supply_layer"),
          f"supply pin layer {setup.get('supply_pin_layer')} is {routing.get('top_supply_layer')}")
    top_index = LAYERS.index(routing.get("top_layer", "TopMetal2"))
    high = [name for name, pin in design["pins"].items()
            if not pin["special"] and pin["layer"] in LAYERS and LAYERS.index(pin["layer"]) > top_index]
    check(not high, f"no signal pin above {routing.get('top_layer')}" + (f" ({high[0]})" if high else ""))
    supply = [pin["layer"] for pin in design["pins"].values() if pin["special"]]
    check(bool(supply) and set(supply) == {routing.get("top_supply_layer")},
          f"supply pins are on {routing.get('top_supply_layer')}")

    # Pin sides
    rules = [item.split(":") for item in setup.get("pin_sides", "").split()]
    wrong = []
    for name, pin in sorted(design["pins"].items()):
        if pin["special"]:
            continue
        stem = name.split("[")[0]
        wanted = next((side for pattern, side in rules if fnmatch.fnmatch(stem, pattern)), None)
        if pin["x"] is None or wanted != pin_side(pin, die):
            wrong.append(f"{name} on {pin_side(pin, die) if pin['x'] is not None else 'no side'}, not {wanted}")
    check(bool(design["pins"]) and not wrong, "every signal pin is on its side" + (f" ({wrong[0]})" if wrong else ""))

    # Macros
    lefs = [f"{KIT}/sg13g2_stdcell/lef/sg13g2_stdcell.lef"] + glob.glob(f"{KIT}/sg13g2_sram/lef/*.lef")
    lefs += glob.glob("build/hutt_engine/hutt_engine.lef") if block == "hutt_bd" else []
    sizes = read_lef_sizes(lefs)
    allowed = setup.get("macro_orients", "R0").split()
    macros = {name: item for name, item in design["components"].items()
              if item["master"].startswith("RM_") or item["master"] == "hutt_engine"}
    expected = 3 if block == "hutt_engine" else 12
    check(len(macros) == expected, f"{len(macros)} macros placed, {expected} expected")
    for name, item in sorted(macros.items()):
        orient = ORIENTATIONS.get(item["orient"], item["orient"])
        wanted = ["R0"] if item["master"] == "hutt_engine" else allowed
        check(orient in wanted, f"{name} in {orient}, one of {' '.join(wanted)}")

    # Utilization
    margin = float(setup.get("core_margin", 0))
    core = (width - 2 * margin) * (height - 2 * margin)
    unknown = sorted({item["master"] for item in design["components"].values() if item["master"] not in sizes})
    check(not unknown, "every master has a size" + (f" ({unknown[0]})" if unknown else ""))
    blocks = [item for item in design["components"].values() if item["master"] == "hutt_engine"]
    core -= sum(sizes[item["master"]][0] * sizes[item["master"]][1] for item in blocks if item["master"] in sizes)
    area = sum(sizes[item["master"]][0] * sizes[item["master"]][1]
               for item in design["components"].values() if item["master"] in sizes and item not in blocks)
    limit = float(setup.get("max_utilization", 0))
    check(core > 0 and area / core <= limit,
          f"utilization {100 * area / core:.1f}% of the core outside hardened blocks is at most {100 * limit:.0f}%")
    if "target_utilization" in setup:
        target = float(setup["target_utilization"])
        check(core > 0 and abs(area / core - target) <= 0.01,
              f"utilization {100 * area / core:.1f}% is within one point of the outline's {100 * target:.0f}%")

    # Channels between the engines
    if block == "hutt_bd":
        engines = sorted((item for item in macros.values() if item["master"] == "hutt_engine"), key=lambda e: e["x"])
        engine_width, engine_height = sizes.get("hutt_engine", (0.0, 0.0))
        channels = []
        for left, right in zip(engines, engines[1:]):
            channels.append((left["x"] + engine_width, right["x"], min(left["y"], right["y"])))
        check(len(channels) == 3, f"{len(channels)} channels between the engines, 3 expected")
        for start, end, bottom in channels:
            check(end - start <= 50.0, f"channel at x {start:.1f} is {end - start:.1f} um wide, at most 50")
            inside = [name for name, item in design["components"].items()
                      if item["master"] in sizes and item["x"] < end and item["x"] + sizes[item["master"]][0] > start
                      and item["y"] + sizes[item["master"]][1] > bottom and name not in macros]
            check(not inside, f"no cell in the channel at x {start:.1f}" + (f" ({inside[0]})" if inside else ""))

    # Scan chains
    chains = trace_chains(design, int(setup.get("scan_max_length", 600)))
    counts = [int(value) for value in re.findall(r"count (\d+)", setup.get("scan_chains", ""))]
    complete = {name: chain for name, chain in chains.items() if chain[0] > 0 and chain[2]}
    check(len(complete) == sum(counts), f"{len(complete)} chains stitched, {sum(counts)} expected")
    for name, (length, last, end) in sorted(complete.items()):
        check(length <= int(setup.get("scan_max_length", 600)), f"chain {name} to {end} holds {length} flops")
        check("stage1" not in (last or ""), f"chain {name} does not end on a synchronizer's first stage")

    if misses:
        print(f"floorplan: {len(misses)} misses in {path}")
        for message in misses:
            print(f"floorplan: MISS {message}")
        return 1
    print(f"floorplan: {path} passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
