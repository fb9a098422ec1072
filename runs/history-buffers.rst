Second history SRAM of every lane
=================================

Mutant 20 of sign-off's mutant run holds the clock pin of
``u_corr2.u_history1.u_macro`` at 0, so lane 2 never writes or reads its
second history SRAM. It survived every bench:

    ``20,all,survived: rtl/fsa_sram_256x64.sv:10: u_cfg.g_lag[0].u_lag_gate.clk stuck at 0 at pin clk of u_corr2.u_history1.u_macro``

The locked bench's ``test=history`` caught it until alignment after a reset
took one frame more. Its true window follows lane resets, so which SRAM
captures that window depends on the deskew, and lane 2's second SRAM is no
longer checked.

The new run ``test=history_buffers`` of ``fsa_lag_sweep_tb`` starts each
acquisition from tracking instead. A window of noise returns every lane to
acquisition with both SRAMs free before its next frame, so the next window
is captured in SRAM 0 and the one after it in SRAM 1. The first round sends
valid windows at two different lags into SRAM 0 and SRAM 1, and the first
new ``LAG_K`` must come from SRAM 0. The second sends noise into SRAM 0 and
the only valid window into SRAM 1, and the first new ``LAG_K`` must come
from SRAM 1. Both rounds run on all four lanes at once.

The bench was built on sign-off's mutated netlist of the current RTL with
the Verilator command of the mutant run, and on the RTL with the bench's own
SRAM models. The lanes' SRAMs were also disabled one at a time in a copy of
the RTL, where a plusarg holds the clock of one SRAM of one lane at 0.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Build and run
     - Result at ``+verilator+seed+1`` to ``+verilator+seed+3``
   * - RTL
     - ``BENCH PASS``, 9,516 cycles, 0.5 s
   * - Mutated netlist, no mutant
     - ``BENCH PASS``, 0.3 s
   * - Mutated netlist, ``+signoff_mutant=20``
     - ``BENCH FAIL window in SRAM 1: LAG_K of lanes 0b0100 still reads as
       before after 8000 cycles``
   * - RTL copy, SRAM 0 of lane K disabled
     - ``BENCH FAIL window in SRAM 0: LAG_K first reads`` the estimate of
       the window in SRAM 1, on each of lanes 0 to 3
   * - RTL copy, SRAM 1 of lane K disabled
     - ``BENCH FAIL window in SRAM 1``, lane K alone still at its old
       ``LAG_K``, on each of lanes 0 to 3

``test=lag_sweep`` prints the same lines as before its steps were
rewritten. On its own, the new run catches 20 of the 50 drawn mutants. The
other survivors of the draw (1, 27, 90 and 101) are not caught by it. The
full mutant check of sign-off was not run again.
