#!/usr/bin/env python3
# TX level sweep of one branch

import argparse
import importlib.util
import multiprocessing

import numpy as np


def load(path):
    spec = importlib.util.spec_from_file_location("swept_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# Draw one TX stream: Gaussian, uniform or two complex tones of half the peak each
def transmit(rng, kind, level, count):
    if kind == "gaussian":
        values = np.round(rng.normal(0, level, (count, 2)))
    elif kind == "uniform":
        values = rng.integers(-level, level + 1, (count, 2))
    else:
        frequency = rng.uniform(-0.5, 0.5, 2)
        phase = rng.uniform(0, 2 * np.pi, 2)
        n = np.arange(count)
        tones = sum(level / 2 * np.exp(1j * (2 * np.pi * frequency[k] * n + phase[k])) for k in range(2))
        values = np.round(np.stack([tones.real, tones.imag], 1))
    return np.clip(values, -32768, 32767).astype(int)


# Cancelled power against RX power over blocks 5 and 6, with DIAG_LOAD and CTRL = 0x4C1
def run(case):
    path, mac_cells, kind, level, seed, diag_load = case
    model = load(path)
    rng = np.random.default_rng(seed)
    branch = model.Branch(mac_cells=mac_cells)
    branch.write(model.DIAG_LOAD, diag_load)
    branch.write(model.CTRL, 0x4C1)
    coefficients = [tuple(int(v) for v in rng.integers(-8000, 8001, 2)) for _ in range(model.TERMS)]
    count = 7 * 1024
    own = transmit(rng, kind, level, count)
    partner = transmit(rng, kind, level, count)
    history = [[(0, 0)] * model.KERNELS for _ in range(model.TAPS)]
    rx_power = 0
    cancel_power = 0
    for n in range(count):
        a = (int(own[n, 0]), int(own[n, 1]))
        b = (int(partner[n, 0]), int(partner[n, 1]))
        history = [model.kernels(a, b)] + history[:model.TAPS - 1]
        total = model.estimate_sum(coefficients, model.basis(history))
        noise = [int(v) for v in rng.integers(-3, 4, 2)]
        y = tuple(model.sat16(((part + (1 << 15)) >> 16) + extra) for part, extra in zip(total, noise))
        out = branch.normal_sample(a, b, y, n == 0, False)
        if n >= 5 * 1024:
            rx_power += y[0] ** 2 + y[1] ** 2
            cancel_power += out[0] ** 2 + out[1] ** 2
    return (kind, level, mac_cells, diag_load, 10 * np.log10(max(cancel_power, 1) / rx_power),
            branch.counters["discard"], branch.counters["diverr"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", nargs="?", default="model/pimc_model.py")
    parser.add_argument("--jobs", type=int, default=8)
    args = parser.parse_args()

    cases = []
    levels = {"gaussian": [2700, 6700, 13000, 16000, 20000, 23200],
              "uniform": [24000, 28778, 32149, 32767],
              "tones": [29000, 32354, 32767]}
    for mac_cells in (1, 2):
        for kind, values in levels.items():
            for level in values:
                for seed, diag_load in ((1, 16), (2, 64)):
                    cases.append((args.model, mac_cells, kind, level, seed, diag_load))

    print("kind      level  cells  DIAG_LOAD  cancel/RX (dB)  discards  division errors")
    with multiprocessing.Pool(args.jobs) as pool:
        for result in pool.imap(run, cases):
            print("%-8s %6d  %5d  %9d  %14.1f  %8d  %15d" % result, flush=True)


if __name__ == "__main__":
    main()
