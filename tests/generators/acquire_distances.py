#!/usr/bin/env python3
# ============================================================================
# acquire_distances.py : writes the case list acquire_distances.hex
# ============================================================================

from case_list import (ACQUIRE, ADD, DONE, INSTALL, LOAD, NOT_RESIDENT, STORE, WAITING,
                       Address, CaseList, main)

BANK = 3
SEMAPHORE = Address(0x301, 0x40, BANK)

# Port, opcode, operand, SM, expected status and value, note. The first
# request goes in without a gap, every later one at the distance.
SEMAPHORE_ROUND = [
    (0, ACQUIRE, 0, 5, DONE,    2, None),
    (1, ACQUIRE, 0, 6, DONE,    1, None),
    (0, ACQUIRE, 0, 7, WAITING, 0, None),
    (1, ADD,     1, 5, DONE,    0, "wakes SM 7"),
    (0, ACQUIRE, 0, 7, DONE,    1, None),
    (1, ACQUIRE, 0, 9, WAITING, 0, None),
    (0, ADD,     1, 6, DONE,    0, "wakes SM 9"),
    (0, ACQUIRE, 0, 9, DONE,    1, None),
    (1, ADD,     1, 7, DONE,    0, None),
    (1, ACQUIRE, 0, 5, DONE,    1, "same port"),
    (1, LOAD,    0, 0, DONE,    0, None),
]


def build():
    case = CaseList("acquire_distances.hex",
                    "back-to-back ACQUIREs and ACQUIRE behind INSTALL")

    # hot semaphore
    case.blank()
    case.comment("hot semaphore S on row 40 of bank 3")
    case.install(0, SEMAPHORE, 2)
    case.quiesce()

    # distances 1 to 3
    for distance in (1, 2, 3):
        case.blank()
        case.comment(f"distance {distance}, ports alternating")
        case.request(0, STORE, SEMAPHORE, operand=2)
        case.quiesce()
        for position, (port, opcode, operand, sm, status, value, note) in \
                enumerate(SEMAPHORE_ROUND):
            gap = distance - 1 if position > 0 else 0
            case.expect(status, value)
            case.request(port, opcode, SEMAPHORE, operand=operand, sm=sm, gap=gap, note=note)
        case.quiesce()

    # same cycle
    case.blank()
    case.comment("a pair in one cycle: port 1 sees port 0")
    case.request(0, STORE, SEMAPHORE, operand=1)
    case.quiesce()
    case.expect(DONE, 1)
    case.request(0, ACQUIRE, SEMAPHORE, sm=5)
    case.expect(WAITING, 0)
    case.request(3, ACQUIRE, SEMAPHORE, sm=6)
    case.expect(DONE, 0)
    case.request(0, ADD, SEMAPHORE, operand=1, sm=5)
    case.expect(DONE, 1)
    case.request(3, ACQUIRE, SEMAPHORE, sm=6)
    case.quiesce()

    # behind INSTALL
    fresh = Address(0x302, 0x41, BANK)
    case.blank()
    case.comment("INSTALL of a free row with an ACQUIRE on port 1 in the same cycle")
    case.expect(DONE, 0)
    case.request(0, INSTALL, fresh, operand=1)
    case.expect(DONE, 1)
    case.request(3, ACQUIRE, fresh, sm=5)
    case.quiesce()
    case.comment("INSTALL that hits, ACQUIRE one cycle behind")
    case.expect(DONE, 0)
    case.request(0, INSTALL, fresh, operand=0)
    case.expect(WAITING, 0)
    case.request(1, ACQUIRE, fresh, sm=6)
    case.quiesce()

    # behind a replacing INSTALL
    for distance, row in [(2, 0x42), (3, 0x43)]:
        resident = Address(0x310, row, BANK)
        replacing = Address(0x311, row, BANK)
        gap = distance - 1
        case.blank()
        case.comment(f"INSTALL replacing a resident row, ACQUIREs at distance {distance}")
        case.install(0, resident, 5)
        case.quiesce()
        case.idle(0x30)
        case.expect(DONE, 0)
        case.request(0, INSTALL, replacing, operand=2)
        case.expect(DONE, 2)
        case.request(1, ACQUIRE, replacing, sm=5, gap=gap)
        case.expect(NOT_RESIDENT, 0)
        case.request(0, ACQUIRE, resident, sm=6, gap=gap, note="the replaced address")
        case.expect(DONE, 1)
        case.request(1, ACQUIRE, replacing, sm=7, gap=gap)
        case.expect(WAITING, 0)
        case.request(0, ACQUIRE, replacing, sm=8, gap=gap)
        case.quiesce()

    case.blank()
    case.end()
    return case


if __name__ == "__main__":
    main(build)
