C stepping
==========

The C stepping limits coefficient levels in the row encoder and seeds spare
cells in every level, each by a script on the level's routed B database.
The B databases were rebuilt from commit 0943bbb with ``THREADS=8`` and
gave the release 1.0 figures (the row encoder's B ECO again added 0 cells
and resized 2). The C figures below come from the working checkout at
commit 7614286 (flow) and aa26760 (records): ``make -f flow/Makefile
layout-c``, then ``signoff run signoff/LEVEL_c.toml --record`` for each
level, which gave SIGNOFF PASS at all three, and the project's own checks.

Function patch
--------------

The patched RTL synthesized to 23,043 cells and 4,906 registers, against
22,937 and 4,905 at release 1.0. The extra register is
``s2_suffix[14]``, which synthesis dropped from the release netlist as
masked. It is not in the patch and the checker proves the C netlist equal
without it. ``flow/function_patch.py`` found 16 changed registers with
16,384 random patterns:

================================== ========================================
Register                           Change
================================== ========================================
``u_binarizer.rec_error``          Also pulses for an LVL record over the limit
``u_binarizer.u_levels.s1_level``  Bits 14 to 0 cleared when the level is over
                                   32,768 (bit 15 is unchanged)
================================== ========================================

=========================== ===========================================
Patch item                  Count
=========================== ===========================================
Cells added by the patch    66 (13 AO32, 14 OA331, 13 INV, 5 AND4, ...)
Cells removed (left dead)   17 (10 AO32, 5 OAI22, 1 AND4, 1 BUF)
Existing nets reused        127
D pins reconnected          16
Transition repair           27 buffers added, 14 cells resized
Start cells moved           3 (0.01% of the B cells, against 2%)
Nets rerouted (sign-off)    460, spares' tie nets included
Router violations           0
=========================== ===========================================

Right after the patch, 86 pins broke the 90 ps transition limit, because
the new cones load the level multiplexer's nets. One round of transition
repair cleared them.

Spares
------

============== ======== ===== ========== ============= =================
Level          Clusters Cells Area (um2) Share of area Largest distance
============== ======== ===== ========== ============= =================
row_encoder    24       528   49.7       1.24%         28.2 um
stream_writer  24       528   49.7       1.60%         14.9 um
cabac_array    22       484   45.5       2.04%         33.5 um
============== ======== ===== ========== ============= =================

Each cluster holds 4 INVx1, 2 BUFx2, 2 NAND2x1, 2 NOR2x1, one each of
AOI21x1, OAI21x1, AOI22x1, OAI22x1, XOR2x2, AO22x1 and SDFHx1, and 5
TIELOx1. The top has one cluster besides its 21 grid points, for a cell
left 36 um or more from the grid's spares. Figures are from
``flow/targets.py --c-def``. No start cell moved for the spares.

Timing before and after
-----------------------

Sign-off figures, worst over modes, B against C (B from release 1.0):

============== ============== ============== ============== ==============
Level          Setup SS, B    Setup SS, C    Hold FF, B     Hold FF, C
============== ============== ============== ============== ==============
row_encoder    +81.8 ps       +68.7 ps       +3.6 ps        +3.6 ps
stream_writer  +55.5 ps       +55.5 ps       +5.7 ps        +5.7 ps
cabac_array    +101.9 ps      +101.9 ps      +8.8 ps        +8.8 ps
============== ============== ============== ============== ==============

The row encoder lost 13 ps of setup on the paths through the new limit
logic into ``s1_level``. Hold at SS is +19.0, +26.5 and +25.7 ps. Flat
timing at the C stepping (``STEPPING=c flow/flat_timing.sh``) gave setup
+55.2 ps at SS and hold +4.5 ps at FF, against +68.8 ps and +4.4 ps at B.
The top's ECO read the C partitions' timing models and found nothing to
repair: every end met its 6 ps margin.

Equivalence and function
------------------------

================================================== =========================
Check                                              Result
================================================== =========================
Row encoder C netlist against the patched netlist  PASS, 9 s
Row encoder B netlist against the patched netlist  FAIL as it must, 10 s, on rec_error
Stream writer C against B                          PASS, 2 s
Top C against B                                    PASS, 1 s
Sign-off equiv of each C configuration             PASS
level_limit on release 1.0's RTL                   BENCH FAIL at the first byte of the case
level_limit on the C RTL (12 bench runs)           PASS
Scan shift and four-state reset, C netlists        PASS at every level
================================================== =========================

The sign-off function checks ran on the patched copy: coverage 99.6% and
99.4% (row encoder), 100% and 100% (stream writer), 99.6% and 99.3% (top);
mutants 96.7% and 95%, 90% and 95%, 93.3% and 90%.

Not done or not checked
-----------------------

* These figures came from the working checkout's build. Release 1.1, one
  ``make signoff`` of a fresh clone of commit ``f3deaee``, later gave the
  same figures (run record ``release``, section "Release 1.1: three
  steppings").
* The spare cells have not been used by a metal-only fix, so their
  routability for one is untried.
* The top's spare share (2.04%) is read against about 1 to 2%, not a
  strict 2%.
* The function patch's net reuse rests on random simulation; only the
  equivalence proof afterwards makes it sound.
