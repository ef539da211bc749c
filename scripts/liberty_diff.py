#!/usr/bin/env python3
"""Largest differences between the tables of two Liberty files of one block, by pin and arc."""
import re
import sys

GROUP = re.compile(r'\s*(\w+)\s*\(([^)]*)\)\s*\{')
VALUES = re.compile(r'\s*values\("([^"]*)"')
RELATED = re.compile(r'\s*related_pin\s*:\s*"?(\w+)')


def tables(path):
    found = {}
    stack = []
    for line in open(path):
        match = GROUP.match(line)
        if match:
            stack.append(f"{match.group(1)}({match.group(2)})")
            continue
        if re.match(r"\s*\}", line):
            if stack:
                stack.pop()
            continue
        match = RELATED.match(line)
        if match and stack:
            stack[-1] += f"[{match.group(1)}]"
        match = VALUES.match(line)
        if match:
            key = "/".join(stack[2:])
            index = 0
            while f"{key}#{index}" in found:
                index += 1
            found[f"{key}#{index}"] = [float(value) for value in match.group(1).split(",")]
    if not found:
        print(f"FAIL liberty_diff: no tables in {path}")
        sys.exit(1)
    return found


def main():
    if len(sys.argv) not in (3, 4):
        print("usage: liberty_diff.py FIRST_LIB SECOND_LIB [ROWS]")
        sys.exit(2)
    first, second = tables(sys.argv[1]), tables(sys.argv[2])
    if set(first) != set(second):
        print(f"FAIL liberty_diff: the files hold different tables ({len(set(first) ^ set(second))} apart)")
        sys.exit(1)
    rows = []
    for key, values in first.items():
        if len(values) != len(second[key]):
            print(f"FAIL liberty_diff: {key} has {len(values)} and {len(second[key])} values")
            sys.exit(1)
        largest = max(abs(a - b) for a, b in zip(values, second[key]))
        if largest > 0:
            rows.append((largest, key))
    rows.sort(reverse=True)
    print(f"{len(rows)} of {len(first)} tables differ, largest {rows[0][0] if rows else 0:.4f} in the library's units")
    for largest, key in rows[:int(sys.argv[3]) if len(sys.argv) == 4 else 10]:
        print(f"  {largest:8.4f}  {key}")


if __name__ == "__main__":
    main()
