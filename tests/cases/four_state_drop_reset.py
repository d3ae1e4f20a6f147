#!/usr/bin/env python3
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
import scan_shift

# Damaged copy of the synthesized top, which the four-state check must reject: the flop that
# drives one control output loses its reset.
source, port, target = sys.argv[1:4]
text = pathlib.Path(source).read_text()
top = scan_shift.read_netlists([source])["corr_top"]

drivers = [name for name, (cell_type, pins) in top.instances.items()
           if "Q" in pins and [top.root(bit) for bit in pins["Q"]] == [top.root(port)]]
if len(drivers) != 1:
    sys.exit(f"four_state_drop_reset.py: {len(drivers)} flops drive {port}")

start, end = scan_shift.pin_span(text, drivers[0], "RESET_B")
print(f"reset of {drivers[0]} ({text[start:end]}) tied off")
pathlib.Path(target).write_text(text[:start] + "1'b1" + text[end:])
