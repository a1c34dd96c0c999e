#!/usr/bin/env python3
"""Solve-time figures from the specification"""

import re
import sys

LABELS = {
    "correlation update, array busy": "update_busy",
    "start, array": "start_array",
    "start, wall": "start_wall",
    "iteration, array": "iteration_array",
    "iteration, wall": "iteration_wall",
}
LEGAL_BLOCKS = [64, 128, 256, 512, 1024]
MOST_ITERATIONS = 12


def number(text):
    return int(text.replace(",", ""))


def section(lines, title):
    start = None
    for index in range(len(lines) - 1):
        if lines[index].strip() == title and re.fullmatch(r"~{3,}", lines[index + 1].strip()):
            start = index + 2
            break
    if start is None:
        raise ValueError(f'section "{title}" not found')
    end = len(lines)
    for index in range(start, len(lines) - 1):
        if lines[index].strip() and re.fullmatch(r"[~\-=]{3,}", lines[index + 1].strip()) \
                and not re.fullmatch(r"[= ]+", lines[index].strip()):
            end = index
            break
    return lines[start:end]


def parse(path):
    lines = open(path, encoding="utf-8").read().splitlines()
    body = section(lines, "Shortest block")
    text = "\n".join(body)

    # figures table, columns named by their header
    header = next((line for line in body if line.startswith("figure (cycles)")), None)
    if header is None:
        raise ValueError("figures table not found")
    columns = [int(value) for value in re.findall(r"MAC_CELLS (\d)", header)]
    figures = {cells: {} for cells in columns}
    for line in body:
        match = re.fullmatch(r"(\S.*?\S)\s{2,}([\d,]+)\s+([\d,]+)\s*", line)
        if not match:
            continue
        key = next((name for label, name in LABELS.items() if match.group(1).startswith(label)), None)
        if key is None:
            continue
        for cells, value in zip(columns, match.group(2, 3)):
            figures[cells][key] = number(value)
    for cells in columns:
        missing = set(LABELS.values()) - set(figures[cells])
        if missing:
            raise ValueError(f"MAC_CELLS {cells}: no row for {', '.join(sorted(missing))}")

    # formula and sample period
    formula = re.search(r"cycles\(K\)\s*=\s*start\s*\+\s*K\s*\*\s*\(iteration\s*\+\s*2\s*\*\s*(\d+)\s*\*\s*(\d+)\)", text)
    period = re.search(r"cycles\(K\)\s*/\s*([\d.]+)\s*samples", text)
    if not formula or not period:
        raise ValueError("formula for cycles(K) or L_min(K) not found")
    queue, division = int(formula.group(1)), int(formula.group(2))

    # table of the largest K per block length
    lengths = None
    table = {}
    for line in body:
        if line.startswith("block length"):
            lengths = [number(value) for value in line.split()[2:]]
        match = re.match(r"MAC_CELLS (\d)\s+(K <= .*)", line)
        if match:
            table[int(match.group(1))] = [number(value) for value in re.findall(r"K <= ([\d,]+)", match.group(2))]
    too_short = [number(value) for value in re.findall(r"A ([\d,]+)-sample block is too short for any solve", text)]
    return figures, queue, division, float(period.group(1)), lengths, table, too_short


def main():
    if len(sys.argv) != 3:
        print("usage: spec_figures.py SPECIFICATION MAC_CELLS", file=sys.stderr)
        return 2
    cells = int(sys.argv[2])
    try:
        figures, queue, division, period, lengths, table, too_short = parse(sys.argv[1])
    except (OSError, ValueError, StopIteration) as error:
        print(f"spec_figures: {error}", file=sys.stderr)
        return 1

    # Recompute the table of the largest K from the formula, so that a figure
    # changed without its table fails here.
    problems = []
    for table_cells, own in figures.items():
        def cycles(iterations):
            return own["start_wall"] + iterations * (own["iteration_wall"] + 2 * queue * division)

        def largest(length):
            fitting = [k for k in range(1, MOST_ITERATIONS + 1) if cycles(k) < length * period]
            return max(fitting, default=0)

        stated = table.get(table_cells)
        if not lengths or stated is None or len(stated) != len(lengths):
            problems.append(f"MAC_CELLS {table_cells}: the table of iteration counts is missing or incomplete")
            continue
        for length, value in zip(lengths, stated):
            if largest(length) != value:
                problems.append(f"MAC_CELLS {table_cells}, block {length}: the table says K <= {value}, "
                                f"the formula gives K <= {largest(length)}")
        for length in too_short:
            if largest(length) != 0:
                problems.append(f"MAC_CELLS {table_cells}: a {length}-sample block fits K <= {largest(length)}")
        for length in LEGAL_BLOCKS:
            if length not in lengths and length not in too_short:
                problems.append(f"MAC_CELLS {table_cells}: block {length} is neither in the table nor ruled out")
    if problems:
        for problem in problems:
            print(f"spec_figures: {problem}", file=sys.stderr)
        return 1
    if cells not in figures:
        print(f"spec_figures: no figures for MAC_CELLS {cells}", file=sys.stderr)
        return 1

    # print the plusargs of one MAC_CELLS value
    own = figures[cells]
    plusargs = [f"+{key}={value}" for key, value in own.items()]
    plusargs += [f"+division_queue={queue}", f"+division_cycles={division}"]
    print(" ".join(plusargs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
