# Horsens-FSA

Horsens-FSA is the frame-synchronous clock aligner of a qubit controller chip.
It measures the lag of four chassis sync lanes against the local frame from
their marker sequences, filters each lag in a PI loop, and delays four NCO
banks by that amount through 3-tap windowed-sinc interpolators, so that every
module's waveforms start on the same sample. It is one flat block, `fsa`
(top module `fsa_top`), in ASAP7 at 1.125 GHz, with 20 SRAM macros.

![Routed layout](runs/final.png)

The picture is the routed design of run `flow-0efa348`, signal wiring shown
and supply straps hidden: history SRAMs along the north edge, coefficient and
NCO-table SRAMs staggered along the south edge, four lane slices of which the
eastern two mirror the western two.

The design is **not signed off**. The RTL is frozen (specification, RTL
freeze). The whole flow runs from a clean checkout to GDS and hand-off views,
and the last whole `signoff run` in both modes ended `SIGNOFF FAIL`. Its one
real miss is the clock-pin slew of three wide leaves of the core tree,
93.3 ps against 60 ps at TT on 47 pins. Its other failing items were pending rows of the
previous run whose checks now pass, and those rows are gone. The own clock
report misses skew, insertion and port balance for `clk_scan` in `shift`.
Every miss is listed in `signoff/pending`.

## Targets and measured results

| Target | Required | Measured | Status | Commit, run |
|---|---|---|---|---|
| Sign-off, both modes, SS, TT and FF | `SIGNOFF PASS` | `SIGNOFF FAIL`: 26 checks pass; `clocks` fails on clock-pin slew, and `ir` and `clocks` on three pending rows that nothing failed under (since removed) | missed | 0efa348 flow, 4457010 checks, flow-0efa348 (`signoff run --record`) |
| Bench on RTL, synthesized and final netlists | every run passes | 12 of 12 on RTL; 24 of 24 netlist items (12 runs on each netlist, four starts each) | met | same run (`bench`, `gatesim`) |
| Settling with 8 words of skew and ±200 ppm | at most 50,000 cycles | 6,335 cycles | met | same run (`bench_settle_cycles`) |
| Sustained throughput | 4.0 samples per cycle | 4.0 | met | same run (`bench_samples_per_cycle`) |
| Line and branch coverage | 90% each | 97.75% and 96.24% | met | same run |
| Mutants caught | 85% of 30, 70% of 20 | 96.7% (29 of 30) and 85.0% (17 of 20) | met | same run |
| Equivalence with the synthesized netlist and the RTL | proved | `equiv` 6 of 6, `rtl` 7 of 7 | met | same run |
| Crossings | every crossing synchronized and listed | 5 of 5 | met | same run |
| Setup, both modes, SS | no negative slack | +12.1 ps (func, SS) | met | same run (`slack`) |
| Hold, both modes, SS, TT and FF | no negative slack | +0.1 ps | met | same run (`slack`) |
| Slew and capacitance | Liberty and SDC | all within | met | same run (`electrical`) |
| Clock-pin slew | 60 ps at TT | 93.3 ps, 47 pins on three leaves | missed | same run (`clocks`) |
| Port registers against their clock's mean | sign-off: 5% of the period or 30 ps | within the bar for every clock | met | same run (`clocks`) |
| Clock skew per domain and mode | at most 80 ps at SS and FF | `clk_core` 73.1 ps (func, SS); `clk_scan` 96.1 ps (shift, SS) and 80.5 ps (FF); lane clocks up to 45.6 ps | missed | same run (`make report_timing_own`) |
| Clock insertion | at most 350 ps | 343.2 ps (`clk_core`, SS), 350.1 ps (`clk_scan`, SS) | missed | same run |
| Port registers, plan's balance | within 25 ps of the mean at SS and FF | `clk_core` 20.2 ps at SS, 15.4 at FF; `clk_scan` 44.6 and 35.0; lane clocks within 10.8 ps | missed | same run |
| Gray buses | at most 150 ps skew and 800 ps delay at SS and FF | worst 24.2 ps and 237.0 ps at SS, 10.3 ps and 114.5 ps at FF | met | same run (`make report_timing_own`) |
| Static IR drop | at most 3% per rail | VDD 1.57%, VSS 1.83% | met | same run (`ir`) |
| DRC, LVS, routing | clean | 0 DRC (63,044 stock markers not judged), LVS 7 of 7, 0 router violations | met | same run |
| Size | about 50,000 placed cells | 97,452 synthesized, 117,572 at detailed routing | missed | same run (`signoff/pending`: size_cells) |
| Outline | 5:1 at 52% starting utilization | die 483.84 x 96.66 um (5.006:1), 52.0% at the floorplan, 57% after routing | met | same run, `make check_floorplan` |
| Floorplan and scan targets | `make check_floorplan` passes | passes | met | same run |
| Scan chains | 16 chains shift | 16 of 16 on the routed netlist | met | same run (`make check_scan`) |
| SLVT share | at most 35% of cells | 13.1% of the routed cells | met | same run (`make report_vt_mix STAGE=5_2_route`) |
| Four-state reset check | no control output unknown | passes | met | same run (`make check_xprop`) |
| Power | none set | 145.7 mW at TT | measured | same run (`power`) |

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
threads. On a clean clone of commit 0c944db with an empty HOME it took 14
minutes and ended with 6 passed, 0 failed.

## Building

| Command | Result |
|---|---|
| `make synth` | `build/fsa/1_synth.v` and the cell count per unit |
| `make floorplan` | outline, macros, pins, scan swap, taps and power grid |
| `make place` | placed database, worst paths and the layout picture |
| `make scan` | 16 scan chains stitched by location, and their listing |
| `make cts` | clock trees of both modes, with timing repair at SS and FF |
| `make route` | global routing with repair, then detailed routing |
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

`build/` holds every result and is never committed. A stage reruns when the
content of its inputs changes. A clean build to GDS takes about three and a half
hours on 8 threads, two of them in detailed routing (run flow-0efa348).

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
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records and layout pictures |
