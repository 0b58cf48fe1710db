#!/usr/bin/env python3
"""Outline of a level from its DEF: die area, pins and macros, as plain text.

usage: def_outline.py extract DEF --header TEXT [--out FILE]
       def_outline.py compare INPUT REFERENCE
A path ending in .def is read as DEF, any other as an outline. compare prints every
difference and exits 1 on any, and on a file that is missing or cannot be read.
"""
import argparse
import re
import sys

# A component whose master is not an ASAP7 standard cell is a macro: the
# memories, and the partitions at the top.
STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
PLACEMENTS = ("PLACED", "FIXED", "COVER")
SHAPES = ("LAYER", "POLYGON", "VIA")
SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
            "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS",
            "BEGINEXT")


class Unread(Exception):
    pass


class Parser(argparse.ArgumentParser):
    def error(self, message):
        self.exit(1, f"def_outline: could not run: {message}\n")


class Outline:
    def __init__(self):
        self.design = None
        self.units = None
        self.die = None
        self.pins = {}      # name: (direction, use, frozenset of (placement, shape))
        self.macros = {}    # name: (master, placement)

    def lines(self):
        yield f"DESIGN {self.design}"
        yield f"UNITS {self.units}"
        yield f"DIEAREA {self.die}"
        for name in sorted(self.pins):
            direction, use, ports = self.pins[name]
            for placement, shape in sorted(ports):
                yield f"PIN {name} {direction} {use} {placement} {shape}"
        for name in sorted(self.macros):
            master, placement = self.macros[name]
            yield f"MACRO {name} {master} {placement}"


def placement_text(path, name, words):
    """FIXED ( x y ) N, or UNPLACED."""
    if words == ["UNPLACED"]:
        return "UNPLACED"
    if len(words) != 6 or words[0] not in PLACEMENTS or words[1] != "(" or words[4] != ")":
        raise Unread(f"{path}: {name}: cannot read the placement '{' '.join(words)}'")
    return " ".join(words)


def segments(words):
    """The '+ KEYWORD ...' parts of a DEF item."""
    parts = []
    for word in words:
        if word == "+":
            parts.append([])
        elif parts:
            parts[-1].append(word)
    return [part for part in parts if part]


def read_pin(path, outline, words):
    name = words[1]
    direction = use = "NONE"
    ports = []
    for part in segments(words):
        keyword = part[0]
        if keyword == "DIRECTION":
            direction = part[1]
        elif keyword == "USE":
            use = part[1]
        elif keyword == "PORT":
            ports.append(([], None))
        elif keyword in SHAPES or keyword in PLACEMENTS or keyword == "UNPLACED":
            if not ports:
                ports.append(([], None))
            shapes, placement = ports[-1]
            if keyword in SHAPES:
                if "(" not in part:
                    raise Unread(f"{path}: pin {name}: cannot read the shape '{' '.join(part)}'")
                shapes.append(" ".join(part))
            elif placement is not None:
                raise Unread(f"{path}: pin {name}: a port with two placements")
            else:
                ports[-1] = (shapes, placement_text(path, f"pin {name}", part))
    pairs = set()
    for shapes, placement in ports:
        for shape in shapes or ["NONE"]:
            pairs.add((placement or "UNPLACED", shape))
    if not pairs:
        pairs.add(("UNPLACED", "NONE"))
    if name in outline.pins:
        raise Unread(f"{path}: pin {name} is given twice")
    outline.pins[name] = (direction, use, frozenset(pairs))


def read_component(path, outline, words):
    if len(words) < 3:
        raise Unread(f"{path}: cannot read the component '{' '.join(words)}'")
    name, master = words[1], words[2]
    if STANDARD_CELL.search(master):
        return
    placement = "UNPLACED"
    for part in segments(words[3:]):
        if part[0] in PLACEMENTS or part[0] == "UNPLACED":
            placement = placement_text(path, f"macro {name}", part)
    if name in outline.macros:
        raise Unread(f"{path}: macro {name} is given twice")
    outline.macros[name] = (master, placement)


def read_def(path):
    outline = Outline()
    counts = {}
    section = None
    item = []
    statement = []
    ended = False
    try:
        with open(path) as file:
            for number, line in enumerate(file, 1):
                words = line.split()
                if not words:
                    continue

                # SECTIONS
                if section is not None:
                    if words[0] == "END" and words[1:2] == [section]:
                        if item:
                            raise Unread(f"{path}:{number}: an item of {section} is not closed")
                        section = None
                    elif section in ("PINS", "COMPONENTS"):
                        if not item and words[0] != "-":
                            raise Unread(f"{path}:{number}: cannot read '{line.strip()[:60]}'")
                        item.extend(words)
                        if item[-1] == ";":
                            reader = read_pin if section == "PINS" else read_component
                            reader(path, outline, item[:-1])
                            counts[section][1] += 1
                            item = []
                    continue
                if statement:
                    statement.extend(words)
                elif words[0] in SECTIONS:
                    section = words[0]
                    if section in ("PINS", "COMPONENTS"):
                        if section in counts or len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                            raise Unread(f"{path}:{number}: cannot read '{line.strip()[:60]}'")
                        counts[section] = [int(words[1]), 0]
                    continue
                elif words[0] in ("DESIGN", "UNITS", "DIEAREA"):
                    statement = words
                elif words[:2] == ["END", "DESIGN"]:
                    ended = True
                    break

                # HEADER STATEMENTS
                if not statement or statement[-1] != ";":
                    continue
                if statement[0] == "DESIGN" and len(statement) == 3:
                    outline.design = statement[1]
                elif statement[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(statement) == 5:
                    outline.units = statement[3]
                elif statement[0] == "DIEAREA" and statement.count("(") >= 2:
                    outline.die = " ".join(statement[1:-1])
                else:
                    raise Unread(f"{path}:{number}: cannot read '{' '.join(statement)[:60]}'")
                statement = []
    except OSError as error:
        raise Unread(f"cannot read {path}: {error.strerror}")
    except UnicodeDecodeError:
        raise Unread(f"{path}: not a text file")

    if section is not None:
        raise Unread(f"{path}: the {section} section is not closed")
    if not ended:
        raise Unread(f"{path}: no END DESIGN, the file is cut short")
    for name in ("PINS", "COMPONENTS"):
        if name not in counts:
            raise Unread(f"{path}: no {name} section")
        given, found = counts[name]
        if given != found:
            raise Unread(f"{path}: {name} gives {given} items and holds {found}")
    for name, value in (("DESIGN", outline.design), ("UNITS", outline.units), ("DIEAREA", outline.die)):
        if value is None:
            raise Unread(f"{path}: no {name} statement")
    return outline


def read_outline(path):
    outline = Outline()
    pins = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unread(f"cannot read {path}: {error.strerror}")
    except UnicodeDecodeError:
        raise Unread(f"{path}: not a text file")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        kind = words[0]
        if kind in ("DESIGN", "UNITS") and len(words) == 2:
            setattr(outline, kind.lower(), words[1])
        elif kind == "DIEAREA" and words.count("(") >= 2:
            outline.die = " ".join(words[1:])
        elif kind == "PIN" and len(words) >= 6:
            name, direction, use = words[1:4]
            size = 1 if words[4] == "UNPLACED" else 6
            placement = placement_text(f"{path}:{number}", f"pin {name}", words[4:4 + size])
            shape = " ".join(words[4 + size:])
            if not shape:
                raise Unread(f"{path}:{number}: pin {name} has no shape")
            known = pins.setdefault(name, (direction, use, set()))
            if known[:2] != (direction, use):
                raise Unread(f"{path}:{number}: pin {name} has two directions or uses")
            known[2].add((placement, shape))
        elif kind == "MACRO" and len(words) >= 4:
            name, master = words[1:3]
            if name in outline.macros:
                raise Unread(f"{path}:{number}: macro {name} is given twice")
            outline.macros[name] = (master, placement_text(f"{path}:{number}", f"macro {name}", words[3:]))
        else:
            raise Unread(f"{path}:{number}: cannot read '{line.strip()[:60]}'")
    outline.pins = {name: (direction, use, frozenset(ports)) for name, (direction, use, ports) in pins.items()}
    for name, value in (("DESIGN", outline.design), ("UNITS", outline.units), ("DIEAREA", outline.die)):
        if value is None:
            raise Unread(f"{path}: no {name} line")
    return outline


def read(path):
    return read_def(path) if path.lower().endswith(".def") else read_outline(path)


def split_placement(placement):
    """Status, location and orientation of FIXED ( x y ) N."""
    words = placement.split()
    if len(words) == 1:
        return words[0], "none", "none"
    return words[0], " ".join(words[1:5]), words[5]


def differences(outline, reference):
    for label, value, expected in (("DESIGN", outline.design, reference.design),
                                   ("UNITS", outline.units, reference.units),
                                   ("DIEAREA", outline.die, reference.die)):
        if value != expected:
            yield f"{label} {value}, reference {expected}"

    # PINS
    for name in sorted(set(outline.pins) | set(reference.pins)):
        if name not in outline.pins:
            yield f"pin {name}: missing"
            continue
        if name not in reference.pins:
            yield f"pin {name}: added"
            continue
        direction, use, ports = outline.pins[name]
        expected_direction, expected_use, expected_ports = reference.pins[name]
        if direction != expected_direction:
            yield f"pin {name}: direction {direction}, reference {expected_direction}"
        if use != expected_use:
            yield f"pin {name}: use {use}, reference {expected_use}"
        if ports == expected_ports:
            continue
        places = {placement for placement, _ in ports}
        expected_places = {placement for placement, _ in expected_ports}
        shapes = {shape for _, shape in ports}
        expected_shapes = {shape for _, shape in expected_ports}
        if len(places) == 1 and len(expected_places) == 1 and shapes == expected_shapes:
            yield f"pin {name}: placed {places.pop()}, reference {expected_places.pop()}"
            continue
        for placement, shape in sorted(ports - expected_ports):
            yield f"pin {name}: {shape} at {placement}, not in the reference"
        for placement, shape in sorted(expected_ports - ports):
            yield f"pin {name}: reference {shape} at {placement}, missing"

    # MACROS
    for name in sorted(set(outline.macros) | set(reference.macros)):
        if name not in outline.macros:
            yield f"macro {name}: missing"
            continue
        if name not in reference.macros:
            yield f"macro {name}: added"
            continue
        master, placement = outline.macros[name]
        expected_master, expected_placement = reference.macros[name]
        if master != expected_master:
            yield f"macro {name}: master {master}, reference {expected_master}"
        for label, value, expected in zip(("status", "location", "orientation"),
                                          split_placement(placement), split_placement(expected_placement)):
            if value != expected:
                yield f"macro {name}: {label} {value}, reference {expected}"


def main():
    parser = Parser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    extract = commands.add_parser("extract", help="write the outline of a DEF")
    extract.add_argument("def_file")
    extract.add_argument("--header", required=True, help="text of the first line, after '# '")
    extract.add_argument("--out")
    compare = commands.add_parser("compare", help="compare a DEF or an outline with a reference outline")
    compare.add_argument("input")
    compare.add_argument("reference")
    args = parser.parse_args()

    if args.command == "extract":
        outline = read_def(args.def_file)
        text = "".join(f"{line}\n" for line in [f"# {args.header}", *outline.lines()])
        if args.out:
            try:
                with open(args.out, "w") as file:
                    file.write(text)
            except OSError as error:
                raise Unread(f"cannot write {args.out}: {error.strerror}")
        else:
            sys.stdout.write(text)
        return 0

    outline = read(args.input)
    reference = read(args.reference)
    found = list(differences(outline, reference))
    for line in found:
        print(line)
    summary = f"{len(outline.pins)} pins and {len(outline.macros)} macros"
    if found:
        count = f"{len(found)} difference{'s' if len(found) > 1 else ''}"
        print(f"def_outline: {args.input}: {count} from {args.reference} ({summary})")
        return 1
    print(f"def_outline: {args.input} matches {args.reference}: die {outline.die}, {summary}")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Unread as error:
        print("def_outline: could not run:", error)
        status = 1
    sys.exit(status)
