#!/usr/bin/env python3
# ============================================================================
# hot_flag.py : writes the case list hot_flag.hex
# ============================================================================

from case_list import (ACQUIRE, ADD, AND, CAS, EXCH, INSTALL, LOAD, MAX, MIN, OR, STORE,
                       WAIT_EQ, WAIT_NE, Address, CaseList, main)

FLAG = Address(0x05, 0x22, 1)
NEIGHBOUR = Address(0x06, 0x23, 1)
DISTANCES = [1, 2, 3]

# Opcode, operand and expected value of each atomic, opcode 15 last
ATOMICS = [
    (AND,     0x00000FF0, 0x00000000),
    (OR,      0x0000000F, 0x00000000),
    (MAX,     0x00001000, 0x00000000),
    (MIN,     0x00000010, 0x00000000),
    (CAS,     0x00000020, 0x00000010),
    (CAS,     0x00000030, 0x00000010),
    (EXCH,    0x00000007, 0x00000000),
    (ADD,     0xFFFFFFF9, 0x00000000),
    (ACQUIRE, 0x00000005, 0x00000005),
    (LOAD,    0x00000000, 0x00000000),
    (0xF,     0x00000001, 0x00000001),
]


def build():
    case = CaseList("hot_flag.hex", "back-to-back updates of one hot flag")

    # rows
    case.blank()
    case.comment("hot flag: row 22 of bank 1, neighbour row 23")
    case.request(0, INSTALL, FLAG, operand=0, note="hot flag = 0")
    case.request(1, INSTALL, NEIGHBOUR, operand=100, gap=1, note="neighbour = 100")
    case.quiesce()

    # Each pair adds two powers of two, so the flag's value shows which adds
    # took effect. The shift wraps at 16 bits.
    pair = 0
    for distance in DISTANCES:
        for first in (0, 1):
            for second in (0, 1):
                low = 1 << (2 * pair % 16)
                case.comment(f"distance {distance}, port {first} then port {second}")
                case.request(first, ADD, FLAG, operand=low, note=f"ADD {low}")
                case.request(second, ADD, FLAG, operand=low << 1, gap=distance - 1)
                case.idle(6)
                pair += 1

    # waiters
    for distance in DISTANCES:
        gap = distance - 1
        case.comment(f"waiter then update at distance {distance}")
        case.request(0, WAIT_EQ, FLAG, expected=0xABC, sm=5, note="registers SM 5")
        case.request(1, WAIT_NE, FLAG, sm=9, gap=gap, note="holds, done at once")
        case.request(0, STORE, FLAG, operand=0xABC, gap=gap, note="wakes SM 5")
        case.request(1, WAIT_EQ, FLAG, expected=0xABC, sm=7, gap=gap,
                     note="holds after the store")
        case.request(0, WAIT_NE, FLAG, expected=0xABC, sm=11, gap=gap, note="registers SM 11")
        case.request(1, STORE, FLAG, operand=0xABC, gap=gap, note="same value, no wake")
        case.request(0, EXCH, FLAG, operand=0xDEF, gap=gap, note="wakes SM 11")
        case.idle(6)

    # atomics
    case.comment("every atomic back to back on both ports")
    for opcode, operand, expected in ATOMICS:
        case.request(0, opcode, FLAG, operand=operand, expected=expected, sm=3)
        case.request(1, opcode, NEIGHBOUR, operand=operand, expected=expected, sm=4)

    # same cycle
    case.comment("same cycle, same address: port 0 first")
    case.request(0, ADD, FLAG, operand=1, sm=1)
    case.request(3, ADD, FLAG, operand=2, sm=2)
    case.request(0, STORE, FLAG, operand=9, sm=1)
    case.request(3, CAS, FLAG, operand=0xA, expected=9, sm=2)
    case.request(0, WAIT_EQ, FLAG, expected=1, sm=1)
    case.request(3, STORE, FLAG, operand=1, sm=2, note="wakes SM 1 in the next cycle")
    case.request(0, WAIT_EQ, FLAG, expected=2, sm=6)
    case.request(3, WAIT_EQ, FLAG, expected=2, sm=8)
    case.request(0, ADD, FLAG, operand=1, sm=1)
    case.request(3, LOAD, FLAG, sm=2, note="load sees the add")
    case.request(0, LOAD, FLAG, sm=1)
    case.request(3, ADD, NEIGHBOUR, operand=1, sm=2, note="different rows of one bank")
    case.quiesce()
    case.end()
    return case


if __name__ == "__main__":
    main(build)
