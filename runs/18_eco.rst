..
   ===========================================================================
   18_eco.rst
   Run 18: ECO on the routed database of run 16
   ===========================================================================

##########################################
Run 18: ECO on the Routed Database
##########################################

1 What was run
==============

Run 18 is ``make eco FLOW_THREADS=8`` of commit 144e894 (whose edit stage,
``flow/eco.tcl``, is that of commit 254a93c) in the main work
tree, on run 16's routed database (``build/slss/route/slss_route.odb``,
which every stage up to ``make route`` left unchanged, since their inputs'
content had not changed), followed by ``make finish``, sign-off of the
timing checks and the antenna check, the kit's DRC deck alone (not finished
at landing) and the own lane, clock and utilization checks on the final
database. ``make views`` was not run on it. The stage runs in three
OpenROAD sessions:

* ``ECO_STEP=extract``: extraction of the routed wires with the kit's
  rules, maximum for slow and minimum for fast, written as SPEF;
* the edits (``flow/eco.tcl``), on that SPEF: port registers, clock
  drivers, data-path repair, the npc.2 spacing of and2_0, legalization with
  every unedited cell locked, and the incremental guides of the nets that
  changed, saved as ``slss_eco_edited.odb``;
* the routing of the edits (``flow/eco_route.tcl``, ``make eco``): detailed
  route, antenna rounds, a new extraction and its reports.

The extraction has a session of its own because OpenROAD's extractor
rewrites every wire that it reads as one tree joined by virtual segments.
The first ECO attempt extracted in the same session, and the detailed
router then stopped on 113 such nets (DRT-1010, "unsupported
non-orthogonal wire"); a decoder that followed each wire's junctions found
1,202 nets with such segments after the extraction and none in the routed
database.

An earlier attempt (last session) rebuilt the global routes and stopped in
the resizer with RSZ-0074: on a routed design, ``repair_timing`` takes the
global routes of edited nets, and its rebuffering found a net whose route
reached one of its two pins. The stage now sets Steiner estimates for
edited nets (``est::set_parasitics_src placement``) and answers
``design_is_routed`` with 0 for the length of the repair; every other net
keeps its extracted parasitics.

2 Edits
=======

From the stage's own logs and lists (``build/slss/eco/``), in the order
the script makes them:

=======================================  ===================================================
Step                                     Result
=======================================  ===================================================
port registers                           1,405 on CORE_CLK, mean arrival 3.269 ns (slow);
                                         one more than 0.35 ns away:
                                         u_sample_output/queue_data[45] at 4.115 ns, moved
                                         from core_leaf_910 (shared with a distant SRAM clock
                                         pin) to core_leaf_921, 57 µm away
clock drivers over 0.20 ns of sink       265 upsized: 263 leaves from clkbuf_8 to clkbuf_16
slew at the slow corner                  and the two receive rise buffers from clkbuf_2 to
                                         clkbuf_4 (0.346 and 0.351 ns before)
sinks at the end of long branches        47 given a clkbuf_8 of their own (gate, SRAM and
                                         flop clock pins behind clkbuf_16 branches, 0.20 to
                                         0.53 ns of slew); 4 nets with 5 to 13 sinks over the
                                         limit were left and are listed
repair_design, 10% margins               941 slew, 81 capacitance and 6 fanout misses found;
                                         770 cells resized, 126 buffers in 700 nets
repair_timing, setup margin 0.05 ns      78 endpoints; 26 cells resized, 3 buffers, 4 pin
                                         swaps; estimate +0.046 ns
repair_timing, hold margin 0.10 ns       360 endpoints; 338 hold buffers; estimate +0.100 ns
                                         fast, +0.333 ns slow
and2_0 beside its left neighbour         322 abutting cells freed and moved a site (max
                                         8.2 µm in a trial), 18 of them beside a cell that
                                         breaks npc.2, the same 18 as the deck's markers
legalization and rerouting               514 instances added, 1,894 added, resized or moved;
                                         4,902 of their nets lose their wires, and 119 nets
                                         to reset and set pins are routed again whole
detailed route                           18,441, 3,076, 2,544, 220, 5, 0 violations
antenna check                            38 nets, 42 pins: repair round
=======================================  ===================================================

The ECO session before routing took 310 s, its extraction 202 s.

The router stopped twice on RESET_B pins of sdfrtp_1 flops (DRT-1231,
"does not have access point"), on reset-tree nets that no edit had
touched: once in its first iteration (u_manager/reserved[13], net
rst_n_tree0_48_net) and, after that net had been taken out and the route
started again, once in its third (u_sample_output/phase[18], net
rst_n_tree0_86_net). Each start costs the router's 12 minutes of pin
access. The stage now takes out every net that reaches a reset or set pin
before it routes (119 nets), and still retries on such a stop; with that,
the route ran through without one.


3 Timing on the flow's extraction
=================================

The stage's own extraction before and after (``slss_eco_before.txt``,
``slss_eco_estimate.txt`` and ``slss_eco_summary.txt``, ``func``, ns):

====================  ==============  ==================  =============
Figure                Before the ECO  Edits, estimated    After the ECO
====================  ==============  ==================  =============
setup WNS, slow       -1.743          +0.046              **-0.574**
setup TNS             -46.99          0.000               **-4.093**
hold WNS, slow        -0.079          +0.333              +0.294
hold WNS, fast        -0.098          +0.100              +0.050
setup WNS, fast       +0.608          +0.588              +0.594
instances             177,690         178,204             178,414
====================  ==============  ==================  =============

The repair closed setup on its estimate, and the routed edits gave back
0.6 ns: the estimate (Steiner trees at the max rules' met2 and met3 wire
values) is lighter than the routed wires. Five endpoints still miss: the
report interface's ``drop_count_delayed[1]`` and ``[2]`` from the manager's
``main_measured[11]`` (-0.574 and -0.394 ns; the and3_1 that drove 102 fF at
1.51 ns of slew is now an and3_4 at 0.50 ns, the path is 1.37 ns faster and
the endpoint's setup time grew from 0.55 to 0.74 ns), and three of the
S-SSS detector's ``sample_imag[1]`` registers from ``sample_shift[2]``
(-0.470 to -0.286 ns). A second round of the same ECO on this database,
whose nets are now all extracted, is the next step.

Own checks on the final database (``make -k check-lanes check-clocks
check-utilization``, each with its own extraction):

=====================================  =====================  =====================
Check                                  Slow corner            Fast corner
=====================================  =====================  =====================
receive capture, worst setup margin    0.583 ns               0.594 ns
receive capture, worst hold margin     0.696 ns               0.974 ns
per-lane skew spread, worst            0.055 ns               0.018 ns
RXCLK insertion to capture flops       0.785 to 0.830 ns      0.276 to 0.296 ns
CORE_CLK insertion, flops              2.893 to 4.367 ns      1.044 to 1.610 ns
CORE_CLK insertion, SRAM clock pins    3.101 to 4.721 ns      1.145 to 1.763 ns
CORE_CLK skew, all registers           **1.828 ns**           **0.719 ns**
utilization over the L                 53.37%                 ..
=====================================  =====================  =====================

LANES passes at both corners with the receive rise buffers one size up.
CLOCKS fails at both corners, and is worse than in run 16 (1.331 ns at the
slow corner): the buffers that the ECO gave to SRAM clock pins at the end
of long branches sharpen their edges but add their own delay, so the SRAM
pins now arrive up to 4.721 ns. The tree's fault is in its build, not its
sizes: a leaf may keep two far-apart sinks together (the rule that keeps a
pair of items in one group whatever its load), so that, for example, one
clkbuf_8 drove an SRAM clock pin and a flop about 590 µm apart, and gates hang
straight off branch nets several hundred µm long. These call for the tree
to be built again with those rules changed, which means a new run from the
clock-tree stage.


4 Sign-off
==========

``make finish`` then wrote the ECO's final database and GDS, and two
sign-off runs were started on them side by side:

* ``signoff run signoff/slss.toml --only timing,antenna -j 8 --out
  build/signoff/eco_timing``, the timing checks in both modes at every
  corner and the antenna check, 1,762 s, which ended ``SIGNOFF FAIL slss
  (not signed off): 6 passed; failed: clocks; open: slack, electrical``;
* ``signoff run signoff/slss.toml --only drc --out build/signoff/eco_drc``,
  the kit's deck, which takes about 81 minutes on this die and had not
  finished when the session landed.

No whole run was made on this database, so it has no verdict line; the
other checks were last run whole in run 17, before the ECO.

===========  =======  ==============================================================
Check        Result   Misses (before the ECO, run 17)
===========  =======  ==============================================================
antenna      PASS     none
parasitics   PASS     none
corners      PASS     none
slack        OPEN     setup func ss -0.574 ns on 29 endpoints, 4.28 ns in all
                      (-1.743 ns on 201, 47.53 ns); recovery func ss -0.005 ns on
                      one endpoint, core_rst_n to u_fifo_b/u_wr_reset/stages[0]
                      (passed); hold passes in both modes at every corner, worst
                      +0.050 ns at ff (-0.155 ns at tt on 7 endpoints)
electrical   OPEN     slew over 1 ns on 294 pins at ss and 44 at tt (3,750 and
                      373); capacitance on 20 pins at ss, 17 at tt and 9 at ff
                      (101, 54 and 33)
clocks       FAIL     only its pending row: nothing fails under slss:clocks, which
                      is removed; clock-pin slew at tt and port-register skew pass
                      (330.5 ps on 659 pins; 0.866 ns on one register, and 1.347
                      ns on 39 receive capture registers in shift)
exceptions   PASS     none
constrained  PASS     none
sdc          PASS     none
===========  =======  ==============================================================

Worst paths of each mode and corner, from the run's ``setup.rpt`` and
``hold.rpt``:

.. code-block:: text

   mode   corner        setup_ns  hold_ns
   func   ss_100C_1v60    -0.574    0.294
   func   tt_025C_1v80     0.600    0.081
   func   ff_n40C_1v95     0.594    0.050
   shift  ss_100C_1v60     6.514    0.294
   shift  tt_025C_1v80     9.232    0.081
   shift  ff_n40C_1v95    10.503    0.050

Shift mode now passes at every corner, which closes review finding R17.
The receive capture registers are listed under ``[[timing.offset]]`` (52
registers, noted by the check); the rest of the port registers are within
0.5 ns of their mean, queue_data[45] among them after its move.
The one recovery miss is new (it passed before the ECO); its path has not
been read yet.


5 What is open
==============

* Setup: 29 endpoints at ss, -0.574 ns at worst. A second round of the
  ECO on its own database, where every net is extracted, should take most
  of them; the setup margin of the repair (0.05 ns) is too small for the
  difference between Steiner estimates and routed wires (0.6 ns here).
* Recovery: one endpoint, -0.005 ns, from core_rst_n.
* Slew and capacitance: 294 and 20 pins at ss, on routed nets that the
  repair did not touch or whose estimate was light; SRAM outputs drive up
  to 50 fF against their 27.6 fF limit.
* CORE_CLK tree: skew 1.828 ns at the slow corner by the own report, worse
  than before the ECO, with SRAM clock pins last. The tree's grouping rules
  (pairs of far sinks kept together, gates on long branch nets) must change
  in ``flow/cts.tcl``, and the flow then rerun from the clock-tree stage.
* The kit's DRC deck on the ECO's GDS had not finished at landing, so the
  npc.2 repair is not yet confirmed by it.
* A whole sign-off run on the ECO's database, with ``--record`` once the
  figures settle.

