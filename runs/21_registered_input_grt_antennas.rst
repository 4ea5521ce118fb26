..
   ===========================================================================
   21_registered_input_grt_antennas.rst
   Run 21: registered base-station input, antenna repair at global route
   ===========================================================================

########################################################
Run 21: Registered Input, Antenna Repair at Global Route
########################################################

1 What was run
==============

Run 21 is the back end of commit 7b328b8 from synthesis on, in the main
work tree with an empty build folder (a new machine): ``make place``,
``make global_route`` and ``make route``, each with ``FLOW_THREADS=8``
(detailed routing on its own 12 threads), one after the other with no
file changed between them. Beside the clock-tree stage, six variants of
the CORE_CLK tree (A to F, section 3) were built on the same placed
database in folders of their own, each stopped after its balancing, and
a CI rehearsal ran on a clean clone of the same commit (section 7).

It carries three fixes over run 19:

* ``sync_bs_valid`` is registered at the port before the source
  selection (commit a9c9b8f). Run 19's worst setup path, -0.445 ns at ss,
  ran from that south input, after its 7.0 ns input delay, through the
  selection to ``u_manager/u_reference/sync_report_valid``. The selection
  now follows a change of the level one core cycle later; the strobe and
  its stamp still use the port directly. The bench (15 of 15 runs),
  coverage (3 of 3 items) and mutants (2 of 2 items, 29 of 30 caught, the
  FIFO A running-flag survivor as before) passed again on the new RTL
  (``signoff run signoff/slss.toml --only lock,design,bench,coverage,mutants
  -j 6``, 942 s).
* Antenna repair runs on the global routes with ``-allow_congestion``
  (commit 7b328b8). In run 19 the repair's own reroute stopped with
  GRT-0232 on 8 overflowed edges, so 995 nets went to the detailed
  router's antenna rounds, whose diodes came after the last repair of slew
  and capacitance.
* The clock-tree stage repairs slew and capacitance with margins of 20%
  (10% in run 19, which left 1,112 slew misses over 1 ns at ss after
  routing).

2 Synthesis to global route
===========================

The table below gives the stage figures, the flow's own at the slow
corner in ``func``.

=========================  ============  =============  ============  ============
Stage                      Setup WNS     Setup TNS      Hold WNS      Time
=========================  ============  =============  ============  ============
synthesis                  ..            ..             ..            217 s
floorplan                  ..            ..             ..            22 s
global placement           ..            ..             ..            523 s
placement (ideal clocks)   -0.139 ns     -2.720 ns      ..            286 s
clock trees, after repair  -0.229 ns     -1.149 ns      +0.081 ns     893 s
shift-mode hold repair     (shift)       ..             +0.100 ns     143 s
final repair               -0.202 ns     -1.087 ns      +0.098 ns     725 s
global route, antennas     -0.126 ns     -0.366 ns      +0.070 ns     1,125 s
=========================  ============  =============  ============  ============

Synthesis gave 102,853 cells and placement 171,414 instances. The start
utilization of the L passed the floorplan check (46% to 47%), and the
early sign-off on the placed database passed (``signoff run --early``,
sdc 23 of 23, constrained 19 of 19, exceptions 3 of 3).

Global route left 3 overflowed gcell edges, each one track on a vertical
edge of capacity 0 beside a ring SRAM (x = 2,925 to 2,960 µm). The antenna
repair then ran on the guides for the first time since run 12:

.. code-block:: text

   global route: 3 overflowed gcell edges
   [INFO ANT-0002] Found 1059 net violations.
   [INFO GRT-0012] Found 1719 antenna violations.
   [INFO ANT-0002] Found 7 net violations.
   global route: 7 antenna violations after repair

It added 10,604 diodes (186,638 instances after it). The worst setup paths
at global route all run from ``cmd_data[11]`` into the command decoder
(``u_cmd/peer_rd_req``, -0.126 ns; ``u_cmd/state[0]``, -0.100 ns):
placement put ``u_cmd`` in the north-west arm beside the manager, about
1,000 µm from its south pins, where the plan puts it at the south edge west
of the ring cluster. Detailed routing was started with the 3 edges left,
which the detailed router resolved in run 19 with 8.

3 Clock tree
============

The own clock report (``make check-clocks``) on the clock-tree database,
placement parasitics with the flow's fitted wire values:

.. code-block:: text

   CORE_CLK  all registers   23850      3.327      3.739    0.412      3.500      0.700
   CLOCKS FAIL  slow: CORE_CLK all registers insertion 3.739 ns over 3.5 ns
   CORE_CLK  all registers   23850      1.273      1.493    0.220      3.500      0.700
   CLOCKS PASS  fast: receive insertion within 3.0 ns, CORE_CLK within 3.5 ns and 0.7 ns of skew

The skew meets 0.7 ns at both corners; the insertion at the slow corner is
0.239 ns over. The balancing had ended at 3.332 to 3.566 ns. The latest
register after repair is ``u_ring/g_ring[3].port1_held[1]``, behind a
clock gate whose subtree got two delay cells (a clkbuf_2 and a
clkdlybuf4s15_1, 0.69 ns together) in the first two balancing passes and
then came out 0.17 ns later than the balancing measured:

.. code-block:: text

   core_gate_4_leaf_0               clkbuf_8          out  3.739 ns at  2772.9   565.8 fanout 2
   core_gate_4_branch_2_0           clkbuf_16         out  3.515 ns at  2772.9   563.0 fanout 1
   u_ring/g_ring[3].u_port1_gate    sdlclkp_4         out  3.295 ns at  2773.3   560.3 fanout 1
   core_balance_0_7_0_1_delay_0     clkdlybuf4s15_1   out  2.954 ns at  2778.4   565.8 fanout 1
   core_balance_1_18_0_1_delay_0    clkbuf_2          out  2.584 ns at  2778.9   568.5 fanout 1
   core_branch_3_25                 clkbuf_16         out  2.263 ns at  2705.7   560.3 fanout 4
   core_spoke_16                    clkbuf_16         out  1.411 ns at   880.4    13.6 fanout 1
   u_core_clock_mux/u_mux           mux2_8            out  0.572 ns at   869.9    10.9 fanout 24

Without delay cells, the latest branch of the first pass sets the
insertion: mux, spoke, three branch levels and a leaf, with the spoke's
wire of about 2.2 mm from the south pin at x = 871 µm as the slowest stage
(0.84 to 0.88 ns). Six variants of the tree were built on the same placed
database and stopped after balancing (placement parasitics, slow corner):

========  ==========================================  ===============  ================
Variant   Change from the committed tree              First pass       Balanced
========  ==========================================  ===============  ================
A         none (the run's tree)                       2.714 to 3.781   3.332 to 3.566
B         buf_8 leaves, buf_16 branches and spokes    2.827 to 3.899   3.621 to 3.972
C         branch fanout 16 at 0.30 pF, 32 spokes      2.790 to 3.904   3.501 to 3.741
          at 0.45 pF
D         B and C together                            2.793 to 3.864   3.368 to 3.742
E         clock gates at height 2 (3 in A)            2.520 to 3.571   3.283 to 3.531
F         leaves of 32 at 0.12 pF, diameter growth 5  2.843 to 3.819   3.351 to 3.642
========  ==========================================  ===============  ================

None takes a level out of the tree: the levels are set by the diameter
bound of each level, not by its fanout, and buf_16's larger input
capacitance slows the stage ahead of it more than its drive gains. E is
the best by 0.035 ns and was not worth restarting the clock-tree stage,
which had by then passed its balancing. Each variant is 0.03 to 0.2 ns
above 3.5 ns before repair adds its share, so the insertion cannot be met
by the tree's parameters on this placement. What is left is the tree's
root: a clock pin nearer the load centre of the L, or a trunk on met5,
both of which change the floorplan.

4 Detailed route
================

Detailed routing on 12 threads reached 0 violations (57,306 after the first
iteration, then 22,844, 19,913, 2,231, 285, 114, 65, 18, 18, 0). The
antenna check then found 119 nets (995 in run 19), the first repair round
routed again to 0 violations and left 11 nets, and the second left none:

.. code-block:: text

   [INFO DRT-0198] Complete detail routing.
   [INFO ANT-0002] Found 119 net violations.
   [INFO ANT-0002] Found 11 net violations.
   [INFO ANT-0002] Found 0 net violations.

The stage took 5,244 s (8,053 s in run 19), finishing 98 s and the views
775 s. The picture of the final database is ``runs/slss_final.png``.

The flow's own timing of the final database with the hand-off SPEF at the
slow corner (one OpenSTA session, ``report_check_types -max_slew
-max_capacitance -violators``) counted 2,574 pins over the 1 ns slew limit,
2,350 of them antenna diodes. The worst are the ring SRAMs' read nets:
each read buffer (buf_4 at the SRAM pin) or the buf_2 that placement put
after it drives 500 to 640 µm of wire to a ``port0_held`` or
``port1_held`` register, with 13 to 25 diodes on the net (2.34 ns at
``u_ring/g_ring[2].port0_held[14]``, behind ``place32892``, a buf_2 with
25 diodes on 603 µm). The diodes came from the five rounds of the antenna
repair at global route, after the clock-tree stage's last repair of slew,
and no repair sees those nets again before sign-off. The slew margin of
20% at the clock-tree stage did not cover them.

5 Sign-off
==========

``make views FLOW_THREADS=8`` wrote the hand-off views from the final
database, and they were copied to ``handoff/`` and committed (e6ba693)
before the whole run, with the pending rows of the checks expected to pass
(antenna, clocks, drc, record) removed. ``signoff run signoff/slss.toml
--record --out build/signoff/full -j 8`` then ran every check in both modes
at every corner in 5,495 s, beside the own checks and the ECO of run 22.
The checks in the order they finished:

=============  =======  ===============================================  =========
Check          Result   Items                                            Time (s)
=============  =======  ===============================================  =========
lock           PASS     2 of 2                                           0
frozen         N/A      the configuration freezes nothing                ..
rebuilt        PASS     7 of 7                                           1
design         PASS     14 of 14                                         8
size           PASS     2 of 2; 102,847 cells                            54
structure      PASS     6 of 6                                           112
bench          PASS     15 of 15                                         594
antenna        PASS     1 of 1                                           666
equiv          PASS     6 of 6                                           668
coverage       PASS     3 of 3; 97.66% lines, 95.60% branches            1,080
crossings      PASS     11 of 11                                         1,128
gatesim        PASS     18 of 18                                         1,593
placement      PASS     4 of 4                                           1,836
grid           PASS     7 of 7                                           2,009
mutants        PASS     2 of 2; 29 of 30 and 20 of 20                    2,373
power          PASS     5 of 5; 186.17 mW                                2,377
macros         PASS     11 of 11                                         2,382
parasitics     PASS     3 of 3                                           2,506
electrical     OPEN     13 of 19                                         2,506
slack          OPEN     47 of 48                                         2,515
corners        PASS     12 of 12                                         2,516
ir             PASS     2 of 2; 0.05% on each rail                       2,588
rtl            PASS     7 of 7                                           2,720
exceptions     PASS     3 of 3                                           3,034
constrained    PASS     19 of 19                                         3,037
clocks         FAIL     8 of 10                                          3,038
sdc            PASS     23 of 23                                         3,038
lvs            PASS     11 of 11 (SRAMs as black boxes)                  3,359
routing        PASS     6 of 6                                           3,677
drc            PASS     3 of 3; 236 rules, no marker                     5,495
levels         N/A      no hardened block                                ..
goals          PASS     2 of 2; lag 17 cycles, die 6,863,170 µm²         0
faults         N/A      no [[fault]] is listed                           ..
record         N/A      16 figures written to runs/signoff.csv           ..
=============  =======  ===============================================  =========

.. code-block:: text

   SIGNOFF FAIL slss (not signed off): 27 passed; failed: clocks; open: slack, electrical;
   not applicable: frozen, levels, faults, record

The misses, each with its cause:

* **slack**: setup in ``func`` at ss_100C_1v60, -0.117 ns on 8 of 49,036
  endpoints, 0.347 ns in all, every one from ``cmd_data[11]`` into the
  command decoder (``u_cmd/state[0]`` the worst). Placement put ``u_cmd``
  in the north-west arm beside the manager (``runs/slss_final.png``), about
  1,000 µm from its south pins, where the plan puts it at the south edge
  west of the ring cluster, and the south edge's 7.0 ns input delay leaves
  6.0 ns inside. Hold passes in both modes at every corner (worst +0.020 ns
  at ff), and recovery too (worst +0.152 ns at ss, ``core_rst_n`` to
  ``u_fifo_a/u_wr_reset``, which missed by 0.005 ns in run 18).
  The worst path, from sign-off's ``timing/func/ss_100C_1v60/setup.rpt``
  (the input delay counts from the register nearest the mean clock arrival,
  here at 3.485 ns):

  .. code-block:: text

                              7.0000   10.4845 v input external delay
     1   19.3305    0.0758    0.0641   10.5486 v cmd_data[11] (in)
     2  172.6947    0.1650    0.3232   10.8718 v u_cmd/wire6513/X (sky130_fd_sc_hd__buf_16)
     2  135.3797    0.1283    0.3751   11.2469 v u_cmd/rebuffer39317/X (sky130_fd_sc_hd__buf_16)
     2   10.3518    0.1739    1.2562   12.5031 v u_cmd/_2077_/X (sky130_fd_sc_hd__or4_4)
     ...
                    0.1141    0.0002   15.2694 v u_cmd/state[0]$_DFFE_PN0P_/D (sky130_fd_sc_hd__sdfrtp_1)
                    0.1786    0.0019   16.2036 ^ u_cmd/state[0]$_DFFE_PN0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                             -0.4000   15.8036   clock uncertainty
                             -0.6511   15.1525   library setup time
                                        -0.1170   slack (VIOLATED)

  The two buffers carry the pin's wire to the decoder (0.70 ns), and the
  decoder's or4_4 takes 1.26 ns at ss; nine more levels follow.

* **electrical**: 2,565 pins over the 1 ns slew limit at ss and 468 at tt,
  9 over capacitance at ss (worst ``place32892/X``, 309 fF against
  198.7 fF), in both modes alike, the ring read nets of section 4.
* **clocks**: one clock pin, ``u_fifo_a/overflow``, at 153.67 ps against
  the 150 ps limit at tt, in both modes; its pending row had been removed
  before the run, so the check failed rather than stood open, and the row
  is now back. The port registers sit within 0.192 ns of their mean
  arrival at ss (0.5 ns allowed) in ``func``, and within 0.736 ns of
  1.2 ns in ``shift``.

The npc.2 markers of runs 16 and 17 are gone: the kit's deck passed on this
GDS, which was placed with a free site on the left of each and2_0. The
``rtl`` check passed (7 of 7) on the netlist that keeps every RTL register.
``runs/signoff.csv`` holds the 16 figures of this run.

The own checks on the final database (``make -k checks``, with the
hand-off SPEF for the lane and clock reports), beside the sign-off run:

.. code-block:: text

   SCAN PASS  8 chains, 6150 shift cycles
   XPROP PASS  13 control outputs known over 1253 core cycles
   LANES PASS  slow: 52 capture flops, every margin positive, every spread within 0.4 ns, insertion within 3.0 ns
   LANES PASS  fast: 52 capture flops, every margin positive, every spread within 0.4 ns, insertion within 3.0 ns
   CLOCKS FAIL  slow: CORE_CLK all registers insertion 3.727 ns over 3.5 ns
   CLOCKS PASS  fast: receive insertion within 3.0 ns, CORE_CLK within 3.5 ns and 0.7 ns of skew
   LIBERTY PASS  slow: no port slack of the Liberty is more than 0.010 ns better than the block's (0.020 ns at an output's hold)
   LIBERTY PASS  typical: ...
   LIBERTY PASS  fast: ...
   utilization 54.87 % of the L, fill and decap left out (start 46.00 %, +8.87 points)

The clock report times the tree under the functional SDC, so its late
arrivals carry the 5% late derate: CORE_CLK 3.248 to 3.727 ns, skew
0.479 ns at ss, and 1.164 to 1.365 ns, skew 0.200 ns at ff. The hand-off
Liberty at ss, written without derates, gives 3.035 to 3.493 ns. The
per-lane table (``handoff/slss_top_lanes.rst``) gives a worst setup margin
of 0.572 ns and hold margin of 0.700 ns, a spread of at most 0.033 ns and
an RXCLK insertion of 0.775 to 0.829 ns at the slow corner.

6 Not done
==========

* The command interface's placement (the setup miss) is not fixed: a
  region or a guide that holds ``u_cmd`` at the south edge is the next
  step, judged at placement.
* The read nets' slew: repair of slew and capacitance after the antenna
  repair at global route (with the global router following the edits),
  or fewer diodes on a net, is the next step; run 22's ECO takes most of
  them back (``runs/22_eco_of_run21.rst``).
* The CORE_CLK insertion (section 3).
* No release run: ``make signoff`` from a clean checkout was not made this
  session, and ``signoff run --release`` was not run, since the block has
  open items.

7 CI rehearsal
==============

``.ci/run`` on a clean clone of commit 7b328b8, with an empty HOME and
only PATH, PDK_ROOT, PDK, FLOW_HOME, PYTHON_EXE, TERM and CI set, at nice
10 beside run 21's clock-tree and global-route stages, passed all six
steps in 1,386 s:

.. code-block:: text

   place      pass       1   1170
   early      pass    1170   1386
   floorplan  pass    1170   1184
   goals      pass    1170   1374
   6 passed, 0 failed in 1386 s
