#!/usr/bin/env python3
# ============================================================================
# pipeline_c9_next_queue_view.py : writes the case list pipeline_c9_next_queue_view.hex
# ============================================================================

from case_list import ADD, BUSY, DONE, INSTALL, Address, CaseList, main

BANKS = [1, 6]


def build():
    case = CaseList("pipeline_c9_next_queue_view.hex",
                    "INSTALL one cycle behind an update of its index")
    for bank in BANKS:
        resident = Address(0x000, 0x01, bank)
        other_tag = Address(0x001, 0x01, bank)

        case.blank()
        case.comment(f"row 1 of bank {bank} holds A = 0, queues empty")
        case.install(0, resident, 0)
        case.quiesce()

        # next cycle, then same cycle
        for port, note in [(0, "the write-through of A is one stage ahead"), (3, None)]:
            case.expect(DONE)
            case.request(0, ADD, resident, operand=1)
            case.expect(BUSY)
            case.request(port, INSTALL, other_tag, operand=1, note=note)
            case.quiesce()

        case.idle(0x1E)
        case.expect(DONE)
        case.request(0, INSTALL, other_tag, operand=1)
        case.quiesce()
    case.end()
    return case


if __name__ == "__main__":
    main(build)
