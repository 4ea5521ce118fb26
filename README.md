# Tektite-SLSS

Tektite-SLSS is the sidelink synchronization and S-SSB detector of an NR V2X
modem: one flat sky130hd block (level `slss`, top module `slss_top`) with a
76.8 MHz core clock, two DDR receive ports from the RF transceiver, six SRAM
macros and a correlator bank that tests every timing lag for both S-PSS
sequences on both antennas under four Doppler hypotheses. It resolves the 672
sidelink IDs from the S-SSS, ranks GNSS, base-station and peer sources, tracks
up to 64 peers and streams corrected S-SSB samples to the PSBCH demodulator.

![Placed layout, run 05](runs/slss_place.png)

The block is **not signed off**: the flow has reached global routing on the
full design, and no whole sign-off run has been made. The table below gives
the specification's targets against what has been measured, with the run
that measured each (runs/README.rst lists the runs).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput (lag_cycles) | at most 20 | 17.00 | bench run `test=workload` |
| Bench runs | all pass | 9 of 9 | CI function step (commit 8177fcf) |
| Coverage, lines and branches | 90% each | 97.4%, 95.4% | run 02 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | bench rework of commit 8177fcf |
| Synthesized cells | at most 76,050 (1.5 x 50,700) | 109,205 | run 03b |
| LANES | 16 to 24, nearest 38,000 cells | 16 | run 01 |
| Placed setup WNS, slow corner | no worse than -0.65 ns | -2.275 ns | run 05 |
| Utilization over the L | 46% at the start | 46.0% set, 52.9% placed | run 05 |
| Receive capture, worst slack at both corners | 0 | setup 0.61 ns, hold 0.71 ns | run 04 (flow's own timing) |
| Per-lane skew spread | at most 0.4 ns | 0.006 ns | run 04 |
| RXCLK insertion, port to capture flops | at most 3 ns | 1.81 ns | run 04 |
| CORE_CLK insertion and skew | 3.5 ns, 0.7 ns | 2.60 to 6.33 ns | run 04 |
| Setup WNS after the clock tree, slow corner | 0 | -2.585 ns | run 04 |
| Global-route overflow | 0 | 139,945 | run 04 |
| Static IR drop | 3% per rail | not yet measured | |

The size overrun stands in `signoff/pending`. Figures of run 04 come from
the flow's own timing sessions, not from `signoff`. Closing setup, the
CORE_CLK tree and congestion, then routing and a whole sign-off run, are the
next work.

## Building and testing

The project needs the installed sign-off command `signoff` (version 1.6 or
later), Yosys with its built-in `read_slang`, OpenROAD, Verilator, Icarus
Verilog, the sky130A PDK with its SRAM macros (`$PDK_ROOT`) and the OpenROAD
flow scripts' sky130hd platform files (`$FLOW_HOME`), which the flow reads in
place. Only `SIGNOFF PASS` from `signoff` counts as signed off.

The test command, which CI runs, is

    bash .ci/run

It regenerates the model's tables and checks them against the committed
ones, runs `signoff run signoff/slss.toml --only lock,design,bench,mutants`,
takes the flow through placement (`make place`), runs
`signoff run signoff/slss.toml --early` on the placed database and holds the
floorplan and scan chains to their targets with `scripts/check_floorplan.py`.
It takes about 50 minutes on 15 cores, well over the 20 minutes aimed at,
because the full-size netlist needs 20 minutes to place and the mutant check
repeats the nine bench runs about 50 times.

The project's own checks beyond CI (scan shift through every chain, a
four-state reset simulation, the per-lane receive report, clock insertion
and skew, utilization over the L) are described in `scripts/README.rst`,
with the broken input that each was seen to fail on. Where `signoff` cannot
serve an item, a pending row starting with `tool:` would say so; there is
none at present.

Other targets: `make synth`, `make floorplan`, `make place` (checkpoints under
`build/slss/<stage>/`), `make tables` (reference model), `make signoff` (the
whole sign-off).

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
