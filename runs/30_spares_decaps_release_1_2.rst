..
   ===========================================================================
   30_spares_decaps_release_1_2.rst
   Run 30: spare cells, decaps, clock layers, and release 1.2
   ===========================================================================

###################################################################
Run 30: Spare Cells, Decaps, Clock Layers, and Release 1.2
###################################################################

1 Causes
========

Release 1.1 (run 29) met every target, and a clean ``make signoff`` of
commit c92234b repeated its figures. Four gaps remained for a production
hand-off.

* **No spare cells.** A function change after the base layers would have
  needed new base layers.
* **Plain fill only.** The finish stage placed fillers with the comment that
  decaps placed after routing could break spacing to the wires, which no
  run had shown.
* **Clock nets off their layers.** Four of run 29's spokes carried 200 to
  730 µm of met1 and met2 in their global-route guides, although the global
  route holds clock nets to met3 and met4.
* **Hand-off not repeatable to the byte.** The GDS carried the build's date
  in its library and structure headers and each SPEF a ``*DATE`` line, so no
  two builds gave the same files, and nothing recorded which files had been
  delivered.

The cause of the third was found on a baseline build of c92234b (the same
placement as run 29). The router honours the clock layer range in its
first pass, but its overflow rounds lay segments of clock nets two layers
lower on the same gcells. Guides straight after ``global_route``:

==================  ====================================  ===================================
Net                 No overflow rounds                    15 rounds, as the flow runs
==================  ====================================  ===================================
core_trunk_0_0      met3 338, met4 380                    met1 338, met2 373
core_spoke_6_11     met3 986, met4 476                    met1 745, met2 118, met3 248,
                                                          met4 462
core_spoke_7_0      met3 752, met4 415                    met1 125, met2 152, met3 635,
                                                          met4 263
==================  ====================================  ===================================

Without the rounds the route had 5,983 overflowed edges, and an
incremental reroute of such a net rerouted nothing (``GRT-0009 rerouting 0
nets``).

2 Changes
=========

* ``flow/spares.tcl`` (global placement stage, after stitching): 21-cell
  spare groups on a staggered grid of 240 by 120 µm, a 120 µm grid over the
  control units, and a group beside any cell left over 140 µm from the rest
  (specification, section 10.6). Logic spares, diodes, ties and tie nets
  are kept from repair once their supplies are connected. Flops are left
  unmarked. The stitcher skips the prefix, and each ECO round marks the
  spares again.
* ``flow/finish.tcl``: decap_12 to decap_3 in the free sites, fill_2 and
  fill_1 after them, and a fill_1 in each free site beside an and2_0 or a
  conb_1 first (section 10.7). The GDS is saved again without timestamps
  (``flow/gds_timestamps.py``).
* ``flow/clock_layers.tcl``: every tree net over 100 µm of guides that feeds
  only tree cells has its met1 and met2 guides moved up two layers, after
  the global route's antenna repair, after its sizing, and after each ECO
  round's incremental route. The stage fails if one is left.
* ``flow/views.tcl`` and ``flow/manifest.py``: each SPEF's ``*DATE`` is the
  epoch, and ``make views`` writes ``handoff/slss_top_manifest.txt`` with the
  size and SHA-256 of the GDS, the netlist and the three SPEF. The views
  stage takes the GDS among its inputs, and a ``[[rebuilt]]`` entry compares
  the manifest.
* Own checks: ``scripts/spare_check.tcl`` (``make check-spares``), spare
  flops counted apart by ``check_floorplan.py`` and ``scan_shift_sim.py``,
  and one session setup (``scripts/timing_setup.tcl``) for the clock, lane
  and SRAM margin checks.

3 Trials
========

Each change was tried on the baseline build before the release build.

=============================  ==============================================  ==================
Trial                          Result                                          Kept
=============================  ==============================================  ==================
spares, channels excluded      217 groups, 228 ring read registers in the      no
                               SRAM channels beyond 150 µm (worst 540.5 µm);
                               setup -0.193 ns after the clock-tree stage
spares, channels for cover     232 groups, none beyond 150 µm (worst           yes
                               139.9 µm); setup -0.061 ns after the clock-tree
                               stage (baseline +0.019 ns)
clock layers at global route   17 nets raised, met1 and met2 to 0 µm on each;  yes
                               0 overflowed edges; setup +0.159 ns, hold
                               +0.315 and +0.056 ns (baseline +0.157, +0.297
                               and +0.047)
last balance pass without its  3.227 to 3.497 ns derated (baseline 3.261 to    no
0.05 ns allowance              3.491 ns), skew 0.270 against 0.230 ns
decaps, fill_1 left of and2_0  121 npc.2 markers on the placed database        no
decaps, fill_1 on both sides   4 npc.2 markers on the placed database, each    yes
                               an and2_0 beside an o21ai_0 that the ECO
                               rounds separate; the finished trial's GDS
                               clean (sign-off ``drc`` 3 of 3, 2,198 s)
manifest, two finishes         GDS (322,039,660 bytes), netlist and three      yes
                               SPEF equal byte for byte, LEF, Liberty, SDC,
                               DEF and database too
=============================  ==============================================  ==================

The balance trial shows that the latest register's extra delay comes from
the first balance pass's cells at trunk level (3.497 ns before the last
pass), which later passes only add to, so removing the last pass's
allowance does not lower insertion. A balance that takes cells out again,
or keeps them below the hubs, would need more than one trial and was not
attempted. On a trial finish of the routed database, signal nets had no
li1 wire beyond the landings of the 468,157 mcon vias on cell pins, and
sign-off's ``drc`` and ``routing`` passed, so the earlier claim about
decaps and wires did not hold.

4 Build
=======

Run 30 is one ``make signoff SIGNOFF_ARGS=--record`` of a fresh clone of
commit cb33ad7 with an empty build folder and an empty HOME, on this
machine at the pinned thread counts (8, detailed route 12), started at
12:58 and ended at 15:48 (170 minutes).

=========================  ========  =============================================
Stage                      Time      Result
=========================  ========  =============================================
synthesis to placement     431 s     102,847 cells, as release 1.1; 232 spare
                                     groups, 4,872 cells, 32,511 µm² (2.41%),
                                     worst placed cell 139.9 µm from a group
clock trees and repair     368 s     balanced 3.238 to 3.496 ns derated (aim
                                     3.476 ns missed); setup -0.061 ns after
                                     the final repair (run 29: +0.019 ns)
global route and sizing    613 s     2 overflowed edges, no tree net below
                                     met3, setup +0.058 ns
detailed route             2,179 s   0 router violations
ECO round 1                1,376 s   before: setup -0.020 ns; after: -0.005 ns
                                     (cmd_data[25] to u_cmd/state[0]), hold at
                                     ff +0.098 ns; no tree net repeated
ECO round 2                844 s     setup +0.030 ns, hold at ff +0.101 ns
finish, views              594 s     195,161 decaps (2.17 mm², 95.3% of the
                                     free sites), 1,864 sites of plain fill
                                     beside and2_0 and conb_1; LEF and pin
                                     order as release 1.1's
sign-off                   2,701 s   ``SIGNOFF FAIL`` (section 5)
own checks                 about     every check passes but the spare check
                           800 s     (section 6)
=========================  ========  =============================================

The worst setup path after the clock-tree stage and the first ECO round ran
from cmd_data[25] to ``u_cmd/state[0]``. It starts with a 1.2 ns hold
delay cell on the input, which the clock-tree stage puts there for the
port's hold, and 3.3 ns of command decoding. The second round resized one
cell on it.

5 Sign-off
==========

.. code-block:: text

   FAIL  rebuilt      2 of 7 items passed, 0 s
   FAIL  slack        47 of 48 items passed, 1083 s
   PASS  drc          3 of 3 items passed, 2701 s
   SIGNOFF FAIL slss (not signed off): 28 passed; failed: slack, rebuilt; not applicable: frozen, levels, faults, record

``rebuilt`` failed because the committed views were release 1.1's. Its LEF
and pin order passed, and the rebuilt views and manifest are now
committed. ``slack`` failed on hold in ``shift`` at ff, on four lanes of
port A:

.. code-block:: text

   rxa_data[6] (input port clocked by TEST_CLK)  u_capture_a/capture_i[6]$_DFF_P_
     1.1817 ^ input external delay (CORE_CLK tree arrival at the budget's register)
     1.2598   data arrival time (rxa_lane_delay40522, clkbuf_1)
     1.2648   data required time (rxa_rise_clock40514, clkbuf_8, hold -0.042)
    -0.0050   slack (VIOLATED)

rxa_data[8], [5] and [1] missed by 0.0045, 0.0033 and 0.0005 ns. Release
1.1 had +0.008 ns on rxa_data[6]. TEST_CLK's port budget counts from the
CORE_CLK tree's arrival, and the new placement moved it by a few
picoseconds. A trial on run 30's first ECO round that took both capture
clock drivers of each port one size further up (clkbuf_16 and clkinv_8)
made the miss worse, -0.025 ns on 13 endpoints (sign-off ``slack`` on the
trial, 4 threads), and was not kept.

=====================================  ====================  ====================
Figure                                 Run 29 (release 1.1)  Run 30
=====================================  ====================  ====================
worst setup, ``func`` at ss (ns)       +0.055                +0.030
worst hold, ``shift`` at ff (ns)       +0.008                **-0.005**
worst hold, ``func`` at ff (ns)        +0.100                +0.101
power, workload at tt (mW)             186.82                186.9
static IR drop, VDD and VSS            0.042%, 0.043%       0.04%, 0.04%
routed wire (m)                        6.112                 6.130
CORE_CLK at ss, no derate (ns)         3.000 to 3.416        2.974 to 3.418
CORE_CLK skew at ss (ns)               0.416                 0.444
CORE_CLK at ff, no derate (ns)         1.053 to 1.255        1.065 to 1.249
utilization over the L, final          55.06%                55.66%
=====================================  ====================  ====================

The finished block is pictured below with the spare groups in black
(``runs/slss_run30_final.png``, drawn by ``flow/layout_image.py`` of
commit 2de7b1e from run 30's final database), and its CORE_CLK tree in
``runs/slss_run30_clock_tree.png`` (the finish stage's picture).

.. image:: slss_run30_final_small.png

DRC (the kit's deck, 2,701 s with the decaps) and LVS are clean with the
SRAMs as black boxes, and density was not checked. ``grid`` passed, so
every spare's supply pins are on the supply nets.

6 Own checks
============

=============  ============================================================  ======
Check          Result                                                        Status
=============  ============================================================  ======
scan           8 chains of 3,043 flops, 6,150 shift cycles; 232 spare       pass
               flops on no chain, left out
four-state     13 control outputs known over 1,253 core cycles               pass
lanes          setup 0.527 ns, hold 0.747 ns, spread 0.038 ns (slow)         pass
clocks         CORE_CLK 2.974 to 3.418 ns, skew 0.444 ns (slow); 1.065 to    pass
               1.249 ns, skew 0.184 ns (fast); RXCLK 0.711 to 0.756 ns
SRAM margin    peer reads fail at a late derate of 5.92                      pass
Liberty        slow, typical and fast                                        pass
spares         **84 SRAM read buffers beyond 150 µm** (section 7)            fail
utilization    55.66% of the L, fill and decap left out                      pass
=============  ============================================================  ======

The long tree nets stay on met3 and met4 (``make check-clock-nets`` on run
30's final database and its ss extraction). Release 1.1's four spokes with
200 to 730 µm of met1 and met2 now carry at most 18 µm there, which is pin
access:

=======================  ======  ===========================  ========
Net                      Wire    met1 / met2 / met3 / met4    Ext slew
=======================  ======  ===========================  ========
core_trunk_1_0_clock     1,469   24 / 25 / 406 / 1,014        0.512
core_spoke_6_6_clock     1,385   1 / 19 / 881 / 483           0.449
core_spoke_6_13_clock    1,334   0 / 3 / 979 / 352            0.488
core_spoke_6_12_clock    1,289   0 / 6 / 779 / 505            0.420
core_trunk_7_1_clock     1,223   34 / 36 / 1,154 / 0          0.551
core_spoke_6_11_clock    1,172   10 / 18 / 702 / 442          0.375
=======================  ======  ===========================  ========

The latest register at the slow corner is ``u_sss/previous_imag[0][1]``
(3.589 ns with the SDC's derate in the second ECO round's insertion line).
Its clock path, as the capture clock of a setup path in run 30's final
database with the ss extraction (early delays, so about 5% under the late
figure), runs through trunk 6 and carries two balance cells, 0.60 ns in
all, where run 29's latest register carried 0.85 ns:

.. code-block:: text

   0.332   13.386 ^ u_core_clock_mux/u_mux/X (mux2_8)
   0.382   13.768 ^ core_trunk_6_0/X (clkbuf_16)
   0.548   14.317 ^ core_trunk_6_1/X (clkbuf_16)
   0.398   14.714 ^ core_balance_0_1_0_8_delay_0/X (clkbuf_1)
   0.483   15.197 ^ core_spoke_6_7/X (clkbuf_16)
   0.511   15.708 ^ core_branch_1_115/X (clkbuf_16)
   0.357   16.065 ^ core_leaf_1173/X (clkbuf_8)
   0.201   16.265 ^ core_balance_2_6_0_2_0_2_8_13_delay_0/X (clkbuf_2)

7 Open
======

* **Lane hold in shift at ff** (pending row). A founded fix is still to
  be found and needs a new release build.
* **Spare cover of late buffers** (``spare_reach`` in pending). The groups
  were made in global placement, and the placement stage then put 84 SRAM
  read buffers beside the peer SRAMs, inside their halos and out of reach.
  The flow now makes the groups in the placement stage, after those
  buffers, with a second cover pass after repair. On run 30's global
  placement that gave 298 groups (222, then 76 after repair), 6,258 cells,
  41,760 µm², 3.00% of the standard cells, and no cell beyond 150 µm
  (worst 146.7 µm). The share is above the 2% aimed at, and the flow has
  not been taken past placement with it.
* **Balance overshoot.** The latest register still carries the first
  balance pass's delay cells at trunk level (section 3). No change was
  kept.
* **``rebuilt``** (pending). The committed views are run 30's, and the
  flow has moved on since, so they will differ until the next release
  build.
* **``ci_time``** (pending).
