# Amazonite-NCE

Amazonite-NCE is the neural audio codec encoder of the smart-glasses chip. It
takes four 24 kHz microphone channels on one PCM stream and turns each 13.3 ms
frame of each channel into four 8-bit codebook indices, using a 16-lane INT8
multiply-accumulate array, a BF16 softmax and a four-stage residual vector
quantizer, with weights streamed from the chip's DMA. It is implemented flat in
ASAP7 at 850 MHz with ten SRAM macros.

<img src="runs/first-pass-routed.png" width="300" alt="Routed block of run rel-1: macro columns at the edges and centre, wires of M2 to M7 in the spines and the south band">

The design is specified in `doc/` (design plan, interface, integration notes,
review table). It is **not signed off**. The RTL is frozen at `5e253d8` with a
core of 243.108 x 252.720 um. The first full pass, run rel-1 (RTL `5e253d8`,
flow `333bb48`), went through every stage to GDS and through the whole
`signoff run`, which ended in SIGNOFF FAIL with five checks failing. Those
items stand in `signoff/pending`.

## Targets and results

Figures are from run rel-1 (`make signoff`, recorded in *First pass* under
`runs/` and in `runs/signoff.csv`). Timing is sign-off's, with extracted
parasitics. Paths through the SRAMs are estimates, since their models have a
typical view only.

| Target | Limit | Measured (rel-1) | State |
|---|---|---|---|
| Setup, `func`, SS | >= 0 (40 ps kept for the kit update) | +3.3 ps | met, margin not kept |
| Hold, `func`, SS and FF | >= 0 | +17.2 ps SS, +2.6 ps FF | met |
| Hold and removal, `shift` | >= 0 | -367 ps hold, -99 ps removal at SS | open |
| Clock slew at TT | <= 60 ps | 138 ps at 34 of 10,958 pins | open |
| Slew, capacitance, fanout | kit limits | 59 pins on `scan_mode` over slew, 3 scan inputs unbuffered | open |
| Routing, DRC | clean | 4 router markers, 139 deck violations (M6 width, V7 enclosure) | open |
| LVS, antenna, gate simulation, equivalence | clean | pass (antenna: no rules in the kit) | met |
| Static IR drop | <= 3% per rail | 1.40% (9.8 mV) at 70.6 mW | met |
| Cells | about 50,000 (ceiling 100,000) | 62,666 synthesized at LANES = 16 | met |
| Lanes, conv busy share | 16 to 32, >= 90% | 16, 100% | met |
| Quantizer stage, turnaround | <= 270 cycles at 32 lanes, <= 14 | 260.5 (521 at 16 lanes), 11 | met |
| Bench, mutants, coverage | all pass, 85%/70%, 90% | 12 of 12 runs; 26 of 30 and 16 of 20; 99.4% lines, 99.2% branches | met |
| Utilization | 56% at floorplan | 55.99% at floorplan, 58.1% final, local density 68.1% | met |
| Aspect ratio | <= 1.3 | 1.04 | met |
| SLVT share | <= 35% | 21.1% | met |
| Signal and supply layers | M1 to M7, supply M8 and M9 | M2 to M7 signals, mesh on M8 and M9 | met |
| Clock skew and insertion | 60 ps and 400 ps (core) | 236 ps skew, insertion up to 553 ps at SS | open |
| Scan shift, four-state run | pass | 8 chains of 1,368 and 1,369 shift; no X on control outputs | met |

Closed: specification, model, RTL (frozen), testbench, scan chains, flow to
GDS and hand-off views, sign-off configuration and the own target checks.
Open, each with its figure in `signoff/pending` and its cause in *First
pass*: hold between the domains in `shift`, the clock tree's skew and slew,
the `scan_mode` net and the scan input buffers, the grid's stacked vias, and
the stacked-macro spacing (fixed in the floorplan since `c3263f4`, not yet
routed). The kit-update ECO has not been started. Signal layers and the IR
drop are judged by the signoff command itself; the other physical targets by
`scripts/check_targets.py`.

## Use

The sign-off judge is the machine's `signoff` command (`/usr/local/bin/signoff`),
which the project needs and does not contain. The flow needs OpenROAD, Yosys
(with read_slang), OpenROAD-flow-scripts at `$FLOW_HOME`, Verilator, Icarus,
KLayout and Python 3 with numpy.

| Command | Does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement and scan stitching, `signoff run --early` on that database and the floorplan and chain check |
| `make place` | synthesis, floorplan, power grid, scan flops, global placement, scan stitching and detailed placement under `build/flow` |
| `make all` | the flow to `build/flow/final.odb` and `final.gds`, and the hand-off views (timing model and SPEF per corner, abstract, netlist, constraints) under `build/flow/views` |
| `make signoff` | `make all`, the whole `signoff run --record`, then `check_targets`, `scan_shift` and `four_state`; stage times in `build/signoff/stages.txt` |
| `make check_floorplan` | holds the placed design to the floorplan and scan targets |
| `python3 model/gen_cases.py`, `python3 tb/directed_cases.py` | write the test vectors under `tests/cases` |

`build/` is a scratch folder. Each flow stage saves its database there and is
redone when the content of its inputs changes. A whole `make signoff` takes
about three hours at 8 threads and needs 35 GB for detailed routing.
