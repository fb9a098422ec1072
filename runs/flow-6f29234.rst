Fifth full pass, run flow-6f29234
=================================

``make signoff SIGNOFF_ARGS=--record`` on 8 threads from a clean build.
Synthesis to the shift stage ran as ``make cts`` at bec6ed7, whose inputs to
those stages equal those of 6f29234 by content, and global routing, detailed
routing and the rest started at 6f29234. During detailed routing the
checkout was moved to e3f851e, which adds only documents, the pending list
and a log line of the views' SDC step, so the ECO, final, views and sign-off
stages ran there. ``signoff run signoff/fsa.toml --release`` ran beside the
recorded sign-off run on the same final database.

Detailed routing took 110 minutes (162 in flow-f104b8c, where more of the
machine was busy) and ended with no violation. Global routing had no
overflow. The flow's own extraction of the final database gave +0.7 ps of
setup at SS and +11.8 ps of hold at FF.

Both sign-off runs ended ``SIGNOFF PASS``. The recorded run (41 minutes,
with the own checks beside it)::

  PASS  slack        42 of 42 items passed, 867 s
  PASS  clocks       22 of 22 items passed, 1881 s
  PASS  routing      6 of 6 items passed, 2235 s
  PASS  drc          3 of 3 items passed, 1785 s
  PASS  lvs          7 of 7 items passed, 863 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS fsa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the release run (78 minutes, beside the other)::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS fsa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check of ``make signoff`` passed: the floorplan and scan targets,
SLVT 12.8% of cells, the scan shift of all 16 chains, the four-state reset
check (``XPROP PASS``), the Gray-bus and clock reports, and the read-back of
the views (8 of 8 steps).

Changes since flow-f104b8c
--------------------------

- The tree stage moves the buffer that a split leaf keeps to the centre of
  its own group (bec6ed7). In flow-f104b8c four kept buffers stood 38 to
  52 um from their registers, and the slowest pins at TT were on three of
  them (89.1 ps on leaf 89, 74.6 ps on leaf 246 and 58.1 ps on leaf 224).
- The shift stage names its nets apart from its buffers, so no net shares
  an instance's name (the ECO stage's renaming found none).
- The ECO stage runs a ``func`` session before the ``shift`` one. It swaps
  the leaf buffer of every port register more than 20 ps from its clock's
  mean to a slower threshold voltage of the same width (6f29234).

Clock trees
-----------

The tree query of the tree-stage database finds no register of a leaf more
than 39.6 um from its buffer, against 57.9 um in flow-f104b8c. The slowest
register clock pin at TT in sign-off reads 39.1 ps
(``u_corr1/sums[105]_reg``), against 89.1 ps.

The own clock report on the final SPEF::

  Clock       Regs  Min ps Mean ps  Max ps   Skew SRAMs SRAM min SRAM max Ports Spread Plan  Floor  Verdict
  clk_core   13335   261.0   288.4   333.4   72.4    20    278.3    336.4   174   24.9 ok    ok     PASS
  clk_core   13335   173.0   197.4   234.3   61.3    20    191.1    234.4   174   17.5 ok    ok     PASS
  clk_scan   13671   267.5   295.2   339.9   72.4    24    284.8    342.9   325   24.6 ok    ok     PASS
  clk_scan   13671   177.2   201.4   238.5   61.3    24    194.2    238.6   325   17.4 ok    ok     PASS

The rows are ``func`` and ``shift`` at SS and then FF. The lane clocks have
at most 20.5 ps of skew and 5.1 ps of port-register spread. Every clock
meets 80 ps of skew, 350 ps of insertion and the plan's 25 ps at SS and FF,
so ``port_balance`` left the pending list.

The latest register is now in the moved leaf, ``clknet_leaf_89_clk_regs``.
Its buffer moved 52 um west to its registers, so the net from the level
above grew long and the repair of the later stages put a buffer
(``wire15048``) on it::

  Clock path of clk_core at u_corr0/compare_tag[9]_reg/CLK, 333.4 ps
  clkbuf_5_14__f_clk_regs                              BUFx24_ASAP7_75t_SL       253.7    50.1
  wire15048                                            BUFx6f_ASAP7_75t_SL       284.4    30.6
  clkbuf_leaf_89_clk_regs                              BUFx16f_ASAP7_75t_SL      331.9    47.5
  u_corr0/compare_tag[9]_reg/CLK                       pin                       333.4     1.5

Insertion rose from 329.1 to 333.4 ps in ``func`` and from 335.8 to
339.9 ps in ``shift``, and skew from 69.9 to 72.4 ps, all within the
targets but over the 330 ps and 70 ps that closure aimed at. Hanging a
moved group on the nearest node of its tree, rather than on its old
parent, would take that wire out. It was not tried.

The ECO stage's port step made one swap, on the same gated leaf of lane 3's
head registers as in the trial on flow-f104b8c's routed database::

  Clock    Leaf buffer                              Before                   After                    Before ps  After ps
  clk_core clkbuf_2_3__f_u_lane3\/u_read.head_clk   BUFx24_ASAP7_75t_SL      BUFx24_ASAP7_75t_R            24.6      17.5
  swaps kept: setup 0.7 to 0.7 ps, hold 11.8 to 11.8 ps

Scan branches
-------------

The ECO stage's ``shift`` session swapped five cells of the lane branches::

  Domain Corner    Core ps  Before ps   After ps
  lane0  SS          294.9      297.0      304.8
  lane0  FF          201.6      189.8      192.4
  lane1  SS          294.9      308.6      305.0
  lane1  FF          201.6      195.2      193.9
  lane2  SS          294.9      325.4      312.8
  lane2  FF          201.6      193.9      190.2
  lane3  SS          294.9      307.5      304.0
  lane3  FF          201.6      200.4      199.1

Hold buffers
------------

``make report_hold_buffers STAGE=5_1_grt`` counts 16,778 hold buffers by
name (12,907 from the tree stage, 3,033 from the shift stage and 838 from
global routing), against 16,346 in flow-f104b8c. 12,735 are on scan hops,
1,851 ahead of SRAM inputs, 923 on direct paths between registers, 469 on
input ports and 127 on crossings. The record "Hold buffers, run
flow-f104b8c" gives the cause, the 20 ps repair margin, and the measurement
that keeps it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - flow-f104b8c (flow-c08514b)
     - flow-6f29234
   * - Setup at SS, func (sign-off)
     - +11.8 ps
     - +0.7 ps
   * - Worst hold, both modes, SS, TT and FF (sign-off)
     - +4.6 ps
     - +11.8 ps
   * - Clock-pin slew at TT (sign-off, 60 ps)
     - 89.1 ps, 34 pins
     - 39.1 ps, none over
   * - clk_core latest register, skew at SS, func (own report)
     - 329.1 ps, 69.9 ps
     - 333.4 ps, 72.4 ps
   * - clk_scan latest register, skew at SS, shift (own report)
     - 335.8 ps, 69.9 ps
     - 339.9 ps, 72.4 ps
   * - Port-register spread at SS, clk_core and clk_scan (own report, plan 25 ps)
     - 26.7 and 27.1 ps
     - 24.9 and 24.6 ps
   * - Port-register spread at FF, clk_core and clk_scan
     - 23.0 and 22.9 ps
     - 17.5 and 17.4 ps
   * - Gray buses, worst skew and delay at SS
     - 28.6 and 211.0 ps
     - 26.6 and 233.4 ps
   * - Gray buses, worst skew and delay at FF
     - 12.5 and 102.3 ps
     - 13.4 and 113.0 ps
   * - Static IR drop, VDD and VSS (sign-off)
     - 1.57% and 1.83%
     - 1.57% and 1.83%
   * - Power at TT (sign-off)
     - 146.3 mW
     - 146.4 mW
   * - Cell area (sign-off)
     - 15,895.1 um2
     - 15,927.8 um2
   * - Placed cells (sign-off)
     - 117,421
     - 117,839
   * - Wire length (sign-off)
     - 667,289 um
     - 669,103 um
   * - SLVT share of cells
     - 12.9%
     - 12.8%
   * - Hold buffers by name
     - 16,346
     - 16,778
   * - Detailed routing, time and violations
     - 162 minutes, 0
     - 110 minutes, 0

What failed or went unchecked
-----------------------------

- Nothing that sign-off or the own checks judge is open.
- Setup at SS has 0.7 ps of margin, against 11.8 ps in flow-f104b8c. The
  worst path runs from ``u_corr3/replay_word[0]_reg`` through the
  correlator's XNOR and popcount logic to ``u_corr3/u_array.partial[170]_reg``.
  No setup repair was made on the routed database.
- Insertion and skew meet the targets but not the aims of closure (330 ps
  and 70 ps), for the reason above.
- Hold buffers were not reduced. They rose from 16,346 to 16,778 after the
  change of the tree stage, which was not traced further.
- Chains ordered by leaf, a smaller repair margin and a trunk on the upper
  layers were not tried.
