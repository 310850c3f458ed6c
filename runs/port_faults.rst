Port-level function faults and their mends
==========================================

Six faults were found by stimuli at the array's ports. Each was in the
release RTL, so in every configuration built from it. Five are mended in
the RTL, each with a test in the project's own testbench that fails on the
release RTL and passes on the mended RTL. The sixth, a throughput shortfall
on mixes with longer bypass runs, did not reproduce, and its mixes are now
part of the throughput test. The RTL changes were laid out once, from RTL,
at every level.

Faults and tests
----------------

Every new case runs inside an existing run of the array bench, because the
sign-off takes at most twelve runs. The results on the release RTL come
from the bench at commit ``8fae638`` with the new cases added.

===== =================================================== ======================================== ===========================================
Fault Release RTL                                         Case (bench run)                         Release RTL result
===== =================================================== ======================================== ===========================================
1     A beat whose row was not yet in its encoder's slot  ``rows_interleaved`` (``order``),        hangs at 7 of 18 beats; at 8 of 339; at 120
      waited in the input register, so streams that keep  ``rows_interleaved_long``,               of 286
      both rules stalled (cases A, C and B)               ``picture_overlap``
2     A beat of a row without a command waited for ever   ``stray_beats`` (``order``)              hangs at 119 of 142 beats
3     A discarded beat with ``se_tlast`` left its row one ``discarded_ctu_end``,                   hangs at 3 of 6 statuses; at 5 of 8
      CTU short                                           ``queued_ctu_end`` (``order``)
4     The base, stride and longest burst were read after  ``base_after_start``,                    row 4 written at 0x1040020000, not
      the row's start                                     ``burst_after_start`` (``write_errors``) 0x100004dd00; 16-beat bursts, not 4
5     W beats of a burst came one every three cycles      ``burst_rate`` (``write_errors``) and    0.33 beats a cycle (900 beats in 2,756
                                                          a W check in every run                   cycles); ``workload`` and ``residual`` fail
6     Throughput under 4.5 bins a cycle with bypass runs  ``mix1_1`` to ``mix2_3``                 4.548 to 4.614, pass
      of 11 and 12 bins                                   (``residual``)
===== =================================================== ======================================== ===========================================

The top's unit bench also drives faults 1 to 3 at the top's own ports with
stand-ins for the partitions (tests "table rows sent ahead", "long table
row sent ahead", "next picture sent ahead", "row without a command",
"discarded CTU end", "queued CTU end", "slice places"), and the stream
writer's unit bench faults 4 and 5 (row values at a row's start, burst
length after a write, beat spacing with the credit on time and late). Each
failed on the release RTL and passes now, in both simulators.

Mends
-----

Top. Each encoder has a stream row, the oldest of its rows still owed
beats, and every beat goes to its encoder's FIFO as soon as its row is that
row, waiting only for credit. Each encoder starts its rows on its own, in
command order, so a row from the tables no longer waits for earlier rows of
other encoders (case C). Slices open in command order on two new stream
writer inputs, ``slice_valid`` and ``slice_row``, once each slice's first
row has started, and the queue holds an opening while 16 tables are owed.
A discarded beat with ``se_tlast`` still ends a CTU of its row: a bare
CTU_END replaces an early first beat, and a row that waits behind another
on its encoder owes the end (three bits in its queue entry) and gets it
ahead of its own beats. A beat of a row without a command is discarded
while the queue holds other commands and has room.

Stream writer. A row's line address is computed in the eight cycles after
its ``row_valid`` and kept, with its longest burst, in its queue entry. From
the grant of a burst of three beats or more until its last line is read,
the encoder's credit is held low, and the burst is read once no staging
write of that encoder can take the SRAM, one line a cycle through a
two-beat skid into the W register. A first mend kept the base, stride and
longest burst with each queued row and buffered eight W beats; it grew the
stream writer from 17,006 to 23,296 synthesized cells and was replaced.

Throughput. The mixes were built to the stated statistics with the model
(``model/cabac_model/mixes.py``) and run through the array bench. On the
release RTL, 20 regions of each gave 4.518 to 4.560 (mix 1) and 4.553 to
4.630 (mix 2), all at or above 4.5. Cycle counters on the row encoders of
the worst region showed every row coding each CTU in the least number of
groups that one regular and three bypass bins in stream order allow, with
no stall, and 308 fixed cycles (start 57, three hand-offs of 61, tail 68),
0.72% of the region. No mend within the plan's structure could add more
than about 0.03 bins a cycle, so no RTL changed. The residual run now holds
three regions of each mix to 4.5, and ``make mix-sweep`` runs 20 of each.
Mix 1's worst region leaves 0.018 bins a cycle.

Review of the remaining limits
------------------------------

No finite design completes every stream that keeps the two rules, and the
plan ("Distributor and stream rules") names the three limits that remain:
a slice's first row that saves while its snapshot SRAM holds an unread
save, more than eight commands needed ahead of the beats that retire the
oldest, and a beat without a command while the queue is full. None of the
cases above reaches them.

Layout
------

Every level was built again from RTL at eight threads, in the build folder
of a working checkout whose sources equal this commit's, and the B, C and
D steppings by their scripts on the new databases. The row encoder's RTL
did not change, and its layout came out as before. Figures of the flow,
before sign-off:

================== =================== =================== ==================
Figure             row_encoder         stream_writer       cabac_array
================== =================== =================== ==================
Synthesized cells  22,937 (as before)  18,604 (17,006)     11,169 (8,825)
Floorplan          53.6%               59.5% in the frozen 7.5% of the top's
                                       outline (52.3%)     rows
Placed, setup      +107.8 ps           +89.5 ps            +142.0 ps
Routed, setup      +68.8 ps            +60.1 ps            +138.2 ps
Routed cells       26,990              23,886 (21,442)     18,297 (15,482)
================== =================== =================== ==================

The first build of the stream writer took its outline from 52% of the new
scan netlist (136.566 x 96.390 um) and failed the sign-off's outline goal
(13,164 against at most 12,850 um2): the limits freeze the outline from the
RTL freeze on. The floorplan now keeps the frozen core, and
``flow/targets.py`` checks the outline and records the utilization in it.
In that first build the B stepping's ECO also left two stream writer nets
at 100.7 and 106.2 ps after routing, judged at 90 ps before it on the
global route's estimate. A wider margin for that level added 139 cells and
left four shorts; the ECO now repairs a second time on the extracted wires
when the first round leaves a net over the limit.

The D top is mapped onto the C top's spares by ``flow/spare_patch.py``. On
the release's spare plan the new C top had no free spare within 20 um of
three gates, and wider reaches drove 59 to 140 um of wire from x1 spares
and stand-ins (worst 311.8 ps). The plan now puts full clusters, with three
BUFx4 each, over the held address and the crossing's handshake as well as
the counters, and the mapping builds a decode beside the registers it
reads, takes each input from its nearest copy, chains buffers and fails on
any net it cannot buffer. On the final C top the spares take 2.08% of its
cell area, and the routed trial passes: 53 spares, worst changed net
88.5 ps at ``_02734_`` (the C top's own net), worst patch net 66.2 ps, no
router violation, setup and hold as at C. The D database changes no cell,
and only M1 to M7: M1 on 115 nets, M2 172, M3 179, M4 112, M5 71, M6 13
and M7 7. The equivalence checker proves it equal to the D RTL's netlist,
and the C netlist fails against it.

Sign-off
--------

Each configuration ran ``signoff run ... --record`` on that build, several
side by side:

===================== ==================================================== ========== ==================== ======= ================= ===============================
Configuration         Verdict                                              Setup (ps) Hold, SS and FF (ps) IR drop Synthesized cells Mutants caught, all and control
===================== ==================================================== ========== ==================== ======= ================= ===============================
row_encoder           SIGNOFF PASS                                         +81.8      +24.0, +8.6          0.47%   22,934            96.7%, 95%
stream_writer         SIGNOFF PASS                                         +57.0      +23.5, +9.9          0.41%   18,599            86.7%, 95%
cabac_array           FAIL: power, ir, levels read no stream writer report +153.0     +19.7, +7.4          1.75%   11,160            93.3%, 95%
cabac_array, again    SIGNOFF PASS                                         +153.0     +19.7, +7.4          1.75%   11,160            93.3%, 95%
row_encoder_b         SIGNOFF PASS                                         +81.8      +19.0, +3.6          0.47%   22,934            96.7%, 95%
stream_writer_b       SIGNOFF PASS                                         +57.0      +18.5, +4.9          0.41%   18,599            86.7%, 95%
cabac_array_b         SIGNOFF PASS                                         +152.7     +27.0, +8.3          1.75%   11,160            93.3%, 95%
row_encoder_c         SIGNOFF PASS                                         +68.7      +19.0, +3.6          0.47%   23,040            96.7%, 95%
stream_writer_c       SIGNOFF PASS                                         +57.3      +18.7, +4.9          0.40%   18,599            86.7%, 95%
cabac_array_c         SIGNOFF PASS                                         +152.7     +27.0, +8.3          1.75%   11,160            93.3%, 95%
cabac_array_d         SIGNOFF PASS                                         +152.7     +27.0, +8.3          1.75%   11,182            93.3%, 95%
row_encoder_900       SIGNOFF PASS                                         +51.8      +13.9, +1.5          0.45%   22,949            96.7%, 95%
stream_writer_900     SIGNOFF PASS                                         +32.2      +27.1, +6.8          0.55%   18,596            86.7%, 95%
cabac_array_900       SIGNOFF PASS                                         +68.8      +26.5, +8.4          1.96%   11,089            93.3%, 95%
row_encoder_compact   SIGNOFF PASS                                         +82.2      +27.1, +7.2          0.47%   23,013            96.7%, 95%
stream_writer_compact SIGNOFF PASS                                         +62.7      +28.8, +7.3          0.35%   18,596            86.7%, 95%
cabac_array_compact   SIGNOFF PASS                                         +141.3     +25.6, +5.8          1.80%   11,167            93.3%, 95%
===================== ==================================================== ========== ==================== ======= ================= ===============================

``cabac_array`` failed ``power``, ``ir`` and ``levels`` only because the
stream writer's sign-off, started a minute earlier, had not yet written
its report; a run of those three checks alone passed (IR 1.75%, 122.6 mW),
and a second full run was ended when the machine ran out of memory (the
router check's process was killed with six sign-offs running). The B and C
tops' first runs failed the same way and were started again; the B run
then passed, and the C run was stopped to free the machine.

In a later session, on the same build at commit ``1cf0c43``, the A top
ran again beside the compact derivative's two partitions, then the C top
beside the grade's top, and then the derivative's top alone, each after
its partitions' reports had been written. All six gave SIGNOFF PASS with
``--record``::

  SIGNOFF PASS cabac_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS cabac_array_c: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS cabac_array_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS row_encoder_compact: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS stream_writer_compact: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS cabac_array_compact: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The unit benches (``make unit``) passed at the same commit.

Own checks on the working build
-------------------------------

The own checks that ``make signoff`` runs were then run one by one on the
same build (flat timing, targets, equivalence, scan shift, four-state
reset, the C and D copies' benches, the bench at the grade's clock ratio,
``make check-selftest``). All passed but three of the grade's and the
derivative's: both D trials on their spares, and the test that the
mapping fails a gate left out of reach.

Those two trials were run with ``THREADS=4``, which rebuilt the grade and
the derivative at four threads. A fresh worktree of commit ``0293c1b``
built the grade at eight threads and gave the same failure::

  spare_trial_routed: nets 82 (36 of the patch), over 90.0 ps 1, worst 93.0 ps at eco_d_34
  spare_trial_routed: result: FAIL, eco_d_34 at 93.0 ps; 2 pins over the transition limit after, 0 before

``eco_d_34`` is a spare AO22x1 with its inputs joined, driving 29.7 um. The
trial mapped with the old arguments, which give a stand-in no stage
length, and the grade's and the derivative's tops still had the spare plan
of release 1.5: a light grid with one BUFx4 a point, and full clusters
over the registers alone. With the D top's mapping rules the grade's
mapping then failed outright::

  spare_patch: buffer: spare_5_buf0 drives 100.0 um to the loads of net8282, over its 70 um stage, for want of a free spare buffer toward them
  spare_patch: FAIL 1 nets need a spare buffer that the mapping could not find

Both tops now take the 800 MHz top's plan (registers at 28 um, held
address and handshake at 20 um, three BUFx4 a region cluster, two a grid
point), and the trials map with the D top's rules, restamped when those
arguments change. The derivative's top no longer leaves a gate out of
reach at 20 um without settling, so its bad-input test now tries reaches
from 20 down to 14 um and fails the mapping at 19 um.

================================= ================== ===================================
Figure                            Grade              Derivative
================================= ================== ===================================
Spares, share of the top's cells  2.06% to 1.93%     1.37% to 1.90%
Routed trial, worst changed net   93.0 to 68.2 ps    94.2 to 73.5 ps (before: 4 threads)
Routed trial, worst patch net     93.0 to 66.0 ps    94.2 to 51.8 ps (before: 4 threads)
Top sign-off setup                +68.8 to +101.3 ps +141.3 to +123.7 ps
Top sign-off hold, SS             +26.5 to +27.8 ps  +25.6 to +22.7 ps
Top sign-off hold, FF             +8.4 to +6.4 ps    +5.8 to +4.4 ps
Flat timing, SS setup and FF hold +39.3, +6.0 ps     +69.5, +1.4 ps
================================= ================== ===================================

The partitions' databases came out identical to the signed-off ones. The
two tops were signed off again with ``--record``::

  SIGNOFF PASS cabac_array_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS cabac_array_compact: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The derivative's flat hold at FF, +1.4 ps, is the thinnest figure of the
set. Flat timing, scan shift, four-state reset, the bump sources and the
routed trials' bad-input tests passed on the new tops.
