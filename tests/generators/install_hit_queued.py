#!/usr/bin/env python3
# ============================================================================
# install_hit_queued.py : writes the case list install_hit_queued.hex
# ============================================================================

from case_list import DONE, INSTALL, LOAD, STORE, WAITING, WAIT_EQ, Address, CaseList, main

BANK = 3
RESIDENT = Address(0x300, 0x60, BANK)

# Fillers in every bank but bank 3
OTHER_BANKS = [0, 1, 2, 4, 5, 6, 7]
FILLERS = [Address(0x310 + position, 0x61 + position, OTHER_BANKS[position % 7])
           for position in range(9)]


def build():
    case = CaseList("install_hit_queued.hex",
                    "INSTALL of a resident address with its write-through queued")

    # rows
    case.blank()
    case.comment("address A in bank 3, nine filler rows in other banks")
    case.install(0, RESIDENT, 0)
    for position, filler in enumerate(FILLERS):
        case.install(position % 2, filler, 0)
    case.quiesce()
    case.check_writes(RESIDENT, 1)
    case.expect(WAITING)
    case.request(1, WAIT_EQ, RESIDENT, expected=5, sm=3, note="SM 3 waits on A")
    case.idle(0x0A)

    # write-through queued
    case.blank()
    case.comment("fillers hold the write-through port, so the next one of A stays queued in bank 3")
    case.wt_ready(0)
    for position, filler in enumerate(FILLERS):
        case.expect(DONE)
        case.request(position % 2, STORE, filler, operand=1)
    case.idle(0x28)
    case.expect(DONE)
    case.request(0, STORE, RESIDENT, operand=1, note="wakes SM 3, write-through of A queued")
    case.idle(0x14)
    case.expect(WAITING)
    case.request(1, WAIT_EQ, RESIDENT, expected=7, sm=4, note="SM 4 waits on A")
    case.idle(0x0A)
    case.expect(DONE)
    case.request(0, INSTALL, RESIDENT, operand=2, note="hit: acts as STORE, wakes SM 4, merges")
    case.expect(DONE)
    case.request(1, LOAD, RESIDENT, note="hits with 2")
    case.idle(0x14)
    case.wt_ready(100)
    case.quiesce()
    case.check_writes(RESIDENT, 1, "STORE and INSTALL left as one write-through")
    case.check_l2(RESIDENT, 2)

    # write-through in transit
    case.blank()
    case.comment("the same with the write-through of A already in transit")
    case.wt_ready(0)
    case.expect(DONE)
    case.request(0, STORE, RESIDENT, operand=3)
    case.idle(0x1E)
    case.expect(DONE)
    case.request(0, INSTALL, RESIDENT, operand=4, note="a hit is never held back by its own index")
    case.expect(DONE)
    case.request(1, LOAD, RESIDENT, note="hits with 4")
    case.idle(0x0A)
    case.wt_ready(100)
    case.quiesce()
    case.check_writes(RESIDENT, 2)
    case.check_l2(RESIDENT, 4)
    case.end()
    return case


if __name__ == "__main__":
    main(build)
