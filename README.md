# Tektite-SLSS

Tektite-SLSS is the sidelink synchronization and S-SSB detector of an NR V2X
modem: one flat sky130hd block (level `slss`, top module `slss_top`) with a
76.8 MHz core clock, two DDR receive ports from the RF transceiver, six SRAM
macros and a correlator bank that tests every timing lag for both S-PSS
sequences on both antennas under four Doppler hypotheses. It resolves the 672
sidelink IDs from the S-SSS, ranks GNSS, base-station and peer sources, tracks
up to 64 peers and streams corrected S-SSB samples to the PSBCH demodulator.

![Final layout, run 18: cells coloured by unit, fill and top-level cells in yellow](runs/slss_final.png)

The block is **not signed off**. Run 17 is `make signoff` in one go from a
clean checkout of commit fec320f (frozen RTL of commit a1849b6): synthesis to
GDS, the hand-off views and a whole sign-off run in both modes at every
corner, which ended with `SIGNOFF FAIL` (22 checks passed; rtl, drc and record failed; size, slack, clocks and electrical open, that is listed in `signoff/pending`). It repeats run 16 exactly (the final
DEF is byte for byte the same). Its misses are setup and hold on the
extracted wires, slew and capacitance, clock slew and port-register skew,
18 spacing markers of the kit's DRC deck (npc.2), the RTL comparison
(2,465 registers that it could not match or prove equal to the RTL, not yet
analysed), the missing `runs/signoff.csv` of the record check, and the cell
count; each stands in `signoff/pending` with its figure and in
`runs/17_clean_signoff.rst`.

Run 18 adds a scripted ECO stage on the routed database (`make eco`, commit
144e894), measured on run 16's routed database: setup at the slow corner went from -1.743 ns on 201 endpoints to -0.574 ns on 29, hold now passes in both modes at every corner, slew misses at ss fell from 3,750 pins to 294 and capacitance misses from 101 to 20, the sign-off clock checks (clock-pin slew, port-register skew) now pass, and the routed edits have no router or antenna violation. The CORE_CLK tree's skew by the own report grew, and a whole sign-off run and the DRC deck on the ECO's GDS are still to come (`runs/18_eco.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput (lag_cycles) | at most 20 | 17.00 | bench run `test=workload`, run 11 |
| Bench runs | all pass | 15 of 15 items | sign-off `bench`, run 17 |
| Coverage, lines and branches | 90% each | passed (3 of 3 items) | sign-off `coverage`, run 17 |
| Synthesized cells | at most 76,050 (1.5 x 50,700) | **about 100,650** (printed 1.0065e+05), buffers and ties aside | sign-off `size`, run 17 |
| LANES | 16 to 24, nearest 38,000 cells | 16 | run 01 |
| Placed setup WNS, slow corner | no worse than -0.65 ns | -0.040 ns | run 14 |
| Utilization over the L | 46% at the start | 46.0% set, 53.37% final (fill and decap aside) | own check, run 18 |
| Global-route overflow | 0 | 0 | runs 16 and 17 |
| Detailed-route and antenna violations | 0 | 0 and 0 after routing; 0 and 0 (sign-off `antenna` passed) after the ECO | runs 17 and 18 |
| Receive capture, worst margin at both corners | 0 | setup 0.583 ns, hold 0.696 ns (slow); 0.594 ns and 0.974 ns (fast) | own check, run 18 (routed, extracted) |
| Per-lane skew spread | at most 0.4 ns | 0.055 ns slow, 0.018 ns fast | own check, run 18 (routed, extracted) |
| RXCLK insertion, port to capture flops | at most 3 ns | 0.785 to 0.830 ns slow | own check, run 18 (routed, extracted) |
| CORE_CLK insertion and skew | 3.5 ns, 0.7 ns | **2.893 to 4.721 ns, skew 1.828 ns slow** (1.044 to 1.763 ns, **skew 0.719 ns** fast); 1.331 ns slow before the ECO | own check, run 18 (routed, extracted) |
| Setup WNS, routed, slow corner | 0 | **-1.743 ns** before the ECO (run 17); **-0.574 ns** on 29 endpoints, 4.28 ns in all, and recovery **-0.005 ns** on one after | sign-off `slack`, runs 17 and 18 |
| Hold WNS, routed, both modes | 0 | **-0.079 ns ss, -0.155 ns tt, -0.098 ns ff** before the ECO; passes, worst +0.050 ns at ff after | sign-off `slack`, runs 17 and 18 |
| Slew and capacitance | Liberty's and the SDC's | **3,750 pins over 1 ns slew and 101 over capacitance at ss** before the ECO; **294 pins over slew and 20 over capacitance at ss** after | sign-off `electrical`, runs 17 and 18 |
| Clock-pin slew, port-register skew | 150 ps at tt; 0.5 ns of the mean | 330.5 ps on 659 pins and 0.866 ns on one register before the ECO (run 17); passed after it (10 of 11 items, the 11th asking to drop the pending row) | sign-off `clocks`, runs 17 and 18 |
| Static IR drop | 3% per rail | passed (2 of 2 items, ideal supplies on met5) | sign-off `ir`, run 17 |
| LVS | every pin on its net | passed (11 of 11 items, SRAMs as black boxes) | sign-off `lvs`, run 17 |
| DRC, the kit's deck | no marker | **18 npc.2 markers** on run 16's GDS (81 minutes alone); the deck had not finished on run 18's GDS at landing after the ECO | sign-off `drc`, runs 16 and 18 |

Figures marked "own check" come from the project's scripts
(`scripts/README.rst`); misses are in bold. The ECO stage (`flow/eco.tcl`,
`flow/eco_route.tcl`) repairs on the routed wires' own extraction: it moves
a port register that a distant leaf clocks late, sizes clock buffers for the
routed wire load, runs `repair_design` and `repair_timing` with Steiner
estimates for the nets that it edits, holds each and2_0 a site off its left
neighbour (the deck's npc.2 markers), and routes the edits in place.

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
`make global_route`, `make route`, `make eco_edit`, `make eco`, `make finish`
and `make views` (checkpoints under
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
