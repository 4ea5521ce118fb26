..
   ===========================================================================
   specification.rst
   Tektite-SLSS block specification and plan
   ===========================================================================

##########################
Tektite-SLSS Specification
##########################

1 Design
========

Tektite-SLSS is the sidelink synchronization and S-SSB detector of an NR V2X
modem. It is one flat sky130hd block (level ``slss``, top module
``slss_top``) with six SRAM macros and a 76.8 MHz core clock.

Two DDR receive ports each bring one antenna at 30.72 Msps on a clock
forwarded by the RF transceiver. Each antenna is captured, passed through an
asynchronous FIFO into the core clock, decimated to 3.84 Msps and derotated.
A sample window of 128 samples per antenna feeds a bank of correlator lanes,
which tests each timing lag for both S-PSS sequences on both antennas under
four Doppler hypotheses. A peak detector pairs the two S-PSS symbols of an
S-SSB and passes each detection to the sync-source manager. The manager
re-measures known peers, arms the S-SSS detector for new peaks and for peers
due a check, tracks timing and frequency of each source, and ranks GNSS,
base station and peers in the standard's priority order.

A ring of 1,024 samples per antenna, held in four SRAMs, keeps recent samples
for the S-SSS detector and for the sample output to the PSBCH demodulator.
Two further SRAMs hold a table of 64 peer candidates. Commands and
configuration arrive as packets on a 32-bit stream, and results leave as
64-bit reports. The ports, registers, commands and report formats are
specified in the interface document.

2 Clocks and modes
==================

The block has four mutually asynchronous clocks. The SDC clock names, ports
and periods below are fixed, and the testbench uses the same periods.

=========  ==========  ============  =============  ===============================
Clock      Port        Period (ns)   Uncertainty    Domain
                                     hold / setup
=========  ==========  ============  =============  ===============================
CORE_CLK   core_clk    13.0208       0.05 / 0.40    everything behind the FIFO
                                                    read sides
RXCLK_A    rxclk_a     32.552 (DDR)  0.05 / 0.65    port A capture and FIFO write
RXCLK_B    rxclk_b     32.552 (DDR)  0.05 / 0.65    port B capture and FIFO write
TEST_CLK   test_clk    40.000        0.05 / 0.40    all registers in scan
=========  ==========  ============  =============  ===============================

The core period is 1/76.8 MHz rounded to 13.0208 ns, so that 20 core periods
equal one decimated sample period of 8 x 32.552 = 260.416 ns. With 13.020 ns
the ratio would be 20.0012 and the throughput figure of section 13 would
depend on rounding.

Two sign-off modes are defined. In ``func``, test_mode and scan_en are held at
0 by case analysis and only CORE_CLK, RXCLK_A and RXCLK_B are created. In
``shift``, test_mode is held at 1, all domains are clocked by TEST_CLK through
their clock muxes, and only TEST_CLK is created. The scan enable is left free
in ``shift`` so that both the shift paths and the capture paths are timed
(section 11). Neither mode creates a generated clock.

The receive clocks are created with a 50% waveform. Their 45 to 55% duty
cycle does not move the data window at the pins, because the window is tied
to each edge. It does shorten register-to-register half-cycle paths in the
receive domains by up to 5% of 32.552 ns, which is 1.63 ns. That term is
added as uncertainty on the clock pins of the registers that capture a
half-cycle path, and not on the port paths.

3 Units and pipeline
====================

3.1 Data flow
-------------

The data flow runs from the west edge to the east. The units are listed
below in that order.

=======================  ===========================  =========  ==========================================
Unit                     Module                       Instances  Function
=======================  ===========================  =========  ==========================================
receive capture          slss_rx_capture              2          DDR capture of 13 lanes, I and Q pairing
asynchronous FIFO        slss_async_fifo              2          8 entries of 26 bits, Gray pointers
decimator                slss_decimator               2          three half-band stages, 30.72 to 3.84 Msps
derotator                slss_derotator               2          NCO and complex multiplier
sample window            slss_sample_window           1          admission, 128 samples per antenna, rows
reference table          slss_spss_reference          1          sign references, 2 sequences x 4 Doppler
correlator lane          slss_corr_lane               LANES      8 complex taps a cycle, accumulator
peer capture table       slss_peer_capture            1          2 x LANES entries, early, prompt, late
peak detector            slss_peak_detector           1          combining, normalization, local maximum
ring controller          slss_ring_buffer             1          writes, read arbitration, overrun
S-SSS detector           slss_sss_detector            1          DFT, bin store, 336 N_ID,1 candidates
sample output            slss_sample_output           1          fine frequency correction, smp stream
sync-source manager      slss_sync_manager            1          ranking, tracking, peer scheduling
command interface        slss_cmd_interface           1          packet parser, registers
report interface         slss_report_interface        1          report packing and arbitration
coverage interface       slss_cov_interface           1          coverage flags into the manager
=======================  ===========================  =========  ==========================================

SRAMs, clock gates, clock muxes and synchronizers are instantiated through
one of the wrappers slss_sram_512x32, slss_sram_256x32, slss_clock_gate
(sky130_fd_sc_hd__sdlclkp), slss_clock_mux, slss_sync_cell and
slss_reset_sync.

3.2 Receive path
----------------

Each receive lane carries I on the rising edge of its clock and Q on the
falling edge. The frame lane carries the start-of-subframe flag with I and
the sample-valid flag with Q. At the rising edge after Q, the pair is written
to the FIFO as one word of 26 bits (flag, valid, I, Q). A pair whose valid
flag is low is written as zero, so the decimator keeps its cadence. A full
FIFO drops the pair and sets a sticky overflow flag.

The decimators and derotators run on CORE_CLK with enables. A FIFO word
arrives every 2.5 core cycles on average (76.8 / 30.72), and the three
half-band stages produce samples every 5, 10 and 20 cycles. None of them
stalls. The start-of-subframe flag restarts the decimator phase and the
decimated sample index (0 to 3,839) of its antenna. A flag that falls off
the running phase flushes the chain and loses up to two decimated outputs
(Reference Model, section 3.2). The transceiver marks both ports at the same
instant, so equal indices on the two antennas are the same instant. The
derotator applies the coarse frequency step of DEROT_FREQ_A or DEROT_FREQ_B,
taken at index 0, and restarts its phase there.

3.3 Admission to the window
---------------------------

Each antenna has an elastic buffer of 4 decimated samples ahead of the
window. The window accepts an index when the head of every enabled antenna's
buffer holds it. Each accepted index advances the timebase, which consists of
a 16-bit ring write position (``lag_count``), a 16-bit subframe count and the
12-bit index. The first subframe after core reset has count 0, and the first
index accepted after core reset is written at ring position 0.

The rules below keep the search running when the two antennas disagree.

* When the head indices of the two antennas differ, the earlier one (modulo
  3,840, compared within half that range) is accepted, and the other antenna
  is marked absent for it. Its window takes a zero sample for that index.
  This covers an input pair lost on a running antenna, which then produces
  no index 3,839 before its next flag.
* An antenna whose buffer stays empty for 60 core cycles (three sample
  periods) while the other holds a sample is dropped at once and reported
  (ANT_DROPPED_A or ANT_DROPPED_B). The other antenna loses no sample.
* A dropped, reset or newly enabled antenna returns at its port's next
  start-of-subframe flag. Its samples are then discarded until its index
  equals the next index the window will accept, and from that sample on it
  takes part in admission. Because both ports flag the subframe at the same
  instant, the indices differ by less than one sample period, and the
  returning antenna joins within two samples.
* The lanes of an antenna count in the search once its window holds 128 new
  samples.

The drop rule waits three sample periods rather than two. After one input
pair is lost on a running antenna, its next flag is off the decimator's
phase and flushes up to two outputs, so its index 0 reaches the buffer about
45 cycles after the other antenna's index 3,838. With a 40-cycle rule the
bench run ``detect`` dropped antenna A in that case.

3.4 Sample window
-----------------

The window holds 128 samples of each antenna at 4-bit I and 4-bit Q. Each
16-bit component x is reduced to w = sat4((x + 2\ :sup:`s-1`) >>> s), where
s is WINDOW_SHIFT (w = sat4(x) for s = 0) and sat4 clamps to -8 to 7. The
window also keeps the energy of each antenna's window, the sum of
wI\ :sup:`2` + wQ\ :sup:`2` over its 128 samples (at most 16,384), for the
peak detector's normalization. The widths are those of the reference model
(Reference Model, section 5).

4 Correlator bank
=================

4.1 Lag slots
-------------

A lag slot starts when the window has accepted a new index. During 16 cycles
the window broadcasts one row of 8 consecutive samples of each antenna per
cycle, and the reference table broadcasts the matching 8 taps of each of its
8 references. The rows are registered once for each group of four lanes.
Each lane registers its antenna row and reference taps, reduces the 8
sign-weighted complex products to carry-save form in a pipelined stage, and
accumulates through one 3:2 compressor and one adder in a single cycle. The
accumulator loads on a lag's first row, so consecutive slots overlap in the
lane pipeline.

The cycle budget of a slot follows from the two rates. The slot figure is the
``FIGURE lag_cycles`` of the bench run ``workload`` (section 13).

=====================================  ===========
Item                                   Cycles
=====================================  ===========
available (76.8 MHz / 3.84 Msps)       20
shift of the new sample                1
row broadcast (128 taps / 8 a cycle)   16
slot, measured (bench run workload)    17.00
slack                                  3
=====================================  ===========

The 3 cycles of slack absorb the uneven arrival of decimated samples and the
frequency offset between the transceiver's clock and the core PLL. Each
decimated sample index therefore starts one slot, and no lag is skipped.

4.2 Hypotheses and references
-----------------------------

Lanes 0 to 15 hold the 16 search hypotheses, one each. The lane number
encodes the S-PSS sequence in bit 3, the antenna in bit 2 and the Doppler
hypothesis in bits 1 and 0. The four hypotheses are -4.5, -1.5, +1.5 and
+4.5 kHz, so each covers 3 kHz and together they span the required ±6 kHz.
Lanes 16 and above are tracking lanes, whose antenna, sequence and Doppler
hypothesis the manager sets for each S-SSB occasion.

LANES is set in ``slss_pkg`` and is 16. The bank supports 16 to 24 lanes,
and an elaboration assertion rejects other values. 14 and 15 lanes, which
the requirement accepts, are not supported, because a single-row broadcast
serves one hypothesis per lane per lag. Section 12 gives the reason for 16.

The S-PSS and S-SSS follow 3GPP TS 38.211 (NR; Physical channels and
modulation), section 8.4.2. The sidelink ID is N_ID,1 + 336 N_ID,2, with
N_ID,1 from 0 to 335 and N_ID,2 of 0 or 1. The S-PSS is the length-127
m-sequence of that section for N_ID,2, mapped to subcarriers 2 to 128 of the
132-subcarrier S-SSB in symbols 1 and 2. The S-SSS is the product of the two
shifted m-sequences of that section and occupies symbols 3 and 4. A lane's
reference is the 128-sample S-PSS symbol at 3.84 Msps, rotated by its Doppler
offset and reduced to the signs of I and Q. The reference table is generated
by the reference model and says so in its header.

4.3 Peer re-measurement
-----------------------

Peers are re-measured through a capture table of 2 x LANES entries, loaded by
the manager for each S-SSB occasion. An entry names a peer, its S-PSS
sequence, its nearest Doppler hypothesis and its expected lag. Each lane
produces a result at each lag, so an entry reads the results of its
sequence's lanes on both antennas, and any number of entries can read the
same lane. The entry reduces the results at the expected lag and its two
neighbours, for both S-PSS symbols (137 samples apart), to early, prompt and
late power and the prompt values. The manager derives timing from early
against late power and frequency from the phase step between the two
symbols (section 6.4).

With 16 lanes, 32 peers are re-measured in each occasion whatever their
sequences, so the 64 candidates are revisited every two occasions. The bench
run ``sync`` re-measures 32 peers of one sequence in one occasion with none
missed.

The bank counts lags completed (LAGS_DONE) and cycles in which the slot
sequencer was busy (LAG_BUSY). Both are readable registers.

4.4 Peak detector
-----------------

The peak detector combines the antennas non-coherently and normalizes by the
window energy. For each lag, sequence and Doppler hypothesis it forms
P, the sum of \|c\|\ :sup:`2` over the present antennas, and E, the sum of
their window energies. An antenna is present at a lag when it is enabled and
its window holds 128 new samples. B is the largest P of the four hypotheses
of a sequence, and d is the hypothesis that gives it.

A lag is a candidate of its sequence when all of the conditions below hold,
where T is THRESHOLD (reset value 0x20).

* 2B >= T E.
* B exceeds the power of hypothesis d at the previous lag.
* B is not below the power of hypothesis d at the next lag.

A candidate pairs with an earlier candidate of the same sequence 136 to 138
lags before it, since the two S-PSS symbols are 137 samples apart, when
P1 + P2 >= T (E1 + E2). Index 1 belongs to the first symbol and index 2 to
the second. If two earlier candidates qualify, the one with the larger P1 is
taken. The detection carries the first symbol's position and Doppler
hypothesis, and its metric is P1 + P2. The position is the subframe and
index with which the first symbol's lag was accepted, kept with the pair,
so it stays right where the lags between the first symbol and the report
cross a skipped index or a time with no antenna present.

Every candidate stays available as a first symbol, whether or not it has
paired as a second symbol, and it is the first symbol of one pair at most. A
symbol is reported in one pair at most, the one with the larger metric, by
the rules below.

* A pair is reported 138 lags after its second symbol, the last lag at which
  that symbol can be the first symbol of another pair.
* A pair is dropped when its second symbol becomes the first symbol of a pair
  with a larger metric.
* A pair is not formed when its first symbol already holds, as second
  symbol, a pair with an equal or larger metric.

The condition on each symbol keeps a strong S-PSS symbol from pairing with a
lag that does not reach half the threshold by itself. A noise or PSBCH peak
that does reach it can pair with the first S-PSS symbol, 137 lags before it,
but the second S-PSS symbol then forms the pair of the S-SSB with the larger
metric, so only that pair is reported. The DETECT report comes when the
writer is about 408 samples past the first S-PSS sample, 134 samples later
than a report at the second symbol would. A new pair is announced to the
S-SSS arming (section 5.1) when it forms, with the writer about 266 samples
past the first S-PSS sample, whether or not it is reported later.

The detector holds 8 candidates of both sequences, each for at most 138 lags.
A new candidate takes a free entry, or else the entry with the least margin
P - T E, so the strongest first symbols and pairs are kept. A pair held by an
entry that is replaced before the lag of its report is lost, and one whose
entry is replaced in that lag is still reported with its own fields. The
first lag after reset forms no candidate. The
frequency product of a pair is the sum over the present antennas of
c2 conj(c1) for the first symbol's hypothesis, formed from 6-bit mantissas
that share one shift per lag and hypothesis.

THRESHOLD must be at least 24 with one antenna and at least 16 with both
antennas, because noise candidates must leave the table room for the
S-SSBs. The mean number of entries that noise candidates hold is given in
the table below, for noise through the reference model's window, lanes and
candidate rule over 200,000 lags. The RTL's local maximum admits somewhat
more candidates (Reference Model, section 11).

=========  ==================  ====================
THRESHOLD  One antenna         Both antennas
=========  ==================  ====================
12         29                  12
16         13                  2.4
20         5.0                 0.4
24         1.9                 0.06
32         0.25                0
=========  ==================  ====================

Below these values the table is full for much of the time, so an S-SSB whose
symbols are weaker than the noise candidates around them can be lost and
pairs of noise candidates are reported. A strong S-SSB is still detected,
since its symbols have the largest margins.

The reference model pairs with the first symbol's hypothesis exactly 137 lags
later and uses 16-bit frequency products (Reference Model, sections 7 and
11). Its detection figures, which set the reset value of THRESHOLD, are
therefore an estimate for the rule above.

5 S-SSS detection
=================

5.1 Detector
------------

The detector reads the first S-SSS symbol of both antennas from the ring,
starting 274 samples after the first S-PSS sample. The ring delivers two
consecutive samples of each antenna a cycle from an even ring position, so
the window starts at the even position at or before first + 274. The
detector is armed when the pair of its target forms, with the writer about
first + 266 (section 4.4), and starts once the writer has written the last
sample of that window (about first + 401). Its figures are given below.

================================================  ============================
Item                                              Value
================================================  ============================
DFT (64 bin pairs x 64 sample pairs)              4,096 cycles (53 µs)
result after the detector's start                 about 7,150 cycles (93 µs)
differential bin store (126 x 8 bits)             1,008 bits
================================================  ============================

The bins of elements 63 + m and 63 - m use the same four real sums, so one
pass over the symbol gives both, and the DFT takes 4,096 cycles rather than
the 8,128 of one bin at a time. A search of 21 passes over 127 steps
follows. The time to the result was 7,151 cycles in the unit simulations of
the detector against the reference model (Reference Model, section 11).

The arithmetic is that of the reference model (Reference Model, section 8).
Each component is shifted right by WINDOW_SHIFT - 2 (at least 0) and
saturated to ±31, which gives 6 bits. The twiddles are round(3 cos) and
round(3 sin), so their magnitudes take three levels, and the bins are kept at
8 bits. Only the real part of each differential bin, summed over the
antennas, is kept, also at 8 bits. The statistic is differential
across adjacent subcarriers, so it needs no S-PSS DFT and does not depend on
the residual timing error of the S-PSS peak. The decision is the largest
candidate sum over the 336 N_ID,1 (the lower N_ID,1 on a tie), and the
metric is that sum, taken as 0 when negative, at most 16,002.

5.2 Ring lifetimes
------------------

A sample lives in the ring for 1,024 sample periods before the writer
overwrites it, and a reader may use it while the writer is less than 1,000
samples ahead (section 7.2). The lifetimes that bound the detector follow
from that bound and the S-SSB layout at 3.84 Msps (137-sample symbols,
S-SSS 274 samples after the first S-PSS sample).

===============================================  ================================  ==========
Quantity                                         Arithmetic                        Time
===============================================  ================================  ==========
ring depth                                       1,024 / 3.84 Msps                 267 µs
readable span                                    1,000 / 3.84 Msps                 260 µs
S-SSS symbol, counted from its end               (1,000 - 128) / 3.84 Msps         227 µs
S-SSB start, counted from the S-SSS symbol end   (1,000 - 550) / 3.84 Msps         117 µs
===============================================  ================================  ==========

The DFT reads the ring for 53 µs of the 227 µs available, and the search then
works from the bin store. The S-SSB start sets the tighter deadline, because
the sample output begins there (section 8). The manager arms the detector
for one S-SSB in each occasion (section 5.3).

5.3 Choice of target
--------------------

The manager arms the detector for one S-SSB per occasion. Targets are of two
kinds.

* A new peak is one that matches no peer entry (same sequence, position
  within 2 samples). It is entered in the peer table as an untracked
  candidate.
* A tracked peer is due for a check SSS_REVISIT occasions after its last one
  (default 8), and overdue after twice that.

At each occasion rollover the manager chooses the next target in the order
below.

1. The overdue tracked peer that has waited longest.
2. The next untracked candidate after the last one served, taken in turn
   through the table in entry order, starting after entry 0 after core reset.
3. The due tracked peer that has waited longest.

The detector is armed at the first pair of the target's sequence and
position that forms in the occasion (section 4.4), while S-SSS detection is
enabled (CONTROL bit 3) and the detector is idle. New peaks are therefore
served one per occasion, and a tracked peer is checked within 2 x
SSS_REVISIT + D occasions of its last check, where D is the number of
overdue peers ahead of it.

A pair is compared with the target by its position within the period, as
in the match of section 6.3. An S-SSB in the last samples of the period
forms its pair after the next rollover has begun, and it still arms the
detector for the target at its position. The target of an occasion can be
armed from its fetch at the rollover until the next rollover has fetched
another target or found none, so a pair that forms during a rollover,
ahead of the fetch, is compared with the previous target.

A result for an untracked candidate makes it tracked under the resolved ID.
If that ID is already tracked in another entry, that entry takes the new
position and the candidate is deleted. When a check of a tracked peer returns
another ID, the manager creates a tracked entry with the new ID in the first
free entry (section 6.3) and marks the old entry, which becomes due again at
once. If its next check also returns another ID, the old entry is removed,
and if it returns the stored ID, the mark is cleared. A second vehicle that
arrives within 2 lags on the same sequence therefore cannot take the place of
a tracked peer unseen.

6 Sync-source manager
=====================

6.1 Priority levels
-------------------

The manager ranks the sources by the sidelink synchronization reference
selection rules of 3GPP TS 38.331 (NR; Radio Resource Control (RRC) protocol
specification), section 5.8.6.2. CONTROL bit 5 selects the GNSS-based or the
base-station-based order. The levels are listed below, 1 being the highest.

=====  =====================================  =====================================
Level  GNSS-based (CONTROL[5] = 0)            Base-station-based (CONTROL[5] = 1)
=====  =====================================  =====================================
1      GNSS                                   base station
2      peer directly synchronized to GNSS     peer directly synchronized to a base
                                              station
3      peer indirectly synchronized to GNSS   peer indirectly synchronized to a
                                              base station
4      base station                           GNSS
5      peer directly synchronized to a base   peer directly synchronized to GNSS
       station
6      peer indirectly synchronized to a      peer indirectly synchronized to GNSS
       base station
7      any other peer                         any other peer
=====  =====================================  =====================================

A peer's level follows from its sidelink ID and its inCoverage flag, as
listed below. The flag counts as set only when a coverage word with a good
CRC has arrived for the peer and carried it.

================================  ==========================================
Peer class                        Sidelink ID and inCoverage flag
================================  ==========================================
directly synchronized to GNSS     ID 0 with inCoverage set
indirectly synchronized to GNSS   ID 0 or 337 with inCoverage clear
synchronized to a base station    ID 1 to 335 (directly with inCoverage set,
                                  indirectly with it clear)
any other peer                    ID 336, ID 337 with inCoverage set, and
                                  ID 338 to 671
================================  ==========================================

6.2 Selection
-------------

GNSS is present for GNSS_TIMEOUT milliseconds after each rising edge of
sync_pps. The base station is present for BS_TIMEOUT milliseconds after each
sync_bs_frame strobe, and only while sync_bs_valid is high (registered at
the port, so one core cycle late in the selection). Each source
counts its age in whole milliseconds of 76,800 core cycles from its own last
event, so a timeout of N keeps it present for exactly N ms, and a timeout of
0 keeps it absent. The ages do not use the timebase, so they run while the
receive ports are stopped. The bench run ``sync`` checks these timeouts.

The lowest level present wins. Peers never take level 1 or 4, so GNSS, the
base station and a peer never tie. Among tracked peers of one level the one
with the highest filtered power is chosen, and the peer already selected
counts with twice its power, so that two peers of similar power do not
alternate.

Peers are ranked at each occasion rollover for both priority orders at once,
and CONTROL bit 5 picks one of the two rankings. A change of order therefore
takes effect at once and does not withdraw the ranked peer (bench run
``sync``). GNSS and base-station presence are followed in every cycle. A
PEER_WRITE of a ranked peer, or any write that leaves it untracked
(PEER_CLEAR, or removal after a second ID mismatch), withdraws it from the
ranking until the next rollover, and no peer is selected until then.

The manager sends a SYNC report, and updates SYNC_STATE, whenever the kind,
level or peer index of the selected source changes. The fields are given in
the interface document, section 6.

6.3 Occasions and re-measurement
--------------------------------

An occasion starts at the first accepted index 0 of a subframe whose count
modulo the OCCASION period equals the offset modulo the period. A period of 0
acts as 65,536. At the start of each occasion the manager merges every
result still waiting, increments its 16-bit occasion count, ages the table,
ranks the peers, loads the capture table, sends the PEER and OCCASION
reports and fetches the next S-SSS target.

Up to 32 tracked entries are loaded each occasion, oldest measurement first.
The age of a measurement is the incremented occasion count less the entry's
word 5 (interface document, section 10.1), and every age of 7 or more counts
as 7. Entries of equal age are loaded in entry order. A load carries the
absolute position of the peer's first S-PSS symbol. The capture table turns
a position into a 16-bit lag count, which reaches only about 8.5 subframes
ahead of the newest sample, so positions in subframes 0 to 7 of the period
are loaded at the rollover, and each later subframe's scan loads those up to
7 subframes ahead. A peer whose position lies in the last 384 samples of the
period is carried over the next rollover when its capture is still pending
as the rollover begins, because the result has not arrived or was not
merged (section 6.4). It keeps its capture slot, is not reloaded in that
occasion and is not counted as missed. With the manager otherwise idle,
every index from 3,575 of the period's last subframe is carried, or from
3,577 for a period of 9 to 65,535 subframes, whose rollover first waits for
the subframe's load scan. The index just below either bound lies within a
cycle of the rollover's start and may go either way, and other manager work
at the rollover moves the bound later.

Every detection is compared with all 64 entries. It matches an entry of the
same sequence whose position lies within 2 samples of the detection, across
subframe and period edges. Up to 4 matching entries record the occasion of
the match, and a matching untracked candidate also takes the detection's
position. A detection that matches nothing creates an untracked candidate in
the first free entry in the order 0, 32, 1, 33, and so on to 31, 63.
Untracked candidates age and expire like tracked entries but are not loaded
into the capture table.

An entry expires at the rollover at which the number of whole occasions
since its last matched detection reaches PEER_TIMEOUT. With PEER_TIMEOUT of
1, a peer detected in one occasion is present through the next one and
absent after it. A PEER_TIMEOUT of 0 expires every entry at the next
rollover.

6.4 Tracking
------------

A capture result is merged into its entry only when the entry is waiting
for it and was matched by a detection in the current or the previous
occasion, so a capture of a peer that has left does not move the entry. A
merge updates the entry as follows.

* The capture is taken at the integer index of the position, and the
  position becomes that index plus the timing error. The error is derived
  from the early, prompt and late powers in sixteenths of a lag and clipped
  to half a lag (one lag when a neighbour exceeds the prompt power). An
  error of 8 or more moves the index one lag later, and one below -8 moves
  it one lag earlier, so the fraction stays within -8 to +7 sixteenths.
* The frequency word takes the measured phase step between the two S-PSS
  symbols on the first measurement, and otherwise moves halfway to it. The
  Doppler hypothesis for the next capture follows from it, with boundaries
  at -3, 0 and +3 kHz.
* The filtered power takes the measured prompt power on the first
  measurement, and otherwise moves a quarter of the way to it.

Because the timing discriminator truncates, the position of a peer that
stands still settles between the peer and the sample nearest to it, up to
0.35 lag from the peer, and the integer index, which is the SYNC timing
reference, settles on that sample. The bound is computed from the
discriminator of the interface document, section 6.2, for a noiseless S-PSS
peak (close to sinc squared in lags, Reference Model, section 9) and a
prompt of 32 or more. The timing error is then 0 for offsets up to 0.35 lag.
A peer within 0.01 lag of halfway between two samples can settle on either
of them. The interface document gives the scaling of each field in section
6.2 and the peer entry in section 10.1.

7 Memories
==========

7.1 Macros
----------

The six macros are the kit's dual-port SRAMs (one read-write port, one read
port). Their use is given below.

============  =================================  ===========================  ==========================  =================
Instance      Macro                              Contents                     Port 0 (read and write)     Port 1 (read)
============  =================================  ===========================  ==========================  =================
ring 0 to 3   sky130_sram_2kbyte_1rw1r_32x512_8  1,024 samples per antenna,   writes, sample output       S-SSS detector
                                                 16-bit I and Q               reads
peer 0, 1     sky130_sram_1kbyte_1rw1r_32x256_8  64 peer entries of 8 words   sync-source manager         command read-back
============  =================================  ===========================  ==========================  =================

Ring macros 0 to 3 hold antenna A even, A odd, B even and B odd samples,
selected by ``lag_count[0]`` and addressed by ``lag_count[9:1]``. Peer entry
e lies in macro e[5] at address {e[4:0], word}.

7.2 Ring access rules
---------------------

The ring writer is always ahead of both readers. A write on port 0 has
priority over a sample output read, which then waits one cycle. A read of
either reader is issued only while the writer is less than 1,024 - D - 20 =
1,000 samples ahead of it, where D = 4 is the read pipeline depth of both
readers in cycles and 20 is one lag slot of margin. A read 999 samples
behind the writer is issued, and one 1,000 behind is refused. Counting D in
samples rather than cycles overstates it, since the writer advances one
sample every 20 cycles. The bound is checked when the read is issued, so no
read meets a write of the same word. A reader that reaches the bound has
overrun. This aborts its S-SSB and is reported (RING_OVERRUN_SSS or
RING_OVERRUN_SMP). A sample output read ahead of the writer waits for its
sample.

Read data leaves a macro after the falling edge of its clock, so a read has
half a cycle (section 10.4). It is registered beside the macro before it
travels.

7.3 Peer table rules
--------------------

The manager uses port 0 of the peer macros and the command read-back uses
port 1. A read-back that has begun copies all eight words of the entry into a
buffer before the manager may write that entry, and the copy does not wait
for the report stream. A read-back requested while the manager is writing
the entry starts after that write. A read-back therefore returns the entry
wholly from before or wholly from after any update, and no read meets a write
of the same word.

8 Sample output
===============

When the S-SSS detector returns a result and sample output is enabled, the
block streams that S-SSB from the ring on the smp stream, 1,920 samples
starting 148 samples before the first S-PSS sample, corrected by the
frequency estimated for that S-SSB. The stream starts at the detector's
result and follows the ring writer, since the S-SSB (500 µs) is longer than
the ring (267 µs). Each sample is sent as antenna A's word followed by
antenna B's word, so the two antennas share one pass over the ring.

The first sample of the S-SSB is the oldest that the stream reads, and each
sample must still lie within the overrun bound of section 7.2 when it is
read. The margin that the stream has at its start is derived below.

=================================================  ===================
Quantity                                           Samples
=================================================  ===================
first sample of the S-SSB                          first - 148
last writer position at which it can be read       first + 851
writer position at the detector's start            first + 401
detector's result after its start                  about 357 (93 µs)
writer position at the stream's start              about first + 758
margin to the bound at the stream's start          about 92 (24 µs)
=================================================  ===================

The detector's result must therefore arrive within 450 samples (117 µs) of
its start, and it arrives after about 357. The stream reads faster than the
writer advances (one sample every 20 cycles), so the margin is kept while
smp_ready stays high. If smp_ready stays low, the stream stops after three
words and the writer closes the margin, so the demodulator must start
accepting within about 24 µs of the first smp_valid, or the transfer aborts.

9 Resets
========

9.1 Reset inputs
----------------

Each clock domain has a separate active-low reset input, asserted
asynchronously and released through slss_reset_sync in that domain. Each
reset input must stay asserted for at least 4 cycles of each running clock
that it reaches, which is 4 x 32.552 = 130.2 ns while the receive clocks run
and 4 x 13.0208 = 52.1 ns otherwise. The core reset reaches all three
domains, and a receive reset reaches its receive domain and CORE_CLK.

In CORE_CLK a receive reset is seen only as a level synchronized by
slss_sync_cell. It blocks FIFO reads and clears the FIFO read side
synchronously, and it drives no asynchronous reset pin of a CORE_CLK
register. The minimum pulse width above ensures that the synchronizer sees
the level.

9.2 Reset of one domain alone
-----------------------------

No port accepts a transfer while the logic behind it is in reset. The effect
of each reset asserted alone is given below.

============  ================================================================
Reset         Effect
============  ================================================================
core_rst_n    cmd_ready, cov_ready, rpt_valid and smp_valid are low. Both
              FIFOs are held empty on both sides, so no receive sample is
              written. Configuration returns to its reset values. After
              release, a scrub of 64 cycles clears the valid bit of every peer
              entry, and cmd_ready stays low until it ends.
rxa_rst_n     Antenna A leaves the search. Its FIFO is held empty and its
              decimator, derotator and elastic buffer are flushed. Antenna B
              continues without loss. After release, A returns at port A's
              next start-of-subframe flag as in section 3.3.
rxb_rst_n     As rxa_rst_n, for antenna B and port B.
============  ================================================================

A report, stream word or coverage word that is waiting when core_rst_n is
asserted is lost. The capture registers of the receive ports have no reset.

10 Floorplan and timing plan
============================

10.1 Outline
------------

The outline is an L, 1.5 times as wide as tall, with a notch of 40% of the
width and 45% of the height at the north-east corner for the PSBCH
demodulator. The core area of the L follows from 46% utilization, counting
cells and macros, of the frozen RTL. The outline is frozen with it, and the
present RTL starts at 46.79% of the L (2,590,172 µm² synthesized in
run 41).

The macro area is taken from the LEF sizes.

=================================  ===================  =====  ============
Macro                              Size (µm)            Count  Area (mm²)
=================================  ===================  =====  ============
sky130_sram_2kbyte_1rw1r_32x512_8  683.10 x 416.54      4      1.138
sky130_sram_1kbyte_1rw1r_32x256_8  479.78 x 397.50      2      0.381
total                                                          1.520
=================================  ===================  =====  ============

With a bounding box of width W = 1.5 H, the L covers
(1 - 0.40 x 0.45) W H = 0.82 x 1.5 H² = 1.23 H². The outline below is
derived from the cell area of the first synthesis, 1.109 mm² (runs/01).

===========================  =====================================  ================
Quantity                     Arithmetic                             Result
===========================  =====================================  ================
area of the L                (1.109 + 1.520) mm² / 0.46             5.71 mm²
height H                     sqrt(5.71 / 1.23) = 2,155.6 µm,        2,154 µm
                             on the row grid
width W                      1.5 x 2,155.6 µm, on the site grid     3,233 µm
notch                        0.40 W x 0.45 H, on the grids          1,293 x 968 µm
area left beside the macros  5.71 - 1.52                            4.19 mm²
===========================  =====================================  ================

The cells fill about 26% of the area left beside the macros (1.109 / 4.19),
which leaves room for the macro channels and keep-outs, the grid, the clock
trees and repair. The floorplan script computes the outline in this way from
the synthesized netlist. For the frozen RTL (commit a1849b6), whose netlist
has 1.026 mm² of cells (``outline.txt`` of the floorplan stage, run 14), the
same steps give the outline of the block as built:

===========================  =====================================  ================
Quantity                     Arithmetic                             Result
===========================  =====================================  ================
area of the L                (1.026 + 1.520) mm² / 0.46             5.535 mm²
core height H                sqrt(5.535 / 1.23) = 2,121.3 µm,       2,121.60 µm
                             on the 2.72 µm row grid
core width W                 1.5 x 2,121.3 µm, on the 0.46 µm       3,181.82 µm
                             site grid
notch                        0.40 W x 0.45 H, on the grids          1,272.82 x 954.72 µm
die                          core plus 10.12 µm and 10.88 µm        3,202.06 x 2,143.36 µm
                             margins on the site and row grids
===========================  =====================================  ================

The planned figures and those of the first synthesis are compared below.

=======================  ==================  ==================
Quantity                 Planned             First synthesis
=======================  ==================  ==================
cell area                0.48 mm²            1.109 mm²
L area                   4.35 mm²            5.71 mm²
bounding box             2,820 x 1,880 µm    3,233 x 2,154 µm
notch                    1,130 x 850 µm      1,293 x 968 µm
=======================  ==================  ==================

The floorplan script gives OpenROAD the L as a polygonal die area and a
polygonal core area (``initialize_floorplan`` with a polygon), with 10 µm
between core and die edges. Rows, pins, taps, the grid and the placer follow
the polygon, so the notch gets no rows. The notch is also obstructed on every
layer, so that the router and the abstract see it.

The polygonal die has been routed to 0 violations, written as GDS and as a
LEF abstract with the notch obstructed, and passed the kit's DRC deck, LVS
and sign-off's routing check in run 21.

10.2 Placement
--------------

The first placement follows the data flow, and the floorplan script places
the macros from the measured outline.

* A west band about 350 µm wide holds port A's capture, FIFO, decimator and
  derotator in its upper half and port B's in its lower half. Each port's
  capture registers are within 50 µm of its pins.
* The four ring macros form a 2 by 2 cluster in the south band, 100 µm from
  the east edge of the core (40 µm until run 27: the strip beside the
  eastern pair, which faces port 1's address pins, carried nets routed round
  the SRAM that broke the slew limit in run 26). The cluster is
  2 x 683.1 + 100 = 1,466 µm wide, so its west edge lies about 1,615 µm from
  the west edge of the core (3,182 - 100 - 1,466 on the core). Its top lies about 121 µm below the
  notch's horizontal edge (120 µm asked, then put on the SRAM grid), so that
  the ring read registers and the sample output sit between the ring and the
  smp pins, and the band under the lower pair is about 111 µm high. A 70 µm
  band above the cluster (run 09) and a 91 µm band below it (run 12)
  overflowed global routing at the pin rows (runs/12_clean_global_route.rst).
* The sample window, the lanes and the peak detector fill the middle of the L
  between the west band and the ring cluster.
* The S-SSS detector and its bin store lie north-west of the cluster, around
  the inner corner of the L.
* The two peer macros lie along the north edge of the north-west arm, 200 µm
  west of the notch's vertical edge. The manager and the report logic lie in
  the band between them and the notch.
* The command interface lies at the south edge west of the ring cluster.

Macros keep channels of 100 µm between them, face the pins of their
busier port towards the logic that uses them, and have their top edges 0.8 µm
above a multiple of 6.9 µm. Cells keep 20 µm from each macro's long edges,
which carry the data pins on met4, and 4 µm from its short edges; the
channels carry soft blockages. With 60 µm channels and 4 µm halos all
round, the placer packed logic up to the pin rows and global routing
overflowed there (run 09). All four SRAM edges carry signal pins, so no macro
is flush with the core edge. Each keeps at least 40 µm to it, which also
leaves rows wide enough for tap cells.

Signals route on met1 to met4. The power grid uses met4 and met5 straps, and
each SRAM's supply pins are joined to it by a macro grid. The static drop is
at most 3% on each rail with 5 mW in each SRAM.

10.3 Pins
---------

The pins are grouped by edge as in the interface document. The pitch
available on each edge follows from the pin count and the edge length of the
outline in section 10.1, less 40 µm at each corner. Pins on the vertical
edges use met3 (track pitch 0.68 µm) and pins on the horizontal edges use
met2 (0.46 µm).

================================  ====  ===========  ===========  ==========
Edge                              Pins  Length (µm)  Usable (µm)  Pitch (µm)
================================  ====  ===========  ===========  ==========
west (ports A and B)              30    2,154        2,074        69.1
south                             58    3,233        3,153        54.4
notch, vertical inner edge        84    968          888          10.6
notch, horizontal inner edge      35    1,293        1,213        34.7
================================  ====  ===========  ===========  ==========

The densest edge, the notch's vertical edge with the rpt and cov streams,
still has 15 met3 tracks per pin. The pins are therefore placed as compact
groups rather than spread over the edges. They are 6.8 µm apart (10 met3
tracks) on the west edge and the notch's vertical edge, and 9.2 µm apart
(20 met2 tracks) on the south edge and the notch's horizontal edge. A port's
group on the west edge then spans about 95 µm, the south group 524 µm, the
notch's vertical group 564 µm and its horizontal group 313 µm. On the west
edge each port's 15 pins stay together in its half, with the clock pin in
the middle of its 13 data and frame pins.

10.4 Timing plan
----------------

At the slow corner (ss, 1.60 V, 100 C) a core path has 13.0208 - 0.40 =
12.62 ns, or 12.0 ns after the 5% derate. Less a scan flop's clock-to-output
(0.55 ns) and setup (0.46 ns), about 11.0 ns remain, which is nine levels of
full adders or mux4 cells at 1.2 ns each. The lane's accumulate loop and the
window fanout are pipelined to that depth as section 4.1 states.

The port budgets leave the block 13.02 - 7.0 = 6.0 ns on the south edge and
13.02 - 5.2 = 7.8 ns at the notch, before the 0.40 ns of uncertainty. They
count from the mean clock arrival at the registers, so insertion delay does
not consume them. The 5% derate does: sign-off takes the reference arrival
late and the capturing register's early, with no common path credited, so
at about 3 ns of insertion a port path loses about 0.3 ns at ss. Outputs to
the notch are registered at the notch pins.

The shift-mode hold repair after the clock tree adds delay cells of up to
1.1 ns at ss, and the shift mode's 40 ns period does not see what they do
to functional setup. It therefore keeps off every net of a functional setup
path with less than 0.5 ns of slack, the worst four paths to each endpoint
and the worst path from each stream input to each endpoint, so that its
cells go behind the fan-out of the command port's input nets.

**Receive capture.** Data and frame are valid 1.2 ns either side of each
clock edge at the pins. The port delays are written against the launching
edge at the pin, -max 16.276 - 1.2 = 15.076 ns and -min 1.2 ns, so setup
checks pair opposite edges and hold checks pair like edges. After
uncertainty the setup side keeps 1.2 - 0.65 = 0.55 ns and the hold side
1.2 - 0.05 = 1.15 ns. A scan flop (sky130_fd_sc_hd__sdfxtp) needs about
0.46 ns of setup at the slow corner, so data matched to the clock would miss
setup once 5% derate is applied. The capture clock is therefore designed to
arrive about 0.6 ns after the data at the slow corner, with an insertion near
1.2 ns (at most 3 ns). Both paths use cells of the clock tree's kind, so the
offset scales with the clock to about 0.25 ns at the fast corner.

The margins below assume 5% derate on both paths (late +5%, early -5%), the
Liberty setup of sdfxtp at sharp edges and a hold requirement of zero, which
the Liberty beats at both corners.

==================================================  ===========  ===========
Item (ns)                                           Slow corner  Fast corner
==================================================  ===========  ===========
clock insertion C                                   1.20         0.50
data path D (C less the designed offset)            0.60         0.25
setup side after uncertainty                        0.55         0.55
early clock against late data (0.95 C - 1.05 D)     0.51         0.21
flop setup                                          0.46         0.12
setup margin                                        0.60         0.64
hold side after uncertainty                         1.15         1.15
late clock against early data (1.05 C - 0.95 D)     0.69         0.29
hold margin                                         0.46         0.86
==================================================  ===========  ===========

The per-lane skew target of 0.4 ns allows the lanes to spread from 0.4 to
0.8 ns of offset around the designed 0.6 ns. At the slow corner a lane at
0.4 ns keeps 0.39 ns of setup margin and a lane at 0.8 ns keeps 0.27 ns of
hold margin. The measured margin and skew for each lane, edge and corner
come from the sign-off run and are not yet measured.

The capture registers have no reset. The falling-edge registers are
rising-edge scan flops on an inverted branch of the receive clock. A
register-to-register half-cycle path in a receive domain has 16.276 ns less
the 1.63 ns duty-cycle term, which is 14.65 ns.

**Ring reads.** A ring read is launched by the macro on the falling edge and
captured by the register beside the macro on the next rising edge. The
macro's only timing view is typical (1.80 V, 25 C), which sign-off derates by
10%, so this margin is an estimate.

===============================================  ==========
Item                                             ns
===============================================  ==========
half of 13.0208                                  6.51
macro clock-to-output, typical, 27.6 fF load     0.53
same with the 10% derate                         0.58
setup uncertainty                                0.40
register setup (sdfxtp, slow corner)             0.46
remaining for the wire to the register           about 5.1
===============================================  ==========

Even if the slow-corner clock-to-output were three times the typical figure
(1.6 ns), about 4 ns would remain.

**Clocks.** RXCLK insertion from the port to the capture flops is at most
3 ns. CORE_CLK insertion is at most 3.5 ns, to match the demodulator, with a
skew of 0.7 ns.

10.5 Core clock tree
--------------------

CORE_CLK enters on the south edge at x = 871 µm and passes the clock mux
beside the pin. Its registers fill the L, up to about 3.3 mm of Manhattan
distance from the pin. The tree is built by ``flow/cts.tcl`` from the bottom
up and is then balanced from the top down with delay cells.

==================  ======================================================
Level               Structure
==================  ======================================================
leaf                clkbuf_8, at most 24 registers, 0.09 pF and 100 µm
first branch        clkbuf_16, at most 12 leaves or clock gates, 0.20 pF,
                    400 µm across
spoke               clkbuf_16 beside its region's hub, at most 0.30 pF of
                    branch inputs and wire counted from the hub
trunk               clkbuf_16 beside the mux, then repeaters at an even
                    pitch of at most 1,500 µm to the hub
==================  ======================================================

The branch inputs are split into eight regions of equal count, and a region
wider than 2,000 µm (half perimeter) is halved across its longer side. The
two eastern regions, where registers are sparse, spanned up to 2,776 µm
with spokes of 1.3 mm, and as four regions their spokes reach at most
950 µm. Each region's hub stands at the point that minimizes the distance
to its farthest item. Each trunk runs north from the mux and then east or
west to its hub, and the mux drives only the trunks. A hub drives up to 20 spokes, so that every region is served by one
branch level below its spokes. The SRAM clock pins have leaves of their own
beside the pins. A clock gate is cloned for each group of at most 24 of its
registers within 0.035 pF and 250 µm, and each clone stands among its group
and drives it directly, in place of a leaf.

The balance delays every subtree that is early by more than 0.08 ns, to
0.12 ns under the latest register of the undelayed tree, and a delay cell
never passes that aim. Delayed subtrees in the dense capture and detector
area under the peer SRAMs read up to 0.24 ns later after routing than on
placement parasitics, against at most 0.05 ns for the latest registers of
the east arm, so the aim keeps them from setting the insertion. On the
routed wires a delayed subtree can still arrive later than it aimed, so
the first two ECO rounds trim the balance on the extracted parasitics. A
subtree whose latest register lies more than 0.66 ns (derated, ss) after
the tree's earliest register gives up its delay cells, or takes shorter
ones, as far as none of its registers comes earlier than the tree's
earliest. Run 41's routed tree reaches the registers in 2.849 to 3.475 ns
at ss with the derate, a skew of 0.626 ns, against the limits of 3.5 ns and
0.7 ns.

The repeater pitch follows from the 1 ns slew limit at the slow corner. The
flow estimates clock wire at 0.35 Ω and 0.196 fF a micron, fitted to the
extraction of run 28's routed spokes, which ran mostly on met3 and met4 at
0.25 to 0.40 Ω a micron. A clkbuf_16 driving 1,500 µm of such wire and a
0.05 pF end load has about 0.48 ns of slew at its output and about 0.53 ns
at the far end, which leaves half the limit for detours and antenna diodes.
A single 2.8 mm net would reach about 1.09 ns, as run 28's longest spoke
did. At this pitch the wire's resistance adds only about 0.05 ns to the
slew that the driver's load gives, so a wider wire rule would gain little
and is not used.

Every tree net that feeds only tree cells and has over 100 µm of global
route is held to met3 and met4, at global route and again after each ECO
round's incremental route. The router honours the clock layers in its first
pass, but its overflow rounds lay segments of such nets two layers lower on
the same gcells, and an incremental reroute does not take them up again
(``core_trunk_0_0`` went from 338 µm of met3 and 380 µm of met4 to 338 µm
of met1 and 373 µm of met2 on run 29's placement). The flow therefore moves
each met1 or met2 guide segment of such a net to the layer of the same
direction two above, with a via stack at each end, and the stage fails if
one is left. Leaf nets into register clock pins stay on the signal layers.

10.6 Spare cells
----------------

Spare cells let a function change after the base layers are made be done
in metal. They stand in groups of 21 cells, one tie cell and 20 spares,
chosen from the functions that the frozen netlist uses most and that small
fixes need. The flop is the block's own scan flop with an asynchronous
reset.

The cells of one group are listed below.

==============  ===========================  =====  ==========
Function        Cell (sky130_fd_sc_hd\_\_)   Count  Area (µm²)
==============  ===========================  =====  ==========
inverter        inv_2                        2      3.75
NAND2           nand2_1                      2      3.75
NOR2            nor2_1                       2      3.75
AND2            and2_1                       1      6.26
OR2             or2_1                        1      6.26
NAND3           nand3_1                      1      5.00
NOR3            nor3_1                       1      5.00
AOI21           a21oi_1                      2      5.00
OAI21           o21ai_1                      2      5.00
mux             mux2_1                       1      11.26
XOR2            xor2_1                       1      8.76
buffer          buf_8                        1      15.01
flop            sdfrtp_1                     1      31.28
antenna diode   diode_2                      2      2.50
tie             conb_1                       1      3.75
group                                        21     140.1
==============  ===========================  =====  ==========

The groups are made in the placement stage, after the scan chains are
stitched and the port and SRAM read buffers are in, and are legalized with
the design by its detailed placement. They stand on a staggered grid of 240 µm along the rows, with rows of
groups 120 µm apart and every second one shifted by half a pitch, so no
place is farther than 120 µm from a grid point. Where the command
interface, the sync-source manager, the report interface and the S-SSS
detector hold at least half the cells of a 120 µm square, its centre gets
a group too, since control logic is where function changes land. Points on
an SRAM, its halo, a soft-blocked channel or the notch move to the nearest
free place within 60 µm or are dropped. A placed cell that is still over
140 µm from every group then gets a group of its own beside it, in the
channels between the SRAMs too, where the ring read registers stand. The
placement's repairs then add buffers along long wires, and a second pass
gives those that stand out of reach groups of their own before
legalization.

On run 30's global placement this gives 298 groups (222 before the
repairs and 76 after them), 6,258 cells and 41,760 µm², which is 3.00% of
the standard-cell area, and the farthest placed cell is 146.7 µm from a
group. That is above the 2% aimed at, because the second pass places
groups one by one beside the repair buffers in the SRAM channels and along
the die edges. Run 30 itself made the groups in global placement (232
groups, 2.41%), before the read buffers, and left 84 of them out of reach.

Every placed cell must have a group within 150 µm (Manhattan distance from
the cell's origin to the group's tie cell). A drive-1 spare reaches the
1 ns slew limit at the slow corner at about 0.07 pF, which is about 350 µm
of signal wire at 0.193 fF a micron with a few pin loads. A patch that runs
150 µm to a spare and 150 µm back stays within it.

Each group's conb_1 drives every logic input of its spares from LO,
through a net of its own (``spare_<column>_<row>_lo``). Its HI output, every
spare output and the diodes' pins are on no net. The spare flop's CLK, D,
SCD, SCE and RESET_B are all on LO, so it is held in reset with Q at 0 in
both modes and is on no scan chain and no clock tree. A later ECO that uses
a flop connects CLK to the nearest CORE_CLK leaf net in metal. That adds
one sink of about 2.3 fF and some tens of microns of wire to a leaf that
drives at most 24 registers and 0.09 pF, so the leaf's arrival moves by a
few picoseconds and the skew budget is unchanged. The ECO then re-times
that leaf's registers.

The spares' supplies are connected before they are kept from repair. The
logic spares, the diodes, the tie cells and the tie nets are then marked
so that no repair, buffer removal or resizing touches them, and each ECO
round marks them again by the prefix ``spare_`` before its repairs. The
flops are left unmarked, because a marked flop stops the tree builder
(ODB-0370). With no net on Q and a marked tie net, no repair reaches them.
The finish stage clears every mark before it connects the supplies. Spare
cells appear in the final netlist, the LVS and the GDS. They are not
functional cells and are counted apart by the scan checks and the spare
check (section 11).

10.7 Decoupling and filler cells
--------------------------------

The free sites left after the second ECO round get the kit's decap cells
(decap_12, 8, 6, 4 and 3), then fill_2 and fill_1. The ECO rounds run
before, so their cells keep the free sites. The router draws no signal wire
on li1 beyond the landing of each mcon on a pin, and a decap's met1 is only
its supply rails, so a decap placed after routing meets no wire. An and2_0
breaks npc.2 beside a decap, as a conb_1 does beside some cells, so every
free site that abuts an and2_0 or a conb_1 gets a fill_1 before the decaps
go in.

10.8 Metal-only changes
-----------------------

A metal-only change may alter mcon and every layer above it (met1, via,
met2, via2, met3, via3, met4, via4 and met5). The wells, diffusion, poly,
licon and li1 stay as they are, and so does every cell and its place, fill
and decaps included. In the terms of sign-off's frozen check, such a change
keeps ``base_layers``, and its ``layers`` are those above. The split lies
below mcon because every cell pin of sky130_fd_sc_hd is on li1 and the
router draws no li1 wire, so a spare's output is reached by a new mcon on
its pin and a tie connection is cut by removing the mcon and met1 at the
spare's input. Neither needs a change to li1.

11 Test
=======

All registers are on the 8 scan chains (scan_in[7:0] to scan_out[7:0]),
stitched by placement. The falling-edge capture registers stand at the start
of their chains so that no lockup latch is needed. Clock gates take scan_en
as their test enable. Reset synchronizers are bypassed while test_mode is 1,
so that scan controls all resets. No chain ends on the first stage of a
synchronizer.

When test_mode is 1, all domains are clocked by TEST_CLK through their clock
muxes, including during capture (scan_en low). A capture pulse therefore
clocks paths between the domains, for example from a FIFO write pointer
clocked through the receive tree (about 1.2 ns) to a synchronizer clocked
through the core tree (up to 3.5 ns). The shift constraints hold test_mode
at 1 and leave scan_en free, so that these capture paths are timed on
TEST_CLK and repaired for hold with the shift paths.

The tester's budget for the receive lane pins counts from the core tree's
mean arrival, while TEST_CLK reaches the capture flops through the receive
muxes. test_clk therefore reaches the two receive muxes through two
clkbuf_16 repeaters on the clock layers, placed by the clock-tree stage
beside the port buffer and halfway to the port A mux, in place of the
signal buffers that the placement's repair puts on the 2.4 mm wire. The
repeaters and their nets are kept from repair, like the lane cells.

Spare flops stand on no chain. The stitcher leaves out every cell named
``spare_``, and the floorplan check and the scan shift simulation count the
spare flops apart. Both fail on a flop that carries the prefix but drives a
net, and on a spare that a chain reaches.

The 8 chains hold 3,043 flops each, 24,344 in all, and a pattern shifts
through them in 6,150 test clock cycles (run 30's scan check).

12 Size
=======

The first synthesis (runs/01) mapped the full RTL with LANES = 16. Its cell
count for each unit is given below beside the plan's estimate.

=========================  =========  ==========  ===============  ======
Unit                       Instances  Estimate    First synthesis  Flops
=========================  =========  ==========  ===============  ======
correlator bank            1          24,900      42,363           11,342
decimator                  2          6,000       19,952           3,928
sync-source manager        1          2,500       14,223           2,518
S-SSS detector             1          7,000       10,908           2,077
derotator                  2          2,400       9,544            746
sample output              1          1,000       3,849            469
report interface           1          500         2,497            786
command interface          1          900         2,396            496
asynchronous FIFO          2          800         1,430            554
ring controller            1          800         1,009            564
capture, coverage, other              600         179              70
total                                 47,400      108,554          23,480
=========================  =========  ==========  ===============  ======

The correlator bank row holds the sample window, the lanes, the reference
table, the peer capture table and the peak detector. The last unit row holds
the two receive captures, the coverage interface and the remaining glue, and
the figures of every unit with several instances cover all of them.

LANES stays at 16, the lowest value that the bank supports. At 16 lanes the
count is already 2.6 times the 38,000 cells that the requirement plans, so
no value in the supported range comes nearer, and no function was cut to
reach a size. The estimate left out most of the storage, chiefly the 32
capture entries, the third half-band stage at 16 bits for both components,
and the manager's copy buffer, queues and two ranking trackers.

The planned size is therefore corrected to the frozen RTL's count of
100,650 cells at LANES = 16 (whole sign-off runs 16 and 17). The sign-off
limit on cells is twice that, 134,200 with the 1.5 allowance of the size
check, so the synthesized netlist may hold 201,300 cells. Synthesis now
keeps every RTL register under its own name (no state machine recoding, no
merging of equal flops, arrays mapped word by word), which the comparison
of the netlist with the RTL needs, and adds about 2,200 cells to the count.
The die keeps the frozen outline, whose bounding box of 3,202.06 by
2,143.36 µm (6,863,200 µm²) is the upper bound on die area.

13 Throughput figure
====================

The workload run of the testbench (``+test=workload`` of ``tb/slss_tb.sv``)
drives each clock at its nominal period. It reads LAGS_DONE and LAG_BUSY at
the start and end of its measured interval and prints
``FIGURE lag_cycles N``, where N is the change in LAG_BUSY divided by the
change in LAGS_DONE. The figure must be 20 or less. The run fails if the
change in LAGS_DONE differs from the change in SAMPLES_IN, so a skipped lag
cannot pass. The bench run ``workload`` printed ``FIGURE lag_cycles 17.00``.

14 Known limitation
===================

The S-SSB spans 132 subcarriers (3.96 MHz), but 3.84 Msps passes 128. In the
corrected samples, PSBCH subcarriers 0 and 1 fold onto subcarriers 128 and
129, and subcarriers 130 and 131 fold onto 2 and 3. The S-PSS and S-SSS
(subcarriers 2 to 128) do not fold onto each other. The sample rate and the
ring depth are the requirement's, so the aliasing stays. The owner of the
PSBCH demodulator must allow for it.

15 RTL freeze
=============

The RTL is frozen at commit a1849b6. The changes before it were those that
the placed and routed timing called for: the detector's judging, pairing
and table write from registered operands, the command and report port
cones, and the sample output's product. After the freeze an RTL change
needs a reason from a report, a review finding or a failing test, and the
reason is recorded with the change in its commit and in the Design Review.

The RTL changes made since the freeze are listed below, each with the
finding of the Design Review, section 1, that gives its reason.

=======  ===================  ================================================
Finding  Unit                 Change
=======  ===================  ================================================
R21      slss_sync_reference  sync_bs_valid is registered at the port before
                              it qualifies the base station's presence in the
                              selection.
R29      slss_sync_manager    A pair arms the S-SSS target when its position
                              within the period matches, in the current
                              period or the one before.
R30      slss_peak_detector   Every candidate stays a possible first symbol, a
                              pair is reported 138 lags after its second
                              symbol, and a new candidate takes a free entry
                              or else the one with the least margin.
R31      slss_sync_manager    A merge sets the position fraction to the timing
                              error measured from the integer index.
R32      slss_sample_window   Each lane sample is rounded to 4 bits, not
                              truncated.
R32      slss_sync_manager    A capture result that is not merged keeps word 7
                              bit 31 set.
R32      slss_sync_manager    SL ID 337 out of coverage takes the class of SL
                              ID 0 out of coverage, and SL ID 336 that of the
                              other peers.
R33      slss_peak_detector   Each table entry keeps its own subframe and
                              index and, for a pair, its first symbol's,
                              which the detection reports.
R34      slss_peak_detector   A new pair is announced when its phase step is
                              done.
R34      slss_sync_manager    The S-SSS detector is armed from a new pair
                              rather than from the DETECT.
R35      slss_peak_detector   The pairing table, lag store and detection
                              registers are written through clock gates and
                              read by one-hot selects.
R36      slss_peak_detector   A reported pair's fields are read in the cycle
                              of its report, before a new candidate can take
                              its entry.
=======  ===================  ================================================
