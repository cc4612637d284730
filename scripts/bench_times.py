#!/usr/bin/env python3
"""Table of the bench's run times, as each sign-off run's notes and figures give them.

Each --run is LEVEL=report.json. A missing report, a report without the bench
check or without its time figure is named, and the exit status is 1.
"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", required=True, help="LEVEL=report.json")
    args = parser.parse_args()

    status = 0
    print(f"{'level':<18} {'bench s':>8}  {'check s':>8}  note")
    for entry in args.run:
        level, _, path = entry.partition("=")
        try:
            with open(path) as handle:
                bench = json.load(handle)["checks"]["bench"]
            seconds = bench["figures"]["rtl_simulation_s"]["value"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            print(f"{level:<18} {'-':>8}  {'-':>8}  not read: {error}")
            status = 1
            continue
        note = next((text for text in bench.get("notes", []) if text.startswith("the runs took")), "")
        print(f"{level:<18} {seconds:8.1f}  {bench.get('seconds', 0.0):8.1f}  {note}")
    return status


if __name__ == "__main__":
    sys.exit(main())
