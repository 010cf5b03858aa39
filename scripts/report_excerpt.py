#!/usr/bin/env python3
"""Sign-off report excerpt

Usage: report_excerpt.py REPORT_JSON TITLE [--items CHECK,CHECK...]

Prints each check's status, the failing items of every check, the items of the checks named by
--items, and the run's verdict.
"""
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("title")
parser.add_argument("--items", default="", help="checks whose passing items are printed as well")
args = parser.parse_args()
shown = {name for name in args.items.split(",") if name}

# Read the report
try:
    with open(args.report) as handle:
        report = json.load(handle)
    checks = report["checks"]
    verdict = report["verdict"]
except (OSError, KeyError, ValueError) as error:
    print(f"report_excerpt: cannot read {args.report}: {error}", file=sys.stderr)
    sys.exit(1)

# Print the checks in the report's order
print(args.title)
print()
for name, check in checks.items():
    status = check.get("status")
    if status is None:
        print(f"report_excerpt: check {name} has no status", file=sys.stderr)
        sys.exit(1)
    print(f"{name:<12} {status}")
    for item in check.get("items", []):
        if item.get("status") != "pass" or name in shown:
            print(f"    {item.get('status')} {item.get('name')}: {item.get('text')}")
print(f"verdict {verdict}")
