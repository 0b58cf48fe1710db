#!/usr/bin/env python3
"""Routing that an ECO kept: compares the NETS section of two DEF files.

For each net of the first (frozen) DEF, its routing text (from '+ ROUTED' to
the net's closing ';', whitespace joined) is compared with that of the same
net in the second (ECO) DEF. Prints how many frozen nets keep their wires
character for character, how many changed or are gone, and how many nets
are new; --changed writes the names of the changed frozen nets.

A DEF without a NETS section, with a net that is not closed, or with a
count that differs from its NETS header stops the script with exit 1.
"""
import argparse
import sys


def fail(message):
    sys.exit(f"routing_diff: {message}")


def read_nets(path):
    try:
        file = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    nets = {}
    declared = None
    name = None
    parts = []
    with file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            if declared is None:
                fields = text.split()
                if len(fields) == 3 and fields[0] == "NETS" and fields[2] == ";":
                    declared = int(fields[1])
                continue
            if text.startswith("END NETS"):
                if name is not None:
                    fail(f"{path}:{number}: net {name} is not closed")
                if len(nets) != declared:
                    fail(f"{path}: {len(nets)} nets read, the NETS header gives {declared}")
                return nets
            if name is None:
                if not text:
                    continue
                if not text.startswith("- "):
                    fail(f"{path}:{number}: cannot read '{text[:60]}'")
                name = text.split()[1]
                parts = []
            parts.append(text)
            if text.endswith(";"):
                joined = " ".join(parts)
                start = joined.find("+ ROUTED")
                nets[name] = joined[start:] if start >= 0 else ""
                name = None
    fail(f"{path}: no complete NETS section")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("frozen")
    parser.add_argument("eco")
    parser.add_argument("--changed", help="file for the names of the changed frozen nets")
    args = parser.parse_args()

    frozen, eco = read_nets(args.frozen), read_nets(args.eco)
    same = [net for net, wires in frozen.items() if net in eco and eco[net] == wires]
    changed = sorted(net for net, wires in frozen.items() if net in eco and eco[net] != wires)
    gone = [net for net in frozen if net not in eco]
    new = [net for net in eco if net not in frozen]
    print(f"frozen nets {len(frozen)}: wires identical {len(same)}, changed {len(changed)}, "
          f"gone {len(gone)}; new nets {len(new)}")
    if args.changed:
        with open(args.changed, "w") as file:
            file.write("".join(f"{net}\n" for net in changed))


if __name__ == "__main__":
    main()
