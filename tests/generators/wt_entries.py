#!/usr/bin/env python3
# ============================================================================
# wt_entries.py : writes the case list wt_entries.hex
# ============================================================================

from case_list import ADD, BUSY, DONE, INSTALL, STORE, Address, CaseList, main

BANKS = 8
TAG = 0xE20
OTHER_TAG = 0xE21
QUEUED_ROWS = [0xE0, 0xE1, 0xE2, 0xE3]
GUARDED_ROWS = QUEUED_ROWS[:3]
FILLER_ROW = 0xE4
EXTRA_FILLER_ROW = 0xE5


def row(index, bank):
    return Address(TAG, index, bank)


# Each store of a pass writes a value that names its pass, bank and row.
def stored(run, index, bank):
    return run * 0x1000 + bank * 0x100 + (index & 0xF) * 0x10


def fill_port(case, run):
    case.wt_ready(0)
    for bank in range(BANKS):
        case.request(bank % 2, STORE, row(FILLER_ROW, bank),
                     operand=stored(run, FILLER_ROW, bank))
    case.request(0, STORE, row(EXTRA_FILLER_ROW, 0), operand=stored(run, EXTRA_FILLER_ROW, 0))
    case.idle(0x28)


def store_rows(case, run, rows, held):
    for index in rows:
        for bank in range(BANKS):
            case.expect(DONE, held(index, bank))
            case.request(bank % 2, STORE, row(index, bank), operand=stored(run, index, bank))
    case.idle(0x10)


def guard(case):
    for index in GUARDED_ROWS:
        for bank in range(BANKS):
            case.expect(BUSY)
            case.request(bank % 2, INSTALL, Address(OTHER_TAG, index, bank), operand=0xBAD)


def build():
    case = CaseList("wt_entries.hex",
                    "merges and replacement guard on every write-through entry")

    # rows
    case.blank()
    case.comment("rows e0 to e3 of every bank, e4 fills the port, e5 of bank 0 as well")
    case.wt_ready(100)
    position = 0
    for bank in range(BANKS):
        for index in QUEUED_ROWS + [FILLER_ROW]:
            case.install(position % 2, row(index, bank), 0)
            position += 1
    case.install(1, row(EXTRA_FILLER_ROW, 0), 0)
    case.quiesce()

    # first pass
    case.blank()
    case.comment("nine write-throughs fill the east FIFO and its output register, so",
                 "every entry queued after them stays in its bank")
    fill_port(case, 1)

    case.blank()
    case.comment("rows e0 to e2 take three entries in each bank, whichever the tail")
    store_rows(case, 1, GUARDED_ROWS, lambda index, bank: 0)

    case.blank()
    case.comment("INSTALL of another tag on a queued index is refused")
    guard(case)

    case.blank()
    case.comment("row e3 takes the last entry")
    store_rows(case, 1, QUEUED_ROWS[3:], lambda index, bank: 0)

    case.blank()
    case.comment("with the queue full, e4 needs an entry and is refused")
    for bank in range(BANKS):
        case.expect(BUSY)
        case.request(bank % 2, ADD, row(FILLER_ROW, bank), operand=1)

    # merges
    case.blank()
    case.comment("an update of each queued row merges, DONE though the queue is full")
    for index in QUEUED_ROWS:
        for bank in range(BANKS):
            case.expect(DONE, stored(1, index, bank))
            case.request(bank % 2, ADD, row(index, bank), operand=1)
    case.idle(0x10)
    case.wt_ready(100)
    case.quiesce()

    case.blank()
    case.comment("one write-through a row after its install's, with the merged value")
    for bank in range(BANKS):
        for index in QUEUED_ROWS:
            case.check_writes(row(index, bank), 2)
            case.check_l2(row(index, bank), stored(1, index, bank) + 1)

    # second pass
    case.blank()
    case.comment("the fillers move every tail on by one entry, two in bank 0, so the",
                 "three entries guarded next include the one that row e3 took above")
    fill_port(case, 2)

    case.blank()
    case.comment("rows e0 to e2 again")
    store_rows(case, 2, GUARDED_ROWS, lambda index, bank: stored(1, index, bank) + 1)

    case.blank()
    case.comment("the guard again on the shifted entries")
    guard(case)
    case.idle(0x10)
    case.wt_ready(100)
    case.quiesce()
    case.end()
    return case


if __name__ == "__main__":
    main(build)
