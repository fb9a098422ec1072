# Horsens-FSA

Horsens-FSA is the frame-synchronous clock aligner of a qubit controller chip.
It measures the lag of four chassis sync lanes against the local frame from
their marker sequences, filters each lag in a PI loop, and delays four NCO
banks by that amount through 3-tap windowed-sinc interpolators, so that every
module's waveforms start on the same sample. It is one flat block, `fsa`
(top module `fsa_top`), in ASAP7 at 1.125 GHz, with 20 SRAM macros. The
main line holds release 2.1, which corrects three more defects of the RTL
(section Release 2.1). Its layout, run flow-b7062d3, ends `SIGNOFF PASS` at
1.125 GHz, but the project's own clock report fails: `clk_core` reaches
350.4 ps of insertion against 350 ps and one port register lies 40 ps from
its clock's mean, so it is **not signed off** (`signoff/pending`). Release
2.0 (commit 680cce0, run flow-b28c48e) corrects four defects of the RTL
(section Release 2.0) and is signed off at 1.125 GHz (`SIGNOFF PASS` with
`--record` and with `--release`); its 1.2 GHz grade on the same database and
outline is not signed off.

![Routed layout by unit](runs/final_units.png)

The picture is the routed design of run `flow-f15a179` (the flow of release
1.1) by unit: the four lane slices in green, yellow, cyan and pink (their
history SRAMs along the north edge, coefficient and NCO-table SRAMs along
the south edge, slices 2 and 3 mirroring 0 and 1), the loop, configuration
and sequencing logic in orange in the middle, and the upper levels of the
clock trunk in blue. `runs/final.png` shows the same layout with its signal
wiring.

Release 1.2 (run `eco-1dc6560`, commit 1dc6560), the deskew rule's change
made as an ECO on release 1.1's routed database, is **signed off and
released**: `signoff run signoff/fsa_eco.toml --record` and `--release` on
its final database both ended `SIGNOFF PASS`, with `frozen`, `equiv` and
`rtl` passing and no start cell moved (section Release 1.2).
Release 1.1 (run `flow-7bdfe99`, commit 7bdfe99) is **signed off and
released**: one `make signoff SIGNOFF_ARGS=--record` from an empty build
with every stage at commit 7bdfe99 ended `SIGNOFF PASS` in both modes at
SS, TT and FF with every own check passing, and
`signoff run signoff/fsa.toml --release` on the same database ended
`SIGNOFF PASS` (29 checks passed, `lock` 3 of 3, `record` 18 of 18). It
removes hold buffers at their causes (2,120 against 16,778) and restores
the setup margin (+11.8 ps at SS against +0.7 ps). Release 1.0 (run
`flow-6f29234`, commit e3f851e) stays buildable (section Release 1.0). The
RTL is frozen (specification, RTL freeze), and the figures that rest on the
SRAMs' typical-only timing views are estimates.

## Targets and measured results

The table gives the signed-off releases and release 2.1 (main), which is
not signed off. The release 2.1 column is run flow-b7062d3: `make signoff
THREADS=12 SIGNOFF_ARGS=--record RUN=b7062d3` from an empty build with the
RTL of b7062d3, synthesis to detailed routing with the flow of b7062d3, and
the hold step onwards, after a restart of make, with the flow of 62d67d3
(record "Release 2.1: marker phase and rounded delay word", section Layout
of the corrected RTL). Its sign-off figures are that run's `signoff run
signoff/fsa.toml --record`, its own checks those of the same `make signoff`;
stage table `runs/flow-b7062d3-stages.rst`, clock and Gray-bus reports
`runs/clock-trees-flow-b7062d3.txt` and `runs/gray-buses-flow-b7062d3.txt`,
picture `runs/release-2.1-final-flow-b7062d3.png`. The function rows are
sign-off's in the same run, whose bench list lacked `history_buffers`
(added during the run).

The release 2.0 column is run flow-b28c48e: `make signoff THREADS=10
SIGNOFF_ARGS=--record RUN=b28c48e`, synthesis to detailed routing from an
empty build with the RTL, flow and constraints of b28c48e (record "Release
2.0: four RTL defects and their corrections"), the hold step at 4208b59 and
the clock and setup steps, finishing and views at 67df7ab on the same
database. Its sign-off figures are those of `signoff run signoff/fsa.toml
--record` (`SIGNOFF PASS`), run again alone at 67df7ab after the machine ran
out of memory with both grades side by side (7e4aa67 runs them one after the
other), with `signoff run signoff/fsa.toml --release` at 36fd812 on the same
database (`SIGNOFF PASS`, 29 checks), and its own checks those of the
`make signoff` run; stage table
`runs/flow-b28c48e-stages.rst`, clock and Gray-bus reports
`runs/clock-trees-flow-b28c48e.txt` and `runs/gray-buses-flow-b28c48e.txt`,
pictures `runs/release-2.0-final-flow-b28c48e.png` and, by unit,
`runs/release-2.0-route-units-flow-b28c48e.png`. The function rows are
sign-off's on the same run (the locked bench alone, as a release counts
them), and the mutant row adds run function_pairs with every bench. The
1.2 GHz grade (`fsa_1200`) is not signed off: on the same database its
sign-off failed only `power` and `ir` (the workload runs `clk_core` at
888 ps), with setup +11.6 ps and hold +0.04 ps.
The release 1.2 column is run `eco-1dc6560`:
`signoff run signoff/fsa_eco.toml --record` at commit 1dc6560 on the ECO's
final database, which `make eco_final` built at commit af3459c (run
`eco-af3459c`, the same stage inputs as 1dc6560) on the routed database of
run `eco-5a4f843`, itself on release 1.1's `5_3_eco.odb` rebuilt with
every input equal to commit 7bdfe99's. Its own checks are those of run
`flow-1dc6560-eco`, the ECO part of `make signoff SIGNOFF_ARGS=--record`
at 1dc6560 in the same build, which signed off both releases again with
the same figures (record "Release 1.2 ECO, the deskew rule", section
Sign-off; clock and Gray-bus reports `runs/clock-trees-flow-1dc6560-eco.txt`
and `runs/gray-buses-flow-1dc6560-eco.txt`). The change in the 1% rows is
against release 1.1's column.
The release 1.1 column is run `flow-7bdfe99`, the release run, every stage
at commit 7bdfe99. Its sign-off figures, `runs/signoff.csv`, clock and
Gray-bus reports, stage table and layout pictures are those of run
`flow-f15a179` (synthesis to detailed routing at 4302c09, the rest at
f15a179, with the same stage inputs) and of run `flow-583ba27` (every stage
at 583ba27), whose record "Release 1.1 flow, run flow-f15a179" gives the
hold-buffer tables, margins and worst paths (section "Repeat at one
commit" for the two repeats). The release 1.0 column is run
`flow-6f29234` (synthesis to the shift stage at bec6ed7, routing at
6f29234, the rest at e3f851e), record "Fifth full pass, run flow-6f29234".

| Target | Required | Release 2.1, flow-b7062d3 (1.125 GHz) | Release 2.0, flow-b28c48e (1.125 GHz) | Release 1.2, eco-1dc6560 | Release 1.1, flow-7bdfe99 | Release 1.0, flow-6f29234 | Status (1.2) | Source |
|---|---|---|---|---|---|---|---|---|
| Sign-off, both modes, SS, TT and FF | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 checks pass, 6 do not apply (`--record`); own checks 6 of 7, `make report_timing_own` fails (clock insertion and port registers, below); `fsa_1200` fails `clocks` (one port register 42.0 ps from the mean at FF, over 5% of 833 ps), with `power` and `ir` open; setup and hold pass (`slack` 42 of 42); `--release` not run | `SIGNOFF PASS`, 28 checks pass, 6 do not apply (`--record`); `--release` on the same database `SIGNOFF PASS`, 29 checks pass (`record` 18 of 18), 5 do not apply; `fsa_1200` fails `power` and `ir` only | `SIGNOFF PASS`, 29 checks pass (with `frozen` 7 of 7 and `goals` 9 of 9), 5 do not apply | `SIGNOFF PASS`, 28 checks pass, 6 do not apply; `--release` on the same database 29 pass, 5 do not apply | `SIGNOFF PASS`, 28 pass, 6 do not apply; the release run 29 and 5 | met | `signoff run --record`, `--release` |
| Bench on RTL, synthesized and final netlists | every run passes | 20 of 20 bench items; 24 of 24 netlist items | 20 of 20 bench items; 24 of 24 netlist items | 20 of 20 bench items with the two new cases; 24 of 24 netlist items | 20 of 20 bench items; 24 of 24 netlist items | the same | met | `bench`, `gatesim` |
| Settling with 8 words of skew and ±200 ppm | at most 50,000 cycles | 6,594 cycles | 6,336 cycles | 6,335 cycles | 6,335 cycles | 6,335 | met | `bench_settle_cycles` |
| Sustained throughput | 4.0 samples per cycle | 4.0 | 4.0 | 4.0 | 4.0 | 4.0 | met | `bench_samples_per_cycle` |
| Line and branch coverage | 90% each | 98.3% and 96.9% (sign-off's count; 97.5% and 95.6% by the locked bench alone) | 98.2% and 96.7% (sign-off's count; 97.8% and 96.2% by the locked bench alone) | 97.98% and 96.55% | 97.75% and 96.24% | the same | met | `coverage` |
| Mutants caught | 85% of 30, 70% of 20 | 93.3% (28 of 30) and 90.0% (18 of 20), survivors 20, 27, 90 and 101; with every bench (the `fsa_1200` sign-off of the same run) 96.7% (29 of 30) and 90.0%, survivors 27, 90 and 101; by the locked bench alone 25 of 30, under the release bar of 26, so a `--release` run would fail `mutants`, and 17 of 20 | 96.7% (29 of 30) and 90.0% (18 of 20) with every bench; by the locked bench alone 27 of 30 and 18 of 20 (function_pairs at 790e016; survivors 26, 90 and 101, answered by `make proofs` and `make check_clock_gates`) | 96.7% (29 of 30) and 85.0% (17 of 20), the same four survivors | 96.7% (29 of 30) and 85.0% (17 of 20); survivor 90 caught by `make check_clock_gates`, 2, 100 and 105 proved by `make proofs` | the same | met | `mutants`; record "Bench closure" |
| Equivalence with the synthesized netlist and the RTL | proved | `equiv` 6 of 6, `rtl` 7 of 7 | `equiv` 6 of 6, `rtl` 7 of 7 | `equiv` 6 of 6 (with the new synthesis), `rtl` 7 of 7 | `equiv` 6 of 6, `rtl` 7 of 7 | the same | met | sign-off |
| Crossings | every crossing synchronized and listed | 5 of 5 | 5 of 5 | 5 of 5 | 5 of 5 | 5 of 5 | met | `crossings` |
| Setup at SS, both modes | no negative slack; release 1.1 at least +10 ps | +70.6 ps (`func`, 888 ps), +633.8 ps (`shift`); the flow's own +15.6 ps at 833 ps | +66.6 ps (`func`, 888 ps), +635.1 ps (`shift`); the flow's own +11.6 ps at 833 ps | +11.2 ps (`func`), +631.1 ps (`shift`) | +11.8 ps (`func`), +646.6 ps (`shift`) | +0.7 ps (`func`) | met | `slack` |
| Hold, both modes, SS, TT and FF | no negative slack | +1.0 ps (FF, `func`), +1.1 ps (FF, `shift`); SS +13.3 and +6.0 ps, TT +7.5 and +7.6 ps | +0.04 ps (FF, `shift`), +3.3 ps (FF, `func`); SS +14.8 and +5.2 ps, TT +11.9 and +9.7 ps | +0.2 ps (FF, both modes); SS +16.6 and +10.8 ps, TT +12.6 ps | +2.3 ps (FF, both modes); SS +12.0 and +9.8 ps, TT +8.8 ps | +11.8 ps | met | `slack` |
| Hold buffers by name | release 1.1 at most 5,000; release 1.2 adds none | 2,837 (`make report_hold_buffers` on `5_2_route`, 1,650 of them at SRAM inputs); the hold step added none (3 threshold-voltage swaps in `shift`, 1 in `func`) | 2,754: 2,753 before the hold step (`make report_hold_buffers` on `5_2_route`, 1,627 of them at SRAM inputs) and 1 there | no buffer added or removed (`frozen`: the 52 added cells are the cone plan's, the 8 removed its dead gates); `make report_hold_buffers` not run on the ECO | 2,120 | 16,778 | met, by `frozen` and the cone report | `make report_hold_buffers` |
| Placed cells | release 1.1 below release 1.0; release 1.2 within 1% of release 1.1 | 101,166 (93,936 synthesized) | 99,803 (92,960 synthesized) | 103,273 (+0.04%) | 103,229 | 117,839 | met | `placed_cells` |
| Cell area | release 1.1 below release 1.0; release 1.2 within 1% of release 1.1 | 14,734.8 um2 (+1.2% against release 2.0) | 14,566.2 um2 (-2.0% against release 1.2) | 14,868.0 um2 (+0.02%) | 14,864.9 um2 | 15,927.8 um2 | met | `cell_area_um2` |
| Wire length | release 1.1 below release 1.0; release 1.2 within 1% of release 1.1 | 647,943 um | 636,962 um | 665,479 um (+0.16%) | 664,438 um | 669,103 um | met | `wire_length_um` |
| Power at TT | release 1.1 below release 1.0; release 1.2 within 1% of release 1.1 | 144.56 mW (+0.4% against release 2.0) | 144.02 mW (-0.17% against release 1.2) | 144.26 mW (+0.00%) | 144.3 mW | 146.4 mW | met | `power` |
| Slew and capacitance | Liberty and SDC | all within | all within | all within | all within | all within | met | `electrical` |
| Clock-pin slew | 60 ps at TT | 42.4 ps | 36.2 ps | 43.5 ps | 38.8 ps | 39.1 ps | met | `clocks` |
| Port registers against their clock's mean | sign-off: 5% of the period or 30 ps | 42.3 ps (`clk_scan`, FF), within sign-off's 5% of 888 ps (`clocks` 22 of 22) | 32.0 ps (`clk_scan` in `shift`, SS), which sign-off's `clocks` check passes (22 of 22) | 22.1 ps | 21.5 ps | 24.9 ps | met | `clocks` |
| Clock skew per domain and mode | at most 80 ps at SS and FF | `clk_core` 63.4 ps (SS) and 58.9 ps (FF), `clk_scan` 63.4 and 65.3 ps; lane clocks up to 11.0 ps (`rclk0`, FF) | `clk_core` and `clk_scan` 55.7 ps (SS) and 57.3 ps (FF); lane clocks up to 24.4 ps (`rclk3`, FF) | `clk_core` 70.8 ps (SS) and 50.0 ps (FF), `clk_scan` 70.8 and 51.2 ps; lane clocks up to 20.5 ps | `clk_core` and `clk_scan` 71.1 ps (SS) and 50.0 ps (FF); lane clocks up to 18.7 ps | 72.4 and 61.3 ps; lanes up to 20.5 ps | met | `make report_timing_own`, `runs/clock-trees-flow-f15a179.txt` (equal in flow-7bdfe99) |
| Clock insertion | at most 350 ps | missed: 350.4 ps (`clk_core`, SS) and 359.8 ps (`clk_scan`, SS) at one leaf behind the tree step's long-wire buffer (`clock_insertion` in `signoff/pending`) | 343.4 ps (`clk_core`, SS), 343.9 ps (`clk_scan`, SS) | 331.3 ps (`clk_core`, SS), 332.2 ps (`clk_scan`, SS) | 329.5 ps (`clk_core`, SS), 336.1 ps (`clk_scan`, SS) | 333.4 and 339.9 ps | met | `make report_timing_own` |
| Port registers, plan's balance | within 25 ps of the mean at SS and FF | missed: `clk_core` 40.2 ps (SS) and 42.0 ps (FF), `clk_scan` 39.9 and 42.3 ps, at `scan_out[0]`'s register on that leaf (`clock_port_spread`); lane clocks within 7.6 ps | `clk_core` 22.9 ps (SS) and 16.8 ps (FF); `clk_scan` 32.0 ps at SS, missed (`clock_port_spread` in `signoff/pending`), 16.9 ps at FF; lane clocks within 9.8 ps | 22.1 ps (`clk_core`) and 21.8 ps (`clk_scan`) at SS, 16.2 and 16.4 ps at FF; lane clocks within 5.5 ps | 18.3 ps (`clk_core`) and 18.0 ps (`clk_scan`) at SS, 21.3 and 21.5 ps at FF; lane clocks within 4.7 ps | 24.9 and 24.6 ps at SS, 17.5 and 17.4 ps at FF | met | `make report_timing_own` |
| Gray buses | at most 150 ps skew and 800 ps delay at SS and FF | worst 39.7 ps and 205.5 ps at SS, 16.2 ps and 100.7 ps at FF | worst 32.6 ps and 204.7 ps at SS, 11.8 ps and 99.4 ps at FF | worst 31.3 ps and 183.4 ps at SS, 14.6 ps and 89.9 ps at FF | worst 33.0 ps and 182.8 ps at SS, 15.6 ps and 89.6 ps at FF | 26.6 and 233.4 ps at SS, 13.4 and 113.0 ps at FF | met | `make report_timing_own`, `runs/gray-buses-flow-f15a179.txt` (equal in flow-7bdfe99) |
| Static IR drop | at most 3% per rail | 1.82% (12.7 mV, worst rail) | 1.82% (12.7 mV, worst rail) | VDD 1.57%, VSS 1.83% | VDD 1.57%, VSS 1.83% | the same | met | `ir` |
| DRC, LVS, routing | clean | router 0 violations after 7 iterations; the hold step needed no route; `drc` 3 of 3, `lvs` 7 of 7, `routing` 6 of 6 | router 0 violations after 7 iterations, the hold step's pass 0 of its own; `drc` 3 of 3, `lvs` 7 of 7, `routing` 6 of 6 | router 0 violations; `drc` 3 of 3, `lvs` 7 of 7, `routing` 6 of 6 | router 0 violations; `drc` 3 of 3, `lvs` 7 of 7, `routing` 6 of 6 | the same | met | `drc`, `lvs`, `routing` |
| Size | about 50,000 placed cells (an estimate); plan corrected to 100,000 synthesized cells | 93,936 synthesized, 101,166 placed | 92,960 synthesized, 99,803 placed | 97,427 synthesized, 103,273 placed | 97,452 synthesized, 103,229 placed | 97,452 and 117,839 | within the corrected plan | `synth_cells`, `placed_cells`; specification, unit table |
| Outline | 5:1 at 52% starting utilization | the same core; die 483.84 x 96.66 um, starting utilization 51.5% | release 1.2's core held fixed; die 483.84 x 96.66 um, starting utilization 51.2% | unchanged (`frozen` outline) | die 483.84 x 96.66 um (5.006:1), 52.0% at the floorplan | the same | met | `make check_floorplan` |
| Floorplan and scan targets | `make check_floorplan` passes | every line passes (`make check_floorplan` on `3_place`) | every line passes on `6_final` | passes (on `5_3_eco`, with release 1.1's floorplan for the starting utilization) | passes | passes | met | `make check_floorplan` |
| Scan chains | 16 chains shift | 16 of 16 on the final netlist | 16 of 16 on the final netlist | 16 of 16 on the ECO's final netlist | 16 of 16 on the final netlist | 16 of 16 | met | `make check_scan` |
| SLVT share | at most 35% of cells | 10.4% (`5_3_eco`) | 10.2% (`5_3_eco`) | 14.7% | 14.6% | 12.8% | met | `make report_vt_mix STAGE=5_3_eco` |
| Four-state reset check | no control output unknown | passes | passes | passes on the patched RTL | passes | passes | met | `make check_xprop` |
| Hand-off views read back | every view reads | 10 of 10 steps | 10 of 10 steps on the final database, both grades' constraints | 8 of 8 steps on the ECO's final database | 8 of 8 steps on the final database | 8 of 8 | met | `make check_views` |
| ECO change (release 1.2) | start cells kept in place, ports, pins, outline and clock tree kept; goals from the plan and the route | — | — | 52 cells added, 8 removed, 0 moved, 42 resized, 72,207 nets rerouted; `frozen` 7 of 7 with 8 removed gates and 4 lane-clock buffers' threshold voltage under `except` | — | — | met | `frozen`, `goals` |
| New bench cases on the released RTL (release 1.2) | the overflow case with full skew fails on release 1.1 | — | — | fails: lane 3 at 22 entries two frames after the rejoin, outside 14 to 18 | — | — | met | record "Release 1.2 ECO, the deskew rule" |

## Release 1.0

Release 1.0 is the final database of run `flow-6f29234`, built from a clean
checkout by `make signoff` and released by
`signoff run signoff/fsa.toml --release` (`SIGNOFF PASS`, record
"Fifth full pass, run flow-6f29234"). Its figures come from commit e3f851e,
whose flow scripts are those of the run, and `git checkout e3f851e` followed
by `make signoff` rebuilds it.
`make views` hands off the GDS, the abstract LEF, the timing models of both
modes at SS and FF, the netlist, the SPEF and the SDC of both modes as the
tool writes them (integration notes, section Views). The known limits are
these:

- The SRAM macros have a typical timing view only and no layout, so timing
  into and out of them, power and IR drop are estimates.
- Setup at SS has 0.7 ps of margin, and insertion (333.4 and 339.9 ps) and
  skew (72.4 ps) lie within the targets but over closure's aims of 330 and
  70 ps.
- The IR drop was signed off with every M9 strap as an ideal source, so the
  chip's drop up to the pins adds to it.
- 16,778 hold buffers stand in the design, most of them from the 20 ps
  repair margin on scan hops (record "Hold buffers, run flow-f104b8c").

## Release 1.1

Release 1.1 is the final database of run `flow-7bdfe99`: `make signoff
SIGNOFF_ARGS=--record` from an empty build at commit 7bdfe99 and
`signoff run signoff/fsa.toml --release` on its database, both
`SIGNOFF PASS`. `git checkout 7bdfe99` followed by `make signoff` rebuilds
it; `make views` hands off the same kinds of view as release 1.0. Its flow
removes hold buffers at their causes and restores the setup margin
(specification, Scan and Timing closure):

- The tree stage orders each scan chain by clock leaf, keeping its flops,
  length and end flops, hangs a moved leaf group on the nearest node of its
  tree, gives late port registers a leaf of their own and sizes the pads of
  early ones.
- Hold is repaired before routing at 5 ps after the tree, 10 ps at global
  routing, and 25 ps on paths from input ports, margins taken from the
  hold that the routed trial (run `trial-3f88af3`) lost between global
  route and extraction.
- The ECO stage repairs hold on the routed database in each mode with the
  parasitics of a separate extraction: same-width threshold-voltage swaps
  first, then buffers. Their nets are routed in passes of the router's
  first iteration over the whole die (about 40 minutes a pass on 10
  threads), and only markers that name the step's own nets and cells count;
  the step fails on any of those and on any net without a wire.
  It extracts the result once more, makes the clock swaps, and raises setup
  at SS to 10 ps by same-width threshold-voltage swaps last.

Run `flow-7bdfe99` (table above), like runs `flow-f15a179` and `flow-583ba27` before it, gave 2,120 hold
buffers against 16,778, 12.4% fewer placed cells, 6.7% less cell area, 0.7%
less wire, 1.5% less power at TT, and setup at SS +11.8 ps against +0.7 ps.
The routed hold step found no endpoint below zero there and added nothing.
Its known limits:

- Hold at FF is 2.3 ps in both modes (release 1.0: 11.8 ps): the margins
  before routing carried this run's routing loss with little to spare.
- The routed hold step's incremental detailed route has not converged in
  any attempt (run `trial-3f88af3`: 641 and then 622 violations, 30 minutes
  and 38 GB an iteration), so a database that still needs hold buffers
  after the swaps would stop the ECO stage. Release 1.2's ECO found the
  cause: with the other nets' wires kept, the router reports about 600
  markers among them that it can never clear (record "Release 1.2 ECO,
  the deskew rule").
- Insertion of `clk_scan` (336.1 ps) and skew (71.1 ps) meet the targets but
  not closure's aims of 330 and 70 ps (`clock_aims` in `signoff/pending`
  up to commit d3cf998).
- The SRAM and IR drop limits of release 1.0 stand.

Run `flow-583ba27` (every stage at 583ba27, whose flow equals 7bdfe99's)
ended `make signoff` with `SIGNOFF PASS` too, but its `--release` check was
lost with its machine; run `flow-f15a179`'s final database, byte for byte
that of `flow-583ba27`, passed `--release`. Run `flow-7bdfe99` repeated
both in one build: from 14:12 to 16:52 on 8 threads with nothing beside
it (detailed routing 58 minutes, sign-off 20, `--release` 21), with the
same stage table, sign-off figures, clock and Gray-bus reports and layout
pictures as `flow-f15a179`; `runs/signoff.csv` came out unchanged. Its
chain listing is `runs/scan-chains-flow-7bdfe99.txt`.

## Release 1.2

Release 1.2 changes the deskew rule so that after any realignment the latest
lane resumes at 16 entries and the skew margin holds again (specification,
Deskew and Release 1.2). It was made as an ECO on release 1.1's routed
database before fill and decap, with release 1.1 as the frozen design: up
to commit d3cf998, `rtl/`, `constraints/`, `flow/` and `design.json` are
those of commit 7bdfe99, and `make signoff` builds and signs off release
1.1 first. There the change lives in `eco/`: the RTL and testbench patches,
which `make eco_sources` applies to copies under `build/eco`, and the
scripts that find the changed registers, plan and prove the new cones, copy
them into the database and route the block again (`make eco_route`).
`make eco_final` then runs release 1.1's hold, clock, setup, finishing and
view stages on the ECO's own folder, `build/fsa_eco`, and `make signoff`
signs it off with `signoff/fsa_eco.toml`, which includes the locked limits
unchanged, adds a `[frozen]` table against the start database and bounds
the change figures by goals.

How each release is rebuilt, each from a clean checkout of its commit:

| Release | Commit | Command | What it builds |
|---|---|---|---|
| 1.0 | e3f851e | `make signoff` | release 1.0 and its sign-off |
| 1.1 | 7bdfe99 | `make signoff` | release 1.1 and its sign-off |
| 1.2 | d3cf998 | `make signoff` | release 1.1 from its frozen sources, then the ECO on its routed database, and the sign-off of both |
| 2.0 | 680cce0 | `make signoff` | release 2.0 and the sign-off of both grades |
| 2.1 | main | `make signoff` | release 2.1 and the sign-off of both grades (run flow-b7062d3: `fsa` `SIGNOFF PASS`, own clock report and `fsa_1200` `clocks` fail) |

Release 1.2's figures come from commit 1dc6560, whose stage inputs equal
those of af3459c (the ECO's stages), 5a4f843 (the route) and d3cf998 (the
last commit that carries the ECO; later changes there touched only the
sign-off recipe, the stage table and documents). From commit 03c368d on, the
main line holds release 1.2's function in `rtl/` and `tb/`, and `eco/` keeps
the ECO scripts without a patch.

Release 1.2 is **signed off and released**. Status, from the record
"Release 1.2 ECO, the deskew rule" (its pictures are
`runs/release-1.2-eco-cells.png` and `runs/release-1.2-eco-cells-zoom.png`,
the changed cells marked):

- Signed off: `signoff run signoff/fsa_eco.toml --record` at commit 1dc6560
  (run `eco-1dc6560`) on the ECO's final database ended `SIGNOFF PASS`,
  29 checks passed and 5 not applicable, with `frozen` 7 of 7, `equiv`
  6 of 6 against the new synthesis and `rtl` 7 of 7 against the patched
  RTL. The ECO's own checks passed on the same database: the floorplan and
  scan targets, the SLVT share (14.7%), 16 of 16 chains shifting, the
  Gray-bus and clock reports, the four-state reset check on the patched
  RTL and the views read back (8 of 8).
- Released: `signoff run signoff/fsa_eco.toml --release` on the same
  database at commit 348ea0d ended `SIGNOFF PASS` (30 checks passed,
  `lock` 2 of 2, `record` 18 of 18, `goals` 9 of 9).
- Both releases from one `make signoff`: `make signoff
  SIGNOFF_ARGS=--record` at 1dc6560 (run `flow-1dc6560`) ended
  `SIGNOFF PASS` for `fsa` and for `fsa_eco`, with every own check of
  both passing and `runs/signoff.csv` unchanged.
- The change: 52 cells added and 8 removed in `u_deskew`, no start cell
  moved, 42 cells swapped to another threshold voltage at the same width
  by release 1.1's hold, clock and setup steps, and every net routed again
  (72,207 with new wiring).
- The route: the incremental route of the copy's 100 nets did not
  converge in four attempts. Its first iteration ends with 682 violations,
  604 of them among wires and cells that the ECO did not touch and that
  the router can never clear, and a second pass on the nets of the other
  78 left 28 (commits cd063c9 and 75a4ef7). The whole-block route with
  every cell locked (the default from commit 5a4f843) converged: no
  global-route overflow, 0 router violations after 8 iterations and
  2 hours 7 minutes on 8 threads, no antenna violation (run `eco-5a4f843`).

Its known limits, beside those of release 1.1:

- Hold at FF is +0.2 ps in both modes (release 1.1: +2.3 ps). The new
  route left two scan hops in `u_interp1` at -0.7 ps, which the hold step
  mended by two flop swaps, and nothing adds margin above zero.
- Setup at SS fell to -14.5 ps after the new route and was brought to
  +11.2 ps by 37 threshold-voltage swaps (SLVT 14.6% to 14.7%).
- The clock-pin slew at TT rose from 38.8 to 43.5 ps (limit 60), and
  insertion and skew of `clk_core` (331.3 and 70.8 ps) now also miss
  closure's aims of 330 and 70 ps (`clock_aims` in `signoff/pending` up to
  commit d3cf998).
- Four buffers of the lane clocks' scan branches changed threshold voltage
  in the release's clock step and stand under `frozen.except`; whether the
  release's masters would also pass was not tried.
- The ECO routes the whole block, so its cost is a full detailed route
  (2 hours 15 minutes on 8 threads) and every wire is new. A cheaper route
  that holds the untouched nets as special nets is untried.
- `make signoff` has not run end to end from an empty build at one commit
  with both releases (about six and a half hours on this machine); the
  figures come from one build whose stages have the inputs of the commits
  named above.

## Release 2.0

Release 2.0 is the same block rebuilt from its RTL for a 1.2 GHz grade
(`clk_core` at 833 ps, the lanes at 1666 ps), in release 1.2's outline and
pins, for sign-off at both grades on one database (so far the 1.125 GHz
grade, run flow-b28c48e): `signoff/fsa_1200.toml`
includes the locked `fsa_1200` limits, `signoff/fsa.toml` the unchanged
`fsa` limits, and both include `signoff/fsa_setup.toml` and differ only in
the periods that their modes set (`CORE_PERIOD`, `LANE_PERIOD`). The flow
builds at 833 ps, and the floorplan holds the core at 482.976 by 96.120 um
(design review R5-1). Release 1.2's deskew rule and bench cases are merged
into `rtl/` and `tb/`.

The RTL fixes, each at the cause that the placed trial's worst paths show
(record "Release 2.0 trials at 833 ps"):

| Class at 833 ps | Fix | Placed slack before and after |
|---|---|---|
| Interpolators' multiply (`product_i`, `product_q`) | Booth digits in `coef_bank`, products registered in carry-save form, no cycle added | -33.6 to +73.1 ps |
| Correlators' array (`u_array.partial`) | byte-wise registered feed selects with their own `replay_word[0]` copies (24 flops a correlator); popcount register after two full-adder levels | -9.3 to +72.4 ps |
| Loop filters' errors | the followed lane's estimate registered (one of the three spare loop cycles, 30 of 32 cycles) and an inverted copy of the correction | -9.2 to +21.2 ps |
| Fraction | non-restoring division steps | -5.2 to +24.9 ps |
| Peak search | the last pass's mask after the comparators | -1.1 to +10.7 ps |

With every fix the block placed at +0.2 ps and no failing endpoint (run
trial-f68cc31), against -33.6 ps and 54 before (run trial-03c368d), and
its cells with scan flops fell from 13,853.9 to 13,180.0 um2. Two new
benches of the same top run in `coverage` and `mutants` (not in `bench`,
and not at a release): `fsa_wrap_tb` steps every bank's delay word across a
whole-sample boundary in single codes (R5-4), and `fsa_lag_sweep_tb` puts
every lag of every correlator at the peak or beside it, which catches
mutant 26 of the draw at 8fdbd4f, the one survivor that the popcount split
brought (a count bit of one lag stuck at 1). The lag sum was rewritten at
72b73e0 so that Icarus reads it, which changed the draw; no survivor of the
new draw lies in the array (run function_fix).

Four defects of the RTL at 271d6bf are corrected (record "Release 2.0: four
RTL defects and their corrections"), each with a run of the recovery bench
`fsa_recovery_tb` that fails before and passes after:

| Defect | Correction | Run |
|---|---|---|
| A misplaced or extra frame marker made its lane overflow after the realignment | a lane whose fill is more than 13 above the smallest when every lane shows `FRAME` drops its older marker while the others wait (8 words of skew, 4 of wander, 1 of pointer synchronization) | `marker_error` |
| A window captured before a `SEED` write was searched against the new sequence | each history SRAM keeps the seed of its window's `FRAME` word for that window's replays | `replay_seed` |
| Lags 508 to 510 settled too slowly, the integrator wound up against the clamp | what the clamp removes from the step comes off the integrator | `settle_far` |
| After a lag step the loop could rest up to 15 units (3.75 codes) below the estimate | a positive error of 3 or more adds at least 1 to the integrator, so the loop rests 0 to 2 units below | `lag_step` |

The restart bench `fsa_restart_tb` answers the one new survivor of the
mutant draw (the lane restart counter's first bit stuck at 1): the first word
written after each lane and core reset must be that of the 13th `rclkK`
cycle. Every new bench runs in `coverage` and `mutants`, not in `bench`.

Open for release 2.0:

- Run flow-b28c48e is signed off at 1.125 GHz (`signoff/fsa.toml`,
  `--record` `SIGNOFF PASS`; `--release` `SIGNOFF PASS`, 29 checks pass). The 1.2 GHz grade
  (`signoff/fsa_1200.toml`) failed only `power` and `ir` on the same
  database: the shared workload runs `clk_core` at 888 ps, and sign-off
  wants the mode's 833 ps (issue of the 1.2 GHz grade; `fsa_1200:power` and
  `fsa_1200:ir` in `signoff/pending`, added at the review after the
  `--release` run of `fsa`). Its setup (+11.6 ps) and hold (+0.04 ps) pass.
- Hold at FF in `shift` is +0.04 ps. The repairs before routing aim at
  25 ps on paths from input ports, and the scan input `scan_in[15]` into
  lane 3's chain read -8.2 ps at FF on the routed extraction; the hold step
  mended it with one buffer after 14 threshold-voltage swaps, and its two
  nets took one 39-minute pass of the router.
- `clk_scan`'s port registers in `shift` at SS spread 32.0 ps from the mean,
  over the plan's 25 ps and the own check's 30 ps floor
  (`clock_port_spread` in `signoff/pending`; `make report_timing_own`
  fails on it). Lane 2's scan branch came 31.2 ps late at SS on the routed
  parasitics and the clock step's same-width swaps found nothing closer;
  lane 3's retune was taken back, since it broke shift hold.
- The hold step's router pass left 1,261 markers among wires and cells that
  it did not touch, which it holds fixed; sign-off's own run of the
  router's checker, `drc` and `lvs` pass on the final database.
- Clock insertion is 343.9 ps (`clk_scan`, SS), under the 350 ps target
  but over closure's aim of 330 ps; skew 57.3 ps is within the aim of 70.
- The loop bank's new waiting branch (two estimates on successive cycles)
  is not reached by any bench; it rests on an assertion and on reasoning.
- The 1.25-code rest of the loop (design review R6-1, R6-3) and a lane's
  overflow after a marker moved near the end of a frame (R6-5) are
  corrected in release 2.1 (section Release 2.1).
- `KP` 7 to 15 can hold the loop in a limit cycle (R6-2); the interface
  limits `KP` to 0 to 6, and the register does not enforce it.
- Words are accepted from the 13th `rclkK` cycle after a reset rises only
  when the write side's reset synchronizer takes the rise at the first edge,
  which simulation always does; a rise inside that flop's setup window makes
  it the 14th.

## Release 2.1

Release 2.1 corrects three defects of the RTL at 680cce0 that release 2.0's
corrections left, in one change laid out again from an empty build (run
flow-b7062d3, record "Release 2.1: marker phase and rounded delay word").
Each has tests in the recovery bench that fail on the RTL before the
correction and pass on the RTL of b7062d3 (Verilator, `+verilator+seed+1`):

| Defect | Correction | Run | Before the correction |
|---|---|---|---|
| A marker moved or added 8 to 13 words before the next true one was taken with that spread, and 4 skips on the other lanes in the next frame then overflowed its lane | each lane's read side keeps its marker phase, locked once two markers come exactly `FRAME_LEN` words apart; a locked lane marks any other `FRAME` stray, and a lane in alignment reads past stray markers (specification, Lane front end and Deskew) | `marker_skips` | on 680cce0, `2 status reads get no result after the marker moved at word 116 of frame 9 on lane 0 (FRAME_LEN 128), 4 skips after word 6 of frame 10 on the other lanes, ERRORS 0x00000000 -> 0x02020001` |
| After a reset, a lane reset, a `FRAME_LEN` change, a sequence gap or a second missed marker, an unlocked lane still waited at a moved or extra marker and overflowed in the same way | a `FRAME` is in phase only exactly `FRAME_LEN` words after the previous one, or where a locked lane's frame position expects it; the count starts saturated after a reset or a gap, so alignment there takes one frame more and the rejoin bound is `2 * (3 * FRAME_LEN + 8 + n) + 16` cycles (interface, Deskew) | `unlocked_lane_reset`, `unlocked_core_reset`, `unlocked_frame_len`, `unlocked_gap`, `unlocked_missed` | on df49cd8, for example `LANE_STS_3 reads 0x00001a99, an overflow, after the extra marker at word 117 of frame 37 on lane 3 (FRAME_LEN 128), frame 1 after a lane reset` |
| The loop rested with the delay word 1.25 codes below `E/4` for estimates of 1 modulo 4, and left the band for estimates alternating around the lag (R6-1, R6-3) | the delay word rounds the correction, `(C + 2) >> 2` saturated at 8191, to the transport and to `DELAY_K`, and the model with it | `rest_band` | on 680cce0, `DELAY_0 reads 5255 (integrator -1), -1.25 codes from L/4 = 5256.25, 50194 cycles after the first valid estimate of lane 0 at true lag 21025` |

The locked bench's rest test was renewed for the rounded word (it compares
the samples' effect of two delay words and waits for the updates left before
the rest), and passes with it. A stray marker in the aligned group still
fails the marker check and costs one realignment; the group is then taken
at the next marker of every lane (worst rejoin 243 cycles in
`marker_skips` on 51573cc, within the bound of that RTL, 552 cycles).

Status of release 2.1:

- Not signed off. Run flow-b7062d3 (`make signoff THREADS=12
  SIGNOFF_ARGS=--record RUN=b7062d3`, from an empty build) placed at
  +0.6 ps (833 ps, ideal clocks), had +1.9 ps and no overflow at global
  route, routed with 0 violations after 7 iterations, needed 4 hold swaps
  and no hold buffer, and reached +15.6 ps at 833 ps after the setup swaps.
  `signoff run signoff/fsa.toml --record` ended `SIGNOFF PASS` (28 checks
  pass). `make report_timing_own` fails: `clk_core` reaches 350.4 ps at SS
  (`clk_scan` 359.8 ps in `shift`) and the register of `scan_out[0]` lies
  40.2 ps from the mean, both on one leaf behind a buffer that the tree
  step's clock-net repair put on a long wire (`clock_insertion` and
  `clock_port_spread` in `signoff/pending`). Release 2.0 met both (343.4 ps
  and 32.0 ps). A flow change at that repair and a new layout are needed.
- The 1.2 GHz grade on the same database (`signoff run
  signoff/fsa_1200.toml --record` in the same `make signoff`) ends
  `SIGNOFF FAIL`: `slack` passes at 833 ps, `clocks` fails on the same
  port register (42.0 ps from the mean at FF against 41.65 ps, 5% of
  833 ps; `fsa_1200:clocks`), and `power` and `ir` stay open as in release
  2.0.
- At a release only the locked bench counts for mutants, and it catches 25
  of 30 (bar 26). Survivor 20 (the clock of correlator 2's second history
  SRAM stuck at 0) was caught by the locked `test=history` before the
  change, which makes alignment after a reset one frame longer and moves
  lane 2's windows off that SRAM; `history_buffers` now catches it with
  every bench. Only a `--release` run applies that bar, and sign-off refuses a
  pending row for a check that passes in the run at hand, so the miss is
  listed here and not in `signoff/pending`.
- With every bench (the `fsa_1200` sign-off of run flow-b7062d3, whose
  bench list holds `history_buffers`), the mutants that survive are 27, the
  stop flag after an overflow, which `make proofs` shows to change no output
  (`deskew_stop_after_overflow`), and 90 and 101 (answered by
  `make check_clock_gates` and `make proofs`). Survivor 103, the phase
  lock's missed-marker flag of lane 3, is caught by `lost_marker`, which
  checks at which marker the group is taken again, and survivor 1, one
  comparison of the stale rule, by `stale_overflow` on every ordered lane
  pair (run record Stale rule on every lane pair).
- The hold step now routes in sessions of its own, and a pass that stops
  with `DRT-1231` (run flow-51573cc) is listed and started again in a new
  session. Run flow-b7062d3 added no hold buffer, so that path has not run
  on a real stop yet; a scratch run of the same stop in one session
  showed that a second router call there keeps the stopped state.
- The recovery and lag-sweep runs take about 47 s together (Verilator wall
  times on one core), over the 40 s that sign-off asks of all bench runs
  together.

## What is needed

- `signoff`, the machine's sign-off command, which judges everything the
  project builds. Only its `SIGNOFF PASS` counts as signed off.
- OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog and KLayout,
  and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
- For `make check_views`, a Python in `$PYTHON_EXE` that has KLayout's
  `klayout` module.

## Test command

```
make check
```

It runs, side by side, `signoff run signoff/fsa.toml --only
lock,design,bench,coverage,mutants`, `signoff run signoff/fsa_1200.toml
--only lock,design,bench`, the check of the history registers' clock gates
(`make check_clock_gates`) and the flow through global placement (`make
gplace`). Then, side by side again, the four-state reset check (`make
check_xprop`), `signoff run --early` on the globally placed database for
both configurations and the floorplan and scan target check (`make
check_floorplan STAGE=3_1_gplace`). Each group ends with a line of passed and
failed steps. In the CI dry run of a4a78fe on a clean clone, beside a
detailed route on 8 threads, `make check` took 557 seconds; its four-state
run then stopped at its time limit of 60 s in the first group, which is why
it moved to the second and its limit to 180 s. The CI dry run of f786486,
with that move, passed every step in 546 seconds on a clean clone with an empty HOME, again beside the detailed
route. With the recovery and restart benches the mutant step takes longer:
the CI dry run of 566d5af passed every step in 777 seconds on a clean clone
with an empty HOME, beside the hold step's route of run flow-b28c48e on 10
threads. The CI dry run of 44802c7, beside the same route, passed every
step but the four-state check, which stopped at its 180 s limit (alone it
takes about 30 s). The CI dry run of 4208b59 passed every step in 8 min
28 s beside the ECO stage of run flow-b28c48e, and that of 36fd812 in 16 min
41 s beside its `--release` run. Detailed placement, scan stitching and the shift simulation of
every chain run in `make signoff`. CI runs `make check` through `.ci/run` on 8
threads. On a clean clone with an empty HOME and alone on the machine,
commit ed148cc (whose files equal 46d589f's) took 18 minutes with both
configurations and ended with 8 passed, 0 failed, within the aim of 20
minutes; commit 0c7a7e3, without the ECO checks, took 9. Beside a detailed
route on 8 threads, commits bec86cd and 8ed4449 took 17 and 24 minutes,
each with 8 passed. The landing CI of commit f27f434, with both
configurations, took 1,206 seconds, 6 seconds over the aim of 20 minutes.

## Building

| Command | Result |
|---|---|
| `make synth` | `build/fsa/1_synth.v` and the cell count per unit |
| `make floorplan` | outline, macros, pins, scan swap, taps and power grid |
| `make gplace` | the database after global placement, which CI judges |
| `make place` | placed database, worst paths and the layout picture |
| `make scan` | 16 scan chains stitched by location |
| `make cts` | clock trees of both modes, the chains ordered by clock leaf and their listing, and timing repair at SS and FF |
| `make route` | global routing with repair, then detailed routing |
| `make eco_hold` | hold repair on the routed database in each mode, on a separate extraction, with the touched nets routed again, and a new extraction |
| `make eco` | threshold-voltage swaps on that extraction: leaf buffers of early port registers, the scan clock's lane branches, then the setup swaps |
| `make final` | fill, extraction, the GDS and the layout picture |
| `make views` | hand-off views in `build/fsa/views`: GDS, abstract LEF, timing models of both modes at SS and FF, netlist, SPEF, the SDC of both grades and modes as the tool writes it (`fsa_1200_func.sdc`, `fsa_1200_shift.sdc`, `fsa_func.sdc`, `fsa_shift.sdc`), and their list |
| `make check_views` | every view read back once in OpenROAD and KLayout, as the chip reads it |
| `make eco_sources` | copies of the sources under `build/eco` with the patches in `eco/` applied, and their design list; fails when `eco/` holds no patch |
| `make eco_synth`, `make eco_plan` | the flow's synthesis of the patched copies, the registers whose next state differs, and the proved cone plan |
| `make eco_route` | the cones copied into the routed database before fill and decap, and the block routed again with every cell in place (`ECO_ROUTE=incremental` routes the changed nets alone) |
| `make eco_final` | the hold, setup, finishing and view stages on the ECO's folder `build/fsa_eco` |
| `make signoff` | all stages to the views from a clean checkout, then `signoff run` for both grades and every own check side by side, and the stage table of the build |
| `make setup_histogram` | placed setup slack at SS by unit, endpoint class and register group, with the worst path of each group (`STAGE`, default `3_place`) |
| `make check_floorplan` | utilization, outline, keep-outs, pin sides, macro orientation, layers, scan ports |
| `make report_vt_mix` | threshold-voltage mix against the SLVT limit |
| `make check_xprop` | four-state Icarus run: no control output unknown after any reset |
| `make check_clock_gates` | bench runs with a checker on the history registers' clock gates |
| `make proofs` | equivalence proofs of the mutants that the bench cannot catch, outside CI |
| `make check_scan` | Icarus shift of every chain of a database, cells from the kit's Liberty |
| `make report_timing_own` | Gray-bus report and clock report, one session per mode and corner |
| `make pin_table` | the pin table of the integration notes, from a database |
| `make report_hold_buffers` | every hold buffer by unit, path kind, stage and clock relation |
| `make report_worst_paths` | the ten worst setup paths at SS and hold paths at FF of each mode, on sign-off's layout and extraction, after a sign-off run |
| `make report_scan_hops` | every scan hop by clock relation, with its hold buffers and a histogram of its hold slack |
| `make unit_cells` | the unit table of the specification, from the synthesized netlist |

`build/` holds every result and is never committed. A stage reruns when the
content of its inputs changes. A clean build to the views takes two hours
on 8 threads with nothing beside it, 58 minutes of them in detailed
routing, and the sign-off run with the own checks 20 minutes more (run
flow-7bdfe99); beside another full run, detailed routing took 133 to 142
minutes (runs flow-f15a179 and flow-583ba27).

## Repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review table |
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the three SRAM macros and of three kit cells |
| `model/`, `tb/` | reference model, self-checking testbench, four-state and scan benches, and the wrap and lag sweep benches of the same top |
| `tests/cases/` | the wrapper that the view read-back links, the mutant proofs, and the coefficient-register case that the wrap bench fails on |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | Tcl flow: stage scripts in `flow/lib`, the block's settings in `flow/fsa` |
| `scripts/` | own checks and reports of what sign-off does not measure |
| `signoff/` | sign-off configurations of both grades, their shared part and locked limits (a list of pending items, `pending`, stands there while anything is open) |
| `runs/` | run table, run records and layout pictures |
