#!/usr/bin/env python3
"""Hold the threshold-voltage mix of a DEF's standard cells to the SLVT share limit."""

import argparse
import re
import sys
from collections import Counter

from check_floorplan import read_setup

PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--setup", required=True)
    arguments = parser.parse_args()

    setup = read_setup(arguments.setup)
    for name in ("vt_tags", "slvt_share_limit", "macro_masters"):
        if name not in setup:
            sys.exit(f"check_vt: {name} is not set in {arguments.setup}")
    vt_of_tag = dict(zip(setup["vt_tags"][1::2], setup["vt_tags"][0::2]))
    limit = setup["slvt_share_limit"]
    skipped = set(setup["macro_masters"]) | set(setup.get("fill_masters", [])) | {setup.get("tap_master")}

    text = open(arguments.def_path).read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        sys.exit(f"check_vt: no COMPONENTS section in {arguments.def_path}")

    header, body = text[start + 1:end].split("\n", 1)
    declared = re.match(r"COMPONENTS (\d+) ;", header)
    statements = [s for s in body.split(";") if s.strip()]
    if not declared or len(statements) != int(declared.group(1)):
        sys.exit(f"check_vt: {len(statements)} components under the header '{header}'")

    counts = Counter()
    unknown = Counter()
    for statement in statements:
        match = re.match(r"\s*- (\S+) (\S+)", statement)
        if not match:
            sys.exit(f"check_vt: unparsed component: {statement.strip()[:120]}")
        master = match.group(2)
        if master in skipped or master.startswith(PHYSICAL_ONLY):
            continue
        tag = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
        vt = vt_of_tag.get(tag.group(1)) if tag else None
        if vt is None:
            unknown[master] += 1
        else:
            counts[vt] += 1

    total = sum(counts.values()) + sum(unknown.values())
    if total == 0:
        sys.exit(f"check_vt: no standard cells in {arguments.def_path}")
    print(f"{'vt':8} {'cells':>8} {'share':>8}")
    for vt in ("SLVT", "LVT", "RVT"):
        print(f"{vt:8} {counts[vt]:8d} {100 * counts[vt] / total:7.2f}%")
    print(f"{'total':8} {total:8d}")
    print()

    misses = 0
    share = counts["SLVT"] / total
    status = "ok" if share <= limit else "MISS"
    misses += status == "MISS"
    print(f"{status:4}  SLVT share {100 * share:.2f}%, limit {100 * limit:.0f}%")
    status = "ok" if not unknown else "MISS"
    misses += status == "MISS"
    print(f"{status:4}  cells of no known threshold voltage: {sum(unknown.values())}")
    for master, count in unknown.most_common(10):
        print(f"        {master} {count}")

    print()
    print("FAIL" if misses else "PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
