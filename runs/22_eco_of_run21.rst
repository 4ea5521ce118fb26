..
   ===========================================================================
   22_eco_of_run21.rst
   Run 22: the scripted ECO on run 21's routed database
   ===========================================================================

########################################
Run 22: ECO on Run 21's Routed Database
########################################

1 What was run
==============

Run 22 is ``make eco FLOW_THREADS=8`` of commit 94812ee (whose flow files
are those of commit 7b328b8) on run 21's routed database, at nice 5 beside
run 21's whole sign-off run: ``flow/eco.tcl`` in two sessions (extraction,
then the edits on the extracted parasitics) and ``flow/eco_route.tcl``,
which routes the edits with its own antenna rounds. It is the same ECO
stage as run 18's, unchanged. The ECO database was judged by the timing
group and the antenna check of sign-off with the layout variable pointed
at it (``signoff run signoff/slss.toml --only timing,antenna -D
layout=build/slss/eco/slss_eco.odb -j 8``), not by a whole run, and the
finished database, GDS and views of the repository stay run 21's.

A first start of ``make eco`` with ``FLOW_THREADS=4`` began the clock-tree
stage again, because the clock-tree stage's content stamp holds the thread
count; it was stopped within seconds, before it wrote a database, and the
stamp was restored to its content for 8 threads and its old date.

2 Edits
=======

On the extracted parasitics of the routed database (``slss_eco_before.txt``:
setup -0.192 ns, TNS -0.804 ns at the slow corner, hold +0.020 ns fast),
the stage:

* upsized 89 clock drivers whose sinks saw more than 0.2 ns of slew at the
  slow corner (``slss_eco_clock.txt``), most of them the clock gates'
  clkbuf_8 leaves;
* moved no port register (the 1,388 port registers on CORE_CLK were all
  within their bound of the mean arrival, 3.549 ns);
* repaired slew and capacitance (186 slew and 1 capacitance violations,
  152 cells resized, 56 buffers in 130 nets), then setup (14 endpoints,
  8 left at -0.351 ns on the estimate, all on ``cmd_data`` into
  ``u_cmd``) and hold (245 buffers, after the clock drivers moved the
  arrivals).

The edits were routed in 4,241 s with two antenna rounds (6,320, 717, 510,
21, 0 violations; 11 antenna nets, then 1, then 0), after 139 nets to reset
and set pins were routed again whole. The stage's own extraction after it
(``slss_eco_summary.txt``): setup -0.056 ns, TNS -0.062 ns at the slow
corner, hold +0.278 ns slow and +0.072 ns fast, 188,071 instances.

3 Results
=========

One OpenSTA session on each database with the kit's max extraction rules
(``extract_parasitics``, slow corner, ``func``) gave:

=====================================  ==================  ==================
Figure                                 Run 21 (routed)     Run 22 (ECO)
=====================================  ==================  ==================
setup WNS, all path groups             -0.30 ns            -0.21 ns
setup TNS                              -1.55 ns            -0.80 ns
hold WNS, slow                         +0.29 ns            +0.29 ns
pins over the 1 ns slew limit          2,574               474
worst slew                             2.34 ns             1.53 ns
=====================================  ==================  ==================

Sign-off's timing group and antenna check on the ECO database:

=====================================  ==================================  ==================================
Check                                  Run 21 (whole run)                  Run 22 (``--only timing,antenna``)
=====================================  ==================================  ==================================
slack                                  OPEN: setup -0.117 ns at ss,        OPEN: setup **-0.179 ns** at ss,
                                       8 endpoints, 0.347 ns in all        8 endpoints, 0.570 ns in all
                                       (cmd_data[11] to u_cmd/state[0])    (cmd_data[14] to u_cmd/state[0])
electrical, slew at ss / tt            OPEN: 2,565 / 468 pins              OPEN: **474 / 56 pins**
                                       (worst 2.34 ns)                     (worst 1.525 ns, ANTENNA_3198)
electrical, capacitance at ss          9 pins (309 fF)                     passes
hold, worst over modes and corners     +0.020 ns (func and shift, ff)      +0.012 ns (shift, ff)
clocks                                 FAIL: 1 pin at 153.67 ps (tt)       passes (10 of 10)
antenna                                passes                              passes
parasitics, corners, sdc,              pass                                pass
constrained, exceptions
=====================================  ==================================  ==================================

.. code-block:: text

   SIGNOFF PARTIAL slss (not signed off): 7 passed; open: slack, electrical; not run: ...

The ECO takes the slew misses down by four fifths, clears capacitance and
the clock-pin slew, and keeps hold and antennas clean, but the setup miss
on the command port grows by 0.062 ns: the 89 upsized clock drivers move
the arrivals, and the command decoder's registers, about 1,000 µm from
their south pins, gain no time from any repair. The ECO is therefore not
the hand-off. Its database is the best routed one for slew, and its setup
shows that the command interface's placement must be fixed at placement,
not by repair.

4 Not done
==========

No whole sign-off run, DRC deck, LVS, gate-level simulation or views were
made on the ECO database; the repository's views and the record file are
run 21's. The remaining slew misses are on the same ring read nets, whose
diodes stay: the ECO resizes drivers and adds buffers but does not remove
diodes, and a buffer on such a net splits it only where the repair puts
one.
