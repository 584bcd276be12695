#!/usr/bin/env python3
# ============================================================================
# acquire_meet.py : writes the case list acquire_meet.hex
# ============================================================================

from case_list import ACQUIRE, ADD, DONE, LOAD, WAITING, Address, CaseList, main

SEMAPHORE = Address(0x401, 0x50, 4)


def build():
    case = CaseList("acquire_meet.hex", "release and ACQUIRE of one semaphore in one cycle")

    def acquire(port, sm, status, value=0):
        case.expect(status, value)
        case.request(port, ACQUIRE, SEMAPHORE, sm=sm)

    def release(port, sm, note=None):
        case.expect(DONE, 0)
        case.request(port, ADD, SEMAPHORE, operand=1, sm=sm, note=note)

    # two waiters
    case.blank()
    case.comment("S = 0 on row 50 of bank 4, SMs 5 and 9 wait")
    case.install(0, SEMAPHORE, 0)
    case.quiesce()
    acquire(0, 5, WAITING)
    acquire(1, 9, WAITING)
    case.quiesce()

    # release on port 0
    case.blank()
    case.comment("release on port 0, ACQUIRE of SM 30 on port 1: SM 30 takes the unit")
    release(0, 2, "wakes SMs 5 and 9 with 1")
    acquire(3, 30, DONE, 1)
    case.quiesce()
    case.comment("the woken SMs ask again and wait")
    acquire(0, 5, WAITING)
    acquire(1, 9, WAITING)
    case.quiesce()

    # release on port 1
    case.blank()
    case.comment("ACQUIRE of SM 40 on port 0, release of SM 30 on port 1")
    acquire(0, 40, WAITING)
    release(3, 30, "wakes SMs 5, 9 and 40 with 1")
    case.quiesce()
    case.comment("the first to ask again takes the unit")
    acquire(0, 5, DONE, 1)
    acquire(1, 9, WAITING)
    acquire(0, 40, WAITING)
    case.quiesce()
    release(1, 5)
    case.quiesce()
    acquire(0, 9, DONE, 1)
    acquire(1, 40, WAITING)
    case.quiesce()
    release(0, 9)
    case.quiesce()
    acquire(1, 40, DONE, 1)
    case.quiesce()
    release(1, 40, "no waiter, no wake")
    case.expect(DONE, 1)
    case.request(0, LOAD, SEMAPHORE)
    case.quiesce()
    case.end()
    return case


if __name__ == "__main__":
    main(build)
