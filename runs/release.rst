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
