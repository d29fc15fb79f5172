#!/usr/bin/env python3
"""Wiring of the changed nets from the scratch route, spliced into the patched B2 DEF."""

import argparse
import re
import sys
from pathlib import Path


# half the default width of the routing layers, in database units
HALF_WIDTHS = {"M1": 9, "M2": 9, "M3": 9, "M4": 12}


def entries(lines):
    """Start and end line of each NETS entry, by net name."""
    found = {}
    inside = False
    start = None
    name = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        text = line.strip()
        if text.startswith("- ") and start is None:
            start = number
            name = text.split()[1]
        if start is not None and text.endswith(";"):
            found[name] = (start, number)
            start = None
    return found


def routing(lines, span):
    """Wiring lines of an entry, without the closing semicolon."""
    first, last = span
    wiring = []
    started = False
    for line in lines[first:last + 1]:
        text = line.rstrip("\n")
        if re.match(r"\s*\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", text):
            started = True
        if started:
            wiring.append(re.sub(r"\s*;\s*$", "", text))
    return wiring


def inside(text, layer, box):
    """True for a wire or patch of a branch that lies wholly on the wire that it joins."""
    half = HALF_WIDTHS[layer]
    match = re.match(r"\s*(?:NEW|\+ ROUTED) (\S+) \( (-?\d+) (-?\d+) \) (.*)$", text)
    if not match or match.group(1) != layer:
        return False
    x, y, rest = int(match.group(2)), int(match.group(3)), match.group(4).strip()
    end = re.match(r"\( (\S+) (\S+) \)$", rest)
    patch = re.match(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)$", rest)
    if end:
        x2 = x if end.group(1) == "*" else int(end.group(1))
        y2 = y if end.group(2) == "*" else int(end.group(2))
        shape = (min(x, x2) - half, min(y, y2) - half, max(x, x2) + half, max(y, y2) + half)
    elif patch:
        dx1, dy1, dx2, dy2 = (int(value) for value in patch.groups())
        shape = (x + dx1, y + dy1, x + dx2, y + dy2)
    else:
        return False
    return box[0] <= shape[0] and box[1] <= shape[1] and shape[2] <= box[2] and shape[3] <= box[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--branches", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    patched = Path(arguments.patched).read_text().splitlines(keepends=True)
    scratch = Path(arguments.scratch).read_text().splitlines(keepends=True)
    patched_entries = entries(patched)
    scratch_entries = entries(scratch)

    additions = {}
    failures = []
    for line in Path(arguments.nets).read_text().splitlines():
        kind, name = line.split()
        if kind != "routed":
            continue
        if name not in scratch_entries or name not in patched_entries:
            failures.append(f"routed net {name} is missing from a DEF")
            continue
        if routing(patched, patched_entries[name]):
            failures.append(f"routed net {name} still has wires in the patched DEF")
        wiring = routing(scratch, scratch_entries[name])
        if not wiring:
            failures.append(f"routed net {name} has no wires after the route")
        additions[name] = wiring

    for line in Path(arguments.branches).read_text().splitlines():
        name, branch, layer, *box = line.split()
        box = [int(value) for value in box[:4]]
        wiring = routing(scratch, scratch_entries.get(branch, (0, -1)))
        # pieces that lie wholly on the joined wire would only double it
        wiring = [text for text in wiring if not inside(text, layer, box)]
        if not wiring or name not in patched_entries:
            failures.append(f"branch {branch} of {name} has no wires, or {name} is missing")
            continue
        wiring[0] = re.sub(r"\+ ROUTED ", "NEW ", wiring[0], count=1)
        if not routing(patched, patched_entries[name]):
            failures.append(f"tapped net {name} has lost its B1 wires")
        additions[name] = wiring

    if failures:
        for failure in failures:
            print(f"splice: {failure}", file=sys.stderr)
        return 1

    # each entry's closing semicolon moves behind the wiring added to it
    ends = {patched_entries[name][1]: name for name in additions}
    output = []
    for number, line in enumerate(patched):
        if number in ends:
            name = ends[number]
            output.append(re.sub(r"\s*;\s*$", "", line.rstrip("\n")) + "\n")
            output.extend(text + "\n" for text in additions[name][:-1])
            output.append(additions[name][-1] + " ;\n")
        else:
            output.append(line)
    Path(arguments.out).write_text("".join(output))
    print(f"splice: {len(additions)} nets given wires, "
          f"{sum(len(wiring) for wiring in additions.values())} wiring lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
