"""Unit tests of the reference model and a check that the committed vectors are current."""

import os
import random
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import hank_model as model
import make_cases

EDGE_VALUES = [-32768, -32767, -16385, -16384, -2, -1, 0, 1, 2, 16383, 16384, 32766, 32767]


# Saturation

def test_sat16_and_negsat():
    assert model.sat16(40000) == 32767
    assert model.sat16(-40000) == -32768
    assert model.sat16(-32768) == -32768
    assert model.negsat(-32768) == 32767
    assert model.negsat(32767) == -32767
    assert model.negsat(0) == 0


def test_quadrant_turn_saturates_full_scale():
    assert model.turn(-32768, -32768, 0) == (-32768, -32768)
    assert model.turn(-32768, -32768, 1) == (32767, -32768)
    assert model.turn(-32768, -32768, 2) == (32767, 32767)
    assert model.turn(-32768, -32768, 3) == (-32768, 32767)
    assert model.turn(100, -200, 1) == (200, 100)
    assert model.turn(100, -200, 3) == (-200, -100)


def test_apply_rounds_half_up_and_saturates():
    assert model.round_product_sum((1 << 13) - 1) == 0
    assert model.round_product_sum(1 << 13) == 1
    assert model.round_product_sum(-(1 << 13)) == 0
    assert model.round_product_sum(-(1 << 13) - 1) == -1
    prior = (32767, 0, 32767, 0, -32768, 0, -32768, 0)
    z_x, z_y = model.apply_rotation(prior, (32767, 32767, 32767, 32767))
    assert z_x == (32767, 32767)
    assert z_y == (-32768, -32768)
    z_x, z_y = model.apply_rotation(model.IDENTITY_ENTRY, (-32768, 5, 7, -32768))
    assert z_x == (-32768, 5)
    assert z_y == (7, -32768)


def test_error_clamps_both_ways():
    assert model.modulus_error((-32768, -32768), 0) == 32767
    assert model.modulus_error((0, 0), 65535) == -32768
    assert model.modulus_error((16384, 0), 8192) == 0


def test_update_floors_and_saturates():
    # A product of -1 still moves the coefficient by one LSB because the shift floors
    assert model.update_part(0, 0, -1, 0, 1, 1, 0) == (1, 0)
    assert model.update_part(0, 0, 0, -1, 1, -1, 0) == (0, 1)
    assert model.update_part(0, 0, 1, 0, 1, 1, 0) == (0, 1)
    assert model.update_part(32767, -32768, -(1 << 40), 1 << 40, 1, -1, 0) == (32767, -32768)
    assert model.update_part(1000, 0, 1 << 20, 0, 5, 0, 4) == (999, 1)


# Radius and weights

def test_radius_saturates():
    assert model.bin_radius((-32768, -32768, -32768, -32768)) == 65535
    assert model.bin_radius((32767, 32767, 32767, 32767)) == 65532
    assert model.bin_radius((256, 0, 0, 0)) == 1
    assert model.bin_radius((255, 0, 0, 0)) == 0


def test_weights_of_zero_and_one_sided_noise():
    assert model.chirp_weights(0, 0) == (0x4000, 0x4000)
    assert model.chirp_weights(0, 5) == (0x7FFF, 0)
    assert model.chirp_weights(5, 0) == (0, 0x7FFF)
    assert model.chirp_weights(1, 1) == (0x4000, 0x4000)
    assert model.chirp_weights(1, 2) == (21845, 10923)


def test_statistics_with_empty_window():
    statistics = model.ChirpStatistics(100, 99)
    for index in range(model.BINS):
        statistics.add(index, (1000, 0, 0, 1000))
    statistics.add(100, (0, 0, 0, 3000))
    assert statistics.noise_x == statistics.noise_y == 0
    result = statistics.results((0, 0))
    assert result["noise_x"] == 0
    assert result["noise_y"] == 0
    assert (result["weight_x"], result["weight_y"]) == (0x4000, 0x4000)
    assert result["radius"] == (512 * 2 * 1000 * 1000 + 3000 * 3000) >> 25


def test_chirp_radius_saturates():
    statistics = model.ChirpStatistics(448, 511)
    for index in range(model.BINS):
        statistics.add(index, (-32768, -32768, -32768, -32768))
    assert statistics.results((0, 0))["radius"] == 0xFFFF


# Quadrant

def test_quadrant_ties_go_to_the_real_axis():
    assert model.quadrant(5, 5) == 0
    assert model.quadrant(5, -5) == 0
    assert model.quadrant(-5, 5) == 2
    assert model.quadrant(-5, -5) == 2
    assert model.quadrant(0, 0) == 0
    assert model.quadrant(3, 4) == 1
    assert model.quadrant(3, -4) == 3
    assert model.quadrant(0, -1) == 3


def test_quadrant_bits_live_in_w_yx_bit_zero():
    coefficients = (1, 2, 3, 4, -1, 33, 7, 8)
    for code in range(4):
        entry = model.with_quadrant(coefficients, code)
        assert model.entry_quadrant(entry) == code
        assert model.entry_coefficients(entry) == (1, 2, 3, 4, -2, 32, 7, 8)
        assert model.unpack_entry(model.pack_entry(entry)) == entry


# Smoothing

def test_smoothing_identity_of_the_three_input_sum():
    rng = random.Random(1)
    pairs = [(own, neighbor) for own in EDGE_VALUES for neighbor in EDGE_VALUES]
    pairs += [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(3000)]
    for shift in range(16):
        for own, neighbor in pairs:
            assert model.smooth_three_input(own, neighbor, shift) == model.smooth(own, neighbor, shift)


def test_smoothing_needs_the_borrow():
    assert model.smooth(1, 0, 1) == 0
    assert model.smooth_three_input(1, 0, 1) == 0
    assert 1 + (0 >> 1) - (1 >> 1) == 1


# Combining

def test_quadrant_keeps_an_antiphase_target():
    entry = model.with_quadrant(model.IDENTITY_ENTRY, 2)
    beat = (1000, 0, -1000, 0)
    assert model.combine_bin(entry, beat, 0x4000, 0x4000) == (1000, 0)
    assert model.combine_bin(model.IDENTITY_ENTRY, beat, 0x4000, 0x4000) == (0, 0)


# Chirp sequence

def noise_chirps(count, seed, sigma=3000):
    rng = random.Random(seed)
    chirps = []
    for _ in range(count):
        beats = [tuple(int(rng.gauss(0, sigma)) for _ in range(4)) for _ in range(model.BINS)]
        chirps.append(model.Chirp(beats))
    return chirps


def test_first_three_bins_use_their_own_entry():
    channel = model.Channel()
    beats = [(20000, 0, 0, 0)] * 4
    channel.run_chirp(beats, [0] * 4, model.Parameters())
    expected, _ = model.adapt_bin(model.IDENTITY_ENTRY, None, beats[0], 0, 4, 2)
    assert channel.table[0] == channel.table[1] == channel.table[2] == expected
    neighbor = model.entry_coefficients(expected)
    fourth, _ = model.adapt_bin(model.IDENTITY_ENTRY, neighbor, beats[3], 0, 4, 2)
    assert channel.table[3] == fourth


def test_weights_apply_two_chirps_later_and_flush_takes_the_last():
    chirps = noise_chirps(5, 2)
    chirps[0].beats[448:] = [(3000, 0, 1000, 0)] * 64
    link = model.LinkModel()
    spectra = link.run(chirps)
    weights = [(result["weight_x"], result["weight_y"]) for result in link.results]
    assert len(spectra) == 5
    assert link.spectrum_weights[0] == (0x4000, 0x4000)
    assert link.spectrum_weights[1:4] == weights[0:3]
    assert link.spectrum_weights[4] == weights[4]


def test_dropped_chirp_gives_no_statistics():
    chirps = noise_chirps(4, 3)
    chirps[1] = model.Chirp(chirps[1].beats, kept=False, taken=40)
    link = model.LinkModel()
    spectra = link.run(chirps, keep_tables=True)
    assert link.dropped == 1
    assert len(link.results) == 3
    assert [len(spectrum) for spectrum in spectra] == [512, 512, 512]

    # Pass 1 of the dropped chirp still writes the bins it took
    assert link.tables[1][:40] != link.tables[0][:40]
    assert link.tables[1][40:] == link.tables[0][40:]

    # Chirp 0 finishes by a flush that keeps the dropped chirp's weights
    for index in range(model.BINS):
        expected = model.combine_bin(link.tables[0][index], chirps[0].beats[index], 0x4000, 0x4000)
        assert spectra[0][index] == expected

    # Chirp 2 follows the drop with nothing beside it, and chirp 3 combines it
    assert link.spectrum_weights[1] == (link.results[0]["weight_x"], link.results[0]["weight_y"])


def test_chirp_after_a_runt_starts_from_its_entries():
    chirps = noise_chirps(2, 4)
    for length in range(1, 5):
        runt = model.Chirp(chirps[0].beats[:length], kept=False)
        link = model.LinkModel()
        spectra = link.run([runt, chirps[1]], keep_tables=True)
        assert link.dropped == 1
        assert len(spectra) == 1
        assert link.tables[0][length:] == [model.IDENTITY_ENTRY] * (model.BINS - length)
        for index in range(length):
            assert link.tables[0][index] != model.IDENTITY_ENTRY
            beat = chirps[1].beats[index]
            neighbor = None
            if index >= model.NEIGHBOR_DISTANCE:
                neighbor = model.entry_coefficients(link.tables[1][index - model.NEIGHBOR_DISTANCE])
            expected, _ = model.adapt_bin(model.entry_coefficients(link.tables[0][index]), neighbor, beat,
                                          model.bin_radius(beat), 4, 2)
            assert link.tables[1][index] == expected


def test_runt_case_files():
    files = make_cases.case_files("runts")
    for link in range(4):
        length = link + 1
        words = [int(line, 16) for line in files[f"in{link}.hex"].split()]
        ends = [index for index, word in enumerate(words) if word >> 64]
        assert ends == [511, 1023, 1023 + length, 1535 + length]
        assert len(words) == 1536 + length
        assert len(files[f"out{link}.hex"].split()) == 2 * model.BINS
        chirps = [int(line, 16) for line in files[f"regs{link}.hex"].split()][6::7]
        assert chirps == [0x0001_0001, 0x0002_0002]


def test_spectra_leave_in_completion_order():
    completions = [(900, 2, 0), (900, 1, 0), (400, 3, 0), (1300, 0, 1)]
    assert model.spectrum_order(completions) == [(400, 3, 0), (900, 1, 0), (900, 2, 0), (1300, 0, 1)]


# Vectors

@pytest.mark.parametrize("name", sorted(make_cases.CASES))
def test_committed_vectors_are_current(name):
    folder = os.path.join(ROOT, "tests", "cases", name)
    expected = make_cases.case_files(name)
    committed = sorted(entry for entry in os.listdir(folder) if entry.endswith(".hex"))
    assert committed == sorted(expected)
    for filename, text in expected.items():
        with open(os.path.join(folder, filename)) as handle:
            assert handle.read() == text, f"{name}/{filename} is stale"
