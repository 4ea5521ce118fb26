..
   ===========================================================================
   03_first_placement.rst
   Run 03: first placement of the full design
   ===========================================================================

##########################################
Run 03: First Placement of the Full Design
##########################################

1 Repair that did not finish
============================

The first ``make place`` of the full netlist (about 106,600 drivers) sat in
``repair_design`` for 90 minutes without finishing its first iteration, and
was stopped. A stack sample of the process showed the time in Steiner trees:

.. code-block:: text

   pdr::primDijkstra
   stt::SteinerTreeBuilder::makeSteinerTree
   est::EstimateParasitics::estimateWireParasiticSteiner
   est::EstimateParasitics::updateParasitics
   rsz::RepairDesign::repairNet

Two nets caused it. The scan enable reaches all 23,540 scan flops, and
resizing any flop or clock gate invalidates the parasitics of its whole
unbuffered clock net (13,689 pins on CORE_CLK), which the resizer then
estimates again. A location-based two-level buffer tree for scan_en and the
core reset (flow/fanout_tree.tcl) let repair reach 93,000 drivers in six
minutes, and holding flops and clock gates at their size until the clock
tree is built (flow/place_setup.tcl) brought the whole repair down to about
a minute.

2 Placed timing
===============

With both fixes the placement stage ran in 7 minutes (8 threads). Its
slow-corner report in ``func`` (placement parasitics, ideal clocks, 5%
derate, scan flops and clock gates in place) gave the figures below.

==============================  ==============
Figure                          Value
==============================  ==============
setup WNS, CORE_CLK             -3.84 ns
setup TNS                       -3,013 ns
setup WNS, RXCLK_A / RXCLK_B    -0.01 / -0.06 ns
utilization over the L          52.5%
global-route estimate overflow  about 106,000
==============================  ==============

The worst path ran from the peak detector's sequence flag through the
pairing table's match, priority select, two adders and a comparator to a
table valid bit (15.76 ns against 11.92 ns). The pair condition was moved to
margins registered ahead of judging (commit f9a9ad4). The receive-port
misses are on the frame lanes before the clock tree, which the tree is built
to correct (specification, section 8).

3 Placement after the fix
=========================

``make place`` on commit 2ffca04 (clean clone, 8 threads, 1,201 s with the
congestion estimate) gave the figures below, with the earlier run beside
them.

==============================  ==============  ==============
Figure                          Before fix      After fix
==============================  ==============  ==============
setup WNS, CORE_CLK             -3.84 ns        -3.00 ns
setup TNS                       -3,013 ns       -28,884 ns
setup WNS, RXCLK_A / RXCLK_B    -0.01 / -0.06   -0.04 / -0.05
utilization over the L          52.5%           52.7%
instances                       184,155         186,002
==============================  ==============  ==============

The TNS of the first column was taken with scan_en held at 0 and the second
from the stage's own report, which leaves scan_en free, so they are not
comparable. The worst path is now the detector's power sum (square to
power[24], 15.12 ns against 12.13 ns), a 25-bit addition that synthesis
left as a ripple of maj3 cells:

.. code-block:: text

   u_bank/u_detector/square[0]$_DFF_P_/Q      0.693
   _07501_/X (maj3_1)                         2.120
   ...  17 more maj3 and a21/o21 stages ...
   u_bank/u_detector/power[24]$_DFF_P_/D     15.121
   slack                                     -2.995 (VIOLATED)

A second placement of the same commit with ABC's delay target lowered from
13.02 to 9.0 ns gave the same cell count (109,205) and the same WNS
(-2.995 ns), so the target given to ABC does not reach this adder. The
placed target (WNS no worse than -0.65 ns) is not met. The adder
architecture of the synthesis (the Kogge-Stone map is given to Yosys, yet
this sum came out as a carry ripple) is the next thing to settle; paths
through scan_en, which the flow leaves free, appear at -2.9 ns and are
artefacts of the flow's constraint, since both sign-off modes hold scan_en
by case analysis.

4 Picture
=========

runs/slss_place.png shows the same floorplan as placed in run 05: the L with its notch at the north
east, the ring SRAMs in a 2 by 2 cluster in the south band, the peer SRAMs
along the north edge of the north-west arm, and the correlator bank filling
the middle of the L.

5 Open
======

The global-route estimate overflows on every layer, most on met1 and met2
over the lane array and in the channel between ring SRAMs 0 and 1, so the
design is not ready for detailed routing. The placement density target was
lowered from 0.62 to 0.50 for the next run.
