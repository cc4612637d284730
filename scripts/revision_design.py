#!/usr/bin/env python3
"""Write a design description whose paths lead into a revision's copy of the project."""

import argparse
import json
from pathlib import Path

PATH_LISTS = ("files", "inc", "data")
PATH_KEYS = ("spec", "model", "config")


def moved(entry, prefix):
    if isinstance(entry, dict):
        result = {}
        for key, value in entry.items():
            if key in PATH_LISTS or key == "sdc":
                result[key] = [f"{prefix}/{item}" for item in value]
            elif key in PATH_KEYS and isinstance(value, str):
                result[key] = f"{prefix}/{value}"
            else:
                result[key] = moved(value, prefix)
        return result
    if isinstance(entry, list):
        return [moved(item, prefix) for item in entry]
    return entry


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description inside the copy")
    parser.add_argument("--prefix", required=True, help="the copy's folder, from the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(json.dumps(moved(design, args.prefix.rstrip("/")), indent=2) + "\n")


if __name__ == "__main__":
    main()
