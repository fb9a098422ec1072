Trial of the release 1.1 flow, run trial-3f88af3
=================================================

The tree stage, shift stage, global routing and detailed routing ran at
3f88af3 on 8 threads from the scan database of run flow-6f29234, whose
synthesis, floorplan, placement and scan stages have the same inputs by
content at 3f88af3 (the only setup change, the hold margin, is first read
by the tree stage). The stages were started by hand with the Makefile's
commands, not by ``make``, so that the stamps of the earlier stages, which
hash ``setup.tcl``, did not rebuild them. The ECO and final stages ran at
65973fb. Commit 3f88af3 orders the scan chains by clock leaf in the tree
stage, hangs each moved leaf group on the nearest node of its tree, and
lowers the hold margin of the repairs before routing from 20 ps to 5 ps.
Commit 65973fb adds the routed hold step and the setup step to the ECO
stage.

Chain order
-----------

Each chain keeps its flops, its length and its two end flops, and its
inner flops are grouped by leaf in tree order (specification, Scan). The
tree stage's log gives the hops by clock relation before and after:

.. list-table::
   :header-rows: 1

   * - Order
     - Same leaf
     - Sibling leaves
     - Further apart
     - Chain wire (um)
   * - Location (scan stage)
     - 7,409
     - 3,011
     - 3,209
     - 31,289
   * - Leaf (tree stage)
     - 12,745
     - 571
     - 313
     - 41,628

The leaf order costs 10,339 um of chain wire, 1.5% of the routed wire of
flow-6f29234.

With the hold buffers taken out of the tree-stage database of run
flow-6f29234 and its chains reordered the same way, the hold slack of the
13,645 scan inputs at FF on placement estimates was (probe scripts, not part
of the flow):

.. list-table::
   :header-rows: 1

   * - Order
     - Below 0 ps
     - 0 to 10 ps
     - 10 to 20 ps
     - 20 ps and more
   * - Location
     - 1,062
     - 1,325
     - 7,808
     - 3,450
   * - Leaf
     - 26
     - 72
     - 8,677
     - 4,870

Hops within one leaf have 15 to 20 ps of hold slack at FF, which the
earlier 20 ps margin buffered. That sets the margin before routing
(specification, Timing closure).

Hold buffers before routing
---------------------------

``make report_hold_buffers STAGE=5_1_grt`` on the global route database:

.. list-table::
   :header-rows: 1

   * - Stage
     - flow-6f29234
     - trial-3f88af3
   * - Tree
     - 12,907
     - 1,159
   * - Shift
     - 3,033
     - 242
   * - Global routing
     - 838
     - 107
   * - Total
     - 16,778
     - 1,508

.. list-table::
   :header-rows: 1

   * - Path kind
     - flow-6f29234
     - trial-3f88af3
   * - Scan
     - 12,735
     - 84
   * - SRAM inputs
     - 1,851
     - 933
   * - Register to register, one unit
     - 923
     - 166
   * - Logic
     - 667
     - 130
   * - Input ports
     - 469
     - 146
   * - Crossings
     - 127
     - 49
   * - Between units
     - 6
     - 0

``make report_scan_hops`` on the same database puts 87 hold buffers on the
13,661 hops, none on a hop within one leaf:

.. list-table::
   :header-rows: 1

   * - Relation
     - Hops
     - Hold buffers
     - Worst slack at FF (ps)
   * - Same leaf
     - 12,745
     - 0
     - 11.4
   * - Sibling leaves
     - 573
     - 6
     - 5.2
   * - 2 to 7 levels up
     - 279
     - 37
     - 5.4
   * - 8 to 10 levels up
     - 32
     - 9
     - 6.9
   * - From or to a port
     - 32
     - 35
     - 7.2

The hops' hold slack at FF on estimated parasitics, by stage (the full
histograms are in the build's ``reports/scan_hops_*_func.txt``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst (ps)
     - Below 10 ps
     - Below 16 ps
     - Below 20 ps
   * - Tree, placement estimate
     - 2.8
     - 56
     - 3,039
     - 8,764
   * - Shift, placement estimate
     - 4.3
     - 54
     - 3,030
     - 8,765
   * - Global route estimate
     - 5.2
     - 71
     - 2,507
     - 8,274

Setup at global routing
-----------------------

Global routing ended at -14.0 ps of setup at SS on its estimate, with 26
failing endpoints, against +4.0 ps in flow-6f29234. Its setup repair had
reached +10.0 ps, and the legalization and incremental routing after the
hold repair took 24 ps, against 6 ps in flow-6f29234. The worst path runs
from ``u_corr1/replay_word[0]_reg`` through the XNOR and popcount logic to
``u_corr1/u_array.partial[239]_reg``. On the placement estimate of the
global route databases its launch and capture arrive 5.3 and 2.4 ps later
than in flow-6f29234 (through ``clkbuf_leaf_102_clk_regs`` at 336.8 ps and
``clkbuf_leaf_42_clk_regs`` at 280.9 ps), and its slack is 30 ps lower, so
about 27 ps of the loss lies in the data path, which the repairs built
differently. The loss is left to the setup step of the ECO stage.

Detailed routing
----------------

Detailed routing took 142 minutes on 8 threads and ended with no violation
(110 minutes in flow-6f29234), with a peak of 37.1 GB. On the flow's
extraction of the routed database (``flow/lib/extract.tcl``) the functional
hold session read +6.0 ps of setup at SS with its 25 buffers in (below),
20 ps better than the global route estimate, so the estimate after the
global route stage's legalization was pessimistic here, where in
flow-6f29234 it was 3.3 ps optimistic.

The scan hops on that extraction (``make report_scan_hops STAGE=5_2_route
SPEF=...``) lost little to routing. Hops within one leaf went from a worst
of 11.4 ps at FF on the global route estimate to 11.0 ps, and the worst hop
of all was a ``scan_in`` hop at -7.6 ps at FF and -2.4 ps at SS, the only
one below zero:

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst (ps)
     - Below 10 ps
     - Below 16 ps
     - Below 20 ps
   * - Global route estimate
     - 5.2
     - 71
     - 2,507
     - 8,274
   * - Routed, extracted
     - -7.6
     - 76
     - 3,661
     - 9,112

ECO stage
---------

The extraction session of the routed database took under 2 minutes. The
functional hold session read its SPEF and found 24 endpoints under the 3 ps
margin at SS or FF. It inserted 25 buffers, which legalization moved by at
most 1.0 um, and predicted +6.0 ps of setup at SS and +3.1 ps of hold at FF
after them, on the SPEF with placement estimates for the changed nets.

With the guides of every untouched net cleared, the router's track
assignment handled only the touched nets (162 vertical and 117 horizontal
wires), and its memory stood at 5 GB. Its first detailed routing iteration
then swept every worker of the die, as in a full route: 30 minutes, 38 GB,
and 641 violations at its end, whose cause was not traced. Its second
iteration ended with 622 violations, so the router does not
converge with the untouched nets' guides cleared, likely because it cannot
route those nets again where they take part in a violation. The session was
stopped unfinished, so the shift hold session, the swap steps, the final
stage and sign-off of the trial did not run.

Routed hold step, later attempts
--------------------------------

Three more attempts at the incremental route ran on the trial's routed
database, each a session of the routed hold step in ``func`` (25 buffers,
as above), with 7 or 8 threads:

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Attempt
     - Commit of the step
     - Result
   * - Every net's guides kept, as the kit notes describe an ECO round
     - f07c2b3, guide clearing taken out
     - The router's guide set-up ("Init guide query") had not ended after
       over 30 minutes at 37 GB, against 3 seconds and 1.6 GB in the full
       route. Stopped.
   * - Untouched guides cleared, the first routing iteration only, for its
       violation report
     - f07c2b3, ``-droute_end_iter 1``
     - Twice, with other runs sharing the machine, the first iteration
       stood at 10% for about 20 minutes at 36 GB with every thread busy,
       where the first attempt alone had reached 20% in 6 minutes and
       17.7 GB. Stopped both times, so the violation report was not
       written and the 641 violations' cause is still not traced.

The step as restructured at commit 2136d17 (the functional session leaves
its touched nets without wires, the shift session routes the nets of both
once, and only endpoints below zero are buffered) then ran on the trial's
routed database with 4 threads. The functional session buffered 4
endpoints (hold at FF from -10.4 to +0.7 ps on its own estimate) in 5.6
minutes, and the extraction of its database, with 8 nets unrouted, ran
clean. The shift session, on that extraction with ``scan_en`` free, found
75 endpoints below zero at a worst -23.1 ps (``u_lane2/buffer_wdata[27]_reg/D``,
lane data inputs), inserted 76 buffers (+0.1 ps after), and gave the
router 479 nets without wires. Its first routing iteration took 6 to 7
minutes for each tenth of the die at 4 threads, reached 36 GB at 30%, and
stood at 242 violations at 40%, the same course as the first attempt's
206 at 30%. It was stopped at 40% to free the machine for the release run.

The step at commit 2b6b836 first tries same-width swaps to slower threshold
voltages on the cells of each path below zero, the launching register
included, and buffers only what they cannot mend. On the trial's routed
database in ``func`` it made four swaps (the input buffers of ``scan_in[5]``
and ``scan_in[8]`` and the registers ``u_corr0/found_tag[5]_reg`` and
``u_corr0/peak_high[12]_reg``, L to R), which mended three of the four
endpoints below zero, and left one buffer, for the scan_in hop of chain 5
(-7.0 ps at FF after the swaps). In ``shift``, on the extraction of that
result, it made 74 swaps and left 54 endpoints below zero, mostly lane data
inputs, for 55 buffers; the session was stopped before its detailed route.

The flow therefore moves the routing loss into the margins before routing
(commit 4302c09) and lets the routed hold step buffer only endpoints below
zero (commit 2136d17); the shift session starts the router only when a net
lacks its wires.

Hold lost from global route to extraction
-----------------------------------------

The endpoints under 8 ps of hold at FF in ``func`` on the trial's
extraction, against their slack on its global route estimate (own
``find_timing_paths`` queries on 5_1_grt.odb and 5_2_route.odb with its
SPEF):

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - Endpoint
     - Global route ps
     - Extracted ps
     - Kind
   * - ``u_interp0/rounded_q[11]_reg/SI``
     - 8 or more
     - -7.6
     - scan_in hop, chain 5
   * - ``u_corr0/best_base[5]_reg/D``
     - 5.7
     - -0.4
     - register path
   * - ``u_corr0/best_high[12]_reg/D``
     - 5.1
     - -0.2
     - register path
   * - ``u_interp0/history[0][740]_reg/D``
     - 6.4
     - 0.7
     - register path
   * - ``u_corr0/best_high[11]_reg/D``
     - 7.0
     - 0.7
     - register path

204 endpoints were under 8 ps on the extraction and 151 on the estimate; 22
were under 3 ps, 20 of them D inputs (mostly ``u_corr0/best_*``) and 2 SI.
In ``shift`` with ``scan_en`` free (``make report_scan_hops``), the hops
from a port went from a worst 4.1 ps at FF on the estimate to -12.1 ps
extracted (-10.4 ps at SS), while hops inside a leaf kept 11.0 ps or more.
All endpoints of ``shift`` at FF, from the shift stage's placement estimate
to the extraction: 113 were under 3 ps extracted, 87 of them lane data
inputs (``u_lane3/buffer_wdata[14]_reg/D`` at -16.3 ps, from -5.1 ps at the
shift stage and 4.6 ps on the global route estimate). The largest loss
was the scan_in hop ``u_interp0/rounded_q[11]_reg/SI``, 20.5 ps (8.4 to
-12.1 ps), and register paths lost up to 19.7 ps
(``u_corr3/u_peak.group_sum[55]_reg/D``, 26.5 to 6.8 ps).

A repair of the paths from input ports alone, endpoint by endpoint with
``rsz::repair_hold_pin`` to 25 ps, on the trial's global route database
took the 158 port endpoints that were under 25 ps to 25.1 ps or more at
FF (the worst of each clock: ``clk_core`` 25.3, ``rclk0`` 25.1, ``rclk1``
25.3, ``rclk2`` 26.1, ``rclk3`` 27.0 ps), with setup at SS at -14.0 ps, as
before the repair. The resizer's legalizer must have been
set up in the session first: called before any detailed placement, the
repair crashed in ``dpl::Opendp::pointOffMacro``. That sets the 10 ps and
25 ps margins of the specification's Timing closure.

Tree stage with leaves of their own for late port registers
-----------------------------------------------------------

The tree stage at commit b24a992, again from flow-6f29234's scan database
and with 6 threads, gives late port registers a leaf of their own and sizes
the pads of early ones. No port register came out more than 10 ps late
before padding; the three pads took BUFx3, BUFx10 and BUFx6f, which left
their registers -0.8, -0.3 and +1.6 ps from the mean. The own clock report
on its database, placement estimate:

.. list-table::
   :header-rows: 1

   * - ``clk_core``
     - Min ps
     - Mean ps
     - Max ps
     - Skew ps
     - Port spread ps
   * - SS
     - 280.4
     - 304.9
     - 343.0
     - 62.6
     - 15.0
   * - FF
     - 189.8
     - 208.5
     - 236.2
     - 46.4
     - 12.6

At 3f88af3 the spread had been 30.2 ps at SS: a BUFx2 pad ahead of 23
early ``u_interp2/smp_*`` registers took them 18 ps late (63 ps of slew on
its net), and the move of late registers then hung them on that pad's net.
The latest register is still ``u_cfg/seed[20]_reg`` at 343.0 ps, behind the
configuration clock gate.

Not run or open
---------------

- The routed hold step has not finished on the trial, so R3-1 (DRC, LVS and
  routing after the step) is not covered. The incremental detailed route
  has not converged in any of its three attempts.
- The setup step has not run on the trial's database. The trial's routed
  setup of +6.0 ps at SS still misses the 10 ps target before it.
- The clock report (insertion and skew aims of 330 and 70 ps, port spread)
  was not run on the routed trial, so the effect of hanging moved groups on
  the nearest tree node is measured only at the tree stage, where the
  latest register of ``clk_core`` stays at 343.0 ps on placement estimates
  (``u_cfg/seed[20]_reg``, behind the configuration clock gate, as in
  flow-6f29234). The port spread of 30.2 ps at 3f88af3 is 15.0 ps at
  b24a992 (above).
- Cells, area, wire and power of the trial were not measured at the final
  stage.
