===========
Release 1.0
===========

The release run, rel-4, took the frozen RTL from an empty build folder
through every stage to GDS, signed the frozen design off, and then took the
kit-update ECO (eco-4) through its stages and its own sign-off. Both designs
give SIGNOFF PASS: the ECO in the run itself, the frozen design in a
sign-off run on the same database after a stale pending row was removed, as
below.

How the run was made
====================

``make signoff THREADS=8`` in a clean checkout of ``0df2870``, with
``build/`` pointing at an empty folder, from 21:11 to 01:42 UTC
(4 h 31 min). ``0df2870`` holds the third attempt at the slew class (record
*Scan control nets and port buffers*, section Third attempt). Its stages up
to the clock tree gave the same netlist and detailed placement, byte for
byte, as rel-3's, and its global route the same DEF as grt-4, the trial of
that stage on rel-3's databases.

``build/signoff/stages.txt`` of the run::

    flow           6920 s  passed
    signoff        2086 s  FAILED
    handoff           1 s  passed
    targets         127 s  passed
    scan_shift      175 s  passed
    four_state        3 s  passed
    check_kit        56 s  passed
    eco            3916 s  passed
    eco_signoff    2487 s  passed
    eco_handoff     189 s  passed
    check_eco       103 s  passed
    eco_shift       155 s  passed

The frozen sign-off's verdict line and its one failing item::

    FAIL  electrical   13 of 14 items passed, 908 s
            fail pending/slew/*: nothing fails under the pending row nce:electrical:slew/*: remove the row
    SIGNOFF FAIL nce (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

No pin was over a limit: the worst slew was 0.294 ns at SS
(``u_mem/place8424/A``), and the fix had removed every pin under the row.
The pending list at ``0df2870`` still held the slew rows of both designs,
since the fix had not yet been judged after routing. ``31c2452`` removes
both rows and changes nothing else. It was checked out in the run's
checkout while the ECO was being built, before the ECO's sign-off began, so
the ECO's sign-off judged its slew with no row. The frozen design was then
signed off again with ``signoff run signoff/nce.toml --record -j 7`` in a
clean checkout of ``31c2452``, on rel-4's databases (its own output
folder, from 00:42 to 01:25 UTC, beside the ECO's steps after routing)::

    SIGNOFF PASS nce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO's sign-off in the run::

    PASS  electrical   13 of 13 items passed, 1444 s
    PASS  frozen       6 of 6 items passed, 279 s
    SIGNOFF PASS nce_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds the frozen figures of the second sign-off run and
the ECO's figures of the run itself.

Frozen design
=============

=============================== ============== ==============
Figure (sign-off)               rel-3b         rel-4
=============================== ============== ==============
Verdict                         OPEN (27 pass) PASS (28 pass)
func setup SS                   +88.6 ps       +58.9 ps
func hold SS / TT / FF          +20.5 / +16.5  +18.6 / +17.4
                                / +5.0 ps      / +5.9 ps
shift hold SS / TT / FF         +19.9 / +10.4  +18.6 / +10.9
                                / +5.0 ps      / +5.0 ps
Pins over slew (worst, SS)      7 (0.372 ns)   0 (0.294 ns)
Router markers, deck errors     0, 0           0, 0
IR drop, power                  1.89%, 71.2 mW 1.89%, 71.2 mW
Cell area                       10,184 um2     10,194 um2
Cells placed                    72,099         72,145
core_clk skew SS / FF           55.3 / 40.7 ps 55.7 / 40.3 ps
=============================== ============== ==============

The setup change is explained in the slew record: rel-4's routed slack was
+58.9 ps before the repair after routing (rel-3b +37.8 ps), which is above
that repair's 55 ps aim, so it swapped nothing; in rel-3b one inverter
swapped to SLVT raised the worst path to +88.6 ps. The own scripts
(``check_targets``: 6 of 6, scan shift of 8 chains and 10,977 flops, the
four-state run) passed.

Kit-update ECO
==============

The ECO's repair stage, on rel-4's final database with the updated kit::

    banned instances in the frozen netlist: 0
    frozen database, updated extraction: setup slack 41.6 ps, hold slack 6.3 ps
    port buffer at scan_mode (167.92, 0.13) for 16 loads
    func after its hold repair, estimated: setup slack 35.0 ps, hold slack 5.2 ps
    eco cells: 62 added, 0 removed, 13 resized, 0 Vt swapped, 2 moved; 161 nets touched, 0 wires removed

The update cost 17.3 ps of setup at SS (+58.9 to +41.6 ps). The slew repair,
now with ``scan_en`` and ``scan_in`` free as well as ``scan_mode`` and aiming
25% under the limit, found 62 slew violations (13 cells resized, 56
buffers in 49 nets); eco-3b's repair had added 42 buffers in 39 nets and
left ``scan_en`` alone. The
detailed route along the guides ended with 0 violations after 43 min 45 s
(first pass 19,968, peak 33.0 GB); the repair after routing on the ECO's
extraction swapped one cell to SLVT and four for hold::

    Vt repair: 1 cells to SLVT, 0 refused for hold, setup 71.1 ps, hold 2.2 ps, SLVT 21.6%
    Hold repair by Vt in func: 4 swaps, 0 endpoints left, setup 71.1 ps, hold 5.6 ps

=============================== ============== ==============
Figure (sign-off, updated       eco-3b         eco-4
rules)
=============================== ============== ==============
Verdict                         FAIL (28 pass) PASS (29 pass)
func setup SS                   +70.6 ps       +71.1 ps
func hold SS / TT / FF          +23.7 / +16.9  +23.5 / +16.6
                                / +5.2 ps      / +5.6 ps
shift hold SS / TT / FF         +22.1 / +12.2  +23.4 / +12.8
                                / +5.2 ps      / +5.6 ps
Pins over slew (worst, SS)      13 (0.325 ns)  0 (0.274 ns)
``frozen``: added, resized,     43, 12, 4      62, 18, 2
moved
Nets routed again               36,386         36,477
IR drop, power                  1.89%, 71.4 mW 1.89%, 71.4 mW
=============================== ============== ==============

``check_eco`` passed: no banned instance among 72,217 cells, the 10 macros
in their frozen places and orientations, and every own target of the frozen
design on the ECO (core_clk skew 57.9 ps at SS and 41.4 ps at FF, insertion
up to 381.7 ps, utilization 57.55%, SLVT 21.6%). The ECO's scan shift
passed (8 chains, 10,977 flops, 1,629 cycles), and the views with their IR
results were built.

Not done
========

No second whole ``make signoff`` was run from a checkout in which the
pending list was right from the start; the frozen verdict of the release
comes from the second sign-off run on rel-4's database, as described.
A first try of ``make check_eco_selftest`` in the checkout of ``31c2452``
began to build the ECO again: the kit update's rule follows dates, and its
Liberty files carried the time of writing in their gzip headers, so the
updated kit's content stamp changed. It was stopped in the ECO's repair
stage, before it wrote its database (its stamp, log and extraction had
been written again). The kit update now writes a fixed
header time; two updates in a row gave equal bytes, the decompressed
Liberty equals rel-4's, and ``check_kit`` and its selftest pass on the new
copy.

``check_eco.py --selftest``, run by hand with the arguments of ``make
check_eco_selftest`` on rel-4's databases, then caught six of six damaged
inputs (``selftest: 6 of 6 cases as expected, 0 missed``).
