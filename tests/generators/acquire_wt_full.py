#!/usr/bin/env python3
# ============================================================================
# acquire_wt_full.py : writes the case list acquire_wt_full.hex
# ============================================================================

from case_list import (ACQUIRE, ADD, BUSY, DONE, STORE, WAITING, Address, CaseList, hand_off,
                       main)

BANK = 7
SEMAPHORE = Address(0x700, 0x20, BANK)
WAITED = Address(0x701, 0x21, BANK)
QUEUED = {row: Address(0x000, row, BANK) for row in range(1, 7)}

# Fourteen fillers on rows 9 and 0A of banks 0 to 6
FILLERS = [Address(0xA10 + position, 0x09 + position // 7, position % 7)
           for position in range(14)]


def build():
    case = CaseList("acquire_wt_full.hex",
                    "release and ACQUIRE meeting a full write-through queue")

    # rows
    case.blank()
    case.comment("S = 0 and T = 1 on rows 20 and 21 of bank 7, rows 1 to 6 fill its",
                 "queue, fillers in the other banks hold the port")
    case.install(0, SEMAPHORE, 0)
    case.install(1, WAITED, 1)
    for row, address in QUEUED.items():
        case.install(row % 2, address, 0)
    for position, filler in enumerate(FILLERS):
        case.install(position % 2, filler, 0)
    case.quiesce()
    case.comment("SM 5 waits on S")
    case.expect(WAITING, 0)
    case.request(0, ACQUIRE, SEMAPHORE, sm=5)
    case.quiesce()

    # queue filled
    case.wt_ready(0)
    for position, filler in enumerate(FILLERS):
        case.request(position % 2, STORE, filler, operand=1)
    case.idle(0x28)
    for row in range(1, 5):
        case.request(0, STORE, QUEUED[row], operand=1)
    case.idle(0x28)
    case.comment("two more, of which the last is refused")
    case.request(0, STORE, QUEUED[5], operand=1)
    case.expect(BUSY, 0)
    case.request(0, STORE, QUEUED[6], operand=1)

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
    case.comment("ACQUIRE of T needs a new entry")
    case.expect(BUSY, 0)
    case.request(0, ACQUIRE, WAITED, sm=11)
    case.comment("ACQUIRE of row 1 merges into its queued write-through")
    case.expect(DONE, 1)
    case.request(1, ACQUIRE, QUEUED[1], sm=12)
    case.idle(0x14)
    case.wt_ready(100)
    case.quiesce()
    case.check_l2(QUEUED[1], 0, "the merged write-through carried 0")

    # drained
    case.comment("with the queue drained the release and the ACQUIRE of T go through")
    case.expect(DONE, 0)
    case.request(0, ADD, SEMAPHORE, operand=1, sm=2, note="wakes SMs 5, 30 and 40")
    case.expect(DONE, 1)
    case.request(1, ACQUIRE, WAITED, sm=11)
    case.quiesce()
    hand_off(case, SEMAPHORE, [5, 30, 40])
    case.end()
    return case


if __name__ == "__main__":
    main(build)
