# Horsens-FSA

Horsens-FSA is the frame-synchronous clock aligner of a qubit controller chip.
It measures the lag of four chassis sync lanes against the local frame from
their marker sequences, filters each lag in a PI loop, and delays four NCO
banks by that amount through 3-tap windowed-sinc interpolators, so that every
module's waveforms start on the same sample. It is one flat block, `fsa`
(top module `fsa_top`), in ASAP7 at 1.125 GHz, with 20 SRAM macros.

![Routed layout](runs/final.png)

The picture is the routed design of run `flow-84d2e63`, signal wiring shown and
supply straps hidden: history SRAMs along the north edge, coefficient and
NCO-table SRAMs staggered along the south edge, four lane slices of which the
eastern two mirror the western two.

The design is **not signed off**. The RTL is frozen (specification, RTL
freeze). The whole flow runs from a clean checkout to GDS and hand-off views,
and the last whole `signoff run` in both modes ended `SIGNOFF FAIL`; the
failing items, the static IR drop of both rails and one port register 0.6 ps
over its bar, are listed in `signoff/pending` with the own checks' misses.
That run's layout was
built before commit 87b7898, which moved each slice's elastic buffer one
placement step east so that every SRAM pin edge faces its full 5.184 um
channel; the layout of the current commit has not been routed yet.

## Targets and measured results

| Target | Required | Measured | Status | Commit, run |
|---|---|---|---|---|
| Sign-off, both modes, SS, TT and FF | `SIGNOFF PASS` | `SIGNOFF FAIL`: 26 checks pass, `ir` and `clocks` fail (three items, now in `signoff/pending`) | missed | 84d2e63, flow-84d2e63 (`make signoff SIGNOFF_ARGS=--record`) |
| Bench on RTL, synthesized and final netlists | every run passes | 12 of 12 on RTL; 24 of 24 netlist items (12 runs on each netlist, four starts each) | met | 84d2e63, flow-84d2e63 (`bench`, `gatesim`) |
| Settling with 8 words of skew and ±200 ppm | at most 50,000 cycles | 6,335 cycles | met | same run (`bench_settle_cycles`) |
| Sustained throughput | 4.0 samples per cycle | 4.0 | met | same run (`bench_samples_per_cycle`) |
| Line and branch coverage | 90% each | 97.5% and 95.7% | met | same run |
| Mutants caught | 85% of 30, 70% of 20 | 90.0% and 85.0% | met | same run |
| Equivalence with the synthesized netlist and the RTL | proved | `equiv` 6 of 6, `rtl` 7 of 7 (387 of 42,763 points rest on random runs) | met | same run |
| Crossings | every crossing synchronized and listed | 5 of 5 | met | same run |
| Setup, both modes, SS | no negative slack | +7.4 ps (func, SS) | met | same run (`slack`) |
| Hold, both modes, SS, TT and FF | no negative slack | +10.9 ps (shift, FF) | met | same run (`slack`) |
| Slew, capacitance, clock-pin slew | Liberty, SDC, 60 ps at TT | all within; clock pins 57.1 ps | met | same run (`electrical`, `clocks`) |
| Port registers against their clock's mean | sign-off: 44.4 ps for `clk_core`; plan: 25 ps | 45.0 ps (`u_cfg/sts_valid_reg`) | missed | same run (`clocks`) |
| Clock skew per domain and mode | at most 80 ps at SS and FF | `clk_core` 80.5 ps (func, SS), `clk_scan` 80.5 ps (shift, SS); lane clocks 3 to 6 ps | missed | same run (`make report_timing_own`) |
| Clock insertion | at most 350 ps | 332.9 ps (`clk_core`, SS), 340.4 ps (`clk_scan`, SS) | met | same run |
| Port registers, plan's balance | within 25 ps of the mean at SS and FF | `clk_core` 45.0 ps at SS, 39.9 at FF; `clk_scan` 45.3 and 40.5; lane clocks within 3.5 ps | missed | same run |
| Gray buses | at most 150 ps skew and 800 ps delay at SS and FF | worst 27.0 ps and 252.1 ps at SS, 13.9 ps and 123.1 ps at FF | met | same run (`make report_timing_own`) |
| Static IR drop | at most 3% per rail | VDD 5.61%, VSS 3.08% | missed | same run (`ir`) |
| DRC, LVS, routing | clean | 0 DRC (44,893 stock markers not judged), LVS 7 of 7, 0 router violations | met | same run |
| Size | about 50,000 placed cells | 97,452 synthesized, 117,831 placed | missed | same run (`signoff/pending`: size_cells) |
| Outline | 5:1 at 52% starting utilization | die 483.84 x 96.66 um (5.006:1), 52.0% at the floorplan, 56.8% after routing | met | same run, `make check_floorplan` |
| Floorplan and scan targets | `make check_floorplan` passes | passes in a clean clone of 17641d7, which holds the fix of 87b7898; the routed run's placement misses one SRAM pin channel by 0.032 um | open | 17641d7 (CI dry run); flow-84d2e63 |
| Scan chains | 16 chains shift | 16 of 16 on the routed netlist | met | same run (`make check_scan`) |
| SLVT share | at most 35% of cells | 12.4% of the routed cells | met | same run (`make report_vt_mix STAGE=5_2_route`) |
| Four-state reset check | no control output unknown | passes | met | same run (`make check_xprop`) |

## What is needed

- `signoff`, the machine's sign-off command, which judges everything the
  project builds. Only its `SIGNOFF PASS` counts as signed off.
- OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog and KLayout,
  and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Test command

```
make check
```

It runs `signoff run signoff/fsa.toml --only lock,design,bench,coverage,mutants`,
the four-state reset check (`make check_xprop`), the flow through placement
(`make place`), `signoff run --early` on the placed database in both modes,
the floorplan and scan target check (`make check_floorplan`), the Vt mix
(`make report_vt_mix`), scan stitching (`make scan`) and the shift simulation
of every chain on the stitched database (`make check_scan`), and ends with a
line of passed and failed steps. CI runs it through `.ci/run`. On a clean clone of commit 17641d7 with an empty HOME it took 22 minutes and ended with 8 passed, 0 failed.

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
| `make views` | hand-off views in `build/fsa/views`: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF and the SDC of both modes |
| `make signoff` | all of the above from a clean checkout, then `signoff run` and every own check, and the stage table of the build |
| `make check_floorplan` | utilization, outline, keep-outs, pin sides, macro orientation, layers, scan ports |
| `make report_vt_mix` | threshold-voltage mix against the SLVT limit |
| `make check_xprop` | four-state Icarus run: no control output unknown after any reset |
| `make check_scan` | Icarus shift of every chain of a database, cells from the kit's Liberty |
| `make report_timing_own` | Gray-bus report and clock report, one session per mode and corner |

`build/` holds every result and is never committed. A stage reruns when the
content of its inputs changes. A clean build to GDS takes about two hours on
8 threads, an hour of it in detailed routing.

## Repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, design review table |
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the three SRAM macros and of three kit cells |
| `model/`, `tb/` | reference model, self-checking testbench, four-state and scan benches |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | Tcl flow: stage scripts in `flow/lib`, the block's settings in `flow/fsa` |
| `scripts/` | own checks and reports of what sign-off does not measure |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records and layout pictures |
