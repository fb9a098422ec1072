# Horsens-FSA

Horsens-FSA is the frame-synchronous clock aligner of a qubit controller chip.
It measures the lag of four chassis sync lanes against the local frame from
their marker sequences, filters each lag in a PI loop, and delays four NCO
banks by that amount through 3-tap windowed-sinc interpolators, so that every
module's waveforms start on the same sample. It is one flat block, `fsa`
(top module `fsa_top`), in ASAP7 at 1.125 GHz, with 20 SRAM macros.

![Placed layout](runs/place.png)

The picture is the placed design of run `place-e653e1a`: history SRAMs along
the north edge, coefficient and NCO-table SRAMs staggered along the south
edge, four lane slices of which the eastern two mirror the western two.

The design is **not signed off**. The RTL, the bench, the constraints of both
modes and the flow through detailed placement exist, and placed timing is met
at SS with ideal clocks. Clock trees, routing, GDS and a whole sign-off run
have not been made yet, so most targets are not measured.

## Targets and measured results

| Target | Required | Measured | Status | Commit, run |
|---|---|---|---|---|
| Bench, every run passes on the RTL | 12 of 12 | 12 of 12 | met | 600f8fe, `signoff run --only design,bench,coverage,mutants` |
| Settling with 8 words of skew and ±200 ppm | at most 50,000 cycles | 6,335 cycles | met | same run (`bench_settle_cycles`) |
| Sustained throughput | 4.0 samples per cycle | 4.0 | met | same run (`bench_samples_per_cycle`) |
| Line and branch coverage | 90% each | 97.5% and 95.6% | met | 600f8fe, same run |
| Mutants caught | 85% of 30, 70% of 20 | 86.7% and 85.0% | met | 600f8fe, same run |
| Size | about 50,000 placed cells | 97,347 synthesized, 99,104 placed (taps aside) | missed | e653e1a, run place-e653e1a (`signoff/pending`: size_cells) |
| Outline | 5:1 at 52% starting utilization | die 483.4 x 96.7 um, 5.001:1, 52.0% | met | e653e1a, place-e653e1a, `make check_floorplan` |
| Setup at placement, func, SS | within 5% of the period (-44 ps) | +0.1 ps, no failing endpoint | met | e653e1a, place-e653e1a (`reports/place_timing.txt`) |
| SLVT share | at most 35% of cells | 13.1% at placement | met so far | e653e1a, place-e653e1a, `make report_vt_mix` |
| Constraints of both modes | `signoff --early` passes | every check that it runs passes | met | e653e1a, `signoff run --early build/fsa/3_place.odb` |
| Setup and hold at SS and FF, both modes | no negative slack | not measured | open | needs the clock tree and routing |
| Clock skew and insertion | 80 ps and 350 ps | not measured | open | needs the clock tree |
| Gray-bus skew and delay | 150 ps and 800 ps | not measured | open | needs the clock tree |
| Static IR drop | at most 3% per rail | not measured | open | needs routing |
| DRC, LVS, antennas | clean | not measured | open | needs GDS |

The size is twice the plan at every tap count (3, 4 and 5 taps give 97,347,
104,973 and 112,085 cells). The 32-sample interpolator delay lines that the
design review asked for and the 16-lag correlators hold most of it. The
specification's Interpolator section gives the counts, and `signoff/pending`
lists the miss. One defect is open: after a buffer overflow, a lane rejoins
the aligned group about 27 frames later instead of at its next frame marker
(specification, Verification). Run names and the short records behind them
are in `runs/`.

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
the four-state reset check (`make check_xprop`), the flow through placement (`make place`), `signoff run --early` on the placed
database in both modes, and the floorplan and scan target check
(`make check_floorplan`) and the Vt mix (`make report_vt_mix`), and ends with a
line of passed and failed steps. CI
runs it through `.ci/run`. On a clean clone of commit 6bec5be it took 19
minutes and ended with 6 passed, 0 failed.

## Building

| Command | Result |
|---|---|
| `make synth` | `build/fsa/1_synth.v` and the cell count per unit |
| `make floorplan` | outline, macros, pins, scan swap, taps and power grid |
| `make place` | placed database, worst paths and the layout picture |
| `make check_floorplan` | utilization, outline, keep-outs, pin sides, macro orientation, layers, scan ports |
| `make report_vt_mix` | threshold-voltage mix of the placed cells against the SLVT limit |
| `make check_xprop` | four-state Icarus run: no control output unknown after any reset |

`build/` holds every result and is never committed. A stage reruns when the
content of its inputs changes.

## Repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, design review table |
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the three SRAM macros and of three kit cells |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | Tcl flow: stage scripts in `flow/lib`, the block's settings in `flow/fsa` |
| `scripts/` | own checks of what sign-off does not measure |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records and layout pictures |
