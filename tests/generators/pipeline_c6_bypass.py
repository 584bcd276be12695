#!/usr/bin/env python3
# ============================================================================
# pipeline_c6_bypass.py : writes the case list pipeline_c6_bypass.hex
# ============================================================================

from case_list import CaseList, main, store_behind_add


def build():
    case = CaseList("pipeline_c6_bypass.hex", "update one cycle behind an update of its row")
    store_behind_add(case, banks=[0, 3], gap=0)
    case.end()
    return case


if __name__ == "__main__":
    main(build)
