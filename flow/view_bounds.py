#!/usr/bin/env python3
"""Apply the bounds of flow/view_bounds.tcl to a level's timing model.

Usage: view_bounds.py RAW_LIB BOUNDS OUT_LIB

Each check arc of the model grows by the shift of its input, data edge and check, each
clock-to-output arc by the shift of its output and edge, and each input-to-output arc by the
shift of its pair and output edge. Data inputs get the input slew bound as max_transition and
clock pins the clock slew bound, so that the level above repairs its wires to the condition that
the shifts assume; outputs get the max_capacitance of the cell pin that drives them. The clock
tree path arcs are left as they are. The script fails on an arc without a shift, a shift that
no arc uses, an output without a driver, and any line that it does not understand.
"""
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{\s*$')
SIMPLE = re.compile(r'^\s*(\w+)\s*:\s*("[^"]*"|[^;"]*?)\s*;?\s*$')
COMPLEX = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*;\s*$')
CLOSE = re.compile(r'^\s*\}\s*$')
VALUES = re.compile(r'^(\s*values\s*\(\s*")([^"]*)("\s*\)\s*;\s*)$')


class Fail(Exception):
    pass


def unquote(text):
    text = text.strip()
    return text[1:-1] if text.startswith('"') and text.endswith('"') else text


def read_bounds(path):
    bounds = {'shift': {}, 'driver': {}, 'library': []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            try:
                if kind in ('input_slew', 'clock_slew') and len(words) == 2:
                    bounds[kind] = float(words[1])
                elif kind == 'library' and len(words) == 2:
                    bounds['library'].append(words[1])
                elif kind in ('setup', 'hold', 'output') and len(words) == 4 and words[2] in ('rise', 'fall'):
                    bounds['shift'][(kind, words[1], words[2])] = float(words[3])
                elif kind == 'through' and len(words) == 5 and words[3] in ('rise', 'fall'):
                    bounds['shift'][(kind, (words[1], words[2]), words[3])] = float(words[4])
                elif kind == 'driver' and len(words) == 4:
                    bounds['driver'][words[1]] = (words[2], words[3])
                else:
                    raise ValueError
            except ValueError:
                raise Fail(f'{path}:{number}: line not understood: {line.rstrip()}')
    for key in ('input_slew', 'clock_slew'):
        if key not in bounds:
            raise Fail(f'{path}: no {key} line')
    return bounds


def output_limits(libraries, drivers):
    """max_capacitance of each driver's cell pin, from the Liberty files of the session."""
    wanted = set(drivers.values())
    found = {}
    for path in libraries:
        stack = []
        with open(path, errors='replace') as handle:
            for line in handle:
                group = GROUP.match(line)
                if group:
                    stack.append((group.group(1), unquote(group.group(2))))
                    continue
                if CLOSE.match(line):
                    if stack:
                        stack.pop()
                    continue
                simple = SIMPLE.match(line)
                if simple and simple.group(1) == 'max_capacitance' and len(stack) >= 3 \
                        and stack[-1][0] == 'pin' and stack[-2][0] == 'cell':
                    key = (stack[-2][1], stack[-1][1])
                    if key in wanted:
                        found[key] = float(simple.group(2))
    missing = sorted(set(wanted) - set(found))
    if missing:
        raise Fail(f'no max_capacitance found for driver pins {missing}')
    return {port: found[key] for port, key in drivers.items()}


def arc_key(pin, timing, table):
    """The bound that a table's values take, or None for a table that keeps its values."""
    timing_type = timing.get('timing_type')
    related = timing.get('related_pin')
    if timing_type is None:
        raise Fail(f'pin {pin}: a table before its timing_type')
    if timing_type in ('min_clock_tree_path', 'max_clock_tree_path'):
        return None
    if table in ('rise_transition', 'fall_transition'):
        return None
    if timing_type.startswith(('setup_', 'hold_')):
        if table not in ('rise_constraint', 'fall_constraint'):
            raise Fail(f'pin {pin}: check table {table} not understood')
        return (timing_type.split('_')[0], pin, table.split('_')[0])
    if table not in ('cell_rise', 'cell_fall'):
        raise Fail(f'pin {pin}: delay table {table} not understood')
    edge = table.split('_')[1]
    if timing_type in ('rising_edge', 'falling_edge'):
        return ('output', pin, edge)
    if timing_type == 'combinational':
        if related is None:
            raise Fail(f'pin {pin}: a combinational arc without related_pin')
        return ('through', (related, pin), edge)
    raise Fail(f'pin {pin}: timing_type {timing_type} not understood')


def rewrite(raw_path, bounds, out_path):
    shifts = bounds['shift']
    limits = output_limits(bounds['library'], bounds['driver'])
    used = set()
    lines = open(raw_path).read().split('\n')
    out = []
    stack = []
    pins = {}
    for number, line in enumerate(lines, 1):
        where = f'{raw_path}:{number}'
        group = GROUP.match(line)
        close = CLOSE.match(line)
        # A pin's slew or load limit goes ahead of its first group or its end.
        if (group or close) and stack and stack[-1][0] == 'pin' and not stack[-1][2].get('limited'):
            attrs = stack[-1][2]
            name = stack[-1][1]
            indent = re.match(r'\s*', line).group(0) + ('  ' if close else '')
            direction = attrs.get('direction')
            if direction == 'input':
                slew = bounds['clock_slew'] if attrs.get('clock') == 'true' else bounds['input_slew']
                out.append(f'{indent}max_transition : {slew:.4f};')
            elif direction == 'output':
                if name not in limits:
                    raise Fail(f'{where}: output {name} has no driver in the bounds')
                out.append(f'{indent}max_capacitance : {limits[name]:.4f};')
            else:
                raise Fail(f'{where}: pin {name} without a direction')
            attrs['limited'] = True
            pins[name] = direction
        if group:
            stack.append((group.group(1), unquote(group.group(2)), {}))
            out.append(line)
            continue
        if close:
            if not stack:
                raise Fail(f'{where}: unmatched closing brace')
            stack.pop()
            out.append(line)
            continue
        values = VALUES.match(line)
        if values:
            names = [entry[0] for entry in stack]
            if len(names) >= 3 and names[-2] == 'timing' and 'pin' in names:
                pin = [entry for entry in stack if entry[0] == 'pin'][-1][1]
                key = arc_key(pin, stack[-2][2], names[-1])
                if key is not None:
                    if key not in shifts:
                        raise Fail(f'{where}: arc {key} has no bound')
                    used.add(key)
                    numbers = [float(value) + shifts[key] for value in values.group(2).split(',')]
                    line = values.group(1) + ','.join(f'{value:.5f}' for value in numbers) + values.group(3)
            out.append(line)
            continue
        simple = SIMPLE.match(line)
        if simple:
            if stack:
                stack[-1][2][simple.group(1)] = unquote(simple.group(2))
            out.append(line)
            continue
        if COMPLEX.match(line) or not line.strip():
            out.append(line)
            continue
        raise Fail(f'{where}: line not understood: {line.strip()}')
    if stack:
        raise Fail(f'{raw_path}: {len(stack)} groups left open')
    unused = sorted(set(shifts) - used, key=str)
    if unused:
        raise Fail(f'bounds without an arc: {unused}')
    stray = sorted(set(bounds['driver']) - {pin for pin, way in pins.items() if way == 'output'})
    if stray:
        raise Fail(f'drivers for pins that are no outputs of the model: {stray}')
    with open(out_path, 'w') as handle:
        handle.write('\n'.join(out))
    counts = {}
    for key in used:
        counts[key[0]] = counts.get(key[0], 0) + 1
    return counts, len(limits)


def main():
    if len(sys.argv) != 4:
        print(__doc__, file=sys.stderr)
        return 2
    try:
        counts, outputs = rewrite(sys.argv[1], read_bounds(sys.argv[2]), sys.argv[3])
    except (Fail, OSError) as error:
        print(f'view_bounds: {error}', file=sys.stderr)
        return 1
    print('view_bounds: ' + ', '.join(f'{counts.get(kind, 0)} {kind}' for kind in ('setup', 'hold', 'output', 'through'))
          + f' arcs by edge, {outputs} output load limits')
    return 0


if __name__ == '__main__':
    sys.exit(main())
