# ============================================================================
# slss_receiver.py
# Derotator, lane samples, correlator lanes and peak detector
# ============================================================================

import numpy as np

import slss_filters as filters
import slss_sequences as sequences

NCO_W = 24
NCO_TABLE_BITS = 12
NCO_AMPLITUDE = 32767
LANE_SAMPLE_W = 4
LANE_RESULT_W = 13
SPSS_LENGTH = 128
SYMBOL_SPACING = 137
PAIR_DEPTH = 4
FREQ_SHIFT = 9
DEFAULT_THRESHOLD = 32


# ----------------------------------------------------------------------------
# Derotator
# ----------------------------------------------------------------------------
def nco_step(hz):
    return int(round(hz / sequences.LOW_RATE * (1 << NCO_W))) & ((1 << NCO_W) - 1)


def nco_table():
    angle = 2.0 * np.pi * np.arange(1 << NCO_TABLE_BITS) / (1 << NCO_TABLE_BITS)
    cos = np.round(NCO_AMPLITUDE * np.cos(angle)).astype(np.int64)
    sin = np.round(NCO_AMPLITUDE * np.sin(angle)).astype(np.int64)
    return cos, sin


def derotate(samples, indices, freq):
    """Rotate decimated samples by -2*pi*phase/2**24.

    freq is DEROT_FREQ as each sample leaves the decimator, one value or one
    per sample. The step is taken at index 0, where the phase restarts, and the
    phase then advances by that step for each sample. Samples before the first
    index 0 keep phase 0, as after reset.
    """
    mask = (1 << NCO_W) - 1
    indices = np.asarray(indices)
    freq = np.broadcast_to(np.asarray(freq, dtype=np.int64) & mask, indices.shape)
    order = np.arange(len(indices))
    last_zero = np.maximum.accumulate(np.where(indices == 0, order, -1))
    step = np.where(last_zero >= 0, freq[np.maximum(last_zero, 0)], 0)
    phase = ((order - last_zero) * step) & mask
    address = phase >> (NCO_W - NCO_TABLE_BITS)
    cos, sin = nco_table()
    c = cos[address]
    s = sin[address]
    x_i = samples.real.astype(np.int64)
    x_q = samples.imag.astype(np.int64)
    y_i = filters.saturate(filters.round_shift(x_i * c + x_q * s, 15), filters.SAMPLE_W)
    y_q = filters.saturate(filters.round_shift(x_q * c - x_i * s, 15), filters.SAMPLE_W)
    return y_i + 1j * y_q


# ----------------------------------------------------------------------------
# Lane samples and window energy
# ----------------------------------------------------------------------------
def lane_samples(samples, shift):
    i = filters.saturate(filters.round_shift(samples.real.astype(np.int64), shift), LANE_SAMPLE_W)
    q = filters.saturate(filters.round_shift(samples.imag.astype(np.int64), shift), LANE_SAMPLE_W)
    return i, q


def window_energy(lane_i, lane_q):
    power = lane_i * lane_i + lane_q * lane_q
    total = np.concatenate([[0], np.cumsum(power)])
    return total[SPSS_LENGTH:] - total[:-SPSS_LENGTH]


def window_shift_for(samples):
    """Software rule for WINDOW_SHIFT: about 3 steps RMS per component."""
    rms = np.sqrt(np.mean(samples.real ** 2 + samples.imag ** 2) / 2.0)
    return int(np.clip(np.round(np.log2(max(rms, 1.0) / 3.0)), 0, 15))


# ----------------------------------------------------------------------------
# Correlator lanes
# ----------------------------------------------------------------------------
def lane_results(lane_i, lane_q, reference):
    """corr[L] = sum_n x[L+n] * conj(ref[n]) for every full window.

    Computed with an FFT and rounded; the checks below make it exact.
    """
    taps = sequences.reference_taps(reference)
    x = lane_i + 1j * lane_q
    size = 1 << int(np.ceil(np.log2(len(x) + SPSS_LENGTH)))
    spectrum = np.fft.fft(x, size) * np.conj(np.fft.fft(taps, size))
    full = np.fft.ifft(spectrum)[: len(x) - SPSS_LENGTH + 1]
    c_i = np.rint(full.real)
    c_q = np.rint(full.imag)
    assert np.max(np.abs(full.real - c_i)) < 0.25 and np.max(np.abs(full.imag - c_q)) < 0.25
    c_i = c_i.astype(np.int64)
    c_q = c_q.astype(np.int64)
    limit = 1 << (LANE_RESULT_W - 1)
    assert np.all(np.abs(c_i) < limit) and np.all(np.abs(c_q) < limit)
    return c_i, c_q


def lane_results_direct(lane_i, lane_q, reference, lag):
    sign = sequences.reference_taps(reference)
    r_i = sign.real.astype(np.int64)
    r_q = sign.imag.astype(np.int64)
    x_i = lane_i[lag:lag + SPSS_LENGTH]
    x_q = lane_q[lag:lag + SPSS_LENGTH]
    real = int(np.sum(x_i * r_i + x_q * r_q))
    imag = int(np.sum(x_q * r_i - x_i * r_q))
    return real, imag


# ----------------------------------------------------------------------------
# Peak detector
# ----------------------------------------------------------------------------
def bank(antennas, shift):
    """Lane results and energies for a list of decimated antenna streams.

    An antenna given as None is absent.
    """
    results = {}
    energy = None
    present = []
    for antenna, samples in enumerate(antennas):
        if samples is None:
            continue
        lane_i, lane_q = lane_samples(samples, shift)
        present.append(antenna)
        e = window_energy(lane_i, lane_q)
        energy = e if energy is None else energy + e
        for reference in range(8):
            results[antenna, reference] = lane_results(lane_i, lane_q, reference)
    return results, energy, present


def hypothesis_power(results, present, reference):
    total = 0
    for antenna in present:
        c_i, c_q = results[antenna, reference]
        total = total + c_i * c_i + c_q * c_q
    return total


def detect(results, energy, present, threshold=DEFAULT_THRESHOLD, first_lag=0):
    """Pair detector; returns DETECT records in lag order.

    A candidate is a local maximum over lags of the best Doppler hypothesis of
    one sequence that passes half the threshold. It becomes a detection when
    the same hypothesis 137 lags later also passes half the threshold and the
    pair passes the full threshold.
    """
    lags = len(energy)
    detections = []
    dropped = 0
    for seq in (0, 1):
        power = np.stack([hypothesis_power(results, present, 4 * seq + d) for d in range(4)])
        best = power.max(axis=0)
        doppler = power.argmax(axis=0)
        left = np.concatenate([[-1], best[:-1]])
        right = np.concatenate([best[1:], [-1]])
        candidate = (2 * best >= threshold * energy) & (energy > 0) & (best > left) & (best >= right)

        # Pairing queue in lag order, so a full queue drops exactly as the RTL would
        queue = []
        for lag in np.flatnonzero(candidate):
            while queue and queue[0] + SYMBOL_SPACING < lag:
                second = queue.pop(0)
                detections += pair(second, seq, doppler, best, power, energy, threshold, results, present, lags)
            if len(queue) == PAIR_DEPTH:
                dropped += 1
                continue
            queue.append(lag)
        for first in queue:
            detections += pair(first, seq, doppler, best, power, energy, threshold, results, present, lags)
    detections = one_pair_per_symbol(detections)
    detections.sort(key=lambda record: (record["lag"], record["seq"]))
    for record in detections:
        record["lag"] += first_lag
    return detections, dropped


def one_pair_per_symbol(detections):
    """A symbol is reported in one pair at most, the one with the larger metric.

    A pair whose second symbol is the first symbol of a pair with a larger
    metric is dropped, and on equal metrics the earlier pair is kept, as in
    the RTL (Specification, section 4.4).
    """
    kept = {}
    for record in sorted(detections, key=lambda r: (r["seq"], r["lag"])):
        key = (record["seq"], record["lag"] - SYMBOL_SPACING)
        earlier = kept.get(key)
        if earlier is not None:
            if record["metric"] <= earlier["metric"]:
                continue
            del kept[key]
        kept[(record["seq"], record["lag"])] = record
    return list(kept.values())


def pair(first, seq, doppler, best, power, energy, threshold, results, present, lags):
    second = first + SYMBOL_SPACING
    if second >= lags:
        return []
    d = int(doppler[first])
    p1 = int(best[first])
    p2 = int(power[d, second])
    e1 = int(energy[first])
    e2 = int(energy[second])
    if 2 * p2 < threshold * e2 or p1 + p2 < threshold * (e1 + e2):
        return []
    product = 0
    for antenna in present:
        c1 = complex(*[int(v[first]) for v in results[antenna, 4 * seq + d]])
        c2 = complex(*[int(v[second]) for v in results[antenna, 4 * seq + d]])
        product += c2 * c1.conjugate()
    freq_re = int(filters.saturate(np.int64(product.real) >> FREQ_SHIFT, 16))
    freq_im = int(filters.saturate(np.int64(product.imag) >> FREQ_SHIFT, 16))
    return [{
        "lag": int(first), "seq": seq, "doppler": d, "metric": p1 + p2,
        "energy": e1 + e2, "freq_re": freq_re, "freq_im": freq_im,
    }]


def pair_frequency_hz(record):
    # The step between the symbols carries the whole offset, unambiguous to +-14 kHz
    phase = np.angle(record["freq_re"] + 1j * record["freq_im"])
    return phase / (2.0 * np.pi) * sequences.LOW_RATE / SYMBOL_SPACING
