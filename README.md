# Tektite-SLSS

Tektite-SLSS is the sidelink synchronization and S-SSB detector of an NR V2X
modem: one flat sky130hd block (level `slss`, top module `slss_top`) with a
76.8 MHz core clock, two DDR receive ports from the RF transceiver, six SRAM
macros and a correlator bank that tests every timing lag for both S-PSS
sequences on both antennas under four Doppler hypotheses. It resolves the 672
sidelink IDs from the S-SSS, ranks GNSS, base-station and peer sources, tracks
up to 64 peers and streams corrected S-SSB samples to the PSBCH demodulator.

![Layout of run 25, cells coloured by unit, without fill](runs/slss_final_small.png)

The block is **not signed off**, and release 1.0 has not been made. The
latest whole sign-off run is run 26: `make signoff` from a clean clone of
commit 276140c (`runs/26_clean_release_build.rst`), which ended
`SIGNOFF FAIL` (29 passed; failed: rebuilt; open: electrical). Its
`rebuilt` failure came from the committed views of run 25, which a clean
build does not repeat; commit e35ef43 commits run 26's views, and the run
under the release bars (`signoff run signoff/slss.toml --release`) on that
commit over run 26's build ended `SIGNOFF FAIL slss (not signed off): 30
passed; failed: electrical`. Every slack, clock, DRC, LVS, IR and function
check passes (worst setup +0.042 ns at ss, worst hold +0.004 ns in `shift`
at ff). What is open: slew over 1 ns on 19 pins at ss and 1 at tt, and one
capacitance pin, on six nets in the strip between ring SRAM 3 and the core's
east edge (worst 2.034 ns); the CORE_CLK insertion and skew in the own clock
report (3.958 ns and 0.914 ns at ss, against 3.5 ns and 0.7 ns); and the CI
time. Commit 654eaed changes the clock-tree stage after run 26 (run 27,
`runs/27_tree_balanced_legal.rst`: routed skew 0.549 ns, insertion
3.628 ns, not yet through the ECO rounds or a sign-off), so a build of the
present head differs from run 26 and its views. The figures in the table
below are run 25's unless a row names run 26; run 26's match them within the
record check's 2% except where the rows above say otherwise. Every miss
stands in `signoff/pending` with its figure, cause and attempts.

The table below gives each target against its latest measured figure.
Figures at the slow corner rest on the SRAMs' typical-only timing views,
which serve every corner with a 10% derate, so the SRAM paths, the SRAM
clock pins and the power and IR drop in them are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput (lag_cycles) | at most 20 | 17 | sign-off `bench` and `goals`, run 25, 85368ca |
| Bench runs, coverage | all pass; 90% lines and branches | 15 of 15 items; 97.66% lines, 95.60% branches | sign-off `bench`, `coverage`, run 25, 85368ca |
| Mutants | 85% of 30 and 70% of 20 caught | 29 of 30 (96.7%) and 20 of 20; one survivor argued (FIFO A running-flag reset) | sign-off `mutants`, run 25, 85368ca |
| Gate-level simulation | synthesized and final netlists | 18 of 18 | sign-off `gatesim`, run 25, 85368ca |
| Synthesized cells | at most 201,300 (1.5 x 134,200) | 102,847 | sign-off `size`, run 25, 85368ca |
| RTL and netlists | proved or simulated equal | `rtl` 7 of 7, `equiv` 6 of 6 | sign-off, run 25, 85368ca |
| Die area | at most 6,863,200 µm² | 6,863,167 µm² on the frozen outline | sign-off `goals`, run 25, 85368ca |
| Utilization over the L | 46% at the start | 46.00% at the start, 55.20% final | own check, run 25, 85368ca |
| Setup, routed, every mode and corner | 0 | passes; worst +0.034 ns at ss in `func` (run 23: -0.053 ns) | sign-off `slack`, run 25, 85368ca |
| Hold, recovery and removal, every mode and corner | 0 | passes; worst hold +0.017 ns in `shift` at ff (receive port A's lanes), +0.097 ns in `func` at ff; removal and recovery pass (run 23: hold -0.106 ns, removal -0.150 ns) | sign-off `slack`, run 25, 85368ca |
| Slew and capacitance | Liberty's and the SDC's | **6 pins over slew at ss** in both modes (two scan nets near the ring SRAMs, worst 1.241 ns at wire40654/A); capacitance passes; tt and ff pass | sign-off `electrical`, run 25, 85368ca |
| Antenna | no net over | passes | sign-off `antenna`, run 25, 85368ca |
| Clock-pin slew, port-register skew | 150 ps at tt; 0.5 ns of the mean | passes (10 of 10 items) | sign-off `clocks`, run 25, 85368ca |
| CORE_CLK insertion and skew, without derates | 3.5 ns, 0.7 ns | **3.050 to 3.975 ns, skew 0.925 ns** slow; 1.111 to 1.424 ns, skew 0.313 ns fast (with the SDC's derate, 3.203 to 4.173 ns slow) | own check, run 25, 85368ca |
| Receive capture, worst margin at both corners | 0 | setup 0.537 ns, hold 0.746 ns (slow) | own check, run 25, 85368ca |
| Per-lane skew spread | at most 0.4 ns | 0.026 ns slow, 0.009 ns fast | own check, run 25, 85368ca |
| RXCLK insertion, port to capture flops | at most 3 ns | 0.753 to 0.800 ns slow, 0.260 to 0.276 ns fast | own check, run 25, 85368ca |
| Hand-off Liberty against the block | model no more than 10 ps better | passes at ss, tt and ff (output hold within 20 ps: 17 ps) | own check, run 25, 85368ca |
| Static IR drop | 3% per rail | 0.046% on VDD (0.828 mV), 0.043% on VSS (0.780 mV) | sign-off `ir`, run 25, 85368ca |
| LVS | every pin on its net | passes (11 of 11, SRAMs as black boxes) | sign-off `lvs`, run 25, 85368ca |
| DRC, the kit's deck | no marker | passes (236 rules of the kit's KLayout deck, no marker; SRAMs as black boxes, density not checked) | sign-off `drc`, run 25, 85368ca |
| Scan shift, four-state reset | every chain, no unknown control output | 8 chains, 24,344 flops, 6,150 shift cycles; 13 control outputs known | own checks, run 25, 85368ca |
| CI time | 20 minutes | **37 minutes** (2,212 s) | CI rehearsal of 857ceba |

Figures marked "own check" come from the project's scripts
(`scripts/README.rst`), and misses are in bold. Runs 24 and 25 are
described in `runs/24_eco_of_run23.rst` and `runs/25_second_eco_round.rst`,
and every run in `runs/README.rst`.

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
in 2,212 s (37 minutes), against the 20 minutes aimed at (`ci_time` in
`signoff/pending`).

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
