# Tektite-SLSS

Tektite-SLSS is the sidelink synchronization and S-SSB detector of an NR V2X
modem: one flat sky130hd block (level `slss`, top module `slss_top`) with a
76.8 MHz core clock, two DDR receive ports from the RF transceiver, six SRAM
macros and a correlator bank that tests every timing lag for both S-PSS
sequences on both antennas under four Doppler hypotheses. It resolves the 672
sidelink IDs from the S-SSS, ranks GNSS, base-station and peer sources, tracks
up to 64 peers and streams corrected S-SSB samples to the PSBCH demodulator.

![Placed layout, run 10](runs/slss_place.png)

The block is **not signed off**: no whole sign-off run has been made. The
RTL is frozen at commit a1849b6 (doc/specification.rst, section 15). Its
placement (run 10) is within the placed timing target. A full pass of the
earlier commit 7cd3e3a (run 09) was taken through the clock trees and global
routing into detailed routing, which was stopped with 23,308 violations
after three iterations, so no GDS exists yet. The
table below gives the specification's targets against what has been
measured, with the run that measured each (runs/README.rst lists the runs).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput (lag_cycles) | at most 20 | 17.00 | bench run `test=workload`, run 11 |
| Bench runs | all pass | 9 of 9 (15 of 15 items) | CI function step, run 11 |
| Coverage, lines and branches | 90% each | 97.6%, 95.5% | CI function step, run 11 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | CI function step, run 11 |
| Synthesized cells | at most 76,050 (1.5 x 50,700) | 100,687 | run 10 |
| LANES | 16 to 24, nearest 38,000 cells | 16 | run 01 |
| Placed setup WNS, slow corner | no worse than -0.65 ns | -0.248 ns | run 10 |
| Utilization over the L | 46% at the start | 46.0% set, 52.2% placed | run 10 |
| Receive capture, worst slack at both corners | 0 | setup 0.61 ns, hold 0.71 ns | run 09 (flow's own timing, after the clock tree) |
| Per-lane skew spread | at most 0.4 ns | 0.004 ns | run 09 |
| RXCLK insertion, port to capture flops | at most 3 ns | 0.75 ns | run 09 |
| CORE_CLK insertion and skew | 3.5 ns, 0.7 ns | 2.73 to 3.30 ns, skew 0.57 ns (placement parasitics) | clock-tree script of commit c5b7bbc on the placement of run 06 |
| Setup WNS after the clock tree, slow corner | 0 | -1.763 ns | run 09 (RTL before the freeze) |
| Global-route overflow | 0 | 276 (182 gcell edges) | run 09 |
| Detailed-route violations | 0 | 23,308 after 3 iterations, stopped | run 09 |
| Static IR drop | 3% per rail | not yet measured | |

The size overrun stands in `signoff/pending`. Figures of runs 06 to 10 come
from the flow's own timing sessions, not from `signoff`. The CORE_CLK tree
of commit c5b7bbc has not yet been run with routing. The next work is the
full pass of the frozen RTL to GDS and the whole sign-off run
(`make signoff`).

## Building and testing

The project needs the installed sign-off command `signoff` (version 1.6 or
later), Yosys with its built-in `read_slang`, OpenROAD, Verilator, Icarus
Verilog, the sky130A PDK with its SRAM macros (`$PDK_ROOT`) and the OpenROAD
flow scripts' sky130hd platform files (`$FLOW_HOME`), which the flow reads in
place. Only `SIGNOFF PASS` from `signoff` counts as signed off.

The test command, which CI runs, is

    bash .ci/run

It regenerates the model's tables and checks them against the committed
ones, runs `signoff run signoff/slss.toml --only
lock,design,bench,coverage,mutants,goals`, takes the flow through placement
(`make place`), runs `signoff run signoff/slss.toml --early` on the placed
database and holds the floorplan and scan chains to their targets with
`scripts/check_floorplan.py`. It took 32 minutes on 15 cores (run 10) and 41
minutes beside other runs (run 11), over the 20 minutes aimed at, because the full-size netlist needs 17 minutes from
synthesis to placement and the mutant check repeats the nine bench runs
about 50 times. The bench's nine runs took 58 s of tool time in run 11, on a
loaded machine, over the 40 s aimed at.

The project's own checks beyond CI (scan shift through every chain, a
four-state reset simulation, the per-lane receive report, clock insertion
and skew, utilization over the L) are described in `scripts/README.rst`,
with the broken input that each was seen to fail on. Where `signoff` cannot
serve an item, a pending row starting with `tool:` would say so; there is
none at present.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make finish` and `make views` (checkpoints under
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
