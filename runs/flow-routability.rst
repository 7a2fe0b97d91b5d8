====================================
Global placement without routability
====================================

Global placement runs timing driven, without the routability-driven mode. The
two were compared on the same scan database, RTL ``e463a67`` (``LANES`` = 32),
flow ``5587558``, 8 threads, with ``-density 0.55``.

With ``-routability_driven`` the placer's congestion estimate never reached its
target, and after 3,125 routability iterations it went back to its best one:

.. code-block:: text

   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   [INFO GPL-1003] Routability mode iteration count: 3125
   [INFO GPL-1005] Routability final weighted congestion: 1.2420
   [INFO GPL-1014] Final placement area: 14207.09 (+8.72%)

The estimate is pessimistic here. The global router, run on the placement made
without the mode (M2 to M7, layer adjustment 0.25), routed every net with no
overflow and used a fifth of the tracks:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1140510        293206           25.71%             0 /  0 /  0
   M3             1536829        506110           32.93%             0 /  0 /  0
   M4             1172024        218286           18.62%             0 /  0 /  0
   M5             1433681        277496           19.36%             0 /  0 /  0
   Total          7805228       1533626           19.65%             0 /  0 /  0

=============================== ================= ==================
Figure                          Routability mode  Timing driven only
=============================== ================= ==================
Global placement stage          14 min 14 s       10 min 50 s
Worst setup slack, SS (ps)      +150.9            +132.3
Global route overflow           not run           0
=============================== ================= ==================

The mode costs three and a half minutes of a CI run that aims at twenty, for
19 ps of placement slack, well inside what the clock tree and routing will
move. We left it off. It should come back if global routing shows overflow
near the macro columns once the clock tree and the hold buffers are in.

A placement without the timing-driven mode was also tried on this database.
``repair_design`` then left the ``scan_en`` tree 980 ps short of the core
period (worst slack -979.8 ps at ``u_mem/west_capture[238]/SE``), so the timing
driven mode stays.
