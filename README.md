# Tektite-SLSS

Tektite-SLSS is the sidelink synchronization and S-SSB detector of an NR V2X
modem: one flat sky130hd block (level `slss`, top module `slss_top`) with a
76.8 MHz core clock, two DDR receive ports from the RF transceiver, six SRAM
macros and a correlator bank that tests every timing lag for both S-PSS
sequences on both antennas under four Doppler hypotheses. It resolves the 672
sidelink IDs from the S-SSS, ranks GNSS, base-station and peer sources, tracks
up to 64 peers and streams corrected S-SSB samples to the PSBCH demodulator.

![Final layout, run 16: cells coloured by unit, fill and top-level cells in yellow](runs/slss_final.png)

The block is **not signed off**. Run 16 (commit c51b56a, frozen RTL of
commit a1849b6) is the first pass to GDS: global routing without overflow,
detailed routing with no router violation and no antenna violation, fill
and GDS, and a whole sign-off run (`signoff run signoff/slss.toml`, both
modes, every corner). That run had no verdict line when the session
landed: 26 checks had finished (and two were N/A), the function, logic, layout, LVS, IR and
constraint checks passing and slack, electrical and clocks failing, while
the kit's DRC deck was still running (past line 543 of 912 after 45
minutes) and the rtl check had not finished. Every miss is listed in
`signoff/pending` and `runs/16_signoff.rst`. The table below gives the
specification's targets against what has been measured, with the run that
measured each (runs/README.rst lists the runs).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput (lag_cycles) | at most 20 | 17.00 | bench run `test=workload`, run 11 |
| Bench runs | all pass | 15 of 15 items | sign-off `bench`, run 16 |
| Coverage, lines and branches | 90% each | passed (3 of 3 items) | sign-off `coverage`, run 16 |
| Synthesized cells | at most 76,050 (1.5 x 50,700) | **about 100,650** (printed 1.0065e+05), buffers and ties aside | sign-off `size`, run 16 |
| LANES | 16 to 24, nearest 38,000 cells | 16 | run 01 |
| Placed setup WNS, slow corner | no worse than -0.65 ns | -0.040 ns | run 14 |
| Utilization over the L | 46% at the start | 46.0% set, 53.15% final (fill and decap aside) | own check, run 16 |
| Global-route overflow | 0 | 0 | run 16 |
| Detailed-route and antenna violations | 0 | 0 and 0 | run 16 |
| Receive capture, worst margin at both corners | 0 | setup 0.604 ns, hold 0.654 ns (slow) | own check, run 16 (routed, extracted) |
| Per-lane skew spread | at most 0.4 ns | 0.053 ns slow, 0.018 ns fast | own check, run 16 (routed, extracted) |
| RXCLK insertion, port to capture flops | at most 3 ns | 0.816 to 0.850 ns slow | own check, run 16 (routed, extracted) |
| CORE_CLK insertion and skew | 3.5 ns, 0.7 ns | **2.895 to 4.226 ns, skew 1.331 ns slow** (1.044 to 1.570 ns, 0.527 ns fast) | own check, run 16 (routed, extracted) |
| Setup WNS, routed, slow corner | 0 | **-1.743 ns**, 201 endpoints, 47.53 ns in all | sign-off `slack`, run 16 |
| Hold WNS, routed, both modes | 0 | **-0.079 ns ss, -0.155 ns tt, -0.098 ns ff** on 2 to 8 endpoints | sign-off `slack`, run 16 |
| Slew and capacitance | Liberty's and the SDC's | **3,750 pins over 1 ns slew and 101 over capacitance at ss** | sign-off `electrical`, run 16 |
| Clock-pin slew, port-register skew | 150 ps at tt; 0.5 ns of the mean | **330.5 ps on 659 pins; 0.866 ns on one register** | sign-off `clocks`, run 16 |
| Static IR drop | 3% per rail | passed (2 of 2 items, ideal supplies on met5) | sign-off `ir`, run 16 |
| LVS | every pin on its net | passed (11 of 11 items) | sign-off `lvs`, run 16 |
| DRC, the kit's deck | no marker | **not finished** (line 543 of 912 after 45 minutes) | sign-off `drc`, run 16 |

Figures marked "own check" come from the project's scripts
(`scripts/README.rst`); misses are in bold. The first run of the own lane and
clock reports on the routed database read no wire parasitics (the
extraction stayed in the database and reached no timing) and passed with
figures that were too good; the scripts now write the extraction out and
read it back, and the figures above are from that second run. A timing ECO
on the routed database is scripted (`flow/eco.tcl`) but stops in the
resizer (RSZ-0074) and is not yet part of the make flow, so no repair has
run on extracted parasitics.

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
`make global_route`, `make route`, `make finish` and `make views` (checkpoints under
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
