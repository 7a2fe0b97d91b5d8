==============
Kit-update ECO
==============

The kit-update ECO was tried on the frozen rel-1 database (``final.odb`` of
run rel-1, copied into ``build/flow``). The kit copy came from ``make
kit_eco``, and the ECO stage ran with ``make -o build/flow/final.odb
THREADS=4 eco_repair`` so that make did not rebuild the frozen stages, whose
stamps belong to rel-1's scripts. The scripts are those of commit
``38405e3``.

Banned cells
============

The frozen netlist holds no banned instance::

    banned instances in the frozen netlist: 0

The frozen flow bars every ``*xp*`` cell, and the kit has AOI333 and OAI333
only at xp33, so none could be placed. The swap itself was tried on a copy of
the database with two INVxp67 and two NAND2xp5 planted in it. The stage found
the four and put INVx1 and NAND2x1 of the same Vt in their place. The case of
a banned cell with no usable drive of its function, where the stage stops,
was not tried.

Timing before the repair
========================

The frozen layout was extracted with the updated rules and timed in one
session for each mode and corner (``flow/eco_timing.tcl``), with the
constraints as sign-off reads them. Slacks are in ps.

====== ====== ========= ========= ========= =========
Mode   Corner Setup WNS Setup TNS Hold WNS  Hold TNS
====== ====== ========= ========= ========= =========
func   SS     -32.2     -32.2     +21.0     0
func   FF     +331.4    0         +4.9      0
shift  SS     +619.1    0         -371.4    -3,273.9
shift  FF     +758.2    0         -235.0    -2,138.5
====== ====== ========= ========= ========= =========

The func figures equal those of the cost measurement in the run record *Kit
update*. The only failing setup endpoint is the write data of ``u_cb2``,
reached from ``u_mem/clearing`` over the buffer that drives its 134 loads and
an AND2x2 with a 173 ps output slew. Shift mode misses hold by about as much
as it did on the installed kit (-367 ps at SS in rel-1's sign-off). Those
misses come from the clock trees, not from the wires, so the ECO does not
repair them.

The new capacitance also puts about 90 pins over the 320 ps slew limit at SS.
62 of them are loads of the clearing net, 20 are on ``scan_mode``, and 5 are
in lanes 8, 9 and 12 of the array.

Repair
======

We first tried ``repair_timing`` on the extracted parasitics. Its first moves
were timed on the extraction (-32.2 ps), but as soon as it changed a net the
timer went over to global-route estimates for every net, and re-reading the
SPEF did not bring it back. The estimate reads the same layout 41 ps better
(+8.7 ps), so its result could not be trusted for a path that misses by
32 ps. The stage therefore repairs setup by Vt first, while the timer still
reads the extraction. Each round swaps the slowest LVT or RVT cell of the
worst path to SLVT. The three Vt of a cell share one layout, so no wire
changes::

    frozen database, updated extraction: setup slack -32.2 ps, hold slack 4.9 ps
    Vt round 0: setup slack 4.3 ps, hold slack 4.9 ps
    Vt round 1: setup slack 13.3 ps, hold slack 4.9 ps
    Vt round 2: setup slack 15.6 ps, hold slack 4.9 ps

The swapped cells are ``u_mem/_10205_`` and ``u_mem/_10182_`` (AND2x2, RVT)
and ``u_mem/place10751`` (BUFx3, LVT).

Slew and hold are repaired next, on the global-route estimate. Inputs that
reach a cell other than a buffer get a buffer at their pin, because
``buffer_ports`` leaves out ``scan_mode`` under case analysis and the stitch
stage had joined ``scan_in[0]``, ``[5]`` and ``[7]`` straight to their first
flop. ``repair_design`` runs with the case analysis on ``scan_mode`` lifted.
Two trials shaped its settings. With no slew margin, pins of ``scan_mode``
stayed at up to 375 ps on the estimate, so the repair now aims 20% below the
limit. With that margin, four pins in lane 8 stayed at 335 ps, behind an
SDFHx1 whose output runs 46 um to a repeater. Scan flops are dont_use in the
flow, so their larger drives are freed for this one repair.

======================== =====================================================
Change                   Cells
======================== =====================================================
Vt swaps to SLVT         3
Port buffers             4
Slew repair              38 buffers in 36 nets, 10 cells resized (7 scan
                         flops from SDFHx1 to SDFHx2, 3 logic cells)
Hold repair              3 buffers
Moved by the legalizer   4 resized cells, by one site or one row
Nets routed again        117
======================== =====================================================

No pin is left over the slew limit on the estimate, and the estimate gives
+44.5 ps of setup and +5.1 ps of hold.

The repair step took 6 min at 4 threads.

Routing
=======

The incremental detailed route was started at 04:37 UTC on an earlier
repair (7 cells added, 14 nets to route). It needs as much memory as a
whole route: 10% of the first pass took 4 min 13 s, and 21 min in the
router held 34 GB. Available memory fell to 4 GB, with about 10 GB held by
other jobs on the machine, and the run was stopped there.

Not run or not checked
======================

- The incremental detailed route, fill, GDS, extraction of the ECO layout,
  its views, ``make check_eco`` on it and the sign-off run
  ``signoff/nce_eco.toml``. There is no ECO database yet, so the slack after
  the repair is known only on the extraction before any net change (+15.6 ps
  at SS) and on the global-route estimate.
- Hold at FF after the repair rests on the estimate (+5.1 ps).
- Shift-mode hold, the clock-tree skew (core_clk 236.9 ps at SS with the
  updated extraction) and the M6 and V7 DRC items are the frozen design's
  and are not repaired by the ECO.

Repair stage on rel-2b
======================

The repair stage of ``d2c959b`` was run on rel-2b's final database with the
updated kit copy (``flow/kit_update.py``), at 3 threads, by hand in a scratch
folder, to try the shift repair before run rel-3. Func is now timed as
sign-off reads it, with ``scan_en`` and ``scan_in`` at 0::

    banned instances in the frozen netlist: 0
    frozen database, updated extraction: setup slack 59.6 ps, hold slack 7.3 ps
    Vt swaps to SLVT: 0
    after repair_design and hold repair, estimated: setup slack 66.5 ps, hold slack 7.7 ps
    shift before its hold repair, estimated: setup slack 516.7 ps, hold slack -26.2 ps
    shift after its hold repair, estimated: setup slack 516.7 ps, hold slack 5.6 ps
    func before its hold repair, estimated: setup slack 21.6 ps, hold slack 5.9 ps
    eco cells: 192 added, 0 removed, 8 resized, 0 Vt swapped, 1 moved; 364 nets touched, 0 wires removed

On rel-2b the update cost 16.0 ps of setup at SS (+75.6 to +59.6 ps), against
35.4 ps on rel-1, whose worst path ran over the long clearing net that
``50236c9`` split by macro column. The stage also put a port buffer at
``scan_mode``, which in rel-2b still reached 16 loads other than buffers, and
``repair_design`` added 43 buffers in 41 nets.

The shift hold repair added 146 buffers, and the global-route estimate of the
worst func path fell from +66.5 to +21.6 ps, on an accumulator path whose
fanout nets gained loads. The same estimate reads rel-2b's unchanged final
database 22.2 ps below its extraction (+37.4 against +59.6 ps), so the stage
repairs func setup again only where the estimate falls below 15 ps, which it
did not here.

The 364 nets touched had no wires left when the stage came to remove them:
the repair's changes had already cut them, and a count on the database
written gives 73,198 wired nets of 73,655, against 73,370 of 73,463 in the
frozen one (93 nets have no wire in either, the constant and open ones).
The routing of this trial was not run, since rel-3's detailed route held
33 GB of the machine's 47 at the time.

ECO of run rel-3b
=================

``make eco`` on rel-3b's final database, at 8 threads, in the checkout of
``06f643a`` (the ECO's scripts are those of ``787f6e6``, unchanged since). The
repair stage took 6 min 26 s::

    banned instances in the frozen netlist: 0
    frozen database, updated extraction: setup slack 69.4 ps, hold slack 5.3 ps
    Vt swaps to SLVT: 0
    after repair_design and hold repair, estimated: setup slack 69.4 ps, hold slack 5.3 ps
    shift before its hold repair, estimated: setup slack 545.1 ps, hold slack 14.1 ps
    func before its hold repair, estimated: setup slack 35.0 ps, hold slack 12.6 ps
    eco cells: 43 added, 0 removed, 9 resized, 0 Vt swapped, 4 moved; 115 nets touched, 0 wires removed

The update cost rel-3b 19.2 ps of setup at SS (+88.6 to +69.4 ps), within the
45.4 ps that the frozen design keeps. ``repair_design`` added 42 buffers in
39 nets, and one port buffer went in; no hold buffer was needed in either
mode.

The first detailed route of this ECO ran beside the frozen sign-off run and
was killed by the kernel for memory at 90% of its second pass (33.0 GB
resident), after 2,508 s. Its first pass had ended with 20,088 violations,
against 20,199 in the first pass of rel-3's frozen route, along the same
guides. The route was started again on its own at 18:53 UTC, after the frozen
steps, with the ECO's steps of ``make signoff`` run one by one in the order
of ``scripts/signoff.sh`` at ``b742e1a``.

The route removed all 74,257 signal wires and routed the design again along
the guides: 0 markers after 44 min 35 s of routing (peak 32.9 GB), its first
pass ending at 20,088 violations. The repair after routing, on the ECO's
extraction with the updated rules::

    Vt repair: 0 cells to SLVT, 0 refused for hold, setup 70.6 ps, hold 1.1 ps, SLVT 21.6%
    Hold repair by Vt in func: 4 swaps, 0 endpoints left, setup 70.6 ps, hold 5.2 ps
    Hold repair by Vt in shift: 0 swaps, 0 endpoints left, setup 607.4 ps, hold 5.2 ps

Fill, GDS and extraction with the updated rules took 4 min, and the ECO's
sign-off run (``signoff/nce_eco.toml``, 8 jobs) 35 min 16 s. Its verdict is
``SIGNOFF FAIL``: 28 checks passed, and ``electrical`` failed.

=============================== ============== ==============
Figure (sign-off)               Frozen rel-3b  ECO of rel-3b
=============================== ============== ==============
Extraction rules                installed      updated
func setup SS                   +88.6 ps       +70.6 ps
func hold SS / TT / FF          +20.5 / +16.5  +23.7 / +16.9
                                / +5.0 ps      / +5.2 ps
shift hold SS / TT / FF         +19.9 / +10.4  +22.1 / +12.2
                                / +5.0 ps      / +5.2 ps
Pins over slew at SS            7              13
Router markers, deck errors     0, 0           0, 0
IR drop, power                  1.89%, 71.2 mW 1.89%, 71.4 mW
Cells placed                    72,099         72,142
``frozen`` check                not run        pass (6 items)
=============================== ============== ==============

sign-off's ``frozen`` check counts 43 cells added, 0 removed, 12 resized and
4 moved, and 36,386 nets routed again; pins, pin order, outline, ports,
logic and clock tree are as frozen. The ECO's 13 slew pins are all SE pins
of clock gate copies on the ``scan_en`` net, in ``u_array/u_multiply_gate``
and ``u_mem/u_west_gate``, at 0.320 to 0.325 ns against 0.32 ns: the repair
ran with a 20% margin on global-route estimates before the whole design was
routed again, and the rerouted branches read above the limit with the
updated extraction. The frozen design's seven pins do not appear. The row
stands in ``signoff/pending`` as ``nce_eco:electrical:slew/*``.

The ECO's own scripts all passed: ``make check_eco`` (no banned instance
among 72,152 cells of the ECO netlist; the 10 macros in their frozen places
and orientations; every own target of the frozen design on the ECO
database, core_clk skew 58.4 ps at SS and 42.3 ps at FF, insertion up to
382.2 ps, utilization 57.53%, SLVT 21.6%), the scan shift of the ECO netlist
(8 chains, 10,977 flops) and ``make eco_views`` with the IR results of the
ECO's sign-off run. ``make check_eco_selftest`` caught all six damaged
inputs, among them a netlist with one planted INVxp67.

Step times: the ECO build 57 min 56 s (repair, route, repair after routing,
fill), its sign-off run 35 min 16 s, views 2 min 44 s, ``check_eco``
1 min 51 s, scan shift 2 min 41 s.

ECO of run rel-4
================

The 13 SE pins of eco-3b had a second cause beside the margin named above:
the repair stage times ``func`` as sign-off reads it, with ``scan_en`` and
``scan_in`` held at 0, and ``repair_design`` leaves a net under case
analysis alone, so the ``scan_en`` branches were never repaired in the ECO;
only ``scan_mode``'s case was lifted. ``0df2870`` lifts all three for the
repair and aims 25% under the slew limit and 20% under the capacitance
limit, the margins of the frozen flow's repair at global route (record
*Scan control nets and port buffers*, section Third attempt).

On rel-4's final database the ECO added 62 cells, resized 13 and moved 2,
routed the design again with 0 violations, and its sign-off with the
updated rules gave SIGNOFF PASS with 29 checks passing: no pin over a
limit (worst slew 0.274 ns at SS), setup +71.1 ps at SS, hold +5.6 ps at FF
in both modes. The update cost 17.3 ps of setup (+58.9 to +41.6 ps). The
run's figures and tool lines are in the record *Release 1.0*.
