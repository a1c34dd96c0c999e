"""Top-only GDS"""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, help="GDS of the top with the partitions merged")
    parser.add_argument("--top", required=True, help="top cell name")
    parser.add_argument("--partition", required=True, help="partition cell name")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.flat)
    top = layout.cell(args.top)
    partition = layout.cell(args.partition)
    if top is None or partition is None:
        sys.exit(f"FAIL: cell {args.top if top is None else args.partition} not in {args.flat}")
    placements = sum(1 for instance in top.each_inst() if instance.cell_index == partition.cell_index())
    if placements == 0:
        sys.exit(f"FAIL: {args.top} places no {args.partition}")

    # Empty the partition, keeping its name for the partition's own GDS
    partition.prune_subcells()
    partition.clear_shapes()
    layout.write(args.out)
    print(f"Wrote {args.out}: {args.top} with {placements} empty {args.partition} cells")


if __name__ == "__main__":
    main()
