#!/usr/bin/env python3
# ============================================================================
# acquire_values.py : writes the case list acquire_values.hex
# ============================================================================

from case_list import (ACQUIRE, ADD, DONE, LOAD, NOT_RESIDENT, WAITING, WAIT_EQ,
                       Address, CaseList, main)

BANK = 1


def build():
    case = CaseList("acquire_values.hex",
                    "ACQUIRE on 1, 0xFFFFFFFF and 0, misses, opcodes 13 to 15")

    a = Address(0x101, 0x30, BANK)
    b = Address(0x102, 0x31, BANK)
    c = Address(0x103, 0x32, BANK)
    d = Address(0x104, 0x33, BANK)

    # semaphores
    case.blank()
    case.comment("semaphores on rows 30 to 33 of bank 1")
    initial = [(a, 0x00000001, "A = 1"),
               (b, 0xFFFFFFFF, "B = FFFFFFFF"),
               (c, 0x00000000, "C = 0"),
               (d, 0x80000000, "D = 80000000")]
    for position, (address, value, note) in enumerate(initial):
        case.install(position % 2, address, value, note)
    case.quiesce()
    for address, _, _ in initial:
        case.check_writes(address, 1)

    # one
    case.blank()
    case.comment("1, with the operand and expected value that would make ADD keep it and",
                 "WAIT_NE sleep")
    case.expect(DONE, 1)
    case.request(0, ACQUIRE, a, expected=1, sm=5, note="DONE, 1")
    case.expect(DONE, 0)
    case.request(0, LOAD, a, note="now 0")
    case.quiesce()
    case.check_writes(a, 1, "one write-through, opcode 12")
    case.check_l2(a, 0)

    # all ones and the sign bit
    case.blank()
    case.comment("FFFFFFFF with the fields of an ADD of 1, and 80000000")
    case.expect(DONE, 0xFFFFFFFF)
    case.request(1, ACQUIRE, b, operand=1, sm=6)
    case.expect(DONE, 0xFFFFFFFE)
    case.request(1, LOAD, b)
    case.expect(DONE, 0x80000000)
    case.request(0, ACQUIRE, d, sm=7)
    case.expect(DONE, 0x7FFFFFFF)
    case.request(0, LOAD, d)
    case.quiesce()
    case.check_l2(b, 0xFFFFFFFE)
    case.check_l2(d, 0x7FFFFFFF)

    # zero
    case.blank()
    case.comment("0, with an operand of 1 and an expected value of 5: waits, never BUSY")
    case.expect(WAITING, 0)
    case.request(0, ACQUIRE, c, operand=1, expected=5, sm=5, note="SM 5 waits")
    case.expect(WAITING, 0)
    case.request(1, ACQUIRE, c, operand=0xFFFFFFFF, sm=0x7F, note="SM 127 waits")
    case.expect(WAITING, 0)
    case.request(0, ACQUIRE, c, sm=5, warp=1, note="SM 5 again, one bit")
    case.expect(DONE, 0)
    case.request(1, LOAD, c)
    case.quiesce()
    case.check_writes(c, 0, "no write-through")
    case.expect(DONE, 0)
    case.request(1, ADD, c, operand=1, sm=9, note="release wakes SMs 5 and 127 with 1")
    case.quiesce()

    # waiter on B
    case.blank()
    case.comment("a waiter on B: the wake carries the decremented value")
    case.expect(WAITING, 0xFFFFFFFE)
    case.request(0, WAIT_EQ, b, expected=7, sm=0x0A)
    case.expect(DONE, 0xFFFFFFFE)
    case.request(1, ACQUIRE, b, sm=0x0B, note="wakes SM 10 with FFFFFFFD")
    case.quiesce()

    # opcodes 13 to 15
    case.blank()
    case.comment("opcodes 13 to 15 are LOAD on 0 (A) and on 1 (C)")
    port = 0
    for address, value, sm in [(a, 0, 5), (c, 1, 6)]:
        for opcode in (0xD, 0xE, 0xF):
            case.expect(DONE, value)
            case.request(port, opcode, address, operand=0xFFFFFFFF, sm=sm)
            port ^= 1
    case.expect(DONE, 1)
    case.request(0, LOAD, c)
    case.quiesce()
    case.check_writes(a, 0)
    case.check_writes(c, 1, "the release alone")
    case.expect(DONE, 0)
    case.request(0, ADD, a, operand=1, sm=8, note="no waiter left by 13 to 15: no wake")
    case.quiesce()

    # misses
    case.blank()
    case.comment("misses: a free row, a resident row and an occupied row of another tag")
    case.expect(NOT_RESIDENT, 0)
    case.request(0, ACQUIRE, Address(0x105, 0x34, BANK), sm=5)
    case.expect(NOT_RESIDENT, 0)
    case.request(1, ACQUIRE, Address(0x201, 0x30, BANK), sm=5)
    case.expect(WAITING, 1)
    case.request(0, WAIT_EQ, c, expected=5, sm=0x0C, note="C occupied")
    case.expect(NOT_RESIDENT, 0)
    case.request(1, ACQUIRE, Address(0x203, 0x32, BANK), sm=5)
    case.quiesce()

    # L2 copy after a miss
    case.blank()
    case.comment("the L2 copy after a miss: 3 becomes 2, 0 stays 0")
    case.l2_forward(True)
    for port, address, before, after in [(0, Address(0x106, 0x35, BANK), 3, 2),
                                         (1, Address(0x107, 0x36, BANK), 0, 0)]:
        case.l2_value(address, before)
        case.expect(NOT_RESIDENT, 0)
        case.request(port, ACQUIRE, address, sm=5)
        case.check_l2(address, after)
    case.l2_forward(False)
    case.quiesce()
    case.end()
    return case


if __name__ == "__main__":
    main(build)
