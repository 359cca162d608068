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

![bf_top after routing](runs/bf_top-spares.png)

The picture shows the routed `bf_top` of the release run (2,500 x 1,250 um,
fill cells included): the eight sample buffers in pairs along the north,
the four tiles, the two delay tables in the south band, and the 20 spare
clusters as red squares, drawn by `scripts/layout_picture.py` from the
final database.

**Release 1.2** saturates the subarray sums to -32767 to 32767, so that the
output word 0x8000 no longer appears (specification section 5.3). The change
is made in the tile's metal and via layers alone, on 30 spare cells of
release 1.1, and every base layer of both levels and the top's own layout
are those of release 1.1 (integration notes, section 10). It is built from
the 1.1 databases in a patched copy of this repository: the RTL and tests
here stay those of release 1.1, and the change to them is the patch in
`eco/`. **Release 1.2 is signed off at commit `714f310`**
(`runs/2026-12-25-release-1.2-signed.rst`): a clean clone with an empty
build folder ran `make signoff`, which rebuilt release 1.1 from the RTL and
then built, signed off and checked the change in its patched copy. Both
levels gave `SIGNOFF PASS`, with `frozen` against release 1.1, `equiv`
against the synthesis of the patched RTL and the 200-drop test on the final
netlists among the checks; all 33 steps of the copy and both of the
checkout passed, and `signoff run --release` gave `SIGNOFF PASS` at both
levels. The flattened DRC of the merged top
(`make drc-flat`), added after that run, fails on release 1.2, whose top
keeps the floorplan of every release before it: the sample buffer SRAMs abut in pairs, and their NWell
and Metal2 come too near each other at the shared edge. That is a fault of
the base layers, which a metal change cannot mend (known weaknesses); it
is listed in `signoff/pending` with a reason that starts with 'tool:',
since sign-off's DRC takes the kit's SRAMs as black boxes and leaves those
markers uncounted.

The following table gives the figures of the release run at `714f310`
against release 1.1. They equal those of the change's trial run
(`runs/2026-12-24-release-1.2-trial.rst`) and of the release run at
`96f9ba0` (`runs/2026-12-25-release-1.2.rst`), whose hand-off failed.

| Figure | bf_tile 1.1 | bf_tile 1.2 | bf_top 1.1 | bf_top 1.2 |
|---|---|---|---|---|
| Sign-off | `SIGNOFF PASS` | `SIGNOFF PASS` (frozen, equiv, 200-drop gate simulation included) | `SIGNOFF PASS` | `SIGNOFF PASS` (frozen included) |
| Cells added, removed, moved, resized | | 0, 0, 0, 0 | | 0, 0, 0, 0 |
| Spare cells used, nets rerouted | | 30, 72 | | none, 0 |
| Setup, slow corner | +0.342 ns | +0.342 ns | +0.057 ns | +0.057 ns |
| Setup of `sum_iq[0]` and `[16]` | +1.274, +1.356 ns | +0.402, +0.406 ns | | |
| Hold, fast corner | +0.056 ns | +0.056 ns | +0.030 ns | +0.030 ns |
| Power | 9.21 mW | 9.21 mW | 75.97 mW | 75.99 mW |
| Changed masks | | Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4 | | none of its own |

**Release 1.1** is the design at commit `dfaf387`, and every figure below
comes from its release run (`runs/2026-12-24-release-1.1.rst`): `make
signoff` and `make handoff` from a clean checkout with an empty build
folder, without recording, so that the hand-off manifests name the clean
commit. **Both levels are signed off:** `bf_tile` and `bf_top` each give
`SIGNOFF PASS`, and every check of the project's own passes, flat timing
with its clock figures included. `signoff run --release` gives
`SIGNOFF PASS` at both levels at the same commit. `signoff/pending` was
empty at that commit; it now holds the one 'tool:' row of the flattened DRC
(known weaknesses). Release 1.1 changes no RTL. It adds to release 1.0:

* 20 clusters of spare cells at each level, 280 cells, for changes in the
  metal layers alone (specification, section 10.8), with their lists in the
  hand-off;
* a routed round in the top's ECO stage, which extracts the rerouted top
  and strengthens or buffers the drivers that the reroute left near a
  limit (`runs/2026-12-24-spares.rst`);
* hand-off constraints of each mode and corner that read without the
  sign-off tool, checked by timing each level from the hand-off files
  alone; sign-off's own parasitics of each corner; pin limits and leakage
  in the top's timing model; and a list of every scan chain, against which
  the scan shift of both final netlists is checked (integration notes,
  sections 6.1 and 8).

Release 1.0 (commit `5ae38c3`, `runs/2026-12-24-release-signed.rst`) stays
recorded, as does the earlier release run at `a19e14c`, not signed off
(`runs/2026-12-24-release.rst`).

**RTL freeze.** The files in `rtl/` are unchanged since commit `42eefc0`.
An RTL change needs a reason from a report, a review or a failing test. The
outline is a die of 2,500 x 1,250 um (3,125,000 um2) with tiles of
579.36 x 646.38 um (374,487 um2), held by the goals on `die_area_um2` in
the limits.

## Targets and results

The following table gives each target of the specification against the
figure of the release run, with the check that gave it. Top figures rest
on the tile's timing views, and the flat figures on both levels' extracted
netlists.

| Target | Required | Measured | Check |
|---|---|---|---|
| Sign-off, both levels | `SIGNOFF PASS` | tile: `SIGNOFF PASS` (29 checks); top: `SIGNOFF PASS` (31 checks) | `signoff run` |
| Core clock, slow corner with 5% OCV | 7.1428 ns, WNS >= 0 | tile +0.342 ns; top +0.057 ns; flat +0.057 ns | sign-off `slack`, `make flat-timing` |
| Hold, fast corner | >= 0 | tile +0.056 ns; top +0.030 ns; flat +0.027 ns in the functional and the shift mode | as above |
| Throughput | one sum every 2 cycles | 2.0 cycles per sum | sign-off bench, figure `bench_cycles_per_sum` |
| Latency, buffer read to output | at most 13 cycles | 8 cycles at most over 44,852 sums in 11 runs | `make latency` (matched in the model's order) |
| Sample valid to effect | at most 3 cycles | 3 (buffer write at edge 3) | specification 6.1, run `test=drops` |
| Random sample-valid drops | 200 drops, bit-exact, RTL and final netlist | pass at both levels on RTL and on the synthesized and final netlists | sign-off `bench` and `gatesim`, run `test=drops,seed=7` |
| Cells per tile | about 15,000 (limit 30,000) | 10,509 at synthesis, 13,823 placed (280 spares included) | tile sign-off |
| Cells at the top | about 13,000 (limit 26,000) | 3,926 at synthesis, 13,874 placed without fill (14 macros, the antenna diodes, the ties and 280 spares included) | top sign-off |
| Outline | 2:1, long edges north and south | 2,500 x 1,250 um | `make check-floorplan-top` |
| Tile start utilization | 58% | 58.0% at the floorplan, 64.7% final | floorplan check, tile sign-off |
| Channels between tiles | at most 40 um | 39.84 um | `make check-floorplan-top` |
| Clock insertion delay, flat | at most 5.1 ns | 3.537 ns (slow), 1.461 ns (fast) | `make flat-timing` |
| Clock skew, flat | at most 0.6 ns | 0.381 ns (slow), 0.158 ns (fast) | `make flat-timing` |
| Port registers against their clock's mean | within 0.15 ns | clk -0.093 to +0.118 ns (slow), -0.037 to +0.060 ns (fast); reg_clk -0.118 to +0.051 ns (slow), -0.051 to +0.018 ns (fast) | `make flat-timing` |
| reg_clk mean against clk mean | within 0.3 ns | +0.101 ns (slow), +0.047 ns (fast) | `make flat-timing` |
| Static IR drop | 1.5% per level, 3% in all | tile 0.085%, top 0.55% (VDD), 0.41% (VSS) (fed at the die edges only) | sign-off `ir` |
| Routing, DRC, LVS, antennas | clean | tile clean; top routing, DRC, LVS and antennas pass at sign-off; `make antenna-strict` passes with no gate over the allowance | sign-off, `make antenna-strict` |
| Power | none | tile 9.21 mW, top 75.97 mW (tiles included) | sign-off `power` |
| Spare cells | about 2% of each level's placed cells | 280 per level in 20 clusters: 2.0% of the tile's 13,823 and of the top's 13,874 | `make check-floorplan`, `make check-floorplan-top` |
| Function at both levels | design, bench, coverage, mutants | pass; tile 100% lines and branches, 30 of 30 mutants and 18 of 20 control mutants; top 100% lines, 99.3% branches, 29 of 30 mutants and 18 of 20 control mutants | `make ci`, sign-off runs |

`ELEMENTS` is 64. The first syntheses gave 10,509 cells per tile at 64 and
9,711 at 48 (trial), and 3,843 at the top, so 64 comes nearest the estimates
of 15,000 and 13,000 cells.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | self-checking testbench of `bf_top` |
| `model/` | bit-exact reference model in sample time, with its tests |
| `tests/` | `gen_cases.py` and the generated cases in `tests/cases/`, the four-state bench, and the bad inputs of the strict antenna check and the flattened DRC |
| `flow/` | Tcl library, per-block settings, floorplan, grid, clock and constraints by mode |
| `designs/`, `signoff/` | design descriptions, sign-off configurations, the specification's limits and the open items |
| `doc/` | specification (with floorplan), interface, design review, integration notes |
| `runs/` | table of the flow runs and a record of each run that decided something |

## Tools

The flow needs the installed OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys,
OpenROAD, Verilator, KLayout, Python 3 with pytest, the IHP SG13G2 kit in
`$PDK_ROOT`, and the `signoff` command, which is the project's sign-off and
is required.

## Use

The test command is `make ci`, which CI runs through `.ci/run`. It runs the
model tests, checks that the cases are current, compares the limits with the
locked copies, and makes the patched copy of release 1.2 (`make eco-src`),
whose model tests and cases it checks too. It runs `signoff` on design,
bench, coverage and mutants at both levels of release 1.1 and of the copy
(`bf_tile_eco`, `bf_top_eco`). On the copy's RTL it carries `bf_tile`
through global placement with the floorplan check (spare cells included),
runs the four-state reset simulation of `bf_top` in Icarus, the latency
check and the table-port order check of interface section 4.2 (each also on
a bad input, which must fail), and runs `signoff --early` at both levels. The scan shift simulation needs the
final databases and their chain lists, so it runs in `make signoff` only.
Its CPU sets follow `nproc`.

`make signoff` (`scripts/signoff.sh`) builds both levels of release 1.1
from the committed files to GDS, the top's ECO stage included, and then the
metal change of release 1.2 in a patched copy of the repository beside the
checkout (`make eco-signoff`, integration notes section 10.2). In the copy
each level starts from the 1.1 final DEF, checked against the sha256 of the
1.1 release (`eco/start.sha256`), the tile gets its patch on the spare
cells, and the top keeps its 1.1 layout. The copy's run runs `signoff run`
on `signoff/bf_tile_eco.toml` and `signoff/bf_top_eco.toml`, builds the
hand-off views (`make handoff`, with its timing check of the hand-off
constraints), compares the masks of the top with those of 1.1 (`make
mask-compare`) and then runs the project's own checks:
flat timing of the top across its tiles with the clock figures
(`make flat-timing`), scan shift of both final netlists through every chain
against the hand-off's chain lists, the four-state simulation, the latency bound and tag order
(`make latency`, `make latency-tag-bad`), the table-port order
(`make table-meet`), the stricter antenna check of the merged GDS
(`make antenna-strict`), the kit's DRC deck on the merged GDS with the
tiles and SRAMs in place (`make drc-flat`) and the floorplan targets of
both levels (`make check-floorplan`, `make check-floorplan-top`), each with
its bad input. It exits with 0 only when both levels say `SIGNOFF PASS` and
every check passes; `make drc-flat` fails on the abutted SRAM pairs of the
base layers (known weaknesses), so it exits with 1 until a base-layer
respin parts them. `SIGNOFF_BASE=1 make signoff` also signs off and checks the
1.1 layouts, whose final DEFs the start check holds to those of the signed
1.1 release. Release 1.1 alone is built by `make signoff` at its commit
`dfaf387`, or here by the flow stages with the default `FLOW_FROM=rtl`. The release runs from a clean clone are recorded in
`runs/2026-12-24-release.rst` (at `a19e14c`, not signed off),
`runs/2026-12-24-release-signed.rst` (release 1.0) and
`runs/2026-12-24-release-1.1.rst` (release 1.1).

`make handoff` writes the GDS, LEF, Liberty at three corners (the top's
with pin limits and leakage), both netlists, sign-off's SPEF of each
corner, an SDC of each mode and corner that reads without the sign-off
tool, the scan chain and spare cell lists of both levels to
`build/handoff/LEVEL/` from the final databases, with a manifest that
names the commit. It then times each level from the hand-off files alone
with the project's and the hand-off constraints, and fails unless both
give the same worst slack (see the integration notes, `doc/integration.rst`,
section 8).

`make eco-handoff` writes the same views of release 1.2 into the copy's
`build/handoff/`; `make signoff` writes them too, and the spare lists there
mark the 30 used spares and count the free ones by kind.

A release is run from a clean clone with an empty build folder and without
`SIGNOFF_RECORD`, so that nothing in the clone changes and the hand-off
manifest names a clean commit. Sign-off's `record` check then holds the
release run to the figures that `runs/signoff.csv` already holds.

Flow stages run per block: `make synth-bf_tile`, `make place-bf_tile`,
`make views-bf_tile`, `make final-bf_top`, and so on (`make help`). The top
is built around the tile's views from the stage that `VIEWS_FROM` names
(`place` by default, `final` for a routed top). Outputs go to
`build/flow/BLOCK/`. `make cases` regenerates the test cases, and `make
power-sources` the sign-off feed points from the floorplans.

## Known weaknesses

The following are open or rest on a workaround, and are stated here so
that they are not mistaken for results.

* The metal change reroutes every net whose pins it changes in full. Four
  of those nets (the I word's D nets of bits 16, 17, 18 and 20) ran on
  Metal4 in release 1.1, so Metal4 and Via3 change with Metal1 to Metal3,
  although the patch itself needs no Metal4. Keeping them would take a
  partial reroute, which the flow does not do. The detailed router also
  put short Metal4 pieces on eight rerouted nets, although global routing
  was limited to Metal2 and Metal3.
* The release of 1.1 recorded no sha256 of the tile's database or GDS.
  The change starts from a rebuild of 1.1 whose top database equals the
  released one bit for bit, and whose final DEFs are held to the sha256 in
  `eco/start.sha256`; the tile's equality with the handed-off tile GDS is
  not proven beyond that.
* Two control mutants of the tile survive in releases 1.1 and 1.2: the
  subarray's `done` and `sum_valid` without reset. Each differs for less
  than one cycle while the registers after it are still in reset, so no
  legal stimulus (a reset of at least 8 edges with the clocks running)
  shows it at a port, and sign-off's design check forbids a testbench that
  reaches inside the design. The bench's test-mode run drops `rst_n`
  between clock edges and checks that `out_valid` falls at once, which
  kills neither. The control-mutant bar (70%) is met with 18 of 20.

* The top's ECO stage (`flow/bf_top/eco.tcl`) closes the last misses of
  the flow on the routed database: delay cells ahead of the reset
  synchronizers (the functional constraints exclude the reset pins from
  hold), pads taken off clock taps that came out late on the extracted
  layout, stronger cells for drivers above 85% of their capacitance limit,
  and a routed round after its full reroute. The round exists because the
  reroute laid four register-bus nets in three times their earlier length
  (170 fF before it, 512 fF at sign-off) in the first run with spare cells
  (`runs/2026-12-24-spares.rst`). The top's setup slack fell from +0.456 ns
  in release 1.0 to +0.057 ns, on a path from the register bus (`reg_clk`)
  to a table port's read data through a chain of fanout buffers of size 1
  and 2. Its cause was not traced further, and no step of the ECO repairs
  setup after the full reroute.
* The ECO's tap trim measures against the tiles' mean arrival, since the
  session cannot see the registers inside the tiles; flat timing judges
  the result against the mean of all registers.
* The global router closes every layer over a block, whatever its abstract
  says. The tile is typed as a cover for each call of the global router
  (`flow/bf_top/route.tcl`), so that the top can route on Metal5 over it.
  The tile's abstract keeps 10 um Metal5 bands along its pin edges and
  leaves its east margin of 4.80 um open, where it has no shapes.
* The flow's antenna repair after global routing stalled in its incremental
  route in every attempt on this top. Diodes are placed before routing
  instead, and the ECO stage removes those that the repair left far from
  their gates. The tile's abstract carries no antenna values, so the tile
  inputs are judged only by `make antenna-strict` on the merged GDS.
* The ECO stage (`flow/bf_top/eco.tcl`) routes every signal wire again,
  because the detailed router cannot read back its own wires at macro pins
  (DRT-1010). Re-extracting the routed top in the same session dropped the
  router's minimum-area patches (6,859 errors at sign-off), so the stage
  does not report slack after its routing; sign-off does.
* The top's Metal5 now runs between the tile's Metal5 straps, and the top's
  DRC treats each tile as a black box. The GDS that sign-off reads holds the
  tiles' whole layout, but the layout that its deck checks keeps, inside
  each tile outline, only the tile's 25 Metal5 straps and short pieces of
  its Metal2 and Metal3 wiring at the pins, within 7.1 um of the edge. The
  spacing of the top's Metal5 to the straps, which are the tile's only
  Metal5, and of the top's wires to the tile's pins was therefore checked,
  and passed in the release run. The rest of the tile's metal, its vias,
  wells and devices were not in that layout, so sign-off evaluated no rule
  between them and the top's shapes. `make drc-flat` runs the kit's main
  deck on the merged GDS, and found no marker in or beside the tiles
  (`runs/2026-12-25-drc-flat.rst`). Density was checked at neither level,
  since the GDS holds no fill.
* The sample buffer SRAMs stand in pairs back to back (specification,
  section 10.1), one in N and one in FS, their outlines abutting. At the
  shared edge the two kit layouts bring their NWell within 0.01 um (rule
  NW.b, 0.62 um) and their Metal2 within 0.06 um (M2.b) of each other, in
  all four pairs. `make drc-flat` counts 16 NW.b and 84 M2.b markers (deep
  mode, once per cell variant), and fails (`runs/2026-12-25-drc-flat.rst`);
  two of the SRAMs 2 um apart give none. Sign-off's DRC of the top takes the
  kit's SRAMs as black boxes and leaves these markers uncounted, although
  its wells and back-end reports hold them (16 NW.b1, 2,092 M2.b in flat
  mode), so its `drc` passes; `signoff/pending` lists this with a reason
  that starts with 'tool:', and `make drc-flat` stands in. The fault is in
  the base layers of releases 1.0, 1.1 and 1.2, and a metal change cannot
  mend it. A base-layer respin must part each pair by at least 1.8 um (NW.b1
  for NWells on different nets), which strip P2 can give (70.64 um in use,
  60 um least) if nothing else moves.
* Mutant survivors of the top in the last function run (the bars were
  met), none visible at the ports under legal stimulus: the write pointer not advancing
  at a line start, since a line reads only its own samples and the 13-cycle
  gap rule keeps the overwritten period behind the previous line's reads;
  the table port's error flag toggling while idle, which the register bus
  samples only at reg_clk edges where it holds the right value; the table
  port's busy flag never set, which only repeats the same SRAM access until
  the answer. The saturation of the period count at 65,535 is the one
  branch not covered, since it needs a line of 65,536 periods.
* The table-port row of interface section 4.2 is checked by
  `make table-meet`, a monitor around the testbench, because the order is
  decided inside the table port. At the ports the sign-off bench sees only
  the SLVERR or OKAY answer and the sums.
* Every flop of the kit has a reset pin, so 1,860 tie cells (13,500 um2 per
  tile) hold the reset pins of the flops without reset. They are counted in
  the 58% start utilization.
* The top is estimated at 13,000 cells in the requirements and synthesizes to
  3,926.
* The flow's own reports of the top use the flow's constraints, in which
  the scan enable and test mode are free with a whole period of input
  delay, and so differ from sign-off's.
* The top's IR drop assumes feeds at the die edges only, since the chip's
  grid above the block is not known here.
* The top's views rest on the tile's abstract and timing models. The
  top's model has scalar clock and check arcs, so the chip's timing does
  not see how the insertion delay changes with the slew at the clock pin
  up to its limit of 0.15 ns.
* The spare flops are sinks that no path times, so the tree builder does
  not balance them: 5 of the tile's 20 arrive 0.17 to 0.19 ns before the
  mean of its registers at the slow corner. A further cluster of the feeders lies 14 um from a grid
  cluster. The spares' tie nets carry 16 and 10 inputs, above the kit's
  fanout of 8, which the timer does not check on constant pins.
* The ECO's routed round buffers a flop or tile output that the reroute
  left over a limit, and resizes other gates. A tile output whose net it
  cannot fix at the top would need a change in the tile.
