#!/usr/bin/env python3
# Which standard-cell views sign-off read: the kit's own revision at every timing run and the power run

import argparse
import glob
import os
import re
import sys
import tempfile

CONFIGURATIONS = ["hutt_engine", "hutt_engine_eco", "hutt_bd", "hutt_bd_eco"]
LP_CONFIGURATIONS = ["hutt_engine_lp", "hutt_bd_lp"]
REVISION = "0.1.4"
LIBS = re.compile(r"^set ::so::libs \[list (.*)\]\s*$", re.M)


def kit_folder():
    """The kit's standard-cell Liberty folder under $PDK_ROOT."""
    return os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib")


def revision(path):
    """The revision that a Liberty file's header gives."""
    with open(path, encoding="utf-8", errors="replace") as handle:
        for number, line in enumerate(handle):
            match = re.search(r"revision\s*:\s*\"?\$?(?:Revision:)?\s*([\d.]+)", line)
            if match:
                return match.group(1)
            if number > 200:
                break
    return None


def scripts_of(run):
    """The tool scripts of one sign-off run that read Liberty: each timing run and the power run."""
    found = sorted(glob.glob(os.path.join(run, "timing", "*", "*", "sta.tcl")))
    power = os.path.join(run, "power", "power.tcl")
    if os.path.exists(power):
        found.append(power)
    return found


def problems(run, kit):
    """Check every script of a run; return (lines read, problems)."""
    read, found = [], []
    scripts = scripts_of(run)
    if not any("/timing/" in path for path in scripts):
        return read, [f"{run}: no timing script found"]
    if not any(path.endswith("power.tcl") for path in scripts):
        found.append(f"{run}: no power script found")
    for path in scripts:
        with open(path, encoding="utf-8") as handle:
            match = LIBS.search(handle.read())
        if not match:
            found.append(f"{path}: no ::so::libs line")
            continue
        libs = re.findall(r'"([^"]+)"', match.group(1))
        cells = [lib for lib in libs if os.path.basename(lib).startswith("sg13g2_stdcell_")]
        if len(cells) != 1:
            found.append(f"{path}: {len(cells)} standard-cell views among {libs}")
            continue
        cell = cells[0]
        if not os.path.exists(cell):
            found.append(f"{path}: {cell} does not exist")
            continue
        rev = revision(cell)
        read.append(f"{os.path.relpath(path, run)}: {os.path.basename(cell)} from {os.path.dirname(cell)}, revision {rev}")
        if os.path.realpath(os.path.dirname(cell)) != os.path.realpath(kit):
            found.append(f"{path}: {cell} is not the kit's own view ({kit})")
        if rev != REVISION:
            found.append(f"{path}: {cell} has revision {rev}, not {REVISION}")
    return read, found


def selftest():
    """A run that read the flow scripts' platform copy (or any view outside the kit) must fail."""
    kit = kit_folder()
    with tempfile.TemporaryDirectory() as folder:
        other = os.path.join(folder, "platform")
        os.makedirs(other)
        fake = os.path.join(other, "sg13g2_stdcell_slow_1p08V_125C.lib")
        with open(fake, "w") as handle:
            handle.write('library (sg13g2_stdcell_slow_1p08V_125C) {\n  revision : "$Revision: 0.1.3 $";\n}\n')
        good_view = os.path.join(kit, "sg13g2_stdcell_slow_1p08V_125C.lib")
        results = {}
        for label, view in (("bad", fake), ("good", good_view)):
            run = os.path.join(folder, label)
            for sub in ("timing/func/slow_1p08V_125C", "power"):
                os.makedirs(os.path.join(run, sub))
            for script in ("timing/func/slow_1p08V_125C/sta.tcl", "power/power.tcl"):
                with open(os.path.join(run, script), "w") as handle:
                    handle.write(f'set ::so::libs [list "{view}" "{folder}/macro0.lib"]\n')
            results[label] = problems(run, kit)[1]
    for line in results["bad"]:
        print(f"cell views selftest: bad run: {line}")
    rejected = bool(results["bad"])
    accepted = not results["good"]
    print(f"cell views selftest: platform copy {'rejected' if rejected else 'NOT rejected'}")
    print(f"cell views selftest: kit's view {'accepted' if accepted else 'NOT accepted: ' + '; '.join(results['good'])}")
    return rejected and accepted


def main():
    parser = argparse.ArgumentParser(description="Fail unless every sign-off run read the kit's own cell views.")
    parser.add_argument("--selftest", action="store_true", help="check a run that read another copy")
    parser.add_argument("--root", default="build/signoff", help="folder of the sign-off runs")
    parser.add_argument("--lp", action="store_true", help="check the two runs of the low-power revision instead")
    parser.add_argument("--bd2", nargs="?", const=os.environ.get("BD2_SIGNOFF", "build/signoff/hutt_bd2"),
                        metavar="FOLDER", help="check the second base's run instead, in FOLDER, else in $BD2_SIGNOFF, "
                        "else in build/signoff/hutt_bd2")
    arguments = parser.parse_args()
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    if arguments.selftest:
        passed = selftest()
        print("cell views selftest: PASS" if passed else "cell views selftest: FAIL")
        return 0 if passed else 1
    kit = kit_folder()
    failures = []
    runs = {name: os.path.join(arguments.root, name) for name in CONFIGURATIONS}
    if arguments.lp:
        runs = {name: os.path.join(arguments.root, name) for name in LP_CONFIGURATIONS}
    if arguments.bd2:
        runs = {f"hutt_bd2 in {arguments.bd2}": arguments.bd2}
    configurations = list(runs)
    for name, run in runs.items():
        read, found = problems(run, kit)
        for line in read:
            print(f"cell views: {name}: {line}")
        failures.extend(found)
    for line in failures:
        print(f"cell views: {line}")
    if failures:
        print(f"cell views: FAIL, {len(failures)} problems")
        return 1
    print(f"cell views: PASS, every timing and power run of {', '.join(configurations)} read the kit's views, "
          f"revision {REVISION}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
