..
   ===========================================================================
   42_mirroring_sessions_layout.rst
   Run 42: mirroring in sessions of its own, layout of the head
   ===========================================================================

###############################################################
Run 42: Mirroring in Sessions of Its Own, Layout of the Head
###############################################################

1 Cause
=======

A release build of commit fb8eab3, ``make signoff SIGNOFF_ARGS=--release``
of a fresh clone with an empty build folder and an empty HOME, was started
at 05:15 and stopped at global routing, because its placed database
differed from run 40's. Its synthesized netlist, floorplan and global
placement were byte-identical to run 40's. The placement stage's log was
the same line for line up to the result of ``optimize_mirroring``:

.. code-block:: text

   run 40          [INFO DPL-0022] HPWL after           5109323.6 u
   first attempt   [INFO DPL-0022] HPWL after           5109324.8 u

The placement stage was then run again from that global placement, three
times, two of them with a checkpoint after each step. The table gives the
first 12 digits of each database's SHA-256.

==============================  ==============  ==============  ==============
Checkpoint                      trial b         trial c         trial a
==============================  ==============  ==============  ==============
port buffers                    565c6a6d8355    565c6a6d8355    ..
spare groups                    84b38e587961    84b38e587961    ..
repair_design                   55549031df8c    55549031df8c    ..
repair_timing                   98edaf6def80    98edaf6def80    ..
spare cover of the repairs      3410f8c8037b    3410f8c8037b    ..
detailed_placement              93ac97878728    93ac97878728    ..
optimize_mirroring              8d223ef59c15    ff84d8b90f50    8d223ef59c15
==============================  ==============  ==============  ==============

Trial c gave run 40's database and trials a and b another, and the first
attempt a third (838c3e7466c8). Every step up to the legalization gave the
same database, and the mirroring alone differed. Run in a session that
read the legalized database, ``optimize_mirroring`` gave one database
(b335f6c1ccc0) in each of sixteen sessions: four at 8 threads, six with
no thread count set, three of them without address space randomization,
and six that read the checkpoint of the spare cover, legalized and
mirrored, three of them after timing the block at 8 threads. So the mirroring depends on state that the threaded
repairs leave in the session, not on the database alone.

The tree stage mirrors after its repair in the same way. Two builds of it
from trial a's placement gave the same database, but a session that read
their legalized database and mirrored it gave another one, which is run
40's tree-stage database (b1374fcee45d).

2 Fix
=====

Commit 6dc8f08 ends the placement stage and the tree stage's functional
repair with ``detailed_placement`` and a checkpoint of the legalized
database, and a session of its own reads it and mirrors:
``flow/place_final.tcl`` (then the checkpoint, the placed timing and the
route estimate) and ``flow/cts_mirror.tcl`` (then the functional-mode
checkpoint and its reports). Both are steps of their stage's make rule.

No mirroring gives run 40's placement from the database alone, so the
fixed flow cannot reproduce run 41's layout. The tree stage reached run
40's database only from a placement that no fresh session gives. Leaving
the mirroring out at placement, tried once from the same legalized
placement, gave a third tree-stage database (254bbff4b4cd). The message
of commit 6dc8f08 expected the fixed flow to reach run 40's tree-stage
database, and the side build of section 3 showed that it does not.

3 Build
=======

Run 42 is ``make signoff SIGNOFF_ARGS=--release`` of a fresh clone of
commit 6dc8f08 with an empty build folder and an empty HOME, at the
pinned thread counts, started at 06:00. Beside it, a side build ran the
placement, tree and global-route stages of commit 6dc8f08 in another
folder from the first attempt's global placement, which equals run 42's.
The table compares the databases (first 12 digits of the SHA-256).

==============================  ===============  ==============  ==============
Database                        First attempt    Side build      Run 42
==============================  ===============  ==============  ==============
global placement                85298dca3da5     85298dca3da5    85298dca3da5
placement, legalized            ..               93ac97878728    93ac97878728
placement, mirrored             838c3e7466c8     b335f6c1ccc0    b335f6c1ccc0
tree stage, legalized           ..               eefe895a0146    eefe895a0146
tree stage, functional          ee2c70d3eea9     ee2c70d3eea9    ee2c70d3eea9
tree stage, shift mode          5a78f02107a7     5a78f02107a7    5a78f02107a7
tree stage, final               b9821cc57307     b9821cc57307    b9821cc57307
global route                    stopped          87af3f94f2ba    87af3f94f2ba
global route, antennas          ..               50f3cccb0637    50f3cccb0637
route guides                    ..               2c7b9e7765dd    2c7b9e7765dd
==============================  ===============  ==============  ==============

The first attempt mirrored the tree stage in the repair's session and
reached the same database as the fixed flow there, although its placement
differed. The global route after sizing reads +0.034 ns at ss with two
overflowed edges, the same figures as runs 39 and 40. Detailed routing took
8,315 s on 12 threads, 30 minutes of it beside a CI rehearsal.

The table gives the flow's own timing summaries at ss after each stage
that ran, and the CORE_CLK insertion that each ECO session read, derated.

==============================  ===========  ===========  ==================
Database                        Run 41       Run 42       CORE_CLK, run 42
==============================  ===========  ===========  ==================
routed, before the ECO          -0.491 ns    -0.379 ns    2.851 to 3.585 ns
first round                     -0.063 ns    -0.105 ns    2.851 to 3.419 ns
second round                    +0.011 ns    +0.039 ns    2.850 to 3.474 ns
==============================  ===========  ===========  ==================

The routed database reads the -0.379 ns that run 39 read before its ECO,
with the same latest registers behind the same two balance cells, which
the first round's trim removed again (0.493 and 0.513 ns planned). The
second round read the routed tree at 2.850 to 3.474 ns, within the 3.5 ns
insertion and 0.7 ns skew targets, and trimmed nothing. The latest
registers are ``u_bank/u_capture/entry_lag[65]`` and its neighbours, as in
run 41.

4 Open
======

* The build was stopped in the third ECO round's routing at 10:32, when
  the session had to end, so the third round, the finish and the views
  were not written. The second round's database holds 193,433 instances,
  with setup +0.039 ns and hold +0.100 ns (ff) in the flow's own timing.
* Run 42's views, own checks and sign-off have not been made, so the
  committed views are still run 41's, which the head no longer builds
  (``signoff/pending``, ``views_rebuild``). The release build follows
  once run 42's views are committed.
* The mirroring was the only step found to depend on session state. The
  other stages were repeated from equal inputs in runs 40 and 41 and here,
  once or twice each, and gave equal databases; a dependence that shows
  more rarely is not ruled out.
