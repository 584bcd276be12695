#!/usr/bin/env python3
# ============================================================================
# replace_beside_hot.py : writes the case list replace_beside_hot.hex
# ============================================================================

from case_list import ADD, BUSY, DONE, INSTALL, LOAD, STORE, Address, CaseList, main

BANK = 3
HOT = Address(0x40, 0x40, BANK)
PLAIN = Address(0x41, 0x41, BANK)
REPLACEMENT = Address(0x43, 0x41, BANK)
NEW_TAG = Address(0x45, 0x41, BANK)
BURST = 12

# Fillers of the port queue in banks 4 to 6
FILLERS = [Address(0x80 + position, 0x60 + position, 4 + position % 3) for position in range(12)]


def build():
    case = CaseList("replace_beside_hot.hex", "row replacement beside a hot flag")

    def hot_adds(count):
        for _ in range(count):
            case.request(0, ADD, HOT, operand=1, sm=1)

    # rows
    case.blank()
    case.comment("hot flag on row 40 of bank 3, plain variable on row 41")
    case.request(0, INSTALL, HOT, operand=0)
    case.request(1, INSTALL, PLAIN, operand=0, gap=1)
    case.quiesce()
    case.idle(0x28)

    # installs between the adds
    case.comment("installs into other rows of the bank while the flag is hot")
    hot_adds(BURST)
    case.expect(DONE)
    case.request(1, INSTALL, Address(0x42, 0x42, BANK), operand=77,
                 note="free row beside the hot flag")
    hot_adds(BURST)
    case.expect(DONE)
    case.request(1, INSTALL, REPLACEMENT, operand=88,
                 note="replaces P, whose write-through left long ago")
    hot_adds(BURST)

    # the flag's own row
    case.comment("install onto the hot flag's row: may wait for its write-through")
    replacing_hot = Address(0x44, 0x40, BANK)
    case.request(1, INSTALL, replacing_hot, operand=99)
    hot_adds(4)
    case.quiesce()
    case.idle(0x28, "the flag's last write-through has left")
    case.request(0, LOAD, HOT)
    case.quiesce()
    case.idle(0x28)
    case.expect(DONE)
    case.request(1, INSTALL, replacing_hot, operand=99, note="now succeeds")
    case.quiesce()

    # in transit
    case.comment("write-through in transit: the port is stalled, a new tag must wait")
    case.wt_ready(0)
    case.request(0, STORE, REPLACEMENT, operand=1234,
                 note="write-through leaves the bank, not the port")
    case.idle(0x1E)
    case.expect(BUSY)
    case.request(1, INSTALL, NEW_TAG, operand=5, note="index 41 in transit")
    case.idle(0x0A)
    case.wt_ready(100)
    case.quiesce()
    case.idle(0x28)
    case.expect(DONE)
    case.request(1, INSTALL, NEW_TAG, operand=5,
                 note="the write-through left and was acknowledged")
    case.quiesce()

    # queued in the bank
    case.comment("write-through still queued in the bank behind a full port queue")
    case.wt_ready(0)
    for position, filler in enumerate(FILLERS):
        case.request(position % 2, INSTALL, filler, operand=1, note="fills the port queue")
    case.idle(0x1E)
    case.request(0, STORE, NEW_TAG, operand=4321,
                 note="stays in bank 3's queue")
    case.idle(0x0A)
    case.expect(BUSY)
    case.request(1, INSTALL, REPLACEMENT, operand=6, note="index 41 queued")
    case.idle(0x0A)
    case.wt_ready(100)
    case.quiesce()
    case.idle(0x28)
    case.expect(DONE)
    case.request(1, INSTALL, REPLACEMENT, operand=6)
    case.quiesce()
    case.end()
    return case


if __name__ == "__main__":
    main(build)
