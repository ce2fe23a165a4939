import argparse
import multiprocessing
import os
import pathlib
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import check_model
import gen_cases
import gen_coef
import rsu_model as model

TAPS = gen_cases.fir_taps()
HALF = gen_coef.compensation(TAPS)
INVALID = 5 + TAPS

# SNR in dB, DET threshold, offset in Hz (None: drawn within 232 kHz)
CONDITIONS = (
    (12.0, 8, None),
    (14.0, 8, None),
    (20.0, 8, None),
    (7.0, 8, None),
    (9.0, 6, None),
    (5.0, 6, None),
    (14.0, 8, 320e3),
    (9.0, 6, 320e3),
    (20.0, 8, 600e3),
)
SPREAD_SNRS = (9.0, 14.0, 20.0)
NOISE_LEVELS = (8.0, 16.0, 42.0)


def draw(seed, snr, offset, noise):
    generator = np.random.default_rng(seed)
    length = int(generator.integers(4, 17))
    payload = [int(v) for v in generator.integers(0, 256, length)]
    if offset is None:
        offset = float(generator.uniform(-232e3, 232e3))
    angles = tuple(float(a) for a in generator.uniform(-np.pi, np.pi, 3))
    adc, _ = check_model.burst_adc(model.frame_bits(payload), offset, snr, angles=angles, seed=seed, noise=noise)
    return generator, payload, offset, angles, adc


def front_end(adc, first_adc):
    elements = []
    for samples in adc:
        i, q = model.fe_run(samples[first_adc:], HALF, 0)
        elements.append((i[INVALID:], q[INVALID:]))
    return elements


def true_frequency(offset):
    return int(round(offset / model.FREQUENCY_LSB))


# one burst at a random alignment: outcome, frequency error, angle error

def burst_outcome(task):
    seed, snr, threshold, offset, noise = task
    generator, payload, offset, angles, adc = draw(seed, snr, offset, noise)
    first_adc = int(generator.integers(0, model.DECIMATION))
    start = int(generator.integers(0, 16))
    elements = front_end(adc, first_adc)
    frames = model.receive(elements, model.Acquisition(elements, threshold=threshold), start)
    good = [f for f in frames if f.status == model.STATUS_GOOD and f.payload == payload]
    if not frames:
        return ("missed", 0, 0)
    if not good:
        aborted = all(f.status == model.STATUS_ABORT for f in frames)
        return ("aborted" if aborted else "error", 0, 0)
    frame = good[0]
    truth = [int(round(a / (2 * np.pi) * 65536)) & 0xFFFF for a in angles]
    angle_error = max(abs(model.wrap(a - b, 16)) for a, b in zip(frame.angles, truth))
    frequency_error = abs(model.wrap(frame.frequency - true_frequency(offset), 16))
    return ("decoded", frequency_error, angle_error)


# frequency estimate of one burst over the 64 alignments of the test cases

def burst_spread(task):
    seed, snr, noise = task
    _, payload, _, _, adc = draw(seed, snr, None, noise)
    estimates = []
    for alignment in range(gen_cases.ALIGNMENTS):
        elements = front_end(adc, alignment % model.DECIMATION)
        acquisition = model.Acquisition(elements, threshold=6 if snr < 12.0 else 8)
        frames = model.receive(elements, acquisition, alignment // 4)
        estimates += [f.frequency for f in frames if f.status == model.STATUS_GOOD and f.payload == payload]
    if not estimates:
        return None
    return gen_cases.circular_middle(estimates)[1]


def main():
    parser = argparse.ArgumentParser(description="operating figures of the model at the package's FIR_TAPS")
    parser.add_argument("--bursts", type=int, default=6000, help="bursts per condition")
    parser.add_argument("--spread-bursts", type=int, default=100, help="bursts per SNR for the spread")
    parser.add_argument("--noise", type=float, nargs="+", default=list(NOISE_LEVELS),
                        help="standard deviations of the noise at the ADC in LSB")
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()

    # every level replays the same seeds, so only the level changes between its rows
    levels = ", ".join(f"{noise:g}" for noise in arguments.noise)
    print(f"FIR_TAPS {TAPS}, default coefficients, {arguments.bursts} bursts per condition, L = 4 to 16, "
          f"noise {levels} LSB at the ADC")
    print("SNR dB  DET    offset    noise LSB  decoded  CRC error  aborted  missed  frequency error  angle error")
    with multiprocessing.Pool(arguments.jobs) as pool:
        for index, (snr, threshold, offset) in enumerate(CONDITIONS):
            for noise in arguments.noise:
                tasks = [(1_000_000 * (index + 1) + k, snr, threshold, offset, noise) for k in range(arguments.bursts)]
                results = pool.map(burst_outcome, tasks, chunksize=25)
                kinds = ("decoded", "error", "aborted", "missed")
                counts = {kind: sum(r[0] == kind for r in results) for kind in kinds}
                frequency = max(r[1] for r in results)
                angle = max(r[2] for r in results)
                where = "232 kHz" if offset is None else f"{offset / 1e3:.0f} kHz"
                print(f"{snr:6.0f}  0x80{threshold:x}  {where:>8s}  {noise:9g}  {counts['decoded']:7d}  "
                      f"{counts['error']:9d}  {counts['aborted']:7d}  {counts['missed']:6d}  {frequency:11d} LSB  "
                      f"{angle:7d} LSB")

        print(f"frequency estimate over {gen_cases.ALIGNMENTS} alignments, {arguments.spread_bursts} bursts per SNR")
        for index, snr in enumerate(SPREAD_SNRS):
            for noise in arguments.noise:
                tasks = [(50_000_000 + 1_000_000 * index + k, snr, noise) for k in range(arguments.spread_bursts)]
                spreads = [s for s in pool.map(burst_spread, tasks) if s is not None]
                print(f"{snr:4.0f} dB, noise {noise:g} LSB: largest spread {max(spreads)} LSB over "
                      f"{len(spreads)} detected bursts")


if __name__ == "__main__":
    main()
