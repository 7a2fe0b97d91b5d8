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
