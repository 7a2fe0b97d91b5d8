=======================================
Reset ports and unconstrained endpoints
=======================================

The first run of the flow on the RTL (commit ``e463a67``, ``LANES`` = 32) stopped
in the floorplan stage, where ``check_setup`` found five endpoints with no
constraint:

.. code-block:: text

   Warning: There are 5 unconstrained endpoints.
     u_resets/u_apb_core_request/stage[0][0]$_DFF_P_/D
     u_resets/u_core_apb_request/stage[0][0]$_DFF_P_/D
     u_resets/u_core_pcm_request/stage[0][0]$_DFF_P_/D
     u_resets/u_core_request/stage[0][0]$_DFF_P_/D
     u_resets/u_pcm_core_request/stage[0][0]$_DFF_P_/D
   Error: floorplan.tcl, 15 check_setup is not clean

Diagnosis
=========

Each of these is the first stage of a synchronizer whose data input is a reset
port. ``nce_resets`` takes the inverted ``core_rst_n`` into each domain this
way, and the foreign resets into ``core_clk``. The reset bound then read
``-to [all_registers -async_pins]``, which reaches only the asynchronous
clears of the three reset synchronizers, so these data pins had no bound.

With the bound widened to every register, the pins are reached only by
``set_max_delay`` paths from inputs without an input delay, and OpenSTA's
``check_setup`` still lists them as unconstrained. Sign-off's ``constrained``
check counts such a bound as a constraint.

Fix
===

The reset bound now reads ``-from $resets -to [all_registers]``. The flow's
check takes out of ``check_setup``'s list each endpoint that
``find_timing_paths`` finds constrained, and fails on the rest. It was seen to
fail on a real unconstrained endpoint afterwards (*Flow checks on bad inputs*).

The reset ports also reach the ready and valid outputs through the
synchronizers' asynchronous clears. OpenSTA leaves clear arcs out of timing,
so these paths are not timed, and the bound stops at the registers so that
it stays met if sign-off times them: a bound from ``pcm_rst_n`` to
``pcm_ready`` would subtract the port's 16 ns output delay.

============================== ==================== ====================
Figure                         Before               After
============================== ==================== ====================
Stage reached                  floorplan (stopped)  detailed placement
Unconstrained endpoints        5                    0
Reset endpoints bounded        6                    11
``signoff --early``            not run              PASS (lock, placement,
                                                    sdc, constrained,
                                                    exceptions)
============================== ==================== ====================

``signoff run`` with ``--early build/flow/detail_place.odb`` passed every item
of ``constrained`` in both modes, with 14 exceptions, 488 excepted endpoints
and a longest ``set_max_delay`` of 1.176 ns.
