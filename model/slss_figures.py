# ============================================================================
# slss_figures.py
# Monte-Carlo figures and self-checks of the model
# ============================================================================

import math
import time

import numpy as np

import slss_filters as filters
import slss_receiver as receiver
import slss_sequences as sequences
import slss_sss as sss
import slss_sync as sync
import slss_tables as tables

SEED = 1
SNRS_DB = (-7.5, -6.0, -4.5, -3.0, 0.0)
TRIALS = 50
PORT_RMS = 32.0
LEAD_LAGS = 120
TAIL_LAGS = 40
NOISE_RMS = 100.0
NOISE_CHUNKS = 15
NOISE_CHUNK_SAMPLES = 8 * 384000
FA_THRESHOLDS = (12, 16, 20, 24, 28, 32)
OTHER_THRESHOLDS = (24, 28, 64)
SSS_SNRS_DB = (-9.0, -7.5, -6.0, -4.5, -3.0)
SSS_TRIALS = 200
OCCASIONS = 30
DRIFT_PER_OCCASION = 0.28


# ----------------------------------------------------------------------------
# Channel and receive chain
# ----------------------------------------------------------------------------
def noise(rng, size, rms):
    return rms * (rng.normal(size=size) + 1j * rng.normal(size=size))


def receive(rng, wave, snr_db, antennas=2):
    """Port samples, chain and derotator (step 0) for each antenna."""
    noise_rms = PORT_RMS * np.sqrt(8.0 / 10 ** (snr_db / 10.0))
    streams = []
    for _ in range(antennas):
        phase = np.exp(2j * np.pi * rng.random())
        port = filters.port_samples(wave * phase + noise(rng, len(wave), noise_rms))
        values, indices, _ = filters.decimate_stream(port, [0])
        streams.append(receiver.derotate(values, indices, receiver.nco_step(0.0)))
    return streams


def slot_wave(rng, sl_id, freq_hz, delay):
    gain = sequences.vector_gain() * PORT_RMS / sequences.VECTOR_RMS
    slot = sequences.ssb_slot(sl_id, rng, gain)
    wave = np.concatenate([np.zeros(8 * LEAD_LAGS + delay), slot, np.zeros(8 * TAIL_LAGS)])
    return wave * np.exp(2j * np.pi * freq_hz * np.arange(len(wave)) / sequences.FULL_RATE)


# ----------------------------------------------------------------------------
# Self-checks
# ----------------------------------------------------------------------------
def check_tables(root):
    expected = {
        "rtl/slss_spss_table_pkg.sv": tables.spss_table_text(),
        "rtl/slss_filter_pkg.sv": tables.filter_table_text(),
    }
    for path, text in expected.items():
        with open(root / path) as handle:
            if handle.read() != text:
                raise SystemExit(f"FAIL {path} differs from the model; run the tables command")
    print("check  generated packages match the model")


def check_lanes(rng):
    lane_i = rng.integers(-8, 8, 600)
    lane_q = rng.integers(-8, 8, 600)
    for reference in range(8):
        c_i, c_q = receiver.lane_results(lane_i, lane_q, reference)
        for lag in (0, 17, 471):
            assert (c_i[lag], c_q[lag]) == receiver.lane_results_direct(lane_i, lane_q, reference, lag)
    print("check  FFT lane results equal the lane arithmetic")


def check_flags():
    rng = np.random.default_rng(SEED)
    port = rng.integers(-2048, 2048, 2400) + 1j * rng.integers(-2048, 2048, 2400)
    on_phase = 805
    off_phase = on_phase + 403
    values, indices, completed = filters.decimate_stream(port, [5, on_phase, off_phase])

    # On the running phase only the index restarts
    whole = filters.decimate(port[5:off_phase])
    before = completed < off_phase
    assert np.array_equal(values[before], whole[:np.count_nonzero(before)])
    assert indices[np.flatnonzero(completed == on_phase + 1)[0]] == 0

    # Off the phase the last two outputs are lost and the history restarts
    assert np.count_nonzero(before) == len(whole) - 2
    after = ~before
    assert np.array_equal(values[after], filters.decimate(port[off_phase:]))
    assert indices[after][0] == 0
    print("check  start-of-subframe flags on and off the decimator phase")


# ----------------------------------------------------------------------------
# Decimator response
# ----------------------------------------------------------------------------
def filter_table():
    coefs = filters.stage_coefficients()
    rates = (30.72e6, 15.36e6, 7.68e6)
    print("\nDecimator stages")
    print(f"  {'stage':>5} {'taps':>4} {'stopband from MHz':>17} {'stopband max dB':>15}")
    for stage, (coef, (taps, stop, _), rate) in enumerate(zip(coefs, filters.STAGES, rates), start=1):
        band = np.linspace(stop, 0.5, 4000)
        worst = 20 * np.log10(np.max(np.abs(filters.response(coef, band))))
        print(f"  {stage:>5d} {taps:>4d} {stop * rate / 1e6:>17.2f} {worst:>15.1f}")
    print(f"  {'MHz':>5} {'chain dB':>9}")
    for mhz in (1.0, 1.5, 1.74, 1.89):
        gain = 1.0
        for coef, rate in zip(coefs, rates):
            gain *= abs(filters.response(coef, [mhz * 1e6 / rate])[0])
        print(f"  {mhz:>5.2f} {20 * np.log10(gain):>9.2f}")


# ----------------------------------------------------------------------------
# Lane sample width
# ----------------------------------------------------------------------------
def width_table(rng):
    x = rng.normal(size=400000)
    print("\nLane sample width (Gaussian input, correlation loss in dB)")
    print(f"  {'bits':>4} {'RMS/step':>8} {'loss dB':>8}")
    for bits, steps in ((2, (1.0,)), (3, (1.5,)), (4, (1.5, 2.0, 3.0, 4.0, 6.0)), (5, (6.0,)), (8, (48.0,))):
        for rms in steps:
            top = (1 << (bits - 1)) - 1
            q = np.clip(np.floor(x * rms + 0.5), -top - 1, top)
            efficiency = np.mean(x * q) ** 2 / (np.mean(x * x) * np.mean(q * q))
            print(f"  {bits:>4} {rms:>8.1f} {-10 * np.log10(efficiency):>8.3f}")


# ----------------------------------------------------------------------------
# Detection and S-SSS
# ----------------------------------------------------------------------------
def detection_table(rng):
    print(f"\nDetection, 2 antennas, AWGN, THRESHOLD {receiver.DEFAULT_THRESHOLD}, {TRIALS} slots a cell")
    print(f"  {'SNR dB':>6} {'Doppler kHz':>11} {'Pd %':>6} {'SSS err':>8} {'exact':>9} {'freq rms Hz':>11} {'rho':>6} {'spurious':>8}")
    largest_bin = largest_product = clipped_bins = clipped_products = measured = 0
    other_hits = {}
    for snr_db in SNRS_DB:
        for threshold in OTHER_THRESHOLDS:
            other_hits[snr_db, threshold] = 0
        for centre in sequences.DOPPLER_HZ:
            hits = id_errors = exact_errors = spurious = 0
            freq_errors = []
            rhos = []
            for _ in range(TRIALS):
                sl_id = int(rng.integers(0, 672))
                freq_hz = centre + rng.uniform(-1500.0, 1500.0)
                delay = int(rng.integers(0, 8))
                streams = receive(rng, slot_wave(rng, sl_id, freq_hz, delay), snr_db)
                shift = receiver.window_shift_for(streams[0])
                results, energy, present = receiver.bank(streams, shift)
                detections, _ = receiver.detect(results, energy, present)
                truth = LEAD_LAGS + sequences.symbol_start(1, False) + sequences.LOW_CP + filters.CHAIN_DELAY

                def correct(record):
                    return record["seq"] == sl_id // 336 and abs(record["lag"] - truth - delay / 8.0) <= 1.0

                for threshold in OTHER_THRESHOLDS:
                    other, _ = receiver.detect(results, energy, present, threshold)
                    other_hits[snr_db, threshold] += any(correct(record) for record in other)
                found = [d for d in detections if correct(d)]
                spurious += len(detections) - len(found)
                if not found:
                    continue
                hits += 1
                best = max(found, key=lambda d: d["metric"])
                rhos.append(best["metric"] / (256.0 * best["energy"]))
                freq_errors.append(receiver.pair_frequency_hz(best) - freq_hz)
                found_id, _, _ = sss.detect_id(streams, best["lag"], best["seq"], shift)
                id_errors += found_id != sl_id
                exact_errors += sss.detect_id_exact(streams, best["lag"], best["seq"]) != sl_id

                symbol = sss.windows(streams, best["lag"])
                for window in symbol:
                    for part in sss.dft_bins(window, shift):
                        largest_bin = max(largest_bin, int(np.abs(part).max()))
                        clipped_bins += int(np.sum(np.abs(part) == sss.BIN_LIMIT))
                products = sss.differential_bins(symbol, shift)
                largest_product = max(largest_product, int(np.abs(products).max()))
                clipped_products += int(np.sum(np.abs(products) == sss.DIFF_LIMIT))
                measured += 1
            freq_rms = np.sqrt(np.mean(np.square(freq_errors))) if freq_errors else float("nan")
            rho = np.mean(rhos) if rhos else float("nan")
            print(f"  {snr_db:>6.1f} {centre / 1000:>+11.1f} {100.0 * hits / TRIALS:>6.1f} "
                  f"{id_errors:>4d}/{hits:<3d} {exact_errors:>5d}/{hits:<3d} {freq_rms:>11.0f} {rho:>6.3f} {spurious:>8d}")
    bins = 2 * 2 * sequences.SEQ_LENGTH * measured
    print(f"  S-SSS bins: largest {largest_bin}, at the limit {100.0 * clipped_bins / bins:.2f} % "
          f"(limit {sss.BIN_LIMIT}); differential bins: largest {largest_product}, at the limit "
          f"{100.0 * clipped_products / (sss.PRODUCTS * measured):.2f} % (limit {sss.DIFF_LIMIT})")
    print("\nPd % over all Doppler cells at other thresholds, same slots")
    print(f"  {'SNR dB':>6} " + " ".join(f"{'T ' + str(threshold):>6}" for threshold in OTHER_THRESHOLDS))
    for snr_db in SNRS_DB:
        cells = " ".join(f"{100.0 * other_hits[snr_db, threshold] / (4 * TRIALS):>6.1f}" for threshold in OTHER_THRESHOLDS)
        print(f"  {snr_db:>6.1f} {cells}")


# ----------------------------------------------------------------------------
# False alarms
# ----------------------------------------------------------------------------
def false_alarm_table(rng):
    seconds = NOISE_CHUNKS * NOISE_CHUNK_SAMPLES / sequences.FULL_RATE
    counts = {(antennas, t): 0 for antennas in (2, 1) for t in FA_THRESHOLDS}
    for _ in range(NOISE_CHUNKS):
        streams = []
        for _ in range(2):
            port = filters.port_samples(noise(rng, NOISE_CHUNK_SAMPLES, NOISE_RMS))
            values, indices, _ = filters.decimate_stream(port, [0])
            streams.append(receiver.derotate(values, indices, 0))
        shift = receiver.window_shift_for(streams[0])
        for antennas in (2, 1):
            results, energy, present = receiver.bank(streams[:antennas], shift)
            for threshold in FA_THRESHOLDS:
                detections, _ = receiver.detect(results, energy, present, threshold)
                counts[antennas, threshold] += len(detections)
    # One-antenna tail: the pair statistic is a sum of two exponentials, with
    # its scale fitted to the two lowest thresholds
    def tail(threshold, antennas, scale):
        x = antennas * threshold / scale
        return np.exp(-x) * sum(x ** k / math.factorial(k) for k in range(2 * antennas))

    low, high = FA_THRESHOLDS[0], FA_THRESHOLDS[1]
    ratio = counts[1, low] / max(counts[1, high], 1)
    scale_low, scale_high = 0.5, 3.0
    for _ in range(60):
        scale = 0.5 * (scale_low + scale_high)
        if tail(low, 1, scale) / tail(high, 1, scale) > ratio:
            scale_low = scale
        else:
            scale_high = scale
    tests_per_second = counts[1, low] / seconds / tail(low, 1, scale)

    print(f"\nFalse alarms, noise only, {seconds:.3f} s ({NOISE_CHUNKS} runs), both sequences, 4 Doppler hypotheses")
    print(f"  fitted scale {scale:.3f}, {tests_per_second:.3g} tests per second")
    print(f"  {'THRESHOLD':>9} {'2 ant events':>12} {'1 ant events':>12} {'fit 1 ant /s':>13}")
    for threshold in FA_THRESHOLDS:
        print(f"  {threshold:>9d} {counts[2, threshold]:>12d} {counts[1, threshold]:>12d} "
              f"{tests_per_second * tail(threshold, 1, scale):>13.1e}")
    return counts, seconds


# ----------------------------------------------------------------------------
# Tracking
# ----------------------------------------------------------------------------
def tracking_table(rng, snr_db=0.0):
    sl_id = 400
    seq = sl_id // 336
    freq_hz = 3000.0
    truth = LEAD_LAGS + sequences.symbol_start(1, False) + sequences.LOW_CP + filters.CHAIN_DELAY
    track = None
    doppler = None
    errors = []
    for occasion in range(OCCASIONS):
        offset = DRIFT_PER_OCCASION * occasion
        delay = int(round(8 * offset))
        streams = receive(rng, slot_wave(rng, sl_id, freq_hz, delay), snr_db)
        shift = receiver.window_shift_for(streams[0])
        results, energy, present = receiver.bank(streams, shift)
        true_lag = truth + delay / 8.0
        if track is None:
            detections, _ = receiver.detect(results, energy, present)
            first = max(detections, key=lambda d: d["metric"])
            doppler = first["doppler"]
            track = sync.PeerTrack(first["lag"], receiver.pair_frequency_hz(first))
            continue
        power = receiver.hypothesis_power(results, present, 4 * seq + doppler)
        lag = track.expected_lag()
        early, prompt, late = (int(power[lag + k] + power[lag + k + receiver.SYMBOL_SPACING]) for k in (-1, 0, 1))
        product = 0
        for antenna in present:
            c_i, c_q = results[antenna, 4 * seq + doppler]
            c1 = complex(int(c_i[lag]), int(c_q[lag]))
            c2 = complex(int(c_i[lag + receiver.SYMBOL_SPACING]), int(c_q[lag + receiver.SYMBOL_SPACING]))
            product += c2 * c1.conjugate()
        track.update(early, prompt, late, product.real, product.imag)
        if occasion >= 10:
            errors.append(track.position - (true_lag + DRIFT_PER_OCCASION))
    rms = np.sqrt(np.mean(np.square(errors)))
    print(f"\nTracking, SNR {snr_db:.0f} dB, drift {DRIFT_PER_OCCASION} lag per occasion, {OCCASIONS} occasions")
    print(f"  timing error after occasion 10: rms {rms:.2f} lag, max {np.max(np.abs(errors)):.2f} lag")
    print(f"  frequency estimate {track.freq_hz:.0f} Hz for {freq_hz:.0f} Hz")
    return rms


def sss_table(rng):
    print(f"\nS-SSS identity at the true position, 2 antennas, AWGN, {SSS_TRIALS} slots each, wrong IDs")
    print(f"  {'SNR dB':>6} {'detector':>9} {'exact':>6}")
    truth = LEAD_LAGS + sequences.symbol_start(1, False) + sequences.LOW_CP + filters.CHAIN_DELAY
    for snr_db in SSS_SNRS_DB:
        errors = exact_errors = 0
        for _ in range(SSS_TRIALS):
            sl_id = int(rng.integers(0, 672))
            freq_hz = rng.uniform(-6000.0, 6000.0)
            delay = int(rng.integers(0, 8))
            streams = receive(rng, slot_wave(rng, sl_id, freq_hz, delay), snr_db)
            shift = receiver.window_shift_for(streams[0])
            lag = truth + int(round(delay / 8.0))
            found_id, _, _ = sss.detect_id(streams, lag, sl_id // 336, shift)
            errors += found_id != sl_id
            exact_errors += sss.detect_id_exact(streams, lag, sl_id // 336) != sl_id
        print(f"  {snr_db:>6.1f} {errors:>9d} {exact_errors:>6d}")


def ranking_table():
    print("\nSync-source levels (1 is preferred)")
    cases = (
        ("GNSS", sync.KIND_GNSS, None, False),
        ("base station", sync.KIND_BASE_STATION, None, False),
        ("peer ID 0, in coverage", sync.KIND_PEER, 0, True),
        ("peer ID 0, out of coverage", sync.KIND_PEER, 0, False),
        ("peer ID 337, out of coverage", sync.KIND_PEER, 337, False),
        ("peer ID 337, in coverage", sync.KIND_PEER, 337, True),
        ("peer ID 336", sync.KIND_PEER, 336, False),
        ("peer ID 17, in coverage", sync.KIND_PEER, 17, True),
        ("peer ID 17, out of coverage", sync.KIND_PEER, 17, False),
        ("peer ID 400, out of coverage", sync.KIND_PEER, 400, False),
    )
    print(f"  {'source':<30} {'GNSS mode':>9} {'BS mode':>8}")
    for name, kind, sl_id, coverage in cases:
        print(f"  {name:<30} {sync.level(sync.MODE_GNSS, kind, sl_id, coverage):>9d} "
              f"{sync.level(sync.MODE_BASE_STATION, kind, sl_id, coverage):>8d}")


def run(root):
    start = time.time()
    rng = np.random.default_rng(SEED)
    check_tables(root)
    check_lanes(rng)
    check_flags()
    filter_table()
    width_table(rng)
    detection_table(rng)
    false_alarm_table(rng)
    tracking_table(rng)
    ranking_table()
    sss_table(rng)
    print(f"\nseed {SEED}, {time.time() - start:.0f} s")
