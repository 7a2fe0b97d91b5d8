==============
Register names
==============

Sign-off's ``rtl`` and ``equiv`` checks compare the final netlist with the
RTL and with the synthesized netlist register by register. In a whole
``make signoff`` of release 1.0 on a slower machine, ``rtl`` failed after
3,748 s with "54 of 10967 registers' next states differ from the RTL", while
the same check alone on the same database passed in 185 s. That run's folder
is not kept with this record, so its figures are quoted and were not read
again here. Its points named registers that synthesis had merged or recoded
(the FIFO's top Gray bit, ``u_seq.select_pass``, ``u_seq.u_output.state``)
and, as we read them, registers whose next state depends on those. This
record covers run names-1, which takes synthesis with the register-name hook
through detailed placement and runs both checks on that database.

Cause
=====

Synthesis gave many registers names or encodings that the RTL does not have,
so the checks had to pair them by search before proving anything. We compared
rel-4's synthesized netlist with the RTL's registers and found four kinds of
difference:

- Three state machines recoded by Yosys's fsm passes: ``u_seq.state`` from 4
  to 12 bits, ``u_seq.u_output.state`` from 3 to 5 and
  ``u_seq.u_loader.state`` from 3 to 6. ORFS passes ``SYNTH_ARGS`` only to
  its later synth calls, and in hierarchical mode the first
  ``synth -run :fine`` extracts and recodes the machines, so ``-nofsm``
  there would not stop it.
- Equal registers shared by ``opt_merge``. ``write_gray[3]`` and
  ``read_gray[3]`` of the FIFO equal the top bits of the binary counts, so
  the crossing entry had to list ``write_binary[3]`` and ``read_binary[3]``.
  ``u_seq.select_pass``, ``u_seq.u_passes.entry_slot`` and ``entry_end`` and
  ``u_seq.overlap_words[1]`` went the same way.
- Two unnamed copies of ``u_seq.u_output.read_pointer`` (``_779_`` and
  ``_780_``), which ``memory_dff`` made when it moved the queue's read
  register to the address side.
- About 180 registers named after the output port that they drive, because
  ``opt_clean -purge`` keeps the port's name for the net and ORFS names each
  flop after its output net (``multiplier_byte`` of every lane as
  ``difference``, ``u_code_out.fifo[0].word`` as ``code_data``,
  ``u_seq.relu`` as ``in_relu``).

A fifth difference is a plain one. ``held_address[1:0]`` and
``request_address[1:0]`` of the bridge fed only ``nce_regs``, which decodes
bits 11:2. Hierarchical synthesis kept them for the port, and once scan had
chained them ``rtl`` listed them as only in the final netlist.

Fix
===

``flow/synth_names.tcl`` runs at the canonicalize step of synthesis through
``SYNTH_CANONICALIZE_TCL``. It maps the small register arrays (synchronizer
stages, the framer's ring, the output queue) to flip-flops before the memory
passes, sets ``fsm_encoding`` to ``none`` on every wire, which fsm_detect
honours, and sets ``keep`` on every flip-flop, which stops ``opt_merge``.
The flops are then split to single bits and each bit is named after its RTL
register with ``rename -wire``. ``opt`` runs first because ``opt_dff``
renames the flops that it gives an enable or a reset. Bits that nothing reads
(the low bytes that the framer's ring shifts out) are removed before keep
is set again, as synthesis would have removed them.

We tried each step on a small module before the design. ``keep`` on a wire
does not change the net's name, and a public name given to a multi-bit flop
is lost when ``simplemap`` splits it, so the naming follows the split.

Commit ``c3b58c7`` stops the bridge from capturing ``apb_paddr[1:0]``.
``held_address`` and ``request_address`` hold bits 11:2, ``nce_regs`` takes the
10-bit word address, and ``apb_paddr[0]`` and ``apb_paddr[1]`` are listed as
unread inputs, which the interface already says they are. With no merge the
FIFO's crossing entry names only the Gray pointers.

How the run was made
====================

Run names-1 is ``make synth``, then ``make place THREADS=4``, in this
branch's build folder, with the RTL of ``c3b58c7`` and the flow of
``2746f36``. The hook that built the netlist differs from the committed file
in its first comment line only. The checks ran with a copy of
``signoff/nce.toml`` outside the repository whose ``odb`` is
``build/flow/detail_place.odb``::

    signoff run nce_trial.toml --only rtl,equiv -j 4 --out build/chk-rtl

Synthesis took 2 min 14 s, the floorplan 17 s and the stages from the power
grid to detailed placement 12 min 36 s.

For the times before, the same command ran on rel-4's detailed placement
and synthesized netlist with the sign-off configuration of release 1.0
(``a0f04df``), on the same machine.

Results
=======

``points.txt`` of both checks after the fix, the same for ``rtl`` and
``equiv``::

    only in the final netlist: scan_lockup_0_0
    only in the final netlist: scan_lockup_7_1

Before, ``rtl`` on rel-4 listed four more lines, at detailed placement as in
rel-4's sign-off on the final database::

    only in the final netlist: u_apb_bridge.held_address[0]
    only in the final netlist: u_apb_bridge.held_address[1]
    only in the final netlist: u_apb_bridge.request_address[0]
    only in the final netlist: u_apb_bridge.request_address[1]

The two lockup latches are added by scan stitching where a chain changes
clock domain. Neither the RTL nor the synthesized netlist has them, and the
configuration has no key that names cells added by the layout flow, so they
stay listed.

================================ ======================= =======================
Figure                           rel-4                   names-1
================================ ======================= =======================
Flip-flops in the netlist        10,983                  10,971
Flops not named after the RTL    about 180, 2 unnamed    0
Recoded state machines           3                       0
Synthesized cells                63,554                  62,271
Synthesized cell area            8,519.1 um2             8,429.7 um2
Utilization at floorplan         56.11%                  55.96%
``rtl`` at detailed placement    119 s, 6 points         76 s, 2 points
``equiv`` at detailed placement  72 s, 2 points          68 s, 2 points
``rtl`` registers                10,965 (11,061 states)  10,971 (10,991 states)
Setup WNS at SS, detailed place  +147.4 ps               +147.1 ps
Hold at FF, detailed place       -1.6 ps                 -1.3 ps
Cell area, detailed place        9,602 um2               9,506 um2
================================ ======================= =======================

The check times are at 4 jobs with both checks side by side. In rel-4's
own sign-off, on the final database at 8 threads beside the other checks,
``rtl`` took 2,009 s and ``equiv`` 222 s.

The RTL of ``c3b58c7`` without the hook gives 63,556 cells, so the hook
takes away 1,285 (2.0%). Most of it is in ``u_array`` (28,963 to 27,804
cells) and ``u_rvq`` (2,381 to 2,209), while ``u_seq`` grows by 77 cells with
its state machines in their RTL encoding. A trial with only the array
mapping, ``fsm_encoding``, ``keep`` and ``opt`` gave 62,670 cells. The early
``opt_dff`` and the single-bit flops give ABC a different start, and the
slack after placement is within 0.3 ps of rel-4's.

Other checks of this work:

- ``--only design,bench``: design 14 of 14 and bench 17 of 17 pass
  (``build/chk-bench``, 171 s for the bench).
- ``structure`` and ``crossings`` on the detailed placement pass, with the
  new unread inputs and the shorter FIFO entry (``build/chk-struct``).
- ``--only mutants -j 4``: 26 of 30 general and 16 of 20 control mutants
  caught (bars 26 and 14), 420 s. All 50 verdicts equal release 1.0's, and
  the eight survivors are its survivors. Only line numbers in the SRAM
  wrappers and ``nce_mem`` moved, with the wrappers' clock gates of
  ``1e98b3d``.

Whole sign-off of a final database
==================================

Run r11-1 took the new netlist to a final database, whose leaf nets were
renamed in a copy (r11-1r, record *Power recovery*). A whole ``signoff run
signoff/nce.toml -D flow=...`` of that copy at 4 jobs (r11-1s), beside the
release run's flow at 8 threads, passed 28 checks. It failed only
``record``, whose figures it compares with release 1.0's in
``runs/signoff.csv`` (power 47.6 against 71.2 mW, setup, synthesized cells
and endpoints), since it was run without ``--record``. Its ``rtl`` and
``equiv`` points list only the lockup latches::

    only in the final netlist: scan_lockup_0_0
    only in the final netlist: scan_lockup_7_1

``rtl`` passed after 1,909 s and ``equiv`` after 294 s, by the run's own
times, with the other checks sharing 4 jobs (gate simulation 2,786 s, DRC
3,477 s, mutants 3,563 s).

Not run
=======

Before r11-1s, the clock tree, routing and the sign-off of a final database
were not run with the new netlist, nor a whole ``make signoff``, so the
failure on the slower machine was not repeated. The ECO was not rebuilt. Five constant
bits of ``u_seq.overlap_words`` and four of ``u_seq.channel_offset`` are
removed by synthesis as before. ``rtl`` matched them without a point, and
they were left in the RTL.
