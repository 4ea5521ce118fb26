..
   ===========================================================================
   20_clock_balance.rst
   Run 20: CORE_CLK balancing to one target, clock tree to global route
   ===========================================================================

##############################################
Run 20: CORE_CLK Balanced to One Target
##############################################

1 What was run
==============

Run 20 is ``flow/cts.tcl`` of commit 2726794 with the clock-tree, shift,
final-repair and global-route sessions of that commit
(``cts.tcl``, ``cts_shift.tcl``, ``cts_final.tcl``, ``global_route.tcl``),
on 3 threads in a folder of its own, on run 19's placed database (commit
458cab3). It stops at global route by design: the run was made beside run
19's detailed route to judge the new balancing before a full back end.
Commit 9ceeac7, which freezes the outline, came after run 19's placement, so
the next full run rebuilds this placement on the frozen outline rather than
repeating it exactly.

2 Cause and fix
===============

Run 19 balanced the tree with delay cells in three passes, each aiming at
that pass's latest register. The table of delay values was for a light load
(clkbuf_1 at 0.18 ns, where run 19 measured 0.31 to 0.35 ns), so each pass
overshot some subtrees, which became the next pass's target, and the tree
ratcheted later. After repair the own clock report read 3.548 to 4.430 ns.

Each pass now aims at one target: the latest register of the first pass,
or of a later pass if that is earlier. A subtree's children aim at the
target less the delay put in ahead of the subtree. The delay values are
those measured in run 19.

The balancing passes of ``cts.log``:

.. code-block:: text

   core_clk balance pass 0: registers 2.864 to 3.756 ns before it, 417 delay cells added
   core_clk balance pass 1: registers 3.206 to 3.575 ns before it, 628 delay cells added
   core_clk balance pass 2: registers 3.341 to 3.626 ns before it, 147 delay cells added
   core_clk balanced: registers 3.365 to 3.652 ns at the slow corner, placement parasitics

3 Results
=========

The table below compares the two runs on the same placement, with
placement parasitics from the flow's fitted wire values and the own clock
report (``scripts/clock_report.tcl``) on each clock-tree database.

=====================================  ====================  ====================
Figure                                 Run 19                Run 20
=====================================  ====================  ====================
CORE_CLK insertion, slow               3.548 to 4.430 ns     3.378 to 3.756 ns
CORE_CLK skew, slow                    **0.882 ns**          0.378 ns
CORE_CLK insertion, fast               1.387 to 1.645 ns     1.287 to 1.461 ns
CORE_CLK skew, fast                    0.257 ns              0.174 ns
SRAM clock pins, slow                  3.833 to 4.122 ns     3.417 to 3.691 ns
setup WNS after the final repair       -0.917 ns             -0.591 ns
setup TNS after the final repair       -2.454 ns             -0.886 ns
global route, overflowed gcell edges   8                     2
global route, setup WNS / TNS          -0.524 / -1.971 ns    -0.109 / -0.234 ns
global route, hold WNS (fast)          -0.054 ns             -0.021 ns
instances                              176,950               177,448
=====================================  ====================  ====================

The skew meets 0.7 ns at both corners. The insertion at the slow corner is
still 0.256 ns over 3.5 ns, because the latest branches are set by the
depth of the tree (the mux, a spoke, three branch levels and a leaf, at
0.4 to 0.9 ns a stage at ss with their loads) and the balancing can only
delay the others. The latest are the far spokes, whose wire of up to
0.45 pF makes them the slowest stage.

4 Not done
==========

Detailed routing, extraction and sign-off were not run on this tree. The
global-route setup misses are the input path from ``sync_bs_valid`` to
``u_manager/u_reference/sync_report_valid`` (-0.109 ns), which crosses the
die from the south pin with 7 ns of the period spent outside, and paths
among the manager's ``fresh`` flags (-0.068 ns and less).
