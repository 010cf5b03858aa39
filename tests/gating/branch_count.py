#!/usr/bin/env python3
"""Count how often a run took one branch of the RTL, from the simulator's coverage file

Usage: branch_count.py COVERAGE_DAT SOURCE TEXT HIERARCHY

SOURCE is the RTL file as the run named it, TEXT a piece of the branch's condition that stands on one line
of that file, and HIERARCHY the instance whose count is read. Prints the count of the branch's 'if' point;
exits 1 when the line, the point or the count is missing, or the count is zero.
"""
import re
import sys
from pathlib import Path


def fail(message):
    print(f"branch_count: FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 5:
        fail("usage: branch_count.py COVERAGE_DAT SOURCE TEXT HIERARCHY")
    coverage, source, text, hierarchy = sys.argv[1:]

    # Find the line of the condition
    try:
        lines = [number for number, line in enumerate(Path(source).read_text().splitlines(), start=1)
                 if text in line]
    except OSError as error:
        fail(f"cannot read {source}: {error}")
    if len(lines) != 1:
        fail(f"'{text}' stands on {len(lines)} lines of {source}, one expected")
    line = lines[0]

    # Read the coverage points: C '<fields separated by \x01, each key \x02 value>' count
    counts = []
    try:
        stream = open(coverage, encoding="latin-1")
    except OSError as error:
        fail(f"cannot read {coverage}: {error}")
    with stream:
        for number, entry in enumerate(stream, start=1):
            if not entry.startswith("C "):
                continue
            match = re.fullmatch(r"C '(.*)' (\d+)\s*", entry)
            if not match:
                fail(f"{coverage} line {number} is not a coverage point: {entry[:80]!r}")
            fields = dict(part.split("\x02", 1) for part in match.group(1).split("\x01") if "\x02" in part)
            if (fields.get("f") == source and fields.get("l") == str(line) and fields.get("t") == "branch"
                    and fields.get("o") == "if" and fields.get("h") == hierarchy):
                counts.append(int(match.group(2)))
    if not counts:
        fail(f"no 'if' branch point of {source} line {line} under {hierarchy} in {coverage}")
    total = sum(counts)
    print(f"branch_count: {source} line {line} ('{text}') under {hierarchy}: taken {total} times")
    if total == 0:
        fail("the branch was never taken")


if __name__ == "__main__":
    main()
