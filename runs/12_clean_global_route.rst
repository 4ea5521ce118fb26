..
   ===========================================================================
   12_clean_global_route.rst
   Runs 12 to 16: macro channels, pin-edge halos, shift-mode hold
   ===========================================================================

###################################################################
Runs 12 to 16: Macro Channels, Pin-Edge Halos and Shift-Mode Hold
###################################################################

1 Starting point
================

Run 09 left 182 overflowed gcell edges (overflow 276) after global routing,
and its detailed routing stopped at 23,308 violations. The congestion report
of run 09 put the overflow in two places, both at the ring SRAM cluster:

* the 70 µm band between the upper ring pair and the notch (y 1,100 to
  1,250 µm), where port 0 of the upper pair (write data, mask, read data)
  faces north and the sample output's logic was packed against the pins;
* both mouths of the 66 µm channel between the ring pairs, through which
  the four port 1 read buses (32 data bits each, to the S-SSS detector) run
  west.

Each SRAM's long edges carry that port's data pins on met4, about one every
6.4 µm over 450 µm (``din0``, ``dout0``, ``wmask0`` on one edge, ``dout1``
on the other), which is where the estimate overflowed.

All runs below are of the frozen RTL (commit a1849b6) on 8 threads unless
stated. Overflow is that of the global router: the placement stage's
estimate for runs 12 to 15, the routing stage's for run 16.

2 Runs
======

=====  ==========================================  ========  ==========  =============
Run    Floorplan and flow                          Overflow  Setup WNS   Setup TNS
=====  ==========================================  ========  ==========  =============
12     channels 100 µm, ring 140 µm below the      72        -0.060 ns   -0.785 ns
       notch, met1/met2 adjustments 0.60/0.45
13     as 12, ring 120 µm below the notch,         144       -0.026 ns   -0.252 ns
       port buffers
14     as 13, 20 µm hard halos on the SRAM pin     15        -0.040 ns   -0.175 ns
       edges, adjustments back to 0.45/0.35
       (commit 8cd3193)
15     as 14, ring 140 µm below the notch          18        -0.053 ns   -1.179 ns
16     run 14's placement through the clock        0         -0.682 ns   -29.95 ns
       trees and global routing (commit c51b56a)   (routed)  (routed)    (routed)
=====  ==========================================  ========  ==========  =============

Run 12 moved the hot spot rather than removing it: with the ring 140 µm
below the notch, the band under the lower pair, whose port 0 faces south,
was left 91 µm high and took 36 of the overflowed edges. Run 13 shared the
east arm's height about equally between the two bands (121 µm above, 111 µm
below); the bottom band came clean, but the top band and the middle channel
still overflowed, right at the pin rows. The placer packs logic up to the
4 µm halo, and that logic's own wiring takes the horizontal tracks on which
the met4 pins escape. Run 14 keeps cells 20 µm from every long SRAM edge,
and the rows are cut there too, so that no tap stands in the halo (the first
try of run 14 failed legalization on 1,904 taps left inside the new
halos). The estimate fell to 15. Run 15 checked the other band split with
the halos: 18, so the 120 µm split stays.

The met1 and met2 adjustments of run 12 (0.60 and 0.45, meant to lift
wires off met1, where run 09's detailed router left 15,227 shorts) cut the
global router's capacity where the overflow was, and were put back to 0.45
and 0.35 in run 14.

3 Clock trees and the shift-mode hold
=====================================

Run 12's placement was taken on through the clock trees in a separate work
tree (6 threads). The CORE_CLK tree script of commit c5b7bbc took 6
minutes, and the own clock report (``make check-clocks`` on placement
parasitics) gave:

=====================================  =================  =================
Figure                                 Slow               Fast
=====================================  =================  =================
CORE_CLK insertion, all registers      2.823 to 3.469 ns  1.084 to 1.424 ns
CORE_CLK skew                          0.645 ns           0.340 ns
receive capture flop insertion         0.794 to 0.823 ns  0.296 to 0.302 ns
=====================================  =================  =================

Both corners passed the 3.5 ns insertion and 0.7 ns skew limits, with
0.031 ns and 0.055 ns to spare at the slow corner.

Its global route (global-route parasitics, no repair) missed setup by
0.709 ns. The worst path ran from ``core_rst_n`` to the reset bypass of
receive FIFO A and carried a 1.29 ns delay cell at the port, put there by
the shift-mode hold repair for the removal check at ``u_core_reset_sync``
(0.77 ns short before repair). Every functional path of the reset shared
that cell. Commit 286696b gives each violating endpoint of an asynchronous
input its own delay cell instead (7 endpoints), and repairs the functional
mode once more afterwards with those cells kept (``cts_final.tcl``). On
run 12's trees this took the functional TNS from -0.388 to -0.217 ns on
placement parasitics, and the reset paths to +0.48 ns and more at global
route (run 16).

Run 16 (commit c51b56a) on run 14's placement:

==============================  ============  ============
Figure                          Slow          Fast
==============================  ============  ============
setup WNS after the trees       +0.008 ns     +0.611 ns
hold WNS after the trees        +0.404 ns     +0.100 ns
hold WNS, shift mode            +0.327 ns     +0.097 ns
setup WNS, global route         -0.682 ns     +0.613 ns
setup TNS, global route         -29.95 ns     ..
hold WNS, global route          -0.128 ns     -0.109 ns
==============================  ============  ============

Stage times: clock trees 377 s, shift repair 153 s, final repair 200 s,
global route with pin access and antenna repair 1,357 s. Global routing
itself took 4 minutes and ended with no overflow at 33.5% usage.

4 Antennas on the guides
========================

In run 12's tree, five rounds of ``repair_antennas`` on the guides, with one
overflowed gcell edge, took 1,818 violating nets to 15 in 334 s on 4 threads,
with 684 jumpers and 7,487 diodes. Commit c51b56a repairs on the guides
when at most 10 gcell edges overflow. In run 16 the repair took 1,731
violations to 5 nets.

5 Detailed routing
==================

Run 16 went on into detailed routing (``make route``, 8 threads, started at
a global route with no overflow). The router's counts by iteration:

=========  ==========  ==============
Iteration  Violations  Time
=========  ==========  ==============
0          59,374      17.6 min
1          24,397      15.2 min
2          21,995      about 14 min
3          2,464       about 10 min
4          332         under 5 min
5          10          under 1 min
6          0           under 1 min
=========  ==========  ==============

The first three iterations behaved as run 09's did (63,682, 25,251 and
23,308), mostly met1 shorts and spacing spread over the whole logic area
rather than at the macros: 9,415 met1 shorts and 6,096 met1 spacing
markers in iteration 1, most of them on the two middle met1 tracks of a row
where the cells' pins are reached. Iteration 3 is where the router's
schedule widens its rip-up, and the count fell by a factor of nine there.
Run 09 was stopped after iteration 2, one iteration too early to show this;
its global-route overflow of 276 was not what held it.

After the first detailed route, ``check_antennas`` found 127 nets (146
pins) still over the ratio. The first antenna round put in 529 diodes, and
the detailed router took the new violations from 8,980 to 0 in nine
iterations; the second round put in 18 diodes for the 4 nets left, and the
router went from 589 to 0 in four. Both rounds rerun the router's pin
access (about 10 minutes each). The stage ended with no router violation
and no antenna violation after 7,763 s (2 h 9 min) on 8 threads, at 10.3
GB.

6 What is open
==============

* Global-route timing of run 16 misses setup by 0.682 ns (TNS -29.95 ns),
  in the sync-source manager's freshness flags (``u_manager/fresh``) and
  its measurement registers, and hold by 0.128 ns in the sample output's
  queue. Repair on global-route parasitics stays off (run 09), so these
  wait for extracted parasitics after detailed routing.
* A hold delay cell on ``cmd_data[14]`` in run 16a (the same flow before
  ``cts_final.tcl``) cost its command path 1.31 ns at the slow corner: the
  port buffer gives the port net a single load, so the resizer's hold
  delay lands ahead of every path from that port.
