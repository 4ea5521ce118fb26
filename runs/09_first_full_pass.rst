..
   ===========================================================================
   09_first_full_pass.rst
   Run 09: first pass into detailed routing
   ===========================================================================

#########################################
Run 09: First Pass into Detailed Routing
#########################################

1 What was run
==============

Run 09 is ``make signoff`` in a work tree of commit 7cd3e3a, on 8 threads,
started from the placement of run 07 (the same scripts and inputs, with
content stamps written for it). Its route stage was replaced twice while
it ran, by the route scripts of commits 8d3ed13 and then c163318, for the
reasons below. The RTL is that of before the freeze.

2 Clock trees
=============

The clock-tree stage (commit 7cd3e3a's script, 20 minutes) gave the
figures below after repair, from the flow's own timing with placement
parasitics.

==============================  ===========  ===========
Figure                          Slow         Fast
==============================  ===========  ===========
setup WNS, func                 -1.763 ns    +0.614 ns
setup TNS, func                 -46.6 ns     ..
hold WNS, func                  +0.311 ns    +0.094 ns
hold WNS, shift                 +0.165 ns    +0.100 ns
receive capture setup, worst    +0.614 ns    ..
receive capture hold, worst     +0.708 ns    ..
per-lane skew spread            0.004 ns     0.003 ns
==============================  ===========  ===========

3 Global route
==============

The first global route ran the router's 50 extra rounds in 25 minutes and
left 248 overflowed gcell edges (overflow 440) at 35% usage, most of them
at the ring SRAM cluster, in the channels between its macros and over the
macros' own edges. The repair that followed on global-route parasitics
rerouted each net as it was buffered, and each reroute checked every gcell
edge of the die:

.. code-block:: text

   grt::FastRouteCore::check2DEdgesUsage()
   grt::FastRouteCore::getOverflow2Dmaze(int*, int*)
   grt::GlobalRouter::updateDirtyRoutes(bool)
   est::EstimateParasitics::ensureWireParasitic(...)
   rsz::RepairDesign::makeRepeater(...)

It had not finished its first iteration after 10 minutes and was stopped.
Commit 8d3ed13 runs 15 rounds and leaves repair at this stage off. The
second global route took 6 minutes and left 182 overflowed edges (overflow
276), fewer than with 50 rounds. Its antenna repair on the guides then
rerouted 3,604 nets in the same way and had not finished its first round
after 12 minutes, so commit c163318 repairs antennas after detailed
routing only. The third global route, with the same result, was written as
a checkpoint.

==============================  ===========  ===========
Figure (global route)           Slow         Fast
==============================  ===========  ===========
setup WNS                       -2.028 ns    +0.615 ns
setup TNS                       -244.5 ns    ..
hold WNS                        +0.051 ns    -0.054 ns
overflow, gcell edges           182          ..
==============================  ===========  ===========

The setup loss from the clock-tree stage (-1.763 to -2.028 ns) is that of
global-route parasitics without repair. The fast-corner hold miss of
0.054 ns (TNS 0.167 ns) stays, since repair at this stage is off.

4 Netlist names
===============

A sign-off run of crossings and structure on the placement of run 10, made
from a scratch copy of the configuration that points at the placed
database, stopped in the netlist reader:

.. code-block:: text

   ERROR: Cannot add cell `\cfg_97__tree0_0' because a signal with the same
   name was already created

The fanout-tree buffers of commit 7cd3e3a and their output nets share one
name. Commit ce4c478 gives the nets a suffix, in the fanout trees and in
the new CORE_CLK tree. The database of run 09 still has the shared names,
so its netlist can't be read by sign-off.

5 Detailed route
================

Detailed routing started from the global-route checkpoint, ran its own pin
access (about 10 minutes) and three iterations, and was stopped there,
because the count of violations had stopped falling.

=========  ===========  ==========
Iteration  Violations   Time (min)
=========  ===========  ==========
0          63,682       19.5
1          25,251       17.9
2          23,308       17.9
=========  ===========  ==========

The router used about 10 GB on 8 threads. A count of 23,000 after three iterations points
to a structural cause rather than to leftover congestion. The likely cause
is the same region that overflowed in global routing: the ring SRAM
cluster, its 60 um channels, and the 70 um band between the cluster and
the notch. The markers were not written, because the stage writes its
violation report only at the end. No route, antenna, fill or GDS came out
of this run.

6 Next
======

* Widen the ring cluster's channels, or keep logic out of them with soft
  blockages, until global routing ends with no overflow.
* Then route the frozen RTL with the CORE_CLK tree of commit c5b7bbc, and
  write the router's markers at an early iteration (-drc_report_iter_step)
  to find where they lie.

