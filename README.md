# Tektite-SLSS

Tektite-SLSS is the sidelink synchronization and S-SSB detector of an NR V2X
modem: one flat sky130hd block (level `slss`, top module `slss_top`) with a
76.8 MHz core clock, two DDR receive ports from the RF transceiver, six SRAM
macros and a correlator bank that tests every timing lag for both S-PSS
sequences on both antennas under four Doppler hypotheses. It resolves the 672
sidelink IDs from the S-SSS, ranks GNSS, base-station and peer sources, tracks
up to 64 peers and streams corrected S-SSB samples to the PSBCH demodulator.

![Layout of run 23, cells coloured by unit, without fill](runs/slss_final_small.png)

The block is **not signed off**, and release 1.0 has not been made. The
latest whole sign-off run is run 23 (`signoff run signoff/slss.toml
--record -j 10` on the back end of commit 857ceba, views built from its
final database), which ended `SIGNOFF OPEN` (27 checks passed; open: slack, clocks, electrical; not applicable: frozen, levels, faults, record) and wrote `runs/signoff.csv`. OPEN means that every failing item fell under a row of `signoff/pending`; those rows then still described run 21's misses under the same check names, and they now give run 23's. Run 23
holds the command decoder's state machine at the south edge over its pins
and each SRAM read register beside its SRAM pin during global placement,
bounds every net to 400 µm in repair, and repairs setup by sizing on the
global routes. Against run 21 it closes the command port's setup misses,
takes the slew misses from 2,565 pins to 117 at ss and the antenna diodes
from 10,604 to 3,881, and keeps DRC, LVS, antennas and IR clean; it opens
hold and shift-mode removal misses, and its CORE_CLK tree is slower. What is
open: setup misses by 0.053 ns on 4 endpoints inside the correlator bank's
capture unit; hold misses by up to 0.106 ns on scan-in paths between the
S-SSS read registers, behind one clone of their clock gate whose branch and
leaf came out slower routed than estimated; removal in shift mode at
FIFO A's write-side reset synchronizer (-0.150 ns); slew on 117 pins and
capacitance on 4 at ss, and on one ring SRAM output; 26 receive capture
clock pins at 153.31 ps against 150 ps at tt; and the CORE_CLK insertion
and skew at the slow corner (3.987 ns and 0.927 ns without derates, against
3.5 ns and 0.7 ns). Every miss stands in `signoff/pending` with its figure,
cause and attempts. Run 21 (`runs/21_registered_input_grt_antennas.rst`)
remains the record of the previous hand-off, with clean hold and a faster
tree but 8 setup misses and 2,565 slew misses.

The table below gives each target against its latest measured figure.
Figures at the slow corner rest on the SRAMs' typical-only timing views,
which serve every corner with a 10% derate, so the SRAM paths, the SRAM
clock pins and the power and IR drop in them are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput (lag_cycles) | at most 20 | 17 | sign-off `bench` and `goals`, run 23, 857ceba |
| Bench runs, coverage | all pass; 90% lines and branches | 15 of 15 items; 97.66% lines, 95.60% branches | sign-off `bench`, `coverage`, run 23, 857ceba |
| Mutants | 85% of 30 and 70% of 20 caught | 29 of 30 (96.7%) and 20 of 20; one survivor argued (FIFO A running-flag reset) | sign-off `mutants`, run 23, 857ceba |
| Gate-level simulation | synthesized and final netlists | 18 of 18 | sign-off `gatesim`, run 23, 857ceba |
| Synthesized cells | at most 201,300 (1.5 x 134,200) | 102,847 | sign-off `size`, run 23, 857ceba |
| RTL and netlists | proved or simulated equal | `rtl` 7 of 7, `equiv` 6 of 6 | sign-off, run 23, 857ceba |
| Die area | at most 6,863,200 µm² | 6,863,170 µm² on the frozen outline | sign-off `goals`, run 23, 857ceba |
| Utilization over the L | 46% at the start | 46.00% at the start, 55.15% final | own check, run 23, 857ceba |
| Setup, routed, every mode and corner | 0 | **-0.053 ns** at ss in `func`, 4 of 49,198 endpoints, 0.153 ns in all (inside the bank's capture unit) | sign-off `slack`, run 23, 857ceba |
| Hold, recovery and removal, every mode and corner | 0 | **hold -0.106 ns** (func, tt; 4 endpoints, the S-SSS read registers' scan-in), **-0.070 ns** (shift, ff; 16 endpoints); **removal -0.150 ns** (shift, ss; FIFO A write-side reset); recovery passes | sign-off `slack`, run 23, 857ceba |
| Slew and capacitance | Liberty's and the SDC's | **117 pins over slew and 4 over capacitance at ss**, 24 over slew at tt, one ring SRAM output at 45.6 fF against 27.6 fF at tt and ff | sign-off `electrical`, run 23, 857ceba |
| Antenna | no net over | passes | sign-off `antenna`, run 23, 857ceba |
| Clock-pin slew, port-register skew | 150 ps at tt; 0.5 ns of the mean | **26 pins at up to 153.31 ps** (receive port A capture flops at tt); skew passes | sign-off `clocks`, run 23, 857ceba |
| CORE_CLK insertion and skew, without derates | 3.5 ns, 0.7 ns | **3.060 to 3.987 ns, skew 0.927 ns** slow; 1.110 to 1.424 ns, skew 0.315 ns fast (with the SDC's derate, 3.213 to 4.186 ns slow) | own check, run 23, 857ceba |
| Receive capture, worst margin at both corners | 0 | setup 0.590 ns, hold 0.689 ns (slow) | own check, run 23, 857ceba |
| Per-lane skew spread | at most 0.4 ns | 0.037 ns slow, 0.009 ns fast | own check, run 23, 857ceba |
| RXCLK insertion, port to capture flops | at most 3 ns | 0.794 to 0.846 ns slow, 0.278 to 0.302 ns fast | own check, run 23, 857ceba |
| Hand-off Liberty against the block | model no more than 10 ps better | passes at ss, tt and ff (output hold within 20 ps: 15 ps) | own check, run 23, 857ceba |
| Static IR drop | 3% per rail | 0.046% on VDD (0.826 mV), 0.043% on VSS (0.780 mV) | sign-off `ir`, run 23, 857ceba |
| LVS | every pin on its net | passes (11 of 11, SRAMs as black boxes) | sign-off `lvs`, run 23, 857ceba |
| DRC, the kit's deck | no marker | passes (236 rules of the kit's KLayout deck, no marker; SRAMs as black boxes, density not checked) | sign-off `drc`, run 23, 857ceba |
| Scan shift, four-state reset | every chain, no unknown control output | 8 chains, 24,344 flops, 6,150 shift cycles; 13 control outputs known | own checks, run 23, 857ceba |
| CI time | 20 minutes | **37 minutes** (2,212 s) | CI rehearsal of 857ceba |

Figures marked "own check" come from the project's scripts
(`scripts/README.rst`), and misses are in bold. Run 23 is described in
`runs/23_placement_guides.rst`, and every run in `runs/README.rst`.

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
