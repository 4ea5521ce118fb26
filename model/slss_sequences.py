# ============================================================================
# slss_sequences.py
# S-PSS, S-SSS and S-SSB waveforms
# ============================================================================

import numpy as np

# ----------------------------------------------------------------------------
# Numerology
# ----------------------------------------------------------------------------
SCS_HZ = 30e3
FULL_RATE = 30.72e6
LOW_RATE = 3.84e6
FULL_FFT = 1024
LOW_FFT = 128
SUBFRAME_SAMPLES = 3840
SSB_SUBCARRIERS = 132
SEQ_LENGTH = 127
SEQ_FIRST_SUBCARRIER = 2
CENTRE_SUBCARRIER = 65

FULL_CP = 72
FULL_CP_FIRST = 88
LOW_CP = 9
LOW_CP_FIRST = 11
SLOT_SYMBOLS = 14
SPSS_SYMBOLS = (1, 2)
SSSS_SYMBOLS = (3, 4)
GUARD_SYMBOL = 13

DOPPLER_HZ = (-4500.0, -1500.0, 1500.0, 4500.0)
VECTOR_RMS = 1024.0


def m_sequence(taps, initial):
    x = list(initial)
    while len(x) < SEQ_LENGTH:
        i = len(x) - 7
        x.append(sum(x[i + t] for t in taps) % 2)
    return np.array(x[:SEQ_LENGTH], dtype=np.int64)


# Initial states are listed from x(0) upward
PSS_X = m_sequence((4, 0), (0, 1, 1, 0, 1, 1, 1))
SSS_X0 = m_sequence((4, 0), (1, 0, 0, 0, 0, 0, 0))
SSS_X1 = m_sequence((1, 0), (1, 0, 0, 0, 0, 0, 0))


def spss(nid2):
    n = np.arange(SEQ_LENGTH)
    return 1 - 2 * PSS_X[(n + 22 + 43 * nid2) % SEQ_LENGTH]


def ssss(nid1, nid2):
    n = np.arange(SEQ_LENGTH)
    m0 = 15 * (nid1 // 112) + 5 * nid2
    m1 = nid1 % 112
    first = 1 - 2 * SSS_X0[(n + m0) % SEQ_LENGTH]
    second = 1 - 2 * SSS_X1[(n + m1) % SEQ_LENGTH]
    return first * second


def split_id(sl_id):
    return sl_id % 336, sl_id // 336


# ----------------------------------------------------------------------------
# Subcarrier mapping
# ----------------------------------------------------------------------------
def ssb_offsets():
    """Frequency index (in subcarriers from 0 Hz) of S-SSB subcarrier k."""
    return np.arange(SSB_SUBCARRIERS) - CENTRE_SUBCARRIER


def sequence_offsets():
    return np.arange(SEQ_LENGTH) + SEQ_FIRST_SUBCARRIER - CENTRE_SUBCARRIER


def ofdm_symbol(values, offsets, fft_size):
    spectrum = np.zeros(fft_size, dtype=complex)
    spectrum[offsets % fft_size] = values
    return np.fft.ifft(spectrum) * fft_size


def vector_gain():
    # Common gain that gives a full 132-subcarrier symbol the vector RMS
    return VECTOR_RMS / np.sqrt(SSB_SUBCARRIERS / 2.0)


def sequence_symbol(values, fft_size=FULL_FFT):
    return ofdm_symbol(values, sequence_offsets(), fft_size)


def psbch_symbol(rng, fft_size=FULL_FFT):
    bits = rng.integers(0, 2, size=(SSB_SUBCARRIERS, 2))
    values = ((1 - 2 * bits[:, 0]) + 1j * (1 - 2 * bits[:, 1])) / np.sqrt(2.0)
    return ofdm_symbol(values, ssb_offsets(), fft_size)


# ----------------------------------------------------------------------------
# Correlator references
# ----------------------------------------------------------------------------
def spss_reference(nid2, doppler_hz):
    n = np.arange(LOW_FFT)
    wave = sequence_symbol(spss(nid2), LOW_FFT)
    return wave * np.exp(2j * np.pi * doppler_hz * n / LOW_RATE)


def reference_signs(nid2, doppler_index):
    # Exact zeros (Q at n = 0 and 64) count as positive
    wave = spss_reference(nid2, DOPPLER_HZ[doppler_index])
    tolerance = 1e-9 * np.max(np.abs(wave))
    sign_i = (wave.real < -tolerance).astype(np.int64)
    sign_q = (wave.imag < -tolerance).astype(np.int64)
    return sign_i, sign_q


def reference_taps(reference):
    nid2, doppler_index = divmod(reference, 4)
    sign_i, sign_q = reference_signs(nid2, doppler_index)
    return (1 - 2 * sign_i) + 1j * (1 - 2 * sign_q)


# ----------------------------------------------------------------------------
# S-SSB slot at 30.72 Msps
# ----------------------------------------------------------------------------
def symbol_start(symbol, full=True):
    cp, cp_first, size = (FULL_CP, FULL_CP_FIRST, FULL_FFT) if full else (LOW_CP, LOW_CP_FIRST, LOW_FFT)
    return symbol * (cp + size) + (cp_first - cp if symbol > 0 else 0)


def slot_length(full=True):
    return symbol_start(SLOT_SYMBOLS, full)


def ssb_slot(sl_id, rng, gain=None):
    """One S-SSB slot (14 symbols with CP) as complex samples at 30.72 Msps."""
    if gain is None:
        gain = vector_gain()
    nid1, nid2 = split_id(sl_id)
    pss = sequence_symbol(spss(nid2))
    sss = sequence_symbol(ssss(nid1, nid2))
    slot = []
    for symbol in range(SLOT_SYMBOLS):
        if symbol in SPSS_SYMBOLS:
            useful = pss
        elif symbol in SSSS_SYMBOLS:
            useful = sss
        elif symbol == GUARD_SYMBOL:
            useful = np.zeros(FULL_FFT, dtype=complex)
        else:
            useful = psbch_symbol(rng)
        cp = FULL_CP_FIRST if symbol == 0 else FULL_CP
        slot.append(useful[-cp:])
        slot.append(useful)
    return gain * np.concatenate(slot)
