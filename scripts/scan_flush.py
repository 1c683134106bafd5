#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_flush.py
# Gate-level scan shift flush of a stitched fce
# ------------------------------------------------------------------------------

"""usage: openroad -python -exit scripts/scan_flush.py DESIGN.odb WORK_DIR [--break-link]

Writes the netlist of DESIGN.odb to WORK_DIR, traces its chains, and shifts a
pattern through all of them in Icarus with the kit's functional cell models.
--break-link ties one flop's scan input in the middle of chain 3 to its own
output before the netlist is written, so the flush must fail.
"""

import os
import re
import subprocess
import sys

import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_scan import CHAINS, SCAN_FLOP, trace_chain  # noqa: E402

ROOT             = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH            = os.path.join(ROOT, "tests", "scan", "fce_scan_tb.sv")
SRAM_MODELS      = [os.path.join(ROOT, "tb", "models", name) for name in
                    ("sky130_sram_1kbyte_1rw1r_32x256_8.v", "sky130_sram_2kbyte_1rw1r_32x512_8.v")]
COMPILE_TIMEOUT  = 1200
SIMULATE_TIMEOUT = 3600


def cell_models():
    root = os.environ.get("PDK_ROOT", "/opt/pdk")
    folder = os.path.join(root, "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog")
    return [os.path.join(folder, "primitives.v"), os.path.join(folder, "sky130_fd_sc_hd.v")]


def make_up(block):
    """Length and falling-edge head of each chain."""
    chains = []
    for index in range(CHAINS):
        elements, fault = trace_chain(block, index, 100000)
        if fault:
            raise RuntimeError(f"chain {index} {fault}")
        flops = [inst for inst in elements if SCAN_FLOP.search(inst.getMaster().getName())]
        head = 0
        while head < len(flops) and flops[head].findITerm("CLK_N") is not None:
            head += 1
        chains.append((flops, head))
    return chains


def break_link(flops):
    """Ties the scan input of the middle flop to its own output."""
    victim = flops[len(flops) // 2]
    scan_input = victim.findITerm("SCD")
    scan_input.disconnect()
    scan_input.connect(victim.findITerm("Q").getNet())
    return victim.getName()


def run(command, log, timeout):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0:
        raise RuntimeError(f"{command[0]} exited with {result.returncode}, see {log}")


def main(argv):
    arguments = [a for a in argv[1:] if not a.startswith("--")]
    options = [a for a in argv[1:] if a.startswith("--")]
    if len(arguments) != 2 or any(o != "--break-link" for o in options):
        print(__doc__, file=sys.stderr)
        return 2
    database, work = arguments
    os.makedirs(work, exist_ok=True)

    try:
        tech = openroad.Tech()
        design = openroad.Design(tech)
        design.readDb(database)
        block = design.getBlock()
        if block is None:
            raise RuntimeError(f"cannot read {database}")
        chains = make_up(block)
        if options:
            name = break_link(chains[3][0])
            print(f"scan_flush: link into {name} in chain 3 broken in the netlist copy")

        # The scan stage names each enable buffer and its output net alike,
        # which Verilog does not allow, so such nets are renamed in this
        # session before the netlist is written. The database is not saved.
        clashes = [net for net in block.getNets() if block.findInst(net.getName()) is not None]
        for net in clashes:
            net.rename(net.getName() + "_net")
        if clashes:
            print(f"scan_flush: {len(clashes)} nets named like an instance renamed in the netlist copy")

        netlist = os.path.join(work, "fce_scan.v")
        design.evalTclString(f"write_verilog {netlist}")
        if not os.path.exists(netlist):
            raise RuntimeError(f"write_verilog wrote no {netlist}")

        # Functional models give every flop and latch one unit of delay and
        # every gate none, so the clock trees arrive together and no shift
        # path races its capture edge.
        image = os.path.join(work, "fce_scan.vvp")
        run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "fce_scan_tb", "-o", image,
             BENCH, netlist, *cell_models(), *SRAM_MODELS],
            os.path.join(work, "compile.log"), COMPILE_TIMEOUT)

        plusargs = []
        for index, (flops, head) in enumerate(chains):
            plusargs += [f"+length{index}={len(flops)}", f"+falling_head{index}={head}"]
        log = os.path.join(work, "flush.log")
        run(["vvp", "-n", image, *plusargs], log, SIMULATE_TIMEOUT)

        with open(log) as text:
            lines = text.read().splitlines()
        chain_lines = [line for line in lines if re.match(r"chain \d+ ", line)]
        for line in chain_lines:
            print(f"scan_flush: {line}")
        verdict = [line for line in lines if line in ("PASS", "FAIL")]
        if len(chain_lines) != CHAINS or len(verdict) != 1:
            raise RuntimeError(f"{log} holds {len(chain_lines)} chain lines and {len(verdict)} verdicts")
        passed = verdict[0] == "PASS"
    except Exception as error:
        print(f"scan_flush: {type(error).__name__}: {error}")
        passed = False

    print(f"scan_flush: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
