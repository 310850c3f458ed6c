Keep-out on the north-east quarter, and IR drop from the bumps
==============================================================

The top's keep-out for the reconstruction buffer was placed from the
stream writer's west edge and the north encoders' south edge, at
(158.976, 185.760) on a die of 292.032 x 341.280 um. The quarter of that
die starts at (146.016, 170.640), so encoder 1 and the horizontal spine
reached 13 um and 15 um into the buffer's quarter. The floorplan check
passed, because it took the quarter from the same edges.

Outline
-------

The keep-out is now exactly x from W/2 to W and y from H/2 to H. The north
arm (encoders 0 and 1 with the vertical spine) sets W/2, and encoder 1
ends 0.22 um from the keep-out. The south half then has 18 um to spare
beside a stream writer that must stay against the east and south edges,
so encoders 3 and 2 keep their channels and the vertical spine widens
from 26 um to 42 um south of the hub. The floorplan check now computes the
quarter from the die, checks every partition and SRAM outline, cell, row
and supply shape against it, and fails on a fixture of the old floorplan
(``tests/flow/test_check_targets.py``).

================================ ======================== ========================
Figure                           Before (commit f66c011)  After (commit 4e7eec4)
================================ ======================== ========================
Die                              292.032 x 341.280 um     307.584 x 341.280 um
Bounding box (goal 110,000 um2)  99,665 um2               104,972 um2
Keep-out                         133.056 x 155.520 um     153.792 x 170.640 um
L                                78,972 um2               78,729 um2
Encoder 1 inside the quarter     13 x 150 um              none
Vertical spine, north / south    26.1 / 26.1 um           26.1 / 41.7 um
Top setup at sign-off (SS)       +158.2 ps                +211.0 ps
Top hold at sign-off             +6.1 ps                  +8.5 ps
Flat timing, SS func setup       +59.4 ps                 +59.4 ps
Flat timing, hold (FF)           +8.0 ps                  +0.4 ps
================================ ======================== ========================

The flat FF hold figure is on ``se_tdata`` into the SE distributor's skid
register, the input whose margin the B stepping has to restore. It was
read on the build with the snapshot SRAM straps described below.

IR drop
-------

The top's configuration had no ``power.sources``, so every M9 strap was a
feed point and the top read 1.64% with the grid ideal at M9.
``flow/bump_sources.py`` now writes the sources from the routed DEF: each
rail has bumps on a 50 um pitch (VDD at odd multiples of 25 um, VSS half a
pitch further in both axes), none over the keep-out, and the points lie on
the rail's M9 straps under each 16 um pad, 4 um apart. ``make signoff``
checks that the committed file matches the routed top.

================================================== ========= ========= =====================================
Grid                                               VDD       VSS       Worst point
================================================== ========= ========= =====================================
M8 and M9 at 10.8 um, sources on every M9 strap    1.64%     n/a       run ``release_candidate``
M8 and M9 at 10.8 um, bump sources                 2.09%     2.17%     ``u_snapshot_1`` at (104.9, 174.7)
M8 and M9 at 5.4 um, SRAM M5 straps at 1.08 um     1.64%     1.60%     ``u_snapshot_2`` at (104.9, 165.7)
M8 and M9 at 5.4 um, no SRAM straps (committed)    1.70%     1.74%     the snapshot SRAMs
================================================== ========= ========= =====================================

With the bump sources, the map's worst region was the hub: the four
snapshot SRAMs at 14 to 15 mV, the top's cells beside them at 7.7 mV, the
partitions' supply points at 6 to 11 mV and the top's cells at the west
edge at 2 mV. Halving the M8 and M9 pitch brought the hub's cells to
4.3 mV and the partitions to 4.1 to 7.7 mV, so the lateral spread on the
thin top metal from bumps 50 um apart was most of the drop. Fine M5 straps
over the snapshot SRAMs left each SRAM about 7 mV over its neighbours and
gained only 0.06 to 0.14 points, while they cut the placed WNS from
189.6 ps to 92.5 ps and took the hold buffers from 3.23% to 5.93% of the
top's cell area, so they were taken out again.

The first run with the new grid failed DRC on M8.S.5 at (117.88, 339.96):
pdngen narrows a strap that a core edge cuts through to 0.1 or 0.2 um,
60 nm from a strip of the other net. The grid stage now removes M8 and M9
strips under 1 um wide with their vias (five at the top). DRC then passed.

Sign-off
--------

The top's sign-off of commit 4e7eec4's flow, with the directed cases of
commit 6fcad44 in the bench, is in the release run (run ``release``). The
run on the build with the SRAM straps gave::

  PASS  slack        36 of 36 items passed, 45 s
  PASS  ir           2 of 2 items passed, 442 s
  PASS  drc          3 of 3 items passed, 1052 s
  FAIL  mutants      2 of 3 items passed, 1099 s
          fail pending/all: nothing fails under the pending row cabac_array:mutants:all: remove the row
  PASS  goals        3 of 3 items passed, 0 s

The mutation check passed both draws with the new cases, so its pending
row was removed. The IR check of the committed grid (no SRAM straps) ran
alone::

  PASS  ir           2 of 2 items passed, 260 s

Not run on the committed grid before the release run: DRC and the rest of
the top's checks. Chip-level DRC across the keep-out's edge, where encoder
1 ends 0.22 um from the buffer, cannot be run here.
