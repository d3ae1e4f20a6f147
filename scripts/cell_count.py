#!/usr/bin/env python3
import collections
import json
import re
import sys

KINDS = [
    ("macros", re.compile(r"^(RM_IHPSG13_|sky130_sram_)")),
    ("blocks", re.compile(r"^\\?corr_partition$")),
    ("buffers", re.compile(r"(_buf_|__buf_|__clkbuf_)\d+$")),
    ("flops", re.compile(r"(sg13g2_s?df|sky130_fd_sc_hd__s?df)")),
    ("ties", re.compile(r"(_tie(hi|lo)$|__conb_1$)")),
]


def classify(cell_type):
    for kind, pattern in KINDS:
        if pattern.search(cell_type):
            return kind
    return "logic"


def summary(counts):
    totals = {"macros": 0, "blocks": 0, "buffers": 0, "flops": 0, "ties": 0, "logic": 0}
    for cell_type, count in counts.items():
        totals[classify(cell_type)] += count
    cells = totals["buffers"] + totals["flops"] + totals["ties"] + totals["logic"]
    return totals, cells


def line(name, totals, cells, area):
    return (f"{name}: cells {cells}, without buffers {cells - totals['buffers']}, buffers {totals['buffers']}, "
            f"flops {totals['flops']}, ties {totals['ties']}, macros {totals['macros']}, blocks {totals['blocks']}, "
            f"area {area:.0f} um2")


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: cell_count.py SYNTH_STAT_JSON[:COPIES]...")
    whole = collections.Counter()
    whole_area = 0.0
    for argument in sys.argv[1:]:
        path, _, copies = argument.partition(":")
        copies = int(copies or 1)
        with open(path) as handle:
            design = json.load(handle)["design"]
        totals, cells = summary(design["num_cells_by_type"])
        print(line(design_name(path, copies), totals, cells, design["area"]))
        for cell_type, count in design["num_cells_by_type"].items():
            if classify(cell_type) != "blocks":
                whole[cell_type] += count * copies
        whole_area += design["area"] * copies
    if len(sys.argv) > 2:
        totals, cells = summary(whole)
        print(line("total", totals, cells, whole_area))


def design_name(path, copies):
    return path if copies == 1 else f"{path} x {copies}"


if __name__ == "__main__":
    main()
