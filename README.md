<!-- ======================================================================= -->
<!-- README.md   Morondava-BF receive beamformer hard macro                -->
<!-- ======================================================================= -->

# Morondava-BF

Morondava-BF is the per-element quadrature-sampling receive beamformer of a
matrix-probe ultrasound ASIC, built as a hard macro on IHP SG13G2 at 140 MHz.
Eight ADC lanes deliver 256 elements as sixteen 4x4 subarrays. Each element
is delayed by a whole number of carrier periods, read from a per-lane sample
buffer, and by a phase rotation, and each subarray sum leaves every second
cycle. The block has two levels: the tile `bf_tile`, hardened once and placed
four times, and the top `bf_top` with the tiles, ten SRAM macros, the
sequencer, the AXI4-Lite register bus and the output collector.

![bf_top after global placement](runs/bf_top-place.png)

The picture shows `bf_top` after global placement (2,500 x 1,250 um): the
eight sample buffers in pairs along the north, the four tile abstracts, and
the two delay tables in the south band (run record
`runs/2026-12-23-bf_top-place.rst`, made by `make picture-bf_top`).

**Status: not signed off.** Both levels are synthesized and placed at the
required clock, and the tile has its clock tree. Neither level is routed yet, so no whole `signoff` run has
been made, and every check that needs a routed database is listed in
`signoff/pending`.

## Targets and results

The following table gives each target of the specification against the
latest measured figure. Figures marked "estimate" rest on the tile's views
from its placed database with an ideal clock.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, slow corner with 5% OCV | 7.1428 ns, WNS >= 0 at sign-off | tile +0.50 ns placed, +0.012 ns after the clock tree, -0.33 ns at global route; top +0.60 ns placed (estimate) | `runs/README.rst`, `runs/2026-12-23-bf_tile-refloorplan.rst`, `runs/2026-12-23-bf_top-place.rst` |
| Placed slack target of the trial netlist | no worse than -0.36 ns | met at both levels | as above |
| Throughput | one sum every 2 cycles | 2.0 cycles per sum | `signoff --only bench`, run `test=workload`, figure `bench_cycles_per_sum` |
| Latency, buffer read to output | at most 13 cycles | 8 cycles, checked on every sum at port cycle c + 18 + 2t | specification 6.1, all bench runs |
| Sample valid to effect | at most 3 cycles | 3 (buffer write at edge 3) | specification 6.1, run `test=drops` |
| Random sample-valid drops | 200 drops, bit-exact with the unbroken run, RTL and final netlist | RTL passes; final netlist not yet built | run `test=drops` |
| Cells per tile | about 15,000 (limit 30,000) | 10,509 at synthesis (9,983 without ABC buffers) | `make synth-bf_tile` |
| Cells at the top | about 13,000 (limit 26,000) | 3,843 at synthesis | `make synth-bf_top` |
| Outline | 2:1, long edges north and south | 2,500 x 1,250 um | specification section 10 |
| Tile start utilization | 58% | 58.0% of the core by the cells of the floorplan database (scan flops and tie cells in), 59.7% placed | floorplan check, `runs/2026-12-23-bf_tile-refloorplan.rst` |
| Channels between tiles | at most 40 um | 39.84 um | specification 10.3 |
| Clock insertion delay and skew | at most 5.1 ns and 0.6 ns | not measured (no top clock tree yet) | |
| Static IR drop | 1.5% per level, 3% in all | not run | |
| Function at both levels | design, bench, coverage, mutants pass | pass | `make ci` |

`ELEMENTS` is 64. The first syntheses gave 10,509 cells per tile at 64 and
9,711 at 48 (trial), and 3,843 at the top, so 64 comes nearest the estimates
of 15,000 and 13,000 cells.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | self-checking testbench of `bf_top` |
| `model/` | bit-exact reference model in sample time, with its tests |
| `tests/` | `gen_cases.py` and the generated cases in `tests/cases/` |
| `flow/` | Tcl library, per-block settings, floorplan, grid, clock and constraints by mode |
| `designs/`, `signoff/` | design descriptions, sign-off configurations, the specification's limits and the open items |
| `doc/` | specification (with floorplan), interface, design review |
| `runs/` | table of the flow runs and a record of each run that decided something |

## Tools

The flow needs the installed OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys,
OpenROAD, Verilator, KLayout, Python 3 with pytest, the IHP SG13G2 kit in
`$PDK_ROOT`, and the `signoff` command, which is the project's sign-off and
is required.

## Use

The test command is `make ci`, which CI runs through `.ci/run`. It runs the
model tests, checks that the cases are current, compares the limits with the
locked copies, runs `signoff` on design, bench, coverage and mutants at both
levels, carries `bf_tile` through global placement with the floorplan check,
runs the scan shift simulation through the tile's four chains and the
four-state reset simulation of `bf_top` in Icarus (each also on a bad input,
which must fail), and runs `signoff --early` at both levels.

Flow stages run per block: `make synth-bf_tile`, `make place-bf_tile`,
`make views-bf_tile`, `make place-bf_top`, and so on (`make help`). Outputs
go to `build/flow/BLOCK/`. `make cases` regenerates the test cases.

## Known weaknesses

The following are open and are stated here so that they are not mistaken for
results.

* Mutant survivors of the last function run (the bars were met): the write
  pointer not advancing at a line start, which the 13-cycle gap rule hides
  at the ports; bit 11 of the period count stuck at 0, which needs a line of
  over 2,048 periods; two changes of the table port's busy and error flags,
  judged harmless by reading the mutated logic but not proved; the tile's
  sum valid and subarray-done flags without reset, which the tile updates
  during its two extra reset cycles; a clock gate's test enable stuck at 0,
  seen only in scan mode.
* The table-port row of interface section 4.2 (a bus access against the
  first table read of a line) cannot be seen at the ports, so no testbench
  run checks it.
* Every flop of the kit has a reset pin, so 1,860 tie cells (13,500 um2 per
  tile) hold the reset pins of the flops without reset. They are counted in
  the 58% start utilization.
* The tile's setup slack at global route is -0.33 ns, and its first detailed
  routing was stopped unfinished with 80 violations, mostly on Metal2
  (`runs/2026-12-23-bf_tile-route.rst`).
* The top is estimated at 13,000 cells in the requirements and synthesizes to
  3,843.
* The top's own scan chains are not stitched, and their outputs are tied low.
