#!/usr/bin/env python3
# ============================================================================
# pipeline_c10_free_entry.py : writes the case list pipeline_c10_free_entry.hex
# ============================================================================

from case_list import (ADD, BUSY, DONE, INSTALL, STORE, WAITING, WAIT_EQ, Address, CaseList,
                       main)

BANK = 7
CREDITS = 8
QUEUED = [Address(0x000, row, BANK) for row in range(1, 5)]
FIFTH = Address(0x000, 0x00, BANK)

# Fillers in banks 0 to 6
FILLERS = [Address(0xA10 + position, 0x09 + position, position % 7) for position in range(9)]

# Wake flags
FLAGS = [Address(0xB00 + flag, 0x10 + flag, BANK) for flag in range(17)]


def build():
    case = CaseList("pipeline_c10_free_entry.hex", "last free entry taken one stage ahead")

    # write-through queue
    case.blank()
    case.comment("rows 1 to 4 of bank 7, fillers in other banks")
    for position, address in enumerate(QUEUED + FILLERS):
        case.install(position % 2, address, 0)
    case.quiesce()

    case.blank()
    case.comment("fillers hold the port, three entries queued in bank 7")
    case.wt_ready(0)
    for position, filler in enumerate(FILLERS):
        case.expect(DONE)
        case.request(position % 2, STORE, filler, operand=1)
    case.idle(0x28)
    for address in QUEUED[:3]:
        case.expect(DONE)
        case.request(0, STORE, address, operand=1)
    case.idle(0x14)
    case.expect(DONE)
    case.request(0, ADD, QUEUED[3], operand=1, note="takes the fourth entry")
    case.expect(BUSY)
    case.request(0, INSTALL, FIFTH, operand=1, note="needs a fifth")
    case.idle(0x14)
    case.wt_ready(100)
    case.quiesce()
    case.expect(DONE)
    case.request(0, INSTALL, FIFTH, operand=1)
    case.quiesce()

    # wake queue
    case.blank()
    case.comment("wake queue: credits spent, seven wakes queued, two more at distance 1")
    for position, flag in enumerate(FLAGS):
        case.install(position % 2, flag, 0)
    case.quiesce()
    case.credits(0)
    for sm, flag in enumerate(FLAGS[:CREDITS]):
        case.expect(WAITING)
        case.request(1, WAIT_EQ, flag, expected=1, sm=sm)
    for flag in FLAGS[:CREDITS]:
        case.expect(DONE)
        case.request(0, STORE, flag, operand=1, gap=2)
    case.idle(0x28)
    for sm in range(CREDITS, len(FLAGS)):
        case.expect(WAITING)
        case.request(1, WAIT_EQ, FLAGS[sm], expected=1, sm=sm)
    case.idle(0x0A)
    for flag in FLAGS[CREDITS:-2]:
        case.expect(DONE)
        case.request(0, STORE, flag, operand=1, gap=2)
    case.idle(0x14)
    case.expect(DONE)
    case.request(0, STORE, FLAGS[-2], operand=1, note="eighth entry")
    case.expect(BUSY)
    case.request(0, STORE, FLAGS[-1], operand=1, note="ninth, one stage behind")
    case.idle(0x14)
    case.credits(100)
    case.quiesce()
    case.end()
    return case


if __name__ == "__main__":
    main(build)
