#!/usr/bin/env python3
"""Join the setup and hold reports of a fix's pins, before and after, into one table."""

import sys


def read(path):
    rows = {}
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or not lines[0].startswith("pin"):
        sys.exit(f"fix_paths: {path} has no header")
    for line in lines[1:]:
        words = line.split()
        if len(words) != 4:
            sys.exit(f"fix_paths: line not understood in {path}: {line}")
        rows[words[0]] = words[2]
    if "worst" not in rows:
        sys.exit(f"fix_paths: {path} has no worst slack")
    return rows


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: fix_paths.py BEFORE_SETUP AFTER_SETUP BEFORE_HOLD AFTER_HOLD")
    reports = [read(path) for path in sys.argv[1:]]
    pins = list(reports[1])
    print(f"{'pin':<16} {'setup before':>12} {'setup after':>12} {'hold before':>12} {'hold after':>12}   (ps)")
    for pin in pins:
        values = [report.get(pin, "-") for report in reports]
        print(f"{pin:<16} {values[0]:>12} {values[1]:>12} {values[2]:>12} {values[3]:>12}")


main()
