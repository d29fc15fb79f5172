#!/usr/bin/env python3
"""Copy of a scan stitch report with the flops that an ECO renamed under their new names, as the
patch's change list gives them."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="stitch report of the start")
    parser.add_argument("--changes", required=True, help="change list with 'renamed OLD NEW' lines")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    renamed = {}
    for line in open(arguments.changes):
        words = line.split()
        if words[:1] == ["renamed"]:
            renamed[words[1]] = words[2]
    if not renamed:
        sys.exit(f"stitch_renamed: no renamed cell in {arguments.changes}")

    used = set()
    lines = []
    for line in open(arguments.report):
        words = line.split()
        if line.startswith(" ") and len(words) == 3:
            name = words[1].replace("\\", "")
            if name in renamed:
                used.add(name)
                stored = re.sub(r"([\[\]])", r"\\\1", renamed[name])
                line = line.replace(words[1], stored, 1)
        lines.append(line)
    missing = sorted(set(renamed) - used)
    flops = [name for name in missing if not name.endswith(".u_cell")]
    if flops:
        sys.exit(f"stitch_renamed: {len(flops)} renamed flops on no chain of {arguments.report}, such as {flops[0]}")
    with open(arguments.out, "w") as handle:
        handle.writelines(lines)
    print(f"stitch_renamed: {len(used)} flops renamed")


if __name__ == "__main__":
    main()
