Fourth full pass, run flow-f104b8c
==================================

``make signoff SIGNOFF_ARGS=--record`` on 8 threads from a clean build of
commit f104b8c. Synthesis to detailed routing ran at f104b8c. Before the ECO
stage started, the run's checkout was moved to ac6ac55, which adds only the
net renaming of the ECO stage, the clock report's stage table, the layout
picture of the units and documents, so the ECO, final and sign-off stages
ran at ac6ac55. The landed flow differs from it in two ways that change no
result: the placement script also writes its database after global
placement, for CI, and the views are built and read back by the newer
``make views`` and ``make check_views`` (run on the same final database).

Detailed routing took 162 minutes (55 and 61 for the first two iterations,
against 36 and 43 in flow-0efa348, with other work on 4 to 6 of the 15
cores) and ended with no violation. Global routing had no overflow, and the
flow's own extraction gave +11.8 ps of setup at SS and +9.6 ps of hold at FF.

The sign-off run ended ``SIGNOFF FAIL``, 24 checks passing::

  FAIL  lvs          6 of 7 items passed, 886 s
        fail gds/wires: 24 wires, vias or pins of the database are missing from the GDS: on M2 at 152.754 1.467 um, ...
  FAIL  drc          2 of 7 items passed, 1528 s
        fail rule/M2.S.6: 267 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...; stock blocks have none
        fail rule/M3.S.6: 1922 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
        fail rule/V1.M2.EN.2: 26158 of 'enclosure of V1 by M2 on one side : 5nm' ...
        fail rule/V1.S.3: 15 of 'Min. corner-to-corner spacing between two V1 instances ...'
  OPEN  clocks       20 of 22 items passed, 1746 s
        fail slew/func/TT: 89.096 ps (at most 60), u_corr0/compare_tag[4]_reg/CLK; 34 of 13671 pins over [open: ...]
        fail slew/shift/TT: 89.096 ps (at most 60), u_corr0/compare_tag[4]_reg/CLK; 34 of 13671 pins over [open: ...]
  FAIL  routing      5 of 15 items passed, 2650 s
        fail rules/Min_Area/M2: 34443 in .../routing/violations.txt: aligned at 241.173 87.021 um, ...
  SIGNOFF FAIL fsa (not signed off): 24 passed; failed: routing, drc, lvs; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The routing, DRC and LVS failures were made by the new ECO stage, not by the
router, which ended with 0 violations. The ECO stage extracted parasitics on
the routed database and then wrote that same database. The extraction
reorders every net's wires for its own use and drops the small patches
that the router adds for minimum area and end-of-line rules. DEF files
written from the two databases show it::

  5_2_route.def  2200152 lines with "NEW M", 181881 with " RECT "
  5_3_eco.def     274441 lines with "NEW M",      3 with " RECT "

In flow-0efa348 the final stage wrote its database before it extracted, so
its routing came through whole. The ECO stage now reads the routed database
a second time into a database of its own, carries the threshold-voltage
swaps and the net renaming over to it, and writes that copy. The final
stage still writes its database before it extracts.

Clock trees
-----------

The tree stage now cuts a leaf that spans a macro or exceeds the 40 um
cluster diameter and drives each part from a copy of its buffer (55 leaves,
61 buffers), and removes the tree builder's balancing buffers ahead of a
clock gate where its registers stay at or after the clock's mean (5 removed).
The own clock report on the final SPEF::

  Clock       Regs  Min ps Mean ps  Max ps   Skew SRAMs SRAM min SRAM max Ports Spread Plan  Floor  Verdict
  clk_core   13335   259.2   288.8   329.1   69.9    20    279.0    308.7   174   26.7 over  ok     FAIL port registers over 25 ps
  clk_scan   13671   265.9   295.8   335.8   69.9    24    285.7    320.3   325   27.1 over  ok     FAIL port registers over 25 ps

The latest core register at SS is ``u_cfg/freq[23]_reg``, behind two
balancing buffers of the tree builder and the configuration registers'
clock gate::

  Stage                                                Cell                     Arr ps Incr ps
  clk_core                                             port                        0.0     0.0
  u_core_clkmux.u_ao22                                 AO22x2_ASAP7_75t_SL        43.5    43.5
  clkbuf_0_clk                                         BUFx24_ASAP7_75t_SL        72.8    29.2
  clkbuf_1_1_0_clk                                     BUFx16f_ASAP7_75t_SL      102.1    29.4
  delaybuf_8_clk_core                                  BUFx24_ASAP7_75t_SL       131.7    29.6
  max_length14957                                      BUFx4f_ASAP7_75t_SL       159.7    27.9
  clkbuf_leaf_11_clk                                   BUFx16f_ASAP7_75t_SL      196.4    36.7
  u_cfg/delaybuf_1_clk_core                            BUFx24_ASAP7_75t_SL       225.2    28.8
  u_cfg/u_register_gate.u_cell                         ICGx1_ASAP7_75t_SL        251.3    26.1
  clkbuf_0_u_cfg/register_clk                          BUFx24_ASAP7_75t_SL       276.0    24.7
  clkbuf_1_1__f_u_cfg/register_clk                     BUFx24_ASAP7_75t_SL       300.2    24.3
  clkbuf_leaf_7_u_cfg/register_clk                     BUFx16f_ASAP7_75t_SL      323.9    23.7
  u_cfg/freq[23]_reg/CLK                               pin                       329.1     5.2

The mux takes 43.5 ps and each of the eleven buffers 24 to 37 ps, so the
path is long in stages rather than in wire. Two of them
(``delaybuf_8_clk_core``, ``u_cfg/delaybuf_1_clk_core``) are balancing
buffers that the trimming kept, because some registers behind them would
fall below the mean without them, and ``max_length14957`` is a repair
buffer on the long net to the configuration unit's gate. The structural
changes to the trunk that were proposed (root driver at the south edge,
trunk on the upper layers with its own repeaters) were not made in this
run.

The port-register spread misses the plan's 25 ps at SS by 1.7 and 2.1 ps,
at one register, ``u_lane3/head_data[25]_reg``, which drives
``scan_out[8]`` and arrives 26.7 ps before the mean in ``func`` and 27.1 ps
in ``shift``. It is the last flop of chain 8 and sits on an early leaf of
lane 3's head registers. Sign-off's bar for clk_core is 44.4 ps, and the
plan's 25 ps is met at FF (23.0 and 22.9 ps).

Scan branches
-------------

The shift stage balanced the four lane branches with 16 ps SLVT buffer steps
and tuned the two cells nearest each mux. The ECO stage then swapped their
threshold voltage on the extracted database (``reports/eco_balance.txt``)::

  Domain Corner    Core ps  Before ps   After ps
  lane0  SS          295.5      310.3      310.3
  lane0  FF          202.1      199.1      199.1
  lane1  SS          295.5      316.5      312.8
  lane1  FF          202.1      201.4      200.1
  lane2  SS          295.5      325.5      312.9
  lane2  FF          202.1      193.3      189.6
  lane3  SS          295.5      306.8      303.4
  lane3  FF          202.1      198.5      197.2

The lanes come out 8 to 17 ps late at SS and 2 to 13 ps early at FF, the
same sign pattern as the placement estimate, because a branch of a few
buffers and a mux does not scale with the corner as the core's eleven
stages do. clk_scan meets 80 ps of skew at both corners (69.9 and 64.9 ps).

Hold buffers
------------

The record "Hold buffers, run flow-f104b8c" counts 16,346 hold buffers by
name, three quarters of them on scan hops and most from the 20 ps repair
margin. The log lines that earlier runs were counted from under-count the
tree stage, so no like-for-like count of flow-0efa348 exists.

Corrected ECO stage
-------------------

The corrected stage (commit 2f02c10) ran again on the routed database of
this run, on 8 threads in about 5 minutes. It made the same four swaps and
the same net renaming::

  net scan_delay_lane114973 renamed scan_delay_lane114973_net
  cells swapped in the routed database: 4

A DEF of the new ``5_3_eco.odb`` has the same 2,200,152 routed segments and
181,881 patches as that of ``5_2_route.odb``, and ``diff`` finds 10 changed
lines: the four cells' masters (``scan_delay_lane114974`` to
``HB1xp67_ASAP7_75t_SL``, ``scan_delay_lane214970`` to ``BUFx3_ASAP7_75t_SL``,
``scan_delay_lane214972`` to ``BUFx4_ASAP7_75t_SL``, ``scan_delay_lane314965``
to ``BUFx2_ASAP7_75t_SL``) and the renamed net.

``make final`` then ran on it. Its GDS grew from 143,918,984 to 157,033,442
bytes with the patches back, while its SPEF kept the same size
(175,230,632 bytes) and the stage's own timing the same figures (+11.8 ps of
setup at SS, +9.6 ps of hold at FF). The extraction does not see the
patches, so the clock and Gray-bus figures above, measured on the damaged
database, hold for the corrected one. A whole sign-off run of the corrected
final database was not made in this session.

``signoff run signoff/fsa.toml --only lvs`` on the corrected final
database passed::

  PASS  lvs          7 of 7 items passed, 247 s

and ``--only drc`` passed too::

  PASS  drc          3 of 3 items passed, 712 s

A whole sign-off run of the corrected final database followed in a later
session (run flow-c08514b, commit c08514b, the fix cherry-picked onto
ac6ac55, ``signoff run signoff/fsa.toml --record -j 6``, 49 minutes). It
ended with only the clock-pin slew open::

  PASS  routing      6 of 6 items passed, 2551 s
  PASS  drc          3 of 3 items passed, 2899 s
  PASS  lvs          7 of 7 items passed, 678 s
  OPEN  clocks       20 of 22 items passed, 1558 s
  SIGNOFF OPEN fsa (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure that it recorded equals that of flow-f104b8c (setup +11.8 ps,
hold +4.6 ps, 146.3 mW, 15,895.1 um2, 667,289 um, 0 DRC violations), since
the extraction never saw the dropped patches. The ten routing rows left
``signoff/pending``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - flow-0efa348
     - flow-f104b8c
   * - Setup at SS, func (sign-off)
     - +12.1 ps
     - +11.8 ps
   * - Worst hold, both modes, SS, TT and FF (sign-off)
     - +0.1 ps
     - +4.6 ps
   * - Clock-pin slew at TT (sign-off, 60 ps)
     - 93.3 ps, 47 pins on three leaves
     - 89.1 ps, 34 pins
   * - Port registers against the mean, clk_core (sign-off bar 44.4 ps)
     - within the bar
     - 26.7 ps
   * - clk_core latest register, skew at SS, func (own report)
     - 343.2 ps, 73.1 ps
     - 329.1 ps, 69.9 ps
   * - clk_scan latest register, skew at SS, shift (own report)
     - 350.1 ps, 96.1 ps
     - 335.8 ps, 69.9 ps
   * - clk_scan skew at FF, shift (own report)
     - 80.5 ps
     - 64.9 ps
   * - Port-register spread at SS, clk_core and clk_scan (own report, plan 25 ps)
     - 20.2 and 44.6 ps
     - 26.7 and 27.1 ps
   * - Gray buses, worst skew and delay at SS
     - 24.2 and 237.0 ps
     - 28.6 and 211.0 ps
   * - Gray buses, worst skew and delay at FF
     - 10.3 and 114.5 ps
     - 12.5 and 102.3 ps
   * - Static IR drop, VDD and VSS (sign-off)
     - 1.57% and 1.83%
     - 1.57% and 1.83%
   * - Power at TT (sign-off)
     - 145.7 mW
     - 146.3 mW
   * - Cell area (sign-off)
     - 15,891.4 um2
     - 15,895.1 um2
   * - Wire length (sign-off)
     - 667,022 um
     - 667,289 um
   * - SLVT share of cells
     - 13.1%
     - 12.9%
   * - Detailed routing, time and violations
     - 124 minutes, 0
     - 162 minutes, 0

What failed or went unchecked
-----------------------------

- Routing, DRC and LVS of the final database fail on the ECO stage's fault
  described above. The corrected ECO stage, its final stage and a whole
  sign-off run (flow-c08514b) pass all three (section Corrected ECO stage).
- Clock-pin slew at TT still fails on 34 pins, now at
  ``u_corr0/compare_tag[4]_reg`` on ``clknet_leaf_89_clk_regs``. A query of
  the final database found that leaf's 16 registers within 11.7 x 2.2 um at
  x 113 to 125 um, and its buffer at x 165.5 um. The leaf split leaves a
  kept buffer where the tree builder put it and places only the added
  copies at their groups' centres, so a kept group can hang 40 um or more
  from its buffer. A later query of this run's tree-stage database traced
  it: the leaf was split, two copies of its buffer (``clkbuf_split_10`` and
  ``_11``) sit on its input net, and its own buffer stayed at the builder's
  place, 51.7 um from its group's centre. Leaves 329, 224 and 246 were the
  same, 38 to 50 um. Commit bec6ed7 moves every kept buffer to its group's
  centre.
- The port-register spread misses the plan's 25 ps at SS on one register.
- Hold buffers were not reduced (record "Hold buffers, run flow-f104b8c").
- Every other check of the sign-off passed, among them bench 20 of 20,
  gatesim 24 of 24, equiv 6 of 6, crossings 5 of 5, slack 42 of 42,
  electrical 13 of 13, ir 2 of 2 and power 7 of 7. The own checks passed
  except the clock report: floorplan and scan targets, SLVT 12.9%, the Gray
  buses, the scan shift of 16 chains and the four-state reset check.
