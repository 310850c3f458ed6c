Compact derivative
==================

The compact derivative is the D stepping's function built afresh from RTL
at every level at 800 MHz, with the B stepping's hold and transition limits
from the first stage, in an L whose bounding box is at most 88,000 um2
(plan, section "Compact derivative"). Its databases lie in
``build/compact``.

The figures below come from the working checkout at commit ``3d50034`` and the
commits after it that change no layout input: ``make layout-compact
THREADS=8`` (the last floorplan below), the sign-off of
``row_encoder_compact``, ``stream_writer_compact`` and
``cabac_array_compact`` with ``--record``, partitions first, and the
derivative's own checks as ``make signoff-compact`` runs them. Release 1.4
(commit ``4ad3fda``) gave the same figures from a fresh clone (run record
``release``).

Runs
----

Each run below built the named levels from RTL with ``make
compact-<target> THREADS=8`` or ``make layout-compact THREADS=8``, and was
judged at placement and global route before detailed routing. The
congestion figures are ``flow/congestion_probe.tcl``'s share of the
adjusted track capacity that global route used over the named region.

=== ==================================== ==========================================
Run What changed                         Result
=== ==================================== ==========================================
1   Row encoder at 66% (61.992 x         Placed at 72.7%, global route +71.1 ps
    130.680 um), the first floorplan     with one gcell at 108% of the adjusted
                                         capacity (south-west corner); context
                                         file 52%, 66%, 46% of M2, M3, M4;
                                         routed +82.4 ps, 0 violations, 75.1% of
                                         the rows
2   Stream writer at 56% (125.766 x      FAIL at global route: placed -45.0 ps,
    95.580 um), synthesized at 1,250 ps  global route -85.0 ps. The planner's
                                         line-address accumulate came out of
                                         synthesis as a plain ripple of 36 full
                                         adders (synthesis slack -52.6 ps), which
                                         repair cannot shorten
3   Stream writer synthesized at         Placed +60.0 ps, global route +29.7 ps,
    1,111 ps (the grade's netlist),      routed +36.1 ps, 0 violations, 69.5% of
    timed at 1,250 ps                    the rows
4   Stream writer filling the south      Global route +31.4 ps (8 gcells over
    half (136.080 x 93.420 um core,      the adjusted capacity, all in SRAM pin
    45.1%), so that encoder 2 ends west  channels); routed +40.8 ps, 0
    of the midline                       violations, 55.9% of the rows
5   Top on run 1's encoder, spines 19.2  Bounding box 85,026 um2. Global route
    and 20.5 um                          +94.3 ps, 42 gcell edges over the
                                         adjusted capacity, the tightest at the
                                         inside corner (104%). The cut between
                                         encoder 2 and the keep-out (9.7 um) at
                                         119%, 121%, 118% of M2, M3, M4. Routed
                                         +129.6 ps, 0 violations, hold FF +4.1 ps
6   Encoder at 68% (61.992 x 126.360     Same bounding box. Encoder: global
    um), horizontal spine 29.2 um        route +66.5 ps, context file 56%, 71%,
                                         47%; routed +71.9 ps, 79.0% of the
                                         rows. Top: the cut (14.0 um) at 69%,
                                         71%, 83%; routed +143.0 ps. FAIL: top
                                         spares 2.23% of the cell area
7   Top spare region at 26 um, not 20    Top spares 1.87%. Sign-off FAIL on
                                         ``electrical`` alone: setup repair at
                                         the placed stage had taken the buffers
                                         off ``se_tdata[12]``, ``[27]`` and
                                         ``[48]`` (``port_buffers``)
8   Port buffers kept out of repair at   PASS: every target of the table below.
    the top (``keep_port_buffers``)      Partitions unchanged (their placed
                                         databases came out identical)
=== ==================================== ==========================================

Keeping the port buffers cost the top setup margin (+196.9 to +112.3 ps
in the flow) and took its hold buffers from 3.5% to 6.1% and its SLVT
share from 1.3% to 3.8%, because the kept buffers sit on the
syntax-element inputs' short paths. The flag is set at the compact top
alone, so no other level's stages changed.

Run 5 routed without a violation, so the 20.5 um spine was not a miss,
but the corner cut was over the adjusted capacity on three layers, with
nothing left for an ECO's wires, so run 6 moved the area into the spine.
Run 1's encoder and run 5's top are kept in the record only.

Two accidents rebuilt the derivative's databases with the wrong settings
while run 7 was being checked. A first version of the spare-mapping test
called make without the derivative's variables, which rebuilt every level
of ``build/compact`` and ``build/g900`` with the 800 MHz part's settings,
and a later ``make spares-compact THREADS=2`` rebuilt ``build/compact`` at
two threads, since the stamps hold the thread count. Both were rebuilt with
``make layout-compact THREADS=8`` and ``make layout-900 THREADS=8``, and
every level's final figures came back equal to the figures before (for
example +196.9 ps and +4.4 ps at the compact top, +70.0 ps and +7.8 ps at
the grade's top). The sign-off runs that were under way were stopped and
run again, and the test now reads the flow's arguments without running
make.

The flow's own figures of run 8:

============== ========= ========= ========= ============ ========== =========
Level          Placed    After     Global    Final        Final hold Final
               setup     tree      route     setup (ps)   FF (ps)    rows used
               (ps)      (ps)      (ps)
============== ========= ========= ========= ============ ========== =========
row_encoder    +99.0     +77.6     +66.5     +71.9        +7.9       79.0%
stream_writer  +59.8     +41.8     +31.4     +40.8        +6.9       55.9%
cabac_array    +200.0    +119.1    +70.6     +112.3       +5.8       14.9%
============== ========= ========= ========= ============ ========== =========

Outlines and area
-----------------

=============== ======================== ======================== =========
Quantity        800 MHz part (A)         Compact                  Change
=============== ======================== ======================== =========
Row encoder     61.992 x 150.120 um      61.992 x 126.360 um      -15.8%
                (9,306 um2), 53.7% start (7,833 um2), 67.9% start
Stream writer   129.114 x 96.390 um      138.240 x 95.580 um      +6.2%
                (12,445 um2), 52.3%      (13,213 um2), 45.1%
Bounding box    307.584 x 341.280 um     293.760 x 289.440 um     -19.0%
                (104,972 um2)            (85,026 um2)
L               78,729 um2               63,769 um2               -19.0%
Vertical spine  26.1 um north, 41.7 um   19.2 um north and south
                south of the hub
Horizontal      31.3 um                  29.2 um
spine
Cell area       4,004.6, 3,106.7 and     4,231.7, 3,293.9 and
                2,194.0 um2              2,335.6 um2
=============== ======================== ======================== =========

The starting utilizations are ``flow/targets.py``'s, on the core rows of
the floorplan with the scan netlist's cells. The cell areas are the routed
levels', the 800 MHz part's at the A stepping; the derivative's include
the 10 ps hold repair and its spares, which the A stepping had not.

Sign-off
--------

Each configuration ran with ``--record`` in the working checkout, the
partitions first, on run 8's databases.

===================== ============= ========= ========= ========= =========
Configuration         Verdict       Setup     Hold      IR drop   Power at
                                    (ps)      (ps)                TT (mW)
===================== ============= ========= ========= ========= =========
row_encoder_compact   SIGNOFF PASS  +82.2     +7.2      0.472%    19.76
stream_writer_compact SIGNOFF PASS  +49.0     +3.1      0.316%    26.32
cabac_array_compact   SIGNOFF PASS  +138.1    +5.4      1.790%    122.32
===================== ============= ========= ========= ========= =========

The top's power is the array's, with the partitions' views. At 800 MHz
the same figures were 19.59, 26.27 and 121.99 mW (A stepping). The top's
drop is 1.79% on VDD and 1.74% on VSS, against the plan's first estimate
of 1.89% and the review's 2.17% on VSS (finding C-2). Its earlier sign-off
on run 7's top failed on ``electrical`` alone and measured the same drop.

Own checks
----------

========================================== =========================================
Check (script)                             Result
========================================== =========================================
Flat timing (``flow/flat_timing.sh``,      PASS: SS func setup +56.6 ps, hold
``STEPPING=compact``)                      +18.1 ps; FF hold +5.8 ps
Targets (``flow/targets.py --compact``)    PASS at every level: bounding box
                                           85,026 um2, keep-out equal to the
                                           north-east quarter, every pin on its
                                           edge, channels 0.2 to 5.4 um, hold
                                           buffers 2.36%, 4.86%, 6.10%, SLVT 0.4%,
                                           5.0%, 3.8%, spares 1.01%, 1.58%, 1.82%
Scan shift (``tests/dft/scan_shift.py``)   PASS at every level
Four-state reset (``tests/dft/four_state.py``) PASS at every level
Spare mapping with gates left out of       PASS (the check fails 4 gates on run
reach (``tests/flow/run_spare_settle_bad.sh``) 7's top and 2 on run 8's, as it must)
Routed trial at a 20 ps limit              PASS on the grade (the trial fails,
(``tests/flow/run_spare_trial_routed_bad.sh``) naming the nets)
========================================== =========================================

Spares and the D change
-----------------------

The D change's patch was mapped by ``flow/spare_patch.py`` onto each top's
free spares around the counters, with the gates settled one at a time so
that every gate ends within 20 um of the centre of what it joins, then
routed on a scratch copy of the routed top, extracted and timed at SS,
writing nothing back (``make spares-compact`` and ``make spares-900``,
``flow/spare_trial_routed.tcl``).

==================== ================ ================ =================== ===================
Top                  Gates, buffers   Farthest gate    Placement estimate  Routed and extracted
==================== ================ ================ =================== ===================
Compact derivative   23, 10           19.8 um          worst 80.3 ps       worst patch net 68.3 ps
                                                                           (``eco_d_17``), worst
                                                                           changed net 79.0 ps
900 MHz grade        24, 9            16.7 um          worst 65.7 ps       worst patch net 83.5 ps
                                                                           (``eco_d_30``, 24.4 um)
==================== ================ ================ =================== ===================

Every routed patch net is within 90 ps, the router left no violation,
and no pin in either top is over the transition limit after the patch.
The routed figure is higher than the estimate on the grade's longest patch
net (83.5 against 65.7 ps) and lower on the derivative's, so the estimate
is not a bound either way. Before the gates were settled, the joint
assignment had left 4 of the compact top's 23 gates 22.6 to 39.9 um from
what they join while reporting the mapping within 20 um. The grade's
release 1.3 figures (24 gates and 11 buffers within 16.7 um, worst
estimate 68.0 ps) came from that earlier mapping.

What was not done
-----------------

* The plan section and its review came after the derivative's first runs
  (runs 1 to 4), not before them as intended.
* The 150 um rule for top routes between registers is not kept (plan,
  "Compact derivative", Port budgets); the port budgets are met by timing.
* The row encoder's largest distance from a cell to a spare is 35.1 um,
  against 14 to 17 um in the grade, and the D change was not tried on a
  partition's spares.
* Why the VSS drop came out 3 mV under the estimate was not traced.
