#!/usr/bin/env python3
"""Compare the outline and pin tables of two tops, as scripts/outline_table.py writes them.

Every table row must match, column by column, but for the columns named by
--ignore, which depend on the routing around the pins and not on the pins. A
file without tables or tables of unlike shape fail.
"""

import argparse
import sys


def tables(path):
    """Each list-table of the file as its header row and body rows."""
    result = []
    rows = None
    row = None
    with open(path) as handle:
        for line in handle:
            text = line.rstrip("\n")
            if text.startswith(".. list-table::"):
                rows = []
                result.append(rows)
                row = None
            elif rows is not None and text.startswith("   * - "):
                row = [text[len("   * - "):]]
                rows.append(row)
            elif rows is not None and text.startswith("     - "):
                if row is None:
                    raise ValueError(f"{path}: cell outside a row: {text!r}")
                row.append(text[len("     - "):])
            elif rows is not None and text and not text.startswith("   "):
                rows = None
    if not result:
        raise ValueError(f"{path}: no table")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="tables of the reference top")
    parser.add_argument("candidate", help="tables of the top to compare")
    parser.add_argument("--ignore", action="append", default=[], help="column header to leave out")
    args = parser.parse_args()

    try:
        reference = tables(args.reference)
        candidate = tables(args.candidate)
    except (OSError, ValueError) as error:
        print(f"pin compare: {error}", file=sys.stderr)
        return 1
    if len(reference) != len(candidate):
        print(f"pin compare: {len(reference)} tables against {len(candidate)}", file=sys.stderr)
        return 1
    faults = 0
    compared = 0
    for number, (ref_rows, cand_rows) in enumerate(zip(reference, candidate), 1):
        if not ref_rows or ref_rows[0] != cand_rows[0] or len(ref_rows) != len(cand_rows):
            print(f"table {number}: headers or row counts differ")
            faults += 1
            continue
        header = ref_rows[0]
        keep = [index for index, name in enumerate(header) if name not in args.ignore]
        for ref_row, cand_row in zip(ref_rows[1:], cand_rows[1:]):
            if len(ref_row) != len(header) or len(cand_row) != len(header):
                print(f"table {number}: row {ref_row[0]!r} has {len(cand_row)} cells, {len(header)} expected")
                faults += 1
                continue
            compared += 1
            for index in keep:
                if ref_row[index] != cand_row[index]:
                    print(f"table {number}, {ref_row[0]}: {header[index]} {ref_row[index]!r} against {cand_row[index]!r}")
                    faults += 1
    print(f"pin compare: {compared} rows compared, {faults} differences")
    return 0 if faults == 0 and compared else 1


if __name__ == "__main__":
    sys.exit(main())
