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
through it. Each finding below gives the failing case, its severity, the fix
now in the specification, and the testbench run (``+test=NAME`` of
``tb/bf_tb.sv``) or flow run that covers it. The status column says whether
that cover has run and passed on the current design, with the run record
where one exists.

The first review produced the findings in the following table.

====  =============================================  ========  ==============================================  ===================================  ==========
Ref   Failing case                                   Severity  Fix                                             Cover                                Status
====  =============================================  ========  ==============================================  ===================================  ==========
R1    Tile frames lagging in steps leave the last    serious   Every stage after the buffer write lags by a    ``drops`` (ends with valid low and   see 2
      sums of a line inside the tiles when sample              fixed number of cycles (specification 6.1),     requires every sum of the last
      valid stays low after it                                 so a line drains within 21 cycles               period)
R2    Feed offsets differ from tile frames, and      serious   One offset D + 2t for everything tile t uses,   ``workload``, ``drops`` (every slot  see 2
      counter copies give no stagger, so slots                 with slot, pointer and history carried in the   and tag checked across period and
      near the period end read the next period's               feed word                                       line boundaries), one-sum-per-cycle
      pointer and sums collide                                                                                 assertion in every run
R3    A read lag shorter than the accumulator        serious   D counts every register from the table read     model comparison in every run,       see 2
      update uses last period's delays                         to the buffer read (D = 7)                      ``linestart`` (first period uses the
                                                                                                               start delays)
R4    A register clock period of 14.2857 ns is not   serious   The register clock period is derived as twice   timing reports of the ``func`` mode  see 2
      twice 7.1428 ns, and the timer pairs the                 the core period from one SDC variable           (7.1428 ns between the clocks, no
      wrong edges                                                                                              STA-1010)
R5    Sample valid through clock gates acts one      serious   The registered valid holds the frame at edge 2  ``drops`` (single-cycle drop with    see 2
      edge late and tiles hold a cycle apart from              and the tiles act on the step carried in the    garbage data, checked per lane)
      the top                                                  feed word
R6    A line start during a sample-valid drop is     serious   A pending flag holds the request until the      ``linestart`` (every offset within   see 2
      lost                                                     next valid sample                               a drop)
R7    Table accesses are answered while the clk      serious   No access is accepted while either domain is    ``rst_clk``, ``rst_reg`` (access in  see 2
      domain is in reset                                       in reset or not yet released                    the first cycle after each release)
R8    An asynchronous reset assertion clears bus     serious   Each reset asserts and releases on an edge of   ``rst_both`` (reset at every cycle   see 2
      flops between clk edges during a table write             its own clock                                   of a table write, table read back)
R9    An enable write and a table access meet on     serious   Accesses are decided at the table port in the   ``axi``, ``acq`` (each same-cycle    see 2
      the single-port table                                    clk domain, one at a time                       order)
R10   The first outline has no height for strips     serious   The outline is derived from the stack as well   floorplan derivation, global route   not run
      that SRAM pins face                                      as the width, with strips of at least 60 um     of ``bf_top``
R11   With ELEMENTS = 48 the 2:1 outline is too      serious   The outline is the larger of the width rule     floorplan derivation for both        see 2
      short for the SRAM stack                                 and the stack height                            values, floorplan check in CI
R12   A 0.6 ns skew window does not keep port        serious   Port registers get balanced branches within     clock script and sign-off clocks     not run
      registers near their mean arrival                        0.15 ns of their clock's mean                   check at both levels
R13   Table writes crowd the south channel           minor     A 32-bit word with strobes goes to a write      global route congestion map of       not run
                                                               stage beside each table                         ``bf_top``
====  =============================================  ========  ==============================================  ===================================  ==========

A second reading of the plan produced the cases in the following table.

====  =============================================  ========  ==============================================  ===================================  ==========
Ref   Failing case                                   Severity  Fix                                             Cover                                Status
====  =============================================  ========  ==============================================  ===================================  ==========
S1    The rotation direction is not stated, and the  serious   Forward rotation I' = I c - Q s,                ``carrier`` (coherent gain against   see 2
      conjugate rotation cancels echoes that a                 Q' = I s + Q c (specification 5.2)              the physics), model test of the
      quarter-period delay should add                                                                          coherent gain
S2    A new line restarts at slot 0 and can          serious   At least 13 cycles without a valid sample       ``linestart`` (minimum gap), gap     see 2
      overwrite samples that the old line has not              between lines (specification 3.2)               assertion on the bench's stimulus
      yet read
S3    Enabling acquisition or resetting clk in       serious   Only lines that start with acquisition enabled  ``acq``, ``rst_clk``                 see 2
      mid-line gives valid sums from stale                     are fed to the tiles (specification 3.3)
      accumulators
S4    A clk reset alone leaves an accepted bus       serious   The bus answers SLVERR when the clk domain is   ``rst_clk`` (reset during a table    see 2
      access without a response                                reset and discards late answers                 access)
S5    Slot 0 is open when line start and a valid     serious   A sample in the same port cycle as the line     ``linestart`` (line start one cycle  see 2
      sample arrive together                                   start is slot 0 (interface 2.1)                 before, with and after a sample)
====  =============================================  ========  ==============================================  ===================================  ==========

2. Status
=========

The status of each cover is given with the testbench results in the README.
