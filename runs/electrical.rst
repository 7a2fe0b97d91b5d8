==================================
Scan control nets and port buffers
==================================

Two test nets failed the electrical check of rel-1. Both came from the order
of the flow, not from the design.

Cause
=====

``scan_mode`` is a static input. It selects the reset bypass in every reset
synchronizer and holds every SRAM chip enable low, so its net spans the die
with 28 loads, ten of them the enable gates of the macros (``u_mem/u_*/_06_``).
The functional constraints set it to 0 by case analysis, and under a constant
``buffer_ports`` gave it no port buffer and ``repair_design`` left its net
alone. After routing, sign-off found it far over the 320 ps slew limit in
both modes:

.. code-block:: text

   slew/func/SS fail 59 pins over; worst u_mem/u_wgt1/_06_/A 0.9772 ns (at most 0.32)
   slew/shift/SS fail 59 pins over; worst u_mem/u_wgt1/_06_/A 0.9772 ns (at most 0.32)

The port buffers are placed in global placement, when the scan inputs have
no loads yet, because the chains are stitched afterwards. So each
``scan_in`` port was joined straight to the scan input of its first flop. In
rel-1 five of them later got a hold buffer at the port, and three did not:

.. code-block:: text

   port_buffers fail 3 ports meet logic with no buffer or pad between: scan_in[0], scan_in[5], scan_in[7]

Fix
===

The repair stage lifts the case analysis on ``scan_mode`` for
``repair_design`` and sets it again afterwards, so the net is buffered like
any other. The stitch stage puts a ``BUFx2_ASAP7_75t_L``, the cell that
``buffer_ports`` uses, on each ``scan_in`` port once the chains are
connected. The chain check that follows walks through the new buffers.

Results
=======

The flow was run again from the floorplan to detailed placement at 3
threads, with the current scripts (the floorplan with one M4 track between
stacked macros, and the new grid). The nets were then timed at SS on the
detailed placement with placement parasitics, under the sign-off form of the
functional constraints and under the shift constraints. rel-1's detailed
placement was timed in the same way.

=========================================== ============== ==============
Detailed placement, SS                      rel-1          This run
=========================================== ============== ==============
Pins over the slew limit, func              20             0
Pins over the slew limit, shift             20             0
Worst slew on the scan_mode tree (ps)       1,006.5        122.3
scan_in ports without a port buffer         8              0
Slew violations found by repair_design      18             13
Buffers added by repair_design              33             30
Worst setup slack at detailed placement     +162.1         +141.5
=========================================== ============== ==============

The slack difference comes before these stages. Global placement of the
current floorplan ended at +145.9 ps against +176.9 ps in rel-1, and stitch,
repair and detailed placement moved it to +141.5 ps. The floorplan check
passed all 11 items on this placement.

Not checked
===========

Sign-off's electrical check needs a routed database and was not run. The
slews above rest on placement parasitics, and the clock tree and routing
stages were not run, so the figures after routing are still to come.

After repair the ``scan_mode`` port still drives the eight ``scan_out``
gates and the bypass gates of the APB reset synchronizer directly, beside
the new BUFx16f that feeds the other loads. Sign-off did not ask for a port buffer on
``scan_mode`` in rel-1, where it had none, but that has not been checked
again.

Routed runs
===========

=========================================== ============== ============== ==============
Sign-off, slew at SS                        rel-1          rel-2b         rel-3
=========================================== ============== ============== ==============
Pins over the limit                         59             27             7
Worst slew (ns, limit 0.32)                 0.98           0.365          0.372
Fix in the run                              none           ``fcd9431``    ``c24e1cf``
=========================================== ============== ============== ==============

``fcd9431`` (this record) took the ``scan_mode`` net and the scan input
ports out. In rel-2b the rest sat on the enable and ``scan_en`` nets, which
the clock tree's gate copies loaded after their last repair; ``c24e1cf``
repairs those nets after the copies (record *Clock tree*), and in rel-3 no
enable or ``scan_en`` pin is over the limit.

The seven pins of rel-3 are of another kind. Three are on one net: the
output of ``u_mem/u_wgt1/read_valid``, an SDFHx1 beside the ``u_wgt1``
macro, which drives an INVx1 and, as the next link of its scan chain, the
scan input of ``u_mem/narrow[1].capture[124]`` (0.351 ns at the flop's own
output, 0.372 ns at the far scan input). The other four are pins in
``u_regs`` at 0.320 to 0.327 ns, which were not traced. Scan flops are
dont_use in the flow (``SDF*``, so that synthesis maps to DFFHQN for the
scan swap), so ``repair_design`` cannot size an SDFHx1 up, and the flow's
last ``repair_design`` runs at global route, before the hold buffers of the
later passes. The ECO's repair frees the larger SDFH drives for its own
``repair_design`` (record *Kit-update ECO*); the frozen flow does
not yet, and that is the next attempt for this class.

Third attempt: repair aimed below the limit (rel-4)
====================================================

Cause
-----

The flow's ``repair_design`` judged slew on the global-route estimate with
no margin, and that estimate reads low. On rel-3b's databases, the same pins
at SS in the flow's own timing:

=========================================== ============== ==============
Pin (rel-3b)                                global route   after routing
=========================================== ============== ==============
``narrow[1].capture[124]`` scan input       301 ps         372 ps
``u_wgt1/read_valid`` QN (SDFHx1)           289 ps         351 ps
``u_regs/place8850/A``                      296 ps         327 ps
``u_regs/_11662_/B``                        292 ps         320 ps
=========================================== ============== ==============

So a net could pass the repair at 300 ps and read 372 ps once routed and
extracted, 10 to 23% higher. Beside that, the repair at global route ran
only when timing missed its margins, scan flops were dont_use for it, and
the hold buffers that global route adds later were never followed by one.

Fix (``0df2870``)
-----------------

``repair_design`` at global route now always runs, with a slew margin of 25%
and a capacitance margin of 20% (it aims at 240 ps), with the case analysis
of ``scan_mode`` lifted and the larger SDFH drives freed, and it runs once
more after the hold passes. The ECO's repair uses the same procedure and
margins, and lifts ``scan_en`` and ``scan_in`` as well (see *Kit-update
ECO*).

Results
-------

rel-4 ran every stage from an empty build folder at ``0df2870`` with 8
threads. Its databases up to the clock tree are byte-equal to rel-3's (same
netlist and detailed placement), so the change acts from global route on.
Pin counts are from ``report_check_types -max_slew`` at SS with the limit
set to each value, on the global-route database of each run with its
global-route estimate, and on rel-3b's routed database with its extraction.

=========================================== ============== ==============
Slew at SS                                  rel-3b         rel-4
=========================================== ============== ==============
Global route, pins over 320 / 280 / 240 ps  0 / 93 / 449   0 / 0 / 0
repair_design at global route               4 nets         39 nets: 10 resized (8 SDFHx1 to SDFHx2), 45 buffers in 31 nets; none in the second pass
Sign-off, pins over 0.32 ns                 7              0
Sign-off, worst slew (ns), func SS          0.372          0.294
Sign-off, setup at SS                       +88.6 ps       +58.9 ps
=========================================== ============== ==============

Sign-off's electrical check of rel-4 found no pin over a limit in either
mode at any corner (worst 0.294 ns at SS on ``u_mem/place8424/A``) and
failed only on its rule that a pending row under which nothing fails must be
removed; the row is gone from the pending list at ``31c2452``.

Setup at SS reads +58.9 ps against rel-3b's +88.6 ps, though routing left
rel-4 better: +58.9 ps before the setup repair after routing, against
+37.8 ps in rel-3b. Both worst paths start at ``u_array/half_6``, an SDFHx1
whose output fans out through the inverter ``u_array/_4426_`` and a buffer
tree to the accumulators' operand selects. rel-3b's Vt repair after routing
swapped that one inverter to SLVT, which took its worst slack from +37.8 to
+88.6 ps; in rel-4 the slack was already above the repair's 55 ps aim, so
it swapped nothing (the stage's logs: ``Vt repair: 1 cells to SLVT`` in
rel-3b, ``Vt repair: 0 cells to SLVT`` in rel-4). +58.9 ps
is above the 45.4 ps that the frozen design keeps for the kit update, and
the update's measured cost on rel-3b was 19.2 ps (record *Kit-update ECO*).
