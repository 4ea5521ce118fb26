..
   ===========================================================================
   26_clean_release_build.rst
   Run 26: make signoff from a clean clone of commit 276140c
   ===========================================================================

###############################################################
Run 26: make signoff from a Clean Clone of Commit 276140c
###############################################################

1 What was run
==============

Run 26 is ``make signoff FLOW_THREADS=8`` in a fresh clone of commit
276140c with an empty build folder, alone on the machine apart from the
clock-tree experiment of run 27 (4 to 7 threads) beside it. It is the first
build from a clean checkout of the flow that runs both ECO rounds of commit
85368ca (runs 24 and 25 made their rounds on earlier databases), and it was
meant as the release run. The machine is faster than the one of
runs 21 to 25: the back end took 6,635 s where run 23's detailed route
alone took 5,238 s.

=========================  ========  =============================================
Stage                      Time      Result (slow corner unless named)
=========================  ========  =============================================
synthesis                  78 s      102,847 cells (sign-off ``size``)
floorplan                  10 s
global placement           201 s
placement                  676 s     setup -0.185 ns, TNS -6.796 ns (as run 23)
clock trees and repair     346 s     setup -0.321 ns, hold at ff +0.100 ns
global route and sizing    527 s     0 overflowed edges; setup +0.020 ns
detailed route             1,872 s   0 router violations
ECO round 1                1,622 s   before: setup -0.262 ns, hold at ff -0.073 ns
ECO round 2                757 s     before: setup -0.001 ns; after: +0.042 ns
finish, views              546 s
sign-off                   2,274 s   SIGNOFF FAIL (below)
own checks                 700 s     about, from the files' times
=========================  ========  =============================================

The placed database repeats run 23's figures; its DEF differs from a
second placement of the same commit made the same morning in five cells'
orientation only, so placement at 8 threads is not exactly repeatable.

ECO round 1 on the routed database upsized 21 clock drivers, put the delay
cell on port A's reset leg, repaired 72 slew violations and 3 setup and 155
hold endpoints on the extracted wires (157 instances added, 563 nets
rerouted). Round 2 resized one cell and added one hold buffer.

2 Sign-off
==========

``signoff run signoff/slss.toml --out build/signoff/full -j 8``, as
``make signoff`` calls it:

.. code-block:: text

   FAIL  rebuilt      2 of 7 items passed, 0 s
         fail handoff/slss_top_ss_100C_1v60.lib: 351 entries differ from build/slss/handoff/slss_top_ss_100C_1v60.lib: slss_top/cmd_valid/timing/rise_constraint/values (1.95296 against 1.99739), ...
         fail handoff/slss_top_func.sdc: differs from build/slss/handoff/slss_top_func.sdc
   OPEN  electrical   13 of 19 items passed, 1146 s
         fail slew/func/ss_100C_1v60: 19 pins over; worst place31423/A 2.034 ns (at most 1), u_ring/g_ring[3].port1_held[28]$_DFF_P_/Q 1.595 ns (at most 1)
         fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_ring/g_ring[3].port1_held[28]$_DFF_P_/Q 367.6 fF (at most 341.5)
         fail slew/func/tt_025C_1v80: 1 pins over; worst place31423/A 1.293 ns (at most 1)
   PASS  slack        48 of 48 items passed, 1148 s
   PASS  clocks       10 of 10 items passed, 1449 s
   PASS  drc          3 of 3 items passed, 2274 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL slss (not signed off): 29 passed; failed: rebuilt; open: electrical; not applicable: frozen, levels, faults

Every other check passed: lock, design, size, structure, equiv, bench (lag
17 cycles), placement, grid, crossings, coverage (97.66% lines, 95.60%
branches), antenna, parasitics, corners, lvs, rtl, gatesim, exceptions,
constrained, sdc, macros, power (187.61 mW), ir (0.047%, 0.841 mV), mutants
(29 of 30, 20 of 20), routing, goals (die 6,863,167 µm²) and record, whose
18 figures lie within 2% of run 25's in ``runs/signoff.csv``.

Worst slack of each mode and corner (sign-off's figures, ns):

=====  ==============  ========  ========
Mode   Corner          Setup     Hold
=====  ==============  ========  ========
func   ss_100C_1v60    +0.0415   +0.3938
func   tt_025C_1v80    +0.5737   +0.1689
func   ff_n40C_1v95    +0.5798   +0.1001
shift  ss_100C_1v60    +6.8095   +0.1791
shift  tt_025C_1v80    +9.3842   +0.0627
shift  ff_n40C_1v95    +10.5855  +0.0042
=====  ==============  ========  ========

**rebuilt.** The committed views were run 25's, whose first ECO round was
made by an earlier commit's scripts on run 23's database; a clean build
makes another tree and other repairs. The SDC's port budgets name a
reference register of the tree (``-reference_pin``), which differs between
the builds, and the Liberty figures differ by 2 to 4%, over the check's 1%.
Commit e35ef43 commits the views of this build. A second sign-off run of
that commit on this build folder (no flow input differs, so make rebuilt
nothing) passed ``rebuilt`` with 7 of 7 items (section 4).

**electrical.** The clean build's ECO rounds left more than run 25's: 19
slew pins at ss (worst 2.034 ns), one at tt (1.293 ns) and one
capacitance pin (367.6 fF against 341.5 fF), all on six nets in the
strip, 30 µm wide, between ring SRAM 3 and the core's east edge and in
the channel north of that SRAM:

=================  ==========================  =====  =====  ========  ========
Net                Driver                      Loads  HPWL   Wire      Worst
=================  ==========================  =====  =====  ========  ========
net22645           port1_held[28] (sdfxtp_4)   2      274    364 fF    2.03 ns
net40333           wire40343 (buf_12)          6      388    365 fF    1.35 ns
net39666           wire39676 (buf_8)           1      296    363 fF    1.23 ns
u_ring/net31513    place31513 (buf_6)          6      478    280 fF    1.11 ns
net39611           wire39621 (buf_12)          1      316    430 fF    1.01 ns
u_ring/net31509    place31509 (clkbuf_8)       2      480    306 fF    1.00 ns
=================  ==========================  =====  =====  ========  ========

(HPWL in µm; wire capacitance from the second round's extraction at the
slow corner, read by a probe session on the ECO database.) At the flow's
0.193 fF/µm these wires are 1,400 to 2,200 µm long, three to seven times
their half-perimeter: the routes leave the strip and go round the SRAM.
The ECO's slew repair sees only Steiner estimates for the nets it works on
(its log: 9 nets repaired and none left, where the extraction had 23 pins
over), so each round finds these nets clean. Upsizing cannot help: a
buf_12 already drives two of them, and the slew comes from the long
resistive wire. The cause is the floorplan's strip; the next step is in
the pending row ``slss:electrical``.

3 Own checks
============

``make -k checks`` as ``make signoff`` runs it after the sign-off, on the
final database with its own extraction:

.. code-block:: text

   SCAN PASS  8 chains, 6150 shift cycles
   XPROP PASS  13 control outputs known over 1253 core cycles
   LANES PASS  slow: 52 capture flops, every margin positive, every spread within 0.4 ns, insertion within 3.0 ns
   LANES PASS  fast: 52 capture flops, every margin positive, every spread within 0.4 ns, insertion within 3.0 ns
   CLOCKS FAIL  slow: CORE_CLK all registers insertion 3.958 ns over 3.5 ns; CORE_CLK all registers skew 0.914 ns over 0.7 ns
   CLOCKS PASS  fast: receive insertion within 3.0 ns, CORE_CLK within 3.5 ns and 0.7 ns of skew, without derates
   LIBERTY PASS  slow: no port slack of the Liberty is more than 0.010 ns better than the block's (0.020 ns at an output's hold)
   LIBERTY PASS  typical: no port slack of the Liberty is more than 0.010 ns better than the block's (0.020 ns at an output's hold)
   LIBERTY PASS  fast: no port slack of the Liberty is more than 0.010 ns better than the block's (0.020 ns at an output's hold)
   utilization 55.19 % of the L, fill and decap left out (start 46.00 %, +9.19 points)

CORE_CLK without derates at the slow corner: 3.045 to 3.958 ns (flops),
3.180 to 3.856 ns (SRAM clock pins), skew 0.914 ns. The latest register,
``u_ring/sss_read_data[113]``, hangs below ``core_branch_3_18``, as in runs
23 to 25. Run 27 finds the cause in the tree's balancing.

4 Release bars
==============

``signoff run signoff/slss.toml --release --out build/signoff/release -j 8``
on commit e35ef43's checkout over this build folder:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2446 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL slss (not signed off): 30 passed; failed: electrical; not applicable: frozen, levels, faults

Under the release bars nothing may be open, so the electrical misses fail
the run; every other check passed. Release 1.0 is not made.

5 Not done
==========

* The electrical misses: no fix was tried on this build, since each needs
  a new floorplan or a repair that reads routed wires.
* No ``--record`` run: the record check passed against run 25's figures.
* No CI rehearsal on this machine.
