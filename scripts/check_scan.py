#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_scan.py
# Scan chain targets of a stitched fce
# ------------------------------------------------------------------------------

"""usage: openroad -python -exit scripts/check_scan.py DESIGN.odb"""

import re
import sys

import odb

CHAINS        = 8
LENGTH_SPREAD = 1

# Domains timed together, whose direct paths are not crossings
RELATED = {"clk_core": "related", "clk_cfg": "related"}

SCAN_FLOP   = re.compile(r"__sdf[a-z]+_\d+$")
LOCKUP      = re.compile(r"__dlxtn_\d+$")
BUFFER      = re.compile(r"__(buf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$")
INVERTER    = re.compile(r"__(clk)?inv_\d+$")
PORT_GATE   = re.compile(r"__and2_\d+$")
FIRST_STAGE = re.compile(r"\.stage1(\\?\[\d+\\?\])?_reg$")

results = []


def report(passed, item, figure):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {item:<14} {figure}")


def master(inst):
    return inst.getMaster().getName()


# ==============================================================================
# Clock domains
# ==============================================================================

class Clocks:
    """Clock port and inversion behind each clock net, through buffers, gates
    and the functional side of the root muxes."""

    def __init__(self):
        self.known = {}

    def source(self, net):
        if net is None:
            raise RuntimeError("a clock pin is unconnected")
        key = net.getId()
        if key not in self.known:
            self.known[key] = self.trace(net)
        return self.known[key]

    @staticmethod
    def trace(net):
        start = net.getName()
        inverted = False
        for _ in range(64):
            for bterm in net.getBTerms():
                if bterm.getIoType() == "INPUT":
                    return bterm.getName(), inverted
            driver = net.getFirstOutput()
            if driver is None:
                raise RuntimeError(f"clock net {start} is undriven at {net.getName()}")
            inst = driver.getInst()
            name = master(inst)
            if INVERTER.search(name):
                inverted = not inverted
                pin = "A"
            elif BUFFER.search(name):
                pin = "A"
            elif "__mux2_" in name:
                pin = "A0"
            elif re.search(r"__s?dlclkp_", name):
                pin = "CLK"
            else:
                raise RuntimeError(f"clock net {start} passes {name} ({inst.getName()})")
            net = inst.findITerm(pin).getNet()
            if net is None:
                raise RuntimeError(f"clock net {start} is open at {inst.getName()}/{pin}")
        raise RuntimeError(f"clock net {start} is more than 64 cells deep")


def flop_clock(clocks, inst):
    """Domain and falling edge of a scan flop."""
    pin = inst.findITerm("CLK_N")
    falling = pin is not None
    if pin is None:
        pin = inst.findITerm("CLK")
    domain, inverted = clocks.source(pin.getNet())
    return domain, falling != inverted


# ==============================================================================
# Chain trace
# ==============================================================================

def scan_loads(net):
    """Scan pins and output ports that a net reaches through buffers."""
    pins, ports = [], []
    pending, seen = [net], set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if SCAN_FLOP.search(master(inst)) and pin == "SCD":
                pins.append(inst)
            elif LOCKUP.search(master(inst)) and pin == "D":
                pins.append(inst)
            elif BUFFER.search(master(inst)) or (PORT_GATE.search(master(inst)) and pin == "A"):
                pending.append(inst.findITerm("X").getNet())
    return pins, ports


def held_by_scan_mode(inst):
    """An AND gate whose B input is the scan_mode port, through port buffers."""
    net = inst.findITerm("B").getNet()
    for _ in range(16):
        if net is None:
            return False
        if any(bterm.getName() == "scan_mode" for bterm in net.getBTerms()):
            return True
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None or not BUFFER.search(master(driver.getInst())):
            return False
        net = driver.getInst().findITerm("A").getNet()
    return False


def port_gate(block, index):
    """The gate behind scan_out[INDEX], through port buffers, or a fault."""
    port = block.findBTerm(f"scan_out[{index}]")
    if port is None or port.getNet() is None:
        return f"scan_out[{index}] has no net"
    net = port.getNet()
    for _ in range(16):
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return f"scan_out[{index}] has no driver"
        inst = driver.getInst()
        if PORT_GATE.search(master(inst)):
            if held_by_scan_mode(inst):
                return None
            return f"scan_out[{index}] gate {inst.getName()} is not held by scan_mode"
        if not BUFFER.search(master(inst)):
            return f"scan_out[{index}] is driven by {master(inst)} ({inst.getName()})"
        net = inst.findITerm("A").getNet()
    return f"scan_out[{index}] passes more than 16 buffers"


def trace_chain(block, index, limit):
    """Elements of chain INDEX from scan_in to scan_out, or a fault."""
    port = block.findBTerm(f"scan_in[{index}]")
    if port is None or port.getNet() is None:
        return None, f"scan_in[{index}] has no net"
    net = port.getNet()
    elements = []
    visited = set()
    while True:
        pins, ports = scan_loads(net)
        others = [p for p in ports if p.startswith("scan_out")]
        if elements and others:
            if pins or others != [f"scan_out[{index}]"]:
                return elements, f"ends at {', '.join(others)} with {len(pins)} scan loads"
            return elements, None
        if len(pins) != 1:
            where = elements[-1].getName() if elements else f"scan_in[{index}]"
            return elements, f"{where} drives {len(pins)} scan inputs"
        inst = pins[0]
        if inst.getId() in visited:
            return elements, f"loops back to {inst.getName()}"
        visited.add(inst.getId())
        elements.append(inst)
        if len(elements) > limit:
            return elements, "longer than the design"
        net = inst.findITerm("Q").getNet()
        if net is None:
            return elements, f"{inst.getName()} has no Q net"


# ==============================================================================
# Synchronizers
# ==============================================================================

def first_stage(inst, domain_of):
    """A synchronizer's first stage by name, or by a D taken straight from a
    reset pin or from a flop of an asynchronous domain."""
    if FIRST_STAGE.search(inst.getName()):
        return True
    net = inst.findITerm("D").getNet()
    for _ in range(16):
        if net is None:
            return False
        if any(bterm.getName().startswith("rst_") for bterm in net.getBTerms()):
            return True
        driver = net.getFirstOutput()
        if driver is None:
            return False
        source = driver.getInst()
        if source.getId() in domain_of:
            source_group = RELATED.get(domain_of[source.getId()], domain_of[source.getId()])
            return source_group != RELATED.get(domain_of[inst.getId()], domain_of[inst.getId()])
        if not (BUFFER.search(master(source)) or INVERTER.search(master(source))):
            return False
        net = source.findITerm("A").getNet()
    return False


# ==============================================================================
# Checks
# ==============================================================================

def check(block):
    clocks = Clocks()
    flops = [inst for inst in block.getInsts() if SCAN_FLOP.search(master(inst))]
    if not flops:
        raise RuntimeError("no scan flops in the database")
    domain_of, falling_of = {}, {}
    for inst in flops:
        domain_of[inst.getId()], falling_of[inst.getId()] = flop_clock(clocks, inst)

    chains, faults = [], []
    for index in range(CHAINS):
        elements, fault = trace_chain(block, index, len(flops) + 1000)
        chains.append(elements)
        if fault:
            faults.append(f"chain {index} {fault}")
    report(not faults, "chains",
           f"{CHAINS} chains traced from scan_in to scan_out" if not faults else "; ".join(faults))

    members = [[e for e in elements if SCAN_FLOP.search(master(e))] for elements in chains]
    counted = {}
    for elements in members:
        for inst in elements:
            counted[inst.getId()] = counted.get(inst.getId(), 0) + 1
    missing = [inst.getName() for inst in flops if inst.getId() not in counted]
    twice = [inst.getName() for inst in flops if counted.get(inst.getId(), 0) > 1]
    if faults:
        for item in ("coverage", "balance", "lockups", "falling_head", "tails", "first_stages", "port_gates"):
            report(False, item, "not judged, since the chains do not trace")
        return

    report(not missing and not twice, "coverage",
           f"{len(counted)} of {len(flops)} scan flops in a chain, {len(missing)} in none"
           + (f" (first: {', '.join(missing[:4])})" if missing else "")
           + (f", {len(twice)} in two" if twice else ""))

    lengths = [len(elements) for elements in members]
    spread = max(lengths) - min(lengths)
    report(spread <= LENGTH_SPREAD, "balance",
           f"lengths {min(lengths)} to {max(lengths)}, spread {spread} (at most {LENGTH_SPREAD})")

    # Each change of domain has a lockup latch clocked by the domain before it
    changes, latches, lockup_faults = 0, 0, []
    for index, elements in enumerate(chains):
        previous, latch = None, None
        for inst in elements:
            if LOCKUP.search(master(inst)):
                latches += 1
                if latch is not None or previous is None:
                    lockup_faults.append(f"{inst.getName()} has no flop ahead of it")
                latch = inst
                continue
            if previous is not None and domain_of[previous.getId()] != domain_of[inst.getId()]:
                changes += 1
                if latch is None:
                    lockup_faults.append(f"chain {index}: {previous.getName()} to {inst.getName()} without a latch")
                else:
                    domain, inverted = clocks.source(latch.findITerm("GATE_N").getNet())
                    if domain != domain_of[previous.getId()] or inverted or falling_of[previous.getId()]:
                        lockup_faults.append(f"{latch.getName()} is not clocked as {previous.getName()}")
            elif latch is not None:
                lockup_faults.append(f"{latch.getName()} sits inside one domain")
            previous, latch = inst, None
        if latch is not None:
            lockup_faults.append(f"{latch.getName()} ends chain {index}")
    report(not lockup_faults, "lockups",
           f"{changes} domain changes, {latches} lockup latches, each on the clock before it"
           if not lockup_faults else "; ".join(lockup_faults[:6]))

    late = []
    for index, elements in enumerate(members):
        edges = [falling_of[inst.getId()] for inst in elements]
        head = 0
        while head < len(edges) and edges[head]:
            head += 1
        if any(edges[head:]):
            late.append(f"chain {index} has {sum(edges[head:])} falling-edge flops behind a rising one")
    falling = sum(falling_of.values())
    report(not late, "falling_head",
           f"{falling} falling-edge flops, all at the head of their chain" if not late else "; ".join(late))

    tails = [elements[-1] for elements in members if elements]
    synchronizers = [inst.getName() for inst in tails if first_stage(inst, domain_of)]
    report(not synchronizers and len(tails) == CHAINS, "tails",
           "no chain ends on a synchronizer's first stage"
           if not synchronizers else "ends on " + ", ".join(synchronizers))

    # A first stage feeds its second stage alone, so it ends no chain and does
    # not stand before a lockup latch. The scan input of a next flop of its own
    # domain is held off by scan_en in the functional mode.
    placed = []
    stages = 0
    for index, elements in enumerate(chains):
        for position, inst in enumerate(elements):
            if not SCAN_FLOP.search(master(inst)) or not first_stage(inst, domain_of):
                continue
            stages += 1
            if position == len(elements) - 1:
                placed.append(f"{inst.getName()} ends chain {index}")
            elif LOCKUP.search(master(elements[position + 1])):
                placed.append(f"{inst.getName()} drives {elements[position + 1].getName()} in chain {index}")
    if not stages:
        placed.append("no synchronizer first stage found in the chains")
    report(not placed, "first_stages",
           f"{stages} synchronizer first stages, none at a chain's tail or before a lockup latch"
           if not placed else "; ".join(placed[:6]))

    ungated = [fault for fault in (port_gate(block, index) for index in range(CHAINS)) if fault]
    report(not ungated, "port_gates",
           f"{CHAINS} scan outputs held low outside scan mode" if not ungated else "; ".join(ungated))

    for index, elements in enumerate(chains):
        domains = []
        for inst in elements:
            if SCAN_FLOP.search(master(inst)) and (not domains or domains[-1] != domain_of[inst.getId()]):
                domains.append(domain_of[inst.getId()])
        head = sum(falling_of[inst.getId()] for inst in members[index])
        print(f"check_scan: chain {index}  {len(members[index]):5d} flops  {' > '.join(domains):<28}  "
              f"{len(elements) - len(members[index])} lockup  {head:3d} falling")


def main(argv):
    if len(argv) != 2:
        print(__doc__, file=sys.stderr)
        return 2
    try:
        db = odb.dbDatabase.create()
        if odb.read_db(db, argv[1]) is None:
            raise RuntimeError(f"cannot read {argv[1]}")
        check(db.getChip().getBlock())
    except Exception as error:
        print(f"FAIL  {'read':<14} {type(error).__name__}: {error}")
        return 1
    failed = results.count(False)
    print(f"check_scan: {len(results)} items, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
