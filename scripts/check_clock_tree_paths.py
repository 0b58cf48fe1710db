#!/usr/bin/env python3
"""Fails on a Liberty view whose clock pin has a max_clock_tree_path below
its min_clock_tree_path, at the rising or the falling edge.

Every clock pin must have exactly one of each, as scalar rise and fall
values; a file without a clock pin, or a path that does not parse, fails.
"""
import re
import sys

from clock_insertion import pin_group, read

CLOCK_PIN = re.compile(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*input\s*;\s*clock\s*:\s*true\s*;')
TREE_TYPE = re.compile(r"timing_type\s*:\s*\w+_clock_tree_path\s*;")
TREE_PATH = re.compile(r"timing_sense\s*:\s*positive_unate\s*;\s*timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*"
                       r'cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)\s*;\s*\}\s*'
                       r'cell_fall\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)')


def check(path):
    text = read(path)
    pins = CLOCK_PIN.findall(text)
    if not pins:
        print(f"{path}: no clock pin")
        return False
    passed = True
    for pin in pins:
        group = pin_group(text, pin, path)
        paths = TREE_PATH.findall(group)
        kinds = sorted(kind for kind, _, _ in paths)
        if kinds != ["max", "min"] or len(TREE_TYPE.findall(group)) != 2:
            print(f"{path}: pin {pin}: clock tree paths {kinds}, not one min and one max")
            passed = False
            continue
        values = {kind: (float(rise), float(fall)) for kind, rise, fall in paths}
        (min_rise, min_fall), (max_rise, max_fall) = values["min"], values["max"]
        verdict = "ok" if max_rise >= min_rise and max_fall >= min_fall else "max below min"
        print(f"{path}: pin {pin}: rise {min_rise:.2f} to {max_rise:.2f} ps, "
              f"fall {min_fall:.2f} to {max_fall:.2f} ps: {verdict}")
        passed &= verdict == "ok"
    return passed


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: check_clock_tree_paths.py VIEW.lib...")
    results = [check(path) for path in sys.argv[1:]]
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
