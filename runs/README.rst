..
   ===========================================================================
   README.rst
   Table of runs
   ===========================================================================

####
Runs
####

1 Table
=======

Each run that decided something is listed below, with the stage it reached.
Timing is at the slow corner (ss, 1.60 V, 100 C) in ``func``, from the
flow's own timing sessions. Placement runs use placement parasitics and ideal
clocks, and runs 04 and 06 the built clock trees. Hold is the worst of both
corners. Two dots mean that the stage did not produce the figure.

=====  ========  ==============  =========  ===========  ======  ==============  ======  =============================
Run    Commit    Stage reached   WNS (ns)   TNS (ns)     Hold    Overflow        DRC     Area
=====  ========  ==============  =========  ===========  ======  ==============  ======  =============================
01     159c1b4   synthesis       ..         ..           ..      ..              ..      108,554 cells, 1.109 mm2
02     03eb69a   function        ..         ..           ..      ..              ..      ..
03a    03eb69a   placement       -3.84      -3,013       ..      about 106,000   ..      52.5% of the L
03b    2ffca04   placement       -3.00      -28,884      ..      not read        ..      52.7% of the L
04     8177fcf   global route    -2.585     -1,345       +0.087  139,945         ..      ..
05     8177fcf   placement       -2.275     -706         ..      73,237          ..      52.9% of the L
06     174dcc2   clock tree      -2.336     -55.5        +0.088  aborted         ..      105,742 cells
07     7cd3e3a   placement       -1.672     -430.7       ..      92              ..      4.83 m placed wire
08     4425278   placement       -0.830     -5.0         ..      97              ..      101,312 cells, 52.3% of the L
09     7cd3e3a   detailed route  -2.028     -244.5       -0.054  276             23,308  4.83 m placed wire
10     a1849b6   placement       -0.248     -2.5         ..      33              ..      100,687 cells, 52.2% of the L
11     ce4c478   placement       -0.248     -2.5         ..      33              ..      100,687 cells, 52.2% of the L
12     a1849b6   global route    -0.709     -4.9         -0.030  62              ..      172,012 instances
13     a1849b6   placement       -0.026     -0.252       ..      144             ..      169,080 instances
14     8cd3193   placement       -0.040     -0.175       ..      15              ..      167,390 instances
15     8cd3193   placement       -0.053     -1.179       ..      18              ..      167,690 instances
16     c51b56a   sign-off        -1.743     -47.53       -0.155  0               0       177,690 instances, 53.15% of the L
17     fec320f   sign-off        -1.743     -47.53       -0.155  0               0       177,690 instances, 53.15% of the L
18     144e894   ECO, sign-off   -0.574     -4.28        +0.050  ..              0       178,414 instances, 53.37% of the L
19     458cab3   route, timing   -0.445     -5.67        +0.055  8               0       54.19% of the L (outline 1.1% over)
20     2726794   global route    -0.109     -0.234       -0.021  2               ..      177,448 instances
21     7b328b8   sign-off        -0.117     -0.347       +0.020  3               0       187,656 instances, 54.87% of the L
22     94812ee   ECO, timing     -0.179     -0.570       +0.012  ..              ..      188,071 instances
23     857ceba   sign-off        -0.053     -0.153       -0.150  0               0       55.15% of the L
24     8b16138   ECO, sign-off   +0.022     0            +0.007  ..              0       183,173 instances, 55.19% of the L
25     85368ca   ECO2, sign-off  +0.034     0            +0.017  ..              0       183,184 instances, 55.20% of the L
26     276140c   sign-off        +0.042     0            +0.004  0               0       183,189 instances, 55.19% of the L
27     654eaed   route           -0.436     -8.384       ..      ..              0       CORE_CLK skew 0.549 ns routed
28     ba000bf   sign-off        +0.042     0            +0.019  1               0       182,817 instances, 55.2% of the L
29     83271c7   sign-off        +0.055     0            +0.008  0               0       182,437 instances, 55.06% of the L
30     cb33ad7   sign-off        +0.030     0            -0.005  2               0       187,380 instances, 55.66% of the L
31     54ecb0a   global route    -0.094     -0.094       +0.088  0               ..      184,862 instances
32     77d3a63   sign-off        -0.259     -0.718       +0.100  0               0       196,307 instances
33     fd09942   sign-off        -0.182     -0.420       +0.100  0               0       196,328 instances
34     a56887d   ECO3, sign-off  +0.024     0            +0.100  ..              ..      196,327 instances
35     0517470   sign-off        +0.024     0            +0.100  0               0       196,327 instances
36     ffad880   sign-off        -0.082     -0.082       +0.087  0               0       193,094 instances, 46.79% start
37     7d8a895   global route    +0.040     0            +0.056  2               ..      193,139 instances
38     00a56a8   sign-off        +0.016     0            +0.038  1               0       193,580 instances, 46.79% start
39     2418553   sign-off        +0.042     0            +0.072  2               0       193,441 instances, 46.79% start
40     4692b7c   views           +0.041     0            +0.100  2               ..      193,426 instances, views differ from run 39
41     a00103e   sign-off        +0.043     0            +0.071  2               0       193,419 instances, CORE_CLK 3.475 ns
42     6dc8f08   ECO2, stopped   +0.039     0            +0.100  2               ..      193,433 instances, views not written
=====  ========  ==============  =========  ===========  ======  ==============  ======  =============================

Runs 06 to 08 were made in this order on 8 threads. Run 06 is the
placement and clock-tree stage of commit 174dcc2, whose route estimate
stopped with a router error. Run 07 is the same netlist placed with the
fanout trees and scan chains built after global placement, and run 08 is
the placement stage of the CI script on a clean clone of commit 4425278,
which adds the single-pass ABC mapping and the detector's registered
operands (1,000 s on 8 threads, all five CI steps passed). Its worst paths
run from cmd_data[31] to the command decoder's request registers
(-0.830 ns), so only the command port's cone misses the -0.65 ns target.
Run 10 is the CI placement of commit a1849b6, the frozen RTL, with the
command and report port cones shortened, and is within the -0.65 ns target.
Run 11 is the whole CI script on a clean clone of commit ce4c478 (new bench
checks, renamed tree nets), which passed all five steps in 41 minutes on a
loaded machine and placed exactly as run 10. On its placed database the own
checks gave ``SCAN PASS`` (8 chains of 2,953 to 2,954 flops, 5,972 shift
cycles), ``XPROP PASS`` (13 control outputs known over 1,253 core cycles,
on its synthesized netlist) and 52.16% utilization of the L. Run 09 is the first pass past
global routing, made from commit 7cd3e3a with later route scripts. Its
timing figures are those of global routing without repair. Detailed
routing was stopped after three iterations with 23,308 router violations
(09_first_full_pass.rst). Runs 12 to 16 (``12_clean_global_route.rst``) widen the
SRAM channels, keep cells 20 µm off the SRAMs' pin edges and move the
shift-mode hold delay of the resets to their endpoints; run 12 went on to
global routing in a separate work tree from uncommitted scripts between
commits 94eba59 and 8cd3193, and run 16 is the flow of commit c51b56a from
run 14's placement. Their timing figures are the flow's own, on placement
parasitics for runs 13 to 15 and global-route parasitics for runs 12 and
16 up to global routing. Run 16 went on to GDS and the first whole sign-off
run (``16_signoff.rst``); its WNS, TNS and hold are sign-off's, at
ss_100C_1v60 for setup and the worst corner (tt_025C_1v80) for hold, and
DRC is the detailed router's count. The placed picture ``slss_place.png``
and the final layout ``slss_final.png`` (with ``slss_final_small.png``) are
those of run 29 (the placement is byte-identical to run 28's, whose
placed picture stands), drawn without fill and decap by
``flow/layout_image.py``.
Run 17 is ``make signoff`` in one go from a clean checkout of commit
fec320f (``17_clean_signoff.rst``); it repeats run 16 exactly, with the
same final DEF. Run 18 is the ECO stage (``18_eco.rst``) on run 16's routed
database in the main work tree; its figures are sign-off's on the ECO's
final database, from a sign-off run of the timing checks and the antenna
check only.
Run 19 (``19_rebuilt_back_end.rst``) rebuilds the back end from synthesis
with commit 458cab3: every RTL register kept, fitted wire estimates, the
rebuilt CORE_CLK tree, SRAM read buffers and the and2_0 spacing. Its
outline was still sized from the synthesized area, 1.1% over the die-area
bound. Run 20 (``20_clock_balance.rst``) is the clock-tree and
global-route stages of commit 2726794 on run 19's placement, in a folder of
its own on 3 threads, with the balancing aimed at one target; its figures
are the flow's own with global-route parasitics. Run 21
(``21_registered_input_grt_antennas.rst``) is the back end of commit
7b328b8 from synthesis on a new machine's empty build folder, with
``sync_bs_valid`` registered at the port and the antenna repair on the
global routes, and a whole sign-off run with ``--record``; its figures are
sign-off's, and its overflow the global route's.
``runs/signoff.csv`` is generated: ``signoff run signoff/slss.toml
--record`` wrote it in run 21 and again in run 23, and the record check compares later runs'
main figures with it. Run 22 (``22_eco_of_run21.rst``) is the unchanged ECO stage on run 21's
routed database, judged by sign-off's timing group and antenna check with
the layout variable set to the ECO database; its hold figure is sign-off's
worst over both modes and every corner (shift, ff). Run 23
(``23_placement_guides.rst``) is the back end of commit 857ceba from global
placement, with the command decoder's state machine and the SRAM read
registers held at their pins for global placement, repair bounded by wire
length and a sizing repair on the global routes, and a whole sign-off run
with ``--record``, which wrote ``runs/signoff.csv`` again; its hold figure
is sign-off's worst hold or removal over both modes and every corner
(removal in ``shift`` at ss). Run 24 (``24_eco_of_run23.rst``) is the
ECO stage of commit 8b16138 on run 23's routed database, made part of the
flow, with a sign-off run on its final database (commit aeec7a1) that was
stopped during its DRC deck; its figures are sign-off's, its hold the
worst over both modes and every corner (``shift`` at ff). Run 25
(``25_second_eco_round.rst``) is the second ECO round of commit 85368ca
on run 24's ECO database, in a second work tree with a copy of the main
build folder, and a whole sign-off run with ``--record``, which wrote
``runs/signoff.csv`` again; its figures are sign-off's. Run 26
(``26_clean_release_build.rst``) is ``make signoff`` from a clean clone of
commit 276140c, and a run under the release bars on commit e35ef43, which
adds its views; its figures are sign-off's. Run 27
(``27_tree_balanced_legal.rst``) is the changed clock-tree stage of commit
654eaed on a placement of 276140c, routed on 4 and 7 threads, with a probe
session's timing before any ECO. Run 28 (``28_east_strip_and_spokes.rst``)
is the back end from synthesis in a fresh clone, with the ring cluster
100 µm from the east edge (commit a3f65d7), the CORE_CLK spokes on the
second branch level (4c8a394) and the ECO's tree repeaters and reset-leg
rule (e242f16); ``make signoff`` of commit 9ce262f with ``--record`` on
that build, which wrote ``runs/signoff.csv`` again, and the release bars
on commit ba000bf. Its figures are sign-off's, its hold the worst over both
modes and every corner (``shift`` at ff), and its overflow the global
route's; the utilization is the own check's.
Run 29 (``29_trunk_tree_release_1_1.rst``) is four trials of the CORE_CLK
tree's top on run 28's placement at the clock-tree stage, one of them on
to global route, and then the release build: ``make signoff`` with
``--record`` of a fresh clone of commit 83271c7 with an empty build
folder, and the release bars on commit 6317235, which adds that build's
views and ``runs/signoff.csv`` and changes no input of any stage. Its
figures are sign-off's, its hold the worst over both modes and every
corner (``shift`` at ff), and its overflow the global route's.
Run 30 (``30_spares_decaps_release_1_2.rst``) is ``make signoff`` with
``--record`` of a fresh clone of commit cb33ad7 (spare cells, decaps, clock
layers, hand-off manifest) with an empty build folder. It failed sign-off's
``slack`` on the hold of four port A lanes in ``shift`` at ff and the own
spare check, so the release bars were not run. Its instance count is the
second ECO round's, before fill and decaps.
Run 31 (``31_tree_levels_test_clock.rst``) is trials of the tree stage and
the test clock on one build of commit 54ecb0a with an empty build folder,
one of them on to global route. Its WNS, TNS, hold and instances are the
tree stage's after repair (placement estimate), its overflow the global
route's.
Run 32 (``32_rtl_repairs_layout.rst``) is ``make signoff`` with
``--record`` of a fresh clone of commit 77d3a63 (the repaired RTL) with an
empty build folder. Run 33 (``33_eco_rounds_layout.rst``) is the same for
commit fd09942 (three ECO rounds), whose placement and routed database are
byte-identical to run 32's. Their figures are sign-off's, their hold the
worst over both modes and every corner. Run 34 is the sizing round of
commit a56887d on a copy of run 33's build from the second ECO round,
finished and given views, with sign-off's ``slack`` and ``electrical``
groups only. Its instances are the third round's, before fill and decaps.
Run 35 (``35_release_1_2.rst``) is ``make signoff`` with ``--release``
of a fresh clone of commit 0517470 (the sizing round and run 34's views)
with an empty build folder, release 1.2. A second sign-off run with
``--record`` on a copy of that build wrote ``runs/signoff.csv``. Its
figures are sign-off's, its hold the worst over both modes and every
corner, and its instances the third round's.
Run 36 (``36_pair_position_tree_layout.rst``) is ``make signoff`` of a
fresh clone of commit ffad880 (repairs R33 to R35 and a new CORE_CLK
tree), with sign-off's figures and the third round's instances. Run 37 is
the flow of commit 7d8a895 (clock gate clones of 0.035 pF) on a fresh clone
seeded with run 36's placed stages, stopped in detailed routing; its
figures are the flow's own after global-route sizing. Run 38
(``38_guarded_ports_layout.rst``) is ``make signoff`` with ``--record`` of
a fresh clone of commit 00a56a8 (port nets guarded from the shift-mode hold
repair, the head's tree) with an empty build folder, with sign-off's
figures, its hold the worst over both modes and every corner, and the
third round's instances.
Run 39 (``39_report_fields_layout.rst``) is ``make signoff`` with
``--record`` of a fresh clone of commit 2418553 with an empty build folder.
Run 40 (``40_head_rebuild_gatesim.rst``) is ``make finish`` and ``make
views`` of a fresh clone of commit 4692b7c, whose stage inputs equal run
39's, and its figures are the flow's own after the third round. Run 41
(``41_balance_trim_layout.rst``) is ``make finish views`` of commit
a00103e on a copy of run 40's build, with ``signoff run --record``. Run 42
(``42_mirroring_sessions_layout.rst``) is ``make signoff`` of a fresh
clone of commit 6dc8f08 with an empty build folder, stopped in the third
ECO round; its figures are the flow's own after the second round, and its
hold the worst of both corners there.

Run 03a was placed from the RTL of commit 03eb69a, before the peak
detector's fix that its worst path led to (commit f9a9ad4). Overflow is the global-route estimate that the placement stage
reports. Run 04 was
made on a placement from uncommitted settings close to commit 8177fcf. Run
05 is the placement stage of the CI script on a clean clone of commit
8177fcf (1,200 s on 8 threads), which passed every CI step; its worst path
runs from the peak detector's sequence flag to the subframe field of a
detection (det_subframe[15]).

2 Records
=========

The records below give the cause and fix behind each run.

=========================================  ======================================================
Record                                     Subject
=========================================  ======================================================
``01_first_synthesis.rst``                 cell count by unit, LANES, outline
``02_function_checks.rst``                 bench failures and fixes, coverage, mutants
``03_first_placement.rst``                 stalled repair, placed timing, congestion
``04_first_clock_tree.rst``                clock trees, repair after the tree, global route
``06_placed_wire_length.rst``              fanout trees and scan chains after global placement
``08_single_pass_mapping.rst``             ABC script, detector operands, port cones
``09_first_full_pass.rst``                 first pass into detailed routing, stopped
``12_clean_global_route.rst``              SRAM channels and pin-edge halos, shift-mode hold
``16_signoff.rst``                         first GDS, whole sign-off run, own checks routed
``17_clean_signoff.rst``                   make signoff from a clean checkout, verdict
``18_eco.rst``                             ECO stage on the routed database
``19_rebuilt_back_end.rst``                register names kept, fitted wires, rebuilt clock tree
``20_clock_balance.rst``                   CORE_CLK balancing to one target
``21_registered_input_grt_antennas.rst``   registered base-station input, antenna repair at global route
``22_eco_of_run21.rst``                    the scripted ECO on run 21's routed database
``23_placement_guides.rst``                registers held at their pins, wire length bounded, sizing at global route
``24_eco_of_run23.rst``                    the ECO on run 23's routed database, made part of the flow
``25_second_eco_round.rst``                a second ECO round on the first one's routed result
``26_clean_release_build.rst``             make signoff from a clean clone, release bars
``27_tree_balanced_legal.rst``             CORE_CLK tree balanced at legal places
``28_east_strip_and_spokes.rst``           ring cluster off the east edge, spokes, release build
``29_trunk_tree_release_1_1.rst``          CORE_CLK trunks to regional hubs, release 1.1 build
``30_spares_decaps_release_1_2.rst``       spare cells, decaps, clock layers, release 1.2 build (failed)
``31_tree_levels_test_clock.rst``          tree levels, derated insertion, designed test clock trials
``32_rtl_repairs_layout.rst``              layout of the repaired RTL, make signoff (failed)
``33_eco_rounds_layout.rst``               three ECO rounds, make signoff (failed), sizing round
``35_release_1_2.rst``                     sizing round's release build, release 1.2
``36_pair_position_tree_layout.rst``       pair position, early S-SSS arming, leaner table, new tree
``38_guarded_ports_layout.rst``            guarded port nets, new tree routed, recorded build
``39_report_fields_layout.rst``            detection fields read at the report, recorded build
``40_head_rebuild_gatesim.rst``            rebuild of the head's stage inputs, gate-level bench
``41_balance_trim_layout.rst``             balance trim on the routed tree, repeated build
``42_mirroring_sessions_layout.rst``       mirroring in sessions of its own, layout of the head
=========================================  ======================================================
