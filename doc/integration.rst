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

The figures in these notes are those of run 41
(``runs/41_balance_trim_layout.rst``). It lays out the block with three ECO
rounds after detailed routing, the third of them a sizing round, and its
sign-off is stated in the run record. Every view committed in ``handoff/``,
the Liberty models among them, is the one that run 41 wrote. The reset
check ran on run 41's synthesized netlist, and the scan, lane, clock, SRAM
and spare checks on its final database. Each of them passes. The Liberty
check ran on the committed models and passes at every corner (section 8).
Since design review R37 the head mirrors cells in sessions of their own
and builds another layout, run 42
(``runs/42_mirroring_sessions_layout.rst``), whose views are not yet
committed (``signoff/pending``, ``views_rebuild``).

2 Hand-off views
================

``make views`` writes the hand-off views from the final database in six
OpenROAD sessions: one for the abstract, netlist and pin order, one for each
corner's parasitics and timing model, and one for each mode's constraints.
Each timing model has a session of its own, because with several corners
loaded the fast model takes the slow clock-to-output delays. The views are
listed below, with their files under ``build/slss/``.

===========  =====================================  =========================================
View         File                                   Content
===========  =====================================  =========================================
GDS          ``final/slss_final.gds``               routed block with the SRAM macros merged,
                                                    decap and filler cells, written by
                                                    ``make finish``
LEF          ``handoff/slss_top.lef``               abstract of the bounding box with the
                                                    pins and obstructions of section 3
Liberty      ``handoff/slss_top_CORNER.lib``        timing model of the ``func`` mode at
                                                    ss_100C_1v60, tt_025C_1v80 and
                                                    ff_n40C_1v95 (section 8)
netlist      ``handoff/slss_top.v``                 final gate-level Verilog with the scan
                                                    chains, without physical-only cells
SPEF         ``handoff/slss_top_CORNER.spef``       parasitics extracted with the kit's
                                                    maximum, nominal and minimum rules
SDC          ``handoff/slss_top_func.sdc``,         constraints of each mode, written back by
             ``handoff/slss_top_shift.sdc``         OpenSTA at ss_100C_1v60 (section 6)
pin order    ``handoff/slss_top_pins.txt``          edge, order, layer and position of each
                                                    signal pin (section 4)
===========  =====================================  =========================================

The views that the top level reads as text (LEF, Liberty, SDC and pin
order) are also committed in the repository's ``handoff/`` folder, together
with the receive lane table of section 7. Every whole sign-off run compares
the committed LEF, Liberty, SDC and pin order with the ones that
``make views`` has just written, so a committed view that no longer matches
the final database fails the run. The GDS, netlist and SPEF are delivered
from the build folder only, and ``make views`` lists each of them with its
size in bytes and SHA-256 in ``handoff/slss_top_manifest.txt``, which is
committed and compared in the same way. The GDS is saved without
timestamps and each SPEF's ``*DATE`` line reads the epoch, so a rebuild of
the same commit gives the same bytes.

The SDC files are not copies of ``constraints/``. OpenSTA reads each mode's
source with the slow corner's parasitics and writes it back, so the loops,
queries and mean-arrival references of the source are resolved to pin names
and numbers that any timer reads without the sign-off command's helpers.
CORE_CLK and TEST_CLK port delays then carry a ``-reference_pin`` on the
register nearest the clock's mean arrival (section 6).

3 Outline and notch
===================

The die is an L drawn as a polygon in a bounding box of 3,202.06 µm by
2,143.36 µm. Its north-east corner is notched for the PSBCH demodulator. The
corners of the L are listed below in die coordinates.

==========  ==================  ==================
Corner      x (µm)              y (µm)
==========  ==================  ==================
1           0.00                0.00
2           0.00                2,143.36
3           1,929.24            2,143.36
4           1,929.24            1,188.64
5           3,202.06            1,188.64
6           3,202.06            0.00
==========  ==================  ==================

The notch is therefore 1,272.82 µm wide and 954.72 µm high, and holds no
part of the block. The core is the same L inset by 10.12 µm in x and
10.88 µm in y (3,181.82 µm by 2,121.60 µm), as the specification, section
10.1, derives.

LEF describes a macro by a rectangle, and the kit's technology LEF defines no
overlap layer, so ``slss_top.lef`` gives the bounding box as the macro's
size. Its obstructions are as follows.

==================================  ==========================================
Layers                              Obstruction
==================================  ==========================================
nwell, pwell, li1, met1 to met4     the whole L, pins included
met5                                the L between the supply straps, kept
                                    1.6 µm (met5 spacing) from each strap
all layers                          none in the notch
==================================  ==========================================

The west and south pins are reached from outside the bounding box, and the
notch pins from inside the notch, which is why the notch carries no
obstruction. The chip's placer still sees the block as its bounding box.
Placing the demodulator inside the notch therefore needs the chip's flow to
accept that overlap with the block's bounding box, which the block's views
cannot express in this kit.

Signals route inside the block on met1 to met4, and the chip must route no
wire of its own over the L below met5. On met5 the chip may use the tracks
between the block's straps only where the obstruction leaves them free,
because the block carries met5 fill between its straps.

4 Pins
======

Every signal pin is a 1 µm long rectangle on the die edge, on met3 on the
upright edges and on met2 on the level ones. ``slss_top_pins.txt`` lists the
207 signal pins edge by edge, numbered from the south end of an upright
edge and from the west end of a level one. The table below summarizes the
order.

================  ====  =====  ==========  ===========================================================
Edge              Pins  Layer  Pitch (µm)  Order
================  ====  =====  ==========  ===========================================================
west (x = 0)      30    met3   6.8         1 to 6 rxb_data[0] to [5], 7 rxclk_b, 8 to 13 rxb_data[6]
                                           to [11], 14 rxb_frame, 15 rxb_rst_n (y = 494.02 to
                                           589.22 µm), 16 to 21 rxa_data[0] to [5], 22 rxclk_a,
                                           23 to 28 rxa_data[6] to [11], 29 rxa_frame, 30 rxa_rst_n
                                           (y = 1,554.82 to 1,650.02 µm)
south (y = 0)     58    met2   9.2         1 to 8 scan_in[7] to [0], 9 scan_en, 10 test_mode,
                                           11 test_clk, 12 core_rst_n, 13 core_clk, 14 cmd_valid,
                                           15 cmd_ready, 16 to 47 cmd_data[0] to [31],
                                           48 sync_bs_valid, 49 sync_bs_frame, 50 sync_pps,
                                           51 to 58 scan_out[0] to [7] (x = 760.61 to 1,285.01 µm)
notch, upright    84    met3   6.8         1 to 64 rpt_data[0] to [63], 65 rpt_valid, 66 rpt_ready,
(x = 1,929.24)                             67 cov_ready, 68 cov_valid, 69 to 84 cov_data[0] to [15]
                                           (y = 1,384.14 to 1,948.54 µm)
notch, level      35    met2   9.2         1 smp_ready, 2 smp_valid, 3 smp_last, 4 to 35 smp_data[31]
(y = 1,188.64)                             to [0] (x = 2,409.25 to 2,722.05 µm)
================  ====  =====  ==========  ===========================================================

Each receive clock pin stands in the middle of its port's 13 data and frame
pins, and each port's group lies in its own half of the west edge. The
supply pins VDD and VSS are the block's met5 straps (section 9).

5 Clocks
========

The clocks reach the block at its pins. The own clock report
(``scripts/clock_report.tcl``, ``make check-clocks``) measures the
insertion from the pin to the registers with the script's own extraction
at its corner and one corner in the session. It times the clocks under the
functional constraints twice: with the SDC's 5% late derate, the basis on
which the specification states its targets and on which they are judged,
and without it, as the Liberty models give the insertion to the chip. The
table below gives the derated figures of run 41.

===================================  ==================  ==================  ============
Clock and registers, derated         ss_100C_1v60 (ns)   ff_n40C_1v95 (ns)   Target (ns)
===================================  ==================  ==================  ============
CORE_CLK, flops                      2.849 to 3.475      1.035 to 1.248      at most 3.5
CORE_CLK, SRAM clock pins            2.879 to 3.275      1.079 to 1.188      at most 3.5
CORE_CLK, skew of all registers      0.626               0.213               0.7
RXCLK_A, capture flops               0.762 to 0.798      0.263 to 0.276      at most 3
RXCLK_B, capture flops               0.760 to 0.801      0.263 to 0.277      at most 3
===================================  ==================  ==================  ============

Every clock meets its targets at both corners, where the check reports
``CLOCKS PASS``. The first two ECO rounds trim the CORE_CLK balance on the
routed tree (the specification, section 10.5), and the receive clocks'
slow-corner insertion is the figure that the per-lane table of section 7
gives.
Without the derate CORE_CLK reaches its flops in 2.713 to 3.310 ns and the
SRAM clock pins in 2.741 to 3.119 ns at the slow corner (skew 0.596 ns),
and in 0.986 to 1.189 ns and 1.028 to 1.132 ns at the fast corner (skew
0.203 ns). The receive capture flops are then reached in 0.724 to 0.763 ns
at the slow corner and 0.251 to 0.264 ns at the fast corner. The tree is
described in the specification, section 10.5. The mean arrival at the
CORE_CLK registers, with the derate, is 2.930 ns at ss_100C_1v60,
1.624 ns at tt_025C_1v80 and 1.074 ns at ff_n40C_1v95 (``make
check-liberty``). TEST_CLK has no insertion target.

The Liberty models give the chip the clock tree delays below, which include
the receive FIFO write sides and every other register of each domain. Each
range is the rising delay of the pin's ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs to the registers clocked on the rising edge at
the pin, which the models give as scalars.

=========  ==================  ==================  ==================
Pin        ss_100C_1v60 (ns)   tt_025C_1v80 (ns)   ff_n40C_1v95 (ns)
=========  ==================  ==================  ==================
core_clk   2.678 to 3.277      1.476 to 1.792      0.973 to 1.176
rxclk_a    0.702 to 1.721      0.365 to 0.938      0.242 to 0.629
rxclk_b    0.701 to 1.767      0.365 to 0.961      0.242 to 0.636
=========  ==================  ==================  ==================

No port of the block is on a divided clock. The notch budgets of section 6
count from the clock at the registers on both sides, so the chip must
deliver core_clk to the block and to the demodulator with matched insertion.

6 Port budgets
==============

Inputs are driven by sky130_fd_sc_hd__buf_4 and outputs are loaded with
10 fF in both modes. The Liberty models are characterized at that driver's
slew (section 8), so a weaker driver at the chip must be timed again
against the block's netlist and SPEF. A heavier load is covered by the
models' output arcs. The budgets of the ``func`` mode
are given below, as external delays. Those on CORE_CLK count from the mean
clock arrival at the block's registers (section 5), so at the block's
core_clk pin an input must arrive within the budget plus the mean arrival
after the clock edge.

=================================  ==========  ====================  ======================
Ports                              Clock       Outside (ns)          Inside (ns)
=================================  ==========  ====================  ======================
cmd_data, cmd_valid,               CORE_CLK    7.0 max, 0.0 min      6.0
sync_bs_frame, sync_bs_valid
cmd_ready                          CORE_CLK    7.0 max, 0.0 min      6.0
rpt_ready, cov_data, cov_valid,    CORE_CLK    5.2 max, 0.0 min      7.8
smp_ready
rpt_data, rpt_valid, cov_ready,    CORE_CLK    5.2 max, 0.0 min      7.8
smp_data, smp_valid, smp_last
rxa_data, rxa_frame                RXCLK_A     valid 1.2 ns either   section 7
                                               side of each edge
rxb_data, rxb_frame                RXCLK_B     as port A             section 7
sync_pps, core_rst_n, rxa_rst_n,   none        asynchronous, wire    ..
rxb_rst_n                                      held to 13.0208 ns
test_clk, test_mode, scan_en,      CORE_CLK    7.0 max, 0.0 min      held or idle
scan_in, scan_out
=================================  ==========  ====================  ======================

The inside figures are the period less the outside budget, before the
0.40 ns of uncertainty. At the notch the demodulator gets the 5.2 ns that the
block leaves outside, less the wire between the two blocks. The receive
budgets are set against the launching edge at the pin (-max 15.076 ns,
-min 1.2 ns, on both edges), so setup pairs opposite edges and hold pairs
like edges.

In the ``shift`` mode TEST_CLK (40 ns) clocks every register, test_mode is 1
by case analysis and scan_en is free. Every input and output then has
7.0 ns max and 0.0 ns min outside, counted from the mean TEST_CLK arrival,
which leaves 33.0 ns inside.

7 Receive ports
===============

Data and frame are valid from 1.2 ns before to 1.2 ns after each edge of
rxclk_a or rxclk_b at the block's pins. The block captures I on the rising
edge and Q on the falling edge, with its clock designed to arrive about
0.6 ns after the data at the slow corner. The chip must carry each port's
clock and its 13 lanes from the transceiver's pads to the block with equal
delay, on the same layer and with the same buffering, because any skew
between clock and data added at the chip comes straight off the margins
below.

The lane check (``make check-lanes``, which runs
``scripts/lane_report.tcl`` at each corner and then
``scripts/lane_table.tcl``) times every lane with the functional
constraints (5% derate, 0.65 ns setup and 0.05 ns hold uncertainty) and the
script's own extraction at each corner. On run 41's final database it gave
LANES PASS at both corners. Every lane meets setup and hold at both corners
(worst setup margin 0.522 ns and hold margin 0.745 ns, both at the slow
corner), the spread of the data-minus-clock arrival is at most 0.032 ns at
setup and 0.045 ns at hold against 0.4 ns, and the RXCLK insertion is at
most 0.801 ns against 3 ns. The worst figures of run 41 for each port, edge
and corner are listed below.

====  =======  ============  ==========  =========  ==================  =================  ==============
Port  Edge     Corner        Setup (ns)  Hold (ns)  Spread, setup (ns)  Spread, hold (ns)  Insertion (ns)
====  =======  ============  ==========  =========  ==================  =================  ==============
rxa   I, rise  ss_100C_1v60  0.522       0.793      0.032               0.045              0.762 to 0.764
rxa   I, rise  ff_n40C_1v95  0.576       1.011      0.009               0.015              0.263 to 0.264
rxa   Q, fall  ss_100C_1v60  0.554       0.758      0.032               0.045              0.798 to 0.798
rxa   Q, fall  ff_n40C_1v95  0.585       1.000      0.009               0.015              0.275 to 0.276
rxb   I, rise  ss_100C_1v60  0.537       0.786      0.023               0.027              0.760 to 0.761
rxb   I, rise  ff_n40C_1v95  0.580       1.009      0.007               0.011              0.263 to 0.264
rxb   Q, fall  ss_100C_1v60  0.574       0.745      0.023               0.027              0.800 to 0.801
rxb   Q, fall  ff_n40C_1v95  0.591       0.996      0.007               0.011              0.276 to 0.277
====  =======  ============  ==========  =========  ==================  =================  ==============

The check also writes the margins of every lane, edge and corner as a
table and a CSV, committed as ``handoff/slss_top_lanes.rst`` (included
below) and ``handoff/slss_top_lanes.csv``.

.. include:: ../handoff/slss_top_lanes.rst

8 Timing model
==============

The Liberty models are written by OpenSTA's ``write_timing_model`` from the
functional constraints without their driving cells, port delays and output
loads, one corner in each session. The writer times the block with every
``set_timing_derate`` removed. A model written with the 5% derate, or with
20% on both the delays and the timing checks, is identical to one written
without any. The chip's derate covers the model's clock-to-output
arcs, because they are delays, but not its setup and hold constraints,
which are timing checks.

The model's setup and hold constraints are scalars, and its arcs have no
input slew index, so the block's response to the slew at its pins is fixed
when the model is written. ``flow/views.tcl`` therefore first times the
block with the SDC's driving cells alone and sets the slew that each input
pin then sees, rise and fall, as the input transition of that pin. The
driving cell's own delay is left out, because the chip's timer adds it at
the pin. The output loads are left out as well, because the writer adds
the SDC's load to every load index of its output arcs, so the chip's load
would be counted twice. The table below gives the slews at the 98 inputs
of run 41, as each view's session prints them (``views: driving cells
give``).

=============  ==============
Corner         Slew (ns)
=============  ==============
ss_100C_1v60   0.040 to 0.175
tt_025C_1v80   0.023 to 0.103
ff_n40C_1v95   0.017 to 0.073
=============  ==============

``flow/views.tcl`` then times every setup and hold constraint of the
model again in the same session, from the block's own paths and in the
writer's terms (data delay from the pin, less the clock delay to the
register, plus the register's check, worst over the registers). It does so
once without the derates, where each of the 463 constraints must equal the
value written to within 0.02 ps, and once with them, and the derated value
then replaces the written one. The view fails if an input has no slew or
keeps its driving cell after the session is cleared, or if a constraint is
a table, has no path or differs from the written value.
The derate adds the amounts below to the constraints of run 41 (ns), as
each view's session prints them (``views: derates add``).

=============  ================  ================
Corner         Setup (235)       Hold (228)
=============  ================  ================
ss_100C_1v60   0.045 to 0.440    0.045 to 0.259
tt_025C_1v80   0.023 to 0.232    0.023 to 0.142
ff_n40C_1v95   0.015 to 0.150    0.015 to 0.093
=============  ================  ================

``scripts/liberty_compare.tcl`` (``make check-liberty``) reads each model
back in OpenSTA inside a wrapper with the block's ports and times one port
of each interface. It compares the slack with that of the block's own final
netlist and SPEF at the same corner, under the same clocks, uncertainty,
derates, drivers and loads. Both sessions give the port delays against the
clock edge at the pin, and the CORE_CLK budgets are shifted by the mean
arrival that the block session measures, so both time the same arrival. The
figures of the committed models against run 41's final netlist and SPEF are
below (slack in ns, difference as the Liberty's slack less the block's).

======  ============  ==========  ==========  ======  ==========  ==========  ======
Corner  Port          Setup,      Setup,      Diff.   Hold,       Hold,       Diff.
                      block       Liberty             block       Liberty
======  ============  ==========  ==========  ======  ==========  ==========  ======
ss      rxa_data[6]   0.557       0.557       0.000   0.771       0.770       -0.001
ss      rxb_data[6]   0.555       0.555       0.000   0.769       0.768       -0.001
ss      cmd_data[31]  0.346       0.346       0.000   1.522       1.521       -0.001
ss      rpt_valid     5.677       5.677       0.000   1.175       1.178       +0.003
tt      rxa_data[6]   0.583       0.583       0.000   0.922       0.921       -0.001
tt      rxb_data[6]   0.582       0.582       0.000   0.921       0.920       -0.001
tt      cmd_data[31]  2.966       2.965       -0.001  0.778       0.777       -0.001
tt      rpt_valid     6.532       6.532       0.000   0.590       0.591       +0.001
ff      rxa_data[6]   0.585       0.585       0.000   1.004       1.003       -0.001
ff      rxb_data[6]   0.585       0.584       -0.001  1.004       1.003       -0.001
ff      cmd_data[31]  4.028       4.027       -0.001  0.469       0.469       0.000
ff      rpt_valid     6.858       6.857       -0.001  0.349       0.349       0.000
======  ============  ==========  ==========  ======  ==========  ==========  ======

Every slack of the model is within 0.003 ns of the block's. OpenSTA writes
one clock-to-output arc for each output, from the latest path, and the
chip times hold on that arc too, so an output's hold slack can be better
in the model by the spread between its earliest and latest paths.
``check-liberty`` fails on any difference above 0.010 ns, except at an
output's hold, where it allows 0.020 ns.

The model's ``area`` is the sum of the block's cell areas as the writer
counts them, and the decap cells count into it. It reads 5,181,815 µm² at
every corner, which is not the block's footprint, so the chip should take
the block's size from the LEF.

9 Power
=======

The block's grid is met1 rails under met4 and met5 straps, 1.6 µm wide, and
its supplies are VDD and VSS. Only the met5 straps are pins of the abstract,
78 of each net. The chip's grid joins the block on met5, over these straps.
Their positions are given below in die coordinates.

======  =========  =====================================  ==============================
Layer   Direction  Centres                                Extent
======  =========  =====================================  ==============================
met5    level      VSS at y = 24.48 + 27.2 k µm,          x = 10.12 to 3,191.94 µm below
                   VDD at y = 38.08 + 27.2 k µm           the notch, to 1,927.64 µm
                                                          above it
met4    upright    VSS at x = 23.69 + 27.14 k µm,         inside the L, broken over the
                   VDD at x = 37.26 + 27.14 k µm          SRAMs, no pin
======  =========  =====================================  ==============================

The met5 pitch is 27.2 µm for each net, with an offset of 13.6 µm from the
core's south edge (y = 10.88 µm) to the first VSS strap. The met4 straps have
a pitch of 27.14 µm and an offset of 13.57 µm from the core's west edge
(x = 10.12 µm). The chip's met5 straps over the block must lie on the
block's straps with the same width, or stay off the L. The met5 straps pass
over each SRAM and drop vias onto its met4 vccd1 and vssd1 rings.

The specification limits the static drop to 3% on each rail with 5 mW in
each SRAM. The sign-off of run 41 measured 0.042% (0.76 mV) on VDD and
0.043% (0.78 mV) on VSS with the testbench's workload at 194.2 mW (typical
corner), fed at every met5 strap. The block's drop adds to the chip's drop
from its pads to those straps, so the two must share the limit that applies
at the chip.

10 Resets
=========

core_rst_n, rxa_rst_n and rxb_rst_n are active low and asserted
asynchronously, and each is released through a two-stage synchronizer in
each domain that it reaches. Each must stay low for at least 4 periods of
each running clock that it reaches, which is 130.2 ns while the receive
clocks run and 52.1 ns otherwise. The resets may be
released in any order. A receive port is written only once both core_rst_n
and its own reset are released, and its antenna returns to the search at the
port's next start-of-subframe flag. The effect of each reset alone and the
first cycle after each release are given in the interface document,
section 2.2. With test_mode at 1 the synchronizers are bypassed and every
reset comes straight from its pin.

11 Scan
=======

The block has 8 scan chains, from scan_in[k] to scan_out[k]. test_clk
(25 MHz), test_mode and scan_en come from the chip's test controller. With
test_mode high, every domain is clocked by test_clk through its clock mux.
scan_en high shifts the chains on rising edges of test_clk, and a test_clk
pulse with scan_en low captures into all domains at once. The falling-edge
receive capture registers stand at the heads of their chains, so no lockup
latch is needed. In functional use test_mode and scan_en must be held low.

The own scan check (``make check-scan``) traced 25,108 flops on the 8 chains
of run 41's final database, 3,138 or 3,139 on each, and shifted a pattern
through all of them in 6,342 cycles (``SCAN PASS  8 chains, 6342 shift
cycles``). The 313 spare flops of section 14 are on no chain.

12 Estimates
============

The SRAM macros ship a typical view only (tt, 1.80 V, 25 C), which serves
every corner with a 10% derate on its delays. The figures below rest on it
and are estimates.

* The setup and hold slack of every path into or out of an SRAM, the ring
  read's half cycle among them (the specification, section 10.4).
* The CORE_CLK insertion at the SRAM clock pins (section 5), whose load is
  the typical pin capacitance at every corner.
* The block's power and static drop (section 9), in which each SRAM counts
  as the specification's 5 mW.

The port timing of sections 6 to 8 and the receive clock insertion pass
through no SRAM and do not rest on it.

The 10% derate covers the process corner, going by the kit's older 32x256
macro, whose views span several corners. Its clock-to-dout delay is 1.10 times
typical at ss and 0.90 times at ff, and 1.06 times typical at 1.70 V. The
10% does not cover the 1.60 V and 1.95 V supplies of the slow and fast
corners. The own SRAM check (``make check-sram``) therefore re-times each
SRAM group with its delay derate raised until the worst path fails, and holds
it to 1.25 late at the slow corner and 0.80 early at the fast corner. The
table below gives its figures on run 41's final database with the check's
own extraction at each corner.

=====  =========  ======  ==========  =============  ================
Group  Paths      Check   Slack (ns)  Fails at       Bar
=====  =========  ======  ==========  =============  ================
ring   launched   setup   4.803       above 10       1.25 late
ring   captured   setup   6.938       above 10       1.25 late
peer   launched   setup   2.237       7.243          1.25 late
peer   captured   setup   9.415       above 10       1.25 late
ring   launched   hold    6.647       none           0.80 early
ring   captured   hold    0.250       none           0.80 early
peer   launched   hold    6.710       none           0.80 early
peer   captured   hold    0.128       none           0.80 early
=====  =========  ======  ==========  =============  ================

The slack is taken with the SDC's derates. Paths captured by an SRAM are
searched with the factor on the SRAM's setup and hold checks as well, which
the SDC's delay derate leaves alone. None means that the group still meets
hold with the SRAM delays and checks at 0.

13 Notes for the demodulator's owner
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

14 Spare cells and metal-only changes
=====================================

The block carries 313 groups of spare cells for function changes made
after the base layers (6,573 cells, one spare flop in each group). Every
placed standard cell has a group's tie cell within 133.44 µm, inside the
specification's 150 µm. Their mix, grid and ties are given in the
specification, section 10.6. Each group is named by its grid index, and
its cells by function (``spare_07_03_nand2_0``, ``spare_07_03_dff``), so
the chip's owner can find the nearest group to a cell by name and place.
``make check-spares`` lists every group with its cells and its place.

A metal-only change may alter mcon and the layers above it, and must leave
li1 and below, every cell and its place unchanged (specification, section
10.8). Such a change is made as an ECO on the released database. It marks
the spares again by their prefix before any repair, cuts the chosen spare's
inputs from its tie net at their mcons, connects them, and reroutes only the
nets that it touches. A spare flop is clocked from the nearest CORE_CLK leaf
net, which moves that leaf's arrival by a few picoseconds. The change is
then judged by the sign-off's frozen check with ``base_layers`` kept and
the layers above as its ``layers``, against the released database as the
start. No such change has been made, so the procedure has not been run.

Each group has two antenna diodes. A reroute that breaks an antenna rule
takes one of them, since a new diode would be a base-layer change.
