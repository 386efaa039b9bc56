#!/usr/bin/env python3
"""Count the nets that a late change adds, removes, reconnects or routes anew, from two routed DEF files."""
import argparse
import collections
import re
import sys

PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    """Return the components (master, place) and the nets (pins, wire segments) of a DEF file."""
    components = {}
    nets = {}
    section = None
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                if section == "nets" and name is not None:
                    nets[name] = lines
                section = None
                continue
            if section == "components" and text.startswith("- "):
                fields = text.split()
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", text)
                components[fields[1]] = (fields[2], place.groups() if place else None)
            elif section == "nets":
                if text.startswith("- "):
                    if name is not None:
                        nets[name] = lines
                    name = text.split()[1]
                    lines = [text]
                elif name is not None:
                    lines.append(text)
    if not components or not nets:
        sys.exit(f"eco_net_changes: no components or nets read from {path}")
    parsed = {}
    for name, lines in nets.items():
        text = " ".join(lines)
        start = text.find("+ ROUTED")
        connections = text if start < 0 else text[:start]
        route = "" if start < 0 else text[start + len("+ ROUTED"):]
        pins = tuple(sorted(PIN.findall(connections)))
        segments = tuple(sorted(re.split(r"\s+NEW\s+", route.strip(" ;")))) if route else ()
        parsed[name] = (pins, segments)
    return components, parsed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("frozen", help="routed DEF of the frozen level")
    parser.add_argument("changed", help="routed DEF of the late change")
    args = parser.parse_args()

    print(f"eco_net_changes: reading {args.frozen}")
    frozen_cells, frozen_nets = read_def(args.frozen)
    print(f"eco_net_changes: reading {args.changed}")
    cells, nets = read_def(args.changed)

    # Classify each net of the change against the frozen one
    counts = collections.Counter()
    for name, (pins, segments) in nets.items():
        if name not in frozen_nets:
            counts["new"] += 1
            continue
        frozen_pins, frozen_segments = frozen_nets[name]
        if frozen_segments == segments:
            continue
        if frozen_pins != pins:
            counts["new pins, routed anew"] += 1
            continue
        instances = {instance for instance, _ in pins if instance != "PIN"}
        if any(cells.get(instance, (None,))[0] != frozen_cells.get(instance, (None,))[0] for instance in instances):
            counts["same pins, on a resized cell"] += 1
        elif any(cells.get(instance, (None, None))[1] != frozen_cells.get(instance, (None, None))[1]
                 for instance in instances):
            counts["same pins, on a moved cell"] += 1
        else:
            counts["same pins, no cell changed"] += 1
    counts["removed"] = sum(1 for name in frozen_nets if name not in nets)

    for key in ("new", "removed", "new pins, routed anew", "same pins, on a resized cell", "same pins, on a moved cell",
                "same pins, no cell changed"):
        print(f"{key:32} {counts[key]:6d}")
    print(f"{'in all':32} {sum(counts.values()):6d}")


if __name__ == "__main__":
    main()
