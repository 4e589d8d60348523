#!/usr/bin/env python3
"""Writes the testbench vectors in tests/cases/ from the reference model.

Run from the repository root as `python3 model/make_cases.py` (the files are generated, never
edited by hand). Every link streams its chirps back to back at one bin per 4 cycles, and the
testbench combines the last chirp of a link with a FLUSH command that it issues at least
FLUSH_GAP (2,000) cycles after that link's last beat. By then the divisions of the last chirp
have finished, so the flush latches the weights of the last chirp itself and not those of the
chirp before it, which the expected output assumes.

config.hex holds these words, one a line:

  ====  ============  ===========================================================
  word  name          meaning
  ====  ============  ===========================================================
  0     CHIRPS        chirps sent on every enabled link
  1     ENABLE        CONTROL[3:0], the links and channels in use
  2     MU            ADAPT step shift for chirp 0
  3     SMOOTH        ADAPT smoothing shift for chirp 0
  4     NOISE_FIRST   NOISE_WINDOW first bin
  5     NOISE_LAST    NOISE_WINDOW last bin
  6     FLUSH_GAP     least cycles from a link's last beat to its FLUSH command
  7     ADAPT_WORDS   0, or CHIRPS when ADAPT changes every chirp
  8..   ADAPT         ADAPT register value of chirp k (word 8 + k)
  ====  ============  ===========================================================

When ADAPT_WORDS is not 0 the testbench writes the value of chirp k while chirp k-1 is in its
middle (after its bin 128 has been sent and before its bin 384), so the partition latches it at
chirp k's bin 0. Chirp 0's value is written before the channel is enabled.

Files per enabled link c: in{c}.hex ({tlast, tdata} as 17 hex digits), out{c}.hex (combined bins,
512 per valid chirp in chirp order), stat{c}.hex ({a_y, a_x} per valid chirp) and regs{c}.hex (per
valid chirp the values of CH_RADIUS, CH_NOISE_X, CH_NOISE_Y, CH_WEIGHTS, CH_RHO_RE, CH_RHO_IM and
CH_CHIRPS once that chirp's divisions have finished, with the chirps dropped before it in the upper
half of CH_CHIRPS).

A dropped chirp in a case is a runt: its beats end with an early tlast. A case may also give a link
a lead, beats sent ahead of the model's chirps that a core reset cuts off. In the runts case the
lead is chirp X but for its last beats, which the partition takes as a runt after the reset.
"""

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hank_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")
FLUSH_GAP = 2000
NOISE_SIGMA = 2500
NOISE_FIRST = 448
NOISE_LAST = 511


# Scene generation

class Target:
    def __init__(self, bin_index, amplitude, angle, ellipticity):
        self.bin_index = bin_index
        self.amplitude = amplitude
        self.angle = angle
        self.ellipticity = ellipticity

    def field(self, phase):
        x = self.amplitude * math.cos(self.angle) * complex(math.cos(phase), math.sin(phase))
        y_phase = phase + self.ellipticity
        y = self.amplitude * math.sin(self.angle) * complex(math.cos(y_phase), math.sin(y_phase))
        return x, y


def noise_beat(rng, sigma):
    return [int(round(rng.gauss(0.0, sigma))) for _ in range(4)]


def scene_chirp(rng, targets, sigma=NOISE_SIGMA):
    beats = [noise_beat(rng, sigma) for _ in range(model.BINS)]
    for target in targets:
        x, y = target.field(rng.uniform(0.0, 2.0 * math.pi))
        beat = beats[target.bin_index]
        beat[0] += round(x.real)
        beat[1] += round(x.imag)
        beat[2] += round(y.real)
        beat[3] += round(y.imag)
    return [tuple(model.sat16(part) for part in beat) for beat in beats]


def random_targets(rng, count):
    bins = rng.sample(range(8, NOISE_FIRST - 8), count)
    return [Target(bin_index, rng.uniform(6000, 20000), rng.uniform(0.0, math.pi),
                   rng.uniform(0.0, 2.0 * math.pi)) for bin_index in sorted(bins)]


def angle_targets(first_bin=16, spacing=16, amplitude=8000):
    """Linear polarization every 15 degrees, each with a partner of the opposite polarization."""
    targets = []
    for step in range(13):
        angle = math.radians(15 * step)
        bin_index = first_bin + 2 * spacing * step
        targets.append(Target(bin_index, amplitude, angle, 0.0))
        targets.append(Target(bin_index + spacing, amplitude, angle + math.pi / 2, 0.0))
    return targets


# Cases

def adapt_word(step_shift, smooth_shift):
    return (step_shift & 0xF) | ((smooth_shift & 0xF) << 8)


def case_workload():
    links = {}
    for link in range(4):
        rng = random.Random(1000 + link)
        targets = random_targets(rng, 4)
        links[link] = [model.Chirp(scene_chirp(rng, targets)) for _ in range(6)]
    return {"links": links, "adapt": None}


def case_one_channel():
    rng = random.Random(2000)
    targets = random_targets(rng, 4)
    return {"links": {0: [model.Chirp(scene_chirp(rng, targets)) for _ in range(6)]},
            "adapt": None}


def case_angles():
    rng = random.Random(3000)
    targets = angle_targets()
    return {"links": {1: [model.Chirp(scene_chirp(rng, targets)) for _ in range(8)]},
            "adapt": None}


def case_params():
    rng = random.Random(4000)
    targets = random_targets(rng, 4) + [Target(440, 30000, math.radians(60), 1.0)]
    settings = [(4, 2), (0, 1), (15, 15), (3, 0), (7, 3), (1, 5)]
    chirps = []
    for step_shift, smooth_shift in settings:
        beats = scene_chirp(rng, targets)

        # Full-scale bin so the radius and the apply saturate
        beats[441] = (-32768, -32768, -32768, -32768)
        chirps.append(model.Chirp(beats, step_shift, smooth_shift))
    return {"links": {2: chirps}, "adapt": settings}


def case_zero():
    rng = random.Random(5000)
    targets = random_targets(rng, 3)
    window = range(NOISE_FIRST, NOISE_LAST + 1)
    chirps = []
    for index in range(6):
        beats = scene_chirp(rng, targets)
        if index == 1:
            beats = [(0, 0, 0, 0)] * model.BINS
        if index == 2:
            for bin_index in window:
                beats[bin_index] = beats[bin_index][:2] + (0, 0)
        if index == 3:
            for bin_index in window:
                beats[bin_index] = (0, 0) + beats[bin_index][2:]
        chirps.append(model.Chirp(beats))
    return {"links": {3: chirps}, "adapt": None}


def case_runts():
    """Link c sends chirp X, Y, a runt of c + 1 beats and Z.

    The model starts from INIT at the last c + 1 beats of X, the runt that is left after a core
    reset, or sent on its own right after INIT. The second runt follows a flush of Y.
    """
    links = {}
    leads = {}
    for link in range(4):
        rng = random.Random(6000 + link)
        targets = random_targets(rng, 4)
        length = link + 1
        first, second, runt, third = (scene_chirp(rng, targets) for _ in range(4))
        leads[link] = first[:-length]
        links[link] = [model.Chirp(first[-length:], kept=False),
                       model.Chirp(second),
                       model.Chirp(runt[:length], kept=False),
                       model.Chirp(third)]
    return {"links": links, "leads": leads, "adapt": None}


CASES = {
    "workload": case_workload,
    "one_channel": case_one_channel,
    "angles": case_angles,
    "params": case_params,
    "zero": case_zero,
    "runts": case_runts,
}


# Files

def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def case_files(name):
    case = CASES[name]()
    links = case["links"]
    chirp_count = len(next(iter(links.values())))
    adapt = case["adapt"] or [(4, 2)] * chirp_count
    enable = sum(1 << link for link in links)
    config = [chirp_count, enable, adapt[0][0], adapt[0][1], NOISE_FIRST, NOISE_LAST, FLUSH_GAP]
    if case["adapt"]:
        config += [chirp_count] + [adapt_word(*setting) for setting in adapt]
    else:
        config += [0]

    files = {"config.hex": hex_lines(config, 8)}
    for link, chirps in sorted(links.items()):
        for chirp, (step_shift, smooth_shift) in zip(chirps, adapt):
            chirp.step_shift = step_shift
            chirp.smooth_shift = smooth_shift
        link_model = model.LinkModel(NOISE_FIRST, NOISE_LAST)
        spectra = link_model.run(chirps)

        beats = [model.pack_beat(*beat) for beat in case.get("leads", {}).get(link, [])]
        for chirp in chirps:
            for index, beat in enumerate(chirp.beats):
                last = 1 if index == len(chirp.beats) - 1 else 0
                beats.append((last << 64) | model.pack_beat(*beat))
        outputs = [model.pack_output(out) for spectrum in spectra for out in spectrum]
        weights = [(result["weight_y"] << 16) | result["weight_x"] for result in link_model.results]

        # CH_CHIRPS of each valid chirp: dropped chirps before it, valid chirps through it
        counts = []
        dropped = 0
        for chirp in chirps:
            if chirp.kept:
                counts.append(((dropped & 0xFFFF) << 16) | ((len(counts) + 1) & 0xFFFF))
            else:
                dropped += 1
        registers = []
        for count, result in zip(counts, link_model.results):
            registers += [result["radius"], result["noise_x"], result["noise_y"],
                          (result["weight_y"] << 16) | result["weight_x"],
                          result["rho_re"], result["rho_im"], count]

        files[f"in{link}.hex"] = hex_lines(beats, 17)
        files[f"out{link}.hex"] = hex_lines(outputs, 8)
        files[f"stat{link}.hex"] = hex_lines(weights, 8)
        files[f"regs{link}.hex"] = hex_lines(registers, 8)
    return files


def write_case(name, directory=CASES_DIR):
    folder = os.path.join(directory, name)
    os.makedirs(folder, exist_ok=True)
    for stale in os.listdir(folder):
        if stale.endswith(".hex"):
            os.remove(os.path.join(folder, stale))
    files = case_files(name)
    for filename, text in files.items():
        with open(os.path.join(folder, filename), "w") as handle:
            handle.write(text)
    return files


def main(argv):
    names = argv[1:] or list(CASES)
    for name in names:
        if name not in CASES:
            print(f"unknown case {name}", file=sys.stderr)
            return 1
        files = write_case(name)
        beats = sum(text.count("\n") for filename, text in files.items() if filename.startswith("in"))
        print(f"{name}: {beats} beats in {len(files)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
