#!/usr/bin/env python3
"""Test of flow/view_bounds.py on the case in tests/cases.

view_bounds_case.lib is a timing model of a small netlist (two flops behind a clock tree of two
buffers, a combinational output and a two-bit bus each way) in the form that write_timing_model
writes; view_bounds_case.bounds holds shifts for it in the form that flow/view_bounds.tcl writes,
and view_bounds_case_cells.lib two driver cells with made-up load limits. The good case must pass
with the figures below, worked out by hand from the three files; each damaged case must fail with
its own message.
"""
import os
import re
import subprocess
import sys
import tempfile

CASES = 'tests/cases'
SCRIPT = 'flow/view_bounds.py'
RAW = f'{CASES}/view_bounds_case.lib'
BOUNDS = f'{CASES}/view_bounds_case.bounds'


def run(raw, bounds, out):
    result = subprocess.run([sys.executable, SCRIPT, raw, bounds, out], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def pin_block(text, pin):
    match = re.search(r'\n    pin\("' + re.escape(pin) + r'"\) \{\n(.*?)\n    \}\n', text, re.S)
    if not match:
        raise AssertionError(f'pin {pin} not in the output')
    return match.group(1)


def timing_values(block, timing_type, table, related=None):
    found = []
    for timing in re.findall(r'timing\(\) \{\n(.*?)\n      \}', block, re.S):
        if f'timing_type : {timing_type};' not in timing:
            continue
        if related and f'related_pin : "{related}";' not in timing:
            continue
        match = re.search(table + r'\([^)]*\) \{.*?values\("([^"]*)"\)', timing, re.S)
        if match:
            found.append([float(value) for value in match.group(1).split(',')])
    if len(found) != 1:
        raise AssertionError(f'{timing_type} {table}: {len(found)} tables found')
    return found[0]


def close(actual, expected, label):
    if len(actual) != len(expected) or any(abs(a - e) > 1e-5 for a, e in zip(actual, expected)):
        raise AssertionError(f'{label}: {actual} against {expected}')


def good_case(folder):
    out = os.path.join(folder, 'good.lib')
    status, text = run(RAW, BOUNDS, out)
    if status != 0:
        raise AssertionError(f'the good case failed: {text}')
    if '7 setup, 7 hold, 6 output, 2 through arcs by edge, 3 output load limits' not in text:
        raise AssertionError(f'the good case counted otherwise: {text}')
    lib = open(out).read()
    cfg = pin_block(lib, 'cfg_req')
    close(timing_values(cfg, 'setup_rising', 'rise_constraint'), [0.08169 + 0.19395], 'cfg_req setup rise')
    close(timing_values(cfg, 'setup_rising', 'fall_constraint'), [0.07215 + 0.20019], 'cfg_req setup fall')
    close(timing_values(cfg, 'hold_rising', 'fall_constraint'), [0.02047 + 0.14705], 'cfg_req hold fall')
    if 'max_transition : 0.5000;' not in cfg:
        raise AssertionError('cfg_req has no input slew limit')
    clock = pin_block(lib, 'clk_core')
    close(timing_values(clock, 'max_clock_tree_path', 'cell_rise'), [0.24874], 'clock tree path')
    if 'max_transition : 0.2500;' not in clock:
        raise AssertionError('clk_core has no clock slew limit')
    dout = pin_block(lib, 'dout[0]')
    raw_rise = [0.58843, 0.69076, 0.75882, 0.87114, 1.05877, 1.37150, 1.89273]
    close(timing_values(dout, 'rising_edge', 'cell_rise'), [v + 0.10720 for v in raw_rise], 'dout[0] clock to output')
    close(timing_values(dout, 'rising_edge', 'rise_transition'),
          [0.02375, 0.16035, 0.25718, 0.41785, 0.68656, 1.13424, 1.88164], 'dout[0] transition')
    if 'max_capacitance : 0.3000;' not in dout:
        raise AssertionError('dout[0] has not its driver\'s load limit')
    grant = pin_block(lib, 'mem_grant')
    raw_through = [0.09081, 0.18221, 0.24028, 0.33585, 0.49561, 0.76174, 1.20502]
    close(timing_values(grant, 'combinational', 'cell_fall', 'mem_req'), [v + 0.14982 for v in raw_through],
          'mem_req to mem_grant fall')
    if 'max_capacitance : 0.2500;' not in grant:
        raise AssertionError('mem_grant has not its driver\'s load limit')
    bus_bit = pin_block(lib, 'din[1]')
    close(timing_values(bus_bit, 'setup_rising', 'rise_constraint'), [-0.05526 + 0.22864], 'din[1] setup rise')
    if lib.count('max_transition : 0.5000;') != 6 or lib.count('max_transition : 0.2500;') != 1:
        raise AssertionError('the slew limits are not on the six data inputs and the clock pin')


def damaged(folder, name, raw_edit, bounds_edit, message):
    raw = os.path.join(folder, f'{name}.lib')
    bounds = os.path.join(folder, f'{name}.bounds')
    open(raw, 'w').write(raw_edit(open(RAW).read()))
    open(bounds, 'w').write(bounds_edit(open(BOUNDS).read()))
    status, text = run(raw, bounds, os.path.join(folder, f'{name}.out.lib'))
    if status == 0:
        raise AssertionError(f'{name}: passed a damaged case')
    if message not in text:
        raise AssertionError(f'{name}: failed for another reason: {text}')


def same(text):
    return text


def drop_line(start):
    return lambda text: ''.join(line for line in text.splitlines(True) if not line.startswith(start))


DAMAGES = [
    ('missing_shift', same, drop_line('hold din[0] fall'), "arc ('hold', 'din[0]', 'fall') has no bound"),
    ('stray_shift', same, lambda text: text + 'setup no_such_pin rise 0.1\n', 'bounds without an arc'),
    ('missing_through', same, drop_line('through mem_req mem_grant rise'), 'has no bound'),
    ('missing_driver', same, drop_line('driver dout[1]'), 'output dout[1] has no driver'),
    ('unknown_cell', same, lambda text: text.replace('driver mem_grant sg13g2_and2_1', 'driver mem_grant sg13g2_or2_1'),
     'no max_capacitance found'),
    ('garbled_bounds', same, lambda text: text.replace('output dout[0] rise', 'output dout[0] up'), 'line not understood'),
    ('garbled_lib', lambda text: text.replace('timing_type : rising_edge;', 'timing_type rising_edge', 1), same,
     'line not understood'),
    ('unknown_arc', lambda text: text.replace('timing_type : combinational;', 'timing_type : three_state_enable;'), same,
     'timing_type three_state_enable not understood'),
]


def main():
    failures = []
    with tempfile.TemporaryDirectory() as folder:
        try:
            good_case(folder)
            print('PASS good case')
        except AssertionError as error:
            failures.append(f'good case: {error}')
        for name, raw_edit, bounds_edit, message in DAMAGES:
            try:
                damaged(folder, name, raw_edit, bounds_edit, message)
                print(f'PASS {name} rejected')
            except AssertionError as error:
                failures.append(str(error))
    for failure in failures:
        print(f'FAIL {failure}')
    print('view-bounds-test: ' + ('FAIL' if failures else f'PASS, good case and {len(DAMAGES)} damaged cases'))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
