..
   ===========================================================================
   41_balance_trim_layout.rst
   Run 41: balance trim on the routed tree, repeated build
   ===========================================================================

###########################################################
Run 41: Balance Trim on the Routed Tree, Repeated Build
###########################################################

1 Cause
=======

Run 40's routed database, timed at ss with its extracted parasitics and
without the derate, reaches the CORE_CLK registers in 2.713 to 3.417 ns.
Every register over 3.39 ns lies below ``core_spoke_6_2`` and behind one
of two balance clkbuf_2 cells that drive a branch buffer each. The first
ECO session of run 40 read the same tree derated.

.. code-block:: text

   eco: CORE_CLK insertion at the slow corner before the clock edits: 24614 registers,
        2.851 ns (u_sss/upper_store[288]$_DFF_P_/CLK) to 3.587 ns
        (u_ring/g_ring[2].port0_held[24]$_DFF_P_/CLK), 55 over 3.5 ns

   3.417 u_ring/g_ring[2].port0_held[24]$_DFF_P_/CLK
      u_ring/g_ring[2].u_port0_gate/u_gate_3(sdlclkp_4)   3.416
      core_branch_1_432(clkbuf_16)                         2.998
      core_balance_1_6_0_6_4_delay_0(clkbuf_2)             2.710
      core_spoke_6_2(clkbuf_16)                            1.834

The balance set both cells on placement parasitics, where a clkbuf_2 at a
light load takes 0.25 ns. On the extracted wires they take 0.50 and
0.51 ns (derated), at the far end of the longest spoke of region 6, and
the 27 ring registers and the detector registers below them set both the
insertion and the skew.

2 Fix
=====

Commit a00103e adds a balance trim to the first two ECO rounds
(``flow/eco.tcl``), on each round's extracted parasitics. A subtree whose
latest register lies more than 0.66 ns (derated, ss) after the tree's
earliest register gives up its balance delay cells, or takes shorter ones,
as far as none of its registers comes earlier than the tree's earliest.
The aim leaves 0.04 ns under the 0.7 ns target for the later rounds and
for the rewired nets, which the session estimates. The take-down that
follows a tree repeater uses the same walk, with a budget in place of the
limit. The first round of run 41 removed both cells, and the second round
found nothing over its limit.

.. code-block:: text

   eco: balance trim at the latest registers
   instance                          was                         now       planned  registers
   core_balance_1_6_0_6_5_delay_0    sky130_fd_sc_hd__clkbuf_2   removed   0.495    17
   core_balance_1_6_0_6_4_delay_0    sky130_fd_sc_hd__clkbuf_2   removed   0.513    10
   registers 2.851 to 3.587 ns before the trim, 2.851 to 3.421 after it, limit 3.511

The registers column counts the clock pins that the walk reached below
each cell, where a clock gate counts as one.

Commit 7b66df6 makes each stage's stamp hold the hash of every executable
and library that openroad, yosys and KLayout load, and of the kit files
that the stages read, in place of the release name that ``openroad
-version`` prints (26Q2). Section 5 gives the reason.

3 Build
=======

The head's stage inputs through detailed routing equal those of run 40, a
``make finish`` and ``make views`` of a fresh clone of commit 4692b7c. The
stamps of the floorplan to routing stages are equal, and synthesis, which
reruns for a changed line of ``design.json`` outside the file list, wrote
the same netlist. Run 41 is ``make finish views`` of commit a00103e on a
copy of run 40's build folder, so it reused run 40's databases through
detailed routing, ran the three ECO rounds, the finish and the views, and
took 4,803 s. A second copy of the same folder, built the same way beside
it in 4,488 s, gave the same files (section 5).

The table gives the flow's own timing summaries at ss after each stage,
and the CORE_CLK insertion that each ECO session read, derated.

==============================  ===========  ===========  ==================
Database                        Run 40       Run 41       CORE_CLK, run 41
==============================  ===========  ===========  ==================
routed, before the ECO          -0.491 ns    -0.491 ns    2.851 to 3.587 ns
first round                     -0.046 ns    -0.063 ns    2.851 to 3.421 ns
second round                    +0.036 ns    +0.011 ns    2.849 to 3.475 ns
third round                     +0.041 ns    +0.044 ns    2.849 to 3.475 ns
==============================  ===========  ===========  ==================

The first round's figure is its estimate, with the rewired spoke net on
placement parasitics. The second round reads the routed spoke at
2.849 to 3.475 ns, and the third sizes cells only. The final database holds
193,419 instances.

.. image:: slss_run41_final_small.png

.. image:: slss_run41_clock_tree.png

4 Clocks
========

The own clock check (``make check-clocks``) ran on run 41's final database
and passes at both corners.

.. code-block:: text

   derated  CORE_CLK  all registers   24614      2.849      3.475    0.626      3.500      0.700
   nominal  CORE_CLK  all registers   24614      2.713      3.310    0.596          -          -
   CLOCKS PASS  slow: receive insertion within 3.0 ns, CORE_CLK within 3.5 ns and 0.7 ns of skew, with the SDC's derates
   CLOCKS PASS  fast: receive insertion within 3.0 ns, CORE_CLK within 3.5 ns and 0.7 ns of skew, with the SDC's derates

The table compares it with run 39, whose views were committed before.

==================================  ==================  ==================
CORE_CLK at ss, derated             Run 39              Run 41
==================================  ==================  ==================
flops                               2.850 to 3.585 ns   2.849 to 3.475 ns
SRAM clock pins                     2.878 to 3.283 ns   2.879 to 3.275 ns
skew of all registers               0.735 ns            0.626 ns
skew at ff                          0.272 ns            0.213 ns
==================================  ==================  ==================

Both targets of the specification are met, the 3.5 ns insertion for the
first time. Without the derate the ring registers behind the removed cells
(``u_ring/g_ring[2].port0_held``) now read 2.99 ns, against 3.42 ns in
run 40. The latest registers are three of the capture table's
(``u_bank/u_capture/entry_lag[65]``, ``[74]`` and ``[77]``) at 3.305 to
3.310 ns, each behind a clkbuf_8 that the first ECO round gave its clock pin
for slew, and the earliest are still ``u_sss/upper_store`` at 2.713 ns.

5 Repeated builds
=================

The stamps of run 40 equal those of run 39, and its figures equal run 39's
through global routing, yet it parted at the routed database. The table
lists what was built twice on this machine to find where, with the
databases compared byte for byte.

======================================  ==============================  =========
Built again                             Compared with                   Result
======================================  ==============================  =========
``make global_route`` of a fresh clone  run 40's netlist and every      equal
of commit 4692b7c in another folder     database through global route
global route sizing, CPU features AVX2  run 40's global route database  equal
and FMA masked (``GLIBC_TUNABLES``)
global route sizing on 6 cores at 8     run 40's global route database  equal
threads (``taskset``)
detailed routing from run 40's global   run 40's routed databases,      equal
route, 12 threads, load of 23 on 15     first and after the antenna
cores, 8,672 s against 6,509 s          rounds
extraction of run 40's routed database  run 40's SPEF, both corners     equal but
                                                                        ``*DATE``
first ECO round, edits, twice           each other                      equal
ECO rounds, finish and views, in two    each other: every ECO           equal
folders                                 database, the final database,
                                        DEF and GDS, the netlist, LEF,
                                        pins, three Liberty models,
                                        three SPEF, both SDCs and the
                                        manifest
======================================  ==============================  =========

With run 41's views committed (commit 1a82e49), ``signoff run --only
lock,rebuilt`` against the repeated build passed 8 of 8 items.

Every stage repeats exactly on this machine, whatever the folder, the load,
the number of cores or the CPU features that the math library dispatches
on. Run 39 was built earlier on another machine, whose build folder is
gone, so the stage at which run 40 parted from it and the cause
could not be found. The stamps named the tools only by the release that
``openroad -version`` prints, which stays 26Q2 for any build of that
quarter, and did not hash the kit's cell views, so a changed installation
would have gone unseen. With commit 7b66df6 it reruns the stages and is
named in each stamp. The executables of run 41 have these SHA-256 hashes
(first 16 digits): openroad.bin 612d115f42d6b5f4, yosys.bin
a61234ebf5c6bdf2, klayout 18edb095fc79beaa.

6 Sign-off
==========

``signoff run signoff/slss.toml -j 8 --record`` on run 41's build, with
the locked limits linked beside the clone, ended as below after 5,673 s.

.. code-block:: text

   FAIL  rebuilt      2 of 8 items passed, 0 s
   PASS  slack        48 of 48 items passed, 3880 s
   PASS  drc          3 of 3 items passed, 4672 s
   PASS  clocks       10 of 10 items passed, 5058 s
   PASS  gatesim      24 of 24 items passed, 5224 s
   PASS  mutants      2 of 2 items passed, 5529 s
   SIGNOFF FAIL slss (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record

Every check passed in both modes at every corner except ``rebuilt``, which
compared run 39's committed Liberty models, SDCs and manifest with this
build's. The LEF and the pin order were equal. The views of this build are
now committed, and ``runs/signoff.csv`` is the record that it wrote. Lock
passed (2 of 2).

The table compares the main figures with run 39's sign-off.

==================================  ==============  ==============
Figure                              Run 39          Run 41
==================================  ==============  ==============
worst setup, ``func`` at ss (ns)    +0.042          +0.043
worst hold, ``shift`` at ff (ns)    +0.072          +0.071
worst hold, ``func`` at ff (ns)     ..              +0.100
clock pin slew at tt (ps)           135.65          133.70
CORE_CLK port skew at ss (ns)       ..              0.215
power, workload at tt (mW)          194.23          194.22
clock power (mW)                    55.85           55.85
static IR drop                      0.043%          0.043%
routed wire (m)                     6.630           6.630
synthesized cells                   103,332         103,332
==================================  ==============  ==============

The worst setup path is still cmd_data[10] to ``u_cmd/state[0]``, and the
worst hold ``u_fifo_a/wr_gray[0]`` to its synchronizer's first stage in
shift mode at ff. The bench passed 18 of 18 runs, coverage was 97.94% of
lines and 95.63% of branches, and the mutants 29 of 30 and 20 of 20 with
the same survivor, the reset of FIFO A's running-flag synchronizer.

7 Own checks
============

The own checks of ``make checks`` ran on run 41's final database.

=============  ====================================================  ======
Check          Result                                                Status
=============  ====================================================  ======
scan           8 chains, 6,342 shift cycles                          pass
reset          13 control outputs known over 1,253 core cycles       pass
lanes          setup 0.522 ns, hold 0.745 ns, spread 0.045 ns (ss)   pass
clocks         CORE_CLK 2.849 to 3.475 ns derated at ss, skew        pass
               0.626 ns, and 0.213 ns at ff
SRAM margin    1.25 late, 0.80 early                                 pass
Liberty        run 41's own models, every difference within 0.003    pass
spares         313 groups, every cell within 133.44 µm of a tie      pass
utilization    57.32% of the L, fill and decap left out              report
=============  ====================================================  ======

The ring group launched from the SRAMs lost 0.036 ns of setup slack in the
SRAM margin check (4.803 ns against 4.839 ns), since the ring registers
behind the removed cells are now clocked earlier.

8 Weaknesses
============

* The release build has not been run, so the head is not signed off.
* Reproduction across machines is not shown. Run 39 and run 40 differ, and
  no experiment on this machine reproduced the difference.
* Run 41 reused run 40's databases through detailed routing, and its
  repeat reused the same. A build of the head from synthesis has not been
  made, though each stage through global routing and detailed routing was
  rebuilt once from the stage before and matched.
