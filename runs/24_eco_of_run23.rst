..
   ===========================================================================
   24_eco_of_run23.rst
   Run 24: the ECO stage on run 23's routed database, made part of the flow
   ===========================================================================

##########################################################
Run 24: ECO on Run 23's Routed Database, Part of the Flow
##########################################################

1 What was run
==============

Run 24 is ``make eco FLOW_THREADS=8`` of commit 8b16138 on run 23's routed
database (``flow/eco.tcl`` in two sessions, extraction and edits, then
``flow/eco_route.tcl``), followed by ``make finish views`` and a sign-off
run that was stopped during its DRC deck (section 5). From commit 8b16138
on, the finished database is made from the ECO stage's (``FINISH_FROM``
defaults to ``eco``), so the ECO is part of the flow that ``make signoff``
runs; commit 85368ca adds a second round of it (run 25).

Before the edits were written, scratch OpenSTA sessions (func at ss, tt and
ff, shift at ss and ff) read run 23's sign-off layout and parasitics and listed what
each miss hangs on. The ECO then went through five passes, each stopped
and changed on what its log showed:

* **First pass.** The setup repair stopped at its first move with
  GRT-0703 (no routing segment at a pin position). Branch drivers of the
  CORE_CLK tree had been cloned by direct database edits in this pass, and
  the insertion measured after the clock edits read 0.760 ns at one
  register (``u_bank/u_capture/g_server[0].ring_prompt[143]``), which no
  tree path can give. A delay cell on each receive reset leg
  (dlygate4sd3_1) took the recovery of port B's leg to -0.626 ns: the
  recovery slack that had been read for those legs (4.18 ns) was the fast
  corner's, and at ss it is 0.98 to 1.02 ns.
* **Second pass**, without the clones and with a smaller delay cell on
  port A's leg only: GRT-0703 again, and the same 0.760 ns register, so
  neither came from the clones, whose effect was then never judged. The
  register lies below one of 37 clock-gate inputs on branch nets that had
  each taken a clkbuf_8 in front of it. The setup repair now runs without
  buffer removal, whose first move it was, and GRT-0703 has not recurred.
* **Third pass**, stopped by hand when its routing began. The repair ran,
  but every port path read 0.387 ns worse
  than in sign-off (``core_rst_n`` to FIFO A's reset synchronizer at
  -0.371 ns, where sign-off has +0.016 ns): the SDC picks the register at
  the mean CORE_CLK arrival that the port budgets refer to when it is
  read, and the stage read it before the parasitics, so it chose a register
  0.387 ns later than sign-off's. The repair then rebuffered the long reset
  wire into FIFO A, whose Steiner estimate read 0.19 ns slower than its
  extraction (-0.558 ns). The stage now reads the SDC after the
  parasitics, as sign-off does, gives sink buffers only to register and
  macro clock pins (no gate input), and keeps the core reset's wires from
  the repairs. The rest of the flow still reads the SDC before its
  parasitics (section 6).
* **Fourth pass.** With the SDC read after the parasitics the stage's
  timing equalled sign-off's (setup -0.053 ns, TNS -0.153 ns, hold
  -0.070 ns), but the repair's pin swap on FIFO A's reset AND stopped it
  with ODB-0372, on a pin of a net kept from repair.
* **Fifth pass** (run 24): the setup repair swaps no pins, and the kept set
  takes in the cells that the reset wires drive. This pass ran to its end.

2 Edits
=======

On the extracted parasitics of run 23's routed database
(``slss_eco_before.txt``: setup -0.053 ns and TNS -0.153 ns at the slow
corner, hold -0.070 ns at the fast corner, the same as sign-off's), the
stage:

* upsized both capture clock drivers of each receive port (the rise branch
  clkbuf_4 and the designed clkinv_2 of the falling edge; run 23's inverted
  nets read 152 and 153 ps at tt against 150 ps, and port A's rise branch
  arrived 0.008 ns too late for the port hold in shift mode at ff);
* upsized 17 more clock drivers whose sinks saw over 0.22 ns at ss, which
  is sign-off's 150 ps at typical with 12 ps to spare (the typical slew was
  0.63 of the slow one on run 23's capture nets); run 22 had upsized 89 at
  0.20 ns;
* put a dlygate4sd1_1 (0.39 ns at ss, 0.13 ns at ff) on ``rxa_rst_n``'s own
  leg ahead of FIFO A's reset AND, for the shift-mode removal misses of
  0.150, 0.122 and 0.079 ns, and kept the leg's cells and every shift-mode
  delay cell from the repairs;
* repaired slew and capacitance (69 slew and 3 capacitance violations,
  65 cells resized, 1 buffer), setup with a 0.03 ns margin (3 cells
  upsized: -0.053 to +0.014 ns on the estimate) and hold with a 0.10 ns
  margin (198 buffers: -0.070 to +0.100 ns at the fast corner).

The edits touched 289 instances and 640 nets. ``flow/eco_route.tcl`` routed
them in 2,732 s after routing the 178 nets to reset and set pins again
whole: 2,932 violations after the first iteration, then 342, 239, 10, 0;
two antenna rounds (5 nets, then 2, then 0). The stage's own extraction
after it (``slss_eco_summary.txt``): setup +0.021 ns at the slow corner,
TNS 0, hold +0.311 ns slow and +0.098 ns fast, 183,173 instances. The
extraction session took 126 s and the edits 202 s.

The CORE_CLK insertion measured in the edit session, with the SDC's derate
and the edited nets estimated, did not move (3.214 to 4.195 ns at ss,
5,770 registers over 3.5 ns): none of the upsized drivers is on the late
branches. Cloning the late level-3 branch drivers, the one edit aimed at
them, was left out after the first pass (section 1).

3 Scratch timing of the ECO database
====================================

Before the whole sign-off, one OpenSTA session for each of three mode and
corner pairs read the ECO database with the stage's own extraction:

=====================  ============  ============  =======================================
Mode, corner           Setup WNS     Hold WNS      Endpoints under 0.02 ns
=====================  ============  ============  =======================================
func, slow             +0.022 ns     +0.311 ns     none
shift, slow            +6.747 ns     +0.181 ns     none (removal at FIFO A closed)
shift, fast            +10.562 ns    +0.007 ns     13 hold (receive port A lanes)
=====================  ============  ============  =======================================

The shift-mode hold of port A's lanes at the fast corner went from
-0.008 ns to +0.007 ns with the larger rise branch. At the slow corner the
slew limit was still broken on the test_mode net (1.64 ns at the four
receive clock and reset muxes, one buf_8 driving 2,462 µm, which the repair
passes over because case analysis holds it constant), on two scan nets
near the ring SRAMs whose new routes carry 357 and 430 fF over about
400 µm of half-perimeter (1.24 and 1.01 ns), and the two ring SRAM outputs
stayed over their capacitance limit (46.8 and 30.4 fF against 27.56 fF).

4 Finish and views
==================

``make finish views FLOW_THREADS=8`` wrote the finished database and the
hand-off views (finish 107 s, views 12 minutes); the abstract and the pin
order came out unchanged, and the Liberty models and both modes' SDC were
committed (commit 63b7579). The first whole sign-off started on that
database was stopped after 14 minutes, when its grid check failed: the
supply pins of 48 cells were on no net (192 pins, the shift-mode delay
cells and the cells of ``rxa_rst_n``'s leg). The ECO keeps those cells
from its repairs with a mark that stays in the database, and
``global_connect`` in the finish stage passes over marked cells.
``flow/finish.tcl`` now clears every such mark before it connects the
supplies (85 cells, commit aeec7a1), and finish and views ran again; the
views came out the same as those committed.

5 Sign-off
==========

``signoff run signoff/slss.toml --record --out build/signoff/full -j 10``
ran on run 24's final database and views (commit aeec7a1), with run 23's
pending rows in place. It was stopped after 3,408 s, during its DRC deck,
when a command that was meant to stop a second sign-off run (run 25's,
started from another work tree with the same command line) stopped this
one too; its verdict, its record and its DRC result were therefore not
written. Every other check had ended:

=============  =======  ===============================================  =========
Check          Result   Items                                            Time (s)
=============  =======  ===============================================  =========
lock           PASS     2 of 2                                           0
rebuilt        PASS     7 of 7                                           1
design         PASS     14 of 14                                         9
size           PASS     2 of 2                                           41
structure      PASS     6 of 6                                           114
bench          PASS     15 of 15                                         306
equiv          PASS     6 of 6                                           342
placement      PASS     4 of 4                                           424
crossings      PASS     11 of 11                                         439
coverage       PASS     3 of 3                                           441
grid           PASS     7 of 7                                           802
antenna        PASS     1 of 1                                           1,146
gatesim        PASS     18 of 18                                         1,390
macros         PASS     11 of 11                                         1,597
mutants        PASS     2 of 2                                           1,749
electrical     OPEN     9 of 19                                          2,039
parasitics     PASS     3 of 3                                           2,042
slack          FAIL     48 of 49: every timing item passes; the pending  2,052
                        row ``slss:slack`` had nothing left under it
corners        PASS     12 of 12                                         2,053
power          PASS     5 of 5                                           2,055
exceptions     PASS     3 of 3                                           2,451
constrained    PASS     19 of 19                                         2,453
clocks         FAIL     10 of 11: every clock item passes; the pending   2,453
                        row ``slss:clocks`` had nothing left under it
sdc            PASS     23 of 23                                         2,453
rtl            PASS     7 of 7                                           2,505
ir             PASS     2 of 2                                           2,712
lvs            PASS     11 of 11 (SRAMs as black boxes)                  2,983
routing        PASS     6 of 6                                           3,408
drc            not run  stopped                                          ..
=============  =======  ===============================================  =========

The worst slack of each mode and corner, from the check's reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``, in ns; hold includes
recovery and removal):

=====  ==============  ========  ========
Mode   Corner          Setup     Hold
=====  ==============  ========  ========
func   ss_100C_1v60    +0.0218   +0.3108
func   tt_025C_1v80    +0.5734   +0.1469
func   ff_n40C_1v95    +0.5795   +0.0978
shift  ss_100C_1v60    +6.7470   +0.1815
shift  tt_025C_1v80    +9.3443   +0.0641
shift  ff_n40C_1v95    +10.5624  +0.0067
=====  ==============  ========  ========

Run 23's setup misses in the capture unit, its hold misses on the S-SSS
read registers' scan-in paths, its shift-mode removal misses at FIFO A's
reset synchronizer and its 26 receive capture clock pins over 150 ps are
all closed. The tightest item is the hold of port A's lanes in shift mode
at ff (+0.0067 ns). The pending rows ``slss:slack`` and ``slss:clocks``
were removed for run 25.

What stays open in ``electrical``: slew over 1 ns on 10 pins at ss and 4 at
tt in both modes, the four S pins of the receive clock and reset muxes on
the test_mode net (worst 1.645 ns at ss, 1.096 ns at tt) and the two scan
nets near the ring SRAMs (wire40654/A, wire41627/A and four antenna
diodes); capacitance on the two ring SRAM outputs (46.71 and 30.36 fF
against 27.56 fF at ss). Run 25 takes these up in a second ECO round.

6 Own checks and views
======================

``make -k checks`` on the final database with the hand-off SPEF
(``RUN_LABEL="run 24, commit aeec7a1"``):

.. code-block:: text

   SCAN PASS  8 chains, 6150 shift cycles
   XPROP PASS  13 control outputs known over 1253 core cycles
   LANES PASS  slow: 52 capture flops, every margin positive, every spread within 0.4 ns, insertion within 3.0 ns
   LANES PASS  fast: 52 capture flops, every margin positive, every spread within 0.4 ns, insertion within 3.0 ns
   CLOCKS FAIL  slow: CORE_CLK all registers insertion 3.975 ns over 3.5 ns; CORE_CLK all registers skew 0.921 ns over 0.7 ns
   CLOCKS PASS  fast: receive insertion within 3.0 ns, CORE_CLK within 3.5 ns and 0.7 ns of skew, without derates
   LIBERTY PASS  slow: no port slack of the Liberty is more than 0.010 ns better than the block's (0.020 ns at an output's hold)
   LIBERTY PASS  typical: no port slack of the Liberty is more than 0.010 ns better than the block's (0.020 ns at an output's hold)
   LIBERTY PASS  fast: no port slack of the Liberty is more than 0.010 ns better than the block's (0.020 ns at an output's hold)
   utilization 55.19 % of the L, fill and decap left out (start 46.00 %, +9.19 points)

The larger capture clock drivers bring the receive clocks 0.035 to 0.040 ns
earlier at the slow corner (0.721 to 0.765 ns without derates, 0.756 to 0.805 ns in
run 23); the worst lane setup margin falls from 0.590 to 0.537 ns and the
worst hold margin rises from 0.689 to 0.742 ns, with a spread of at most
0.026 ns. CORE_CLK is 3.054 to 3.975 ns, skew 0.921 ns at the slow corner
without derates, so the tree misses as in run 23 (``core_clock_tree``).

7 Flow weakness found
=====================

The SDC refers the CORE_CLK port budgets to the register whose clock
arrives nearest the mean, chosen when it is read. The ECO now reads it
after its parasitics, but the placement, clock-tree and global-route
stages read it before theirs, and their port paths are therefore judged
against another register than sign-off's: in the ECO's third pass that
made every port path 0.387 ns worse than sign-off's. The stages have not been
changed, since that reruns the whole back end.

