Release 1.2 ECO, the deskew rule
================================

Release 1.2 changes the deskew rule for markers that every lane shows while
the smallest fill is above the resume level of 16 (specification, Deskew):
the group drops them and aligns on the next marker instead of taking them.
The change is made as an ECO on release 1.1's routed database before fill and
decap. This record gives the bench runs that call for it, the synthesized
difference, the cone plan, and the layout steps as far as they have run.

Bench on the released RTL
-------------------------

The patched bench (``eco/fsa_tb.patch``) adds two cases to ``test=overflow``,
each after a core reset, since the bench already holds the twelve runs that
sign-off allows. In the first, lane 1 is the earliest lane at +200 ppm and
lane 3 the latest, 8 words behind at -200 ppm, and lane 3 pauses until lane 1
overflows. The case counts overflows and realignments over about ten frames
and reads the latest lane's fill from the latency of its frame markers at the
ports. In the second, lane 1 overflows and the other lanes lose the next
marker, so that only lane 1 holds it. The existing case takes the new rejoin
bound, 292 cycles at ``FRAME_LEN`` 64.

On the released RTL (Verilator, the patched bench, ``rtl/`` as committed)
eleven runs pass and ``test=overflow`` fails in its first case::

  [4837] aligned, lane 3 holds 16 entries and lane 1 23 at their frame markers
  [6367] overflow with skew: overflows 0 1 0 0, after rejoin 0 0 0 0; gaps 1, realignments 1; rejoin 16 cycles, limit 292; lane 3 holds 22 entries at the realigning marker and -1, -1 cycles after the rejoin
  BENCH FAIL lane 3 holds 22 entries at its marker two frames after the rejoin, outside 14 to 18 (test overflow, cycle 6367)

The group retook the markers that were already in the buffers, with the
latest lane at 22 entries and the earliest at 30, the early level. No lane
overflowed again within the ten frames of this set-up, so the band check is
the one that fails. The second case passes on the released RTL (142 cycles
against 292), so it does not separate the two designs: its marker is dropped
at fill 30 and the group then meets the next marker in drained buffers,
where the new rule does not fire.

On the patched RTL all twelve runs pass, in 7.0 seconds together::

  [2691] lane 0 rejoins within 168 cycles, limit 292
  [6239] overflow with skew: overflows 0 1 0 0, after rejoin 0 0 0 0; gaps 1, realignments 1; rejoin 170 cycles, limit 292; lane 3 holds 2 entries at the realigning marker and 16, 130 cycles after the rejoin
  [8839] rejoin worst case: 188 polls, lane 1 leaves after cycle 8273, is seen out at 8275 and back at 8417; rejoin 144 cycles, limit 292; gaps 2, realignments 1

The existing case now takes 168 cycles, over the old limit of 164. Each new
check was seen to fail on a bad input: the band check on the released RTL,
the fill conversion with its 7-cycle constant moved to 13, the bound at a
limit of 100 cycles, and a pause of 20 words, which overflows a second lane.

Weaknesses of these runs: the fill is read from marker latency with a
pipeline constant and slot phase taken from the RTL's structure, not from
the specification, so a reading may be one entry off, and a 2-entry error in
the constant goes unseen; the first case's rejoin figure (170 cycles) is
overstated, because no poll returns while the group is stopped; the second
case does not reach the bound's worst case.

``signoff run signoff/fsa_eco.toml --only lock,design,bench,coverage,mutants``
on the patched copies, in the CI dry run on a clean clone of commit 8ed4449
and with the same figures in that of bec86cd: lock 2 of 2, design 14 of 14, bench 20 of 20,
coverage 97.98% of lines and 96.55% of branches (both arms of the new
condition reached), mutants 29 of 30 and 17 of 20, with the same four
survivors as release 1.1 (2, 90, 100 and 105, answered by ``make proofs``
and ``make check_clock_gates``).

Synthesized difference
----------------------

The release's synthesis of the patched copies (``make eco_synth``) gives
97,407 cells against 97,432. ``fsa_deskew`` has 330 cells against 331, and
``fsa_interp`` instance 1 maps to a different netlist from unchanged RTL,
24 cells fewer, since ABC's result for one unit depends on the rest of the
run. ``eco/changed_registers.tcl`` compares each unit whose RTL a patch
changes, flops cut into inputs and outputs, with yosys' equivalence passes:
of 33 points of ``u_deskew``, 28 are proved equal and 5 differ, the data
pins of ``aligned`` and ``take[3:0]``. ``u_interp1`` is not compared, and the
sign-off's ``equiv`` check proves the whole layout against the new netlist.

Cone plan
---------

``eco/plan.tcl`` builds the new data cones of the five registers from the
new netlist. A new net is taken from a net of the released netlist with the
same function, or through a new inverter from one with the inverse
function, where both agree over 1,024 random patterns (some biased towards
0 or 1), and otherwise its cell is copied. The plan is then proved, the
released unit with the plan applied against the new unit. Two plans failed
the proof, since the random patterns never reached the dropped-marker
condition and matched its nets to the released ones; each failure's SAT
model became a new pattern, and the third plan was proved::

  plan 1 for u_deskew with 50 cells fails, new pattern of 74 inputs
  plan 2 for u_deskew with 50 cells fails, new pattern of 74 inputs
  u_deskew: plan of round 3
  u_deskew: 52 cells to add, 5 registers to rewire

Of the 52 cells, 20 are inverters onto released nets of the inverse
function. Copying the cones whole would add 258 cells, the figure of a
trial of the plan script on the same netlists before it had the
counterexample patterns, when its shared plan failed the proof and it fell
back to whole cones.

Cone copy
---------

``make eco_final`` at commit 8134727 (the ECO stages) ran on release 1.1's
``5_3_eco.odb``, rebuilt in this build with every stage's inputs equal to
commit 7bdfe99's (setup at SS 11.8 ps after the setup swaps, hold at FF
2.3 ps in both modes, no routed hold buffer, as in run flow-7bdfe99). The
detailed route of that rebuild took 2 hours 10 minutes on 8 threads, with
other jobs beside it for the first hour, against 58 minutes alone in run
flow-7bdfe99. The cone step (``eco/cone.tcl``) wrote::

  cone copy: 52 cells added, 8 removed, 100 nets to route

The data pins of ``aligned_reg`` and ``take[3:0]_reg`` moved to the new
cones, and the eight gates of the old cones left without a load were
removed (``_596_`` to ``_600_``, ``_620_`` to ``_622_``). Legalization with
every start cell locked moved no start cell. The 100 nets are those of the
new cells and those whose pins changed, among them long ones such as
``slot``, ``aligned`` and the lanes' fill and head bits, which run to all
four lane slices.

Incremental route, first attempt
--------------------------------

The nets that kept their wires lost their guides, and the 100 nets without
wires kept the guides of the incremental global route (``eco/route.tcl`` as
of commit 8134727, up to six iterations a pass). The router's pin access took
8 minutes, and its first iteration swept every worker of the die as in a
full route::

  [INFO DRT-0195] Start 0th optimization iteration.
      Completing 30% with 232 violations.
      Completing 80% with 573 violations.
      Completing 100% with 682 violations.
  [INFO DRT-0195] Start 1st optimization iteration.
  [INFO DRT-0267] cpu time = 04:31:57, elapsed time = 00:35:58, memory = 34193.20 (MB), peak = 35709.40 (MB)
      Completing 20% with 682 violations.

This is the course of run trial-3f88af3 (641 violations after the first
iteration, 622 after the second), on a larger change. The second iteration
again took the whole die's time, 6 minutes a tenth, so the pass's six
iterations would have taken over three hours. It was stopped in its second
iteration, since the router writes its violation report only at the end of
a pass and the cause had still to be read.

The route step now stops its first pass after one iteration and writes that
iteration's report, and a second pass takes the nets named in the
violations, removes their wires, gives them guides by an incremental global
route and routes them with the rest (commit 8ed4449). Its first pass
ended the first iteration exactly as before, 682 violations after 41
minutes, and then began a second iteration, since the router counts its
iterations from 0 and ``-droute_end_iter 1`` runs two. It was stopped
there, so the violation report was not written, the cause is still unread
and the second pass has not run. The first pass now ends at iteration 0
(untried). The ECO has not yet reached its hold and setup steps,
finishing, views or sign-off.

The cause
---------

The third attempt (commit cd063c9) ran the first pass to the end of
iteration 0, with 682 violations after 42 minutes at 35 GB as before, and
its report (``eco_route_drc_1.rpt``) shows what stops the route. Of the 682
markers, 604 name no routed net and no added cell::

  violation type: Metal Spacing
        srcs: net:VSS net:clknet_pad1793
        bbox = (49.0500, 65.5830) - (49.0860, 65.6010) on Layer M1

They are mostly the power rails against clock nets on M1 and M2 (609 of
the report's markers are Metal Spacing, and VDD or VSS is named 408
times), around the port pad buffers (``clkpad*``) and the clock roots. Those nets
keep their wires and have no guides, so the router treats them as fixed and
can never clear these markers, and each further iteration sweeps every
region that holds one, which is why the second iteration of the first
attempt took as long as the first and did not fall. Release 1.1 passed the
rule deck with the same wires and cells. The router's own check
(``drt::check_drc``) of release 1.1's ``5_3_eco.odb`` reports none of
them: it gives 1,150 other markers on 466 untouched nets (end-of-line
keep-out and spacing within single nets on M2 and M3), none of which the
router reports. So the two checks disagree, and a count of all markers
cannot judge an ECO route on this database.

The other 78 markers are the ECO's own. They name routed nets against
untouched neighbours in ``u_deskew`` and near it (``_214_`` in 11,
``head_valid[2]``, ``fill[16]``, a clock leaf net and a scan branch net
among them): 39 end-of-line keep-out, 25 shorts and 7 end-of-line spacing
markers on M2 to M4. A neighbour that keeps its wire is fixed, so the
router could only go round it, and failed where the new cells' pins
needed the same tracks.

The route step now judges only the ECO's own markers (a marker that names a
routed net or an added cell), and routes the nets of those markers again,
the neighbours included, with new guides in a second pass of one iteration,
and a third if needed (commit 75a4ef7).

Second pass and the choice of route
-----------------------------------

The fourth attempt (commit 75a4ef7) ran the first pass again, with the same
682 violations, 604 among unchanged objects and 78 of the ECO's own, and
then the second pass. It removed the wires of the 58 signal nets named in
the own markers, 27 of them neighbours that had kept their wires, gave
them guides by an incremental global route and ran iteration 0 again in 45
minutes. The router's second report holds the first one's 682 markers
unchanged, and 632 new ones (so 1,314 in all): 604 among unchanged objects
as before, and 28 of the ECO's own, all within about 10 x 7 um at the north
edge of ``u_deskew`` (x 239 to 249 um, y 84 to 91 um), 15 of them
end-of-line keep-out on M2 and 8 shorts on M2 to M4. The own markers fell
from 78 to 28, but each pass costs a whole-die iteration of 45 minutes, and
the third pass would have read the first pass's stale markers as new. It
was stopped.

Four incremental attempts have now stopped, the last two for causes read
from the router's reports, so the ECO takes the fallback of the plan: every
wire is removed and the whole block is routed again with every cell locked
where it stands (``ECO_ROUTE=full``, the default from commit 5a4f843).
``[frozen]`` keeps no wire layers, so this is within the ECO's rules; its
cost is that every net is rerouted and timing after the route is new. The
route step now also reads only the markers that are new in each pass.

Whole-block route
-----------------

``make eco_route`` at commit 5a4f843 (run eco-5a4f843, 8 threads, nothing
beside it) removed every signal wire of the cone database, locked every
cell, and routed the block again. The global route had no overflow on any
layer (840,537 um estimated, against 836,970 um in release 1.1's global
route), and the detailed route converged as release 1.1's did::

  [INFO DRT-0199]   Number of violations = 28462.
  [INFO DRT-0199]   Number of violations = 3631.
  [INFO DRT-0199]   Number of violations = 2380.
  [INFO DRT-0199]   Number of violations = 94.
  [INFO DRT-0199]   Number of violations = 6.
  [INFO DRT-0199]   Number of violations = 5.
  [INFO DRT-0199]   Number of violations = 5.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 15:50:44, elapsed time = 02:06:55, memory = 34055.63 (MB), peak = 36913.43 (MB)
  pass 1: 0 violations, 0 among unchanged objects, 0 of the ECO's own

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 route (this build)
     - ECO, whole-block route
   * - Violations by iteration
     - 28,150, 3,751, 2,264, 37, 4, 4, 0
     - 28,462, 3,631, 2,380, 94, 6, 5, 5, 0
   * - Detailed route time, 8 threads
     - 2 h 6 min, other jobs beside it for the first hour
     - 2 h 7 min, alone
   * - Wire length
     - 664,438 um
     - 665,478 um
   * - Antenna violations
     - 0
     - 0

Every net of two or more pins has a wire. Sign-off's ``frozen`` check on
this database, run with ``--only frozen`` from a copy of
``signoff/fsa_eco.toml`` whose ``files.odb`` names ``5_2_route.odb``
(the copy is not kept), passed 7 of 7 items, ports, pins, pin order,
outline, placement and clock tree unchanged::

  figures: cells_added=52 cells_removed=8 cells_resized=0 cells_moved=0 nets_rerouted=72207

The same check on the cone database before routing gave nets_rerouted=56.

Hold, setup and finishing
-------------------------

``make eco_final`` at commit af3459c (run eco-af3459c, 8 threads, alone,
08:26 to 09:18) ran release 1.1's ECO stages, finishing and views on the
routed database of run eco-5a4f843 without routing it again (commit
af3459c returned ``eco/route.tcl`` to its text of 5a4f843, whose hash the
route stamp holds). The new route changed timing, and the release's steps
mended it with same-width threshold-voltage swaps alone:

.. list-table::
   :header-rows: 1

   * - Step
     - Release 1.1 (this build)
     - ECO, run eco-af3459c
   * - Worst setup at SS after the route, ``func``
     - +2.9 ps
     - -14.5 ps
   * - Worst hold at FF after the route, ``func``
     - +2.3 ps
     - -0.7 ps (2 endpoints under 0)
   * - Hold step, ``func``
     - nothing to do
     - 2 swaps (``u_interp1/history[0][182]_reg`` and ``[876]_reg``,
       SDFHx1 from LVT to RVT), hold at FF +0.2 ps
   * - Hold step, ``shift``
     - nothing to do
     - nothing to do; no buffer inserted, no net routed
   * - Clock step, ``shift`` (lane branches against the core mean)
     - swaps of release 1.1
     - 4 of the lane clocks' scan-branch buffers chosen again (below)
   * - Setup step
     - 8 swaps, +2.9 to +11.8 ps
     - 37 swaps (30 of them XNOR2x2, mostly in ``u_corr1``), -14.5 to
       +11.2 ps; SLVT 14.6% to 14.7% of cells

The worst setup paths after the route run from ``u_corr1``'s replay word
into its correlator array, the same kind of path that bounds release 1.1;
the new route lengthened it by 17 ps, and the setup step, whose target is
10 ps at SS, recovered it. The clock step chose again for four buffers of
the lane clocks' scan branches: ``scan_delay_lane13332`` (BUFx2 SLVT to
RVT), ``scan_delay_lane23330`` (BUFx4 SLVT to RVT),
``scan_delay_lane33324`` (HB1xp67 SLVT to RVT) and ``scan_trim_lane03333``
(BUFx3 LVT to RVT), each in the same place on the same net. These are the
only clock-tree changes, and ``signoff/fsa_eco.toml`` lists them under
``frozen.except`` with that reason. Whether the release's masters of these
four would also pass was not tried.

Fill and decap, extraction, the GDS and the views followed without error
(``eco_final`` 52 minutes in all). The ECO's folder then holds its own
``6_final`` database and views in ``build/fsa_eco/views``.

Sign-off
--------

A first ``signoff run signoff/fsa_eco.toml`` on run eco-af3459c's database
(scratch folder, no ``--record``) passed 28 checks and failed two:
``frozen`` clock_tree on the four buffers above, which were not yet listed,
and ``record``, since ``runs/signoff.csv`` had no row of ``fsa_eco``. Of the
ECO's own checks, ``make check_floorplan`` stopped on a missing
``2_1_floorplan.odb``, since the ECO's folder has no floorplan stage; it now
reads release 1.1's (``FLOORPLAN_DB``, commit 1dc6560) and passes every
line, and it fails by name when that file is missing (seen with a wrong
path). The other own checks passed: the four-state reset check on the
patched RTL, the SLVT share (14.7%), 16 of 16 chains shifting on the ECO's
final netlist, the Gray-bus and clock reports, and the views read back.

The goals of ``signoff/fsa_eco.toml`` (commit 1dc6560) bound the change
figures at the measured ones, which the plan and the route explain: 52
cells added (the cone plan; no hold buffer), 8 removed (the dead gates of
the old cones), 0 moved, 42 resized (the threshold-voltage swaps of the
hold, clock and setup steps: 2, 4 and 36 on start cells, and one more of
the setup step's 37 on an added cell, ``u_deskew/eco_cell_2``, which
counts as added, as a comparison of every cell's master between the two
databases confirmed), and 72,207 nets rerouted (every net that the whole-block
route wired differently). ``signoff run --only lock,frozen,goals`` then
passed ``frozen`` 7 of 7 and the five goals.


``signoff run signoff/fsa_eco.toml --record`` at commit 1dc6560 (run
eco-1dc6560, 6 cores, beside ``make signoff``'s sign-off of release 1.1)
ended::

  SIGNOFF PASS fsa_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and wrote the ``fsa_eco`` rows of ``runs/signoff.csv`` (commit 348ea0d).
``signoff run signoff/fsa_eco.toml --release`` on the same database at
commit 348ea0d (6 cores, beside ``make signoff``) ended::

  SIGNOFF PASS fsa_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with ``lock`` 2 of 2, ``frozen`` 7 of 7, ``goals`` 9 of 9 and ``record``
18 of 18. ``make signoff SIGNOFF_ARGS=--record`` at commit 1dc6560 in the
same build (run flow-1dc6560, 10:37 to 12:23 on 8 threads, beside the two
runs above) rebuilt release 1.1's final stage and views, which this build
had not yet made, signed off release 1.1 (``SIGNOFF PASS fsa: 28 passed``)
with its seven own checks passing, then the ECO (``SIGNOFF PASS fsa_eco:
29 passed``) with its seven own checks passing, and left
``runs/signoff.csv`` unchanged. Its ECO stage table stopped on the missing
placement report of the ECO's folder without failing ``make signoff``;
``scripts/run_table.tcl`` now gives the ECO's folder its routed row
alone, and ``make signoff`` fails when either stage table fails. This
build is not an empty one: release 1.1's stages up to ``5_3_eco.odb`` and
the ECO's up to its route were made earlier with the same inputs.

Before and after
----------------

Release 1.1 is run flow-7bdfe99, whose figures this build's release 1.1
repeats (run flow-1dc6560 ended ``SIGNOFF PASS`` for ``fsa`` with its
``runs/signoff.csv`` rows unchanged). Release 1.2 is run eco-1dc6560, with
the own checks of run flow-1dc6560-eco on the same database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Change
   * - Synthesized cells
     - 97,452
     - 97,427
     - -25 (the new synthesis; not the layout)
   * - Placed cells
     - 103,229
     - 103,273
     - +44 (+0.04%)
   * - Cell area
     - 14,864.9 um2
     - 14,868.0 um2
     - +0.02%
   * - Wire length
     - 664,438 um
     - 665,479 um
     - +0.16%
   * - Power at TT
     - 144.26 mW
     - 144.26 mW
     - +0.00%
   * - Setup at SS, ``func``
     - +11.8 ps
     - +11.2 ps
     - -0.6 ps
   * - Hold at FF, both modes
     - +2.3 ps
     - +0.2 ps
     - -2.1 ps
   * - Hold at SS (``func``, ``shift``) and TT
     - +12.0, +9.8, +8.8 ps
     - +16.6, +10.8, +12.6 ps
     - better
   * - Clock-pin slew at TT
     - 38.8 ps
     - 43.5 ps
     - +4.7 ps (limit 60)
   * - Insertion at SS, ``clk_core`` and ``clk_scan``
     - 329.5 and 336.1 ps
     - 331.3 and 332.2 ps
     - +1.8 and -3.9 ps
   * - Skew at SS, ``clk_core`` and ``clk_scan``
     - 71.1 and 71.1 ps
     - 70.8 and 70.8 ps
     - -0.3 ps
   * - Port registers against the mean, SS
     - 18.3 and 18.0 ps
     - 22.1 and 21.8 ps
     - +3.8 ps (plan 25 ps)
   * - Gray buses, worst skew and delay at SS
     - 33.0 and 182.8 ps
     - 31.3 and 183.4 ps
     - within 150 and 800 ps
   * - IR drop, VDD and VSS
     - 1.57% and 1.83%
     - 1.57% and 1.83%
     - none
   * - SLVT share
     - 14.6%
     - 14.7%
     - +0.1 point
   * - Router violations, ``drc``, ``lvs``
     - 0, 3 of 3, 7 of 7
     - 0, 3 of 3, 7 of 7
     - none
   * - Line and branch coverage
     - 97.75% and 96.24%
     - 97.98% and 96.55%
     - the patched copy

Every figure with a 1% bound (placed cells, cell area, wire length, power)
stays within it, and every target of release 1.1 holds. The hold margin at
FF is the weakest figure: the whole-block route took it from +2.3 to
-0.7 ps, and the release's hold step, whose margin is 0 ps, stopped at
+0.2 ps.

Layout picture
--------------

``eco/image.tcl`` (run by ``make eco_final``) draws the final database with
the 52 added cells and the five rewired registers highlighted:
``release-1.2-eco-cells.png`` shows the whole die, and
``release-1.2-eco-cells-zoom.png`` the part of ``u_deskew`` around them,
with wiring (reduced to 128 colours by ImageMagick's ``convert``). The new
cells sit in free sites near the north edge in the middle of the die,
around x 240 um, between the history SRAMs of lane slices 1 and 2.
