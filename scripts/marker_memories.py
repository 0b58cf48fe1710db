#!/usr/bin/env python3
"""Counts a DRC rule's markers at the top by the memory under them.

Reads the markers of one rule from sign-off's drc/violations.txt of the top, places each marker's
centre in the partition instance that holds it (from the top's DEF), and looks it up among the
macro outlines of that partition's DEF. Sizes come from the LEF files given. Prints one line for
each memory master and partition, and the markers that lie on no memory.

usage: marker_memories.py VIOLATIONS_TXT RULE TOP_DEF PARTITION_DEF... --lef LEF...
exit status: 0 counted, 2 could not run (a missing or unparsed file, no marker of the rule)
"""
import re
import sys
from collections import Counter

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class Unparsed(Exception):
    pass


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                macro = fields[1]
            elif fields[:1] == ["SIZE"] and macro:
                if len(fields) < 4 or fields[2] != "BY":
                    raise Unparsed(f"{path}: {line.strip()}")
                sizes[macro] = (float(fields[1]), float(fields[3].rstrip(";")))
    return sizes


def read_def(path):
    """Design name, database units, die width and height, and the components."""
    name, units, die, components = None, None, None, []
    inside = False
    for line in open(path):
        fields = line.split()
        if fields[:1] == ["DESIGN"]:
            name = fields[1]
        elif fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(fields[3])
        elif fields[:1] == ["DIEAREA"]:
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
        elif fields[:1] == ["COMPONENTS"]:
            inside = True
        elif fields[:2] == ["END", "COMPONENTS"]:
            break
        elif inside:
            found = COMPONENT.match(line)
            if found:
                inst, master, x, y, orient = found.groups()
                components.append((inst, master, int(x), int(y), orient))
    if name is None or units is None or die is None or not components:
        raise Unparsed(f"{path}: no design name, units, die area or components")
    return name, units, die, components


def local(point, place, size):
    """The point in the frame of a cell placed at place (x, y, orient) with the given size."""
    px, py = point
    x, y, orient = place
    w, h = size
    if orient == "N":
        return px - x, py - y
    if orient == "S":
        return x + w - px, y + h - py
    if orient == "FN":
        return x + w - px, py - y
    if orient == "FS":
        return px - x, y + h - py
    raise Unparsed(f"orientation {orient}")


def main(argv):
    if "--lef" not in argv or len(argv) < 6:
        print(__doc__)
        return 2
    split = argv.index("--lef")
    violations, rule, top_def, partition_defs = argv[1], argv[2], argv[3], argv[4:split]
    sizes = read_sizes(argv[split + 1:])
    _, top_units, _, top_components = read_def(top_def)
    partitions = {}
    for path in partition_defs:
        name, units, die, components = read_def(path)
        macros = [(master, x / units, y / units, sizes[master]) for _, master, x, y, _ in components
                  if master in sizes]
        partitions[name] = (die[0] / units, die[1] / units, macros)
    placed = [(inst, master, x / top_units, y / top_units, orient)
              for inst, master, x, y, orient in top_components if master in partitions]
    if not placed:
        raise Unparsed(f"{top_def}: no instance of {', '.join(sorted(partitions))}")

    counts, elsewhere, markers = Counter(), [], 0
    for line in open(violations):
        fields = line.split()
        if not fields or fields[0] != rule:
            continue
        if len(fields) != 5:
            raise Unparsed(line.strip())
        x1, y1, x2, y2 = (float(value) for value in fields[1:])
        centre = ((x1 + x2) / 2, (y1 + y2) / 2)
        markers += 1
        where = None
        for inst, master, x, y, orient in placed:
            width, height, macros = partitions[master]
            px, py = local(centre, (x, y, orient), (width, height))
            if not (0 <= px <= width and 0 <= py <= height):
                continue
            for memory, mx, my, (mw, mh) in macros:
                if mx <= px <= mx + mw and my <= py <= my + mh:
                    where = (master, memory)
                    break
            break
        if where:
            counts[where] += 1
        else:
            elsewhere.append(line.strip())
    if markers == 0:
        raise Unparsed(f"no {rule} marker in {violations}")
    for (partition, memory), count in sorted(counts.items()):
        print(f"{rule}: {count} markers on {memory} in {partition}")
    for line in elsewhere[:20]:
        print("on no memory:", line)
    print(f"{rule}: {markers} markers, {markers - len(elsewhere)} on a memory, {len(elsewhere)} elsewhere")
    return 0


if __name__ == "__main__":
    try:
        status = main(sys.argv)
    except (OSError, Unparsed, KeyError, ValueError) as error:
        print("marker_memories: could not run:", error)
        status = 2
    sys.exit(status)
