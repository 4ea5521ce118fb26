# ============================================================================
# slss_filters.py
# Half-band decimator design and fixed-point chain
# ============================================================================

import numpy as np

COEF_W = 16
COEF_SCALE = 1 << 15
INPUT_W = 12
SAMPLE_W = 16

# ----------------------------------------------------------------------------
# Stage parameters
# ----------------------------------------------------------------------------
# Taps, stopband start as a fraction of the stage input rate, output shift
STAGES = (
    (7,  0.4380, 11),
    (11, 0.3760, 15),
    (23, 0.3000, 15),
)

# The first stage keeps odd input samples so that the chain delay is exactly
# 7 decimated samples (56 input samples) instead of 7.125.
STAGE_PHASE = (1, 0, 0)
CHAIN_DELAY = 7
DECIMATION = 8
SUBFRAME_OUTPUTS = 3840

# An output still inside the stages when a flush arrives is lost. The chain
# takes 40 core cycles from its newest input to the output, which is 16
# inputs at the nominal 2.5 cycles an input. An output completed exactly 16
# inputs before the flag sits on that boundary and is kept here, although
# arrival jitter can lose it in the RTL.
FLUSH_INPUTS = 15


def design_halfband(taps, stop_start, grid=4000):
    """Least-squares half-band: minimise stopband energy with H(0.25) = 0.5."""
    count = (taps + 1) // 4
    odd = 2 * np.arange(count) + 1
    f = np.linspace(stop_start, 0.5, grid)
    basis = 2.0 * np.cos(2.0 * np.pi * np.outer(f, odd))
    weights, *_ = np.linalg.lstsq(basis, -0.5 * np.ones_like(f), rcond=None)
    h = np.zeros(taps)
    centre = taps // 2
    h[centre] = 0.5
    h[centre + odd] = weights
    h[centre - odd] = weights
    return h


def quantize_halfband(h):
    q = np.round(h * COEF_SCALE).astype(np.int64)
    centre = len(q) // 2
    q[centre] = COEF_SCALE // 2

    # Unity gain at 0 Hz: put the rounding residue on the taps next to the centre
    residue = COEF_SCALE - int(q.sum())
    q[centre + 1] += residue // 2
    q[centre - 1] += residue // 2
    assert q.sum() == COEF_SCALE
    return q


def stage_coefficients():
    return [quantize_halfband(design_halfband(taps, stop)) for taps, stop, _ in STAGES]


def response(coef, f):
    n = np.arange(len(coef)) - len(coef) // 2
    return np.real(np.exp(-2j * np.pi * np.outer(f, n)) @ coef) / np.sum(coef)


# ----------------------------------------------------------------------------
# Fixed-point arithmetic
# ----------------------------------------------------------------------------
def saturate(x, width):
    top = (1 << (width - 1)) - 1
    return np.clip(x, -top - 1, top)


def round_shift(x, shift):
    if shift == 0:
        return x
    return (x + (1 << (shift - 1))) >> shift


def fir_stage(x, coef, shift, phase):
    """One decimate-by-2 stage on integer samples with zero history.

    Output j uses input 2j + phase as its newest sample.
    """
    full = np.convolve(x, coef)[: len(x)]
    kept = full[phase::2]
    return saturate(round_shift(kept, shift), SAMPLE_W)


def decimate(samples, coefs=None):
    """30.72 Msps complex 12-bit integers to 3.84 Msps complex 16-bit integers.

    Sample 0 of the input is the start-of-subframe sample. Output d is
    centred on input sample 8 * (d - 7).
    """
    if coefs is None:
        coefs = stage_coefficients()
    i = np.asarray(samples.real, dtype=np.int64)
    q = np.asarray(samples.imag, dtype=np.int64)
    for coef, (_, _, shift), phase in zip(coefs, STAGES, STAGE_PHASE):
        i = fir_stage(i, coef, shift, phase)
        q = fir_stage(q, coef, shift, phase)
    return i + 1j * q


def decimate_stream(samples, flags, coefs=None):
    """Decimate a port stream whose start-of-subframe flags sit at input positions flags.

    Input before the first flag is dropped. A flag a multiple of 8 inputs after
    the start of the running phase only restarts the index. Any other flag
    flushes the chain: the outputs completed fewer than FLUSH_INPUTS inputs
    before it are lost, and the chain starts again from empty history at the
    flag. Returns the decimated samples, their indices and the input position
    that completes each of them.
    """
    flags = sorted(int(f) for f in flags if 0 <= f < len(samples))
    if not flags:
        return np.zeros(0, dtype=complex), np.zeros(0, dtype=np.int64), np.zeros(0, dtype=np.int64)

    # Runs of the chain between flushes
    runs = []
    start = flags[0]
    for flag in flags[1:]:
        if (flag - start) % DECIMATION:
            runs.append((start, flag, flag - FLUSH_INPUTS))
            start = flag
    runs.append((start, len(samples), len(samples)))

    values = []
    completed = []
    for start, end, last_kept in runs:
        out = decimate(samples[start:end], coefs)
        position = start + DECIMATION * np.arange(len(out)) + 1
        keep = position <= last_kept
        values.append(out[keep])
        completed.append(position[keep])
    values = np.concatenate(values)
    completed = np.concatenate(completed)

    # Index 0 is the output completed by the input after a flag
    order = np.arange(len(completed))
    restart = np.where(np.isin(completed - 1, flags), order, 0)
    indices = (order - np.maximum.accumulate(restart)) % SUBFRAME_OUTPUTS
    return values, indices, completed


def port_samples(x):
    """Float samples to the 12-bit receive port (rounded, saturated)."""
    i = saturate(np.round(x.real).astype(np.int64), INPUT_W)
    q = saturate(np.round(x.imag).astype(np.int64), INPUT_W)
    return i + 1j * q
