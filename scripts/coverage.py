#!/usr/bin/env python3
# ----------------------------------------------------------------
# coverage.py
# Line and branch coverage of the RTL from the bench
# ----------------------------------------------------------------

import argparse
import json
import os
import re
import sys
from collections import defaultdict

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

# Arms of a decision. In an if / else-if chain Verilator files the arms as
# line points (elsif, if, else), not as branch points, so both kinds are
# taken by their comment.
ARMS = {"if", "else", "elsif", "case", "cond_then", "cond_else"}

# Points that stand for statements. The arms of ?: lie inside a statement
# and count as branches only, so a line is never judged twice.
STATEMENTS = {"block", "if", "else", "elsif", "case"}


class Unreadable(Exception):
    pass


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(2)


# ----------------------------------------------------------------
# Coverage data
# ----------------------------------------------------------------

def read_points(path):
    try:
        with open(path, encoding="utf-8") as stream:
            text = stream.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {error}")

    lines = text.split("\n")
    if not lines or not lines[0].startswith("# SystemC::Coverage-"):
        raise Unreadable(f"{path}: no coverage header")
    if not text.endswith("\n"):
        raise Unreadable(f"{path}: last line is cut off")

    points = {}
    for number, line in enumerate(lines[1:-1], start=2):
        match = re.fullmatch(r"C '(.*)' (\d+)", line)
        if not match:
            raise Unreadable(f"{path}:{number}: not a coverage point")
        fields = {}
        for field in match.group(1).split("\x01"):
            if field:
                name, separator, value = field.partition("\x02")
                if not separator:
                    raise Unreadable(f"{path}:{number}: field without a value")
                fields[name] = value
        if not {"f", "l", "t", "o", "h"} <= fields.keys():
            raise Unreadable(f"{path}:{number}: point without file, line, type or instance")
        points[match.group(1)] = (fields, int(match.group(2)))

    if not points:
        raise Unreadable(f"{path}: no coverage points")
    return points


def line_set(spec):
    lines = set()
    for part in spec.split(","):
        first, _, last = part.partition("-")
        lines.update(range(int(first), int(last or first) + 1))
    return lines


# ----------------------------------------------------------------
# Exclusions
# ----------------------------------------------------------------

def read_exclusions(path):
    exclusions = []
    try:
        with open(path, encoding="utf-8") as stream:
            rows = stream.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {error}")

    for number, row in enumerate(rows, start=1):
        row = row.strip()
        if not row or row.startswith("#"):
            continue
        match = re.fullmatch(r"(\S+):(\d+)(?:-(\d+))?\s+(\S.*)", row)
        if not match:
            raise Unreadable(f"{path}:{number}: expected FILE:LINE[-LINE] and a reason")
        first = int(match.group(2))
        last = int(match.group(3) or first)
        exclusions.append({"file": match.group(1), "lines": set(range(first, last + 1)),
                           "where": f"{path}:{number}", "used": False})
    return exclusions


def excluded(exclusions, file, lines):
    hit = False
    for exclusion in exclusions:
        if exclusion["file"] == file and exclusion["lines"] & lines:
            exclusion["used"] = True
            hit = True
    return hit


# ----------------------------------------------------------------
# Figures
# ----------------------------------------------------------------

def percent(hit, total):
    return 100.0 * hit / total if total else None


def cell(hit, total):
    if not total:
        return "-"
    return f"{hit}/{total} {percent(hit, total):5.1f}%"


def main():
    parser = argparse.ArgumentParser(description="Line and branch coverage of the RTL")
    parser.add_argument("--data", required=True, help="merged coverage data")
    parser.add_argument("--runs", nargs="*", default=[], help="coverage data of each run, summed and compared")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--exclusions", default=os.path.join(ROOT, "signoff", "coverage_exclusions.txt"))
    parser.add_argument("--line-min", type=float, default=90.0)
    parser.add_argument("--branch-min", type=float, default=90.0)
    options = parser.parse_args()

    # Inputs
    try:
        with open(options.design, encoding="utf-8") as stream:
            rtl = json.load(stream)["files"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read {options.design}: {error}")
    root = os.path.dirname(os.path.abspath(options.design))

    try:
        merged = read_points(options.data)
        exclusions = read_exclusions(options.exclusions)
        runs = [read_points(path) for path in options.runs]
    except Unreadable as error:
        fail(f"cannot read {error}")

    # The merge must be the sum of the runs, point by point, so a run that
    # was cut short or left out is caught here.
    if runs:
        total = defaultdict(int)
        for run, path in zip(runs, options.runs):
            if run.keys() != merged.keys():
                fail(f"{path}: its points differ from those of {options.data}")
            for key, (_, count) in run.items():
                total[key] += count
        wrong = [key for key, (_, count) in merged.items() if total[key] != count]
        if wrong:
            fail(f"{options.data}: {len(wrong)} counts are not the sum of the runs")

    # Points of the RTL, summed over instances
    arms = defaultdict(int)
    statements = defaultdict(int)
    expressions = defaultdict(int)
    places = {}
    for fields, count in merged.values():
        file = os.path.relpath(os.path.join(root, fields["f"]), root)
        if file not in rtl:
            continue
        kind = fields["t"]
        comment = fields["o"]
        where = (file, int(fields["l"]), fields.get("n", ""), comment)
        covers = line_set(fields["S"]) if fields.get("S") else set()
        places[where] = covers
        if kind in ("line", "branch") and comment in ARMS:
            arms[where] += count
        if kind in ("line", "branch") and comment in STATEMENTS and covers:
            statements[where] += count
        if kind == "expr":
            expressions[where] += count

    if not arms and not statements:
        fail(f"{options.data}: no points in the RTL of {options.design}")

    # A line is covered when every statement point that holds it was hit
    line_hits = defaultdict(lambda: True)
    for where, count in statements.items():
        file = where[0]
        for line in places[where]:
            if excluded(exclusions, file, {line}):
                continue
            line_hits[(file, line)] &= count > 0

    branch_hits = {}
    for where, count in arms.items():
        if excluded(exclusions, where[0], {where[1]}):
            continue
        branch_hits[where] = count > 0

    expression_hits = {}
    for where, count in expressions.items():
        if not excluded(exclusions, where[0], {where[1]}):
            expression_hits[where] = count > 0

    stale = [exclusion["where"] for exclusion in exclusions if not exclusion["used"]]
    if stale:
        fail(f"{', '.join(stale)}: exclusion matches no point of the RTL")

    # Table by file
    by_file = {file: [0, 0, 0, 0, 0, 0] for file in rtl}
    for (file, _), hit in line_hits.items():
        by_file[file][0] += hit
        by_file[file][1] += 1
    for (file, *_), hit in branch_hits.items():
        by_file[file][2] += hit
        by_file[file][3] += 1
    for (file, *_), hit in expression_hits.items():
        by_file[file][4] += hit
        by_file[file][5] += 1

    rows = [("file", "lines", "branches", "expressions")]
    for file in sorted(by_file):
        counts = by_file[file]
        rows.append((file, *(cell(counts[index], counts[index + 1]) for index in (0, 2, 4))))
    sums = [sum(counts[index] for counts in by_file.values()) for index in range(6)]
    lines_hit, lines_total, arms_hit, arms_total = sums[:4]
    rows.append(("total", *(cell(sums[index], sums[index + 1]) for index in (0, 2, 4))))

    widths = [max(len(row[index]) for row in rows) for index in range(4)]
    rule = "  ".join("-" * width for width in widths)
    print(rule)
    for index, row in enumerate(rows):
        if index == len(rows) - 1:
            print(rule)
        print("  ".join([row[0].ljust(widths[0])] + [text.rjust(width) for text, width in zip(row[1:], widths[1:])]))
    print(rule)
    print(f"{len(exclusions)} exclusions from {options.exclusions}")

    # Misses, for the next tests
    misses = defaultdict(set)
    for (file, line), hit in line_hits.items():
        if not hit:
            misses[(file, line)].add("line")
    for (file, line, _, comment), hit in branch_hits.items():
        if not hit:
            misses[(file, line)].add(comment)
    # Misses with nothing covered between them are shown as one range
    ranges = []
    for file, line in sorted(misses):
        if ranges and ranges[-1][0] == file and not any(
                line_hits.get((file, between)) for between in range(ranges[-1][2] + 1, line)):
            ranges[-1][2] = line
            ranges[-1][3] |= misses[(file, line)]
        else:
            ranges.append([file, line, line, set(misses[(file, line)])])
    if ranges:
        labels = [f"{file}:{first}" if first == last else f"{file}:{first}-{last}" for file, first, last, _ in ranges]
        width = max(len(label) for label in labels)
        print("not covered:")
        for label, (_, _, _, kinds) in zip(labels, ranges):
            print(f"  {label:<{width}}  {' '.join(sorted(kinds))}")

    # Verdict
    results = [("line coverage", percent(lines_hit, lines_total), options.line_min),
               ("branch coverage", percent(arms_hit, arms_total), options.branch_min)]
    failed = 0
    for figure, value, limit in results:
        passed = value is not None and value >= limit
        failed += not passed
        shown = "none" if value is None else f"{value:.1f}%"
        print(f"{figure:<16} {shown:>7}  min {limit:.1f}%  {'pass' if passed else 'FAIL'}")
    shown = percent(sums[4], sums[5])
    print(f"{'expression':<16} {'none' if shown is None else f'{shown:.1f}%':>7}  not judged")
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
