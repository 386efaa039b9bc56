#!/usr/bin/env python3
# Hand-off constraints read from the hand-off folder
#
# Each constraint file is read twice from a copy of the folder: by OpenSTA onto the hand-off netlist, as a chip
# reads it, and by OpenROAD onto the hand-off database, as the flow and sign-off read it. A file passes when both
# read it without a problem and write back the same constraints, in any order, so that every exception names the
# same objects in both tools.

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
TECH_LEF = os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_tech.lef")
CELL_LEF = os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")
LIBERTY = [
    os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib"),
    os.path.join(KIT, "sg13g2_sram", "lib", "RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"),
    os.path.join(KIT, "sg13g2_sram", "lib", "RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib"),
]
HELPER = "/opt/signoff/sdc.tcl"
BLOCKS = ("hutt_engine", "hutt_bd")
MODES = ("func", "shift")
TOOLS = ("sta", "openroad")

# The settings bus's capture registers, as the top's constraints name them, and as a regular expression
CAPTURE_GLOB = "[get_cells {u_regs/settings[*]_reg}]"
CAPTURE_REGEXP = "[get_cells -regexp {u_regs/settings\\[[0-9]+\\]_reg}]"
TIMEOUT = 600

# Messages that fail a file, whatever their level
PROBLEM = re.compile(r"error|not found|no valid objects", re.IGNORECASE)
DELAY = re.compile(r"^set_(input|output)_delay\b")
EXCEPTION = re.compile(r"^(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\b")
OBJECT = re.compile(r"\[get_(cells|pins|ports|nets|clocks) ")
OBJECT_NAMED = re.compile(r"\[get_(?:cells|pins|ports|nets|clocks) \{[^}]*\}\]")
BANNER = re.compile(r"^(OpenROAD |Features included|This program is licensed|Components of this program)")
PORTS = re.compile(r"\[get_ports (?:\{([^}]*)\}|([^\]\s]+))\]")

# A few kit cells behind the engine's ports, for the selftest
ENGINE_STAND_IN = """\
module hutt_engine(clk_core, rst_core_n, test_se, test_mode, scan_in, scan_out, cand_valid, cand_data, cand_ready,
  fetch_req_valid, fetch_req_addr, fetch_req_ready, fetch_rsp_valid, fetch_rsp_data, res_valid, res_data, res_ready);
  input clk_core;
  input rst_core_n;
  input test_se;
  input test_mode;
  input [5:0] scan_in;
  output [5:0] scan_out;
  input cand_valid;
  input [19:0] cand_data;
  output cand_ready;
  output fetch_req_valid;
  output [9:0] fetch_req_addr;
  input fetch_req_ready;
  input fetch_rsp_valid;
  input [47:0] fetch_rsp_data;
  output res_valid;
  output [47:0] res_data;
  input res_ready;
  wire ready;
  sg13g2_sdfrbpq_1 valid_reg (.CLK(clk_core), .RESET_B(rst_core_n), .D(cand_valid), .SCD(scan_in[0]), .SCE(test_se),
    .Q(res_valid));
  sg13g2_dfrbpq_1 ready_reg (.CLK(clk_core), .RESET_B(rst_core_n), .D(res_ready), .Q(ready));
  sg13g2_buf_1 ready_buffer (.A(ready), .X(cand_ready));
  sg13g2_buf_1 scan_buffer (.A(res_valid), .X(scan_out[0]));
endmodule
"""

# A few kit cells behind the top's ports, named as the hand-off netlist names them: each synchronizer's first
# stage that the top's exceptions name, and three settings-bus registers with their capture registers
TOP_STAND_IN = """\
module hutt_bd(clk_core, clk_fabric, rst_core_n, test_se, test_mode, scan_in, scan_out, llr_valid, llr_data, llr_last,
  llr_subframe, llr_ready, rpt_tvalid, rpt_tdata, rpt_tlast, rpt_tready, cap_in_valid, cap_in_data, cap_in_tag,
  cap_out_valid, cap_out_data, cap_out_tag, ahb_hresetn, ahb_hsel, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_haddr,
  ahb_hwdata, ahb_hready, ahb_hrdata, ahb_hreadyout, ahb_hresp);
  input clk_core;
  input clk_fabric;
  input rst_core_n;
  input test_se;
  input test_mode;
  input [35:0] scan_in;
  output [35:0] scan_out;
  input llr_valid;
  input [47:0] llr_data;
  input llr_last;
  input [3:0] llr_subframe;
  output llr_ready;
  output rpt_tvalid;
  output [63:0] rpt_tdata;
  output rpt_tlast;
  input rpt_tready;
  input cap_in_valid;
  input [127:0] cap_in_data;
  input [3:0] cap_in_tag;
  output cap_out_valid;
  output [127:0] cap_out_data;
  output [3:0] cap_out_tag;
  input ahb_hresetn;
  input ahb_hsel;
  input [1:0] ahb_htrans;
  input ahb_hwrite;
  input [2:0] ahb_hsize;
  input [11:0] ahb_haddr;
  input [31:0] ahb_hwdata;
  input ahb_hready;
  output [31:0] ahb_hrdata;
  output ahb_hreadyout;
  output ahb_hresp;
  wire [12:0] \\u_regs/settings_bus ;
  wire [12:0] settings;
  sg13g2_dfrbpq_1 \\u_core_reset_sync/stage1_reg  (.CLK(clk_core), .RESET_B(rst_core_n), .D(1'b1), .Q(llr_ready));
  sg13g2_dfrbpq_1 \\u_regs/u_fabric_reset_sync/stage1_reg  (.CLK(clk_core), .RESET_B(ahb_hresetn), .D(1'b1),
    .Q(rpt_tvalid));
  sg13g2_dfrbpq_1 \\u_regs/u_request_sync/stage1_reg  (.CLK(clk_core), .RESET_B(rst_core_n), .D(ahb_hsel),
    .Q(rpt_tlast));
  sg13g2_dfrbpq_1 \\u_regs/u_acknowledge_sync/stage1_reg  (.CLK(clk_fabric), .RESET_B(ahb_hresetn), .D(llr_valid),
    .Q(ahb_hreadyout));
  sg13g2_dfrbpq_1 \\u_regs/u_copy_request_sync/stage1_reg  (.CLK(clk_fabric), .RESET_B(ahb_hresetn), .D(llr_last),
    .Q(ahb_hresp));
  sg13g2_dfrbpq_1 \\u_regs/g_count_sync[0].u_reports_sync/stage1_reg  (.CLK(clk_fabric), .RESET_B(ahb_hresetn),
    .D(cap_in_valid), .Q(ahb_hrdata[0]));
  sg13g2_dfrbpq_1 \\u_regs/g_count_sync[0].u_subframes_sync/stage1_reg  (.CLK(clk_fabric), .RESET_B(ahb_hresetn),
    .D(rpt_tready), .Q(ahb_hrdata[1]));
%s
endmodule
"""


def top_stand_in(capture_names=("settings[0]_reg", "settings[1]_reg", "settings[12]_reg")):
    """Return the top's stand-in netlist, its capture registers named as given."""
    cells = []
    for bit, name in zip((0, 1, 12), capture_names):
        cells.append(f"  sg13g2_dfrbpq_1 \\u_regs/settings_bus[{bit}]_reg  (.CLK(clk_fabric), .RESET_B(ahb_hresetn), "
                     f".D(ahb_hwdata[{bit}]), .Q(\\u_regs/settings_bus [{bit}]));")
        cells.append(f"  sg13g2_dfrbpq_1 \\u_regs/{name}  (.CLK(clk_core), .RESET_B(rst_core_n), "
                     f".D(\\u_regs/settings_bus [{bit}]), .Q(settings[{bit}]));")
        cells.append(f"  sg13g2_buf_1 \\settings_buffer_{bit}  (.A(settings[{bit}]), .X(rpt_tdata[{bit}]));")
    return TOP_STAND_IN % "\n".join(cells)


# A timing view of the engine for the top's stand-in, which instantiates none
ENGINE_VIEW_STAND_IN = """\
library (hutt_engine_slow) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, pf);
  pulling_resistance_unit : "1kohm";
  cell (hutt_engine) {
    area : 1.0;
    pin (clk_core) { direction : input; capacitance : 0.01; clock : true; }
  }
}
"""


def write_database(folder, block, netlist):
    """Write a block's stand-in netlist into a folder and link it into a database beside it, as the flow does."""
    with open(os.path.join(folder, f"{block}.v"), "w") as handle:
        handle.write(netlist)
    script = os.path.abspath(os.path.join(folder, "database.tcl"))
    with open(script, "w") as handle:
        handle.write(f"read_lef {{{TECH_LEF}}}\nread_lef {{{CELL_LEF}}}\nread_verilog {{{block}.v}}\n"
                     f"link_design {block}\nwrite_db {{{block}.odb}}\n")
    run = subprocess.run(["openroad", "-no_init", "-exit", script], cwd=folder, capture_output=True, text=True,
                         timeout=TIMEOUT)
    os.remove(script)
    if run.returncode != 0 or not os.path.isfile(os.path.join(folder, f"{block}.odb")):
        say((run.stdout + run.stderr).strip()[-2000:])
        return False
    return True


def say(text):
    print(text, flush=True)


def inputs(block):
    """Return the hand-off files that the check of a block reads, besides its two constraint files."""
    names = [f"{block}.v", f"{block}.odb"]
    if block == "hutt_bd":
        names.append("hutt_engine_slow.lib")
    return names


def session(block, sdc, written, tool):
    """Return the script that reads one constraint file onto the block: the netlist in sta, the database in openroad."""
    libraries = list(LIBERTY) + [name for name in inputs(block) if name.endswith(".lib")]
    lines = [
        # Trace every source, since a path that happens to exist is read without a warning
        "trace add execution source enter {apply {{command operation} {puts \"check: source [lindex $command end]\"}}}",
    ]
    if tool == "openroad":
        lines.append(f"if {{[catch {{read_db {{{block}.odb}}}} message]}} {{ puts \"check: stopped: $message\" }}")
    for path in libraries:
        lines.append(f"if {{[catch {{read_liberty {{{path}}}}} message]}} {{ puts \"check: stopped: $message\" }}")
    if tool == "sta":
        lines += [
            f"if {{[catch {{read_verilog {{{block}.v}}}} message]}} {{ puts \"check: stopped: $message\" }}",
            f"if {{[catch {{link_design {block}}} message]}} {{ puts \"check: stopped: $message\" }}",
        ]
    lines += [
        f"if {{[catch {{read_sdc {{{sdc}}}}} message]}} {{ puts \"check: stopped: $message\" }}",
        "foreach clock [all_clocks] { puts \"check: clock [get_name $clock] [get_property $clock period]\" }",
        "puts \"check: ports [llength [get_ports *]]\"",
        f"write_sdc -no_timestamp {{{written}}}",
        "puts \"check: done\"",
    ]
    return "\n".join(lines) + "\n"


def delayed_ports(path):
    """Return the ports that an input or output delay names in a written SDC file."""
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    found = set()
    for line in text.splitlines():
        if DELAY.match(line):
            for braced, bare in PORTS.findall(line):
                found.update((braced or bare).split())
    return found


def exceptions(path):
    """Return each timing exception of a written SDC file with the number of objects in each of its lists."""
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    found = []
    for line in text.splitlines():
        if not EXCEPTION.match(line):
            continue
        parts = re.split(r"\s-((?:rise_|fall_)?(?:from|through|to))\s", line)
        words = parts[0].split()
        for option, body in zip(parts[1::2], parts[2::2]):
            kinds = OBJECT.findall(body)
            counted = ", ".join(f"{kinds.count(kind)} {kind if kinds.count(kind) > 1 else kind[:-1]}"
                                for kind in sorted(set(kinds)))
            words.append(f"-{option} {counted or 'nothing'}")
            # What follows the lists, such as the delay value
            words += re.sub(r"\[get_\w+ \{[^}]*\}\]|\[list|\]", " ", body).split()
        found.append(" ".join(words))
    return found


def normalized(path):
    """Return the constraints of a written SDC file in an order of their own: each command on one line, the objects
    of each of its lists sorted, and the lines sorted, since the two tools may list ports and objects in other orders.
    """
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    lines = []
    for line in text.splitlines():
        parts = re.split(r"(\s-\w+\s)", " ".join(line.split()))
        for index, part in enumerate(parts):
            objects = OBJECT_NAMED.findall(part)
            if len(objects) > 1:
                parts[index] = OBJECT_NAMED.sub("", part).replace("[list", "[list " + " ".join(sorted(objects)), 1)
        lines.append("".join(parts))
    return sorted(lines)


def first_difference(left, right):
    """Return the first constraint, in the order of normalized(), that one file holds and the other does not."""
    one, other = normalized(left), normalized(right)
    if one == other:
        return None
    for line in one:
        if line not in other:
            return f"only OpenSTA has '{line[:200]}'"
    for line in other:
        if line not in one:
            return f"only OpenROAD has '{line[:200]}'"
    return "the same constraints, written a different number of times"


def run_tool(tool, work, script):
    """Run one reading session in the copy, away from the checkout; return its exit code and messages."""
    command = ["sta", "-no_init", "-no_splash", "-exit", script] if tool == "sta" else \
        ["openroad", "-no_init", "-exit", script]
    try:
        run = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        return None, [f"check: stopped: {tool} did not finish within {TIMEOUT} s"]
    return run.returncode, (run.stdout + run.stderr).splitlines()


def check_file(folder, block, mode, planted=None):
    """Read one hand-off constraint file in a folder that holds only copies of the hand-off files.

    OpenSTA reads it onto the netlist and OpenROAD onto the database, and each writes the constraints back.
    Return the problems found, the notes, a one-line summary of the clocks and the ports with a delay, and the
    timing exceptions with the number of objects in each list.
    """
    sdc = f"{block}_{mode}.sdc"
    problems = []
    for name in [sdc] + inputs(block):
        if not os.path.isfile(os.path.join(folder, name)):
            problems.append(f"{name} is missing from {folder}")
    for path in LIBERTY:
        if not os.path.isfile(path):
            problems.append(f"kit view {path} is missing")
    for tool in TOOLS:
        if shutil.which(tool) is None:
            problems.append(f"{tool} is not on PATH")
    if problems:
        return problems, [], "not read", []

    clocks = []
    total = None
    notes = []
    ports = set()
    listed = []
    with tempfile.TemporaryDirectory(prefix="handoff_sdc_") as scratch:
        work = os.path.join(scratch, "handoff")
        os.mkdir(work)
        for name in [sdc] + inputs(block):
            shutil.copy(os.path.join(folder, name), work)
        for name, text in (planted or {}).items():
            os.makedirs(os.path.dirname(os.path.join(work, name)), exist_ok=True)
            with open(os.path.join(work, name), "w") as handle:
                handle.write(text)

        written = {}
        for tool in TOOLS:
            script = os.path.join(scratch, f"check_{tool}.tcl")
            written[tool] = os.path.join(scratch, f"written_{tool}.sdc")
            with open(script, "w") as handle:
                handle.write(session(block, sdc, written[tool], tool))
            returncode, output = run_tool(tool, work, script)

            # Sort the session's messages
            for line in output:
                if line.startswith("check: source "):
                    sourced = line.split(" ", 2)[2]
                    if sourced != HELPER:
                        problems.append(f"{tool}: sources {sourced}, which the hand-off folder does not carry")
                elif line.startswith("check: clock "):
                    if tool == "sta":
                        name, period = line.split()[2:4]
                        clocks.append(f"{name} {float(period):.3f} ns")
                elif line.startswith("check: ports "):
                    if tool == "sta":
                        total = int(line.split()[2])
                elif line.startswith("check: stopped: ") or (PROBLEM.search(line) and not BANNER.match(line)):
                    problems.append(f"{tool}: {line.strip()}")
                elif line.startswith("Warning") or "[WARNING" in line:
                    notes.append(f"{tool}: {line.strip()}")
            if returncode != 0:
                problems.append(f"{tool} exited with {returncode}")
            if "check: done" not in output:
                problems.append(f"{tool} stopped before the end of the check")

        # Both tools must write back the same constraints, so that each pattern named the same objects in both
        if all(os.path.isfile(path) for path in written.values()):
            ports = delayed_ports(written["sta"])
            difference = first_difference(written["sta"], written["openroad"])
            if difference is None:
                listed = exceptions(written["sta"])
            else:
                problems.append(f"OpenSTA and OpenROAD resolve the constraints differently: {difference}")
                for tool in TOOLS:
                    for line in exceptions(written[tool]):
                        notes.append(f"{tool}: {line}")
        else:
            problems.append("a tool wrote no constraints back")

    if not clocks:
        problems.append("no clock is defined after reading")
    summary = f"clocks {', '.join(clocks) or 'none'}, {len(ports)} of {total} ports with an input or output delay"
    return problems, notes, summary, listed


def check_folder(folder, blocks):
    """Check both constraint files of each block and return the number of failing files."""
    failed = 0
    for block in blocks:
        for mode in MODES:
            problems, notes, summary, listed = check_file(folder, block, mode)
            say(f"check_handoff_sdc: {block}_{mode}.sdc: {summary}")
            for line in listed:
                say(f"check_handoff_sdc:   both tools: {line}")
            for note in notes:
                say(f"check_handoff_sdc:   note: {note}")
            for problem in problems:
                say(f"check_handoff_sdc:   {problem}")
            say(f"check_handoff_sdc: {block}_{mode}.sdc {'FAIL' if problems else 'PASS'}")
            failed += bool(problems)
    return failed


def whole_files(source_folder, block, target):
    """Write a block's whole constraint files into a folder with the generator; return False if it stops."""
    for mode in MODES:
        run = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "handoff_sdc.py"),
                              os.path.join(ROOT, "flow", source_folder, f"{mode}.sdc"),
                              os.path.join(target, f"{block}_{mode}.sdc")], capture_output=True, text=True)
        say(f"check_handoff_sdc selftest: {run.stdout.strip() or run.stderr.strip()}")
        if run.returncode != 0:
            say("check_handoff_sdc selftest: FAIL, the generator stopped")
            return False
    return True


def selftest():
    """Check that each bad form of the constraints fails for the reason named, and the whole files pass."""
    with tempfile.TemporaryDirectory(prefix="handoff_sdc_selftest_") as scratch:
        released = os.path.join(scratch, "released")
        whole = os.path.join(scratch, "whole")
        mistyped = os.path.join(scratch, "mistyped")
        top_whole = os.path.join(scratch, "top_whole")
        top_regexp = os.path.join(scratch, "top_regexp")
        top_renamed = os.path.join(scratch, "top_renamed")

        # The engine's stand-in and its database in each engine folder
        for folder in (released, whole, mistyped):
            os.mkdir(folder)
            if not write_database(folder, "hutt_engine", ENGINE_STAND_IN):
                say("check_handoff_sdc selftest: FAIL, the engine's stand-in database was not written")
                return False

        # The top's stand-in, and in one folder a database whose capture register is named apart from the netlist's
        for folder in (top_whole, top_regexp, top_renamed):
            os.mkdir(folder)
            with open(os.path.join(folder, "hutt_engine_slow.lib"), "w") as handle:
                handle.write(ENGINE_VIEW_STAND_IN)
            if not write_database(folder, "hutt_bd", top_stand_in()):
                say("check_handoff_sdc selftest: FAIL, the top's stand-in database was not written")
                return False
        renamed = os.path.join(scratch, "renamed")
        os.mkdir(renamed)
        if not write_database(renamed, "hutt_bd", top_stand_in(("settings[0]_reg", "settings[1]_reg",
                                                                 "settings_12_reg"))):
            say("check_handoff_sdc selftest: FAIL, the renamed stand-in database was not written")
            return False
        shutil.copy(os.path.join(renamed, "hutt_bd.odb"), top_renamed)

        # Build the released form, one source line into the repository
        for mode in MODES:
            with open(os.path.join(released, f"hutt_engine_{mode}.sdc"), "w") as handle:
                handle.write(f"source flow/hutt_engine/{mode}.sdc\n")

        # Write the whole files with the generator, and a copy with a port name that no netlist has
        for folder in (whole, mistyped):
            if not whole_files("hutt_engine_lp", "hutt_engine", folder):
                return False
        for mode in MODES:
            with open(os.path.join(mistyped, f"hutt_engine_{mode}.sdc"), "a") as handle:
                handle.write("set_input_delay -clock clk_core -max 1.0 [get_ports cand_dat]\n")

        # The top's whole files, and a copy that names the settings bus's capture registers by a regular expression
        for folder in (top_whole, top_regexp, top_renamed):
            if not whole_files("hutt_bd", "hutt_bd", folder):
                return False
        for mode in MODES:
            path = os.path.join(top_regexp, f"hutt_bd_{mode}.sdc")
            with open(path) as handle:
                text = handle.read()
            if text.count(CAPTURE_GLOB) != 2:
                say(f"check_handoff_sdc selftest: FAIL, the top's {mode} file does not name the capture registers "
                    f"by {CAPTURE_GLOB} in both exceptions")
                return False
            with open(path, "w") as handle:
                handle.write(text.replace(CAPTURE_GLOB, CAPTURE_REGEXP))

        # Make the generator refuse a source that it can't resolve
        unresolved = os.path.join(scratch, "unresolved.sdc")
        with open(unresolved, "w") as handle:
            handle.write("source flow/hutt_engine/missing.sdc\n")
        run = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "handoff_sdc.py"), unresolved,
                              os.path.join(scratch, "unresolved_whole.sdc")], capture_output=True, text=True)
        say(f"check_handoff_sdc selftest: {run.stdout.strip() or run.stderr.strip()}")
        if run.returncode == 0 or os.path.exists(os.path.join(scratch, "unresolved_whole.sdc")):
            say("check_handoff_sdc selftest: FAIL, the generator wrote a file with an unresolved source")
            return False
        say("check_handoff_sdc selftest: the generator refused an unresolved source, as expected")

        # Plant the repository's file where the released form looks for it
        shadow = {}
        for mode in MODES:
            with open(os.path.join(ROOT, "flow", "hutt_engine", f"{mode}.sdc")) as handle:
                shadow[f"flow/hutt_engine/{mode}.sdc"] = handle.read()

        cases = [
            ("released form", "hutt_engine", released, None, "couldn't read file", None),
            ("released form beside a flow folder", "hutt_engine", released, shadow, "sources flow/hutt_engine/", None),
            ("port name that the netlist lacks", "hutt_engine", mistyped, None, "not found", None),
            ("whole files", "hutt_engine", whole, None, None, None),
            ("top, capture registers by a regular expression", "hutt_bd", top_regexp, None, "not found", None),
            ("top, a database that names a capture register apart from the netlist", "hutt_bd", top_renamed, None,
             "resolve the constraints differently", None),
            ("top, whole files", "hutt_bd", top_whole, None, None, "-to 3 cells"),
        ]
        passed = True
        for title, block, folder, planted, reason, expected in cases:
            say(f"check_handoff_sdc selftest: {title}")
            for mode in MODES:
                problems, notes, summary, listed = check_file(folder, block, mode, planted)
                say(f"check_handoff_sdc selftest:   {mode}: {summary}")
                for line in listed:
                    say(f"check_handoff_sdc selftest:   {mode}: both tools: {line}")
                for note in notes:
                    say(f"check_handoff_sdc selftest:   {mode}: note: {note}")
                for problem in problems:
                    say(f"check_handoff_sdc selftest:   {mode}: {problem}")
                if reason is None:
                    verdict = "passed, as expected" if not problems else "FAILED, but must pass"
                    # The settings bus's two exceptions must reach the stand-in's three capture registers
                    if not problems and expected and sum(expected in line for line in listed) != 2:
                        verdict = f"PASSED without two exceptions that name {expected}"
                elif not problems:
                    verdict = "PASSED, but must fail"
                elif any(reason in problem for problem in problems):
                    verdict = f"failed on '{reason}', as expected"
                else:
                    verdict = f"FAILED for another reason than '{reason}'"
                say(f"check_handoff_sdc selftest:   {mode}: {verdict}")
                passed &= "as expected" in verdict
    return passed


def main():
    parser = argparse.ArgumentParser(description="Read each hand-off constraint file from a copy of its folder.")
    parser.add_argument("folder", nargs="?", help="hand-off folder of one design")
    parser.add_argument("--block", action="append", choices=BLOCKS, help="block to check, both by default")
    parser.add_argument("--selftest", action="store_true", help="check that each bad form fails")
    arguments = parser.parse_args()

    if arguments.selftest:
        passed = selftest()
        say(f"check_handoff_sdc selftest: {'PASS' if passed else 'FAIL'}")
        return 0 if passed else 1
    if arguments.folder is None:
        parser.error("name a hand-off folder, or give --selftest")

    blocks = arguments.block or list(BLOCKS)
    say(f"check_handoff_sdc: reading the constraints of {', '.join(blocks)} from a copy of {arguments.folder}")
    failed = check_folder(arguments.folder, blocks)
    if failed:
        say(f"check_handoff_sdc: FAIL, {failed} of {2 * len(blocks)} files")
        return 1
    say("check_handoff_sdc: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
