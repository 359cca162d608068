..
   ===========================================================================
   design_review.rst   Review findings and the tests that cover them
   ===========================================================================

=================================
Morondava-BF design review record
=================================

1. Findings
===========

The plan was reviewed against the requirements by working concrete cases
through it. Each finding gives the failing case, its severity, the fix now in
the specification, and the testbench run (``+test=NAME`` of ``tb/bf_tb.sv``)
or flow run that covers it. The status says whether that cover has run and
passed on the current design. "passed" refers to the testbench results given
in the README, and "see runs" to the records in ``runs/``.

The first review produced the findings in the following table.

.. list-table:: First review
   :header-rows: 1
   :widths: 6 30 8 28 28 8

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - R1
     - Tile frames that lag in steps leave the last sums of a line inside the tiles when sample valid stays low after it.
     - serious
     - Every stage after the buffer write lags by a fixed number of cycles (specification 6.1), so a line drains within 24 cycles.
     - ``drops``, which ends with valid low and requires every sum of the last period.
     - passed
   * - R2
     - Feed offsets differ from the tile frames, and counter copies give no stagger, so slots near the period end read the next period's pointer and sums collide.
     - serious
     - One offset D + 2t for everything that tile t uses, with slot, pointer and history carried in the feed word.
     - ``workload`` and ``drops`` (every slot and tag across period and line boundaries), and the one-sum-per-cycle assertion in every run.
     - passed
   * - R3
     - A read lag shorter than the accumulator update uses the previous period's delays.
     - serious
     - D counts every register from the table read to the buffer read (D = 7).
     - Model comparison in every run, and ``linestart`` (the first period uses the start delays).
     - passed
   * - R4
     - A register clock period of 14.2857 ns is not twice 7.1428 ns, and the timer pairs the wrong edges.
     - serious
     - The register clock period is derived as twice the core period from one SDC variable.
     - Timing reports of the ``func`` mode of ``bf_top`` (7.1428 ns between the clocks, no STA-1010).
     - passed, run record 2026-12-23-bf_top-clock-relation
   * - R5
     - Sample valid acts one edge late through clock gates, and the tiles hold a cycle apart from the top.
     - serious
     - The registered valid holds the frame at edge 2 and the tiles act on the step carried in the feed word.
     - ``drops`` (a single-cycle drop with garbage data, checked in every lane).
     - passed
   * - R6
     - A line start during a sample-valid drop is lost.
     - serious
     - A pending flag holds the request until the next valid sample.
     - ``linestart`` (every offset within a drop).
     - passed
   * - R7
     - Table accesses are answered while the clk domain is in reset.
     - serious
     - No AXI4-Lite access is accepted after the second ``reg_clk`` edge that follows a fall of either reset while it stays low, or before both synchronizers have released their domains.
     - ``rst_clk`` and ``rst_reg`` (an access in the first cycle after each release).
     - passed
   * - R8
     - An asynchronous reset assertion clears bus flip-flops between clk edges during a table write.
     - serious
     - Each reset asserts and releases on an edge of its own clock.
     - ``rst_both`` (a reset at every cycle of a table write, table read back).
     - passed
   * - R9
     - An enable write and a table access meet on the single-port table.
     - serious
     - Accesses are decided at the table port in the clk domain, one at a time.
     - ``axi`` and ``acq`` (each same-cycle order).
     - passed
   * - R10
     - The first outline has no height for the strips that SRAM pins face.
     - serious
     - The outline is derived from the stack as well as the width, with strips of at least 60 um.
     - Floorplan derivation (specification section 10) and global route of ``bf_top`` without overflow.
     - passed: global route of ``bf_top`` without overflow, see runs (2026-12-24-bf_top-closure)
   * - R11
     - With ELEMENTS = 48 the 2:1 outline is too short for the SRAM stack.
     - serious
     - The outline is the larger of the width rule and the stack height.
     - Floorplan derivation for both values, and the floorplan check in CI.
     - passed, specification 10.2 and the floorplan check in CI
   * - R12
     - A 0.6 ns skew window does not keep port registers near their mean arrival.
     - serious
     - Port registers get balanced branches within 0.15 ns of their clock's mean.
     - Clock script and the sign-off clocks check at both levels.
     - passed: the sign-off clocks check passes at both levels, and flat the port registers sit within 0.114 ns of the mean (``make flat-timing``), see runs (2026-12-24-bf_top-closure)
   * - R13
     - Table writes crowd the south channel.
     - minor
     - A 32-bit word with strobes goes to a write stage beside each table.
     - Global route congestion map of ``bf_top``.
     - passed: global route without overflow and detailed routing without markers, see runs (2026-12-24-bf_top-closure)

A second reading of the plan produced the cases in the following table.

.. list-table:: Second reading
   :header-rows: 1
   :widths: 6 30 8 28 28 8

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - S1
     - The rotation direction is not stated, and the conjugate rotation cancels echoes that a quarter-period delay should add.
     - serious
     - Forward rotation, I' = I c - Q s and Q' = I s + Q c (specification 5.2).
     - ``carrier`` (coherent gain against the physics) and the model's coherent-gain test.
     - passed
   * - S2
     - A new line restarts at slot 0 and can overwrite samples that the old line has not yet read.
     - serious
     - At least 13 cycles without a valid sample between lines (specification 3.2).
     - ``linestart`` (minimum gap) and the gap assertion on the testbench's stimulus.
     - passed
   * - S3
     - Enabling acquisition or resetting the clk domain in mid-line gives valid sums from stale accumulators.
     - serious
     - Only lines that start with acquisition enabled are fed to the tiles (specification 3.3).
     - ``acq`` and ``rst_clk``.
     - passed
   * - S4
     - A clk reset alone leaves an accepted bus access without a response.
     - serious
     - The bus answers SLVERR when the clk domain is reset and discards late answers.
     - ``rst_clk`` (a reset during a table access).
     - passed
   * - S5
     - Slot 0 is open when a line start and a valid sample arrive together.
     - serious
     - A sample in the same port cycle as the line start is slot 0 (interface 2.1).
     - ``linestart`` (line start one cycle before, with and after a sample).
     - passed

The floorplan and routing change of the closure runs (abstract open on
Metal5 over the tiles, tiles typed as covers in global routing, 10 um
keep-outs in front of every SRAM, diodes before routing, the ECO stage and
the views extracted with max and min RC) was read against the
specification by a reviewer who had no part in it. The findings are given
in the following table. The reviewer found no fault in the clock balance at
both corners, the paths across the tile boundary, the tile's pins, its
layers and the power grid.

.. list-table:: Review of the closure change
   :header-rows: 1
   :widths: 6 30 8 28 28 8

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - C1
     - The repair after global routing counts the diodes placed before routing as fanout: 96 fanout violations, 13 buffers driving diodes alone, and a buffer left driving two diodes 710 um away (343 fF).
     - serious
     - The ECO stage removes diodes more than 50 um from every gate of their net and buffers that drive diodes alone, and repairs the nets again with sign-off's parasitics.
     - Top sign-off run, electrical check.
     - passed: the top's electrical check passes in the release run at 5ae38c3; in the run before it one register-bus pin was over the capacitance limit (335.2 fF), closed by the ECO's rule for drivers above 85% of their limit, see runs (2026-12-24-bf_top-eco, 2026-12-24-release-signed)
   * - C2
     - The ECO stage had not run when the change was read.
     - serious
     - The stage runs in ``make final-bf_top`` and in ``make signoff``.
     - Release run, top sign-off.
     - passed: the stage runs in the release run, see runs (2026-12-24-release)
   * - C3
     - Diodes at tile inputs, the only protection of gates that the top cannot see, could be removed by the 50 um rule (12 lie 30 to 43 um from their pin).
     - minor
     - Nets that reach a tile input keep every diode.
     - ``make antenna-strict`` on the merged GDS.
     - passed: no gate over the allowance on the released GDS, see runs (2026-12-24-release)
   * - C4
     - The tile's abstract leaves its east margin of 4.80 um open, where the top routes north to south, while the specification said the abstract closes the whole tile.
     - minor
     - The specification now states the open margin, which holds no shapes of the tile.
     - Top DRC and LVS on the merged GDS. The DRC deck sees the tile as a black box (C5), and the open margin holds no shapes of the tile.
     - passed in the first clean route's sign-off run
   * - C5
     - Top Metal5 now runs between the tile's Metal5 straps, and the top's DRC treats the tile as a black box, of which its deck sees only the Metal5 straps and the Metal2 and Metal3 at the pins.
     - minor
     - None in the flow. The abstract's strap rectangles equal the 25 Metal5 polygons of the tile's GDS, so the router keeps its spacing to the real straps.
     - Router check against the abstract, and the top's sign-off DRC of the release run at 5ae38c3, which checked the top's shapes against the 25 straps of each tile and passed. ``make drc-flat``, the kit's main deck on the merged GDS of release 1.2 with the tiles' whole layout, found no marker in or beside the tile outlines (Flattened DRC of the merged top, 2026-12-25). Density was not checked.
     - passed in that run
   * - C6
     - Figures in comments and text were off: the wire length at which the ratio of 200 is reached, and the rows that the table ties reach.
     - minor
     - Text corrected.
     - none
     - done

The spare cells and the hand-off changes of release 1.1 were read against
the specification and the integration notes by a reviewer who had no part
in them, before the first full run of that release. The findings are given
in the following table. The reviewer found no fault in the spare and chain
counts of the floorplan check, the tie nets through the repair steps, the
ECO's capacitance rule, the copy of sign-off's parasitics, the scan port
buffers and the order of the chains through the tiles, and matched the
reference pins of the tile's hand-off SDCs against sign-off's at both
corners.

.. list-table:: Review of release 1.1
   :header-rows: 1
   :widths: 6 30 8 28 28 8

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - S1
     - The spare rules passed almost any content: a tile with one cluster, or one spare flop with its clock on a tie, gave PASS in the floorplan check and a list in the hand-off.
     - serious
     - The floorplan check now holds each level to 20 clusters, each with the mix of specification 10.8, every spare input on a tie of its own cluster, the right ``dont_touch`` and every spare flop clocked from ``clk`` or ``reg_clk``. The spare list fails on a spare flop without a clock port.
     - ``make check-floorplan``, ``make check-floorplan-top``, ``make check-floorplan-spares-bad``, ``make spare-list-bad``
     - passed in the release run at dfaf387, see runs (2026-12-24-release-1.1)
   * - S2
     - Four new checks had no bad input of their own: the pin-limit rules of the top's model, the chain list's rule on scan flops outside every chain, and the hand-off SDC's lookup of its reference pins.
     - minor
     - The pin-limit and chain-list rules were each run once on a bad input by hand, and the run record gives the messages. The reference-pin lookup is an internal assertion and has none.
     - Run record of release 1.1.
     - done: the messages are in runs (2026-12-24-release-1.1)
   * - S3
     - The typical-corner SDCs were handed off but never timed back.
     - minor
     - The hand-off timing step also times the typical corner in both modes.
     - ``make handoff``
     - passed in the release run at dfaf387: both SDCs equal sign-off at every mode and corner
   * - S4
     - The top's grid pitch was stated as 311.3 x 310.6 um, from the configured core. The rows end at 1,243.62 um, which gives 310.0 um.
     - minor
     - Specification 10.8 and integration 7.2 corrected.
     - none
     - done
   * - S5
     - The further clusters follow every cell of the named group, not only its registers, and one of the feeders' clusters lands 14 um from a grid cluster, where it adds no density.
     - minor
     - None in the flow, which was already running. Specification 10.8 states both.
     - none
     - done
   * - S6
     - Not every spare flop gets the tree's arrival: some hang on inner buffers of the tile's tree and arrive early at the slow corner.
     - minor
     - Specification 10.8 gives the spread (5 of 20 arrive 0.17 to 0.19 ns before the register mean). The tree builder does not balance sinks that no path times.
     - none
     - done

The change of release 1.2 (the symmetric saturation of specification 5.3,
made in the tile's metal on the spare cells of release 1.1) was read
against the specification, the interface, the integration notes and the
requirements by a reviewer who had no part in it, after the first trial
routes of the patch and before the run of its copy that is recorded. The
reviewer simulated the patch against the old and the new RTL function
over all 2^22 subarray sums and all 65,536 words with no mismatch, proved
the patch on the old function equal to the new function with Yosys, and
checked the cell functions against the kit's Liberty and the count of
rerouted nets. The findings are given in the following table. The patched
copy, the patch and the metal change's checks that its rows name left the
repository with release 1.3, which carries the function in the RTL; they
remain at the commits of release 1.2.

.. list-table:: Review of release 1.2
   :header-rows: 1
   :widths: 6 30 8 28 28 8

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - E1
     - The RTL, model, cases and testbench were edited in place, so the repository could no longer rebuild release 1.1, against the requirements' rule for a change asked for as an ECO.
     - serious
     - The RTL and tests here are those of release 1.1. The change is ``eco/saturation.patch``, which ``make eco-src`` applies to a copy of the repository, where the change is built, checked and signed off.
     - ``make eco-src``, the change's steps of ``make ci`` and ``make signoff``
     - done
   * - E2
     - The released DEFs of both levels were committed, and the requirements keep routed databases out of the repository.
     - serious
     - No database is committed. The flow rebuilds the 1.1 layouts, and the change starts from them after a check of each final DEF against the sha256 of the 1.1 release run (``eco/start.sha256``).
     - ``make start-check-bad``; the start check of every run of the change
     - done
   * - E3
     - ``[frozen]`` and the change's targets were added to the levels' own sign-off configurations, which would fail the frozen check on a rebuild of release 1.1.
     - serious
     - ``signoff/bf_tile_eco.toml`` and ``signoff/bf_top_eco.toml`` include the levels' configurations and add ``[frozen]`` and the goals on ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized`` and ``nets_rerouted``.
     - sign-off of the change at both levels
     - done
   * - E4
     - Nothing showed that the start DEF of the tile is the tile that release 1.1 handed off. The hand-off of 1.1 recorded no sha256 of the tile's database or GDS, and the mask comparison's 1.1 GDS is streamed by the same flow.
     - serious
     - The start DEFs are those of a rebuild at dfaf387 whose top database equals that of the 1.1 release run bit for bit. The tile's sha256 of that rebuild is now recorded. The tile's equality with the handed-off GDS is not proven, since the 1.1 hand-off kept no hash of it.
     - ``eco/start.sha256``
     - open, stated in the integration notes
   * - E5
     - Interface section 2.2 gave only "16-bit two's complement" for the output words.
     - serious
     - Interface 2.2 gives the range -32767 to 32767 and says that 0x8000 is never presented.
     - sign-off bench of the change (no word 0x8000 in any case)
     - done
   * - E6
     - The integration notes described release 1.1 only.
     - minor
     - Integration section 10 gives the function, the build, the patch, the masks, the views, the test effects and what the chip must redo.
     - none
     - done
   * - E7
     - The figures of integration sections 3, 4, 6.1, 8 and 9 name the 1.1 run.
     - minor
     - Section 10 gives the figures of the change's run. The earlier sections keep the 1.1 figures, and section 10 says which checks were repeated on the change.
     - run record of the change
     - done
   * - E8
     - The spare-cell text said that every input is tied and every output open, which is no longer true of 30 tile spares.
     - minor
     - Specification 10.8 and integration 7.2 and 10.3 name the used spares, and the hand-off's spare lists mark them and count the free ones by kind.
     - ``make spare-list-bad``, the hand-off of the change
     - done
   * - E9
     - The plan said that Metal2 and Metal3 change. Via1 cuts add Metal1 enclosures at the pins, and four rerouted nets ran on Metal4 in release 1.1, so Metal1, Metal4 and Via3 change as well. The mask list did not exist.
     - minor
     - ``flow/bf_tile/eco.layers`` lists Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4, which the layer XOR found changed, and the documents say why.
     - ``make mask-compare``, ``make mask-compare-bad``
     - done
   * - E10
     - The patched endpoints had no slack before and after, and the ECO stage runs no timing before sign-off.
     - minor
     - The run record gives sign-off's setup and hold of the output register's D pins before and after. Sign-off times the whole tile, so the stage has no timing of its own.
     - sign-off ``slack``
     - done
   * - E11
     - Capture into bits 0 and 16 now passes the patch, so test patterns of release 1.1 are wrong where the word is 0x8000, and the tied inputs of used spares add untestable faults.
     - minor
     - Integration 10.6 states both.
     - none
     - done
   * - E12
     - The splice's and the router's checks had no bad input.
     - minor
     - ``make eco-splice-bad`` cuts the wiring of one rerouted net and ``make eco-route-bad`` stops the router after its first pass. The patch's guards against a missing spare or a spare that already drives a net are assertions without a bad input.
     - ``make eco-splice-bad``, ``make eco-route-bad``
     - done
   * - E13
     - Rerouted nets reach gate inputs, the change cannot add diodes, and the stage checks no antennas.
     - minor
     - Sign-off's antenna check of the patched tile and ``make antenna-strict`` on the merged top run on the change.
     - sign-off ``antenna``, ``make antenna-strict``
     - done
   * - E14
     - Nothing compared the tile's views of release 1.2 with those of 1.1.
     - minor
     - The run record compares them: the LEF holds the same pins and obstructions in another order, and the Liberty differs in 156 arc values of the ports whose wires run beside rerouted nets. The top's sign-off and flat timing use the new views, so no equality check was added.
     - run record of the change
     - done
   * - E15
     - The test-mode reset pulses of the testbench and the new hand-off rules are not part of the change of function.
     - minor
     - Both stay in this repository as test and hand-off improvements of release 1.1, and the README lists them apart from the change.
     - ``make ci``
     - done
   * - E16
     - The saturate case holds no sum that rounds to exactly -32767 or, unsaturated, to 32767.
     - minor
     - None. The case's quarter-period phases make every sum a multiple of 511 sample units, for which neither value is reachable (1,025 gives 32,736 and 1,026 gives 32,768). The patch's logic is proved by sign-off's ``equiv`` against the new synthesis.
     - sign-off ``equiv``
     - done
   * - E17
     - The specification's reason for the range was partly wrong: products I x Q and I^2 fit 32 bits even at -32768.
     - minor
     - Specification 5.3 names a 16-bit negation or conjugation and I^2 + Q^2 in a signed 32-bit word.
     - none
     - done
   * - E18
     - The top's DRC treats the tiles as black boxes, and the patch's wiring lies near the tile's south pins.
     - note
     - None. The tile's own DRC covers the patch.
     - tile sign-off ``drc``, and ``make drc-flat`` on the merged GDS of release 1.2, which found no marker in or beside the tiles (Flattened DRC of the merged top, 2026-12-25)
     - passed in that run
   * - E19
     - The rounding adder wraps for sums of 2,097,144 and more, which the 16 elements cannot reach (at most 1,478,656).
     - note
     - None needed.
     - none
     - done
   * - E20
     - The records, the README and the runs table needed the change, and the new nets use short names (``eco_q_z1``).
     - note
     - The README and runs/ give the change. The net names keep the patch's symbols (z, y, o, d0), which ``flow/bf_tile/patch.tcl`` defines.
     - none
     - done

The kit's main deck was then run on the merged GDS of release 1.2, with the
tiles' and the SRAMs' whole layouts in place, which sign-off's DRC of the
top takes as black boxes, and its extra rules on that of release 1.3. The
findings are given in the following table.

.. list-table:: Flattened DRC of the merged top
   :header-rows: 1
   :widths: 6 30 8 28 28 8

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - F1
     - The sample buffer SRAMs abut in pairs, one in N and one in FS. At the shared edge the kit's layouts bring their NWell within 0.01 um (NW.b, 0.62 um) and their Metal2 within 0.06 um (M2.b), in all four pairs of releases 1.0 to 1.2. Sign-off's DRC of the top leaves these markers uncounted, since it takes the kit's SRAMs as black boxes.
     - serious
     - None in releases 1.0 to 1.2, whose base layers are fixed. A base-layer respin parts each pair by at least 1.8 um (NW.b1), from strip P2 (specification, section 10.1). The pending list holds a row for sign-off's ``drc`` with a reason that starts with 'tool:'.
     - ``make drc-flat`` on the merged top, and ``make drc-flat-bad``, in which two SRAMs abutted as in the top fail and the same two 2 um apart pass
     - passed on release 1.3, whose pairs stand 2.10 um apart (G6): no counted marker, 8 of the table SRAM's own layout; releases 1.0 to 1.2 keep 16 NW.b and 84 M2.b markers
   * - F2
     - The kit's extra rules on the merged top GDS of release 1.3 give 6 markers of M2.c1 (Metal2 endcap enclosure of Via1, 0.05 um) inside ``RM_IHPSG13_2P_ROWDEC6`` of the sample buffer SRAMs, which the SRAM alone gives in neither orientation and near which the top has no Metal2 or Via1 of its own.
     - moderate
     - Cause found after release 1.3 (``runs/2026-12-25-m2c1.rst``): the deck's flat mode gives none of them on clips of the merged top and on the kit's SRAM placed as in the top, and deep mode gives 0 to 6 for the same layout with its cell order, at a Via1 that the kit places twice. They come from KLayout's deep mode. ``make drc-extra`` still counts them, so they stay in ``signoff/pending``.
     - ``make drc-extra`` on the merged top, flat runs on clips
     - open: 6 markers, not a layout error

Release 1.3 respins every mask. Before the first layout run of its top, the
floorplan change and the fold of release 1.2's function into the RTL, model,
cases and testbench were read against the specification, the interface and
the integration notes, with the kit's rule values and the SRAM layout near
the shared edge. The findings are given in the following table.

.. list-table:: Review of release 1.3
   :header-rows: 1
   :widths: 6 30 8 28 28 8

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - G1
     - The start DEFs of both levels were to be committed whole, with their routed nets, which the requirements keep out of the repository (as in E2).
     - serious
     - ``start/`` holds only the header, outline, rows, cells and pins of each 1.2 DEF (``scripts/start_extract.py``), which is what ``[frozen]`` reads for ports, pins, pin order and outline. The sha256 of the whole DEF is kept beside it for reference.
     - ``make start-check-bad``; ``frozen`` of both sign-off runs
     - passed: ``frozen`` 4 of 4 at both levels in the release run of 1.3
   * - G2
     - The abutted-pair fault of the floorplan check sorted the buffers by y first and took the lower buffers of two pairs, so its target could never pass.
     - serious
     - The buffers are sorted by x first.
     - ``make check-floorplan-top-spacing-bad``
     - passed in the release run of 1.3
   * - G3
     - ``make handoff`` still pointed the tile's spare list at the metal change's list of used spares, which no 1.3 build writes.
     - serious
     - The hand-off lists every spare as free unless a list of used spares is given.
     - ``make handoff``
     - passed in the release run of 1.3
   * - G4
     - The scripts said that the pins' source also kept the flow from placing them again after global placement. The installed flow runs that step anyway.
     - moderate
     - The pins are FIRM, which that step leaves in place (it found no pin to place in the first run), and the comments say so. The floorplan check holds every signal pin of the top to the start DEF.
     - ``make check-floorplan-top``, ``make check-floorplan-top-pins-bad``
     - passed in the release run of 1.3
   * - G5
     - The top's supply pins follow the grid, and could move with the tiles and buffers, 2.10 um south, which ``[frozen]`` would report.
     - moderate
     - None needed if they stay. On the placed top of the first run, the 204 TopMetal1 supply pin shapes equal those of the start DEF.
     - ``frozen`` of the top's sign-off
     - passed: ``frozen`` at the top in the release run of 1.3
   * - G6
     - The gap was derived as NW.b1 less 0.01 um, but some NWells of the SRAM layout reach the shared edge, so the least gap is 1.80 um.
     - moderate
     - NW.b1 (1.80 um) rounded up to the 0.42 um track pitch, which still gives 2.10 um. It also clears the wide-metal spacing (0.60 um) and M2.b (0.21 um).
     - ``make drc-flat``
     - passed: ``make drc-flat`` in the release run of 1.3, no counted marker
   * - G7
     - The top's floorplan no longer places pins by the ranges of specification 10.4, and no check held them to those ranges.
     - moderate
     - The pins of release 1.2 lie in those ranges at the 1.3 positions (west test pins at 216.18 to 840.12 um along the tile row of 207.48 to 853.86 um, register bus up to 190.80 um). The floorplan check holds every pin to the start DEF.
     - ``make check-floorplan-top``
     - passed in the release run of 1.3
   * - G8
     - The README, the integration notes, this record and the pending list still described the patched copy, 280 spares and the abutted pairs as current.
     - moderate
     - Rewritten for release 1.3, with release 1.2 kept as history.
     - none
     - done
   * - G9
     - The interface said that only release 1.1 presents -32768.
     - minor
     - Releases 1.0 and 1.1.
     - none
     - done
   * - G10
     - The tile's settings still give the stack beside the tile as 592.72 um, now 594.82 um.
     - minor
     - Left, because the comment lies in the part of the settings whose text the tile's stage hashes read, and the specification gives the new stack.
     - none
     - open
   * - G11
     - The 2.10 um gaps are open to routing, where sign-off's DRC sees the SRAMs only as black boxes.
     - minor
     - No blockage. Sign-off's DRC checks spacing to the SRAMs' metal, and ``make drc-flat`` checks every layer of the merged layout.
     - ``make drc-flat``
     - passed: ``make drc-flat`` in the release run of 1.3, no counted marker
   * - G12
     - The hand-off spare list named only the polarity of each tie, and each polarity now has two ties.
     - minor
     - Each tied input also gives its tie's net.
     - ``make handoff``
     - passed in the release run of 1.3
   * - G13
     - The saturation fold: ``scaled()`` against specification 5.3 over about 3 million sums, every sum within 5,000 of the 16-bit rails included; the model tests; the generator against the committed cases; no 0x8000 word in the saturate case, both rails of I and Q reached.
     - note
     - None needed.
     - ``make ci`` (model tests, cases), sign-off ``bench``
     - passed
   * - G14
     - The top's ECO stage (setup repair in the routed round) and the extra-rule DRC targets changed in the same release and were not part of this reading.
     - note
     - Judged by their runs.
     - the release run
     - passed: both levels ``SIGNOFF PASS`` in the release run of 1.3

Release 1.4 shares the tie cells, places antenna diodes only where the
check of the routed layout asks for them, shrinks the tile's outline,
gives the top's local clock trees a buffer list and takes the repair
margins from a correlation with sign-off. These changes were read against
the specification, the interface and the integration notes before the
top's first layout of the release, while the tile's first layout ran. The
reading gave the findings in the following table.

.. list-table:: Review of release 1.4
   :header-rows: 1
   :widths: 6 30 8 28 28 8

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - H1
     - Legalization after the tree moved shared ties up to 42 um from their pins in the tile's first layout (7 pins over 50 um at the clock-tree stage).
     - serious
     - After the placement repair each shared tie goes back to the median of its pins and is made FIRM (``settle_ties``).
     - ``make check-ties-diodes-LEVEL``
     - passed: farthest pin of a shared tie 48.7 um (tile) and 44.4 um (top), limit 60 um
   * - H2
     - The floorplan check counted every floorplan tie and would read 61.4% on the new core.
     - serious
     - The tie step writes the area it removes (``ties.txt``), and the check counts the ties as shared, against 58% +/- 0.5%.
     - ``make check-floorplan``
     - passed: 58.15% in the tile's run of 2026-12-25
   * - H3
     - The tile's goal on ``die_area_um2`` (354,776) was 0.9 um2 below the outline of 579.36 x 612.36 um.
     - serious
     - The goal is 354,777 um2.
     - tile sign-off ``goals``
     - passed: the tile's goals in its sign-off runs
   * - H4
     - The tile's power goal of 9.24 mW equals release 1.3's figure and asks for no saving.
     - note
     - Kept as the job states it. The saving is given in the run record.
     - tile sign-off ``goals``
     - open
   * - H5
     - Nets still over the antenna ratio after the last repair round passed without a failure.
     - serious
     - They are written to the record as ``left``, and the diode check fails on them after the level's last repair.
     - ``make check-ties-diodes-LEVEL``
     - fixed. The top's route step left nets as ``left`` in the first layouts and in the release run of 1.4, and the ECO repaired them
   * - H6
     - The diode check compared only the recorded net, not the diode's net in the final database.
     - serious
     - A diode whose present net no check named fails, and a fourth bad input moves a diode to another net.
     - ``make check-ties-diodes-bad``
     - fixed: the first top had 9 such diodes. The ECO removes them before its routing and at its end, and the check passed in the release run of 1.4
   * - H7
     - The tile's abstract gave outputs a diffusion area on the pin layer, while the tile may join its driver only on a higher layer, and gives no metal area of the tile's own wires.
     - serious
     - Outputs and inputs get no diffusion area, so the top counts the gates that a tile output drives as unprotected. Inputs keep the gate area. The tile's own wire on an input net is not counted at the top.
     - ``make antenna-strict`` on the merged top
     - passed in the release run of 1.4 (worst gate 218.86 against 220), with the top's check at half the kit's cumulative ratios for the tile's own wire and the SRAMs' metal (the first layout with the bus repair found a gate behind a tile input at 224)
   * - H8
     - The antenna repair after detailed routing runs the global router with the tiles as blocks, and about 126 nets reach it at the top instead of 19.
     - minor
     - None. The repair's diodes stand beside their gates, which the tiles do not cover. The run time is recorded.
     - the top's layout
     - passed: three rounds in the top's route step of 10 min
   * - H9
     - One tie could be kept by two groups if it drove pins of both.
     - minor
     - A group keeps a tie that no other group kept, and the step stops if it finds none.
     - the tie step
     - fixed
   * - H10
     - The delay tables' ties moved from the second row under the tiles to 12 um past the tables' keep-out, in front of the table mouths.
     - minor
     - Specification 10.5 states the new place. About 50 ties are left there, against 1,420 single ties before.
     - the top's global route
     - passed: no overflow at the top's global route
   * - H11
     - A tie of an R0 SRAM was put 12 um below the pin edge by its lower left corner, so that the cell reached into the keep-out, and other orientations were taken as R0.
     - minor
     - The cell height is taken off for R0, and any orientation other than R0 or MX stops the step.
     - the tie step
     - fixed
   * - H12
     - The tie step's cleanup went on over the pins of an instance it had destroyed.
     - minor
     - It leaves the instance's loop after the destroy.
     - the tie step
     - fixed
   * - H13
     - The hook after detailed routing copies the router's arguments, so settings such as ``DETAILED_ROUTE_ARGS`` would be lost.
     - note
     - None of them is set. Stated here.
     - none
     - open
   * - H14
     - The stage hashes: ``antenna.tcl`` is hashed with the route and final stages, ``ties.tcl`` with the floorplan, and the comment on the stand-alone scripts was stale.
     - note
     - Comment mended.
     - none
     - fixed
   * - H15
     - The tie step on release 1.3's placed top gave 3,069 pins on 647 ties, 2 port ties kept, farthest pin 41.7 um, no tie over 8.
     - note
     - None needed.
     - the tie step
     - passed
   * - H16
     - The documents gave the old strips, tile position, west pins, tie places and antenna diodes, and the top's frozen reason named release 1.3.
     - minor
     - Specification 10.1 to 10.5, 10.7 and the new 10.9, the integration notes and the frozen reason are updated.
     - none
     - fixed
   * - H17
     - Found in the first layouts, not by the reading: the ECO's slew, capacitance and fanout repair moved 11 diodes onto new nets, and the antenna repair stopped with signal 11 on a database that had lost diodes in the same session.
     - serious
     - The repair names its diodes ``ANTENNA_n`` from the first free n at its first call in a session, and stops when a later name is taken, which follows once a diode below the highest number is removed. The ECO calls it once with no iteration before it removes any diode, removes moved diodes with their nets' wires, and lets the repair place what the routed check then asks for.
     - ``make check-ties-diodes-bf_top``, sign-off ``antenna``, ``make antenna-strict``
     - see runs

Release 1.3's register bus was found after its sign-off to accept an
access at the third ``reg_clk`` edge after a fall of ``rst_n``. The finding
is given in the following table.

.. list-table:: Finding after release 1.3
   :header-rows: 1
   :widths: 6 30 8 28 28 8

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - K1
     - ``rst_n`` falls alone, and a read or write is raised just after the next ``reg_clk`` edge. The bus decided from a ``reg_clk`` register of the synchronized ``clk`` reset, raised the ready at the second edge and accepted at the third, outside the window of ports and registers, section 5.
     - serious
     - The bus reads the synchronized ``clk`` reset as data when it raises a ready, starts a table handshake or ends a table access with SLVERR.
     - ``rst_clk`` (eight trials, both alignments of the fall with ``reg_clk``, register and table, read and write) and the bench's AXI monitor, which requires the readies to be 0 from the third ``reg_clk`` edge after a fall of either reset.
     - passed
