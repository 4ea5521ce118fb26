..
   ===========================================================================
   design_review.rst
   Design review findings and their coverage
   ===========================================================================

##########################
Tektite-SLSS Design Review
##########################

1 Findings
==========

The plan was checked against the requirement before design work, by working
concrete cases through it and recomputing its budgets. Findings R1 to R13
came from that check and R14 onwards are later findings. Each row gives the
failing case, its severity, the fix that the design now follows or the reason
for none, and the test or run that covers it. A row is closed once that test
or run has passed, and open otherwise. The bench runs are those of the Test
Plan, section 2, and are named as in its ``+test`` plusargs.

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 16 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Peer captures were tied to fixed-hypothesis lanes. With 64
       out-of-coverage peers (IDs 336 to 671, all on S-PSS sequence 1), only
       the 8 sequence-1 lanes could capture, so 8 peers were re-measured per
       occasion. A sweep of 64 took 8 occasions (1.28 s), in which a peer at
       500 km/h drifts 2.3 lags, outside the capture window of one lag.
     - high
     - A capture table of 2 x LANES entries, each reading its sequence's
       lanes on both antennas at the expected lag and its neighbours. With
       16 lanes, 32 peers are re-measured per occasion for any mix of
       sequences.
     - bench run ``sync`` (32 tracked peers on sequence 1 in one occasion,
       OCCASION with 32 re-measured and 0 missed)
     - closed
   * - R2
     - A silent receive port stalled the search. With RXCLK_B stopped, the
       window waited 320 cycles for antenna B, A's FIFO overflowed and about
       14 decimated A samples were lost, which left 143 lags untested and
       slipped the index by 3.6 µs.
     - high
     - Decimators never stall. Each antenna has a 4-sample elastic buffer,
       an antenna empty for 60 cycles is dropped at once, and a full FIFO
       drops and flags. An antenna returns only at a start-of-subframe flag,
       which restarts its decimator phase and index. The drop period was
       first 40 cycles. The bench run ``detect`` showed that one input pair
       lost on antenna A then dropped A, because the off-phase flag that
       follows flushes up to two decimator outputs, so it is now three
       sample periods.
     - bench run ``receive`` (RXCLK_B stopped for 1,876 samples, one
       ANT_DROPPED_B, A detects alone) and bench run ``detect`` (one input
       pair lost on A, no ANT_DROPPED; RXCLK_A stopped, one
       ANT_DROPPED_A within 10 samples).
     - closed
   * - R3
     - Receive capture missed setup on scan flops. The setup side keeps
       0.55 ns after uncertainty and sdfxtp needs 0.46 ns (sdfrtn 0.72 ns) at
       the slow corner, so data matched to the clock tree missed by 0.03 to
       0.47 ns with derate.
     - high
     - The capture clock arrives about 0.6 ns after the data at the slow
       corner, with cells of the tree's kind on both paths. Capture registers
       have no reset, and falling-edge capture uses rising-edge scan flops on
       an inverted clock branch.
     - sign-off check ``slack`` on the receive ports at both corners, and the
       margin and skew of each lane from ``scripts/lane_report.tcl``: run 21
       (whole sign-off; every receive capture path meets setup and hold, worst
       lane margins 0.572 ns setup and 0.700 ns hold, spread 0.033 ns)
     - closed
   * - R4
     - The duty-cycle term, applied as rise-to-fall uncertainty, landed on
       the Q-lane port check and gave 1.2 - 0.65 - 1.63 - 0.72 = -1.80 ns at
       the slow corner.
     - high
     - The 1.63 ns term is applied only to register-to-register half-cycle
       paths, on the clock pins of the capturing registers, and not to port
       paths.
     - sign-off checks ``sdc`` and ``slack`` on the receive ports in
       ``func`` at both corners: run 21 (``sdc`` 23 of 23, no receive port
       path among the setup misses)
     - closed
   * - R5
     - The lane's single-cycle path was about eleven levels (mux, XOR, six
       carry-save levels and a 17-bit adder), 12.83 ns against 12.62 ns at the
       slow corner, and 1.8 ns short with the reference select and the window
       fanout in the path.
     - high
     - Each lane registers its antenna row and reference taps, reduces in a
       pipelined carry-save stage and keeps only a 3:2 compressor and an
       adder in the accumulate loop. Slots overlap in the pipeline.
     - the sign-off check ``slack`` in run 21: no lane path misses at the
       slow corner (the 8 setup misses are all on the command port)
     - closed
   * - R6
     - The requirement accepts 14 and 15 lanes, which the plan rejects.
     - high
     - None. A single-row broadcast serves one hypothesis per lane per lag,
       so 14 lanes would need a second broadcast or a row select in each
       lane, about half again the lane's cells. LANES is 16, the lowest value
       the bank supports, and the first synthesis count at 16 lanes corrects
       the planned size.
     - elaboration assertion on LANES in ``slss_correlator_bank``, and
       runs/01 (108,554 cells at 16 lanes). The count fails the sign-off
       check ``size`` (R20).
     - open
   * - R7
     - The throughput figure measured the input rate. With a 13.020 ns core
       period it read 8 x 32.552 / 13.020 = 20.0012 cycles a lag and failed
       the limit of 20, though the bank had 2 cycles of slack.
     - medium
     - CORE_CLK is 13.0208 ns in the SDC and the testbench. The figure is the
       slot sequencer's busy cycles per lag from the bank's counters, and the
       run fails if a lag is skipped.
     - bench run ``workload`` (``FIGURE lag_cycles 17.00``, lags equal to
       samples accepted)
     - closed
   * - R8
     - A ring reader 1,023 samples behind the writer counted as safe, yet the
       next write hit its word, and a port 1 read during a port 0 write of
       the same word is undefined. A command read-back could meet a manager
       write on a peer SRAM.
     - medium
     - Overrun is declared at 1,000 samples, which is 1,024 less the read
       pipeline depth of 4 and one slot of 20, checked when a read is issued.
       A peer read-back returns the entry wholly from before or after an
       update (see R18).
     - bench run ``sss`` (smp_ready held low on the second stream into a
       ring overrun, read-backs of a peer that the manager updates)
     - closed
   * - R9
     - A known peer's peak took the only S-SSS detector of the occasion, and a
       new peer 10 µs later was overwritten before its turn in every
       occasion, so it was never identified.
     - medium
     - A differential statistic that needs no S-PSS DFT. Peaks that match a
       tracked peer do not start the detector (refined by R15), and several
       new peaks are served one per occasion in turn.
     - bench runs ``newpeers`` (a tracked peer and two new peers in one
       subframe, all identified within three occasions) and ``sss``
     - closed
   * - R10
     - The S-SSS detector had nowhere to keep its 126 complex DFT bins (about
       3,000 bits). It was estimated at 3,500 cells, and the 70 µm strip above
       the ring could not hold it.
     - medium
     - A register-file bin store inside the detector, with the detector
       placed north-west of the ring cluster. The detector keeps only the real
       part of each differential bin at 8 bits, 1,008 bits in all. Only the
       ring read registers and the sample output stay in the strip.
     - runs/01 (10,908 cells against 7,000 estimated), and the placed
       floorplan checked by ``scripts/check_floorplan.py``
     - open
   * - R11
     - The drafted cell limit of 76,000 would have let 114,000 cells pass,
       three times the estimate, and sync_pps had no crossing entry.
     - medium
     - The cell limit is 50,700, so the synthesis ceiling (1.5 x) is twice
       the estimate. sync_pps is listed as a crossing in the project's
       sign-off configuration, with a bounded delay.
     - sign-off checks ``size`` and ``crossings`` in run 21: size passes at
       102,847 cells against 201,300 (the locked ``cells`` is now 134,200,
       R20), crossings 11 of 11 with sync_pps listed
     - closed
   * - R12
     - All four SRAM edges carry signal pins, so a macro flush with the core
       edge loses a port's pins.
     - medium
     - No macro is flush with the core edge, and each keeps at least 40 µm to
       it.
     - ``scripts/check_floorplan.py`` on the placed block (keep-outs and
       macro placement): passes on run 21's placement and in the CI
       rehearsal of commit 7b328b8
     - closed
   * - R13
     - The S-SSB spans 132 subcarriers (3.96 MHz) but 3.84 Msps passes 128,
       so PSBCH subcarriers 0, 1, 130 and 131 fold onto 128, 129, 2 and 3.
     - note
     - None, because the sample rate and the ring depth are the
       requirement's. The aliasing is stated for the demodulator's owner.
     - Specification, section 14, and Integration Notes, section 10. No
       test applies.
     - open
   * - R14
     - Readmission could stop both antennas. Antenna B ran alone, and A
       returned at its start-of-subframe flag, 5 core cycles ahead of B's.
       The window then waited for A to hold 3,839, which A never produces,
       while A's sample 0 came too soon for the 40-cycle drop. Both buffers
       filled and no index could be accepted. One input pair lost on a
       running antenna did the same at its next flag.
     - high
     - When the head indices differ, the earlier one passes with the other
       antenna marked absent. A returning antenna's samples are discarded
       until its index equals the next index the window accepts. The drop
       period was then raised from 40 to 60 cycles, because the bench run
       ``detect`` dropped antenna A after one lost input pair (R2).
     - bench run ``detect`` (one input pair lost on A, no loss and no
       ANT_DROPPED) and bench run ``receive`` (each receive reset alone in
       mid-traffic, rejoin at the next flag)
     - closed
   * - R15
     - A tracked peer's sidelink ID was never checked again. A second
       vehicle on the same S-PSS sequence within 2 lags matched the tracked
       peer, so its ID was never resolved. When the first vehicle left, the
       entry lived on under the old ID with the second vehicle's timing and
       frequency, and the manager ranked the wrong source.
     - high
     - Tracked peers join the S-SSS rotation. Each is due SSS_REVISIT
       occasions after its last check and goes ahead of new peaks once
       overdue, which bounds the wait. A check that returns a different ID
       creates a new candidate, and the old entry is removed when its next
       check misses its ID again.
     - bench run ``replace`` (SL ID 17 takes over from tracked SL ID 0 one
       lag away on the same sequence)
     - closed
   * - R16
     - A receive reset asserted just before a core_clk edge changed the FIFO
       read pointer and empty flag at an arbitrary time in the core cycle.
       Decimator, buffer and admission registers could go metastable or
       disagree, including logic shared with the other antenna. Simulation
       and static timing both passed.
     - high
     - In CORE_CLK a receive reset is only a synchronized level, which blocks
       FIFO reads and clears the read side synchronously. The minimum reset
       pulse width in the specification ensures that the level is seen.
     - bench run ``receive`` (each receive reset alone in mid-traffic,
       passed) and the sign-off check ``crossings`` (11 of 11 in run 21)
     - closed
   * - R17
     - Scan capture across clock domains was not checked. In capture, one
       TEST_CLK pulse clocks a FIFO write pointer through the receive tree
       (about 1.2 ns) and its synchronizer through the core tree (up to
       3.5 ns), so new data arrived before the capturing edge. ``func`` cut
       the path as asynchronous and ``shift`` disabled it with scan_en high.
     - high
     - The shift constraints keep test_mode at 1 and leave scan_en free, so
       that capture paths across domains are timed on TEST_CLK and repaired
       for hold.
     - sign-off check ``slack`` in ``shift`` at the fast corner: passed in
       run 18 (sign-off of the timing checks on the ECO's final database,
       worst hold +0.050 ns, setup +10.50 ns); in runs 16 and 17 the only
       shift misses were scan hops inside one domain
     - closed
   * - R18
     - A peer read-back that had read words 0 to 3 waited while the manager
       updated the entry, then returned the new words 4 to 7, mixing old
       timing with new frequency.
     - medium
     - A read-back that has begun copies all eight words into a buffer before
       the manager may write that entry, whatever rpt_ready does.
     - bench run ``sss`` (read-backs of a tracked peer while the manager
       updates it, none mixing two versions)
     - closed
   * - R19
     - With the plan's S-SSS time of about 145 µs, the result of a new peak
       arrives about 959 samples after the first S-PSS sample (402 + 145 µs x
       3.84 Msps), but the S-SSB's first sample is overwritten after 876
       (1,024 - 148), so a transfer started by the result would abort at
       once. Antenna B's words, sent after all 1,920 of A's, would be lost
       entirely.
     - high
     - The S-SSS result must arrive within 450 samples (117 µs) of the end
       of the S-SSS symbol. The detector as built shares the products of
       bins m and -m and returns its result about 7,150 cycles (93 µs) after
       the symbol ends. Each sample is sent as A's word and then B's,
       following the writer.
     - bench runs ``sss`` (whole streams with the S-PSS 148 samples into
       each antenna) and ``workload`` (S-SSS result and its whole stream)
     - closed
   * - R20
     - The first synthesis at LANES = 16 gave 108,554 cells (runs/01). That
       is 2.9 times the requirement's estimate of 38,000 cells and 43% above
       the synthesis ceiling of 1.5 x 50,700 = 76,050 cells. The estimate
       left out most of the storage (capture entries, the third half-band
       stage at 16 bits, the manager's buffers and queues).
     - high
     - None yet. Mapping for area gave 106,280 cells, so the mapping is not
       the cause. The half-band stages and the derotators' sine tables are
       the largest candidates for rework.
     - sign-off check ``size``: passes in run 21 (102,847 cells against
       1.5 x 134,200 = 201,300), since the locked limits correct the planned
       size to the frozen RTL's 100,650 cells
     - closed
   * - R21
     - After the freeze, run 19's worst setup path at the slow corner ran from
       the south input sync_bs_valid, after its 7.0 ns input delay, through
       the source selection to ``u_manager/u_reference/sync_report_valid``:
       -0.445 ns in sign-off's timing of the routed block, about 5 ns of
       logic inside the block.
     - high
     - sync_bs_valid passes a register at the port before it qualifies the
       base station's presence in the selection (commit a9c9b8f), so the
       selection follows a change of the level one core cycle later; the
       strobe's qualification and its stamp still use the port. One cycle on
       a source whose timeout counts milliseconds changes no outcome.
     - bench run ``sync`` (every presence and selection case, passed on the
       new RTL), coverage and mutants again, and the sign-off check
       ``slack`` in run 21 (the path no longer among the misses)
     - closed
   * - R22
     - Spare flops are sdfrtp cells like the chains' own. A stitcher or a
       scan check that takes every scan flop for a chain member would stitch
       them into the chains or fail the chain cover on them, and a
       functional flop given the spare prefix would drop out of the chains
       unseen.
     - high
     - The stitcher leaves out the prefix ``spare_`` and prints the count.
       The floorplan check and the scan shift simulation count spare flops
       apart, and fail on a spare flop that drives a net or that a chain
       reaches.
     - cases ``floorplan_spares.tcl``, ``bad_spare_chain_netlist.v`` and
       ``bad_spare_functional_netlist.v`` (tests/cases/README.rst), and
       ``make check-scan`` on run 30's final database (8 chains of 3,043
       flops, 232 spare flops on no chain)
     - closed
   * - R23
     - Decap cells placed after routing could break npc.2 beside an and2_0
       or a conb_1, and decaps placed earlier would take the sites that the
       ECO rounds need for their buffers.
     - medium
     - Decaps go in at the finish stage, after the second ECO round. Every
       free site that abuts an and2_0 or a conb_1 first gets a fill_1.
     - the kit's front-end rules on a trial of the placed database (117
       npc.2 markers with a fill_1 on one side only, none with both), and
       sign-off's ``drc`` on run 30's GDS
     - closed
   * - R24
     - A delivered file that differs from build to build (the GDS's
       library and structure dates, the SPEF's ``*DATE`` line) would make
       the manifest differ, and ``rebuilt`` compares it exactly.
     - medium
     - The GDS is saved without timestamps and each SPEF's ``*DATE`` is set
       to the epoch before they are hashed. A file that still cannot repeat
       would be named in the manifest without size or hash.
     - ``rebuilt`` under ``--release`` in run 35, whose committed views
       and manifest came from another build of the same stage inputs
     - closed
   * - R25
     - A pending row with a sign-off check's key would fail the release
       run, since ``--release`` allows nothing open.
     - medium
     - Only rows of the project's own targets, with keys without a colon
       (``core_clock_tree``), stand at release, and every sign-off check must pass.
     - run 35, ``make signoff`` with ``--release`` of a fresh clone,
       with ``core_clock_tree`` and ``utilization_start`` listed
     - closed
   * - R26
     - Spares marked to keep them from repair before their supplies are
       connected would keep unconnected supply pins, because
       ``global_connect`` passes over a marked cell (run 24 had 192 such
       pins).
     - high
     - The spares' supplies are connected as soon as they are made, before
       they are marked. The finish stage clears every mark before its
       ``global_connect``.
     - sign-off's ``grid`` check on run 30 (every supply pin on a supply
       net)
     - closed
   * - R27
     - Spare groups made before the placement stage's SRAM read buffers
       and repairs leave those cells out of reach. Run 30's final database
       had 84 read buffers beside the peer SRAMs beyond 150 µm of every
       group.
     - medium
     - The groups are made in the placement stage after the read buffers.
       A cover pass after the placement repair and after each ECO round
       gives groups to the cells that the repairs add.
     - ``make check-spares`` on run 35's final database (301 groups, no
       cell beyond 139.6 µm)
     - closed
   * - R28
     - The hold of port A's lanes in ``shift`` at the fast corner has only
       a few picoseconds, because TEST_CLK's port budget counts from the
       CORE_CLK tree's arrival and the lanes are built for the functional
       capture window. A small move of the tree breaks it: run 30 missed
       by 0.005 ns on rxa_data[6], where release 1.1 had +0.008 ns.
     - medium
     - TEST_CLK reaches both receive muxes through two clkbuf_16
       repeaters on the clock layers, kept from repair, in place of the
       signal buffers that placement had put on its wire.
     - sign-off check ``slack`` (``hold/shift/ff_n40C_1v95``) in run 35,
       +0.100 ns
     - closed
   * - R29
     - A detection is matched to the S-SSS target by its subframe. An S-SSB
       in the last samples of the period completes its detection after the
       rollover has fetched the next target, so it would carry the previous
       period's subframe and never arm the detector, and such a tracked
       peer would turn overdue and block every other target.
     - high
     - The target is compared by its position within the period, in the
       current period and the one before (specification, section 5.3).
     - bench run ``periodend`` (an overdue tracked peer at index 3,698 and
       a new peer at 669), which failed on the RTL before the change
     - closed
   * - R30
     - A lag one symbol before an S-SSB that passes the symbol condition
       could take the first S-PSS symbol as its partner, so the S-SSB
       would be reported 137 samples early and its own pair lost, and at a
       low THRESHOLD the candidates between the two symbols could evict the
       first one.
     - high
     - Every candidate stays a possible first symbol, a pair is reported
       138 lags after its second symbol unless that symbol forms a
       stronger pair, and a new candidate replaces the one with the least
       margin. The lowest THRESHOLD is stated (specification, section 4.4).
     - bench run ``pairing`` (an S-PSS copy at half amplitude in symbol 0,
       THRESHOLD 16, 18 and 24), which failed on the RTL before the change
     - closed
   * - R31
     - A merge that adds the timing error to the fraction, while the
       capture is taken at the integer index, integrates the error, so the
       position of a peer that stands still never settles.
     - high
     - The merge sets the fraction to the error measured from the integer
       index (interface document, section 6.2).
     - the settling check of bench run ``sss`` (a peer 0.5 lag late), which
       failed on the RTL before the change; the same check in run
       ``newpeers`` (0.375 lag) passed on it too, so it does not catch the
       fault alone
     - closed
   * - R32
     - Smaller rule breaks at the ports: a truncating window shift, bit 31
       of word 7 cleared for a capture that is not merged, and the classes
       of SL IDs 336 and 337 swapped against 3GPP TS 38.331, section
       5.8.6.2.
     - medium
     - The window rounds, an unmerged result keeps bit 31, and ID 337 out
       of coverage joins ID 0 out of coverage.
     - bench run ``window``, which failed on the RTL before the change
     - closed
   * - R33
     - A pair is reported 138 lags after its second symbol, and its
       position was formed from the tag of the lag judged at the report
       less 275 + gap lags. Where both antennas leave while a pair is
       pending, no lag is made until they return at a later subframe flag,
       so the S-SSB is reported with its own subframe and an index near
       the end of it, and an untracked candidate is made where nothing
       lies. A skipped index moves the position by one in the same way.
     - high
     - Each table entry keeps the subframe and index of its own lag and,
       for a pair, those of its first symbol, and the detection reports
       the first symbol's (specification, section 4.4).
     - bench run ``leave`` (both antennas leave by receive resets and by
       CONTROL while a pair is pending, and one input pair is lost before
       a flag), which failed on the RTL before the change
     - closed
   * - R34
     - The S-SSS detector was armed at the DETECT, which now comes 138
       lags after the second S-PSS symbol, with the writer near first +
       408, after the detector's window has been written. The detector
       started about 96 cycles later than its window allows, and the
       demodulator's allowance after the first smp_valid shrank by as
       much.
     - medium
     - The peak detector announces a pair when it forms, and the manager
       arms the detector from that, so it starts once its window is
       written (specification, section 5.1).
     - bench run ``ssstime`` (the SSS report at most 7,190 cycles after
       the writer passes first + 401), which failed on the RTL before the
       change (7,224 to 7,232 cycles) and passes after it (7,128 to 7,148)
     - closed
   * - R35
     - The pairing table of R30 added 45,923 µm² of synthesized area, so
       the starting utilization of the frozen outline rose to 47.44%,
       above the floorplan check's band of 46% to 47%.
     - medium
     - The table's fields, the lag store and history, the candidates and
       the detection registers are written through clock gates rather
       than enable multiplexers, a hit writes its entry at once, the
       table is read by one-hot selects, and the pair condition and
       victim search keep fewer pipeline registers. The detection's lag
       and frequency product, which only the S-SSS arming used, are no
       longer kept with each pair.
     - synthesis (2,590,103 µm², 46.79% of the L) and the floorplan
       check of CI
     - closed
   * - R36
     - The R35 table writes a hit's entry at the edge that ends the hit's
       cycle, and the detection registers read a reported pair one edge
       later. With the table full, a new candidate in the lag of the report
       can take the reporting entry as the one with the least margin, so
       the DETECT carried the new entry's sequence, power and first-symbol
       fields, which name the faded second S-PSS symbol of the S-SSB, and
       an untracked candidate was made there.
     - high
     - The detection registers load in the cycle of the report, selected
       by the registered retire select (specification, section 4.4). The
       other readers of the table across a hit's write read in the hit's
       cycle or latch at it.
     - takeover part of bench run ``pairing`` (A's DETECT at its own index
       with P1 + P2), which failed on the RTL before the change
     - closed
   * - R37
     - A build of the same commit gave another layout and other views
       than the build before it. optimize_mirroring, run at placement and
       at the tree stage in the session of the threaded repairs, depends
       on the state that they leave: from one global placement, four
       placement stages gave three different databases.
     - high
     - Each stage legalizes and writes its database, and a session of
       its own reads it and mirrors (``flow/place_final.tcl``,
       ``flow/cts_mirror.tcl``). That session gave the same database in
       each of sixteen trials at placement.
     - ``rebuilt`` under ``--release`` of a fresh clone, against views
       committed from an earlier build of the same commit
     - open

2 Verification status
=====================

The rows above rest on the sign-off checks of function and on the first
synthesis. Their results are listed below.

===============  =============================================  ============
Check            Result                                         Status
===============  =============================================  ============
``bench``        18 of 18 items, ``lag_cycles`` 17              pass
``coverage``     97.94% of lines, 95.63% of branches (bar 90%)  pass
``mutants``      29 of 30 caught over all modules (bar 85%),    pass
                 20 of 20 in control logic (bar 70%)
``size``         103,332 cells against 201,300                  pass
``rtl``          7 of 7 items                                   pass
``crossings``    11 of 11 items                                 pass
``structure``    6 of 6 items                                   pass
``equiv``        6 of 6 items, final against synthesized        pass
``gatesim``      24 of 24 items                                 pass
``slack``        setup +0.043 ns (ss), hold +0.071 ns (shift,   pass
                 ff)
``clocks``       133.70 ps of clock pin slew at tt (150 ps)     pass
``electrical``   every item, ``port_buffers`` clean             pass
other checks     DRC, LVS, antenna, IR, power and the rest,     pass
                 in both modes at every corner
own checks       scan, reset, lanes, SRAM margin, spares        pass
own Liberty      every difference within 0.003 ns               pass
own clock check  CORE_CLK 3.475 ns derated at ss (3.5 ns),       pass
                 skew 0.626 ns (0.7 ns)
===============  =============================================  ============

A passed bench run closes a row only as far as its checks reach. The
figures above are those of run 41, a layout of the head's RTL with the
balance trim, before R37, and of its sign-off run with the present testbench
(``runs/41_balance_trim_layout.rst``). The own Liberty check was run on
run 41's own models. The one mutant that survives is the reset of FIFO A's
running-flag synchronizer, which makes no difference at the ports because
every register that reads the flag is held in reset with it
(tb/test_plan.rst). ``signoff/pending`` lists ``views_rebuild``: the
committed views are run 41's, which the head no longer builds since R37.
