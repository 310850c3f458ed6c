Two array hangs at the ports and their mends
============================================

Two hangs were found by stimuli at the array's ports alone, on the RTL of
every configuration. Both are mended in the RTL, each with a case in the
array bench that fails on the RTL before the mend and passes now. The
change was laid out once from RTL, and every configuration was signed off
again.

Faults and tests
----------------

Both cases run in run ``slice_order`` of the array bench, and each can be
run alone with ``+test=NAME``. The results before the mend come from the
bench with the new cases on the RTL of commit ``1f32dd7``.

.. list-table::
   :header-rows: 1
   :widths: 34 14 34 18

   * - Fault
     - Case
     - Before the mend (both simulators)
     - After
   * - Eight slices waiting for their tables stopped every encoder: ten
       rows in eight slices, row 0 with 880 bins a CTU, rows sent in
       raster order
     - ``slices_waiting``
     - No progress for 40,000 cycles: 10 of 10 commands, 5 of 10
       statuses, no entry-point table
     - BENCH PASS, row 9 reports fifth and row 0 sixth
   * - A beat of a row without a command waited behind a full command
       queue, in front of the beats that the queued rows needed
     - ``full_queue_stray``
     - No progress for 40,000 cycles: 8 of 9 commands, 6 of 9 statuses,
       ``ORDER_ERRORS`` 0
     - BENCH PASS, ``ORDER_ERRORS`` 1

``slices_waiting`` also requires row 9 to report before row 0, so the
eighth slice opens while the first table is still owed, and
``full_queue_stray`` requires the stray beat to be taken with
``seq_cmd_ready`` low after exactly eight commands. Each of these two
guards failed on an altered case (row 0 made small; the stray beat moved
to the end of the stream) on the mended RTL.

Mends
-----

Stream writer. The entry-point assembler held every encoder's credit while
eight slices waited for their tables. Each encoder starts its rows on its
own and the top opens slices until 16 tables are owed, so seven later
slices could open on encoders 1 to 3 while the oldest open slice still had
a row coding on encoder 0. The eighth opening then stopped that row, so its
table never went out. The gate is removed. The top's hold on openings at 16
owed tables is what the assembler's slice list holds.

Top. The distributor held a beat of a row without a command while the
command queue was full, in front of the beats that the queued rows
needed. It now holds such a beat only while the queue is empty and in the
first cycle after the command port opens, and discards and counts it
otherwise. The plan's third storage limit, a beat without a command behind
a full queue, is gone.

The bench and the command rule
------------------------------

Four cases of the array bench (``row_sweep``, ``tail_offer``,
``short_bursts`` and ``queued_rows``) sent beats of rows whose commands
still waited behind a full queue, which breaks the integration notes'
command rule, and hung on the mended RTL. The model now writes, for every
case, the index of the command that each beat belongs to
(``beat_cmds.hex``), and the bench holds each beat until that command has
been taken. Which beats a case sends, and in what order, is unchanged. The
top's unit bench does the same, and its picture-boundary test now expects
two order errors, as its rule a and rule b tests do: the early beat of the
next picture's row 0 arrives with the row queued, so its CTU end is owed
and the row's last beat is discarded too. It reads the same on the RTL
before the mend.

With the source keeping the rule, the array bench no longer sends a beat
ahead of its command into an empty queue or in the cycle after the port
opens. The top's unit bench still does (its wavefront test).

Layout
------

The row encoder's RTL did not change, and its databases came out as
before. The stream writer and the top of every configuration were built
again from RTL at eight threads, the B and C steppings by their ECO
scripts on the new databases, and the D top by the spare mapping on the new
C top. Figures of the flow at the A stepping, before sign-off:

================== ======================= =======================
Figure             stream_writer           cabac_array
================== ======================= =======================
Synthesized cells  19,052 (18,604)         11,121 (11,169)
Placed, setup      +55.0 ps (+89.5 ps)     +242.2 ps (+142.0 ps)
Routed, setup      +60.0 ps (+60.1 ps)     +106.9 ps (+138.2 ps)
Routed cells       24,054 (23,886)         18,398 (18,297)
================== ======================= =======================

The D change's mapping onto the new C top's spares failed: the held
address lay 130 um from the counters and 60 um from the handshake
registers, and its one cluster ran out of the decodes' gates and the
chains' first buffers::

  spare_patch: no free spare buffer within reach of the driver of eco_d_4 at (77.9, 267.7) or of a copy of it (109.7 um long)
  spare_patch: no free spare buffer within reach of the driver of eco_d_3 at (88.3, 292.0) or of a copy of it (26.5 um long)
  spare_patch: buffer: spare_35_buf1 drives 134.1 um to the loads of _02651_, over its 70 um stage, for want of a free spare buffer toward them

Two clusters at the held address left the chain that takes the commit to
its decodes 73.0 um past the handshake's last cluster, against a 70 um
stage. The spare plan now gives each region a least cluster count
(counters six, held address two) and adds clusters at even steps between
groups of region clusters more than 60 um apart (plan, "Spare cells"). Two
clusters at every point of the held address were tried first and took the
grade's top to 2.24% of its cell area, over the 2.2% that
``flow/targets.py`` allows. The counters' least count came from the
derivative, whose counters packed into 54 x 35 um left one tap without a
buffer by its driver.

==================================== ================ ================ ================
D change on the spares, routed trial 800 MHz D top    Grade            Derivative
==================================== ================ ================ ================
Worst changed net                    78.4 ps          78.1 ps          65.3 ps
Worst patch net                      67.7 ps          45.8 ps          61.2 ps
Spares, share of the top's cells     2.09%            1.99%            1.78%
Region clusters (with bridges)       17               17               15
==================================== ================ ================ ================

The earlier plan's trials read 88.5, 68.2 and 73.5 ps on the tops of the
earlier RTL. The D database changes no cell.

B stepping hold
---------------

The first sign-off of ``stream_writer_b`` failed ``slack`` by 0.5 ps, on
one input port path, where the ECO's own timing read +5.2 ps::

  fail hold/func/FF: -0.000476 ns (at least 0), bs_data[13] to g_lane[0].u_staging.word_data[13]$_DFF_P_/D; 1 of 9933 endpoints miss, by 0.000476 ns in all

The sign-off counts the input budget from an earlier register's clock
arrival (86.3 ps against the ECO's 90.0 ps) and read the data path 1.2 ps
shorter. The ECO now keeps 6 ps of hold in hand at the stream writer, as at
the top, and the B stream writer leaves it at +9.4 ps of hold at FF with
setup unchanged. The row encoder's and the top's B, C and D databases came
out identical.

Grade's port buffer
-------------------

The grade's top first failed ``electrical`` on one item::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: se_tvalid

Setup repair at placement had taken the buffer off ``se_tvalid`` and left
the port on an AND2x4. The grade's top now keeps its port buffers out of
repair, as the derivative's does (672 kept), and was laid out again: setup
+67.4 ps and hold at FF +5.8 ps in the flow's timing, against +99.6 ps and
+7.9 ps before, with the same spare clusters (1.99% of its cells) and a D
trial at 78.1 ps (patch nets 45.8 ps). Its partitions are unchanged.

Sign-off
--------

Each configuration ran ``signoff run ... --record`` on that build, three or
four side by side, the tops after their partitions:

===================== ============ ========== ==================== ======= ================= ===============================
Configuration         Verdict      Setup (ps) Hold, SS and FF (ps) IR drop Synthesized cells Mutants caught, all and control
===================== ============ ========== ==================== ======= ================= ===============================
row_encoder           SIGNOFF PASS +81.8      +24.0, +8.6          0.47%   22,934            96.7%, 95%
stream_writer         SIGNOFF PASS +66.8      +20.1, +4.5          0.45%   19,047            93.3%, 100%
cabac_array           SIGNOFF PASS +149.7     +26.8, +10.7         1.75%   11,112            93.3%, 95%
row_encoder_b         SIGNOFF PASS +81.8      +19.0, +3.6          0.47%   22,934            96.7%, 95%
stream_writer_b       SIGNOFF PASS +66.8      +21.6, +5.2          0.45%   19,047            93.3%, 100%
cabac_array_b         SIGNOFF PASS +147.0     +30.8, +9.8          1.75%   11,112            93.3%, 95%
row_encoder_c         SIGNOFF PASS +68.7      +19.0, +3.6          0.47%   23,040            96.7%, 95%
stream_writer_c       SIGNOFF PASS +66.8      +21.6, +5.2          0.45%   19,047            93.3%, 100%
cabac_array_c         SIGNOFF PASS +147.0     +30.8, +9.8          1.75%   11,112            93.3%, 95%
cabac_array_d         SIGNOFF PASS +147.0     +30.8, +9.8          1.75%   11,164            93.3%, 95%
row_encoder_900       SIGNOFF PASS +51.8      +13.9, +1.5          0.45%   22,949            96.7%, 95%
stream_writer_900     SIGNOFF PASS +41.1      +25.1, +6.1          0.44%   18,558            93.3%, 100%
cabac_array_900       SIGNOFF PASS +86.3      +24.7, +5.1          1.96%   11,090            93.3%, 95%
row_encoder_compact   SIGNOFF PASS +82.2      +27.1, +7.2          0.47%   23,013            96.7%, 95%
stream_writer_compact SIGNOFF PASS +38.3      +21.3, +6.8          0.44%   18,558            93.3%, 100%
cabac_array_compact   SIGNOFF PASS +174.0     +24.3, +6.6          1.80%   11,141            93.3%, 95%
===================== ============ ========== ==================== ======= ================= ===============================

Own checks on the working build
-------------------------------

Flat timing, the targets of every level, the B-against-A, C and D
equivalence runs, scan shift and four-state reset of every stepping, the
grade and the derivative, the D trials of the grade and the derivative
with their bad-input tests, the array bench in both simulators (24 runs,
27.0 s in Verilator beside the sign-offs), ``make unit``,
``make bench-c bench-d``, the bench at the grade's clock ratio and
``make check-selftest`` passed on the build. A first run of the grade's
bench failed because the D copy was written again under it by a layout
run; it passed when run again alone. Flat timing, setup at SS and hold at
FF in ps:

============ ============ ============ ============ ============ ============
A            B            C            D            Grade        Derivative
============ ============ ============ ============ ============ ============
+64.5, +9.4  +64.2, +4.4  +55.2, +4.5  +55.2, +4.5  +39.3, +5.8  +44.9, +2.7
============ ============ ============ ============ ============ ============

Surviving mutants
-----------------

The tops' sign-offs leave a new survivor, #12, which holds the
distributor's ``wait_row`` at 0, so that a beat whose row is not yet its
encoder's stream row is discarded at once. A probe in the distributor and
the queue, over the twelve runs of the array bench, paired 695 rows' first
beats with their commands: the stream row was set on the edge after the
command's handshake in every case, which is also the earliest edge on
which the row's first beat reaches the distributor, and no beat was held.
With the mutant applied by hand, every run passed and the distributor's
trace matched the present RTL's cycle for cycle. A bench that lets a beat
go on its command's own edge, which breaks the command rule, kills it in
runs ``smoke`` and ``core_reset``. No legal case was added, and the
survivor is listed in the README.

The derivative's flat setup fell from +69.5 ps to +44.9 ps and its flat
hold at FF rose from +1.4 ps to +2.7 ps, still the thinnest flat figure.
