===========
Release 1.2
===========

Release 1.2's verdicts must come from one ``make signoff THREADS=8`` from
an empty build folder in a clean clone, with every own script of the three
designs passing. This record holds each such run: rel-7, release 1.2's run,
and rel-6 before it, whose hand-off timing failed.

Run rel-7 at ``853a28b``: release 1.2's run
===========================================

Run rel-7 was ``make signoff THREADS=8`` from an empty build folder in a
clean clone of ``853a28b``, with an empty HOME, started at 07:47 UTC on
2026-12-26 and ended at 12:59 UTC (5 h 12 min). Its base is rel-7, the
kit-update ECO on rel-7's final database eco-7, and the metal-only ECO on
eco-7's final database metal-7. ``853a28b`` differs from rel-6's ``913ee39``
in the hand-off timing (``b4d0528`` and ``853a28b``, above) and in documents
only, and the stages overlapped as in rel-6.

All three sign-off runs gave SIGNOFF PASS, and every own script of the
three designs passed, the hand-off timing of all three among them. This is
release 1.2's run.

Stage times
-----------

From ``build/signoff/stages.txt`` (stage, start in UTC, length, result)::

    kit            07:47:49     40 s  passed
    patched        07:48:29      1 s  passed
    eco_benches    07:48:30    930 s  passed
    check_kit      08:04:00     10 s  passed
    metal_synth    08:04:10    139 s  passed
    four_state     08:06:29      2 s  passed
    flow           07:48:29   8110 s  passed
    scan_shift     10:03:39    167 s  passed
    eco            10:03:39   3607 s  passed
    metal_eco      11:03:46   1772 s  passed
    signoff        11:33:18   2094 s  passed
    eco_signoff    11:33:18   2415 s  passed
    handoff        12:13:33    193 s  passed
    targets        12:16:46    115 s  passed
    spares         12:18:41     10 s  passed
    eco_handoff    12:18:51    649 s  passed
    check_eco      12:29:40    128 s  passed
    eco_shift      12:31:48    145 s  passed
    eco_spares     12:34:13     11 s  passed
    check_metal    12:34:24     37 s  passed
    metal_gatesim  12:35:01    531 s  passed
    metal_shift    12:43:52    112 s  passed
    metal_signoff  12:13:33   2064 s  passed
    metal_handoff  12:47:57    609 s  passed
    metal_targets  12:58:06     96 s  passed
    metal_spares   12:59:42     11 s  passed

    flow databases, each with the time since the one before
    flow/floorplan.odb               2026-12-26 07:51:04     20 s
    flow/grid.odb                    2026-12-26 07:52:38     94 s
    flow/scan.odb                    2026-12-26 07:54:24    106 s
    flow/global_place.odb            2026-12-26 08:00:46    382 s
    flow/spares.odb                  2026-12-26 08:01:14     28 s
    flow/stitch.odb                  2026-12-26 08:01:46     32 s
    flow/resize.odb                  2026-12-26 08:02:42     56 s
    flow/detail_place.odb            2026-12-26 08:04:49    127 s
    flow/cts.odb                     2026-12-26 08:42:35   2266 s
    flow/global_route.odb            2026-12-26 08:57:21    886 s
    flow/detail_route.odb            2026-12-26 09:45:26   2885 s
    flow/post_route.odb              2026-12-26 09:50:54    328 s
    flow/final.odb                   2026-12-26 09:54:35    221 s
    eco/repair.odb                   2026-12-26 10:09:46    911 s
    eco/detail_route.odb             2026-12-26 10:54:25   2679 s
    eco/post_route.odb               2026-12-26 10:59:08    283 s
    eco/final.odb                    2026-12-26 11:02:07    179 s
    metal_eco/repair.odb             2026-12-26 11:05:37    210 s
    metal_eco/detail_route.odb       2026-12-26 11:28:06   1349 s
    metal_eco/post_route.odb         2026-12-26 11:28:12      6 s
    metal_eco/final.odb              2026-12-26 11:31:03    171 s

The base flow took 8,110 s, against 7,445 s in rel-6 for the same steps on
the same inputs: the clock tree, global and detailed routing and the stages
after them took 9 to 25% longer (the clock tree 2,266 s against 1,962,
detailed route 2,885 s against 2,568, at the same peak of 32.9 GB), while
the stages before the tree took within 12% of rel-6's either way, for a
cause outside the flow that was not traced. eco-7's route stopped once on
DRT-1231 at the same D pin in ``u_mem`` as eco-6's and routed clean on the
second attempt with that net unwired (peak 33.2 GB); metal-7's route ended
with 0 markers on its first attempt (18.6 min, peak 33.5 GB).

Verdicts
--------

::

    SIGNOFF PASS nce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nce_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nce_metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` is not applicable in a run with ``--record``, which writes the
three designs' rows of ``runs/signoff.csv``; rel-7's rows came out the same
as rel-6's, byte for byte, so the committed file holds both runs' rows.

The same databases as rel-6
---------------------------

rel-7's base has the same final database, DEF, netlist and timing views
(SS, TT and FF) as rel-6's, by SHA-256. eco-7's and metal-7's final DEF
and netlist equal eco-6's and metal-6's; their database files differ in
bytes, which was not traced, and the patched synthesis only in the source
paths of its attributes. The GDS files differ only in the dates of the
library and cell headers (their records compared one by one), and the SPEF
files only in their date lines. Of sign-off's figures, 108 for the base and 113 for each ECO, only the
RTL simulation's run time differs from rel-6's. The layout picture that
rel-7's final DEF gives is the committed one, byte for byte. So rel-6's
figures and weaknesses stand for rel-7; the sections below give rel-7's own
outputs.

Hand-off timing
---------------

The last line of each hand-off timing report, base, kit-update ECO and
metal-only ECO in that order::

    nce func SS from the views: setup 75.1 ps, hold 14.7 ps, 0 loaded drivers without parasitics, 0 unconstrained endpoints, 45 inputs of unclocked spare flops, 0 of 11031 registers without a clock, 48 unused spare flops without a clock
    nce func TT from the views: setup 327.7 ps, hold 8.4 ps, 0 loaded drivers without parasitics, 0 unconstrained endpoints, 45 inputs of unclocked spare flops, 0 of 11031 registers without a clock, 48 unused spare flops without a clock
    nce func FF from the views: setup 381.5 ps, hold 2.1 ps, 0 loaded drivers without parasitics, 0 unconstrained endpoints, 45 inputs of unclocked spare flops, 0 of 11031 registers without a clock, 48 unused spare flops without a clock
    nce shift SS from the views: setup 650.3 ps, hold 14.7 ps, 0 loaded drivers without parasitics, 0 unconstrained endpoints, 0 inputs of unclocked spare flops, 0 of 11031 registers without a clock, 0 unused spare flops without a clock
    nce shift TT from the views: setup 729.2 ps, hold 8.4 ps, 0 loaded drivers without parasitics, 0 unconstrained endpoints, 0 inputs of unclocked spare flops, 0 of 11031 registers without a clock, 0 unused spare flops without a clock
    nce shift FF from the views: setup 774.7 ps, hold 2.1 ps, 0 loaded drivers without parasitics, 0 unconstrained endpoints, 0 inputs of unclocked spare flops, 0 of 11031 registers without a clock, 0 unused spare flops without a clock
    nce func SS from the views: setup 56.4 ps, hold 17.3 ps, 0 loaded drivers without parasitics, 0 unconstrained endpoints, 45 inputs of unclocked spare flops, 0 of 11031 registers without a clock, 48 unused spare flops without a clock
    nce func TT from the views: setup 310.5 ps, hold 13.3 ps, 0 loaded drivers without parasitics, 0 unconstrained endpoints, 45 inputs of unclocked spare flops, 0 of 11031 registers without a clock, 48 unused spare flops without a clock
    nce func FF from the views: setup 376.8 ps, hold 7.9 ps, 0 loaded drivers without parasitics, 0 unconstrained endpoints, 45 inputs of unclocked spare flops, 0 of 11031 registers without a clock, 48 unused spare flops without a clock
    nce shift SS from the views: setup 639.3 ps, hold 17.3 ps, 0 loaded drivers without parasitics, 0 unconstrained endpoints, 0 inputs of unclocked spare flops, 0 of 11031 registers without a clock, 0 unused spare flops without a clock
    nce shift TT from the views: setup 721.0 ps, hold 13.3 ps, 0 loaded drivers without parasitics, 0 unconstrained endpoints, 0 inputs of unclocked spare flops, 0 of 11031 registers without a clock, 0 unused spare flops without a clock
    nce shift FF from the views: setup 768.1 ps, hold 6.9 ps, 0 loaded drivers without parasitics, 0 unconstrained endpoints, 0 inputs of unclocked spare flops, 0 of 11031 registers without a clock, 0 unused spare flops without a clock
    nce func SS from the views: setup 56.4 ps, hold 17.3 ps, 0 loaded drivers without parasitics, 0 unconstrained endpoints, 30 inputs of unclocked spare flops, 0 of 11031 registers without a clock, 32 unused spare flops without a clock
    nce func TT from the views: setup 310.4 ps, hold 13.4 ps, 0 loaded drivers without parasitics, 0 unconstrained endpoints, 30 inputs of unclocked spare flops, 0 of 11031 registers without a clock, 32 unused spare flops without a clock
    nce func FF from the views: setup 376.8 ps, hold 7.9 ps, 0 loaded drivers without parasitics, 0 unconstrained endpoints, 30 inputs of unclocked spare flops, 0 of 11031 registers without a clock, 32 unused spare flops without a clock
    nce shift SS from the views: setup 639.3 ps, hold 17.3 ps, 0 loaded drivers without parasitics, 0 unconstrained endpoints, 0 inputs of unclocked spare flops, 0 of 11031 registers without a clock, 0 unused spare flops without a clock
    nce shift TT from the views: setup 720.9 ps, hold 13.4 ps, 0 loaded drivers without parasitics, 0 unconstrained endpoints, 0 inputs of unclocked spare flops, 0 of 11031 registers without a clock, 0 unused spare flops without a clock
    nce shift FF from the views: setup 768.1 ps, hold 6.9 ps, 0 loaded drivers without parasitics, 0 unconstrained endpoints, 0 inputs of unclocked spare flops, 0 of 11031 registers without a clock, 0 unused spare flops without a clock

Base (rel-7)
------------

SIGNOFF PASS with 28 checks. Setup +75.1 ps at SS in
func; hold at FF +2.4 ps in func and +0.9 ps in
shift, on the port path from ``wgt_data[27]`` into ``u_wstream`` as in
rel-6. ``check_targets`` passed all nine targets::

    PASS utilization_floorplan: 55.96% cells and macros over the core after scan replacement (56.21% with taps)
    PASS utilization_final: 57.44% cells and macros over the core (57.69% with taps), local density at most 68.3% in 10.8 um bins (at 142.6, 2.2 um, 301 bins)
    PASS aspect_ratio: core 243.108 x 252.720 um, 1.040; die 247.428 x 257.040 um, 1.039
    PASS slvt_share: SLVT 21.4% of 72494 logic cells (LVT 22078, RVT 34875, SLVT 15541); 844186 taps, fill and decap not counted
    PASS power_layers: VDD 12 straps on M8, 12 on M9, pins on M8/M9; VSS 12 straps on M8, 12 on M9, pins on M8/M9; 74033 routed signal and clock nets clear of M8 and M9
    PASS power: power_mw 47.65 mW from build/signoff/nce/report.json (limit 60.0 mW)
    PASS cell_power: standard cells 13.08 mW, total_w of 916680 instances in build/signoff/nce/power/instances.tsv without the SRAM models (8 fakeram7_256x256, 2 fakeram_256x128, 2.57 mW) (limit 13.3 mW)
    PASS setup_slack: setup_slack_func_SS_ns +75.1 ps from build/signoff/nce/report.json (floor 40.0 ps)
    PASS clock_trees: core_clk SS 10764+10 sinks skew 49.5 insertion 338.1 to 387.6; core_clk FF 10764+10 sinks skew 41.8 insertion 203.5 to 245.3; apb_pclk SS 93+0 sinks skew 4.2 insertion 371.1 to 375.2; apb_pclk FF 93+0 sinks skew 3.4 insertion 221.0 to 224.3; pcm_clk SS 174+0 sinks skew 9.6 insertion 372.3 to 381.8; pcm_clk FF 174+0 sinks skew 6.1 insertion 222.3 to 228.5 (ps; parasitics from build/signoff/nce/parasitics/SS.spef, build/signoff/nce/parasitics/FF.spef)

The spare report::

    67 gate clusters and 3 flop groups, 93.7 um2 of 10138.2 um2 of standard cells (0.92%)
    clusters in 67 distinct 10.8 um bins; a standard cell is at most 86.9 um from the centre of its nearest cluster (u_mem/u_cb0/u_clock_gate/u_icg)
    chains of 1377 1377 1377 1377 1377 1376 1376 1376 flops, of which spares 16 16 16 0 0 0 0 0
    spares draw 0.005 mW of 13.08 mW of standard-cell power (0.04%), from build/signoff/nce/power/instances.tsv

The scan shift passed (8 chains, 11,013 flops) and the four-state run
passed.

Kit-update ECO (eco-7)
----------------------

SIGNOFF PASS with 29 checks, ``frozen`` among them:
85 cells added, 12 resized,
4 moved. Setup +56.4 ps at SS; hold at FF
+7.9 ps in func and +6.9 ps in shift; standard
cells 13.26 mW. ``check_eco``::

    PASS banned_cells: no banned instance among 72589 cells of build/eco/final.v (183 banned cells)
    PASS macros: 10 macros in their frozen places and orientations
    PASS update_cost: frozen setup_slack_func_SS_ns +75.1 ps from build/signoff/nce/report.json, +56.1 ps with the updated extraction from build/eco/reports/eco_frozen_slack.txt, so the update costs 19.0 ps (limit 29.0 ps, the cost plus 10 ps)
    PASS targets: check_targets.py on build/eco/final.odb: 8 passed, 0 failed

The scan shift and the spare report passed.

Metal-only ECO (metal-7)
------------------------

SIGNOFF PASS with 29 checks, ``frozen`` with ``base_layers``
among them. ``check_metal_eco``::

    PASS spares: 10 of 852 spares used; and 67 (2 used), ao 67 (1 used), buf 134 (0 used), flop 48 (1 used), inv 134 (2 used), mux 67 (0 used), nand 67 (1 used), nor 67 (1 used), oa 67 (1 used), or 67 (1 used), xor 67 (0 used)
    PASS cells: 916521 cells in both, 0 added, 0 removed, 0 with another master, 0 moved or turned
    PASS nets: 25 nets with changed connections, 14 more rerouted

The changed nets, the spares used and the 14 nets rerouted with the same
connections are those of metal-6, since metal-7's layout equals metal-6's
(above): the rerouted nets stay a listed weakness, as ``frozen`` judges
cells, pins and the clock tree's cells, not wires. No hold buffer was
needed. The port bench passed 16 of 16 runs in gate simulation of
metal-7's netlist, and its self-test failed 16 of 16 on eco-7's netlist and
12 of 16 with one ECO load tied off. ``check_metal_targets``, the scan shift
and the spare report passed.

Figures against release 1.1
---------------------------

The layout of rel-7's base, with the spares in red, is
``runs/release-1.2-routed.png``.

============================ ======= ======= ======== ======= =======
Figure                       rel-5   rel-7   eco-5    eco-7   metal-7
============================ ======= ======= ======== ======= =======
Sign-off checks passed       28      28      29       29      29
Setup at SS, func, ps        +83.2   +75.1   +64.9    +56.4   +56.4
Hold at FF, func, ps         +7.5    +2.4    +7.7     +7.9    +7.9
Hold at FF, shift, ps        +5.0    +0.9    +6.3     +6.9    +6.9
Power, mW                    47.61   47.65   47.79    47.84   47.84
Standard cells, mW           13.04   13.08   13.21    13.26   13.26
Clock slew at TT, ps         56.5    55.4    58.7     58.6    58.6
core_clk skew at SS, ps      49.1    49.5    51.2     51.4    51.4
core_clk insertion at SS, ps 387.5   387.6   393.5    393.5   393.4
Local density, peak          68.7%   68.3%   not read 68.3%   68.3%
IR drop                      1.06%   1.07%   1.06%    1.06%   1.06%
Wire length, um              771,074 772,658 not read 772,429 772,646
============================ ======= ======= ======== ======= =======

The ``tool:`` row, tried again
------------------------------

Sign-off still leaves the SRAMs untimed in shift with this version of the
command (1.6d): in the FF slack tables of rel-7, eco-7 and metal-7 no row in
shift ends on an SRAM pin, against 4,808 in func. The row stays, with the
views' timing in shift standing in.

Run rel-6 at ``913ee39``
========================

Run rel-6 was ``make signoff THREADS=8`` from an empty build folder in a
clean clone of ``913ee39``, with an empty HOME, started at 01:31 UTC on
2026-12-26 and ended at 06:36 UTC. Its base is rel-6, the kit-update ECO on
rel-6's final database eco-6, and the metal-only ECO on eco-6's final
database metal-6. The stages overlapped where memory allowed
(``scripts/signoff.sh`` of that commit): the patched copy, its benches, the
kit update and the patched synthesis beside the base flow; the three
detailed routes one after another with no sign-off run beside them; the
base's and eco-6's sign-off runs side by side (26 GB in use at one
sample; each detailed route peaked at 32.5 to 33.5 GB), then metal-6's
beside the other own checks. The whole run took 5 h 5 min.

All three sign-off runs gave SIGNOFF PASS, and every own script passed but
the three hand-off timing stages, which failed on a fault of our own
(below). The run is therefore not release 1.2's run: the fault is fixed at
``b4d0528``, and the whole run must be made again.

Stage times
-----------

From ``build/signoff/stages.txt`` (stage, start in UTC, length, result)::

    kit            01:31:13     40 s  passed
    patched        01:31:53      0 s  passed
    eco_benches    01:31:53    947 s  passed
    check_kit      01:47:40      8 s  passed
    metal_synth    01:47:48    119 s  passed
    four_state     01:49:47      1 s  passed
    flow           01:31:53   7445 s  passed
    scan_shift     03:35:58    142 s  passed
    eco            03:35:58   3557 s  passed
    metal_eco      04:35:15   1915 s  passed
    signoff        05:07:10   2084 s  passed
    eco_signoff    05:07:10   2321 s  passed
    handoff        05:45:51     35 s  FAILED
    targets        05:46:26    120 s  passed
    spares         05:48:26     11 s  passed
    eco_handoff    05:48:37    497 s  FAILED
    check_eco      05:56:54    128 s  passed
    eco_shift      05:59:02    151 s  passed
    eco_spares     06:01:33     12 s  passed
    check_metal    06:01:45     38 s  passed
    metal_gatesim  06:02:23    610 s  passed
    metal_shift    06:12:33    194 s  passed
    metal_signoff  05:45:51   2352 s  passed
    metal_handoff  06:25:03    544 s  FAILED
    metal_targets  06:34:07    113 s  passed
    metal_spares   06:36:00     11 s  passed

The base flow took 7,445 s: synthesis 3 min, global placement done at
01:45, the spare stage 31 s, the clock tree 33 min, global route 14 min,
detailed route 43 min (peak 32.9 GB), the stage after routing 4 min and the
finish 3 min, then the views. eco-6's route stopped once on DRT-1231 (a D
pin in ``u_mem`` without an access point) after its first pass of 22 min
and routed clean on the second attempt with that net unwired; metal-6's
route ended with 0 markers on its first attempt.

Verdicts
--------

::

    SIGNOFF PASS nce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nce_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nce_metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` is not applicable in a run with ``--record``, which writes the
three designs' rows of ``runs/signoff.csv``; those rows are committed from
this run.

The fault: hand-off timing and the unused spare flops
------------------------------------------------------

``make handoff`` failed on the base's views in func at SS::

    nce func SS from the views: setup 75.1 ps, hold 14.7 ps, 0 loaded drivers without parasitics, 45 unconstrained endpoints
    Error: handoff_timing.tcl, 126 45 unconstrained endpoints in func at SS, first spare_g0_flop0/SI (handoff_func_SS.txt)

and ``make eco_handoff`` and ``make metal_eco_handoff`` the same way. A
spare group's clock gate has its enable tied low and its test enable on
``scan_en``, which func holds at 0, so in func the unused groups get no
clock and their flops' scan inputs end no timed path. Trial r12-1 had built
the views but never run their timing on a design with spares, so the run
was the first to see it. ``b4d0528`` lists such an endpoint apart when it is
a spare flop's input and the flop's clock pin has no clock in the mode; any
other unconstrained endpoint still fails. With it, the views of this run
alone, every mode and corner, in OpenSTA (scratch reports, not a stage of
the run)::

    rel-6 func SS from the views: setup 75.1 ps, hold 14.7 ps, 0 loaded drivers without parasitics, 0 unconstrained endpoints, 45 inputs of unclocked spare flops
    rel-6 func TT from the views: setup 327.7 ps, hold 8.4 ps, 0 loaded drivers without parasitics, 0 unconstrained endpoints, 45 inputs of unclocked spare flops
    rel-6 func FF from the views: setup 381.5 ps, hold 2.1 ps, 0 loaded drivers without parasitics, 0 unconstrained endpoints, 45 inputs of unclocked spare flops
    rel-6 shift SS from the views: setup 650.3 ps, hold 14.7 ps, 0 loaded drivers without parasitics, 0 unconstrained endpoints, 0 inputs of unclocked spare flops
    rel-6 shift TT from the views: setup 729.2 ps, hold 8.4 ps, 0 loaded drivers without parasitics, 0 unconstrained endpoints, 0 inputs of unclocked spare flops
    rel-6 shift FF from the views: setup 774.7 ps, hold 2.1 ps, 0 loaded drivers without parasitics, 0 unconstrained endpoints, 0 inputs of unclocked spare flops
    eco-6 func SS from the views: setup 56.4 ps, hold 17.3 ps, 0 loaded drivers without parasitics, 0 unconstrained endpoints, 45 inputs of unclocked spare flops
    eco-6 func TT from the views: setup 310.5 ps, hold 13.3 ps, 0 loaded drivers without parasitics, 0 unconstrained endpoints, 45 inputs of unclocked spare flops
    eco-6 func FF from the views: setup 376.8 ps, hold 7.9 ps, 0 loaded drivers without parasitics, 0 unconstrained endpoints, 45 inputs of unclocked spare flops
    eco-6 shift SS from the views: setup 639.3 ps, hold 17.3 ps, 0 loaded drivers without parasitics, 0 unconstrained endpoints, 0 inputs of unclocked spare flops
    eco-6 shift TT from the views: setup 721.0 ps, hold 13.3 ps, 0 loaded drivers without parasitics, 0 unconstrained endpoints, 0 inputs of unclocked spare flops
    eco-6 shift FF from the views: setup 768.1 ps, hold 6.9 ps, 0 loaded drivers without parasitics, 0 unconstrained endpoints, 0 inputs of unclocked spare flops
    metal-6 func SS from the views: setup 56.4 ps, hold 17.3 ps, 0 loaded drivers without parasitics, 0 unconstrained endpoints, 30 inputs of unclocked spare flops
    metal-6 func TT from the views: setup 310.4 ps, hold 13.4 ps, 0 loaded drivers without parasitics, 0 unconstrained endpoints, 30 inputs of unclocked spare flops
    metal-6 func FF from the views: setup 376.8 ps, hold 7.9 ps, 0 loaded drivers without parasitics, 0 unconstrained endpoints, 30 inputs of unclocked spare flops
    metal-6 shift SS from the views: setup 639.3 ps, hold 17.3 ps, 0 loaded drivers without parasitics, 0 unconstrained endpoints, 0 inputs of unclocked spare flops
    metal-6 shift TT from the views: setup 720.9 ps, hold 13.4 ps, 0 loaded drivers without parasitics, 0 unconstrained endpoints, 0 inputs of unclocked spare flops
    metal-6 shift FF from the views: setup 768.1 ps, hold 6.9 ps, 0 loaded drivers without parasitics, 0 unconstrained endpoints, 0 inputs of unclocked spare flops

A copy of the base's func constraints with one clock gate of ``u_wstream``
held closed fails with 16 unconstrained endpoints. These are not the 16
flops behind that gate but the scan inputs of the flops after them on their
chains; the next section shows why, and the check added for it.

Hand-off timing: registers without a clock
-------------------------------------------

Of the 48 spare flops, OpenSTA listed 45 scan inputs as unconstrained in
func and not those of ``spare_g0_flop2``, ``spare_g1_flop15`` and
``spare_g2_flop1``. rel-6's view netlist shows the cause: those three take
their scan input from a functional flop (``spare_g0_flop2`` from a bit of
``u_regs``' descriptor 4), whose clocked data arrives, while the other 45
take it from another spare flop, which has no clock and so launches
nothing. OpenSTA's ``check_setup -unconstrained_endpoints`` lists an
endpoint only where no arrival reaches it; an endpoint with an arrival and
no clock at its register is left out (``report_checks -unconstrained``
gives ``spare_g0_flop2/SI`` an infinite required time). With one clock gate
of ``u_wstream`` held closed, the 16 flops behind it were not listed, only
the scan inputs of the 16 flops after them.

So a register whose clock is held off with data arriving at its inputs
passed the hand-off timing of ``b4d0528``. ``853a28b`` also fails on any
clock pin of a flop, latch or SRAM that carries no clock in the mode (the
11,031 pins of ``all_registers -clock_pins``: 11,021 flops and latches and
the 10 SRAMs). An unused spare flop, whose D is still on its group's tie
cell, is listed apart; a used one fails. On copies of the views' func
constraints at SS (scratch runs, not stages of a run):

======================================================= =================== =========================
Copy                                                    Unconstrained       Registers without a clock
======================================================= =================== =========================
rel-6, ``u_wstream/u_high_gate/u_icg_2/ENA`` held at 0  16 (scan inputs)    16, the flops behind it
rel-6, ``u_mem/u_act0/u_clock_gate/u_icg/ENA`` held 0   128                 1, ``u_mem/u_act0/u_sram/clk``
metal-6, ``spare_g0_gate/ENA`` held at 0                0                   1, ``spare_g0_flop3/CLK``
======================================================= =================== =========================

The last copy, a used spare flop left without its clock, passes the check
of ``b4d0528`` and fails that of ``853a28b``. On the views of rel-6, eco-6
and metal-6 as built, both modes and all three corners, ``853a28b`` passes:
no register without a clock, and 48 unused spare flops listed apart in
func for rel-6 and eco-6 and 32 (groups 1 and 2) for metal-6, whose group 0
is clocked through the register's enable.

Base (rel-6)
------------

SIGNOFF PASS with 28 checks. Setup +75.1 ps at SS in func; hold at FF +2.4
ps in func and +0.9 ps in shift, the least of the three designs and of the
releases so far. The flow's own timing after routing had left two endpoints
at -0.7 ps in func (``u_wstream/high_half[27]`` and ``low_half[27]`` from
the port ``wgt_data[27]``), which sign-off read at +2.4 and +3.9 ps: the base's least hold in func is
that port path.
``check_targets`` passed all nine targets::

    PASS utilization_final: 57.44% cells and macros over the core (57.69% with taps), local density at most 68.3% in 10.8 um bins (at 142.6, 2.2 um, 301 bins)
    PASS slvt_share: SLVT 21.4% of 72494 logic cells (LVT 22078, RVT 34875, SLVT 15541); 844186 taps, fill and decap not counted
    PASS cell_power: standard cells 13.08 mW, total_w of 916680 instances in build/signoff/nce/power/instances.tsv without the SRAM models (8 fakeram7_256x256, 2 fakeram_256x128, 2.57 mW) (limit 13.3 mW)
    PASS clock_trees: core_clk SS 10764+10 sinks skew 49.5 insertion 338.1 to 387.6; core_clk FF 10764+10 sinks skew 41.8 insertion 203.5 to 245.3; ...

The local density peak moved from 73.8% (r12-1) to 68.3%, with no spare
in the edge bins. The spare report::

    67 gate clusters and 3 flop groups, 93.7 um2 of 10138.2 um2 of standard cells (0.92%)
    clusters in 67 distinct 10.8 um bins; a standard cell is at most 86.9 um from the centre of its nearest cluster (u_mem/u_cb0/u_clock_gate/u_icg)
    chains of 1377 1377 1377 1377 1377 1376 1376 1376 flops, of which spares 16 16 16 0 0 0 0 0
    spares draw 0.005 mW of 13.08 mW of standard-cell power (0.04%), from build/signoff/nce/power/instances.tsv

The spares are 1.00% of the cell area at the spare stage and 0.92% of the
final, after the tree and repairs. The scan shift passed (8 chains, 11,013
flops) and the four-state run passed.

Kit-update ECO (eco-6)
----------------------

SIGNOFF PASS with 29 checks, ``frozen`` among them: 85 cells added, 12
resized, 4 moved, 195 nets routed again. The update cost 19.0 ps at SS
(+75.1 to +56.1 ps before repair), within the frozen slack's margin
(``check_eco``: limit 29.0 ps). Setup +56.4 ps; hold at FF +7.9 ps in func,
+6.9 ps in shift. Standard cells 13.26 mW, 0.04 mW under the 13.3 mW target
(0.17 mW added by the ECO, as in eco-5); local density 68.3%, SLVT 21.4%,
core_clk skew 51.4 ps and insertion 393.5 ps at SS. ``check_eco`` (banned
cells, update cost, the base's targets), the scan shift and the spare report
passed.

Metal-only ECO (metal-6)
------------------------

SIGNOFF PASS with 29 checks, ``frozen`` with ``base_layers`` among them:
0 cells added, removed, resized or moved. The map put the change on ten
spares beside ``u_regs``, nine gates and one spare flop
(``check_metal_eco``)::

    PASS spares: 10 of 852 spares used; and 67 (2 used), ao 67 (1 used), buf 134 (0 used), flop 48 (1 used), inv 134 (2 used), mux 67 (0 used), nand 67 (1 used), nor 67 (1 used), oa 67 (1 used), or 67 (1 used), xor 67 (0 used)
    PASS cells: 916521 cells in both, 0 added, 0 removed, 0 with another master, 0 moved or turned
    PASS nets: 25 nets with changed connections, 14 more rerouted

The route of the 25 changed nets ended with 0 markers on its first attempt
(20 min, peak 33.5 GB); wire length grew by 216 um on M2 to M5 and M6 and M7
kept their length. The 14 nets rerouted with the same connections (the five
clock roots among them, with changes under 0.2 um) stay a listed weakness:
the router does not keep every other wire exactly, and ``frozen`` judges
cells, pins and the clock tree's cells, not wires. No hold buffer was
needed. Setup +56.4 ps at SS; hold at FF +7.9 ps in func and +6.9 ps in
shift; standard cells 13.26 mW. The port bench passed all 16 runs in gate
simulation of metal-6's netlist (four tests from three random starts and
all ones), and its self-test failed 16 of 16 on eco-6's netlist and 12 of
16 with one ECO load tied off. ``check_metal_targets``, the scan shift and
the spare report passed.

Figures against release 1.1
---------------------------

The layout of rel-6's base, with the spares in red, is
``runs/release-1.2-routed.png``.

================================ ========= ========= ========= ========= =========
Figure                           rel-5     rel-6     eco-5     eco-6     metal-6
================================ ========= ========= ========= ========= =========
Sign-off checks passed           28        28        29        29        29
Setup at SS, func, ps            +83.2     +75.1     +64.9     +56.4     +56.4
Hold at FF, func, ps             +7.5      +2.4      +7.7      +7.9      +7.9
Hold at FF, shift, ps            +5.0      +0.9      +6.3      +6.9      +6.9
Power, mW                        47.61     47.65     47.79     47.84     47.84
Standard cells, mW               13.04     13.08     13.21     13.26     13.26
Clock slew at TT, ps             56.5      55.4      58.7      58.6      58.6
core_clk skew at SS, ps          49.1      49.5      51.2      51.4      51.4
core_clk insertion at SS, ps     387.5     387.6     393.5     393.5     393.4
Local density, peak              68.7%     68.3%     not read  68.3%     68.3%
IR drop                          1.06%     1.07%     1.06%     1.06%     1.06%
Wire length, um                  771,074   772,658   not read  772,429   772,646
================================ ========= ========= ========= ========= =========

The ``tool:`` row, tried again
------------------------------

Sign-off still leaves the SRAMs untimed in shift with this version of the
command (1.6d): in rel-6's and eco-6's shift slack tables at FF no endpoint
lies on an SRAM pin, against 4,808 in func. The row stays, with the views'
timing in shift standing in.
