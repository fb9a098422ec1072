Runs
====

Each row is one run of the flow. Stage is the last stage reached. Slack is
the worst setup slack in ``func`` at SS, and TNS its total: at placement with
placement parasitics and ideal clocks, for a routed run as ``signoff run``
measured it on its own extraction. Hold is the worst hold slack of both modes
at SS, TT and FF from the same sign-off run. Hold, global-route overflow and
DRC are not measured before the clock tree and routing exist. Area is the
synthesized standard-cell area for a placement, and the placed standard-cell
area (sign-off's ``cell_area_um2``) for a routed run.

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 10 12 8 10 8 14

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - place-e6bffa3
     - e6bffa3
     - placement
     - -69.5
     - -44,596
     - not run
     - not run
     - not run
     - 12,464
   * - expA
     - e99d611, four taps
     - placement
     - -10.3
     - -14.1
     - not run
     - not run
     - not run
     - 13,795
   * - expB
     - e99d611, four taps, 480 ps target
     - placement
     - -0.0
     - -0.0
     - not run
     - not run
     - not run
     - 13,837
   * - expT3
     - e99d611, three taps
     - placement
     - -0.4
     - -0.4
     - not run
     - not run
     - not run
     - 12,854
   * - place-e653e1a
     - e653e1a
     - placement
     - +0.1
     - 0.0
     - not run
     - not run
     - not run
     - 12,854
   * - flow-ac6b5ad
     - ac6b5ad
     - GDS, sign-off
     - -0.1
     - -0.1
     - -16.1
     - 0
     - 0
     - 14,941
   * - flow-84d2e63
     - 84d2e63
     - GDS, sign-off
     - +7.4
     - 0.0
     - +10.9
     - 0
     - 0
     - 15,902
   * - flow-0efa348
     - 0efa348
     - GDS, sign-off
     - +12.1
     - 0.0
     - +0.1
     - 0
     - 0
     - 15,891
   * - flow-f104b8c
     - f104b8c, ac6ac55 from the ECO stage
     - GDS, sign-off
     - +11.8
     - 0.0
     - +4.6
     - 0
     - router 0, sign-off fails (ECO stage)
     - 15,895
   * - flow-c08514b
     - stages of flow-f104b8c to routing, ECO, final and sign-off at c08514b
     - sign-off
     - +11.8
     - 0.0
     - +4.6
     - 0
     - 0
     - 15,895
   * - flow-6f29234
     - bec6ed7 to the shift stage, 6f29234 for routing, e3f851e from the ECO stage
     - GDS, sign-off (``SIGNOFF PASS``), release
     - +0.7
     - 0.0
     - +11.8
     - 0
     - 0
     - 15,928
   * - trial-3f88af3
     - flow-6f29234's scan database, 3f88af3 to detailed routing, 65973fb for the ECO stage
     - detailed routing; the ECO stage's routed hold step unfinished
     - +6.0 (flow's extraction)
     - 0.0
     - not measured
     - 0
     - 0
     - not measured
   * - flow-f15a179
     - 4302c09 to detailed routing, f15a179 from the ECO stage (same stage inputs)
     - GDS, sign-off (``SIGNOFF PASS``); ``--release`` ``SIGNOFF PASS``
     - +11.8
     - 0.0
     - +2.3
     - 0
     - 0
     - 14,865
   * - flow-583ba27
     - 583ba27, every stage
     - GDS, sign-off (``SIGNOFF PASS``); ``--release`` lost with the machine
     - +11.8
     - 0.0
     - +2.3
     - 0
     - 0
     - 14,865
   * - flow-7bdfe99
     - 7bdfe99, every stage
     - GDS, sign-off (``SIGNOFF PASS``); ``--release`` ``SIGNOFF PASS``; release 1.1
     - +11.8
     - 0.0
     - +2.3
     - 0
     - 0
     - 14,865
   * - eco-8134727 to eco-75a4ef7
     - release 1.1's ``5_3_eco.odb`` rebuilt at 7bdfe99's inputs, ECO at 8134727, 8ed4449, cd063c9 and 75a4ef7
     - release 1.2 cone copy; incremental detailed routing, stopped at 682 router violations (604 among unchanged objects), 28 of the ECO's own after a second pass
     - not measured
     - not measured
     - not measured
     - not measured
     - 682
     - not measured
   * - eco-5a4f843
     - the same start, ECO at 5a4f843
     - release 1.2 whole-block detailed routing with every cell locked; hold and setup steps, GDS and sign-off not run
     - not measured
     - not measured
     - not measured
     - 0
     - 0
     - not measured
   * - eco-af3459c
     - the routed database of eco-5a4f843, ECO stages at af3459c
     - release 1.2 hold, clock and setup steps, GDS and views; a scratch sign-off failed ``frozen`` on four unlisted clock-buffer swaps and ``record``
     - +11.2
     - 0.0
     - +0.2
     - 0
     - 0
     - 14,868
   * - eco-1dc6560
     - the database of eco-af3459c, sign-off at 1dc6560
     - release 1.2 sign-off with ``--record`` (``SIGNOFF PASS``, 29 checks); ``--release`` on the same database ``SIGNOFF PASS`` (30 checks); release 1.2
     - +11.2
     - 0.0
     - +0.2
     - 0
     - 0
     - 14,868
   * - flow-1dc6560
     - this build: release 1.1's stages at 7bdfe99's inputs, the ECO's at 1dc6560's
     - ``make signoff SIGNOFF_ARGS=--record`` at 1dc6560, both releases: ``fsa`` and ``fsa_eco`` ``SIGNOFF PASS``, every own check of both passing, ``runs/signoff.csv`` unchanged; its ECO part is flow-1dc6560-eco
     - +11.8 and +11.2
     - 0.0
     - +2.3 and +0.2
     - 0
     - 0
     - 14,865 and 14,868

   * - trial-03c368d
     - 03c368d
     - placement at 833 ps, release 1.2's RTL merged, no speed fix
     - -33.6
     - -394.9
     - not timed
     - not run
     - not run
     - 13,854
   * - trial-509ebb9
     - 509ebb9
     - placement at 833 ps with the correlator, loop, fraction and peak fixes; stopped in the tree stage
     - -0.2
     - -0.4
     - not timed
     - not run
     - not run
     - 13,600
   * - trial-f68cc31
     - f68cc31
     - placement at 833 ps with every release 2.0 RTL fix
     - +0.2
     - 0.0
     - not timed
     - not run
     - not run
     - 13,180
   * - flow-441bc59
     - 441bc59, the four corrections
     - placement at 833 ps, stopped
     - -140.6
     - -732.8
     - not timed
     - not run
     - not run
     - not kept
   * - flow-c58bf5b
     - c58bf5b, stale test by lane pairs
     - placement repair at 833 ps, stopped
     - -20.3
     - not kept
     - not timed
     - not run
     - not run
     - not kept
   * - flow-b28c48e
     - b28c48e, registered group; hold step 4208b59, clock step 67df7ab
     - GDS at 833 ps, sign-off of ``fsa`` (``SIGNOFF PASS``, ``--release`` too); ``fsa_1200`` failed ``power`` and ``ir`` only
     - +66.6 at 888 ps (+11.6 at 833 ps)
     - 0.0
     - +0.04 (FF, ``shift``)
     - 0
     - 0
     - 14,566
   * - flow-51573cc
     - 51573cc, marker phase and rounded delay word
     - detailed route; the hold step's router pass stopped with ``DRT-1231``; not signed off
     - -11.6 at 833 ps on the flow's routed extraction (not sign-off's)
     - not measured
     - +2.5 (FF, ``func``, flow's extraction)
     - 0
     - 0 (router)
     - 13,616.8 synthesized
   * - flow-b7062d3
     - b7062d3, phase rule for unlocked lanes; hold step onwards 62d67d3
     - GDS at 833 ps, sign-off of ``fsa`` (``SIGNOFF PASS``), own clock report fails (insertion 350.4 ps, port spread 40.2 ps); ``fsa_1200`` fails ``clocks``, ``power`` and ``ir`` open
     - +70.6 at 888 ps (+15.6 at 833 ps, flow's)
     - 0.0
     - +1.0 (FF, ``func``)
     - 0
     - 0
     - 14,735

Records: ``place-e6bffa3.rst`` (first placement), ``place-mapping.rst``
(mapping and tap count, runs expA, expB and expT3), ``check_floorplan-fail.rst``
(the floorplan check on a bad input), ``cts-trials.rst`` (tree settings, runs
cts-C to cts-H), ``flow-ac6b5ad.rst``, ``flow-84d2e63.rst`` and
``flow-0efa348.rst`` (the three full passes and their sign-off runs),
``flow-f104b8c.rst`` (the fourth, with the ECO stage's fault, and run
flow-c08514b, its corrected ECO stage signed off with only the clock-pin slew
open),
``flow-6f29234.rst`` (the fifth, signed off, with the release run),
``scan-hops-flow-6f29234.rst`` (the scan hops of that run and where their
hold slack goes from global routing to the extraction),
``trial-3f88af3.rst`` (the trial of the release 1.1 flow: chains ordered by
leaf, hold margins, routed hold step),
``flow-f15a179.rst`` (the release 1.1 flow signed off: hold buffers, margins,
ECO steps, clock and Gray-bus reports, worst paths, against release 1.0),
``worst-paths-flow-f15a179.txt`` (its ten worst setup and hold paths of each
mode, written by ``make report_worst_paths``),
``tree-trials-f104b8c.rst`` (the tree and scan branch trials before it),
``hold-buffers-flow-f104b8c.rst`` (hold buffers by class),
``bench-closure.rst`` (overflow bound and mutant survivors),
``gray-buses-flow-f104b8c.txt``, ``clock-trees-flow-f104b8c.txt``,
``gray-buses-flow-6f29234.txt``, ``clock-trees-flow-6f29234.txt``,
``gray-buses-flow-f15a179.txt`` and ``clock-trees-flow-f15a179.txt`` (the
own Gray-bus and clock reports of those runs, written by
``make report_timing_own``),
``flow-84d2e63-stages.rst``, ``flow-0efa348-stages.rst``,
``flow-f104b8c-stages.rst``, ``flow-6f29234-stages.rst``,
``flow-f15a179-stages.rst`` and ``flow-7bdfe99-stages.rst`` (stage tables,
written by ``scripts/run_table.tcl``), ``scan-chains-flow-7bdfe99.txt`` (the
chain listing of release 1.1, written by the tree stage,
``flow/lib/chains.tcl``, without a header since ``make check_scan`` reads
every line), ``own-checks-fail.rst`` (the own
checks on bad inputs), ``release-1.2-eco.rst`` (the bench runs that call
for release 1.2, its synthesized difference, cone plan, layout steps,
sign-off and before-and-after table; ``release-1.2-eco-cells.png`` and
``release-1.2-eco-cells-zoom.png`` are its layout pictures with the changed
cells marked, and ``clock-trees-flow-1dc6560-eco.txt`` and
``gray-buses-flow-1dc6560-eco.txt`` its own clock and Gray-bus reports) and ``release-2.0-trials.rst`` (the placed trials at 833 ps, with the
histogram by unit and endpoint class, each RTL fix and its placed gain),
``setup-histogram-trial-f68cc31.txt`` (its last trial's histogram and worst
path of each register group, written by ``make setup_histogram``),
``release-2.0-place-trial-f68cc31.png`` (that trial's placement by unit),
``release-2.0-defects.rst`` (the four RTL defects, the loop rules tried on the
locked bench, the deskew's placed timing and run flow-b28c48e's stages),
``flow-b28c48e-stages.rst``, ``clock-trees-flow-b28c48e.txt`` and
``gray-buses-flow-b28c48e.txt`` (that run's stage table and own clock and
Gray-bus reports), ``release-2.0-route-units-flow-b28c48e.png`` (its layout by
unit, which the final database draws the same) and
``release-2.0-final-flow-b28c48e.png`` (its final layout with wiring),
``release-2.1-defects.rst`` (the defects of release 2.1, the deskew rules
tried, the stages of run flow-51573cc, the phase rule for unlocked lanes and
run flow-b7062d3), ``flow-b7062d3-stages.rst``, ``clock-trees-flow-b7062d3.txt``
and ``gray-buses-flow-b7062d3.txt`` (that run's stage table and own clock and
Gray-bus reports), ``release-2.1-final-flow-b7062d3.png`` (its final layout),
``history-buffers.rst`` (the run that fills both history SRAMs of every
lane, on mutant 20 and on copies of the RTL with one SRAM disabled),
``stale-pairs.rst`` (the spread rule's survivor and the stale run on every
ordered lane pair) and
``views-readback.rst`` (the hand-off views read
back, before routing, on the final database of run flow-f104b8c and on that
of run flow-6f29234).
``final.png`` and ``final_units.png`` are the routed layout of run
flow-f15a179. ``signoff.csv`` holds the figures that the sign-off runs of
run flow-b28c48e recorded for ``fsa`` and ``fsa_1200`` (the latter from a run
that failed ``power`` and ``ir``), and those of run eco-1dc6560 for
``fsa_eco``. Run place-e653e1a is ``make place`` from
a clean build on 8 threads; it passes every line of ``make check_floorplan``
(die 483.4 x 96.7 um, aspect 5.001, 52.0% starting utilization) and
``make report_vt_mix`` (13.1% SLVT of 99,104 placed standard cells). Its
layout picture is ``place.png``.

``make report_vt_mix`` was seen to fail once on a bad input: with the limit
lowered to 10% (``SLVT_LIMIT=10``) on the database of run place-e653e1a it
printed ``FAIL SLVT 13.1% of cells, limit 10.0%`` and exited with status 1.
