..
   ===========================================================================
   38_guarded_ports_layout.rst
   Run 38: guarded port nets, new tree routed, recorded build
   ===========================================================================

##########################################################
Run 38: Guarded Port Nets, New Tree Routed, Recorded Build
##########################################################

1 Changes
=========

Run 36 missed setup at ss by 0.082 ns on cmd_data[15] to
``u_cmd/state[0]``. The path began with a delay cell on the port net, ahead
of the input buffer (``hold42824``, a clkbuf_2 of 0.18 ns at ss), while
the same port kept 0.30 ns of hold at ff in both modes. The shift-mode hold
repair after the clock tree had put it there as a dlygate4sd3_1, and the
final repair had sized it down. That repair keeps off the nets of the
functional setup paths listed by ``flow/cts_guard.tcl``, but the guard took
only the four worst paths to each endpoint, and the command decoder's
state register has one from each of the 32 command bits. Run 36's guard
held four of them, and the repair delayed the nets of cmd_data[3], [7],
[15], [21], [25] and [29].

Commit 00a56a8 adds, for each stream input of CORE_CLK, the worst path to
each endpoint within the guard's 0.5 ns (test_mode is left out, since it
selects the clock ahead of the ports' reference pin and a search from it
did not end in 6 minutes). On run 36's clock-tree database the guard went
from 1,339 to 1,398 nets, 21 of them command port nets. The commit also
carries the head's tree of run 36's record (clone groups of 0.035 pF, no
copy of the clock mux).

2 Build
=======

Run 38 is ``make signoff SIGNOFF_ARGS=--record`` of a fresh clone of
commit 00a56a8 with an empty build folder and an empty HOME, at the pinned
thread counts, started at 06:20, with the locked limits linked beside the
clone. Placement equals run 36's. Detailed routing took 4,429 s, the three
ECO rounds 1,446 s, 863 s and 890 s, and the views were written at 09:05,
2 h 45 min after the start.

After the clock-tree stage no command port net carried a delay cell (run
36 had six), and the eight hold cells on port nets are on cov_data. The
table gives the timing at ss after each stage (the flow's own summaries)
and the CORE_CLK insertion that each ECO session read, derated.

==============================  ===========  ===========  ==================
Database                        Run 36       Run 38       CORE_CLK, run 38
==============================  ===========  ===========  ==================
clock-tree stage, final repair  -0.123 ns    +0.014 ns    3.066 to 3.443 ns
global route, after sizing      +0.051 ns    +0.042 ns    ..
routed, before the ECO          -0.199 ns    -0.339 ns    2.961 to 3.508 ns
first round                     -0.082 ns    -0.270 ns    2.961 to 3.529 ns
second round                    -0.082 ns    -0.000 ns    2.960 to 3.579 ns
third round                     -0.082 ns    +0.016 ns    2.960 to 3.579 ns
==============================  ===========  ===========  ==================

The routed misses before the ECO were in the sync manager
(``u_manager/main_seen``), not at the ports. The first round's clock edits
gave 13 register clock pins a buffer of their own (92 in run 36). The
second round's routed edits moved the latest register from 3.529 to
3.579 ns, and the third round sized two cells. The worst command port path
in sign-off is cmd_data[9] to ``u_cmd/state[0]`` at +0.042 ns.

.. image:: slss_run38_final_small.png

.. image:: slss_run38_clock_tree.png

3 Sign-off
==========

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 1687 s
           fail pending/port_buffers: nothing fails under the pending row slss:electrical:port_buffers: remove the row
   FAIL  slack        48 of 49 items passed, 1694 s
           fail pending/setup/func/ss_100C_1v60: nothing fails under the pending row slss:slack:setup/func/ss_100C_1v60: remove the row
   FAIL  clocks       10 of 12 items passed, 2659 s
           fail pending/slew/func/tt_025C_1v80: nothing fails under the pending row slss:clocks:slew/func/tt_025C_1v80: remove the row
   PASS  drc          3 of 3 items passed, 3363 s
   PASS  gatesim      24 of 24 items passed, 3933 s
   FAIL  record       0 of 3 items passed, 0 s
           fail pending/synth_cells: nothing fails under the pending row slss:record:synth_cells: remove the row
   SIGNOFF FAIL slss (not signed off): 26 passed; failed: slack, clocks, electrical, record; open: rebuilt; not applicable: frozen, levels, faults

Every failure is a pending row of run 36 under which nothing failed any
more. ``rebuilt`` compared release 1.2's committed views with this build's.
The rows are removed, the views are committed, and ``runs/signoff.csv`` is
the record that this run wrote. Lock passed (2 of 2). Gatesim ran the
testbench with the ``leave`` and ``ssstime`` runs.

==================================  ==============  ==============
Figure                              Run 36          Run 38
==================================  ==============  ==============
worst setup, ``func`` at ss (ns)    -0.082          +0.016
worst hold (ns)                     +0.087          +0.038 (``shift`` at ff)
clock pin slew at tt (ps)           180             146.76
port_buffers                        core_clk        clean
power, workload at tt (mW)          186.86          194.10
clock power (mW)                    48.52           55.69
static IR drop                      0.043%          0.043%
routed wire (m)                     6.587           6.626
synthesized cells                   103,248         103,248
==================================  ==============  ==============

The worst hold is ``u_fifo_a/wr_gray[3]`` to its synchronizer's first
stage in shift mode at ff. Clock power rose by 7.2 mW with the smaller
clone groups, which split the gates' registers over more clones.

4 Views
=======

The views of this build were written by the views stage of commit 00a56a8.
Their Liberty models time the block at ideal input slews, and at ss the own
Liberty check had found such models 0.021 ns optimistic on cmd_data[31]'s
hold on run 36. The views stage of commit 925c5ef writes the models at the
driving cells' input slews and leaves the SDC's load out of the output
arcs. It was run on run 38's final database at the pinned 8 threads. The
LEF, netlist, SPEF, SDC, pin order and manifest equal this build's, and
only the three Liberty files differ. ``make check-liberty`` on them passes
at every corner, with no difference over 0.002 ns, and ``signoff run
--only rebuilt`` against the committed copies passes 8 of 8 items.

.. code-block:: text

   port          clock     setup blk setup lib      diff  hold blk  hold lib      diff
   cmd_data[31]  CORE_CLK      0.438     0.437    -0.001     0.789     0.790     0.001
   rpt_valid     CORE_CLK      5.596     5.596     0.000     1.180     1.182     0.002
   LIBERTY PASS  slow: no port slack of the Liberty is more than 0.010 ns better than the block's (0.020 ns at an output's hold)

5 Own checks
============

=============  ====================================================  ======
Check          Result                                                Status
=============  ====================================================  ======
scan           8 chains, 6,344 shift cycles                          pass
reset          13 control outputs known over 1,253 core cycles       pass
lanes          setup 0.523 ns, hold 0.739 ns, spread 0.055 ns (ss)   pass
clocks         CORE_CLK 2.960 to 3.579 ns derated at ss, over 3.5    fail
SRAM margin    1.25 late, 0.80 early                                 pass
Liberty        run 38's own models, every difference within 0.017    pass
spares         309 groups, every cell within 134.36 µm of a tie      pass
utilization    57.36% of the L, fill and decap left out              report
=============  ====================================================  ======

The Liberty row is the check on the models that this build wrote, at ideal
input slews: at ss cmd_data[31]'s hold read 0.009 ns better in the model
and rpt_valid's 0.017 ns, within the 0.010 ns and 0.020 ns allowed. The
committed models of section 4 differ by at most 0.002 ns.

The latest register, ``u_bank/u_capture/entry_lag[163]``, is eight cells
from core_clk: the mux, two trunk buffers, a balance clkbuf_2, a spoke, a
branch, a clock gate clone and the clkbuf_8 that the first ECO round gave
its pin. Without the derate the tree reaches 2.819 to 3.408 ns, skew
0.589 ns. The insertion is under release 1.1's 3.587 ns and over the
3.5 ns target, and stays listed as ``core_clock_tree``.

6 Weaknesses
============

* The guard still leaves functional paths with 0.5 to 1.2 ns of slack
  open to a shift-mode delay cell of up to 1.1 ns at ss. Trials on run 36's
  clock-tree database (4 threads) gave, after the final repair, -0.106 ns
  on cmd_data[29] to ``u_cmd/cmd_ready`` with the guard of commit 00a56a8
  (a dlygate on that port net, whose paths had over 0.5 ns) and -0.003 ns
  with a guard of 1.2 ns (4,004 nets, hold repaired to +0.080 ns in shift
  mode). Run 38's own placement needed neither, and the flow keeps 0.5 ns.
* The Liberty models of section 4 were written outside this run. The release
  build of the commit that holds them is the one that rewrites them.
