#!/usr/bin/env python3
# Exceptions of the frozen check from an ECO's patch report

import argparse
import json
import re
import sys


def printed(name):
    """Name as sign-off prints it: hierarchy with dots, no escapes."""
    return name.replace("\\", "").replace("/", ".")


def components(path):
    """Master, place and orientation of every component of a DEF, by printed name."""
    places = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", line)
                if match:
                    place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
                    places[printed(match.group(1))] = (match.group(2),) + (place.groups() if place else ())
    if not places:
        raise SystemExit(f"eco_frozen_except: no component read from {path}")
    return places


def main():
    parser = argparse.ArgumentParser(description="Print the [frozen] except list of an ECO level as TOML.")
    parser.add_argument("report", help="build/eco/LEVEL/reports/5_1_patch.json")
    parser.add_argument("log", help="build/eco/LEVEL/logs/5_1_change.log, for the sinks moved under new clock buffers")
    parser.add_argument("changes", help="build/eco/LEVEL/reports/5_1_frozen_changes.txt, frozen cells resized or moved")
    parser.add_argument("--resized", help="cells that a later stage resized (build/eco/LEVEL/reports/5_2_eco_resized.txt)")
    parser.add_argument("--frozen-netlist", help="the frozen routed netlist, whose cells --resized and --timing-log are"
                        " filtered to")
    parser.add_argument("--timing-log", help="log of the routed timing stage (build/eco/LEVEL/logs/5_2_eco.log), for the"
                        " registers that it moved under clock buffers of their own")
    parser.add_argument("--frozen-def", help="the frozen routed DEF; with --final-def, resized or moved cells are kept only"
                        " where the final layout still differs from it")
    parser.add_argument("--final-def", help="the ECO's final DEF")
    arguments = parser.parse_args()
    if bool(arguments.resized) != bool(arguments.frozen_netlist):
        print("eco_frozen_except: --resized and --frozen-netlist go together", file=sys.stderr)
        return 1
    if arguments.timing_log and not arguments.frozen_netlist:
        print("eco_frozen_except: --timing-log needs --frozen-netlist", file=sys.stderr)
        return 1
    if bool(arguments.frozen_def) != bool(arguments.final_def):
        print("eco_frozen_except: --frozen-def and --final-def go together", file=sys.stderr)
        return 1
    with open(arguments.report) as handle:
        report = json.load(handle)
    for key in ("cells_removed", "registers_new"):
        if key not in report:
            print(f"eco_frozen_except: {arguments.report} has no {key}", file=sys.stderr)
            return 1
    removed = sorted(printed(cell["name"]) for cell in report["cells_removed"])
    moved = []
    with open(arguments.log) as handle:
        for line in handle:
            match = re.match(r"eco: eco_clock_buffer_\d+ on \S+ in place of (\S+),", line)
            if match:
                moved.append(printed(match.group(1)))
    moved.sort()
    with open(arguments.changes) as handle:
        changed = sorted(printed(line.strip()) for line in handle if line.strip())
    if arguments.resized:
        with open(arguments.frozen_netlist) as handle:
            frozen = set(re.findall(r"^\s*sg13g2_\w+\s+(\\\S+|\S+)\s*\(", handle.read(), re.M))
        if not frozen:
            print(f"eco_frozen_except: no cell found in {arguments.frozen_netlist}", file=sys.stderr)
            return 1
        frozen = {printed(name) for name in frozen}
        with open(arguments.resized) as handle:
            later = {printed(line.strip()) for line in handle if line.strip()}
        changed = sorted(set(changed) | (later & frozen))
    sinks = []
    if arguments.timing_log:
        # Frozen registers that the timing stage clocked behind a clock buffer of their own (clock_tree)
        with open(arguments.timing_log) as handle:
            for line in handle:
                match = re.match(r"eco: sink (\S+) moved under eco_clock_buffer_\w+", line)
                if match and printed(match.group(1)) in frozen:
                    sinks.append(printed(match.group(1)))
        sinks = sorted(set(sinks) - set(moved))
        moved = sorted(set(moved) | set(sinks))
    if arguments.frozen_def:
        # The placement check takes a cell resized in its place as unchanged (only a start cell moved or
        # removed counts), and sign-off fails an exception that matches no change (29 such in top-eco-26's
        # first sign-off), so only the cells whose place or orientation differs in the final layout stay
        frozen_places = components(arguments.frozen_def)
        final_places = components(arguments.final_def)
        changed = [name for name in changed
                   if name not in frozen_places or name not in final_places
                   or final_places[name][1:] != frozen_places[name][1:]]
        # Frozen cells that repair removed (buffers of chains that remove_buffer_chains takes out), which
        # the stage's list of changed cells leaves out; fill and decap cells are placed anew by every stage
        patch_removed = set(removed)
        gone = [name for name, place in frozen_places.items()
                if name not in final_places and name not in patch_removed
                and not place[0].startswith(("sg13g2_fill", "sg13g2_decap"))]
        changed = sorted((set(changed) - patch_removed) | set(gone))
    registers = sorted(printed(name) for name in report["registers_new"])
    if arguments.final_def:
        buffers = any(name.startswith("eco_clock_buffer_") and name not in frozen_places for name in final_places)
    else:
        with open(arguments.log) as handle:
            buffers = "eco_clock_buffer_" in handle.read()
    print(f"# Generated by scripts/eco_frozen_except.py from {arguments.report}, {arguments.log} and {arguments.changes}"
          + (f", and the frozen cells of {arguments.resized}" if arguments.resized else "")
          + (f" and {arguments.timing_log}" if arguments.timing_log else ""))
    print(f"# {len(removed)} cells that the patch removed (placement); {len(registers)} new registers, the new clock buffers and")
    print(f"# the {len(moved)} old sinks moved under them (clock_tree, {len(sinks)} of them by the routed timing stage); {len(changed)} frozen"
          " cells that repair moved or removed (placement)")
    print("[frozen]")
    print("except = [")
    for name in removed + registers + moved + changed:
        print(f'  "{name}",')
    # List the new clock buffers only where the ECO added any, since an exception that matches nothing fails
    if buffers:
        print('  "eco_clock_buffer_*",')
    print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
