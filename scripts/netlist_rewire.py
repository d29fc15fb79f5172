#!/usr/bin/env python3
"""Copy of a flat netlist with one cell pin moved to another net."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--cell", required=True, help="instance name as in the netlist, without its escape")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    name = re.escape(arguments.cell)
    matches = list(re.finditer(rf"\n\s*\S+\s+\\?{name}\s+\(", text))
    if len(matches) != 1:
        print(f"netlist_rewire: {len(matches)} instances named {arguments.cell}", file=sys.stderr)
        return 1
    start = matches[0].start()
    end = text.index(";", start)
    instance, count = re.subn(rf"\.{re.escape(arguments.pin)}\([^()]*\)", f".{arguments.pin}({arguments.net})",
                              text[start:end])
    if count != 1:
        print(f"netlist_rewire: {arguments.cell} has no pin {arguments.pin}", file=sys.stderr)
        return 1
    Path(arguments.out).write_text(text[:start] + instance + text[end:])
    print(f"netlist_rewire: {arguments.cell}/{arguments.pin} moved to {arguments.net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
