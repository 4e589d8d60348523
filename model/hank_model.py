"""Bit-exact reference model of Hank-PDC (adaptation, combining, chirp statistics)."""

NEIGHBOR_DISTANCE = 3
BINS = 512
IDENTITY = 0x4000
WEIGHT_INIT = 0x4000
WEIGHT_MAX = 0x7FFF
RADIUS_MAX = 0xFFFF

# Coefficient part order, as in the SRAM word from bit 0 up
XX_RE, XX_IM, XY_RE, XY_IM, YX_RE, YX_IM, YY_RE, YY_IM = range(8)
IDENTITY_ENTRY = (IDENTITY, 0, 0, 0, 0, 0, IDENTITY, 0)


# Integer primitives

def sat16(value):
    return max(-32768, min(32767, value))


def negsat(value):
    return sat16(-value)


def sgn(value):
    return 1 if value >= 0 else -1


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# Beats and entries

def unpack_beat(word):
    return tuple(to_signed16(word >> (16 * k)) for k in range(4))


def pack_beat(x_re, x_im, y_re, y_im):
    word = 0
    for k, part in enumerate((x_re, x_im, y_re, y_im)):
        word |= to_unsigned(part, 16) << (16 * k)
    return word


def pack_entry(entry):
    word = 0
    for k, part in enumerate(entry):
        word |= to_unsigned(part, 16) << (16 * k)
    return word


def unpack_entry(word):
    return tuple(to_signed16(word >> (16 * k)) for k in range(8))


def entry_coefficients(entry):
    """Coefficients of a stored entry with the quadrant bits taken as 0."""
    parts = list(entry)
    parts[YX_RE] &= ~1
    parts[YX_IM] &= ~1
    return tuple(parts)


def entry_quadrant(entry):
    return (entry[YX_RE] & 1) | ((entry[YX_IM] & 1) << 1)


def with_quadrant(coefficients, quadrant):
    parts = list(coefficients)
    parts[YX_RE] = (parts[YX_RE] & ~1) | (quadrant & 1)
    parts[YX_IM] = (parts[YX_IM] & ~1) | ((quadrant >> 1) & 1)
    return tuple(parts)


# Top statistics multiplier

def sum_of_squares(beat):
    return sum(part * part for part in beat)


def bin_radius(beat):
    return min(sum_of_squares(beat) >> 16, RADIUS_MAX)


# Pass 1 steps

def smooth(own, neighbor, shift):
    return own + ((neighbor - own) >> shift)


def smooth_three_input(own, neighbor, shift):
    """The RTL form of the prior, which must equal smooth() for every input."""
    mask = (1 << shift) - 1
    borrow = 1 if (neighbor & mask) < (own & mask) else 0
    return own + (neighbor >> shift) - (own >> shift) - borrow


def smooth_entry(own, neighbor, shift):
    return tuple(smooth(w, f, shift) for w, f in zip(own, neighbor))


def round_product_sum(total):
    return sat16((total + (1 << 13)) >> 14)


def complex_mac(a_re, a_im, x_re, x_im, b_re, b_im, y_re, y_im):
    """a x + b y with Q2.14 coefficients and Q1.15 data, rounded to Q1.15."""
    total_re = a_re * x_re - a_im * x_im + b_re * y_re - b_im * y_im
    total_im = a_re * x_im + a_im * x_re + b_re * y_im + b_im * y_re
    return round_product_sum(total_re), round_product_sum(total_im)


def apply_rotation(prior, beat):
    x_re, x_im, y_re, y_im = beat
    z_x = complex_mac(prior[XX_RE], prior[XX_IM], x_re, x_im,
                      prior[XY_RE], prior[XY_IM], y_re, y_im)
    z_y = complex_mac(prior[YX_RE], prior[YX_IM], x_re, x_im,
                      prior[YY_RE], prior[YY_IM], y_re, y_im)
    return z_x, z_y


def modulus_error(z, radius):
    power = (z[0] * z[0] + z[1] * z[1]) >> 15
    return max(-32768, min(32767, power - radius))


def update_part(prior_re, prior_im, gradient_re, gradient_im, data_re, data_im, step_shift):
    s_re = sgn(data_re)
    s_im = sgn(data_im)
    u_re = gradient_re * s_re + gradient_im * s_im
    u_im = gradient_im * s_re - gradient_re * s_im
    return (sat16(prior_re - (u_re >> (16 + step_shift))),
            sat16(prior_im - (u_im >> (16 + step_shift))))


def update_entry(prior, beat, z_x, z_y, error_x, error_y, step_shift):
    x_re, x_im, y_re, y_im = beat
    g_x = (error_x * z_x[0], error_x * z_x[1])
    g_y = (error_y * z_y[0], error_y * z_y[1])
    result = []
    for row_base, gradient in ((XX_RE, g_x), (YX_RE, g_y)):
        for column, (data_re, data_im) in enumerate(((x_re, x_im), (y_re, y_im))):
            base = row_base + 2 * column
            result.extend(update_part(prior[base], prior[base + 1], gradient[0], gradient[1],
                                      data_re, data_im, step_shift))
    return tuple(result)


def phase_product(z_x, z_y):
    s_re = sgn(z_y[0])
    s_im = sgn(z_y[1])
    rho_re = z_x[0] * s_re + z_x[1] * s_im
    rho_im = z_x[1] * s_re - z_x[0] * s_im
    return rho_re, rho_im


def quadrant(rho_re, rho_im):
    if abs(rho_re) >= abs(rho_im):
        return 0 if rho_re >= 0 else 2
    return 1 if rho_im >= 0 else 3


def adapt_bin(own, neighbor, beat, radius, step_shift, smooth_shift):
    """Pass 1 of one bin. own and neighbor have the quadrant bits cleared, neighbor is None below bin 3."""
    prior = own if neighbor is None else smooth_entry(own, neighbor, smooth_shift)
    z_x, z_y = apply_rotation(prior, beat)
    error_x = modulus_error(z_x, radius)
    error_y = modulus_error(z_y, radius)
    updated = update_entry(prior, beat, z_x, z_y, error_x, error_y, step_shift)
    rho = phase_product(z_x, z_y)
    return with_quadrant(updated, quadrant(*rho)), rho


# Pass 2 steps

def turn(re, im, quadrant_code):
    if quadrant_code == 0:
        return re, im
    if quadrant_code == 1:
        return negsat(im), re
    if quadrant_code == 2:
        return negsat(re), negsat(im)
    return im, negsat(re)


def weight_pair(weight_x, weight_y, first, second):
    return sat16((weight_x * first + weight_y * second + (1 << 14)) >> 15)


def combine_bin(entry, beat, weight_x, weight_y):
    """Pass 2 of one bin from the stored entry (coefficients and quadrant) and the buffered beat."""
    w = entry_coefficients(entry)
    q = entry_quadrant(entry)
    qyx = turn(w[YX_RE], w[YX_IM], q)
    qyy = turn(w[YY_RE], w[YY_IM], q)
    c_x = (weight_pair(weight_x, weight_y, w[XX_RE], qyx[0]),
           weight_pair(weight_x, weight_y, w[XX_IM], qyx[1]))
    c_y = (weight_pair(weight_x, weight_y, w[XY_RE], qyy[0]),
           weight_pair(weight_x, weight_y, w[XY_IM], qyy[1]))
    x_re, x_im, y_re, y_im = beat
    return complex_mac(c_x[0], c_x[1], x_re, x_im, c_y[0], c_y[1], y_re, y_im)


def pack_output(out):
    return to_unsigned(out[0], 16) | (to_unsigned(out[1], 16) << 16)


# Divider results

def chirp_weights(sum_x, sum_y):
    total = sum_x + sum_y
    if total == 0:
        return WEIGHT_INIT, WEIGHT_INIT
    ratio = (sum_y << 15) // total
    return min(ratio, WEIGHT_MAX), min(0x8000 - ratio, WEIGHT_MAX)


class ChirpStatistics:
    """Sums of one chirp as the top takes them from the bins it sends."""

    def __init__(self, noise_first, noise_last):
        self.noise_first = noise_first
        self.noise_last = noise_last
        self.total = 0
        self.noise_x = 0
        self.noise_y = 0

    def add(self, bin_index, beat):
        x_re, x_im, y_re, y_im = beat
        power_x = x_re * x_re + x_im * x_im
        power_y = y_re * y_re + y_im * y_im
        self.total += power_x + power_y
        if self.noise_first <= bin_index <= self.noise_last:
            self.noise_x += power_x
            self.noise_y += power_y

    def results(self, rho):
        length = max(0, self.noise_last - self.noise_first + 1)
        floor_x = self.noise_x // length if length else 0
        floor_y = self.noise_y // length if length else 0
        weight_x, weight_y = chirp_weights(self.noise_x, self.noise_y)
        return {
            "radius": min(self.total >> 25, RADIUS_MAX),
            "noise_x": floor_x,
            "noise_y": floor_y,
            "weight_x": weight_x,
            "weight_y": weight_y,
            "rho_re": to_unsigned(rho[0], 32),
            "rho_im": to_unsigned(rho[1], 32),
        }


# Partition state across chirps

class Parameters:
    def __init__(self, weight_x=WEIGHT_INIT, weight_y=WEIGHT_INIT, step_shift=4, smooth_shift=2):
        self.weight_x = weight_x
        self.weight_y = weight_y
        self.step_shift = step_shift
        self.smooth_shift = smooth_shift


class Channel:
    """One hank_channel: coefficient table, buffered spectrum and the two passes."""

    def __init__(self):
        self.initialize()

    def initialize(self):
        self.table = [IDENTITY_ENTRY] * BINS
        self.buffered = None
        self.buffered_next = 0

    def run_chirp(self, beats, radii, parameters):
        """Pass 1 over the bins taken and pass 2 of the buffered chirp beside them.

        Returns the combined bins of the buffered chirp and the chirp's rho sum. The caller then
        calls keep_chirp() for a whole chirp or drop_chirp() for a dropped one.
        """
        combined = []
        rho_re = 0
        rho_im = 0
        for index, (beat, radius) in enumerate(zip(beats, radii)):
            entry = self.table[index]
            if self.buffered is not None:
                combined.append(combine_bin(entry, self.buffered[index], parameters.weight_x,
                                            parameters.weight_y))
            neighbor = None
            if index >= NEIGHBOR_DISTANCE:
                neighbor = entry_coefficients(self.table[index - NEIGHBOR_DISTANCE])
            written, rho = adapt_bin(entry_coefficients(entry), neighbor, beat, radius,
                                     parameters.step_shift, parameters.smooth_shift)
            self.table[index] = written
            rho_re += rho[0]
            rho_im += rho[1]
        if self.buffered is not None:
            self.buffered_next = len(beats)
        return combined, (to_signed32(rho_re), to_signed32(rho_im))

    def keep_chirp(self, beats):
        self.buffered = list(beats)
        self.buffered_next = 0

    def drop_chirp(self):
        self.buffered = None
        self.buffered_next = 0

    def flush(self, parameters):
        """Pass 2 alone over the bins of the buffered chirp that were not combined yet."""
        combined = []
        if self.buffered is not None:
            for index in range(self.buffered_next, BINS):
                combined.append(combine_bin(self.table[index], self.buffered[index],
                                            parameters.weight_x, parameters.weight_y))
        self.buffered = None
        self.buffered_next = 0
        return combined


def to_signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


# One link through the top and its channel

# The divisions of a chirp take up to about 410 cycles (12 divisions of about 34 cycles). A chirp
# dropped after this many bins has outlasted those of the chirp before it, so the flush of the
# buffered chirp latches that chirp's weights. An earlier drop flushes with the dropped chirp's
# own set. Benches should not drop a chirp between bins 96 and 128, where the divider's queue
# decides.
DIVISIONS_DONE_BINS = 128


class Chirp:
    """Input of one chirp on a link.

    kept is False for a dropped chirp, and taken is the number of its bins that reached pass 1
    (512 for a missing tlast, fewer for an early tlast or an ABORT).
    """

    def __init__(self, beats, step_shift=4, smooth_shift=2, kept=True, taken=None,
                 divisions_done=None):
        self.beats = [tuple(beat) for beat in beats]
        self.step_shift = step_shift
        self.smooth_shift = smooth_shift
        self.kept = kept
        self.taken = len(self.beats) if taken is None else taken
        if divisions_done is None:
            divisions_done = self.taken >= DIVISIONS_DONE_BINS
        self.divisions_done = divisions_done


class LinkModel:
    """Top and partition of one channel for a stream of chirps sent back to back.

    Chirp m latches the weights of the latest valid chirp at index m-2 or earlier, because the
    divisions of chirp m-1 finish only during chirp m. A FLUSH issued at least 2,000 cycles after
    the last beat latches the weights of the latest valid chirp.
    """

    def __init__(self, noise_first=448, noise_last=511):
        self.noise_first = noise_first
        self.noise_last = noise_last
        self.channel = Channel()
        self.results = []
        self.dropped = 0
        self.spectra = []
        self.spectrum_weights = []
        self.history = []
        self.tables = []

    def _weights_before(self, index):
        weights = (WEIGHT_INIT, WEIGHT_INIT)
        for chirp_index, result in self.history:
            if chirp_index <= index - 2:
                weights = (result["weight_x"], result["weight_y"])
        return weights

    def run(self, chirps, flush_at_end=True, keep_tables=False):
        self.channel.initialize()
        for index, chirp in enumerate(chirps):
            weight_x, weight_y = self._weights_before(index)
            parameters = Parameters(weight_x, weight_y, chirp.step_shift, chirp.smooth_shift)
            beats = chirp.beats[:chirp.taken]
            radii = [bin_radius(beat) for beat in beats]
            pending = self.channel.buffered is not None
            combined, rho = self.channel.run_chirp(beats, radii, parameters)
            if chirp.kept:
                statistics = ChirpStatistics(self.noise_first, self.noise_last)
                for bin_index, beat in enumerate(beats):
                    statistics.add(bin_index, beat)
                result = statistics.results(rho)
                self.history.append((index, result))
                self.results.append(result)
            else:
                self.dropped += 1
            if pending:
                if not chirp.kept and len(combined) < BINS:
                    flush_parameters = parameters
                    if chirp.divisions_done:
                        flush_parameters = Parameters(*self._weights_before(index + 1))
                    combined += self.channel.flush(flush_parameters)
                self.spectra.append(combined)
                self.spectrum_weights.append((parameters.weight_x, parameters.weight_y))
            if chirp.kept:
                self.channel.keep_chirp(beats)
            else:
                self.channel.drop_chirp()
            if keep_tables:
                self.tables.append(list(self.channel.table))
        if flush_at_end and self.channel.buffered is not None:
            weight_x, weight_y = self._weights_before(len(chirps) + 1)
            self.spectra.append(self.channel.flush(Parameters(weight_x, weight_y)))
            self.spectrum_weights.append((weight_x, weight_y))
        return self.spectra


def spectrum_order(completions):
    """Read-out order of the reorder for (cycle, channel, chirp) completions.

    Spectra leave in the order their last bin reached the reorder. Two that complete in one
    cycle leave lower channel first.
    """
    return sorted(completions, key=lambda item: (item[0], item[1]))
