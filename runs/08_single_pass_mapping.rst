..
   ===========================================================================
   08_single_pass_mapping.rst
   Runs 08 and 10: single-pass mapping and the shortened paths
   ===========================================================================

############################################################
Runs 08 and 10: Single-Pass Mapping and the Shortened Paths
############################################################

1 Cause
=======

The detector's 25-bit power sum was the worst path of every placement up to
run 07, as a ripple of maj3 cells, although synthesis is given the
Kogge-Stone adder map. The ABC script mapped once and then restructured and
remapped three more times. With no delay target, each remap let every cone
shorter than its module's longest path slow down to that length to save
area, and strashing the mapped result locked the slow form in for the next
pass. Alone, the sum mapped to 3.2 ns. In the detector it became a 23-stage
maj3 ripple of 19.8 ns, and half-band sums went the same way. Yosys passes
no -D target into a script file, which is why a lower ABC target in run 03b
changed nothing.

2 Fix
=====

The script now maps in one pass (commit e4004e1). In the detector, powers
arrive every other cycle, so the table match, its priority select and the
margin compare, the previous power of the next hypothesis and the threshold
pass are registered in the gap before their hypothesis arrives. The design
stays cycle-exact. Unplaced slack (zero wire, slow corner, after
repair_design) changed as below.

============================================  ========  ========
Path                                          Before    After
============================================  ========  ========
detector power sum (power[24])                -5.11     +6.75
detector judge_seq to det_subframe[15]        -5.95     +4.19
detector table entry write (table_seq[2])     -5.47     -0.81
half-band stage 3 pair sum                    -1.11     +5.70
sample output product                         -1.58     +0.69
command cmd_data to peer_wr_req               +0.93     -0.59
report rpt_ready to lost_since_report[14]     +3.22     -1.41
============================================  ========  ========

Cell area fell by 2.2% (101,312 cells) and synthesis took 160 s instead of
420 s. The command and report port cones map slower in one pass, because
ABC sees their inputs arrive at 0 ns rather than after the 7.0 and 5.2 ns
port budgets.

3 Result
========

Run 08 is the placement stage of the CI script on a clean clone of commit
4425278. Setup WNS is -0.830 ns and TNS -5.0 ns at the slow corner, with
placement parasitics and ideal clocks, against -1.672 ns and -430.7 ns in
run 07. The route estimate overflows by 97 at a usage of 32%. The worst path
is the command port's cone, shown below from the stage's setup report.

.. code-block:: text

   Startpoint: cmd_data[31] (input port clocked by CORE_CLK)
   Endpoint: u_cmd/peer_clr_req$_DFF_PN0_
             (rising edge-triggered flip-flop clocked by CORE_CLK)
   Path Group: CORE_CLK
   Path Type: max
   
   Fanout      Cap     Slew    Delay     Time   Description
   ---------------------------------------------------------------------------------
                      0.000    0.000    0.000   clock CORE_CLK (rise edge)
                               0.000    0.000   clock network delay (ideal)
                               7.000    7.000 v input external delay
        1    0.015    0.066    0.052    7.052 v cmd_data[31] (in)
        2    0.150    0.134    0.304    7.355 v u_cmd/wire4570/X (sky130_fd_sc_hd__buf_16)
        2    0.012    0.178    1.270    8.625 v u_cmd/_2032_/X (sky130_fd_sc_hd__or4_4)
        2    0.018    0.195    1.131    9.756 v u_cmd/_2037_/X (sky130_fd_sc_hd__or4b_4)
        1    0.005    0.154    0.154    9.910 ^ u_cmd/_2051_/Y (sky130_fd_sc_hd__nand2_2)
        1    0.009    0.194    0.247   10.157 v u_cmd/_2052_/Y (sky130_fd_sc_hd__o211ai_2)
        1    0.010    0.404    0.558   10.715 ^ u_cmd/_2072_/Y (sky130_fd_sc_hd__a311oi_4)
        5    0.049    0.111    0.358   11.073 ^ u_cmd/place22932/X (sky130_fd_sc_hd__buf_12)
        4    0.021    0.074    0.214   11.286 ^ u_cmd/place22931/X (sky130_fd_sc_hd__buf_8)
        4    0.010    0.126    0.127   11.413 v u_cmd/_2081_/Y (sky130_fd_sc_hd__o22ai_4)
        3    0.009    0.169    0.874   12.287 v u_cmd/_3550_/X (sky130_fd_sc_hd__a2111o_1)
        1    0.007    0.113    0.469   12.756 v u_cmd/_3551_/X (sky130_fd_sc_hd__and4b_1)
                      0.113    0.000   12.756 v u_cmd/peer_clr_req$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_1)
                                       12.756   data arrival time
   
                      0.000   13.021   13.021   clock CORE_CLK (rise edge)
                               0.000   13.021   clock network delay (ideal)
                              -0.400   12.621   clock uncertainty
                               0.000   12.621   clock reconvergence pessimism
                                       12.621 ^ u_cmd/peer_clr_req$_DFF_PN0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                              -0.695   11.926   library setup time
                                       11.926   data required time
   ---------------------------------------------------------------------------------
                                       11.926   data required time
                                      -12.756   data arrival time
   ---------------------------------------------------------------------------------
                                       -0.830   slack (VIOLATED)

4 Run 10
========

Commit a1849b6 cut the command and report port cones to a few gates ahead
of a register, moved the detector's table entry write a cycle after the
hit, and registered the sample output's Booth digit selects. Run 10 is the
placement stage of the CI script on a clean clone of that commit (1,030 s
for synthesis to placement on 8 threads, all five CI steps passed).

==============================  ===========  ===========
Figure                          Run 08       Run 10
==============================  ===========  ===========
setup WNS, placed               -0.830 ns    -0.248 ns
setup TNS, placed               -5.0 ns      -2.5 ns
route estimate overflow         97           33
synthesized cells               101,312      100,687
utilization over the L          52.3%        52.2%
==============================  ===========  ===========

The placed design is within the -0.65 ns target. Its worst path enters at
sync_bs_valid, whose port drives 0.2 pF unbuffered in the placed database,
and ends on a reset scan flop with 0.72 ns of setup.

.. code-block:: text

   Startpoint: sync_bs_valid (input port clocked by CORE_CLK)
   Endpoint: u_manager/u_reference/sync_report_valid$_DFF_PN0_
             (rising edge-triggered flip-flop clocked by CORE_CLK)
   Path Group: CORE_CLK
   Path Type: max
   
   Fanout      Cap     Slew    Delay     Time   Description
   ---------------------------------------------------------------------------------
                      0.000    0.000    0.000   clock CORE_CLK (rise edge)
                               0.000    0.000   clock network delay (ideal)
                               7.000    7.000 ^ input external delay
        3    0.200    0.866    0.716    7.716 ^ sync_bs_valid (in)
        1    0.010    0.234    0.364    8.081 v u_manager/u_reference/_0691_/Y (sky130_fd_sc_hd__nand3_4)
        1    0.016    0.529    0.482    8.563 ^ u_manager/u_reference/_0693_/Y (sky130_fd_sc_hd__nor4_4)
        1    0.085    0.169    0.450    9.013 ^ u_manager/u_reference/place19406/X (sky130_fd_sc_hd__buf_12)
        2    0.008    0.122    0.179    9.192 v u_manager/u_reference/_0694_/Y (sky130_fd_sc_hd__o21ai_2)
        2    0.009    0.170    0.823   10.015 v u_manager/u_reference/_0698_/X (sky130_fd_sc_hd__mux2_1)
        1    0.006    0.290    0.344   10.358 ^ u_manager/u_reference/_1213_/Y (sky130_fd_sc_hd__xnor2_1)
        1    0.011    0.261    0.377   10.736 v u_manager/u_reference/_1214_/Y (sky130_fd_sc_hd__nand4b_2)
        1    0.015    0.066    0.371   11.107 v u_manager/u_reference/place18302/X (sky130_fd_sc_hd__buf_4)
        1    0.011    0.175    1.041   12.148 v u_manager/u_reference/_1216_/X (sky130_fd_sc_hd__or4_4)
                      0.175    0.000   12.148 v u_manager/u_reference/sync_report_valid$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_1)
                                       12.148   data arrival time
   
                      0.000   13.021   13.021   clock CORE_CLK (rise edge)
                               0.000   13.021   clock network delay (ideal)
                              -0.400   12.621   clock uncertainty
                               0.000   12.621   clock reconvergence pessimism
                                       12.621 ^ u_manager/u_reference/sync_report_valid$_DFF_PN0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                              -0.720   11.900   library setup time
                                       11.900   data required time
   ---------------------------------------------------------------------------------
                                       11.900   data required time
                                      -12.148   data arrival time
   ---------------------------------------------------------------------------------
                                       -0.248   slack (VIOLATED)
