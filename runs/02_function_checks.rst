..
   ===========================================================================
   02_function_checks.rst
   Run 02: bench, coverage and mutants on the full RTL
   ===========================================================================

##############################################
Run 02: Bench, Coverage and Mutants on the RTL
##############################################

1 What was run
==============

``signoff run signoff/slss.toml --only design,bench``, then ``--only
coverage`` and ``--only mutants`` (each with ``-j 4``), on the RTL with the
manager's ranking fix (commit 03eb69a).

2 Bench
=======

The first runs of the bench on the integrated RTL failed three of eight runs.
Each failure was traced to the RTL and fixed at its cause. The table below
gives the runs before and after.

=========  ==================================================  ==========
Run        First result                                        After fix
=========  ==================================================  ==========
detect     ERROR ANT_DROPPED_A after one lost input pair       pass
commands   cmd_ready high with a READ response waiting         pass
sync       GNSS absent at the next 1 ms tick; then no source   pass
           reported after a change of priority order
others     pass                                                pass
=========  ==================================================  ==========

The causes were a 40-cycle drop rule shorter than the gap that an off-phase
start-of-subframe flag leaves (now 60 cycles), a response that had left the
command interface but not the report port, source ages counted on a shared
free-running tick, and a ranked peer withdrawn on a change of priority
order. The workload run prints ``FIGURE lag_cycles 17.00`` with every lag
tested.

3 Coverage and mutants
======================

The measured figures are given below.

==========================  ===================  ========  ========
Check                       Result               Bar       Verdict
==========================  ===================  ========  ========
lines                       3,274 of 3,360       90%       pass
                            (97.44%)
branches                    1,355 of 1,420       90%       pass
                            (95.42%)
mutants, all modules        16 of 30 caught      26        fail
mutants, control logic      15 of 20 caught      14        pass
==========================  ===================  ========  ========

The survivors and the checks that would catch them are the following:

* A negated derotator Q output: no run writes a nonzero DEROT_FREQ with
  signal present.
* One bit of the sample output's phase step, its trig-table address, and a
  stuck cosine load: no run checks the residual phase of a corrected stream
  for a source with a frequency offset.
* One bit of the S-SSS detector's x1 sequence: only SL IDs with
  N_ID,1 of 5 or 6 modulo 16 reach it.
* Antenna B's ring written one sample late: the stream's alignment check
  allows two samples.
* The detector's candidate Doppler, and the pairing age stuck true: no run
  checks for exactly one DETECT per S-SSB.
* One sample bit in lane 6 and in group register 0: no run compares the
  metrics of identical samples on the two antennas.
* One addend bit of the capture table: no run compares PEER powers with
  exact values.
* The clock gate's test enable, a reset synchronizer bypass and the receive
  clock mux's test input: no run uses test_mode.
* A lost reset on the sync reference's level register, and the bypassed core
  reset synchronizer: no run times cmd_ready exactly after reset.
* The antenna A drop rule: only RXCLK_B is stopped.
* The lag tag loaded every cycle: no run has back-to-back lag slots.
* The manager's ranked position: no run compares a SYNC report's timing
  with the entry read back.

4 After the bench rework
========================

Checks for the survivors above were added to the bench, with a ninth run in
test mode (commit 8177fcf). The mutant check of that bench gave the figures
below, against the earlier draw.

==========================  ===================  ===================
Mutants                     Before               After
==========================  ===================  ===================
all modules (bar 26)        16 of 30             27 of 30
control logic (bar 14)      15 of 20             19 of 20
==========================  ===================  ===================

The nine runs take 34 s in all. Three mutants survive: one bit of the sample
output's phase step (under 5 degrees over an S-SSB), one addend bit of the
capture table's power (the PEER power scaling has no exact value in the
interface), and the reset of one FIFO synchronizer, whose proof timed out.
One control mutant survives, the lag tag of the lane results.

5 Open
======

Coverage was not measured again after the ninth run was added.
