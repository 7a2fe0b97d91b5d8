====
Runs
====

One line for each run of the flow that decided something. Setup slack is at
the SS corner and hold at FF, in ps, with ideal clocks before the clock tree.
Area is standard-cell area without macros after detailed placement.

========= ======== ======= ======= ============= ====== ===== ====== ========= ====== ========= ========================
Run       RTL      Flow    Threads Stage reached WNS    TNS   Hold   Overflow  DRC    Area um2  Record
========= ======== ======= ======= ============= ====== ===== ====== ========= ====== ========= ========================
flow-1    e463a67  54fc727 8       floorplan     not    not   not    not run   not    not run   *Reset ports and
                                   (stopped)     run    run   run              run              unconstrained endpoints*
trial-32  e463a67  5587558 8       detail place  +132.0 0     not    0 (global not    12,586    *Trial netlist*
                                                              read   route)    run
flow-3    e463a67  5587558 8       global place  +150.9 0     not    not run   not    12,414    *Global placement
                                                              run              run              without routability*
trial-16  0d8333d  5587558 6       detail place  +182.1 0     -6.3   not run   not    9,568     *Trial netlist*
                                                                               run
route-1   df0e39b  (work)  8       detail route  +85.1  0     -5.1   0         6      10,418    *First pass*
rel-1     5e253d8  333bb48 5, 6, 8 sign-off      +3.3   0     +2.6   0         4+139  10,545    *First pass*
margin-1  8a920d8  303c658 2       global route  +50.4  0     not    0         not    not read  *Setup margin at SS*
                                                              read             run
integ-1   8a920d8  d131a92 6       global route  +58.7  0     not    0         not    not read  *Clock trees*
                                                              read             run
rel-2     8a920d8  408ab7f 8       sign-off      +75.6  0     -4.0   0         0+0    10,061    *Second pass*
rel-2b    8a920d8  6017139 8       sign-off      +75.6  0     +1.1   0         0+0    10,061    *Second pass*
rel-3     1dc68f6  31efe1d 8       sign-off      +88.6  0     -0.5   0         0+0    10,184    *Third pass*
rel-3b    1dc68f6  06f643a 8       sign-off      +88.6  0     +5.0   0         0+0    10,184    *Third pass*
eco-3b    1dc68f6  b742e1a 8       sign-off      +70.6  0     +5.2   0         0+0    10,190    *Kit-update ECO*
grt-4     1dc68f6  0df2870 8       global route  +59.2  0     not    0         not    not read  *Scan control nets and
                                                              read             run              port buffers*
rel-4     1dc68f6  0df2870 8       sign-off      +58.9  0     +5.0   0         0+0    10,194    *Release 1.0*
eco-4     1dc68f6  0df2870 8       sign-off      +71.1  0     +5.6   0         0+0    10,202    *Release 1.0*
names-1   c3b58c7  2746f36 4       detail place  +147.1 0     -1.3   not run   not    9,506     *Register names*
                                                                               run
cts-1     1e98b3d  (work)  8       clock tree    not    not   not    not run   not    not read  *Power recovery*
                                   (stopped)     read   read  read             run
cts-2     1e98b3d  (work)  8       clock tree    not    not   not    not run   not    not read  *Power recovery*
                                   (stopped)     read   read  read             run
cts-3     c3b58c7  (work)  4       clock tree    not    not   not    not run   not    not read  *Power recovery*
                                   (stopped)     read   read  read             run
grt-b1    c3b58c7  (work)  6       global route  +28.8  0     -15.7  not read  not    not read  *Power recovery*
                                   (stopped)                                   run
r11-1     c3b58c7  799ae38 8       sign-off      +88.8  0     +2.0   0         0+0    not read  *Power recovery*
                                   (failed)                   (flow)
r11-1r    c3b58c7  799ae38 4       sign-off      +83.2  0     +4.2   0         not    not read  *Power recovery*
                                   (6 checks)                                  run
r11-1s    c3b58c7  c525083 4       sign-off      +83.2  0     +4.2   0         0+0    10,031    *Register names*
                                   (28 pass)
r11-2     c3b58c7  b312558 8       detail route  +61.9  0     not    0         not    not read  *Power recovery*
                                   (ended)       (grt)        read             run
vt-1      c3b58c7  c525083 4       repair after  +88.8  0     +2.0   0         not    not read  *Power recovery*
                                   routing                    (flow)           run
rel-5     c3b58c7  c525083 8       sign-off      +83.2  0     +5.0   0         0+0    10,031    *Power recovery*
eco-5     c3b58c7  051b536 8       sign-off      +64.9  0     +6.3   0         0+0    10,038    *Power recovery*
r12-1     c3b58c7  a1fe021 8       sign-off      +80.2  0     +4.2   0         0+0    10,135    *Spare cells*
r12-1e    c3b58c7  0dae561 8       sign-off      +61.0  0     +5.9   0         0+0    10,143    *Spare cells*
r12-1m    patched  0dae561 8       sign-off      +61.0  0     +7.0   0         0+0    not read  *Spare cells*
rel-6     c3b58c7  913ee39 8       sign-off      +75.1  0     +0.9   0         0+0    10,138    *Release 1.2*
eco-6     c3b58c7  913ee39 8       sign-off      +56.4  0     +6.9   0         0+0    10,146    *Release 1.2*
metal-6   patched  913ee39 8       sign-off      +56.4  0     +6.9   0         0+0    10,146    *Release 1.2*
rel-7     c3b58c7  853a28b 8       sign-off      +75.1  0     +0.9   0         0+0    10,138    *Release 1.2*
eco-7     c3b58c7  853a28b 8       sign-off      +56.4  0     +6.9   0         0+0    10,146    *Release 1.2*
metal-7   patched  853a28b 8       sign-off      +56.4  0     +6.9   0         0+0    10,146    *Release 1.2*
g950-1    c3b58c7  8c63ad7 8       sign-off      +56.1  0     +5.0   0         0+0    10,222    *950 MHz speed grade*
g950-2    c3b58c7  f57cb01 8       sign-off      +35.3  0     +5.0   0         0 (not not read  *950 MHz speed grade*
                                   (part)                                      deck)
rel-8     c3b58c7  001ff53 8       sign-off      +35.3  0     +5.0   0         0+0    10,192    *950 MHz speed grade*
wide-e1   c3b58c7  8803bb5 8       global route  +29.8  0     not    0         not    9,677     *Wide-outline
                                                              read             run              derivative*
wide-w1   c3b58c7  8803bb5 8       global route  +66.8  0     not    0         not    9,651     *Wide-outline
                                                              read             run              derivative*
wide-t1   c3b58c7  8803bb5 8       sign-off      +48.3  0     +1.7   0         0 (not not read  *Wide-outline
                                   (part)                                      deck)            derivative*
rel-9     c3b58c7  d574e14 8       sign-off      +48.3  0     +1.7   0         0+0    10,114    *Wide-outline
                                                                                                derivative*
ecr-1     1dc68f6  (work)  4       detail route  not    not   not    0         157    not read  *ECO route with the
                                   (2 passes)    read   read  read                              frozen wires kept*
ecr-2     1dc68f6  c926d4a 4       sign-off      +76.6  0     +5.3   0         0+0    not read  *ECO route with the
                                   (part)                                                       frozen wires kept*
ecr-3     1dc68f6  1e98b3d 4       detail route  not    not   not    0         not    not read  *ECO route with the
                                   (stopped)     read   read  read             run              frozen wires kept*
========= ======== ======= ======= ============= ====== ===== ====== ========= ====== ========= ========================

rel-3 ran its stages before global route at ``5144979`` and global route at
``3aa074a``, whose inputs to those stages equal ``31efe1d``'s (record *Third
pass*); rel-3b is rel-3 from the repair after routing on. eco-3b is
the kit-update ECO on rel-3b's final database, timed with the updated
extraction rules. grt-4 ran the global route of ``0df2870`` on a copy of
rel-3's databases up to the clock tree, whose inputs were unchanged. rel-4
is the release run, from an empty build folder, and eco-4 its ECO; rel-4's
slacks are from sign-off at ``31c2452`` on its final database (record
*Release 1.0*).
The ecr runs route rel-4's ECO from its repair stage only: ecr-1 and ecr-2
on a rerun of that stage at ``e812a19``, ecr-3 with the whole route of
``1e98b3d``; their DRC column gives the router's markers. ecr-2 went on
through the stages after routing, and part of the ECO's sign-off ran on it.
Since ``303c658`` the thread count is part of every stage's content stamp,
so a run's stages all use one count. rel-1, before that, used 5 threads for
placement, 6 for the clock tree and global route and 8 for detailed routing.
For grt-b1 the slacks are the global route's before its repair. r11-1s is the whole sign-off of r11-1r's copy under
the configuration of ``c525083``; it failed only ``record``. r11-2 ended with
the working session during detailed routing; its setup slack is the global
route's. vt-1 ran the repair after routing of ``c525083`` on r11-1's detailed
route database and extraction. rel-5 is release 1.1's run from an empty
build folder at ``c525083``; its ECO's sign-off failed ``frozen`` on two
clock gates that the clock balance swapped, and eco-5 is the ECO half run
again in the same folder at ``051b536`` (record *Power recovery*, section
Release run). rel-6, eco-6 and metal-6 are one ``make signoff`` from an empty build folder at
``913ee39``: sign-off's slacks (setup at SS in func, the least hold at FF of
both modes) and cell areas; all three gave SIGNOFF PASS, and the hand-off
timing of their views failed on the unused spare flops' scan inputs in
func (record *Release 1.2*). rel-7, eco-7 and metal-7 are release 1.2's run, one ``make signoff`` from an
empty build folder at ``853a28b``, with the same columns; all three gave SIGNOFF PASS with every own
script passing, and their final databases equal rel-6's. g950-1 and g950-2 are
the 950 MHz grade's steps 1 and 2 (1,052 ps, updated kit, ``make g950_...``
in build folders of their own): g950-1's sign-off was whole and failed only
``record``; g950-2's sign-off ran the ``timing``, ``power`` and ``ir``
groups only, so its DRC column gives only the router's markers. rel-8 is
release 1.3's run, one ``make signoff_950`` from an empty build folder at
``001ff53``: SIGNOFF PASS with every own script of the grade passing, its
final DEF and netlist equal to g950-2's. wide-e1 and wide-w1 are the
wide-outline derivative's two macro arrangements (``act_east`` and
``act_west``) to global route, side by side, their slacks the flow's at the
end of global route (with ``scan_en`` free in ``func``, as the flow times
it); wide-t1 is wide-w1's build taken on to GDS, judged by sign-off's
timing, power and IR groups only; rel-9 is release 1.4's run, one ``make
signoff_wide`` from an empty build folder at ``d574e14``: SIGNOFF PASS with
every own script of the derivative passing, its final DEF and netlist equal
to wide-t1's. Run integ-1 put the RTL of ``8a920d8``, the clock tree of ``d131a92`` and
the grid of ``5ce4512`` together for the first time, up to global route. Run route-1 was a trial of the
back-end scripts while they were written, on the unstitched trial-16
database and the earlier floorplan. For rel-1 the slacks are sign-off's, in
functional mode with extracted parasitics (setup at SS, hold at FF), and the
area is sign-off's cell area after routing; shift mode missed hold by 367 ps,
as its record says. Its DRC column gives the router's markers and the
kit deck's violations. Stage times of trial-32,
from its databases' times: synthesis 3 min 30 s, floorplan 21 s, power grid
1 min 41 s, scan replacement 1 min 55 s, global placement 10 min 50 s, repair
58 s, detailed placement 1 min 54 s.
