..
   ===========================================================================
   19_rebuilt_back_end.rst
   Run 19: back end rebuilt from synthesis, to detailed route
   ===========================================================================

##########################################
Run 19: Back End Rebuilt from Synthesis
##########################################

1 What was run
==============

Run 19 is ``make global_route FLOW_THREADS=8`` and then ``make route
FLOW_THREADS=8`` (detailed routing on its own 12 threads) of commit 458cab3
in the main work tree, from synthesis on. The first global route stopped
in the antenna repair (section 4), and the second started from the same
clock-tree database after the fix, which commit 458cab3 holds. The final
database and GDS were then written by ``flow/finish.tcl`` from the routed
database, started by hand (``FINISH_DB=build/slss/route/slss_route.odb``):
commit 9ceeac7 had changed ``flow/config.tcl`` by then, and make would have
rebuilt from synthesis. The timing checks and the antenna check of
sign-off, the own clock report and the utilization over the L were run on
that database. ``make views``, the kit's DRC deck and a whole sign-off run
were not.

It carries every fix of the closure work that could be judged before
routing:

* synthesis keeps every RTL register under its own name, so that the
  ``rtl`` check can pair them (no FSM recoding, no merging of equal flops,
  arrays mapped word by word);
* wire estimates for placement and repair are fitted to run 18's
  extraction (``signal_wire_rc``, ``clock_wire_rc`` in ``flow/config.tcl``);
* the CORE_CLK tree is rebuilt: leaves bounded to 100 µm, a leaf beside each
  SRAM clock pin, clock gates cloned and placed among their own registers,
  and a top-down balancing pass with delay cells;
* each SRAM output drives a buf_4 just outside the macro by its pin;
* every legalization keeps a site free on the left of each and2_0 (npc.2).

2 Synthesis and placement
=========================

The ``rtl`` check on the new netlist (``signoff run --only size,rtl,crossings``
with the floorplan database) passed: 7 of 8 items, the eighth asking to drop
the ``slss:rtl`` pending row, in 1,748 s where run 17 took 5,129 s. The size
check counted 102,910 cells against 201,300, and crossings passed (11 of
11). Run 17's failure came from synthesis, not from a functional difference:
yosys recoded five state machines to one-hot (``u_cmd.state`` from 4 binary
bits to 10 flops, ``u_manager.engine`` from 3 to 7), merged equal flops (the
bank's group copies into ``g_group[0]``, the peer SRAMs' ``p1_address[2:0]``
into ``copy_tag_word[0]``, the FIFOs' Gray top bits into their binary ones)
and widened arrays, so that their bits were renumbered.

The outline was still sized from the synthesized area, so the 2.2% more
cells grew the die to 3,220.46 by 2,154.24 µm (6,937,644 µm², 1.1% over
the 6,863,200 µm² bound of the goal). Commit 9ceeac7 freezes the outline;
run 19's figures are therefore those of a slightly larger die.

The table below gives the stage figures, the flow's own at the slow
corner in ``func``.

=========================  ============  =============  ============  ============
Stage                      Setup WNS     Setup TNS      Hold WNS      Time
=========================  ============  =============  ============  ============
synthesis                  ..            ..             ..            193 s
global placement           ..            ..             ..            608 s
placement (ideal clocks)   -0.258 ns     -2.213 ns      ..            562 s
clock trees, after repair  -0.730 ns     -2.342 ns      +0.083 ns     899 s
final repair               -0.917 ns     -2.454 ns      +0.100 ns     848 s
global route               -0.524 ns     -1.971 ns      -0.054 ns     1,302 s
=========================  ============  =============  ============  ============

Placement added 384 SRAM read buffers. At global route the worst paths
were the input from ``sync_bs_valid`` to ``u_manager/u_reference/
sync_report_valid`` (-0.524 ns), ``cmd_data[30]`` into the command
decoder (-0.282 ns) and the manager's ``fresh`` flags (-0.147 ns). These
are port paths that count from the mean clock arrival, so a capture
register that the tree clocks early loses the difference.

3 Clock tree
============

The balancing passes of ``cts.log``:

.. code-block:: text

   core_clk balance pass 0: registers 2.864 to 3.756 ns before it, 119 delay cells added
   core_clk balance pass 1: registers 3.094 to 3.778 ns before it, 73 delay cells added
   core_clk balance pass 2: registers 3.198 to 3.882 ns before it, 60 delay cells added
   core_clk balanced: registers 3.365 to 3.908 ns at the slow corner, placement parasitics

Each pass aimed at its own latest register, and the delay table was for a
light load (clkbuf_1 at 0.18 ns, where the tree gave it 0.31 to 0.35 ns),
so overshooting subtrees set the next pass's target and the tree grew
later. The own clock report on the clock-tree database read 3.548 to
4.430 ns, skew 0.882 ns at the slow corner, and 1.387 to 1.645 ns, skew
0.257 ns at the fast corner. Run 20 fixes the balancing.

4 Global route and its stop
===========================

The first global route left 8 overflowed gcell edges (106 in all), most
at the SRAM read buffers on the ring macros' edges, and then stopped in the
antenna repair:

.. code-block:: text

   global route: 8 overflowed gcell edges
   [INFO GRT-0012] Found 1708 antenna violations.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The repair reroutes each net that it changes with the global router, which
gave up on the overflowed edges. Antenna repair at global route now runs
only without overflow, and the detailed-route stage's antenna rounds take
over otherwise.

5 Detailed route
================

Detailed routing on 12 threads reached 0 violations in 53 minutes (55,357
after the first iteration). The antenna check then found 995 nets (1,517
violations), all left from global route. The first repair round added
diodes and routed again to 0 violations, leaving 134 nets, and the second
left 46 nets (48 pins), which the stage then wrote as they were. Each
round is a whole detailed route again (about 35 minutes here), so the stage
took 8,053 s in all, of which the antenna rounds took half.

.. code-block:: text

   [INFO DRT-0198] Complete detail routing.
   [INFO ANT-0002] Found 46 net violations.
   [INFO ANT-0001] Found 48 pin violations.
   Design area 3031801 um^2 44% utilization.

6 Sign-off of the timing checks
===============================

``signoff run signoff/slss.toml --only timing,antenna -j 9 --out
build/signoff/run19_timing`` on the final database read the layout with
sign-off's own extraction in both modes at every corner. It is not a whole
run, so it has no verdict on the other checks. The table below compares it
with run 18 (the ECO of run 16) and run 17 (run 16 before the ECO).

=====================  ============================  ==================  ==================
Check                  Run 19                        Run 18              Run 17
=====================  ============================  ==================  ==================
setup, func ss         **-0.445 ns**, 27 of 49,054   -0.574 ns, 29       -1.743 ns, 201
                       endpoints, 5.67 ns in all     endpoints           endpoints
hold, both modes       passes at every corner        passes              -0.155 ns at tt
                       (worst +0.055 ns, shift tt)
recovery               passes                        -0.005 ns           passes
slew over 1 ns, ss     **1,112 pins** (worst         294 pins            3,750 pins
                       1.964 ns at a diode)
slew over 1 ns, tt     **158 pins** (scan_en tree,   44 pins             373 pins
                       worst 1.211 ns)
capacitance, ss        **8 pins** (worst 257.9 fF    20 pins             101 pins
                       against 198.7 fF)
antenna                **46 nets**                   passes              passes
parasitics, corners    pass                          pass                pass
clocks                 **26 clock pins over 150 ps   passes (the ECO     330.5 ps on 659
                       at tt** (217.3 ps, port B's   gave both rise      pins
                       rise branch on clkbuf_2)      branches clkbuf_4)
sdc, constrained,      pass                          pass                pass
exceptions
=====================  ============================  ==================  ==================

The worst setup path is the input from ``sync_bs_valid`` at the south edge
to ``u_manager/u_reference/sync_report_valid``: 7 ns of the 13.02 ns period
are spent outside, and 5.0 ns of logic follow inside, from the south pin to
the manager at the north. Next are ``u_bank/u_capture``'s ``visit[3]`` to
``classify_class[0]`` (-0.376 ns) and ``u_manager/cap_clear`` to the
capture step's ``first_hold`` registers (-0.363 ns). Every path into an SRAM
is an estimate, since the SRAMs have typical-only timing views.

The slew and antenna misses come from the antenna repair that ran during
detailed routing: its diodes were added after the last repair of slew and
capacitance, on nets that no repair saw again, and 46 nets were still over
after the two rounds that the stage allows. Antenna repair must therefore
run on the global routes (with the overflow cleared first), where
repair_design still follows it.

The own clock report on the same database, with its own extraction:

=====================================  =====================  =====================
Figure                                 Slow corner            Fast corner
=====================================  =====================  =====================
CORE_CLK insertion, all registers      3.434 to 4.453 ns      1.265 to 1.559 ns
CORE_CLK skew                          **1.019 ns**           0.294 ns
SRAM clock pins                        3.813 to 4.358 ns      1.373 to 1.555 ns
RXCLK insertion, capture flops         0.824 to 0.846 ns      0.294 to 0.307 ns
utilization over the L (final)         54.19%                 ..
=====================================  =====================  =====================

Against run 18 (2.893 to 4.721 ns, skew 1.828 ns slow; 0.719 ns fast) the
skew is nearly halved at the slow corner and within 0.7 ns at the fast one.
Insertion is still over 3.5 ns, and the slow skew over 0.7 ns, because the
balancing ratcheted (section 3); run 20 gives 0.378 ns at the clock-tree
stage on the same placement.

The rise branches of both receive ports are driven by a clkbuf_2, which run
18's ECO had sized to clkbuf_4 (LANES passed with it). The commit of this
record makes clkbuf_4 the branch cell of the clock-tree stage.

7 Not run
=========

The kit's DRC deck, LVS, IR drop, the views, the lane report, the scan
shift and four-state reset simulations, and a whole sign-off run were not
run on this database. The die is 1.1% over its bound (section 2).
