======================
Power for the IR check
======================

Sign-off's power check of run rel-1 gave 70.6 mW for the workload, of
which 56.5 mW is the ten SRAM macros. The specification asks for IR at
3.5 mW for each 256x256 macro and 2 mW for each 256x128 macro at full
rate, 32 mW in all, so the macro figure is 24.5 mW above it.

The difference is the SRAM model's own power, which sign-off counts in
addition to the specification's figures. The sign-off limits add the
specification's figure to each instance (``macro_mw``), and the power run
also reads the fakeram Liberty views, which give each macro:

======================================== ========== ===========
Part of the fakeram view                 Each       Ten macros
======================================== ========== ===========
``clk`` internal power, 1.345 pJ an edge 2.29 mW    22.9 mW
at 850 MHz, both edges
Leakage (``cell_leakage_power`` 128.9)   0.129 mW   1.29 mW
Switching of the macros' output nets     up to 0.19 0.28 mW
======================================== ========== ===========

These are the rows of ``u_mem/*/u_sram`` in sign-off's
``power/instances.tsv`` of rel-1 (24.45 mW together). The clock pin's
energy does not depend on the chip enable in the model, so each macro
draws it on every cycle, whether it reads or not. The 32 mW from the
specification then comes on top, so the IR figure (1.40%, 9.8 mV) rests
on about 24 mW more macro power than the specification asks for. We keep
it, since the check is pessimistic by that amount and the limits fix the
added figure. The macro models are typical-only, so every macro figure
here is an estimate.
