============================
Via stacks of the power grid
============================

The grid joins its M5 straps (0.12 um wide, 10.8 um apart for each net) to
the M8 and M9 mesh (1.6 um stripes, 21.6 um apart) through stacked vias that
pass M6 and M7. There is one stack wherever a strap crosses a mesh stripe of
its own net, 512 in all, over the macros as well as over the cells.

Cause
=====

In rel-1 each stack filled the whole crossing, 0.12 by 1.6 um, with 20 or 21
cuts a level at the 0.078 um pitch that the grid script sets. That left
every stack with an M6 pad 0.054 um wide and 1.536 um tall. M6 is a
horizontal layer, and the kit's deck allows it at most 0.64 um across the
track. The kit's generated M7 to M8 via has no M7 enclosure at all, so the 21
V7 cuts ran to the very ends of their M7, where the deck wants 11 nm on two
opposite sides. Sign-off of rel-1 reported both:

.. code-block:: text

   rule/M6.W.2 fail 122 of 'Max. vertical width of M6 : 640nm' at (46.36, 155.36) in nce,
       (46.55, 157.76) in nce, (78.76, 90.56) in nce and 119 more; stock blocks have none
   rule/V7.M7.EN.1 fail 17 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
       at (154.55, 158.54) in nce, (78.76, 69.74) in nce, (154.55, 48.98) in nce and 14 more

Every M6.W.2 marker is one of these pads (for example 46.333 to 46.387 um by
154.592 to 156.128 um), and every V7.M7.EN.1 marker is the first or last cut
of a stack.

Fix
===

The M5 to M8 connection now takes a limited number of rows of cuts a level
(``add_pdn_connect -max_rows``), centred in the crossing, in the cell grid
and the macro grid alike. The M6 pad is then as tall as the cut array plus
11 nm at each end, and the M7 runs 11 nm past the end V7 cuts, because the
M6 to M7 via encloses its cuts by 11 nm on M7 along the track. The straps,
the mesh, the rails and every other via are as before.

We tried five rows first. The deck was then clean, but the static drop rose
from 1.40% to 2.29%, with the worst point moving from the clock buffers to
``u_act1``. Sign-off counts 11.8 ohm for each V5 cut and 8.2 ohm for each V6
and V7 cut, so a stack of five cuts a level has about 5.6 ohm against 1.4
ohm for the full stack, and the macros draw most of the block's current
through the stacks over them. We took eight rows, the most that keep the M6 pad under the
limit (0.6 um). A stack then covers about 10 M6 tracks at the 64 nm pitch
instead of 24, so the M6 tracks that signals use over the narrow macros
still gain room.

Check
=====

A detailed route was not run for this change. To judge the stacks in a
complete layout, the routed rel-1 database had its grid removed
(``pdngen -ripup``) and rebuilt by the new grid script, and the GDS was
streamed as the finish stage does. Of the 60,008 grid shapes of the two
nets, only those of the 512 stacks differ from rel-1. Each trial was judged
by ``signoff run signoff/nce.toml --only drc`` and by ``--only ir``, with
``-D flow`` set to its folder. The DRC drew the same 130 of the die's 650
windows as rel-1.

=============================== ========= =========== ===========
Figure                          rel-1     Five rows   Eight rows
=============================== ========= =========== ===========
M6 pad of a stack (um)          1.536     0.366       0.600
M6.W.2 markers                  122       0           0
V7.M7.EN.1 markers              17        0           0
Judged markers in all           139       0           0
Stock V5.M6.AUX.2 markers       4,366     2,656       3,000
Stock V7.M8.AUX.2 markers       2,395     570         914
Stock markers of other rules    31,777    31,777      31,777
Static drop, VDD                1.40%     2.25%       1.82%
Static drop, VSS                1.38%     2.29%       1.89%
=============================== ========= =========== ===========

Apart from the two stock via rules, whose markers sit on the cuts that
changed, every marker of the new runs equals one of rel-1, line for line.
The DRC check now fails only because the two pending rows for M6.W.2 and
V7.M7.EN.1 have nothing under them, and those rows must go. In both new
runs the worst drop is at ``u_act1`` (132.07, 128.78 um), against a clock
buffer at (125.66, 84.51 um) in rel-1. The drop rests on the same power as
rel-1, since sign-off worked out 38.60 mW for the cells of each trial, as it
did for rel-1, and adds the same 32 mW for the macros.

In the flow, the grid stage and every stage up to detailed placement report
both nets whole (``check_power_grid``):

.. code-block:: text

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

Not checked
===========

The other 520 windows were not drawn. Every stack has the same shape, so we
expect them to be clean too, but no run with another ``--seed`` has been
made. No route has yet used the freed M6 tracks, so the next detailed route
is the first to see the new pads next to signal wires.

The drop keeps 1.1 points of margin to the 3% limit, against 1.6 points in
rel-1. More stacks over the narrow ``u_act0`` and ``u_act1``, for example
straps at half the pitch there, would win some of it back, but they cost M5
tracks over those macros and were not tried.
