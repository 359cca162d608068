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

![bf_top of release 1.4 after routing](runs/bf_top-1.4.png)

The picture shows the routed `bf_top` of release 1.4 (2,500 x 1,250 um,
fill cells included): the eight sample buffers in pairs along the north,
the four tiles, the two delay tables in the south band, and the 20 spare
clusters as red squares, drawn by `scripts/layout_picture.py` from the
final database of the release run (`runs/2026-12-26-release-1.4.rst`). The
tiles are drawn by their outline. The 2.10 um between the buffers of each
pair is below the picture's resolution; `runs/bf_top-1.3-pair.png` shows
one pair's gap in release 1.3, whose macros stand at the same places.

**Release 1.4 is the design at commit `c32d8b0` and is signed off at both
levels** (`runs/2026-12-26-release-1.4.rst`). It recovers area and power
and repairs the register bus's window in a reset. After a fall of `rst_n`
alone, the bus of release 1.3 accepted an access at the third `reg_clk`
edge. It now accepts none after the second edge while either reset stays
low (interface, section 5), and the bench's `rst_clk` run and its AXI
monitor check that window. The change is in `rtl/bf_regs.sv`, at the top,
and the tile's RTL is that of release 1.3. Tie cells are shared (up to 8
constant pins a tie), antenna diodes go only on nets that the check of the
detailed routes names (at the top over half the kit's cumulative ratios),
the top's local clock trees use `sg13g2_buf_4` and `sg13g2_buf_8` in place
of `sg13g2_buf_16`, the repair margins follow a measured correlation of the
flow against sign-off (`runs/2026-12-25-correlation.rst`), and the tile's
outline shrinks to 579.36 x 612.36 um at 58% start utilization
(specification, sections 10.2 and 10.9). The top's ECO gives a clock
driver the next larger buffer where its registers' clock slew comes out
high. The outline, pins and pin order of the top are those of releases 1.2
and 1.3.

A clean clone of `c32d8b0` with an empty build folder ran `make signoff`
(`SIGNOFF_RECORD=1`, since the figures differ from release 1.3's), which
built both levels from the RTL, signed them off and ran every check of the
project's own. All 40 steps passed, and it exited with 0 in 108 minutes.
`bf_tile` gave `SIGNOFF PASS` with 29 checks and `bf_top` with 31, `frozen`
against release 1.2 among them. The figures were then committed
(`6d57879`, whose design files equal those of `c32d8b0`), and on the same
build `make handoff` ran again (its manifest names `6d57879`) and
`signoff run --release` gave `SIGNOFF PASS` at both levels (30 and 32
checks, `record` included). The goals on area, power and slack are met at both levels.
`make antenna-strict` passes with its worst gate at 218.86 against the
allowance of 220. The kit's extra rules on the merged top (`make
drc-extra`, run once on this release) give the same 6 markers of M2.c1
inside the sample buffer SRAMs as on release 1.3, which the deck's flat
mode does not give (`runs/2026-12-25-m2c1.rst`); `signoff/pending` lists
them, and they stay open (known weaknesses).

The following table gives the figures of the release run against release
1.3 and the goals of release 1.4.

| Figure | bf_tile 1.3 | bf_tile 1.4 | bf_top 1.3 | bf_top 1.4 | Goal of 1.4 |
|---|---|---|---|---|---|
| Sign-off | `SIGNOFF PASS` | `SIGNOFF PASS` (29 checks) | `SIGNOFF PASS` | `SIGNOFF PASS` (31 checks) | `SIGNOFF PASS` |
| Placed cells | 13,974 | 12,459 | 14,021 | 8,603 | |
| Cell area | 236,485 um2 | 224,625 um2 | 246,448 um2 | 196,859 um2 | tile 227,000, top 205,000 |
| Power | 9.24 mW | 8.62 mW | 77.00 mW | 66.31 mW (tiles included) | tile 9.24, top 68.0 |
| Clock tree power | 2.89 mW | 2.27 mW | 22.28 mW | 14.18 mW | |
| Ties (spares' apart), diodes | 1,856, 4 | 306, 3 | 3,071, 3,238 | 653, 525 | |
| Setup, slow corner | +0.318 ns | +0.038 ns | +0.565 ns | +0.400 ns | at least 0 |
| Hold, fast corner | +0.054 ns | +0.048 ns | +0.019 ns | +0.013 ns | at least 0 |
| Static IR drop | 0.071% | 0.064% | 0.53% | 0.42% | as in 1.3 |
| Outline | 579.36 x 646.38 um | 579.36 x 612.36 um | 2,500 x 1,250 um | 2,500 x 1,250 um (frozen) | tile 354,777 um2 |

**Release 1.3** respins every mask of both levels. It is built by the full
flow from the RTL, which now carries the symmetric saturation of release
1.2 (-32767 to 32767, specification section 5.3) as the design, and it
parts the two sample buffer SRAMs of each pair by 2.10 um, the kit's NW.b1
rounded up to the track pitch, so that the merged layout meets NW.b and
M2.b at their facing edges (specification section 10.1). The outline, pins
and pin order of both levels are those of release 1.2, and sign-off's
`frozen` check holds each level to release 1.2's final DEF (`start/`).
Each spare cluster has two ties of each polarity, so that no tie drives
more than the kit's fanout of 8, and the top's ECO stage repairs setup on
the extracted routed wires and buffers an SRAM input beside its pin when
the strongest driver leaves it over its slew limit (integration notes,
section 11).

**Release 1.3 is the design at commit `c411ff3` and is signed off at both
levels** (`runs/2026-12-25-release-1.3.rst`). A clean clone of `c411ff3`
with an empty build folder ran `make signoff`, which built both levels from
the RTL, signed them off and ran every check of the project's own: all 34
steps passed, and it exited with 0. `bf_tile` gave
`SIGNOFF PASS` with 29 checks and `bf_top` with 31, `frozen` against
release 1.2 among them, and `signoff run --release` then gave `SIGNOFF PASS`
at both levels (30 and 32 checks). The kit's main deck on the merged top
(`make drc-flat`) passes: no marker beyond the 8 that the kit's table
SRAM gives alone, where release 1.2 had 100 at the abutted pairs. The run recorded its figures (`SIGNOFF_RECORD=1`),
since they differ from release 1.2's by more than the record check allows,
and the commit after `c411ff3` carries them. The kit's extra rules on the
merged top (`make drc-extra`, run once on this release) give 6 markers of
M2.c1 inside a row decoder cell of the sample buffer SRAMs, which the
deck's flat mode does not give (`runs/2026-12-25-m2c1.rst`);
`signoff/pending` lists them, and they stay open (known weaknesses).

The following table gives the figures of the release run against release
1.2.

| Figure | bf_tile 1.2 | bf_tile 1.3 | bf_top 1.2 | bf_top 1.3 |
|---|---|---|---|---|
| Sign-off | `SIGNOFF PASS` | `SIGNOFF PASS` (frozen included) | `SIGNOFF PASS` | `SIGNOFF PASS` (frozen included) |
| Placed cells, spares among them | 13,823, 280 (30 used) | 13,974, 320 | 13,874, 280 | 14,021, 320 |
| Setup, slow corner | +0.342 ns | +0.318 ns | +0.057 ns | +0.565 ns |
| Hold, fast corner | +0.056 ns | +0.054 ns | +0.030 ns | +0.019 ns |
| Flat setup, flat hold | | | +0.057 ns, +0.027 ns | +0.351 ns, +0.019 ns |
| Power | 9.21 mW | 9.24 mW | 75.99 mW | 77.00 mW |
| Static IR drop | 0.085% | 0.071% | 0.55% | 0.53% |
| Markers of the kit's deck on the merged top | | | 100 (16 NW.b, 84 M2.b) | none (8 of the table SRAM's own layout, not counted) |
| Masks changed against release 1.2 | | every layer | | every layer |

**Release 1.2** (commit `714f310`, `runs/2026-12-25-release-1.2-signed.rst`)
made the symmetric saturation in the tile's metal and via layers alone, on
30 spare cells of release 1.1, in a patched copy of the repository, and is
signed off at both levels. Its merged top, like those of releases 1.0 and
1.1, breaks NW.b and M2.b where the sample buffer SRAMs abut (16 and 84
markers, `runs/2026-12-25-drc-flat.rst`), which sign-off's DRC does not
count. **Release 1.1** (commit `dfaf387`, `runs/2026-12-24-release-1.1.rst`)
added the spare cells, the ECO's routed round and the hand-off constraints
and chain lists to release 1.0 (commit `5ae38c3`,
`runs/2026-12-24-release-signed.rst`), and is signed off at both levels.
The earlier release run at `a19e14c` (`runs/2026-12-24-release.rst`) was
not signed off. `make signoff` at a release's commit, from a clean clone
with an empty build folder, rebuilds that release.

**RTL freeze.** The files in `rtl/` changed twice since commit `42eefc0`:
commit `9c2feab` makes the subarray's saturation symmetric, the
specification change of release 1.2, and commit `2116cc7` makes the
register bus read the synchronized `clk` reset as data, after the bench's
reset window trials failed on it (`runs/2026-12-26-reset-window-test.rst`).
An RTL change needs a reason from a report, a review or a failing test.
The outline is a die of 2,500 x 1,250 um (3,125,000 um2) with tiles of
579.36 x 612.36 um (354,777 um2) from release 1.4, held by the goals on
`die_area_um2` in the limits and in `signoff/bf_tile.toml`.

## Targets and results

The following table gives each target of the specification against the
figure of the release run of 1.4 (`runs/2026-12-26-release-1.4.rst`), with
the check that gave it. Top figures rest on the tile's timing views, and
the flat figures on both levels' extracted netlists.

| Target | Required | Measured | Check |
|---|---|---|---|
| Sign-off, both levels | `SIGNOFF PASS` | tile: `SIGNOFF PASS` (29 checks); top: `SIGNOFF PASS` (31 checks), `frozen` against release 1.2 included | `signoff run` |
| Core clock, slow corner with 5% OCV | 7.1428 ns, WNS >= 0 | tile +0.038 ns; top +0.400 ns; flat +0.045 ns | sign-off `slack`, `make flat-timing` |
| Hold, fast corner | >= 0 | tile +0.048 ns; top +0.013 ns; flat +0.014 ns in the functional and +0.013 ns in the shift mode | as above |
| Throughput | one sum every 2 cycles | 2.0 cycles per sum | sign-off bench, figure `bench_cycles_per_sum` |
| Latency, buffer read to output | at most 13 cycles | 8 cycles at most over 45,106 sums in 11 runs | `make latency` (matched in the model's order) |
| Sample valid to effect | at most 3 cycles | 3 (buffer write at edge 3) | specification 6.1, run `test=drops` |
| Random sample-valid drops | 200 drops, bit-exact, RTL and final netlist | pass at both levels on RTL and on the synthesized and final netlists | sign-off `bench` and `gatesim`, run `test=drops,seed=7` |
| Bus accesses in a reset | none after the second `reg_clk` edge that follows a fall of either reset | none, in 8 trials after an `rst_n` fall and in every run under the AXI monitor | sign-off bench, run `test=rst_clk` |
| Cells per tile | about 15,000 (limit 30,000) | 10,672 at synthesis, 12,459 placed (320 spares included) | tile sign-off |
| Cells at the top | about 13,000 (limit 26,000) | 3,941 at synthesis, 8,603 placed without fill (14 macros, the antenna diodes, the ties and 320 spares included) | top sign-off |
| Outline | 2:1, long edges north and south | 2,500 x 1,250 um | `make check-floorplan-top` |
| Tile start utilization | 58% | 58.15% at the floorplan, 65.2% final | floorplan check, tile sign-off |
| Channels between tiles | at most 40 um | 39.84 um | `make check-floorplan-top` |
| Distance between macros | at least 1.80 um (NW.b1) | 2.10 um, between the sample buffers of each pair | `make check-floorplan-top` |
| Clock insertion delay, flat | at most 5.1 ns | 3.573 ns (slow), 1.446 ns (fast) | `make flat-timing` |
| Clock skew, flat | at most 0.6 ns | 0.473 ns (slow), 0.166 ns (fast) | `make flat-timing` |
| Port registers against their clock's mean | within 0.15 ns | clk -0.075 to +0.135 ns (slow), -0.026 to +0.031 ns (fast); reg_clk -0.079 to +0.035 ns (slow), -0.035 to +0.014 ns (fast) | `make flat-timing` |
| reg_clk mean against clk mean | within 0.3 ns | +0.015 ns (slow), +0.018 ns (fast) | `make flat-timing` |
| Static IR drop | 1.5% per level, 3% in all | tile 0.064%, top 0.42% (VDD), 0.25% (VSS) (fed at the die edges only) | sign-off `ir` |
| Routing, DRC, LVS, antennas | clean | tile clean; top routing, DRC, LVS and antennas pass at sign-off; `make antenna-strict` passes with no gate over the allowance (worst 218.86 against 220); `make drc-flat` passes on the merged top; `make drc-extra` gives 6 M2.c1 markers inside the sample buffer SRAMs (open) | sign-off, `make antenna-strict`, `make drc-flat` |
| Power | none | tile 8.62 mW, top 66.31 mW (tiles included) | sign-off `power` |
| Spare cells | about 2% of each level's placed cells | 320 per level in 20 clusters: 2.6% of the tile's 12,459 and 3.7% of the top's 8,603 | `make check-floorplan`, `make check-floorplan-top` |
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
locked copies, and runs `signoff` on design, bench, coverage and mutants at
both levels. It carries `bf_tile` through global placement with the
floorplan check (spare cells included), runs the four-state reset
simulation of `bf_top` in Icarus, the latency check and the table-port
order check of interface section 4.2 (each also on a bad input, which must
fail), checks the start DEFs of release 1.2 against their sha256, and runs
`signoff --early` at both levels. The scan shift simulation needs the
final databases and their chain lists, so it runs in `make signoff` only.
Its CPU sets follow `nproc`.

`make signoff` (`scripts/signoff.sh`) unpacks and checks the start DEFs of
release 1.2 (`start/`, `make start-bf_tile start-bf_top`), builds both
levels from the committed files to GDS, the top's ECO stage included, and
runs `signoff run` on `signoff/bf_tile.toml` and `signoff/bf_top.toml`,
whose `[frozen]` tables hold each level's ports, pins, pin order and
outline to release 1.2. It then builds the hand-off views (`make handoff`,
with its timing check of the hand-off constraints) and runs the project's
own checks: flat timing of the top across its tiles with the clock figures
(`make flat-timing`), scan shift of both final netlists through every chain
against the hand-off's chain lists, the four-state simulation, the latency
bound and tag order (`make latency`, `make latency-tag-bad`), the
table-port order (`make table-meet`), the stricter antenna check of the
merged GDS (`make antenna-strict`), the kit's DRC deck on the merged GDS
with the tiles and SRAMs in place (`make drc-flat`) and the floorplan
targets of both levels (`make check-floorplan`, `make check-floorplan-top`,
with the least distance between macros and the pins of release 1.2), each
with its bad input. It exits with 0 only when both levels say
`SIGNOFF PASS` and every check passes.

Sign-off's DRC in `make signoff` runs the kit's main and extra rules at
both levels; `signoff run --release` leaves the extra rules out, as it does
for every release of over 10,000 cells. `make drc-extra` runs the extra
rules on the merged top GDS, outside `make signoff`, once on a release
candidate (over an hour).

Releases 1.1, 1.2, 1.3 and 1.4 are built by `make signoff` at their
commits, `dfaf387`, `714f310`, `c411ff3` and `c32d8b0`, from a clean clone
with an empty build folder. At `714f310` it rebuilds release 1.1 from the
RTL and then builds and signs off the metal change of release 1.2 in a
patched copy beside the clone. The patch and scripts of that change are
kept in `eco/release-1.2/` for reference, and nothing here reads them.

`make handoff` writes the GDS, LEF, Liberty at three corners (the top's
with pin limits and leakage), both netlists, sign-off's SPEF of each
corner, an SDC of each mode and corner that reads without the sign-off
tool, the scan chain and spare cell lists of both levels to
`build/handoff/LEVEL/` from the final databases, with a manifest that
names the commit. It then times each level from the hand-off files alone
with the project's and the hand-off constraints, and fails unless both
give the same worst slack (see the integration notes, `doc/integration.rst`,
section 8).

A release is run from a clean clone with an empty build folder and without
`SIGNOFF_RECORD`, so that nothing in the clone changes and the hand-off
manifest names a clean commit. Sign-off's `record` check then holds the
release run to the figures that `runs/signoff.csv` already holds.

`make check-ties-diodes-LEVEL` checks each final database for ties over 8
pins or farther than 60 um from a pin, and for diodes on nets that no
antenna check named (specification, section 10.9), with
`make check-ties-diodes-bad` for its four bad inputs.
`make power-groups-LEVEL` writes count, area and power by cell class from
the final database and sign-off's power table (`scripts/power_groups.py`),
with `make power-groups-bad`. `scripts/correlation.sh LEVEL BUILD OUT`
compares the flow's global route with sign-off on a build, which sets the
repair margins (`runs/2026-12-25-correlation.rst`). The goals of release
1.4 on area, power and slack stand as `[[goal]]` in
`signoff/bf_tile.toml` and `signoff/bf_top.toml`.

Flow stages run per block: `make synth-bf_tile`, `make place-bf_tile`,
`make views-bf_tile`, `make final-bf_top`, and so on (`make help`). The top
is built around the tile's views from the stage that `VIEWS_FROM` names
(`place` by default, `final` for a routed top). Outputs go to
`build/flow/BLOCK/`. `make cases` regenerates the test cases, and `make
power-sources` the sign-off feed points from the floorplans.

## Known weaknesses

The following are open or rest on a workaround, and are stated here so
that they are not mistaken for results.

* The final DEFs of release 1.2 in `start/` were written again at its
  commit `714f310` on 2026-12-25 (4 threads, from a rebuild of release 1.1
  whose final DEFs passed their sha256 check); the release run of 1.2 kept
  no copy or sha256 of its own. Only their pins, pin order, outline and
  ports are used, which the flow places by rule, not by the router.
* Two control mutants of the tile survive in releases 1.1 to 1.4: the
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
  and routed rounds after its full reroute. The reroute lengthens nets that
  the repair before it timed on shorter wires: in release 1.1 the top's
  setup slack fell from +0.456 ns to +0.057 ns on a path from the register
  bus to a table port's read data. From release 1.3 the first routed round
  repairs setup on the extracted routed wires to the flow's margin, and
  puts a buffer beside an SRAM input that the strongest driver leaves over
  its slew limit (`runs/2026-12-25-release-1.3-first.rst`).
* The ECO's tap trim measures against the tiles' mean arrival, since the
  session cannot see the registers inside the tiles; flat timing judges
  the result against the mean of all registers.
* The global router closes every layer over a block, whatever its abstract
  says. The tile is typed as a cover for each call of the global router
  (`flow/bf_top/route.tcl`), so that the top can route on Metal5 over it.
  The tile's abstract keeps 10 um Metal5 bands along its pin edges and
  leaves its east margin of 4.80 um open, where it has no shapes.
* The flow's antenna repair after global routing stalled in its incremental
  route in every attempt on this top. Up to release 1.3 diodes were placed
  before routing on every gate of a long net (3,238 at the top). From
  release 1.4 the antenna check of the detailed routes names the nets and
  the repair after detailed routing places the diodes (`flow/lib/antenna.tcl`).
  The flow's check sees neither the metal inside the macros nor the gate
  shapes that the kit's deck measures, so the top's check and repair hold
  every gate to half the kit's cumulative ratios (`ANTENNA_CAR_SHARE`). The
  repair's ratio margin would not do, since it applies to the partial
  ratios alone and the kit's metal rules are cumulative. That share rests
  on one layout, where the kit's deck read up to 1.86 times the flow's
  ratio; `make antenna-strict` judges every release. The repair stops
  (signal 11) when a diode below its highest number was removed before its
  first call in a session, because it then meets a taken name, so the ECO
  calls it once before it removes any diode. The tile's abstract gives its
  inputs' gate area but no diffusion and none of the tile's own wire on the
  pin's net, so `make antenna-strict` on the merged GDS judges the tile's
  side in full.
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
* The kit's extra rules on the merged top GDS of releases 1.3 and 1.4 (`make
  drc-extra`) give 6 markers of M2.c1 (Metal2 endcap enclosure of Via1,
  0.05 um), all inside `RM_IHPSG13_2P_ROWDEC6` of the sample buffer SRAMs.
  The deck's flat mode gives none of them, on clips of the merged top and
  on the kit's SRAM placed as in the top, while deep mode gives 0 to 6 for
  the same layout with its cell order, at a Via1 that the kit places twice,
  so they come from KLayout's deep mode (`runs/2026-12-25-m2c1.rst`).
  `make drc-extra` counts them until it confirms markers inside the kit's
  macros by a flat run on a clip. Release 1.4 gives the same 6.
  Sign-off's DRC, which runs the extra rules with the SRAMs as black
  boxes, passes.
* Up to release 1.2 the sample buffer SRAMs abutted in pairs, one in N and
  one in FS, and at the shared edge the two kit layouts brought their NWell
  within 0.01 um (NW.b) and their Metal2 within 0.06 um (M2.b) of each
  other. `make drc-flat` counted 16 NW.b and 84 M2.b markers on release 1.2
  (`runs/2026-12-25-drc-flat.rst`). Sign-off's DRC of the top takes the
  kit's SRAMs as black boxes and leaves such markers uncounted, although its
  wells and back-end reports hold them, so `make drc-flat` stands in for it
  on the merged layout. Release 1.3 parts each pair by 2.10 um, and
  `make drc-flat` passes on it (`runs/2026-12-25-release-1.3.rst`).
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
* Every flop of the kit has a reset pin, so the flops without reset hold
  theirs through tie cells, shared from release 1.4 (306 in the tile, up
  to 8 pins each). They are counted in the 58% start utilization.
* The top is estimated at 13,000 cells in the requirements and synthesizes to
  3,941.
* The 320 spare cells of each level are 2.6% of the tile's placed cells and
  3.7% of the top's in release 1.4, against about 2% asked. The top's
  shared ties, fewer diodes and smaller clock trees took its placed cells
  from 14,021 to 8,603, and the spare clusters were kept as placed in
  releases 1.2 and 1.3.
* The tile's setup slack is +0.038 ns at sign-off and the flat top's
  +0.045 ns. Both are met, with little in hand.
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
  cluster. Up to release 1.2 the spares' tie nets carried 16 and 10
  inputs, above the kit's fanout of 8, which the timer does not check on
  constant pins; from release 1.3 each cluster has two ties of each
  polarity, and the floorplan check fails on a tie over 8.
* The ECO's routed round buffers a flop or tile output that the reroute
  left over a limit, and resizes other gates. A tile output whose net it
  cannot fix at the top would need a change in the tile.
