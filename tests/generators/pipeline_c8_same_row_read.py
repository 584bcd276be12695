#!/usr/bin/env python3
# ============================================================================
# pipeline_c8_same_row_read.py : writes the case list pipeline_c8_same_row_read.hex
# ============================================================================

from case_list import CaseList, main, store_behind_add


def build():
    case = CaseList("pipeline_c8_same_row_read.hex", "update three cycles behind an update of its row")
    store_behind_add(case, banks=[0, 3], gap=2)
    case.end()
    return case


if __name__ == "__main__":
    main(build)
