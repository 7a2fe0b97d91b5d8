# Amazonite-NCE

Amazonite-NCE is the neural audio codec encoder of the smart-glasses chip. It
takes four 24 kHz microphone channels on one PCM stream and turns each 13.3 ms
frame of each channel into four 8-bit codebook indices, using a 16-lane INT8
multiply-accumulate array, a BF16 softmax and a four-stage residual vector
quantizer, with weights streamed from the chip's DMA. It is implemented flat in
ASAP7 at 850 MHz with ten SRAM macros.

<img src="runs/release-routed.png" width="300" alt="Routed frozen design of run rel-4: macro columns at the edges and centre, wires of M2 to M7 in the spines and the south band">

The design is specified in `doc/` (design plan, interface, integration notes,
review table). The outline is frozen at a core of 243.108 x 252.720 um, and
the RTL at `5e253d8` with the changes after the freeze that the plan lists
(`8a920d8`, and `1dc68f6`, which is equivalent to it).

**Release 1.1** (power recovery) is in progress and not signed off. What
has landed since release 1.0:

- Each SRAM is clocked through a clock gate on its chip enable (`1e98b3d`),
  and the clock tree ends at gate copies over leaf buffers, so that most of
  the tree and the registers stop in the cycles in which their gate is
  disabled (plan, section Clock trees; record *Power recovery*).
- Synthesis keeps every register's RTL name and encoding, and `rtl` and
  `equiv` on a placed database list no unmatched RTL register (record
  *Register names*).
- Hand-off constraints for each mode, design and corner that need nothing but
  the views, with an OpenSTA run that times each mode from the views alone
  within 0.7 ps of sign-off's figures on rel-4's databases (record *Hand-off
  constraints*).
- The ECO keeps the frozen wires and routes only the nets that it changed:
  its extraction had rewritten the frozen wires, which the router misread
  (record *ECO route with the frozen wires kept*).
- The power targets, the setup floor and the kit update's cost are judged by
  `check_targets` and `check_eco`, and an extra bench loads and runs straight
  after a core reset.

Figures of release 1.1 so far come from run r11-1 at `799ae38`, measured on
a copy of its final database whose 743 leaf and stand-in nets were renamed
(r11-1r), since that run named them as their buffers and its own sign-off
could not read the netlist (fixed in `f262336`):

| Target | Limit | rel-4 | r11-1r | State |
|---|---|---|---|---|
| Sign-off power on the workload | <= 60.0 mW | 71.2 mW | 47.6 mW (SRAM models 2.6 mW, an estimate) | met on the copy |
| Standard-cell power | <= 13.3 mW | 14.76 mW | 13.04 mW | met on the copy, 0.26 mW to spare |
| Setup at SS | >= 40 ps, or the update's cost + 10 | +58.9 ps | +83.2 ps | met on the copy |
| Hold at FF, func and shift | >= 0 | +5.9, +5.0 ps | +7.5, +4.2 ps | met on the copy |
| core_clk skew and insertion at SS | 60 ps, 400 ps | 55.7, 376.2 ps | 78.5, 406.9 ps | missed |
| Static IR drop | <= 3% | 1.89% | 1.06% | met on the copy |

The clock tree misses its skew and insertion targets (a row in
`signoff/pending`), no whole sign-off of the frozen design or the ECO has
passed at release 1.1's commits, and the release run has not been made.
Run r11-2, at `b312558` with the names fixed, had not ended when this was
written.

**Release 1.0** is the commit that adds this paragraph, with its figures from
run rel-4 and its ECO, eco-4. Both designs are signed off:

- Frozen design (installed kit): **SIGNOFF PASS**, 28 checks passing, from
  `signoff run signoff/nce.toml` at `31c2452` on rel-4's final database.
- Kit-update ECO (updated kit): **SIGNOFF PASS**, 29 checks passing,
  `frozen` among them, in rel-4's `make signoff` itself.

How the release run was made: one `make signoff` at 8 threads, from an empty
build folder in a clean checkout of `0df2870`, rebuilt the frozen design
from the RTL and the ECO on its final database (4 h 31 min, 21:11 to 01:42
UTC). Its frozen sign-off ended SIGNOFF FAIL with every check passing except
`electrical`, whose only failing item was sign-off's rule that a pending row
under which nothing fails must be removed: no pin was over a limit. The
pending list without the slew rows (`31c2452`, which changes nothing else)
was checked out in that folder before the ECO's sign-off began, and the
frozen sign-off was run again on the same database at `31c2452`, which gave
SIGNOFF PASS. Every own script passed in the run. From `0df2870` to this
commit the pending list, the documents and the run records changed, and the
kit update now writes its Liberty files with a fixed gzip header time, so
that the updated kit's bytes repeat (they did not, which made a new
checkout build the ECO again); the Liberty text inside is unchanged, which
was compared.

A second whole `make signoff` of release 1.0 (`a0f04df`) from an empty build
folder, on a machine where every stage took about twice rel-4's time,
repeated rel-4's frozen flow exactly (the same setup, hold, power and wire
length), but its frozen sign-off ended SIGNOFF FAIL: `rtl` gave up after
3,748 s with 54 of 10,967 registers unmatched or undecided, where the same
check alone on the same database passed in 185 s. Synthesis had recoded a
state machine, merged equal registers and dropped constant bits, so the check
had to match registers by their function. The ECO half of that run was not
reached. Release 1.0's frozen verdict therefore rests on register matching
that did not repeat; the cause is being fixed for release 1.1 (record
*Register names*).

## Targets and results: frozen design

Figures are from run rel-4 (records *Scan control nets and port buffers*,
section Third attempt, and *Release 1.0* under `runs/`, and
`runs/signoff.csv`). Timing is sign-off's, with extracted parasitics. Paths
through the SRAMs and the IR figure are estimates, since the SRAM models
have a typical view only.

| Target | Limit | Measured (rel-4) | State |
|---|---|---|---|
| Setup, `func`, SS | >= 0, with 45.4 ps kept for the kit update | +58.9 ps (the update cost 17.3 ps) | met |
| Hold, `func`, SS, TT and FF | >= 0 | +18.6, +17.4, +5.9 ps | met |
| Hold, removal and output hold, `shift` | >= 0 | hold +18.6, +10.9, +5.0 ps at SS, TT, FF; removal and output hold met | met |
| Clock slew at TT | <= 60 ps | met on every clock pin | met |
| Slew, capacitance, fanout | kit limits | no pin over; worst slew 0.294 ns at SS (limit 0.32) | met |
| Routing, DRC | clean | 0 router markers, 0 deck violations | met |
| LVS, antenna, gate simulation, equivalence | clean | pass (antenna: no rules in the kit) | met |
| Static IR drop | <= 3% per rail | 1.89% (13.3 mV) at 71.2 mW | met |
| Cells | about 63,600 planned at LANES = 16 (ceiling 100,000) | 63,554 synthesized | met |
| Lanes, conv busy share | 16 to 32, >= 90% | 16, 100% | met |
| Quantizer stage, turnaround | <= 270 cycles at 32 lanes, <= 14 | 260.5 (521 at 16 lanes), 11 | met |
| Bench, mutants, coverage | all pass, 85%/70%, 90% | 17 of 17 runs; 26 of 30 and 16 of 20; 99.4% lines, 99.2% branches | met |
| Utilization | 56% at floorplan | 56.11% at floorplan, 57.53% final, local density 68.3% | met |
| Aspect ratio | <= 1.3 | 1.04 | met |
| SLVT share | <= 35% | 21.6% | met |
| Signal and supply layers | M1 to M7, supply M8 and M9 | M2 to M7 signals, mesh on M8 and M9 | met |
| Clock skew and insertion | 60 ps and 400 ps (core) | core skew 55.7 ps at SS, 40.3 ps at FF, insertion up to 376.2 ps | met |
| Scan shift, four-state run | pass | pass (8 chains, 10,977 flops) | met |

## Targets and results: kit-update ECO

Figures are from run eco-4, the ECO stage of rel-4's `make signoff` on its
frozen final database, timed by sign-off with the updated extraction rules
(records *Kit-update ECO* and *Release 1.0* under `runs/`).

| Target | Limit | Measured (eco-4) | State |
|---|---|---|---|
| Banned cells | none in the netlist | 0 of 72,217 cells (183 banned cells, 61 per Vt); 0 in the frozen netlist | met |
| Outline, pins, ports, logic, clock tree | as frozen | sign-off `frozen` check passes: 62 cells added, 18 resized, 2 moved | met |
| Macro places and orientations | as frozen | all 10 | met |
| Setup, `func`, SS | >= 0 | +71.1 ps (the update cost 17.3 ps: +58.9 to +41.6 ps before repair) | met |
| Hold, `func` and `shift`, every corner | >= 0 | func +23.5, +16.6, +5.6 ps; shift +23.4, +12.8, +5.6 ps (SS, TT, FF) | met |
| Slew, capacitance, fanout | kit limits | no pin over; worst slew 0.274 ns at SS | met |
| Routing, DRC, LVS, equivalence, gate simulation | clean | pass; 0 markers, 0 deck violations | met |
| Static IR drop | <= 3% per rail | 1.89% at 71.4 mW | met |
| Own targets of the frozen design | as frozen | all pass: core skew 57.9 ps at SS, insertion up to 381.7 ps, SLVT 21.6%, utilization 57.55% | met |
| Scan shift | pass | 8 chains, 10,977 flops | met |

Stage times of rel-4 at 8 threads, from its databases' times: synthesis to
detailed placement 16.5 min, clock tree 24.7 min, global route 13.5 min,
detailed route 48.4 min (peak about 33 GB), repair after routing 4.4 min,
fill and GDS 2.8 min; frozen sign-off run 34.8 min; ECO build 65.3 min (its
detailed route 43.8 min, peak 33.0 GB); ECO sign-off run 41.5 min. The
frozen sign-off again at `31c2452` took 42.6 min at 7 jobs, beside the
ECO's steps after routing.

Closed: specification, model, RTL, testbench, scan chains, flow to GDS with
setup and hold repair after routing in both modes, hand-off views for both
designs, sign-off configuration, the own target checks, routing and DRC,
clock skew, insertion and slew, hold in `shift`, setup margin for the kit
update, electrical limits (third attempt, `0df2870`), and the kit-update ECO
with its own checks. Open: the eight surviving mutants in `signoff/pending`,
each with its reason (the mutation score itself passes at 86.7%). Signal
layers and the IR drop are judged by the signoff command itself, the other
physical targets by `scripts/check_targets.py`.

## Use

The sign-off judge is the machine's `signoff` command (`/usr/local/bin/signoff`),
which the project needs and does not contain. The flow needs OpenROAD, Yosys
(with read_slang), OpenROAD-flow-scripts at `$FLOW_HOME`, Verilator, Icarus,
KLayout and Python 3 with numpy.

| Command | Does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,mutants,coverage` beside the flow through global placement and scan stitching, `signoff run --early` on that database and the floorplan and chain check; a clean clone of `70d2002` passed it in 12 min 38 s at 4 threads, on a machine busy with a clock tree stage |
| `make place` | synthesis, floorplan, power grid, scan flops, global placement, scan stitching and detailed placement under `build/flow` |
| `make all` | the flow to `build/flow/final.odb` and `final.gds`, and the hand-off views (timing model and SPEF per corner, abstract, netlist, constraints) under `build/flow/views` |
| `make signoff` | the frozen design: `make all`, the whole `signoff run --record`, the IR results beside the views, `check_targets`, `scan_shift` and `four_state`; then the kit-update ECO on its final database: `check_kit`, `make eco`, `signoff run signoff/nce_eco.toml --record`, its views with their IR results, `check_eco` and the ECO's scan shift; stage times in `build/signoff/stages.txt` |
| `make check_floorplan` | holds the placed design to the floorplan and scan targets |
| `make kit_eco`, `make check_kit` | the kit update on a run-time copy of the kit, and its check |
| `make eco`, `make eco_views`, `make check_eco` | the kit-update ECO on the frozen final database under `build/eco` (repair, incremental global route, a detailed route of the changed nets with the frozen wires kept, repair by Vt after routing, fill and GDS), its hand-off views, and its own targets |
| `make handoff_sdc`, `make handoff_timing` (and `eco_` of each) | hand-off constraints for each mode and corner beside the views, and OpenSTA timing of each mode from the views alone |
| `python3 model/gen_cases.py`, `python3 tb/directed_cases.py` | write the test vectors under `tests/cases` |

`build/` is a scratch folder. Each flow stage saves its database there and is
redone when the content of its inputs changes. A whole `make signoff` takes
about four and a half hours at 8 threads (the frozen design, then the ECO with a second
detailed route) and needs 33 GB for each detailed route, which is why the two
designs run one after the other. The
thread count is part of every stage's stamp, so one count serves a whole run.
