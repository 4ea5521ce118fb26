# ============================================================================
# slss_sss.py
# S-SSS detector with the differential statistic
# ============================================================================

import numpy as np

import slss_filters as filters
import slss_sequences as sequences

SSS_OFFSET = 274
TWIDDLE_W = 12
TWIDDLE_AMPLITUDE = (1 << (TWIDDLE_W - 1)) - 1
BIN_W = 12
BIN_EXTRA_SHIFT = 9
PRODUCT_SHIFT = 9
DIFF_W = 12
CANDIDATES = 336
PRODUCTS = sequences.SEQ_LENGTH - 1


def twiddles():
    """W[n, t] for sequence element n (bin n - 63) and sample t, 12-bit."""
    n = np.arange(sequences.SEQ_LENGTH)[:, None]
    t = np.arange(sequences.LOW_FFT)[None, :]
    angle = -2.0 * np.pi * (n + sequences.SEQ_FIRST_SUBCARRIER - sequences.CENTRE_SUBCARRIER) * t / sequences.LOW_FFT
    w_re = np.round(TWIDDLE_AMPLITUDE * np.cos(angle)).astype(np.int64)
    w_im = np.round(TWIDDLE_AMPLITUDE * np.sin(angle)).astype(np.int64)
    return w_re, w_im


def code_table(nid2):
    """c[N_ID,1, k] = d(k) * d(k+1) for the 336 S-SSS candidates."""
    table = np.zeros((CANDIDATES, PRODUCTS), dtype=np.int64)
    for nid1 in range(CANDIDATES):
        d = sequences.ssss(nid1, nid2)
        table[nid1] = d[:-1] * d[1:]
    return table


_CODES = {}


def codes(nid2):
    if nid2 not in _CODES:
        _CODES[nid2] = code_table(nid2)
    return _CODES[nid2]


def dft_bins(samples, window_shift):
    """127 bins of one antenna, reduced to 12-bit components."""
    w_re, w_im = twiddles()
    x_i = samples.real.astype(np.int64)
    x_q = samples.imag.astype(np.int64)
    y_re = w_re @ x_i - w_im @ x_q
    y_im = w_re @ x_q + w_im @ x_i
    shift = window_shift + BIN_EXTRA_SHIFT
    return (filters.saturate(y_re >> shift, BIN_W), filters.saturate(y_im >> shift, BIN_W))


def differential_bins(antenna_samples, window_shift):
    """z[k] = sum over antennas of Y[k+1] * conj(Y[k]), reduced to 12 bits."""
    z_re = np.zeros(PRODUCTS, dtype=np.int64)
    z_im = np.zeros(PRODUCTS, dtype=np.int64)
    for samples in antenna_samples:
        y_re, y_im = dft_bins(samples, window_shift)
        z_re += y_re[1:] * y_re[:-1] + y_im[1:] * y_im[:-1]
        z_im += y_im[1:] * y_re[:-1] - y_re[1:] * y_im[:-1]
    return (filters.saturate(z_re >> PRODUCT_SHIFT, DIFF_W), filters.saturate(z_im >> PRODUCT_SHIFT, DIFF_W))


def search(z_re, z_im, nid2):
    """Metric |Re S| + |Im S| of every candidate; ties go to the lower N_ID,1."""
    table = codes(nid2)
    s_re = table @ z_re
    s_im = table @ z_im
    metric = np.abs(s_re) + np.abs(s_im)
    nid1 = int(np.argmax(metric))
    return nid1 + 336 * nid2, int(metric[nid1]), metric


def combine_symbols(first, second, freq_re, freq_im):
    """Average of both S-SSS symbols, the second turned back by the S-PSS phase step."""
    step = complex(freq_re, -freq_im)
    if step == 0:
        return first
    rotation = step / abs(step)
    r_re = int(round(32767 * rotation.real))
    r_im = int(round(32767 * rotation.imag))
    b_re = second.real.astype(np.int64)
    b_im = second.imag.astype(np.int64)
    turned_re = filters.round_shift(b_re * r_re - b_im * r_im, 15)
    turned_im = filters.round_shift(b_re * r_im + b_im * r_re, 15)
    total_re = filters.round_shift(first.real.astype(np.int64) + turned_re, 1)
    total_im = filters.round_shift(first.imag.astype(np.int64) + turned_im, 1)
    return total_re + 1j * total_im


def detect_id(antenna_samples, first_lag, nid2, window_shift, freq=None):
    """SL ID from the first S-SSS symbol, or from both when freq is given."""
    start = first_lag + SSS_OFFSET
    spacing = sequences.LOW_FFT + sequences.LOW_CP
    windows = []
    for samples in antenna_samples:
        if samples is None:
            continue
        window = samples[start:start + sequences.LOW_FFT]
        if freq is not None:
            second = samples[start + spacing:start + spacing + sequences.LOW_FFT]
            window = combine_symbols(window, second, *freq)
        windows.append(window)
    z_re, z_im = differential_bins(windows, window_shift)
    return search(z_re, z_im, nid2)
