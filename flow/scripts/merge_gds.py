#!/usr/bin/env python3
"""A top's GDS with its partitions' cells replaced by those of their own GDS."""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partitions", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.top)
    tops = [cell.name for cell in layout.top_cells()]

    # A cell of the same name is overwritten whole, together with children
    # that nothing else uses, so no shape of the replaced partition stays.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.partitions:
        partition = db.Layout()
        partition.read(path)
        names = [cell.name for cell in partition.top_cells()]
        if len(names) != 1 or layout.cell(names[0]) is None:
            sys.exit(f"merge_gds: {path} has top cells {names}, which the top does not place as one partition")
        layout.read(path, options)
        print(f"merge_gds: {names[0]} taken from {path}")

    after = [cell.name for cell in layout.top_cells()]
    if after != tops:
        sys.exit(f"merge_gds: top cells {after} after the merge, {tops} before")
    layout.write(args.out)


if __name__ == "__main__":
    main()
