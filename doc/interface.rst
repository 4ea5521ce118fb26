..
   ===========================================================================
   interface.rst
   Ports, registers, commands and report formats
   ===========================================================================

######################
Tektite-SLSS Interface
######################

1 Ports
=======

The block has two DDR receive ports on the west edge, a command stream with
the timing inputs and test ports on the south edge, and three streams to and
from the PSBCH demodulator on the inner edges of the notch. The ports are
listed below. Budgets are given as the delay outside the block, counted from
the clock at the block's registers for CORE_CLK ports.

==============  ===  =====  ========  ==================  ============================
Port            Dir  Width  Clock     Edge                Budget outside
==============  ===  =====  ========  ==================  ============================
rxclk_a         in   1      RXCLK_A   west, upper half    forwarded clock
rxa_data        in   12     RXCLK_A   west, upper half    valid 1.2 ns either side of
                                                          each edge
rxa_frame       in   1      RXCLK_A   west, upper half    as rxa_data
rxa_rst_n       in   1      none      west, upper half    asynchronous
rxclk_b         in   1      RXCLK_B   west, lower half    forwarded clock
rxb_data        in   12     RXCLK_B   west, lower half    as rxa_data
rxb_frame       in   1      RXCLK_B   west, lower half    as rxa_data
rxb_rst_n       in   1      none      west, lower half    asynchronous
core_clk        in   1      CORE_CLK  south               13.0208 ns period
core_rst_n      in   1      none      south               asynchronous
cmd_data        in   32     CORE_CLK  south               7.0 ns
cmd_valid       in   1      CORE_CLK  south               7.0 ns
cmd_ready       out  1      CORE_CLK  south               7.0 ns
sync_pps        in   1      none      south               asynchronous
sync_bs_frame   in   1      CORE_CLK  south               7.0 ns
sync_bs_valid   in   1      CORE_CLK  south               7.0 ns
test_clk        in   1      TEST_CLK  south               40 ns period, scan only
test_mode       in   1      none      south               static in functional use
scan_en         in   1      TEST_CLK  south               7.0 ns in shift
scan_in         in   8      TEST_CLK  south               7.0 ns in shift
scan_out        out  8      TEST_CLK  south               7.0 ns in shift
rpt_data        out  64     CORE_CLK  notch, vertical     5.2 ns
rpt_valid       out  1      CORE_CLK  notch, vertical     5.2 ns
rpt_ready       in   1      CORE_CLK  notch, vertical     5.2 ns
cov_data        in   16     CORE_CLK  notch, vertical     5.2 ns
cov_valid       in   1      CORE_CLK  notch, vertical     5.2 ns
cov_ready       out  1      CORE_CLK  notch, vertical     5.2 ns
smp_data        out  32     CORE_CLK  notch, horizontal   5.2 ns
smp_valid       out  1      CORE_CLK  notch, horizontal   5.2 ns
smp_ready       in   1      CORE_CLK  notch, horizontal   5.2 ns
smp_last        out  1      CORE_CLK  notch, horizontal   5.2 ns
==============  ===  =====  ========  ==================  ============================

Inputs are specified as driven by sky130_fd_sc_hd__buf_4 and outputs as
driving 10 fF. On the three streams a word moves at a rising edge
of core_clk when valid and ready are both high. Valid and data hold until the
word moves, except when the sending side is reset.

2 Clocks and resets
===================

2.1 Clocks
----------

core_clk runs at 76.8 MHz (13.0208 ns). rxclk_a and rxclk_b run at
30.72 MHz (32.552 ns) with a duty cycle of 45 to 55% and are asynchronous to
core_clk and to each other. test_clk (40 ns) is used only while test_mode is
high. In functional use test_mode and scan_en are held low.

2.2 Resets
----------

core_rst_n, rxa_rst_n and rxb_rst_n are active low and asserted
asynchronously. Each must stay low for at least 4 periods of each running
clock that it reaches, which is 130.2 ns while the receive clocks run. The
core reset reaches all three domains, and a receive reset reaches its
receive domain and CORE_CLK. Release is synchronized in each domain by two
stages, so the logic leaves reset on the second rising edge after the input
rises.

No port accepts a transfer while the logic behind it is in reset. The table
below gives what each reset does when asserted alone.

============  ===============================================================
Reset         Outcome at the ports
============  ===============================================================
core_rst_n    cmd_ready, cov_ready, rpt_valid and smp_valid are low. A report,
              stream word or coverage word in flight is lost, and a sample
              stream ends without smp_last. No receive sample is written on
              either port. Registers return to their reset values. After
              release, a scrub of 64 cycles clears the valid bit of every
              peer entry, and cmd_ready stays low until it ends.
rxa_rst_n     Port A samples are discarded, and antenna A leaves the search.
              Antenna B continues without loss, and the other ports keep
              working. After release, antenna A returns at port A's next
              start-of-subframe flag (section 3).
rxb_rst_n     As rxa_rst_n, for port B and antenna B.
============  ===============================================================

In the first cycles after a reset ends, the outcome is as follows.

* A command word offered in the first cycle after core_rst_n rises is not
  taken, because cmd_ready stays low through the synchronizer and the scrub.
  cmd_ready rises 65 cycles after the synchronizer releases, and the first
  word is taken then.
* A coverage word offered in the first cycle after core_rst_n rises is taken
  once cov_ready rises, one cycle after the synchronizer releases. It is
  applied to its peer entry after the scrub.
* A receive sample in the first cycle after its reset rises is discarded,
  like all samples before the port's next start-of-subframe flag. A flag
  that arrives before the write side has left reset is not seen, and the
  antenna then returns at the following flag, 1 ms later.

A receive reset gives no ERROR report for the reset itself. Whether it also
produces ANT_DROPPED for that antenna is free. STATUS bits 0 and 1 show
whether each antenna takes part in the search.

3 Receive ports
===============

rxa_data carries I as a 12-bit two's complement value with the rising edge of
rxclk_a, and Q with the falling edge. rxa_frame carries the
start-of-subframe flag with I and the sample-valid flag with Q. Port B is
alike. Data and frame are valid from 1.2 ns before to 1.2 ns after each
clock edge at the block's pins. One complex sample moves each rxclk period
(30.72 Msps).

A sample whose valid flag is low is taken as zero, so the sample cadence is
kept. The start-of-subframe flag is high on the first sample of each 1 ms
subframe (every 30,720 samples). It restarts the antenna's decimator phase
and its decimated sample index, which runs from 0 to 3,839. Both ports must
flag the same instant, so that equal indices on the two antennas are the same
instant.

Decimated sample d of a subframe is centred on input sample 8d - 56, counting
the flagged sample as 0. The positions of received signals in DETECT, SSS
and PEER reports therefore lie 7 decimated samples after their instant at
the pins. An S-PSS whose useful part starts 148 decimated samples after a
flagged slot boundary is reported at index 155. PPS_STAMP and BS_STAMP hold
the value of TIMEBASE when the event is seen, which is the index of the
newest sample accepted by the window.

A pair that finds its FIFO full is dropped. STATUS bit 4 or 5 is set (sticky)
and ERROR FIFO_OVERFLOW_A or FIFO_OVERFLOW_B is reported. An antenna whose
samples stop arriving for 60 core cycles (three sample periods) while the
other's arrive is dropped and reported (ANT_DROPPED_A or ANT_DROPPED_B). The
other antenna loses no sample, and one lost input pair does not drop an
antenna (specification, section 3.3). A dropped, reset or newly enabled antenna returns at its port's next
start-of-subframe flag. Its decimated samples are then discarded until its
index equals the next index that the window accepts, and its hypotheses
count in the search once its window holds 128 new samples (STATUS bit 2 or
3).

4 Command stream
================

4.1 Packets
-----------

Commands arrive on cmd_data with cmd_valid and cmd_ready. A packet is one
header word followed by ``length`` payload words. The header holds the
opcode in bits 31 to 24, the length in bits 23 to 16 and the argument in
bits 15 to 0. The opcodes are listed below.

======  ==========  ======  ===================  ==================================
Opcode  Name        Length  Argument             Action
======  ==========  ======  ===================  ==================================
0x01    WRITE       1       register address     writes the payload to the register
0x02    READ        0       register address     one READ_DATA report
0x03    PEER_READ   0       peer index, 0 to 63  eight PEER_DATA reports, words 0
                                                 to 7
0x04    PEER_WRITE  8       peer index, 0 to 63  writes the 8 payload words as
                                                 words 0 to 7 of the entry
0x05    PEER_CLEAR  0       peer index, or       clears the valid bit of the entry,
                            0xFFFF for all       or of every entry
======  ==========  ======  ===================  ==================================

Packets are executed in the order received, so a READ after a WRITE returns
the new value. WRITE, PEER_WRITE and PEER_CLEAR give no report.

4.2 Malformed packets
---------------------

A packet is malformed when its opcode is unknown, its length differs from
the table, or its argument is out of range. An argument is out of range when
the register address is unknown, when WRITE names a read-only register, or
when a peer index is above 63 (0xFFFF aside for PEER_CLEAR). The header and
the ``length`` payload words that it announces are taken and discarded, and
one ERROR report with code CMD_MALFORMED is sent, whose argument is header
bits 31 to 16.

4.3 Flow control
----------------

cmd_ready is low in the following cases, and no word is taken then.

* core_rst_n is asserted, or the 64-cycle scrub after its release runs.
* A READ or PEER_READ is being answered. cmd_ready falls after the header and
  stays low while the response waits at the report port, including the
  cycles in which it is held on rpt_data. It rises within two cycles after
  the response (for PEER_READ, the eighth PEER_DATA report) is accepted on
  the report stream. Responses are therefore never dropped.
* A PEER_WRITE or PEER_CLEAR waits for the manager, which serves it after an
  occasion rollover, detection matches, capture results, S-SSS results and
  coverage words that are pending. With only a rollover ahead of it,
  cmd_ready is low for at most 1,306 cycles after the last word of a
  PEER_WRITE, 1,299 after the header of a PEER_CLEAR of one entry and 1,355
  after that of a PEER_CLEAR of all entries. Each other job ahead of it adds
  its own length.

WRITE packets and the payload of a malformed packet are taken without a
pause.

5 Registers
===========

5.1 Register map
----------------

Registers are 32 bits wide at word addresses and are reached by WRITE and
READ. Bits not listed read as zero and ignore writes. The map is given
below.

=======  ============  ======  ===========  ===============================================
Address  Name          Access  Reset        Fields
=======  ============  ======  ===========  ===============================================
0x00     ID            RO      0x534C5353
0x01     CONTROL       RW      0x0000001F   see section 5.2
0x02     OCCASION      RW      0x000000A0   [15:0] S-SSB occasion period in subframes
                                            (0 stands for 65,536), [31:16] offset in
                                            subframes
0x03     THRESHOLD     RW      0x00000020   [7:0] detection threshold T, at least 24
                                            with one antenna and 16 with both
                                            (specification, section 4.4)
0x04     WINDOW_SHIFT  RW      0x00000008   [3:0] rounded right shift from 16-bit samples
                                            to the lanes' 4-bit samples, saturating
                                            (specification, section 3.4)
0x05     DEROT_FREQ_A  RW      0x00000000   [23:0] signed NCO step per decimated sample
0x06     DEROT_FREQ_B  RW      0x00000000   [23:0] as DEROT_FREQ_A, for antenna B
0x07     GNSS_TIMEOUT  RW      1,100        [15:0] milliseconds (section 9)
0x08     BS_TIMEOUT    RW      20           [15:0] milliseconds (section 9)
0x09     PEER_TIMEOUT  RW      4            [7:0] occasions without a matched detection
                                            before an entry expires (specification,
                                            section 6.3)
0x0A     SSS_REVISIT   RW      8            [7:0] occasions between S-SSS checks of a
                                            tracked peer
0x10     STATUS        RO                   see section 5.2
0x11     LAGS_DONE     RO      0            lag slots completed, wraps
0x12     LAG_BUSY      RO      0            cycles the slot sequencer was busy, wraps
0x13     SAMPLES_IN    RO      0            sample indices accepted by the window, wraps
0x14     SYNC_STATE    RO      0            [27:0] as SYNC report bits 59 to 32
0x15     REPORT_LOST   RO      0            reports dropped since reset
0x16     TIMEBASE      RO      0            [27:12] subframe, [11:0] index of the window's
                                            newest sample (subframe 0 is the first after
                                            core reset)
0x17     PPS_STAMP     RO      0            [27:12] subframe, [11:0] index at the last
                                            sync_pps rising edge
0x18     BS_STAMP      RO      0            [27:12] subframe, [11:0] index at the last
                                            sync_bs_frame strobe
=======  ============  ======  ===========  ===============================================

The derotator removes a frequency of step x 3.84 MHz / 2\ :sup:`24` (about
0.229 Hz per unit). It takes the step at the antenna's next index 0 and
restarts its phase there. A detection needs 2P >= T E on each S-PSS symbol
and P1 + P2 >= T (E1 + E2) for the pair, and the specification, section
4.4, gives the whole rule. The peak detector holds 8 candidates for 138 lags
each, and below the THRESHOLD minimum noise candidates fill it for much of the
time, so a weak S-SSB can be lost and pairs of noise peaks are reported. WINDOW_SHIFT applies to each sample as it enters
the window, so for 128 samples after a write the window holds samples of
both shifts.

Commands write only the read-write registers and the design changes only
the read-only ones, so no register is written from both sides. A READ of a
read-only register in the cycle in which it changes returns the value from
before or after the change, which is free. A write of DEROT_FREQ_A or
DEROT_FREQ_B in the cycle in which its antenna's index 0 arrives takes effect
at that index or at the next one, which is also free.

5.2 CONTROL and STATUS
----------------------

The bits of CONTROL are listed below.

===  ====================  =====  ==============================================
Bit  Name                  Reset  Meaning when 1
===  ====================  =====  ==============================================
0    search enable         1      the peak detector forms detections
1    antenna A enable      1      antenna A takes part
2    antenna B enable      1      antenna B takes part
3    S-SSS enable          1      the manager arms the S-SSS detector
4    sample output enable  1      identified S-SSBs are streamed
5    priority mode         0      base-station-based order (0: GNSS-based),
                                  effective at once
6    PEER reports          0      PEER reports are sent
7    DETECT reports        0      DETECT reports are sent
===  ====================  =====  ==============================================

The lanes, the capture table and the counters LAGS_DONE, LAG_BUSY and
SAMPLES_IN run whatever the value of bit 0, so known peers are still
re-measured while the search for new ones is off. Clearing bit 1 or 2 takes
its antenna out of the search at once, without an ERROR report, and setting
it again readmits the antenna at its port's next start-of-subframe flag.

The bits of STATUS are listed below.

=======  =================================================
Bits     Meaning
=======  =================================================
0        antenna A takes part in the search
1        antenna B takes part in the search
2        antenna A's window holds 128 new samples
3        antenna B's window holds 128 new samples
4        FIFO overflow on port A (sticky until reset)
5        FIFO overflow on port B (sticky until reset)
6        S-SSS detector busy
7        sample output busy
15:8     number of tracked peers
=======  =================================================

The throughput figure of the workload run is the change of LAG_BUSY divided
by the change of LAGS_DONE over its measured interval, and the change of
LAGS_DONE must equal the change of SAMPLES_IN.

6 Report stream
===============

6.1 Formats
-----------

Reports leave on rpt_data with rpt_valid and rpt_ready. Bits 63 to 60 give
the type and bits 59 to 0 the fields. Bits not listed are zero. The formats
are listed below.

====  =========  ================================================================
Type  Name       Fields
====  =========  ================================================================
0x1   DETECT     [59] S-PSS sequence (N_ID,2), [58:57] Doppler hypothesis,
                 [56:55] antennas present {B, A}, [54:39] subframe, [38:27]
                 index of the first S-PSS symbol's first sample, [26:0] metric
                 P1 + P2 (unsigned)
0x2   SSS        [59:50] sidelink ID (0 to 671), [49:34] subframe, [33:22]
                 index, [21:0] S-SSS metric
0x3   PEER       [59:54] peer index, [53:44] sidelink ID, [43:32] timing
                 error of the last merged measurement, [31:16] frequency
                 word, bits 20 to 5 of entry word 2, [15:0] filtered power
0x4   SYNC       [59:57] priority level (1 to 7, 0 for none), [56:55] kind
                 (0 none, 1 GNSS, 2 base station, 3 peer), [54:49] peer index,
                 [48:33] subframe and [32:21] index of the source's timing
                 reference, [20:0] frequency word of a peer (zero otherwise)
0x5   READ_DATA  [47:32] register address, [31:0] data
0x6   PEER_DATA  [59:54] peer index, [53:51] word number (0 to 7), [31:0] word
0x7   ERROR      [59:52] code, [51:36] argument
0x8   OCCASION   [59:44] subframe at which the ending occasion started,
                 [43:38] peers re-measured, [37:32] peers missed (both
                 saturate at 63)
====  =========  ================================================================

DETECT reports are sent only while CONTROL bit 7 is set. A SYNC report is
sent whenever the kind, level or peer index of the selected source changes.
Its timing reference is PPS_STAMP for GNSS and BS_STAMP for the base station.
For a peer it is word 1 [27:0] of its entry, the subframe within the
occasion period and the index of its first S-PSS symbol. SYNC_STATE reads
the live selection in the same layout. A PEER_READ gives eight PEER_DATA
reports, words 0 to 7 in order, with no other report between them.

PEER reports are sent only while CONTROL bit 6 is set. At each occasion
rollover, one is sent for every tracked entry whose word 5 holds the count
of the ending occasion (section 10.1), followed by the OCCASION report. These
are the entries whose measurement was merged during that occasion, and also
an entry that the S-SSS detector created in it, which is reported with a
zero timing error, frequency word and power, and an entry that PEER_WRITE
wrote with that count, which is reported with its written fields. A peer counts
as re-measured when its measurement was merged in the ending occasion, and
as missed when it was loaded into the capture table but not merged, unless
its capture was carried over the rollover (specification, section 6.3).

6.2 Measurement fields
----------------------

The fields that the peak detector, the capture table and the manager fill in
are formed from the lane results by the exact arithmetic of this section.
Every shift is arithmetic and rounds down unless a rounding is stated. The
lane result c of a reference at lag L is the correlation of the 128 lane
samples that start at L with that reference (Reference Model, section 6),
13 bits for each of I and Q. The power of a hypothesis at a lag is
P = \|c\|\ :sup:`2` summed over the antennas present at that lag (25 bits).

The four components of a hypothesis at a lag (I and Q of antenna A, then of
antenna B, zero for an absent antenna) also give four 6-bit mantissas with
one shared shift. With u the position of the highest one in the
one's-complement magnitudes of the four (v for v >= 0, -v - 1 for v < 0), the
shift is s = u - 4 when u >= 5 and 0 otherwise, and a component v becomes
min(31, ((2v >> s) + 1) >> 1). The phase product of a first and a second lag
uses the mantissas f of the first and g of the second, both of the same
hypothesis, summed over both antennas:

* re = g\ :sub:`I` f\ :sub:`I` + g\ :sub:`Q` f\ :sub:`Q`
* im = g\ :sub:`Q` f\ :sub:`I` - g\ :sub:`I` f\ :sub:`Q`

Both parts are exact in 14 bits. Its angle is the phase advance from the
first lag to the second.

A peer capture uses the hypothesis of the entry (word 0 bits 19 to 17) at the
expected lag L of its first S-PSS symbol (word 1). Its result, which the entry
keeps in compact form in word 7, is formed as listed below.

=======================  ========================================================
Quantity                 Definition
=======================  ========================================================
early, prompt, late      (P(L - 1) >> 10) + (P(L + 136) >> 10), likewise L and
                         L + 137, and L + 1 and L + 138, 16 bits each
E, Pr, La                early, prompt and late shifted right by max(0, u - 5),
                         u the highest one of their OR, 6 bits each
timing error             +16 or -16 when E or La exceeds Pr, with the sign of
                         La - E (-16 when they are equal), otherwise
                         min(8, floor(8 \|La - E\| / (2 Pr - E - La))) with the
                         sign of La - E, and 0 when La = E (word 7 bits 30 to 25)
power exponent e         position of the highest one of prompt, 0 for a prompt
                         of 0 (word 7 bits 24 to 21)
power mantissa m         the 5 bits of prompt below that one, truncated, with
                         zeros below bit 0 (word 7 bits 20 to 16)
phase vector             re and im of the phase product of L and L + 137, both
                         shifted right by max(0, u - 6), u the highest one of
                         the OR of their one's-complement magnitudes, 8 bits
                         each (word 7 bits 15 to 8 and 7 to 0)
angle                    16 bits with 2\ :sup:`15` = pi, from 10 CORDIC steps on
                         the phase vector (below)
=======================  ========================================================

The angle starts from x = 4 re, y = 4 im and a = 0 of the phase vector, and
when re < 0 from -x, -y and a = 2\ :sup:`15`. Step i (0 to 9) takes the
values from before the step and forms x - (y >> i), y + (x >> i) and
a - A\ :sub:`i` when y < 0, and x + (y >> i), y - (x >> i) and a + A\ :sub:`i`
otherwise, with A\ :sub:`i` = round(2\ :sup:`15` atan(2\ :sup:`-i`) / pi).
The angle is a modulo 2\ :sup:`16`.

The manager merges a result into its entry as listed below. A merge is the
first measurement when the filtered power (word 3 bits 15 to 0) is zero.

======================  ==========================================================
Field                   Merge
======================  ==========================================================
position (word 1)       the fraction (bits 31 to 28, signed sixteenths) is set to
                        the timing error e, which the capture measures from the
                        integer index. For e of 8 or more the index moves one
                        sample later and the fraction is e - 16, and for e
                        below -8 the index moves one sample earlier and the
                        fraction is e + 16.
prompt power            ({1, m} << e) >> 5 (word 3 bits 31 to 16)
filtered power          the prompt power on a first measurement, otherwise
                        F + ((Pp - F) >> 2) of the filtered power F and the prompt
                        power Pp (word 3 bits 15 to 0)
frequency word          32 x angle, the angle taken as a signed 16-bit value, on
                        a first measurement, otherwise
                        W + (D >> 1) modulo 2\ :sup:`21`, where D is 32 x angle - W
                        taken modulo 2\ :sup:`21` as a signed value (word 2, 21
                        bits sign-extended to 32)
Doppler hypothesis      0 for a frequency word below -224,461, 1 below 0, 2
                        below 224,461, 3 otherwise (word 0 bits 18 to 17)
======================  ==========================================================

The frequency word is thus the phase step between the two S-PSS symbols with
2\ :sup:`20` = pi, so 1 LSB is 0.01337 Hz and full scale is ±14.0 kHz. The
PEER report carries its bits 20 to 5, 0.428 Hz an LSB, which on a first
measurement equal the angle. The SYNC report carries the whole word. The
prompt and filtered powers are in units of 1,024 of the lane power P, and
the mantissa gives steps of about 3%.

6.3 Error codes
---------------

The ERROR codes and their arguments are listed below.

====  =================  ===================================================
Code  Name               Argument
====  =================  ===================================================
0x01  CMD_MALFORMED      header bits 31 to 16 (opcode and length)
0x02  FIFO_OVERFLOW_A    0
0x03  FIFO_OVERFLOW_B    0
0x04  ANT_DROPPED_A      0
0x05  ANT_DROPPED_B      0
0x06  RING_OVERRUN_SMP   0 (the sample output fell behind the ring writer)
0x07  RING_OVERRUN_SSS   0 (the S-SSS detector fell behind the ring writer)
0x08  REPORT_LOST        reports dropped since the previous REPORT_LOST
                         error, saturating at 0xFFFF
====  =================  ===================================================

6.4 Arbitration
---------------

Each source of reports has a holding register of one entry, except DETECT
and PEER, which have queues of four, and ERROR, which keeps one pending flag
for each code. When rpt_valid is low or the current report moves, the next
report is taken from the source of highest priority that holds one. The
priorities are listed below, highest first.

========  ===============================  ==================================
Priority  Source                           When its holding register is full
========  ===============================  ==================================
1         READ_DATA and PEER_DATA          the command interface stalls
2         ERROR                            error of a pending code dropped
                                           and counted
3         SYNC                             new report dropped and counted
4         SSS                              new report dropped and counted
5         OCCASION                         new report dropped and counted
6         PEER                             new report dropped and counted
7         DETECT                           new report dropped and counted
========  ===============================  ==================================

A dropped report increments REPORT_LOST. Pending errors leave lowest code
first. When no other error is pending and reports have been dropped since
the last REPORT_LOST error, a REPORT_LOST error is sent with that count, so
this error is not dropped itself. Reports of one source leave in the order
they arrived. A READ of REPORT_LOST in the cycle of a drop returns the count
from before or after it, which is free.

7 Sample stream
===============

Each S-SSS result starts a transfer of its S-SSB from the ring while CONTROL
bit 4 is set, on smp_data, smp_valid, smp_ready and smp_last.
smp_data holds I in bits 31 to 16 and Q in bits 15 to 0, both 16-bit two's
complement. A transfer covers 1,920 samples starting 148 samples before the
first S-PSS symbol's first sample, which is the start of S-SSB symbol 0 with
its cyclic prefix. Each sample is sent as antenna A's word followed by
antenna B's word, 3,840 words in all, and smp_last is high on the final
word. A word of an antenna that was absent for that sample, or from the
pair that armed the S-SSS detector, is zero. The samples are corrected by the frequency estimated for
that S-SSB.

The correction is exact and follows from the pair that armed the S-SSS
detector. Its phase product (section 6.2) is taken at the pair's
hypothesis between its first lag and the lag of its second S-PSS symbol,
which is the candidate of that symbol 136 to 138 lags later (specification,
section 4.4). A step σ in units of 2\ :sup:`-28` turn a sample comes from
14 CORDIC steps on x = re, y = im and σ = 0, or, when re < 0, on -x, -y and
σ = 979,691 (half a turn over 137 samples) with the sign of im, positive
for im = 0. Step i (0 to 13) is that of the angle in section 6.2 with the
angles round(2\ :sup:`28` atan(2\ :sup:`-i`) / (2 pi x 137)). Sample k of
the transfer (0 to 1,919) is turned back by the phase k σ modulo
2\ :sup:`28`, whose top 8 bits p give c = round(127 cos(2 pi p / 256))
and s = round(127 sin(2 pi p / 256)), the same for both antennas. A ring
sample I, Q, which is the derotator's output, leaves as
I' = sat16((I c + Q s + 64) >> 7) and Q' = sat16((Q c - I s + 64) >> 7),
with shifts that round down as in section 6.2.

A transfer starts when the S-SSS detector returns its result, about 93 µs
after the end of the S-SSS symbol, and then follows the ring writer, so
smp_valid can be low between words while the next sample has not been
written. At its start the transfer is about 24 µs ahead of the overrun bound
of section 10.2 (specification, section 8). The demodulator must therefore
start accepting words within about 24 µs of the first smp_valid, and a
transfer with smp_ready held high is not aborted. If smp_ready stays low
until the stream falls behind the writer by the overrun bound, the transfer
is aborted. After the words already read, one word of zero data is sent with
smp_last high, and ERROR RING_OVERRUN_SMP follows. One transfer runs at a
time, and an S-SSS result that arrives while a transfer runs is not
streamed.

8 Coverage stream
=================

The demodulator returns one coverage word for each PSBCH that it decodes, on
cov_data with cov_valid and cov_ready. Its fields are listed below.

======  ============================================================
Bits    Field
======  ============================================================
5:0     peer index
6       PSBCH CRC passed
7       inCoverage flag from the PSBCH
15:8    zero
======  ============================================================

When the CRC has passed, the manager stores the inCoverage flag in the peer
entry, sets its coverage-known bit and uses the flag for ranking. A word with
a failed CRC, a nonzero upper byte or an index of an empty entry is taken and
ignored.

cov_ready is low while core_rst_n is asserted and in the cycle after each
word whose bits 15 to 8 are zero is taken. A word with a passed CRC is held
until the manager has applied it to its entry, which happens after the scrub
and after any manager job or read-back copy ahead of it. One further word can be taken meanwhile, and
cov_ready then stays low until the held word has been applied.

9 Sync inputs
=============

sync_pps is the GNSS 1PPS, asynchronous to all clocks. It must stay high and
low for at least 2 core periods (26.1 ns) each. Its rising edge is
synchronized and time-stamped in PPS_STAMP. GNSS counts as present for
GNSS_TIMEOUT milliseconds after each edge.

sync_bs_frame is a one-cycle strobe in CORE_CLK at each downlink frame
boundary of the serving base station, qualified by the level sync_bs_valid.
A strobe with sync_bs_valid high is time-stamped in BS_STAMP. The base
station counts as present for BS_TIMEOUT milliseconds after each such strobe,
and only while sync_bs_valid is high. The level passes a register at the
port before it reaches the selection, so the selection follows a change of
sync_bs_valid one core cycle later; the strobe's qualification and the stamp
use the port directly.

Each timeout counts whole milliseconds of 76,800 core cycles from the
source's own last event, so a timeout of N keeps the source present for
exactly N ms, and a timeout of 0 keeps it absent. The count does not depend
on the receive ports.

10 Peer entries and contention
==============================

10.1 Peer entry
---------------

Each of the 64 peer entries holds eight words, read by PEER_READ and written
by PEER_WRITE. The words are listed below. Fields marked (rollover) are
rewritten at every occasion rollover and are informative only.

====  =======  ================================================================
Word  Bits     Field
====  =======  ================================================================
0     31       valid
0     30       tracked (sidelink ID resolved by the S-SSS detector), 0 for an
               untracked candidate
0     29:20    sidelink ID, 0 to 671
0     19       S-PSS sequence (N_ID,2), 1 for IDs 336 and above
0     18:17    Doppler hypothesis for the capture (0 to 3 for -4.5, -1.5,
               +1.5 and +4.5 kHz)
0     16       inCoverage from the PSBCH
0     15       coverage known (a coverage word with a passed CRC has arrived)
0     14       capture pending (loaded into the capture table, result not yet
               merged)
0     13       capture carried over a rollover
0     12:8     capture slot of the pending capture
0     7        ID mismatch seen at the last S-SSS check
0     6:0      age, whole occasions since the last matched detection,
               saturating at 127 (rollover)
1     31:28    position fraction, signed, in 1/16 sample (-8 to +7)
1     27:12    subframe of the first S-PSS symbol within the occasion period
1     11:0     index of the first S-PSS symbol's first sample
2     31:0     frequency word, 21 bits sign-extended to 32
3     31:16    prompt power of the last merged measurement
3     15:0     filtered power
4     31:16    occasion count at the last S-SSS check
4     15:8     priority level, 1 to 7, in the selected order (rollover)
4     7:0      occasions since the last S-SSS check, count less word 4
               bits 31 to 16, saturating at 255 (rollover)
5     15:0     occasion count of the last merged measurement, or of the
               creation by the S-SSS detector, [31:16] zero
6     15:0     occasion count of the last matched detection, [31:16] zero
7     31:0     last capture result in compact form, [31] set until merged
====  =======  ================================================================

Section 6.2 gives the units of the frequency word and the powers, the
fields of the compact capture result and the merge.

The occasion count is a 16-bit counter in the manager. It is 0 after core
reset and is incremented at the start of every rollover, and each rollover
sends one OCCASION report, so once the OCCASION report of the latest
rollover has arrived the count equals the number of OCCASION reports since
core reset (REPORT_LOST aside). No command writes the count. PEER_WRITE sets
only the counts that an entry keeps, which the manager compares with its own
count modulo 2\ :sup:`16` at each rollover, with the incremented count n, as
listed below.

===============  ================================================================
Entry field      Use at a rollover with count n
===============  ================================================================
word 4 [31:16]   The S-SSS check is due when n - word >= SSS_REVISIT and overdue
                 when n - word >= 2 x SSS_REVISIT (specification, section 5.3).
                 Bits 7 to 0 take n - word, saturated at 255.
word 5 [15:0]    A PEER report is sent for the entry when n - word = 1.
word 6 [15:0]    The entry expires when n - word > PEER_TIMEOUT, or at every
                 rollover when PEER_TIMEOUT is 0. A capture result is merged
                 only while the count less the word is 0 or 1.
===============  ================================================================

Bits 15 to 0 of word 4 are rewritten at every rollover, so a written value
there has no effect. An entry written with word 4 [31:16] = c + 1 -
SSS_REVISIT, while the count is c, is due for its S-SSS check at the next
rollover. An entry written with a word 6 that is PEER_TIMEOUT or more
occasions old expires at the next rollover.

The scrub after core reset clears words 0 only. Words 1 to 7 of an unused
entry read back whatever the SRAM holds. PEER_CLEAR writes word 0 as zero,
and its argument 0xFFFF clears the 64 words 0 in 64 cycles. The count of
tracked peers in STATUS follows every write of word 0.

10.2 Requests that meet
-----------------------

The table below gives the outcome wherever two requests can meet on one
memory, entry or port.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Ring write and sample output read on port 0 in the same cycle
     - The write goes first and the read waits one cycle.
   * - S-SSS read on port 1 and ring write on port 0
     - They do not meet on one word. A read is issued only while the writer is
       less than 1,024 - D - 20 = 1,000 samples ahead of it, where D = 4 is
       the read pipeline depth, and this is checked when the read is issued.
       A read 999 samples behind the writer is issued, and one 1,000 behind
       is refused. At the bound the reader has overrun (RING_OVERRUN_SSS) and
       its S-SSB is dropped.
   * - Sample output read and the ring writer
     - The read waits until its sample is written. At the bound above the
       transfer aborts (RING_OVERRUN_SMP).
   * - Command read-back on peer port 1 and a manager write on peer port 0,
       same entry
     - A read-back that has begun copies all eight words into a buffer before
       the manager may write the entry, whatever rpt_ready does. A read-back
       asked for during a write starts after it. The entry is returned wholly
       from before or wholly from after an update.
   * - PEER_WRITE or PEER_CLEAR and a manager update of the same entry
     - They are applied one after the other, each as a whole. The order is
       free.
   * - PEER_WRITE of an entry whose capture is already loaded
     - The capture still writes its result to word 7. It is merged only when
       the entry's word 0 then has bits 31 and 14 set and its word 6 holds the
       current or the previous occasion count.
   * - Coverage word and a manager write or read-back copy of the same entry
     - The word is held and applied after them. A further word waits with
       cov_ready low (section 8).
   * - Reports of several sources in one cycle
     - Fixed priority, holding registers, drops counted (section 6.4).
   * - Command during core reset or the scrub
     - cmd_ready is low and nothing is taken.
   * - S-SSB identified while a transfer runs
     - It is not streamed.

Reads from the two ports of one ring macro at the same address are allowed
and both return the stored word.

11 Test ports
=============

Scan uses test_clk, test_mode, scan_en, scan_in[7:0] and scan_out[7:0]. With
test_mode high, all registers are clocked by test_clk and all resets come
straight from their pins. With scan_en high, the 8 chains shift from scan_in to
scan_out on rising edges of test_clk. With scan_en low and test_mode high, a
test_clk pulse captures into all domains at once. The chain lengths are set
by the flow and are not yet measured. In functional use test_mode and
scan_en are held low, and scan_out is not defined.
