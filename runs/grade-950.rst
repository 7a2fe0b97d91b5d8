=====================
950 MHz speed grade
=====================

The 950 MHz grade, ``nce_950``, is the block at a core period of 1,052 ps on
the updated kit from synthesis on (the specification's *Release 1.3: a
950 MHz speed grade*). Its flow is the base's, run by ``make g950_STAGE`` in
``build/g950`` with the grade's own settings, constraints and design file
(``grade950/``); no file that the base's stages read is changed. This record
holds the steps of its closure, each judged against the one before on its
paths and its power, in the order the specification gives: the base's flow
as it stands, then Vt and sizing and the clock tree, then placement, and
only then the RTL.

How the figures were read
=========================

- Setup at SS: ``grade950/path_picture.tcl`` on a stage's database, with
  propagated clocks once the tree is built, timed on the parasitics of a
  global route made with the flow's layers and adjustments (the updated
  kit's wire RC). It counts endpoints under a margin by capture clock and by
  unit, and splits the worst paths into launch (arrival at the start point),
  logic (cell delays), wire (net delays) and required time, marking a path
  with a port or an SRAM at either end, or whose wire is over 35% of its
  delay.
- Flow slacks: each stage's own report (``build/g950/out/flow/reports``).
- Power before sign-off: ``grade950/power_estimate.tcl``, OpenSTA's power at
  TT with sign-off's activity on the ports and on every register, clock gate
  and SRAM output (eco-7's sign-off activity, by name), propagated through
  the logic, with core-domain activities scaled by 950/850. It reads high
  against sign-off, so only its ratio to the same estimate of rel-7 counts:
  rel-7's global route reads 21.80 mW of standard cells in it (sign-off:
  13.08 mW for rel-7, 13.26 mW for eco-7 on the updated kit).
- Sign-off: ``signoff run signoff/nce_950.toml`` on the step's final
  database, in a folder of its own.

Step 1, run g950-1: the release 1.2 flow as it stands at 1,052 ps
=================================================================

Run g950-1 was ``make g950_global_route THREADS=8`` at ``8c63ad7`` (the grade's
files with no setting of its own: the base's flow, the base's settings, the
core period and the crossing bounds at 1,052 ps, synthesis for 1,052 ps, the
updated kit from synthesis on), then ``make g950_finish`` in the same build
folder, whose stamps were unchanged by the commits between, so the stages
after global route ran with the base's settings too. 13:49 to 15:44 UTC on
2026-12-26, in ``/work/main``'s build folder.

Flow slacks by stage
--------------------

Worst setup slack at SS in ps from each stage's report (ideal clocks up to
detailed placement, placement parasitics to the tree, global route's after
it, extracted after routing), beside rel-7's base at 1,176 ps on the
installed kit:

================================== ========= ==========
Stage                              g950-1    rel-7
================================== ========= ==========
global placement                   +47.5     +154.4
design repair (resize)             +36.7     +153.8
detailed placement                 +36.2     +147.1
after the tree, before its repair  -59.4     +101.9
global route, before its repair    -56.0     +27.7
global route, end                  +19.7     +57.9
after routing, extracted           +41.6     (not read)
after the repair by Vt             +56.1     +75.1
================================== ========= ==========

The misses after the tree and at global route are all one class, the scan
enable to the PCM FIFO's scan flops (``scan_en -> u_framer/u_fifo/...SE``,
-56.0 ps at global route, a port and wire path: 419 ps of logic and 234 of
wire). The flow leaves ``scan_en`` free in ``func`` so that shift paths are
repaired; sign-off holds it at 0 in ``func``, so the path does not exist
there, and the repair at global route took it to +45.8. The core clock's
worst path after the tree read +19.6 ps on the global route's parasitics.

Setup picture at global route
-----------------------------

``global_route.odb`` after its repair, timed on a global route of its own::

    1151 endpoints under 134 ps (0 under 0 ps, 0 under 10 ps)
    capture clock                endpoints   worst ps
    apb_pclk                            49       72.4
    core_clk                           923       20.1
    pcm_clk                            179       45.8

    unit of the endpoint         endpoints   worst ps
    u_apb_bridge                        47       78.1
    u_array                            734       20.1
    u_array/lane                       112       63.7
    u_code_out                           1       84.1
    u_framer                           177       45.8
    u_mem                                3      125.1
    u_regs                               6      113.4
    u_resets                             4       72.4
    u_rvq                                7       72.6
    u_softmax                           19       50.0
    u_wstream                           41       84.0

The worst twenty core paths all start at ``u_array/half_6`` and end at the
accumulator and requantizer registers of lanes 1, 5 and 6 (the select of the
accumulator's two halves, then the 32-bit add), 19 to 21 cells deep::

    slack  launch  logic  wire  required cells kind   start -> end
     20.1   427.3  782.3 103.2    1332.9    20 logic  u_array/half_6 -> u_requant/group[2].output_lane[5].register[23]
     23.5   427.3  782.3 100.3    1333.3    20 logic  u_array/half_6 -> u_accumulator/group[0].output_lane[5].register[23]
     33.8   427.3  795.0  77.1    1333.2    20 logic  u_array/half_6 -> u_requant/group[1].output_lane[6].register[31]
     36.4   427.3  793.8  75.1    1332.4    21 logic  u_array/half_6 -> u_accumulator/group[3].output_lane[1].register[31]

They are logic-bound (wire 9 to 12% of the path). The first port paths are
the flow-only scan enable class above (+45.8 ps); the first SRAM endpoints
(``u_mem``, 3) stand at +125.1 ps, so no path is macro-bound.

The plan expected the worst paths about 68 ps short before any work, from
eco-7's layout timed at 1,052 ps. The grade's own synthesis for 1,052 ps and
the flow's repair after the tree and at global route (to a 50 ps margin)
closed that before routing: +19.7 ps at the end of global route.

Hold repair at FF
-----------------

Hold buffers: 4,609 and 35 after the tree (func, shift), 446, 251 and 186 at
global route, 5,527 in all, against rel-7's 4,472, 34, 25, 413, 185 and 4
(5,133): 394 more, the cost of the faster logic on the short paths. After
routing, the repair by Vt left func hold at +5.0 ps and shift at -4.3 ps at
FF on the flow's extraction, with 5 shift endpoints unrepaired (rel-7:
+2.2 ps in shift; 1,027 cells were barred from shift swaps to keep func
setup, against 45 in rel-7).

Standard-cell power
-------------------

The estimate reads 24.52 mW of standard cells at global route, 1.125 times
rel-7's 21.80 mW at the same stage (the clock ratio is 1.118), which scales
to 14.71 mW from rel-7's 13.08 mW, or 14.92 mW from eco-7's 13.26 mW,
against the grade's 14.86 mW: the power, not the paths, is the binding
target, as the plan's review (row 23) said. The clock tree's early-group
delay buffers number 299 (232, 47, 15 and 5 in the four rounds); in eco-7's
sign-off power table, 356 of them drew 0.647 mW of 13.26 mW.

Step 1 carried to sign-off
--------------------------

The same build folder was taken on through detailed routing (0 violations,
34.7 min, peak 33.4 GB), the repair by Vt after routing and the finish
stage, and ``signoff run signoff/nce_950.toml`` judged its final database
(15:44 to 16:17 UTC), with ``grade950/check_targets.py`` after it:

- SIGNOFF FAIL with 28 checks passing and one failing, ``record``, because
  ``runs/signoff.csv`` held no row for ``nce_950`` yet (a run with
  ``--record`` writes it; the release run is one).
- Setup at SS +56.1 ps in ``func`` and +656.3 ps in ``shift``; hold +16.1,
  +11.4 and +5.0 ps at SS, TT and FF in ``func`` (the same in ``shift``).
- Sign-off power 53.28 mW; standard cells 14.74 mW (limit 14.86 mW).
- ``core_clk`` skew 49.7 ps at SS (insertion 327.2 to 377.0 ps) and
  56.8 ps at FF (196.6 to 253.3 ps), where the latest sinks are the clock
  pins of ``u_value`` (253.3 ps) and ``u_wgt1`` (244.6 ps), whose clock
  gates the tree stage fed from 145 and 100 um away; the registers alone
  spread 45 ps at FF. Clock slew at TT 44.1 ps.
- Local density 66.3%, SLVT 21.2%, static drop 1.69% (VDD) and 1.80%
  (VSS) with the macros' power at 950 MHz; 0 banned cells; 67 spare
  clusters and 48 spare flops, every logic cell in a bin at least a quarter
  full within 19.5 um of a cluster.
- The bench figures: 16 lanes, conv busy 100%, quantizer stage 521 cycles
  (260.5 as sign-off scales it to 32 lanes) and turnaround 11 cycles, the
  base's.

The hand-off views, their constraints and their timing, the scan shift and
its self-test, the four-state run and the spare report with its self-test
were then run on this build with the grade's sign-off script's commands and
passed; the views read +56.1 ps of setup and +5.0 ps of hold in both modes,
0 unconstrained endpoints and 0 of 11,031 registers without a clock.

So the flow as it stood met every target of the grade but the record on its
first run, with 0.12 mW of standard-cell power to spare. The FF skew of
56.8 ps is reported beside the SS figure, where the grade's 52 ps limit
stands; a clock balance after routing that also read FF was tried on this
database and ended at 56.1 ps at SS and 56.6 ps at FF, so it was dropped
(``3be06c9``).

Step 2, run g950-2: the clock tree's early groups by Vt, and the targets after routing
======================================================================================

Step 1 left 0.12 mW of standard-cell power and 2.3 ps of SS skew, with the
paths +56.1 ps over a +10 ps floor, so the step went to power first, as the
specification orders it: the clock tree's early-group delay buffers, and
the targets of the repairs after routing, which were the base's (+55 ps of
setup for the kit-update margin, which the grade does not need; 50 ps of
skew against the base's 60).

Changes (``60a12f3``, with ``f57cb01`` for how the grade's tree writes a
patched stage):

- ``grade950/flow/cts.tcl.patch``: an early group's gate copy or stand-in
  buffer first takes its RVT twin; a group still early after that takes a
  delay buffer. One more early-group round (``delay_rounds`` 5).
- ``post_route_setup_ps`` 25 (the +10 ps floor and 15 ps for the difference
  between the flow's extraction and sign-off's) and ``clock_skew_goal_ps`` 48.

Run g950-2 was ``make g950_global_route`` then ``make g950_finish`` at
``f57cb01`` at 8 threads in a build folder of its own (14:59 to 17:10 UTC),
then ``signoff run --only timing,power,ir`` on its final database and the
grade's target script.

Before and after, step by step:

============================================== ============ ============
Figure                                         g950-1       g950-2
============================================== ============ ============
early groups: RVT twins / delay buffers        0 / 299      238 / 180
global route, end: worst setup (flow)          +19.7 ps     +48.1 ps
picture at global route: endpoints under 134   1,151        725
picture at global route: worst core path       +20.1 ps     +46.4 ps
hold buffers, tree and global route            5,527        5,281
power estimate at global route, cells          24.52 mW     24.33 mW
  of it the clock group                        3.88 mW      3.69 mW
after routing, before the repair by Vt         +41.6 ps     +35.3 ps
repair by Vt: cells to SLVT                    4            0
clock balance by Vt: swaps, SS skew            19, 49.7 ps  17, 47.2 ps
hold after the repairs, func / shift (flow)    +5.0 / -4.3  +5.5 / +5.0
sign-off: setup, func, SS                      +56.1 ps     +35.3 ps
sign-off: least hold (FF)                      +5.0 ps      +5.0 ps
sign-off power                                 53.28 mW     53.08 mW
standard cells                                 14.74 mW     14.54 mW
  clock delay buffers (cells; mW)              323; 0.636   204; 0.399
  clock gates (mW)                             0.736        0.716
  clock tree buffers (mW)                      3.335        3.395
core_clk skew SS / FF                          49.7 / 56.8  47.2 / 48.8
local density                                  66.3%        64.5%
SLVT                                           21.2%        21.3%
============================================== ============ ============

The delay-buffer counts in the power rows include the slow clocks' root
delays and SRAM-gate chains, whose names the tree stage also gives
``_delay_``. The RVT twins took 0.237 mW of delay buffers out for 0.04 mW
more in the tree's other buffers. The FF skew also fell under 52 ps
(48.8 ps). Its latest sink is still ``u_value``'s SRAM clock pin, at
246.0 ps against 253.3 ps in g950-1, while the earliest FF sink moved by
under 1 ps. Both runs' balances took that SRAM's clock gate to SLVT, and the
tree stage fed it from the same net 145 um away, reaching it 6 ps earlier at
SS in g950-2 (404.9 ps against 410.8 ps); why it moved was not traced
further. Every target of the grade that these
checks read is met, with 0.32 mW of standard-cell power, 25.3 ps of setup
above the floor and 4.8 ps of SS skew to spare. The same settings went into
the release run unchanged (below), so no further step was taken: placement
and RTL changes had nothing left to close.

Paths that remain at SS
-----------------------

g950-2's final database timed on its sign-off SPEF at SS
(``grade950/path_picture.tcl``): 7 endpoints under +50 ps, none under
+10 ps, all in ``u_array``. The worst are the requantizer's output bits
224 to 231 from its step counter, 15 cells deep, logic-bound (wire 18%)::

    slack  launch  logic  wire  required cells kind   start -> end
     35.3   456.8  656.2 145.6    1293.9    15 logic  u_array/u_requant/step[0] -> u_array/u_requant/rq_data[230]
     39.3   456.8  656.6 145.1    1297.8    15 logic  u_array/u_requant/step[0] -> u_array/u_requant/rq_data[231]
     41.3   456.8  665.5 141.8    1305.4    15 logic  u_array/u_requant/step[0] -> u_array/u_requant/rq_data[224]
     55.5   455.1  769.1  25.1    1304.7    17 logic  u_softmax/store[7] -> u_softmax/held_far
     66.4   433.2  786.3  30.9    1316.9    22 logic  u_softmax/held_distance[3] -> u_softmax/store[496]

The paths from ``u_array/half_6`` into the accumulators, step 1's worst at
global route, are all above +50 ps here.

The tool: row tried again
-------------------------

Sign-off 1.6d's ``shift`` slack tables of g950-1 and g950-2 at FF hold 0
rows that end on an SRAM pin, of 44,640, against 4,808 of 49,853 in
``func``: sign-off still leaves the SRAMs untimed in ``shift``, as for
release 1.2's designs, so the ``tool:`` row stands for the grade too, and
the views' own timing in ``shift`` stands in.

Run rel-8 at ``001ff53``: release 1.3's run
===========================================

Run rel-8 was ``make signoff_950 THREADS=8`` from an empty build folder in a
clean clone of ``001ff53``, with an empty HOME, started at 16:48 UTC on
2026-12-26 and ended at 19:20 UTC (2 h 32 min). ``001ff53``'s stage inputs
equal g950-2's ``f57cb01``; only the grade's target script, its sign-off
script and records changed between them.

``signoff run signoff/nce_950.toml --record`` gave SIGNOFF PASS, and every
own script of the grade passed in the run itself. This is release 1.3's run.

Stage times
-----------

From ``build/signoff/stages_950.txt`` (stage, start in UTC, length, result)::

    generated      16:48:34      1 s  passed
    kit            16:48:35     43 s  passed
    flow           16:49:18   6807 s  passed
    signoff        18:42:45   1574 s  passed
    handoff        19:08:59    172 s  passed
    targets        19:11:51     99 s  passed
    targets_self   19:13:30    124 s  passed
    scan_shift     19:15:34    244 s  passed
    four_state     19:19:38      2 s  passed
    spares         19:19:40     45 s  passed

    flow databases, each with the time since the one before
    flow/floorplan.odb               2026-12-26 16:52:41     19 s
    flow/grid.odb                    2026-12-26 16:54:10     89 s
    flow/scan.odb                    2026-12-26 16:55:39     89 s
    flow/global_place.odb            2026-12-26 17:03:06    447 s
    flow/spares.odb                  2026-12-26 17:03:32     26 s
    flow/stitch.odb                  2026-12-26 17:04:00     28 s
    flow/resize.odb                  2026-12-26 17:04:49     49 s
    flow/detail_place.odb            2026-12-26 17:06:31    102 s
    flow/cts.odb                     2026-12-26 17:37:31   1860 s
    flow/global_route.odb            2026-12-26 17:50:42    791 s
    flow/detail_route.odb            2026-12-26 18:27:53   2231 s
    flow/post_route.odb              2026-12-26 18:32:03    250 s
    flow/final.odb                   2026-12-26 18:34:31    148 s

The synthesis (about 3 min) is not among the databases. Detailed routing
ended with 0 violations.

Verdict
-------

::

    SIGNOFF PASS nce_950: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable in a run with ``--record``, which wrote
``nce_950``'s 18 rows of ``runs/signoff.csv``; they are committed.

The same layout as g950-2
-------------------------

rel-8's final DEF and netlist equal g950-2's by SHA-256, its SPEF files
differ only in their date lines, and its tree stage's database equals
g950-2's byte for byte; its global route database differs in bytes with an
equal DEF, which was not traced. Its sign-off figures equal g950-2's in
every group that g950-2 ran, and its views' latencies equal those of views
built from g950-2's database. The layout, with the spares in red, is
``runs/release-1.3-routed.png``.

Global-route database bytes, traced
-----------------------------------

g950-2's build folder was deleted before its global-route database was
compared object by object, so the difference was traced on a repeat of the
stage instead: the global-route stage of rel-8 run again from rel-8's own
tree-stage database (a clean clone of ``001ff53``, rel-8's stamps and
databases up to the tree stage copied, 8 threads; its stamps matched, so
only the global-route stage ran), on 2026-12-26 at 21:07 UTC.

- The input, ``cts.odb``, is equal to rel-8's byte for byte; the repeat's
  ``global_route.odb`` is not (81,860,351 bytes against 81,860,311), and the
  first byte that differs is byte 611,892.
- The stage's log repeats rel-8's line for line, but for run times.
- A dump of every object of the design in both databases, sorted (instances
  with their masters, places and ids; nets with their ids; pins; block pins;
  every pin's access points and preferred access points; routing guides;
  properties; rows; tracks; the GCell grid; non-default rules; block vias),
  is equal in every file.
- The technology and the cell and macro libraries alone, read from the kit's
  LEF files and written as a database, take 1,330,598 bytes, and they come
  first in a database file, so the first difference lies in the library part
  ahead of the design. That part also holds what the router's pin access
  stores for each master's pins (its access patterns), which the Python
  interface cannot list; the access points that each instance's pins use
  are in the design part and equal.

So the repeat makes the same design, and the bytes differ in the library
part, most likely in its stored pin-access data (the router computes it on
8 threads; that their finishing order sets what is stored is a guess, not
shown). The design part, and so every DEF, is
unchanged; rel-8's detailed route, which reads that database, gave a final
DEF and netlist equal to g950-2's. Not checked: the pin-access patterns
themselves (no interface lists them), and whether a repeat at one thread is
byte-equal.

Own scripts
-----------

``grade950/check_targets.py``::

    PASS utilization_floorplan: 55.96% cells and macros over the core after scan replacement (56.21% with taps)
    PASS utilization_final: 57.53% cells and macros over the core (57.78% with taps), local density at most 64.5% in 10.8 um bins (at 56.2, 131.8 um, 301 bins)
    PASS aspect_ratio: core 243.108 x 252.720 um, 1.040; die 247.428 x 257.040 um, 1.039
    PASS slvt_share: SLVT 21.3% of 72912 logic cells (LVT 22109, RVT 35264, SLVT 15539); 842534 taps, fill and decap not counted
    PASS power_layers: VDD 12 straps on M8, 12 on M9, pins on M8/M9; VSS 12 straps on M8, 12 on M9, pins on M8/M9; 74471 routed signal and clock nets clear of M8 and M9
    PASS power: power_mw 53.08 mW (limit 60.0 mW)
    PASS cell_power: standard cells 14.54 mW without the SRAM models (2.70 mW) (limit 14.9 mW)
    PASS setup_slack: setup_slack_func_SS_ns +35.3 ps (floor 10.0 ps)
    PASS banned_cells: 0 of 915456 instances of the 183 banned cells
    PASS spare_reach: 67 clusters and 48 spare flops; 65032 logic cells outside the clock tree in bins at least 25% full are at most 19.5 um from the centre of one of 67 spare clusters
    PASS clock_trees: core_clk SS skew 47.2 insertion 327.8 to 375.0; core_clk FF skew 48.8 insertion 197.2 to 246.0; apb_pclk SS skew 5.6; pcm_clk SS skew 13.0 (ps; sign-off's SPEF)

The cell power's limit prints as 14.9 mW because the base's script formats
it to one decimal; the check holds 14.86 mW. Its self-test gave the base's
36 of 36 cases as expected with the grade's budgets (damaged copies and
figures caught, undamaged runs passing), and caught the grade's four (a banned cell swapped in, too few clusters, all clusters in
one corner, no banned-cell list).

The hand-off timing from the views alone, each mode and corner::

    nce func SS from the views: setup 35.3 ps, hold 18.9 ps, 0 unconstrained endpoints, 45 inputs of unclocked spare flops, 0 of 11031 registers without a clock, 48 unused spare flops without a clock
    nce func TT from the views: setup 206.0 ps, hold 17.1 ps, 0 unconstrained endpoints, 45 inputs of unclocked spare flops, 0 of 11031 registers without a clock, 48 unused spare flops without a clock
    nce func FF from the views: setup 251.1 ps, hold 7.1 ps, 0 unconstrained endpoints, 45 inputs of unclocked spare flops, 0 of 11031 registers without a clock, 48 unused spare flops without a clock
    nce shift SS from the views: setup 654.8 ps, hold 18.9 ps, 0 unconstrained endpoints, 0 of 11031 registers without a clock
    nce shift TT from the views: setup 734.8 ps, hold 12.9 ps, 0 unconstrained endpoints, 0 of 11031 registers without a clock
    nce shift FF from the views: setup 781.1 ps, hold 5.0 ps, 0 unconstrained endpoints, 0 of 11031 registers without a clock

Scan shift: 8 chains, 11,013 flops, 1,633 cycles, and its self-test's
broken chain fails. Four-state run: no X or Z on a control output after
the three resets. Spare report: 67 clusters in 67 distinct bins, flop
groups around (148.0, 29.6), (158.8, 62.1) and (148.0, 18.8) um ending
chains 0, 2 and 5, 0 spares in use; its self-test 6 of 6. The floorplan
and chain check: 8 chains of 1,376 to 1,377 flops, 2 lockup latches, no
chain ending on a synchronizer's first stage.

Sign-off's other figures: mutants 86.7% and 80.0% (26 of 30 and 16 of
20), coverage 99.4% and 99.2%, equivalence of 70 outputs and 10,983
registers, gate simulation from three seeds and all ones, 0 routing
violations, DRC and LVS passing; bench figures 16 lanes, conv busy 100%,
quantizer stage 521 cycles (260.5 as sign-off scales it to 32 lanes),
turnaround 11 cycles.
