Release run of make signoff
===========================

``make signoff THREADS=8`` ran on a fresh clone of commit fca4c71 with an
empty build folder: synthesis, layout and views of every level, the bump
sources check, the sign-off of each level (partitions first), flat timing,
the target scripts, the scan shift and the four-state simulations. It took
43 min 16 s. Layout of all three levels took about 6 minutes of it, the
sign-off runs about 36.

The partitions gave SIGNOFF PASS. The top passed every check but
``record``, because ``runs/signoff.csv`` still held the figures of the old
outline::

  FAIL  record       15 of 18 items passed, 0 s
          fail core_area_um2: 1.0358e+05, recorded as 98301 (within 1.97e+03)
          fail die_area_um2: 1.0497e+05, recorded as 99665 (within 1.99e+03)
          fail wire_length_um: 2.2247e+05, recorded as 2.1794e+05 (within 4.36e+03)

That run's figures were committed (b42e2b6), and ``make signoff`` ran again
in the same clone at commit a602378, which changes no input of the flow, so
every stage was found up to date and only the checks ran again (44 min
8 s). Every level then gave SIGNOFF PASS and every own script passed.

Results
-------

============== ============ =====================================================================
Level          Verdict      Figures
============== ============ =====================================================================
row_encoder    SIGNOFF PASS setup +70.3 ps, hold +6.6 ps, IR 0.40%, 26,739 cells, mutants 100% / 95%
stream_writer  SIGNOFF PASS setup +55.5 ps, hold +10.7 ps, IR 0.33%, 21,442 cells, mutants 90% / 95%
cabac_array    SIGNOFF PASS setup +138.8 ps, hold +6.7 ps, IR 1.74% from the bumps, 15,864 cells,
                            mutants 93.3% / 90%, bounding box 104,972 um2
============== ============ =====================================================================

The partitions' figures equal those of run ``release_candidate``. The
top's setup slack is 19.4 ps below that run's (+158.2 ps), and its hold
0.6 ps above, on the new outline. Against the README before this run, the
top's IR drop rose from 1.64% to 1.74%, since it is now fed from the bumps
and not from every M9 strap.

Excerpt of the top's report::

  PASS  slack        36 of 36 items passed, 47 s
  PASS  ir           2 of 2 items passed, 470 s
  PASS  drc          3 of 3 items passed, 1123 s
  PASS  mutants      2 of 2 items passed, 1200 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS cabac_array: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Own scripts, same run::

  corner mode   flat WNS  flat TNS flat hold   top WNS   top TNS  top hold  verdict
  SS     func       59.4       0.0      11.6     110.4       0.0      27.8  PASS
  FF     func      388.0       0.0       3.7     384.2       0.0       8.4  PASS
  flat_timing.sh: PASS, 4 corner and mode pairs met
  targets: row_encoder: 5 passed, 0 failed
  targets: stream_writer: 5 passed, 0 failed
  targets: cabac_array: 16 passed, 0 failed
  scan shift cabac_array: PASS
  four state cabac_array: PASS

Second run, with the row encoder's change
-----------------------------------------

``make signoff THREADS=8`` ran again on a fresh clone of commit 3c8d09c,
which holds the bin grouper's change for long bypass runs (2f0c6e8), from
an empty build folder. It took 41 min 58 s.

============== ============ =====================================================================
Level          Verdict      Figures
============== ============ =====================================================================
row_encoder    SIGNOFF PASS setup +81.8 ps, hold +8.6 ps, IR 0.47%, 26,990 cells, 22,934 synthesized,
                            mutants 96.7% / 95%
stream_writer  SIGNOFF PASS as in the first run
cabac_array    SIGNOFF FAIL electrical and record; setup +97.0 ps, hold +8.8 ps, IR 1.74%
============== ============ =====================================================================

::

  FAIL  electrical   7 of 13 items passed, 40 s
          fail slew/func/SS: 1 pins over; worst clkbuf_4_1_0_core_clk/A 0.1375 ns (at most 0.12)
  FAIL  record       16 of 18 items passed, 0 s
          fail cell_area_um2: 2293.3, recorded as 2206.4 (within 44.1)
          fail setup_slack_ns: 0.096981, recorded as 0.13879 (within 0.025)

The row encoder's new views changed the top's placement, and one buffer
of the top's clock tree now sees a 137.5 ps transition at its input, over
the 120 ps limit, in every mode and corner. The top's cell area rose by
87 um2 and its setup slack fell by 41.8 ps, so the record check fails as
well. Flat timing (SS setup +68.8 ps, hold +14.3 ps, FF hold +1.9 ps), the
target scripts, the scan shift and the four-state simulations passed. The
failing items stand in ``signoff/pending``. The net that drives the slow
clock buffer has not been read yet, and is the next work.

Third run, with the top's long clock branches buffered
-------------------------------------------------------

The top's tree now places buffers every 60 um along long branches
(commit 59b03b8). ``make signoff THREADS=8`` ran on a fresh clone of that
commit from an empty build folder. The top's new figures (commit c55e8a1,
taken from a sign-off of the same layout in the working build) were pulled
into the clone before the top's sign-off began. They change no input of
the flow. The run took 47 min 58 s, and every level gave SIGNOFF PASS:

============== ============ =====================================================================
Level          Verdict      Figures
============== ============ =====================================================================
row_encoder    SIGNOFF PASS setup +81.8 ps, hold +8.6 ps, IR 0.47%, 26,990 cells, mutants 96.7% / 95%
stream_writer  SIGNOFF PASS setup +55.5 ps, hold +10.7 ps, IR 0.33%, 21,442 cells, mutants 90% / 95%
cabac_array    SIGNOFF PASS setup +123.3 ps, hold +6.4 ps, IR 1.75% from the bumps, 15,482 cells,
                            mutants 93.3% / 90%, power 121.6 mW
============== ============ =====================================================================

::

  PASS  ir           2 of 2 items passed, 515 s
  PASS  mutants      2 of 2 items passed, 1215 s
  PASS  drc          3 of 3 items passed, 1228 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS cabac_array: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

  corner mode   flat WNS  flat TNS flat hold   top WNS   top TNS  top hold  verdict
  SS     func       68.8       0.0      11.3     121.0       0.0      20.2  PASS
  FF     func      364.0       0.0       3.9     363.2       0.0       5.8  PASS
  flat_timing.sh: PASS, 4 corner and mode pairs met
  targets: cabac_array: 16 passed, 0 failed
  scan shift cabac_array: PASS
  four state cabac_array: PASS

The top's hold buffers came to 2.26% of its cell area, and the row
encoder's to 1.39%.

Not covered
-----------

The lock check is N/A outside the project's home, where the lock files are
not present. The B stepping's hold-buffer rows stay in ``signoff/pending``
as not measured.

Release 1.0: both steppings
---------------------------

``make signoff THREADS=8 RELEASE=1`` ran on a fresh clone of commit
``576d4ff`` with an empty build folder, and then ``make handoff
THREADS=8`` in the same clone. Every sign-off ran with ``--release``.
The make ended with exit 0 after 6,328 s (105 min 28 s). The hand-off
views took 32 s more, since the layouts were already built.

=============== ============= ======== ======= ====== ===================
Configuration   Verdict       Setup    Hold    IR     Cells added/resized
=============== ============= ======== ======= ====== ===================
row_encoder     SIGNOFF PASS  +81.8    +8.6    0.47%
stream_writer   SIGNOFF PASS  +55.5    +10.7   0.33%
cabac_array     SIGNOFF PASS  +123.3   +6.4    1.75%
row_encoder_b   SIGNOFF PASS  +81.8    +3.6    0.47%  0 / 2, none moved
stream_writer_b SIGNOFF PASS  +55.5    +5.7    0.33%  0 / 1, none moved
cabac_array_b   SIGNOFF PASS  +101.9   +8.8    1.75%  439 / 91, none moved
=============== ============= ======== ======= ====== ===================

Slacks are in ps, hold at 5 ps of uncertainty for A and 10 ps for B. The
lock check is not applicable in a clone that stands alone, and was run in
the working checkout (every configuration passes it there).

The own checks in the same run all pass:

- Flat timing, A: setup +68.8 ps (SS), hold +11.3 ps (SS) and +3.9 ps (FF).
  B: setup +68.8 ps, hold +20.3 ps (SS) and +4.4 ps (FF).
- Target scripts: 7, 7 and 18 items pass. B hold buffers 1.39%, 3.10% and
  3.75% against 8%. Every SRAM and partition keeps its place.
- B netlists proved equal to the A netlists at every level, and the proof
  fails on the planted fault.
- Scan shift and four-state reset simulations pass at both steppings.

Sign-off of the new bench and CI schedule
-----------------------------------------

The bench's register and case tasks moved into one process each (commit
``2cfb28a``, run ``ci_time``), and the sign-off runs the bench on the
RTL and on every netlist. ``make signoff THREADS=8 RELEASE=1`` therefore
ran again on a fresh clone of commit ``5248194`` with an empty build
folder. The make ended with exit 0 after 5,480 s (91 min 20 s).

Every configuration gave SIGNOFF PASS with ``--release``, and every
figure of the table above came out the same: setup, hold, IR drop, cell
counts and the cells added and resized by the ECOs, as well as coverage
and the mutant counts. The own checks passed as before, with the same
flat timing figures, and the bad-input tests of the own checks, which
``make signoff`` now runs in place of CI, passed 11 of 11 and 2 of 2.
The lock check is not applicable in that clone, and passes in the
working checkout.

Release 1.1: three steppings
----------------------------

``make signoff THREADS=8 RELEASE=1`` ran on a fresh clone of commit
``f3deaee`` with an empty build folder, and then ``make handoff
THREADS=8`` in the same clone. The clone stood beside the specification's
lock files, so the sign-off's lock check applied to every configuration
this time (at release 1.0 it was not applicable). Every sign-off ran with
``--release``. The make ended with exit 0 after 8,618 s (143 min 38 s):
the A and B part as before, then the C stepping's layout, sign-off and
own checks. ``make handoff`` took 60 s more, and wrote 11 files for each
level at each stepping (GDS, LEF, netlist, Liberty and SPEF at SS, TT and
FF, and the SDC of both modes).

=============== ============= ======== ======= ====== ============================
Configuration   Verdict       Setup    Hold    IR     Cells added/resized/moved
=============== ============= ======== ======= ====== ============================
row_encoder     SIGNOFF PASS  +81.8    +8.6    0.47%
stream_writer   SIGNOFF PASS  +55.5    +10.7   0.33%
cabac_array     SIGNOFF PASS  +123.3   +6.4    1.75%
row_encoder_b   SIGNOFF PASS  +81.8    +3.6    0.47%  0 / 2 / 0
stream_writer_b SIGNOFF PASS  +55.5    +5.7    0.33%  0 / 1 / 0
cabac_array_b   SIGNOFF PASS  +101.9   +8.8    1.75%  439 / 91 / 0
row_encoder_c   SIGNOFF PASS  +68.7    +3.6    0.47%  621 / 14 / 3 (0.011%)
stream_writer_c SIGNOFF PASS  +55.5    +5.7    0.33%  528 / 0 / 0
cabac_array_c   SIGNOFF PASS  +101.9   +8.8    1.75%  484 / 0 / 0
=============== ============= ======== ======= ====== ============================

Slacks are in ps, hold at 5 ps of uncertainty for A and 10 ps for B and
C. Every figure equals the one recorded before for the same
configuration (release 1.0 for A and B, run ``c_stepping`` for C), and
each report's ``record`` check passed against ``runs/signoff.csv``. Cells
added at C are the spares (528, 528 and 484) and, in the row encoder, 66
cells of the function patch and 27 repair buffers.

Excerpt of the top's C report::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  frozen       7 of 7 items passed, 88 s
          note: clock_tree: frozen.except allows 22 changes
          note: logic: frozen.except allows 22 changes
  PASS  equiv        6 of 6 items passed, 79 s
  PASS  slack        36 of 36 items passed, 72 s
  PASS  ir           2 of 2 items passed, 566 s
  PASS  mutants      2 of 2 items passed, 1368 s
  PASS  drc          3 of 3 items passed, 1528 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS cabac_array_c: 31 passed; not applicable: antenna, rebuilt, faults

The other verdict lines::

  SIGNOFF PASS row_encoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS stream_writer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cabac_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS row_encoder_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS stream_writer_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS cabac_array_b: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS row_encoder_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS stream_writer_c: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks in the same run all pass:

- Flat timing at C, in ps::

    corner mode   flat WNS  flat TNS flat hold   top WNS   top TNS  top hold  verdict
    SS     func       55.2       0.0      20.4      99.7       0.0      26.4  PASS
    SS     shift     444.8       0.0      20.4     444.8       0.0      26.4  PASS
    FF     func      352.8       0.0       4.5     352.0       0.0       9.2  PASS
    FF     shift     827.6       0.0       4.5     827.6       0.0       9.2  PASS

  At A and B, flat timing passed with the figures of release 1.0.
- Target scripts with the C databases: 12, 12 and 23 items pass. Hold
  buffers at C are 1.37%, 3.06% and 3.67% against 8%. Every SRAM and
  partition keeps its place from A to B and from B to C. Spares: 528
  (1.24%, largest distance 28.2 um), 528 (1.60%, 14.9 um) and 484 (2.04%,
  33.5 um).
- Equivalence: the B netlists equal the A netlists at every level, and
  the proof fails on the planted fault. The row encoder's C netlist
  equals the patched RTL's netlist (9 s), the stream writer's and the
  top's C netlists equal their B netlists (1 s each), and the row
  encoder's B netlist against the patched RTL's netlist gives
  NOT-EQUIVALENT (12 s), as it must.
- ``tests/eco/release_rtl.sh``: the level_limit case fails on release
  1.0's RTL, and no case before it.
- Scan shift and four-state reset simulations pass at A, B and C.
- The bad-input tests of the own checks pass: targets 14 of 14,
  equivalence 2 of 2, and the release-RTL check fails on the C RTL as it
  must.

The top's C mutant run left the same survivors as the working
checkout's C run: #6 and #12 (all), #91 and #109 (control), 28 of 30
and 18 of 20 caught.

Release 1.2: four steppings
---------------------------

``make signoff THREADS=8 RELEASE=1`` ran on a fresh clone of commit
``43a4e96`` with an empty build folder, beside the specification's lock files
so that the lock check applied to every configuration, and then ``make
handoff THREADS=8`` in the same clone. Every sign-off ran with
``--release``. The make ended after 5,944 s (99 min 4 s) with exit 2, from the D
configuration alone: the A, B and C part as at release 1.1, then the D
top's layout, sign-off and own checks. ``make handoff`` wrote 11 files
for each level at A, B and C, and for the top at D (33 s).

A first run of the same make on a fresh clone of commit ``9d00730``,
which lacks only the unit benches' make target, the test of review
finding R-D2 and documents, ended the same way after 6,193 s (103 min
13 s), with every verdict and figure below and the same checks passed in
each report; ``make handoff`` took 31 s there.

=============== ====================== ======== ======= ====== ============================
Configuration   Verdict                Setup    Hold    IR     Cells added/resized/moved
=============== ====================== ======== ======= ====== ============================
row_encoder     SIGNOFF PASS           +81.8    +8.6    0.47%
stream_writer   SIGNOFF PASS           +55.5    +10.7   0.33%
cabac_array     SIGNOFF PASS           +123.3   +6.4    1.75%
row_encoder_b   SIGNOFF PASS           +81.8    +3.6    0.47%  0 / 2 / 0
stream_writer_b SIGNOFF PASS           +55.5    +5.7    0.33%  0 / 1 / 0
cabac_array_b   SIGNOFF PASS           +101.9   +8.8    1.75%  439 / 91 / 0
row_encoder_c   SIGNOFF PASS           +68.7    +3.6    0.47%  621 / 14 / 3 (0.011%)
stream_writer_c SIGNOFF PASS           +55.5    +5.7    0.33%  528 / 0 / 0
cabac_array_c   SIGNOFF PASS           +101.9   +8.8    1.75%  484 / 0 / 0
cabac_array_d   SIGNOFF FAIL (frozen)  +101.9   +10.3   1.75%  86 / 9 / 3, and 21 removed
=============== ====================== ======== ======= ====== ============================

Slacks are in ps: hold at 5 ps of uncertainty for A and 10 ps for B to D,
the worst of SS and FF. Every figure equals the one recorded before for
the same configuration (release 1.1 for A to C, run ``d_stepping`` for
D), and each report's ``record`` check passed against
``runs/signoff.csv``, the D report's too (18 of 18 items).

``cabac_array_d`` is the remaining miss. Its one failing check is
``frozen``, item ``base_layers``: 756 changes against the routed C top
(the first of them decap and filler cells taken out to make room). The D
top is a functional ECO of the routed C top, because the change built
from spare cells alone left 18 pins over the 90 ps transition limit, the
worst at 145.8 ps: the spares near the counters are x1 cells in clusters
47 to 70 um apart (run ``d_stepping``). The item is listed in
``signoff/pending``, so the working checkout's sign-off reads SIGNOFF
OPEN; with ``--release`` a pending item fails. Every other check of the D
configuration passed, among them ``frozen``'s ports, pins, outline,
clock tree and the layers V7, M8, V8 and M9.

Excerpt of the top's D report::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  slack        36 of 36 items passed, 25 s
  PASS  equiv        6 of 6 items passed, 30 s
  FAIL  frozen       8 of 9 items passed, 36 s
          fail base_layers: 756 changes: FILLER_419_4035 (DECAPx6_ASAP7_75t_L gone from 218.97 114.21 MX), ... and 751 more
  PASS  rtl          6 of 6 items passed, 44 s
  PASS  bench        16 of 16 items passed, 96 s
  PASS  gatesim      24 of 24 items passed, 163 s
  PASS  lvs          7 of 7 items passed, 199 s
  PASS  ir           2 of 2 items passed, 242 s
  PASS  mutants      2 of 2 items passed, 642 s
  PASS  drc          3 of 3 items passed, 658 s
  PASS  levels       2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF FAIL cabac_array_d (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults

The other verdict lines are those of release 1.1, word for word::

  SIGNOFF PASS row_encoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS stream_writer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cabac_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS row_encoder_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS stream_writer_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS cabac_array_b: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS row_encoder_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS stream_writer_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS cabac_array_c: 31 passed; not applicable: antenna, rebuilt, faults

The own checks at D in the same run all pass:

- Flat timing at D, in ps (the D top with the C partitions' netlists and
  parasitics)::

    corner mode   flat WNS  flat TNS flat hold   top WNS   top TNS  top hold  verdict
    SS     func       55.2       0.0      20.4      99.4       0.0      31.2  PASS
    SS     shift     382.0       0.0      20.4     382.0       0.0      31.2  PASS
    FF     func      351.7       0.0       4.5     351.9       0.0      10.4  PASS
    FF     shift     795.6       0.0       4.5     795.6       0.0      10.4  PASS

- Target script with the D databases: hold buffers 3.66% of cell area
  against 8%, every SRAM and partition in its C place, 0 of 374 spares
  used in the D database, and 37 used (337 left) in the build from spares,
  by type and cluster as in run ``d_stepping``.
- Equivalence: the D netlist equals the D RTL's netlist (4 s), the build
  from spares equals it too (4 s), and the C netlist against it gives
  NOT-EQUIVALENT (8 s), as it must.
- Register cases: the D ``cfg_regs`` passes all 48; the C ``cfg_regs``
  fails 30, all 19 new clear and revision cases among them, and none of
  the 18 unchanged ones.
- Scan shift and four-state reset simulations pass at D, as at A to C.
- The bad-input tests of the own checks pass: targets 14 of 14,
  equivalence 2 of 2, the release-RTL check fails on the C RTL, and the
  register cases fail on a D RTL whose REVISION reads 2.
- The unit benches (``make unit``) pass in both simulators: every bench
  under ``tb/unit`` on the A and B RTL, the row encoder's also on the C
  copy, and the top's on the D copy. The top's reads around the end of a
  core reset (review finding R-D2) gave 60 with data and 4 with an error
  on both RTLs, and the top unit bench fails on a D RTL that takes
  requests during a core reset, as it must.

The build from spares, which the D sign-off does not judge, gave in the
same run what run ``d_stepping`` records: 37 spares, 0 cells changed, 0
router violations, and 5 of 25 gates without a free spare within 20 um.

Release 1.3: the 900 MHz grade
------------------------------

``make signoff THREADS=8 RELEASE=1`` ran on a fresh clone of commit
``cb74122`` with an empty build folder, beside the specification's lock
files so that the lock check applied to every configuration, and then
``make handoff THREADS=8`` in the same clone. Every sign-off ran with
``--release``. The make ended after 8,014 s (133 min 34 s) with exit 2,
from the D configuration alone: the A to D part as at release 1.2, then
the 900 MHz grade's layout of every level, its three sign-offs and its own
checks. ``make handoff``
took 44 s and wrote 11 files for each level at A, B and C, for the top at
D, and for each level of the grade (in ``build/g900/handoff/g900/``).

================= ====================== ======== ======= ====== ============================
Configuration     Verdict                Setup    Hold    IR     Cells added/resized/moved
================= ====================== ======== ======= ====== ============================
row_encoder       SIGNOFF PASS           +81.8    +8.6    0.47%
stream_writer     SIGNOFF PASS           +55.5    +10.7   0.33%
cabac_array       SIGNOFF PASS           +123.3   +6.4    1.75%
row_encoder_b     SIGNOFF PASS           +81.8    +3.6    0.47%  0 / 2 / 0
stream_writer_b   SIGNOFF PASS           +55.5    +5.7    0.33%  0 / 1 / 0
cabac_array_b     SIGNOFF PASS           +101.9   +8.8    1.75%  439 / 91 / 0
row_encoder_c     SIGNOFF PASS           +68.7    +3.6    0.47%  621 / 14 / 3 (0.011%)
stream_writer_c   SIGNOFF PASS           +55.5    +5.7    0.33%  528 / 0 / 0
cabac_array_c     SIGNOFF PASS           +101.9   +8.8    1.75%  484 / 0 / 0
cabac_array_d     SIGNOFF FAIL (frozen)  +101.9   +10.3   1.75%  86 / 9 / 3, and 21 removed
row_encoder_900   SIGNOFF PASS           +51.8    +1.5    0.45%  built from RTL at 1.111 ns
stream_writer_900 SIGNOFF PASS           +26.8    +7.7    0.41%  built from RTL at 1.111 ns
cabac_array_900   SIGNOFF PASS           +74.8    +7.7    1.96%  built from RTL at 1.111 ns
================= ====================== ======== ======= ====== ============================

Slacks are in ps: hold at 5 ps of uncertainty for A and 10 ps for B to D
and the grade, the worst of SS and FF, and setup at 1.25 ns, or 1.111 ns
for the grade. Every figure equals the one recorded before for the same
configuration (release 1.2 for A to D, run ``grade_900`` for the grade),
and each report's ``record`` check passed against ``runs/signoff.csv``.
The one miss is ``cabac_array_d`` on ``frozen`` ``base_layers``, as at
release 1.2 and for the same cause, listed in ``signoff/pending``.

The grade's verdict lines::

  SIGNOFF PASS row_encoder_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS stream_writer_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cabac_array_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The grade's own checks in the same run, each as in run ``grade_900``:
flat timing PASS (setup +39.3 ps at SS func, hold +7.8 ps at FF); the
targets PASS at every level (11, 11 and 22 items: Vt mix, hold buffers,
spares, die, pins and macro places against the 800 MHz part's); the D
change mapped onto the grade's spares, 24 gates and 11 buffers within
20 um, worst estimated transition 68.0 ps; scan shift and four-state reset
PASS at every level; the bench at 1.110 ns against 10 ns, 30 of 30 in both
simulators. The own checks of A to D passed as at release 1.2, and the
bad-input tests passed, the grade bench runner's planted fault and the
grade's target cases among them.

Release 1.4: the compact derivative
-----------------------------------

``make signoff THREADS=8 RELEASE=1`` ran on a fresh clone of commit
``4ad3fda`` with an empty build folder, beside the specification's lock
files so that the lock check applied to every configuration, and then
``make handoff THREADS=8`` in the same clone. Every sign-off ran with
``--release``. The make ended after 11,522 s (192 min 2 s) with exit 2,
from the D configuration alone: the A to D part and the 900 MHz grade as
at release 1.3, then the compact derivative's layout of every level, its
three sign-offs and its own checks. CI from another fresh clone ran on
four pinned cores beside it for its first 13 minutes. ``make handoff``
took 69 s and wrote 11 files for each level at A, B and C, for the top at
D, and for each level of the grade and of the derivative (in
``build/compact/handoff/compact/``).

===================== ====================== ======== ======= ====== =============================
Configuration         Verdict                Setup    Hold    IR     Note
===================== ====================== ======== ======= ====== =============================
row_encoder           SIGNOFF PASS           +81.8    +8.6    0.47%
stream_writer         SIGNOFF PASS           +55.5    +10.7   0.33%
cabac_array           SIGNOFF PASS           +123.3   +6.4    1.75%
row_encoder_b         SIGNOFF PASS           +81.8    +3.6    0.47%
stream_writer_b       SIGNOFF PASS           +55.5    +5.7    0.33%
cabac_array_b         SIGNOFF PASS           +101.9   +8.8    1.75%
row_encoder_c         SIGNOFF PASS           +68.7    +3.6    0.47%
stream_writer_c       SIGNOFF PASS           +55.5    +5.7    0.33%
cabac_array_c         SIGNOFF PASS           +101.9   +8.8    1.75%
cabac_array_d         SIGNOFF FAIL (frozen)  +101.9   +10.3   1.75%  pending base_layers
row_encoder_900       SIGNOFF PASS           +51.8    +1.5    0.45%  1.111 ns
stream_writer_900     SIGNOFF PASS           +26.8    +7.7    0.41%  1.111 ns
cabac_array_900       SIGNOFF PASS           +74.8    +7.7    1.96%  1.111 ns
row_encoder_compact   SIGNOFF PASS           +82.2    +7.2    0.47%  61.992 x 126.360 um
stream_writer_compact SIGNOFF PASS           +49.0    +3.1    0.32%  138.240 x 95.580 um
cabac_array_compact   SIGNOFF PASS           +138.1   +5.4    1.79%  85,026 um2 bounding box
===================== ====================== ======== ======= ====== =============================

Slacks are in ps, the worst of SS and FF, with the hold uncertainty of
each configuration. Every figure of A to D and the grade equals release
1.3's, and the derivative's equal the working checkout's (run
``compact``); each report's ``record`` check passed against
``runs/signoff.csv``. The one miss is ``cabac_array_d`` on ``frozen``
``base_layers``, as at releases 1.2 and 1.3, listed in
``signoff/pending``.

The derivative's verdict lines::

  SIGNOFF PASS row_encoder_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS stream_writer_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS cabac_array_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The derivative's own checks in the same run, each as in run ``compact``:
flat timing PASS (setup +56.6 ps at SS func, hold +5.8 ps at FF); the
targets PASS at every level (8, 8 and 26 items, the bounding box, keep-out
and pin edges among them); the D change on the derivative's spares, 23
gates and 10 buffers within 19.8 um, routed and extracted with the worst
patch net at 68.3 ps; the spare mapping's check failing on gates left
where the joint assignment put them (2 gates out of reach in this clone);
scan shift and four-state reset PASS at every level. The grade's routed
trial passed (worst patch net 83.5 ps) and failed at a 20 ps limit, as it
must. The own checks of A to D and the grade passed as at release 1.3,
and the bad-input tests passed.

Release 1.5: the metal-only D stepping
--------------------------------------

``make signoff THREADS=8 RELEASE=1`` ran on a fresh clone of commit
``fcf0aa5`` with an empty build folder, beside the specification's lock
files so that the lock check applied to every configuration, and then
``make handoff THREADS=8`` in the same clone. Every sign-off ran with
``--release``. The make ended after 9,933 s (165 min 33 s) with exit 0.
CI from another fresh clone of the same commit ran on four pinned cores
beside it and passed in 13 min 35 s. ``make handoff`` took 43 s and wrote
11 files for each level at A, B and C, for the top at D, and for each level
of the grade and of the derivative, each folder with its ``MANIFEST``.

===================== ====================== ======== ======= ====== =============================
Configuration         Verdict                Setup    Hold    IR     Note
===================== ====================== ======== ======= ====== =============================
row_encoder           SIGNOFF PASS           +81.8    +8.6    0.47%
stream_writer         SIGNOFF PASS           +55.5    +10.7   0.33%
cabac_array           SIGNOFF PASS           +123.3   +6.4    1.75%
row_encoder_b         SIGNOFF PASS           +81.8    +3.6    0.47%
stream_writer_b       SIGNOFF PASS           +55.5    +5.7    0.33%
cabac_array_b         SIGNOFF PASS           +101.9   +8.8    1.75%
row_encoder_c         SIGNOFF PASS           +68.7    +3.6    0.47%
stream_writer_c       SIGNOFF PASS           +55.5    +5.7    0.33%
cabac_array_c         SIGNOFF PASS           +101.9   +8.8    1.75%
cabac_array_d         SIGNOFF PASS           +101.9   +8.8    1.75%  metal-only, base layers kept
row_encoder_900       SIGNOFF PASS           +51.8    +1.5    0.45%  1.111 ns
stream_writer_900     SIGNOFF PASS           +26.8    +7.7    0.41%  1.111 ns
cabac_array_900       SIGNOFF PASS           +74.8    +7.7    1.96%  1.111 ns
row_encoder_compact   SIGNOFF PASS           +82.2    +7.2    0.47%  61.992 x 126.360 um
stream_writer_compact SIGNOFF PASS           +49.0    +3.1    0.32%  138.240 x 95.580 um
cabac_array_compact   SIGNOFF PASS           +138.1   +5.4    1.79%  85,026 um2 bounding box
===================== ====================== ======== ======= ====== =============================

Slacks are in ps, the worst of SS and FF, with the hold uncertainty of
each configuration. All sixteen configurations give SIGNOFF PASS, and
``signoff/pending`` is empty. Each report's ``record`` check passed
against ``runs/signoff.csv``. Every figure of every configuration but
``cabac_array_d`` equals release 1.4's, apart from the simulators' run
times, read figure by figure from the two releases' reports.

``cabac_array_d`` is now attempt 3's build (run ``d_metal_only``):

::

  SIGNOFF PASS cabac_array_d: 31 passed; not applicable: antenna, rebuilt, faults

============================= ================== ==================
Figure                        Release 1.4        Release 1.5
============================= ================== ==================
Verdict                       SIGNOFF FAIL       SIGNOFF PASS
                              (frozen, pending)
Cells added, moved, resized,  86, 3, 9, 21       0, 0, 0, 0
removed
Nets rerouted                 270                67
Setup, SS func                +101.9 ps          +101.9 ps
Hold, SS and FF func          +30.3, +10.3 ps    +25.7, +8.8 ps
Cell area                     2,278.6 um2        2,273.6 um2
Wire length                   223,052 um         221,453 um
Power at TT                   121.66 mW          121.66 mW
============================= ================== ==================

The D stepping's own checks in the same run: the routed trials (attempt 2
``FAIL, _02717_ at 98.2 ps``, attempt 3 ``PASS``), the connection-list
check refusing all five bad lists, the D netlist equivalent to the D RTL's
netlist and the C netlist failing against it, attempt 1's build equivalent
too, flat timing PASS (setup +55.2 ps, hold +4.5 ps at FF), the targets
(24 of 374 spares used), the register cases failing on C and passing on D,
scan shift and four-state reset at D. The D sign-off's bench ran the clear
in a stream of discards on the D copy (``128 discards between reads and 128
after the clear``). ``make signoff`` did not run ``tests/eco/d_port_clear.sh``,
which shows the C RTL failing it; CI at the same commit ran it (6 runs on
D passing, 6 on C failing), and ``make signoff-d`` runs it from commit
``c6f2cc4``. ``make check-selftest`` passed with the new
planted fault (``the top unit bench fails on a D RTL whose ring crossing
is armed at reset, as it must``), and the own checks of A to C, the grade
and the derivative passed as at release 1.4.

Release run of the mended RTL
-----------------------------

``make signoff THREADS=8 RELEASE=1`` ran on a fresh clone of commit
``fb13a7a`` with an empty build folder, beside the specification's lock
files, from 08:46. Commit ``fb13a7a`` holds the mended RTL and the bench's
three cases for surviving mutants, but not the bench's reset-drain mend
(``7d00055``) or the grade's and the derivative's new top spares
(``d19790a``). The session's time ran out before the make ended, so this
is not a release: the run was stopped at 12:43, during the sign-off of
the grade's top (on release 1.5's top spare plan, which ``d19790a``
replaced). The grade's two partitions had given SIGNOFF PASS with
``--release``, each ``record`` check passing (``row_encoder_900`` +51.8
ps, ``stream_writer_900`` +32.2 ps, their databases identical to the
working checkout's), and the derivative's part did not run. CI from two fresh
clones ran beside it and passed, at ``0293c1b`` in 874 s and at
``d00ede0`` in 981 s.

===================== ============ ======== ============ ====== ==========
Configuration         Verdict      Setup    Hold, SS, FF IR     Mutants
===================== ============ ======== ============ ====== ==========
row_encoder           SIGNOFF PASS +81.8    +24.0, +8.6  0.47%  96.7%, 95%
stream_writer         SIGNOFF PASS +57.0    +23.5, +9.9  0.41%  90%, 100%
cabac_array           SIGNOFF PASS +153.0   +19.7, +7.4  1.75%  96.7%, 95%
row_encoder_b         SIGNOFF PASS +81.8    +19.0, +3.6  0.47%  96.7%, 95%
stream_writer_b       SIGNOFF PASS +57.0    +18.5, +4.9  0.41%  90%, 100%
cabac_array_b         SIGNOFF PASS +152.7   +27.0, +8.3  1.75%  96.7%, 95%
row_encoder_c         SIGNOFF PASS +68.7    +19.0, +3.6  0.47%  96.7%, 95%
stream_writer_c       SIGNOFF PASS +57.3    +18.7, +4.9  0.40%  90%, 100%
cabac_array_c         SIGNOFF PASS +152.7   +27.0, +8.3  1.75%  96.7%, 95%
cabac_array_d         SIGNOFF PASS +152.7   +27.0, +8.3  1.75%  96.7%, 95%
===================== ============ ======== ============ ====== ==========

Slacks are in ps. Every sign-off ran with ``--release``, and each
report's ``record`` check passed against ``runs/signoff.csv``: every
figure equals the working checkout's. The mutation figures come from the
bench with the three new cases; the top's survivors are #5 and #91, the
stream writer's #5, #17 and #21.

The own checks of A to D in the same run all passed: flat timing at A to
D, the targets of every level and stepping (53 of 451 spares used at D),
the B-against-A, C-against-B, C-against-patched and D-against-D-RTL
equivalence runs with the two that must fail failing, the D routed trial
(``result: PASS``), its wire spans and gap test, the register cases and
the clear in a stream of discards on D and C, the release-RTL cases, scan
shift and four-state reset at every stepping, the unit benches and
``make check-selftest``.
