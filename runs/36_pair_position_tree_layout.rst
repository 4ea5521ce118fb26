..
   ===========================================================================
   36_pair_position_tree_layout.rst
   Run 36: pair position, early S-SSS arming, leaner table, new tree
   ===========================================================================

#################################################################
Run 36: Pair Position, Early S-SSS Arming, Leaner Table, New Tree
#################################################################

1 Changes
=========

Release 1.2's peak detector reported a pair 138 lags after its second
symbol and formed the position from the tag of the lag judged at the
report. Where both antennas left while a pair was pending, no lag was made
until they came back at a later flag, so the S-SSB was reported with its
own subframe and an index near that subframe's end (design review, R33).
The S-SSS detector was armed at that report, 7 samples after its window
had been written (R34). The pairing table raised the starting utilization
of the frozen outline to 47.44% (R35). The RTL changes of commit 32c177e
are below.

* Each table entry keeps its own subframe and index, and a pair keeps its
  first symbol's, which the detection reports.
* The detector announces a pair when its phase step is done, and the
  manager arms the S-SSS detector from it. The detection's lag and
  frequency product, which only the arming used, are no longer kept.
* The table's fields, the lag store and history, the candidates and the
  detection registers are written through 32 clock gates, a hit writes
  its entry at once, the table is read by one-hot selects, and the pair
  condition and the victim search keep fewer pipeline registers.

The bench runs ``leave`` and ``ssstime`` failed on release 1.2's RTL and
pass on this one (``tb/test_plan.rst``). The bench stays at twelve runs,
since the ``commands`` and ``testmode`` checks now run as parts of
``replace``.

Synthesis of the peak detector alone went from 156,060 µm² to
119,548 µm², and the whole block from 2,626,189 µm² (47.44% of the L) to
2,590,103 µm² (46.79%), with 103,254 cells. The floorplan check holds the
start to 46% to 47% again.

2 Clock tree
============

The new placement broke the tree of release 1.2. With gates cloned at
the second branch level, the detector's 32 gates, whose registers spread
over the bank, took 298 clones, the second level held 798 items, 28 of
them under one hub, and a third branch level followed. The table gives
the clock-tree stage's balanced arrivals on this placement, derated at
ss on placement parasitics, at 4 threads.

======================================  ==================  ====================
Tree                                    Balanced (ns)       Setup after the
                                                            stage's repair (ns)
======================================  ==================  ====================
release 1.2's tree                      3.496 to 3.807      ..
hubs of 30 spokes                       3.405 to 3.716      ..
gate groups of 0.10 pF                  3.472 to 3.771      ..
gates cloned at the leaf level          3.196 to 3.525      -0.025
same, spoke groups of 0.20 pF           3.596 to 3.851      -0.168
same, twelve regions                    3.342 to 3.623      -0.126
leaf-level gates and commit d476884     **3.036 to 3.428**  +0.039
======================================  ==================  ====================

Commit d476884 halves each region wider than 2,000 µm, gives the eastern
trunks a copy of the clock mux, lets no delay cell pass the balance aim,
and aims the delayed subtrees 0.12 ns under the latest register, because
run 35's delayed subtrees under the peer SRAMs read up to 0.24 ns later
after routing than estimated. On run 35's placement it took the stage's
figure from 3.524 to 3.439 ns. Commit ffad880 carries both changes.

3 Build
=======

Run 36 is ``make signoff`` of a fresh clone of commit ffad880 with an
empty build folder and an empty HOME, at the pinned thread counts, started
at 00:53. The committed views were release 1.2's, so ``rebuilt`` was
listed in ``signoff/pending`` before the run.

Placement and the clock-tree stage equal the trials'. Detailed routing
took 4,832 s and each of the first two ECO rounds about 2,000 s, with other
runs beside them. Views were written at 04:27, 3 h 34 min after the start.
The table gives the routed and extracted timing at ss after each ECO round
and the CORE_CLK insertion that each round's session read, derated, from
the flow's own reports (``slss_eco_summary.txt``, ``slss_eco_clock.txt``).

==========================  ===========  ===========  ==================
Database                    Run 35       Run 36       CORE_CLK, run 36
==========================  ===========  ===========  ==================
routed, before the ECO      -0.751 ns    -0.199 ns    2.928 to 3.377 ns
first round                 -0.365 ns    -0.082 ns    2.926 to 3.604 ns
second round                -0.123 ns    -0.082 ns    2.926 to 3.604 ns
third round                 +0.024 ns    -0.082 ns    ..
==========================  ===========  ===========  ==================

The routed tree met 3.5 ns before the ECO. The first round's clock edits
gave 92 registers behind clock gate clones a clkbuf_8 of their own, because
their clock slew at ss was over the ECO's 0.22 ns limit, and left 214 clone
nets with more than four sinks over it. Those buffers set the insertion
that the final database keeps. Each clone drove up to 0.05 pF of registers
straight from a sdlclkp_4, the largest gate of the library, where a leaf
drives 0.09 pF from a clkbuf_8. The head's flow groups at most 0.035 pF
under each clone. At the clock-tree stage of run 37, a fresh clone of
commit 7d8a895 seeded with run 36's placement, that gave 3.041 to
3.417 ns, setup +0.034 ns after the stage's repair and +0.040 ns after
global-route sizing. Run 37 was stopped in detailed routing, to leave the
memory to run 36's sign-off.

The worst setup path after every round is cmd_data[15] to
``u_cmd/state[0]``, -0.082 ns at ss. The input delay counts from the
register at the mean clock arrival (3.152 ns), and the capture register's
clock comes at 2.815 ns, so the path loses 0.34 ns to skew. The third
round's sizing found no move (``RSZ-0062``). Its subtree is one of those
delayed to 0.12 ns under the latest register, which run 35 did not do.

.. code-block:: text

                      0.137    0.002    3.152 ^ u_bank/g_lane[4].u_lane/result_valid$_DFF_PN0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                               7.000   10.152 v input external delay
        2    0.013    0.183    1.123   11.725 v u_cmd/_2076_/X (sky130_fd_sc_hd__or4_4)
                                       14.849   data arrival time
                      0.137    0.002   15.836 ^ u_cmd/state[0]$_DFFE_PN0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                                       14.767   data required time
                                       -0.082   slack (VIOLATED)

The pictures below show run 36's final layout, cells coloured by unit, and
its CORE_CLK tree by depth from the mux, written by the flow's finish stage.

.. image:: slss_run36_final_small.png

.. image:: slss_run36_clock_tree.png

4 Sign-off
==========

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 1483 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: core_clk
   FAIL  slack        47 of 48 items passed, 1489 s
           fail setup/func/ss_100C_1v60: -0.082464 ns (at least 0), cmd_data[15] to u_cmd/state[0]$_DFFE_PN0P_/D; 1 of 51965 endpoints miss, by 0.08246 ns in all
   FAIL  clocks       8 of 10 items passed, 1927 s
           fail slew/func/tt_025C_1v80: 180.25 ps (at most 150), u_bank/u_detector/table_margin[117]$_DFF_P_/CLK; 584 of 25116 pins over
           fail slew/shift/tt_025C_1v80: 180.25 ps (at most 150), u_bank/u_detector/table_margin[117]$_DFF_P_/CLK; 584 of 25116 pins over
   PASS  drc          3 of 3 items passed, 3298 s
   FAIL  record       15 of 18 items passed, 0 s
   SIGNOFF FAIL slss (not signed off): 25 passed; failed: slack, clocks, electrical, record; open: rebuilt; not applicable: lock, frozen, levels, faults

The port_buffers miss comes from the copy of the clock mux: core_clk
drove both muxes. The clock slew miss comes from the gate clones of 0.05
pF, the same that the ECO had buffered in part. The record compares the
figures with release 1.2's, and three moved by more than it allows: 103,248
synthesized cells (107,476), 186.86 mW (192.53) and 178 excepted endpoints
(210). ``rebuilt`` compared release 1.2's committed views with this build's
and was listed in ``signoff/pending``. ``lock`` was not applicable in the
clone, which had no locked limits beside it. The same command with only
``lock`` passed 2 of 2 once they were linked there.

Bench (twelve runs of commit ffad880's testbench), coverage, mutants,
gatesim (24 of 24), equivalence, crossings, DRC, LVS, antenna, grid, IR
(0.043%) and power pass. The bench runs ``leave`` and ``ssstime`` were not
in that commit. With them, on the same RTL, the bench (twelve runs),
coverage (97.94% of lines, 95.63% of branches) and mutants (29 of 30, and
20 of 20 in control logic) pass in a separate run of those checks.

==================================  ==============  ==============
Figure                              Run 35          Run 36
==================================  ==============  ==============
worst setup, ``func`` at ss (ns)    +0.024          -0.082
worst hold, ff (ns)                 +0.100          +0.087
clock pin slew at tt (ps)           within 150      180
power, workload at tt (mW)          192.53          186.86
clock power (mW)                    45.86           48.52
static IR drop                      0.043%          0.043%
routed wire (m)                     6.691           6.587
synthesized cells                   107,476         103,248
==================================  ==============  ==============

5 Own checks
============

The own checks of ``make signoff`` on the final database are below. Scan,
reset, lanes and clocks were also run by hand on the same database, with
the same results, while sign-off ran.

=============  =====================================================  ======
Check          Result                                                 Status
=============  =====================================================  ======
scan           8 chains, 6,344 shift cycles                           pass
reset          13 control outputs known over 1,253 core cycles        pass
lanes          setup 0.531 ns, hold 0.752 ns, spread 0.045 ns (ss)    pass
clocks         CORE_CLK 2.926 to 3.604 ns derated at ss, over 3.5 ns  fail
SRAM margin    1.25 late, 0.80 early                                  pass
Liberty        ss: cmd_data[31] hold 0.021 ns better in the model     fail
spares         309 groups, every cell within 150 µm of a tie cell     pass
utilization    57.01% of the L, fill and decap left out               report
=============  =====================================================  ======

Without the derate CORE_CLK reads 2.787 to 3.433 ns at ss, and 1.072 to
1.287 ns derated at ff. The Liberty check allows 0.010 ns at an input.

6 Open
======

The layout of the repaired RTL does not sign off, so release 1.2 stays
the released design and its views stay committed. After run 36 the flow
groups at most 0.035 pF under each gate clone and drops the copy of the
mux. At the clock-tree stage on run 36's placement this balances at 3.066
to 3.443 ns derated, with setup +0.029 ns after the stage's repair (4
threads). Neither change has been routed.

The setup miss on the command port needs a fix of its own. Its capture
register sits in a subtree that the balance aims 0.12 ns under the latest
register, while the port budget counts from a register at the mean
arrival. The ECO moves a port register only when it lies more than
0.35 ns from the mean, and this one did not.

The starting utilization of 46.79% meets the floorplan check's band and
is 0.79 points above 46%. The RTL before release 1.2's repairs (commit
54ecb0a) synthesizes to 2,575,512 µm², 46.53%, with the same script.

7 Liberty miss at ss
====================

The own Liberty check failed on run 36's slow model only:

.. code-block:: text

   cmd_data[31]  CORE_CLK      0.459     0.443    -0.016     0.779     0.800     0.021
   LIBERTY FAIL  slow: cmd_data[31] hold slack 0.021 ns better in the Liberty

The port was timed again on run 36's netlist and ss SPEF, and on the
model in the check's wrapper, under the check's constraints with the
sky130_fd_sc_hd__buf_4 driver on none, one or both of its pins. The slacks
at ss are below (ns).

=====================  ===========  ==========  ===========  ==========
Driver on              Setup,       Hold,       Setup,       Hold,
                       block        block       model        model
=====================  ===========  ==========  ===========  ==========
no pin                 0.406        0.845       0.406        0.845
cmd_data[31] only      0.370        0.877       0.388        0.860
core_clk only          0.494        0.747       0.460        0.784
both, as in the check  0.458        0.779       0.443        0.800
=====================  ===========  ==========  ===========  ==========

Without drivers the model equals the block, so the constraint values, the
single scalar for each port and the mean arrival that the check adds to
the budget are right. The driver's own delay is the same into the model's
lumped pin capacitance as into the extracted net (0.0605 against
0.0607 ns at core_clk, 0.0158 against 0.0152 ns at cmd_data[31]). The
difference is the slew. The model had been written at ideal input slews,
while buf_4 gives core_clk 0.085 ns, which makes the clock mux 0.034 to
0.037 ns slower in the block, and cmd_data[31] 0.042 to 0.045 ns, which
delays the data by about 0.017 ns. Since the model's checks are scalars,
the chip's timer can't add either.

The output arcs had a second error that hid the first at rpt_valid.
``write_timing_model`` adds the SDC's 10 fF to each load index of its
output tables, so at 10 fF the arcs were about 0.035 ns late at ss,
about as much as the ideal clock slew made them early.

``flow/views.tcl`` now measures each input pin's slew with the SDC's
driving cells alone, clears the session and writes the model with those
slews as input transitions. It also leaves the output loads out of the
constraints that the model is written from. The views of run 36's final
database were written again with it (``VIEW=slow``, ``typical`` and
``fast``), and the SPEF files equal run 36's byte for byte. The table compares the differences at ss (the
Liberty's slack less the block's, ns) with either change alone.

==================================  ===============  ===============
Views of run 36 at ss               cmd_data[31],    rpt_valid,
                                    setup / hold     setup / hold
==================================  ===============  ===============
as built                            -0.016 / +0.021  +0.003 / +0.006
input slews only                    -0.001 / 0.000   -0.035 / +0.040
output load left out only           -0.016 / +0.021  +0.037 / -0.032
both                                -0.001 / 0.000   0.000 / +0.002
==================================  ===============  ===============

With both changes the check passes at every corner, with every
difference within 0.002 ns (``make check-liberty``, table in the
integration notes, section 8). It still fails on a bad model. With the
two hold constraints of cmd_data[31] lowered by 0.05 ns in the new slow
model it reports:

.. code-block:: text

   cmd_data[31]  CORE_CLK      0.459     0.458    -0.001     0.779     0.829     0.050
   LIBERTY FAIL  slow: cmd_data[31] hold slack 0.050 ns better in the Liberty

The committed views remain release 1.2's and were written the old way.
The models are characterized at buf_4's slew only, so a weaker driver at
the chip is not covered by them. The slews are measured after
``sta::clear_sta``, which OpenSTA does not document, so the view stops
if an input still has a driving cell after it.
