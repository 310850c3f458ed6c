D stepping as a metal-only change
=================================

The D stepping is now built from the routed C top by reconnection alone.
Of three attempts, the third closes: it takes the change into two cells
that already sit at the changed registers and into 24 spare cells of the
clusters nearest them, and adds, removes, moves or resizes no cell. The D
database is that build, and the functional ECO that served releases 1.2 to
1.4 is withdrawn (run ``d_stepping`` keeps its figures).

The figures come from the working checkout at commit cb66c03: ``make
layout-d THREADS=8`` on the C databases of the same build folder, then
``make signoff-d THREADS=8 SIGNOFF_FLAGS=--record`` after ``signoff run``
of ``row_encoder_c`` and ``stream_writer_c`` (both SIGNOFF PASS). The
routed trials ran in memory on the C top and wrote nothing back. The plan
and the attempts' connection lists were written from the first attempt's
reports and from trial runs of draft lists on that copy, before the review
(plan, section "D stepping"; review, "Review of the metal-only D
attempts").

Attempts
--------

=========== =========================================== ==================
Attempt     Cells                                       Routed trial
=========== =========================================== ==================
1           37 spares by least-cost assignment over      FAIL: 18 pins over
            clusters 11, 15 and 16, 12 of them as        90 ps, worst
            buffers                                      145.8 ps
2           24 spares, each function in the cluster      FAIL: 4 pins over,
            nearest its registers, and one inverter      worst 98.2 ps
            left dead with its input tied low
3           24 spares, one redundant input of an OA332   PASS: worst
            and one BUFx2 freed from a back-to-back      81.1 ps, patch
            pair                                         nets 60.0 ps
=========== =========================================== ==================

Attempt 1 (run ``d_stepping``) mapped a synthesized patch automatically,
spread it over clusters 47 to 70 um apart and drove 50 um nets with x1
gates and AO22 cells wired as buffers. Attempt 2 keeps every function
inside one cluster and meets the limit on every patch net (worst 60.4 ps),
but the third bit of the registered record error count exists only as the
output of the SDFHx1 ``record_error_events[2]``, 20 um from the nearest
spare. Its net then runs 27.2 um and reaches 98.2 ps, as the plan
expected. An exploratory trial with a non-default rule of twice the spacing on that
net (a hook not kept in the flow) gave 100.5 ps, so routing does not
rescue it. Attempt 3 buffers that
output with a BUFx2 3 um from the register, freed from a pair of repair
buffers on the reset net, and takes the revision into ``held_error``
through its OA332's duplicated input. With the event bit at 9.0 um and
67.9 ps it passes.

Cells
-----

Place is the cell's origin, "Joins" the distance from its centre to the
centre of the pins it joins, and "Farthest" to the farthest of them
(``reports/patch.txt`` of each attempt, from ``flow/hand_patch.py``).

================== ================= ======== ============= ====== ========= ======
Cell               Part              Type     Place (um)    Joins  Farthest  In
================== ================= ======== ============= ====== ========= ======
spare_15_nor20     spare             NOR2x1   179.2, 123.0  4.7    18.6      2, 3
spare_15_ao220     spare             AO22x1   179.3, 121.6  9.5    12.3      2, 3
spare_15_aoi220    spare             AOI22x1  179.2, 121.9  4.3    43.4      2, 3
spare_15_nand21    spare             NAND2x1  178.8, 121.9  18.1   19.6      2, 3
spare_15_aoi210    spare             AOI21x1  178.7, 122.4  4.2    18.8      2, 3
spare_15_inv2      spare             INVx1    179.6, 121.6  10.7   20.4      2, 3
spare_15_nand20    spare             NAND2x1  179.7, 122.4  11.4   25.0      2, 3
spare_15_inv0      spare             INVx1    179.6, 122.7  7.1    14.9      2, 3
spare_15_oai210    spare             OAI21x1  179.7, 121.9  9.9    26.4      2, 3
spare_15_inv1      spare             INVx1    178.9, 122.7  4.6    14.1      2, 3
spare_15_oai220    spare             OAI22x1  179.2, 122.7  5.4    15.8      2, 3
spare_15_nor21     spare             NOR2x1   179.2, 121.4  5.3    23.1      2, 3
spare_15_xor20     spare             XOR2x2   179.3, 122.4  9.2    14.3      2, 3
spare_11_nand20    spare             NAND2x1  128.4, 171.3  19.3   34.5      2, 3
spare_11_nand21    spare             NAND2x1  127.9, 170.2  12.4   24.4      2, 3
spare_11_nor20     spare             NOR2x1   127.9, 171.0  0.4    0.8       2, 3
spare_11_nor21     spare             NOR2x1   128.8, 170.2  14.5   18.7      2, 3
spare_11_aoi210    spare             AOI21x1  127.8, 170.8  6.8    18.3      2
_14955_            left dead         INVx1    112.8, 180.5  18.1   18.2      2
spare_11_buf0      spare             BUFx2    128.8, 171.0  16.0   50.1      2, 3
spare_16_nand20    spare             NAND2x1  178.8, 169.4  14.2   50.1      2, 3
spare_16_inv0      spare             INVx1    180.0, 169.4  8.4    16.5      2, 3
spare_16_nand21    spare             NAND2x1  178.3, 170.0  4.3    16.7      2, 3
spare_16_inv2      spare             INVx1    180.2, 169.4  5.6    17.9      2, 3
spare_16_oai210    spare             OAI21x1  180.3, 170.0  4.1    18.1      2, 3
spare_11_inv0      spare             INVx1    127.6, 170.5  1.0    1.3       3
_14954_            redundant input   OA332x1  113.5, 180.8  7.8    36.8      3
rebuffer4580       freed buffer      BUFx2    170.4, 142.7  9.1    23.1      3
rebuffer4581       bypass            BUFx2    170.6, 142.4  9.2    27.0      3
================== ================= ======== ============= ====== ========= ======

Every spare input is written, to a signal or to a tie net. In attempt 2
the inverter ``_14955_`` that fed ``held_error`` keeps its place with its
input on cluster 11's tie net and its output open. In attempt 3 the OA332
``_14954_`` keeps ``listed`` on A2 and takes ``revision address & read`` on
A3, ``rebuffer4581`` takes the reset net ``net2980`` straight from the
buffer that fed ``rebuffer4580``, and ``rebuffer4580`` buffers the event
bit.

Nets
----

Routed length and slow-corner transition after extraction, from each
trial's ``reports/routed.txt`` (limit 90 ps):

======================== ======== ======= ======= ======= =======
Net (``eco_d_`` ...)       Driver   um, 2   ps, 2   um, 3   ps, 3
======================== ======== ======= ======= ======= =======
address_54_n             NAND2x1  0.8     27.1    0.8     27.0
address_low_n            NAND2x1  0.8     29.0    0.8     29.2
error_next               AOI21x1  26.9    59.2    -       -
order_clear              NAND2x1  0.7     34.8    0.7     34.7
order_event              AOI22x1  1.1     37.0    1.1     37.1
order_next               INVx1    24.1    58.9    24.4    54.6
order_next_n             AOI21x1  1.3     28.5    1.3     28.8
rdata0_next              NAND2x1  20.6    47.5    20.6    49.3
rdata0_old_n             INVx1    2.4     26.3    2.4     26.4
rdata1_next              OAI21x1  21.2    49.5    21.2    49.5
rdata1_old_n             INVx1    0.5     35.7    0.5     35.7
read_commit              NOR2x1   1.6     24.8    -       -
record0_next             OAI21x1  23.8    55.8    23.8    56.1
record0_old_n            INVx1    0.9     26.2    0.9     26.1
record1_next             OAI22x1  21.0    60.4    21.0    60.0
record1_old_n            INVx1    0.3     30.8    0.3     30.7
record2_event            NOR2x1   1.0     35.2    1.0     27.5
record2_next             XOR2x2   20.0    27.2    20.1    27.3
record_clear_n           NAND2x1  2.8     55.9    2.8     55.9
revision_address         NOR2x1   1.1     28.4    1.5     23.7
revision_address_east    BUFx2    51.3    57.2    51.4    57.4
revision_address_n       INVx1    -       -       1.2     20.9
revision_n               NAND2x1  2.7     46.4    2.7     46.5
revision_read            NOR2x1   -       -       26.2    53.7
write_clear              NOR2x1   1.5     24.9    1.5     25.3
write_next               AO22x1   17.3    39.9    17.3    39.1
======================== ======== ======= ======= ======= =======

Existing nets whose pins change:

======================== ======== ======= ======= ======= =======
Existing net             Driver   um, 2   ps, 2   um, 3   ps, 3
======================== ======== ======= ======= ======= =======
_02717_                  SDFHx1   27.2    98.2    9.0     67.9
_05363_                  INVx1    14.7    42.4    14.7    42.3
_05364_                  AND2x2   34.8    51.9    34.8    53.1
_05377_                  AND3x4   64.1    49.5    64.1    49.3
_07992_                  INVx2    35.3    42.7    35.3    42.7
_08017_                  OAI21x1  21.1    51.1    21.1    51.0
_08021_                  OAI22x1  21.0    56.7    21.0    56.7
_08131_                  INVx2    27.6    81.3    27.4    81.1
_08157_                  AO32x1   21.2    58.9    20.7    58.7
_08296_                  AO32x1   20.7    46.3    20.8    45.7
_08297_                  OA21x2   19.0    29.2    19.0    28.6
_08298_                  OA21x2   19.4    30.4    19.4    29.1
_08316_                  INVx1    17.9    55.8    17.9    55.4
_08320_                  OA21x2   17.7    62.3    17.7    62.6
_08338_                  INVx1    15.4    61.9    15.4    61.2
_08342_                  AO32x1   15.5    51.5    15.5    51.3
_09153_                  OA332x1  24.4    55.6    -       -
_09154_                  INVx1    0.0     0.0     -       -
net2980                  BUFx2    -       -       38.9    56.5
net3018                  BUFx2    -       -       17.5    21.3
net3093                  BUFx4    51.5    44.8    -       -
net4130                  BUFx2    21.7    44.2    21.7    44.6
net4580                  BUFx2    -       -       31.1    44.4
net6072                  BUFx4    41.5    52.3    39.4    51.8
net6908                  BUFx2    26.1    37.6    26.2    37.8
net7296                  BUFx2    38.5    65.0    37.0    64.8
net737                   BUFx2    49.2    73.2    49.2    73.5
net7475                  BUFx2    35.0    45.4    35.1    44.6
net7793                  BUFx3    29.3    43.0    29.1    42.7
======================== ======== ======= ======= ======= =======

The router also moved the wires of three nets whose pins do not change
(``net4129``, ``net6940`` and ``net7379``, finding D3-5). The trial now
fails on any new pin over the limit on any net, and attempt 3 has none.

Close-ups of each attempt's patch mark the used and rewired cells (the
registers among them) in yellow and every net whose wiring changed in red:
``cabac_array_d_spares_closeup.png`` (attempt 1),
``cabac_array_d_attempt2_closeup.png`` (attempt 2, from its trial's DEF)
and ``cabac_array_d_closeup.png`` (attempt 3, the D database), with the
D top in ``cabac_array_d.png``.

.. image:: cabac_array_d_closeup.png
   :width: 480

The D database
--------------

``make layout-d`` builds the D database from attempt 3's list with
``flow/eco_d_spares.tcl``, which reconnects the cells, destroys the wires
of the 64 nets whose pins change and reroutes them on M2 to M5, and stops
if any cell is added, removed, moved or resized.

=============================================== ===========================
Item                                            Result
=============================================== ===========================
Cells added, removed, moved or resized          0 (flow; sign-off
                                                ``frozen`` with
                                                ``base_layers`` kept: PASS)
Spares used (``flow/targets.py``)               24 of 374: 6 in cluster 11,
                                                13 in 15, 5 in 16
Router violations                               0
Nets with changed wiring                        67, 375.0 um before and
                                                1,025.0 um after
Layers with changed wiring                      M1 64 nets, M2 65, M3 66,
                                                M4 40, M5 18, M6 5, M7 2;
                                                V7, M8, V8, M9 none
Pins over 90 ps (flow, after routing)           0
Hold at FF through the patch nets               +43.7 ps
Hold at FF through the changed existing nets    +22.7 ps
Netlist against the D RTL's netlist             EQUIVALENT, 5 s
C netlist against the D RTL's netlist           NOT EQUIVALENT, exit 1, as
                                                it must be
Attempt 1's build against the D RTL's netlist   EQUIVALENT, 4 s
=============================================== ===========================

Sign-off of ``cabac_array_d`` on this database, with the C partitions'
runs at PASS: SIGNOFF PASS, 30 checks passed, with ``frozen`` keeping the
ports, pins, outline, clock tree and base layers and leaving V7, M8, V8
and M9 unchanged. Its pending row is removed. Timing in the functional
mode, against the C top and the withdrawn functional ECO:

=========================== =========== =========== =========== ===========
Build                       Setup SS    Setup FF    Hold SS     Hold FF
=========================== =========== =========== =========== ===========
C top                       +101.9 ps   +352.5 ps   +25.7 ps    +8.8 ps
D, functional ECO (1.2-1.4) +101.9 ps   +352.4 ps   +30.3 ps    +10.3 ps
D, attempt 3                +101.9 ps   +352.3 ps   +25.7 ps    +8.8 ps
=========================== =========== =========== =========== ===========

Flat timing across the hierarchy (``STEPPING=d flow/flat_timing.sh``):
setup +55.2 ps at SS, hold +20.4 ps at SS and +4.5 ps at FF, as at C. The
top alone on the partitions' views: setup +99.7 ps, hold +26.4 and
+9.2 ps. The rest of the sign-off: bench 16 items, gate simulation 24,
coverage 99.6% of lines and 99.3% of branches, mutants 96.7% (control
90%, survivor #6 among all and #91 and #109 among control), DRC and LVS clean, IR drop
1.75%, power 121.7 mW at TT. Scan shift and four-state reset pass at D,
and the register cases fail on C (30 of 48) and pass on D.

The D function at the array's ports
-----------------------------------

The top bench's clear during a burst of write errors is judged against
order-free bounds, so it passes on the C RTL too (review finding R-D5).
The D copy's top bench now also clears ORDER_ERRORS in a stream of
discards whose outcome the interface fixes. In its ``order`` run row 0
holds encoder 0 and every beat belongs to row 4, which has no command, so
the order checks discard one beat in every core cycle with ``se_tready``
high. Three reads of ORDER_ERRORS, a clear and a last read go out 16 ring
cycles apart, which is exactly 128 core cycles, so each access commits 128
core edges after the one before, whatever the phase. Two reads then differ
by 128, and the read after the clear must read 128 as well, because the
clear keeps the discard of its own cycle. The bench measures both clock
periods and chooses the spacing (111 ring cycles at 1.110 ns, 139 at
1.111 ns).

``tests/eco/d_port_clear.sh``, which ``make bench-d`` and CI run, builds
the D copy's bench on the D and on the C RTL and runs it at three ring
phases (seeds 6, 1 and 9) in both simulators, and fails if the C RTL
passes:

=================== ============================================================
RTL                 Result, 6 runs each
=================== ============================================================
D                   pass: 128 discards between reads and 128 after the clear
C                   fail: ``ORDER_ERRORS is 127 16 ring cycles after a clear,
                    expected 128 as between two reads``
=================== ============================================================

On a C copy given the D ``cfg_regs`` the script failed, as it must
(``the c RTL gave 'pass' where 'lost' was expected``). At 1.110 ns and
1.111 ns, five seeds each, the D RTL read 1000 and 1250 and the C RTL 999
and 1249. The D top bench's ``order`` run grew from 24.38 to 25.46 us of
simulated time; the sign-off's bench figures (42,495 cycles, 4.6 bins a
cycle, hand-off 62 cycles) did not move. The main RTL's bench and the C
copy's pass their 24 runs as before.

Ring crossing faults
--------------------

Two faults planted in the ring crossing survived the unit bench and the
reads around the end of a core reset (run ``d_stepping``), as does the
top's mutant #6. Mutant #6 is ``ring_crossing.sv:139``: the value after
``armed <= 1'b1;`` stuck at 1, so that outside reset the crossing re-arms
every cycle instead of only when the request is low. On the A to C RTL:

======================================== ======================================
Fault                                    Top unit bench
======================================== ======================================
(a) ``armed`` reset to 1                 FAIL: 15 reads, 12 to 26 core cycles
                                         after they were sent, return 0xF with
                                         a read response
(b) ``acknowledge`` left out of the      PASS, 372,907 checks
core reset
Mutant #6                                PASS
======================================== ======================================

(a) is caught on a path the earlier tests did not take. With ``armed``
high through the reset, a request still held commits again once the reset
clears ``acknowledge``, and each commit loads the register's reset value
into the read holding register. A read that committed in the last ring
cycle before the reset is then answered with that reset value. The new
test "core reset in mid-read" writes AXI_CTRL = 7, sends a read of it,
starts a 40 ns core reset 0 to 47 core cycles later and expects an error
response or 7. The RTL gives 36 reads of 7 and 12 errors at A to C and at
D. The D copy with (a) planted fails (``read of AXI_CTRL hit by a core
reset 12 core cycles after it was sent gives 0000000f, expected 7 from
before the reset``), and ``make check-selftest`` plants it.

No legal stimulus catches #6 or (b). The core clock is 1.25 ns and the
ring clock 10 ns, and a legal reset is low over at least four ring edges
(r to r + 30 ns):

============================================ ====================== ===================
Step                                         Edges                  Time
============================================ ====================== ===================
The crossing's ``core_reset`` rises          4th core edge after    t0 + 5.0 ns at most
                                             the fall
The flag to the ring side rises (E5)         next core edge         before r + 6.25 ns
The node sees the core in reset; the latest  2nd ring edge after E5 r + 20 ns at most
request is taken
That request is dropped                      next ring edge         r + 30 ns at most
``request_sync`` low                         2 core edges later     before reset ends
The crossing leaves reset (first edge F5)    4th core edge after    t1 + 5.0 to 6.25 ns
                                             the rise
============================================ ====================== ===================

So ``request_sync`` is low at the last three core edges up to F5, while a
commit of the old request would need it high at F5 for (a) and at F6 for
#6, a margin of 3 and 4 core edges. A trial that moved the request from 3
ring cycles before to 3 after a shortest reset, over 99 reset phases (693
cases), always found it low at least 3 core edges before F5, and so did
core periods of 1.11, 1.5 and 2.0 ns; at 2.5 ns the margin is one edge
short, a period the interface does not allow in functional mode. That
trial was not kept. (b) matters only when the reset reaches the crossing
while ``acknowledge`` is high, about 20 to 25 ns after a commit. The node
then answers with the data committed before the reset or with an error,
both legal, and nothing commits during the reset because ``armed`` is 0.
With the reset line removed, ``acknowledge`` falls at F5 and the first
data response after the reset came one ring cycle later at 24 of 40
offsets, which the interface allows ("in the ring cycles around the end of
a core reset", with no bound on how many).

The top unit bench's checks grew from 354,240 to 372,907 (hook) and from
354,242 to 372,909 (Verilator) at A to C, and by the same 18,667 on the D
copy. It now prints "reads hit by a core reset: 36 with data, 12 with an
error".

What failed or went unchecked
-----------------------------

* Attempt 2 misses the transition limit at ``record_error_events[2]``'s
  output (98.2 ps) and was not built into a database. Its function was
  checked by simulation against the D RTL's netlist (``hand_patch.py``),
  not by the equivalence checker.
* Attempt 3 reuses attempt 2's spares for six of the eight registers,
  because no cell at those registers has a free input or is left dead by
  the change. It differs from attempt 2 at ``held_error`` and
  ``record_errors[2]`` alone.
* The plan and the lists were worked out with routed trials of draft lists
  before the plan was written and reviewed, so the review read lists that
  had been tried once. Only attempt 2's list changed after it (D3-4).
* One BUFx2 of a repair pair on the reset net is reused, which takes one
  buffer stage out of the reset net. Hold at FF through every existing net
  whose pins change is at least +22.7 ps (``reports/changed_min_ff.rpt``
  of the D database, the scan path from ``record_error_events[2]`` to
  ``handoff_max[2]``), and the reset paths are not among the five worst.
