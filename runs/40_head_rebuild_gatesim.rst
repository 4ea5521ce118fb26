..
   ===========================================================================
   40_head_rebuild_gatesim.rst
   Run 40: rebuild of the head's layout, gate-level bench
   ===========================================================================

###########################################################
Run 40: Rebuild of the Head's Layout, Gate-Level Bench
###########################################################

1 Purpose
=========

The head adds two checks to the testbench and changes no RTL, flow or
constraint. The gate-level check of the sign-off runs the bench on the
synthesized and final netlists, so the new bench needs a layout of the
head's RTL. Run 40 is ``make finish`` and ``make views`` of a fresh clone of
commit 4692b7c, whose stage inputs equal those of run 39 (commit 2418553),
with an empty build folder and an empty HOME at the pinned thread counts.
It started at 18:09, routing ended at about 20:40 after 6,509 s, and the
views were written at 22:39.

2 Layout
========

The table gives the flow's own timing summaries at ss after each stage,
and the CORE_CLK insertion that each ECO session read, derated.

==============================  ===========  ===========  ==================
Database                        Run 39       Run 40       CORE_CLK, run 40
==============================  ===========  ===========  ==================
clock-tree stage, final repair  +0.001 ns    +0.001 ns    ..
global route, after sizing      +0.034 ns    +0.034 ns    ..
routed, before the ECO          -0.379 ns    -0.491 ns    2.851 to 3.587 ns
first round                     -0.116 ns    -0.046 ns    2.849 to 3.587 ns
second round                    +0.038 ns    +0.036 ns    2.849 to 3.588 ns
third round                     +0.042 ns    +0.041 ns    2.849 to 3.588 ns
==============================  ===========  ===========  ==================

Synthesis gave the same 2,590,172 µm², global routing the same two
overflowed edges, and detailed routing the same 6.630 m of wire. The
figures part at the routed database, and the final database holds 193,426
instances against run 39's 193,441.

3 Views
=======

The views of run 40 differ from those committed from run 39.
``signoff run --only rebuilt`` of commit 9d5e074 against this build failed.

.. code-block:: text

   FAIL  rebuilt      2 of 8 items passed, 0 s
     fail handoff/slss_top_ss_100C_1v60.lib: 35 entries differ from build/slss/handoff/slss_top_ss_100C_1v60.lib:
          slss_top/cmd_valid/timing/rise_constraint/values (2.33152 against 2.38561), ...
     fail handoff/slss_top_func.sdc: differs from build/slss/handoff/slss_top_func.sdc
     fail handoff/slss_top_manifest.txt: differs from build/slss/handoff/slss_top_manifest.txt

The LEF and the pin order are equal. The three Liberty models differ in 19
to 35 entries, in constraint values (cmd_valid's setup at ss is 2.332 ns
against 2.386 ns) and by 0.0001 pF in some pin capacitances. The SDCs
differ in the reference register of the port delays, and the GDS, netlist
and SPEF of the manifest in content. A release build of
the head would therefore fail ``rebuilt`` against the committed views. The
cause was not looked for in this job. The last stage whose figures equal
run 39's is global routing, so the difference arises in detailed routing or
later.

4 Gate-level bench
==================

``signoff run --only gatesim`` of commit 9d5e074, whose bench carries the
S-SSS model and the tracked-peer count checks, on this build's synthesized
and final netlists passed 24 of 24 items in 2,222 s with eight jobs. Each of
the twelve runs passed from three random starts and from all ones on both
netlists.

5 Weaknesses
============

* The head's committed views are run 39's and do not equal a rebuild of the
  same stage inputs (section 3). The item is listed in ``signoff/pending``
  as ``views_rebuild``.
* No whole sign-off run was made on this build. Its figures are the flow's
  own, and the release build has not been run.
