# ============================================================================
# slss_sss.py
# S-SSS detector with the differential statistic
# ============================================================================

import numpy as np

import slss_sequences as sequences

SSS_OFFSET = 274
CANDIDATES = 336
PRODUCTS = sequences.SEQ_LENGTH - 1

# ----------------------------------------------------------------------------
# Widths of the detector
# ----------------------------------------------------------------------------
SAMPLE_LIMIT = 31
SAMPLE_SHIFT_OFFSET = 2
TWIDDLE_LEVEL = 3
BIN_SHIFT = 3
BIN_LIMIT = 127
DIFF_SHIFT = 7
DIFF_LIMIT = 127


def clamp(x, limit):
    """Symmetric saturation, so -limit - 1 never appears."""
    return np.clip(x, -limit, limit)


def window_start(first_lag):
    # The window begins at the even lag at or before the symbol, inside its CP
    return (first_lag + SSS_OFFSET) & ~1


def sample_shift(window_shift):
    return max(window_shift - SAMPLE_SHIFT_OFFSET, 0)


def dft_samples(samples, window_shift):
    shift = sample_shift(window_shift)
    x_i = clamp(samples.real.astype(np.int64) >> shift, SAMPLE_LIMIT)
    x_q = clamp(samples.imag.astype(np.int64) >> shift, SAMPLE_LIMIT)
    return x_i, x_q


def twiddles():
    """C, S = round(3 cos), round(3 sin) of 2 pi (n - 63) t / 128."""
    offset = np.arange(sequences.SEQ_LENGTH) + sequences.SEQ_FIRST_SUBCARRIER - sequences.CENTRE_SUBCARRIER
    phase = (offset[:, None] * np.arange(sequences.LOW_FFT)[None, :]) % sequences.LOW_FFT
    angle = 2.0 * np.pi * phase / sequences.LOW_FFT
    cos = np.round(TWIDDLE_LEVEL * np.cos(angle)).astype(np.int64)
    sin = np.round(TWIDDLE_LEVEL * np.sin(angle)).astype(np.int64)
    return cos, sin


_TWIDDLES = twiddles()


def dft_bins(samples, window_shift):
    """Bins of elements 0 to 126 of one antenna, 8-bit components."""
    cos, sin = _TWIDDLES
    x_i, x_q = dft_samples(samples, window_shift)
    y_re = cos @ x_i + sin @ x_q
    y_im = cos @ x_q - sin @ x_i
    return clamp(y_re >> BIN_SHIFT, BIN_LIMIT), clamp(y_im >> BIN_SHIFT, BIN_LIMIT)


def differential_bins(antenna_windows, window_shift):
    """D[k] = Re of the antenna sum of Y[k+1] conj(Y[k]), 8 bits, k = 0 to 125."""
    total = np.zeros(PRODUCTS, dtype=np.int64)
    for window in antenna_windows:
        y_re, y_im = dft_bins(window, window_shift)
        total += y_re[1:] * y_re[:-1] + y_im[1:] * y_im[:-1]
    return clamp(total >> DIFF_SHIFT, DIFF_LIMIT)


# ----------------------------------------------------------------------------
# Candidate search
# ----------------------------------------------------------------------------
def code_table(nid2):
    """c[N_ID,1, k] = d(k) d(k+1) for the 336 candidates of one N_ID,2."""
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


def search(diff, nid2):
    """Largest sum over the 336 candidates, ties to the lower N_ID,1."""
    sums = codes(nid2) @ diff
    nid1 = int(np.argmax(sums))
    return nid1 + CANDIDATES * nid2, max(int(sums[nid1]), 0), sums


def windows(antenna_samples, first_lag):
    start = window_start(first_lag)
    return [s[start:start + sequences.LOW_FFT] for s in antenna_samples if s is not None]


def detect_id(antenna_samples, first_lag, nid2, window_shift):
    """SL ID and metric from the first S-SSS symbol, as the detector computes them.

    first_lag is the ring position of the first S-PSS sample, and the model
    takes stream position 0 as an even ring position. An absent antenna is
    given as None.
    """
    diff = differential_bins(windows(antenna_samples, first_lag), window_shift)
    return search(diff, nid2)


# ----------------------------------------------------------------------------
# Unquantized statistic
# ----------------------------------------------------------------------------
def detect_id_exact(antenna_samples, first_lag, nid2):
    """The same statistic in floating point, to measure the loss of the widths."""
    offset = np.arange(sequences.SEQ_LENGTH) + sequences.SEQ_FIRST_SUBCARRIER - sequences.CENTRE_SUBCARRIER
    kernel = np.exp(-2j * np.pi * np.outer(offset, np.arange(sequences.LOW_FFT)) / sequences.LOW_FFT)
    total = np.zeros(PRODUCTS)
    for window in windows(antenna_samples, first_lag):
        y = kernel @ window
        total += np.real(y[1:] * np.conj(y[:-1]))
    sums = codes(nid2) @ total
    return int(np.argmax(sums)) + CANDIDATES * nid2
