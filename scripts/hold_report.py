#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# hold_report.py
# Hold-buffer area and worst hold slack per clock pair
# ------------------------------------------------------------------------------

"""usage: hold_report.py ODB [--spef-prefix PREFIX | --estimate]

Reads the database once per corner and mode in OpenROAD, with
PREFIX.CORNER.spef as parasitics (default: the database's path without .odb),
or placement estimates with --estimate. Prints one PASS or FAIL line for the
hold-cell area and for every corner, mode and clock pair, and exits 1 on any
failure or on anything it could not read.
"""

import argparse
import itertools
import os
import re
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/lib"
VIEWS = Path("build/fce/views")
SRAMS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MODES = {
    "func":  "constraints/fce_func.sdc",
    "shift": "constraints/fce_shift.sdc",
}
AREA_LIMIT_PCT = 8.0
CLOCKS = {
    "func":  ["clk_core", "clk_cfg", "clk_fe"],
    "shift": ["scan_clk"],
}

# Hold cells are the buffers that hold repair names hold*, and every delay
# cell wherever it came from. Standard-cell area leaves out fill, decap and
# taps.
SESSION = r"""
read_db $::env(REPORT_ODB)
read_liberty $::env(REPORT_LIB)
foreach lib $::env(REPORT_MACRO_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_wire_rc -signal -layer met2
set_wire_rc -clock  -layer met4
if {$::env(REPORT_SPEF) eq ""} {
  estimate_parasitics -placement
} else {
  read_spef $::env(REPORT_SPEF)
}

if {$::env(REPORT_AREA)} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set hold_area 0.0
  set hold_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[regexp {^hold[0-9]+$} [$inst getName]] || [regexp {__(dlygate|dlymetal)} $name]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_cells
    }
  }
  puts [format "AREA %d %.1f %.1f" $hold_cells $hold_area $cell_area]
}

foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    set from [get_property $launch name]
    set to   [get_property $capture name]
    set paths [find_timing_paths -path_delay min -from $launch -to $capture -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      puts "PAIR $from $to none"
      continue
    }
    set path [lindex $paths 0]
    puts [format "PAIR %s %s %.4f %s %s" $from $to [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
puts "END"
"""

PAIR = re.compile(r"^PAIR (\S+) (\S+) (?:(none)|(-?[\d.]+(?:e-?\d+)?) (\S+) (\S+))$")
AREA = re.compile(r"^AREA (\d+) ([\d.]+) ([\d.]+)$")


def run_session(corner, mode, odb, spef, script):
    environment = dict(os.environ)
    environment.update({
        "REPORT_ODB": str(odb),
        "REPORT_LIB": str(KIT / f"sky130_fd_sc_hd__{corner}.lib"),
        "REPORT_MACRO_LIBS": " ".join(str(VIEWS / f"{sram}.lib") for sram in SRAMS),
        "REPORT_SDC": MODES[mode],
        "REPORT_SPEF": str(spef) if spef else "",
        "REPORT_AREA": "1" if (corner, mode) == (CORNERS[0], "func") else "0",
    })
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", script]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        return corner, mode, None, "openroad timed out"
    return corner, mode, result, None


def main(argv):
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("odb")
    parser.add_argument("--spef-prefix")
    parser.add_argument("--estimate", action="store_true")
    args = parser.parse_args(argv)

    odb = Path(args.odb)
    prefix = args.spef_prefix or str(odb.with_suffix(""))
    spefs = {corner: None if args.estimate else Path(f"{prefix}.{corner}.spef") for corner in CORNERS}
    inputs = [odb] + [Path(sdc) for sdc in MODES.values()] + [VIEWS / f"{sram}.lib" for sram in SRAMS]
    inputs += [KIT / f"sky130_fd_sc_hd__{corner}.lib" for corner in CORNERS]
    inputs += [spef for spef in spefs.values() if spef]
    missing = [str(path) for path in inputs if not path.is_file()]
    if missing:
        print(f"FAIL  inputs missing: {' '.join(missing)}")
        return 1

    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(SESSION)
        script = handle.name

    sessions = list(itertools.product(CORNERS, MODES))
    with ThreadPoolExecutor(max_workers=3) as pool:
        outcomes = list(pool.map(lambda item: run_session(*item, odb, spefs[item[0]], script), sessions))
    os.unlink(script)

    parasitics = "placement estimate" if args.estimate else f"{prefix}.CORNER.spef"
    print(f"hold_report: {odb}, parasitics {parasitics}")

    failures = 0
    area_seen = False
    rows = []
    for corner, mode, result, error in outcomes:
        if error or result.returncode != 0 or "\nEND" not in result.stdout:
            output = (result.stdout + result.stderr).strip().splitlines() if result else []
            reason = error or f"openroad exit {result.returncode}: {' / '.join(output[-3:])}"
            print(f"FAIL  {corner} {mode}: session did not finish ({reason})")
            failures += 1
            continue
        pairs = set()
        for line in result.stdout.splitlines():
            if line.startswith("AREA "):
                match = AREA.match(line)
                if not match:
                    print(f"FAIL  unparsed line: {line}")
                    failures += 1
                    continue
                cells, hold_area, cell_area = int(match.group(1)), float(match.group(2)), float(match.group(3))
                share = 100.0 * hold_area / cell_area if cell_area else float("inf")
                verdict = "PASS" if share <= AREA_LIMIT_PCT else "FAIL"
                failures += verdict == "FAIL"
                area_seen = True
                print(f"{verdict:6}hold cells {cells}, {hold_area:.0f} um2 of {cell_area:.0f} um2 standard-cell area, "
                      f"{share:.2f}% (limit {AREA_LIMIT_PCT:.0f}%)")
            elif line.startswith("PAIR "):
                match = PAIR.match(line)
                if not match:
                    print(f"FAIL  {corner} {mode}: unparsed line: {line}")
                    failures += 1
                    continue
                launch, capture, none, slack, start, end = match.groups()
                pairs.add((launch, capture))
                if none:
                    rows.append((corner, mode, launch, capture, None, "", ""))
                else:
                    rows.append((corner, mode, launch, capture, float(slack), start, end))
        expected = set(itertools.product(CLOCKS[mode], repeat=2))
        if not expected <= pairs:
            print(f"FAIL  {corner} {mode}: clock pairs not reported: {sorted(expected - pairs)}")
            failures += 1

    if not area_seen:
        print("FAIL  hold-cell area not read")
        failures += 1

    print(f"{'':6}{'corner':15}{'mode':7}{'launch':10}{'capture':10}{'slack ns':>9}  worst path")
    for corner, mode, launch, capture, slack, start, end in rows:
        if slack is None:
            print(f"{'':6}{corner:15}{mode:7}{launch:10}{capture:10}{'-':>9}  no hold-checked path")
            continue
        verdict = "PASS" if slack >= 0.0 else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict:6}{corner:15}{mode:7}{launch:10}{capture:10}{slack:9.3f}  {start} to {end}")

    print(f"hold_report: {'FAIL' if failures else 'PASS'}, {failures} failing items")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
