# Tektite-SLSS

Tektite-SLSS is the sidelink synchronization and S-SSB detector of an NR V2X
modem: one flat sky130hd block (level `slss`, top module `slss_top`) with a
76.8 MHz core clock, two DDR receive ports from the RF transceiver, six SRAM
macros and a correlator bank that tests every timing lag for both S-PSS
sequences on both antennas under four Doppler hypotheses. It resolves the 672
sidelink IDs from the S-SSS, ranks GNSS, base-station and peer sources, tracks
up to 64 peers and streams corrected S-SSB samples to the PSBCH demodulator.

![Layout of run 29, cells coloured by unit, without fill](runs/slss_final_small.png)

**Release 1.1 is signed off**: `signoff run signoff/slss.toml --release`
on commit 6317235, over the build of run 29, ended `SIGNOFF PASS slss: 31 passed; not applicable: frozen, levels,
faults`
(`runs/29_trunk_tree_release_1_1.rst`, section 5). Run 29 is one
`make signoff SIGNOFF_ARGS=--record` of a fresh clone of commit 83271c7
with an empty build folder, from synthesis to the own checks, at the
pinned thread counts. It ended `SIGNOFF FAIL` on `rebuilt` alone, because
the committed views were still release 1.0's. Its rebuilt views and
`runs/signoff.csv` were then committed (commits 9d5fc7f onwards change no
input of any stage: views, records, documents and the CI script), and the
release run read the same build with no stage rerun. Every slack,
electrical, clock, DRC, LVS, IR and function check passes in both modes at
every corner (worst setup +0.055 ns at ss, worst hold +0.008 ns in `shift`
at ff). The own checks pass at both corners, CORE_CLK insertion included:
3.000 to 3.416 ns at ss without derates, skew 0.416 ns. Not met: the CI
time, 21 minutes against 20 (`ci_time` in `signoff/pending`).

Release 1.1 changes, since release 1.0:

* The CORE_CLK tree's top is a structure for the L (specification, section
  10.5). The mux drives eight trunks, each to the hub of one region of the
  registers with clkbuf_16 repeaters at an even pitch of at most 1,500 µm,
  and each hub drives up to 16 spokes. Release 1.0's star of 47 spokes
  from one row beside the mux had loaded the mux with every spoke and
  reached 2.8 mm in one wire, whose slew needed a repeater after routing,
  and its latest register came to 3.609 ns. The clock wire estimate now
  takes the resistance of the extracted clock nets (0.35 Ω a micron, was
  0.116), and no tree net is longer than 1,570 µm routed.
* The hand-off Liberty is written with each pin's timing groups in a
  canonical order, so a clean build gives byte-identical views.
* The ECO's insertion line reads up-to-date arrivals, and a repeater that
  the ECO puts on a tree net takes the balance delay cells below it down
  by what it adds. Run 29's ECO put no repeater on the tree.
* The SRAM derate's basis is stated, and `make check-sram` holds each SRAM
  group's margin to 1.25 late and 0.80 early.
* A picture of the CORE_CLK tree is built with the clock-tree and finish
  stages (`runs/slss_final_clock_tree.png`).

Release 1.0 (commit ba000bf) was signed off over run 28's build, which was
made in a clone at commit a3f65d7 and moved forward to e242f16, each commit
changing only the inputs of later stages. A clean build of its last
commit, 747f27a, does not reproduce that sign-off. Its `make signoff`
from a fresh clone ended `SIGNOFF FAIL` on `rebuilt` alone, because the tt
and ff Liberty views differed from the committed ones in the order of a
pin's timing groups, and every other check gave run 28's figures. So the
placement and routing did repeat, and what did not was the Liberty
writer's order. The earlier statement that placement at 8 threads is not
exactly repeatable is not what that rebuild showed. Run 26 once saw two
placements of one commit differ in five cells' orientation, but the
placements of release 1.0's build, of run 29's trials and of run 29's
release build are byte-identical.

The table below gives each target against the release run's figure.
Figures at the slow corner rest on the SRAMs' typical-only timing views,
which serve every corner with a 10% derate, so the SRAM paths, the SRAM
clock pins and the power and IR drop in them are estimates. Insertion
figures are given without derates, as the hand-off Liberty gives them to
the chip.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput (lag_cycles) | at most 20 | 17 | sign-off `bench` and `goals`, run 29, 83271c7 |
| Bench runs, coverage | all pass; 90% lines and branches | 15 of 15 items; 97.66% lines, 95.60% branches | sign-off `bench`, `coverage`, run 29, 83271c7 |
| Mutants | 85% of 30 and 70% of 20 caught | 29 of 30 (96.7%) and 20 of 20; one survivor argued (FIFO A running-flag reset) | sign-off `mutants`, run 29, 83271c7 |
| Gate-level simulation | synthesized and final netlists | 18 of 18 | sign-off `gatesim`, run 29, 83271c7 |
| Synthesized cells | at most 201,300 (1.5 x 134,200) | 102,847 | sign-off `size`, run 29, 83271c7 |
| RTL and netlists | proved or simulated equal | `rtl` 7 of 7, `equiv` 6 of 6 | sign-off, run 29, 83271c7 |
| Die area | at most 6,863,200 µm² | 6,863,167 µm² on the frozen outline | sign-off `goals`, run 29, 83271c7 |
| Utilization over the L | 46% at the start | 46.00% at the start, 55.06% final | own check, run 29, 83271c7 |
| Setup, routed, every mode and corner | 0 | passes; worst +0.055 ns at ss in `func` (inside the S-SSS detector's sample shift) | sign-off `slack`, run 29, 83271c7 |
| Hold, recovery and removal, every mode and corner | 0 | passes; worst hold +0.008 ns in `shift` at ff (rxa_data[6] to its capture flop), +0.100 ns in `func` at ff; worst recovery +0.286 ns (`func`, ss), removal +0.153 ns (`shift`, ff) | sign-off `slack`, run 29, 83271c7 |
| Slew and capacitance | Liberty's and the SDC's | passes in both modes at every corner (worst slew 0.884 ns at ss, at a ring SRAM address pin) | sign-off `electrical`, run 29, 83271c7 |
| Antenna | no net over | passes | sign-off `antenna`, run 29, 83271c7 |
| Clock-pin slew, port-register skew | 150 ps at tt; 0.5 ns of the mean | passes (10 of 10 items; 139 ps, 0.152 ns) | sign-off `clocks`, run 29, 83271c7 |
| CORE_CLK insertion and skew | 3.5 ns, 0.7 ns | 3.000 to 3.416 ns, skew 0.416 ns slow; 1.053 to 1.255 ns, skew 0.202 ns fast (with the SDC's derate, 3.150 to 3.587 ns slow) | own check, run 29, 83271c7 |
| Receive capture, worst margin at both corners | 0 | setup 0.525 ns, hold 0.748 ns (slow) | own check, run 29, 83271c7 |
| Per-lane skew spread | at most 0.4 ns | 0.037 ns slow, 0.012 ns fast | own check, run 29, 83271c7 |
| RXCLK insertion, port to capture flops | at most 3 ns | 0.709 to 0.759 ns slow, 0.246 to 0.262 ns fast (with the SDC's derate, as the lane report gives it, 0.745 to 0.797 ns slow) | own check, run 29, 83271c7 |
| SRAM paths over the SRAM derate | 1.25 late, 0.80 early | passes; least the peer reads, which fail at a late derate of 6.15 | own check, run 29, 83271c7 |
| Hand-off Liberty against the block | model no more than 10 ps better | passes at ss, tt and ff (output hold within 20 ps: 10 ps) | own check, run 29, 83271c7 |
| Power, workload at tt | estimate | 186.82 mW (clock 43.03 mW, SRAMs 52.95 mW) | sign-off `power`, run 29, 83271c7 |
| Static IR drop | 3% per rail | 0.042% on VDD (0.76 mV), 0.043% on VSS (0.78 mV) | sign-off `ir`, run 29, 83271c7 |
| LVS | every pin on its net | passes (11 of 11, SRAMs as black boxes) | sign-off `lvs`, run 29, 83271c7 |
| DRC, the kit's deck | no marker | passes (236 rules of the kit's KLayout deck, no marker; SRAMs as black boxes, density not checked) | sign-off `drc`, run 29, 83271c7 |
| Scan shift, four-state reset | every chain, no unknown control output | 8 chains, 24,344 flops, 6,150 shift cycles; 13 control outputs known | own checks, run 29, 83271c7 |
| CI time | 20 minutes | **21 minutes** (1,257 s) | CI of the landing of 31cf3c3 |

Figures marked "own check" come from the project's scripts
(`scripts/README.rst`), and misses are in bold. Run 29 is described in
`runs/29_trunk_tree_release_1_1.rst`, and every run in `runs/README.rst`.

What stayed open at release 1.1 is listed in its run record, section 7:
the CI time, four tree nets that the global route took partly onto met1
and met2 although clock nets are held to met3 and met4, and the ECO's
incremental route, which did not hold a repeated tree net of run 28 to
those layers either.

## Release 1.2 in progress

The main branch carries the work towards release 1.2, which is not signed
off. It adds spare cells for metal-only changes, decap cells, clock tree
nets held to met3 and met4, and a hand-off whose GDS, netlist and SPEF
repeat to the byte (`runs/30_spares_decaps_release_1_2.rst`). None of it
changes the function, and the RTL is unchanged.

* **Spare cells.** Groups of 21 cells (inverters, NAND2, NOR2, AND2, OR2,
  NAND3, NOR3, AOI21, OAI21, a mux, XOR2, a buf_8, an sdfrtp_1 flop, two
  antenna diodes and a conb_1 tie) on a staggered grid of 240 by 120 µm
  with a 120 µm grid over the control units, and more beside cells out of
  reach. Run 30 has 232 groups, 4,872 cells and 32,511 µm² (2.41% of the
  standard-cell area). Every placed cell is to have a group within 150 µm,
  which run 30 missed at 84 SRAM read buffers (below). Inputs are tied to their group's tie cell,
  outputs are on no net, and the flop is held in reset on no chain and no
  clock (specification, section 10.6; integration notes, section 14).
* **Decaps.** 195,161 decap cells (2.17 mm², 95.3% of the free sites) after
  the second ECO round, with plain fill in the 1,864 sites beside and2_0 and
  conb_1 cells, where a decap breaks npc.2. The kit's deck passes on the
  GDS (specification, section 10.7).
* **Clock layers.** Tree nets over 100 µm are held to met3 and met4 at
  global route and after each ECO round's incremental route. The router's
  overflow rounds had put segments of 17 such nets on met1 and met2.
* **Hand-off.** `make views` writes `handoff/slss_top_manifest.txt` with
  the size and SHA-256 of the GDS, netlist and SPEF, written without
  timestamps, and sign-off's `rebuilt` compares it.

Run 30 is one `make signoff SIGNOFF_ARGS=--record` of a fresh clone of
commit cb33ad7 with an empty build folder and an empty HOME. It ended
`SIGNOFF FAIL slss (not signed off): 28 passed; failed: slack, rebuilt`.
`rebuilt` failed because the committed views were still release 1.1's.
**`slack` failed on four hold paths in `shift` at ff**, from rxa_data[6],
[8], [5] and [1] to their capture flops, the worst -0.005 ns (release
1.1: +0.008 ns on rxa_data[6]). Every other check passed: setup +0.030 ns
at ss, hold +0.101 ns in `func` at ff, 186.9 mW, IR 0.04% on each rail,
DRC and LVS clean, and the own checks (scan, four-state reset, lanes,
clocks, SRAM margin, Liberty, utilization) at both corners. CORE_CLK
came to 2.974 to 3.418 ns (skew 0.444 ns) at ss and 1.065 to 1.249 ns at ff
without derates. **The own spare check failed** on 84 SRAM read buffers
beside the peer SRAMs, which the placement stage adds after the groups
were made in global placement and which stand beyond 150 µm of every
group. The committed views, manifest, lane table and `runs/signoff.csv`
are now run 30's.

The lane hold miss is a margin of a few picoseconds that the new tree
moved. A trial that took the capture clock drivers one size further up
made it worse (-0.025 ns) and was not kept, so a founded fix is still to
be found. For the spare cover, the flow now makes the groups in the
placement stage after the read buffers, with a second pass after repair:
on run 30's global placement that gives 298 groups, 3.00% of the
standard-cell area, and no cell beyond 150 µm. It has not been taken past
placement, so the committed views no longer match what this commit builds
(`rebuilt` in `signoff/pending`). A new release build is needed, so
release 1.2 is not made in this state, and **release 1.1 (commit 83271c7, run 29) remains
the signed-off release**.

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
against the 20 minutes aimed at (`ci_time` in `signoff/pending`). A
rehearsal of commit e998d1f from a clean clone with an empty HOME, on an
otherwise idle machine, passed all seven steps of the present script in
682 s, and one of commit a79244b, whose placement stage makes the spare
groups, passed all nine steps of the present script in 600 s. The row
stays until CI's own time shows the target met.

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
first ECO round, on the routed database), `make eco2_edit` and `make eco2`
(the second round, on the first one's result), `make finish` (from the
second round's database, or with `FINISH_FROM=eco` or `route` from the
first round's or the routed one) and `make views` (checkpoints under
`build/slss/<stage>/`, each stage rerun when the content of its inputs
changes), `make tables` (reference model), and `make signoff`, which builds
to GDS and the hand-off views, runs `signoff run signoff/slss.toml` in both
modes at every corner and then the own checks (`make checks`). A release is
one `make signoff SIGNOFF_ARGS=--record` of a fresh clone with an empty
build folder, then, once its views and `runs/signoff.csv` are committed,
`signoff run signoff/slss.toml --release` over the same build.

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
