#!/usr/bin/env python3
"""Follow an asynchronously asserted net of a routed DEF through repeaters to the pins that take it,
and fail unless every one of them is an allowed synchronizer input."""

import argparse
import fnmatch
import glob
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "weevil_b1"))
import cone_copy  # noqa: E402

REPEATERS = ("BUF", "HB", "INV", "CKINV")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--source", required=True, help="INSTANCE/PIN that drives the net")
    parser.add_argument("--allowed", action="append", default=[], help="INSTANCE/PIN that may take it, * as wildcard")
    arguments = parser.parse_args()

    directions = cone_copy.read_lef_pins([path for pattern in arguments.lef for path in sorted(glob.glob(pattern))])
    layout = cone_copy.read_def(arguments.def_path)
    components = layout["components"]
    net_of = {}
    loads = {}
    for net, terms in layout["nets"].items():
        loads[net] = []
        for inst, pin in terms:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                loads[net].append(("PIN", pin))
            elif directions[components[inst][0]].get(pin) != "OUTPUT":
                loads[net].append((inst, pin))

    source = tuple(arguments.source.rsplit("/", 1))
    if source not in net_of:
        sys.exit(f"check_reset_fanout: no net on {arguments.source}")
    reached = []
    repeaters = []
    frontier = [net_of[source]]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in loads[net]:
            master = components[inst][0] if inst != "PIN" else ""
            if master.startswith(REPEATERS):
                repeaters.append(inst)
                frontier += [net_of[(inst, out)] for out, kind in directions[master].items()
                             if kind == "OUTPUT" and (inst, out) in net_of]
            else:
                reached.append(f"{inst}/{pin}")

    stray = [pin for pin in sorted(reached) if not any(fnmatch.fnmatchcase(pin, allowed) for allowed in arguments.allowed)]
    print(f"{arguments.source} reaches {len(reached)} pins through {len(repeaters)} repeaters")
    for pin in sorted(reached):
        print(f"  {'allowed' if pin not in stray else 'stray'} {pin}")
    if stray or not reached:
        print(f"check_reset_fanout: FAIL, {len(stray)} pins take the net outside the allowed synchronizer inputs")
        sys.exit(1)
    print("check_reset_fanout: PASS")


if __name__ == "__main__":
    main()
