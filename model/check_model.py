import multiprocessing
import os
import pathlib
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_cases
import gen_coef
import rsu_model as model

TAPS = 16
HALF = gen_coef.compensation(TAPS)
AMPLITUDE = 150.0
FREQUENCY_ACCURACY = 2048
COHERENCE_FLOOR = 0.58
failures = []


def check(condition, text):
    print(("ok    " if condition else "FAIL  ") + text)
    if not condition:
        failures.append(text)


def burst_adc(bits, offset, snr, angles=(0.0, 0.0, 0.0), seed=1, lead=2048, tail=2048, noise=None):
    generator = np.random.default_rng(seed)
    chips = model.fm0_chips(bits)
    phase = model.fsk_phase(chips, offset)
    length = lead + phase.size + tail
    t = np.arange(length)

    # amplitude fixed unless a noise level is given
    if noise is None:
        amplitude = AMPLITUDE
        sigma = AMPLITUDE * np.sqrt(2.0 / 10 ** (snr / 10))
    else:
        amplitude = noise * np.sqrt(10 ** (snr / 10) / 2)
        sigma = noise

    span = slice(lead, lead + phase.size)
    adc = []
    for element in range(model.ELEMENTS):
        x = generator.normal(0.0, sigma, length)
        relative = 0.0 if element == 0 else angles[element - 1]
        x[span] += amplitude * np.cos(np.pi / 2 * t[span] + phase + 0.4 + relative)
        adc.append(model.quantize_adc(x))
    return adc, lead


def front_end(adc):
    invalid = 5 + TAPS
    elements = []
    for samples in adc:
        i, q = model.fe_run(samples, HALF, 0)
        elements.append((i[invalid:], q[invalid:]))
    return elements, invalid


# front end against a register-level loop

def loop_rail(values, half):
    shifts = model.cic_shifts()
    integrators = [0] * 5
    delays = [0] * 5
    history = []
    out = []
    for n, value in enumerate(values):
        data = int(value)
        for stage in range(5):
            integrators[stage] = model.wrap(integrators[stage] + (data >> shifts[stage]), model.INTEGRATOR_BITS[stage])
            data = integrators[stage]
        if n % 8 != 7:
            continue
        data = integrators[4]
        for stage in range(5):
            data >>= shifts[5 + stage]
            difference = model.wrap(data - delays[stage], model.COMB_BITS[stage])
            delays[stage] = data
            data = difference
        history.insert(0, model.wrap(data >> shifts[10], 16))
        taps = 2 * len(half)
        padded = history + [0] * taps
        acc = sum(half[k] * (padded[k] + padded[taps - 1 - k]) for k in range(len(half)))
        out.append(min(max((acc + (1 << 14)) >> 15, -32768), 32767))
    return np.array(out)


def check_front_end():
    generator = np.random.default_rng(7)
    samples = generator.integers(-512, 512, 2400)
    for half in (HALF, gen_coef.alternative(12), gen_coef.compensation(24)):
        i, q = model.fe_mix(samples)
        fast_i, fast_q = model.fe_run(samples, half)
        same = np.array_equal(loop_rail(i, half), fast_i) and np.array_equal(loop_rail(q, half), fast_q)
        check(same, f"front end at {2 * len(half)} taps equals the register-level loop")


# CIC widths

def check_widths():
    b_max, gains, discarded, widths = model.hogenauer_widths()
    contract = list(model.INTEGRATOR_BITS) + list(model.COMB_BITS) + [model.CIC_OUTPUT_BITS]
    print("stage  F_j        B_j  width")
    for stage, (gain, drop, width) in enumerate(zip(gains + [1.0], discarded, widths), start=1):
        print(f"{stage:5d}  {gain:9.2f}  {drop:3d}  {width:5d}")
    check(b_max == model.CIC_MAX_BITS - 1, f"B_max = {b_max} (MSB at 2^{b_max})")
    check(widths == contract, "pruned widths equal the register widths of the front end")


# frequency estimator

def estimate(elements, first, lag=1, squared=True):
    """frequency (LSB) and coherence over 8 blocks from `first`, for one estimator"""
    count = model.DEFAULT_BLOCKS * model.BLOCK_SAMPLES
    if squared:
        acquisition = model.Acquisition([(i[first:first + count + 1], q[first:first + count + 1])
                                         for i, q in elements])
        z = complex(acquisition.z_re[1:].sum(), acquisition.z_im[1:].sum())
        energy = float(acquisition.energy[1:].sum())
        theta = model.binary_angle(-z.real, -z.imag)
        return theta >> 1, abs(z) / energy
    total = 0j
    energy = 0.0
    for i, q in elements:
        x = (i[first:first + count + lag] + 1j * q[first:first + count + lag]).astype(complex)
        products = x[lag:] * np.conj(x[:-lag])
        total += products.sum()
        energy += np.abs(products).sum()
    # both tones turn by a whole number of half turns over the lag
    turns = np.angle(total if lag % 4 == 0 else -total) / (2 * np.pi)
    return int(round(turns * 65536 / lag)), abs(total) / energy


def check_estimator():
    patterns = {"1010": [1, 0], "ones": [1], "zeros": [0]}
    worst = 0
    print("pattern  offset kHz  estimate  error LSB  coherence  lag-8 coherence  lag-2 coherence")
    lag8_ones = []
    lag2_zeros = []
    lag1_inside = []
    for name, pattern in patterns.items():
        for offset in (-600e3, -232e3, 0.0, 232e3, 600e3):
            adc, lead = burst_adc(pattern * 48, offset, 15.0, seed=int(abs(offset)) + len(name))
            elements, invalid = front_end(adc)
            first = lead // 8 - invalid + 24
            value, coherence = estimate(elements, first)
            truth = int(round(offset / model.FREQUENCY_LSB))
            error = value - truth
            worst = max(worst, abs(error))
            _, coherence8 = estimate(elements, first, lag=8, squared=False)
            _, coherence2 = estimate(elements, first, lag=2, squared=False)
            if name == "ones":
                lag8_ones.append(coherence8)
            if name == "zeros":
                lag2_zeros.append(coherence2)
            print(f"{name:7s}  {offset / 1e3:10.0f}  {value:8d}  {error:9d}  {coherence:9.2f}  "
                  f"{coherence8:15.2f}  {coherence2:15.2f}")
            check(abs(error) <= FREQUENCY_ACCURACY,
                  f"squared lag-1 estimate for {name} at {offset / 1e3:.0f} kHz within {FREQUENCY_ACCURACY} LSB")
            if abs(offset) <= 232e3:
                lag1_inside.append(coherence)
    print(f"largest estimator error at 15 dB: {worst} LSB ({worst * model.FREQUENCY_LSB / 1e3:.1f} kHz)")
    threshold = model.DEFAULT_THRESHOLD / 16
    check(max(lag8_ones) < 0.1, f"lag 8 loses coherence on all-ones FM0 (at most {max(lag8_ones):.2f})")
    check(min(lag1_inside) >= COHERENCE_FLOOR,
          f"squared lag 1 keeps {min(lag1_inside):.2f} coherence or more within 232 kHz on every pattern")
    check(max(lag2_zeros) < COHERENCE_FLOOR,
          f"lag 2 falls to {max(lag2_zeros):.2f} coherence on alternating chips, near the default "
          f"threshold {threshold:.2f}")


# detection

def detect(snr, offset, threshold, seed):
    generator = np.random.default_rng(seed)
    payload = [int(v) for v in generator.integers(0, 256, 8)]
    adc, lead = burst_adc(model.frame_bits(payload), offset, snr, seed=seed)
    elements, invalid = front_end(adc)
    acquisition = model.Acquisition(elements, threshold=threshold)
    frames = model.receive(elements, acquisition, int(generator.integers(0, 16)))
    return any(f.status == model.STATUS_GOOD and f.payload == payload for f in frames)


def check_detection():
    print("threshold  SNR dB  detected (0 and +-232 kHz, 8 tries each)")
    for threshold, snrs in ((8, (7, 12)), (6, (5, 9))):
        for snr in snrs:
            hits = [detect(snr, offset, threshold, 1000 * snr + k + int(offset / 1e3))
                    for offset in (0.0, 232e3, -232e3) for k in range(8)]
            rate = sum(hits) / len(hits)
            print(f"{threshold:9d}  {snr:6d}  {rate:.2f}")
            if snr == snrs[-1]:
                check(rate == 1.0, f"every burst detected at {snr} dB with threshold {threshold}")


# frame end to end

def check_frame():
    generator = np.random.default_rng(5)
    payload = [int(v) for v in generator.integers(0, 256, 12)]
    angles = (0.9, -1.7, 2.6)
    adc, lead = burst_adc(model.frame_bits(payload), 150e3, 18.0, angles=angles, seed=9)
    elements, invalid = front_end(adc)
    frames = model.receive(elements, model.Acquisition(elements), 3)
    check(len(frames) == 1 and frames[0].status == model.STATUS_GOOD and frames[0].payload == payload,
          "frame decodes end to end with a good CRC")
    if not frames:
        return
    frame = frames[0]
    truth = [int(round(a / (2 * np.pi) * 65536)) & 0xFFFF for a in angles]
    errors = [model.wrap(a - b, 16) for a, b in zip(frame.angles, truth)]
    print(f"frequency {frame.frequency} LSB for {round(150e3 / model.FREQUENCY_LSB)}, angle errors {errors} LSB, "
          f"level {frame.level}")
    check(max(abs(e) for e in errors) <= 512, "angles within 512 LSB at 18 dB")

    control = model.Control(fir_half=TAPS // 2)
    words = control.frame(frame, 0x00020005)
    identifier = model.payload_id(payload)
    check(words[0] == (0x01 << 24) | (9 << 16) | (12 << 8) | model.STATUS_NEW_ENTRY, "report header")
    reply = control.command(model.packet_nibbles([0x06, model.table_hash(identifier)]))
    check(reply[0] == 0x86050000 | (model.table_hash(identifier) << 8) and reply[1] == identifier
          and reply[2] >> 16 == (1 << 15) | 1, "table entry through READ_TABLE")
    reply = control.command(model.packet_nibbles([0x01, 0x04]))
    check(reply == [0x81020400, 1], "FRAMES_OK reads 1")
    reply = control.command(model.packet_nibbles([0x09]))
    check(reply == [0xFF010902], "unknown opcode gives an error reply")

    bad = model.frame_bits(payload, crc_good=False)
    adc, lead = burst_adc(bad, 150e3, 18.0, seed=9)
    elements, invalid = front_end(adc)
    frames = model.receive(elements, model.Acquisition(elements), 3)
    check(len(frames) == 1 and frames[0].status == model.STATUS_CRC, "corrupted CRC is reported as a CRC error")

    short = model.frame_bits([1, 2, 3])
    adc, lead = burst_adc(short, 0.0, 18.0, seed=4)
    elements, invalid = front_end(adc)
    frames = model.receive(elements, model.Acquisition(elements), 0)
    check(len(frames) == 1 and frames[0].status == model.STATUS_ABORT, "length 3 aborts the frame")
    check(model.crc16_x25(b"123456789") == 0x906E, "CRC-16/X-25 check value 0x906E")


# frame declared late in its preamble

def check_late_declaration():
    generator = np.random.default_rng(11)
    payload = [int(v) for v in generator.integers(0, 256, 6)]
    adc, lead = burst_adc(model.frame_bits(payload), -200e3, 18.0, seed=12)
    elements, invalid = front_end(adc)
    burst_first = lead // 8 - invalid
    decoded = []
    for start_bit in range(14, 27):
        acquisition = model.Acquisition(elements)
        frames = model.receive(elements, acquisition, burst_first + 8 * start_bit)
        good = bool(frames) and frames[0].status == model.STATUS_GOOD and frames[0].payload == payload
        if good:
            decoded.append(start_bit)
    print(f"search started at preamble bits 14 to 26: frame decoded at bits {decoded}")
    check(decoded == list(range(14, 27)), "frame decoded when the search starts late in the preamble")


# steady tone at the IF + 2.6 MHz

def tone_elements(adc, taps, first_adc):
    half = gen_coef.compensation(taps)
    invalid = 5 + taps
    elements = []
    for samples in adc:
        i, q = model.fe_run(samples[first_adc:], half, 0)
        elements.append((i[invalid:], q[invalid:]))
    return elements


def block_shares(acquisition, threshold, samples):
    """share of the blocks in the first samples that pass the test, and that pass it without the
    conditions on the direction of -Zb and on the balance of the turns"""
    block_re, block_im, energy, turn, power = acquisition.block_sums(0, samples)
    coherent = model.block_coherent(block_re, block_im, energy, turn, power, threshold)
    magnitude = model.approximate_magnitude(block_re, block_im)
    strong = (16 * magnitude >= threshold * energy) & (energy > 0) & (energy >= model.ACQ_FLOOR)
    return float(coherent.mean()), float(strong.mean())


def check_interferer():
    """the chip case of the tone with eight bursts, at 24 taps, from eight decimation phases"""
    scenario = next(s for s in gen_cases.SCENARIOS if s.name == "interferer")
    bursts, threshold, adc = gen_cases.scenario_input(scenario)
    taps = 24
    invalid = 5 + taps
    alone = bursts[0].start // model.DECIMATION - invalid
    decoded = []
    for phase in range(model.DECIMATION):
        elements = tone_elements(adc, taps, phase)
        acquisition = model.Acquisition(elements, threshold=threshold)
        frames = model.receive(elements, acquisition, 2 * phase)
        starts = [phase + model.DECIMATION * (frame.first + invalid) for frame in frames]
        good = len(frames) == len(bursts) and all(
            frame.status == model.STATUS_GOOD and frame.payload == burst.payload and start >= burst.start - 512
            for frame, burst, start in zip(frames, bursts, starts))
        decoded.append(good)
        if phase == 0:
            shares = block_shares(acquisition, threshold, alone)
            print(f"interferer at {taps} taps, tone alone: blocks coherent {100 * shares[0]:.1f}%, passing without "
                  f"the direction condition {100 * shares[1]:.1f}%")
    check(all(decoded), f"interferer case at {taps} taps: no frame on the tone alone and all {len(bursts)} bursts "
                        f"decoded, from {sum(decoded)} of {len(decoded)} decimation phases")


def check_full_scale_tone():
    milliseconds = 2.0
    length = int(milliseconds * 1e-3 * model.ADC_RATE)
    adc = gen_cases.synthesize([], length, 31, 8.0, tone=(gen_cases.INTERFERER[0], 511.0))
    for taps in (12, 24):
        declared = 0
        for phase in range(model.DECIMATION):
            elements = tone_elements(adc, taps, phase)
            acquisition = model.Acquisition(elements)
            declared += acquisition.search(2 * phase) is not None
            if phase == 0:
                shares = block_shares(acquisition, model.DEFAULT_THRESHOLD, acquisition.count)
        print(f"full-scale tone at {taps} taps: blocks coherent {100 * shares[0]:.1f}%, passing without the "
              f"direction condition {100 * shares[1]:.1f}%")
        check(declared == 0, f"full-scale tone at the IF + 2.6 MHz not declared in {milliseconds:g} ms at {taps} taps "
                             f"({declared} of {model.DECIMATION} decimation phases declare it)")


# steady tones that the front end passes within 361 kHz of either FSK tone

STEADY_LEVELS = (60.0, 200.0, 350.0, 511.0)
STEADY_MILLISECONDS = 1.0
STEADY_NOISE_SIGMA = 8.0
# Offsets from the IF on a 50 kHz grid that covers 361 kHz about either FSK tone, in band (0.663 to
# 1.385 MHz) and folded (2.711 to 3.433 MHz). Above 3.2 MHz a full-scale tone leaves no more blocks
# above the energy floor than the noise alone, so the folded grid ends there.
IN_BAND_OFFSETS = np.arange(0.65e6, 1.40e6 + 1.0, 50e3)
FOLDED_OFFSETS = np.arange(2.70e6, 3.20e6 + 1.0, 50e3)
FOLDED_PHASE_LEVELS = (350.0, 511.0)
STEADY_JOBS = 2


def tone_declarations(task):
    """for 12 and 24 taps: decimation phases that declare the tone, and the largest share of coherent
    blocks at any of them"""
    offset, level, phases, seed = task
    length = int(STEADY_MILLISECONDS * 1e-3 * model.ADC_RATE)
    adc = gen_cases.synthesize([], length, seed, STEADY_NOISE_SIGMA, tone=(offset, level))
    results = []
    for taps in (12, 24):
        declared = 0
        largest = 0.0
        for phase in phases:
            elements = tone_elements(adc, taps, phase)
            acquisition = model.Acquisition(elements)
            declared += acquisition.search(2 * phase) is not None
            largest = max(largest, block_shares(acquisition, model.DEFAULT_THRESHOLD, acquisition.count)[0])
        results.append((declared, largest))
    return results


def check_steady_tones():
    tasks = []
    for band, offsets in (("in band", IN_BAND_OFFSETS), ("folded", FOLDED_OFFSETS)):
        for offset in np.concatenate((offsets, -offsets)):
            tasks += [(band, float(offset), level, (0,)) for level in STEADY_LEVELS]
    tasks += [("phases", gen_cases.FOLDED[0], level, tuple(range(model.DECIMATION))) for level in FOLDED_PHASE_LEVELS]
    with multiprocessing.Pool(STEADY_JOBS) as pool:
        results = pool.map(tone_declarations, [task[1:] + (seed,) for seed, task in enumerate(tasks, start=41)])

    grid = " or ".join(f"{offsets[0] / 1e6:.2f} to {offsets[-1] / 1e6:.2f}"
                       for offsets in (IN_BAND_OFFSETS, FOLDED_OFFSETS))
    levels = " and ".join(f"{level:g}" for level in FOLDED_PHASE_LEVELS)
    for column, taps in enumerate((12, 24)):
        outcomes = [(task, result[column]) for task, result in zip(tasks, results)]
        for band in ("in band", "folded"):
            rows = [(task, outcome) for task, outcome in outcomes if task[0] == band]
            counts = ", ".join(f"{level:g} LSB {sum(o[0] for t, o in rows if t[2] == level)}"
                               for level in STEADY_LEVELS)
            declared = sorted(abs(t[1]) for t, o in rows if o[0])
            where = f" (offsets of {declared[0] / 1e6:.2f} to {declared[-1] / 1e6:.2f} MHz)" if declared else ""
            largest = max(o[1] for t, o in rows)
            print(f"steady tones {band} at {taps} taps, {len(rows) // len(STEADY_LEVELS)} offsets, declared at "
                  f"{counts}{where}; blocks coherent at most {100 * largest:.1f}%")

        grid_outcomes = [o for t, o in outcomes if t[0] != "phases"]
        declared = sum(o[0] for o in grid_outcomes)
        check(declared == 0, f"no steady tone at the IF plus or minus {grid} MHz declared in "
                             f"{STEADY_MILLISECONDS:g} ms at {taps} taps ({declared} of {len(grid_outcomes)} "
                             f"declared)")
        declared = sum(o[0] for t, o in outcomes if t[0] == "phases")
        check(declared == 0, f"tone at the IF + {gen_cases.FOLDED[0] / 1e6:g} MHz at {levels} LSB not declared at "
                             f"{taps} taps ({declared} of {model.DECIMATION * len(FOLDED_PHASE_LEVELS)} decimation "
                             f"phases and levels declare it)")


def main():
    check_front_end()
    check_widths()
    check_estimator()
    check_detection()
    check_frame()
    check_late_declaration()
    check_interferer()
    check_full_scale_tone()
    check_steady_tones()
    if failures:
        print(f"{len(failures)} checks failed")
        sys.exit(1)
    print("all checks passed")


if __name__ == "__main__":
    main()
