Hold buffers, run flow-f104b8c
==============================

``make report_hold_buffers STAGE=5_1_grt`` traced every buffer that
``repair_timing -hold`` inserted in run flow-f104b8c (names ``hold<n>``) to the
endpoints that it delays, on the global-route database with placement
parasitics in ``func`` at SS and FF. Detailed routing and the ECO stage add
no hold buffer, so the counts hold for the routed design too::

  16346 hold buffers in 12486 chains, 13006 repaired endpoints, 2805 paths traced by the timer

  Stage       Inserted   Present
  4_1_cts        12816     12816
  4_2_shift       2715      2715
  5_1_grt          815       815

The tree stage's log reports ``Inserted 1869 hold buffers`` (RSZ-0032) where
the database holds 12,816 new ``hold<n>`` cells, while the shift and
global-route stages' lines agree with the count by name. The figures of
earlier runs (6,016, 3,019 and 717, 9,752 in all, for flow-0efa348) were
taken from those log lines, so the tree stage's share was under-counted
there too. Their databases are gone, so no count by name exists for them.
The cells at global route compare directly: 117,441 here against 117,572 at
detailed routing in flow-0efa348. The hold buffers did not fall, and the
tree trial's drop from 6,016 to 1,869, stated with commit f104b8c, is an
artefact of the log line.

Classes
-------

.. list-table::
   :header-rows: 1

   * - Path kind
     - Endpoints
     - Buffers
   * - Scan hop (endpoint is a scan flop's SI)
     - 10,465
     - 12,719
   * - Register to SRAM input
     - 697
     - 1,684
   * - Direct register to register in one unit (delay lines, shift registers)
     - 1,055
     - 918
   * - Register to register through logic
     - 569
     - 600
   * - Input port to register
     - 145
     - 294
   * - Crossing or synchronizer
     - 71
     - 126
   * - Register to register across units, buffers only
     - 4
     - 5

By unit, the four correlators hold 7,234 buffers, the four interpolators
5,783, the loop 837, the configuration registers 708, the lanes 1,486 and the
NCO banks 259.

The scan hops by the clock relation of launch and capture register:

.. list-table::
   :header-rows: 1

   * - Relation
     - Endpoints
     - Buffers
     - Clock skew, mean (ps)
   * - Same leaf
     - 4,836
     - 4,493
     - 0.4
   * - Sibling leaves
     - 2,489
     - 2,602
     - 5.6
   * - 2 to 7 levels up
     - 1,964
     - 2,784
     - 8.9 to 21.7
   * - 8 to 10 levels up (across the trunk)
     - 1,163
     - 2,792
     - 26.1 to 29.9
   * - From a port
     - 13
     - 48
     - not measured

Causes
------

Most buffers come from the repair margin, not from the tree. Every hold
repair runs with ``-hold_margin 20`` (the flow's settings) on top of the
8 ps of hold uncertainty in the constraints. A scan hop between two flops on
one leaf, with 0.4 ps of clock skew and 1.4 um of wire, falls short of that
at FF, and 4,493 buffers sit on such hops. Hops across the trunk (8 to 10
levels up, 26 to 30 ps of skew) take 2.5 buffers a path, and ordering the
chains by leaf would remove most of their 2,792 buffers. The chains are
still stitched by location within each unit, so that fix was not made.

The SRAM inputs (1,684 buffers) follow the fakeram's 50 ps hold at every
corner, which the kit notes expect. Direct paths between registers of one
unit (918) are delay lines and shift registers, with a mean of 1.2 buffers
a path and sibling leaves or closer in most cases.

What is open
------------

The count is unchanged against flow-0efa348. A smaller margin at the tree
stage, where estimated parasitics are furthest from the extracted ones, and
chains ordered by leaf are the next steps. Neither was tried in a full run,
because the hold slack at sign-off (+0.1 ps in flow-0efa348 with this margin)
leaves no measured room, so the margin needs a routed run of its own.

The repair margin measured
--------------------------

The sign-off run of flow-c08514b (the same extraction as flow-f104b8c)
shows how much of the 20 ps margin routing takes back. The hold slack of
the 13,645 scan inputs (``SI``) in ``shift`` at FF, where hold is worst, is
spread as follows.

.. list-table::
   :header-rows: 1

   * - Slack at sign-off
     - Scan inputs
   * - 5 to 10 ps
     - 1
   * - 10 to 15 ps
     - 5
   * - 15 to 20 ps
     - 407
   * - 20 to 25 ps
     - 3,094
   * - 25 to 35 ps
     - 9,136
   * - 35 ps and more
     - 1,002

Repair set every hop to at least 20 ps on placement parasitics, and the
worst came out at 6.0 ps, so routing and extraction took up to 14 ps from
a hop. With a margin of 10 ps the same shift would leave such hops below
zero, which sign-off fails. The margin therefore stays, and the buffers on
hops within one leaf stand for the distance between the estimate and the
extraction. The worst hold slack of the design at sign-off is +4.6 ps (a
lane input port in ``shift`` at FF). Chains ordered by leaf were not tried.
