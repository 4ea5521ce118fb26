# Tektite-SLSS

Tektite-SLSS is the sidelink synchronization and S-SSB detector of an NR V2X
modem: one flat sky130hd block (level `slss`, top module `slss_top`) with a
76.8 MHz core clock, two DDR receive ports from the RF transceiver, six SRAM
macros and a correlator bank that tests every timing lag for both S-PSS
sequences on both antennas under four Doppler hypotheses. It resolves the 672
sidelink IDs from the S-SSS, ranks GNSS, base-station and peer sources, tracks
up to 64 peers and streams corrected S-SSB samples to the PSBCH demodulator.

![Layout of run 41, cells coloured by unit, without fill](runs/slss_run41_final_small.png)

## Status

**Release 1.2 is commit 0517470** and stays the signed-off release until a
release build of the head passes. Run 35 built a fresh clone of that commit
with an empty build folder and an empty HOME at the pinned thread counts,
and `make signoff SIGNOFF_ARGS=--release` on that build ended `SIGNOFF PASS
slss: 31 passed; not applicable: frozen, levels, faults`
(`runs/35_release_1_2.rst`).

The head repairs four faults of release 1.2 (design review R33 to R36). A
detection pending while both antennas left was reported at a wrong index,
the S-SSS detector was armed at the DETECT rather than when its window was
written, the pairing table raised the starting utilization to 47.44%, and
the leaner table then read a reported pair's fields one edge after a new
candidate could take its entry. The bench runs `leave` and `ssstime` and
the takeover part of the `pairing` run failed before the repairs and pass
after them. The synthesized block is 2,590,172 µm², 46.79% of the frozen
L, inside the floorplan check's band of 46% to 47%.

The testbench compares every SSS report of the `sss` and `ssstime` runs
with a bit-exact model of the S-SSS detector, and STATUS bits 15:8 with the
number of tracked peers (`tb/test_plan.rst`, section 5).

The first two ECO rounds trim the CORE_CLK balance on the routed tree. A
subtree whose latest register lies more than 0.66 ns after the tree's
earliest gives up its balance delay cells, as far as none of its registers
comes earlier than the earliest. Run 41 laid out the head this way
(`runs/41_balance_trim_layout.rst`), and `signoff run signoff/slss.toml
--record` on its build passed every check in both modes at every corner
but `rebuilt`, which compared run 39's committed views. `runs/signoff.csv`
is run 41's record.

Placement and the tree stage mirror cells in a session of their own
(design review R37). Run in the session of the threaded repairs,
`optimize_mirroring` gave different databases from one global placement,
so a fresh clone of the head did not reproduce run 41's views, and no
mirroring that depends on the database alone gives run 41's placement.
Run 42 is the layout of the head with this change, `make signoff` of a
fresh clone of commit 6dc8f08 with an empty build folder and an empty
HOME at the pinned thread counts (`runs/42_mirroring_sessions_layout.rst`).
Its placement, trees and global route equal those of a second build from
the same global placement byte for byte. Its routed database reads -0.379 ns at ss
before the ECO, and the second ECO round +0.039 ns with CORE_CLK at 2.850
to 3.474 ns derated, in the flow's own timing.

The head is not yet signed off. The committed views are run 41's, which
the head no longer builds (`signoff/pending`, `views_rebuild`). Run 42 was
stopped before its views, own checks and sign-off. Its views are to be
committed and recorded, and the release build, `make signoff
SIGNOFF_ARGS=--release` of a fresh clone of the head, is to follow. The
figures below are run 41's.

The table gives the targets against run 41 and against release 1.2.

| Target | Limit | Measured, run 41 | Release 1.2, run 35 | Source |
|---|---|---|---|---|
| Throughput (lag_cycles) | at most 20 | 17 | 17 | sign-off `bench` |
| Synthesized cells | at most 201,300 | 103,332 | 107,476 | sign-off `size` |
| Starting utilization of the L | 46% | 46.79% on the frozen outline | **47.44%** | floorplan check |
| Setup, every mode and corner | 0 | +0.043 ns (`func` at ss) | +0.024 ns | sign-off `slack` |
| Hold, every mode and corner | 0 | +0.071 ns (`shift` at ff) | +0.100 ns | sign-off `slack` |
| Slew, clock pins at tt | 150 ps | 133.70 ps | within | sign-off `clocks` |
| Power, workload at tt | estimate | 194.2 mW | 192.5 mW | sign-off `power` |
| Static IR drop | 3% | 0.043% | 0.043% | sign-off `ir` |
| DRC, LVS, antenna, grid, routing | clean | pass | pass | sign-off |
| CORE_CLK insertion, skew, derated at ss | 3.5 ns, 0.7 ns | 2.849 to 3.475 ns, skew 0.626 ns (2.713 to 3.310 ns without the derate) | **3.180 to 3.706 ns**, skew 0.526 ns | own clock check |
| RXCLK insertion, derated at ss | 3 ns | 0.760 to 0.801 ns | 0.746 to 0.795 ns | own clock check |
| Receive capture margins, lane spread | 0, 0.4 ns | setup 0.522 ns, hold 0.745 ns, spread at most 0.045 ns | setup 0.518 ns, hold 0.760 ns, spread at most 0.035 ns | own lane check |
| CI time | 20 minutes | **1,361 s** at the landing of commit fb8eab3; 1,727 s in a rehearsal of commit 6dc8f08 beside a detailed routing run | 826 s at the landing of commit 05f4a2b | CI |

Figures at the slow corner rest on the SRAMs' typical-only views and are
estimates on the SRAM paths. Misses are in bold.

## Building and testing

The project needs the installed sign-off command `signoff` (version 1.6 or
later), Yosys with its built-in `read_slang`, OpenROAD, Verilator, Icarus
Verilog, the sky130A PDK with its SRAM macros (`$PDK_ROOT`) and the OpenROAD
flow scripts' sky130hd platform files (`$FLOW_HOME`), which the flow reads in
place. Only `SIGNOFF PASS` from `signoff` counts as signed off.

The test command, which CI runs, is

    bash .ci/run

It regenerates the model's tables and checks them against the committed
ones, passes the Liberty order case (`tests/cases/timing_order.tcl`)
through the views' sorting, runs the spare check on its small layouts
(`tests/cases/spare_cases.tcl`) and the clock layer hold on its own
(`tests/cases/clock_layers_case.tcl`), and then runs the function checks beside
the flow. One lane runs
`signoff run signoff/slss.toml --only lock,design,bench,coverage,mutants
-j 6`. The other takes the flow through placement (`make place`), and then
runs three steps side by side on the placed database: `signoff run
signoff/slss.toml --early -j 6`, `scripts/check_floorplan.py`, which holds
the floorplan and scan chains to their targets, and `signoff run
signoff/slss.toml --only bench,placement,goals -j 2 -D
layout=build/slss/place/slss_place.odb`, which judges the goals, since the
die area is measured by the placement check. The flow places on 8 threads
(`place_threads` in `flow/config.tcl`), so the function checks get 6 cores
and the lanes fit in the 15. Each step writes its own log to `build/ci/`,
which is printed when the step ends, and any failed step fails the run.
Rehearsals from a clean clone with an empty HOME passed all six steps of
that time:
commit 7b328b8 in 1,386 s (23 minutes) on a machine shared with a back-end
run, commit 0be4aa1 in 1,723 s (29 minutes) with two sign-off runs beside
its first minutes, and commit 857ceba, whose placement stage repairs more,
in 2,212 s (37 minutes), all on a slower machine. CI itself, on the landing
of commit 31cf3c3 on the present machine, passed in 1,257 s (21 minutes),
against the 20 minutes aimed at. On the landing of commit 05f4a2b (twelve
bench runs, the repaired RTL, nine steps) CI passed in 826 s, within the
target, and a rehearsal of commit 8481197 from a clean clone with an empty
HOME passed all nine steps in 818 s. A rehearsal of commit 6dc8f08, whose
placement stage mirrors in a session of its own, passed all nine steps in
1,727 s beside a detailed routing run on 12 threads.

The project's own checks beyond CI (scan shift through every chain, a
four-state reset simulation, the per-lane receive report, clock insertion
and skew, the SRAM paths' margin over the SRAM derate, the Liberty models
read back against the block, the spare cell groups of the final database,
utilization over the L) are described in
`scripts/README.rst`, with the broken input that each was seen to fail on.
`make check-clock-nets` reports the CORE_CLK tree's long nets, their
layers and their estimated against extracted delay, with no bar. Where `signoff` cannot
serve an item, a pending row starting with `tool:` would say so; there is
none at present.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make global_route`, `make route`, `make eco_edit` and `make eco` (the
first ECO round, on the routed database), `make eco2_edit`, `make eco2`,
`make eco3_edit` and `make eco3` (the second and third rounds, each on the
one before's result), `make finish` (from the third round's database, or
with `FINISH_FROM=eco2`, `eco` or `route` from an earlier one) and
`make views` (checkpoints under
`build/slss/<stage>/`, each stage rerun when the content of its inputs,
the tools' executables and libraries or the kit files that it reads
changes), `make tables` (reference model), and `make signoff`, which builds
to GDS and the hand-off views, runs `signoff run signoff/slss.toml` in both
modes at every corner and then the own checks (`make checks`). A release is
`make signoff SIGNOFF_ARGS=--release` of a fresh clone of its commit with
an empty build folder. The views committed at that commit must equal the
ones that the build writes, so they come from an earlier build of the same
stage inputs, and the release bars compare the figures with
`runs/signoff.csv`, which `signoff run signoff/slss.toml --record` writes
in a run of its own.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, its test plan, SRAM simulation models |
| `model/` | reference model, generator of the table packages and waveforms |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make rules |
| `scripts/` | the project's own checks (floorplan, scan, four-state, clocks, lanes) |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | waveforms and deliberately broken inputs written here |
| `handoff/` | hand-off views read as text: LEF, Liberty, SDC, pin order, per-lane capture table |
