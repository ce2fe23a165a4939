import argparse
import collections
import multiprocessing
import os
import pathlib
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import check_model
import rsu_model as model

TAP_COUNTS = (12, 24)
SNRS = (5.0, 9.0, 14.0, 20.0, 30.0)
OFFSETS = (-361e3, -232e3, 0.0, 232e3, 361e3)
NOISE_LEVELS = (8.0, 42.0)
TONE_LEVELS = (30, 45, 60, 100, 200, 300, 350, 400, 511)
TONE_NOISE = 8.0
TONE_SPAN = 8.0e6
# FSK tones within 361 kHz of the carrier
SPECIFIED_OFFSET_LOW = model.TONE - 361e3
SPECIFIED_OFFSET_HIGH = model.TONE + 361e3


def rest_of_test(acquisition, block_re, block_im, energy):
    """blocks that pass every condition but the turn balance"""
    magnitude = model.approximate_magnitude(block_re, block_im)
    return ((16 * magnitude >= acquisition.threshold * energy) & (energy >= model.ACQ_FLOOR)
            & (block_re < 0) & (np.abs(block_im) <= 2 * -block_re))


def pair_ratio(turn, power):
    pair_turn = turn.copy()
    pair_turn[1:] += turn[:-1]
    pair_power = power.copy()
    pair_power[1:] += power[:-1]
    return np.abs(pair_turn) / np.maximum(pair_power, 1)


def region(offset):
    """where the front end puts a tone at the IF + offset: its alias in the output band"""
    alias = (offset + model.OUTPUT_RATE / 2) % model.OUTPUT_RATE - model.OUTPUT_RATE / 2
    if not SPECIFIED_OFFSET_LOW <= abs(alias) <= SPECIFIED_OFFSET_HIGH:
        return "elsewhere"
    return "in band, near an FSK tone" if alias == offset else "folded, near an FSK tone"


# largest pair ratio in the preamble's blocks after its first, where the rest of the test passes

def preamble_run(task):
    seed, taps, snr, offset, noise = task
    generator = np.random.default_rng(seed)
    payload = [int(v) for v in generator.integers(0, 256, 8)]
    angles = tuple(float(a) for a in generator.uniform(-np.pi, np.pi, 3))
    adc, lead = check_model.burst_adc(model.frame_bits(payload), offset, snr, angles=angles, seed=seed, noise=noise)
    first_adc = int(generator.integers(0, model.DECIMATION))
    start = int(generator.integers(0, model.BLOCK_SAMPLES))
    elements = check_model.tone_elements(adc, taps, first_adc)
    acquisition = model.Acquisition(elements, threshold=8 if snr >= 12.0 else 6)
    block_re, block_im, energy, turn, power = acquisition.block_sums(start)
    rest = rest_of_test(acquisition, block_re, block_im, energy)
    invalid = 5 + taps
    first_block = (lead // model.DECIMATION - invalid - start) // model.BLOCK_SAMPLES + 2
    span = slice(first_block, first_block + model.PREAMBLE_BITS * 8 // model.BLOCK_SAMPLES - 2)
    ratio = pair_ratio(turn, power)[span][rest[span]]
    return taps, snr, offset, noise, float(ratio.max()) if ratio.size else 0.0


# a steady tone alone: blocks that pass the rest of the test, blocks that pass it all, declarations

def tone_run(task):
    taps, offset, amplitude, milliseconds = task
    generator = np.random.default_rng(int(abs(offset)) // 1000 + amplitude + taps)
    length = int(milliseconds * 1e-3 * model.ADC_RATE)
    t = np.arange(length)
    tone = amplitude * np.cos(2 * np.pi * (model.ADC_RATE / 4 + offset) * t / model.ADC_RATE + 0.3)
    adc = [model.quantize_adc(tone + generator.normal(0.0, TONE_NOISE, length)) for _ in range(model.ELEMENTS)]
    elements = check_model.tone_elements(adc, taps, 0)
    acquisition = model.Acquisition(elements)
    block_re, block_im, energy, turn, power = acquisition.block_sums(0)
    rest = rest_of_test(acquisition, block_re, block_im, energy)
    coherent = acquisition.coherent(0)
    declarations = acquisition.declarations()
    ratio = pair_ratio(turn, power)[rest]
    return taps, offset, amplitude, float(rest.mean()), float(coherent.mean()), declarations, \
        float(ratio.min()) if ratio.size else 1.0


def main():
    parser = argparse.ArgumentParser(description="turn balance of the block test on preambles and steady tones")
    parser.add_argument("--bursts", type=int, default=20, help="bursts per condition")
    parser.add_argument("--milliseconds", type=float, default=4.0, help="tone per frequency and level")
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()

    tasks = []
    for taps in TAP_COUNTS:
        for snr in SNRS:
            for offset in OFFSETS:
                for noise in NOISE_LEVELS:
                    for number in range(arguments.bursts):
                        tasks.append((len(tasks) + 1, taps, snr, offset, noise))
    with multiprocessing.Pool(arguments.jobs) as pool:
        worst = collections.defaultdict(float)
        for taps, snr, offset, noise, ratio in pool.map(preamble_run, tasks, chunksize=10):
            worst[(taps, snr)] = max(worst[(taps, snr)], ratio)
        print(f"preamble after its first block, {arguments.bursts} bursts per condition, offsets "
              f"{', '.join(f'{o / 1e3:+.0f}' for o in OFFSETS)} kHz, noise {', '.join(f'{n:g}' for n in NOISE_LEVELS)} LSB")
        print("taps  SNR dB  largest |Wb + Wb-1| / (Pb + Pb-1)")
        for (taps, snr), ratio in sorted(worst.items()):
            print(f"{taps:4d}  {snr:6.0f}  {ratio:.3f}")
        print(f"largest over all: {max(worst.values()):.3f}, limit 0.5")

        offsets = np.round(np.arange(-TONE_SPAN, TONE_SPAN + 1, 50e3))
        tasks = [(taps, float(offset), amplitude, arguments.milliseconds)
                 for taps in TAP_COUNTS for offset in offsets for amplitude in TONE_LEVELS]
        results = pool.map(tone_run, tasks, chunksize=4)
        print(f"steady tone alone over {TONE_NOISE:g} LSB of noise, {arguments.milliseconds:g} ms each, IF - {TONE_SPAN / 1e6:g} to "
              f"+ {TONE_SPAN / 1e6:g} MHz in 50 kHz steps, {', '.join(str(a) for a in TONE_LEVELS)} LSB")
        print("taps  region                       tones  passing the rest  largest share: rest  whole test  "
              "declarations")
        regions = collections.defaultdict(list)
        for result in results:
            regions[(result[0], region(result[1]))].append(result)
        for (taps, name), group in sorted(regions.items()):
            print(f"{taps:4d}  {name:27s}  {len(group):5d}  {sum(r[3] > 0 for r in group):16d}  "
                  f"{100 * max(r[3] for r in group):18.1f}%  {100 * max(r[4] for r in group):9.2f}%  "
                  f"{sum(r[5] for r in group):12d}")
        worst = max(results, key=lambda r: r[4])
        print(f"largest share of blocks passing the whole test: {100 * worst[4]:.2f}% ({worst[0]} taps, IF "
              f"{worst[1] / 1e6:+.2f} MHz, {worst[2]} LSB); declarations in all: {sum(r[5] for r in results)}")


if __name__ == "__main__":
    main()
