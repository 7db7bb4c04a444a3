#!/usr/bin/env python3
"""Passes only if every item of the named checks in a sign-off report.json passed."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("checks", nargs="+", help="checks whose items must all pass")
    args = parser.parse_args()

    try:
        with open(args.report) as text:
            report = json.load(text)
    except (OSError, ValueError) as error:
        print(f"error: cannot read {args.report}: {error}")
        return 1
    checks = report.get("checks") if isinstance(report, dict) else None
    if not isinstance(checks, dict):
        print(f"error: {args.report} has no checks")
        return 1
    print(f"{args.report}: {report.get('name')} {report.get('verdict')}")

    failed = []
    for name in args.checks:
        check = checks.get(name)
        items = check.get("items") if isinstance(check, dict) else None
        if not isinstance(items, list) or not items:
            print(f"error: {name}: no items in the report")
            failed.append(name)
            continue
        # A pending row turns the check open but leaves each item's own status.
        missed = 0
        for item in items:
            status = item.get("status") if isinstance(item, dict) else None
            text = item.get("text", "") if isinstance(item, dict) else repr(item)
            label = item.get("name", "?") if isinstance(item, dict) else "?"
            print(f"  {name:<10} {status or 'unread':<6} {label}: {text}")
            if status != "pass":
                missed += 1
        for figure, value in sorted(check.get("figures", {}).items()):
            value = value.get("value") if isinstance(value, dict) else value
            print(f"  {name:<10} figure {figure} {value}")
        if missed:
            print(f"error: {name}: {missed} of {len(items)} items did not pass")
            failed.append(name)
    if failed:
        return 1
    print(f"every item of {', '.join(args.checks)} passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
