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

Not run or open
---------------

- The routed hold step has not finished on the trial, so R3-1 (DRC, LVS and
  routing after the step) is not covered.
- The setup step has not run on the trial's database. The trial's routed
  setup of +6.0 ps at SS still misses the 10 ps target before it.
- The clock report (insertion and skew aims of 330 and 70 ps, port spread)
  was not run on the routed trial, so the effect of hanging moved groups on
  the nearest tree node is measured only at the tree stage, where the
  latest register of ``clk_core`` stays at 343.0 ps on placement estimates
  (``u_cfg/seed[20]_reg``, behind the configuration clock gate, as in
  flow-6f29234) and the port spread is 30.2 ps against 15.6 ps in
  flow-6f29234 on the same estimate.
- Cells, area, wire and power of the trial were not measured at the final
  stage.
