#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# hold_report.py
# Hold-cell area and worst hold slack by path class
# ------------------------------------------------------------------------------

"""usage: hold_report.py ODB [--spef-prefix PREFIX | --estimate] [--jobs N]
                      [--rst DOC --run NAME [--commit HASH]]

Reads the database in one OpenROAD session for each corner and mode, with
PREFIX.CORNER.spef as parasitics (default: the database's path without .odb),
or placement estimates with --estimate. Prints one PASS or FAIL line for the
hold-cell area and for every corner, mode and path class, and exits 1 on any
failure or on anything it could not read. With --rst, the tables of DOC
between its '.. begin hold-*' and '.. end hold-*' lines are rewritten.
"""

import argparse
import hashlib
import itertools
import os
import re
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from rst_tables import commit, literal, paragraph, replace_region, table  # noqa: E402

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/lib"
SRAMS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
CORNER_LABELS = {"ss_100C_1v60": "ss", "tt_025C_1v80": "tt", "ff_n40C_1v95": "ff"}
MODES = {
    "func":  "constraints/fce_func.sdc",
    "shift": "constraints/fce_shift.sdc",
}
AREA_LIMIT_PCT = 8.0
DOMAINS = ["core", "cfg", "fe"]

# ==============================================================================
# Path classes
# ==============================================================================

# Each class is (label, find_timing_paths arguments, whether a path must
# exist). A class that must have paths and has none means the constraints or
# the netlist are not what the report expects.
FUNC_CLOCKS = ["clk_core", "clk_cfg", "clk_fe"]
CLASSES = {"func": [], "shift": []}
for launch, capture in itertools.product(FUNC_CLOCKS, repeat=2):
    CLASSES["func"].append((f"{launch} to {capture}",
                            f"-from [get_clocks {launch}] -to [get_clocks {capture}]",
                            launch == capture or {launch, capture} == {"clk_core", "clk_cfg"}))
CLASSES["func"] += [
    ("clk_core to SRAM input pins (estimate)", "-to $sram_inputs", True),
    (f"inputs {literal('fe_*')} to clk_fe", "-from [get_ports fe_*]", True),
    (f"inputs {literal('sq_*')} to clk_core", "-from [get_ports -filter {direction == input} sq_*]", True),
    (f"inputs {literal('dma_*')} to clk_core", "-from [get_ports -filter {direction == input} dma_*]", True),
    (f"inputs {literal('axi_*')} to clk_cfg", "-from [get_ports -filter {direction == input} axi_*]", True),
    (f"clk_core to outputs {literal('sq_*')}", "-to [get_ports -filter {direction == output} sq_*]", True),
    (f"clk_core to outputs {literal('dma_*')}", "-to [get_ports -filter {direction == output} dma_*]", True),
    (f"clk_cfg to outputs {literal('axi_*')}", "-to [get_ports -filter {direction == output} axi_*]", True),
]
CLASSES["shift"].append(("scan_clk to scan_clk", "-from [get_clocks scan_clk] -to [get_clocks scan_clk]", True))
for launch, capture in itertools.product(DOMAINS, repeat=2):
    CLASSES["shift"].append((f"clk_{launch} tree to clk_{capture} tree",
                             f"-from $domain({launch}) -to $domain({capture})", launch == capture))
CLASSES["shift"] += [
    ("scan_clk to SRAM input pins (estimate)", "-to $sram_inputs", True),
    (f"inputs {literal('scan_in*')} to scan_clk", "-from [get_ports scan_in*]", True),
]

# ==============================================================================
# Session
# ==============================================================================

# Parasitics are read before the constraints, whose port budgets take their
# reference register from the propagated clock arrivals, and again after
# them, since a load set later is timed wrongly until the SPEF is read again.
SESSION_HEAD = r"""
read_liberty $::env(REPORT_LIB)
foreach lib $::env(REPORT_MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
set block [ord::get_db_block]

if {$::env(REPORT_SPEF) eq ""} {
  set_wire_rc -signal -layer met2
  set_wire_rc -clock  -layer met4
  estimate_parasitics -placement
} else {
  read_spef $::env(REPORT_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
if {$::env(REPORT_SPEF) ne ""} {
  read_spef $::env(REPORT_SPEF)
}

# Hold cells
# Hold cells are the buffers that hold repair names hold*, and every delay
# cell wherever it came from. Standard-cell area leaves out fill, decap and
# taps.
if {$::env(REPORT_AREA)} {
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set buffer_area 0.0
  set buffers 0
  set delay_area 0.0
  set delays 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {__(dlygate|dlymetal)} [$master getName]]} {
      set delay_area [expr {$delay_area + $area}]
      incr delays
    } elseif {[regexp {^hold[0-9]+$} [$inst getName]]} {
      set buffer_area [expr {$buffer_area + $area}]
      incr buffers
    }
  }
  puts [format "AREA %d %.3f %d %.3f %.3f" $buffers $buffer_area $delays $delay_area $cell_area]
}

# SRAM data and control inputs
set sram_inputs {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_sram_*" *] -filter "direction == input"] {
  if {![string match clk* [get_property $pin lib_pin_name]]} {
    lappend sram_inputs $pin
  }
}
puts "SRAM_PINS [llength $sram_inputs]"

# Registers by clock tree
# In scan shift every register is on scan_clk, so each is assigned to the
# tree of the root mux above it by walking its clock net up through buffers,
# inverters and clock gates.
proc net_domain {net} {
  global net_domains
  if {[info exists net_domains($net)]} {
    return $net_domains($net)
  }
  set domain none
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[regexp {^u_clk_(core|cfg|fe)_mux\.u_cell$} [$inst getName] -> root]} {
      set domain $root
    } else {
      foreach input {A CLK} {
        set iterm [$inst findITerm $input]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          set domain [net_domain [$iterm getNet]]
          break
        }
      }
    }
  }
  set net_domains($net) $domain
  return $domain
}

foreach root {core cfg fe none} {
  set domain($root) {}
}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  lappend domain([net_domain $net]) [$pin instance]
}
puts "DOMAINS [llength $domain(core)] [llength $domain(cfg)] [llength $domain(fe)] [llength $domain(none)]"

proc worst {index args} {
  set paths [find_timing_paths -path_delay min {*}$args -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "ROW $index none"
    return
  }
  # A later search frees the paths of this one, so they are read first
  set path  [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  set failing [llength [find_timing_paths -path_delay min {*}$args -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]]
  puts [format "ROW %d %.4f %d %s %s" $index $slack $failing $start $end]
}
"""

ROW = re.compile(r"^ROW (\d+) (?:(none)|(-?[\d.]+(?:e-?\d+)?) (\d+) (\S+) (\S+))$")
AREA = re.compile(r"^AREA (\d+) ([\d.]+) (\d+) ([\d.]+) ([\d.]+)$")
DOMAIN_LINE = re.compile(r"^DOMAINS (\d+) (\d+) (\d+) (\d+)$")


def session_script(mode):
    lines = [SESSION_HEAD]
    for index, (_, arguments, _) in enumerate(CLASSES[mode]):
        lines.append(f"worst {index} {arguments}")
    lines.append('puts "END"')
    return "\n".join(lines) + "\n"


def run_session(corner, mode, odb, spef, views, threads):
    environment = dict(os.environ)
    environment.update({
        "REPORT_ODB": str(odb),
        "REPORT_LIB": str(KIT / f"sky130_fd_sc_hd__{corner}.lib"),
        "REPORT_MACRO_LIBS": " ".join(str(views / f"{sram}.lib") for sram in SRAMS),
        "REPORT_SDC": MODES[mode],
        "REPORT_SPEF": str(spef) if spef else "",
        "REPORT_AREA": "1" if (corner, mode) == (CORNERS[0], "func") else "0",
    })
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(session_script(mode))
        script = handle.name
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), script]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        return None, "openroad timed out"
    finally:
        os.unlink(script)
    return result, None


# ==============================================================================
# Document
# ==============================================================================

def format_slack(value):
    return "no path" if value is None else f"{value:+.3f}"


def write_document(path, source, area, rows):
    replace_region(path, "hold-source", paragraph(source))

    buffers, buffer_area, delays, delay_area, cell_area = area
    total = buffer_area + delay_area
    share = 100.0 * total / cell_area
    replace_region(path, "hold-cells", "\n".join([
        "The hold cells of the routed block are counted in the table below.",
        "",
        table(["Cells", "Count", "Area (um2)", "Share of cell area"], [
            ["hold buffers (``hold*``)", buffers, f"{buffer_area:,.0f}", f"{100.0 * buffer_area / cell_area:.2f}%"],
            ["delay cells (``dlygate*``, ``dlymetal*``)", delays, f"{delay_area:,.0f}",
             f"{100.0 * delay_area / cell_area:.2f}%"],
            ["total", buffers + delays, f"{total:,.0f}", f"{share:.2f}%"],
            ["limit", "", "", f"{AREA_LIMIT_PCT:.0f}%"],
        ]),
        "",
        paragraph(f"Standard-cell area is {cell_area:,.0f} um2, counted without fill, decap and tap cells."),
    ]))

    for mode, name in (("func", "hold-func"), ("shift", "hold-shift")):
        slack_rows = []
        path_rows = []
        for index, (label, _, _) in enumerate(CLASSES[mode]):
            found = {corner: rows.get((corner, mode, index)) for corner in CORNERS}
            slacks = [format_slack(found[corner][0]) if found[corner] else "not read" for corner in CORNERS]
            failing = [str(found[corner][1]) if found[corner] and found[corner][0] is not None else "-"
                       for corner in CORNERS]
            slack_rows.append([label] + slacks + [", ".join(failing)])
            timed = [(found[corner][0], corner) for corner in CORNERS if found[corner] and found[corner][0] is not None]
            if timed:
                _, corner = min(timed)
                _, _, start, end = found[corner]
                path_rows.append([label, CORNER_LABELS[corner], literal(start), literal(end)])
        replace_region(path, name, "\n".join([
            paragraph("The worst hold slack of each path class is given below in ns, with the number of "
                      "endpoints below zero at ss, tt and ff."),
            "",
            table(["Paths", "ss", "tt", "ff", "Endpoints below 0"], slack_rows),
            "",
            paragraph("The worst path of each class, at the corner where it is worst, is given below."),
            "",
            table(["Paths", "Corner", "Startpoint", "Endpoint"], path_rows),
        ]))


# ==============================================================================
# Main
# ==============================================================================

def main(argv):
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("odb")
    parser.add_argument("--spef-prefix")
    parser.add_argument("--estimate", action="store_true")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--rst")
    parser.add_argument("--run")
    parser.add_argument("--commit")
    args = parser.parse_args(argv)
    if args.rst and not args.run:
        print("FAIL  --rst needs --run, the name of the run that built the database")
        return 2

    odb = Path(args.odb)
    views = odb.parent / "views"
    prefix = args.spef_prefix or str(odb.with_suffix(""))
    spefs = {corner: None if args.estimate else Path(f"{prefix}.{corner}.spef") for corner in CORNERS}
    inputs = [odb] + [Path(sdc) for sdc in MODES.values()] + [views / f"{sram}.lib" for sram in SRAMS]
    inputs += [KIT / f"sky130_fd_sc_hd__{corner}.lib" for corner in CORNERS]
    inputs += [spef for spef in spefs.values() if spef]
    if args.rst:
        inputs.append(Path(args.rst))
    missing = [str(path) for path in inputs if not path.is_file()]
    if missing:
        print(f"FAIL  inputs missing: {' '.join(missing)}")
        return 1

    threads = max(1, int(os.environ.get("THREADS", "4")) // max(1, args.jobs))
    sessions = list(itertools.product(CORNERS, MODES))
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        outcomes = list(pool.map(lambda item: run_session(*item, odb, spefs[item[0]], views, threads), sessions))

    parasitics = "placement estimates" if args.estimate else f"{prefix}.CORNER.spef"
    print(f"hold_report: {odb}, parasitics {parasitics}, one session per corner and mode")

    failures = 0
    area = None
    rows = {}
    for (corner, mode), (result, error) in zip(sessions, outcomes):
        if error or result.returncode != 0 or "\nEND" not in result.stdout:
            output = (result.stdout + result.stderr).strip().splitlines() if result else []
            reason = error or f"openroad exit {result.returncode}: {' / '.join(output[-3:])}"
            print(f"FAIL  {corner} {mode}: session did not finish ({reason})")
            failures += 1
            continue
        seen = set()
        for line in result.stdout.splitlines():
            if line.startswith("AREA "):
                match = AREA.match(line)
                if not match:
                    print(f"FAIL  unparsed line: {line}")
                    failures += 1
                    continue
                area = (int(match.group(1)), float(match.group(2)), int(match.group(3)),
                        float(match.group(4)), float(match.group(5)))
            elif line.startswith("DOMAINS "):
                match = DOMAIN_LINE.match(line)
                if not match or (mode == "shift" and (int(match.group(4)) > 0 or 0 in
                                                      [int(match.group(n)) for n in (1, 2, 3)])):
                    print(f"FAIL  {corner} {mode}: registers not traced to one clock tree each: {line}")
                    failures += 1
            elif line.startswith("SRAM_PINS "):
                if line.split()[1] == "0":
                    print(f"FAIL  {corner} {mode}: no SRAM input pins found")
                    failures += 1
            elif line.startswith("ROW "):
                match = ROW.match(line)
                if not match:
                    print(f"FAIL  {corner} {mode}: unparsed line: {line}")
                    failures += 1
                    continue
                index, none, slack, failing, start, end = match.groups()
                index = int(index)
                seen.add(index)
                if none:
                    rows[(corner, mode, index)] = (None, 0, "", "")
                else:
                    rows[(corner, mode, index)] = (float(slack), int(failing), start, end)
        unread = set(range(len(CLASSES[mode]))) - seen
        if unread:
            print(f"FAIL  {corner} {mode}: path classes not reported: "
                  f"{', '.join(CLASSES[mode][index][0] for index in sorted(unread))}")
            failures += 1

    if area is None:
        print("FAIL  hold-cell area not read")
        failures += 1
    else:
        buffers, buffer_area, delays, delay_area, cell_area = area
        share = 100.0 * (buffer_area + delay_area) / cell_area if cell_area else float("inf")
        verdict = "PASS" if share <= AREA_LIMIT_PCT else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict:6}hold cells {buffers + delays} ({buffers} buffers, {delays} delay cells), "
              f"{buffer_area + delay_area:.0f} um2 of {cell_area:.0f} um2 standard-cell area, "
              f"{share:.2f}% (limit {AREA_LIMIT_PCT:.0f}%)")

    print(f"{'':6}{'corner':15}{'mode':7}{'paths':40}{'slack ns':>9}{'below 0':>9}  worst path")
    for corner, mode in sessions:
        for index, (label, _, required) in enumerate(CLASSES[mode]):
            if (corner, mode, index) not in rows:
                continue
            slack, failing, start, end = rows[(corner, mode, index)]
            plain = label.replace("``", "")
            if slack is None:
                verdict = "FAIL" if required else ""
                failures += required
                print(f"{verdict:6}{corner:15}{mode:7}{plain:40}{'-':>9}{'-':>9}  no hold-checked path")
                continue
            verdict = "PASS" if slack >= 0.0 else "FAIL"
            failures += verdict == "FAIL"
            print(f"{verdict:6}{corner:15}{mode:7}{plain:40}{slack:9.3f}{failing:9d}  {start} to {end}")

    if args.rst:
        if area is None or any((corner, mode, 0) not in rows for corner, mode in sessions):
            print(f"FAIL  {args.rst} not written, since a session gave no figures")
            return 1
        digest = hashlib.sha256(odb.read_bytes()).hexdigest()
        source = "\n".join([
            f"The figures below are generated by ``scripts/hold_report.py`` from run {args.run} "
            f"(commit {args.commit or commit()}). The run's routed database has the SHA-256 digest "
            f"``{digest[:16]}``. Each corner and mode was timed in an OpenROAD session of its own, with that "
            f"corner's Liberty, the committed constraints of the mode and "
            + ("placement estimates of the parasitics." if args.estimate
               else f"the parasitics extracted for that corner ({Path(prefix).name}.CORNER.spef)."),
        ])
        write_document(args.rst, source, area, rows)
        print(f"hold_report: tables written to {args.rst}")

    print(f"hold_report: {'FAIL' if failures else 'PASS'}, {failures} failing items")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
