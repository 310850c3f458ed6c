900 MHz grade
=============

The 900 MHz grade is the D stepping's function built afresh from RTL at
every level, with a core clock of 1.111 ns, the B stepping's hold and
transition limits from the first stage, and the 800 MHz part's outlines,
pins, SRAM and partition places, channels and power grid (plan, section
"900 MHz grade"). Its databases lie in ``build/g900``.

The figures below come from the working checkout at commit 7731fd8 and
the commits after it that change no layout input: ``make layout-900
THREADS=8`` (the fifth build below), the sign-off of ``row_encoder_900``,
``stream_writer_900`` and ``cabac_array_900`` with ``--record``, partitions
first, and the grade's own checks as ``make signoff-900`` runs them.
Release 1.3 (commit ``cb74122``) gave the same figures from a fresh clone
(run record ``release``).

Probe of the 800 MHz layouts
----------------------------

Before the first grade run, ``flow/grade_probe.tcl`` timed the routed
800 MHz databases (the C partitions and the D top, release 1.2's layouts)
at the grade's constraints at SS, with no repair. The second column is
that probe. The third is the same probe on the grade's own routed
databases, which shows where the grade's repair went.

============== ============================================= ========== ==========
Level          Endpoints                                     800 MHz    Grade
                                                             layout     (ps)
                                                             (ps)
============== ============================================= ========== ==========
row_encoder    whole level                                   -83.8      +39.3
row_encoder    binarizer                                     -83.8      +39.3
row_encoder    syntax-element FIFO                           -37.4      +61.0
row_encoder    regular-bin update (coder and low register)   -18.5      +50.7
row_encoder    range register alone                          +38.1      +65.8
row_encoder    byte packer and row control                   -10.7      +92.4
row_encoder    context file                                  +14.4      +61.6
stream_writer  whole level                                   -69.4      +28.7
stream_writer  line-address arithmetic (planners)            -69.4      +36.8
stream_writer  staging                                       -38.5      +28.7
stream_writer  AXI port                                      -0.3       +40.4
stream_writer  completion (synchronous reset path)           +1.0       +32.7
cabac_array    whole level                                   -44.2      +70.0
cabac_array    distributor and substream route registers     -44.2      +70.0
cabac_array    scoreboard and queues                         +48.9      +75.5
cabac_array    register block                                +85.3      +192.0
cabac_array    snapshot and route registers                  +89.1      +146.1
============== ============================================= ========== ==========

The first probe (before the review) named the top's route registers
without their generate blocks and read the free ``scan_en`` into the ring
node at -47.3 ps. Review findings R-G4 and R-G6 moved both: the probe now
matches ``*u_bs_word.*`` and the like, and ``constraints/grade_900.sdc``
bounds the free scan enable by the shift period in the flow.

The planner's line address, which the review expected to need an RTL
change (R-G1), closed in synthesis: at 1,111 ps synthesis built the
accumulate with a faster structure, and the planner's worst path in the
grade is now its synchronous reset from ``core_rst_n`` (+36.8 ps), not the
adder. No RTL change was made for the grade.

Runs
----

Each build ran the whole grade from RTL (``make layout-900 THREADS=8``, 2
to 3 minutes) and was judged on the flow's figures and on
``flow/targets.py --grade-reference build``.

========= ============================================ ==========================================
Build     What changed                                 Result
========= ============================================ ==========================================
1         First build, with the review's fixes         Timing met at every level (final setup
                                                       +42.5, +24.0 and +94.6 ps). FAIL: 214,
                                                       579 and 536 pins differ from the 800 MHz
                                                       part's, because the pin placer places by
                                                       the netlist, and the top's spares are
                                                       2.35% of its cell area.
2         Pins placed by the pin placer at the         FAIL: every pin one unit off in status
          800 MHz floorplans' centres; top spare       (FIXED, not PLACED), the top's 184 M6 and
          region at 14 um                              M7 pins of odd width one unit wider; top
                                                       spares 2.40%
3         Pins placed with PLACED status; region       Partitions' pins equal; the top's 184
          at 18 um                                     pins still one unit wider; top spares
                                                       2.22%
4         Pins made in the database with the           Every pin of every level equal; top
          reference's rectangles                       spares still 2.22%
5         Top spare region at 20 um                    PASS: every target of the table below;
                                                       top spares 2.00%
========= ============================================ ==========================================

Timing closed by implementation alone: synthesis at 1,111 ps and the
flow's repair, with SLVT where a path needed it. The flow's own figures of
build 5:

============== ========= ========= ========= ============ ========== =========
Level          Placed    After     Global    Final        Final hold Hold
               setup     tree      route     setup (ps)   FF (ps)    repair
               (ps)      (ps)      (ps)                              cells
============== ========= ========= ========= ============ ========== =========
row_encoder    +66.0     +44.2     +33.8     +39.3        +4.8       709
stream_writer  +36.1     +19.1     +21.1     +28.7        +8.0       850
cabac_array    +94.7     +56.7     +36.4     +70.0        +7.8       653
============== ========= ========= ========= ============ ========== =========

Threshold mix
-------------

The grade bars RVT and SLVT flops, so every flop and clock buffer is LVT.

============== ============================= ============================= =========
Level          800 MHz part, A stepping       Grade                         SLVT flops
============== ============================= ============================= =========
row_encoder    0.2% SLVT (51 of 26,990)      0.4% SLVT (113 of 29,538)     0
stream_writer  3.3% SLVT                     11.2% SLVT (2,670 of 23,929)  0
cabac_array    2.6% SLVT                     0.8% SLVT (125 of 16,595)     0
============== ============================= ============================= =========

The stream writer takes the most SLVT: its planners' accumulate and its
reset fan-out into the completion, AXI and staging counters are mostly
SLVT cells. The rest of each level is LVT.

Sign-off
--------

================= ============= ========= ========= ======== ==========
Configuration     Verdict       Setup     Hold      IR drop  Leakage at
                                (ps)      (ps)               TT (mW)
================= ============= ========= ========= ======== ==========
row_encoder_900   SIGNOFF PASS  +51.8     +1.5      0.445%   0.427
stream_writer_900 SIGNOFF PASS  +26.8     +7.7      0.411%   0.711
cabac_array_900   SIGNOFF PASS  +74.8     +7.7      1.959%   0.544
================= ============= ========= ========= ======== ==========

Each run ended SIGNOFF PASS (28, 28 and 29 checks) with the sign-off's
``--record``, which wrote the grade's rows of ``runs/signoff.csv``; the
runs before it, without ``--record``, failed on ``record`` alone, since the
file had no row for the grade. The top's worst IR point is at the snapshot
SRAMs (13.7 mV on VSS at ``u_snapshot_1``, 13.3 mV on VDD at
``u_snapshot_2``), as the plan estimated (1.97%). The measures that the
plan names for more margin gain little: M5 straps over the snapshot SRAMs
took about 0.1 point for twice the hold buffers at 800 MHz (run
``keepout_quarter``), and legal 1.7 um M8 and M9 straps about 0.03 points
by the review's estimate (not built), so the grid stays the 800 MHz part's and the 0.04 points of margin are
listed as open. Power is 22.0, 29.5 and 136.7 mW at TT with the workload's
activity.

The row encoder's worst hold path is the partition's own port path, from
``scan_in[0]`` at zero input delay to the first flop of chain 0
(+1.5 ps); at the top, scan in reaches that pin through the top's scan
fan-out, and flat timing reads hold across the hierarchy at +7.8 ps. The
row encoder's equivalence check leaves 22 of 14,988 compare points, in the
context initializer's products, to 20,000 random cycles, and is not a
full proof there.

Own checks
----------

================================================ ====================================
Check (script)                                   Result
================================================ ====================================
Flat timing (``flow/flat_timing.sh``,            Setup +39.3 ps at SS func, hold
``STEPPING=g900``)                               +25.1 ps at SS and +7.8 ps at FF;
                                                 shift +217.8 ps
Targets (``flow/targets.py --grade-reference``)  PASS at every level (11, 11 and 22
                                                 items)
Scan shift (``tests/dft/scan_shift.py --build``) PASS, every chain of every level
Four-state reset (``tests/dft/four_state.py``)   PASS, every level
Bench at 1.110 ns against 10 ns                  The 12 runs pass in both simulators,
(``tests/grade/run_bench_900.sh``)               and the runner's checks of logs,
                                                 figures, period and copy; bins a cycle
                                                 4.60, hand-off 62 cycles
Bench runner on REVISION 2                       Fails as it must: 11 runs a simulator
(``tests/grade/run_bench_900_bad.sh``)           report REVISION
Target checks on bad inputs                      19 of 19, the grade's pin, SRAM, die
(``tests/targets/run_bad_inputs.sh``)            and spares cases among them
================================================ ====================================

The bench takes the core period from a plusarg on a 1 ps time step, so a
requested 1.111 ns runs at 1.112 ns (899.3 MHz) in both simulators, which
the runner measured from the bench's progress notes. The runner therefore
runs at 1.110 ns (900.9 MHz), the nearest period at or under 1.111 ns that
the step makes exactly. The bench's figures count core cycles, so they are
the same at 1.25, 1.112 and 1.110 ns; at 900 MHz the workload's 4.60 bins
a cycle is 4.14 G bins a second. The period is measured in 3 of the 12
runs, the ones long enough for two progress notes.

Spares and the D change
-----------------------

============== ========== =============== ================ ==============
Level          Clusters   Spare area      Largest cell-to- Pitch
                          (share)         spare distance
============== ========== =============== ================ ==============
row_encoder    24 full    53.5 um2, 1.28% 17.3 um          20 um grid
stream_writer  24 full    53.5 um2, 1.64% 14.7 um          24 um grid
cabac_array    22 light,  46.1 um2, 2.00% 32.5 um          56 um grid, 20 um
               1 patch,                                    over the registers
               10 full
============== ========== =============== ================ ==============

``make spares-900`` maps the D change onto the grade's routed top and
writes nothing back. The grade's netlist has no net that carries one of
the change's input terms (``held_addr[7:6]`` both low), so the trial builds
it from its two literals. The patch then has 24 gates (8 INV, 8 NAND2, 2
NOR2, 4 OAI21, 2 AOI21), and every one found a free spare of its type, or
its x2 twin, within 16.7 um of what it joins, against the 20 um bound. Eleven patch
nets reach more than 15 um from their drivers and get a spare BUFx4, XOR2
or AO22 as a buffer. The patched netlist matches the grade's own on 16,384
random patterns. Estimated from the placement in a session that writes
nothing back, the worst transition on the 84 changed nets is 68.0 ps, so
no driver exceeds 90 ps. With buffers only beyond 20 um, as at D, two nets
read 94.8 and 91.5 ps. On release 1.2's C top the same estimate gives 5
nets over 90 ps (worst 172.3 ps) for the D change's build from spares,
which routed with 18 pins over, so the estimate reads low against routed
wires.

What was not done
-----------------

The grade's bench runs at
1.110 ns, not 1.111 ns. The spare trial's transitions are placement
estimates, not routed.
