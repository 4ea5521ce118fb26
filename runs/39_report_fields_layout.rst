..
   ===========================================================================
   39_report_fields_layout.rst
   Run 39: detection fields read at the report, recorded build
   ===========================================================================

#############################################################
Run 39: Detection Fields Read at the Report, Recorded Build
#############################################################

1 Changes
=========

The pairing table of design review R35 writes a hit's entry at the clock
edge that ends the hit's cycle, and the detection registers read a reported
pair one edge later, through a gate enabled by ``report_valid`` and a
registered copy of the retire select. When the table is full and the
reporting entry has the least margin, a new candidate in the lag of the
report takes that entry, and the DETECT read the new entry's sequence,
power and first-symbol fields. These name the faded second S-PSS symbol of
the S-SSB, so the DETECT came at that symbol's index with the wrong metric
(design review R36).

Commit 2418553 loads the detection registers in the cycle of the report,
through a gate enabled by ``report`` and selected by ``retire_select``,
which is registered and steady through that cycle. ``det_valid`` keeps its
latency. The other readers of the table across a hit's write (the
first-symbol fields and pair registers, the phase step's operands and the
victim compares) read in the hit's cycle or latch at it, and need no
change. The takeover part of the bench run ``pairing`` failed on the RTL
before the change (DETECT at 2,243 with metric 169,464 for the S-SSB at
2,106) and passes after it (2,106, metric 365,064, equal to P1 + P2 of the
chain model).

2 Build
=======

Run 39 is ``make signoff SIGNOFF_ARGS=--record`` of a fresh clone of
commit 2418553 with an empty build folder and an empty HOME, at the pinned
thread counts, started at 11:40, with the locked limits linked beside the
clone. Synthesis gave 2,590,172 µm², 46.79% of the frozen L (run 38:
2,590,103 µm²). Detailed routing took 5,606 s, the three ECO rounds
2,272 s, 1,006 s and 1,009 s, and the views were written at 15:10,
3 h 30 min after the start.

The table gives the timing at ss after each stage (the flow's own
summaries) and the CORE_CLK insertion that each ECO session read, derated.

==============================  ===========  ===========  ==================
Database                        Run 38       Run 39       CORE_CLK, run 39
==============================  ===========  ===========  ==================
clock-tree stage, final repair  +0.014 ns    +0.001 ns    ..
global route, after sizing      +0.042 ns    +0.034 ns    ..
routed, before the ECO          -0.339 ns    -0.379 ns    2.851 to 3.585 ns
first round                     -0.270 ns    -0.116 ns    2.850 to 3.585 ns
second round                    -0.000 ns    +0.038 ns    2.850 to 3.585 ns
third round                     +0.016 ns    +0.042 ns    2.850 to 3.585 ns
==============================  ===========  ===========  ==================

The first round's clock edits gave six register clock pins a buffer of
their own (13 in run 38), and no ECO edit moved the latest register. The
third round sized one cell up. The insertion of 3.585 ns is set by the
routed tree itself, under release 1.1's 3.587 ns. Section 5 gives its
cause and the skew.

.. image:: slss_run39_final_small.png

.. image:: slss_run39_clock_tree.png

3 Sign-off
==========

The sign-off of the build ended as below.

.. code-block:: text

   FAIL  rebuilt      2 of 8 items passed, 0 s
           fail handoff/slss_top_ss_100C_1v60.lib: 712 entries differ from build/slss/handoff/slss_top_ss_100C_1v60.lib
   PASS  slack        48 of 48 items passed, 1978 s
   PASS  clocks       10 of 10 items passed, 2476 s
   PASS  drc          3 of 3 items passed, 3694 s
   PASS  gatesim      24 of 24 items passed, 3948 s
   PASS  mutants      2 of 2 items passed, 4117 s
   SIGNOFF FAIL slss (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record

Every check passed in both modes at every corner except ``rebuilt``, which
compared run 38's committed Liberty models, SDC and manifest with this
build's. The LEF and pin order were equal. The views of this build are now
committed, and ``runs/signoff.csv`` is the record that it wrote. Lock
passed (2 of 2).

==================================  ==============  ==============
Figure                              Run 38          Run 39
==================================  ==============  ==============
worst setup, ``func`` at ss (ns)    +0.016          +0.042
worst hold, ``shift`` at ff (ns)    +0.038          +0.072
clock pin slew at tt (ps)           146.76          135.65
port_buffers                        clean           clean
power, workload at tt (mW)          194.10          194.23
clock power (mW)                    55.69           55.85
static IR drop                      0.043%          0.043%
routed wire (m)                     6.626           6.630
synthesized cells                   103,248         103,332
==================================  ==============  ==============

The worst setup path is cmd_data[10] to ``u_cmd/state[0]``, and the worst
hold is ``u_fifo_a/wr_gray[0]`` to its synchronizer's first stage in shift
mode at ff.

4 Views
=======

The views stage of this build wrote the committed views: the abstract,
netlist and pin order, the three corners' SPEF and Liberty models at the
driving cells' input slews, and both modes' SDC. The LEF and pin order
equal run 38's, since the ports and their places did not change. The own
Liberty check on these models passes at ss, tt and ff with no difference
over 0.002 ns. With them committed, ``signoff run --only rebuilt`` of commit
dd83700 against this build passes 8 of 8 items. CI's rehearsal of commit
edc608f from a clean clone with an empty HOME passed all nine steps in
974 s.

5 Own checks
============

The own checks of ``make checks`` ran on run 39's final database.

=============  ====================================================  ======
Check          Result                                                Status
=============  ====================================================  ======
scan           8 chains, 6,342 shift cycles                          pass
reset          13 control outputs known over 1,253 core cycles       pass
lanes          setup 0.522 ns, hold 0.745 ns, spread 0.046 ns (ss)   pass
clocks         CORE_CLK 2.850 to 3.585 ns derated at ss, skew        fail
               0.735 ns, over 3.5 ns and 0.7 ns
SRAM margin    1.25 late, 0.80 early                                 pass
Liberty        run 39's own models, every difference within 0.002    pass
spares         313 groups, every cell within 133.44 µm of a tie      pass
utilization    57.33% of the L, fill and decap left out              report
=============  ====================================================  ======

Without the derate the tree reaches 2.714 to 3.414 ns, a skew of exactly
0.700 ns, and the derate scales both to 0.735 ns. The 27 latest registers
(over 3.35 ns nominal) are ``u_ring/g_ring[2].port0_held``, behind the
balance clkbuf_2 ``core_balance_1_6_0_6_4_delay_0`` between spoke
``core_spoke_6_2`` and branch ``core_branch_1_432``. The balance set that
delay on placement parasitics, and the routed branch came out later than
it aimed. The earliest registers are ``u_sss/upper_store`` behind clone
``u_sss/u_upper_gate/u_gate_24`` of region 4, at 2.714 ns nominal, with 258
registers under 2.75 ns and 1,709 under 2.82 ns. Run 38 had 2.819 to
3.408 ns. The insertion is under release 1.1's 3.587 ns and over the
3.5 ns target, and the skew misses 0.7 ns for the first time. Both stay
listed in ``signoff/pending`` (``core_clock_tree``, ``core_clock_skew``).
No attempt has been made on the skew yet. Taking the balance delay off the
late ring branch would lower the latest arrival, and with it the skew.

6 Weaknesses
============

* This build is of commit 2418553, whose testbench lacks the takeover part
  of the pairing run. ``signoff run --only gatesim`` of commit d069bb5,
  which adds it, on this build's final netlist passed 24 of 24 items in
  4,108 s.
* The release build has not been run, so the block is not signed off.
* The guard of ``flow/cts_guard.tcl`` still leaves functional paths with
  0.5 to 1.2 ns of slack open to a shift-mode delay cell, as run 38's
  record gives. This build needed no more.
