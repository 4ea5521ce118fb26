=====================
Reference model
=====================

1. Design
=========

The reference model is a Python 3 program (numpy only) that follows the receive path of
Tektite-SLSS at the widths of the RTL. It generates the two SystemVerilog packages that hold
the S-PSS references and the decimator taps, writes the waveform files of the testbench, and
measures detection performance. The decimator, derotator, lane samples, correlator lanes,
peak detector and S-SSS detector are bit-true, and ranking and tracking are modelled in
floating point. Where the RTL differs from the model, section 11 says so.

The model is run with one of three commands, listed in the table below.

================================================ ============================================
Command                                          Result
================================================ ============================================
``python3 model/slss_model.py tables``           ``rtl/slss_spss_table_pkg.sv``, ``rtl/slss_filter_pkg.sv``
``python3 model/slss_model.py vectors``          waveform files and ``chain_tables.hex`` in ``tests/cases/``
``python3 model/slss_model.py figures``          self-checks and the figures of section 10
================================================ ============================================

The ``figures`` command fails when a generated package differs from what the model would write
now, when the FFT form of the lanes differs from their integer arithmetic, or when the
decimator breaks its rules for the start-of-subframe flag (section 3.2). It takes about 60 s
with seed 1.

2. Waveforms and mapping
========================

The S-PSS and S-SSS sequences are those of 3GPP TS 38.211, sections 8.4.2.1 and 8.4.2.2. An SL
ID is split into N_ID,1 = ID mod 336 and N_ID,2 = ID div 336, and N_ID,2 selects the S-PSS.
Sequence element n (0 to 126) is placed on S-SSB subcarrier n + 2, as in 3GPP TS 38.211,
section 8.4.3.1.

S-SSB subcarrier 65 is placed at 0 Hz. The S-PSS and S-SSS then span -63 to +63 subcarriers
(+-1.89 MHz) symmetrically, and the Nyquist bin of the 3.84 Msps stream is empty in those
symbols. The PSBCH spans -65 to +66 subcarriers, and the 128 bins of the decimated stream
hold only 128 of its 132 subcarriers. Four pairs of PSBCH subcarriers therefore share a bin,
as given in the table below with the gain of the decimator chain at each subcarrier.

============== ========================== ========================
Bin            Subcarrier, gain           Folded subcarrier, gain
============== ========================== ========================
+63            128, -5.1 dB               0, -7.1 dB
+-64 (Nyquist) 129, -6.1 dB               1, -6.1 dB
-63            2, -5.1 dB                 130, -7.1 dB
-62            3, -4.3 dB                 131, -8.3 dB
============== ========================== ========================

Each pair is 128 subcarriers apart. Subcarriers 1 and 129 lie at -1.92 and +1.92 MHz, which
are the same frequency at 3.84 Msps, so neither of them can be told from the other. The S-PSS
and S-SSS symbols carry nothing on subcarriers 0, 1 and 129 to 131, so they never fold onto
themselves. The decimator passband is symmetric about 0 Hz, so the transceiver must be tuned
to subcarrier 65. A tuning error of one subcarrier pushes an outermost subcarrier onto the band edge, and
the derotator step that then moves subcarrier 65 back to 0 Hz is 131,072 for each
subcarrier of 30 kHz.

The correlator reference for hypothesis r = 4 x N_ID,2 + d is the 128-point IDFT of the S-PSS
(no cyclic prefix) rotated by the Doppler offset f_d of hypothesis d, with
ref[n] = s[n] exp(j 2 pi f_d n / 3.84 MHz). The four offsets are given in the table below.

========== ============
d          f_d
========== ============
0          -4.5 kHz
1          -1.5 kHz
2          +1.5 kHz
3          +4.5 kHz
========== ============

In ``SPSS_REF[r]`` bit 2n+1 is 1 when the real part of ref[n] is negative and bit 2n is 1 when
the imaginary part is negative. A value smaller than 1e-9 of the peak magnitude is taken as
zero and counted as positive, which applies to Q of sample 0 of every reference. A noise-free S-PSS correlated
with its own reference gives a normalized metric (section 7) of 0.725 to 0.750.

3. Decimator
============

3.1 Stages
----------

Each antenna has three half-band stages from 30.72 to 3.84 Msps. The taps are least-squares
designs with a scale of 2^15 = 1.0. Every stage sums to exactly 32,768, and the zero taps stay
in the arrays. The stages are summarized in the table below.

======= ======= ============== ========= ======= ================================
Stage   Taps    Rates (Msps)   Out shift Phase   Stopband
======= ======= ============== ========= ======= ================================
1       7       30.72 to 15.36 11        1       -61.9 dB from 13.46 MHz
2       11      15.36 to 7.68  15        0       -48.2 dB from 5.78 MHz
3       23      7.68 to 3.84   15        0       -37.0 dB from 2.30 MHz
======= ======= ============== ========= ======= ================================

The taps coef[0] to coef[taps - 1] of each stage are listed below. They are the model's
``slss_filters.stage_coefficients`` and the arrays of ``rtl/slss_filter_pkg.sv``.

======= ==========================================================================
Stage   Taps
======= ==========================================================================
1       -1129, 0, 9321, 16384, 9321, 0, -1129
2       385, 0, -2031, 0, 9838, 16384, 9838, 0, -2031, 0, 385
3       -147, 0, 379, 0, -791, 0, 1531, 0, -3119, 0, 10339, 16384, 10339, 0, -3119, 0,
        1531, 0, -791, 0, 379, 0, -147
======= ==========================================================================

Each stage computes, for each component and each kept sample, the full-precision sum
acc = sum coef[i] x x[newest - i], i = 0 to taps - 1, and outputs
y = sat16((acc + 2^(shift-1)) >>> shift), which is rounding half up followed by a clamp to
-32,768 to 32,767. Stage 1 takes the 12-bit port sample, and its shift of 11 gives a gain of
16, so the 12-bit full scale maps to the 16-bit full scale. A full-scale input can therefore
saturate in stage 1. Stages 2 and 3 take and give 16 bits.

The phase column fixes the samples that are kept. The sample that carries the
start-of-subframe flag is input 0. Stage 1 produces an output whenever its newest input is
odd (1, 3, 5 and so on), and stages 2 and 3 keep their input samples 0, 2, 4 and so on,
counted from the first one after the flag. Decimated sample d (0 for the first after the
flag) is produced when input 8d + 1 arrives and is centred on input 8d - 56. The chain delay
is therefore exactly 7 decimated samples, and an S-PSS useful part that starts 148 samples
after a slot boundary on the flag is seen at dec_index 155.

The passband of the chain is flat to 0.1 dB up to 1.5 MHz (subcarrier 50). It is 1.8 dB down
at 1.74 MHz (subcarrier 58) and 5.1 dB down at 1.89 MHz (subcarrier 63), the outermost
subcarrier of the S-PSS and S-SSS.

3.2 Start-of-subframe flag
--------------------------

After a reset the decimator drops its input until the first start-of-subframe flag, and the
flagged sample becomes input 0 of an empty chain. The running phase is counted in inputs from
that flag. A receive reset has the same effect, because it flushes the chain and the
decimator then waits for the next flag. The model function is ``slss_filters.decimate_stream``.

A later flag that falls a multiple of 8 inputs after the start of the running phase only
restarts the index. The output completed by the input after the flag takes index 0, and the
history is kept. A flag off that phase flushes the chain. Every output completed fewer than
15 inputs before the flag is lost, which is one output when the flag lies 8k + 1 inputs after
the start of the running phase and two outputs otherwise. The chain then starts again from empty history at the
flag, as after a reset, and the running phase is counted from it. Between flags the index
wraps from 3,839 to 0.

The chain takes 40 core cycles from the input that completes an output to the output itself,
which is 16 inputs at the nominal 2.5 cycles an input. An output completed exactly 16 inputs
before an off-phase flag is therefore on the boundary. The model keeps it, but the RTL can
lose it when the inputs leave the FIFO unevenly, so a testbench must accept either.

4. Derotator
============

The derotator turns each decimated sample by -2 pi phase / 2^24. The step is taken from
DEROT_FREQ_A or DEROT_FREQ_B when a sample of index 0 arrives, and the phase restarts at 0
there. Each later sample advances the phase by that step, so the phase of index i is
(i x step) mod 2^24, and a write to the register takes effect at the next index 0. Before the
first index 0 after reset the step is 0. The step is round(f / 3.84 MHz x 2^24) for a
correction of f Hz (0.229 Hz per step), and a positive step removes a positive offset. The
model function ``slss_receiver.derotate`` takes the register value as each sample arrives.

The top 12 bits of the phase address a table of C = round(32767 cos(2 pi k / 4096)) and
S = round(32767 sin(2 pi k / 4096)). The outputs are
I' = sat16((I C + Q S + 2^14) >>> 15) and Q' = sat16((Q C - I S + 2^14) >>> 15).

5. Lane samples
===============

The sample window reduces each 16-bit component to 4 bits for the lanes with
w = sat4((x + 2^(s-1)) >>> s), where s is WINDOW_SHIFT (w = sat4(x) for s = 0), and sat4
clamps to -8 to 7. The window energy of each antenna is the sum of wI^2 + wQ^2 over the 128
samples (15 bits, at most 16,384).

Four bits are adequate. The loss against unquantized samples for a Gaussian input is given in
the table below, by bits and by RMS in steps.

======= =============== ===========
Bits    RMS (steps)     Loss (dB)
======= =============== ===========
2       1.0             0.71
3       1.5             0.19
4       1.5             0.16
4       2.0             0.09
4       3.0             0.05
4       4.0             0.09
4       6.0             0.29
5       6.0             0.02
======= =============== ===========

Since WINDOW_SHIFT moves in factors of 2, the RMS can always be held between 2 and 4 steps,
where the loss stays below 0.1 dB. Software should set WINDOW_SHIFT = round(log2(RMS / 3)),
where RMS is that of one component at the derotator output. The testbench levels of
``tests/cases/README.rst`` give an RMS of about 1,024 and therefore the reset value of 8.

6. Correlator lanes
===================

A lane computes, at lag L, corr = sum over n of x[L+n] conj(ref[n]) for n = 0 to 127, where
x[L] is the oldest sample of the window and ref[n] = (1 - 2 signI) + j (1 - 2 signQ). In
integers, real += xI rI + xQ rQ and imag += xQ rI - xI rQ. Each product term is at most 16 in
magnitude, so each component lies within +-2,048 and fits 13 bits without saturation.

7. Peak detector
================

The peak detector combines the antennas non-coherently and normalizes by the window energy.
For lag L, sequence s and Doppler hypothesis d it forms the values below over the antennas
present at that lag.

========================= =================================================== ==========
Value                     Definition                                          Width
========================= =================================================== ==========
P(s,d,L)                  sum over antennas of corr_re^2 + corr_im^2          25 bits
E(L)                      sum over antennas of the window energy              16 bits
B(s,L)                    max over d of P(s,d,L)                              25 bits
D(s,L)                    the lowest d that reaches B(s,L)                    2 bits
========================= =================================================== ==========

A candidate of sequence s is declared at lag L when all of these hold:

- 2 B(s,L) >= THRESHOLD x E(L), and E(L) > 0
- B(s,L) > B(s,L-1) and B(s,L) >= B(s,L+1)

A lag without a result counts as -1 in the second condition. Each sequence keeps its
candidates in a queue of 4 entries, and a candidate that finds the queue full is dropped.
At lag L + 137 the candidate is resolved with d = D(s,L), P1 = B(s,L), E1 = E(L),
P2 = P(s,d,L+137) and E2 = E(L+137). A detection is reported when both of these hold:

- 2 P2 >= THRESHOLD x E2
- P1 + P2 >= THRESHOLD x (E1 + E2)

A symbol is reported in one pair at most. Where the second symbol of one detection is the
first symbol of another, the detection with the larger metric is kept, and the earlier one on
equal metrics. A PSBCH peak one symbol before an S-SSB can pair with its first S-PSS symbol,
and that detection is dropped for the S-SSB's own. The reported metric is P1 + P2 (26 bits). The frequency product is the sum over antennas of
c2 conj(c1) for lane (s, antenna, d), shifted right by 9 (arithmetic) and saturated to 16 bits
per component. Its angle divided by 2 pi x 137 / 3.84 MHz is the frequency offset, without
ambiguity within +-14 kHz. Detections of one lag are reported with sequence 0 first.

The half threshold on each symbol keeps one strong S-PSS symbol from passing alone, for
example the second S-PSS paired with the S-SSS that follows it.

THRESHOLD is the normalized metric rho = (P1 + P2) / (256 (E1 + E2)) times 256. The factor 256
is the energy of a sign reference (128 samples of magnitude squared 2), so rho lies between 0
and 1. Its mean is 1/128 on noise and about 0.74 on a noise-free S-PSS. The proposed reset
value of THRESHOLD is 32 (rho >= 0.125), for the reasons in section 10.

8. S-SSS detector
=================

The S-SSS detector transforms the useful part of symbol 3, which starts 274 samples after the
first S-PSS sample, on both antennas. The ring delivers two consecutive samples of each
antenna a cycle from an even ring position, so the window starts at the even position at or
before first + 274, one sample inside the cyclic prefix when that sum is odd. An absent
antenna contributes zero samples. The arithmetic is given in the table below, where n is the
sequence element (0 to 126) on subcarrier n - 63 from 0 Hz and sat(x, m) clamps x to -m
and +m.

==================== ==========================================================================
Step                 Arithmetic
==================== ==========================================================================
Samples              x = sat(s >>> max(WINDOW_SHIFT - 2, 0), 31) for each component, 6 bits
Twiddles             C = round(3 cos(2 pi p / 128)), S = round(3 sin(2 pi p / 128)),
                     p = (n - 63) t mod 128, so each takes the values -3 to 3
Bins                 Yre(n) = sat((sum over t of xI C + xQ S) >>> 3, 127),
                     Yim(n) = sat((sum over t of xQ C - xI S) >>> 3, 127), 8 bits
Differential bins    D(k) = sat((sum over antennas of Yre(k+1) Yre(k) + Yim(k+1) Yim(k)) >>> 7,
                     127), k = 0 to 125, 8 bits
Bin store            126 x 8 = 1,008 bits
Candidate sum        S = sum over k of c(k) D(k), c(k) = d(k) d(k+1) of the candidate
Decision             largest S over the 336 N_ID,1, the lower N_ID,1 on a tie
Metric               max(0, S) of the chosen candidate, at most 16,002
==================== ==========================================================================

Every shift is arithmetic and rounds down, and the saturation is symmetric, so -32 and -128
never appear. The bin sums are exact, because each of the four products summed over the
symbol is at most 11,904 in magnitude.

Only the real part of each differential bin is kept. A timing error of t samples turns every
differential bin by 2 pi t / 128, so the candidate sum of the transmitted identity stays close
to the real axis, and the statistic needs neither a channel estimate nor the S-PSS timing.
The imaginary part would only add noise to the decision.

The bins of elements 63 + m and 63 - m use the same four real sums (xI C, xQ S, xQ C and
xI S), so one pass over the symbol gives both. With two samples of both antennas a cycle the
DFT takes 64 bin pairs x 64 sample pairs = 4,096 cycles.

Over the detected slots of section 10, 2.2% of the bin components and 2.7% of the
differential bins reached their limit of 127. The cost of the widths is shown in section 10
against the same statistic in floating point (``slss_sss.detect_id_exact``).

9. Sync-source ranking and tracking
===================================

Sources are ranked as in 3GPP TS 38.331, section 5.8.6.2 (sidelink synchronisation reference).
A peer is classified by its SL ID and its inCoverage flag from the PSBCH, and a peer whose
flag is not known yet is ranked as out of coverage. The levels (1 is preferred) are given in
the table below for both priority modes.

======================================================= =========== ==================
Source                                                  GNSS mode   Base-station mode
======================================================= =========== ==================
GNSS                                                    1           4
Peer with SL ID 0, in coverage                          2           5
Peer with SL ID 0 or 337, out of coverage               3           6
Base station                                            4           1
Peer with SL ID 1 to 335, in coverage                   5           2
Peer with SL ID 1 to 335, out of coverage               6           3
Any other peer (SL ID 336, 337 in coverage, 338 to 671) 7           7
======================================================= =========== ==================

The lowest level wins. At the same level a peer replaces the current reference only with
more than twice its power.

The timing of a tracked peer is measured from the powers at the expected lag and its two
neighbours (early, prompt and late), each summed over both S-PSS symbols and both antennas.
The correlation peak is close to sinc(t) in lags, whose amplitude at t and 1 - t interpolates
linearly. The offset is therefore sqrt(late) / (sqrt(prompt) + sqrt(late)) when late >= early,
and -sqrt(early) / (sqrt(prompt) + sqrt(early)) otherwise. A second-order loop updates the
position once an occasion with gains 1/2 (position) and 1/8 (rate). The frequency estimate
is the angle of the frequency product of section 7, smoothed with a gain of 1/4.

10. Figures
===========

The figures below were made by ``python3 model/slss_model.py figures`` with seed 1 (about 60 s).
Each slot is a full S-SSB slot with random SL ID and PSBCH, a random delay of 0 to 7 samples
at 30.72 Msps, and a frequency offset drawn uniformly within 1.5 kHz of the hypothesis
centre. Both antennas get independent noise and phase. SNR is the ratio of signal to noise
power within 3.84 MHz. The signal is 32 RMS at the 12-bit port, and WINDOW_SHIFT follows the
rule of section 5. A detection counts when its sequence is right and its lag is within one of
the true lag. The detection figures at THRESHOLD 32, with 200 slots at each SNR, are given in
the table below. The S-SSS columns give wrong IDs among the detected slots, with the
detector's arithmetic of section 8 and with the same statistic in floating point.

======== ================= ============ ================= ================= ==========
SNR (dB) Pd, by Doppler    Pd, mean (%) S-SSS errors,     S-SSS errors,     Freq error
         cell (%)                       detector          floating point    RMS (Hz)
======== ================= ============ ================= ================= ==========
-7.5     6, 16, 12, 10     11           10 of 22          9 of 22           496-1114
-6.0     44, 58, 50, 42    48.5         18 of 97          17 of 97          520-797
-4.5     72, 80, 86, 74    78           1 of 156          0 of 156          553-828
-3.0     88, 92, 96, 96    93           0 of 186          0 of 186          464-668
0.0      100 in each       100          0 of 200          0 of 200          356-436
======== ================= ============ ================= ================= ==========

No detection was reported at a wrong lag or sequence in any of the 1,000 slots. The mean
normalized metric of the detections is 0.28 at 0 dB and 0.15 at -6 dB. The same slots were
also run at other thresholds, and the mean Pd (%) is given in the table below.

======== ======== ======== ======== ========
SNR (dB) T = 24   T = 28   T = 32   T = 64
======== ======== ======== ======== ========
-7.5     47.0     20.5     11.0     0.0
-6.0     76.5     68.0     48.5     0.0
-4.5     96.0     88.0     78.0     0.0
-3.0     100.0    97.5     93.0     7.5
0.0      100.0    100.0    100.0    66.5
======== ======== ======== ======== ========

Detected slots are biased towards favourable noise, so the S-SSS was also run at the true
position of 200 further slots at each SNR, with the frequency offset drawn uniformly within
6 kHz. The wrong IDs are given in the table below.

======== ============ ================
SNR (dB) Detector     Floating point
======== ============ ================
-9.0     140          142
-7.5     100          96
-6.0     44           36
-4.5     2            2
-3.0     0            0
======== ============ ================

At -6 dB the widths of the detector add 8 wrong IDs in 200, which is less than 0.5 dB of SNR
at that slope. Elsewhere the two agree within the spread of the counts.

False alarms were counted on 1.5 s of noise through the whole chain, over both sequences and
all four hypotheses. Too few events occur above a THRESHOLD of 20 to count, so the table
below also gives the one-antenna rate extrapolated from a sum of two exponentials whose scale
(1.36) was fitted to the counts at 12 and 16.

=========== ========================== ========================= ==========================
THRESHOLD   Events, 2 antennas (1.5 s) Events, 1 antenna (1.5 s) Fitted rate, 1 antenna (/s)
=========== ========================== ========================= ==========================
12          0                          292                       190
16          0                          20                        13
20          0                          2                         0.86
24          0                          0                         0.054
28          0                          0                         0.0033
32          0                          0                         0.0002
=========== ========================== ========================= ==========================

The reset value of 32 keeps a single antenna to about one false detection an hour. It costs
about 1.3 dB against 24, which reaches a Pd of 50% near -7.3 dB where 32 reaches it near
-6 dB, and a value of 64 would lose about 5 dB more. With both antennas no event was seen even
at 12, so software can lower THRESHOLD to 24 while both antennas are enabled.

The tracking run follows one peer at 0 dB that drifts by 0.28 lags an occasion (500 km/h)
with a 3 kHz offset over 30 occasions. After occasion 10 the predicted position is within
0.05 lag RMS (0.12 lag at most) of the true one, and the frequency estimate ends at 3,245 Hz.

11. Agreement with the RTL
==========================

The model functions were compared with the RTL units in unit simulations under Verilator, with
the results given in the table below.

==================== ================================== ================================================
RTL unit             Model function                     Result
==================== ================================== ================================================
slss_decimator       ``slss_filters.decimate_stream``   equal samples and indices in 24 runs of 6,000
                                                        full-scale inputs, flags on and off the phase
slss_derotator       ``slss_receiver.derotate``         equal for 6,000 full-scale samples, DEROT_FREQ
                                                        changed every 997 samples
slss_sss_detector    ``slss_sss.detect_id``             equal ID and metric in 42 runs (with and without
                                                        noise, noise alone, saturated input, one
                                                        antenna, all-zero input, WINDOW_SHIFT 0 to 11)
slss_peak_detector   ``slss_receiver.detect``           differs, see below
==================== ================================== ================================================

In those runs the detector reported its result 7,151 cycles (93 µs) after it was armed, with
the symbol already written. The sample window and the lanes are compared in the testbench's
``sss`` run, through a model of the receive chain in the testbench that reads ``chain_tables.hex``
(decimator taps and S-PSS sign references). Both reduce each sample with the rounded shift of
section 5, and the run compares them word for word at WINDOW_SHIFT 0. The same model carries
the arithmetic of section 8, and the ``sss`` and ``ssstime`` runs require the SL ID and metric
of every SSS report to equal it, at WINDOW_SHIFT 0 and 7.

The peak detector applies the threshold of section 7 to each symbol and the pair condition
P1 + P2 >= THRESHOLD x (E1 + E2), and reports P1 + P2 (26 bits) as its metric. It keeps a
symbol in one pair at most, the one with the larger metric, as ``slss_receiver.detect`` does
(Specification, section 4.4). The rest of its rule differs from the model in the points given
in the table below.

==================== ========================================= ==========================================
Item                 Model (section 7)                         slss_peak_detector
==================== ========================================= ==========================================
Local maximum        B(s,L) against B(s,L-1) and B(s,L+1),     the best hypothesis of lag L against the
                     the best hypothesis of each lag           same hypothesis at L-1 and L+1
Second symbol        P(s,D,L+137) of the first symbol's        a candidate of its own, with its own best
                     hypothesis, exactly 137 lags later        hypothesis, 136 to 138 lags later
Pending candidates   4 for each sequence, a new one dropped    8 for both sequences, each held 138 lags,
                     when the queue is full                    the entry with the least margin replaced
Report               at the second symbol                      138 lags after the second symbol
Frequency product    sat16((sum of c2 conj(c1)) >>> 9)         6-bit mantissas with one shift for each
                                                               lag and hypothesis, 14-bit sum
First lag            a missing neighbour counts as -1          no candidate at the first lag after reset
==================== ========================================= ==========================================

The local maximum and the second symbol's own hypothesis admit somewhat more candidates and
pairs than the model, so the detection and false-alarm figures of section 10 are an estimate
for the RTL.

12. Limitations
===============

The ranking, the tracking loops and the frequency angle are floating point. The figures use
AWGN with a random phase for each antenna and no fading, one peer per slot, and no
adjacent-channel signal. The false-alarm rates above a THRESHOLD of 20 are extrapolations.

The S-SSS detector uses symbol 3 alone, so near the detection threshold the ID is often wrong
(22% of slots at -6 dB). Averaging symbols 3 and 4 would need the second symbol in every DFT
pass or a buffer of one symbol for each antenna, and neither the RTL nor the model does it.

The model does not count cycles. It takes stream position 0 as an even ring position, and the
outputs lost at an off-phase flag follow the nominal input cadence (section 3.2).
