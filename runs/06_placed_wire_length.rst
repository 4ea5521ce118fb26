..
   ===========================================================================
   06_placed_wire_length.rst
   Runs 06 and 07: wire length of the fanout trees and scan chains
   ===========================================================================

###############################################################
Runs 06 and 07: Wire Length of the Fanout Trees and Scan Chains
###############################################################

1 Run 06
========

Run 06 took commit 174dcc2 (modules below two levels flattened in synthesis)
through ``make place`` and ``make cts`` on 8 threads. The placement's route
estimate stopped in the router's extra iterations:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 2/10
   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (157, 306) usage=65535 limit=2200

The congestion report that it left (flow/congestion_map.py draws it) put
the overflow over the north-west arm and along a band from there to the ring
cluster, and on gcells over the SRAMs, which have no capacity. The
legalized wire length was 9.37 m for 106,000 cells, about 88 µm a net.

2 Cause
=======

A wire length count by net (HPWL from the placed DEF) showed where it went.
Buffer nets of the repair made up 36% and scan_en alone 7%: its 1,024 leaf
nets of 23 sinks averaged 497 µm, against about 50 µm for a compact group.
The trees for scan_en, the reset and every other net of over 100 sinks were
built on the initial placement, which is a clump at the die's centre, so
groups that were compact there were spread over the L once the cells had
moved. The scan chains were stitched on the same initial placement, so their
nets pulled on the placement and averaged 31 µm a hop.

3 Fix and run 07
================

The high-fanout nets are now kept from the placer's resizer (set_dont_touch)
during global placement, and get their trees by location afterwards. The
chains are stitched after global placement too (commit 7cd3e3a). A first
attempt that removed the old trees with remove_buffers removed all 21,373
buffers of the design, and the trees are now made in the database directly,
because insert_buffer re-estimated the parasitics of the whole remaining net
after each buffer (over 20 minutes on scan_en).

Run 07 is the same netlist and floorplan through global placement and
placement with the fix.

==============================  ===================  ===================
Figure                          Run 06               Run 07
==============================  ===================  ===================
legalized wire length           9.37 m               4.83 m
route estimate overflow         aborted (GRT-0229)   see runs/README.rst
setup WNS, placed               -2.406 ns            see runs/README.rst
setup TNS, placed               -179.8 ns            see runs/README.rst
==============================  ===================  ===================

4 Clock tree of run 06
======================

On run 06 the clock-tree stage gave setup WNS -2.336 ns (TNS -55.5 ns) at
the slow corner and hold +0.088 ns at the fast corner after repair, with
shift-mode hold at +0.100 ns. CORE_CLK insertion was 2.52 to 6.20 ns at the
slow corner (skew 3.69 ns), far over the 3.5 ns and 0.7 ns targets, as in
run 04. The worst setup path was the detector's power sum, a ripple of maj3
cells, which commit e4004e1 traced to the ABC script's repeated remapping.
