#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# reset_sim.py
# Four-state reset simulation of the synthesized netlist
# ------------------------------------------------------------------------------

"""usage: reset_sim.py [--netlist FILE] [--work DIR]

FILE defaults to build/fce/synth.v and DIR to build/reset_sim. The exit code
is 1 when a control output is X or Z after reset, or when anything fails to
run.

Control outputs are the handshake and flag pins, which a receiver acts on
without a qualifier (sq_cmd_ready, sq_flag_valid, dma_rec_valid, axi_awready,
axi_wready, axi_bvalid, axi_arready, axi_rvalid), the framing and response
pins that steer the receiver once valid is high (dma_rec_last, axi_bresp,
axi_rresp), and scan_out, which a tester compares directly. The data pins
(sq_flag_die, sq_flag_codeword, dma_rec_data, axi_rdata) are only read with
their valid and are not judged.
"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT  = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "reset" / "fce_reset_tb.sv"
SRAMS = [ROOT / "tb" / "models" / f"{name}.v" for name in
         ("sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8")]
GROUPS = ["command", "flags", "records", "axi_write", "axi_read", "scan"]

COMPILE_TIMEOUT  = 900
SIMULATE_TIMEOUT = 900


def cell_models():
    folder = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    return [folder / "primitives.v", folder / "sky130_fd_sc_hd.v"]


def run(command, log, timeout):
    with open(log, "w") as output:
        result = subprocess.run([str(part) for part in command], stdout=output, stderr=subprocess.STDOUT,
                                timeout=timeout)
    if result.returncode != 0:
        raise RuntimeError(f"{Path(command[0]).name} exited with {result.returncode}, see {log}")


def simulate(netlist, work):
    for path in [netlist, BENCH, *SRAMS, *cell_models()]:
        if not Path(path).is_file():
            raise RuntimeError(f"missing {path}")
    work.mkdir(parents=True, exist_ok=True)

    # Functional models with one unit of delay in every flop and latch, so a
    # flop behind a clock gate never races the data launched on the root edge
    image = work / "reset.vvp"
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "fce_reset_tb", "-o", image,
         BENCH, netlist, *cell_models(), *SRAMS],
        work / "compile.log", COMPILE_TIMEOUT)

    log = work / "simulate.log"
    run(["vvp", "-n", image], log, SIMULATE_TIMEOUT)
    return log.read_text().splitlines()


def judge(lines):
    groups = {}
    started = []
    done = False
    header = None
    for line in lines:
        if match := re.fullmatch(r"group (\w+) (known|unknown) (.+)", line):
            groups[match[1]] = (match[2] == "known", match[3])
        elif match := re.fullmatch(r"start (\w+) unknown", line):
            started.append(match[1])
        elif line.startswith("released "):
            header = line
        elif line == "done":
            done = True
        elif not re.fullmatch(r"\S+: \$finish called at \d+ \(1ps\)", line):
            raise RuntimeError(f"unexpected simulator line: {line}")

    if not done or header is None:
        raise RuntimeError("the simulation ended before its summary")
    if sorted(groups) != sorted(GROUPS):
        raise RuntimeError(f"groups reported: {' '.join(sorted(groups))}")
    if not started:
        raise RuntimeError("no output was unknown before reset, so the start was not all X")

    print(f"reset_sim: {header}; unknown before reset: {' '.join(started)}")
    passed = True
    for name in GROUPS:
        known, text = groups[name]
        print(f"reset_sim: {name:<10} {'known  ' if known else 'UNKNOWN'} {text}")
        passed &= known
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", type=Path, default=ROOT / "build/fce/synth.v")
    parser.add_argument("--work", type=Path, default=ROOT / "build/reset_sim")
    options = parser.parse_args()

    try:
        passed = judge(simulate(options.netlist.resolve(), options.work.resolve()))
    except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
        print(f"reset_sim: {type(error).__name__}: {error}")
        passed = False

    print(f"reset_sim: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
