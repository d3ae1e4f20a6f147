#!/usr/bin/env python3
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
import scan_shift

# Damaged copy of the partition netlist, which the scan shift check must reject: flop 100 of
# chain 2 and flop 100 of chain 5 swap their scan inputs, so the two chains cross with their
# lengths unchanged.
source, target = sys.argv[1:3]
text = pathlib.Path(source).read_text()
design = scan_shift.Design(scan_shift.read_netlists([source]))

flops = [design.trace("corr_partition", f"scan_in[{chain}]")["flops"][100] for chain in (2, 5)]
spans = [scan_shift.pin_span(text, flop, "SCD") for flop in flops]
inputs = [text[start:end] for start, end in spans]
print(f"swapped scan inputs of {flops[0]} ({inputs[0]}) and {flops[1]} ({inputs[1]})")

for (start, end), replacement in sorted(zip(spans, reversed(inputs)), reverse=True):
    text = text[:start] + replacement + text[end:]
pathlib.Path(target).write_text(text)
