#!/usr/bin/env python3
# ============================================================================
# transit_fill.py : writes the case list transit_fill.hex
# ============================================================================

from case_list import BUSY, DONE, INSTALL, STORE, Address, CaseList, main

BANK_ORDER = [2, 5, 0, 7, 1, 3, 4, 6]
ROWS = [0x80 + row for row in range(9)]
SPARE_ROW = 0x8A
RELEASES = 3


def fill_bank(case, bank):
    resident = [Address(0x800 + bank, row, bank) for row in ROWS]
    newcomer = [Address(0x880 + bank, row, bank) for row in ROWS]

    # in-transit list filled
    case.blank()
    case.comment(f"bank {bank}: nine rows, all written through with wt_ready low")
    for position, address in enumerate(resident):
        case.install(position % 2, address, 0)
    case.quiesce()
    case.wt_ready(0)
    for position, address in enumerate(resident):
        case.expect(DONE)
        case.request(position % 2, STORE, address, operand=position + 1, gap=2)
    case.idle(0x28, "one in the output register, eight in the FIFO")
    for position, address in enumerate(newcomer):
        case.expect(BUSY)
        case.request(position % 2, INSTALL, address, operand=0x40 + position,
                     note="index in transit" if position == 0 else None)
    case.expect(DONE)
    case.request(0, INSTALL, Address(0x800 + bank, SPARE_ROW, bank), operand=1,
                 note="another index: the queue has room")

    # one write-through released at a time
    case.blank()
    case.comment(f"bank {bank}: the oldest leave one by one")
    case.idle(0)
    for _ in range(RELEASES):
        case.wt_ready(100)
        case.idle(1)
        case.wt_ready(0)
        case.idle(0x1E)
        for position, address in enumerate(newcomer):
            case.request(position % 2, INSTALL, address, operand=0x40 + position)
        case.idle(0x0A)
    case.wt_ready(100)
    case.quiesce()

    # list empty
    case.blank()
    case.comment(f"bank {bank}: every index free again, one new entry at a time")
    for position, address in enumerate(newcomer):
        case.expect(DONE)
        case.request(position % 2, INSTALL, address, operand=0x60 + position, gap=8)
    case.quiesce()


def build():
    case = CaseList("transit_fill.hex", "in-transit list of one bank filled to the limit")
    for bank in BANK_ORDER:
        fill_bank(case, bank)
    case.end()
    return case


if __name__ == "__main__":
    main(build)
