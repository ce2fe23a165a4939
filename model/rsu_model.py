import math

import numpy as np

# rates
ADC_RATE = 32.768e6
DECIMATION = 8
OUTPUT_RATE = ADC_RATE / DECIMATION
TONE = OUTPUT_RATE / 4
FREQUENCY_LSB = OUTPUT_RATE / 65536

# front-end widths
ADC_BITS = 10
CIC_INPUT_BITS = 11
CIC_MAX_BITS = 26
CIC_OUTPUT_BITS = 16
INTEGRATOR_BITS = (26, 26, 26, 24, 23)
COMB_BITS = (22, 21, 20, 19, 19)
FIR_ROUND = 1 << 14
FIR_SHIFT = 15

# framing
PREAMBLE_BITS = 32
FLAG = 0x7E
MIN_LENGTH = 4
MAX_LENGTH = 64
FLAG_SEARCH_BITS = 96
TIMING_SAMPLES = 64
PAIRING_CHIPS = 16
SURVIVOR_BITS = 16
METRIC_BITS = 12
BRANCH_LIMIT = 255
BRANCH_SHIFT = 6

# acquisition and array
BLOCK_SAMPLES = 16
ACQ_ROUND = 1 << 7
ACQ_SHIFT = 2
# a block below 256 (four rounding steps of q per lag product) is not coherent
ACQ_FLOOR = 256
DEFAULT_THRESHOLD = 8
DEFAULT_BLOCKS = 8
LEVEL_SHIFT = 18
COMBINE_SHIFT = 17
SINE_AMPLITUDE = 32767
ROTATED_LIMIT = 32767
RESTART_LATENCY = 4
ELEMENTS = 4

# table and reports
TABLE_ENTRIES = 256
TABLE_PROBES = 8
REPORT_TYPE = 0x01
REPORT_WORDS = 6


def wrap(value, bits):
    # two's complement wrap of an integer array or scalar
    if isinstance(value, np.ndarray):
        mask = np.int64((1 << bits) - 1)
        half = np.int64(1 << (bits - 1))
        return ((value + half) & mask) - half
    mask = (1 << bits) - 1
    half = 1 << (bits - 1)
    return ((value + half) & mask) - half


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def cic_shifts():
    # LSBs dropped in front of each stage, from the register widths (MSB at 2^25)
    widths = list(INTEGRATOR_BITS) + list(COMB_BITS) + [CIC_OUTPUT_BITS]
    shifts = []
    previous = CIC_MAX_BITS
    for width in widths:
        shifts.append(previous - width)
        previous = width
    return shifts


# front end, bit-exact

def fe_mix(samples, phase=0):
    """mixer output (I, Q) for ADC samples, first sample at mixer phase `phase`"""
    x = np.asarray(samples, dtype=np.int64)
    p = (np.arange(x.size) + phase) % 4
    i = np.where(p == 0, x, np.where(p == 2, -x, 0))
    q = np.where(p == 1, -x, np.where(p == 3, x, 0))
    return i, q


def fe_cic(x, phase=0):
    """CIC of one rail. Consumed sample n enters with decimation counter (n + phase) mod 8.
    Output m is taken from the block of counter values 0 to 7 after the integrators took the
    sample at counter 7. Returns every output whose block ends inside x."""
    shifts = cic_shifts()
    value = np.asarray(x, dtype=np.int64)
    for stage, width in enumerate(INTEGRATOR_BITS):
        value = wrap(np.cumsum(value >> shifts[stage]), width)
        # cumsum stays exact: 26-bit values times fewer than 2^30 samples fit in 64 bits
    first_end = (DECIMATION - 1 - phase) % DECIMATION
    sampled = value[first_end::DECIMATION]
    for stage, width in enumerate(COMB_BITS):
        shifted = sampled >> shifts[len(INTEGRATOR_BITS) + stage]
        delayed = np.concatenate(([0], shifted[:-1])) if shifted.size else shifted
        sampled = wrap(shifted - delayed, width)
    return wrap(sampled >> shifts[-1], CIC_OUTPUT_BITS)


def fe_fir(x, half, bank_switch=None):
    """symmetric FIR on CIC outputs x (zero history). half is FIR_HALF coefficients or, with
    bank_switch = (index, other), the set used up to output index-1 and `other` from index on."""
    data = np.asarray(x, dtype=np.int64)
    taps = 2 * len(half)
    padded = np.concatenate((np.zeros(taps - 1, dtype=np.int64), data))
    count = data.size

    def run(coefficients):
        acc = np.zeros(count, dtype=np.int64)
        for k, h in enumerate(coefficients):
            newer = padded[taps - 1 - k: taps - 1 - k + count]
            older = padded[k: k + count]
            acc += np.int64(h) * (newer + older)
        return saturate((acc + FIR_ROUND) >> FIR_SHIFT, 16)

    result = run(half)
    if bank_switch is not None:
        index, other = bank_switch
        result[index:] = run(other)[index:]
    return result


def fe_run(samples, half, phase=0):
    """front end from a fresh start, first sample consumed at counter `phase`.
    Returns complex int pairs as (I, Q) arrays of 16-bit outputs."""
    i, q = fe_mix(samples, phase % 4)
    out_i = fe_fir(fe_cic(i, phase), half)
    out_q = fe_fir(fe_cic(q, phase), half)
    return out_i, out_q


def fe_stream(samples, half, k):
    """the s<k> stream: zeros from reset, file sample 0 consumed at decimation counter k"""
    padded = np.concatenate((np.zeros(k, dtype=np.int64), np.asarray(samples, dtype=np.int64)))
    return fe_run(padded, half, 0)


def pack_iq(i, q):
    return ((np.asarray(i, dtype=np.int64) & 0xFFFF) << 16) | (np.asarray(q, dtype=np.int64) & 0xFFFF)


def hogenauer_widths(order=5, rate=8, delay=1, input_bits=CIC_INPUT_BITS, output_bits=CIC_OUTPUT_BITS):
    """register widths from Hogenauer's pruning rule. Returns (B_max, F, discarded, widths)."""
    b_max = math.ceil(order * math.log2(rate * delay) + input_bits - 1)
    stages = 2 * order
    variance_gain = []
    for j in range(1, stages + 1):
        if j <= order:
            length = (rate * delay - 1) * order + j
            h = []
            for k in range(length):
                total = 0
                for l in range(k // (rate * delay) + 1):
                    total += (-1) ** l * math.comb(order, l) * math.comb(order - j + k - rate * delay * l, k - rate * delay * l)
                h.append(total)
        else:
            h = [(-1) ** k * math.comb(2 * order + 1 - j, k) for k in range(2 * order + 2 - j)]
        variance_gain.append(math.sqrt(sum(v * v for v in h)))
    discarded_out = b_max - output_bits + 1
    sigma_total = math.sqrt((2.0 ** (2 * discarded_out)) / 12.0)
    discarded = []
    for f in variance_gain:
        value = math.floor(-math.log2(f) + math.log2(sigma_total) + 0.5 * math.log2(6.0 / order))
        discarded.append(max(value, 0))
    discarded.append(discarded_out)
    widths = [b_max + 1 - d for d in discarded]
    return b_max, variance_gain, discarded, widths


# framing

def crc16_x25(data):
    crc = 0xFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            if crc & 1:
                crc = (crc >> 1) ^ 0x8408
            else:
                crc >>= 1
    return crc ^ 0xFFFF


def byte_bits(value):
    return [(value >> bit) & 1 for bit in range(8)]


def frame_bits(payload, crc_good=True):
    """preamble, flag, length, payload and CRC, bytes LSB first"""
    length = len(payload)
    crc = crc16_x25([length] + list(payload))
    if not crc_good:
        crc ^= 0x0001
    bits = [1 - (n % 2) for n in range(PREAMBLE_BITS)]
    for byte in [FLAG, length] + list(payload) + [crc & 0xFF, crc >> 8]:
        bits += byte_bits(byte)
    return bits


def fm0_chips(bits, last_level=-1):
    """two chips a bit: every bit starts with a transition, a 0 also changes mid-bit"""
    chips = []
    level = last_level
    for bit in bits:
        level = -level
        chips.append(level)
        if bit == 0:
            level = -level
        chips.append(level)
    return chips


def fsk_phase(chips, offset_hz, samples_per_chip=32, rate=ADC_RATE):
    """phase (radians) of the baseband FSK burst relative to the IF, one value per sample"""
    deviation = np.repeat(np.asarray(chips, dtype=float), samples_per_chip) * TONE
    increment = 2 * np.pi * (deviation + offset_hz) / rate
    return np.concatenate(([0.0], np.cumsum(increment)[:-1]))


def quantize_adc(signal):
    return np.clip(np.round(signal), -(1 << (ADC_BITS - 1)), (1 << (ADC_BITS - 1)) - 1).astype(np.int64)


# core datapath, frame-exact

def binary_angle(real, imag):
    """16-bit binary angle of (real, imag), 65536 is one turn, signed result"""
    turns = math.atan2(imag, real) / (2 * math.pi)
    return wrap(int(round(turns * 65536)), 16)


def approximate_magnitude(real, imag):
    a = np.abs(real)
    b = np.abs(imag)
    return np.maximum(a, b) + (np.minimum(a, b) >> 1)


def block_coherent(block_re, block_im, block_energy, block_turn, block_power, threshold):
    """the block test: 16 |Zb| >= T Eb, T Eb >= 256 T, Eb > 0, -Zb in the sector of a preamble, and
    2 |Wb + Wb-1| <= Pb + Pb-1 (block -1 of a search counts zero)"""
    magnitude = approximate_magnitude(block_re, block_im)
    # -Zb within 63.4 degrees of the positive real axis (|im| <= 2 (-re)): the turn of a preamble
    # within 361 kHz of the carrier
    in_sector = (block_re < 0) & (np.abs(block_im) <= 2 * -block_re)
    # a steady tone squares to a steady turn that passes the tests above; it turns one way, where the
    # preamble's two FSK tones turn it either way about equally over two blocks
    pair_turn = np.asarray(block_turn, dtype=np.int64).copy()
    pair_turn[1:] += block_turn[:-1]
    pair_power = np.asarray(block_power, dtype=np.int64).copy()
    pair_power[1:] += block_power[:-1]
    balanced = 2 * np.abs(pair_turn) <= pair_power
    return ((16 * magnitude >= threshold * block_energy) & (block_energy > 0)
            & (threshold * block_energy >= threshold * ACQ_FLOOR) & in_sector & balanced)


def octant(i, q):
    """eighth of a turn of (i, q), 0 to 7 counter-clockwise from the positive real axis: quadrant 0
    to 3 from the signs, and the upper half of the quadrant when |q| >= |i| in quadrants 0 and 2 or
    |i| >= |q| in quadrants 1 and 3"""
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    a = np.abs(i)
    b = np.abs(q)
    quadrant = np.where(q < 0, np.where(i < 0, 2, 3), np.where(i < 0, 1, 0))
    upper = np.where(quadrant % 2 == 0, b >= a, a >= b)
    return 2 * quadrant + upper.astype(np.int64)


def squared_terms(i, q):
    """per-sample squared signal y = x'^2 and power p, both >>> 8, for 16-bit I/Q arrays, x' = x >> 2"""
    ri = np.asarray(i, dtype=np.int64) >> ACQ_SHIFT
    rq = np.asarray(q, dtype=np.int64) >> ACQ_SHIFT
    # rounded, because a floor turns weak noise into a steady -1 that looks coherent
    y_re = saturate((ri * ri - rq * rq + ACQ_ROUND) >> 8, 16)
    y_im = saturate((2 * ri * rq + ACQ_ROUND) >> 8, 16)
    power = np.minimum((ri * ri + rq * rq + ACQ_ROUND) >> 8, (1 << 15) - 1)
    return y_re, y_im, power


def lag_products(i, q):
    """z[n] = y[n] conj(y[n-1]), q[n] = p[n] p[n-1] and the turn term w[n] for one element, z[0] =
    q[0] = w[0] = 0, and the power p[n]"""
    y_re, y_im, power = squared_terms(i, q)
    z_re = np.zeros(y_re.size, dtype=np.int64)
    z_im = np.zeros(y_re.size, dtype=np.int64)
    energy = np.zeros(y_re.size, dtype=np.int64)
    z_re[1:] = y_re[1:] * y_re[:-1] + y_im[1:] * y_im[:-1]
    z_im[1:] = y_im[1:] * y_re[:-1] - y_re[1:] * y_im[:-1]
    energy[1:] = power[1:] * power[:-1]
    # w[n] = +p[n] when x' turns by 1 to 3 eighths of a turn from x'[n-1], -p[n] by 5 to 7, else 0,
    # and 0 when p[n-1] = 0
    sector = octant(np.asarray(i, dtype=np.int64) >> ACQ_SHIFT, np.asarray(q, dtype=np.int64) >> ACQ_SHIFT)
    step = (sector[1:] - sector[:-1]) & 7
    direction = np.where((step >= 1) & (step <= 3), 1, np.where(step >= 5, -1, 0))
    turn = np.zeros(y_re.size, dtype=np.int64)
    turn[1:] = np.where(power[:-1] != 0, direction * power[1:], 0)
    return z_re, z_im, energy, turn, power


def sine_table():
    index = np.arange(1024)
    cosine = np.round(SINE_AMPLITUDE * np.cos(2 * np.pi * index / 1024)).astype(np.int64)
    sine = np.round(SINE_AMPLITUDE * np.sin(2 * np.pi * index / 1024)).astype(np.int64)
    return cosine, sine


COSINE, SINE = sine_table()


def derotate(i, q, increment):
    """NCO from phase 0 at the first sample, phase index rounded to 10 bits"""
    count = len(i)
    phase = (np.arange(count, dtype=np.int64) * increment) & 0xFFFF
    index = ((phase + 32) >> 6) & 1023
    c = COSINE[index]
    s = SINE[index]
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    out_i = (i * c - q * s + FIR_ROUND) >> FIR_SHIFT
    out_q = (i * s + q * c + FIR_ROUND) >> FIR_SHIFT
    # a saturated input at 45 degrees has a magnitude of 46,341
    return np.clip(out_i, -ROTATED_LIMIT, ROTATED_LIMIT), np.clip(out_q, -ROTATED_LIMIT, ROTATED_LIMIT)


class Detection:
    def __init__(self, first, declared, zacc, theta, frequency):
        self.first = first
        self.declared = declared
        self.zacc = zacc
        self.theta = theta
        self.frequency = frequency


class Acquisition:
    """preamble search over all elements on precomputed lag products"""

    def __init__(self, elements, threshold=DEFAULT_THRESHOLD, blocks=DEFAULT_BLOCKS):
        self.threshold = threshold
        self.blocks = max(1, blocks)
        products = [lag_products(i, q) for i, q in elements]
        self.z_re = sum(p[0] for p in products)
        self.z_im = sum(p[1] for p in products)
        self.energy = sum(p[2] for p in products)
        self.turn = sum(p[3] for p in products)
        self.power = sum(p[4] for p in products)
        self.count = self.z_re.size

    def block_sums(self, start, stop=None):
        """block sums Zb (re, im), Eb, Wb and Pb of a search from write count `start`, whole blocks
        up to `stop`; the lag register is clear at start"""
        stop = self.count if stop is None else min(stop, self.count)
        end = start + max(0, stop - start) // BLOCK_SAMPLES * BLOCK_SAMPLES
        sums = []
        for values in (self.z_re, self.z_im, self.energy, self.turn):
            part = values[start:end].copy()
            if part.size:
                part[0] = 0
            sums.append(part.reshape(-1, BLOCK_SAMPLES).sum(axis=1))
        sums.append(self.power[start:end].reshape(-1, BLOCK_SAMPLES).sum(axis=1))
        return sums

    def coherent(self, start, stop=None):
        """the block test of every whole block of a search from `start`"""
        return block_coherent(*self.block_sums(start, stop), self.threshold)

    def declarations(self, start=0):
        """number of declarations when the search restarts after each one"""
        count = 0
        position = start
        while True:
            detection = self.search(position)
            if detection is None:
                return count
            count += 1
            position = detection.declared + 1

    def search(self, start):
        """first detection at or after write count `start`; the lag register is clear at start"""
        if start >= self.count:
            return None
        block_re, block_im, block_energy, block_turn, block_power = self.block_sums(start)
        if block_re.size == 0:
            return None
        coherent = block_coherent(block_re, block_im, block_energy, block_turn, block_power, self.threshold)
        run = 0
        for block, flag in enumerate(coherent):
            run = run + 1 if flag else 0
            if run == self.blocks:
                first_block = block - self.blocks + 1
                zacc_re = int(block_re[first_block:block + 1].sum())
                zacc_im = int(block_im[first_block:block + 1].sum())
                theta = binary_angle(-zacc_re, -zacc_im)
                frequency = theta >> 1
                first = start + first_block * BLOCK_SAMPLES
                declared = start + (block + 1) * BLOCK_SAMPLES
                return Detection(first, declared, (zacc_re, zacc_im), theta, frequency)
        return None


class Training:
    def __init__(self, angles, level, weights, weight_shift):
        self.angles = angles
        self.level = level
        self.weights = weights
        self.weight_shift = weight_shift


def train(elements, first, length, increment):
    """pass 1: cross-element correlation on derotated samples"""
    derotated = [derotate(i[first:first + length], q[first:first + length], increment) for i, q in elements]
    ref_i, ref_q = derotated[0]
    correlation = []
    for e_i, e_q in derotated:
        real = int(np.sum(e_i * ref_i + e_q * ref_q))
        imag = int(np.sum(e_q * ref_i - e_i * ref_q))
        correlation.append((real, imag))
    angles = [binary_angle(real, imag) & 0xFFFF for real, imag in correlation[1:]]
    level = min(correlation[0][0] >> LEVEL_SHIFT, 0xFFFF)
    shift = 0
    while True:
        parts = []
        for real, imag in correlation:
            parts += [real >> shift, (-imag) >> shift]
        if all(-32768 <= v <= 32767 for v in parts):
            break
        shift += 1
    weights = [(real >> shift, (-imag) >> shift) for real, imag in correlation]
    return Training(angles, level, weights, shift)


def combine(elements, first, count, increment, weights):
    """pass 2: c[n] = sum w_e x_e[n] on derotated samples, 16-bit"""
    total_i = np.zeros(count, dtype=np.int64)
    total_q = np.zeros(count, dtype=np.int64)
    for (i, q), (w_re, w_im) in zip(elements, weights):
        d_i, d_q = derotate(i[first:first + count], q[first:first + count], increment)
        total_i += d_i * w_re - d_q * w_im
        total_q += d_i * w_im + d_q * w_re
    return saturate(total_i >> COMBINE_SHIFT, 16), saturate(total_q >> COMBINE_SHIFT, 16)


def chip_metrics(c_i, c_q):
    """d[n] = |MA[n]| - |MB[n]| with 4-sample matched filters for +90 and -90 degrees a sample"""
    count = c_i.size
    n = np.arange(count)
    quarter = n % 4
    # c e^{-j pi n / 2} and c e^{+j pi n / 2}
    rot = [(c_i, c_q), (c_q, -c_i), (-c_i, -c_q), (-c_q, c_i)]
    a_i = np.select([quarter == k for k in range(4)], [rot[k][0] for k in range(4)])
    a_q = np.select([quarter == k for k in range(4)], [rot[k][1] for k in range(4)])
    b_i = np.select([quarter == k for k in range(4)], [rot[(4 - k) % 4][0] for k in range(4)])
    b_q = np.select([quarter == k for k in range(4)], [rot[(4 - k) % 4][1] for k in range(4)])

    def window(v):
        padded = np.concatenate((np.zeros(3, dtype=np.int64), v))
        total = np.cumsum(padded)
        shifted = np.concatenate((np.zeros(1, dtype=np.int64), total[:-4]))
        return total[3:] - shifted

    ma = approximate_magnitude(window(a_i), window(a_q))
    mb = approximate_magnitude(window(b_i), window(b_q))
    return ma - mb


class Fm0Decoder:
    """two-state trellis, state = level of the last chip, register-exchange survivors"""

    def __init__(self):
        self.metric = {1: 0, -1: 0}
        self.survivor = {1: [], -1: []}
        self.steps = 0

    @staticmethod
    def branch(d):
        value = int(d) >> BRANCH_SHIFT
        return max(-BRANCH_LIMIT, min(BRANCH_LIMIT, value))

    def step(self, d1, d2):
        b1 = self.branch(d1)
        b2 = self.branch(d2)
        metric = {}
        survivor = {}
        for state in (1, -1):
            # bit 1: from state -state, chips (state, state); bit 0: from state, chips (-state, state)
            one = self.metric[-state] + b1 * state
            zero = self.metric[state] - b1 * state
            if one >= zero:
                metric[state] = one + b2 * state
                survivor[state] = self.survivor[-state] + [1]
            else:
                metric[state] = zero + b2 * state
                survivor[state] = self.survivor[state] + [0]
        low = min(metric.values())
        self.metric = {state: value - low for state, value in metric.items()}
        assert max(self.metric.values()) < (1 << METRIC_BITS)
        self.steps += 1
        best = 1 if self.metric[1] >= self.metric[-1] else -1
        out = None
        if len(survivor[best]) > SURVIVOR_BITS:
            out = survivor[best][0]
            for state in (1, -1):
                survivor[state] = survivor[state][-SURVIVOR_BITS:]
        self.survivor = survivor
        return out

    def flush(self):
        best = 1 if self.metric[1] >= self.metric[-1] else -1
        return list(self.survivor[best])


class Frame:
    def __init__(self):
        self.detection = None
        self.training = None
        self.status = None
        self.length = None
        self.payload = []
        self.bits = []
        self.first = None
        self.end = None
        self.timing_phase = None
        self.bit_parity = None
        self.flag_chip = None

    @property
    def frequency(self):
        return self.detection.frequency

    @property
    def angles(self):
        return self.training.angles

    @property
    def level(self):
        return self.training.level


STATUS_GOOD = 0
STATUS_CRC = 1
STATUS_ABORT = 2
FLAG_BITS = byte_bits(FLAG)


def demodulate(d, frame):
    """timing, bit pairing, FM0 trellis and framing on chip metrics d (index 0 = first sample
    of pass 2). Sets frame fields and frame.end (last metric index used)."""
    count = d.size
    if count < TIMING_SAMPLES + 4 * (2 * PAIRING_CHIPS + 2):
        frame.status = None
        return
    sums = [int(np.sum(np.abs(d[p:TIMING_SAMPLES:4]))) for p in range(4)]
    phase = sums.index(max(sums))
    chips = d[phase::4]
    first_chip = TIMING_SAMPLES // 4
    signs = np.where(chips >= 0, 1, -1)
    changes = [0, 0]
    for j in range(first_chip + 1, first_chip + PAIRING_CHIPS + 1):
        if signs[j] != signs[j - 1]:
            changes[j % 2] += 1
    parity = 0 if changes[0] >= changes[1] else 1
    # decoding starts at the first whole bit of pass 2
    start_chip = parity
    frame.timing_phase = phase
    frame.bit_parity = parity

    decoder = Fm0Decoder()
    decoded = []
    step_chip = []
    window = []
    state = "flag"
    need = None
    flag_limit_chip = 2 * FLAG_SEARCH_BITS
    chip = start_chip
    frame_bits_after_flag = 0
    while True:
        if chip + 1 >= chips.size:
            frame.status = None
            frame.end = count - 1
            return
        out = decoder.step(chips[chip], chips[chip + 1])
        step_chip.append(chip)
        chip += 2
        new_bits = [] if out is None else [out]
        if need is not None and decoder.steps == need:
            new_bits += decoder.flush()
        for bit in new_bits:
            bit_chip = step_chip[len(decoded)]
            decoded.append(bit)
            if state == "flag":
                window = (window + [bit])[-8:]
                if window == FLAG_BITS:
                    state = "length"
                    frame.flag_chip = bit_chip
                    frame_bits = []
                elif bit_chip >= flag_limit_chip:
                    frame.status = STATUS_ABORT
                    frame.end = phase + 4 * (chip - 1)
                    return
            else:
                frame_bits.append(bit)
                frame_bits_after_flag += 1
                if state == "length" and len(frame_bits) == 8:
                    length = sum(b << k for k, b in enumerate(frame_bits))
                    frame.length = length
                    if not MIN_LENGTH <= length <= MAX_LENGTH:
                        frame.status = STATUS_ABORT
                        frame.end = phase + 4 * (chip - 1)
                        return
                    state = "body"
                    total_steps = len(decoded) + 8 * (length + 2)
                    need = total_steps
                    if decoder.steps >= need:
                        raise AssertionError("flush point passed")
                if state == "body" and len(frame_bits) == 8 * (frame.length + 3):
                    data = [sum(b << k for k, b in enumerate(frame_bits[8 * n:8 * n + 8]))
                            for n in range(frame.length + 3)]
                    frame.payload = data[1:1 + frame.length]
                    received = data[-2] | (data[-1] << 8)
                    good = crc16_x25(data[:1 + frame.length]) == received
                    frame.status = STATUS_GOOD if good else STATUS_CRC
                    frame.end = phase + 4 * (chip - 1)
                    frame.bits = decoded
                    return
        if frame_bits_after_flag > 8 + 8 * MAX_LENGTH + 16:
            frame.status = STATUS_ABORT
            frame.end = phase + 4 * (chip - 1)
            return


def receive(elements, acquisition, start, restart_latency=RESTART_LATENCY):
    """sequential core model from write count `start`. Returns the list of frames; frame.first and
    frame.end are write counts, and the search restarts at frame.end + 1 + restart_latency."""
    frames = []
    count = acquisition.count
    position = start
    while True:
        detection = acquisition.search(position)
        if detection is None:
            return frames
        frame = Frame()
        frame.detection = detection
        frame.first = detection.first
        blocks = acquisition.blocks
        frame.training = train(elements, detection.first, blocks * BLOCK_SAMPLES, -detection.frequency & 0xFFFF)
        available = count - detection.first
        c_i, c_q = combine(elements, detection.first, available, -detection.frequency & 0xFFFF,
                           frame.training.weights)
        d = chip_metrics(c_i, c_q)
        demodulate(d, frame)
        if frame.status is None:
            return frames
        frame.end = detection.first + frame.end
        frames.append(frame)
        position = frame.end + 1 + restart_latency


# replay figures

CORE_CLOCK = 118e6
CYCLES_PER_ELEMENT = 3


def replay_figures(backlog):
    """samples and core cycles of pass 2 until the read count meets the write count, for a
    backlog (write count minus read count) at the start of pass 2"""
    read_rate = 1.0 / (ELEMENTS * CYCLES_PER_ELEMENT)
    write_rate = OUTPUT_RATE / CORE_CLOCK
    samples = int(math.ceil(backlog / (1.0 - write_rate / read_rate)))
    return min(samples * ELEMENTS * CYCLES_PER_ELEMENT, 0xFFFF), min(samples, 0xFFFF)


# transponder table

def table_hash(identifier):
    return (identifier ^ (identifier >> 8) ^ (identifier >> 16) ^ (identifier >> 24)) & 0xFF


class TableEntry:
    def __init__(self, identifier, count, time, angles, level):
        self.identifier = identifier
        self.count = count
        self.time = time & 0xFFFF
        self.angles = list(angles)
        self.level = level


STATUS_CRC_ERROR = 0x1
STATUS_TABLE_FULL = 0x2
STATUS_NEW_ENTRY = 0x4


class Table:
    def __init__(self):
        self.entries = [None] * TABLE_ENTRIES
        self.full_count = 0

    def clear(self):
        self.entries = [None] * TABLE_ENTRIES

    def update(self, identifier, time, angles, level):
        """CRC-good frame. Returns (index, count, status bits)."""
        start = table_hash(identifier)
        for probe in range(TABLE_PROBES):
            index = (start + probe) % TABLE_ENTRIES
            entry = self.entries[index]
            if entry is None:
                self.entries[index] = TableEntry(identifier, 1, time, angles, level)
                return index, 1, STATUS_NEW_ENTRY
            if entry.identifier == identifier:
                entry.count = min(entry.count + 1, 255)
                entry.time = time & 0xFFFF
                entry.angles = list(angles)
                entry.level = level
                return index, entry.count, 0
        self.full_count = min(self.full_count + 1, 0xFFFF)
        return start, 0, STATUS_TABLE_FULL

    def words(self, index):
        """READ_TABLE reply data: key[31:0], key[63:32], data[31:0], data[63:32]"""
        entry = self.entries[index]
        if entry is None:
            return [0, 0, 0, 0]
        key_high = (1 << 31) | (entry.count << 16) | entry.time
        data_low = (entry.angles[1] << 16) | entry.angles[0]
        data_high = (entry.level << 16) | entry.angles[2]
        return [entry.identifier, key_high, data_low, data_high]


def payload_id(payload):
    return sum(payload[k] << (8 * k) for k in range(4))


def payload_words(payload):
    padded = list(payload) + [0] * (-len(payload) % 4)
    return [sum(padded[4 * w + k] << (8 * k) for k in range(4)) for w in range(len(padded) // 4)]


def report_words(payload, status, time, frequency, level, angles, index, count, replay_cycles, replay_samples):
    length = len(payload)
    words = [
        (REPORT_TYPE << 24) | ((REPORT_WORDS + (length + 3) // 4) << 16) | (length << 8) | status,
        time & 0xFFFFFFFF,
        ((frequency & 0xFFFF) << 16) | (level & 0xFFFF),
        ((angles[1] & 0xFFFF) << 16) | (angles[0] & 0xFFFF),
        ((index & 0xFF) << 24) | ((count & 0xFF) << 16) | (angles[2] & 0xFFFF),
        ((replay_cycles & 0xFFFF) << 16) | (replay_samples & 0xFFFF),
    ]
    return words + payload_words(payload)


def frame_report(table, frame, time, replay=(0, 0)):
    """report words and table update for a decoded frame; None for an aborted frame"""
    if frame.status == STATUS_ABORT:
        return None
    payload = frame.payload
    if frame.status == STATUS_GOOD:
        index, count, status = table.update(payload_id(payload), time, frame.angles, frame.level)
    else:
        # a CRC-error frame leaves the table alone and reports index 0 with count 0
        index, count, status = 0, 0, STATUS_CRC_ERROR
    return report_words(payload, status, time, frame.frequency, frame.level, frame.angles,
                        index, count, replay[0], replay[1])


# registers and host commands

REGISTER_ID = 0x52535501
OPCODE_BYTES = {0x01: 2, 0x02: 6, 0x03: 6, 0x04: 2, 0x05: 2, 0x06: 2, 0x07: 2}
COUNTER_ADDRESSES = (0x04, 0x05, 0x06, 0x07, 0x08, 0x09)
ERROR_LENGTH = 1
ERROR_OPCODE = 2
ERROR_ARGUMENT = 3
ERROR_OVERRUN = 4


class Control:
    """register file, commands and replies (replies as lists of 32-bit words)"""

    def __init__(self, fir_half=8):
        self.fir_half = fir_half
        self.table = Table()
        self.registers = {0x01: 0x00000003, 0x02: 0x00000808, 0x0C: 0, 0x0D: 0}
        self.counters = {address: 0 for address in COUNTER_ADDRESSES}
        self.shadow = [[0] * fir_half for _ in range(ELEMENTS)]
        self.ticks = 0
        self.windows = 0

    def count(self, address):
        self.counters[address] = min(self.counters[address] + 1, 0xFFFF)

    def read(self, address):
        if address == 0x00:
            return REGISTER_ID, True
        if address in (0x01, 0x02, 0x0C, 0x0D):
            return self.registers[address], True
        if address == 0x03:
            return 0, True
        if address in self.counters:
            return self.counters[address], True
        if address == 0x0A:
            return self.ticks & 0xFFFFFFFF, True
        if address == 0x0B:
            return self.windows & 0xFFFF, True
        return 0, False

    def write(self, address, value):
        if address in (0x01,):
            self.registers[address] = value & 0x3
        elif address == 0x02:
            self.registers[address] = value & 0xFFF
        elif address == 0x0D:
            self.registers[address] = value & 0xF
        elif address == 0x0C:
            self.registers[address] &= ~value & 0xF
        elif address in self.counters:
            self.counters[address] = 0
        elif address in (0x00, 0x03, 0x0A, 0x0B):
            return True
        else:
            return False
        return True

    def error(self, opcode, code):
        self.count(0x09)
        self.registers[0x0C] |= 0x8
        return [(0xFF << 24) | (1 << 16) | ((opcode & 0xFF) << 8) | code]

    def command(self, nibbles):
        """one packet as the list of nibbles received with valid high"""
        if len(nibbles) % 2:
            opcode = (nibbles[0] | (nibbles[1] << 4)) if len(nibbles) >= 2 else 0
            return self.error(opcode, ERROR_LENGTH)
        data = [nibbles[2 * k] | (nibbles[2 * k + 1] << 4) for k in range(len(nibbles) // 2)]
        opcode = data[0] if data else 0
        if opcode not in OPCODE_BYTES:
            return self.error(opcode, ERROR_OPCODE)
        if len(data) != OPCODE_BYTES[opcode]:
            return self.error(opcode, ERROR_LENGTH)
        argument = data[1]
        value = sum(data[2 + k] << (8 * k) for k in range(4)) if len(data) == 6 else 0

        def header(words, status=0):
            return ((0x80 | opcode) << 24) | (words << 16) | (argument << 8) | status

        if opcode == 0x01:
            result, known = self.read(argument)
            return [header(2, 0 if known else 1), result]
        if opcode == 0x02:
            known = self.write(argument, value)
            return [header(1, 0 if known else 1)]
        if opcode == 0x03:
            mask = argument >> 4
            index = argument & 0xF
            if mask == 0 or index >= self.fir_half:
                return self.error(opcode, ERROR_ARGUMENT)
            for element in range(ELEMENTS):
                if mask >> element & 1:
                    self.shadow[element][index] = value & 0xFFFF
            return [header(1)]
        if opcode == 0x04:
            if argument & 0xF == 0 or argument >> 4:
                return self.error(opcode, ERROR_ARGUMENT)
            return [header(1)]
        if opcode == 0x05:
            if argument not in (1, 2, 4):
                return self.error(opcode, ERROR_ARGUMENT)
            return [header(1)]
        if opcode == 0x06:
            return [header(5)] + self.table.words(argument)
        self.table.clear()
        return [header(1)]

    def frame(self, frame, time, replay=(0, 0)):
        """frame end as seen by the control side: counters, table, report words or None"""
        if frame.status == STATUS_ABORT:
            self.count(0x06)
            return None
        full_before = self.table.full_count
        words = frame_report(self.table, frame, time, replay)
        if frame.status == STATUS_GOOD:
            self.count(0x04)
        else:
            self.count(0x05)
        if self.table.full_count != full_before:
            self.count(0x08)
            self.registers[0x0C] |= 0x4
        self.registers[0x0C] |= 0x1
        return words


def packet_nibbles(data):
    nibbles = []
    for byte in data:
        nibbles += [byte & 0xF, byte >> 4]
    return nibbles
