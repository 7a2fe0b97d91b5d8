=========================
Wide-outline derivative
=========================

The derivative ``nce_wide`` is the block in a slot wider than it is tall
(the specification's *Release 1.4: a derivative in a wide outline*): die
285.930 x 222.480 um, core 281.610 x 218.160 um, the base's RTL,
constraints and bench at 850 MHz, taped out on the updated kit from
synthesis on. Its flow is the base's, run by ``make wide_STAGE`` in
``build/wide`` with the derivative's own settings, floorplan and clock tree
stage (``wide/``); no file that the base's or the grade's stages read is
changed. This record holds the comparison of two macro arrangements at
global route, the routed trial of the one chosen, and the release run.

How the figures were read
=========================

- Flow slacks: each stage's own report and log
  (``build/wide/out/flow/reports``, ``logs``), on the updated kit's
  Liberty and layer resistance and capacitance, at SS.
- The comparison at global route: ``wide/floorplan_figures.py`` on each
  arrangement's ``global_route.odb``, which it routes globally again with
  the flow's layers and adjustments, and times on that route's parasitics
  at SS (and FF for the clocks), with propagated clocks. Its report gives
  the router's overflow, the routing congestion heat map that
  ``wide/congestion_map.tcl`` writes (OpenROAD's own map, which it fills
  only with its GUI running, so that script runs under ``xvfb-run``), the
  worst setup path from each memory clearing group's registers, the
  global-route length of the read data nets of each 256-bit macro and of
  the two capture registers' outputs, local density in 10.8 um bins as the
  target script counts it, each region's clock trunk from the tree stage's
  log, and skew and insertion of every clock over every register and SRAM
  clock pin.
- Endpoints and worst paths: ``grade950/path_picture.tcl`` on the same
  database, global-route parasitics, margin +50 ps: endpoints by capture
  clock and by unit, and the worst paths split into launch (arrival at the
  start point), logic (cell delays) and wire (net delays), each marked
  port, macro, or wire-bound where wire is over 35% of the path.
- Static drop: OpenROAD's grid analysis (``analyze_power_grid``, fed over
  the M9 straps, at SS, with the cells at OpenSTA's default activity and
  each macro at the plan's 3.5 or 2.0 mW). It reads 13 to 18% of the
  supply where sign-off's drop of the base's grid is under 2%, so its
  absolute figures are not used; its maps only show where the drop lies.
  The derivative's drop is judged by sign-off's ``ir`` check.
- Power: sign-off's own power check (``signoff run --only power``) of the
  routed trial, not the pre-route estimate.

The arrangements
================

Both stand the ten macros in five columns of two from the north edge, each
macro's pins facing a spine, and keep each capture group of the RTL on one
spine (settings ``wide_arrangements`` in ``wide/flow/settings.tcl``; the
floorplan stage places them by ``wide/flow/floorplan.tcl.patch``). Both
give three spines of 43.96 um and a band of 50.1 um under the columns, at
55.96% utilization after scan replacement, aspect ratio 1.291.

==================== ============================================ =============================================
Arrangement          act_east (the plan's first)                  act_west
==================== ============================================ =============================================
West to east         A ``u_wgt0``/``u_wgt1`` (pins east) on the   spine; E ``u_act0``/``u_act1`` (pins west) back
                     west edge; spine; B ``u_key``/``u_value``    to back with A ``u_wgt0``/``u_wgt1`` (pins east);
                     (west) back to back with C ``u_cb0``/        spine; B ``u_key``/``u_value`` (west) back to
                     ``u_cb1`` (east); spine; D ``u_cb2``/        back with C ``u_cb0``/``u_cb1`` (east); spine;
                     ``u_cb3`` (west) back to back with E         D ``u_cb2``/``u_cb3`` (west) on the east edge
                     ``u_act0``/``u_act1`` (east); spine
West spine           weights, K and V (x 35.4 to 79.4 um)         activations (x 2.2 to 46.1 um)
Centre spine         codebooks (x 145.9 to 189.8 um)              weights, K and V (x 96.1 to 140.1 um)
East spine           activations, code port (x 239.8 to 283.8 um) codebooks (x 206.6 to 250.5 um)
==================== ============================================ =============================================

The clock tree stage of the derivative (``wide/flow/cts.tcl.patch``) finds
the spines between the column blocks and gives the core clock one tree for
each spine and one for the band, the spine farthest from the clock port
along the edge taking the rule of no leaf level; it also carries the
grade's early groups by Vt (an RVT twin before a delay buffer).

Runs wide-e1 and wide-w1: each arrangement to global route
==========================================================

``make wide_global_route THREADS=8`` (act_east, then the settings' default)
and ``make wide_global_route THREADS=8 WIDE_DIR=build/wide_west
WIDE_ARRANGEMENT=act_west``, both at ``8803bb5``, side by side, 20:10 to
21:06 UTC on 2026-12-26; act_west's build began from a copy of act_east's
synthesis, whose stamp it shares. Synthesis on the updated kit gave
9,229.1 um2 of cells (flops counted as scan flops), 55.96% of the slot's
core with the macros.

=========================================== ====================== ======================
Figure (SS unless named)                    act_east (wide-e1)     act_west (wide-w1)
=========================================== ====================== ======================
Global placement, worst setup (ideal)       +177.1 ps              +133.8 ps
Detailed placement, worst setup (ideal)     +90.0 ps               +132.0 ps
Tree stage: core clock target (0.8 qu.)      396.0 ps              355.8 ps
Tree stage: hold buffers                    5,869                  4,452
Global route, before its repair             -4.0 ps                +39.6 ps
Global route, end of stage                  +29.8 ps               +66.8 ps
Global-route hold buffers                   375                    328
Overflow; wire length                       0; 849,366 um          0; 834,714 um
Congestion (router's map, 0.6 um cells)     99th percentile 94%,   99th percentile 91%,
                                            48,627 cells over 80%  44,721 cells over 80%
Endpoints under +50 / 0 ps (path picture)   1 / 0                  0 / 0
Worst path                                  +49.4 ``scan_en`` to   +67.2 ``u_array/half_6``
                                            the PCM FIFO's SE      to an accumulator lane
                                            (port; held at 0 by    (logic: 804 ps logic,
                                            sign-off in func)      123 ps wire)
Clearing groups A, B, C, D: worst slack     +429.8, +300.7,        +363.4, +362.4,
                                            +420.9, +453.0         +501.5, +389.9
Read nets, u_wgt0 / u_wgt1 (total um)       25,225 / 1,944         24,659 / 2,310
Read nets, u_key / u_value                  25,519 / 3,067         25,589 / 3,451
Read nets, u_cb0 / u_cb1 / u_cb2 / u_cb3    24,801 / 1,996 /       24,414 / 2,226 /
                                            24,353 / 2,751         23,920 / 3,184
Capture outputs, west / east (total um)     2,139 / 1,768          1,506 / 2,018
Local density, 10.8 um bins                 72.4% (over 70%)       69.3%
Trunks: west / centre / east / band         198 / 146 / 243 / 61   234 / 148 / 209 / 37
Farthest root                               east, 243 um           west, 234 um
core_clk SS: skew; insertion                61.6; 377.8 to 439.5   61.2; 344.0 to 405.2
core_clk FF: skew; insertion                43.0; 231.3 to 274.3   43.5; 204.2 to 247.7
apb_pclk / pcm_clk skew SS                  16.9 / 10.4            14.2 / 18.0
Static drop map (OpenROAD, relative only)   highest in the west    highest at the top and
                                            and centre spines at   the foot of the centre
                                            mid-height             (weight) spine
=========================================== ====================== ======================

The figures' reports are ``runs/wide-act_east-figures.txt`` and
``runs/wide-act_west-figures.txt``, the path pictures
``runs/wide-act_east-paths.txt`` and ``runs/wide-act_west-paths.txt``, the
placed layouts ``runs/wide-act_east-placed.png`` and
``runs/wide-act_west-placed.png``, the congestion maps
``runs/wide-act_east-congestion.png`` and
``runs/wide-act_west-congestion.png`` (blue free, red full; the macros read
full on their lower layers, which they block), and OpenROAD's drop maps
``runs/wide-*-drop-vdd.png`` and ``-vss.png`` (red is each map's worst).

What the comparison shows
-------------------------

- Neither arrangement overflows, and the congestion maps differ little:
  the band and the spines are green, the hot cells lie along the macros'
  pin edges and over the macros' blocked lower layers.
- Setup: in act_west no endpoint is under +50 ps at global route; its worst
  paths are the array's own logic (the half-select to the accumulator and
  requantizer lanes, 16 to 19 cells, wire 13% of the path), not wire-bound,
  macro-bound or port paths. In act_east the only endpoint under +50 ps is
  the scan enable to the PCM FIFO, which sign-off does not time in func.
- The read buses are alike in both (each column's far macro's read nets
  run about 96 um down its column to the capture mux; the near one's about
  9 um), since both keep each capture group's macros facing one spine.
- Clearing groups B and C span two spines in both; their worst paths keep
  over +300 ps, so the fan-out that cost the base its first trial's margin
  does not bind here.
- The tree: act_west puts the codebooks, with the most registers behind
  their capture, in the east spine, 209 um from the port, and the
  activations, with few, on the 234 um trunk of the west spine; act_east
  puts the east spine's 202 clock sinks (activations and code port) on the longest trunk
  (243 um). Its core clock target came out 40 ps later (396 against
  356 ps), which took 1,417 more hold buffers at the tree stage, and both
  its insertion (439.5 ps) and its local density (72.4%) are over their
  targets at global route.
- act_west's insertion at SS (405.2 ps) and skew (61.2 ps) on global-route
  parasitics are also just over the targets of 400 and 60 ps; the flow's
  clock balance after routing, on extracted parasitics, aims at 390 and
  50 ps. The routed trial shows whether it reaches them.

act_west is chosen: fewer hold buffers (power), the better setup, density
under 70% and the earlier clock, at equal routability and read buses. The
settings name it since ``d574e14``.

Run wide-t1: the routed trial of act_west
=========================================

wide-w1's build folder was taken on through detailed routing, the repair by
Vt after routing and the finish stage (``make THREADS=8
WIDE_DIR=build/wide_west WIDE_ARRANGEMENT=act_west wide_finish`` with the
flow files of ``8803bb5``, whose stamps were unchanged), 21:43 to 22:26 UTC:
detailed routing 36 min, 0 violations after its last pass, peak 30.8 GB.
Then ``signoff run signoff/nce_wide.toml --only timing,power,ir -D
flow=build/wide_west/out/flow`` judged its final database (22:32 to
22:49 UTC), and ``wide/check_targets.py`` and ``wide/check_floorplan.py``
ran on it:

- Sign-off's timing, power and IR groups: 10 checks passed (PARTIAL, since
  the other groups were left out).
- Setup at SS +48.3 ps in ``func`` (floor +10) and +600.3 ps in
  ``shift``; hold in ``func`` +8.1, +6.5 and +1.7 ps at SS, TT and FF, in
  ``shift`` +8.1, +6.5 and +5.1 ps. The repair after routing found setup
  already over its +25 ps aim and swapped none for it; the hold repair by
  Vt took 185 swaps in ``func``.
- Sign-off power on the workload 47.39 mW (limit 60); standard cells
  **12.87 mW** (limit 13.3; rel-7's base 13.08, eco-7 13.26), macros
  34.52 mW by the limits' figures.
- ``core_clk`` skew 49.7 ps at SS and 41.6 ps at FF, insertion 310.6 to
  360.2 ps at SS and 186.5 to 228.1 ps at FF, over 10,764 register and 10
  SRAM clock pins; the clock balance after routing took 17 swaps. On
  global-route parasitics the same tree had read 61.2 ps and 405.2 ps at
  SS, so both estimates were pessimistic by more than the margin that the
  balance needed. ``apb_pclk`` and ``pcm_clk`` skew 13.7 and 15.8 ps at SS;
  clock slew at TT 50.1 ps.
- Local density 69.3% (limit 70%), at the same bin as at global route,
  (99.4, 99.4) um in the weight spine; SLVT 21.4% of 72,075 logic cells;
  0 banned cells; 67 spare clusters and 48 spare flops, every logic cell in
  a bin at least a quarter full within 22.9 um of a cluster.
- Static drop (sign-off's ``ir``, the macros at 3.5 and 2.0 mW): 1.59% of
  VDD and 1.22% of VSS at worst; under the band 1.06% and 1.10%. The maps
  (``wide/drop_map.py`` on sign-off's results) are
  ``runs/wide-trial-drop-vdd.png`` and ``-vss.png``: the drop is highest in
  the west spine next to the activation column's foot, and the band is
  under 1.1% along its whole width.
- The floorplan and chain check passed on its detailed placement (11 of 11).

So the trial meets every target that it was judged on, the power target
with 0.43 mW to spare, and no closure step was needed before the release
run: the plan's cheapest-first steps (floorplan and pins, the tree's
regions and targets, Vt and sizing, placement) were not taken, since no
figure failed. The standard-cell power came out under rel-7's, against the
plan's ledger of about 13.08 mW plus what the new floorplan adds: the tree
stage's 4,452 hold buffers against rel-7's 5,133 and the early groups by
Vt account for some of it; the split was not measured.

Run rel-9: release 1.4
======================

One ``make signoff_wide THREADS=8`` from an empty build folder in a clean
clone of ``d574e14``, with an empty HOME, 22:01:11 UTC on 2026-12-26 to
00:42:13 UTC on 2026-12-27 (2 h 41 min). It began while the trial's detailed
route ran; the two detailed routes did not overlap, and no sign-off run went
beside either.

Stages
------

From ``build/signoff/stages_wide.txt`` (stage, start in UTC, length,
result)::

    generated        22:01:11      0 s  passed
    kit              22:01:11     40 s  passed
    flow             22:01:51   6846 s  passed
    floorplan_self   23:55:57    116 s  passed
    signoff          23:57:53   1879 s  passed
    handoff          00:29:12    222 s  passed
    targets          00:32:54    114 s  passed
    targets_self     00:34:48    137 s  passed
    scan_shift       00:37:05    262 s  passed
    four_state       00:41:27      2 s  passed
    spares           00:41:29     44 s  passed

The flow's stages: synthesis 3 min, floorplan to detailed placement 12 min,
the tree stage 29 min, global route 10 min, detailed route 43 min, the
repair after routing 6 min, finish 3 min, then the views.

Verdict
-------

::

    SIGNOFF PASS nce_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable in a run with ``--record``, which wrote
``nce_wide``'s 18 rows of ``runs/signoff.csv``; they are committed.

The same layout as the trial
----------------------------

rel-9's detailed-route database equals wide-t1's byte for byte, and its
final DEF and netlist equal wide-t1's by SHA-256, so every figure of the
trial above holds for rel-9, and sign-off's timing, power and IR figures of
the two runs are equal. The layout, with the spares in red, is
``runs/release-1.4-routed.png``.

Own scripts
-----------

``wide/check_targets.py``::

    PASS utilization: utilization 0.5596 (cells and macros over the core, after scan replacement)
    PASS aspect_ratio: aspect ratio 1.291, core 281.610 x 218.160 um
    PASS utilization: utilization 0.5596 (cells and macros over the core, after scan replacement)
    PASS aspect_ratio: aspect ratio 1.291, core 281.610 x 218.160 um
    PASS utilization: utilization 0.5596 (cells and macros over the core, after scan replacement)
    PASS aspect_ratio: aspect ratio 1.291, core 281.610 x 218.160 um
    PASS utilization: utilization 0.5596 (cells and macros over the core, after scan replacement)
    PASS aspect_ratio: aspect ratio 1.291, core 281.610 x 218.160 um
    PASS utilization: utilization 0.5596 (cells and macros over the core, after scan replacement)
    PASS aspect_ratio: aspect ratio 1.291, core 281.610 x 218.160 um
    PASS utilization: utilization 0.5596 (cells and macros over the core, after scan replacement)

Its self-test gave the base's 36 of 36 cases as expected with the
derivative's budgets, and caught the grade's four (a banned cell swapped in,
too few clusters, all clusters in one spot, no banned-cell list).

The hand-off timing from the views alone, each mode and corner::

    nce func SS from the views: setup 48.3 ps, hold 8.1 ps, 0 unconstrained endpoints, 45 inputs of unclocked spare flops, 0 of 11031 registers without a clock, 48 unused spare flops without a clock
    nce func TT from the views: setup 260.8 ps, hold 6.5 ps, 0 unconstrained endpoints, 45 inputs of unclocked spare flops, 0 of 11031 registers without a clock, 48 unused spare flops without a clock
    nce func FF from the views: setup 319.7 ps, hold 1.7 ps, 0 unconstrained endpoints, 45 inputs of unclocked spare flops, 0 of 11031 registers without a clock, 48 unused spare flops without a clock
    nce shift SS from the views: setup 600.3 ps, hold 8.1 ps, 0 unconstrained endpoints, 0 of 11031 registers without a clock
    nce shift TT from the views: setup 684.2 ps, hold 6.5 ps, 0 unconstrained endpoints, 0 of 11031 registers without a clock
    nce shift FF from the views: setup 733.1 ps, hold 1.7 ps, 0 unconstrained endpoints, 0 of 11031 registers without a clock

The views read 1.7 ps of hold in ``shift`` at FF where sign-off reads
5.1 ps; the views' constraints count from the port with the mean latency,
which sign-off does not, and both are over 0.

Scan shift: 8 chains, 11,013 flops, 1,633 cycles, and its self-test's
broken chain fails. Four-state run: no X or Z on a control output after the
three resets. Spare report: 67 clusters in 67 distinct bins, flop groups
around (191.2, 18.8), (180.3, 40.3) and (169.6, 18.7) um ending chains 0, 3
and 4, 0 spares in use, 0.001 mW of the standard cells' 12.87 mW; its
self-test 6 of 6. The derivative's floorplan and chain check passed on the
detailed placement (11 of 11: columns and spines of 43.96 um, pins in the
base's order, 8 chains of 1,376 to 1,377 flops, 2 lockup latches, no chain
ending on a synchronizer's first stage), and its self-test (the base's 15
cases and the derivative's 4) caught every damage.

After the run, ``38130ab`` added to that check that every macro lies in the
core and on the M4 track grid (in rel-9 the floorplan stage's own legality
check held it, which stops the stage otherwise). The check of ``38130ab``
was run on rel-9's scan and detailed-placement databases: 11 of 11 passed
(``10 macros in the core on the M4 track grid``), and its self-test caught
the base's 15 damages and the derivative's 5, the new one a macro moved half
a track.

Worst paths that remain at SS
-----------------------------

``grade950/path_picture.tcl`` on rel-9's final database with sign-off's SS
parasitics (``runs/wide-rel-9-paths.txt``): 11 endpoints under +60 ps, 2
under +50, none under +10, all in ``u_array``: the half-select register
``u_array/half_6`` to the accumulator's and requantizer's lane 6 registers,
17 to 19 cells, 793 to 804 ps of logic and 144 ps of wire (15%), so
logic-bound, not wire-, macro- or port-bound; worst +48.3 ps. The same class
led at global route (+67.2 ps).

The tool: row tried again
-------------------------

Sign-off 1.6d's ``shift`` slack table of rel-9 at FF holds 0 rows that end
on an SRAM pin, of 44,450, against 4,808 of 49,663 in ``func``: sign-off
still leaves the SRAMs untimed in ``shift``, so the ``tool:`` row stands for
the derivative too, and the views' own timing in ``shift`` stands in (least
hold +1.7 ps at FF above, SRAM paths included).

Open and weaknesses
-------------------

- The eight surviving mutants and the ``tool:`` row, as in release 1.2 and
  1.3; the derivative's RTL is the base's.
- The least hold is +1.7 ps at FF in ``func`` (sign-off) and in ``shift``
  (the views' timing), the smallest margin of the released designs; the
  repair by Vt after routing left 2 endpoints of its ``func`` list.
- Local density is 69.3% against the 70% limit, at one bin of the weight
  spine; an ECO that adds cells there has 0.7 points.
- The power ledger's split of the derivative's 0.21 mW saving against eco-7
  (hold buffers, early groups by Vt, the floorplan) was not measured.
- OpenROAD's own drop analysis, used for the comparison's maps, reads about
  ten times sign-off's drop; only its maps' shapes were used.
- No metal-only change exists for the derivative, so its spares are placed
  and reported but unused.
- The macro-grid item of the floorplan check was added after the release
  commit and run on rel-9's databases afterwards (above).
