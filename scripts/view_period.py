#!/usr/bin/env python3
"""Write a block's minimum period, timed with the block's own exceptions, into its Liberty view."""

import argparse
import re
import sys
from pathlib import Path

GROUP = re.compile(r"timing_type\s*:\s*minimum_period\s*;")
NEXT = re.compile(r"timing\s*\(\s*\)|\bpin\s*\(")
VALUE = re.compile(r'(values\(")([\d.]+)("\))')


def period_groups(text):
    """Spans of the minimum-period groups, each from its type to the next timing group or pin."""
    spans = []
    for match in GROUP.finditer(text):
        end = NEXT.search(text, match.end())
        spans.append((match.start(), end.start() if end else len(text)))
    return spans


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, help="Liberty view, changed in place")
    parser.add_argument("--slack", required=True, help="file with the worst setup slack between registers, in ps")
    parser.add_argument("--period", type=float, required=True, help="clock period in ps")
    args = parser.parse_args()

    words = Path(args.slack).read_text().split()
    if len(words) < 2 or words[0] != "slack":
        sys.exit(f"view_period: no slack in {args.slack}")
    slack = float(words[1])
    period = args.period - slack

    text = Path(args.lib).read_text()
    spans = period_groups(text)
    found = [float(value) for start, end in spans for _, value, _ in VALUE.findall(text[start:end])]
    if not found:
        sys.exit(f"view_period: no minimum_period in {args.lib}")
    written = max(found)
    # only a written period above the clock's, which the exceptions contradict, is replaced
    if written <= args.period or period >= written:
        print(f"view_period: {args.lib} keeps {written:.2f} ps, the exceptions give {period:.2f} ps")
        return
    for start, end in reversed(spans):
        group = VALUE.sub(lambda match: f"{match.group(1)}{period:.5f}{match.group(3)}", text[start:end])
        text = text[:start] + group + text[end:]
    Path(args.lib).write_text(text)
    print(f"view_period: {args.lib} minimum period {written:.2f} ps written as {period:.2f} ps, "
          f"worst slack between registers {slack:.2f} ps with the block's exceptions")


main()
