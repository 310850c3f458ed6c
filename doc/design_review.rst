Design review
=============

The plan was reviewed against the requirements, before any design work, by
reviewers who had no part in it and were given only the requirements and
the plan. They worked concrete cases through it step by step (area and pin
counts against the floorplan, timing budgets across boundaries and
corners, clocks, power and the design's own hazards), recomputed its
budgets, and reported only the faults that they could show with a failing
case. The plan was corrected for every finding below. The last column names
the testbench run, or the flow run, that covers the finding.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 28 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - An eight-row slice in wavefront order with a two-CTU lag kept the one
       order rule then stated. Row 4's first beat came while encoder 0 still
       owned row 0, whose remaining CTUs lay behind it in the stream. FIFO 0
       filled with row 4, the stream stalled and row 0 starved.
     - Serious
     - At most four rows are in flight, and the row previously given to an
       encoder must be complete before the next row's first beat. The
       distributor checks both rules, counts a violation and discards the
       beat.
     - ``order`` run (``order_errors`` and ``raster`` cases)
   * - DR-2
     - In an 8x8 block with sub-blocks (1,0) and (0,0) coded, the
       ``sig_coeff_flag`` at (1,0) of sub-block (0,0) needs sigCtx 11,
       because the sub-block to its right is coded. Working from the
       sub-block alone gives 10. The greater-than-1 context set also
       carries over from the previous sub-block.
     - Serious
     - The binarizer keeps the coded sub-block map and the greater-than-1
       carry for each transform block and colour component.
     - ``residual`` run (``tu_sizes`` case)
   * - DR-3
     - Slice A is rows 0 and 1, slice B rows 2 and 3. Row 2 initializes from
       the tables and finishes before row 1. Indexed by row within the
       slice, its count overwrote A's entry 0, and A's table carried it.
     - Serious
     - 256 counts of 32 bits, two to a word of the 128x64 SRAM, in a
       circular buffer by picture row. Tables go out in slice order, and a
       count that would overwrite an unsent entry waits.
     - ``slice_order`` run (``two_slices`` case, ``ep_ready`` held low)
   * - DR-4
     - Two consecutive regular bins with the same context and a stall cycle
       between them: the second bin took the state from before the first.
     - Minor
     - The coder forwards from the last coded regular bin, whatever lies
       between the two bins.
     - ``residual`` run (``same_ctx`` case, with stalls)
   * - DR-5
     - The slice's last row coded ``end_of_subset_one_bit``, which the
       standard codes only when ``end_of_slice_segment_flag`` is 0
       (Recommendation H.265, clause 7.3.8.1).
     - Minor
     - The last row ends with ``end_of_slice_segment_flag`` equal to 1, a
       flush and the trailing bits. Other rows end with
       ``end_of_subset_one_bit``, a flush and byte alignment.
     - ``slices`` run (slices of one to five rows, every substream decoded
       by the reference model)
   * - DR-6
     - A core reset came after six beats of an accepted 16-beat burst. The
       NoC, which is not reset with the array, completed that burst with the
       first ten beats of the next, and stale write responses counted for
       the new slice.
     - Serious
     - The write port drains before it enters reset. It completes accepted
       bursts with WSTRB = 0 and accepts every response owed, while the
       input and command ports stay not ready.
     - ``core_reset`` run
   * - DR-7
     - A SLVERR on a substream's last burst meant that the substream never
       completed, so its slice's table was never sent.
     - Serious
     - Every response counts toward completion. An error sets a sticky bit
       for the substream and the slice and a counter, reported on ``ep_``
       and ``seq_sts_``.
     - ``write_errors`` run (SLVERR and DECERR on the first, a middle and
       the last burst)
   * - DR-8
     - In a picture one CTU wide no row has a second CTU, so no row saved
       its contexts and the second row waited for ever.
     - Serious
     - The row-start command names the initialization source, the
       scoreboard starts a table-initialized row at once, and a row whose
       successor initializes from the tables skips its save.
     - ``slices`` run (slices one and two CTUs wide)
   * - DR-9
     - The row encoder's three SRAMs are 42 um tall, so stacked along the
       planned 124 um edge they needed 126 um before halos.
     - Serious
     - The SRAMs stand in a row along the short edge away from the hub, each
       with a pin channel.
     - First row-encoder floorplan, checked by ``flow/check_targets.py``
   * - DR-10
     - A 12 um spine could not hold the hub. A snapshot SRAM is 14.63 um
       wide, and about 530 wires from encoders 0 and 1 met about 580 usable
       vertical tracks.
     - Serious
     - The vertical spine is about 25 um and the horizontal one about 28 um,
       with two snapshot SRAMs on each side of the hub.
     - The top's global route, with the congestion map at the hub
   * - DR-11
     - In a 120 x 90 um stream writer the 84 um SRAMs and their halos left
       rows for 3,183 um2, so the cells filled 79% before the growth of
       repair.
     - Serious
     - The outline grows, with the SRAMs in a row along the south edge, and
       utilization counted over the rows that remain.
     - The stream writer's placement at its starting utilization
   * - DR-12
     - Choosing ``BYPASS_BINS`` by cell count alone could give 2. A run of
       nine bypass bins then costs three bypass-only cycles, a CTU takes
       about 1,167 cycles, and the region gives 4.29 bins a cycle against
       4.5.
     - Serious
     - ``BYPASS_BINS`` is 3 or 4.
     - ``workload`` run, ``bins_per_cycle``
   * - DR-13
     - About 625 SRAM inputs in the stream writer, at about five buffers
       each for the 50 ps hold, came to about 9% of its cell area before
       any scan shift hold, against the B stepping's 8%.
     - Serious
     - The SRAM clock pins hang on the register tree at an early tap, about
       40 ps ahead, and each level's hold buffers are counted at the A
       stepping.
     - Hold buffer count and area of each level after the clock tree, in
       its run record

Second review
-------------

A second review read the corrected plan in the same way. It ran nothing.
Each case below was fixed in the specification and the RTL, and the test
named for it passes: all twelve testbench runs pass on the RTL in Verilator
and in the simulator (testbench runs of commit 484e342).

.. list-table::
   :header-rows: 1
   :widths: 7 38 28 12 15

   * - Case
     - Failing case
     - Resolution
     - Test
     - Status
   * - R2-1
     - At power-up the write port's flops can start with a random count of
       beats left and responses owed. The drain that a core reset starts
       then waits for responses that never come, and the array hangs.
     - A new power-on reset input, ``noc_rst_n``, asserted with the NoC's
       reset, clears the write port and its drain state unconditionally and
       resets the whole core. The drain is kept for ``core_rst_n`` alone.
     - ``noc_reset`` and ``reset_min``
     - Fixed, test passes
   * - R2-2
     - A sparse last row of a slice could finish before a dense earlier row
       of the same slice. The table, sent when the last row completed, then
       went out before the earlier row's byte count existed.
     - A table goes out only when every row of the slice is complete, and
       its error bit is taken then.
     - ``slice_order`` (``late_table`` case)
     - Fixed, test passes
   * - R2-3
     - With 135 rows of 32x32 CTUs the row count is not a multiple of four,
       so row 0 of a picture goes to encoder 0 while row 132 of the previous
       picture may still be arriving there. Rows of two pictures could mix
       in one FIFO.
     - The second stream rule is stated and checked per encoder: every beat
       of the row previously given to that encoder, also from the previous
       picture, must come before the new row's first beat.
     - ``order`` (``picture_wrap`` case)
     - Fixed, test passes
   * - R2-4
     - A new slice's row starts at once from the tables and can reach its
       save while the snapshot in the same SRAM has not yet been read by
       the row it was meant for, and overwrite it.
     - Each snapshot SRAM has a full flag, set by a save and cleared once
       the next row has loaded the contexts. A save waits while it is set.
       Rows also start in command order, so the new slice's row cannot
       start before the reading row has taken its words.
     - ``slice_order`` (``snapshot_reuse`` case)
     - Fixed, test passes
   * - R2-5
     - On a core reset the write port could withdraw or change an AW or W
       transfer that it had offered but the NoC had not yet accepted, which
       AXI forbids.
     - Every AW and W transfer already offered is held unchanged until
       accepted, that address's burst joins the drain, and WSTRB = 0
       applies only to beats not yet offered.
     - ``core_reset``
     - Fixed, test passes
   * - R2-6
     - The forwarded context index and state could survive a context load,
       and the next row's first bin, on the same context, took the previous
       row's state.
     - The held context index and state are invalidated whenever the
       context file is initialized or loaded.
     - ``slice_order`` (``ctx_reload`` case)
     - Fixed, test passes

Review of the top's outline
---------------------------

When the keep-out became exactly the north-east quarter of the die (run
``keepout_quarter``), the top's floorplan changed, and a third review
worked the new outline through. The reviewer had no part in it, was given
only the requirements and the plan, and ran nothing. The cases below are
the reviewer's, with the response and the run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 7 38 28 12 15

   * - Case
     - Finding
     - Response
     - Covered by
     - Status
   * - R3-1
     - The bounding box is 104,972 um2 against the limit of 110,000 um2,
       4.6% under it. Because the quarter follows the die, every um of
       encoder width adds 4 um of die width, so 3.7 um more width or
       8.2 um more height would reach the limit.
     - The outlines are frozen. A change of the row encoder's outline must
       be checked against this figure first.
     - Top sign-off goal ``die_area_um2``
     - Passes
   * - R3-2
     - The plan's die table still gave the estimate before synthesis
       (306 x 258 um, an L of 59,200 um2), which disagreed with the
       outlines at RTL freeze.
     - The table is now marked as the estimate before the first synthesis,
       and points to the frozen outlines.
     - Plan
     - Fixed
   * - R3-3
     - The plan did not close the die's width: margins and channels could
       not be derived from it.
     - The placed figures are west edge 3.46 um, encoder 2 to stream
       writer 5.40 um, stream writer to east edge 4.00 um, encoder 1 to
       keep-out 0.22 um.
     - ``flow/targets.py`` channels
     - Passes
   * - R3-4
     - The plan did not close the die's height.
     - South edge 4.32 um, north edge 5.40 um, horizontal spine 31.32 um.
     - ``flow/targets.py`` channels
     - Passes
   * - R3-5
     - Encoder 2 now reaches 15.3 um east of the keep-out's west edge, so
       the horizontal spine narrows to a neck 16.2 um high between
       encoder 2 and the keep-out, and every route from the hub to the
       stream writer passes it.
     - The neck is now in the plan. Global routing has no gcell over its
       derated capacity, the router leaves no violation, and the neck's
       cells fill 31% of it.
     - Top layout, routing check
     - Passes
   * - R3-6
     - The vertical spine is 42 um wide south of the hub, against about
       25 um in the requirements. In their terms it is a gap wider than
       10 um between encoders 3 and 2, and it holds little logic.
     - The south half is 18 um narrower than the die. A 21 um channel to
       the stream writer, or a stream writer 21 um from the east edge,
       would break the 10 um rule or the stream writer's edges, so the
       width went to the spine. It holds 694 um2 of the top's cells
       (11% of its area), the most of any part of the top.
     - Plan, open points
     - Open (deviation)
   * - R3-7
     - The area east of the inside corner between the stream writer and
       the midline (about 10,800 um2) holds only the east end of the
       horizontal spine.
     - This is the cost of the quarter rule with these partitions. Its
       cells fill 4.3% of it.
     - Top layout
     - Noted
   * - R3-8
     - Encoder 1 ends 0.22 um from the keep-out, so spacing across the
       boundary depends on the reconstruction buffer's own edge.
     - The integration notes state that the buffer keeps its shapes clear
       of its boundary by the rule deck's spacing.
     - Chip-level DRC at integration, not run here
     - Open
   * - R3-9
     - Every interface keeps a free stretch of its edge outside the
       quarter. The ring pins must stay on the west half of the north
       edge.
     - Ring pins lie between 55 and 102 um on the north edge, west of
       153.8 um.
     - ``flow/check_targets.py`` pin sides
     - Passes
   * - R3-10
     - The buses from the encoders to the stream writer run up to about
       240 um, over the plan's rule of a register stage per 150 um of top
       route, and the strip west of the stream writer that held their route
       registers is gone.
     - The route registers are placed in the spine east of the corner, and
       the plan says so. Top setup at SS with extracted parasitics is the
       measure.
     - Top sign-off slack, flat timing
     - Passes, +123.3 ps (run ``release``, third run)
   * - R3-11
     - A plain flop on valid and on ready would break a valid/ready
       handshake.
     - Route stages on handshakes are the design's existing ones, and the
       testbench runs pass on the RTL and on the routed netlist.
     - ``bench`` and ``gatesim`` checks
     - Passes
   * - R3-12
     - The scoreboard and the ring node at the spine's ends are about
       160 um from the hub.
     - Top setup at SS is the measure.
     - Top sign-off slack
     - Passes, +123.3 ps (run ``release``, third run)
   * - R3-13
     - The hand-off from encoder 1 to encoder 2 stays within 150 um a
       segment and about 65 of the 110 allowed cycles.
     - The RTL is unchanged, and the workload run still reports 62 cycles.
     - ``workload`` run
     - Passes
   * - R3-14
     - The die-port budgets assume the stream writer's clock arrival, and
       the scan routes are long.
     - Port budgets, skew at port registers and hold at FF are judged by
       the sign-off command, and scan shift by the project's simulation.
     - Top sign-off ``sdc``, ``clocks`` and ``slack``, scan shift
     - Passes (run ``release``)
   * - R3-15
     - With the quarter blocked, fewer bumps feed the top, and the top's
       2% share had not been shown with bump sources.
     - The top is signed off with the points under each bump's pad as
       sources. The drop first read 2.09% and 2.17%, and the M8 and M9
       straps went to half their pitch.
     - Top sign-off ``ir``
     - Passes, 1.75% (run ``release``, third run)

Review of the D stepping
------------------------

Before the D patch was written, an independent review, with no part in
the patch, read the requirements, the interface as it would read at the D
stepping and the plan's D stepping section, and no RTL, bench or script.
It reported only faults shown by a failing case. The cases worked
were a clear in every cycle position of a burst of events for each counter
with 0 to 4 events in the commit cycle, a clear of a saturated counter, a
write to HANDOFF_MAX against a new maximum, commits at and around a core
reset, and reads and writes of 0x30 to 0x34 during and after core and ring
resets. Each finding was fixed in the interface or the plan before the RTL
patch was written.

.. list-table::
   :header-rows: 1
   :widths: 7 34 8 25 17 9

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R-D1
     - A D part answers a read of 0x30 with an error in four cases (a
       second request in flight, a core reset, the ring cycles after a core
       reset ends, a read in flight when a core reset starts), so the rule
       "an error from 0x30 means an earlier stepping" could take a D part
       for A to C.
     - High
     - The interface tells you to read ID and then REVISION, one access at
       a time, and says that a single error response on its own identifies
       no stepping. The integration notes repeat the procedure.
     - Top bench (every run but ``reset_min``): ID, then REVISION reads 3
     - Passes on the D RTL, fails on the C RTL (run ``d_stepping``)
   * - R-D2
     - A read just after ``core_rst_n`` rises can get data or an error, and
       a write committed at the edge before a core reset can be answered
       either way. The interface did not say so.
     - Medium
     - The interface gives the bound, 6 ``core_clk`` cycles and 3
       ``ring_clk`` cycles after ``core_rst_n`` or ``noc_rst_n`` rises,
       among the cases in which any read can get an error. No register
       changes, so this is a statement of existing behaviour.
     - Top unit bench, test "reads around the end of a core reset"
       (``make unit-top``): 64 reads, the release in each of the eight
       core-clock phases of a ring cycle and the read 0 to 7 ring cycles
       after it, each answered once with its register's data or a read
       error, with REVISION among them on the D copy. Writes hit by a core
       reset at 48 offsets are the same bench's test "core reset in
       mid-access". The sign-off bench's ``core_reset`` and ``reset_min``
       runs do not aim at this window.
     - Passes on the A to C RTL and on the D copy: 60 reads with data and 4
       with an error, all at 0 ring cycles after the release. Fails, as it
       must, on a planted fault that lets the ring node take requests during
       a core reset (``make check-selftest``). Added after release 1.2's
       commit, so not part of that run
   * - R-D3
     - The interface counted only skipped records in the clear cycle, while
       its register table and the C stepping count a limited level too.
     - Medium
     - The text counts each row encoder's record error pulse, from a
       skipped record or a limited level.
     - Register cases ``clear_record_errors_*`` (``tests/eco/d_cases.sh``),
       which count the block's record error pulses whatever their source
     - Passes
   * - R-D4
     - The plan changed only bits 0 and 1 of the read holding register,
       which gives 3 only if the C netlist loads 0 for a read of 0x30.
     - Medium
     - The plan says that at the C stepping 0x30 loads 0 into the holding
       register (the read decoder's default), so only bits 0 and 1 change.
       The function patch found exactly the eight registers of the plan.
     - Equivalence of the D netlist with the D RTL's netlist; top bench
       reads ID and then REVISION and expects 0x00000003
     - Passes
   * - R-D5
     - The ports show neither the commit point nor the edge at which an
       event counts, so a port-level test cannot place a clear exactly on
       an event.
     - Low
     - The interface states that the order of a clear and a close event is
       free, and that no event is lost. Exact placement is tested at the
       register block's ports.
     - Top bench ``write_errors`` run (order-free bounds), register cases
     - Passes
   * - R-D6
     - "The events it would have added" gave 0 for a saturated counter.
     - Low
     - The text says the value is the cycle's event count itself, whatever
       the count was, saturated or not.
     - Register cases ``clear_*_saturated_events0`` to ``events4``
     - Passes
   * - R-D7
     - RW1C could be read as write-one-to-clear per bit for HANDOFF_MAX, and
       its width was unstated.
     - Low
     - The interface says any write clears an RW1C register, whatever its
       data, and that HANDOFF_MAX is 16 bits wide and saturates.
     - Register case ``handoff_clear_meets_maximum``, which checks that every
       write to 0x2C pulses the clear to the hand-off monitor
     - Passes
   * - R-D8
     - Whether 0x31 to 0x33 alias REVISION was unstated.
     - Low
     - Addresses must be multiples of 4, and 0x31 to 0x33 are not listed at
       any stepping.
     - Top bench reads 0x31 to 0x33 and expects read errors; register case
       ``revision_and_unlisted``
     - Passes
   * - R-D9
     - The plan's single ``clear & event`` term did not say how a count of 2
       to 4 reaches bits 0 to 2 of RECORD_ERRORS.
     - Low
     - The plan takes bit k of the registered event count for bit k.
     - Register cases ``clear_record_errors_*_events2`` to ``events4``
     - Passes

Review of the 900 MHz grade
---------------------------

Before the grade's first layout run, an independent review, with no part
in the plan, read the requirements, the plan with its "900 MHz grade"
section, the grade's limits and constraints, and the probe of the routed
800 MHz databases at the grade's constraints. It recomputed the budgets of
the regular-bin loop, the stream writer's line-address arithmetic and its
synchronous reset path, the top's register read multiplexer, the paths
across the partition boundaries and round the inside corner of the L, and
the IR drop, from the kit's Liberty tables and the probe's paths, and
reported only faults shown with a failing case (R-G1 to R-G6). A second
reading of the same documents, given the same task, reported the same
faults and two more (R-G7 and R-G8). Each finding was fixed in the plan,
the constraints or the grade's settings before the first layout run.

.. list-table::
   :header-rows: 1
   :widths: 7 34 8 25 17 9

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R-G1
     - The planner's 36-bit line-address accumulate misses 1,111 ps by
       69.4 ps on the 800 MHz layout, and 38 of the path's 44 cells are
       SLVT already, so SLVT and sizing recover at most about 22 ps and
       useful skew 29 ps.
     - Serious
     - The plan names the planner as the grade's one structural risk:
       synthesis at 1,111 ps maps the accumulate with a faster adder first,
       and an RTL patch for the grade's copy (a registered carry) follows
       only if a timing report shows that this cannot close it.
     - Sign-off timing of ``stream_writer_900``, and the planner's paths in
       run ``grade_900``
     - Closed in synthesis, with no RTL change: in run ``grade_900`` the
       planners' worst path was their reset fan-out (+36.8 ps), and
       ``stream_writer_900`` signs off at +41.1 ps on the mended RTL
   * - R-G2
     - The grade's limits set a 90 ps transition limit, but each level's
       constraints put 120 ps on the design and the B stepping's file puts
       90 ps on data paths only, so sign-off's constraint check would fail
       at every level.
     - Serious
     - ``constraints/grade_900.sdc``, read last in the flow and in sign-off,
       puts 90 ps on the whole design, clock trees included.
     - Sign-off ``sdc`` and ``electrical`` checks of the three grade
       configurations
     - The three grade configurations pass ``sdc`` and
       ``electrical`` with 90 ps on the design
   * - R-G3
     - The leakage term of the IR estimate was low (SLVT adds about 2% of
       the power, not under 1%), so the top lands at about 2.0%, and the
       planned 2.0 um M8 and M9 straps 0.6 um apart break the deck's 1.0 um
       spacing for wide metal (M8.S.8, M9.S.8).
     - Serious
     - The plan gives the corrected estimate (1.97%), keeps the 800 MHz
       grid, keeps SLVT as low as timing allows, and names the legal fixes
       (the snapshot SRAMs' local supply first, then 1.7 um straps).
     - Sign-off ``ir`` of ``cabac_array_900`` from the bumps
     - ``cabac_array_900`` reads 1.96% (13.7 mV on VSS at
       ``u_snapshot_1``), within 2% but with 0.04 points of margin, which
       stays open in the README
   * - R-G4
     - In the flow, the free ``scan_en`` at the south edge starts a path
       into the ring node under the core-to-ring bound of one core period,
       with 275 ps left for a 330 um tree of 14 SLVT buffers: -47.3 ps,
       which no Vt change recovers and which would stop the top at global
       route.
     - Moderate
     - ``constraints/grade_900.sdc`` bounds ``scan_en`` and ``test_mode`` into
       the ring domain by the 10 ns shift period in the flow only. Sign-off
       holds both constant in func mode and times shift at 10 ns.
     - Probe rerun (the ring node's group at +177.8 ps), and the top's
       global-route figures in run ``grade_900``
     - The top's flow reads +36.4 ps at global route and +70.0 ps on the
       final database, with no stop (run ``grade_900``)
   * - R-G5
     - The first spare settings (regions over whole blocks) gave 3.3%, 4.9%
       and 5.6% of cell area against about 1 to 2%, and the top's 64 um grid
       left cells 41.6 um from a point.
     - Moderate
     - The partitions keep the C stepping's 20 and 24 um grids with the
       grade's mix and no region. The top keeps the 56 um grid with a light
       cluster and puts full clusters at a 20 um pitch over the counters and
       held read data alone.
     - ``flow/targets.py`` on the grade's routed levels (spare area and
       reach)
     - 1.28%, 1.64% and 2.00% of cell area; every cell within
       17.3, 14.7 and 32.5 um of a spare
   * - R-G6
     - The probe's top groups named the route registers without their
       generate blocks, so the substream and snapshot route registers round
       the inside corner were never probed.
     - Minor
     - The probe matches ``*u_bs_word.*``, ``*u_to_encoder.*``,
       ``*u_from_encoder.*`` and ``*u_snapshot_store.*``.
     - Probe rerun in run ``grade_900``
     - The route registers read -44.2 ps with the distributor and +89.1 ps
       with the snapshot path, before repair
   * - R-G7
     - The plan's regular-bin estimate (669 ps) is low: the range loop in
       the routed C row encoder takes 1,014 ps from clock to data pin over
       28 LVT cells, so it has 38 ps, not 442 ps, at 1,111 ps.
     - Moderate
     - The plan gives the measured loop and puts it among the cones that
       take SLVT, and the probe has a group for the range register.
     - Sign-off timing of ``row_encoder_900``, and the range register's
       group in the probe
     - ``row_encoder_900`` signs off at +51.8 ps; the range
       register's group reads +65.8 ps in the grade's probe
   * - R-G8
     - Nothing barred SLVT flops, and the 800 MHz repair had put three into
       the D top, against the plan's LVT flops.
     - Minor
     - The grade bars SLVT flops in synthesis and in every repair step
       (``EXTRA_DONT_USE``).
     - Count of SLVT flops in the grade's netlists (run ``grade_900``)
     - 0 SLVT flops in the three grade netlists (4,930, 4,091 and 3,026
       LVT flops), against 3 in the 800 MHz D top

Review of the compact derivative
--------------------------------

An independent review, with no part in the plan, read the requirements,
the architecture, the plan with its "Compact derivative" section, and the
floorplan, grid, bump and probe scripts with the derivative's settings. It
worked concrete cases through them: areas and pin counts against each
outline and channel, the snapshot hand-off and the routes round the inside
corner of the L, the partition port paths at the new distances, the
capacity over the row encoder's context file, and the IR drop at the new
density. It reported only faults shown with a failing case (C-1 to C-7),
and the checks that found none: the die and keep-out, the plain channels,
the pin counts on every edge, the snapshot hand-off (no leg over about
60 um), the east snapshot SRAMs' column and the vertical spine.

The review ran while the first floorplans were tried. The partitions had
been placed, routed and the row encoder at 66% built once before it began,
so the plan and its review came after the derivative's first runs, not
before them. It read the 66% encoder and the 20.5 um spine, and each
finding below says what changed.

.. list-table::
   :header-rows: 1
   :widths: 7 34 8 25 17 9

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - C-1
     - Encoder 2 ending 0.2 um west of the midline makes the neck zero
       long, not wider: every route from the hub to the stream writer
       still crosses the 9.72 um cut between encoder 2's north-east corner
       and the keep-out, about 467 adjusted tracks against the 800 MHz
       part's 579 wires, 124%.
     - Serious
     - The horizontal spine is 29.2 um, which makes the cut 14.0 um, and
       the encoder starts at 68% to keep the bounding box.
     - The probe over the cut on both tops, and routing of the compact top
       (run ``compact``)
     - The 14.0 um cut reads 69%, 71% and 83% of M2, M3 and M4; the top routes with 0 violations and ``cabac_array_compact`` signs off
   * - C-2
     - The IR estimate took 23% more current a bump, but
       ``flow/bump_sources.py`` puts 27 VDD and 16 VSS bumps on the compact
       die against 30 and 27 at 800 MHz, so each VSS bump feeds 69% more.
       The plan's own model then gives 15.2 mV, 2.17%, on VSS.
     - Serious
     - The plan estimates each rail from the bumps that the script places,
       and the top's drop is measured on the routed top before anything
       else is tried.
     - Sign-off ``ir`` of ``cabac_array_compact``
     - 1.80% on VDD and 1.79% on VSS on the mended RTL (1.79% and 1.74% in run ``compact``), within 2%; the estimate was 3 mV pessimistic on VSS in run ``compact``
   * - C-3
     - The plan says every top route is shorter than at 800 MHz, but no
       script holds the route registers in the strip above the stream
       writer: 25 of the writer's input pins lie more than 150 um of route
       from their last register, the longest 255.5 um (44 pins and
       302.7 um at 800 MHz).
     - Moderate
     - The plan states that the 150 um rule is not kept at either part,
       and that the port budgets are checked by the top's sign-off timing
       and by flat timing instead.
     - Sign-off ``slack`` of ``cabac_array_compact`` and flat timing
     - ``cabac_array_compact`` signs off at +174.0 ps on the mended RTL; flat timing +44.9 ps at SS and +2.7 ps of hold at FF
   * - C-4
     - The plan's table gave the 800 MHz part's horizontal spine as
       28.0 um, its setting; as built it is 31.3 um.
     - Minor
     - The table gives the built widths.
     - ``flow/targets.py``'s spine widths
     - Corrected: 31.3 um at 800 MHz, 29.2 um compact
   * - C-5
     - The north edge channel is 3.24 um, not 3.5 um.
     - Minor
     - The plan lists each edge's channel.
     - ``flow/targets.py`` channel items
     - Corrected, every channel within 10 um
   * - C-6
     - The 68% encoder saves 2,538 um2 with a 20 um spine, not 1,568 um2.
     - Minor
     - The sentence went with the change to 68%.
     - None needed
     - Removed
   * - C-7
     - The plan's hold figure (1.40%) was the 66% encoder's at the tree;
       the 68% encoder takes 1.63% there and about 2.4% once routed.
     - Minor
     - The plan gives the 68% encoder's figures.
     - ``flow/targets.py`` hold-buffer item
     - 2.36% in the routed encoder

Review of the metal-only D attempts
-----------------------------------

An independent review, with no part in the plan, read the requirements, the
interface with the D stepping's rules and the plan's "D stepping" section
with "Further attempts at a metal-only D". To build failing cases it also
read the two connection lists, the routed C top's netlist and DEF, the C
and D register RTL, the kit's slow-corner Liberty files and the routed
trial reports of attempts 1 to 3. It applied each list to the C netlist,
compared the eight changed registers and every bit of ``held_rdata``
against the D RTL on 16,384 random patterns and a 65,536-pattern sweep of
the address, write, commit, reset and error inputs (after checking its
model on the unchanged C netlist against the C RTL, with no mismatch), and
compared the trial's DEF with the C DEF net by net.

The plan and the trials of both lists were written before the review, and
the D database was built from attempt 3 while it ran. The review read the
same lists and trial reports that the build used, except that attempt 2's
list then left the inverter ``_14955_`` without a load and its input on
its old net (finding D3-4).

.. list-table::
   :header-rows: 1
   :widths: 7 34 8 25 17 9

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - D3-1
     - Attempt 2's trial fails at ``_02717_``, the SDFHx1 output of
       ``record_error_events[2]``: 27.2 um routed, 98.2 ps, 4 pins over the
       limit against 0 at C. No spare lies nearer than cluster 15, 20.1 um
       away, so attempt 2 cannot pass as planned.
     - High, for attempt 2
     - Attempt 2 stays as planned, as the record of what spares alone can
       do, and its miss is listed with the cause. Attempt 3 carries the
       reviewer's fix, the freed buffer 3 um from the register (9.0 um,
       67.9 ps).
     - Routed trials of both attempts (run ``d_metal_only``)
     - Attempt 2 misses at 98.2 ps, attempt 3 passes
   * - D3-2
     - The plan wrote the counter term as ``next | (clear & event)`` and
       the record bits as ``clear & event_count[k]``, with no ``!reset``.
       In the cycle ``core_reset_top`` rises, a commit of a write to 0x20
       with ``write_error_event`` at 1 would give WRITE_ERRORS bit 0 = 1,
       where reset must win and give 0.
     - Medium, plan text
     - The plan now writes ``clear & !reset``. ``d_patch.sv`` and both lists
       had it already, and both give 0 in that case.
     - ``flow/hand_patch.py`` simulation against the D RTL's netlist, and
       the equivalence proof of the D database
     - Text fixed, no design change
   * - D3-3
     - The plan said that software tells D from earlier steppings by the
       response to a read of 0x30 alone. A read during or around the end of
       a core reset, or one that meets a request in flight, gets a read
       error on a D part too, which that rule would read as A to C.
     - Medium, plan text
     - The plan now gives the interface's procedure: read ID, then
       REVISION, one access at a time.
     - The interface, section on REVISION
     - Text fixed
   * - D3-4
     - In attempt 2's list, moving ``held_error``'s D pin to the spare AOI21
       left the inverter ``_14955_`` driving ``_09154_`` with no load, while
       its input still toggled on ``_09153_``.
     - Low
     - The list marks ``_14955_`` as left dead: its input is tied low from
       cluster 11's tie cell and its output stays open. ``hand_patch.py``
       refuses a dead cell whose input is not on a tie net or whose output
       still has a load.
     - ``tests/flow/run_hand_patch_bad.sh`` (an untied dead cell is refused)
     - Fixed in the list, trial unchanged in verdict
   * - D3-5
     - In attempt 3's trial the router moved the wires of three nets whose
       pins do not change (``net4129``, ``net6940``, ``net7379``), which the
       trial's table does not list, and five rerouted nets lose their M6 and
       M7 wires (``net2980`` 19.9 um, ``net7475`` 9.3 um among them).
     - Low
     - The trial now also fails on any new pin over the limit anywhere.
       The plan and the integration notes state that M6, M7 and their vias
       change on a few nets. The frozen layers stay V7, M8, V8 and M9.
     - Routed trial, the D sign-off's ``electrical`` and ``frozen`` items
     - 0 pins over the limit in attempt 3's trial and database

The cases that showed no fault: both lists match the D RTL in every
pattern; only address 0x30 decodes as REVISION (0x31 to 0x33, 0x70, 0xB0
and 0xF0 behave as at C); a read of 0x30 returns 3 with no error and a
write gets a write error and changes no register the ports show; without a
commit the error flag and read data hold; RECORD_ERRORS reads 0 to 4 after
a clear with 0 to 4 events, from 0xFFFF too; reset wins over a clear in the
same cycle, and no commit can fall in the first cycle after reset because
the crossing is not armed then; ``_14954_`` keeps its old net on A2 and its
new A3 is masked by A1 outside a commit; the freed buffer's old input now
feeds only the bypassed buffer; both repair buffers are setup or
transition buffers, not hold buffers, and fast-corner hold stays at
+9.2 ps; the 52 um decode net routes 51.4 um against a 51.7 um box in the
channel between two row encoders, and the D-pin nets 17.3 to 24.4 um
against boxes of 16.8 to 23.0 um; no scan pin, clock pin or clock net is in
either list or differs from C, and no cell is added, removed, moved or
resized.

A second independent reading of the same material, with its own model of
the netlist (the C netlist checked against the C RTL on 5,000 random
states with no mismatch, then each list against the D RTL on 8,000 random
states, 24,640 directed cases and all 256 addresses), found the same
faults D3-1 to D3-5 and four more, all in the plan's text. Each is fixed
in the plan, and none changes a list or a trial:

.. list-table::
   :header-rows: 1
   :widths: 7 45 8 40

   * - Finding
     - Failing case
     - Severity
     - Fix
   * - D3-6
     - The plan named ``_02717_`` as the one tap that breaks its drive
       rules, but three more x1 taps go past them: ``_05363_`` feeds a load
       14.3 um away, ``_08316_`` one 13.3 um away, and ``_08338_`` already
       has four loads and takes a fifth (42.3, 55.8 and 61.9 ps, all
       within the limit).
     - Low, text
     - The plan names the three with their figures.
   * - D3-7
     - The plan called ``net3093`` the commit, where it is the inverted
       commit; the NOR2 with ``held_write`` gives a read commit only
       because of that inversion. The list was right.
     - Low, text
     - The plan says "the inverted commit".
   * - D3-8
     - The new-net table counted 14 nets inside a cluster; the list makes
       15, so the rows added to 23 against the trial's 24 patch nets.
     - Low, text
     - The table says 15.
   * - D3-9
     - The plan's "Why these choices" still said that rerouting leaves M6
       to M9 untouched, while five rerouted nets lose M6 and M7 wires
       (``net2980`` 19.5 um of M6, ``net7475`` 8.5 um of M7, and three
       more).
     - Low, text
     - The bullet now says that M6 and M7 change on rerouted nets and V7
       to M9 do not, as the checks bullet does.

Faults planted in the ring crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two faults planted by hand in the ring crossing, and the top's mutant #6,
survived the top unit bench and its reads around the end of a core reset
(run ``d_stepping``). Each was worked through against the interface's
reset rules at the minimum reset length and across the ring's request
timing (run ``d_metal_only``, section "Ring crossing faults").

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Fault
     - Legal stimulus, or why there is none
     - Covered by
   * - ``armed`` reset to 1
     - A read sent 12 to 26 core cycles before a 40 ns core reset: the held
       request commits again once the reset clears ``acknowledge`` and the
       read is answered with the register's reset value (0xF for AXI_CTRL,
       where 7 was written).
     - Top unit bench, "core reset in mid-read"; ``make check-selftest``
       plants the fault and expects that failure
   * - ``acknowledge`` left out of the core reset
     - None. It matters only when the reset reaches the crossing while
       ``acknowledge`` is high, and then delays the first data response
       after the reset by one ring cycle (24 of 40 offsets), which the
       interface allows. Nothing commits during the reset, since ``armed``
       is 0 there.
     - Listed as open in the README
   * - Mutant #6 (``armed`` re-armed every cycle outside reset)
     - None. With a reset low over four ring edges, the latest request is
       dropped by r + 30 ns and ``request_sync`` is low at the last three
       core edges before the crossing leaves reset (F5), where the mutant
       needs it high at F6: 4 core edges of margin at 1.25 ns (693 trial
       cases over 99 reset phases; the margin runs out only at a 2.5 ns
       core period, which the functional mode does not allow).
     - Listed as open in the README; the mutants check passes at 29 of 30
       on the D copy
