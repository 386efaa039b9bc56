#!/usr/bin/env python3
# Before-and-after table of the late change

import argparse
import glob
import json
import os
import sys

LEVELS = {
    "hutt_engine": {"frozen": "build/hutt_engine", "eco": "build/eco/hutt_engine",
                    "frozen_run": "build/signoff/hutt_engine", "eco_run": "build/signoff/hutt_engine_eco"},
    "hutt_bd": {"frozen": "build/hutt_bd", "eco": "build/eco/hutt_bd",
                "frozen_run": "build/signoff/hutt_bd", "eco_run": "build/signoff/hutt_bd_eco"},
}
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES = ["func", "shift"]
FLAT = {"frozen": "build/flat/routed", "eco": "build/flat/eco"}


class Missing(Exception):
    pass


def say(text):
    print(text, flush=True)


def load_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        raise Missing(f"{path} is missing")
    with open(path) as handle:
        return json.load(handle)


def figure(report, name, scale=1.0, digits=3):
    if name not in report["figures"]:
        raise Missing(f"{report['name']}: no figure {name}")
    value = report["figures"][name] * scale
    return f"{value:,.{digits}f}"


def check_text(report, check, item):
    for entry in report["checks"].get(check, {}).get("items", []):
        if entry["name"] == item:
            return entry["text"].split(" (")[0]
    raise Missing(f"{report['name']}: no item {check}:{item}")


def verdict(report, check):
    status = report["checks"].get(check, {}).get("status")
    if status is None:
        raise Missing(f"{report['name']}: no check {check}")
    return status


def summary(folder, mode, corner, key):
    path = os.path.join(folder, "reports", f"6_final_{mode}_{corner}.summary.txt")
    if not os.path.exists(path):
        raise Missing(f"{path} is missing")
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == key:
                return fields[1]
    raise Missing(f"{path}: no line {key}")


def flat(folder, mode, corner, kind):
    path = os.path.join(folder, f"{mode}_{corner}.summary.txt")
    if not os.path.exists(path):
        raise Missing(f"{path} is missing")
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[:5] == ["slack", mode, corner, kind, "overall"]:
                return fields[5]
    raise Missing(f"{path}: no overall {kind} slack")


def stage_seconds(folder, stages):
    total = 0
    for path in glob.glob(os.path.join(folder, "reports", "*.time")):
        name = os.path.basename(path)[:-5]
        if stages is None or any(name.startswith(stage) for stage in stages):
            with open(path) as handle:
                total += int(handle.read().split()[1])
    return total


def frozen_figures(report):
    check = report["checks"].get("frozen", {})
    if check.get("status") not in ("pass", "fail"):
        raise Missing(f"{report['name']}: the frozen check did not run")
    return check.get("figures", {})


def rows_of(level):
    paths = LEVELS[level]
    before = load_report(paths["frozen_run"])
    after = load_report(paths["eco_run"])
    changes = frozen_figures(after)
    rows = [("Verdict", before["verdict"], after["verdict"])]
    rows.append(("Cells placed", figure(before, "placed_cells", digits=0), figure(after, "placed_cells", digits=0)))
    rows.append(("Cell area (um2)", figure(before, "cell_area_um2", digits=0), figure(after, "cell_area_um2", digits=0)))
    rows.append(("Utilization (%)", figure(before, "utilisation_pct", digits=2),
                 figure(after, "utilisation_pct", digits=2)))
    for name in ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"):
        if name not in changes:
            raise Missing(f"{after['name']}: no frozen figure {name}")
        rows.append((name.replace("_", " ").capitalize(), "", f"{changes[name]['value']:,.0f}"))
    rows.append(("Wire length (um)", figure(before, "wire_length_um", digits=0), figure(after, "wire_length_um", digits=0)))
    for mode in MODES:
        for corner, full in CORNERS.items():
            rows.append((f"Setup WNS, {mode}, {corner} (ns)", figure(before, f"setup_slack_{mode}_{full}_ns"),
                         figure(after, f"setup_slack_{mode}_{full}_ns")))
            rows.append((f"Setup TNS, {mode}, {corner}, flow report (ns)",
                         summary(paths["frozen"], mode, corner, "setup_tns"),
                         summary(paths["eco"], mode, corner, "setup_tns")))
            rows.append((f"Hold WNS, {mode}, {corner} (ns)", figure(before, f"hold_slack_{mode}_{full}_ns"),
                         figure(after, f"hold_slack_{mode}_{full}_ns")))
    rows.append(("Workload power (mW)", figure(before, "power_mw", digits=2), figure(after, "power_mw", digits=2)))
    for rail in ("VDD", "VSS"):
        rows.append((f"IR drop, {rail}", check_text(before, "ir", f"drop/{rail}"), check_text(after, "ir", f"drop/{rail}")))
    rows.append(("DRC", verdict(before, "drc"), verdict(after, "drc")))
    rows.append(("LVS", verdict(before, "lvs"), verdict(after, "lvs")))
    rows.append(("Flow run time (s)", f"{stage_seconds(paths['frozen'], None):,}",
                 f"{stage_seconds(paths['eco'], None):,}"))
    rows.append(("Sign-off run time (s)", f"{sum(c.get('seconds') or 0 for c in before['checks'].values()):,.0f}",
                 f"{sum(c.get('seconds') or 0 for c in after['checks'].values()):,.0f}"))
    return rows


def flat_rows():
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for kind in ("setup", "hold"):
                rows.append((f"Flat {kind}, {mode}, {corner} (ns)", flat(FLAT["frozen"], mode, corner, kind),
                             flat(FLAT["eco"], mode, corner, kind)))
    return rows


def table(title, rows):
    lines = [title, "~" * len(title), "", ".. list-table::", "   :header-rows: 1", "",
             "   * - Figure", "     - Frozen", "     - Late change"]
    for name, before, after in rows:
        lines += [f"   * - {name}", f"     - {before}", f"     - {after}"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the late change's before-and-after table.")
    parser.add_argument("--out", default="build/eco/before_after.rst")
    parser.add_argument("--runs", help="a sentence that names the runs whose outputs the table reads")
    arguments = parser.parse_args()
    try:
        say("eco_table: reading the engine's runs")
        engine = rows_of("hutt_engine")
        say("eco_table: reading the top's runs")
        top = rows_of("hutt_bd")
        say("eco_table: reading flat timing")
        both = flat_rows()
    except Missing as error:
        say(f"eco_table: FAIL, {error}")
        return 1
    text = ("Late change, before and after\n=============================\n\n"
            "Generated by scripts/eco_table.py from the sign-off runs (build/signoff/NAME/report.json), the flow's "
            "timing summaries and flat timing (build/flat/routed, build/flat/eco)."
            + (f" {arguments.runs}" if arguments.runs else "") + "\n\n"
            + table("Engine", engine) + "\n" + table("Top", top) + "\n" + table("Both levels flat", both))
    os.makedirs(os.path.dirname(arguments.out), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write(text)
    say(f"eco_table: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
