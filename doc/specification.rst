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
decimated sample index (0 to 3,839) of its antenna. The transceiver marks
both ports at the same instant, so equal indices on the two antennas are the
same instant. The derotator applies the coarse frequency step of
DEROT_FREQ_A or DEROT_FREQ_B and restarts its phase at index 0.

3.3 Admission to the window
---------------------------

Each antenna has an elastic buffer of 4 decimated samples ahead of the
window. The window accepts an index when the head of every enabled antenna's
buffer holds it. Each accepted index advances the timebase, which consists of
a 16-bit ring write position (``lag_count``), a 16-bit subframe count and the
12-bit index.

The rules below keep the search running when the two antennas disagree.

* When the head indices of the two antennas differ, the earlier one (modulo
  3,840, compared within half that range) is accepted, and the other antenna
  is marked absent for it. Its window takes a zero sample for that index.
  This covers an input pair lost on a running antenna, which then produces
  no index 3,839 before its next flag.
* An antenna whose buffer stays empty for 40 core cycles (two sample periods)
  while the other holds a sample is dropped at once and reported
  (ANT_DROPPED_A or ANT_DROPPED_B). The other antenna loses no sample.
* A dropped, reset or newly enabled antenna returns at its port's next
  start-of-subframe flag. Its samples are then discarded until its index
  equals the next index the window will accept, and from that sample on it
  takes part in admission. Because both ports flag the subframe at the same
  instant, the indices differ by less than one sample period, and the
  returning antenna joins within two samples.
* The lanes of an antenna count in the search once its window holds 128 new
  samples.

3.4 Sample window and lanes
---------------------------

The window holds 128 samples of each antenna, reduced to 4-bit I and 4-bit Q
by the saturating right shift of WINDOW_SHIFT. It also keeps the energy of
each antenna's window for the peak detector's normalization. The widths are
confirmed by the reference model in ``model/``.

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

The cycle budget of a slot follows from the two rates.

=====================================  ===========
Item                                   Cycles
=====================================  ===========
available (76.8 MHz / 3.84 Msps)       20
shift of the new sample                1
row broadcast (128 taps / 8 a cycle)   16
bank occupancy, pipeline overlapped    at most 18
slack                                  2
=====================================  ===========

The 2 cycles of slack absorb the uneven arrival of decimated samples and the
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

LANES is set in ``slss_pkg`` and defaults to 16. The bank supports 16 to 24
lanes, and an elaboration assertion rejects other values. 14 and 15 lanes,
which the requirement accepts, are not supported, because a single-row
broadcast serves one hypothesis per lane per lag.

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
symbols.

With 16 lanes, 32 peers are re-measured in each occasion whatever their
sequences, so the 64 candidates are revisited every two occasions.

The bank counts lags completed (LAGS_DONE) and cycles in which the slot
sequencer was busy (LAG_BUSY). Both are readable registers.

5 S-SSS detection
=================

5.1 Detector
------------

The detector reads the first S-SSS symbol of both antennas from the ring,
starting 274 samples after the first S-PSS sample, once the writer has passed
the end of that symbol (first + 402). It computes 127 DFT bins with four
complex multiply-accumulates a cycle, fed by the read-only ports of the four
ring macros.

==============================================  ==================
Item                                            Value
==============================================  ==================
DFT cycles (127 bins x 128 samples x 2 / 4)     8,128
DFT time (8,128 x 13.0208 ns)                   106 µs
DFT and 336-candidate search (plan estimate)    about 145 µs
==============================================  ==================

The detector as built takes the products of bins m and -m from one pass and
reads two samples of both antennas a cycle, so its DFT takes 64 bin pairs x 64
sample pairs = 4,096 cycles (53 µs). With the differential bins and a search
of 21 passes over 127 steps, it needs about 7,000 cycles (about 90 µs) from
the end of the S-SSS symbol to its result, by count of its steps. The
simulated figure is not yet measured.

The statistic is differential across adjacent subcarriers. It needs no S-PSS
DFT and does not depend on the residual timing error of the S-PSS peak. The
126 differential bins are held in a register file inside the detector, at the
width the reference model chooses.

5.2 Ring lifetimes
------------------

A sample lives in the ring for 1,024 sample periods before the writer
overwrites it. The lifetimes that bound the detector follow from that depth
and the S-SSB layout at 3.84 Msps (137-sample symbols, S-SSS 274 samples
after the first S-PSS sample).

===============================================  ================================  ==========
Quantity                                         Arithmetic                        Time
===============================================  ================================  ==========
ring depth                                       1,024 / 3.84 Msps                 267 µs
S-SSS symbol, counted from its end               (1,024 - 128) / 3.84 Msps         233 µs
first S-PSS symbol, counted from S-SSS end       (1,024 - 402) / 3.84 Msps         162 µs
===============================================  ================================  ==========

The planned DFT reads the ring for 106 µs of the 233 µs available, and the
search then works from the bin store. The 162 µs figure would bind a detector
that also transformed the S-PSS symbol, which this one avoids. The detector is
busy for about 145 µs in the plan, and a second S-SSB of the same occasion
would need another 106 µs of DFT, which exceeds its 233 µs. One S-SSB is
therefore resolved in each occasion. The sample output sets a tighter deadline
on the result (section 8).

5.3 Choice of target
--------------------

The manager arms the detector for one S-SSB per occasion. Targets are of two
kinds.

* A new peak is one that matches no tracked peer (same sequence, lag within 2
  of the prediction). It is entered in the peer table as an untracked
  candidate.
* A tracked peer is due for a check SSS_REVISIT occasions after its last one
  (default 8), and overdue after twice that.

At the end of each occasion the manager chooses the next target in the order
below.

1. The overdue tracked peer that has waited longest.
2. The next untracked candidate, taken in turn through the table.
3. The due tracked peer that has waited longest.

New peaks are therefore served one per occasion, and a tracked peer is
checked within 2 x SSS_REVISIT + D occasions of its last check, where D is
the number of overdue peers ahead of it.

When a check returns an ID that differs from the stored one, the manager
creates a candidate with the new ID and marks the old entry, which becomes
due again at once. If its next check also returns another ID, the old entry
is removed, and if it returns the stored ID, the mark is cleared. A second
vehicle that arrives within 2 lags on the same sequence therefore cannot
take the place of a tracked peer unseen.

6 Sync-source manager
=====================

The manager ranks the sources by the sidelink synchronization reference
selection rules of 3GPP TS 38.331 (NR; Radio Resource Control (RRC) protocol
specification), section 5.8.6. CONTROL bit 5 selects the GNSS-based or the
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
listed below. Peers of the last class take level 7.

================================  ==========================================
Peer class                        Sidelink ID and inCoverage flag
================================  ==========================================
directly synchronized to GNSS     ID 0 with inCoverage set
indirectly synchronized to GNSS   ID 0 with inCoverage clear, or ID 336
synchronized to a base station    ID 1 to 335 (directly with inCoverage set,
                                  indirectly with it clear)
any other peer                    ID 337 to 671
================================  ==========================================

GNSS is present while a rising edge of sync_pps has arrived within
GNSS_TIMEOUT subframes (counted as 76,800 core cycles each). The base station
is present while sync_bs_valid is high and a sync_bs_frame strobe has arrived
within BS_TIMEOUT subframes. A tracked peer is present while it has been
measured within PEER_TIMEOUT occasions. Among peers of equal level the one
with the highest S-RSRP estimate is chosen, and the peer already selected
counts with twice its power so that two peers of similar power do not
alternate. Peers never take level 1 or 4, so GNSS, the base station and a
peer never tie.

The manager keeps timing and frequency for each source. It sends a SYNC
report, and updates SYNC_STATE, whenever the kind, level or peer index of
the selected source changes. The inCoverage flag of each peer comes from the
demodulator's coverage stream and is kept in its peer entry (section 7.3).

Not yet settled: the scaling of the timing and frequency fields, which is
confirmed with the manager's field formats.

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
either reader is issued only while the writer is less than 1,024 - D - 20
samples ahead of it, where D is the reader's read pipeline depth in cycles
and 20 is one lag slot of margin. Counting D in samples rather than cycles
overstates it, since the writer advances one sample every 20 cycles. The
bound is checked when the read is issued, so no read meets a write of the
same word. A reader that reaches the bound has overrun. This aborts its
S-SSB and is reported (RING_OVERRUN_SSS or RING_OVERRUN_SMP).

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
frequency estimated for that S-SSB. The stream follows the ring writer,
since the S-SSB (500 µs) is longer than the ring (267 µs). Each sample is
sent as antenna A's word followed by antenna B's word, so the two antennas
share one pass over the ring.

The first sample of the S-SSB is the oldest that the stream reads, and it
must still lie within the overrun bound of section 7.2 when the stream
starts. The detector starts when the writer passes the end of the S-SSS
symbol (first + 402), so its result must arrive within the time derived
below.

=================================================  ===================
Quantity                                           Samples
=================================================  ===================
writer position that overwrites the first sample   first - 148 + 1,024
last writer position for the first read            first + 856 - D
S-SSS symbol end                                   first + 402
deadline for the result after the symbol end       454 - D (118 µs)
=================================================  ===================

The plan's estimate of 145 µs would miss this deadline, and the stream would
abort at once. The detector as built needs about 90 µs (section 5.1). After
its start the stream reads two words a sample at a higher rate than the
writer advances, so it catches up with the writer while smp_ready stays
high.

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
cells and macros.

The macro area is taken from the LEF sizes.

=================================  ===================  =====  ============
Macro                              Size (µm)            Count  Area (mm²)
=================================  ===================  =====  ============
sky130_sram_2kbyte_1rw1r_32x512_8  683.10 x 416.54      4      1.138
sky130_sram_1kbyte_1rw1r_32x256_8  479.78 x 397.50      2      0.381
total                                                          1.520
=================================  ===================  =====  ============

With a bounding box of width W = 1.5 H, the L covers
(1 - 0.40 x 0.45) W H = 0.82 x 1.5 H² = 1.23 H².

===========================  =====================================  ==============
Quantity                     Arithmetic                             Result
===========================  =====================================  ==============
area of the L                (0.48 + 1.52) mm² / 0.46               4.35 mm²
height H                     sqrt(4.35 / 1.23)                      1,880 µm
width W                      1.5 x 1,880                            2,820 µm
notch                        0.40 W x 0.45 H                        1,130 x 850 µm
area left beside the macros  4.35 - 1.52                            2.83 mm²
===========================  =====================================  ==============

The cells fill about 17% of the area left beside the macros (0.48 / 2.83),
which leaves room for the macro channels and keep-outs, the grid, the clock
trees and repair.

The cell area of 0.48 mm² is the plan's. The figures are recomputed from the
first synthesis.

=======================  ==========  =====================
Quantity                 Planned     First synthesis
=======================  ==========  =====================
cell area                0.48 mm²    not yet measured
L area                   4.35 mm²    not yet measured
bounding box             2,820 x     not yet measured
                         1,880 µm
=======================  ==========  =====================

The floorplan script builds the die and the core as L-shaped polygons, with
10 µm between core and die edges, and also obstructs the notch on every
layer so that the router and the abstract see it. Not yet settled: whether
the flow and the hand-off views keep the polygonal die, or whether a
rectangular die with the blocked notch results, is recorded here once the
floorplan has run.

10.2 Placement
--------------

The first placement follows the data flow, and the floorplan scripts refine
it from measured areas.

* A west band about 350 µm wide holds port A's capture, FIFO, decimator and
  derotator in its upper half and port B's in its lower half. Each port's
  capture registers are within 50 µm of its pins.
* The sample window, the lanes and the peak detector fill the middle of the L
  west of x = 1,350 µm.
* The four ring macros form a 2 by 2 cluster in the south band east of that
  line. The cluster is 2 x 683.1 + 60 = 1,426 µm wide, which leaves about
  4 µm beside the 40 µm keep-out on the east edge (2,820 - 40 - 1,350 =
  1,430 µm). Its top lies about 70 µm below the notch's horizontal edge, so
  that the ring read registers and the sample output sit between the ring and
  the smp pins.
* The S-SSS detector and its bin store lie north-west of the cluster, around
  the inner corner of the L.
* The manager and the report logic lie in the east part of the north-west
  arm, beside the notch's vertical edge, with the two peer macros along the
  north edge of that arm.
* The command interface lies at the south edge west of the ring cluster.

Macros keep channels of at least 60 µm between them, face the pins of their
busier port towards the logic that uses them, and have their top edges 0.8 µm
above a multiple of 6.9 µm. All four SRAM edges carry signal pins, so no macro
is flush with the core edge. Each keeps at least 40 µm to it, which also
leaves rows wide enough for tap cells.

Signals route on met1 to met4. The power grid uses met4 and met5 straps, and
each SRAM's supply pins are joined to it by a macro grid. The static drop is
at most 3% on each rail with 5 mW in each SRAM.

10.3 Pins
---------

The pins are grouped by edge as in the interface document. The pitch
available on each edge follows from the pin count and the edge length less
40 µm at each corner. Pins on the vertical edges use met3 (track pitch
0.68 µm) and pins on the horizontal edges use met2 (0.46 µm).

================================  ====  ===========  ===========  ==========
Edge                              Pins  Length (µm)  Usable (µm)  Pitch (µm)
================================  ====  ===========  ===========  ==========
west (ports A and B)              30    1,880        1,800        60.0
south                             58    2,820        2,740        47.2
notch, vertical inner edge        84    850          770          9.2
notch, horizontal inner edge      35    1,130        1,050        30.0
================================  ====  ===========  ===========  ==========

The densest edge, the notch's vertical edge with the rpt and cov streams,
still has 13 met3 tracks per pin. The pins are therefore placed as compact
groups rather than spread over the edges, at 6.8 µm on the west edge and the
notch edges and 9.2 µm on the south edge. On the west edge each port's 15
pins stay together in its half, with the clock pin in the middle of its 13
data and frame pins.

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
not consume them. Outputs to the notch are registered at the notch pins.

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

The chain lengths are set by the flow and are not yet measured.

12 Size
=======

The cell estimate for each unit is given below with LANES = 16. It is 24%
above the 38,000 cells that the requirement plans. LANES cannot go below 16,
so a synthesized count above 38,000 at 16 lanes corrects the planned size,
and no function is cut to reach it.

=======================  =========  ===============  ==========  =================
Unit                     Instances  Cells each       Cells       First synthesis
=======================  =========  ===============  ==========  =================
receive capture          2          200              400         not yet measured
asynchronous FIFO        2          400              800         not yet measured
decimator                2          3,000            6,000       not yet measured
derotator                2          1,200            2,400       not yet measured
sample window            1          5,500            5,500       not yet measured
correlator lane          16         900              14,400      not yet measured
peer capture table       1          2,500            2,500       not yet measured
reference table          1          1,000            1,000       not yet measured
peak detector            1          1,500            1,500       not yet measured
S-SSS detector           1          7,000            7,000       not yet measured
ring controller          1          800              800         not yet measured
sample output            1          1,000            1,000       not yet measured
sync-source manager      1          2,500            2,500       not yet measured
command interface        1          900              900         not yet measured
report interface         1          500              500         not yet measured
coverage interface       1          200              200         not yet measured
total                                                47,400      not yet measured
=======================  =========  ===============  ==========  =================

The value of LANES in the first synthesis is not yet measured (16 planned).

The sign-off limit on cells is 50,700, and the synthesized netlist may hold
1.5 times that (76,050 cells), which is twice the requirement's estimate.

13 Throughput figure
====================

The workload run of the testbench (``+test=workload`` of ``tb/slss_tb.sv``)
drives each clock at its nominal period. It reads LAGS_DONE and LAG_BUSY at
the start and end of its measured interval and prints
``FIGURE lag_cycles N``, where N is the change in LAG_BUSY divided by the
change in LAGS_DONE. The figure must be 20 or less. The run fails if the
change in LAGS_DONE differs from the change in SAMPLES_IN, so a skipped lag
cannot pass. The measured figure is not yet available.

14 Known limitation
===================

The S-SSB spans 132 subcarriers (3.96 MHz), but 3.84 Msps passes 128. In the
corrected samples, PSBCH subcarriers 0 and 1 fold onto subcarriers 128 and
129, and subcarriers 130 and 131 fold onto 2 and 3. The S-PSS and S-SSS
(subcarriers 2 to 128) do not fold onto each other. The sample rate and the
ring depth are the requirement's, so the aliasing stays. The owner of the
PSBCH demodulator must allow for it.
