..
   ===========================================================================
   01_first_synthesis.rst
   Run 01: first synthesis of the full RTL
   ===========================================================================

#######################################
Run 01: First Synthesis of the Full RTL
#######################################

1 What was run
==============

The full RTL with LANES = 16 was synthesized by ``make synth`` (flow/synth.tcl,
Yosys 0.69 with read_slang, ABC mapped for delay at the slow corner
ss_100C_1v60). The SRAMs are black boxes.

2 Result
========

The count came out far above the specification's estimate. The table below
gives it by unit, with the architecture's first estimate beside it. The
counts by unit come from the synthesis report, and the remainder of the
total is listed as other.

=========================  ==========  ==============
Unit                       Cells       Estimate
=========================  ==========  ==============
correlator bank            42,363      24,900
decimators (two)           19,952       6,000
sync-source manager        14,223       2,500
S-SSS detector             10,908       7,000
derotators (two)            9,544       2,400
sample output               3,849       1,000
report interface            2,497         500
command interface           2,396         900
FIFOs (two)                 1,430         800
ring controller             1,009         800
capture, coverage, other      383         600
total                      108,554     47,400
=========================  ==========  ==============

Of these, 23,480 are flip-flops (the window, lanes and capture table alone
hold 11,342).

The netlist holds 80 buffers and ties, so its logic cells number about
108,470, against a synthesis ceiling of 76,050 (1.5 times the locked 50,700).
Cell area is 1.109 mm2 without the macros (1.520 mm2).

3 Decision
==========

LANES stays at 16, the lowest value that the bank supports. At 16 lanes the
count is already 2.9 times the specification's 38,000, so no setting in the
supported range comes nearer, and no function was cut to reach a size. The
planned size in the specification is corrected to this count.

The main causes are storage that the estimate left out: 32 capture entries of
about 130 bits (4,200 flops), the 23-tap third half-band stage kept at 16 bits
for both components, and the manager's copy buffer, queues and two ranking
trackers. An ABC script that maps for area instead of delay gave 106,280
cells, so the mapping is not the cause.

The outline follows from 46% utilization of the L: (1.109 + 1.520) / 0.46 =
5.71 mm2, a bounding box of 3,233 by 2,154 um and a notch of 1,293 by 968 um
(build/slss/floorplan/outline.txt).

4 Open
======

The size check of sign-off fails by 43% and stands in signoff/pending. Area
can only come back by reworking units (the half-band stages and the
derotators' sine tables are the largest candidates), which the RTL owners
weigh before RTL freeze.
