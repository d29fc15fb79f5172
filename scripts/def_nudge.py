#!/usr/bin/env python3
"""Copy of a DEF in which the first wire of the first net with a given name prefix is one track off."""

import argparse
import re
import sys
from pathlib import Path

# one M2 to M4 track of the kit, in database units
TRACK = 36


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("--net-prefix", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = Path(arguments.def_path).read_text().splitlines(keepends=True)
    inside = False
    current = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        text = line.strip()
        if inside and text.startswith("- "):
            current = text.split()[1]
        if not inside or current is None or not current.startswith(arguments.net_prefix):
            continue
        wire = re.search(r"(NEW|\+ ROUTED) (M[2-4]) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
        if not wire:
            continue
        kind, layer, x, y, x2, y2 = wire.groups()
        if x2 == "*":
            moved = f"{kind} {layer} ( {int(x) + TRACK} {y} ) ( * {y2} )"
        else:
            moved = f"{kind} {layer} ( {x} {int(y) + TRACK} ) ( {x2} * )"
        lines[number] = line[:wire.start()] + moved + line[wire.end():]
        Path(arguments.out).write_text("".join(lines))
        print(f"def_nudge: moved {layer} wire of {current} one track: {wire.group(0)} -> {moved}")
        return 0
    print(f"def_nudge: no wire of a net named {arguments.net_prefix}*", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
