# Tektite-SLSS

Tektite-SLSS is the sidelink synchronization and S-SSB detector of an NR V2X
modem: one flat sky130hd block (level `slss`, top module `slss_top`) with a
76.8 MHz core clock, two DDR receive ports from the RF transceiver, six SRAM
macros and a correlator bank that tests every timing lag for both S-PSS
sequences on both antennas under four Doppler hypotheses. It resolves the 672
sidelink IDs from the S-SSS, ranks GNSS, base-station and peer sources, tracks
up to 64 peers and streams corrected S-SSB samples to the PSBCH demodulator.

![Layout of run 28, cells coloured by unit, without fill](runs/slss_final_small.png)

**Release 1.0 is signed off**: `signoff run signoff/slss.toml --release`
on commit ba000bf, over the build of run 28, ended `SIGNOFF PASS slss: 31
passed; not applicable: frozen, levels, faults` (`runs/28_east_strip_and_spokes.rst`,
section 6). Run 28 built the back end from synthesis in a fresh clone with
an empty build folder (commits a3f65d7 to e242f16, no stage rerun between
them, each later commit changing only the inputs of later stages), and
`make signoff` of commit 9ce262f, which adds that build's views, passed
every check but one stale pending row, which ba000bf removes. Every
slack, electrical, clock, DRC, LVS, IR and function check passes in both
modes at every corner (worst setup +0.042 ns at ss, worst hold +0.019 ns in
`shift` at ff). Not met: the CORE_CLK insertion of the own clock report at
the slow corner, 3.609 ns against 3.5 ns on 367 registers below the
tree's longest spoke (skew 0.587 ns passes), and the CI time, 21 minutes
against 20; both stand in `signoff/pending` with their cause and attempts.
The release build was not repeated from a clean checkout of ba000bf itself;
run 26 showed that placement at 8 threads is not exactly repeatable
(a few cells' orientation), so a rebuild may differ from the committed
views within that.

The table below gives each target against its measured figure. Figures at
the slow corner rest on the SRAMs' typical-only timing views, which serve
every corner with a 10% derate, so the SRAM paths, the SRAM clock pins and
the power and IR drop in them are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput (lag_cycles) | at most 20 | 17 | sign-off `bench` and `goals`, run 28, 9ce262f |
| Bench runs, coverage | all pass; 90% lines and branches | 15 of 15 items; 97.66% lines, 95.60% branches | sign-off `bench`, `coverage`, run 28, 9ce262f |
| Mutants | 85% of 30 and 70% of 20 caught | 29 of 30 (96.7%) and 20 of 20; one survivor argued (FIFO A running-flag reset) | sign-off `mutants`, run 28, 9ce262f |
| Gate-level simulation | synthesized and final netlists | 18 of 18 | sign-off `gatesim`, run 28, 9ce262f |
| Synthesized cells | at most 201,300 (1.5 x 134,200) | 102,847 | sign-off `size`, run 28, 9ce262f |
| RTL and netlists | proved or simulated equal | `rtl` 7 of 7, `equiv` 6 of 6 | sign-off, run 28, 9ce262f |
| Die area | at most 6,863,200 µm² | 6,863,167 µm² on the frozen outline | sign-off `goals`, run 28, 9ce262f |
| Utilization over the L | 46% at the start | 46.00% at the start, 55.13% final | own check, run 28, 9ce262f |
| Setup, routed, every mode and corner | 0 | passes; worst +0.042 ns at ss in `func` (cmd_data[30] to the command decoder) | sign-off `slack`, run 28, 9ce262f |
| Hold, recovery and removal, every mode and corner | 0 | passes; worst hold +0.019 ns in `shift` at ff (receive port A's lanes), +0.100 ns in `func` at ff; worst recovery +0.066 ns (`func`, ss), removal +0.109 ns (`shift`, ff) | sign-off `slack`, run 28, 9ce262f |
| Slew and capacitance | Liberty's and the SDC's | passes in both modes at every corner (worst slew 0.873 ns at ss, at a ring SRAM address pin) | sign-off `electrical`, run 28, 9ce262f |
| Antenna | no net over | passes | sign-off `antenna`, run 28, 9ce262f |
| Clock-pin slew, port-register skew | 150 ps at tt; 0.5 ns of the mean | passes (10 of 10 items) | sign-off `clocks`, run 28, 9ce262f |
| CORE_CLK insertion and skew, without derates | 3.5 ns, 0.7 ns | **3.022 to 3.609 ns**, skew 0.587 ns slow (367 registers over 3.5 ns); 1.075 to 1.325 ns, skew 0.250 ns fast (with the SDC's derate, 3.174 to 3.790 ns slow) | own check, run 28, 9ce262f |
| Receive capture, worst margin at both corners | 0 | setup 0.531 ns, hold 0.742 ns (slow) | own check, run 28, 9ce262f |
| Per-lane skew spread | at most 0.4 ns | 0.037 ns slow, 0.013 ns fast | own check, run 28, 9ce262f |
| RXCLK insertion, port to capture flops | at most 3 ns | 0.747 to 0.797 ns slow, 0.259 to 0.275 ns fast | own check, run 28, 9ce262f |
| Hand-off Liberty against the block | model no more than 10 ps better | passes at ss, tt and ff (output hold within 20 ps: 9 ps) | own check, run 28, 9ce262f |
| Power, workload at tt | estimate | 189.49 mW (clock 45.68 mW, SRAMs 52.95 mW) | sign-off `power`, run 28, 9ce262f |
| Static IR drop | 3% per rail | 0.062% on VDD (1.12 mV), 0.053% on VSS (0.95 mV) | sign-off `ir`, run 28, 9ce262f |
| LVS | every pin on its net | passes (11 of 11, SRAMs as black boxes) | sign-off `lvs`, run 28, 9ce262f |
| DRC, the kit's deck | no marker | passes (236 rules of the kit's KLayout deck, no marker; SRAMs as black boxes, density not checked) | sign-off `drc`, run 28, 9ce262f |
| Scan shift, four-state reset | every chain, no unknown control output | 8 chains, 24,344 flops, 6,150 shift cycles; 13 control outputs known | own checks, run 28, 9ce262f |
| CI time | 20 minutes | **21 minutes** (1,257 s) | CI of the landing of 31cf3c3 |

Figures marked "own check" come from the project's scripts
(`scripts/README.rst`), and misses are in bold. Run 28 is described in
`runs/28_east_strip_and_spokes.rst`, and every run in `runs/README.rst`.

## Building and testing

The project needs the installed sign-off command `signoff` (version 1.6 or
later), Yosys with its built-in `read_slang`, OpenROAD, Verilator, Icarus
Verilog, the sky130A PDK with its SRAM macros (`$PDK_ROOT`) and the OpenROAD
flow scripts' sky130hd platform files (`$FLOW_HOME`), which the flow reads in
place. Only `SIGNOFF PASS` from `signoff` counts as signed off.

The test command, which CI runs, is

    bash .ci/run

It regenerates the model's tables and checks them against the committed
ones, and then runs the function checks beside the flow. One lane runs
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
Rehearsals from a clean clone with an empty HOME passed all six steps:
commit 7b328b8 in 1,386 s (23 minutes) on a machine shared with a back-end
run, commit 0be4aa1 in 1,723 s (29 minutes) with two sign-off runs beside
its first minutes, and commit 857ceba, whose placement stage repairs more,
in 2,212 s (37 minutes), all on a slower machine. CI itself, on the landing
of commit 31cf3c3 on the present machine, passed in 1,257 s (21 minutes),
against the 20 minutes aimed at (`ci_time` in `signoff/pending`).

The project's own checks beyond CI (scan shift through every chain, a
four-state reset simulation, the per-lane receive report, clock insertion
and skew, utilization over the L) are described in `scripts/README.rst`,
with the broken input that each was seen to fail on. Where `signoff` cannot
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
modes at every corner and then the own checks (`make checks`).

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
