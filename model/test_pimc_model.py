#!/usr/bin/env python3
# Reference model unit tests

import importlib.util
import os
import sys

import numpy as np

# Test another copy of the model when PIMC_MODEL gives its path
if os.environ.get("PIMC_MODEL"):
    spec = importlib.util.spec_from_file_location("pimc_model", os.environ["PIMC_MODEL"])
    model = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(model)
else:
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import pimc_model as model

# Largest CG error accepted on a well-conditioned block, in Q1.17 steps, after 12 iterations.
CG_TOLERANCE = 64


def test_kernels():
    # 0.5 - 0.25j own, 0.25 + 0.25j partner
    assert model.kernels((16384, -8192), (8192, 8192)) == [(2560, -1280), (1024, -512), (800, -400), (320, -160)]

    # truncate toward minus infinity
    assert model.kernels((-20000, 0), (0, 0))[0] == (-3726, 0)

    # most negative input stays in 18 bits
    assert model.kernels((-32768, -32768), (-32768, -32768)) == [(-32768, -32768)] * 2 + [(-65536, -65536)] * 2


def test_basis_order():
    history = [[(10 * tap + kernel, 0) for kernel in range(4)] for tap in range(3)]
    assert [term[0] for term in model.basis(history)] == [0, 1, 2, 3, 10, 11, 12, 13, 20, 21, 22, 23]


def test_fir_and_rounding():
    coefficients = [(65536, 0)] + [(0, 0)] * 11
    terms = [(2560, -1280)] + [(0, 0)] * 11
    assert model.estimate_sum(coefficients, terms) == (167772160, -83886080)
    assert model.cancel((3000, 3000), coefficients, terms) == (440, 4280)

    # round half up at +-0.5 LSB
    unit = [(1, 0)] + [(0, 0)] * 11
    assert model.cancel((0, 0), unit, [(32768, -32768)] + [(0, 0)] * 11) == (-1, 0)
    assert model.cancel((0, 0), unit, [(32767, -32769)] + [(0, 0)] * 11) == (0, 1)

    # complex product with Q parts
    assert model.estimate_sum([(0, 65536)] + [(0, 0)] * 11, [(2560, -1280)] + [(0, 0)] * 11) == (83886080, 167772160)


def test_saturation():
    unit = [(1, 0)] + [(0, 0)] * 11
    assert model.cancel((-32768, 32767), unit, [(65536, -65536)] + [(0, 0)] * 11) == (-32768, 32767)
    assert model.sat18(1 << 17) == (1 << 17) - 1
    assert model.sat18(-(1 << 17) - 1) == -(1 << 17)
    assert model.shift(1 << 20, 12) == (1 << 31) - 1
    assert model.shift(-(1 << 20), 12) == -(1 << 31)
    assert model.shift(-5, -1) == -3


def test_divider():
    assert model.divide(1, 1) == (65536, -16, False)
    assert model.divide(3, 2) == (98304, -16, False)
    assert model.divide(1, 3) == (43690, -17, False)
    assert model.divide(1 << 40, 3) == (43690, 23, False)
    assert model.divide(0, 5) == (0, 0, False)

    # denominator not positive, also with a zero numerator
    assert model.divide(5, 0) == ((1 << 17) - 1, 0, True)
    assert model.divide(5, -7) == ((1 << 17) - 1, 0, True)
    assert model.divide(0, 0) == ((1 << 17) - 1, 0, True)

    # mantissa range and value over random operands
    rng = np.random.default_rng(7)
    for _ in range(2000):
        num = int(rng.integers(1, 1 << 47))
        den = int(rng.integers(1, 1 << 47))
        quot, exponent, error = model.divide(num, den)
        assert not error and (1 << 15) <= quot < (1 << 17)
        assert abs(quot * 2.0 ** exponent / (num / den) - 1.0) < 2.0 ** -14


def test_vector_exponent():
    assert model.vector_exponent([(0, 0)] * 12) == 0
    assert model.vector_exponent([((1 << 17) - 1, 0)]) == 0
    assert model.vector_exponent([(1 << 17, 0)]) == 1
    assert model.vector_exponent([(-(1 << 17), 0)]) == 0
    assert model.vector_exponent([(0, -(1 << 17) - 1)]) == 1
    assert model.vector_exponent([(0, -(1 << 31))]) == 14


def test_correlator():
    bank = model.Bank()
    bank.r[0][1] = (999, 999)
    bank.p[0] = (999, 999)
    terms = [(4096, 2048), (-8192, 4096)] + [(0, 0)] * 10

    # first update writes without reading
    model.correlate(bank, terms, (1000, -1000), first=True)
    assert bank.r[0][1] == (-3145728, 4194304)
    assert bank.r[0][0] == (2621440, 0)
    assert bank.p[0] == (128000, -384000)

    # later updates add and saturate
    model.correlate(bank, terms, (1000, -1000), first=False)
    assert bank.r[0][1] == (-6291456, 8388608)
    bank.r[1][1] = ((1 << 31) - 10, 0)
    model.correlate(bank, terms, (0, 0), first=False)
    assert bank.r[1][1] == ((1 << 31) - 1, 0)

    # products round half up
    terms = [(2, 1), (-2, 0), (-2, 2)] + [(0, 0)] * 9
    model.correlate(bank, terms, (8, -8), first=True)
    assert bank.r[0][1] == (0, 0)
    assert bank.r[0][0] == (1, 0)
    assert bank.r[2][2] == (1, 0)
    assert bank.r[0][2] == (0, 1)
    assert bank.p[0] == (1, -1)


def test_block_exponent():
    # the exponent shifts R and p on, rounding half up at the new position
    bank = model.Bank()
    terms = [(4096, 2048), (-8192, 4096)] + [(0, 0)] * 10
    model.correlate(bank, terms, (1000, -1000), first=True, exponent=5)
    assert bank.r[0][1] == (-98304, 131072)
    assert bank.p[0] == (4000, -12000)
    model.correlate(bank, [(3, 0)] + [(0, 0)] * 11, (0, 0), first=True, exponent=2)
    assert bank.r[0][0] == (0, 0)
    model.correlate(bank, [(4, 0)] + [(0, 0)] * 11, (0, 0), first=True, exponent=2)
    assert bank.r[0][0] == (1, 0)
    model.correlate(bank, [(6, 0)] + [(0, 0)] * 11, (0, 0), first=True, exponent=2)
    assert bank.r[0][0] == (1, 0)
    model.correlate(bank, [(7, 0)] + [(0, 0)] * 11, (0, 0), first=True, exponent=2)
    assert bank.r[0][0] == (2, 0)

    # the peak folds negative words, and saturation is flagged
    assert not bank.saturated
    bank.p[0] = (-(1 << 31) + 5, 0)
    model.correlate(bank, [(0, 0)] * 11 + [(-32768, 0)], (-32768, 0), first=False)
    assert bank.p[11][0] > 0 and not bank.saturated
    model.correlate(bank, [(32767, 0)] + [(0, 0)] * 11, (-32768, 0), first=False)
    assert bank.p[0] == (-(1 << 31), 0) and bank.saturated
    assert bank.peak == (1 << 31) - 1

    # the smallest exponent keeps R exact and rounds p by one bit
    model.correlate(bank, [(3, 1)] + [(0, 0)] * 11, (3, 0), first=True, exponent=-3)
    assert bank.r[0][0] == (10, 0) and bank.p[0] == (5, -1)

    # the next exponent aims the peak at bit 26 and stays within -3 to 8
    assert model.next_exponent(0, 0) == -3
    assert model.next_exponent(0, (1 << 27) - 1) == 0
    assert model.next_exponent(0, 1 << 27) == 1
    assert model.next_exponent(3, 1 << 20) == -3
    assert model.next_exponent(3, 1 << 24) == 1
    assert model.next_exponent(-3, 1 << 24) == -3
    assert model.next_exponent(-3, (1 << 31) - 1) == 1
    assert model.next_exponent(6, (1 << 31) - 1) == 8
    assert model.next_exponent(8, 1 << 26) == 8
    assert model.next_exponent(-3, 1 << 20, saturated=True) == 8


def well_conditioned_bank(rng):
    size = model.TERMS
    base = rng.normal(0, 1, (size, size)) + 1j * rng.normal(0, 1, (size, size))
    matrix = base @ base.conj().T / size + 2.0 * np.eye(size)
    matrix *= 20000.0 / np.max(np.abs(np.diag(matrix)))
    integer = np.round(matrix.real) + 1j * np.round(matrix.imag)
    integer = (integer + integer.conj().T) / 2.0
    integer = np.round(integer.real) + 1j * np.round(integer.imag)
    solution = (rng.uniform(-0.4, 0.4, size) + 1j * rng.uniform(-0.4, 0.4, size))
    vector = integer @ solution
    bank = model.Bank()
    for i in range(size):
        for j in range(i, size):
            bank.r[i][j] = (int(integer[i, j].real), int(integer[i, j].imag))
        bank.p[i] = (int(round(vector[i].real)), int(round(vector[i].imag)))
    return bank


def bank_to_numpy(bank, diag_load):
    size = model.TERMS
    matrix = np.zeros((size, size), dtype=complex)
    for i in range(size):
        for j in range(i, size):
            matrix[i, j] = complex(*bank.r[i][j])
            matrix[j, i] = np.conj(matrix[i, j])
        matrix[i, i] = matrix[i, i].real + diag_load
    vector = np.array([complex(*entry) for entry in bank.p])
    return matrix, vector


def test_cg_against_least_squares():
    rng = np.random.default_rng(11)
    worst = 0.0
    for trial in range(20):
        bank = well_conditioned_bank(rng)
        diag_load = 16
        matrix, vector = bank_to_numpy(bank, diag_load)
        reference = np.linalg.solve(matrix, vector) * (1 << 17)
        outcome = model.cg_solve(bank, model.zero_set(), diag_load, 12)
        assert not outcome.error and outcome.iterations == 12
        result = np.array([complex(*entry) for entry in outcome.result])
        error = np.max(np.abs(result - reference))
        worst = max(worst, error)
        assert error < CG_TOLERANCE, (trial, error)
    print("  worst CG error %.1f LSB over 20 blocks, limit %d" % (worst, CG_TOLERANCE))


def test_cg_start_vector():
    # Starting at the exact solution leaves it in place within rounding.
    rng = np.random.default_rng(12)
    bank = well_conditioned_bank(rng)
    matrix, vector = bank_to_numpy(bank, 0)
    reference = np.linalg.solve(matrix, vector) * (1 << 17)
    start = [(int(round(v.real)), int(round(v.imag))) for v in reference]
    outcome = model.cg_solve(bank, start, 0, 1)
    result = np.array([complex(*entry) for entry in outcome.result])
    assert np.max(np.abs(result - reference)) < 4


def test_cg_division_error():
    # An empty bank gives r = 0 and dq = 0, so the first division fails.
    outcome = model.cg_solve(model.Bank(), model.zero_set(), 16, 4)
    assert outcome.error and outcome.iterations == 0 and outcome.result is None
    assert outcome.divisions == 1


def test_decoding():
    assert [model.decode_iterations(v) for v in (0, 1, 12, 13, 15)] == [1, 1, 12, 12, 12]
    assert [model.decode_block(v) for v in (0, 1, 4, 5, 7)] == [64, 128, 1024, 1024, 1024]
    assert model.decimation(2) == 4 and model.decimation(1) == 8


def independent_cancel(coefficients, history, y):
    total = [0, 0]
    for coefficient, term in zip(coefficients, model.basis(history)):
        total[0] += coefficient[0] * term[0] - coefficient[1] * term[1]
        total[1] += coefficient[0] * term[1] + coefficient[1] * term[0]
    return tuple(max(-32768, min(32767, y[k] - ((total[k] + 32768) >> 16))) for k in range(2))


def adapting_branch(block_field, iterations):
    branch = model.Branch()
    branch.write(model.CTRL, 1 | (iterations << 4) | (block_field << 8))
    return branch


def test_handover_timing():
    rng = np.random.default_rng(13)
    block = 64
    blocks = 5
    own = rng.integers(-12000, 12000, (block * blocks, 2))
    partner = rng.integers(-12000, 12000, (block * blocks, 2))
    rx = rng.integers(-3000, 3000, (block * blocks, 2))
    branch = adapting_branch(0, 2)
    history = [[(0, 0)] * 4 for _ in range(3)]
    for n in range(block * blocks):
        a = (int(own[n][0]), int(own[n][1]))
        b = (int(partner[n][0]), int(partner[n][1]))
        y = (int(rx[n][0]), int(rx[n][1]))
        history = [model.kernels(a, b)] + history[:2]
        output = branch.normal_sample(a, b, y, n == 0, False)

        # block b + 2 runs on the result of the solve on block b
        current = n // block
        expected_set = model.zero_set() if current < 2 else branch.solve_log[current - 2].result
        assert output == independent_cancel(expected_set, history, y), n
    assert branch.counters["handover"] == blocks - 1
    assert len(branch.solve_log) == blocks
    assert branch.solve_log[0].result != model.zero_set()


def test_block_statistics():
    rng = np.random.default_rng(16)
    block = 64
    branch = adapting_branch(0, 1)
    history = [[(0, 0)] * 4 for _ in range(3)]
    taken = []
    for n in range(3 * block):
        a = tuple(int(v) for v in rng.integers(-20000, 20000, 2))
        b = tuple(int(v) for v in rng.integers(-20000, 20000, 2))
        y = tuple(int(v) for v in rng.integers(-20000, 20000, 2))
        history = [model.kernels(a, b)] + history[:2]
        branch.normal_sample(a, b, y, n == 0, False)
        if n >= 2 * block and n % model.decimation() == 0:
            taken.append((model.basis(history), y))

    # block 2 sits in bank 0 again and holds only its own decimated samples
    bank = branch.banks[0]
    assert len(taken) == block // model.decimation()
    matrix_shift = 3 + bank.exponent
    vector_shift = 4 + bank.exponent
    print("  block 2 exponent %d" % bank.exponent)

    def rounded(value, amount):
        return (value + (1 << amount >> 1)) >> amount

    for i in range(model.TERMS):
        for j in range(i, model.TERMS):
            total = [0, 0]
            for terms, _ in taken:
                x, z = terms[i], terms[j]
                total[0] += rounded(x[0] * z[0] + x[1] * z[1], matrix_shift)
                total[1] += rounded(x[0] * z[1] - x[1] * z[0], matrix_shift)
            assert bank.r[i][j] == tuple(total), (i, j)
        total = [0, 0]
        for terms, y in taken:
            x = terms[i]
            total[0] += rounded(x[0] * y[0] + x[1] * y[1], vector_shift)
            total[1] += rounded(x[0] * y[1] - x[1] * y[0], vector_shift)
        assert bank.p[i] == tuple(total), i


def test_apply_meets_handover():
    rng = np.random.default_rng(14)
    block = 64
    branch = adapting_branch(0, 1)
    staged = [(1000 * (index + 1), -500 * index) for index in range(12)]
    for index, (part_i, part_q) in enumerate(staged):
        branch.write(model.stage_offset(index, 0), part_i)
        branch.write(model.stage_offset(index, 1), part_q & 0xFFFFFFFF)
    sets = []
    handovers = []
    for n in range(4 * block):
        if n == 3 * block - 1:
            branch.write(model.COEF_APPLY, 1)
            assert branch.read(model.COEF_APPLY) == 1
        a = tuple(int(v) for v in rng.integers(-12000, 12000, 2))
        y = tuple(int(v) for v in rng.integers(-3000, 3000, 2))
        branch.normal_sample(a, a, y, n == 0, False)
        sets.append(list(branch.active))
        handovers.append(branch.counters["handover"])

    # staging wins at the end of block 2, the hand-over goes at the end of block 3
    assert sets[3 * block - 2] == branch.solve_log[0].result
    assert sets[3 * block - 1] == staged
    assert handovers[3 * block - 1] == 1
    assert sets[4 * block - 1] == branch.solve_log[2].result
    assert handovers[4 * block - 1] == 2
    assert branch.read(model.COEF_APPLY) == 0


def test_stop_adaptation():
    rng = np.random.default_rng(15)
    branch = adapting_branch(0, 2)
    for n in range(3 * 64):
        a = tuple(int(v) for v in rng.integers(-12000, 12000, 2))
        branch.normal_sample(a, (0, 0), a, n == 0, True)
    active = list(branch.active)
    branch.write(model.CTRL, 0)
    assert branch.handover_pending is False
    assert branch.staging == active
    branch.write(model.stage_offset(3, 0), 0x3FFFF)
    branch.write(model.COEF_APPLY, 1)
    branch.normal_sample((100, 100), (0, 0), (0, 0), True, True)
    changed = [index for index in range(12) if branch.active[index] != active[index]]
    assert changed == [3] and branch.active[3][0] == -1
    assert branch.counters["mismatch"] == 3 * 64 + 1


def test_stop_with_apply_pending():
    branch = adapting_branch(4, 4)
    staged = [(300 * (index + 1), -200 * index) for index in range(12)]
    for index, (part_i, part_q) in enumerate(staged):
        branch.write(model.stage_offset(index, 0), part_i)
        branch.write(model.stage_offset(index, 1), part_q & 0xFFFFFFFF)
    branch.write(model.COEF_APPLY, 1)
    branch.write(model.CTRL, 0x440)
    assert branch.staging == staged
    branch.normal_sample((100, 100), (0, 0), (0, 0), True, True)
    assert branch.read(model.COEF_APPLY) == 0
    assert branch.active == staged and branch.staging == staged


# Cancelled power against RX power, in dB, over blocks 5 and 6 of 1,024 samples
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
    return [tuple(int(v) for v in row) for row in np.clip(values, -32768, 32767)]


def suppression(level, seed, kind="gaussian", mac_cells=model.MAC_CELLS, diag_load=16):
    rng = np.random.default_rng(seed)
    branch = model.Branch(mac_cells)
    branch.write(model.DIAG_LOAD, diag_load)
    branch.write(model.CTRL, 1 | (12 << 4) | (4 << 8))
    coefficients = fixed_pim(rng)
    own = transmit(rng, kind, level, 7 * 1024)
    partner = transmit(rng, kind, level, 7 * 1024)
    history = [[(0, 0)] * model.KERNELS for _ in range(model.TAPS)]
    rx_power = 0
    cancel_power = 0
    noise_power = 0
    peak = 0
    for n in range(7 * 1024):
        a = own[n]
        b = partner[n]
        history = [model.kernels(a, b)] + history[:model.TAPS - 1]
        total = model.estimate_sum(coefficients, model.basis(history))
        noise = [int(v) for v in rng.integers(-3, 4, 2)]
        y = tuple(model.sat16(((part + (1 << 15)) >> 16) + extra) for part, extra in zip(total, noise))
        out = branch.normal_sample(a, b, y, n == 0, False)
        if n >= 5 * 1024:
            rx_power += y[0] ** 2 + y[1] ** 2
            cancel_power += out[0] ** 2 + out[1] ** 2
            noise_power += noise[0] ** 2 + noise[1] ** 2
        if n % 1024 == 1023 and n > 1024:
            peak = max(peak, branch.banks[branch.fill ^ 1].peak)
    fifth = [bank.r[i][i][0] for bank in branch.banks for i in (2, 3)]
    return (10 * np.log10(cancel_power / rx_power), 10 * np.log10(noise_power / rx_power),
            branch.counters, peak, min(fifth), branch.exponent)


def fixed_pim(rng):
    return [tuple(int(v) for v in rng.integers(-8000, 8001, 2)) for _ in range(model.TERMS)]


def test_suppression_by_level():
    # No solve can pass the RX noise, about 13 dB below the RX power at 2,700 and 45 dB at 10,000
    bars = {2700: -8.0, 4000: -18.0, 6700: -28.0, 10000: -33.0, 13000: -35.0,
            16000: -38.0, 20000: -38.0, 23200: -38.0}
    for sigma, bar in bars.items():
        figure, noise, counters, peak, fifth, exponent = suppression(sigma, sigma)
        print("  TX standard deviation %d: %.1f dB, RX noise %.1f dB, exponent %d, %d discarded, "
              "%d division errors, highest peak bit %d, fifth-order diagonal from 2^%.1f"
              % (sigma, figure, noise, exponent, counters["discard"], counters["diverr"],
                 peak.bit_length() - 1, np.log2(max(fifth, 1))))
        assert figure < bar and counters["diverr"] == 0, (sigma, figure)
        assert counters["discard"] <= 2, (sigma, counters["discard"])


def test_suppression_at_full_scale():
    # Block 0 saturates from the starting exponent. Block 1, summed at E = 8, is not solved
    # either where its own level needs an exponent more than four lower.
    cases = [("gaussian", 23200), ("uniform", 32767), ("tones", 32767), ("tones", 29000)]
    for mac_cells in (1, 2):
        for kind, level in cases:
            figure, noise, counters, peak, fifth, exponent = suppression(level, 7, kind, mac_cells, 64)
            print("  %s at %d, %d MAC cells: %.1f dB, exponent %d, %d discarded, %d solves"
                  % (kind, level, mac_cells, figure, exponent, counters["discard"], counters["solve"]))
            assert figure < -30.0 and counters["diverr"] == 0, (kind, level, mac_cells, figure)
            assert counters["discard"] <= 2 and counters["solve"] >= 4, (kind, level, mac_cells)


def test_low_levels():
    # Where the PIM is above the RX noise the output must fall; below it, the solve fits some noise
    cases = [(328, 131071), (1036, 131071), (1036, 8000), (1640, 8000), (328, 8000)]
    for sigma, limit in cases:
        for seed in (1, 2, 3):
            rng = np.random.default_rng(seed)
            branch = adapting_branch(4, 12)
            coefficients = [tuple(int(v) for v in rng.integers(-limit, limit + 1, 2))
                            for _ in range(model.TERMS)]
            history = [[(0, 0)] * model.KERNELS for _ in range(model.TAPS)]
            rx_power = cancel_power = pim_power = noise_power = 0
            for n in range(7 * 1024):
                a = tuple(int(v) for v in np.clip(np.round(rng.normal(0, sigma, 2)), -32768, 32767))
                b = tuple(int(v) for v in np.clip(np.round(rng.normal(0, sigma, 2)), -32768, 32767))
                history = [model.kernels(a, b)] + history[:model.TAPS - 1]
                total = model.estimate_sum(coefficients, model.basis(history))
                pim = [(part + (1 << 15)) >> 16 for part in total]
                noise = [int(v) for v in rng.integers(-3, 4, 2)]
                y = tuple(model.sat16(part + extra) for part, extra in zip(pim, noise))
                out = branch.normal_sample(a, b, y, n == 0, False)
                if n >= 5 * 1024:
                    rx_power += y[0] ** 2 + y[1] ** 2
                    cancel_power += out[0] ** 2 + out[1] ** 2
                    pim_power += pim[0] ** 2 + pim[1] ** 2
                    noise_power += noise[0] ** 2 + noise[1] ** 2
            figure = 10 * np.log10(cancel_power / rx_power)
            margin = 10 * np.log10(max(pim_power, 1) / noise_power)
            print("  TX standard deviation %d, PIM coefficients up to %d, seed %d: %+.1f dB, "
                  "PIM against noise %+.1f dB" % (sigma, limit, seed, figure, margin))
            assert figure < (0.0 if margin > 0 else 3.0), (sigma, limit, seed, figure)


def test_saturated_block():
    # a jump from -19 to 0 dBFS saturates one block, which is not solved
    rng = np.random.default_rng(3)
    branch = adapting_branch(4, 12)
    coefficients = fixed_pim(rng)
    history = [[(0, 0)] * model.KERNELS for _ in range(model.TAPS)]
    exponents = []
    for n in range(6 * 1024):
        sigma = 2700 if n < 3 * 1024 else 23200
        a = tuple(int(v) for v in np.clip(np.round(rng.normal(0, sigma, 2)), -32768, 32767))
        b = tuple(int(v) for v in np.clip(np.round(rng.normal(0, sigma, 2)), -32768, 32767))
        history = [model.kernels(a, b)] + history[:model.TAPS - 1]
        total = model.estimate_sum(coefficients, model.basis(history))
        y = tuple(model.sat16((part + (1 << 15)) >> 16) for part in total)
        branch.normal_sample(a, b, y, n == 0, False)
        if n % 1024 == 0:
            exponents.append(branch.exponent)
    print("  exponents by block:", exponents, "discarded", branch.counters["discard"])
    assert exponents[:4] == [-3, -3, -3, -3] and exponents[4] > 0
    assert branch.counters["discard"] >= 1 and branch.counters["solve"] == 5 - branch.counters["discard"]


def test_low_block():
    # a block summed above E = -3 whose largest word stays below bit 22 is not solved
    bank = model.Bank()
    bank.exponent = -2
    bank.peak = (1 << 22) - 1
    assert model.unsound(bank)
    bank.peak = 1 << 22
    assert not model.unsound(bank)
    bank.exponent = 8
    bank.peak = 0
    assert model.unsound(bank)

    # E = -3 is solved at any peak, but not after a saturated sum
    bank.exponent = -3
    for peak in (0, 5, (1 << 22) - 1):
        bank.peak = peak
        assert not model.unsound(bank)
    bank.saturated = True
    assert model.unsound(bank)


def deviation(dbfs):
    return 32768 / np.sqrt(2) * 10 ** (dbfs / 20)


# RX power over cancelled power in the 512-sample windows of the five blocks from a fall
def fall_windows(mac_cells, high, low, fall, limit, seed):
    count = fall + 5 * 1024
    rng = np.random.default_rng(seed)
    branch = model.Branch(mac_cells)
    branch.write(model.DIAG_LOAD, 16 if seed % 2 else 64)
    branch.write(model.CTRL, 1 | (12 << 4) | (4 << 8))
    coefficients = [tuple(int(v) for v in rng.integers(-limit, limit + 1, 2)) for _ in range(model.TERMS)]
    own = transmit(rng, "gaussian", high, fall) + transmit(rng, "gaussian", low, count - fall)
    partner = transmit(rng, "gaussian", high, fall) + transmit(rng, "gaussian", low, count - fall)
    history = [[(0, 0)] * model.KERNELS for _ in range(model.TAPS)]
    windows = []
    rx_power = cancel_power = 0
    for n in range(count):
        history = [model.kernels(own[n], partner[n])] + history[:model.TAPS - 1]
        total = model.estimate_sum(coefficients, model.basis(history))
        noise = [int(v) for v in rng.integers(-3, 4, 2)]
        y = tuple(model.sat16(((part + (1 << 15)) >> 16) + extra) for part, extra in zip(total, noise))
        out = branch.normal_sample(own[n], partner[n], y, n == 0, False)
        if n >= fall:
            rx_power += y[0] ** 2 + y[1] ** 2
            cancel_power += out[0] ** 2 + out[1] ** 2
            if (n - fall) % 512 == 511:
                windows.append(10 * np.log10(rx_power / max(cancel_power, 1)))
                rx_power = cancel_power = 0
    return windows, branch.counters


def test_level_fall():
    # After a fall from -5 to 0 dBFS to about -21 dBFS, no 512-sample window may lose to the RX
    for mac_cells in (1, 2):
        for high, low, seed in ((13000, 2070, 1), (18000, 1950, 2), (23200, 1840, 3)):
            windows, counters = fall_windows(mac_cells, high, low, 5 * 1024 + 310, 8000, seed)
            print("  %d to %d, %d MAC cells: windows from %.1f to %.1f dB, %d discarded"
                  % (high, low, mac_cells, min(windows), max(windows), counters["discard"]))
            assert min(windows) > 0.0, (high, low, mac_cells, windows)
            assert counters["diverr"] == 0


def test_fall_to_low_exponent():
    # The first whole block after these falls is summed at E = 0 or 1. Solved, its hand-over
    # leaves the output as much as 10 dB above the RX, so it must be discarded.
    cases = [(1, -6.5, -30.0, 310, 131071, 2), (1, -7.5, -28.5, 310, 131071, 1),
             (2, -8.5, -30.0, 310, 131071, 1), (2, -7.5, -28.5, 310, 131071, 3),
             (1, -6.0, -27.0, 717, 65536, 1), (1, -4.5, -28.0, 102, 65536, 1),
             (2, -7.0, -28.0, 410, 65536, 2), (2, -5.5, -27.0, 102, 65536, 1)]
    losses = []
    for mac_cells, high, low, offset, limit, seed in cases:
        windows, counters = fall_windows(mac_cells, deviation(high), deviation(low), 5 * 1024 + offset,
                                         limit, seed)
        print("  %.1f to %.1f dBFS at %.2f blocks, PIM coefficients up to %d, %d MAC cells: windows "
              "from %.1f dB, %d discarded" % (high, low, 5 + offset / 1024, limit, mac_cells, min(windows),
                                             counters["discard"]))
        if min(windows) <= 0.0 or counters["diverr"]:
            losses.append((mac_cells, high, low, offset, seed, round(min(windows), 1), counters["diverr"]))
    assert not losses, losses


def test_early_and_gaps():
    top = model.Top()
    coefficients = [(20000, -10000)] * 12
    for index, (part_i, part_q) in enumerate(coefficients):
        top.write(model.branch_address(0, model.stage_offset(index, 0)), part_i)
        top.write(model.branch_address(0, model.stage_offset(index, 1)), part_q & 0xFFFFFFFF)
    top.write(model.branch_address(0, model.COEF_APPLY), 1)

    def sample(cycle, value):
        return top.cycle(cycle, {0: (1, 1, (value, -value), (value, value))})

    # the first sample swaps in the staged set after its own sum
    assert sample(100, 8000)[0] == (8000, 8000)
    history = [model.kernels((8000, -8000), (0, 0)), [(0, 0)] * 4, [(0, 0)] * 4]

    # an early sample passes and leaves the taps alone
    assert sample(101, 9000)[0] == (9000, 9000)
    history = [model.kernels((7000, -7000), (0, 0))] + history[:2]
    assert sample(118, 7000)[0] == independent_cancel(coefficients, history, (7000, 7000))

    # a gap of 19 clears the older taps
    history = [model.kernels((6000, -6000), (0, 0)), [(0, 0)] * 4, [(0, 0)] * 4]
    assert sample(137, 6000)[0] == independent_cancel(coefficients, history, (6000, 6000))
    branch = top.branches[0]
    assert branch.counters["early"] == 1 and branch.counters["mismatch"] == 3


def test_registers():
    top = model.Top()
    base = model.branch_address(3, 0)
    assert top.read(model.ID) == 0x50494D43
    assert top.read(model.CONFIG) == (8 << 8) | model.MAC_CELLS
    assert top.read(model.BRANCH_ENABLE) == 0xFF
    assert top.read(base + model.CTRL) == 0x480
    assert top.read(base + model.DIAG_LOAD) == 0x10
    assert top.read(base + 0x30) == 0
    top.write(base + model.stage_offset(11, 1), 0x20000)
    assert top.read(base + model.stage_offset(11, 1)) == 0xFFFE0000
    top.write(base + model.DIAG_LOAD, 0xFFFFFFFF)
    assert top.read(base + model.DIAG_LOAD) == 0x1FFFF
    top.write(base + model.ACTIVE_BASE, 5)
    assert top.read(base + model.ACTIVE_BASE) == 0

    # a disabled branch takes no sample
    top.write(model.BRANCH_ENABLE, 0xF7)
    assert top.cycle(10, {3: (1, 1, (1, 1), (5, 5))}) == {}
    top.write(model.BRANCH_ENABLE, 0xFF)
    assert top.cycle(40, {3: (1, 1, (1, 1), (5, 5))}) == {3: (5, 5)}


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        print("running %s" % name, flush=True)
        try:
            test()
        except Exception as error:
            failed += 1
            print("  FAIL %s %s: %s" % (name, type(error).__name__, error))
    print("%d of %d tests passed" % (len(tests) - failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
