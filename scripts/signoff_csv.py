#!/usr/bin/env python3
"""Table of every sign-off item of one or more runs, from their report.json."""

import argparse
import csv
import json
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_OUT = ROOT / "runs/signoff_items.csv"

# runs/signoff.csv holds the figures that 'signoff run --record' writes and
# the record check reads, in its own columns. Writing this table there would
# break that check, so we never do.
RECORD = ROOT / "runs/signoff.csv"

# Groups of the block checks, as 'signoff help checks' lists them
GROUPS = {
    "lock": "project", "design": "function", "bench": "function", "coverage": "function",
    "mutants": "function", "gatesim": "function", "size": "logic", "equiv": "logic", "rtl": "logic",
    "structure": "logic", "crossings": "logic", "frozen": "logic", "placement": "layout",
    "macros": "layout", "grid": "layout", "routing": "layout", "antenna": "layout", "power": "layout",
    "ir": "layout", "drc": "decks", "lvs": "decks", "corners": "timing", "parasitics": "timing",
    "slack": "timing", "clocks": "timing", "electrical": "timing", "sdc": "timing",
    "constrained": "timing", "exceptions": "timing", "rebuilt": "project", "levels": "project",
    "goals": "project", "faults": "project", "record": "project",
}
# An item that could not be judged (error) has failed. A check is open when
# all that failed under it is on the pending list.
STATUSES = {"pass": "pass", "fail": "fail", "error": "fail", "open": "pending", "n/a": "n.a."}
ITEM_STATUSES = {"pass", "fail", "error"}
COLUMNS = ["level", "group", "check", "item", "status", "figure", "limit", "run"]

# An item's text gives its figure and, in parentheses, its bound, as in
# "0.02214 ns (at least 0), ..." or "15.78 fF (at most 23.04)".
NUMBER = r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?"
BOUNDED = re.compile(rf"(?<![\w.\[])({NUMBER})(?: ?([A-Za-z%]+))? \(((?:at least|at most|over|under|within) {NUMBER})\)")
BOUND = re.compile(rf"\(((?:at least|at most|over|under|within) {NUMBER})\)")
FIRST_NUMBER = re.compile(rf"(?<![\w.\[/])({NUMBER})(?: ?(ns|ps|um|um2|mV|mW|fF|pF|%))?(?![\w.\]])")


def fail(message):
    print(f"FAIL signoff_csv: {message}")
    sys.exit(1)


def figure_and_limit(text):
    bounded = BOUNDED.search(text)
    if bounded:
        value, unit, limit = bounded.groups()
        return f"{value} {unit}" if unit else value, limit

    # Without a bound only a leading count or value is a figure, since a
    # number further on ("holds at 3 corners") is seldom the measured one.
    bound = BOUND.search(text)
    first = FIRST_NUMBER.search(text)
    if first is None or (bound is None and first.start() > 0):
        return "", bound.group(1) if bound else ""
    return " ".join(part for part in first.groups() if part), bound.group(1) if bound else ""


def read_run(folder):
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
    except FileNotFoundError:
        fail(f"no {path}")
    except (OSError, json.JSONDecodeError) as error:
        fail(f"cannot read {path}: {error}")

    run = str(folder.relative_to(ROOT)) if folder.is_relative_to(ROOT) else str(folder)
    rows = []
    try:
        level = report["name"]
        checks = report["checks"]
        not_run = report["not_run"]
        if not isinstance(checks, dict) or not isinstance(not_run, list):
            raise TypeError("checks or not_run has the wrong type")
        for check, result in checks.items():
            if check not in GROUPS:
                raise ValueError(f"unknown check {check}")
            if result["status"] not in STATUSES:
                raise ValueError(f"check {check} has status {result['status']!r}")
            items = result["items"]

            # A check that judged nothing, or could not run, has no items
            if not items:
                notes = "; ".join(result.get("notes", []))
                rows.append([level, GROUPS[check], check, "", STATUSES[result["status"]], "", "", run, notes])
                continue
            for item in items:
                if item["status"] not in ITEM_STATUSES:
                    raise ValueError(f"item {check}:{item['name']} has status {item['status']!r}")
                status = "pending" if "pending" in item else STATUSES[item["status"]]
                figure, limit = figure_and_limit(item["text"])
                rows.append([level, GROUPS[check], check, item["name"], status, figure, limit, run, item["text"]])
        for check in not_run:
            if check not in GROUPS:
                raise ValueError(f"unknown check {check} among those not run")
            rows.append([level, GROUPS[check], check, "", "not run", "", "", run, ""])
        verdict = report["verdict"]
    except KeyError as error:
        fail(f"cannot parse {path}: no key {error}")
    except (TypeError, ValueError) as error:
        fail(f"cannot parse {path}: {error}")
    return verdict, len(not_run), rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", type=Path, help="run folders such as build/signoff/rfib_lane")
    parser.add_argument("--out", type=Path, default=DEFAULT_OUT)
    parser.add_argument("--text", action="store_true", help="add each item's text as a last column")
    args = parser.parse_args()

    out = args.out.resolve()
    if out == RECORD:
        fail(f"{RECORD.relative_to(ROOT)} is the record that 'signoff run --record' keeps, choose another --out")

    rows = []
    for folder in args.folders:
        verdict, skipped, found = read_run(Path(os.path.abspath(folder)))
        rows += found
        counts = {status: sum(row[4] == status for row in found) for status in ("pass", "fail", "pending", "n.a.")}
        summary = ", ".join(f"{count} {status}" for status, count in counts.items())
        print(f"{folder}: {verdict}, {len(found) - skipped} items ({summary}), {skipped} checks not run")

    out.parent.mkdir(parents=True, exist_ok=True)
    with open(out, "w", newline="") as table:
        table.write(f"# Generated by scripts/signoff_csv.py from {' '.join(map(str, args.folders))}. Do not edit.\n")
        writer = csv.writer(table, lineterminator="\n")
        writer.writerow(COLUMNS + (["text"] if args.text else []))
        for row in rows:
            writer.writerow(row if args.text else row[:len(COLUMNS)])
    print(f"wrote {len(rows)} rows to {args.out}")


if __name__ == "__main__":
    main()
