# Horsens-FSA

Horsens-FSA is the frame-synchronous clock aligner of a qubit controller chip.
It measures the lag of four chassis sync lanes against the local frame from
their marker sequences, filters each lag in a PI loop, and delays four NCO
banks by that amount through 3-tap windowed-sinc interpolators, so that every
module's waveforms start on the same sample. It is one flat block, `fsa`
(top module `fsa_top`), in ASAP7 at 1.125 GHz, with 20 SRAM macros.

![Routed layout by unit](runs/final_units.png)

The picture is the routed design of run `flow-6f29234` by unit: the four
lane slices in green, yellow, cyan and pink (their history SRAMs along the
north edge, coefficient and NCO-table SRAMs along the south edge, slices 2
and 3 mirroring 0 and 1), the loop, configuration and sequencing logic in
orange in the middle, and the upper levels of the clock trunk in blue.
`runs/final.png` shows the same layout with its signal wiring.

The design is **signed off**. One `make signoff SIGNOFF_ARGS=--record` from a
clean build (run `flow-6f29234`, figures from commit e3f851e) ended
`SIGNOFF PASS` in both modes at SS, TT and FF, with every own check
passing, and `signoff run signoff/fsa.toml --release` on the same final
database also ended `SIGNOFF PASS`, with nothing pending. The flow on `main`
has changed since and is not signed off; its misses stand in
`signoff/pending` (section Release 1.1, in progress). The RTL is frozen
(specification, RTL freeze). Setup at SS has 0.7 ps of margin, and the
figures that rest on the SRAMs' typical-only timing views are estimates.

## Targets and measured results

Figures are from run `flow-6f29234` (synthesis to the shift stage at commit
bec6ed7, routing at 6f29234, ECO, final stage, views and sign-off at
e3f851e) unless a row says otherwise.

| Target | Required | Measured | Status | Source |
|---|---|---|---|---|
| Sign-off, both modes, SS, TT and FF | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 checks pass and 6 do not apply; the release run 29 and 5 | met | `signoff run --record`, `--release` |
| Bench on RTL, synthesized and final netlists | every run passes | 20 of 20 bench items; 24 of 24 netlist items | met | `bench`, `gatesim` |
| Settling with 8 words of skew and ±200 ppm | at most 50,000 cycles | 6,335 cycles | met | `bench_settle_cycles` |
| Sustained throughput | 4.0 samples per cycle | 4.0 | met | `bench_samples_per_cycle` |
| Line and branch coverage | 90% each | 97.75% and 96.24% | met | `coverage` |
| Mutants caught | 85% of 30, 70% of 20 | 96.7% (29 of 30) and 85.0% (17 of 20); survivor 90 caught by `make check_clock_gates`, 2, 100 and 105 proved by `make proofs` | met | `mutants`; record "Bench closure" |
| Equivalence with the synthesized netlist and the RTL | proved | `equiv` 6 of 6, `rtl` 7 of 7 | met | sign-off |
| Crossings | every crossing synchronized and listed | 5 of 5 | met | `crossings` |
| Setup, both modes, SS | no negative slack | +0.7 ps (func, SS) | met | `slack` |
| Hold, both modes, SS, TT and FF | no negative slack | +11.8 ps | met | `slack` |
| Slew and capacitance | Liberty and SDC | all within | met | `electrical` |
| Clock-pin slew | 60 ps at TT | 39.1 ps | met | `clocks` |
| Port registers against their clock's mean | sign-off: 5% of the period or 30 ps | within the bar for every clock | met | `clocks` |
| Clock skew per domain and mode | at most 80 ps at SS and FF | `clk_core` 72.4 ps (SS) and 61.3 ps (FF); `clk_scan` 72.4 and 61.3 ps; lane clocks up to 20.5 ps | met | `make report_timing_own`, `runs/clock-trees-flow-6f29234.txt` |
| Clock insertion | at most 350 ps | 333.4 ps (`clk_core`, SS), 339.9 ps (`clk_scan`, SS) | met | `make report_timing_own` |
| Port registers, plan's balance | within 25 ps of the mean at SS and FF | 24.9 ps (`clk_core`) and 24.6 ps (`clk_scan`) at SS, 17.5 and 17.4 ps at FF; lane clocks within 5.1 ps | met | `make report_timing_own` |
| Gray buses | at most 150 ps skew and 800 ps delay at SS and FF | worst 26.6 ps and 233.4 ps at SS, 13.4 ps and 113.0 ps at FF | met | `make report_timing_own`, `runs/gray-buses-flow-6f29234.txt` |
| Static IR drop | at most 3% per rail | VDD 1.57%, VSS 1.83% | met | `ir` |
| DRC, LVS, routing | clean | router 0 violations; `drc` 3 of 3, `lvs` 7 of 7, `routing` 6 of 6 | met | `drc`, `lvs`, `routing` |
| Size | about 50,000 placed cells (an estimate); plan corrected to 100,000 synthesized cells | 97,452 synthesized, 117,839 placed | within the corrected plan | `synth_cells`, `placed_cells`; specification, unit table |
| Outline | 5:1 at 52% starting utilization | die 483.84 x 96.66 um (5.006:1), 52.0% at the floorplan | met | `make check_floorplan` |
| Floorplan and scan targets | `make check_floorplan` passes | passes | met | `make check_floorplan` |
| Scan chains | 16 chains shift | 16 of 16 on the final netlist | met | `make check_scan` |
| SLVT share | at most 35% of cells | 12.8% | met | `make report_vt_mix STAGE=5_3_eco` |
| Four-state reset check | no control output unknown | passes | met | `make check_xprop` |
| Hand-off views read back | every view reads | 8 of 8 steps on the final database | met | `make check_views` |
| Power | none set | 146.4 mW at TT | measured | `power` |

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

## Release 1.1, in progress

The flow on `main` differs from release 1.0's and has not yet been signed
off, so the table above still describes release 1.0. Release 1.1 removes
hold buffers at their causes and restores the setup margin (specification,
Scan and Timing closure):

- The tree stage orders each scan chain by clock leaf, keeping its flops,
  length and end flops, hangs a moved leaf group on the nearest node of its
  tree, gives late port registers a leaf of their own and sizes the pads of
  early ones.
- Hold is repaired before routing at 5 ps after the tree, 10 ps at global
  routing, and 25 ps on paths from input ports, margins taken from the
  hold that the routed trial lost between global route and extraction.
- The ECO stage repairs hold on the routed database in each mode with the
  parasitics of a separate extraction: same-width threshold-voltage swaps
  first, then buffers, whose nets are routed again in one detailed route.
  It extracts the result once more, makes the clock swaps, and raises setup
  at SS to 10 ps by same-width threshold-voltage swaps last.

The trial run `trial-3f88af3` (record "Trial of the release 1.1 flow")
took the tree stage to detailed routing from release 1.0's scan database.
On the global route database it has 1,508 hold buffers against 16,778, 84
of them on scan paths against 12,735, and detailed routing ended with no
violation and +6.0 ps of setup at SS on the flow's extraction. These are
not release figures. The open points are these; only the first stands in
`signoff/pending` (`eco_hold_route`), since the other two have no failing
figure now, only figures that sign-off has not yet confirmed:

- The routed hold step's incremental detailed route sweeps the whole die in
  each iteration (30 minutes and 38 GB at 8 threads in the trial) and has
  not converged at this size: 641 violations after its first iteration and
  622 after its second, and later attempts were stopped unfinished. The
  margins before routing and the swaps are meant to leave it nothing to
  route, as on the release run below.
- Setup at SS reads +11.8 ps on the release run's flow extraction after the
  setup step (below), not yet judged by sign-off.
- The port registers' spread is measured only at the tree stage (15.0 ps
  at SS and 12.6 ps at FF, commit b24a992, run cts-b24a992 from release
  1.0's scan database, and the same in the release run's tree stage), not
  yet routed.
- The release run of `make signoff` (run flow-f15a179, in progress) was
  started from an empty build
  (synthesis to detailed routing at commit 4302c09, the ECO stage on at
  f15a179, whose stage inputs before the ECO stage are the same) and was in
  the final stage at this landing. Its global route database
  holds 2,120 hold buffers (tree 1,153, shift 513, global route 454), and
  detailed routing ended with no violation. On its extraction the routed
  hold step found no endpoint below zero in either mode (worst hold at FF
  2.3 ps, at SS 12.0 ps in `func` and 4.1 ps in `shift`), so it swapped,
  buffered and routed nothing. The port step swapped 1 cell and the lane
  step 4; the setup step then took setup at SS from +2.9 to +11.8 ps (func,
  flow's extraction) with 8 same-width swaps, hold unchanged, SLVT 14.6%.
  The final stage was running at this landing. The targets of release 1.1 are not yet measured on its final
  database.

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

It runs `signoff run signoff/fsa.toml --only lock,design,bench,coverage,mutants`,
the four-state reset check (`make check_xprop`), the check of the history
registers' clock gates (`make check_clock_gates`), the flow through global
placement (`make gplace`), `signoff run --early` on the globally placed
database in both modes, and the floorplan and scan target check
(`make check_floorplan STAGE=3_1_gplace`), and ends with a line of passed and
failed steps. Detailed placement, scan stitching and the shift simulation of
every chain run in `make signoff`. CI runs `make check` through `.ci/run` on 8
threads. On a clean clone of commit 0fcd1b8 with an empty HOME it took 14.8
minutes, beside a detailed route of 8 threads, and ended with 6 passed,
0 failed.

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
| `make views` | hand-off views in `build/fsa/views`: GDS, abstract LEF, timing models of both modes at SS and FF, netlist, SPEF, the SDC of both modes as the tool writes it, and their list |
| `make check_views` | every view read back once in OpenROAD and KLayout, as the chip reads it |
| `make signoff` | all of the above from a clean checkout, then `signoff run` and every own check, and the stage table of the build |
| `make check_floorplan` | utilization, outline, keep-outs, pin sides, macro orientation, layers, scan ports |
| `make report_vt_mix` | threshold-voltage mix against the SLVT limit |
| `make check_xprop` | four-state Icarus run: no control output unknown after any reset |
| `make check_clock_gates` | bench runs with a checker on the history registers' clock gates |
| `make proofs` | equivalence proofs of the mutants that the bench cannot catch, outside CI |
| `make check_scan` | Icarus shift of every chain of a database, cells from the kit's Liberty |
| `make report_timing_own` | Gray-bus report and clock report, one session per mode and corner |
| `make pin_table` | the pin table of the integration notes, from a database |
| `make report_hold_buffers` | every hold buffer by unit, path kind, stage and clock relation |
| `make report_scan_hops` | every scan hop by clock relation, with its hold buffers and a histogram of its hold slack |
| `make unit_cells` | the unit table of the specification, from the synthesized netlist |

`build/` holds every result and is never committed. A stage reruns when the
content of its inputs changes. A clean build to GDS takes about three and a
half hours on 8 threads, 110 minutes of them in detailed routing, and the
sign-off run with the own checks about 40 minutes more (run flow-6f29234).

## Repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review table |
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the three SRAM macros and of three kit cells |
| `model/`, `tb/` | reference model, self-checking testbench, four-state and scan benches |
| `tests/cases/` | the wrapper that the view read-back links |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | Tcl flow: stage scripts in `flow/lib`, the block's settings in `flow/fsa` |
| `scripts/` | own checks and reports of what sign-off does not measure |
| `signoff/` | sign-off configuration and locked limits (a list of pending items, `pending`, stands there while anything is open) |
| `runs/` | run table, run records and layout pictures |
