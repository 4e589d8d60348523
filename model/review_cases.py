#!/usr/bin/env python3
"""Model runs behind design review findings 2 and 3, with their figures and bounds.

Run from the repository root as `python3 model/review_cases.py [MU SMOOTH]`. The exit status is 1
when a figure misses its bound.
"""

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hank_model as model
from make_cases import Target, random_targets, scene_chirp

NOISE_SIGMA = 3000
GAIN_BOUND_DB = 1.0
COHERENT_BOUND_DB = 0.7


def coefficient_gain_db(table):
    """Mean power gain of the 2x2 rotation over all bins (identity is 0 dB)."""
    total = 0.0
    for entry in table:
        total += sum(part * part for part in model.entry_coefficients(entry)) / (2 << 28)
    return 10.0 * math.log10(total / len(table))


def rotated(entry, beat):
    w = [part / 16384.0 for part in model.entry_coefficients(entry)]
    x = complex(beat[0], beat[1]) / 32768.0
    y = complex(beat[2], beat[3]) / 32768.0
    w_xx, w_xy, w_yx, w_yy = (complex(w[k], w[k + 1]) for k in range(0, 8, 2))
    return w_xx * x + w_xy * y, w_yx * x + w_yy * y


def combining_loss_db(link, chirps, chirp_index, bin_index):
    """Combined output against the coherent sum a_x |z_x| + a_y |z_y| of the same coefficients."""
    entry = link.tables[chirp_index][bin_index]
    z_x, z_y = rotated(entry, chirps[chirp_index].beats[bin_index])
    weight_x, weight_y = link.spectrum_weights[chirp_index]
    coherent = (weight_x * abs(z_x) + weight_y * abs(z_y)) / 32768.0
    out = link.spectra[chirp_index][bin_index]
    combined = abs(complex(out[0], out[1])) / 32768.0
    return 20.0 * math.log10(max(combined, 1e-12) / coherent)


def run_link(chirps):
    link = model.LinkModel()
    link.run(chirps, keep_tables=True)
    return link


def verdict(passed):
    return "PASS" if passed else "FAIL"


# Finding 2: coefficient gain

def gain_case(step_shift, smooth_shift, chirp_count, seed=21):
    rng = random.Random(seed)
    targets = random_targets(rng, 4)
    chirps = [model.Chirp(scene_chirp(rng, targets, NOISE_SIGMA), step_shift, smooth_shift)
              for _ in range(chirp_count)]
    link = run_link(chirps)
    return [coefficient_gain_db(table) for table in link.tables]


def report_gain(step_shift, smooth_shift):
    # A step shift of 0 reaches the settled gain within a few hundred chirps, while the
    # default barely moves in that time, so the settled value is taken from the fast run.
    fast = gain_case(0, smooth_shift, 300)
    settled = sum(fast[-20:]) / 20
    default = gain_case(step_shift, smooth_shift, 40)
    print(f"finding 2: coefficient gain, noise sigma {NOISE_SIGMA} LSB, 4 targets")
    print(f"  settled gain (mu 0, s {smooth_shift}, mean of chirps 280-299): {settled:.3f} dB")
    results = []
    for label, gains in ((f"mu 0, s {smooth_shift}, 300 chirps", fast),
                         (f"mu {step_shift}, s {smooth_shift}, 40 chirps", default)):
        deviation = max(abs(gain - settled) for gain in gains)
        passed = deviation <= GAIN_BOUND_DB
        results.append(passed)
        print(f"  {label}: gain {gains[0]:.3f} to {gains[-1]:.3f} dB, "
              f"largest deviation {deviation:.3f} dB (bound {GAIN_BOUND_DB} dB) {verdict(passed)}")
    return all(results)


# Finding 3: linear polarization angles

def loss_figures(link, chirps, bins, first_chirp):
    figures = {}
    for bin_index in bins:
        losses = [combining_loss_db(link, chirps, n, bin_index)
                  for n in range(first_chirp, len(chirps))]
        power = sum(10 ** (loss / 10) for loss in losses) / len(losses)
        figures[bin_index] = (10 * math.log10(power), min(losses))
    return figures


def report_angles(step_shift, smooth_shift, chirp_count=30, settle=20):
    rng = random.Random(31)
    targets = []
    for step in range(13):
        targets.append(Target(16 + 32 * step, 16000, math.radians(15 * step), 0.0))
        targets.append(Target(32 + 32 * step, 16000, math.radians(15 * step + 90), 0.0))
    chirps = [model.Chirp(scene_chirp(rng, targets, NOISE_SIGMA), step_shift, smooth_shift)
              for _ in range(chirp_count)]
    link = run_link(chirps)
    figures = loss_figures(link, chirps, [target.bin_index for target in targets], settle)
    print(f"finding 3: linear polarization angles, mu {step_shift}, s {smooth_shift}, "
          f"amplitude 16000, noise sigma {NOISE_SIGMA}, chirps {settle}-{chirp_count - 1}")
    print("  angle  bin  mean loss dB  worst chirp dB   partner bin  mean loss dB  worst chirp dB")
    worst = 0.0
    for step in range(13):
        first = targets[2 * step]
        second = targets[2 * step + 1]
        mean_first, worst_first = figures[first.bin_index]
        mean_second, worst_second = figures[second.bin_index]
        worst = min(worst, worst_first, worst_second)
        print(f"  {15 * step:5d}  {first.bin_index:3d}  {mean_first:12.3f}  {worst_first:14.3f}"
              f"   {second.bin_index:11d}  {mean_second:12.3f}  {worst_second:14.3f}")
    worst_mean = min(value[0] for value in figures.values())
    passed = -worst_mean <= COHERENT_BOUND_DB
    print(f"  worst single chirp {-worst:.3f} dB")
    print(f"  worst mean loss {-worst_mean:.3f} dB (bound {COHERENT_BOUND_DB} dB) {verdict(passed)}")
    return passed


# Finding 3: opposite polarizations in one chirp

def report_opposite(step_shift, smooth_shift, chirp_count=30, settle=20):
    rng = random.Random(41)
    targets = [Target(100, 16000, math.radians(45), 0.0),
               Target(300, 16000, math.radians(-45), 0.0)]
    chirps = [model.Chirp(scene_chirp(rng, targets, NOISE_SIGMA), step_shift, smooth_shift)
              for _ in range(chirp_count)]
    link = run_link(chirps)
    figures = loss_figures(link, chirps, [100, 300], settle)
    noise = []
    for spectrum in link.spectra[settle:]:
        noise += [out[0] ** 2 + out[1] ** 2 for index, out in enumerate(spectrum)
                  if index not in (100, 300)]
    noise_power = sum(noise) / len(noise)
    print(f"finding 3: +45 and -45 degree targets in one chirp, mu {step_shift}, s {smooth_shift}")
    passed = True
    for bin_index, label in ((100, "+45"), (300, "-45")):
        power = sum(link.spectra[n][bin_index][0] ** 2 + link.spectra[n][bin_index][1] ** 2
                    for n in range(settle, chirp_count)) / (chirp_count - settle)
        mean_loss, worst_loss = figures[bin_index]
        above = 10 * math.log10(power / noise_power)
        ok = -mean_loss <= COHERENT_BOUND_DB
        passed = passed and ok
        print(f"  {label} at bin {bin_index}: {above:.2f} dB over the output noise, "
              f"worst chirp {-worst_loss:.3f} dB, mean loss {-mean_loss:.3f} dB "
              f"(bound {COHERENT_BOUND_DB} dB) {verdict(ok)}")
    return passed


# Target-to-noise ratio

def report_target_to_noise(step_shift, smooth_shift, chirp_count=60, settle=30):
    rng = random.Random(51)
    target = Target(200, 20000, math.radians(30), 1.2)
    chirps = [model.Chirp(scene_chirp(rng, [target], NOISE_SIGMA), step_shift, smooth_shift)
              for _ in range(chirp_count)]
    link = run_link(chirps)
    noise_bins = [index for index in range(model.BINS) if abs(index - target.bin_index) > 3]

    def ratio_db(value):
        target_power = sum(value(n, target.bin_index) for n in range(settle, chirp_count))
        noise_power = sum(value(n, index) for n in range(settle, chirp_count) for index in noise_bins)
        return 10 * math.log10(target_power / (noise_power / len(noise_bins)))

    def input_power(n, index):
        return model.sum_of_squares(chirps[n].beats[index])

    def output_power(n, index):
        out = link.spectra[n][index]
        return out[0] ** 2 + out[1] ** 2

    def incoherent_power(n, index):
        z_x, z_y = rotated(link.tables[n][index], chirps[n].beats[index])
        weight_x, weight_y = link.spectrum_weights[n]
        return weight_x ** 2 * abs(z_x) ** 2 + weight_y ** 2 * abs(z_y) ** 2

    def noise_mean(value):
        return sum(value(n, index) for n in range(settle, chirp_count)
                   for index in noise_bins) / ((chirp_count - settle) * len(noise_bins))

    ratio_in = ratio_db(input_power)
    ratio_out = ratio_db(output_power)
    noise_rise = 10 * math.log10(noise_mean(output_power) / noise_mean(incoherent_power))
    passed = ratio_out >= ratio_in
    print(f"target to noise, one target of amplitude 20000, mu {step_shift}, s {smooth_shift}, "
          f"chirps {settle}-{chirp_count - 1}")
    print(f"  input {ratio_in:.2f} dB (x and y together), matched combining would give "
          f"{ratio_in + 10 * math.log10(2):.2f} dB")
    print(f"  output {ratio_out:.2f} dB, change {ratio_out - ratio_in:+.2f} dB "
          f"(bound: not below the input) {verdict(passed)}")
    print(f"  output noise is {noise_rise:.2f} dB above the sum of the two weighted rows' noise")
    return passed


def main(argv):
    step_shift = int(argv[1]) if len(argv) > 1 else 4
    smooth_shift = int(argv[2]) if len(argv) > 2 else 2
    results = [
        report_gain(step_shift, smooth_shift),
        report_angles(step_shift, smooth_shift),
        report_opposite(step_shift, smooth_shift),
        report_target_to_noise(step_shift, smooth_shift),
    ]
    print("review cases:", verdict(all(results)))
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
