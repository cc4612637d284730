#!/usr/bin/env python3
"""Judge a global route before detailed routing, and sum up a routed level by stage."""

import argparse
import re
import sys
from pathlib import Path


class Unread(Exception):
    pass


def text_of(path):
    path = Path(path)
    if not path.is_file():
        raise Unread(f"{path}: missing")
    return path.read_text(errors="replace")


def last_match(pattern, text, source):
    found = re.findall(pattern, text, re.MULTILINE)
    if not found:
        raise Unread(f"{source}: no line matches {pattern!r}")
    return found[-1]


def corner_table(path):
    rows = {}
    for line in text_of(path).splitlines():
        words = line.split()
        if not words:
            continue
        if len(words) != 6:
            raise Unread(f"{path}: unparsed line {line!r}")
        level, corner, check, worst, total, failing = words
        rows[(corner, check)] = (float(worst), float(total), int(failing))
    for key in [("slow", "setup"), ("fast", "hold")]:
        if key not in rows:
            raise Unread(f"{path}: no {key[1]} row for the {key[0]} corner")
    return rows


# The router reports tracks over the adjusted capacity, which keeps a share of
# each layer for the detailed router's pin access, and says whether those edges
# still have free tracks. Edges without one are the overflow that stops here.
def overflow(log_path):
    text = text_of(log_path)
    lines = re.findall(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks; (.*)$",
                       text, re.MULTILINE)
    if lines:
        edges, tracks, rest = lines[-1]
        if rest.startswith("all have free tracks"):
            short = 0
        else:
            match = re.search(r"(\d+) (?:have|has) no free track", rest)
            if not match:
                raise Unread(f"{log_path}: unparsed overflow line {rest!r}")
            short = int(match.group(1))
        return int(edges), int(tracks), short
    total = last_match(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ / \d+ / (\d+)", text, log_path)
    if int(total) != 0:
        raise Unread(f"{log_path}: congestion total {total} without an overflow summary")
    return 0, 0, 0


def gate(args):
    edges, tracks, short = overflow(args.log)
    rows = corner_table(args.corners)
    setup = rows[("slow", "setup")][0]
    print(f"global route: {tracks} tracks over the adjusted capacity on {edges} gcell edges, "
          f"{short} edges with no free track")
    print(f"global route: worst setup slack {setup:.1f} ps at the slow corner, floor -{args.floor:g} ps")
    faults = []
    if short:
        faults.append(f"{short} gcell edges overflow their full capacity")
    if tracks > args.adjusted_limit:
        faults.append(f"{tracks} tracks over the adjusted capacity, limit {args.adjusted_limit}")
    if setup < -args.floor:
        faults.append(f"setup misses by {-setup:.1f} ps")
    for fault in faults:
        print(f"global route gate: {fault}")
    return 1 if faults else 0


def summary(args):
    logs = Path(args.logs)
    reports = Path(args.reports)
    out = []
    out.append(f"{'stage':<14} {'corner':<6} {'check':<6} {'worst/ps':>9} {'tns/ps':>10} {'failing':>7}")
    for stage, name in [("clock tree", "cts_corners.rpt"), ("global route", "grt_corners.rpt"),
                        ("final", "final_corners.rpt")]:
        rows = corner_table(reports / name)
        for corner, check in [("slow", "setup"), ("slow", "hold"), ("fast", "setup"), ("fast", "hold")]:
            if (corner, check) in rows:
                worst, total, failing = rows[(corner, check)]
                out.append(f"{stage:<14} {corner:<6} {check:<6} {worst:>9.1f} {total:>10.1f} {failing:>7d}")
    out.append("")

    edges, tracks, short = overflow(logs / "5_1_grt.log")
    out.append(f"global route overflow: {tracks} tracks over the adjusted capacity on {edges} edges, "
               f"{short} edges over the full capacity")
    route_log = text_of(logs / "5_2_route.log")
    violations = last_match(r"DRT-0199\]\s+Number of violations = (\d+)", route_log, "5_2_route.log")
    markers = text_of(reports / "5_route_drc.rpt").count("violation type:")
    out.append(f"detailed route: {violations} violations at the last iteration, {markers} in 5_route_drc.rpt")
    nets = last_match(r"ANT-0002\] Found (\d+) net violations", route_log, "5_2_route.log")
    pins = last_match(r"ANT-0001\] Found (\d+) pin violations", route_log, "5_2_route.log")
    out.append(f"antenna: {nets} nets, {pins} pins")
    for stage, log in [("clock tree", "4_1_cts.log"), ("global route", "5_1_grt.log"), ("final", "6_report.log")]:
        area, share = last_match(r"^Design area ([\d.]+) um\^2 ([\d.]+)% utilization", text_of(logs / log), log)
        out.append(f"utilization after {stage}: {share}% ({area} um2 of cells and macros)")
    fill = last_match(r"DPL-0001\] Placed (\d+) filler instances", text_of(logs / "5_3_fillcell.log"), "5_3_fillcell.log")
    out.append(f"fill: {fill} filler and decap cells")
    text = "\n".join(out) + "\n"
    Path(args.out).write_text(text)
    print(text, end="")
    if int(violations) or markers or int(nets) or int(pins) or short:
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    judge = commands.add_parser("gate", help="stop before detailed routing on overflow or a setup miss")
    judge.add_argument("--log", required=True, help="the global route's log")
    judge.add_argument("--corners", required=True, help="corner table written after the global route")
    judge.add_argument("--floor", type=float, required=True, help="largest setup miss allowed, in ps")
    judge.add_argument("--adjusted-limit", type=int, required=True,
                       help="tracks allowed over the adjusted capacity")
    sums = commands.add_parser("summary", help="figures of a routed level by stage")
    sums.add_argument("--logs", required=True)
    sums.add_argument("--reports", required=True)
    sums.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return gate(args) if args.command == "gate" else summary(args)
    except Unread as fault:
        print(f"route report: {fault}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
