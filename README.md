# Tektite-SLSS

Tektite-SLSS is the sidelink synchronization and S-SSB detector of an NR V2X
modem: one flat sky130hd block (level `slss`, top module `slss_top`) with a
76.8 MHz core clock, two DDR receive ports from the RF transceiver, six SRAM
macros and a correlator bank that tests every timing lag for both S-PSS
sequences on both antennas under four Doppler hypotheses. It resolves the 672
sidelink IDs from the S-SSS, ranks GNSS, base-station and peer sources, tracks
up to 64 peers and streams corrected S-SSB samples to the PSBCH demodulator.

![Layout of run 19, cells coloured by unit, without fill](runs/slss_final_small.png)

The block is **not signed off**, and release 1.0 has not been made. The last
whole sign-off run is run 17 (`make signoff` from a clean checkout of commit
fec320f, frozen RTL of commit a1849b6), which ended `SIGNOFF FAIL`. Run 18
added a scripted ECO on run 16's routed database. Runs 19 and 20 rebuild
the back end: synthesis now keeps every RTL register under its own name
(the `rtl` check passes), wire estimates are fitted to run 18's extraction,
the CORE_CLK tree is rebuilt with bounded leaves, a leaf for each SRAM
clock pin and top-down balancing, each SRAM output drives a buffer at its
pin, and and2_0 keeps a site free on its left (npc.2). Run 19 took that flow
through detailed routing. Run 20 improved the balancing and was judged at
global route, and the next full run starts from it on the frozen outline.
Every miss stands in `signoff/pending` with its figure.

The table below gives each target against its latest measured figure.
Figures at the slow corner rest on the SRAMs' typical-only timing views,
which serve every corner with a 10% derate, so the SRAM paths and clock
pins in them are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput (lag_cycles) | at most 20 | 17.00 | bench run `test=workload`, rehearsal of 9ceeac7 |
| Bench runs, coverage | all pass; 90% lines and branches | 15 of 15; 97.7% lines, 95.6% branches | sign-off `bench`, `coverage`, 017af2d |
| Mutants | every mutant caught or argued | 29 of 30, one argued (FIFO A running-flag reset) | sign-off `mutants`, 017af2d |
| Synthesized cells | at most 201,300 (1.5 x 134,200) | 102,910 | sign-off `size`, run 19, 458cab3 |
| RTL against netlist | every register and macro input | passed (7 of 8 items, the eighth asking to drop its pending row) | sign-off `rtl`, run 19, 458cab3 |
| Die area | at most 6,863,200 µm² | 6,863,167 µm² on the frozen outline; 6,937,644 µm² in run 19 (outline sized from the larger netlist) | sign-off `goals`, CI rehearsal of 9ceeac7; run 19 |
| Utilization over the L | 46% at the start | 46.53% at the start on the frozen outline (every RTL register kept); 54.19% final in run 19 | own check, 9ceeac7; run 19 |
| CORE_CLK insertion and skew | 3.5 ns, 0.7 ns | **3.378 to 3.756 ns, skew 0.378 ns slow**; 1.287 to 1.461 ns, skew 0.174 ns fast (clock-tree stage, placement parasitics) | own check, run 20, 2726794 |
| Setup WNS, global route, slow corner | 0 | **-0.109 ns**, 0.234 ns in all | flow's own, run 20, 2726794 |
| Global-route overflow | 0 | **2 gcell edges** (81 in all) | run 20, 2726794 |
| Receive capture, worst margin at both corners | 0 | setup 0.583 ns, hold 0.696 ns (slow) | own check, run 18 (routed, extracted) |
| Per-lane skew spread | at most 0.4 ns | 0.055 ns slow, 0.018 ns fast | own check, run 18 (routed, extracted) |
| RXCLK insertion, port to capture flops | at most 3 ns | 0.824 to 0.846 ns slow, 0.294 to 0.307 ns fast | own check, run 19 (routed, extracted) |
| Hand-off Liberty against the block | model no more than 10 ps better | passes at ss, tt and ff (output hold within 20 ps) | own check, run 18's database, 2a8862d |
| Setup WNS, routed, slow corner | 0 | **-0.445 ns** on 27 of 49,054 endpoints, 5.67 ns in all | sign-off `slack`, run 19, 458cab3 |
| Hold WNS, routed, both modes | 0 | passes at every corner, worst +0.055 ns (shift, tt) | sign-off `slack`, run 19, 458cab3 |
| Slew and capacitance | Liberty's and the SDC's | **1,112 pins over slew and 8 over capacitance at ss**, 158 over slew at tt (antenna diodes after the last repair) | sign-off `electrical`, run 19, 458cab3 |
| Antenna | no net over | **46 nets** | sign-off `antenna`, run 19, 458cab3 |
| Clock-pin slew, port-register skew | 150 ps at tt; 0.5 ns of the mean | **26 receive capture pins at 217.3 ps** (rise branches on clkbuf_2); skew passes | sign-off `clocks`, run 19, 458cab3 |
| CORE_CLK, routed and extracted | 3.5 ns, 0.7 ns | **3.434 to 4.453 ns, skew 1.019 ns slow**; skew 0.294 ns fast | own check, run 19, 458cab3 |
| Static IR drop | 3% per rail | passed (2 of 2 items) | sign-off `ir`, run 17 |
| LVS | every pin on its net | passed (11 of 11 items, SRAMs as black boxes) | sign-off `lvs`, run 17 |
| DRC, the kit's deck | no marker | **18 npc.2 markers** on run 16's GDS; not run on run 19's, which has the and2_0 spacing | sign-off `drc`, run 16 |

Figures marked "own check" come from the project's scripts
(`scripts/README.rst`), and misses are in bold. Runs 19 and 20 are
described in `runs/19_rebuilt_back_end.rst` and
`runs/20_clock_balance.rst`, and every run in `runs/README.rst`.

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
A rehearsal of this order from a clean clone took 24 minutes on a machine
shared with other runs, against the 20 minutes aimed at (`ci_time` in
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
