..
   ===========================================================================
   35_release_1_2.rst
   Run 35: the sizing round's release build, release 1.2
   ===========================================================================

#####################################################
Run 35: The Sizing Round's Release Build, Release 1.2
#####################################################

1 Build
=======

Run 35 is ``make signoff`` of a fresh clone of commit 0517470 with an
empty build folder and an empty HOME, at the pinned thread counts, started
at 16:54. That commit holds the sizing round of commit a56887d and the
views of run 34, which ran that round on a copy of run 33's build, so the
release bars judge the committed views against this build.

Synthesis, placement, the clock trees, the routed database and the first
two ECO rounds are byte-identical to run 33's, and the third round's
edited database is byte-identical to run 34's. The third round sizes cells
only, judged on the extracted wires, so no edit is routed on an estimate
that the extraction reads slower. The build to the hand-off views took
2 h 50 min.

The table gives the routed and extracted timing after each ECO round at
ss, from the flow's own reports (``slss_eco_summary.txt``).

==========================  ===========  ===========
Database                    Run 33       Run 35
==========================  ===========  ===========
routed, before the ECO      -0.751 ns    -0.751 ns
first round                 -0.365 ns    -0.365 ns
second round                -0.123 ns    -0.123 ns
third round                 -0.182 ns    +0.024 ns
==========================  ===========  ===========

2 Sign-off
==========

The first call had ``SIGNOFF_ARGS="--record --release"``, and the
sign-off command refused it, since the release bars compare the figures
with the record, which must be written in a run of its own. That call
built the design and ran the own checks. ``make signoff
SIGNOFF_ARGS=--release`` was then run in the same clone, which rebuilt no
stage. Beside it, ``signoff run --record`` on a copy of the build wrote
``runs/signoff.csv``. The first release run's sign-off process (17 GB) was
killed by the kernel's out-of-memory killer with both sign-off runs
loaded, and the release run was made again alone. The release bars compared the figures with the record
committed at 0517470, which is run 33's, within 2%. The release run ended
as below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 0 s
   PASS  slack        48 of 48 items passed, 2076 s
   PASS  electrical   19 of 19 items passed, 2067 s
   PASS  drc          3 of 3 items passed, 3715 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS slss: 31 passed; not applicable: frozen, levels, faults

The record run passed every check as well (``SIGNOFF PASS slss: 30
passed; not applicable: frozen, levels, faults, record``), and every
figure of its report equals the release run's but the bench's simulation
time. ``rebuilt`` passed on all eight views, so the views and manifest
that run 34 built from a copy of run 33's database equal this build's.

The worst setup path at ss is now cmd_data[12] to the command state
register (+0.024 ns). The capture server's classify paths, which missed in
run 33, pass. The worst hold is +0.100 ns on a scan path in the capture
server (``func`` and ``shift`` at ff), and the worst recovery +0.333 ns
from core_rst_n to FIFO B's reset synchronizer. The worst slew is
0.865 ns at an SRAM address pin. DRC ran 236 rules of the kit's deck with
the SRAMs as black boxes, and density was not checked. LVS compared
450,716 instances with the SRAMs as black boxes.

The main figures of the release are below, against run 33.

==================================  ==============  ==============
Figure                              Run 33          Run 35
==================================  ==============  ==============
worst setup, ``func`` at ss (ns)    -0.182          +0.024
setup TNS (ns)                      -0.420          0
worst hold, ff (ns)                 +0.100          +0.100
pins over the slew limit            9               0
power, workload at tt (mW)          192.53          192.53
clock power (mW)                    45.86           45.86
static IR drop, VSS                 0.043%          0.043%
routed wire (m)                     6.692           6.691
synthesized cells                   107,476         107,476
==================================  ==============  ==============

3 Own checks
============

The own checks of ``make signoff`` on the final database are below.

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
utilization    57.47% of the L, fill and decap left out               report
=============  =====================================================  ======

4 Open
======

CORE_CLK reaches its registers in up to 3.706 ns at ss with the
specification's 5% derate, against 3.5 ns (3.529 ns without the derate),
and the starting utilization of the frozen outline is 47.44%, against
46%. Both stay listed in ``signoff/pending``. Setup has 0.024 ns of margin
at ss, so a later change to this database has little room.
