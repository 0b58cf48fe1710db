#!/usr/bin/env python3
"""What a metal-only via change did to a level: compares its DEF before and after.

The change may only replace vias in the supply nets. The script reads both DEF files and checks:
- every line outside the VIAS and SPECIALNETS sections is the same, in the same order: die,
  rows, tracks, components (cells and macros with their places), pins, blockages and the signal
  nets with their connections and wires;
- the VIAS section after the change holds every via of the one before, and names the new ones;
- each special net holds the same shapes, counted as a multiset since the change may reorder
  them, once every OLD via is read as NEW (--via OLD=NEW, repeatable).
It prints a line for each part, and how many shapes had their via replaced.

usage: pad_stage_diff.py BEFORE_DEF AFTER_DEF --via OLD=NEW [--via OLD=NEW ...]
exit status: 0 only the named vias changed (and at least one did), 1 anything else changed or
nothing did, 2 could not run (a missing file, a section missing or not closed)
"""
import argparse
import sys
from collections import Counter


class Unread(Exception):
    pass


def read(path):
    """Lines outside VIAS and SPECIALNETS, the via names, and each special net's shapes."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unread(f"cannot read {path}: {error.strerror}")
    rest, vias, special = [], [], {}
    section = None
    item = []
    counts = {}
    for number, line in enumerate(lines, 1):
        text = line.strip()
        fields = text.split()
        if section is None:
            if len(fields) == 3 and fields[0] in ("VIAS", "SPECIALNETS") and fields[2] == ";":
                section = fields[0]
                counts[section] = int(fields[1])
                continue
            rest.append(text)
            continue
        if fields[:2] == ["END", section]:
            if item:
                raise Unread(f"{path}:{number}: an item of {section} is not closed")
            section = None
            continue
        if not item and not text.startswith("- "):
            if text:
                raise Unread(f"{path}:{number}: cannot read '{text[:60]}'")
            continue
        item.append(text)
        if text.endswith(";"):
            joined = " ".join(item)
            name = joined.split()[1]
            if section == "VIAS":
                vias.append(name)
            else:
                start = joined.find("+ ROUTED")
                head = joined[:start] if start >= 0 else joined
                shapes = joined[start + len("+ ROUTED"):].rstrip(" ;").split(" NEW ") if start >= 0 else []
                special[name] = (head.strip(), Counter(shape.strip() for shape in shapes))
            item = []
    if section is not None:
        raise Unread(f"{path}: the {section} section is not closed")
    for name in ("VIAS", "SPECIALNETS"):
        if name not in counts:
            raise Unread(f"{path}: no {name} section")
    if len(vias) != counts["VIAS"] or len(special) != counts["SPECIALNETS"]:
        raise Unread(f"{path}: a section holds another count than its header gives")
    return rest, vias, special


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--via", action="append", required=True, help="OLD=NEW")
    args = parser.parse_args()
    renames = {}
    for pair in args.via:
        if pair.count("=") != 1:
            raise Unread(f"--via {pair}: not OLD=NEW")
        old, new = pair.split("=")
        renames[old] = new

    rest_before, vias_before, special_before = read(args.before)
    rest_after, vias_after, special_after = read(args.after)
    faults = 0

    same_rest = rest_before == rest_after
    print(f"outside VIAS and SPECIALNETS: {len(rest_before)} and {len(rest_after)} lines, "
          f"{'identical' if same_rest else 'different'}")
    if not same_rest:
        faults += 1
        for number, (one, two) in enumerate(zip(rest_before, rest_after), 1):
            if one != two:
                print(f"  first difference at line {number} of that text: '{one[:80]}' against '{two[:80]}'")
                break

    missing = [via for via in vias_before if via not in vias_after]
    added = [via for via in vias_after if via not in vias_before]
    print(f"VIAS: {len(vias_before)} before, {len(vias_after)} after; added {', '.join(added) or 'none'}; "
          f"missing {', '.join(missing) or 'none'}")
    if missing or any(via not in renames.values() for via in added):
        faults += 1

    replaced = 0
    shapes = 0
    differing = []
    if set(special_before) != set(special_after):
        print(f"SPECIALNETS: nets {sorted(special_before)} before, {sorted(special_after)} after")
        faults += 1
    for name in sorted(set(special_before) & set(special_after)):
        head_before, before = special_before[name]
        head_after, after = special_after[name]
        mapped = Counter()
        for shape, count in before.items():
            words = shape.split()
            if words and words[-1] in renames:
                replaced += count
                words[-1] = renames[words[-1]]
            mapped[" ".join(words)] += count
        shapes += sum(before.values())
        if head_before != head_after or mapped != after:
            differing.append(name)
    print(f"SPECIALNETS: {len(special_before)} nets, {shapes} shapes; {replaced} shapes with a replaced via; "
          f"nets that differ otherwise: {', '.join(differing) or 'none'}")
    if differing:
        faults += 1
    if replaced == 0:
        print("pad_stage_diff: no via was replaced")
        faults += 1
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        status = main()
    except Unread as error:
        print("pad_stage_diff: could not run:", error)
        status = 2
    sys.exit(status)
