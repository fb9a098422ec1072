Scan hops, run flow-6f29234
===========================

A scan hop runs from one scan flop's ``QN``, through any hold buffers, to the
next flop's ``SI``. Each chain also has a hop from its ``scan_in`` port to the
first flop and one from the last flop to its ``scan_out`` port, so the 16
chains of run flow-6f29234 hold 13,661 hops for 13,645 scan flops.
``scripts/report_scan_hops.tcl`` traces every hop back from its ``SI`` pin or
port through buffers and inverters, checks it against the scan stage's
chain listing, and gives each hop its clock relation, its hold buffers and
the terms of its worst hold check at SS and FF. ``scripts/compare_scan_hops.tcl``
(tclsh) compares the hop listings of two databases term by term.

The report takes ``STAGE`` or ``ODB`` like the hold-buffer report, with
``SPEF``, ``MODE`` (``func`` or ``shift``) and ``SCAN_EN`` (``sdc`` or
``free``), in the environment that make exports (``DESIGN``, ``BUILD_DIR``,
``FLOW_DIR``, ``THREADS``). It writes ``reports/scan_hops_<stage>_<mode>.txt``
and the hop listing beside it. The figures below came from::

  STAGE=5_1_grt MODE=func openroad -no_init -no_splash -exit -threads 2 scripts/report_scan_hops.tcl
  STAGE=6_final SPEF=build/fsa/6_final.spef MODE=func openroad -no_init -no_splash -exit -threads 2 scripts/report_scan_hops.tcl
  tclsh scripts/compare_scan_hops.tcl build/fsa/reports/scan_hops_5_1_grt_func_hops.txt \
    build/fsa/reports/scan_hops_6_final_func_hops.txt FF

and the same with ``MODE=shift`` (with and without ``SCAN_EN=free``) and on
4_1_cts and 4_2_shift.

The parasitics follow from the database. A SPEF is read for both corners
when one is given, and a routed database without one is refused. A database
with global route guides is timed with ``estimate_parasitics -global_routing``,
and any earlier one with the placement estimate. 5_1_grt.odb carries the
guides of 118,649 nets, and the estimate from them reproduces the global
route stage's own timing report exactly (setup +4.0 ps at SS, hold +27.0 ps
at SS and +19.2 ps at FF), so no net is routed again. With a SPEF, a hop
whose driver has no parasitics stops the report. 6_final.spef leaves 572
drivers without parasitics (255 ``clkload`` cells and unused SRAM outputs),
none of them on a hop.

Where the SI hold check is timed
--------------------------------

The scan flop (``SDFHx1``) has two hold arcs on ``SI`` that are conditional on
``SE`` and one without a condition. With ``scan_en`` held at 0 in ``func``
the conditional arcs drop out and the unconditional one remains, so every
hop is timed in ``func``. The shift constraints hold ``scan_en`` at 1, and a
clock gate whose test enable is held at 1 passes no rising edge in the
timer, so the hops into or out of gated flops are not timed there. The shift
stage and the shift ECO free ``scan_en`` for their repair, and the report
does the same with ``SCAN_EN=free``.

.. list-table::
   :header-rows: 1

   * - Mode (flow-6f29234)
     - Hops timed at FF and SS
   * - ``func``, 4_1_cts, 5_1_grt and 6_final
     - 13,661 of 13,661
   * - ``shift`` as constrained, 4_2_shift and 5_1_grt
     - 9,666 of 13,661
   * - ``shift`` with ``scan_en`` free, 5_1_grt and 6_final
     - 13,661 of 13,661

Hops by clock relation
----------------------

Same leaf means one clock net on both ``CLK`` pins, sibling leaves means leaf
nets whose driving buffers share an input net, and n levels up is the
nearest common net of the tree n levels above the leaves. Clock is the mean
capture clock less the launch clock at FF after CRPR, with the 8 ps of hold
uncertainty included. Slack is in ``func`` at FF, on the global route
estimate of 5_1_grt and on the extraction of 6_final (6_final.spef).

.. list-table::
   :header-rows: 1

   * - Relation
     - Hops
     - Hold buffers
     - Clock (ps)
     - Worst, 5_1_grt (ps)
     - Worst, 6_final (ps)
   * - Same leaf
     - 7,411
     - 5,042
     - 8.7
     - 19.9
     - 17.9
   * - Sibling leaves
     - 2,878
     - 2,797
     - 14.1
     - 20.0
     - 16.4
   * - 2 to 7 levels up
     - 2,153
     - 3,076
     - 17.2 to 27.7
     - 19.7
     - 13.5
   * - 8 to 10 levels up (across the trunk)
     - 1,187
     - 2,954
     - 35.0 to 37.7
     - 20.0
     - 12.0
   * - From or to a port
     - 32
     - 55
     - not measured
     - 25.5
     - 22.7

13,924 of the design's 16,778 hold buffers sit on hops. The hold-buffer
report gives 12,735 to scan endpoints, because it counts a buffer that also
delays another endpoint for the one with the least slack. 4,810 of the
7,411 hops within one leaf carry a buffer (0.68 a hop), and the trunk hops
carry 2.5 a hop.

At FF on 5_1_grt the repair leaves every hop at the 20 ps margin or above
(worst 19.7 ps, 4 hops under 20 ps, 1,178 between 20 and 22 ps). On 6_final
the worst is 12.0 ps, with 1 hop between 10 and 12 ps, 5 between 12 and
14 ps, 25 between 14 and 16 ps, 64 between 16 and 18 ps and 412 between 18
and 20 ps. At SS no hop is below 21.2 ps on 6_final.

From global route to extraction
-------------------------------

The change of hold slack at FF in ``func`` from 5_1_grt (global route
estimate) to 6_final (6_final.spef), split into terms that add up to it. A
negative term takes slack. 5_1_grt and 6_final hold the same cells apart
from the ECO stage's threshold-voltage swaps of six clock cells (one leaf
buffer in ``func``, five on the lane scan branches in ``shift``) and the
fill, so the terms compare like for like.

.. list-table::
   :header-rows: 1

   * - Term (ps)
     - Mean
     - Worst
     - 1%
     - Median
     - 95%
     - Best
   * - Hold slack
     - -0.84
     - -19.56
     - -6.74
     - -0.97
     - 2.69
     - 12.53
   * - Launch clock arrival
     - -19.94
     - -27.76
     - -26.69
     - -19.74
     - -15.12
     - -1.12
   * - Capture clock arrival
     - 22.50
     - 1.01
     - 5.21
     - 22.26
     - 29.02
     - 31.71
   * - CRPR
     - -2.03
     - -3.47
     - -3.33
     - -2.18
     - -0.41
     - 0.19
   * - Clock, the three above
     - 0.53
     - -11.05
     - -4.28
     - 0.20
     - 3.93
     - 14.87
   * - Data wire
     - -0.07
     - -15.19
     - -0.46
     - -0.06
     - 0.06
     - 3.85
   * - Data cells, clock to QN included
     - -1.57
     - -10.88
     - -4.18
     - -1.51
     - -0.50
     - 5.08
   * - Library hold time
     - 0.27
     - -2.99
     - -0.38
     - 0.27
     - 0.66
     - 2.38

The extracted clock tree is about 20 ps faster at FF than the global route
estimate of it, at launch and capture alike. The two cancel to +0.5 ps on
average, but not from one branch to another. 10,905 hops lost slack, in the
mean 1.5 ps, and for 10,146 of them the cells took most. These are the
flop's clock to ``QN`` and the hold buffers, which the extraction loads less
than the estimate, so they run faster. The larger losses come from the clock:
of the 351 hops that lost more than 5 ps, the clock took most from 254, the
cells from 93 and the wire from 4. The data wire of a hop between flops
hardly changes (mean -0.07 ps), and it matters only on the long port hops.

The hops that end lowest are trunk hops, where the launch branch sped up
more than the capture branch::

  Endpoint                        Relation     Bufs  Before   After  Change  Launch Capture  CRPR  Wire  Cell  Hold
  u_corr1/sums\[223\]_reg/SI      9 levels up     2    20.8    11.9    -8.9   -25.2    19.3  -0.4  -0.1  -2.5   0.1
  u_corr1/best_low\[0\]_reg/SI    9 levels up     2    20.8    13.2    -7.6   -24.4    19.7  -0.4  -0.1  -2.4  -0.1
  u_corr1/sums\[209\]_reg/SI      9 levels up     2    21.1    13.5    -7.6   -24.5    19.2  -0.4  -0.1  -1.8   0.0
  u_lane2/gap_event_reg/SI        5 levels up     1    20.8    13.5    -7.2   -23.9    19.3  -0.6  -0.0  -2.4   0.4

The largest losses are on hops to the ``scan_out`` ports (up to 19.6 ps at
``scan_out[11]``), whose reference is the clock's mean arrival rather than a
flop, so all of the launch flop's clock change counts. The largest loss on a
hop between flops is 14.8 ps (``u_interp2/smp_i[8]_reg/SI``, 5 levels up,
clock -10.2 ps). The largest on a hop that the repair buffered is 14.4 ps,
from ``scan_in[5]`` to ``u_interp0/rounded_q[11]_reg/SI`` (wire -9.7 ps,
cells -10.2 ps), which matches the 14 ps that routing took in flow-c08514b.
At SS the mean change is -2.6 ps, with cells at -3.2 ps taking most.

In ``shift`` with ``scan_en`` free the hops between flops change as in
``func`` (mean -0.83 ps, the same hops lowest, 12.0 ps at worst on 6_final).
The ``scan_in`` hops lose up to 49.9 ps there
(``u_lane3/buffer_waddr[0]_reg/SI``, from 69.7 to 19.8 ps), because the
input delay refers to the scan clock's mean arrival, which falls by 38.7 ps
at FF from the estimate to the extraction, while the clocks of the chains'
first flops fall by 2 to 28 ps.

Hops within one leaf lose 1.1 ps in the mean and 11.2 ps at most, so the
20 ps repair margin on those hops is mostly unused after extraction. Trunk
hops are where the margin is spent.

What failed or went unchecked
-----------------------------

- The shift comparison on 6_final with ``scan_en`` as constrained failed once
  (``incomplete command at end of file``), because the script was edited
  while the session read it. It was not rerun, since ``SCAN_EN=free`` times
  every hop.
- The data-path split puts the delay of each cell on its output pin and
  the wire before each input pin. A change of load moves cell delay, so the
  cell term also carries the extraction's load, not the cell alone.
- Each hop is compared on its worst transition in each database, and that
  transition can differ between the two.
- The comparison was not run from 5_2_route or 5_3_eco with 5_2_route.spef,
  only to 6_final with its own SPEF. Sign-off's own extraction was not used.
- The clock column includes the hold uncertainty, since the timer's path
  ends do not give the uncertainty on its own.
