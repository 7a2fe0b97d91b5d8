# Amazonite-NCE

Amazonite-NCE is the neural audio codec encoder of the smart-glasses chip. It
takes four 24 kHz microphone channels on one PCM stream and turns each 13.3 ms
frame of each channel into four 8-bit codebook indices, using a 16-lane INT8
multiply-accumulate array, a BF16 softmax and a four-stage residual vector
quantizer, with weights streamed from the chip's DMA. It is implemented flat in
ASAP7 at 850 MHz with ten SRAM macros.

<img src="runs/third-pass-routed.png" width="300" alt="Routed block of run rel-3b: macro columns at the edges and centre, wires of M2 to M7 in the spines and the south band">

The design is specified in `doc/` (design plan, interface, integration notes,
review table). It is **not signed off**, and release 1.0 has not been made.
The outline is frozen at a core of 243.108 x 252.720 um, and the RTL at
`5e253d8` with the changes after the freeze that the plan lists (`8a920d8`,
and `1dc68f6`, which is equivalent to it).

The latest whole run, rel-3b (RTL `1dc68f6`, flow `06f643a`, pending list of
`d680f90`, 8 threads in every stage), took the frozen design through every
stage to GDS and through the whole `signoff run`, which ended in
**SIGNOFF OPEN**: 27 checks pass, and the one open check is `electrical`,
with 7 pins over the slew limit at SS, listed with its cause in
`signoff/pending`. Every own script passes. The kit-update ECO on rel-3b's
final database (run eco-3b, scripts of `b742e1a`) was routed and signed off
with the updated kit: **SIGNOFF FAIL**, 28 checks pass, including the
`frozen` check, and `electrical` fails on 13 SE pins of clock gate copies at
up to 0.325 ns (limit 0.32), listed in `signoff/pending`. Its netlist has no
banned cell, and its own scripts all pass. Release 1.0 needs SIGNOFF PASS
for both and is not made.

## Targets and results: frozen design

Figures are from run rel-3b (recorded in *Third pass* under `runs/` and in
`runs/signoff.csv`). Timing is sign-off's, with extracted parasitics. Paths
through the SRAMs and the IR figure are estimates, since the SRAM models
have a typical view only.

| Target | Limit | Measured (rel-3b) | State |
|---|---|---|---|
| Setup, `func`, SS | >= 0, with 45.4 ps kept for the kit update | +88.6 ps | met |
| Hold, `func`, SS, TT and FF | >= 0 | +20.5, +16.5, +5.0 ps | met |
| Hold, removal and output hold, `shift` | >= 0 | hold +19.9, +10.4, +5.0 ps at SS, TT, FF; removal and output hold met | met |
| Clock slew at TT | <= 60 ps | met on every clock pin | met |
| Slew, capacitance, fanout | kit limits | 7 pins over slew at SS, worst 0.372 ns (limit 0.32), 3 of them on one SDFHx1 output net | open |
| Routing, DRC | clean | 0 router markers, 0 deck violations | met |
| LVS, antenna, gate simulation, equivalence | clean | pass (antenna: no rules in the kit) | met |
| Static IR drop | <= 3% per rail | 1.89% (13.3 mV) at 71.2 mW | met |
| Cells | about 63,600 planned at LANES = 16 (ceiling 100,000) | 63,554 synthesized | met |
| Lanes, conv busy share | 16 to 32, >= 90% | 16, 100% | met |
| Quantizer stage, turnaround | <= 270 cycles at 32 lanes, <= 14 | 260.5 (521 at 16 lanes), 11 | met |
| Bench, mutants, coverage | all pass, 85%/70%, 90% | 17 of 17 runs; 26 of 30 and 16 of 20; 99.4% lines, 99.2% branches | met |
| Utilization | 56% at floorplan | 56.11% at floorplan, 57.52% final, local density 68.1% | met |
| Aspect ratio | <= 1.3 | 1.04 | met |
| SLVT share | <= 35% | 21.6% | met |
| Signal and supply layers | M1 to M7, supply M8 and M9 | M2 to M7 signals, mesh on M8 and M9 | met |
| Clock skew and insertion | 60 ps and 400 ps (core) | core skew 55.3 ps at SS, 40.7 ps at FF, insertion up to 376.4 ps | met |
| Scan shift, four-state run | pass | pass (8 chains, 10,977 flops) | met |

## Targets and results: kit-update ECO

Figures are from run eco-3b, the ECO stage of `make signoff` on rel-3b's
final database, timed by sign-off with the updated extraction rules (record
*Kit-update ECO* under `runs/`).

| Target | Limit | Measured (eco-3b) | State |
|---|---|---|---|
| Banned cells | none in the netlist | 0 of 72,152 cells (183 banned cells, 61 per Vt); 0 in the frozen netlist | met |
| Outline, pins, ports, logic, clock tree | as frozen | sign-off `frozen` check passes: 43 cells added, 12 resized, 4 moved | met |
| Macro places and orientations | as frozen | all 10 | met |
| Setup, `func`, SS | >= 0 | +70.6 ps (the update cost 19.2 ps: +88.6 to +69.4 ps before repair) | met |
| Hold, `func` and `shift`, every corner | >= 0 | func +23.7, +16.9, +5.2 ps; shift +22.1, +12.2, +5.2 ps (SS, TT, FF) | met |
| Slew, capacitance, fanout | kit limits | 13 pins over slew at SS, worst 0.325 ns, SE pins of clock gate copies on `scan_en` | open |
| Routing, DRC, LVS, equivalence, gate simulation | clean | pass; 0 markers, 0 deck violations | met |
| Static IR drop | <= 3% per rail | 1.89% at 71.4 mW | met |
| Own targets of the frozen design | as frozen | all pass: core skew 58.4 ps at SS, insertion up to 382.2 ps, SLVT 21.6%, utilization 57.53% | met |
| Scan shift | pass | 8 chains, 10,977 flops | met |

Stage times of rel-3 at 8 threads: synthesis to detailed placement 12.5 min,
clock tree 20 min, global route 15 min, detailed route 46.5 min (32.6 GB),
repair after routing 5 min, fill and GDS 3.5 min, sign-off run 39 min at 8
jobs (70 min at 4 jobs in rel-3b).

Closed: specification, model, RTL, testbench, scan chains, flow to GDS with
setup and hold repair after routing in both modes, hand-off views, sign-off
configuration, the own target checks, routing and DRC, clock skew,
insertion and slew, hold in `shift`, setup margin for the kit update. Open:
slew on seven pins (`signoff/pending`); its next attempt is to free the
larger scan flop drives for the flow's `repair_design`. The kit-update ECO
(kit script and check, repair, routing, views, its sign-off configuration and
own checks) runs inside `make signoff`, and eco-3b took it through every step:
its build took 58 min, its sign-off run 35 min. Open there: slew on 13 SE
pins after the reroute (`signoff/pending`). Signal layers and the IR drop are judged by the
signoff command itself, the other physical targets by
`scripts/check_targets.py`.

## Use

The sign-off judge is the machine's `signoff` command (`/usr/local/bin/signoff`),
which the project needs and does not contain. The flow needs OpenROAD, Yosys
(with read_slang), OpenROAD-flow-scripts at `$FLOW_HOME`, Verilator, Icarus,
KLayout and Python 3 with numpy.

| Command | Does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,mutants,coverage` beside the flow through global placement and scan stitching, `signoff run --early` on that database and the floorplan and chain check; a clean clone of `18576b3` passed it in 17 min 31 s at 3 threads, on a machine busy with a detailed route |
| `make place` | synthesis, floorplan, power grid, scan flops, global placement, scan stitching and detailed placement under `build/flow` |
| `make all` | the flow to `build/flow/final.odb` and `final.gds`, and the hand-off views (timing model and SPEF per corner, abstract, netlist, constraints) under `build/flow/views` |
| `make signoff` | the frozen design: `make all`, the whole `signoff run --record`, the IR results beside the views, `check_targets`, `scan_shift` and `four_state`; then the kit-update ECO on its final database: `check_kit`, `make eco`, `signoff run signoff/nce_eco.toml --record`, its views with their IR results, `check_eco` and the ECO's scan shift; stage times in `build/signoff/stages.txt` |
| `make check_floorplan` | holds the placed design to the floorplan and scan targets |
| `make kit_eco`, `make check_kit` | the kit update on a run-time copy of the kit, and its check |
| `make eco`, `make eco_views`, `make check_eco` | the kit-update ECO on the frozen final database under `build/eco` (repair, incremental global route, a new detailed route along its guides, repair by Vt after routing, fill and GDS), its hand-off views, and its own targets |
| `python3 model/gen_cases.py`, `python3 tb/directed_cases.py` | write the test vectors under `tests/cases` |

`build/` is a scratch folder. Each flow stage saves its database there and is
redone when the content of its inputs changes. A whole `make signoff` takes
about four hours at 8 threads (the frozen design, then the ECO with a second
detailed route) and needs 33 GB for each detailed route, which is why the two
designs run one after the other. The
thread count is part of every stage's stamp, so one count serves a whole run.
