# ============================================================================
# slss_sync.py
# Sync-source ranking and peer tracking
# ============================================================================

import numpy as np

import slss_receiver as receiver
import slss_sequences as sequences

KIND_NONE = 0
KIND_GNSS = 1
KIND_BASE_STATION = 2
KIND_PEER = 3

MODE_GNSS = 0
MODE_BASE_STATION = 1

TIMING_GAIN = 0.5
RATE_GAIN = 0.125
FREQ_GAIN = 0.25
RESELECT_FACTOR = 2.0


# ----------------------------------------------------------------------------
# Ranking
# ----------------------------------------------------------------------------
def peer_class(sl_id, in_coverage):
    """Return 'gnss_direct', 'gnss_indirect', 'bs_direct', 'bs_indirect' or 'other'.

    A peer whose coverage flag is not yet known is ranked as out of coverage.
    """
    if sl_id == 0:
        return "gnss_direct" if in_coverage else "gnss_indirect"
    if sl_id == 337 and not in_coverage:
        return "gnss_indirect"
    if 1 <= sl_id <= 335:
        return "bs_direct" if in_coverage else "bs_indirect"
    return "other"


LEVELS = {
    MODE_GNSS: {
        "gnss": 1, "gnss_direct": 2, "gnss_indirect": 3,
        "bs": 4, "bs_direct": 5, "bs_indirect": 6, "other": 7,
    },
    MODE_BASE_STATION: {
        "bs": 1, "bs_direct": 2, "bs_indirect": 3,
        "gnss": 4, "gnss_direct": 5, "gnss_indirect": 6, "other": 7,
    },
}


def level(mode, kind, sl_id=None, in_coverage=False):
    if kind == KIND_GNSS:
        return LEVELS[mode]["gnss"]
    if kind == KIND_BASE_STATION:
        return LEVELS[mode]["bs"]
    if kind == KIND_PEER:
        return LEVELS[mode][peer_class(sl_id, in_coverage)]
    return 0


def select(mode, current, sources):
    """Pick the reference from dicts with kind, sl_id, in_coverage, power.

    A lower level always wins. At the same level a new peer replaces the
    current one only with more than RESELECT_FACTOR times its power.
    """
    ranked = sorted(sources, key=lambda s: (level(mode, s["kind"], s.get("sl_id"), s.get("in_coverage")), -s.get("power", 0)))
    if not ranked:
        return None
    best = ranked[0]
    if current is None or current not in sources:
        return best
    best_level = level(mode, best["kind"], best.get("sl_id"), best.get("in_coverage"))
    current_level = level(mode, current["kind"], current.get("sl_id"), current.get("in_coverage"))
    if best_level < current_level:
        return best
    if best_level == current_level and best.get("power", 0) > RESELECT_FACTOR * current.get("power", 0):
        return best
    return current


# ----------------------------------------------------------------------------
# Tracking
# ----------------------------------------------------------------------------
def timing_error(early, prompt, late):
    """Offset of the peak from the prompt lag, in lags.

    The lags sample a peak close to sinc(t), whose amplitude at t and 1 - t
    interpolates linearly, so the amplitude ratio gives the offset exactly.
    """
    a_early, a_prompt, a_late = (np.sqrt(max(value, 0.0)) for value in (early, prompt, late))
    if a_late >= a_early:
        total = a_prompt + a_late
        return a_late / total if total > 0 else 0.0
    return -a_early / (a_prompt + a_early)


class PeerTrack:
    def __init__(self, lag, freq_hz=0.0):
        self.position = float(lag)
        self.rate = 0.0
        self.freq_hz = freq_hz

    def expected_lag(self):
        return int(np.floor(self.position + 0.5))

    def update(self, early, prompt, late, freq_re, freq_im):
        error = self.expected_lag() - self.position + timing_error(early, prompt, late)
        self.rate += RATE_GAIN * error
        self.position += TIMING_GAIN * error + self.rate
        if freq_re or freq_im:
            phase = np.angle(freq_re + 1j * freq_im)
            measured = phase / (2.0 * np.pi) * sequences.LOW_RATE / receiver.SYMBOL_SPACING
            self.freq_hz += FREQ_GAIN * (measured - self.freq_hz)
        return error
