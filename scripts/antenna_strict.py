#!/usr/bin/env python3
# Strict antenna check of a GDS file: the kit's antenna deck with a diode or driver counted only on the metals
# that already join it to the gate, on the whole layout, macros' metal and gates included

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

DECKS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc",
                     "rule_decks")
TIME_LIMIT_S = 3 * 3600

# The kit's deck counts a gate as protected when a diode joins its net at any metal. The strict
# form counts a diode only on the metals that already join it to the gate, because a higher metal
# is not yet there while the lower ones are etched.
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("put('#{ratio_name}', area(#{var}) / area)", "put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)"),
]
SCRIPT_DIR = re.compile(r"^ *script_dir = .*$", re.MULTILINE)

VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
LIMIT = re.compile(r"[=:] ([0-9]+(?:\.[0-9]+)?)\.?$")
METAL_SUMS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}

# A metal ratio up to a tenth over the rule's limit (220 against 200) is reported and passes, as the sign-off
# guidance for this kit allows for the strict count. Every other item fails.
TOLERANCE = 1.1


def say(text):
    print(text, flush=True)


def write_deck(path):
    """Write the strict deck from the kit's antenna deck, and fail where an edit finds nothing."""
    with open(os.path.join(DECKS, "antenna.drc")) as handle:
        text = handle.read()
    for old, new in EDITS:
        if text.count(old) != 1:
            raise RuntimeError(f"kit deck: '{old}' found {text.count(old)} times, expected once")
        text = text.replace(old, new)
    text, count = SCRIPT_DIR.subn(f"script_dir = '{DECKS}'", text)
    if count != 1:
        raise RuntimeError(f"kit deck: script_dir set {count} times, expected once")
    with open(path, "w") as handle:
        handle.write(text)


def run_deck(deck, gds, top, report, log):
    say(f"{top}: running the strict antenna deck on {gds}")
    start = time.time()
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}", "-rd", f"report={report}"]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S)
    say(f"{top}: deck finished in {time.time() - start:.0f} s with exit code {result.returncode}")
    return result.returncode


def read_report(report):
    """Return the rule categories with their limits, and the items as (category, cell, gate, ratio)."""
    root = ElementTree.parse(report).getroot()
    limits = {}
    for node in root.find("categories"):
        match = LIMIT.search(node.find("description").text or "")
        limits[node.find("name").text] = float(match.group(1)) if match else None
    items = []
    for item in root.find("items"):
        category = item.find("category").text.strip("'")
        values = [value.text or "" for value in item.find("values")]
        ratios = {match.group(1): float(match.group(2)) for match in map(VALUE.match, values) if match}
        ratio = ratios.get(METAL_SUMS.get(category.removeprefix("Ant.b_"))) if category.startswith("Ant.b_") else None
        items.append((category, item.find("cell").text, values[0] if values else "", ratio))
    return limits, items


def check(gds, top, work):
    os.makedirs(work, exist_ok=True)
    if not os.path.isfile(gds):
        say(f"FAIL {top}: {gds} is missing")
        return False
    work = os.path.abspath(work)
    gds = os.path.abspath(gds)
    deck = os.path.join(work, "antenna_strict.drc")
    report = os.path.join(work, f"{top}.lyrdb")
    log = os.path.join(work, f"{top}.log")
    write_deck(deck)
    if os.path.exists(report):
        os.remove(report)
    code = run_deck(deck, gds, top, report, log)
    if code != 0 or not os.path.isfile(report):
        say(f"FAIL {top}: the deck did not finish, see {log}")
        return False
    limits, items = read_report(report)
    if not any(name.startswith("Ant.b_") for name in limits):
        say(f"FAIL {top}: the report has no Ant.b rules, see {log}")
        return False
    failures = 0
    gates = {}
    for category, cell, gate, ratio in items:
        limit = limits.get(category)
        tolerated = ratio is not None and limit is not None and ratio <= limit * TOLERANCE
        verdict = "within a tenth" if tolerated else "FAIL"
        shown = "no ratio" if ratio is None else f"ratio {ratio:.1f}"
        say(f"{top}: {verdict}: {category} in {cell} at {gate}, {shown} against {limit}")
        failures += not tolerated
        gates[(cell, gate)] = max(gates.get((cell, gate), 0.0), ratio or 0.0)
    say(f"{top}: {len(items)} items on {len(gates)} gates in {len(limits)} rules, {failures} over a tenth or unread")
    if failures:
        say(f"FAIL {top}: see {report}")
        return False
    say(f"PASS {top}: {len(gates)} gates within a tenth of the limit, worst ratio {max(gates.values(), default=0):.1f}")
    return True


BAD_LAYOUT = """
import pya
layout = pya.Layout()
layout.dbu = 0.001
cell = layout.create_cell(name)
# A gate whose wire is a 150 um Metal1 plate (Activ 1, GatPoly 5, Cont 6, Metal1 8)
shapes = [(1, 0, 0, 1000, 1000), (5, 400, -500, 530, 1800), (6, 380, 1400, 540, 1560), (8, 300, 1300, 150000, 1700)]
if name == "antenna_late_diode":
    # A diode that only Metal2 joins to the plate (Via1 19, Metal2 10)
    shapes += [(1, 160000, 0, 162000, 2000), (6, 160900, 900, 161060, 1060), (8, 160500, 500, 161500, 1500),
               (19, 160900, 900, 161090, 1090), (19, 149000, 1400, 149190, 1590), (10, 148800, 800, 161500, 1800)]
for layer, left, bottom, right, top in shapes:
    cell.shapes(layout.layer(layer, 0)).insert(pya.Box(left, bottom, right, top))
layout.write(output)
"""


def write_bad_gds(path, name):
    """Write a gate whose only wire is a 150 um Metal1 plate, with no diode or with one that only Metal2 joins."""
    script = os.path.join(os.path.dirname(path), "antenna_bad.py")
    with open(script, "w") as handle:
        handle.write(BAD_LAYOUT)
    subprocess.run(["klayout", "-b", "-r", script, "-rd", f"output={path}", "-rd", f"name={name}"], check=True,
                   timeout=300)


def selftest(work):
    """The strict count must fail both bad layouts, and the kit's own deck must pass the late diode."""
    # The kit's unedited deck did not finish with relative paths (a CI run with --work build/...), so give it absolute ones
    work = os.path.abspath(work)
    os.makedirs(work, exist_ok=True)
    good = True
    for name in ["antenna_no_diode", "antenna_late_diode"]:
        gds = os.path.join(work, f"{name}.gds")
        write_bad_gds(gds, name)
        if check(gds, name, os.path.join(work, name)):
            say(f"selftest: {name} passed, but must fail")
            good = False
        else:
            say(f"selftest: {name} failed, as expected")
    gds = os.path.join(work, "antenna_late_diode.gds")
    report = os.path.join(work, "kit_deck.lyrdb")
    code = run_deck(os.path.join(DECKS, "antenna.drc"), gds, "antenna_late_diode", report,
                    os.path.join(work, "kit_deck.log"))
    if code != 0 or not os.path.isfile(report):
        say("selftest: the kit's deck did not finish on antenna_late_diode")
        return False
    limits, items = read_report(report)
    if any(category.startswith("Ant.b_") for category, _, _, _ in items):
        say("selftest: the kit's deck fails antenna_late_diode too, so the layout does not tell the strict count apart")
        good = False
    else:
        say("selftest: the kit's deck passes antenna_late_diode, which the strict count fails")
    return good


def main():
    parser = argparse.ArgumentParser(description="Run the kit's antenna deck with diodes counted per metal.")
    parser.add_argument("gds", nargs="?", help="the layout")
    parser.add_argument("top", nargs="?", help="its top cell")
    parser.add_argument("--work", default="build/own_checks/antenna", help="folder of the deck, report and log")
    parser.add_argument("--selftest", action="store_true", help="expect a failure on a gate with an unprotected plate")
    arguments = parser.parse_args()

    if arguments.selftest:
        sys.exit(0 if selftest(os.path.join(arguments.work, "selftest")) else 1)

    if not arguments.gds or not arguments.top:
        parser.error("give the GDS file and its top cell")
    sys.exit(0 if check(arguments.gds, arguments.top, arguments.work) else 1)


if __name__ == "__main__":
    main()
