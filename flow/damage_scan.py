#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# damage_scan.py
# Copy of a stitched database with chain faults
# ------------------------------------------------------------------------------

"""usage: openroad -python -exit flow/damage_scan.py IN.odb OUT.odb

Removes the first lockup latch, so that its flops meet without one, moves a
falling-edge head flop behind the first rising flop of its chain, and moves a
synchronizer's first stage from the middle of a chain to the tail of the
longest other, joining that chain's port buffer to the moved flop past its
scan-mode gate. Where that move alone keeps the lengths within the check's
spread, ordinary flops of the target's tail clock are moved as well, just
ahead of the first stage, until the longest chain exceeds the shortest by more
than the check allows. In a further chain, a synchronizer's first stage
is moved from earlier in its domain to stand just before the lockup latch at
that domain's end. No chain carries two faults. The scan check must fail on
the copy in balance, lockups, falling_head, tails, first_stages and
port_gates.
"""

import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from check_scan import (CHAINS, FIRST_STAGE, LENGTH_SPREAD, LOCKUP, SCAN_FLOP, Clocks,  # noqa: E402
                        flop_clock, master, trace_chain)


def reconnect(inst, pin, net):
    if pin == "SCD" and "__dlxtn_" in inst.getMaster().getName():
        pin = "D"
    iterm = inst.findITerm(pin)
    iterm.disconnect()
    iterm.connect(net)


def main(argv):
    if len(argv) != 3:
        print(__doc__, file=sys.stderr)
        return 2
    db = odb.dbDatabase.create()
    if odb.read_db(db, argv[1]) is None:
        print(f"damage_scan.py: cannot read {argv[1]}", file=sys.stderr)
        return 1
    block = db.getChip().getBlock()

    chains = []
    for index in range(CHAINS):
        elements, fault = trace_chain(block, index, 100000)
        if fault:
            print(f"damage_scan.py: chain {index} {fault}", file=sys.stderr)
            return 1
        chains.append(elements)

    # Faults chosen in separate chains before any is made
    latched = [(chain, inst) for chain, elements in enumerate(chains) for inst in elements
               if "__dlxtn_" in inst.getMaster().getName()]
    falling = [chain for chain, elements in enumerate(chains) if elements[0].findITerm("CLK_N") is not None]
    if not latched or not falling:
        print("damage_scan.py: no lockup latch or no falling-edge head", file=sys.stderr)
        return 1
    latch_chain, latch = latched[0]
    falling_chain = next((c for c in falling if c != latch_chain), falling[0])
    used = {latch_chain, falling_chain}
    found = [(chain, position) for chain, elements in enumerate(chains) if chain not in used
             for position, inst in enumerate(elements[1:-1], 1) if FIRST_STAGE.search(inst.getName())]
    if not found:
        print("damage_scan.py: no synchronizer inside a free chain", file=sys.stderr)
        return 1
    source_chain, position = found[0]
    target = max((c for c in range(CHAINS) if c not in used | {source_chain}), key=lambda c: len(chains[c]))
    used |= {source_chain, target}

    # A first stage of the same clock and edge as the flop ahead of a latch,
    # with no latch between them, and not already next to it
    clocks = Clocks()
    ahead = None
    for chain in (c for c in range(CHAINS) if c not in used and not ahead):
        elements = chains[chain]
        latches = [position for position, inst in enumerate(elements) if LOCKUP.search(master(inst))]
        for latch_position in latches:
            start = max([position + 1 for position in latches if position < latch_position], default=1)
            clock = flop_clock(clocks, elements[latch_position - 1])
            moved = next((position for position in range(start, latch_position - 1)
                          if FIRST_STAGE.search(elements[position].getName())
                          and flop_clock(clocks, elements[position]) == clock), None)
            if moved is not None:
                ahead = chain, moved, latch_position
                break
    if not ahead:
        print("damage_scan.py: no synchronizer to move before a lockup latch in a free chain", file=sys.stderr)
        return 1
    ahead_chain, moved, latch_position = ahead

    # Lockup removed
    source = latch.findITerm("D").getNet()
    latched_net = latch.findITerm("Q").getNet()
    for iterm in list(latched_net.getITerms()):
        if iterm.getInst() != latch:
            reconnect(iterm.getInst(), iterm.getMTerm().getName(), source)
    name = latch.getName()
    odb.dbInst.destroy(latch)
    odb.dbNet.destroy(latched_net)

    # Falling-edge head moved behind the first rising flop
    elements = chains[falling_chain]
    rising = next(position for position, inst in enumerate(elements) if inst.findITerm("CLK") is not None)
    head, second, first_rising = elements[0], elements[1], elements[rising]
    reconnect(second, "SCD", block.findBTerm(f"scan_in[{falling_chain}]").getNet())
    reconnect(head, "SCD", first_rising.findITerm("Q").getNet())
    reconnect(elements[rising + 1], "SCD", head.findITerm("Q").getNet())

    # Synchronizer at a tail
    elements = chains[source_chain]
    stage = elements[position]
    reconnect(elements[position + 1], "SCD", elements[position - 1].findITerm("Q").getNet())
    reconnect(stage, "SCD", chains[target][-1].findITerm("Q").getNet())
    port = block.findBTerm(f"scan_out[{target}]").getNet().getFirstOutput().getInst()
    reconnect(port, "A", stage.findITerm("Q").getNet())
    del elements[position]
    chains[target].append(stage)

    # One move keeps the spread within the limit when the source chain was
    # the longer of the two, so flops of the tail clock are moved as well.
    tail_clock = flop_clock(clocks, chains[target][-2])
    lengths = [sum(1 for inst in elements if SCAN_FLOP.search(master(inst))) for elements in chains]
    followers = 0
    while max(lengths) - min(lengths) <= LENGTH_SPREAD:
        elements = chains[source_chain]
        follower = next((position for position in range(1, len(elements) - 1)
                         if not FIRST_STAGE.search(elements[position].getName())
                         and all(SCAN_FLOP.search(master(inst)) and flop_clock(clocks, inst) == tail_clock
                                 for inst in elements[position - 1:position + 2])), None)
        if follower is None:
            print(f"damage_scan.py: no flop of the tail clock to move from chain {source_chain}", file=sys.stderr)
            return 1
        flop = elements.pop(follower)
        reconnect(elements[follower], "SCD", elements[follower - 1].findITerm("Q").getNet())
        reconnect(flop, "SCD", chains[target][-2].findITerm("Q").getNet())
        reconnect(stage, "SCD", flop.findITerm("Q").getNet())
        chains[target].insert(-1, flop)
        lengths[source_chain] -= 1
        lengths[target] += 1
        followers += 1

    # Synchronizer before a lockup latch
    elements = chains[ahead_chain]
    ahead_stage, ahead_latch = elements[moved], elements[latch_position]
    reconnect(elements[moved + 1], "SCD", elements[moved - 1].findITerm("Q").getNet())
    reconnect(ahead_stage, "SCD", elements[latch_position - 1].findITerm("Q").getNet())
    reconnect(ahead_latch, "D", ahead_stage.findITerm("Q").getNet())

    odb.write_db(db, argv[2])
    print(f"damage_scan.py: {name} removed, {head.getName()} moved behind "
          f"{first_rising.getName()} in chain {falling_chain}, {stage.getName()} and {followers} other "
          f"flops moved from chain {source_chain} to the tail of chain {target} (lengths "
          f"{min(lengths)} to {max(lengths)}), {ahead_stage.getName()} moved before "
          f"{ahead_latch.getName()} in chain {ahead_chain}, written to {argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
