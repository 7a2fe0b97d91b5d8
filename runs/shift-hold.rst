==========================
Hold in shift after routing
==========================

Sign-off times ``shift`` with ``scan_en`` and ``scan_mode`` held at 1 by
case analysis, one corner in each session, and each port against the
register whose clock arrival lies nearest the tree's mean in that corner.
This record follows the class from rel-1 to rel-3.

Attempts
========

1. Clock trees that arrive together (``d131a92``, run rel-2). rel-1 missed
   hold in shift by 367 ps at SS on 78 endpoints, removal by 99 ps and
   output hold by 145 ps, all from the clock trees (record *Clock tree*).
   With the new trees, removal and output hold passed, and hold missed by
   14.2 ps at SS on one path and by 58.9 ps in all on 38 endpoints at FF.
   The flow repaired shift hold at the clock tree and at global route on
   estimates, and not after routing.

2. A repair after routing (``6017139``, run rel-2b). It swapped cells of the
   worst hold paths to a slower Vt in func only, so shift stayed as in rel-2
   (sign-off, rel-2b)::

       Startpoint: scan_in[2] (input port clocked by core_clk)
       Endpoint: u_array/u_requant/group[2].output_lane[7].register[20]$_DFF_P_
       0.3055 ^ u_regs/u_perf/turn_count[4]$_SDFF_PP0_/CLK   (reference pin)
       0.3584   data arrival time
       0.3533 ^ u_array/u_requant/group[2].output_lane[7].register[20]$_DFF_P_/CLK
       0.3726   data required time
       -0.0142  slack (VIOLATED)

3. The cause, and the fix of ``a3662b8`` and ``3aa074a`` (run rel-3). Timed
   in the flow on rel-2b's databases, this endpoint had no clock at all::

       Endpoint: u_array/u_requant/group[2].output_lane[7].register[20]$_DFF_P_
                 (rising edge-triggered flip-flop)
       Path Group: unconstrained

   In OpenSTA a clock gate whose SE pin is held at 1 passes no rising edge,
   and the flow read ``shift`` as sign-off does, with ``scan_en`` at 1, so
   every register behind a clock gate was untimed in the flow's shift
   sessions. Sign-off times them. The flow's shift hold repair therefore saw
   only ungated registers: global route read +13.3 ps in rel-2b where
   sign-off found -14.2 ps.

   The fix, in the flow only (the constraints are unchanged):

   - The shift sessions at global route and after routing leave ``scan_en``
     free, as the flow's func does, so that gated registers are timed.
   - Global route repairs shift hold to its 15 ps margin whenever the worst
     endpoint is below it (before, only when it was below 0).
   - The scan inputs get 80 ps of hold margin in the flow's view, by BUFx2
     (RVT) delay buffers at their first flop, since sign-off picks its
     reference register in each corner's session and the flow's choice
     differs. ``scan_in`` is held at 0 in func, so the buffers cost no
     functional path.
   - After routing, hold in shift is repaired by Vt swaps on the extracted
     parasitics, as func's is. Cells with less than the func setup floor plus
     25 ps of func slack are barred from those swaps, and func is timed again
     at the end.
   - The Vt loops now stop at the launching register's clock pin. On rel-2b's
     routed database the first version of the shift repair swapped two core
     clock trunk buffers to RVT (``core_clk_south_delay_1`` and ``_3``),
     which moved func setup from +75.6 to +69.0 ps and hold from +5.8 to
     +1.5 ps in the flow's timing.

Trials on rel-2b's databases
============================

- Global route database, flow timing with ``scan_en`` still at 1 (before
  ``3aa074a``), so that only ungated first flops were seen: the scan input
  repair put 11 buffers at the two scan input endpoints under 80 ps (+20.4
  and +20.6 ps before, +90.2 and +80.7 after), and the incremental route had
  no overflow.
- Routed database (``post_route.spef``), flow timing with ``scan_en`` free:
  func needed three Vt swaps (hold -0.4 to +5.8 ps) and shift five, and
  81 shift endpoints stayed under the 5 ps goal, worst -3.0 ps, with no cell
  on their paths left to swap. Func stayed at setup +75.6 ps and hold
  +5.8 ps after the shift swaps.

Runs rel-3 and rel-3b
=====================

Global route of rel-3, with ``scan_en`` free in its shift session, read
shift hold at -14.8 ps on its estimate and added 183 hold buffers, and the
scan input repair added 28 buffers at all eight scan input endpoints (the
worst, ``scan_in[2]`` to ``u_array/u_requant/group[2].output_lane[7].
register[20]``, went from +22.1 to +84.3 ps in the flow's view).

After routing, the flow's extracted timing and sign-off now agree: the
repair stage of rel-3 read shift hold at -2.4 ps and func hold at -0.5 ps,
and sign-off found -2.4 ps and -0.5 ps at FF on the same endpoints. That
stage made no swap, from a fault of its own that *Third pass* describes;
mended, it made 60 swaps in shift and 10 in func in rel-3b.

==================================== ============ ============ ============
Sign-off, shift hold (ps)            rel-2b       rel-3        rel-3b
==================================== ============ ============ ============
SS                                   -14.2        +6.2         +19.9
TT                                   -7.9         +0.1         +10.4
FF                                   -5.5         -2.4         +5.0
Endpoints failing at FF              38           4            0
==================================== ============ ============ ============

Removal and output hold in shift passed in all three. No exception was added
to ``shift.sdc``. The ``signoff/pending`` row of this class is removed.
