#!/usr/bin/env python3
# ============================================================================
# pipeline_c7_forward_row.py : writes the case list pipeline_c7_forward_row.hex
# ============================================================================

from case_list import CaseList, main, store_behind_add


def build():
    case = CaseList("pipeline_c7_forward_row.hex", "update two cycles behind an update of its row")
    store_behind_add(case, banks=[0, 3], gap=1)
    case.end()
    return case


if __name__ == "__main__":
    main(build)
