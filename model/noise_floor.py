import argparse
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

TAPS = gen_cases.fir_taps()
HALF = gen_coef.compensation(TAPS)
INVALID = 5 + TAPS
LEVELS = (2, 3, 4, 5, 6, 8, 10, 12, 16, 20, 25, 32, 42, 60, 100)


# noise alone at the ADC: share of coherent blocks and declarations

def noise_run(task):
    sigma, same, threshold, samples = task
    generator = np.random.default_rng(1000 * sigma + same)
    noise = [generator.normal(0.0, sigma, samples) for _ in range(1 if same else model.ELEMENTS)]
    if same:
        noise = noise * model.ELEMENTS
    elements = []
    for samples_of_element in noise:
        i, q = model.fe_run(model.quantize_adc(samples_of_element), HALF, 0)
        elements.append((i[INVALID:], q[INVALID:]))
    acquisition = model.Acquisition(elements, threshold=threshold)
    coherent = acquisition.coherent(0)
    declarations = acquisition.declarations()
    return sigma, same, threshold, float(coherent.mean()), declarations


def main():
    parser = argparse.ArgumentParser(description="block test and declarations of the model on noise alone")
    parser.add_argument("--milliseconds", type=float, default=125.0, help="noise per level")
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()
    samples = int(arguments.milliseconds * 1e-3 * model.ADC_RATE)

    print(f"FIR_TAPS {TAPS}, {arguments.milliseconds:g} ms of noise per level, energy floor {model.ACQ_FLOOR}")
    print("noise LSB  elements     DET.threshold  coherent blocks  declarations")
    tasks = [(sigma, same, threshold, samples)
             for same in (0, 1) for threshold in (8, 6) for sigma in LEVELS]
    with multiprocessing.Pool(arguments.jobs) as pool:
        for sigma, same, threshold, share, declarations in pool.map(noise_run, tasks):
            kind = "identical" if same else "independent"
            print(f"{sigma:9d}  {kind:11s}  {threshold:13d}  {100 * share:14.1f}%  {declarations:12d}")


if __name__ == "__main__":
    main()
