===========================
Flow checks on bad inputs
===========================

The flow through placement stops on a constraint that matches nothing, an
unconstrained endpoint, an illegal macro placement and a supply pin off the
grid. Each of these checks was run once on a damaged copy, and each stopped
its stage with a non-zero exit. The floorplan check script was run on damaged
databases by its own self-test. The stage checks ran on the netlist of RTL
``e463a67`` (``LANES`` = 32) with the flow of ``5587558``, and the self-test on
the databases of run trial-16.

Stage checks
============

Each case copied ``flow/`` and ``constraints/func.sdc`` to a scratch folder,
changed one line, and ran the stage there on the synthesized netlist with
``NCE_ROOT`` and ``NCE_FLOW`` pointing at the copy, for example::

    NCE_ROOT=$case/root NCE_FLOW=$case/build openroad -no_init -exit flow/floorplan.tcl

================== ======================================================= =========== ======
Check              Damage                                                  Stage       Exit
================== ======================================================= =========== ======
Unmatched name     ``get_ports wgt_redy`` in an output delay               floorplan   1
Unconstrained      the two output delays of ``code_valid`` and             floorplan   1
endpoint           ``code_data`` removed
Macro overlap      ``utilization`` 1.3 and no spine floor, so columns      floorplan   1
                   B and C fall on A and D
Macro off track    ``die_margin`` 0.27, which moves the columns off the    floorplan   1
                   0.048 um M4 grid
Supply off grid    ``die_margin`` 0, which leaves the bottom rail's vias   grid        1
                   outside the die
================== ======================================================= =========== ======

The tools' own lines:

.. code-block:: text

   [WARNING STA-0366] port 'wgt_redy' not found.
   Error: floorplan.tcl, 14 constraints match nothing: [WARNING STA-0366] port 'wgt_redy' not found.

   code_data[0]
   ...
   Error: floorplan.tcl, 15 check_setup is not clean

   [ERROR MPL-0041] Couldn't place u_mem/u_value/u_sram. Found overlap with other macros: u_mem/u_wgt0/u_sram.

   Error: floorplan.tcl, 138 u_mem/u_act0/u_sram is off the M4 track grid

   [WARNING PDN-0195] Removing 5355 via(s) between M1 and M2 at (131.6520 um, 0.0010 um) for VSS
   [WARNING PSM-0038] Unconnected shape on net VSS at (35.262um, -0.009um) - (228.042um, 0.009um), layer: M1.
   [ERROR PSM-0069] Check connectivity failed on VSS.

The overlap is caught by ``place_macro`` before the flow's own overlap test,
so that test has not yet been seen to fail. The last case is also how the die
margin was found: with the die equal to the core, ``pdngen`` dropped the
bottom rail's vias (PDN-0195) and the grid check stopped the stage. The die
is now 2.16 um larger than the core on each side.

Floorplan check
===============

``make check_floorplan_selftest`` reads the floorplan and placed databases,
damages a fresh copy for each case, and expects the named check to fail. It
also expects a missing database to fail. All seven cases were caught:

============== ==================================================== ==================
Case           Damage                                               Checks that failed
============== ==================================================== ==================
shift_macro    ``u_act1`` moved 2 um down                           columns, keepouts
flip_macro     ``u_cb0`` turned to MY, pins to the east             columns, keepouts
crowd_macro    a cell placed against ``u_value``                    keepouts
move_pin       ``code_valid`` moved to the west edge                pins
grow_cells     every SDFHx1 swapped for SDFHx4 (utilization 0.5756) utilization
widen_layers   signal layers M2 to M8                               layers
missing input  a database that does not exist                       (read fails)
============== ==================================================== ==================

The check also exits 1 when it crashes, since OpenROAD's Python returns the
script's exit status.
