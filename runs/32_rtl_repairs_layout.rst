..
   ===========================================================================
   32_rtl_repairs_layout.rst
   Run 32: layout of the repaired RTL
   ===========================================================================

###########################################
Run 32: Layout of the Repaired RTL
###########################################

1 Build
=======

Run 32 is one ``make signoff SIGNOFF_ARGS=--record`` of a fresh clone of
commit 77d3a63 with an empty build folder and an empty HOME, at the pinned
thread counts, started at 06:37 and ended at about 10:00. The commit holds
the repairs of six RTL faults (design review R29 to R32), hubs of up to 20
spokes and the designed test clock of run 31. Detailed routing took 4,038 s
beside other work.

2 Sign-off
==========

.. code-block:: text

   SIGNOFF FAIL slss (not signed off): 23 passed; failed: bench, coverage,
   mutants, gatesim, slack, electrical; open: rebuilt
   fail recovery/func/ss_100C_1v60: -0.1235 ns, core_rst_n to
        u_fifo_a/u_wr_reset/stages[0]$_DFF_PN0_/RESET_B
   fail setup/func/ss_100C_1v60: -0.25938 ns, u_bank/u_capture/g_server[0].visit[3]
        to u_bank/u_capture/g_server[0].classify_class[0]; 4 of 51561 endpoints
   fail slew/func/ss_100C_1v60: 7 pins over; worst u_bank/u_capture/_4812_/A1 1.289 ns

Bench, gatesim, coverage and mutants failed on four runs (detect, receive,
sync, pairing) whose waits were set for the DETECT delay before the pairing
repair. The testbench was corrected after the build commit, and on the
integration head all twelve runs, coverage (97.9% lines, 95.6% branches) and
mutants (bars met) pass. Gatesim was not run again. The shift-mode lane hold
that failed run 30 passes (worst hold +0.100 ns at ff in both modes). DRC,
LVS, antenna, routing, grid, IR (0.043%) and power (192.5 mW) pass.

3 Own checks
============

=============  =====================================================  ======
Check          Result                                                 Status
=============  =====================================================  ======
scan           8 chains, 6,438 shift cycles                           pass
reset          13 control outputs known over 1,253 core cycles        pass
lanes          setup 0.518 ns, hold 0.761 ns, spread 0.034 ns (ss)    pass
clocks         CORE_CLK 3.180 to 3.704 ns derated at ss, over 3.5 ns  fail
SRAM margin    1.25 late, 0.80 early                                  pass
Liberty        ss, tt and ff                                          pass
spares         300 groups, 2 ECO repeaters beyond 150 µm              fail
=============  =====================================================  ======

On this database with the broken input ``tests/cases/bad_clock_derate.sdc``
(a 20% late clock derate, un-derated arrivals unchanged at 3.528 ns) the
clock check failed with 4.233 ns over 3.5 ns.

4 Open
======

Setup, recovery, slew, CORE_CLK insertion and the spare cover are listed in
``signoff/pending``. The setup and slew misses sit in the ring capture
server, and the recovery miss on port A's reset leg. None was diagnosed
further in this run.
