..
   ===========================================================================
   31_tree_levels_test_clock.rst
   Run 31: tree levels, derated insertion and the test clock
   ===========================================================================

###########################################################
Run 31: Tree Levels, Derated Insertion and the Test Clock
###########################################################

1 Causes
========

Run 31 is a set of trials on one build of commit 54ecb0a (release 1.2 work,
RTL before the repairs of run 32), made with ``make global_route`` in an
empty build folder on 8 threads, with the trials on 4. It answered three
questions before the repaired RTL was laid out.

* **CORE_CLK insertion on the stated basis.** The clock check now judges
  insertion and skew with the SDC's 5% late derate. Run 30 reached its
  registers in up to 3.418 ns without the derate, about 3.59 ns with it.
* **Tree depth.** On this build the tree stage balanced CORE_CLK at 3.604 to
  3.842 ns (derated, placement estimate), where run 30 had 3.238 to 3.496 ns.
* **Lane hold in shift mode** (design review R28). Run 30 missed by
  0.005 ns on rxa_data[6] at ff.

The tree stage's log gave the cause of the second. The spare groups are
now made in the placement stage, and one region of the L had 17 spoke
groups at the first branch level, one more than a hub may drive, so the
whole tree took a second branch level:

.. code-block:: text

   core_clk height 1: 1490 items, at most 44 spoke groups a hub
   core_clk height 2: 474 items, at most 17 spoke groups a hub
   core_clk height 3: 77 items, at most 4 spoke groups a hub

The lane hold's cause came from its path at ff in shift mode. The tester's
budget for the lane pins counts from the core tree's mean arrival
(1.276 ns), while TEST_CLK reaches the port A mux 2.4 mm from the test_clk
pin through eight signal buffers that the placement's repair put on the
wire along the south and west edges:

.. code-block:: text

   1.276 ^ input external delay (core tree mean)
   1.368   data arrival time (rxa_lane_delay, clkbuf_1)
   1.323 ^ u_rxa_clock_mux/u_mux/X   (after input buffer and 8 wire buffers)
   1.486 ^ rxa_rise_clock/X (clkbuf_4)
   1.493   data required time (hold -0.043, uncertainty 0.050)
  -0.125   slack (VIOLATED)

2 Trials
========

Each tree trial reran the tree stage on the same placement. Figures are
the balanced CORE_CLK arrivals with the SDC's derate at ss, placement
estimate.

===========================================  ===============  =============
Tree trial                                   Balanced (ns)    Branch levels
===========================================  ===============  =============
hubs of 16 spokes (commit 54ecb0a)           3.604 to 3.842   2
hubs of 20 spokes                            3.241 to 3.541   1
hubs of 20, leaves on clkbuf_16              3.236 to 3.541   1
hubs of 32, spoke load 0.18 pF (was 0.30)    3.574 to 3.835   2
hubs of 20, sixteen regions                  3.207 to 3.534   1
===========================================  ===============  =============

The sixteen-region trial was stopped during its last balance pass, and its
figure is that pass's input. Hubs of 20 spokes were kept. With one branch level the latest register
sits behind two trunk stages, a spoke, a clock gate and a leaf, each of
0.45 to 0.77 ns at ss, and the spokes of the two eastern regions reach
1.0 to 1.3 mm. Larger leaves, lighter spokes and more regions did not
lower it. Run 30's routed tree read 0.093 ns later than its tree stage,
so about 3.63 ns is expected after routing, over the 3.5 ns target.

For the lane hold, three larger lane delay cells were timed first on the
tree stage's database (placement estimate, worst lane of each port):

=======================  =================  =================  ===================
Lane delay cell          func setup, ss     func hold, ff      shift hold, ff, A
=======================  =================  =================  ===================
clkbuf_1 (as built)      0.615              0.962              -0.132
clkdlybuf4s15_1          0.407              1.012              -0.081
clkdlybuf4s18_1          0.387              1.022              -0.071
clkdlybuf4s25_1          0.272              1.057              -0.036
=======================  =================  =================  ===================

A delay cell gains little at ff for what it costs at ss, so none was kept.
The fix that was kept takes the eight wire buffers out in the tree stage
and drives both receive muxes from two clkbuf_16 repeaters on the clock
layers, one beside the port buffer and one at the west edge halfway to the
port A mux, kept from repair like the lane cells. On the same database
after the shift-mode repair, the worst lane hold in shift mode at ff was
+0.376 ns on port A and +0.424 ns on port B. The functional margins stayed
(setup 0.612 ns at ss, hold 0.963 ns at ff), and the shift-mode repair put
in 41 hold buffers and 9 endpoint delays.

The first global route of that trial stopped in the antenna repair:

.. code-block:: text

   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net test_clock_repeater_clock

The antenna repair now lifts the mark of these two nets while its diodes
go in. The second trial ended with 0 overflowed edges and 1 antenna
violation after repair, and test_clock_repeater_clock, which had a
violation before the repair, had none after it.

3 Open
======

* The CORE_CLK insertion target with the derate is expected to be missed
  by about 0.1 ns (run 32).
* The trials did not go past global route, and the test clock repeaters
  were first routed in run 32.
