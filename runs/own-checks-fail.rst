Own checks on bad inputs
========================

Each check that the project writes was run once on an input that it must
reject. The commands ran from the repository's root on the databases of run
flow-ac6b5ad (``4_2_shift`` and a copy of ``3_scan``).

Scan shift simulation
---------------------

A copy of ``3_scan.odb`` had two faults: in chain 3 the SI of
``u_corr1/u_array.partial[147]_reg`` was moved two flops back, so one flop is
bypassed, and in chain 13 the SI of ``u_lane1/u_write_lane_rst.delay_reg`` was
cut. ``bash scripts/check_scan.sh COPY/3_scan.odb`` exited with status 1::

  SCAN chain 3 length 1111 bits 257 FAIL 135 wrong, 0 unknown, first at cycle 1110, output follows the input after 1110 stages, not inverted
  SCAN chain 13 length 80 bits 1288 FAIL 1288 wrong, 1288 unknown, first at cycle 79, no shorter or longer length matches
  SCAN FAIL 2 of 16 chains
  check_scan: 14 of 16 chains shift correctly

A listing whose header length disagrees with its flop count, and a missing
database, also end with status 1.

Gray-bus report
---------------

``GRAY_SKEW_LIMIT=20`` on ``4_2_shift`` at SS exited with status 1 and marked
four buses (lane 1 write at 27.7 ps, lane 2 write at 22.0, lane 3 write at
24.3, lane 3 read at 21.8) ``FAIL skew over 20 ps``, then
``FAIL 4 of 8 Gray buses at SS``. A copy of the script that looks for
``u_write_grey_sync`` printed ``FAIL nothing matches
u_lane0/u_write_grey_sync.stage1*`` for every lane and exited with status 1.

Clock report
------------

``CLOCK_SKEW_LIMIT=50`` in ``func`` at FF on ``4_2_shift`` exited with status
1, with ``clk_core`` at 61.1 ps and ``rclk3`` at 63.2 ps ``FAIL skew over 50
ps``. A SPEF written from ``3_place`` and read onto ``4_2_shift`` stopped the
session: ``place_slow_estimate.spef leaves 34326 loaded drivers and 14361
partly without parasitics``. With a SPEF path that does not exist, the
wrapper ``scripts/report_timing_own.sh`` ended ``FAIL gray_buses.txt, 2 of 2
sessions`` and ``FAIL clock_trees.txt, 4 of 4 sessions``.

Floorplan check
---------------

In a clean clone of 84d2e63, ``make check_floorplan`` failed on a real fault
of the floorplan, not a planted one::

  FAIL macro_pins             pins face 5.184 um of open rows
       u_corr2/u_history1.u_macro pins face u_lane2/u_buffer.u_macro

The mirrored slice 2 left 7.744 um between the history SRAM and the elastic
buffer, 0.032 um short of two keep-outs and the channel. Commit 87b7898 adds
one placement step of slack, and the check then passes on a fresh floorplan.

Unit cell table
---------------

``tclsh scripts/report_unit_cells.tcl`` on a netlist that holds only
``module x (a); endmodule`` stopped with ``no unit modules found in /tmp/bad.v`` and exit
status 1. On ``1_synth.v`` of the freeze RTL it wrote the table in the
specification (97,452 cells, 13,671 flops).

Hold buffer report
------------------

``make report_hold_buffers ODB=build/fsa/3_place.odb`` on the placed
database of run flow-f104b8c, which has no tree and so no hold buffer, stopped
with ``no hold buffers in .../3_place.odb`` and exit status 1.

View read-back
--------------

A copy of the views of ``4_1_cts`` (run flow-f104b8c), which pass ``make
check_views``, had three faults: ``fsa_func_SS.lib`` cut after its first
150,000 bytes, ``fsa.gds`` deleted, and one constraint on a pin that does not
exist appended to ``fsa_shift.sdc`` (``set_false_path -to [get_pins
u_missing/D]``). ``make check_views VIEWS=COPY`` exited with status 2, and
each fault failed its own step::

  FAIL list             fsa.gds is listed but missing or empty
  [ERROR STA-0164] build/fsa/views_bad/fsa_func_SS.lib line 5412, syntax error
  FAIL sdc_read         fsa_shift.sdc, 2 warnings
       [WARNING STA-0363] pin 'u_missing/D' not found.
       [WARNING STA-0473] no valid objects specified for -to.
  RuntimeError: Unable to open file: /var/cache/fsa-wt/views-build/fsa/views_bad//fsa.gds (errno=2) in Layout.read
  4 passed, 4 failed

The GDS step also fails, with status 127, when ``PYTHON_EXE`` is not set.
On ``4_2_shift`` the check failed on a real fault of the SPEF, described in
the record "Views read back".
