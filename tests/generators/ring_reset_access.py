#!/usr/bin/env python3
# ============================================================================
# ring_reset_access.py : writes the case list ring_reset_access.hex
# ============================================================================

from case_list import ADD, LOAD, Address, CaseList, main

BANKS = 8
RING_RESET_CYCLES = 8
COUNTED = [Address(0x710 + bank, 0x24, bank) for bank in range(BANKS)]
MISSED = [Address(0x790 + bank, 0x24, bank) for bank in range(BANKS)]


def build():
    case = CaseList("ring_reset_access.hex",
                    "first ring access right after a minimum ring reset")

    # counters
    case.blank()
    case.comment("counters of every bank made nonzero")
    for bank in range(BANKS):
        case.install(bank % 2, COUNTED[bank], 0)
    case.quiesce()
    for bank in range(BANKS):
        case.request(bank % 2, ADD, COUNTED[bank], operand=1)
        case.request(1 - bank % 2, LOAD, MISSED[bank])
    case.quiesce()

    # ring resets
    case.blank()
    case.comment(f"ring reset of {RING_RESET_CYCLES} cycles, instruction and data scans at once")
    case.ring_reset(RING_RESET_CYCLES)

    case.blank()
    case.comment("again after more updates, and once a cycle longer")
    for bank in range(BANKS):
        case.request(bank % 2, ADD, COUNTED[bank], operand=2)
    case.quiesce()
    case.ring_reset(RING_RESET_CYCLES)
    case.ring_reset(RING_RESET_CYCLES + 1)
    case.end()
    return case


if __name__ == "__main__":
    main(build)
