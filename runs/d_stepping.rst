D stepping
==========

The D stepping changes the top's own logic (``cfg_regs``): a clearing
write to an error counter keeps the events of its own cycle, and REVISION
at 0x30 reads 3 (plan, section "D stepping"). The partitions stay at C.

This record covers the first attempt at a metal-only build and the
functional ECO that served as the D database in releases 1.2 to 1.4. The
third attempt has replaced both as the D database, and the functional
ECO's script is withdrawn (run ``d_metal_only``). The figures below stay
as they were measured.

The figures below come from the working checkout: every level rebuilt from
an empty build folder with ``make layout-d THREADS=8`` at commit 0f7103b
(the routed lengths from 596e673, whose only change is the report that
writes them), then ``make signoff-d THREADS=8`` with the sign-off's
``--record``, after ``signoff run`` of ``row_encoder_c`` and
``stream_writer_c`` (both SIGNOFF PASS). A D configuration is signed off
only with the C partitions' runs at PASS on the same GDS.

Function
--------

The D RTL synthesized to a top whose next state differs from the C top's
in eight registers, which ``flow/function_patch.py`` found with 16,384
random patterns and the directed slices of ``flow/settings/d_patch.json``:
bit 0 of ``write_errors`` and ``order_errors``, bits 0 to 2 of
``record_errors``, bits 0 and 1 of the ring crossing's ``held_rdata`` and
its ``held_error``. These are the eight registers of the plan.

================================================== ========================
Check                                              Result
================================================== ========================
Register cases (48) on the D ``cfg_regs``          PASS
Register cases on the C ``cfg_regs``               FAIL as they must: 30
                                                   cases, all 19 new ones
                                                   among them
Register cases on a D copy whose REVISION reads 2  FAIL as they must
                                                   (``make check-selftest``)
Top bench on the D copy (16 items)                 PASS
Top bench's REVISION checks on the C RTL           FAIL as they must (run
                                                   once, in the build
                                                   before this one)
================================================== ========================

The top bench clears WRITE_ERRORS during a burst of write errors and checks
the count read back against order-free bounds, because the ports show
neither the commit point nor the edge at which an event counts (review
finding R-D5). That check passes on the C RTL too: the lost event of C is
seen only by the register cases at the register block's ports.

Build from spare cells alone
----------------------------

``make layout-d`` runs ``flow/spare_patch.py`` and ``flow/eco_d_spares.tcl``
on the routed C top and writes ``build/cabac_array/d/spares/``. The change
is written on the C netlist (``flow/d_patch.sv``), its inputs bound to
existing nets by their function, synthesized onto the spare cell types
alone (25 gates) and mapped to free spares with a reach of 40 um. Twelve
patch nets ran more than 20 um from their drivers and got a spare wired as
a buffer beside the driver. The distance is from the spare's centre to the
centre of the pins that the gate joins, taken after every gate has its
spare; the reach is judged on the places of the assignment's last round,
which is why two read just over 40 um.

=========== ======== ================== ========= ==========================
Gate        Type     Spare              Its type  Distance (um)
=========== ======== ================== ========= ==========================
_23_        AOI21x1  spare_15_aoi210    AOI21x1   11.3
_30_        AOI21x1  spare_15_aoi220    AOI22x1   6.7
_32_        INVx1    spare_11_inv0      INVx1     8.7
_20_        INVx1    spare_11_inv2      INVx1     7.5
_43_        INVx1    spare_15_inv0      INVx1     24.8
_40_        INVx1    spare_15_inv1      INVx1     9.2
_34_        INVx1    spare_15_inv2      INVx1     10.7
_33_        INVx1    spare_15_inv3      INVx1     5.7
_29_        INVx1    spare_15_nor21     NOR2x1    0.8
_22_        INVx1    spare_16_inv0      INVx1     23.3
_35_        INVx1    spare_16_inv2      INVx1     11.9
_38_        INVx1    spare_16_inv3      INVx1     39.3
_42_        NAND2x1  spare_11_nand20    NAND2x1   39.8
_28_        NAND2x1  spare_15_nand20    NAND2x1   7.5
_37_        NAND2x1  spare_15_nand21    NAND2x1   13.8
_24_        NAND2x1  spare_16_nand20    NAND2x1   18.8
_26_        NAND2x1  spare_16_nand21    NAND2x1   30.0
_36_        NAND2x1  spare_16_oai220    OAI22x1   20.5
_21_        NOR2x1   spare_11_nor21     NOR2x1    23.5
_19_        NOR2x1   spare_15_nor20     NOR2x1    20.8
_25_        NOR2x1   spare_16_nor21     NOR2x1    5.2
_31_        OAI21x1  spare_11_oai210    OAI21x1   16.0
_39_        OAI21x1  spare_15_oai210    OAI21x1   24.2
_41_        OAI21x1  spare_15_oai220    OAI22x1   12.7
_44_        OAI21x1  spare_16_oai210    OAI21x1   41.5
=========== ======== ================== ========= ==========================

=================== ================== ========= ==========================
Buffered net        Spare              Its type  Net's reach from driver
=================== ================== ========= ==========================
``_05363_``         spare_11_buf0      BUFx2     51.9 um
``eco_d_2``         spare_11_buf1      BUFx2     50.0 um
``eco_d_22``        spare_11_xor20     XOR2x2    49.1 um
``net5319``         spare_11_ao220     AO22x1    23.8 um
``_08297_``         spare_15_buf0      BUFx2     35.9 um
``eco_d_14``        spare_15_buf1      BUFx2     20.4 um
``eco_d_17``        spare_15_xor20     XOR2x2    48.1 um
``eco_d_23``        spare_15_ao220     AO22x1    47.3 um
``eco_d_24``        spare_16_buf0      BUFx2     35.5 um
``eco_d_3``         spare_16_buf1      BUFx2     51.7 um
``eco_d_18``        spare_16_xor20     XOR2x2    47.8 um
``eco_d_7``         spare_16_ao220     AO22x1    49.9 um
=================== ================== ========= ==========================

By the cell they are, the 37 spares are 9 INVx1, 5 NAND2x1, 4 NOR2x1,
3 OAI21x1, 1 AOI21x1, 2 OAI22x1, 1 AOI22x1, 6 BUFx2, 3 XOR2x2 and
3 AO22x1, in clusters 11 (9), 15 (16) and 16 (12) of the top's 22. The 25
gates are 10 INV, 6 NAND2, 3 NOR2, 4 OAI21 and 2 AOI21.

=============================================== ===========================
Item                                            Result
=============================================== ===========================
Pins connected                                  117, on 37 new nets
Nets rerouted (wires destroyed and routed)      76, of which 39 had wires
Routed length of those nets                     216.3 um before, 1,375.4 um
                                                after; the longest 73.4 um
Layers with changed wiring                      M1 76 nets, M2 76, M3 74,
                                                M4 40, M5 19, M6 3, M7 1;
                                                V7, M8, V8 and M9 none
Cells added, removed, moved or resized          0
Router violations                               0
Setup SS, hold SS, hold FF (flow, after route)  +91.7, +26.4, +9.2 ps, as
                                                at C
Pins over the 90 ps transition limit            18, worst 145.8 ps
Netlist against the D RTL's netlist             EQUIVALENT, by the
                                                equivalence checker, 10 s
=============================================== ===========================

Routing ran on M2 to M5. The M1 changes are the pins' access, and the M6
and M7 changes are old wires of the three rerouted existing nets that
were destroyed. The transition misses are the spares' own outputs and the
pins they drive: an AO22x1 wired as a buffer (spare_16_ao220, 144.1 ps)
and x1 gates drive nets of up to 52 um, and two existing drivers
(``_13934_`` and the register ``record_error_events[2]``) now also drive
patch loads (up to 101.3 ps). The spares near the counters are too few and
too weak for their distance. Each cluster holds one OAI21, one AOI21, one
OAI22 and one AOI22, so the patch's four OAI21 and two AOI21 gates alone
need three clusters, and the clusters lie 47 to 70 um apart (centres of
clusters 11, 15 and 16, from the C DEF: 11 to 16 50.9 um, 15 to 16
47.4 um, 11 to 15 70.1 um). The nets between the patch's gates then run
about 50 um, which an x1 gate or an AO22x1 does not drive within 90 ps,
and each cluster has only two BUFx2 to split them.

Mapped again with a reach of 20 um, the length beyond which the script
buffers a patch net, 5 of the 25 gates found no free spare:

========= ====== ================================
Type      Needed Free spares of the type in reach
========= ====== ================================
AOI21x1   2      1
INVx1     10     12
NAND2x1   6      4
NOR2x1    3      2
OAI21x1   4      2
========= ====== ================================

The free count is of spares within 20 um of any gate of the type, so it
can exceed the need while one gate (the inverter ``_34_``) has none within
its own reach. So the D change is not built from spares: the D database is the
functional ECO below, and the miss is listed in ``signoff/pending`` under
``cabac_array_d:frozen:base_layers``.

The D database: functional ECO
------------------------------

``flow/eco_d.tcl`` applies the function patch to the routed C top, as the
C stepping's row encoder was built:

=============================================== ===========================
Item                                            Result
=============================================== ===========================
Patch cells                                     40 (13 INV, 5 AO32, 5 OA332,
                                                and 14 other types)
Cells the patch leaves dead, removed            21
After the patch                                 118 pins over 90 ps; setup
                                                SS +25.7 ps before routing
Transition repair                               0 pins over the limit
Hold                                            every end meets the 6 ps
                                                margin, nothing padded
Cells added, resized, moved, removed            86, 9, 3 (0.01% of 24,592),
                                                21
Router violations                               0
Nets with changed wiring                        270; 3,193.6 um before,
                                                5,442.9 um after
Layers with changed wiring                      M1 217 nets, M2 252, M3 249,
                                                M4 185, M5 104, M6 67,
                                                M7 32; V7, M8, V8, M9 none
Spares used                                     0 of 374 (``flow/targets.py``)
=============================================== ===========================

Timing before and after
-----------------------

Flow figures after routing, C database against the D database:

=================== =========== =========== =========== ===========
Build               Setup SS    Hold SS     Hold FF     Slew misses
=================== =========== =========== =========== ===========
C top               +91.7 ps    +26.4 ps    +9.2 ps     0
D, from spares      +91.7 ps    +26.4 ps    +9.2 ps     18
D, functional ECO   +91.7 ps    +31.2 ps    +10.4 ps    0
=================== =========== =========== =========== ===========

Sign-off figures, func mode (C from ``signoff run signoff/cabac_array_c.toml
--only slack,corners`` on the same build; D from the full D sign-off):

=========== =========== =========== =========== ===========
Stepping    Setup SS    Setup FF    Hold SS     Hold FF
=========== =========== =========== =========== ===========
C           +101.9 ps   +352.5 ps   +25.7 ps    +8.8 ps
D           +101.9 ps   +352.4 ps   +30.3 ps    +10.3 ps
=========== =========== =========== =========== ===========

Flat timing across the hierarchy at D (``STEPPING=d flow/flat_timing.sh``,
the D top with the C partitions' netlists and parasitics): setup +55.2 ps
at SS, hold +20.4 ps at SS and +4.5 ps at FF, as at C. The top alone on
the partitions' views: setup +99.4 ps, hold +31.2 and +10.4 ps.

The D sign-off (``signoff/cabac_array_d.toml``) gave SIGNOFF OPEN: 29
checks passed and ``frozen`` is open on ``base_layers`` alone (756
changes, the pending item). Its own ``equiv`` (the D netlist against the
D RTL's netlist) and ``rtl`` passed, as did the bench (16 items), gate
simulation (24), coverage (99.6% of lines, 99.3% of branches), mutants
(96.7%, control 90%), ``levels`` on the C partitions' PASS runs, DRC (0),
LVS and IR drop (1.75%). ``frozen`` kept ports, pins, outline and the
clock tree, and the ``layers`` item (V7, M8, V8, M9) passed. It moved 3
cells of 24,592, against the 2% goal.

``flow/targets.py --d-def``: hold buffers 3.66% of cell area (1,042
buffers, 83.5 of 2,278.6 um2) against 8%; the nine macros kept their
places; spares used 0 of 374 in the D database and 37 in the build from
spares (by type and cluster as above), 337 left there.

Equivalence
-----------

================================================== =========================
Run (``tools/equiv_eco.sh``)                       Result
================================================== =========================
D netlist against the D RTL's netlist              EQUIVALENT, 8 s
C netlist against the D RTL's netlist              NOT EQUIVALENT, exit 1, 14 s,
                                                   as it must be
Build from spares against the D RTL's netlist      EQUIVALENT, 10 s
Sign-off ``equiv`` of ``cabac_array_d``            PASS
================================================== =========================

Each proof compares the functional mode (scan enable and test mode held
at 0), with the scan outputs left out of both sides.

What failed or went unchecked
-----------------------------

* The change could not be built from spares within the transition limit,
  so the D top is not metal-only: 756 base-layer changes against the C
  database, listed as pending. The sign-off's ``layers`` item (V7, M8, V8
  and M9 unchanged) passes.
* The build from spares was not signed off; the flow's timing, the
  router's check and the equivalence checker judged it.
* At the time of this run the top bench could not see C's lost event at
  its ports; only the register cases at the register block's ports did.
  The clear in a stream of discards (below) now does.
* Review finding R-D2 (a read just after a core reset ends) was stated in
  the interface and not tested in this run. It is tested since, by the top
  unit bench (below), after release 1.2's commit.

Reads around the end of a core reset
------------------------------------

The top unit bench (``tb/unit/top_tb.sv``, partitions as stand-ins) gained
the test "reads around the end of a core reset" after release 1.2's
commit; the D copy's version (``eco/d_stepping/3_unit_bench.patch``) also
reads REVISION in it and expects the D rules in the bench's register and
counter tests. ``make unit`` in the working checkout, both simulators:

================================================== =========================
Run                                                Result
================================================== =========================
Top unit bench, A to C RTL                         PASS: 60 reads with data,
                                                   4 with a read error, the
                                                   errors all 0 ring cycles
                                                   after the release
Top unit bench, D copy                             PASS, the same counts
Planted fault: the ring node takes requests while  FAIL, as it must: all 64
the core is in reset (``make check-selftest``)     reads get data, so the
                                                   sweep no longer meets
                                                   the window
================================================== =========================

Two more faults were planted by hand in the ring crossing, once each, and
neither the unit bench nor this test fails on them: the crossing armed at
reset (``armed`` reset to 1), and its acknowledge left out of the core
reset. Each guards against a request that is still high when the core
leaves reset, the same guard as the top's surviving mutant #6, which has
no legal test because the ring withdraws its request within 31 ns of a
legal reset. That reasoning was worked through for both later: the
armed crossing is now caught by a new unit test, and the acknowledge has
no legal catch (run ``d_metal_only``, section "Ring crossing faults").
Before this change no make target ran the unit benches under
``tb/unit``, and the top's and the stream writer's lint failed on the scan
inputs that the layout flow stitches (now waived in the lint configuration
by name). ``make unit``, which ``make signoff`` now runs, passed every
unit bench in the working checkout at commit ``5fcfd63``, with the row
encoder's benches also on the C copy (1 min 39 s on four cores).

