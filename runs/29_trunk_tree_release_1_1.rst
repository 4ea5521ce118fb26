..
   ===========================================================================
   29_trunk_tree_release_1_1.rst
   Run 29: CORE_CLK trunks to regional hubs, and release 1.1
   ===========================================================================

###############################################################
Run 29: CORE_CLK Trunks to Regional Hubs, and Release 1.1
###############################################################

1 Causes
========

Release 1.0 (run 28) met every sign-off check, but two things stood in the
way of a clean hand-off.

* **A clean build did not reproduce the sign-off.** ``make signoff`` of
  commit 747f27a from a fresh clone failed only ``rebuilt``. The tt and ff
  Liberty views differed from the committed ones in the order of a pin's
  timing groups (the 13 ``rxb_`` pins at tt, ``core_rst_n`` at ff). Read as
  sets, every pin's groups were equal. The placement and routing had
  repeated exactly, and ``write_timing_model`` does not keep the order of a
  pin's timing groups from one run to the next.
* **CORE_CLK insertion** was 3.609 ns at the slow corner without derates,
  against 3.5 ns. The tree was a star of 47 spokes from one row beside the
  mux. The mux drove every spoke (0.612 ns), and the far spokes were single
  wires up to 2.8 mm long. ``core_spoke_41`` read 1.091 ns of slew at its
  branch buffer at ss, so the ECO gave it a repeater after routing, which
  the balance never saw.

Reading the routed tree of run 28 showed why the long spokes were slower
than estimated. The spokes were routed on met3 and met4 as the global route's
clock layer range asks, but their extracted resistance was 0.25 to 0.40 Ω a
micron, where the estimate took 0.116 (``make check-clock-nets`` on run 28's
routed database and its extraction):

======================  ========  ===========================  ==========  ==========  ===========
Net                     Wire µm   met1 / met2 / met3 / met4    Delay ns    Slew ns     R (Ω)
                                                               est / ext   est / ext   extracted
======================  ========  ===========================  ==========  ==========  ===========
core_spoke_46_clock     2,873     0 / 1 / 1,781 / 1,091        0.093 /     0.863 /     724
                                                               0.225       0.984
core_spoke_41_clock     2,848     71 / 34 / 930 / 1,814        0.094 /     0.869 /     1,148
                                                               0.365       1.091
core_spoke_36_clock     2,726     17 / 0 / 2,144 / 565         0.088 /     0.840 /     792
                                                               0.163       0.764
======================  ========  ===========================  ==========  ==========  ===========

The estimate's capacitance was within -18% to +28% of the extraction, so
the error lay in the resistance. The kit's maximum extraction rules give
met3 and met4 0.232 Ω a micron, twice the flow's value.

2 Changes
=========

* ``flow/views.tcl``: each pin's timing groups are written sorted by related
  pin, timing type, timing sense, condition and then their whole text.
  Every other line keeps its place. Two runs of each corner's view on run
  28's finished database gave byte-identical files, and the sets of groups
  equal release 1.0's views, whose order differs at 30 of 209 pins.
  ``tests/cases/timing_order.tcl`` runs in CI.
* ``flow/config.tcl``: the clock wire estimate takes 0.35 Ω a micron, fitted
  to run 28's 273 routed spoke and branch nets (0.116 before).
* ``flow/cts.tcl``: the top of the CORE_CLK tree is rebuilt (specification,
  section 10.5). The mux drives eight trunks, one to the hub of each region
  of the branch inputs. Each trunk runs north and then east or west, with
  clkbuf_16 repeaters at an even pitch of at most 1,500 µm, the length at
  which a clkbuf_16 reaches about 0.53 ns of slew at ss on the extracted
  wire. Each hub drives up to 16 spokes to the first branch level of its
  region. The balance runs after the repeaters are in. The log prints the
  latest register against an aim of (3.5 - 0.19) x 1.05 = 3.476 ns derated,
  where 0.19 ns is the largest gap between this stage's estimate and the
  routed tree of runs 27 and 28.
* ``flow/eco.tcl``: the insertion line brings the arrivals up to date before
  reading them. Release 1.0's first round read 1.544 ns for a register at
  3.482 ns, because ``insert_buffer`` had left the arrivals below its new
  repeater stale, and its repairs ran their own timing update, so they were
  judged on correct arrivals. Where the ECO gives a tree net a repeater, it
  now takes the balance delay cells below it down by what the repeater added,
  never below the tree's earliest arrival. On run 28's routed database the
  corrected line read 3.162 to 3.738 ns after the repeaters, and the
  take-down gained 0.007 ns, since the late paths there carry delay cells
  longer than the repeaters added.
* ``scripts/sram_margin.tcl`` (``make check-sram``, part of ``make checks``):
  the margin of each SRAM group over the SRAM derate, with the basis in the
  SDCs' comment and the integration notes, section 12.
* ``flow/clock_tree_image.py``: a picture of the CORE_CLK tree over the
  floorplan, built with the clock-tree and finish stages.

3 Tree trials
=============

The trials below were made on run 28's placement (the same placement that
the release build made again, byte for byte), 8 threads, with the new wire
estimate. Figures are the clock-tree stage's, derated, on placement
parasitics.

=====================  ==============================  ==================  ===============
Top of the tree        Latest register, pass 0         Balanced (ns)       Setup after the
                       (stage delays)                                      stage (ns)
=====================  ==============================  ==================  ===============
4 regions, 12 spokes   3.789 ns: mux 0.39, trunks      3.524 to 3.768      ..
a hub (second branch   0.45 and 0.63, spoke 0.72,
level below spokes)    branch 0.64, gate 0.53, leaf
                       0.43
8 regions, 8 spokes    3.811 ns                        3.558 to 3.849      -0.469
8 regions, 16 spokes   3.560 ns: mux 0.46, trunks      **3.261 to 3.491**  +0.019
(first branch level    0.53 and 0.73, spoke 0.77,
below spokes)          gate 0.62, leaf 0.45
16 regions, 16 spokes  3.682 ns                        3.344 to 3.590      -0.149
=====================  ==============================  ==================  ===============

With 16 spokes a hub the spokes reach the first branch level, which takes a
whole stage out of every path. The third trial was taken. Its aim line read
3.491 ns against 3.476 ns. It went on to global route: 0 overflowed edges,
setup +0.157 ns after sizing, and CORE_CLK 2.62 to 3.42 ns derated on the
guides (run 28: 2.71 to 3.46 ns). No trunk or spoke is longer than
1,500 µm, where run 28 had spokes of up to 2.8 mm.

4 Release build
===============

The release build is one ``make signoff SIGNOFF_ARGS=--record`` of a fresh
clone of commit 83271c7 with an empty build folder, on this machine at the
pinned thread counts (8, detailed route 12), started at 02:50 and ended at
05:40 (170 minutes). Its synthesis, global placement and placement are
byte-identical to release 1.0's build and to the trials of section 3, and
its clock-tree stage log is line for line that of the chosen trial.

=========================  ========  =============================================
Stage                      Time      Result
=========================  ========  =============================================
synthesis to placement     358 s     102,847 cells, as release 1.0
clock trees and repair     353 s     balanced 3.261 to 3.491 ns derated, setup
                                     +0.019 ns after the final repair
global route and sizing    492 s     0 overflowed edges, setup +0.157 ns
detailed route             2,250 s   0 router violations, 92 antenna nets
                                     repaired in one round
ECO round 1                1,543 s   before: setup +0.016 ns, hold at ff
                                     +0.043 ns; no tree net repeated; 15 clock
                                     drivers upsized, 73 instances added
ECO round 2                830 s     before and after: setup +0.054 ns, hold at
                                     ff +0.100 ns
finish, views              573 s     LEF and pin order as release 1.0's
sign-off                   about     ``SIGNOFF FAIL``: 28 passed, failed
                           2,600 s   ``rebuilt`` (section 5)
own checks                 about     every check passes (section 6)
                           1,200 s
=========================  ========  =============================================

The ECO's corrected insertion line read 3.150 to 3.593 ns derated on the
routed tree before its edits, and found no tree net over 0.95 ns of slew at
a buffer input, so neither round edited the tree.

5 Sign-off
==========

``make signoff`` of the release build ended as below. The committed views
were still release 1.0's, so ``rebuilt`` failed on the three Liberty views
and both SDCs, and passed on the LEF and the pin order.

.. code-block:: text

   FAIL  rebuilt      2 of 7 items passed, 0 s
   SIGNOFF FAIL slss (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, levels, faults, record

That build's views and ``runs/signoff.csv`` were committed (commit
6317235, whose changes since 83271c7 are views, records, pictures and the
CI script, none an input of a stage), the clone was brought to that commit
without rerunning any stage, and the release bars were run over the same
build:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS slss: 31 passed; not applicable: frozen, levels, faults

=====================================  ====================  ====================
Figure                                 Run 28 (release 1.0)  Run 29 (release 1.1)
=====================================  ====================  ====================
worst setup, ``func`` at ss (ns)       +0.042                +0.055
worst hold, ``shift`` at ff (ns)       +0.019                +0.008
worst hold, ``func`` at ff (ns)        +0.100                +0.100
power, workload at tt (mW)             189.49                186.82
clock power (mW)                       45.68                 43.03
static IR drop, VDD                    0.062%                0.042%
routed wire (m)                        6.164                 6.112
CORE_CLK at ss, no derate (ns)         3.030 to 3.609        3.000 to 3.416
CORE_CLK skew at ss (ns)               0.587                 0.416
utilization over the L, final          55.13%                55.06%
=====================================  ====================  ====================

The worst hold in ``shift`` at ff is rxa_data[6] to its capture flop,
where TEST_CLK's port budget counts from the mean arrival of all three
domains. DRC (236 rules of the kit's deck) and LVS are clean with the
SRAMs as black boxes, and density was not checked.

6 Clocks
========

The own clock report of the finished database (``make check-clocks``,
its own extraction at each corner, one corner a session) gives the
insertion below. The target is judged without derates.

==========================  ==================  ==================  ============
Clock, no derate            ss_100C_1v60 (ns)   ff_n40C_1v95 (ns)   Target (ns)
==========================  ==================  ==================  ============
CORE_CLK, flops             3.000 to 3.416      1.053 to 1.255      at most 3.5
CORE_CLK, SRAM clock pins   3.060 to 3.329      1.118 to 1.198      at most 3.5
CORE_CLK, skew              0.416               0.202               0.7
RXCLK_A, capture flops      0.716 to 0.759      0.248 to 0.262      at most 3
RXCLK_B, capture flops      0.709 to 0.740      0.246 to 0.255      at most 3
==========================  ==================  ==================  ============

With the SDC's derate CORE_CLK reads 3.150 to 3.587 ns at ss. Against run
28 (3.030 to 3.609 ns, skew 0.587 ns) the latest register is 0.193 ns
earlier and the skew 0.171 ns smaller. The clock-tree stage's estimate
(3.491 ns derated) was 0.096 ns under the routed figure with the SDC's
derate, within the 0.19 ns that its aim allowed.

The latest register at ss without derates is ``u_manager/p0_write_data[12]``.
Its clock path, from a report on the finished database with the clock
report's extraction:

.. code-block:: text

   Fanout      Cap     Slew    Delay     Time   Description
                               0.000    0.000   clock CORE_CLK (rise edge)
                               0.000    0.000   clock source latency
        1    0.007    0.059    0.033    0.033 ^ core_clk (in)
        8    0.042    0.150    0.348    0.381 ^ u_core_clock_mux/u_mux/X (sky130_fd_sc_hd__mux2_8)
        1    0.008    0.149    0.557    0.939 ^ core_balance_0_4_delay_0/X (sky130_fd_sc_hd__clkdlybuf4s25_1)
        1    0.173    0.285    0.415    1.354 ^ core_trunk_3_0/X (sky130_fd_sc_hd__clkbuf_16)
        8    0.241    0.378    0.569    1.922 ^ core_trunk_3_1/X (sky130_fd_sc_hd__clkbuf_16)
        8    0.080    0.150    0.471    2.393 ^ core_spoke_3_5/X (sky130_fd_sc_hd__clkbuf_16)
       14    0.153    0.251    0.415    2.808 ^ core_branch_1_65/X (sky130_fd_sc_hd__clkbuf_16)
        1    0.009    0.096    0.294    3.103 ^ core_balance_2_3_0_0_3_7_11_delay_0/X (sky130_fd_sc_hd__clkbuf_2)
       15    0.052    0.158    0.310    3.413 ^ core_leaf_719/X (sky130_fd_sc_hd__clkbuf_8)
                      0.158    0.003    3.416 ^ u_manager/p0_write_data[12]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)

Below the mux the path has 0.85 ns of balance delay cells, which the
balance put in to meet the latest register of its first pass, so the
latest register is now set by the balance's overshoot and no longer by a
structural stage.

The long tree nets of the finished database (``make check-clock-nets``
with the hand-off SPEF at ss, 96 nets over 500 µm) show the estimate and
the extraction in agreement on the new wire resistance:

======================  ========  ===========================  ==========  ==========  =========
Net                     Wire µm   met1 / met2 / met3 / met4    Delay ns    Slew ns     R (Ω)
                                                               est / ext   est / ext   extracted
======================  ========  ===========================  ==========  ==========  =========
core_spoke_6_11_clock   1,570     726 / 124 / 263 / 456        0.074 /     0.481 /     1,660
                                                               0.164       0.541
core_trunk_1_0_clock    1,458     27 / 26 / 391 / 1,014        0.101 /     0.564 /     576
                                                               0.076       0.524
core_spoke_6_3_clock    1,328     12 / 15 / 764 / 537          0.053 /     0.402 /     481
                                                               0.053       0.428
core_trunk_7_0_clock    1,254     0 / 1 / 113 / 1,140          0.047 /     0.371 /     334
                                                               0.044       0.375
core_trunk_7_1_clock    1,219     50 / 26 / 1,143 / 0          0.084 /     0.525 /     582
                                                               0.077       0.538
======================  ========  ===========================  ==========  ==========  =========

The worst extracted slew of a long tree net is 0.541 ns, and no tree net
is longer than 1,570 µm. Four spokes (``core_spoke_6_11``, ``7_10``,
``6_12`` and ``2_4``) carry 200 to 730 µm of met1 and met2, already in
their global-route guides, although the global route holds clock nets to
met3 and met4. Their delay and slew stay within the estimate's spread, but
the cause was not found.

The pictures ``runs/slss_cts_clock_tree.png`` (clock-tree stage of the
chosen trial, whose log equals the release build's) and
``runs/slss_final_clock_tree.png`` (finished block, nets over 500 µm along
their routed wires) show the tree by depth from the mux.

7 Not checked
=============

* ``ci_time``: CI took 21 minutes at its last landing, against 20, and this
  release adds a step of under a second. It stays in ``signoff/pending``.
* Four long spokes took met1 and met2 from their global-route guides
  (section 6). The cause was not found.
* The ECO's incremental route did not hold a repeated tree net to met3 and
  met4: in release 1.0's finished database ``core_spoke_41``'s repeated
  net had 1,151 µm on met2. Run 29's ECO repeated no tree net, so it did
  not arise here, and the route of such an edit is not fixed.
* The ECO's delay-cell take-down gained 0.007 ns on release 1.0's routed
  database and did not run in this build, since no tree net took a
  repeater. Its removal branch ran only in a probe with a raised budget.
* The latest register is set by balance delay cells above the trunk
  (section 6). A balance that aims at the latest register after the first
  pass's delay cells are in would take some of them out, which was not
  tried.
* The SRAM figures rest on the typical-only views with the derates of
  section 2, so they are estimates. The kit's views give the SRAM setup and
  hold checks no corner dependence at all.
* The trials of section 3 were judged at the clock-tree stage and at global
  route only. The 4, 8 and 16 spoke variants were not routed.
