#!/usr/bin/env python3
import argparse
import re
import sys

LINE = re.compile(r"^(input|output) (\S+) (clk_core|clk_axi|clk_sample) (setup|hold) (-?\d+\.\d+)$")


def read_checks(path):
    checks = {}
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL input: {error}")
    for number, line in enumerate(lines, 1):
        match = LINE.match(line)
        if not match:
            sys.exit(f"FAIL input: {path} line {number} is not a port check: '{line}'")
        direction, port, clock, check, slack = match.groups()
        key = (direction, port, clock, check)
        if key in checks:
            sys.exit(f"FAIL input: {path} line {number} repeats {' '.join(key)}")
        checks[key] = float(slack)
    if not checks:
        sys.exit(f"FAIL input: {path} holds no port check")
    return checks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("block")
    parser.add_argument("view")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    arguments = parser.parse_args()

    block = read_checks(arguments.block)
    view = read_checks(arguments.view)
    failures = []
    for key in sorted(set(block) - set(view)):
        failures.append(f"missing: {' '.join(key)} is timed on the block and not through the view")
    for key in sorted(set(view) - set(block)):
        failures.append(f"extra: {' '.join(key)} is timed through the view and not on the block")

    # WORST DIFFERENCE BY KIND
    worst = {}
    for key in sorted(set(block) & set(view)):
        difference = view[key] - block[key]
        kind = (key[0], key[3])
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, key[1], key[2])
        if abs(difference) > arguments.tolerance:
            failures.append(
                f"differs: {' '.join(key)} slack {block[key]:.4f} on the block, {view[key]:.4f} "
                f"through the view ({difference:+.4f} ns)"
            )
    for (direction, check), (difference, port, clock) in sorted(worst.items()):
        count = sum(1 for key in block if key in view and key[0] == direction and key[3] == check)
        print(f"WORST {arguments.corner} {direction} {check}: {count} checks, largest difference "
              f"{difference:+.4f} ns at {port} ({clock})")

    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL {len(failures) - 20} more differences")
    if failures:
        return 1
    print(f"PASS {arguments.corner}: {len(block)} port checks within {arguments.tolerance:.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
