..
   ===========================================================================
   28_east_strip_and_spokes.rst
   Run 28: the ring cluster off the east edge, spokes on the second branch
   level, and the release build
   ===========================================================================

###########################################################################
Run 28: Ring Cluster off the East Edge, Spokes on the Second Branch Level
###########################################################################

1 Causes
========

Run 26, the last whole sign-off, left two classes open (``runs/26_clean_release_build.rst``):

* **electrical**: 19 slew pins at ss, 1 at tt and 1 capacitance pin, all
  on six nets in the 40 µm strip between ring SRAM 3 and the core's east
  edge and in the channel north of it. Their routes left the strip and went
  round the SRAM, at three to seven times their half-perimeter. Port 1's
  address and select pins of ring SRAMs 1 and 3 face that strip, so nets
  must reach it.
* **CORE_CLK insertion** in the own clock report: 3.958 ns routed at the
  slow corner, without derates, against 3.5 ns. Run 27 balanced the tree
  at legal places and brought the routed skew to 0.549 ns, but the latest
  register stayed at 3.628 ns. The clock-tree log of this run's placement
  names the stages of the latest register before balancing (pass 0, slow
  corner, derated): the mux 0.62 ns, a spoke over 2.3 mm of wire 0.86 ns,
  a third-level branch buffer 0.74 ns (0.7 ns of input slew), a second-level
  branch 0.52 ns, a clock gate 0.54 ns and a leaf 0.45 ns. With a limit of
  24 spokes, the tree needed a third branch level below every spoke.

2 Changes
=========

* ``flow/config.tcl``, ``flow/floorplan.tcl`` (commit a3f65d7): the ring
  cluster stands ``ring_east_gap`` = 100 µm from the core's east edge, as
  wide as the channel between the pairs, where it stood at the 40 µm
  keep-out. The south pin group keeps its centre, computed from the
  cluster's planned place at the keep-out, so the LEF and the pin order
  are unchanged.
* ``flow/cts.tcl`` (commit 4c8a394): ``spoke_count`` 48 in place of 24.
  Height 3 of the clustering gives 47 spoke groups, so the spokes drive the
  second branch level and one stage drops out below every spoke.
* ``flow/eco.tcl`` (commit e242f16), two edits found on this run's first
  pass through the ECO rounds, which ended with setup, hold and every slew
  but one passing:

  - The functional recovery from ``rxa_rst_n`` to FIFO A's write-side
    reset synchronizer missed by 0.062 ns at ss (sign-off ``slack``).
    The leg carried two delays: the shift-mode hold repair of the
    clock-tree stage had put a dlygate4sd3_1 on it (``hold41313``, 1.09 ns
    at ss), and the ECO added its own dlygate4sd1_1 on top. The ECO now
    leaves its delay out when the leg has a delay cell already; the
    clock-tree stage's shift-mode hold report gives the removal 0.117 ns
    at ff without it.
  - The longest spoke, ``core_spoke_41``, drives a second-level branch
    buffer 2.8 mm away (1,006 µm east and 1,823 µm north of the pin) and
    read 1.091 ns of slew at that input at ss, over the 1 ns limit, with
    six antenna diodes beside it and the largest clock buffer already
    driving. A tree net over 0.95 ns at a buffer input now gets a repeater
    of the driver's cell at 0.8 of the way, and the diodes beside the late
    input go with it. A probe on the routed database, with the edited nets
    estimated, put the registers below 0.10 ns later with the repeater at
    0.8 of the way and 0.46 ns later at 0.6. The round gave two nets a
    repeater: ``core_spoke_41`` (1.091 ns) and ``core_spoke_46`` (0.984 ns).

A repeater at the middle of every spoke over 1.5 mm was also tried at
placement, in the clock-tree stage: it balanced at 3.517 to 3.801 ns
(derated) against 3.292 to 3.529 ns without, so it was not taken. A leaf
of clkbuf_16 in place of clkbuf_8 balanced at 3.258 to 3.559 ns and was
not taken either.

3 What was run
==============

A fresh clone of commit a3f65d7 with an empty build folder, built with
``FLOW_THREADS=8`` (detailed routing at the flow's 12 threads), alone on
the machine apart from the short clock-tree trials above (3 to 8 threads,
in a second build folder). The clone was built to placement at a3f65d7,
then moved to commit 4c8a394 for the clock-tree stage onwards and to
e242f16 for the ECO rounds onwards; the commits between them change no
input of the stages before (the content stamps reran nothing earlier).
Commit 9ce262f then commits the views of this build, and changes no flow
input, so ``make signoff`` of that commit in the same folder rebuilt
nothing and went straight to the sign-off.

=========================  ========  =============================================
Stage                      Time      Result (slow corner unless named)
=========================  ========  =============================================
synthesis                  78 s      as run 26 (same RTL and script)
floorplan                  11 s
global placement           227 s
placement                  114 s     setup -0.098 ns, TNS -0.931 ns (run 26:
                                     -0.185 ns, -6.796 ns)
clock trees and repair     389 s     balanced 3.292 to 3.529 ns (derated,
                                     placement); setup -0.007 ns, hold at ff
                                     +0.083 ns
global route and sizing    594 s     1 overflowed gcell edge (at ring SRAM 0's
                                     top pin row); setup +0.066 ns
detailed route             2,211 s   0 router violations, 6.16 m of wire
ECO round 1                1,291 s   before: setup +0.002 ns, 113 electrical pins;
                                     after: setup +0.043 ns, 1 slew pin
ECO round 2                1,278 s   after: setup +0.043 ns, hold at ff
                                     +0.100 ns (edited nets estimated)
finish, views              620 s
=========================  ========  =============================================

The own clock report (``scripts/clock_report.tcl``) on the routed
database before the ECO rounds, with the ECO's extraction at ss and
without derates: CORE_CLK 3.011 to 3.449 ns, skew 0.438 ns, both within
the limits; the first pass's CORE_CLK at the same point in run 27 was
3.079 to 3.628 ns.

The first pass of the ECO rounds (before commit e242f16) was judged by
``signoff run signoff/slss.toml --only electrical,slack,clocks,power``:
electrical open on 7 pins of ``core_spoke_41``'s net (1.091 ns), slack
failed on the recovery above (-0.062 ns), clocks and power passed
(189.51 mW). Every slew pin of run 26 in the strip beside ring SRAM 3 was
gone.

4 Sign-off
==========

``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` of commit 9ce262f in
the same folder, which runs ``signoff run signoff/slss.toml --out
build/signoff/full -j 8 --record`` and then the own checks:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 0 s
   FAIL  electrical   19 of 20 items passed, 1382 s
         fail pending/*: nothing fails under the pending row slss:electrical: remove the row
   PASS  slack        48 of 48 items passed, 1386 s
   PASS  clocks       10 of 10 items passed, 1619 s
   PASS  drc          3 of 3 items passed, 2322 s
   SIGNOFF FAIL slss (not signed off): 29 passed; failed: electrical; not applicable: frozen, levels, faults, record

Every slew, capacitance and fanout item passed in both modes at every
corner (worst slew 0.873 ns at ss, at ring SRAM 2's ``addr0[4]``); the
electrical check failed only because the pending row for run 26's misses
was still there, and commit ba000bf removes it. ``--record`` wrote
``runs/signoff.csv`` (committed in ba000bf), so the record check was not
applicable. Every other check passed: lock, design, size, structure,
equiv, bench (lag 17 cycles), placement, coverage (97.66% lines, 95.60%
branches), antenna, grid, crossings, rtl, gatesim, power (189.49 mW at tt,
of which the clock 45.68 mW and the SRAMs 52.95 mW), macros, parasitics,
corners, ir (0.062% on VDD, 1.12 mV; 0.053% on VSS), lvs, exceptions,
constrained, sdc, mutants (29 of 30, 20 of 20), routing and goals (die
6,863,167 µm²).

Worst slack of each mode and corner (sign-off's figures, ns):

=====  ==============  ========  ========
Mode   Corner          Setup     Hold
=====  ==============  ========  ========
func   ss_100C_1v60    +0.0417   +0.3250
func   tt_025C_1v80    +0.5708   +0.1596
func   ff_n40C_1v95    +0.5775   +0.1005
shift  ss_100C_1v60    +7.0116   +0.2560
shift  tt_025C_1v80    +9.4439   +0.0917
shift  ff_n40C_1v95    +10.6134  +0.0192
=====  ==============  ========  ========

The worst setup path runs from ``cmd_data[30]`` to the command decoder's
state register; the worst hold is receive port A's lane 6 in ``shift`` at
ff. Recovery from ``core_rst_n`` to FIFO A's reset synchronizer has
+0.066 ns at ss in ``func`` (the miss of the first pass is gone), and the
worst removal is +0.109 ns from ``core_rst_n`` in ``shift`` at ff.

5 Own checks
============

.. code-block:: text

   SCAN PASS  8 chains, 6150 shift cycles
   XPROP PASS  13 control outputs known over 1253 core cycles
   LANES PASS  slow: 52 capture flops, every margin positive, every spread within 0.4 ns, insertion within 3.0 ns
   LANES PASS  fast: 52 capture flops, every margin positive, every spread within 0.4 ns, insertion within 3.0 ns
   CLOCKS FAIL  slow: CORE_CLK all registers insertion 3.609 ns over 3.5 ns
   CLOCKS PASS  fast: receive insertion within 3.0 ns, CORE_CLK within 3.5 ns and 0.7 ns of skew, without derates
   LIBERTY PASS  slow: no port slack of the Liberty is more than 0.010 ns better than the block's (0.020 ns at an output's hold)
   LIBERTY PASS  typical: no port slack of the Liberty is more than 0.010 ns better than the block's (0.020 ns at an output's hold)
   LIBERTY PASS  fast: no port slack of the Liberty is more than 0.010 ns better than the block's (0.020 ns at an output's hold)
   utilization 55.13 % of the L, fill and decap left out (start 46.00 %, +9.13 points)

CORE_CLK without derates at the slow corner: 3.030 to 3.609 ns (flops),
3.022 to 3.294 ns (SRAM clock pins), skew 0.587 ns, which meets its 0.7 ns
for the second routed tree running and the first one through the ECO
rounds. A probe session on the final database with the check's extraction
counts 367 registers over 3.5 ns and traces the latest,
``u_bank/u_capture/g_server[0].ring_second[307]``, at 3.609 ns (no
derate):

.. code-block:: text

   u_core_clock_mux/u_mux/X      mux2_8      0.612   fanout 47
   core_spoke_41/X               clkbuf_16   0.688   0.390 pF
   eco_tree_repeater_041414/X    clkbuf_16   0.910   0.120 pF
   core_branch_2_72/X            clkbuf_16   0.368
   u_gate_29/GCLK                sdlclkp_4   0.376
   core_balance_2_42_0_6_2_...   clkbuf_2    0.191
   core_balance_0_5_0_6_3_...    clkbuf_1    0.170
   core_gate_27_leaf_92/X        clkbuf_8    0.260

The repeater's stage takes 0.91 ns on the routed wires, where the probe of
section 2 estimated 0.10 ns more than the spoke alone, and the branch below
keeps 0.36 ns of balance delay cells placed at the clock-tree stage when it
was early. Taking those down by what the repeater adds, in the same ECO
step, is the next step (pending row ``core_clock_tree``).

The per-lane table (``handoff/slss_top_lanes.rst``) is rebuilt from this
run: worst setup margin 0.531 ns, hold 0.742 ns, spread at most 0.037 ns,
RXCLK insertion 0.747 to 0.797 ns at the slow corner.

6 Release bars
==============

``signoff run signoff/slss.toml --release --out build/signoff/release -j 8``
on commit ba000bf's checkout over this build folder (ba000bf changes only
the pending list, ``runs/signoff.csv`` and pictures, none of them a flow
input):

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  electrical   20 of 20 items passed
   PASS  slack        48 of 48 items passed
   PASS  drc          3 of 3 items passed, 2539 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS slss: 31 passed; not applicable: frozen, levels, faults

This is the release run of release 1.0.

7 Not done
==========

* The CORE_CLK insertion at the slow corner in the own clock report
  (3.609 ns against 3.5 ns): the next step is in section 5.
* The release build was not repeated from a clean checkout of ba000bf
  itself: the clone was built at a3f65d7 to placement and moved forward to
  4c8a394, e242f16, 9ce262f and ba000bf, and each move changed only inputs
  of later stages. Run 26 showed that placement at 8 threads is not
  exactly repeatable, so a rebuild can differ from the committed views.
* The ECO session's own CORE_CLK insertion line after the clock edits
  read an earliest register at 1.544 ns, which a separate probe of the same
  edit does not show (3.48 ns); its cause in the ECO session was not found,
  and its repairs were judged by the sign-off only.
* No CI rehearsal of the floorplan change on this machine.
