..
   ===========================================================================
   25_second_eco_round.rst
   Run 25: a second ECO round on the first round's routed result
   ===========================================================================

############################################################
Run 25: Second ECO Round on the First Round's Routed Result
############################################################

1 What was run
==============

Run 25 is ``make eco2 FLOW_THREADS=8`` of commit 85368ca on run 24's ECO
database, then ``make finish views`` and a whole sign-off run with
``--record``. It ran in a second work tree of the repository whose build
folder was a copy of the main one, beside run 24's sign-off. The ECO
stage now runs in two rounds (``flow/eco_round.tcl``): round 1 on the
routed database in ``build/slss/eco``, round 2 on round 1's routed and
extracted result in ``build/slss/eco2``, from which the finished database
is made (``FINISH_FROM`` defaults to ``eco2``).

Round 1 here is run 24's, made by commit 8b16138's scripts. Commit 85368ca
also changes what round 1 does (the SRAM output buffers, the repair of the
test_mode net, the order of the keep marks); its content stamp was
rewritten by hand to the new scripts so that make ran round 2 alone, and
the first round that 85368ca itself gives has not been run. A build from
a clean checkout runs both rounds of 85368ca.

Two starts of round 2 stopped before their edits were written:

* insert_buffer on an SRAM output, with no buffer name given, crashed
  OpenROAD (signal 11 in ``dbBlock::makeNewInstName``); the buffer is now
  named.
* The slew repair could not buffer the test_mode net in front of
  ``u_core_reset_sync/_1_/S`` (RSZ-3006), a cell that round 1 had marked to
  keep and whose mark stays in the database. The core reset's keep mark is
  now lifted for the slew repair and set again before the timing repairs.

A third start, made while the content stamp of round 1 was stale, began
round 1 again in the second work tree; it stopped on the second error
above, before it wrote a database, and round 1's folder was copied again
from the main build.

2 Edits
=======

On the extraction of run 24's ECO database (setup +0.021 ns at the slow
corner, hold +0.098 ns at the fast corner, the same as sign-off's), round 2:

* found no clock driver over its slew limit, no port register to move and
  port A's reset leg with its delay cell;
* put the read buffer (buf_4) at the pins of the two ring SRAM outputs over
  their capacitance limit, with every load behind it;
* repaired slew and capacitance with test_mode's case analysis lifted
  (8 slew and 1 capacitance violations: 2 cells resized, 2 buffers in
  8 nets), and hold (7 buffers); the setup repair had only the two reset
  recovery paths within its 0.03 ns margin (+0.021 ns), which are kept
  from it, and changed nothing.

The edits touched 13 instances and 27 nets. ``flow/eco_route.tcl`` routed
them in 1,920 s (1,319 violations after the first iteration, then 86, 22,
0), after routing the 178 nets to reset and set pins again whole, and the
antenna check found no net. The extraction took 116 s and the edits 312 s.
The stage's own extraction after it (``slss_eco_summary.txt``): setup
+0.034 ns at the slow corner, TNS 0, hold +0.311 ns slow and +0.097 ns
fast, 183,184 instances. Its electrical report at the slow corner lists
only the two scan nets near the ring SRAMs (``wire40654/A`` at 1.24 ns,
``wire41627/A`` and four antenna diodes at 1.00 to 1.01 ns): the test_mode
net and the SRAM outputs are clean.

3 Sign-off
==========

``signoff run signoff/slss.toml --record --out build/signoff/full -j 10``
ran every check in both modes at every corner on run 25's final database
and views (commit 76fd9a8, whose pending rows no longer have ``slss:slack``
or ``slss:clocks``). A first start from the second work tree was stopped
at once, since its lock check found no locked limits beside that tree
(N/A); the limits were made reachable there and the run started again.

The drc check, the longest, ended 5,725 s after the start:

=============  =======  ===============================================
Check          Result   Items
=============  =======  ===============================================
lock           PASS     2 of 2
rebuilt        PASS     7 of 7
design         PASS     14 of 14
size           PASS     2 of 2; 102,847 cells
structure      PASS     6 of 6
bench          PASS     15 of 15; lag 17 cycles
equiv          PASS     6 of 6
coverage       PASS     3 of 3; 97.66% lines, 95.60% branches
antenna        PASS     1 of 1
crossings      PASS     11 of 11
grid           PASS     7 of 7
gatesim        PASS     18 of 18
placement      PASS     4 of 4
mutants        PASS     2 of 2; 29 of 30 and 20 of 20
power          PASS     5 of 5; 187.68 mW
macros         PASS     11 of 11
electrical     OPEN     17 of 19
parasitics     PASS     3 of 3
slack          PASS     48 of 48
corners        PASS     12 of 12
ir             PASS     2 of 2; 0.046% on VDD, 0.043% on VSS
rtl            PASS     7 of 7
exceptions     PASS     3 of 3
constrained    PASS     19 of 19
clocks         PASS     10 of 10
sdc            PASS     23 of 23
lvs            PASS     11 of 11 (SRAMs as black boxes)
routing        PASS     6 of 6
drc            PASS     3 of 3; 236 rules, no marker
goals          PASS     2 of 2; lag 17 cycles, die 6,863,167 µm²
frozen         N/A      the configuration freezes nothing
levels         N/A      no hardened block
faults         N/A      no [[fault]] is listed
record         N/A      16 figures written to runs/signoff.csv
=============  =======  ===============================================

.. code-block:: text

   SIGNOFF OPEN slss (not signed off): 29 passed; open: electrical; not applicable: frozen, levels, faults, record

The worst slack of each mode and corner, from the check's reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``, in ns; hold includes
recovery and removal):

=====  ==============  ========  ========
Mode   Corner          Setup     Hold
=====  ==============  ========  ========
func   ss_100C_1v60    +0.0343   +0.3110
func   tt_025C_1v80    +0.5733   +0.1461
func   ff_n40C_1v95    +0.5795   +0.0969
shift  ss_100C_1v60    +6.7482   +0.2104
shift  tt_025C_1v80    +9.3451   +0.0826
shift  ff_n40C_1v95    +10.5629  +0.0174
=====  ==============  ========  ========

The worst setup path runs inside the correlator bank's detector, from
``u_bank/u_detector/pair_entry[2]`` to ``det_subframe[14]``; the worst hold
is port A's lane ``rxa_data[9]`` into ``u_capture_a/capture_i[9]`` in
shift mode at ff (+0.0067 ns in run 24).

What stays open in ``electrical``: slew over 1 ns on 6 pins at ss in both
modes, on the two scan nets near the ring SRAMs (``wire40654/A`` at
1.241 ns, ``wire41627/A`` and four antenna diodes at 1.000 to 1.005 ns).
Their drivers are a buf_8 and a buf_12 on 357 and 430 fF, routes that go
round the SRAMs at several times their 413 and 344 µm of half-perimeter;
both rounds saw them on their extracted wires, and each reroute came out
alike. The test_mode net and the two SRAM outputs, which run 24 left over,
are clean.

4 Own checks
============

``make -k checks`` on the final database with the hand-off SPEF
(``RUN_LABEL="run 25, commit 85368ca"``), beside the sign-off run:

.. code-block:: text

   SCAN PASS  8 chains, 6150 shift cycles
   XPROP PASS  13 control outputs known over 1253 core cycles
   LANES PASS  slow: 52 capture flops, every margin positive, every spread within 0.4 ns, insertion within 3.0 ns
   LANES PASS  fast: 52 capture flops, every margin positive, every spread within 0.4 ns, insertion within 3.0 ns
   CLOCKS FAIL  slow: CORE_CLK all registers insertion 3.975 ns over 3.5 ns; CORE_CLK all registers skew 0.925 ns over 0.7 ns
   CLOCKS PASS  fast: receive insertion within 3.0 ns, CORE_CLK within 3.5 ns and 0.7 ns of skew, without derates
   LIBERTY PASS  slow: no port slack of the Liberty is more than 0.010 ns better than the block's (0.020 ns at an output's hold)
   LIBERTY PASS  typical: no port slack of the Liberty is more than 0.010 ns better than the block's (0.020 ns at an output's hold)
   LIBERTY PASS  fast: no port slack of the Liberty is more than 0.010 ns better than the block's (0.020 ns at an output's hold)
   utilization 55.20 % of the L, fill and decap left out (start 46.00 %, +9.20 points)

The per-lane table (``handoff/slss_top_lanes.rst``) gives a worst setup
margin of 0.537 ns and hold margin of 0.746 ns at the slow corner, a spread
of at most 0.026 ns, and an RXCLK insertion of 0.753 to 0.800 ns at the slow
corner and 0.260 to 0.276 ns at the fast corner, with the SDC's derate.
CORE_CLK is 3.050 to 3.975 ns without derates at the slow corner, skew
0.925 ns; the ECO rounds left the tree's late branches as they were
(``core_clock_tree``).

5 Not done
==========

* The two scan nets' slew: neither round's repair changes a route's path,
  and a repeater placed on the route's far side of the SRAM, or a route
  guide, was not written.
* The CORE_CLK tree: splitting the slow level-3 branches belongs in the
  clock-tree stage, which reruns the back end from there.
* No build from a clean checkout of commit 85368ca, whose first ECO round
  differs from run 24's; no CI rehearsal of it (its CI steps end at
  placement and are unchanged).
* No release run; ``signoff run --release`` was not run, since the block
  has open items.

