Release 2.0 trials at 833 ps
============================

The 1.2 GHz grade is built from the merged release 1.2 RTL with ``clk_core``
at 833 ps and the lanes at 1666 ps, in release 1.2's fixed core. Each trial
below is ``make place`` (synthesis, floorplan with scan flops, placement with
electrical and timing repair at SS) and ``make setup_histogram``, on 8 or 4
threads. Setup is at SS in ``func`` with placement parasitics, ideal clocks,
5% OCV and 25 ps of uncertainty. The trials of single fixes ran in their own
build folders on branches off 03c368d, each placed once.

Baseline, run trial-03c368d
---------------------------

The merged RTL without a speed fix placed at -33.6 ps, -394.9 ps of total
negative slack and 54 failing endpoints. The synthesized cells with scan
flops take 13,853.9 um2 (51.95% starting utilization in the fixed core), and
14.3% of the placed cells are SLVT. The histogram by unit and class of
endpoint (columns by slack in ps, each the lower edge):

.. code-block:: text

   unit       class         < -60    -60    -40    -20    -10      0     10     20  >= 55
   u_cfg      register          0      0      0      0      1     10      3     17   1133
   u_corr     register          0      0      0      1     18    147    319   1346   9153
   u_corr     macro             0      0      0      0      0      1      0      8    583
   u_deskew   register          0      0      0      0      0      1      1      7     21
   u_interp   register          0      0      7      4     21     27     40    166  10551
   u_lane     register          0      0      0      0      0      1      5     94   1976
   u_loop     register          0      0      0      0      2     18     45    105   1574
   u_nco      register          0      0      0      0      0      6      2      6    466

Ports, clock gates, the other macro pins and ``u_seq`` have no endpoint under
20 ps. The worst register groups and the start of each one's worst path:

.. list-table::
   :header-rows: 1

   * - Group
     - Worst (ps)
     - Failing
     - Worst path
   * - ``u_interpK/product_q``, ``product_i``
     - -33.6
     - 32
     - ``coef_bank`` through three buffers into the 14 by 8 multiply
   * - ``u_corrK/local_bits``
     - -11.8
     - 7
     - ``replay_state`` through a buffer tree of six levels into the generator's select
   * - ``u_corrK/u_array.partial``
     - -9.3
     - 8
     - ``replay_word[0]``, the half select of the history read data, through buffers into the XNORs
   * - ``u_loop/g_bank.u_bank.error_proportional``, ``error_integral``
     - -9.2
     - 2
     - ``u_cfg/lane_sel`` through the lane selection and the subtraction into the gain shifts
   * - ``u_corrK/u_fraction.remainder``
     - -5.2
     - 1
     - ``final_pending`` into the restoring division's compare
   * - ``u_corrK/window_len``
     - -5.0
     - 2
     - ``replay_state`` fan-out
   * - ``u_corrK/u_peak.group_sum``
     - -1.1
     - 1
     - window sums into the masked group compare

Fixes
-----

Each fix is in the RTL, at the cause that its worst path shows. The placed
figures come from the fix's own placement; repair in the placement stage
moves every group that is not the worst by several ps from run to run, so
a change under about 10 ps in a group that the fix does not touch is noise.

.. list-table::
   :header-rows: 1

   * - Commit
     - Fix
     - Class before and after (ps)
     - Block WNS (ps), failing
     - Cells with scan flops (um2)
   * - b2d971a
     - Correlator feed: each byte of the feed word gets registered one-hot selects, with its own copy of ``replay_word[0]`` stepped from its own Q (R5-3)
     - array cycle 1: -9.3 to +2.0
     - -0.5, 3
     - 13,788.0
   * - 5966110
     - Popcount: the register sits after two levels of full adders (15 bits a lag) instead of after the byte counts
     - cycle 1 +72.4, cycle 2 +96.7
     - -1.2, 3
     - 13,556.9
   * - 4eeeaf9
     - Interpolator: Booth digits in ``coef_bank``, products registered in carry-save form, the carry chain in the first adder stage (R5-4)
     - products -33.6 to +73.1
     - +0.9, 0
     - 13,404.1
   * - a990c51
     - Fraction: non-restoring division steps
     - remainder -5.2 to +24.9 and +37.5
     - —
     - —
   * - 65cc966
     - Loop: the followed lane's estimate is registered before the error, one spare loop cycle (latency table 29 to 30 cycles)
     - error_proportional -9.2 to -5.8, error_integral -4.7 to +2.8
     - —
     - —
   * - 43dfa81
     - Loop: the error reads an inverted copy of the correction, written with it
     - error_proportional +21.2, error_integral +36.2
     - —
     - —
   * - 2440451
     - Peak search: the last pass's mask forces the group compares after the comparators
     - group_sum -1.1 to +10.7
     - -22.7, 11 (interpolator products, fix not in this branch)
     - 13,830.8 (with the three above)

The copies of R5-3 were counted in the synthesized netlist of run
trial-f68cc31: 24 flops in every correlator (4 ``feed_half``, 4
``feed_track``, 16 ``feed_select``), 96 in all, none merged. The
interpolators' wrap alignment keeps the window register and ``coef_bank``
loading in the same cycle, so the product register takes a function of two
registers of one phase; the wrap bench ``fsa_wrap_tb`` steps every bank
across a whole-sample boundary in single codes and fails on a coefficient
register added alone (``tests/cases/interp_coef_register.patch``, 11 wrong
samples), and the locked runs ``delay_ramp``, ``steady_step`` and
``workload`` cross wraps by larger steps with every output compared.

Merged trials
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - WNS / TNS (ps)
     - Failing
     - Cells with scan flops (um2)
     - Starting utilization
   * - trial-03c368d
     - merged release 1.2
     - -33.6 / -394.9
     - 54
     - 13,853.9
     - 51.95%
   * - trial-509ebb9
     - correlator, loop, fraction and peak fixes
     - -0.2 / -0.4
     - 2 (interpolator products)
     - 13,600.0
     - 51.4%
   * - trial-f68cc31
     - every fix
     - +0.2 / 0.0
     - 0
     - 13,180.0
     - 50.6%

Run trial-f68cc31 meets the rule for routing (within 10 ps of zero). Its
worst groups sit between +0.2 and +10 ps after repair, led by
``u_corrK/local_bits`` (+0.2 ps, from ``fraction_peak`` through
``track_base``), ``threshold`` (+2.6 ps, from ``u_cfg/thresh``), the peak
search's ``group_sum`` (+3.9 ps) and the history SRAM inputs (+4.1 ps, from
``u_deskew/take``). Its SLVT share is 7.4% of 92,097 placed cells. The full
report, with the worst path of each group, is
``runs/setup-histogram-trial-f68cc31.txt``, and its placement by unit is
``runs/release-2.0-place-trial-f68cc31.png`` (the four lane slices in green,
yellow, cyan and pink, the loop, configuration and sequencing logic in
orange at the centre), written by the placement stage's picture step.

A fourth trial of the same RTL with the mapping target of
``flow/fsa/abc_delay.script`` scaled from 600 to 560 ps (the clock's ratio)
gave +1.7 ps and 13,180.5 um2, the same as trial-f68cc31 within placement
noise, and was not taken.

Area
----

The fixes made the block smaller, by 674 um2 in all, mostly through the
interpolators' multiply (-450 um2) and the popcount split (-250 um2), while
adding 220 flops (32 in the correlators, 120 in the interpolators, 68 in the loop and fraction). The growth bar of R5-1, about 14,325 um2, is met with
1,145 um2 to spare. The starting utilization in the fixed core, 50.6%, was
below the floorplan check's band of 52 plus or minus 1 points, and stood
open under ``floorplan_utilization`` in ``signoff/pending`` until the
corrections of record "Release 2.0: four RTL defects and their corrections"
brought it to 51.2%. No cell is added to fill the band.

Not yet run
-----------

No trial has reached the clock tree, routing or sign-off at 833 ps. Run
trial-509ebb9 was stopped in its clock-tree stage to free the machine for
the full build of the merged RTL. The placed figures are after the
placement stage's own repair, which hides how far each path was from
closing before it.
