..
   ===========================================================================
   27_tree_balanced_legal.rst
   Run 27: the CORE_CLK tree balanced at legal places
   ===========================================================================

######################################################
Run 27: The CORE_CLK Tree Balanced at Legal Places
######################################################

1 Cause
=======

``flow/cts.tcl`` builds the CORE_CLK tree by placing each leaf and branch
buffer at the middle of its group, balances the arrivals with delay cells
in three passes, and only then legalizes. Two things follow, both seen in
run 26's clock-tree log and database:

* A group whose members lie on both sides of a macro gets its buffer on
  the macro. ``core_branch_3_18``, the level-3 branch above the latest
  registers of runs 23 to 26, was planned at (2984, 291) µm on ring SRAM 3
  and stood at (3156, 291) µm after legalization, 172 µm east in the strip
  beside the SRAM; its routed load was 437 fF in run 24, against 0.18 to
  0.21 pF at placement.
* The balance is measured at the planned places. Every cell that
  legalization moves afterwards takes its wire with it, so the tree that
  is routed is not the one that was balanced. Run 26's balanced tree read
  3.276 to 3.518 ns at placement; routed and extracted, 3.052 to 3.962 ns
  without derates (skew 0.910 ns).

2 Change
========

* A buffer's place that falls on a macro is moved just outside the
  macro's nearest edge (``clear_of_macros``, the same 8 µm offset as the
  SRAM clock leaves), for the designed levels and the stray-register
  leaves.
* Each balancing pass legalizes the tree first (``detailed_placement``),
  and the tree is legalized again after the last pass, so that the
  arrivals are measured where the cells will stand.

3 What was run
==============

``make route FLOW_THREADS=4 ROUTE_THREADS=7`` of the changed
``flow/cts.tcl`` in a second work tree, on a copy of a placement of commit
276140c made the same morning (the same figures as run 26's), beside run
26. The thread counts differ from the flow's pinned 8 and 12, so this is an
experiment, not a build that a clean checkout repeats. The ECO rounds and
the sign-off were not run on it.

The clock-tree log:

.. code-block:: text

   core_clk tree: 9 buffers placed clear of a macro
   core_clk balance pass 0: registers 2.654 to 3.762 ns before it, 394 delay cells added
   core_clk balance pass 1: registers 3.186 to 3.574 ns before it, 567 delay cells added
   core_clk balance pass 2: registers 3.314 to 3.590 ns before it, 144 delay cells added
   core_clk balanced: registers 3.347 to 3.607 ns at the slow corner, placement parasitics

Legalization after the last pass moved no cell (max displacement 0.0 µm),
where the first pass's legalization moved cells up to 22.8 µm.

4 Results
=========

``scripts/clock_report.tcl`` on each routed database at the slow corner
with the kit's max-rule extraction (run 26: the ECO's extraction of its
routed database; run 27: the script's own), without derates:

==================  ======================  ======================
Figure              Run 26 (routed)         Run 27 (routed)
==================  ======================  ======================
CORE_CLK, flops     3.052 to 3.962 ns       3.079 to 3.628 ns
CORE_CLK, SRAMs     3.183 to 3.859 ns       3.206 to 3.405 ns
CORE_CLK skew       0.910 ns                **0.549 ns**
RXCLK_A, RXCLK_B    0.758 to 0.804 ns       0.755 to 0.803 ns
==================  ======================  ======================

The skew meets the 0.7 ns limit for the first time on a routed tree; the
latest register is still 0.128 ns over the 3.5 ns insertion limit. At
placement the balanced tree now reads 3.607 ns where run 26's read
3.518 ns: the legal places cost 0.09 ns that the old estimate hid, and the
target of the balance, the latest register of the first pass, is above
3.5 ns before any routing.

Timing of the same two routed databases in one probe session at the slow
corner (functional mode, ``constraints/slss_func.sdc``):

==================  ==========  ==========
Figure              Run 26      Run 27
==================  ==========  ==========
setup WNS           -0.262 ns   -0.436 ns
setup TNS           -0.401 ns   -8.384 ns
slew pins over      117         114
capacitance over    4           4
==================  ==========  ==========

Setup is worse before the ECO: the worst endpoints are the correlator
bank's capture results (``u_bank/u_capture/cap_res_late[10]``, -0.44 ns)
and the receive FIFOs' reset synchronizers against the port budgets
(``u_fifo_a/u_wr_reset/stages[0]``, -0.33 ns). At global route the
estimate was better than run 26's (+0.100 ns against +0.020 ns), so the
loss comes with the routed clock arrivals, which the repairs before
routing do not see. Whether the ECO rounds take it up is not known.

5 Not done
==========

* The ECO rounds, finishing and a sign-off on this tree.
* The insertion: a balance target at or below 3.3 ns at placement, or one
  stage fewer on the far branches, is the next step.
