# Amazonite-NCE

Amazonite-NCE is the neural audio codec encoder of the smart-glasses chip. It
takes four 24 kHz microphone channels on one PCM stream and turns each 13.3 ms
frame of each channel into four 8-bit codebook indices, using a 16-lane INT8
multiply-accumulate array, a BF16 softmax and a four-stage residual vector
quantizer, with weights streamed from the chip's DMA. It is implemented flat in
ASAP7 at 850 MHz with ten SRAM macros, and from release 1.3 also as a 950 MHz
speed grade, `nce_950`, in the same outline on the updated kit, and from
release 1.4 as a derivative in a wide outline, `nce_wide`, at 850 MHz on the
updated kit.

<img src="runs/release-1.4-routed.png" width="300" alt="Routed wide-outline derivative of run rel-9 with its spare cells in red: five macro columns of two from the north edge, three spines and the band under them"> <img src="runs/release-1.2-routed.png" width="300" alt="Routed base of run rel-7 with its spare cells in red: macro columns at the edges and centre, wires of M2 to M7 in the spines and the south band"> <img src="runs/release-1.3-routed.png" width="300" alt="Routed 950 MHz grade of run rel-8 with its spare cells in red, in the same outline and macro columns">

The design is specified in `doc/` (design plan, interface, integration notes,
review table). The outline is frozen at a core of 243.108 x 252.720 um, and
the RTL at `5e253d8` with the changes after the freeze that the plan lists
(`8a920d8`; `1dc68f6`, which is equivalent to it; and `1e98b3d` and
`c3b58c7` of release 1.1).

Since release 1.4 the documents alone have changed, so every verdict and
figure below stands. The specification now says that a frame ends when
channel 3 has ended and every code word of the frame has been accepted,
gives the quantizer stage as read (521 cycles at 16 lanes, 264 at 32 lanes
in run lanes-32 of the bench, record *Trial netlist*), and closes gaps in
the descriptor fields, weight loading, frame buffers, the framer after a tag
error, the counters' layers, reserved bits, APB access after a reset, the
fields that may change while RUN is set, and the handling of DESC_ERROR.

**Release 1.4** (the wide-outline derivative `nce_wide`, tag
`release-1.4`) is signed off. `nce_wide` is the block in a slot wider than
it is tall (die 285.930 x 222.480 um), with the base's RTL, constraints and
bench at 850 MHz, taped out on the updated kit from synthesis on. Its
figures come from run rel-9: one `make signoff_wide THREADS=8` from an
empty build folder in a clean clone of `d574e14`, with an empty HOME, 22:01
UTC on 2026-12-26 to 00:42 UTC on 2026-12-27 (2 h 41 min; record *Wide-outline derivative*,
section Run rel-9). In that run itself `nce_wide` gave **SIGNOFF PASS**
with 28 checks passing, and every own script of the derivative passed: its
floorplan and chain check and self-test, its target script and self-test,
the hand-off views' timing in both modes at every corner, the scan shift and
its self-test, the four-state run, and the spare report and its self-test.
The tag is on the commit that adds the records; the commits after
`d574e14` change no file that a stage of the derivative reads, but for one
own check: `38130ab` adds to the derivative's floorplan check that every
macro lies in the core and on the M4 track grid (in rel-9 that held through
the floorplan stage, which stops otherwise), and that check and its
self-test were run on rel-9's databases after the run.

Two macro arrangements were taken to global route and compared (runs wide-e1
and wide-w1 at `8803bb5`): `act_west`, the activations alone on a spine along
the west edge, the weights and caches next, the codebooks' facing pair
against the east edge, was chosen over the plan's first (`act_east`) for
fewer hold buffers (4,452 against 5,869 at the tree stage), no setup
endpoint under +50 ps, local density 69.3% against 72.4%, and a core clock
40 ps earlier. Its routed trial (wide-t1) met every target, so no closure
step was needed; rel-9's final DEF and netlist equal the trial's by SHA-256.

Release 1.3's grade and release 1.2's three designs keep their verdicts: no
file that their stages read has changed. rel-7's build holds 28 content
stamps, which name 206 committed files, and rel-8's grade build 16 stamps,
which name 300 committed files of the grade's run-time tree (the others are
its own databases); every one of those files hashes the same at this
release's commit, the grade's tree generated again from it. Since release
1.3 the Makefile only includes `wide/wide.mk` as well, which defines no
target of theirs, and `scripts/ci.sh` adds the derivative's steps.

What changes with release 1.4:

- `wide/`: the derivative's settings (the slot's frozen core, the macro
  arrangements, the grade's early groups by Vt, the repair aim after
  routing), a patch of the floorplan stage (five columns of two, placed west
  to east from the arrangement's table), a patch of the clock tree stage
  (one region per spine and one for the band, the no-leaf rule on the
  longest trunk, with the grade's early groups by Vt), its sign-off
  configuration generated from the base's by `wide/generate.py`, its
  floorplan check (columns, spines, macros on the M4 grid, pin order), its
  target script (the base's budgets at SS and FF), its release script, and
  the comparison's own scripts; `make wide_STAGE` and `make signoff_wide`
  run the base's flow scripts in a tree of its own under `build/wide`.
- `signoff/nce_wide.limits.toml`, the derivative's locked limits.
- CI runs the derivative through global placement and scan stitching, with
  `signoff run --early` and its floorplan and chain check on it.
- The specification's section *Wide-outline derivative*, the integration
  notes' section of the same name, *Amazonite-NCE wide-outline pin places*,
  and review cases 45 to 49.
- The grade's global-route database bytes, which differed between runs with
  an equal DEF, were traced once: a repeat of that stage from rel-8's own
  tree database differs first in the library part of the file, with every
  design object equal (record *950 MHz speed grade*, section Global-route
  database bytes, traced).

**Release 1.3** (the 950 MHz speed grade `nce_950`, tag `release-1.3`) is
signed off. Its figures come from run rel-8: one `make signoff_950
THREADS=8` from an empty build folder in a clean clone of `001ff53`, with an
empty HOME, 16:48 to 19:20 UTC on 2026-12-26 (2 h 32 min; record *950 MHz
speed grade*, section Run rel-8). In that run itself `nce_950` gave
**SIGNOFF PASS** with 28 checks passing, and every own script of the grade
passed: its target script and self-test, the hand-off views' timing in both
modes at every corner, the scan shift and its self-test, the four-state run,
the spare report and its self-test, and the floorplan and chain check. The
tag is on the commit that adds the records; it changes no file that a stage
reads, so the grade's flow, constraints and configuration are `001ff53`'s.
The grade closed in two steps: the base's flow as it stands at 1,052 ps
(g950-1) met every target but left 0.12 mW of standard-cell power, and the
early clock groups by Vt (g950-2, whose layout rel-8 repeats) took 0.20 mW
more off, so no placement or RTL step was needed.

Release 1.2's three designs keep their verdicts: no file that their stages
read has changed since `853a28b`. rel-7's build holds 28 content stamps,
which name 206 committed files by SHA-256, and every one of those files
hashes the same at `001ff53` and at the tag; the Makefile only includes the grade's
`grade950/grade.mk`, which defines no target of theirs, and `scripts/ci.sh`
adds the grade's steps.

What changes with release 1.3:

- `grade950/`: the grade's functional constraints, design file and
  sign-off configuration (`signoff/nce_950.toml`), generated from the base's
  by `grade950/generate.py` with the core period and the crossing bounds at
  1,052 ps; its settings and synthesis settings, each read after the base's;
  a patch of the clock tree stage (an early clock group takes its top cell's
  RVT twin before a delay buffer, which saved 0.24 mW); its target script;
  `make g950_STAGE` and `make signoff_950`. The grade's make runs the base's
  flow scripts in a tree of its own under `build/g950`, on the updated kit
  from synthesis on.
- `signoff/nce_950.limits.toml`, the grade's locked limits.
- CI runs the grade through global placement and scan stitching, with
  `signoff run --early` and the floorplan and chain check on it.
- The specification's section *950 MHz speed grade*, the integration notes'
  section of the same name, and review cases 38 to 44.

**Release 1.2** (spare cells and a metal-only change, tag `release-1.2`) is
signed off. Its figures come from run rel-7: one `make signoff THREADS=8`
from an empty build folder in a clean clone of `853a28b`, with an empty
HOME, 07:47 to 12:59 UTC on 2026-12-26 (5 h 12 min; record *Release 1.2*,
section Run rel-7). In that run itself all three designs gave **SIGNOFF
PASS**, and every own script of each passed:

- the base `nce` (rel-7): 28 checks passing;
- its kit-update ECO `nce_eco` (eco-7, the tape-out database on the updated
  kit): 29 checks passing, `frozen` among them;
- the metal-only ECO `nce_metal_eco` (metal-7, the `ERROR_CTRL` change of
  the interface on eco-7's database, in spares and metal only):
  29 checks passing, `frozen` with `base_layers` among them.

The tag is on the commit that adds these records; it changes no file that
a stage reads, so its flow, constraints and configuration are `853a28b`'s.

What changed since release 1.1:

- Spare cells in the base, a layout addition with `rtl/` unchanged: 67 gate
  clusters and three groups of 16 scan flops behind clock gates that only
  `scan_en` opens, 1.00% of the standard-cell area at placement and 0.92%
  of the final (plan, section Spare cells; `scripts/spare_report.py`).
- `ERROR_CTRL` as a patch in `eco/` that `make patched` applies to a copy
  under `build/patched`, with a port bench and a unit bench of the register
  file written from the interface; the locked bench, the new benches and
  the mutants pass on the patched copy, and CI runs them.
- The metal-only ECO `nce_metal_eco` (`metal_eco.mk`, `flow/metal_eco.map`,
  `signoff/nce_metal_eco.toml`): the patched synthesis, the changed cones
  found against the base, the map onto spares, a screen of the patched
  layout against the patched synthesis, the route of the changed nets, its
  own report and a gate simulation of the port bench.
- After routing, a driver whose pin is over the slew limit goes to the next
  faster Vt; the ECOs' routes run again with a pin's net unwired when the
  router finds no access point (DRT-1231).
- Release 1.1's open items: the views leave no unconstrained endpoint in
  `shift` (record *Hand-off views in shift*); sign-off's `clock_skew_ns` is
  traced to `pcm_clk`'s lockup latch (plan, section Clock trees); and the
  verdicts come from one clean run.
- The hand-off timing from the views lists the unused spare flops apart and
  fails on any other unconstrained endpoint and on any register or SRAM
  whose clock pin carries no clock (record *Release 1.2*, section Hand-off
  timing: registers without a clock).
- `make signoff` runs all three designs and overlaps stages where memory
  allows.

**Release 1.1** (power recovery, tag `release-1.1`) has its figures from
run rel-5, the release run, and its ECO eco-5. Both designs are signed off
and meet both power targets:

- Frozen design (installed kit): **SIGNOFF PASS**, 28 checks passing, in
  rel-5's `make signoff` itself at `c525083`, with every own script of the
  frozen design passing.
- Kit-update ECO (updated kit): **SIGNOFF PASS**, 29 checks passing,
  `frozen` among them, with every own script of the ECO passing, in the
  ECO half of `make signoff` run again in rel-5's build folder at
  `051b536` (below).

How the release run was made: one `make signoff THREADS=8`, from an empty
build folder in a clean clone of `c525083`, started at 13:55 UTC. The
frozen flow took 6,869 s and its sign-off 1,930 s; `check_targets`, the scan
shift and the four-state run passed. The ECO's build passed (2,287 s, its
detailed route keeping 73,622 frozen nets' wires and routing 169), but its
sign-off failed `frozen`: the new clock balance after routing had also run in
the ECO and swapped two clock gates to SLVT, which the ECO's frozen clock
tree forbids. `051b536` runs the balance in the frozen design only and
changes nothing else. In the same build folder, at `051b536`, the frozen
post-route stage ran again and wrote a database identical to rel-5's (same
SHA-256), so the frozen final database, its sign-off and its checks stand;
the ECO half of `scripts/signoff.sh` (`check_kit`, `make eco`, the ECO's
sign-off run, its views, `check_eco` and its scan shift) then ran from the
ECO's post-route stage on and passed every step, ending at 18:20 UTC. So
release 1.1 has no single clean-checkout run in which both verdicts pass;
each verdict comes from a run of the commit that the tag holds, in one build
folder. The tag is on the commit that adds this paragraph, whose flow,
constraints and configuration equal `051b536`'s.

What changed since release 1.0 (record *Power recovery* for the figures):

- Each SRAM is clocked through a clock gate on its chip enable (`1e98b3d`),
  since the macro model draws its clock energy on every edge. The saving
  rests on that model, which has a typical view only, so it is an estimate.
- The clock tree ends at gate copies over leaf buffers, so that most of the
  tree and the registers stop in the cycles in which their gate is disabled
  (`5963939` to `f262336`), and after routing the tree is balanced by the Vt
  of its own cells on the extracted parasitics (`c525083`; plan, section
  Clock trees).
- Synthesis keeps every register's RTL name and encoding, so `rtl` and
  `equiv` list no unmatched RTL register: in rel-5's sign-off only the two
  scan lockup latches, which the layout flow adds, and `rtl` passed in 226 s
  (record *Register names*). A whole `make signoff` of release 1.0 from a
  clean checkout had failed `rtl` after 3,748 s with 54 registers unmatched
  or undecided, where the same check alone passed.
- Hand-off constraints for each mode, design and corner that need nothing but
  the views (record *Hand-off constraints*; integration notes, section
  Hand-off constraints).
- The ECO keeps the frozen wires and routes only the nets that it changed
  (record *ECO route with the frozen wires kept*).
- `check_targets` judges both power targets and the setup floor, `check_eco`
  the kit update's cost, and an extra bench loads and runs straight after a
  core reset.

**Release 1.0** (`a0f04df`, tag `release-1.0`) has its figures from run
rel-4 and its ECO eco-4, both SIGNOFF PASS (the frozen design on a sign-off
run at `31c2452` of rel-4's final database, since rel-4's own frozen run
failed only on a stale pending row). A second whole `make signoff` of
`a0f04df` from an empty build folder repeated rel-4's frozen flow exactly but
failed `rtl` as said above; that cause is fixed in release 1.1.

## Targets and results: release 1.4

The derivative `nce_wide` in release 1.4's run rel-9 (`runs/signoff.csv`,
record *Wide-outline derivative*) beside release 1.2's base (rel-7) and
kit-update ECO (eco-7), with extracted parasitics on the updated rules for
the derivative and the ECO. Skew, insertion, density, SLVT, spares and
banned cells are `wide/check_targets.py`'s figures. The derivative's limits
are the base's but for the outline and the setup floor; SRAM paths, SRAM
power and the IR figure are estimates, since the SRAM models have a typical
view only. Every target of the derivative is met.

| Target | Limit, derivative (release 1.2) | Derivative 1.4 (rel-9) | Base 1.2 (rel-7) | ECO 1.2 (eco-7) |
|---|---|---|---|---|
| `core_clk` | 850 MHz, 1.176 ns | 1.176 ns | 1.176 ns | 1.176 ns |
| Sign-off | SIGNOFF PASS | PASS, 28 checks | PASS, 28 checks | PASS, 29 checks |
| Sign-off power on the workload, TT | <= 60.0 mW | 47.39 mW | 47.65 mW | 47.84 mW |
| Standard-cell power | <= 13.3 mW | 12.87 mW | 13.08 mW | 13.26 mW |
| Setup, `func`, SS | >= +10 ps (base >= 40 ps; ECO >= 0) | +48.3 ps | +75.1 ps | +56.4 ps |
| Setup, `shift`, SS | >= 0 | +600.3 ps | +650.3 ps | +639.3 ps |
| Hold, `func`, SS, TT, FF | >= 0 | +8.1, +6.5, +1.7 ps | +13.5, +7.6, +2.4 ps | +17.7, +14.2, +7.9 ps |
| Hold, `shift`, SS, TT, FF | >= 0 | +8.1, +6.5, +5.1 ps | +16.6, +9.7, +0.9 ps | +18.4, +14.2, +6.9 ps |
| Clock slew at TT; slew, capacitance, fanout | <= 60 ps; kit limits | 50.1 ps; no pin over | 55.4 ps; no pin over | 58.6 ps; no pin over |
| `core_clk` skew at SS and FF, spares included | <= 60 ps at both | 49.7 ps, 41.6 ps | 49.5 ps, 41.8 ps | 51.4 ps, 42.9 ps |
| `core_clk` insertion at SS and FF | <= 400 ps at both | 360.2 ps, 228.1 ps | 387.6 ps, 245.3 ps | 393.5 ps, not read here |
| `apb_pclk`, `pcm_clk` skew at SS | <= 100 ps | 13.7, 15.8 ps | 4.2, 9.6 ps | not read here |
| Local density, 10.8 um bins | <= 70% | 69.3% | 68.3% | 68.3% |
| SLVT share | <= 35% | 21.4% | 21.4% | 21.4% |
| Static IR drop | <= 3% per rail, macros at 3.5 and 2.0 mW | 1.59% VDD, 1.22% VSS | 1.07% | 1.06% |
| Cells that the kit update bans | none | 0 | the installed kit | 0 |
| Outline, die area | die 285.930 x 222.480 um, 63,613 to 63,615 um2 (base's outline) | 285.930 x 222.480 um, 63,613.7 um2 | 247.428 x 257.040 um | as frozen |
| Utilization at floorplan; aspect ratio; spines | 56% within one point; <= 1.3; >= 30 um | 55.96%; die 1.285, core 1.291; 43.96 um | 55.96%; 1.04 | as frozen |
| Macros, pins, layers | in the core on the M4 grid; each interface on its edge in the base's order, `core_clk` at the south edge's middle; M1 to M7, supply M8 and M9 | pass | pass | pass |
| Scan | 8 balanced chains with spares; shift and four-state runs pass | 8 chains of 1,376 to 1,377 flops, spares included; pass | pass | pass |
| Spares | release 1.2's kinds and counts or more; logic cells within 60 um of a cluster | 67 clusters, 48 flops; 22.9 um | 67 clusters, 48 flops; 86.9 um over every cell | the base's |
| Bench goals | 16 to 32 lanes, conv busy >= 90%, stage <= 270 cycles at 32 lanes, turnaround <= 14 cycles | 16 lanes, 100%, 521 cycles at 16 lanes (264 at 32 lanes), 11 | the same | the same |
| Routing, DRC, LVS, equivalence, gate simulation | clean | pass; 0 router violations | pass | pass |
| Bench, mutants, coverage | all pass; 85%/70%; 90% | pass; 86.7%, 80.0%; 99.4% lines | the same | the same |
| Hand-off timing from the views alone | no unconstrained endpoint, every register clocked | pass: 0 and 0 of 11,031 in both modes at every corner; 48 unused spare flops listed apart in `func` | pass | pass |

Worst setup paths at SS that remain (rel-9's sign-off, +48.3 ps): see the
record *Wide-outline derivative*, section Run rel-9.

## Targets and results: release 1.3

The grade `nce_950` in release 1.3's run rel-8 (`runs/signoff.csv`, record
*950 MHz speed grade*) beside release 1.2's base (rel-7) and kit-update ECO
(eco-7), with extracted parasitics on the updated rules for the grade and
the ECO. Skew, insertion, density, SLVT, spares and banned cells are
`grade950/check_targets.py`'s figures. The grade's limits are its own where
they differ, in brackets for release 1.2. SRAM paths, SRAM power and the IR
figure are estimates, since the SRAM models have a typical view only. Every
target of the grade is met.

| Target | Limit, grade (release 1.2) | Grade 1.3 (rel-8) | Base 1.2 (rel-7) | ECO 1.2 (eco-7) |
|---|---|---|---|---|
| `core_clk` | 950 MHz, 1.052 ns (850 MHz, 1.176 ns) | 1.052 ns | 1.176 ns | 1.176 ns |
| Sign-off | SIGNOFF PASS | PASS, 28 checks | PASS, 28 checks | PASS, 29 checks |
| Sign-off power on the workload, TT | <= 60.0 mW | 53.08 mW | 47.65 mW | 47.84 mW |
| Standard-cell power | <= 14.86 mW (<= 13.3 mW) | 14.54 mW | 13.08 mW | 13.26 mW |
| Setup, `func`, SS | >= +10 ps (base >= 40 ps; ECO >= 0) | +35.3 ps | +75.1 ps | +56.4 ps |
| Setup, `shift`, SS | >= 0 | +654.8 ps | +650.3 ps | +639.3 ps |
| Hold, `func`, SS, TT, FF | >= 0 | +18.9, +17.1, +7.1 ps | +13.5, +7.6, +2.4 ps | +17.7, +14.2, +7.9 ps |
| Hold, `shift`, SS, TT, FF | >= 0 | +18.9, +12.9, +5.0 ps | +16.6, +9.7, +0.9 ps | +18.4, +14.2, +6.9 ps |
| Clock slew at TT; slew, capacitance, fanout | <= 60 ps; kit limits | 45.8 ps; no pin over | 55.4 ps; no pin over | 58.6 ps; no pin over |
| `core_clk` skew at SS, spares included (FF beside) | <= 52 ps at SS (<= 60 ps at SS and FF) | 47.2 ps (FF 48.8 ps) | 49.5 ps (41.8 ps) | 51.4 ps (42.9 ps) |
| `core_clk` insertion at SS | <= 400 ps | 375.0 ps | 387.6 ps | 393.5 ps |
| `apb_pclk`, `pcm_clk` skew at SS | <= 100 ps | 5.6, 13.0 ps | 4.2, 9.6 ps | not read here |
| Local density, 10.8 um bins | <= 70% | 64.5% | 68.3% | 68.3% |
| SLVT share | <= 35% | 21.3% | 21.4% | 21.4% |
| Static IR drop | <= 3% per rail | 1.70% VDD, 1.81% VSS (macros at 950 MHz) | 1.07% | 1.06% |
| Cells that the kit update bans | none (grade and ECO) | 0 | the installed kit | 0 |
| Outline, pins, utilization at floorplan, layers | the 850 MHz part's; 56%; M1 to M7, supply M8 and M9 | the same; 55.96%; pass | 55.96% | as frozen |
| Scan | 8 balanced chains with spares; shift and four-state runs pass | 8 chains of 1,376 to 1,377 flops, spares included; pass | pass | pass |
| Spares | release 1.2's kinds and counts or more; logic cells within 60 um of a cluster | 67 clusters, 48 flops; 19.5 um | 67 clusters, 48 flops; 86.9 um over every cell | the base's |
| Bench goals | 16 to 32 lanes, conv busy >= 90%, stage <= 270 cycles at 32 lanes, turnaround <= 14 cycles | 16 lanes, 100%, 521 cycles at 16 lanes (264 at 32 lanes), 11 | the same | the same |
| Routing, DRC, LVS, equivalence, gate simulation | clean | pass; 0 router violations | pass | pass |
| Bench, mutants, coverage | all pass; 85%/70%; 90% | pass; 86.7%, 80.0%; 99.4%, 99.2% | the same | the same |
| Hand-off timing from the views alone | no unconstrained endpoint, every register clocked | pass: 0 and 0 of 11,031 in both modes at every corner; 48 unused spare flops listed apart in `func` | pass | pass |

## Targets and results: release 1.2

Sign-off's figures of run rel-7 (`runs/signoff.csv`, record *Release 1.2*)
beside release 1.1's rel-5 and eco-5, with extracted parasitics; the ECOs
are timed with the updated extraction rules. Skew, insertion, density,
utilization and SLVT are `check_targets`' figures. Paths through the SRAMs,
the SRAM power and the IR figure are estimates, since the SRAM models have a
typical view only. Every target is met.

| Target | Limit | Base 1.1 (rel-5) | Base 1.2 (rel-7) | ECO 1.1 (eco-5) | ECO 1.2 (eco-7) | Metal-only ECO (metal-7) |
|---|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 28 checks | PASS, 28 checks | PASS, 29 checks | PASS, 29 checks | PASS, 29 checks |
| Sign-off power on the workload, TT | <= 60.0 mW | 47.61 mW | 47.65 mW | 47.79 mW | 47.84 mW | 47.84 mW |
| Standard-cell power | <= 13.3 mW | 13.04 mW | 13.08 mW (spares 0.005) | 13.21 mW | 13.26 mW | 13.26 mW |
| Setup, `func`, SS | base >= 40 ps and >= the update's cost + 10 ps; ECOs >= 0 | +83.2 ps | +75.1 ps | +64.9 ps (cost 18.6 ps) | +56.4 ps (cost 19.0 ps) | +56.4 ps |
| Hold, `func`, SS, TT, FF | >= 0 | +20.0, +14.1, +7.5 ps | +13.5, +7.6, +2.4 ps | +12.9, +9.8, +7.7 ps | +17.7, +14.2, +7.9 ps | +14.5, +11.8, +7.9 ps |
| Hold, `shift`, SS, TT, FF | >= 0 | +20.0, +12.6, +5.0 ps | +16.6, +9.7, +0.9 ps | +12.9, +9.8, +6.3 ps | +18.4, +14.2, +6.9 ps | +14.5, +13.1, +6.9 ps |
| Clock slew at TT; slew, capacitance, fanout | <= 60 ps; kit limits | 56.5 ps; no pin over | 55.4 ps; no pin over | 58.7 ps; no pin over | 58.6 ps; no pin over | 58.6 ps; no pin over |
| core_clk skew at SS and FF, spares included | <= 60 ps | 49.1, 40.8 ps | 49.5, 41.8 ps | 51.2, 42.3 ps | 51.4, 42.9 ps | 51.4, 42.8 ps |
| core_clk insertion at SS | <= 400 ps | 387.5 ps | 387.6 ps | 393.5 ps | 393.5 ps | 393.4 ps |
| Local density, 10.8 um bins | <= 70% | 68.7% | 68.3% | not read | 68.3% | 68.3% |
| SLVT share | <= 35% | 21.8% | 21.4% | 21.8% | 21.4% | 21.4% |
| Static IR drop | <= 3% per rail | 1.06% | 1.07% | 1.06% | 1.06% | 1.06% |
| Routing, DRC, LVS, equivalence, gate simulation | clean | pass | pass; 0 markers, 0 deck violations | pass | pass; 0 markers, 0 deck violations | pass; 0 markers, 0 deck violations |
| Layout changes against the start | ECO: as frozen, no banned cell; metal: base layers kept, spares only | the base | the base, with spares | 77 added, 13 resized, 4 moved | 85 added, 12 resized, 4 moved, 0 banned | 0 added, 0 removed, 0 resized, 0 moved; 10 of 852 spares used, 25 nets changed |
| Utilization at floorplan; scan | 56%; 8 balanced chains | 55.96%; 8 chains, 10,965 flops | 55.96%; 8 chains of 1,376 to 1,377 flops, spares included | 8 chains | 8 chains | 8 chains |
| Bench, mutants, coverage | all pass; 85%/70%; 90% | pass; 86.7%, 80.0%; 99.4%, 99.2% | pass; 86.7%, 80.0%; 99.4%, 99.2% | the same as the base | the same as the base | patched RTL: pass; 86.7%, 80.0%; 99.4%, 99.2% |
| `ERROR_CTRL` port bench in gate simulation | pass | not in 1.1 | not in the base | not in 1.1 | not in this design | 16 of 16 runs |
| Hand-off timing from the views alone | no unconstrained endpoint, every register clocked | 256 endpoints unconstrained in `shift` | pass: 0 unconstrained endpoints and 0 of 11,031 registers without a clock in both modes at every corner; 48 unused spare flops listed apart in `func` | the same as rel-5 | pass: the same as the base | pass: 0 and 0 in both modes at every corner; 32 unused spare flops (groups 1 and 2) listed apart in `func` |

## Targets and results: release 1.1, frozen design

Figures are from run rel-5 (record *Power recovery*, section Release run, and
`runs/signoff.csv`) beside rel-4's. Timing is sign-off's, with extracted
parasitics. Paths through the SRAMs, the SRAM power and the IR figure are
estimates, since the SRAM models have a typical view only.

| Target | Limit | 1.0 (rel-4) | 1.1 (rel-5) | State |
|---|---|---|---|---|
| Sign-off power on the workload, at TT | <= 60.0 mW | 71.2 mW | 47.6 mW (SRAM models 2.6 mW, an estimate) | met |
| Standard-cell power | <= 13.3 mW | 14.76 mW | 13.04 mW | met |
| Setup, `func`, SS | >= 40 ps, and >= the update's cost + 10 ps | +58.9 ps | +83.2 ps | met |
| Hold, `func`, SS, TT and FF | >= 0 | +18.6, +17.4, +5.9 ps | +20.0, +14.1, +7.5 ps | met |
| Hold, `shift`, SS, TT and FF | >= 0 | +18.6, +10.9, +5.0 ps | +20.0, +12.6, +5.0 ps | met |
| Clock slew at TT | <= 60 ps | 50.4 ps | 56.5 ps | met |
| Slew, capacitance, fanout | kit limits | no pin over; worst slew 0.294 ns | no pin over; worst slew 0.310 ns at SS (limit 0.32) | met |
| Routing, DRC | clean | 0 markers, 0 deck violations | 0 markers, 0 deck violations | met |
| LVS, gate simulation, equivalence, RTL match | clean | pass | pass; `rtl` and `equiv` list only the 2 lockup latches | met |
| Static IR drop | <= 3% per rail | 1.89% at 71.2 mW | 1.06% (7.4 mV) at 47.6 mW | met |
| core_clk skew, SS and FF | <= 60 ps | 55.7, 40.3 ps | 49.1, 40.8 ps | met |
| core_clk insertion | <= 400 ps | 376.2 ps | 387.5 ps at SS | met |
| apb_pclk and pcm_clk skew | <= 100 ps | met | 3.9 and 9.6 ps at SS | met |
| Cells | about 63,600 planned at LANES = 16 | 63,554 synthesized | 62,271 synthesized | met |
| Bench, mutants, coverage | all pass, 85%/70%, 90% | 17 of 17; 26 of 30, 16 of 20; 99.4%, 99.2% | the same | met |
| Utilization | 56% at floorplan | 56.11% at floorplan, 57.53% final | 55.96% at floorplan, 57.27% final, local density 68.7% | met |
| Aspect ratio | <= 1.3 | 1.04 | 1.04 | met |
| SLVT share | <= 35% | 21.6% | 21.8% | met |
| Signal and supply layers | M1 to M7, supply M8 and M9 | met | M2 to M7 signals, mesh on M8 and M9 | met |
| Scan shift, four-state run | pass | pass | 8 chains, 10,965 flops; pass | met |
| Lanes, conv busy share, quantizer | 16 to 32, >= 90%, <= 270 cycles at 32 lanes | 16, 100%, 521 cycles at 16 lanes (264 at 32 lanes) | the same | met |

Skew and insertion are `check_targets`' figures, over every register and
SRAM clock pin of `core_clk` with sign-off's parasitics. Sign-off's own
`clock_skew_ns` figure, which the configuration does not bound, reads
67.3 ps (59.5 ps in rel-4). It is `pcm_clk` at SS, to the lockup latch
`scan_lockup_0_0` counted at its falling edge, under `pcm_clk`'s 100 ps
limit (plan, section Clock trees).

## Targets and results: release 1.1, kit-update ECO

Figures are from eco-5, the ECO on rel-5's frozen final database, timed by
sign-off with the updated extraction rules (record *Power recovery*, section
Release run), beside eco-4's of release 1.0.

| Target | Limit | 1.0 (eco-4) | 1.1 (eco-5) | State |
|---|---|---|---|---|
| Sign-off power on the workload | <= 60.0 mW | 71.4 mW | 47.8 mW | met |
| Standard-cell power | <= 13.3 mW | 14.96 mW (eco-4 added 0.20) | 13.21 mW (0.17 added) | met, 0.09 mW to spare |
| Banned cells | none in the netlist | 0 of 72,217 cells | 0 of 71,456 cells (183 banned cells) | met |
| Outline, pins, ports, logic, clock tree | as frozen | `frozen` passes: 62 added, 18 resized, 2 moved | `frozen` passes: 77 added, 13 resized, 4 moved, 0 clock tree changes | met |
| Macro places and orientations | as frozen | all 10 | all 10 | met |
| Setup, `func`, SS | >= 0 | +71.1 ps (update cost 17.3 ps) | +64.9 ps (update cost 18.6 ps: +83.2 to +64.6 ps before repair) | met |
| Hold, `func`, SS, TT, FF | >= 0 | +23.5, +16.6, +5.6 ps | +12.9, +9.8, +7.7 ps | met |
| Hold, `shift`, SS, TT, FF | >= 0 | +23.4, +12.8, +5.6 ps | +12.9, +9.8, +6.3 ps | met |
| Slew, capacitance, fanout | kit limits | no pin over; worst slew 0.274 ns | no pin over; worst slew 0.297 ns at SS | met |
| Clock slew at TT | <= 60 ps | met | 58.7 ps | met |
| Routing, DRC, LVS, equivalence, gate simulation | clean | pass | pass; 0 markers, 0 deck violations | met |
| Static IR drop | <= 3% per rail | 1.89% at 71.4 mW | 1.06% at 47.8 mW | met |
| core_clk skew and insertion | 60 ps, 400 ps | 57.9 ps, 381.7 ps | 51.2 ps at SS (42.3 at FF), insertion up to 393.5 ps | met |
| Own targets of the frozen design | as frozen | all pass | all pass: SLVT 21.8%, utilization 57.28% | met |
| Scan shift | pass | 8 chains | 8 chains, 10,965 flops | met |

Stage times of rel-5 at 8 threads: the frozen flow 6,869 s (to the final
database, GDS and views; detailed route 36 min at a peak of 32.8 GB),
its sign-off run 1,930 s, `check_targets` 116 s, the scan shift 180 s; the
first ECO build 2,287 s. At `051b536`: the ECO from its post-route stage
518 s, its sign-off run 2,011 s, its views 412 s, `check_eco` 112 s and its
scan shift 145 s.

Closed: specification, model, RTL, testbench, scan chains, flow to GDS with
setup and hold repair after routing in both modes, hand-off views and
constraints for both designs, sign-off configuration, the own target checks,
routing and DRC, clock skew, insertion and slew, power on the workload, hold
in `shift`, setup margin for the kit update, electrical limits, and the
kit-update ECO with its own checks. Open: the eight surviving mutants in
`signoff/pending`, each with its reason (the mutation score itself passes at
86.7%). Listed weaknesses: release 1.1's two verdicts come from one build
folder at two commits, not from one clean run (above); the standard cells of
the ECO are 0.09 mW under their limit, and the clock slew at TT 1.3 ps.
Release 1.1's views left 256 D pins of `u_mem`'s capture registers
unconstrained in `shift` in OpenSTA; the cause, the kit's clock gates
without a `GCLK` function, is fixed in the views' Liberty copy since
(record *Hand-off views in shift*). Sign-off's own `shift` timing leaves the
SRAM paths untimed for the same reason, a `tool:` row in `signoff/pending`,
with the views' timing standing in. Signal layers and the IR drop are judged
by the signoff command itself, the other physical targets by
`scripts/check_targets.py`.

Release 1.2, closed: spare cells in the base, the `ERROR_CTRL` patch with
its benches, the metal-only ECO with its own checks, and release 1.1's open
items (the views in `shift`, sign-off's skew figure, one clean run). Open,
as in release 1.1: the eight surviving mutants and the `tool:` row in
`signoff/pending`. The `tool:` row was tried again on rel-7, eco-7 and metal-7 with
signoff 1.6d: still no row of their `shift` slack tables at FF ends on an SRAM pin,
against 4,808 in `func`, so the row stays. Listed weaknesses of rel-7: the base's least hold is
+0.9 ps at FF in `shift` and +2.4 ps in `func`,
both on the port path from `wgt_data[27]` into `u_wstream`, which the repair
by Vt after routing could not raise further; the kit-update ECO's standard
cells are 0.04 mW under their limit; the metal-only ECO's route gave
14 unchanged nets new wires (five clock roots among them, by
under 0.2 um), where the change asks for every other wire to be kept, and
`frozen` does not judge wires; in `func` the 48 unused spare flops get no
clock, and OpenSTA lists 45 of their scan inputs as unconstrained endpoints,
which the hand-off timing lists apart and the integration notes explain.

Release 1.4, closed: the wide-outline derivative `nce_wide`, signed off in
one clean run with every own script passing: its files, floorplan with two
arrangements compared at global route, tree regions per spine, flow,
configuration and own checks, with the RTL and constraints the base's and
no closure step needed after the routed trial (record *Wide-outline
derivative*); and the grade's global-route database bytes, traced once.
Open, as in release 1.3: the eight surviving mutants and the `tool:` row in
`signoff/pending` (tried again on rel-9: 0 of 44,450 `shift` slack rows at
FF end on an SRAM pin). Listed weaknesses of the derivative: its least hold
is +1.7 ps at FF in `func` (sign-off) and in `shift` (the views' timing);
local density is 69.3% against 70%; the macro-grid item of its floorplan
check was added after the release commit and run on rel-9's databases
afterwards, the floorplan stage's own legality stop having held it in the
run; OpenROAD's drop analysis used for the comparison's maps reads about ten
times sign-off's drop, so only the maps' shapes were used; and it has no
metal-only change of its own, so its spares are unused. The duplicates
tool lists nine pairs that the release adds, the largest
`wide/signoff.sh` against `grade950/signoff.sh` (73 lines) and the
self-test loop of `wide/check_targets.py` against the grade's; they were
left so that the grade's released scripts stay as they were. The comment
on the frame's end in `rtl/nce_seq.sv` says that the frame ends with the
acceptance of its last code word, which holds only when channel 3 has ended
before that word is taken. It stays, since the RTL of the released designs
is kept as it is.

Release 1.3, closed: the 950 MHz grade `nce_950`, signed off in one clean
run with every own script passing: its files, flow, constraints,
configuration and own checks, and its closure in two steps (record *950 MHz
speed grade*), with the RTL the base's. Open, as in release 1.2: the eight
surviving mutants and the `tool:` row in `signoff/pending`, which hold for
the grade's unchanged RTL and its `shift` timing alike (tried again on
g950-1 and g950-2: 0 of 44,640 `shift` slack rows at FF end on an SRAM pin).
Listed weaknesses of the grade: its least hold is +5.0 ps at FF in `shift`;
the `core_clk` skew at FF, which the grade's limit does not bound, is
48.8 ps, with its latest sink an SRAM clock pin (56.8 ps in g950-1, the move
not traced); the power estimate used to judge steps before sign-off reads
about 1.7 times sign-off's figure and is used only as a ratio to rel-7's;
and the grade has no metal-only change of its own, so its spares are placed
and reported but not used.

## Use

The sign-off judge is the machine's `signoff` command (`/usr/local/bin/signoff`),
which the project needs and does not contain. The flow needs OpenROAD, Yosys
(with read_slang), OpenROAD-flow-scripts at `$FLOW_HOME`, Verilator, Icarus,
KLayout and Python 3 with numpy; the arrangement comparison's congestion map
needs `xvfb-run` (Debian's `xvfb`), which no release or CI step uses.

| Command | Does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,mutants,coverage` beside the flow through global placement and scan stitching, `signoff run --early` on that database and the floorplan and chain check, for the metal-only ECO's patched copy its model tests, the register file's unit bench and the same sign-off checks, and for the 950 MHz grade and the wide-outline derivative each the currency of its generated files, its flow through scan stitching, `signoff run --early` and its floorplan and chain check; a clean clone of `8f66316` passed it (10 of 10 steps) in 31 min at 4 threads with an empty HOME, the grade's four steps passed in a clean clone of `3be06c9` at 4 threads, and the derivative's four with the kit update in a clean clone of `9004e07` at 4 threads with an empty HOME in 16 min (the derivative's flow to scan stitching 14 min); on CI's own machine the whole of `make ci` took 27 min before the derivative's steps were added and 45 min with them |
| `make place` | synthesis, floorplan, power grid, scan flops, global placement, scan stitching and detailed placement under `build/flow` |
| `make all` | the flow to `build/flow/final.odb` and `final.gds`, and the hand-off views (timing model and SPEF per corner, abstract, netlist, constraints) under `build/flow/views` |
| `make signoff` | the base: `make all`, the whole `signoff run --record`, the views with their timing and IR results, `check_targets`, `scan_shift`, `four_state` and the spare report; then the kit-update ECO on its final database: `check_kit`, `make eco`, `signoff run signoff/nce_eco.toml --record`, its views, `check_eco`, scan shift and spare report; then the metal-only ECO on the kit-update ECO's database: the patched copy and its benches' self-test, `make metal_eco`, `signoff run signoff/nce_metal_eco.toml --record`, its views, `check_metal_eco`, its targets, the port bench on its netlist, scan shift and spare report; stage times in `build/signoff/stages.txt`. Stages overlap where memory allows: the patched copy, its benches, the kit update and the patched synthesis run beside the base flow, the three detailed routes run one after another with no sign-off run beside them (a route takes up to 36 GB), then the base's and the kit-update ECO's sign-off runs go side by side, and the metal-only ECO's beside the other own checks |
| `make signoff_950` | the 950 MHz grade `nce_950` under `build/g950/out`: the updated kit, the grade's flow to GDS and its views, `signoff run signoff/nce_950.toml --record`, the views' timing and IR results, `grade950/check_targets.py` and its self-test, scan shift and its self-test, the four-state run and the spare report with its self-test; stage times in `build/signoff/stages_950.txt` |
| `make g950_STAGE` | any target of this Makefile for the grade, such as `g950_place`, `g950_global_route` or `g950_all`, run in the grade's own tree under `build/g950` |
| `make signoff_wide` | the wide-outline derivative `nce_wide` under `build/wide/out`: the updated kit, the derivative's flow to GDS and its views, its floorplan and chain check and self-test, `signoff run signoff/nce_wide.toml --record`, the views' timing and IR results, `wide/check_targets.py` and its self-test, scan shift and its self-test, the four-state run and the spare report with its self-test; stage times in `build/signoff/stages_wide.txt` |
| `make wide_STAGE` | any target of this Makefile for the derivative, such as `wide_stitch`, `wide_global_route` or `wide_all`, run in the derivative's own tree under `build/wide`; with `WIDE_DIR=FOLDER WIDE_ARRANGEMENT=NAME` a trial of another macro arrangement in a folder of its own; `make wide_check_floorplan` (and `_global`, `_selftest`) its floorplan and chain check |
| `wide/floorplan_figures.py`, `wide/congestion_map.tcl`, `wide/drop_map.py` | the arrangement comparison's figures on a global-route database (run inside an arrangement's tree; the congestion map under `xvfb-run`, since OpenROAD fills its heat maps only with its GUI), and a sign-off run's static drop as maps |
| `make check_floorplan` | holds the placed design to the floorplan and scan targets |
| `make kit_eco`, `make check_kit` | the kit update on a run-time copy of the kit, and its check |
| `make eco`, `make eco_views`, `make check_eco` | the kit-update ECO on the frozen final database under `build/eco` (repair, incremental global route, a detailed route of the changed nets with the frozen wires kept, repair by Vt after routing, fill and GDS), its hand-off views, and its own targets |
| `make handoff_sdc`, `make handoff_timing` (and `eco_` and `metal_eco_` of each) | hand-off constraints for each mode and corner beside the views, and OpenSTA timing of each mode from the views alone, which fails on an unconstrained endpoint or on a register or SRAM whose clock pin carries no clock, unused spare flops listed apart |
| `make patched`, `scripts/eco_benches.sh` | the copy of the RTL, model and tests with `eco/error_ctrl.patch` applied under `build/patched`, and the unit bench of its register file (`--selftest` breaks nine copies) |
| `make metal_eco`, `make check_metal_eco`, `make metal_eco_gatesim` | the metal-only ECO on the kit-update ECO's final database under `build/metal_eco` (patched synthesis, the map onto spares, the route of the changed nets, fill and GDS), its own report, and the port bench on its netlist |
| `make spare_report` (and `eco_`, `metal_eco_`) | the spares of a final database: types, places, ties, chains and power share |
| `python3 model/gen_cases.py`, `python3 tb/directed_cases.py` | write the test vectors under `tests/cases` |

`build/` is a scratch folder. Each flow stage saves its database there and is
redone when the content of its inputs changes. A whole `make signoff` of the
three designs took 5 h 12 min at 8 threads in run rel-7, and `make
signoff_950` of the grade 2 h 32 min in run rel-8, `make signoff_wide` of
the derivative 2 h 41 min in run rel-9, and each detailed
route needs up to 33.5 GB, which is why no sign-off run goes beside one on a
47 GB machine. The thread count is part of every stage's stamp, so one count
serves a whole run.
