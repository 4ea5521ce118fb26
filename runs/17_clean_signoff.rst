..
   ===========================================================================
   17_clean_signoff.rst
   Run 17: make signoff from a clean checkout
   ===========================================================================

################################################
Run 17: make signoff from a Clean Checkout
################################################

1 What was run
==============

Run 17 is ``make signoff FLOW_THREADS=8`` on a fresh clone of commit
fec320f in a folder of its own (no ``build/`` link, no earlier stage on
disk), started at 00:43 and run in one go: synthesis to GDS, the hand-off
views, ``signoff run signoff/slss.toml --out build/signoff/full -j 8`` in
both modes at every corner, and then the own checks (``make -k checks``).
The clone sat beside the work tree, not inside it, so sign-off's ``lock``
check found no locked limits to compare and printed N/A; in the work tree
the same check passed in run 16.

Other runs shared the machine: the DRC deck on run 16's GDS (one core,
until 02:05), and the ECO stage of run 18 on 8 threads from 01:08.

2 Stages
========

Stage times (each stage's ``.runtime`` file):

=================  ========  =========================================
Stage              Time (s)  Result
=================  ========  =========================================
synthesis          199
floorplan          25
global placement   649
placement          249
clock trees        667       three sessions: 318, 194 and 155 s
global route       1,364     overflow 0, setup -0.682 ns (flow's own)
detailed route     8,046     59,374 violations to 0 in seven
                             iterations; two antenna rounds, then 0
                             router and 0 antenna violations
finish             147       GDS of 324 MB
views              723       abstract, then slow, typical and fast
=================  ========  =========================================

The run repeats run 16 exactly. The clock-tree and global-route summaries
are equal to run 16's line for line, the router's violation counts are the
same at every iteration, and the final DEF is byte for byte the same; the
two GDS files have the same size and differ only in the library header's
dates (the first differing bytes are 16 to 20).

3 Sign-off verdict
==================

``signoff run signoff/slss.toml --out build/signoff/full -j 8`` inside
``make signoff``, started at 04:10 once the views were written. The checks
in the order they finished, with their times from the start of the run:

=============  =======  ==========================================  =========
Check          Result   Items                                       Time (s)
=============  =======  ==========================================  =========
frozen         N/A      the configuration freezes nothing           ..
lock           N/A      no locked limits beside the clone           ..
rebuilt        N/A      no [[rebuilt]] view is listed               ..
design         PASS     14 of 14                                    13
size           OPEN     1 of 2; 1.0065e+05 cells, limit 76,050      56
structure      PASS     6 of 6                                      112
equiv          PASS     6 of 6                                      302
bench          PASS     15 of 15                                    304
coverage       PASS     3 of 3                                      1,116
crossings      PASS     11 of 11                                    1,150
gatesim        PASS     18 of 18                                    1,623
grid           PASS     7 of 7                                      1,936
antenna        PASS     1 of 1                                      2,280
placement      PASS     4 of 4                                      2,374
macros         PASS     11 of 11                                    2,459
mutants        PASS     2 of 2                                      2,510
parasitics     PASS     3 of 3                                      2,649
electrical     OPEN     7 of 19                                     2,649
slack          OPEN     41 of 48                                    2,670
corners        PASS     12 of 12                                    2,675
power          PASS     5 of 5                                      2,678
exceptions     PASS     3 of 3                                      3,075
constrained    PASS     19 of 19                                    3,077
clocks         OPEN     11 of 16                                    3,078
sdc            PASS     23 of 23                                    3,078
ir             PASS     2 of 2 (static, ideal supplies on met5)     3,385
lvs            PASS     11 of 11 (SRAMs as black boxes)             3,965
routing        PASS     6 of 6                                      4,164
rtl            FAIL     4 of 6                                      5,129
drc            FAIL     3 of 4; 18 npc.2 markers                    6,328
levels         N/A      no hardened block                           ..
goals          PASS     1 of 1                                      0
faults         N/A      no [[fault]] is listed                      ..
record         ERROR    0 of 1; no runs/signoff.csv yet             0
=============  =======  ==========================================  =========

The verdict line:

.. code-block:: text

   SIGNOFF FAIL slss (not signed off): 22 passed; failed: rtl, drc, record; open: size, slack,
   clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

This is the first whole run with a verdict. OPEN marks a check whose misses
all stand in ``signoff/pending`` of commit fec320f; slack, electrical and clocks give the same figures as run 16
(``16_signoff.rst``), so they are not repeated here.

**drc** (the kit's KLayout deck) gave the same 18 npc.2 markers as the
deck's run of its own on run 16's GDS (``16_signoff.rst``); the ECO stage
of run 18 moves the and2_0 cells behind them. **record** has nothing to
compare with: ``runs/signoff.csv`` is written by a run with ``--record``,
which has not been made, since the ECO stage changes the figures that it
would hold. Both stand in ``signoff/pending``.

**rtl** ran to the end for the first time (in run 16 it had not finished at
landing) and failed:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 5129 s
           fail registers: 2465 of 23938 registers' next states differ from the RTL:
                u_cmd.buffer[0][0], u_cmd.buffer[0][10], u_cmd.buffer[0][11], u_cmd.buffer[0][12],
                u_cmd.buffer[0][13] and 2460 more
           fail macros: 6 of 350 macro inputs differ from the RTL:
                u_manager.g_macro[1].u_peer_sram.u_macro/addr1[0] ... (addr1[0] to [2] of both peer SRAMs)
           note: compared only with scan_en = 0, test_mode = 0
           note: 443 registers of the RTL have no partner: det_freq_im[14], det_freq_re[14],
                u_bank.u_detector.mantissa_hypothesis[1], u_bank.u_detector.mantissa_hypothesis[0],
                cap_res_freq_im[14] and 438 more
           note: 10 registers of the final netlist have no partner: u_manager.engine[0] to [4] and 5 more

Its list of points not proved (``rtl/points.txt``, 3,138 lines) holds 528
registers that differ, 1,937 registers and 6 macro inputs that it could
not match, 214 undecided and 453 names found on one side only. This has not
been analysed yet. What is known: the final netlist is proved equal to the
synthesized one (``equiv``), and the bench passes on both netlists
(``gatesim``), so the difference that the check reports lies between the
RTL and synthesis as this check reads them. The unpartnered registers
point at registers that synthesis merged or re-encoded (the manager's
``engine`` state has no RTL partner), which would leave the next-state
functions of the registers that read them unpaired; that is a guess until
the points are read one by one. The miss stands in ``signoff/pending``.


4 Own checks
============

``make -k checks`` ran after the sign-off run, inside ``make signoff``:

.. code-block:: text

   SCAN PASS  8 chains, 5972 shift cycles
   XPROP PASS  13 control outputs known over 1253 core cycles
   LANES PASS  slow: 52 capture flops, every margin positive, every spread within 0.4 ns
   LANES PASS  fast: 52 capture flops, every margin positive, every spread within 0.4 ns
   CLOCKS FAIL  slow: CORE_CLK all registers insertion 4.226 ns over 3.5 ns; CORE_CLK all registers skew 1.331 ns over 0.7 ns
   CLOCKS PASS  fast: receive insertion within 3.0 ns, CORE_CLK within 3.5 ns and 0.7 ns of skew
   utilization 53.15 % of the L, fill and decap left out (start 46.00 %, +7.15 points)

the same figures as run 16. ``make signoff`` then returned its failure
(make's status 2), 19,601 s (5 h 27 min) after it started.
