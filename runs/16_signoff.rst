..
   ===========================================================================
   16_signoff.rst
   Run 16: first GDS and the first whole sign-off run
   ===========================================================================

##################################################
Run 16: First GDS and the First Whole Sign-off Run
##################################################

1 What was run
==============

Run 16 is the flow of commit c51b56a on the frozen RTL (commit a1849b6), on
8 threads, in the main work tree, from synthesis to GDS: ``make place``,
``make global_route``, ``make route`` and ``make finish``, each stage
rebuilt from the committed scripts because its inputs had changed. The
routing stages are described in ``12_clean_global_route.rst``. After
``make finish`` the three parts of ``make signoff`` were started by hand,
side by side rather than one after the other, to fit the session:

* ``signoff run signoff/slss.toml --out build/signoff/full -j 8``, the
  whole sign-off run, both modes at every corner;
* ``make -k checks UTIL_DB=build/slss/final/slss_final.odb``, the own
  checks;
* ``make views``, the hand-off views (abstract, netlist, pin order, and
  Liberty and SPEF at each corner), which sign-off does not read.

The clock-tree stage's log of run 16 was overwritten when ``make views
FLOW_THREADS=2`` was started by mistake (the thread count is part of the
clock-tree stage's stamp) and stopped a few seconds later; its summaries
and reports are those of run 16, and the database was not touched.

2 Layout
========

=======================================  ==============================
Figure                                   Run 16
=======================================  ==============================
die                                      3,202.06 x 2,143.36 µm, an L
instances after routing                  177,690 (fill aside)
global-route overflow                    0
detailed-route violations                0
antenna violations (check_antennas)      0
utilization over the L, final            53.15% (46.00% at the start)
GDS                                      324 MB, streamed by KLayout
=======================================  ==============================

The picture ``slss_final.png`` shows the final cells coloured by unit; the
yellow over the whole core is the fill and the other top-level cells.

3 Sign-off verdict
==================

``signoff run signoff/slss.toml --out build/signoff/full -j 8`` was
started on the final database and GDS. The checks that had finished when
this record was written, in the order they finished, with their times from
the start of the run:

=============  =======  ========================================  =========
Check          Result   Items                                     Time (s)
=============  =======  ========================================  =========
rebuilt        N/A      no [[rebuilt]] view is listed             ..
frozen         N/A      the configuration freezes nothing         ..
lock           PASS     2 of 2                                    0
design         PASS     14 of 14                                  10
size           OPEN     1 of 2; 1.0065e+05 cells, limit 76,050     55
structure      PASS     6 of 6                                    109
bench          PASS     15 of 15 (the runs took 57 s)             210
crossings      PASS     11 of 11                                  445
equiv          PASS     6 of 6                                    447
coverage       PASS     3 of 3                                    508
placement      PASS     4 of 4                                    638
antenna        PASS     1 of 1                                    1,509
gatesim        PASS     18 of 18                                  1,616
grid           PASS     7 of 7                                    1,738
parasitics     PASS     3 of 3                                    2,140
electrical     FAIL     7 of 19                                   2,141
corners        PASS     12 of 12                                  2,148
slack          FAIL     41 of 48                                  2,148
macros         PASS     11 of 11                                  2,155
power          PASS     5 of 5                                    2,232
mutants        PASS     2 of 2 (survivors 1 and 21, as before)    2,350
exceptions     PASS     3 of 3                                    2,719
constrained    PASS     19 of 19                                  2,725
clocks         FAIL     11 of 16                                  2,727
sdc            PASS     23 of 23                                  2,728
ir             PASS     2 of 2 (static, ideal supplies on met5)   3,379
routing        PASS     6 of 6                                    3,847
lvs            PASS     11 of 11 (SRAMs as black boxes)           4,120
=============  =======  ========================================  =========

**No verdict line yet.** When the session had to land (at 4,560 s), drc
(the kit's KLayout deck, sky130A_mr.drc, on the 324 MB GDS) had reached
line 543 of the deck's 912 after 45 minutes, single-threaded, and rtl was
still running; levels, goals, faults and record had not printed. So the
run has no SIGNOFF line, and drc and rtl have no figure from it. The
deck's time on this die is itself a finding for the next session: it
needs a run of its own, started as soon as the GDS exists.

In the next session the deck was run alone on the same GDS and database
(``signoff run signoff/slss.toml --only drc --out build/signoff/drc``, started
at 00:43 and finished 4,870 s later, 81 minutes, of which about 17 went to
exporting the layout). It failed on one rule:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 4870 s
           fail rule/npc.2: 18 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um'
                at (236.98, 830.81) in slss_top, (1282.56, 961.26) in slss_top, (303.22, 1301.67) in slss_top and 15 more
           note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8, sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
           note: density was not checked

Each of the 18 markers lies where an and2_0 abuts, on its left, an o21ai_0,
o21ai_1 or a21boi_0 (the cells found at each marker in the final database).
Abutting every pair of the library's layouts and checking their merged
nitride poly cut at 0.27 µm gives 13 left neighbours that break the rule
beside an and2_0, and one (a21boi_0) beside conb_1, which the flow already
pads. The repair is in run 18 (``18_eco.rst``).

electrical, slack and clocks were listed in ``signoff/pending`` only after
the run had started, so they print as FAIL here. No check was skipped or
waived.

4 Worst paths
=============

The worst path of each mode, corner and check, taken from sign-off's
``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``:

.. code-block:: text

   mode   corner        check   slack_ns  startpoint -> endpoint
   func   ss_100C_1v60  setup     -1.743  u_manager/main_measured[11]$_DFFE_PP_ -> u_report/drop_count_delayed[1]$_DFF_PN0_
   func   ss_100C_1v60  hold      -0.079  u_sample_output/phase[11]$_DFFE_PN0P_ -> u_sample_output/phase[6]$_DFFE_PN0P_
   func   tt_025C_1v80  setup      0.641  rxb_data[3] -> u_capture_b/capture_q[3]$_DFF_P_
   func   tt_025C_1v80  hold      -0.155  u_sample_output/phase[11]$_DFFE_PN0P_ -> u_sample_output/phase[6]$_DFFE_PN0P_
   func   ff_n40C_1v95  setup      0.608  rxb_data[3] -> u_capture_b/capture_q[3]$_DFF_P_
   func   ff_n40C_1v95  hold      -0.098  u_sample_output/phase[11]$_DFFE_PN0P_ -> u_sample_output/phase[6]$_DFFE_PN0P_
   shift  ss_100C_1v60  setup      6.564  scan_en -> u_capture_b/capture_q[5]$_DFF_P_
   shift  ss_100C_1v60  hold      -0.079  u_sample_output/phase[11]$_DFFE_PN0P_ -> u_sample_output/phase[6]$_DFFE_PN0P_
   shift  tt_025C_1v80  setup      9.261  scan_en -> u_capture_b/capture_q[5]$_DFF_P_
   shift  tt_025C_1v80  hold      -0.155  u_sample_output/phase[11]$_DFFE_PN0P_ -> u_sample_output/phase[6]$_DFFE_PN0P_
   shift  ff_n40C_1v95  setup     10.524  scan_en -> u_capture_b/capture_q[5]$_DFF_P_
   shift  ff_n40C_1v95  hold      -0.098  u_sample_output/phase[11]$_DFFE_PN0P_ -> u_sample_output/phase[6]$_DFFE_PN0P_

The worst setup path, at ss_100C_1v60 in ``func`` (excerpt of sign-off's
report, capacitance in fF):

.. code-block:: text

   Startpoint: u_manager/main_measured[11]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by CORE_CLK)
   Endpoint: u_report/drop_count_delayed[1]$_DFF_PN0_
             (rising edge-triggered flip-flop clocked by CORE_CLK)
   Path Group: CORE_CLK
   Path Type: max
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock CORE_CLK (rise edge)
                                 0.0000    0.0000   clock source latency
        1    7.0844    0.0586    0.0350    0.0350 ^ core_clk (in)
        8   68.1207    0.2142    0.4174    0.4524 ^ u_core_clock_mux/u_mux/X (sky130_fd_sc_hd__mux2_8)
        4  370.9352    0.5656    0.6473    1.0996 ^ core_spoke_2/X (sky130_fd_sc_hd__clkbuf_16)
        8  228.0313    0.3582    0.7963    1.8959 ^ core_branch_3_11/X (sky130_fd_sc_hd__clkbuf_16)
        6  203.9790    0.3222    0.6038    2.4998 ^ core_branch_2_22/X (sky130_fd_sc_hd__clkbuf_16)
        8  128.5596    0.2171    0.4925    2.9923 ^ core_branch_1_95/X (sky130_fd_sc_hd__clkbuf_16)
       14   53.7321    0.1629    0.3959    3.3882 ^ core_leaf_775/X (sky130_fd_sc_hd__clkbuf_8)
                       0.1629    0.0016    3.3898 ^ u_manager/main_measured[11]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_1)
        3   12.8315    0.1278    0.7227    4.1125 v u_manager/main_measured[11]$_DFFE_PP_/Q (sky130_fd_sc_hd__sdfxtp_1)
        1    9.6312    0.2582    1.4175    5.5300 v u_manager/_11056_/X (sky130_fd_sc_hd__or4_1)
        1    3.6827    0.4296    0.4191    5.9491 ^ u_manager/_11057_/Y (sky130_fd_sc_hd__nor4_1)
        1   24.7108    0.6116    0.6936    6.6428 v u_manager/_11058_/Y (sky130_fd_sc_hd__nand3_1)
        3   18.9099    0.1089    0.5817    7.2245 v u_manager/place21448/X (sky130_fd_sc_hd__buf_2)
        1   22.8426    0.6487    0.6774    7.9019 ^ u_manager/_13119_/Y (sky130_fd_sc_hd__nor4_4)
        4   52.5683    0.2437    0.6041    8.5060 ^ u_manager/wire27923/X (sky130_fd_sc_hd__buf_4)
        6  102.3866    1.5140    1.4783    9.9844 ^ u_manager/_16466_/X (sky130_fd_sc_hd__and3_1)
        4   20.7294    0.1368    0.7457   10.7301 ^ u_report/place20108/X (sky130_fd_sc_hd__buf_4)
        2   28.8098    0.4464    0.6328   11.3629 ^ u_report/_1904_/X (sky130_fd_sc_hd__and3_1)
        2   12.4223    0.3776    0.5223   11.8852 v u_report/_1908_/Y (sky130_fd_sc_hd__o21ai_0)
        2    6.6867    0.2996    0.4810   12.3662 ^ u_report/_1914_/X (sky130_fd_sc_hd__xor2_1)
        2    8.0053    0.1632    0.6134   12.9796 v u_report/_1917_/X (sky130_fd_sc_hd__xnor3_1)
        1    5.9903    0.1368    0.2978   13.2774 v u_report/_1920_/Y (sky130_fd_sc_hd__xnor2_1)
        2   13.1300    0.5269    0.5227   13.8001 ^ u_report/_1921_/Y (sky130_fd_sc_hd__xnor2_1)
        2    8.2445    0.3631    0.4345   14.2346 ^ u_report/_1926_/Y (sky130_fd_sc_hd__xnor2_1)
        2    5.2849    0.1425    0.2614   14.4960 v u_report/_1942_/Y (sky130_fd_sc_hd__xnor2_1)
        2    6.0617    0.1702    0.8323   15.3283 v u_report/_1943_/X (sky130_fd_sc_hd__or3_1)
        1    6.7841    0.0600    0.3083   15.6366 v u_report/place17539/X (sky130_fd_sc_hd__buf_2)
        1    5.6017    0.1310    0.2524   15.8890 v u_report/_1981_/Y (sky130_fd_sc_hd__xnor2_1)
        1   17.2362    0.9830    0.8839   16.7729 ^ u_report/_1982_/Y (sky130_fd_sc_hd__o21ai_0)
                       0.9830    0.0007   16.7736 ^ u_report/drop_count_delayed[1]$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_1)
                                          16.7736   data arrival time
   
                                13.0208   13.0208   clock CORE_CLK (rise edge)
                                 0.0000   13.0208   clock source latency
        1    7.0844    0.0586    0.0317   13.0525 ^ core_clk (in)
        8   68.1207    0.2059    0.3776   13.4301 ^ u_core_clock_mux/u_mux/X (sky130_fd_sc_hd__mux2_8)
        3  441.6540    0.6715    0.6302   14.0603 ^ core_spoke_4/X (sky130_fd_sc_hd__clkbuf_16)
        3  163.7088    0.2698    0.7254   14.7857 ^ core_branch_3_14/X (sky130_fd_sc_hd__clkbuf_16)
        5  154.1632    0.2528    0.4415   15.2272 ^ core_branch_2_30/X (sky130_fd_sc_hd__clkbuf_16)
        8   97.5677    0.1729    0.3800   15.6073 ^ core_branch_1_120/X (sky130_fd_sc_hd__clkbuf_16)
       13   49.1253    0.1516    0.3266   15.9338 ^ core_leaf_944/X (sky130_fd_sc_hd__clkbuf_8)
                       0.1517    0.0038   15.9377 ^ u_report/drop_count_delayed[1]$_DFF_PN0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                                -0.4000   15.5377   clock uncertainty
                                 0.0431   15.5807   clock reconvergence pessimism
                                -0.5498   15.0309   library setup time
                                          15.0309   data required time
   -------------------------------------------------------------------------------------
                                          15.0309   data required time
                                         -16.7736   data arrival time
   -------------------------------------------------------------------------------------
                                          -1.7427   slack (VIOLATED)

The clock reaches the launching flop at 3.390 ns and the capturing flop at
2.917 ns, so the path loses 0.47 ns to the tree, and an and3_1 drives 102
fF at 1.51 ns of slew. Neither was seen before routing: the flow's repair
ran on placement parasitics, and global-route timing of the same database
missed by 0.682 ns. The flow's own extraction (OpenROAD's extractor with
the kit's rules, in ``flow/eco.tcl``) gives the same -1.743 ns.

5 Own checks
============

``make -k checks`` ran on the final database. Scan and four-state passed
at once. The lane and clock reports passed as well at first, but with no
wire parasitics: their extraction stayed in the database and reached no
timing, which showed in their own worst slack (+0.58 ns where sign-off
found -1.743 ns) and in a CORE_CLK insertion of 2.08 ns against sign-off's
3.39 ns on the worst path. Both scripts now write the extraction out and
read it back; the figures below are from ``make check-lanes`` and ``make
check-clocks`` run again on the same database with that change.

=====================================  =====================  =====================
Check                                  Slow corner            Fast corner
=====================================  =====================  =====================
scan shift (8 chains, 5,972 cycles)    SCAN PASS              ..
four-state reset (13 outputs)          XPROP PASS             ..
receive capture, worst setup margin    0.604 ns               0.608 ns
receive capture, worst hold margin     0.654 ns               0.959 ns
per-lane skew spread, worst            0.053 ns               0.018 ns
RXCLK insertion to capture flops       0.816 to 0.850 ns      0.291 to 0.310 ns
CORE_CLK insertion, all registers      2.895 to 4.226 ns      1.044 to 1.570 ns
CORE_CLK skew                          **1.331 ns**           0.527 ns
utilization over the L                 53.15%                 ..
=====================================  =====================  =====================

The clock report fails at the slow corner: insertion 4.226 ns against
3.5 ns (the SRAM clock pins, 3.122 to 4.226 ns, arrive last) and skew
1.331 ns against 0.7 ns. On placement parasitics the same kind of tree gave
2.823 to 3.469 ns and 0.645 ns (run 12), so the routed clock wires add
about 0.7 ns down the deepest branches; the tree's stage loads were sized
on placement parasitics.

6 What is open
==============

* Setup: -1.743 ns at ss_100C_1v60 in ``func``, on 201 endpoints (47.53
  ns in all), mostly in the sync-source manager, the report interface and
  the S-SSS detector. No repair has run on extracted parasitics: the ECO
  script (``flow/eco.tcl``) rebuilds the guides and stops in the resizer
  with RSZ-0074 on a net whose global route reaches one of its two pins,
  and it is not yet part of the flow.
* Hold: -0.079 to -0.155 ns on 2 to 8 endpoints in both modes, on scan
  hops in the sample output (``phase[11]`` to the scan input of
  ``phase[6]``), where one leaf of the CORE_CLK tree is slow (330.5 ps of
  clock slew at tt on ``queue_data[45]``).
* Slew and capacitance: 3,750 pins over the 1 ns slew limit and 101 over
  capacitance at ss; repair so far ran on placement parasitics only.
* Clocks: the CORE_CLK tree misses its insertion and skew targets once
  routed (own report), one port register is 0.866 ns from the mean at ss,
  659 clock pins see over 150 ps of slew at tt, and in shift mode 39
  receive capture flops are 1.347 ns early against the TEST_CLK mean.
* Every miss stands in ``signoff/pending`` with its figure.
