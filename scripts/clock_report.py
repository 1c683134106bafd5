#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# clock_report.py
# Clock insertion delay and skew at every corner
# ------------------------------------------------------------------------------

"""usage: clock_report.py ODB [--spef-prefix PREFIX | --estimate] [--sdc SDC]

Reads the database once per corner in OpenROAD, with PREFIX.CORNER.spef as
parasitics (default: the database's path without .odb), or placement
estimates with --estimate. Prints one PASS or FAIL line per clock, corner and
figure, and exits 1 on any failure or on anything it could not read.
"""

import argparse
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

# Insertion delay and skew limits (ns) of the specification
LIMITS = {
    "clk_core": (3.5, 0.7),
    "clk_cfg":  (3.5, 0.7),
    "clk_fe":   (3.0, 0.5),
}

# Latency of each sink is the arrival of its active edge, without the OCV
# derates, which belong to path timing and not to the tree. Clock gates are
# not sinks; the registers behind them are.
SESSION = r"""
read_db $::env(REPORT_ODB)
read_liberty $::env(REPORT_LIB)
foreach lib $::env(REPORT_MACRO_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
unset_timing_derate
set_wire_rc -signal -layer met2
set_wire_rc -clock  -layer met4
if {$::env(REPORT_SPEF) eq ""} {
  estimate_parasitics -placement
} else {
  read_spef $::env(REPORT_SPEF)
}

set sinks {}
set macro_pins 0
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set cell [get_property [$pin instance] ref_name]
  if {[string match *dlclkp* $cell]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    incr unclocked
    continue
  }
  set falling [string match *_N [get_property $pin lib_pin_name]]
  foreach clock $clocks {
    set name [get_property $clock name]
    if {$falling} {
      set edge [expr {[lindex [$clock waveform] 1] * 1e9}]
      set arrival [get_property $pin arrival_max_fall]
    } else {
      set edge [expr {[lindex [$clock waveform] 0] * 1e9}]
      set arrival [get_property $pin arrival_max_rise]
    }
    if {$arrival eq "" || ![string is double $arrival]} {
      puts "UNREAD [get_full_name $pin]"
      continue
    }
    set latency [expr {$arrival - $edge}]
    set macro [string match sky130_sram_* $cell]
    if {![dict exists $sinks $name]} {
      dict set sinks $name [list 0 0 1e9 "" -1e9 ""]
    }
    lassign [dict get $sinks $name] count macros low low_pin high high_pin
    incr count
    incr macros $macro
    if {$latency < $low} {
      set low $latency
      set low_pin [get_full_name $pin]
    }
    if {$latency > $high} {
      set high $latency
      set high_pin [get_full_name $pin]
    }
    dict set sinks $name [list $count $macros $low $low_pin $high $high_pin]
  }
}
puts "UNCLOCKED $unclocked"
dict for {name figures} $sinks {
  lassign $figures count macros low low_pin high high_pin
  puts [format "CLOCK %s %d %d %.4f %.4f %s %s" $name $count $macros $low $high $low_pin $high_pin]
}
puts "END"
"""

LINE = re.compile(r"^CLOCK (\S+) (\d+) (\d+) (-?[\d.]+) (-?[\d.]+) (\S+) (\S+)$")


def run_corner(corner, odb, spef, sdc, script):
    environment = dict(os.environ)
    environment.update({
        "REPORT_ODB": str(odb),
        "REPORT_LIB": str(KIT / f"sky130_fd_sc_hd__{corner}.lib"),
        "REPORT_MACRO_LIBS": " ".join(str(VIEWS / f"{sram}.lib") for sram in SRAMS),
        "REPORT_SDC": str(sdc),
        "REPORT_SPEF": str(spef) if spef else "",
    })
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", script]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        return corner, None, "openroad timed out"
    return corner, result, None


def main(argv):
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("odb")
    parser.add_argument("--spef-prefix")
    parser.add_argument("--estimate", action="store_true")
    parser.add_argument("--sdc", default="constraints/fce_func.sdc")
    args = parser.parse_args(argv)

    odb = Path(args.odb)
    prefix = args.spef_prefix or str(odb.with_suffix(""))
    inputs = [odb, Path(args.sdc)] + [VIEWS / f"{sram}.lib" for sram in SRAMS]
    inputs += [KIT / f"sky130_fd_sc_hd__{corner}.lib" for corner in CORNERS]
    spefs = {corner: None if args.estimate else Path(f"{prefix}.{corner}.spef") for corner in CORNERS}
    inputs += [spef for spef in spefs.values() if spef]
    missing = [str(path) for path in inputs if not path.is_file()]
    if missing:
        print(f"FAIL  inputs missing: {' '.join(missing)}")
        return 1

    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(SESSION)
        script = handle.name

    with ThreadPoolExecutor(max_workers=3) as pool:
        outcomes = list(pool.map(lambda corner: run_corner(corner, odb, spefs[corner], args.sdc, script), CORNERS))
    os.unlink(script)

    parasitics = "placement estimate" if args.estimate else f"{prefix}.CORNER.spef"
    print(f"clock_report: {odb}, parasitics {parasitics}, no OCV derate, active edge at each sink")
    print(f"{'':6}{'clock':10}{'corner':15}{'figure':11}{'ns':>8}{'limit':>8}  sinks (macro pins), pin")

    failures = 0
    for corner, result, error in outcomes:
        if error or result.returncode != 0 or "\nEND" not in result.stdout:
            output = (result.stdout + result.stderr).strip().splitlines() if result else []
            reason = error or f"openroad exit {result.returncode}: {' / '.join(output[-3:])}"
            print(f"FAIL  {corner}: session did not finish ({reason})")
            failures += 1
            continue
        clocks = {}
        for line in result.stdout.splitlines():
            if line.startswith("UNREAD "):
                print(f"FAIL  {corner}: no arrival at {line.split()[1]}")
                failures += 1
            elif line.startswith("UNCLOCKED "):
                unclocked = int(line.split()[1])
                if unclocked:
                    print(f"FAIL  {corner}: {unclocked} register clock pins reached by no clock")
                    failures += 1
            elif line.startswith("CLOCK "):
                match = LINE.match(line)
                if not match:
                    print(f"FAIL  {corner}: unparsed line: {line}")
                    failures += 1
                    continue
                name, count, macros, low, high, low_pin, high_pin = match.groups()
                clocks[name] = (int(count), int(macros), float(low), float(high), low_pin, high_pin)

        macro_total = sum(figures[1] for figures in clocks.values())
        if macro_total != 2 * 6:
            print(f"FAIL  {corner}: {macro_total} SRAM clock pins found, 12 expected")
            failures += 1

        for name, (insertion_limit, skew_limit) in LIMITS.items():
            if name not in clocks:
                print(f"FAIL  {name:10}{corner:15}no sinks found")
                failures += 1
                continue
            count, macros, low, high, low_pin, high_pin = clocks[name]
            rows = [
                ("insertion", high, insertion_limit, high_pin),
                ("skew", high - low, skew_limit, f"{low_pin} to {high_pin}"),
            ]
            for figure, value, limit, where in rows:
                verdict = "PASS" if value <= limit else "FAIL"
                failures += verdict == "FAIL"
                print(f"{verdict:6}{name:10}{corner:15}{figure:11}{value:8.3f}{limit:8.2f}  {count} ({macros}), {where}")

    print(f"clock_report: {'FAIL' if failures else 'PASS'}, {failures} failing items")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
