#!/usr/bin/env python3
# TX level fall sweep of one branch

import argparse
import importlib.util
import multiprocessing
import sys
import time

import numpy as np

BLOCK = 1024
FALL = 5 * BLOCK + 310
LATE_FALL = 5 * BLOCK + 717
WINDOW = 512
NOISE_POWER = 8.0
WEAK = 8000
FULL = 131071


def load(path):
    spec = importlib.util.spec_from_file_location("swept_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def deviation(level_dbfs):
    return 32768 / np.sqrt(2) * 10 ** (level_dbfs / 20)


# Run Gaussian TX at one level up to the fall and at another for five blocks more, with
# DIAG_LOAD 16 or 64 and CTRL = 0x4C1, and measure the windows from the fall
def run(case):
    path, mac_cells, before, after, fall, limit, seed = case
    model = load(path)
    rng = np.random.default_rng(seed)
    branch = model.Branch(mac_cells=mac_cells)
    branch.write(model.DIAG_LOAD, 16 if seed % 2 else 64)
    branch.write(model.CTRL, 0x4C1)
    coefficients = [tuple(int(v) for v in rng.integers(-limit, limit + 1, 2)) for _ in range(model.TERMS)]
    count = fall + 5 * BLOCK

    # draw each stream at the first level, then at the second
    streams = []
    for _ in range(2):
        values = np.concatenate([rng.normal(0, deviation(before), (fall, 2)),
                                 rng.normal(0, deviation(after), (count - fall, 2))])
        streams.append(np.clip(np.round(values), -32768, 32767).astype(int))
    own, partner = streams

    history = [[(0, 0)] * model.KERNELS for _ in range(model.TAPS)]
    rx = np.zeros(count)
    cancelled = np.zeros(count)
    pim = np.zeros(count)
    clipped = 0
    for n in range(count):
        a = (int(own[n, 0]), int(own[n, 1]))
        b = (int(partner[n, 0]), int(partner[n, 1]))
        history = [model.kernels(a, b)] + history[:model.TAPS - 1]
        total = model.estimate_sum(coefficients, model.basis(history))
        clean = [(part + (1 << 15)) >> 16 for part in total]
        noise = [int(v) for v in rng.integers(-3, 4, 2)]
        y = tuple(model.sat16(part + extra) for part, extra in zip(clean, noise))
        clipped += y != tuple(part + extra for part, extra in zip(clean, noise))
        out = branch.normal_sample(a, b, y, n == 0, False)
        rx[n] = y[0] ** 2 + y[1] ** 2
        cancelled[n] = out[0] ** 2 + out[1] ** 2
        pim[n] = clean[0] ** 2 + clean[1] ** 2

    # compare RX over cancelled power in 512- and 2,048-sample windows after the fall
    short = [10 * np.log10(rx[k:k + WINDOW].sum() / max(cancelled[k:k + WINDOW].sum(), 1))
             for k in range(fall, count, WINDOW)]
    long = [10 * np.log10(rx[k:k + 4 * WINDOW].sum() / max(cancelled[k:k + 4 * WINDOW].sum(), 1))
            for k in range(fall, count - 4 * WINDOW + 1, BLOCK)]
    pim_to_noise = 10 * np.log10(max(pim[fall + BLOCK:].mean(), 1e-9) / NOISE_POWER)
    return (case[1:6], min(short), max(short), min(long), pim_to_noise, branch.counters["discard"],
            100.0 * clipped / fall)


def fall_cases(args):
    steps = [(-3, -21), (-1, -22), (0, -22), (-5, -21), (-3, -12), (-1, -9), (-6, -21),
             (-3, -25), (-3, -30), (-1, -40), (-21, -30), (-25, -25), (-30, -30), (-40, -40)]
    steady = [(-25, -25), (-30, -30), (-40, -40)]
    cases = []
    for mac_cells in (1, 2):
        for seed in range(1, args.seeds + 1):
            cases += [(args.model, mac_cells, before, after, FALL, WEAK, seed) for before, after in steps]
            cases += [(args.model, mac_cells, before, after, FALL, FULL, seed) for before, after in steady]

    # Falls from -10 to -4 dBFS, early and late in block 5, with weak and full-scale PIM
    if args.quick:
        levels = [-10.0, -8.0, -6.0, -4.0]
    else:
        levels = [float(v) for v in np.arange(-10.0, -3.75, 0.5)]
    for mac_cells in (1, 2):
        for limit in (WEAK, FULL):
            for before in levels:
                for after in (-22, -25, -27, -30, -40):
                    for fall in (FALL, LATE_FALL):
                        cases += [(args.model, mac_cells, before, after, fall, limit, seed)
                                  for seed in range(1, args.fall_seeds + 1)]
    return cases


def print_steps(results):
    print("cells  PIM coef.  fall (blocks)  from   to (dBFS)  512-sample windows (dB)  2,048-sample (dB)"
          "  PIM to noise (dB)  discards  RX clipped (%)")
    for key in sorted(results, key=lambda k: (k[0], k[4], k[3], -k[1], -k[2])):
        values = np.array(results[key])
        print("%5d  %9d  %13.2f  %5.1f  %5.1f        %6.1f to %5.1f           from %5.1f       %5.1f to %5.1f"
              "      %d to %d      %5.2f"
              % (key[0], key[4], key[3] / BLOCK, key[1], key[2], values[:, 0].min(), values[:, 1].max(),
                 values[:, 2].min(), values[:, 3].min(), values[:, 3].max(), values[:, 4].min(),
                 values[:, 4].max(), values[:, 5].max()))


# Split every target level by whether the PIM of each draw lies above the RX noise
def print_summary(results):
    groups = {}
    for key, rows in results.items():
        mac_cells, before, after, _, limit = key
        kind = "steady" if before == after else "falls"
        groups.setdefault((limit, mac_cells, after, kind), []).extend(rows)

    print()
    print("PIM coef.  cells  to (dBFS)  kind    draws  worst 512 (dB)  worst 2,048 (dB)  PIM to noise (dB)"
          "  worst 512, PIM above noise  worst 512, PIM at or below noise")
    for key in sorted(groups, key=lambda k: (k[0], k[1], -k[2], k[3])):
        values = np.array(groups[key])
        above = values[values[:, 3] > 0]
        below = values[values[:, 3] <= 0]
        print("%9d  %5d  %9.1f  %-6s  %5d  %14.1f  %16.1f     %5.1f to %5.1f  %26s  %32s"
              % (key[0], key[1], key[2], key[3], len(values), values[:, 0].min(), values[:, 2].min(),
                 values[:, 3].min(), values[:, 3].max(),
                 "%.1f (%d)" % (above[:, 0].min(), len(above)) if len(above) else "-",
                 "%.1f (%d)" % (below[:, 0].min(), len(below)) if len(below) else "-"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", nargs="?", default="model/pimc_model.py")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--seeds", type=int, default=16, help="draws of each fixed step and steady level")
    parser.add_argument("--fall-seeds", type=int, default=16, help="draws of each fall from -10 to -4 dBFS")
    parser.add_argument("--quick", action="store_true", help="falls from -10, -8, -6 and -4 dBFS only")
    args = parser.parse_args()

    cases = fall_cases(args)
    print("%s: %d cases on %d jobs" % (args.model, len(cases), args.jobs), file=sys.stderr, flush=True)
    start = time.time()
    results = {}
    with multiprocessing.Pool(args.jobs) as pool:
        for done, (key, low, high, low_long, pim_to_noise, discards, clipped) in enumerate(
                pool.imap_unordered(run, cases, chunksize=4), 1):
            results.setdefault(key, []).append((low, high, low_long, pim_to_noise, discards, clipped))
            if done % max(1, len(cases) // 20) == 0 or done == len(cases):
                print("  %d of %d cases, %.0f s" % (done, len(cases), time.time() - start),
                      file=sys.stderr, flush=True)

    print_steps(results)
    print_summary(results)


if __name__ == "__main__":
    main()
