#!/usr/bin/env python3
# ============================================================================
# acquire_wake_full.py : writes the case list acquire_wake_full.hex
# ============================================================================

from case_list import (ACQUIRE, ADD, BUSY, DONE, STORE, WAITING, WAIT_EQ, Address, CaseList,
                       hand_off, main)

BANK = 2
WAKE_DEPTH = 8
FLAGS = [Address(0x60 + flag, 0x50 + flag, BANK) for flag in range(WAKE_DEPTH)]
SEMAPHORE = Address(0x70, 0x5C, BANK)
WAITED = Address(0x71, 0x5D, BANK)


def build():
    case = CaseList("acquire_wake_full.hex",
                    "release and ACQUIRE meeting a full wake queue")

    # flags and semaphores
    case.blank()
    case.comment("wake flags on rows 50 to 57 of bank 2, S = 0 and T = 1")
    rows = [(flag, 0) for flag in FLAGS] + [(SEMAPHORE, 0), (WAITED, 1)]
    for position, (address, value) in enumerate(rows):
        case.install(position % 2, address, value)
    case.quiesce()
    case.comment("SM 5 waits on S, SM 7 on T")
    case.expect(WAITING, 0)
    case.request(0, ACQUIRE, SEMAPHORE, sm=5)
    case.expect(WAITING, 1)
    case.request(1, WAIT_EQ, WAITED, expected=9, sm=7)
    case.quiesce()

    # credits spent
    case.comment("eight wakes spend every credit")
    case.credits(0)
    for sm, flag in enumerate(FLAGS):
        case.request(1, WAIT_EQ, flag, expected=1, sm=sm)
    for flag in FLAGS:
        case.request(0, STORE, flag, operand=1, gap=0x0F)
    case.idle(0x3C)

    # queue full
    case.comment("eight more fill the queue")
    for position, flag in enumerate(FLAGS):
        case.request(1, WAIT_EQ, flag, expected=2, sm=0x14 + position)
    case.idle(0x0A)
    for flag in FLAGS:
        case.request(0, STORE, flag, operand=2, gap=2)
    case.idle(0x1E)

    # meetings on the full queue
    case.comment("release on port 0 and ACQUIRE on port 1: the release is refused")
    case.expect(BUSY, 0)
    case.request(0, ADD, SEMAPHORE, operand=1, sm=2)
    case.expect(WAITING, 0)
    case.request(3, ACQUIRE, SEMAPHORE, sm=30)
    case.comment("ACQUIRE on port 0 and release on port 1")
    case.expect(WAITING, 0)
    case.request(0, ACQUIRE, SEMAPHORE, sm=40)
    case.expect(BUSY, 0)
    case.request(3, ADD, SEMAPHORE, operand=1, sm=2)
    case.comment("ACQUIRE of T, which has a waiter, needs a wake entry")
    case.expect(BUSY, 0)
    case.request(0, ACQUIRE, WAITED, sm=11)
    case.idle(0x1E)
    case.credits(100)
    case.quiesce()

    # drained
    case.comment("with the queue drained the release and the ACQUIRE of T go through")
    case.expect(DONE, 0)
    case.request(0, ADD, SEMAPHORE, operand=1, sm=2, note="wakes SMs 5, 30 and 40")
    case.expect(DONE, 1)
    case.request(1, ACQUIRE, WAITED, sm=11, note="wakes SM 7 with 0")
    case.quiesce()
    hand_off(case, SEMAPHORE, [5, 30, 40])
    case.end()
    return case


if __name__ == "__main__":
    main(build)
