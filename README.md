# Tektite-SLSS

Tektite-SLSS is the sidelink synchronization and S-SSB detector of an NR V2X
modem: one flat sky130hd block (level `slss`, top module `slss_top`) with a
76.8 MHz core clock, two DDR receive ports from the RF transceiver, six SRAM
macros and a correlator bank that tests every timing lag for both S-PSS
sequences on both antennas under four Doppler hypotheses. It resolves the 672
sidelink IDs from the S-SSS, ranks GNSS, base-station and peer sources, tracks
up to 64 peers and streams corrected S-SSB samples to the PSBCH demodulator.

![Layout of run 21, cells coloured by unit, without fill](runs/slss_final_small.png)

The block is **not signed off**, and release 1.0 has not been made. The
latest whole sign-off run is run 21 (`signoff run signoff/slss.toml
--record -j 8` on the back end of commit 7b328b8, built from synthesis with
an empty build folder, views of commit e6ba693), which ended
`SIGNOFF FAIL` (27 checks passed; failed: clocks; open: slack, electrical; not applicable: frozen, levels, faults, record) and wrote `runs/signoff.csv`. Run 21 registers `sync_bs_valid` at the port (run 19's worst
path), repairs antennas on the global routes, and keeps the rebuilt back end
of runs 19 and 20 (every RTL register kept by synthesis, wire estimates
fitted to an extraction, a designed CORE_CLK tree, a buffer at each SRAM
output, and2_0 held a site off its left neighbour). What is open: setup
misses by 0.117 ns on 8 endpoints of the command port, slew and capacitance
on the ring SRAMs' read nets with antenna diodes, one clock pin 3.67 ps over
the 150 ps slew limit at tt, and the CORE_CLK insertion at the slow corner
as the own clock report measures it. Every miss stands in
`signoff/pending` with its figure, cause and attempts. Run 22, the
scripted ECO on run 21's routed database, judged by sign-off's timing
group and antenna check, takes the slew misses from 2,565 to 474 pins at
ss, clears capacitance and the clock-pin slew, and keeps hold and antennas
clean, but the setup miss grows to -0.179 ns (`runs/22_eco_of_run21.rst`),
so the hand-off views stay run 21's.

The table below gives each target against its latest measured figure.
Figures at the slow corner rest on the SRAMs' typical-only timing views,
which serve every corner with a 10% derate, so the SRAM paths, the SRAM
clock pins and the power and IR drop in them are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput (lag_cycles) | at most 20 | 17 | sign-off `bench` and `goals`, run 21, 7b328b8 |
| Bench runs, coverage | all pass; 90% lines and branches | 15 of 15 items; 97.66% lines, 95.60% branches | sign-off `bench`, `coverage`, run 21, 7b328b8 |
| Mutants | 85% of 30 and 70% of 20 caught | 29 of 30 (96.7%) and 20 of 20; one survivor argued (FIFO A running-flag reset) | sign-off `mutants`, run 21, 7b328b8 |
| Gate-level simulation | synthesized and final netlists | 18 of 18 | sign-off `gatesim`, run 21, 7b328b8 |
| Synthesized cells | at most 201,300 (1.5 x 134,200) | 102,847 | sign-off `size`, run 21, 7b328b8 |
| RTL and netlists | proved or simulated equal | `rtl` 7 of 7, `equiv` 6 of 6 | sign-off, run 21, 7b328b8 |
| Die area | at most 6,863,200 µm² | 6,863,170 µm² on the frozen outline | sign-off `goals`, run 21, 7b328b8 |
| Utilization over the L | 46% at the start | 46.00% at the start, 54.87% final | own check, run 21, 7b328b8 |
| Setup, routed, every mode and corner | 0 | **-0.117 ns** at ss in `func`, 8 of 49,036 endpoints, 0.347 ns in all (cmd_data[11] into the command decoder) | sign-off `slack`, run 21, 7b328b8 |
| Hold and recovery, every mode and corner | 0 | pass, worst hold +0.020 ns (ff), worst recovery +0.152 ns (ss) | sign-off `slack`, run 21, 7b328b8 |
| Slew and capacitance | Liberty's and the SDC's | **2,565 pins over slew and 9 over capacitance at ss**, 468 over slew at tt (ring SRAM read nets with antenna diodes) | sign-off `electrical`, run 21, 7b328b8 |
| Antenna | no net over | passes | sign-off `antenna`, run 21, 7b328b8 |
| Clock-pin slew, port-register skew | 150 ps at tt; 0.5 ns of the mean | **1 pin at 153.67 ps** (u_fifo_a/overflow at tt); skew passes | sign-off `clocks`, run 21, 7b328b8 |
| CORE_CLK insertion and skew | 3.5 ns, 0.7 ns | **3.248 to 3.727 ns** (with the 5% late derate), skew 0.479 ns slow; 1.164 to 1.365 ns, skew 0.200 ns fast; the Liberty model, without derates, 3.035 to 3.493 ns slow | own check, run 21, 7b328b8 |
| Receive capture, worst margin at both corners | 0 | setup 0.572 ns, hold 0.700 ns (slow) | own check, run 21, 7b328b8 |
| Per-lane skew spread | at most 0.4 ns | 0.033 ns slow, 0.012 ns fast | own check, run 21, 7b328b8 |
| RXCLK insertion, port to capture flops | at most 3 ns | 0.775 to 0.829 ns slow, 0.273 to 0.296 ns fast | own check, run 21, 7b328b8 |
| Hand-off Liberty against the block | model no more than 10 ps better | passes at ss, tt and ff (output hold within 20 ps: 17 ps) | own check, run 21, 7b328b8 |
| Static IR drop | 3% per rail | 0.05% on each rail (0.921 mV VDD, 0.873 mV VSS) | sign-off `ir`, run 21, 7b328b8 |
| LVS | every pin on its net | passes (11 of 11, SRAMs as black boxes) | sign-off `lvs`, run 21, 7b328b8 |
| DRC, the kit's deck | no marker | passes (236 rules of the kit's KLayout deck, no npc.2 marker; SRAMs as black boxes, density not checked) | sign-off `drc`, run 21, 7b328b8 |
| Scan shift, four-state reset | every chain, no unknown control output | 8 chains, 24,344 flops, 6,150 shift cycles; 13 control outputs known | own checks, run 21, 7b328b8 |
| CI time | 20 minutes | **23 minutes** (1,386 s) and **29 minutes** (1,723 s), each on a shared machine | CI rehearsals of 7b328b8 and 0be4aa1 |

Figures marked "own check" come from the project's scripts
(`scripts/README.rst`), and misses are in bold. Run 21 is described in
`runs/21_registered_input_grt_antennas.rst`, and every run in
`runs/README.rst`.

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
run, and commit 0be4aa1 in 1,723 s (29 minutes) with two sign-off runs
beside its first minutes, against the 20 minutes aimed at (`ci_time` in
`signoff/pending`).

The project's own checks beyond CI (scan shift through every chain, a
four-state reset simulation, the per-lane receive report, clock insertion
and skew, utilization over the L) are described in `scripts/README.rst`,
with the broken input that each was seen to fail on. Where `signoff` cannot
serve an item, a pending row starting with `tool:` would say so; there is
none at present.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make global_route`, `make route`, `make eco_edit`, `make eco`, `make finish`
(from the routed database, or from the ECO's with `FINISH_FROM=eco`) and
`make views` (checkpoints under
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
