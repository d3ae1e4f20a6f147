#!/usr/bin/env python3
# Damaged copies of the top's Liberty view: one port loses its setup arc, or one output's
# clock-to-output delay grows by 10 ps.
import re
import sys

source, target, damage = sys.argv[1:4]
lines = open(source).read().splitlines()
out = []
pin = None
block = []
changed = 0
for line in lines:
    match = re.match(r'^    pin\("(.+)"\) \{$', line)
    if match:
        pin = match.group(1)
    if damage == "drop_setup" and pin == "result_ready":
        if line == "      timing() {":
            block = [line]
            continue
        if block:
            block.append(line)
            if line == "      }":
                if any("timing_type : setup_rising;" in text for text in block):
                    changed += 1
                else:
                    out.extend(block)
                block = []
            continue
    if damage == "late_output" and pin == "result_data[51]" and block == [] and "values(" in line:
        if out[-2].strip().startswith("cell_"):
            values = re.search(r'values\("([^"]+)"\)', line).group(1)
            later = ",".join(f"{float(value) + 0.010:.5f}" for value in values.split(","))
            line = line.replace(values, later)
            changed += 1
    out.append(line)
if not changed:
    sys.exit(f"{damage}: nothing to damage in {source}")
open(target, "w").write("\n".join(out) + "\n")
print(f"{damage}: {changed} groups changed in {target}")
