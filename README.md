# Amazonite-NCE

Amazonite-NCE is the neural audio codec encoder of the smart-glasses chip. It
takes four 24 kHz microphone channels on one PCM stream and turns each 13.3 ms
frame of each channel into four 8-bit codebook indices, using a 16-lane INT8
multiply-accumulate array, a BF16 softmax and a four-stage residual vector
quantizer, with weights streamed from the chip's DMA. It is implemented flat in
ASAP7 at 850 MHz with ten SRAM macros.

<img src="runs/trial-placed.png" width="260" alt="Placed trial netlist: macro columns at the edges and centre, logic in the spines and the south band">

The design is specified in `doc/` (design plan, interface, integration notes,
review table). It is **not signed off**: the trial netlist is placed, and
clock tree, routing, GDS and the full sign-off run are the next work.

## Targets and results

The function figures come from commit `0d8333d` (`signoff run signoff/nce.toml
--only design,bench,mutants`), the layout figures from run trial-16 of the same
commit (`make place`, detailed placement), recorded in *Trial netlist* under
`runs/`. Layout slacks are placement estimates with ideal clocks.

| Target | Limit | Measured | State |
|---|---|---|---|
| Core clock at SS, setup | 1.176 ns, WNS >= 0 | +182 ps placed | placed only |
| Hold at FF | >= 0 | -6.3 ps placed, before hold repair (into the SRAM data pins) | open |
| Cells | about 50,000 (ceiling 100,000) | 61,941 synthesized at LANES = 16 (83,523 at 32) | |
| Lanes | 16 to 32 | 16 | bench |
| Conv busy share | >= 90% | 100% | bench |
| Quantizer stage, scaled to 32 lanes | <= 270 cycles | 260.5 (521 at 16 lanes) | bench |
| Quantizer turnaround | <= 14 cycles | 11 | bench |
| Bench runs | all pass | 10 of 10 | bench |
| Mutants | 85% of 30, 70% of 20 in control | 80% (24 of 30), control passes | open |
| Utilization at floorplan | 56% | 56.0% | placed |
| Aspect ratio | <= 1.3 | 1.04 (core 242.7 x 252.7 um) | placed |
| Spine width | >= 30 um | 54.9 um | placed |
| Signal layers | M1 to M7 | flow setting M2 to M7 | not routed |
| SLVT share | <= 35% | not measured | open |
| Static IR drop | <= 3% per rail | not measured | open |
| Clock tree, routing, DRC, LVS, antenna, coverage, gate simulation | clean | not run | open |

Closed: the specification, reference model, RTL, testbench and the placed
trial netlist. Open: the mutant survivors listed in `tb/pending`, and every
stage from the clock tree on. Two weaknesses are known and not yet fixed:
`wgt_valid` reaches the weight stream's clock-gate enable without passing a
port register, and `apb_pready` falls on the `apb_pclk` edge after
`apb_presetn` asserts rather than at once.

## Use

The sign-off judge is the machine's `signoff` command (`/usr/local/bin/signoff`),
which the project needs and does not contain. The flow needs OpenROAD, Yosys
(with read_slang), OpenROAD-flow-scripts at `$FLOW_HOME`, Verilator, Icarus,
KLayout and Python 3 with numpy.

| Command | Does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,mutants`, the flow through detailed placement, `signoff run --early` on the placed database and the floorplan check |
| `make place` | synthesis, floorplan, power grid, scan flops, global and detailed placement under `build/flow` |
| `make check_floorplan` | holds the placed design to the floorplan targets |
| `python3 model/gen_cases.py` | writes the test vectors under `tests/cases` |

`build/` is a scratch folder. Each flow stage saves its database there and is
redone when the content of its inputs changes.
