..
   ===========================================================================
   04_first_clock_tree.rst
   Run 04: first clock trees and global route on the full design
   ===========================================================================

#############################################################
Run 04: First Clock Trees and Global Route on the Full Design
#############################################################

1 What was run
==============

``flow/cts.tcl`` and ``flow/cts_shift.tcl`` (8 threads, 677 s and 104 s) on
a placement made from uncommitted flow settings close to commit 8177fcf
(placement density 0.50), then ``flow/route.tcl`` with ROUTE_GLOBAL_ONLY=1
to judge the global route before any detailed routing.

2 Clock trees
=============

The clock muxes are held at their pins and the trunks are built by the
script, because the tree builder moved the CORE_CLK mux 1.3 mm towards the
centre of its sinks and left 0.23 pF on the port (2.4 ns in the mux2_1).
The table below gives the figures after timing repair at both corners.

=================================  ===============  ==============  ================
Figure                             Slow             Fast            Target
=================================  ===============  ==============  ================
setup WNS after repair             -2.585 ns        +0.612 ns       0
setup TNS                          -1,345 ns        ..              0
hold WNS, func                     +0.247 ns        +0.087 ns       0
hold WNS, shift (from -0.976)      +0.240 ns        +0.100 ns       0
CORE_CLK insertion                 2.60 to 6.33 ns  0.92 to 2.26    3.5 ns, skew 0.7
RXCLK_A insertion                  0.72 to 1.81 ns  ..              3 ns
RXCLK_B insertion                  0.72 to 1.76 ns  ..              3 ns
receive clock after data           0.49 to 0.53 ns  0.19 ns         about 0.6 ns
per-lane skew spread               0.006 ns         ..              0.4 ns
capture setup slack, worst         0.61 ns          ..              0
capture hold slack, worst          0.71 ns          ..              0
=================================  ===============  ==============  ================

The capture slacks are the worst over both corners. The receive trees meet
the capture window, the insertion limit and the
per-lane skew at both corners. The CORE_CLK tree does not: its trunk stages
are slow at the slow corner (the mux drives 0.22 pF in 0.65 ns and the
driver 0.38 pF in 0.97 ns) and small gated trees over widely spread sinks
reach 6.33 ns (the S-SSS detector's gate).

3 Global route
==============

Global route overflowed by 139,945 after the tree, concentrated around the
correlator bank and the sample window and over the peer SRAMs. Detailed
routing was not started. These figures rest on the flow's own timing
sessions with placement and global-route parasitics; sign-off has not read
this database.

4 Open
======

The CORE_CLK insertion and skew, setup at the slow corner, and the
congestion over the bank must all be closed before routing. The clock slew
at the typical corner and shift-mode hold after global route were not
measured.
