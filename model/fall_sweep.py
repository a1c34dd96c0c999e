#!/usr/bin/env python3
# TX level fall sweep of one branch

import argparse
import importlib.util
import multiprocessing

import numpy as np

BLOCK = 1024
FALL = 5 * BLOCK + 310
WINDOW = 512


def load(path):
    spec = importlib.util.spec_from_file_location("swept_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def deviation(level_dbfs):
    return 32768 / np.sqrt(2) * 10 ** (level_dbfs / 20)


# Run Gaussian TX at one level for 5.3 blocks and at another for five more, with DIAG_LOAD
# 16 or 64 and CTRL = 0x4C1, and measure the windows from the step
def run(case):
    path, mac_cells, before, after, seed = case
    model = load(path)
    rng = np.random.default_rng(seed)
    branch = model.Branch(mac_cells=mac_cells)
    branch.write(model.DIAG_LOAD, 16 if seed % 2 else 64)
    branch.write(model.CTRL, 0x4C1)
    coefficients = [tuple(int(v) for v in rng.integers(-8000, 8001, 2)) for _ in range(model.TERMS)]
    count = FALL + 5 * BLOCK

    # draw each stream at the first level, then at the second
    streams = []
    for _ in range(2):
        values = np.concatenate([rng.normal(0, deviation(before), (FALL, 2)),
                                 rng.normal(0, deviation(after), (count - FALL, 2))])
        streams.append(np.clip(np.round(values), -32768, 32767).astype(int))
    own, partner = streams

    history = [[(0, 0)] * model.KERNELS for _ in range(model.TAPS)]
    rx = np.zeros(count)
    cancelled = np.zeros(count)
    pim = np.zeros(count)
    for n in range(count):
        a = (int(own[n, 0]), int(own[n, 1]))
        b = (int(partner[n, 0]), int(partner[n, 1]))
        history = [model.kernels(a, b)] + history[:model.TAPS - 1]
        total = model.estimate_sum(coefficients, model.basis(history))
        clean = [(part + (1 << 15)) >> 16 for part in total]
        noise = [int(v) for v in rng.integers(-3, 4, 2)]
        y = tuple(model.sat16(part + extra) for part, extra in zip(clean, noise))
        out = branch.normal_sample(a, b, y, n == 0, False)
        rx[n] = y[0] ** 2 + y[1] ** 2
        cancelled[n] = out[0] ** 2 + out[1] ** 2
        pim[n] = clean[0] ** 2 + clean[1] ** 2

    # compare RX over cancelled power in 512- and 2,048-sample windows after the step
    short = [10 * np.log10(rx[k:k + WINDOW].sum() / max(cancelled[k:k + WINDOW].sum(), 1))
             for k in range(FALL, count, WINDOW)]
    long = [10 * np.log10(rx[k:k + 4 * WINDOW].sum() / max(cancelled[k:k + 4 * WINDOW].sum(), 1))
            for k in range(FALL, count - 4 * WINDOW + 1, BLOCK)]
    pim_to_noise = 10 * np.log10(max(pim[FALL + BLOCK:].mean(), 1e-9) / 8.0)
    return case[1:], min(short), max(short), min(long), pim_to_noise, branch.counters["discard"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", nargs="?", default="model/pimc_model.py")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--seeds", type=int, default=16)
    args = parser.parse_args()

    steps = [(-3, -21), (-1, -22), (0, -22), (-5, -21), (-3, -12), (-1, -9), (-6, -21),
             (-3, -25), (-3, -30), (-1, -40), (-21, -30), (-25, -25), (-30, -30), (-40, -40)]
    cases = [(args.model, mac_cells, before, after, seed)
             for mac_cells in (1, 2) for before, after in steps for seed in range(1, args.seeds + 1)]
    results = {}
    with multiprocessing.Pool(args.jobs) as pool:
        for key, low, high, low_long, pim_to_noise, discards in pool.imap(run, cases):
            results.setdefault(key[:3], []).append((low, high, low_long, pim_to_noise, discards))

    print("cells  from  to (dBFS)  512-sample windows (dB)  2,048-sample (dB)  PIM to noise (dB)  discards")
    for key in sorted(results, key=lambda k: (k[0], -k[1], -k[2])):
        values = np.array(results[key])
        print("%5d  %4d  %4d        %6.1f to %5.1f           from %5.1f       %5.1f to %5.1f      %d to %d"
              % (key[0], key[1], key[2], values[:, 0].min(), values[:, 1].max(), values[:, 2].min(),
                 values[:, 3].min(), values[:, 3].max(), values[:, 4].min(), values[:, 4].max()))


if __name__ == "__main__":
    main()
