#!/usr/bin/env python3
"""Write a short excerpt of a sign-off report.json for runs/."""
import argparse
import json
import sys

FIGURES = [
    ("placed_cells", "placed cells", "{:.0f}"),
    ("die_area_um2", "die area", "{:.4f} um2"),
    ("setup_slack_ns", "worst setup", "{:+.4f} ns"),
    ("hold_slack_ns", "worst hold", "{:+.4f} ns"),
    ("clock_skew_ns", "clock skew", "{:.4f} ns"),
    ("ir_drop_pct", "IR drop", "{:.2f} %"),
    ("power_mw", "power", "{:.1f} mW"),
    ("macro_power_mw", "macro power", "{:.1f} mW"),
    ("router_violations", "router markers", "{:.0f}"),
    ("drc_violations", "DRC", "{:.0f}"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.report) as handle:
        report = json.load(handle)
    for key in ("verdict", "name", "checks", "figures"):
        if key not in report:
            sys.exit(f"signoff_excerpt: {args.report} has no '{key}'")

    lines = [args.title,
             f"Written by scripts/signoff_excerpt.py from the run's report.json (signoff {report.get('version', '?')}).",
             "", "Checks:"]
    for name, check in report["checks"].items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        status = check.get("status", "?").upper()
        lines.append(f"    {status:6s}{name:13s}{passed} of {len(items)} items passed, {check.get('seconds', 0):.0f} s")

    lines += ["", "Figures:"]
    figures = report["figures"]
    for key, label, form in FIGURES:
        if key not in figures:
            sys.exit(f"signoff_excerpt: {args.report} has no figure '{key}'")
        lines.append(f"    {label:15s}{form.format(figures[key])}")

    lines += ["", "Items:"]
    for name in ("slack", "ir", "goals"):
        for item in report["checks"].get(name, {}).get("items", []):
            if name == "slack" and not item["name"].startswith(("setup/", "hold/")):
                continue
            lines.append(f"    {item['status'].upper():5s}{name} {item['name']}: {item['text']}")

    state = {"PASS": "", "OPEN": " (not signed off)"}.get(report["verdict"], "")
    lines += ["", f"SIGNOFF {report['verdict']} {report['name']}{state}"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
