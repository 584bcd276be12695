#!/usr/bin/env python3
# ============================================================================
# busy_wake.py : writes the case list busy_wake.hex
# ============================================================================

from case_list import ADD, BUSY, DONE, STORE, WAITING, WAIT_EQ, Address, CaseList, main

BANK = 2
WAKE_DEPTH = 8
FLAGS = [Address(0x60 + flag, 0x50 + flag, BANK) for flag in range(WAKE_DEPTH + 1)]
QUIET = Address(0x70, 0x5A, BANK)


def build():
    case = CaseList("busy_wake.hex", "BUSY from a full wake queue of eight entries")

    # flags
    case.blank()
    case.comment("wake flags on rows 50..58 of bank 2, row 5a has no waiters")
    for position, flag in enumerate(FLAGS):
        case.install(position % 2, flag, 0)
    case.install(0, QUIET, 0)
    case.quiesce()

    # credits spent
    case.comment("eight wakes spend every credit")
    case.credits(0)
    for sm, flag in enumerate(FLAGS[:WAKE_DEPTH]):
        case.request(1, WAIT_EQ, flag, expected=1, sm=sm)
    for flag in FLAGS[:WAKE_DEPTH]:
        case.request(0, STORE, flag, operand=1, gap=0x0F)
    case.idle(0x3C)

    # queue full
    case.comment("eight wakes fill the queue, the ninth is refused")
    for position, flag in enumerate(FLAGS):
        case.request(1, WAIT_EQ, flag, expected=2, sm=0x14 + position)
    case.idle(0x0A)
    for flag in FLAGS[:WAKE_DEPTH]:
        case.expect(DONE)
        case.request(0, STORE, flag, operand=2, gap=2)
    case.idle(0x1E)
    case.expect(BUSY)
    case.request(0, STORE, FLAGS[WAKE_DEPTH], operand=2, note="needs a ninth wake entry")
    case.expect(DONE)
    case.request(1, ADD, QUIET, operand=1, note="no waiters: needs no wake entry")
    case.expect(WAITING)
    case.request(0, WAIT_EQ, FLAGS[5], expected=3, sm=0x28,
                 note="registering a wait needs no entry")
    case.idle(0x1E)
    case.credits(100)
    case.quiesce("the eight queued wakes leave, none lost")

    # drained
    case.comment("with the queue drained the refused update goes through")
    case.expect(DONE)
    case.request(0, STORE, FLAGS[WAKE_DEPTH], operand=2)
    case.quiesce()
    case.end()
    return case


if __name__ == "__main__":
    main(build)
