# ============================================================================
# case_list.py : step words and writer for directed case lists
# ============================================================================

import sys
from typing import NamedTuple

# ----------------------------------------------------------------------------
# Opcodes and statuses
# ----------------------------------------------------------------------------
LOAD     = 0x0
STORE    = 0x1
EXCH     = 0x2
ADD      = 0x3
AND      = 0x4
OR       = 0x5
MAX      = 0x6
MIN      = 0x7
CAS      = 0x8
WAIT_EQ  = 0x9
WAIT_NE  = 0xA
INSTALL  = 0xB
ACQUIRE  = 0xC

DONE         = 0
WAITING      = 1
NOT_RESIDENT = 2
BUSY         = 3


class Address(NamedTuple):
    tag: int
    index: int
    bank: int


NO_ADDRESS = Address(0, 0, 0)

# ----------------------------------------------------------------------------
# Word layout
# ----------------------------------------------------------------------------
# Hex digits of each field, in the order the testbench reads them.
FIELDS = [
    ("control",  1),
    ("port",     1),
    ("gap",      2),
    ("opcode",   1),
    ("tag",      8),
    ("index",    2),
    ("bank",     1),
    ("operand",  8),
    ("expected", 8),
    ("sm",       2),
    ("warp",     2),
]

RULE = "// " + "=" * 76


def word(**values):
    digits = []
    for name, width in FIELDS:
        value = values.get(name, 0)
        if not 0 <= value < 16 ** width:
            raise ValueError(f"{name} {value:#x} does not fit {width} hex digits")
        digits.append(f"{value:0{width}x}")
    return "_".join(digits)


# ----------------------------------------------------------------------------
# Case list
# ----------------------------------------------------------------------------
class CaseList:
    def __init__(self, name, title):
        self.lines = [RULE, f"// {name} : {title}", RULE]

    def blank(self):
        self.lines.append("")

    def comment(self, *lines):
        for text in lines:
            self.lines.append(f"// {text}")

    def step(self, control, address=NO_ADDRESS, note=None, **values):
        line = word(control=control, tag=address.tag, index=address.index, bank=address.bank,
                    **values)
        if note:
            line += f"  // {note}"
        self.lines.append(line)

    # Control 0, port 2 or 3 joins the line before
    def request(self, port, opcode, address, operand=0, expected=0, sm=0, warp=0, gap=0,
                note=None):
        self.step(0x0, address, note, port=port, gap=gap, opcode=opcode, operand=operand,
                  expected=expected, sm=sm, warp=warp)

    def quiesce(self, note=None):
        self.step(0x1, note=note)

    def wt_ready(self, percent):
        self.step(0x2, operand=percent)

    def credits(self, percent):
        self.step(0x3, operand=percent)

    def idle(self, cycles, note=None):
        self.step(0x4, note=note, gap=cycles)

    def l2_forward(self, enabled):
        self.step(0x5, operand=int(enabled))

    # Port 1 also checks the response value
    def expect(self, status, value=None):
        if value is None:
            self.step(0x6, operand=status)
        else:
            self.step(0x6, port=1, operand=status, expected=value)

    def l2_value(self, address, value):
        self.step(0x7, address, operand=value)

    def install(self, port, address, value, note=None):
        self.step(0xB, address, note, port=port, opcode=INSTALL, operand=value)

    def check_writes(self, address, count, note=None):
        self.step(0xC, address, note, operand=count)

    def check_l2(self, address, value, note=None):
        self.step(0xD, address, note, operand=value)

    def ring_reset(self, cycles):
        self.step(0xE, operand=cycles)

    def end(self):
        self.step(0xF, note="end")

    def write(self, path):
        with open(path, "w", newline="\n") as output:
            output.write("\n".join(self.lines) + "\n")


# ----------------------------------------------------------------------------
# Shared sequences
# ----------------------------------------------------------------------------
# Woken SMs take a one-unit semaphore in turn. The first of those left gets
# it and the others wait again until its release wakes them. Ports alternate
# over every request.
def hand_off(case, semaphore, sms):
    port = 0
    waiting = list(sms)
    while waiting:
        for position, sm in enumerate(waiting):
            if position == 0:
                case.expect(DONE, 1)
            else:
                case.expect(WAITING, 0)
            case.request(port, ACQUIRE, semaphore, sm=sm)
            port ^= 1
        case.quiesce()
        case.expect(DONE, 0)
        case.request(port, ADD, semaphore, operand=1, sm=waiting[0])
        port ^= 1
        case.quiesce()
        waiting.pop(0)


# A STORE at a distance behind an ADD of its row, on each port, in two banks
def store_behind_add(case, banks, gap):
    for bank in banks:
        row = Address(0x000, 0x01, bank)
        case.blank()
        case.comment(f"row 1 of bank {bank} holds A = 0")
        case.install(0, row, 0)
        case.quiesce()
        for port in (0, 1):
            case.expect(DONE)
            case.request(port, ADD, row, operand=1)
            case.expect(DONE)
            case.request(port, STORE, row, gap=gap, note="returns 1" if port == 0 else None)
            case.quiesce()


def main(build):
    if len(sys.argv) != 2:
        sys.exit(f"usage: {sys.argv[0]} OUTPUT.hex")
    build().write(sys.argv[1])
