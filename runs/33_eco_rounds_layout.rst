..
   ===========================================================================
   33_eco_rounds_layout.rst
   Run 33: three ECO rounds on the repaired RTL's layout
   ===========================================================================

###################################################
Run 33: Three ECO Rounds on the Repaired RTL's Layout
###################################################

1 Build
=======

Run 33 is one ``make signoff SIGNOFF_ARGS=--record`` of a fresh clone of
commit fd09942 with an empty build folder and an empty HOME, at the pinned
thread counts, started at 12:30. Placement, the clock trees and the routed
database are byte-identical to run 32's (the split of the spare procedures
into ``flow/spare_groups.tcl`` changes no placement). Detailed routing took
2,887 s. Only the ECO stage differs from run 32:

* FIFO A's two shift-mode delay cells behind the reset AND take a buf_2,
  since the leg's own dlygate4sd1_1 carries the shift removal.
* A driver of a pin over its slew limit on the extracted wires is sized up,
  or buffered when it has no stronger cell.
* The setup margin is 0.15 ns, and a third round follows the second.
* Each round covers its new cells with spare groups.

2 Sign-off
==========

.. code-block:: text

   SIGNOFF FAIL slss (not signed off): 27 passed; failed: slack; open:
   electrical, rebuilt; not applicable: frozen, levels, faults, record

   fail setup/func/ss_100C_1v60: -0.18226 ns, u_bank/u_capture/g_server[0].visit[3]
        to u_bank/u_capture/g_server[0].classify_class[0]; 3 of 51561 endpoints,
        0.4202 ns in all
   fail slew/func/ss_100C_1v60: 9 pins over; worst u_bank/u_capture/place33159/A 1.013 ns
   fail pending/recovery/func/ss_100C_1v60: nothing fails under the pending row

The recovery path from core_rst_n to FIFO A's write reset synchronizer now
passes with 0.828 ns at ss (run 32: -0.124 ns). The shift removal from
rxa_rst_n that the delay cells served keeps 0.229 ns at ff, 0.382 ns at tt
and 0.747 ns at ss. Bench (twelve runs), coverage, mutants and gatesim pass
on this commit's testbench. DRC, LVS, antenna, grid, IR and power pass.

The table gives the routed and extracted timing after each ECO round, from
the flow's own reports (``slss_eco_summary.txt``).

==========================  ===========  ===========
Database                    Run 32       Run 33
==========================  ===========  ===========
routed, before the ECO      -0.751 ns    -0.751 ns
first round                 -0.472 ns    -0.365 ns
second round                -0.259 ns    -0.123 ns
third round                 ..           -0.182 ns
==========================  ===========  ===========

Each round repairs the edited nets on Steiner estimates and reads them
slower once they are routed. The third round's estimate was +0.023 ns,
and its routed edits put the buf_2 ``place33160``, which drives the
visit-index decode of the capture server, at 134 fF and 1.01 ns of slew.
Three rounds of the same repair move the miss around the same paths
instead of closing them.

3 Own checks
============

=============  =====================================================  ======
Check          Result                                                 Status
=============  =====================================================  ======
scan           8 chains, 6,438 shift cycles                           pass
reset          13 control outputs known over 1,253 core cycles        pass
lanes          setup 0.518 ns, hold 0.760 ns, spread 0.035 ns (ss)    pass
clocks         CORE_CLK 3.180 to 3.706 ns derated at ss, over 3.5 ns  fail
SRAM margin    1.25 late, 0.80 early                                  pass
Liberty        ss, tt and ff                                          pass
spares         301 groups, farthest cell 139.6 µm from a tie cell     pass
=============  =====================================================  ======

The first ECO round added one spare group for a repeater out of reach, and
no cell is beyond 150 µm (run 32: two ECO repeaters).

4 Sizing round
==============

Commit a56887d makes the third round a sizing round. It keeps every net's
extracted parasitics, and only sizes cells up (``repair_timing -sequence
sizeup``). It was run on a copy of run 33's build from the second round's
database, whose input stamps were brought up to the new commit by hand
because rounds one and two do not change. It resized six cells, and its
routed and extracted result read, from the flow's own reports and from
sign-off's ``slack`` and ``electrical`` groups (``signoff run --only
slack,electrical``) on the finished database and views of that build:

==========================  ==================  ==================
Figure                      Run 33, round 3     Commit a56887d
==========================  ==================  ==================
setup WNS, slow             -0.182 ns           +0.024 ns
setup TNS                   -0.420 ns           0
hold WNS, fast              +0.100 ns           +0.100 ns
pins over the slew limit    9                   0
==========================  ==================  ==================

Sign-off read setup +0.024 ns and hold +0.100 ns, and failed both groups
only on the pending rows of setup, recovery and slew, under which nothing
failed any more. This is run 34 in the table of runs. It is not a release
build: the first two rounds were not run again from the new commit, and
the other groups of sign-off were not run on it.

5 Open
======

The setup and slew misses stay listed in ``signoff/pending`` until a build
of the sizing round from a fresh clone signs off. CORE_CLK insertion is
unchanged (the ECO does not touch the tree), and so is the starting
utilization.
