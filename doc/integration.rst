..
   ===========================================================================
   integration.rst
   Notes for the modem's top-level integration
   ===========================================================================

##############################
Tektite-SLSS Integration Notes
##############################

1 Block
=======

Tektite-SLSS (level ``slss``, top module ``slss_top``) is a flat sky130hd
block with an L-shaped outline and six SRAM macros. It takes two DDR receive
ports from the RF transceiver on its west edge, commands, timing inputs and
test ports on its south edge, and exchanges three streams with the PSBCH
demodulator across the inner edges of its notch. The ports, registers and
formats are given in the interface document, and the sizes and timing plan
in the specification.

2 Hand-off views
================

The flow writes the hand-off views from the finished database, with one
session for the abstract and the netlist and one for each corner. They are
listed below with their files under ``build/slss/``.

===========  ======================================  =====================================
View         File                                    Content
===========  ======================================  =====================================
GDS          ``final/slss_final.gds``                the routed block with the SRAM macros
                                                     merged
LEF          ``handoff/slss_top.lef``                abstract of the bounding box, with
                                                     the pins and with the notch and the
                                                     occupied layers obstructed
Liberty      ``handoff/slss_top_CORNER.lib``         timing model for each corner
                                                     (ss_100C_1v60, tt_025C_1v80,
                                                     ff_n40C_1v95), written from an SDC
                                                     without driving cells
netlist      ``handoff/slss_top.v``                  final gate-level Verilog, scan chains
                                                     included, without physical-only cells
SPEF         ``handoff/slss_top_CORNER.spef``        extracted parasitics (slow with
                                                     maximum RC, typical, fast with
                                                     minimum RC)
SDC          ``handoff/slss_func.sdc``,              one file for each mode
             ``handoff/slss_shift.sdc``
pin order    ``handoff/slss_top_pins.txt``           the pins of each edge in order, with
                                                     their layer
===========  ======================================  =====================================

The views are written by ``flow/views.tcl`` and the GDS by
``flow/finish.tcl`` (``make views``, ``make finish``). They were first built
in run 16 (runs/16_signoff.rst), whose timing still misses, so they are not
yet fit for the chip's own sign-off; runs/README.rst lists the later runs.

3 Outline and notch
===================

The core of the block is an L of 3,181.82 µm by 2,121.60 µm, derived from
the frozen RTL's netlist as the specification, section 10.1, shows. The die
is 3,202.06 µm by 2,143.36 µm, about 10 µm larger on each side. Its
north-east corner is notched, 1,272.82 µm wide and 954.72 µm high in the
core, for the PSBCH demodulator. The rpt
and cov streams sit on the notch's vertical inner edge and the smp stream on
its horizontal inner edge, each registered at the pins, so the demodulator
should be placed against those edges.

The floorplan gives OpenROAD the L as a polygonal die and core area, and the
notch is also obstructed on every layer. The LEF abstract describes the
bounding box with the notch obstructed, so the notch stays free for the
demodulator at the top level.

**Not yet shown:** routing, the LEF abstract and the GDS with the polygonal
die. The flow has reached placement only.

The block routes signals on met1 to met4 and its grid on met4 and met5, so
the top must not route over it.

4 Clocks
========

The clocks reach the block on its pins, with the insertion targets below.
Measured insertion is taken from the sign-off run.

=========  ===========================  ================  =================
Clock      Pin                          Target            Measured
=========  ===========================  ================  =================
CORE_CLK   core_clk (south edge)        at most 3.5 ns,   not yet measured
                                        skew 0.7 ns
RXCLK_A    rxclk_a (west, upper half)   at most 3 ns      not yet measured
RXCLK_B    rxclk_b (west, lower half)   at most 3 ns      not yet measured
TEST_CLK   test_clk (south edge)        none              not yet measured
=========  ===========================  ================  =================

The CORE_CLK target of 3.5 ns matches the demodulator's insertion. The top
must deliver core_clk to the block and to the demodulator so that the clocks
at their registers agree, because the notch budgets below count from the
clock at the registers on both sides. No port of the block is on a divided
clock.

5 Port budgets
==============

The block is timed against the budgets below, counted from the mean clock
arrival at its registers. Inputs are driven by sky130_fd_sc_hd__buf_4 and
outputs loaded with 10 fF. A weaker driver or heavier load at the top must be
timed again against the block's Liberty.

=================================  ==================  ==============  ==============
Ports                              Clock               Outside (ns)    Inside (ns)
=================================  ==================  ==============  ==============
cmd, sync_bs_frame, sync_bs_valid  CORE_CLK            7.0             6.0
rpt, cov, smp                      CORE_CLK            5.2             7.8
test ports in ``shift``            TEST_CLK            7.0             33.0
rxa and rxb data and frame         RXCLK_A, RXCLK_B    see section 6   see section 6
sync_pps, resets, test_mode        none                asynchronous    asynchronous
=================================  ==================  ==============  ==============

The inside figures are the clock period less the outside budget, before
uncertainty. At the notch the demodulator gets the 5.2 ns that the block
leaves outside, less the wire between the two blocks and the 0.40 ns of clock
uncertainty.

6 Receive ports
===============

The receive window is specified at the block's pins. Data and frame are valid
from 1.2 ns before to 1.2 ns after each edge of rxclk_a or rxclk_b at those
pins. The block captures I on the rising edge and Q on the falling edge with
its clock designed to arrive about 0.6 ns after the data at the slow corner.
Its estimated margins are 0.60 ns of setup and 0.46 ns of hold at the slow
corner (specification, section 10.4).

The top must carry each port's clock and its 13 lanes from the transceiver's
pads to the block with equal delay, on the same layer and with the same
buffering, so that the window arrives at the block's pins as the transceiver
launched it. Any skew between clock and data added at the top comes straight
off these margins. The measured margin and skew for each lane, edge and
corner are not yet measured.

7 Power
=======

The block's grid is met4 and met5 straps, and its supplies are fed at its
met5 straps. Its sign-off limit is a static drop of at most 3% on each rail,
with 5 mW in each of the six SRAMs (30 mW) and the logic power of the
testbench's workload. Because the drops of the levels add, the chip grid from
the pads to the block's met5 straps must keep its drop within the chip's
limit less the block's 3%.

The table below gives the figures that the top needs.

==================================  =================
Figure                              Value
==================================  =================
SRAM power (6 x 5 mW)               30 mW
block power, workload               not yet measured
static drop, each rail              not yet measured
supply net names                    not yet measured
==================================  =================

8 Resets
========

core_rst_n, rxa_rst_n and rxb_rst_n are active low and asserted
asynchronously, and each is released through a synchronizer in its
domain. Each must stay low for at least 4 periods of each running clock that
it reaches, which is 130.2 ns while the receive clocks run. The receive
resets can be driven from the transceiver's link control, and each removes
only its antenna from the search. The core reset stops all ports of the
block. The effect of each reset alone is given in the interface document.

9 Scan
======

The block has 8 scan chains, from scan_in[7:0] to scan_out[7:0]. test_clk
(25 MHz), test_mode and scan_en come from the chip test controller. test_mode
is held high for the whole test, which clocks all domains of the block from
test_clk and takes all resets straight from their pins. scan_en selects shift
(high) or capture (low). A capture pulse clocks all domains at once, and the
paths between domains are timed and repaired for hold in the block's
``shift`` constraints. In functional use test_mode and scan_en must be held
low.

The chain lengths and the test_clk insertion come from the flow and are not
yet measured.

10 Notes for the demodulator's owner
====================================

The samples are taken at 3.84 Msps, which passes 128 of the S-SSB's 132
subcarriers. PSBCH subcarriers 0 and 1 fold onto subcarriers 128 and 129,
and subcarriers 130 and 131 fold onto 2 and 3. The demodulator must allow for
this aliasing.

Each S-SSS result starts a transfer of its S-SSB, about 93 µs after the end
of the S-SSS symbol. Each streamed sample is sent as antenna A's word
followed by antenna B's word, and the stream follows the ring writer, so
smp_valid can be low between words. The demodulator must start accepting
words within about 24 µs of the first smp_valid, or the transfer aborts with
ERROR RING_OVERRUN_SMP (interface document, section 7). The SSS report of the
same result carries the transfer's sidelink ID and position.
