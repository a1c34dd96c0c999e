# Hodder-PIMC reference model

MAC_CELLS = 1
BRANCHES = 8
TAPS = 3
KERNELS = 4
TERMS = TAPS * KERNELS

CHIP_ID = 0x50494D43
CTRL_RESET = 0x00000480
DIAG_LOAD_RESET = 0x00000010

# global register addresses
ID = 0x000
CONFIG = 0x004
BRANCH_ENABLE = 0x008
RESET_DONE = 0x00C
SCRATCH = 0x010
GATE_STATUS = 0x014
DIV_COUNT = 0x018

# branch window offsets
WINDOW_BASE = 0x400
WINDOW_SIZE = 0x100
CTRL = 0x00
DIAG_LOAD = 0x04
COEF_APPLY = 0x08
STATUS = 0x0C
MISMATCH_COUNT = 0x10
EARLY_COUNT = 0x14
DISCARD_COUNT = 0x18
HANDOVER_COUNT = 0x1C
DIVERR_COUNT = 0x20
SOLVE_COUNT = 0x24
STAGE_BASE = 0x40
ACTIVE_BASE = 0xA0

COUNTER_OFFSETS = {
    MISMATCH_COUNT: "mismatch",
    EARLY_COUNT: "early",
    DISCARD_COUNT: "discard",
    HANDOVER_COUNT: "handover",
    DIVERR_COUNT: "diverr",
    SOLVE_COUNT: "solve",
}


def branch_address(branch, offset):
    return WINDOW_BASE + WINDOW_SIZE * branch + offset


def stage_offset(index, part):
    return STAGE_BASE + 8 * index + 4 * part


def active_offset(index, part):
    return ACTIVE_BASE + 8 * index + 4 * part


# fixed-point helpers

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sat16(value):
    return saturate(value, 16)


def sat18(value):
    return saturate(value, 18)


def sat32(value):
    return saturate(value, 32)


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def shift(value, amount):
    if amount >= 0:
        return sat32(value << amount)
    return sat32(value >> -amount)


def cmul(x, y):
    return (x[0] * y[0] - x[1] * y[1], x[0] * y[1] + x[1] * y[0])


def cmul_conj(x, y):
    return (x[0] * y[0] + x[1] * y[1], x[0] * y[1] - x[1] * y[0])


def decode_block(field):
    return 64 << min(field, 4)


def decode_iterations(field):
    return min(max(field, 1), 12)


def decimation(mac_cells=MAC_CELLS):
    return 4 if mac_cells == 2 else 8


# divider

def divide(num, den):
    if den <= 0:
        return (1 << 17) - 1, 0, True
    if num == 0:
        return 0, 0, False
    shift_num = 46 - (num.bit_length() - 1)
    shift_den = 46 - (den.bit_length() - 1)
    quot = ((num << shift_num) << 16) // (den << shift_den)
    return quot, shift_den - shift_num - 16, False


# basis generator

def kernels(a, b):
    ma = (a[0] * a[0] + a[1] * a[1]) >> 15
    mb = (b[0] * b[0] + b[1] * b[1]) >> 15
    maa = (ma * ma) >> 15
    mab = (ma * mb) >> 15
    return [((a[0] * m) >> 16, (a[1] * m) >> 16) for m in (ma, mb, maa, mab)]


def basis(history):
    return [history[tap][kernel] for tap in range(TAPS) for kernel in range(KERNELS)]


# FIR and canceller

def estimate_sum(coefficients, terms):
    total_i = 0
    total_q = 0
    for coefficient, term in zip(coefficients, terms):
        product = cmul(coefficient, term)
        total_i += product[0]
        total_q += product[1]
    return total_i, total_q


def cancel(y, coefficients, terms):
    total = estimate_sum(coefficients, terms)
    estimate = [(part + (1 << 15)) >> 16 for part in total]
    return sat16(y[0] - estimate[0]), sat16(y[1] - estimate[1])


# correlator

MATRIX_SHIFT = 3
VECTOR_SHIFT = 4

# block exponent: each block's shift follows from the largest word of the block before
EXPONENT_TARGET = 26
EXPONENT_MAX = 8
EXPONENT_MIN = -3
EXPONENT_SLACK = 4


def round_shift(value, amount):
    if amount == 0:
        return value
    return (value + (1 << (amount - 1))) >> amount


def fold(value):
    return value ^ (value >> 31)


def next_exponent(exponent, peak, saturated=False):
    if saturated:
        return EXPONENT_MAX
    return min(EXPONENT_MAX, max(EXPONENT_MIN, exponent + peak.bit_length() - 1 - EXPONENT_TARGET))


# A block is not solved when a sum saturated, or when its exponent lies more than
# EXPONENT_SLACK above what its own level needs, counted without the clamp at EXPONENT_MIN:
# E > EXPONENT_MIN and no word that it wrote reaches bit EXPONENT_TARGET - EXPONENT_SLACK.
def unsound(bank):
    low = (bank.exponent > EXPONENT_MIN
           and bank.peak < 1 << (EXPONENT_TARGET - EXPONENT_SLACK))
    return bank.saturated or low


def accumulate(bank, old, update, first):
    if first:
        value = update
    else:
        total = (old[0] + update[0], old[1] + update[1])
        value = (sat32(total[0]), sat32(total[1]))
        if value != total:
            bank.saturated = True
    bank.peak |= fold(value[0]) | fold(value[1])
    return value


def correlate(bank, terms, y, first, exponent=0):
    if first:
        bank.saturated = False
        bank.peak = 0
        bank.exponent = exponent
    for i in range(TERMS):
        for j in range(i, TERMS):
            product = cmul_conj(terms[i], terms[j])
            update = (round_shift(product[0], MATRIX_SHIFT + exponent),
                      round_shift(product[1], MATRIX_SHIFT + exponent))
            bank.r[i][j] = accumulate(bank, bank.r[i][j], update, first)
        product = cmul_conj(terms[i], y)
        update = (round_shift(product[0], VECTOR_SHIFT + exponent),
                  round_shift(product[1], VECTOR_SHIFT + exponent))
        bank.p[i] = accumulate(bank, bank.p[i], update, first)


class Bank:
    def __init__(self):
        self.r = [[(0, 0)] * TERMS for _ in range(TERMS)]
        self.p = [(0, 0)] * TERMS
        self.exponent = 0
        self.peak = 0
        self.saturated = False


# CG solver

def vector_exponent(vector):
    bits = 0
    for element in vector:
        for part in element:
            bits |= part ^ (part >> 31)
    return max(0, bits.bit_length() - 1 - 16)


def view18(vector, exponent):
    return [(element[0] >> exponent, element[1] >> exponent) for element in vector]


def energy(vector18):
    return sum(element[0] * element[0] + element[1] * element[1] for element in vector18)


def normalize(bank, diag_load):
    peak = max(max(bank.r[i][i][0], 0) for i in range(TERMS))
    scale = max(0, peak.bit_length() - 1 - 16)
    matrix = [[(0, 0)] * TERMS for _ in range(TERMS)]
    for i in range(TERMS):
        for j in range(i, TERMS):
            entry_i = bank.r[i][j][0] >> scale
            entry_q = bank.r[i][j][1] >> scale
            if i == j:
                entry_i += diag_load
            entry = (sat18(entry_i), sat18(entry_q))
            matrix[i][j] = entry
            matrix[j][i] = (entry[0], -entry[1]) if i != j else entry
    vector = [(part_i >> scale, part_q >> scale) for part_i, part_q in bank.p]
    return scale, matrix, vector


def matrix_vector(matrix, vector):
    result = []
    for row in matrix:
        total_i = 0
        total_q = 0
        for entry, element in zip(row, vector):
            product = cmul(entry, element)
            total_i += product[0]
            total_q += product[1]
        result.append((total_i, total_q))
    return result


class SolveOutcome:
    def __init__(self):
        self.result = None
        self.iterations = 0
        self.error = False
        self.divisions = 0
        self.scale = 0


def cg_solve(bank, active, diag_load, iterations):
    outcome = SolveOutcome()
    scale, rs, ps = normalize(bank, diag_load)
    outcome.scale = scale

    # start from the active set
    w = [(c[0] << 7, c[1] << 7) for c in active]
    product = matrix_vector(rs, active)
    r = [(sat32((ps[i][0] << 7) - (product[i][0] >> 10)),
          sat32((ps[i][1] << 7) - (product[i][1] >> 10))) for i in range(TERMS)]
    d = list(r)
    s_r = vector_exponent(r)
    s_d = s_r
    r18 = view18(r, s_r)
    d18 = view18(d, s_d)
    rr = energy(r18)
    er2 = 2 * s_r

    for _ in range(iterations):
        # matrix pass
        product = matrix_vector(rs, d18)
        q = [(sat32(part_i >> (17 - s_d)), sat32(part_q >> (17 - s_d))) for part_i, part_q in product]
        s_q = vector_exponent(q)
        q18 = view18(q, s_q)
        dq = sum(d18[i][0] * q18[i][0] + d18[i][1] * q18[i][1] for i in range(TERMS))
        edq = s_d + s_q

        # step length
        ma, ea0, error = divide(rr, dq)
        outcome.divisions += 1
        if error:
            outcome.error = True
            return outcome
        ea = ea0 + er2 - edq

        # update coefficients
        w = [(sat32(w[i][0] + shift(ma * d18[i][0], ea + s_d)),
              sat32(w[i][1] + shift(ma * d18[i][1], ea + s_d))) for i in range(TERMS)]
        outcome.result = [(sat18(w[i][0] >> 7), sat18(w[i][1] >> 7)) for i in range(TERMS)]
        outcome.iterations += 1

        # update residual
        r = [(sat32(r[i][0] - shift(ma * q18[i][0], ea + s_q)),
              sat32(r[i][1] - shift(ma * q18[i][1], ea + s_q))) for i in range(TERMS)]
        s_r = vector_exponent(r)
        r18 = view18(r, s_r)
        rr_next = energy(r18)
        er2_next = 2 * s_r

        # update direction
        mb, eb0, error = divide(rr_next, rr)
        outcome.divisions += 1
        if error:
            outcome.error = True
            return outcome
        amount = eb0 + er2_next - er2 + s_d
        d = [(sat32(r[i][0] + shift(mb * d18[i][0], amount)),
              sat32(r[i][1] + shift(mb * d18[i][1], amount))) for i in range(TERMS)]
        s_d = vector_exponent(d)
        d18 = view18(d, s_d)
        rr = rr_next
        er2 = er2_next

    return outcome


# branch partition

def zero_set():
    return [(0, 0)] * TERMS


class Branch:
    def __init__(self, mac_cells=MAC_CELLS):
        self.decimation = decimation(mac_cells)
        self.ctrl = CTRL_RESET
        self.diag_load = DIAG_LOAD_RESET
        self.apply_pending = False
        self.active = zero_set()
        self.staging = zero_set()
        self.result = zero_set()
        self.handover_pending = False
        self.counters = {name: 0 for name in COUNTER_OFFSETS.values()}
        self.divisions = 0
        self.history = [[(0, 0)] * KERNELS for _ in range(TAPS)]
        self.banks = [Bank(), Bank()]
        self.fill = 0
        self.block_index = 0
        self.block_length = None
        self.exponent = EXPONENT_MIN
        self.peak = 0
        self.saturated = False
        self.fresh = True
        self.solve = None
        self.solve_log = []

    @property
    def adapt(self):
        return self.ctrl & 1

    def count(self, name):
        self.counters[name] = min(self.counters[name] + 1, 0xFFFF)

    # samples

    def early_sample(self, y):
        self.count("early")
        return y

    def normal_sample(self, a, b, y, clear, tx_missing):
        if tx_missing:
            self.count("mismatch")
        if clear:
            self.history = [[(0, 0)] * KERNELS for _ in range(TAPS)]
        self.history = [kernels(a, b)] + self.history[:TAPS - 1]
        terms = basis(self.history)
        output = cancel(y, self.active, terms)

        block_end = False
        if self.adapt:
            if self.block_length is None:
                self.block_length = decode_block((self.ctrl >> 8) & 7)
            if self.block_index % self.decimation == 0:
                first = self.block_index == 0
                if first:
                    self.exponent = (EXPONENT_MIN if self.fresh
                                     else next_exponent(self.exponent, self.peak, self.saturated))
                    self.fresh = False
                bank = self.banks[self.fill]
                correlate(bank, terms, y, first, self.exponent)
                self.peak = bank.peak
                self.saturated = bank.saturated
            self.block_index += 1
            block_end = self.block_index == self.block_length

        # Settle the previous solve before the swap point. The model assumes that every
        # solve ends inside the block after its own and cannot show an overrun.
        if block_end:
            self.finish_solve()
        self.swap_point(block_end)
        if block_end:
            self.start_solve()
        return output

    def swap_point(self, block_end):
        if self.apply_pending:
            self.active = list(self.staging)
            self.apply_pending = False
        elif block_end and self.handover_pending:
            self.active = list(self.result)
            self.handover_pending = False
            self.count("handover")

    # adaptation

    # The solve starts from the active set as the boundary's swap point leaves it,
    # so a hand-over made at that point is the start vector.
    def start_solve(self):
        bank = self.banks[self.fill]
        self.fill ^= 1
        self.block_index = 0
        self.block_length = None
        if unsound(bank):
            self.count("discard")
            return
        iterations = decode_iterations((self.ctrl >> 4) & 0xF)
        self.solve = cg_solve(bank, self.active, self.diag_load, iterations)
        self.solve_log.append(self.solve)

    def finish_solve(self):
        if self.solve is None:
            return
        outcome = self.solve
        self.solve = None
        self.divisions += outcome.divisions
        if outcome.result is not None:
            self.result = list(outcome.result)
            self.handover_pending = True
        if outcome.error:
            self.count("diverr")
        else:
            self.count("solve")

    def stop_adaptation(self):
        # Stopping is placed only well after a solve has ended, and the model settles
        # that solve first. A solve cut in flight would leave its counters unchanged.
        self.finish_solve()
        self.handover_pending = False
        if not self.apply_pending:
            self.staging = list(self.active)
        self.block_index = 0
        self.block_length = None

    # registers

    def write(self, offset, data):
        data &= 0xFFFFFFFF
        if offset == CTRL:
            was_adapting = self.adapt
            self.ctrl = data & 0x7F1
            if was_adapting and not self.adapt:
                self.stop_adaptation()
            elif self.adapt and not was_adapting:
                self.block_index = 0
                self.block_length = None
                self.fill = 0
                self.fresh = True
        elif offset == DIAG_LOAD:
            self.diag_load = data & 0x1FFFF
        elif offset == COEF_APPLY:
            if data & 1:
                self.apply_pending = True
        elif STAGE_BASE <= offset < ACTIVE_BASE:
            index, part = divmod(offset - STAGE_BASE, 8)
            value = wrap(data, 18)
            element = list(self.staging[index])
            element[part // 4] = value
            self.staging[index] = tuple(element)

    def status(self):
        # Bit 0 (solve running) and bit 2 (busy) depend on timing. This value holds
        # once the last solve has ended; bit 2 follows adaptation alone.
        return (int(self.handover_pending) << 1) | (self.adapt << 2) | (self.adapt << 3)

    def read(self, offset):
        if offset == CTRL:
            return self.ctrl
        if offset == DIAG_LOAD:
            return self.diag_load
        if offset == COEF_APPLY:
            return int(self.apply_pending)
        if offset == STATUS:
            return self.status()
        if offset in COUNTER_OFFSETS:
            return self.counters[COUNTER_OFFSETS[offset]]
        if STAGE_BASE <= offset < ACTIVE_BASE:
            index, part = divmod(offset - STAGE_BASE, 8)
            return self.staging[index][part // 4] & 0xFFFFFFFF
        if ACTIVE_BASE <= offset < WINDOW_SIZE:
            index, part = divmod(offset - ACTIVE_BASE, 8)
            return self.active[index][part // 4] & 0xFFFFFFFF
        return 0


# top level

class Top:
    def __init__(self, mac_cells=MAC_CELLS):
        self.mac_cells = mac_cells
        self.branches = [Branch(mac_cells) for _ in range(BRANCHES)]
        self.enable = 0xFF
        self.scratch = 0
        self.last_rx = [None] * BRANCHES

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == BRANCH_ENABLE:
            self.enable = data & 0xFF
        elif address == SCRATCH:
            self.scratch = data
        elif WINDOW_BASE <= address < WINDOW_BASE + BRANCHES * WINDOW_SIZE:
            branch, offset = divmod(address - WINDOW_BASE, WINDOW_SIZE)
            self.branches[branch].write(offset, data)

    def read(self, address):
        if address == ID:
            return CHIP_ID
        if address == CONFIG:
            return (BRANCHES << 8) | self.mac_cells
        if address == BRANCH_ENABLE:
            return self.enable
        if address == RESET_DONE:
            return 0xFF
        if address == SCRATCH:
            return self.scratch
        if address == DIV_COUNT:
            return self.divisions() & 0xFFFFFFFF
        if WINDOW_BASE <= address < WINDOW_BASE + BRANCHES * WINDOW_SIZE:
            branch, offset = divmod(address - WINDOW_BASE, WINDOW_SIZE)
            return self.branches[branch].read(offset)
        raise ValueError("no deterministic value for address 0x%03X" % address)

    def divisions(self):
        return sum(branch.divisions for branch in self.branches)

    def settle(self):
        for branch in self.branches:
            branch.finish_solve()

    # Events map a stream to (tx_valid, rx_valid, tx, rx) for one cycle.
    def cycle(self, cycle, events):
        outputs = {}
        for stream in sorted(events):
            tx_valid, rx_valid, _, rx = events[stream]
            if not rx_valid or not (self.enable >> stream) & 1:
                continue
            partner = stream ^ 1
            own_valid = tx_valid
            partner_valid = partner in events and events[partner][0]
            a = events[stream][2] if own_valid else (0, 0)
            b = events[partner][2] if partner_valid else (0, 0)

            # classify by gap
            last = self.last_rx[stream]
            gap = None if last is None else cycle - last
            self.last_rx[stream] = cycle
            branch = self.branches[stream]
            if gap is not None and gap <= 16:
                outputs[stream] = branch.early_sample(rx)
            else:
                clear = gap is None or gap >= 19
                missing = not (own_valid and partner_valid)
                outputs[stream] = branch.normal_sample(a, b, rx, clear, missing)
        return outputs
