Integration
===========

These notes tell you what the chip must provide around the array, and what
the array expects of its neighbours. Ports and registers are specified in
:doc:`interface`, and the design behind them in :doc:`plan`.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Pin
     - What you provide
   * - ``core_clk``
     - 800 MHz (1.25 ns) in functional mode, or 900 MHz (1.111 ns) for
       the 900 MHz grade, and 100 MHz in scan shift.
   * - ``ring_clk``
     - 100 MHz, asynchronous to ``core_clk``, also in scan shift.
   * - ``core_rst_n``
     - Core reset, active low, asynchronous. Shared with the sequencer and
       the slice header writer.
   * - ``noc_rst_n``
     - Power-on reset, active low, asynchronous. Drive it from the memory
       NoC's own reset, so that both are asserted together.
   * - ``ring_rst_n``
     - Ring reset, active low, asynchronous. Shared with the ring.

Each reset must be asserted for at least 8 ``core_clk`` cycles and at
least 4 ``ring_clk`` cycles, both at once (40 ns in functional mode). Both
clocks must run while any reset is asserted. The plan's "Minimum reset
lengths" section derives these figures.

The array keeps every port quiet during a reset, and for up to six
``core_clk`` cycles after ``core_rst_n`` or ``noc_rst_n`` rises, while the
reset leaves its synchronizer and fan-out tree. The write port is the
exception: after ``core_rst_n`` alone it first drains the bursts it has
started, and ``se_tready`` and ``seq_cmd_ready`` stay low until the drain
has ended (``STATUS`` bit 0).

Power-on sequence
~~~~~~~~~~~~~~~~~

1. Start both clocks.
2. Assert ``noc_rst_n`` with the NoC's reset, and ``core_rst_n`` and
   ``ring_rst_n`` with it or earlier.
3. Hold all three for the minimum length, then release them. The order of
   release is free.
4. Program the base addresses, stride and burst length over the ring.
5. Start the sequencer and the source.

Use ``noc_rst_n`` only together with the NoC's reset. Asserted alone, it
would cut off bursts that the NoC is still taking. For a later core reset
use ``core_rst_n`` alone, and the write port drains by itself.

Ring node strap
---------------

``ring_in_id`` is the array's node address on the configuration ring. Tie
it to a constant that is unique on the ring. It is not synchronized, so it
must not change while the ring runs. The ring master must keep at most one
access outstanding to the array, because a second request is answered with
an error. During a core reset every access to the array's registers gets
an error response. An access can also get an error response if it reaches
the node within 6 ``core_clk`` cycles and 3 ``ring_clk`` cycles after
``core_rst_n`` or ``noc_rst_n`` rises. Later accesses are served, also
while the write port drains.

Sequencer
---------

The sequencer sends one row-start command per CTU row on ``seq_cmd_`` and
receives one status word per finished substream on ``seq_sts_``. It must
keep these rules:

* Commands go in row order, and a row's command goes before the row's first
  beat on the input stream. A beat of a row without a command waits while
  the array's command queue is empty, and in the first cycle in which
  ``seq_cmd_ready`` is high again after being low, because its command may
  still come then. Otherwise it is discarded.
* Slices consist of whole CTU rows. ``seq_cmd_slice_first`` and
  ``seq_cmd_slice_last`` mark the first and last row of each slice.
* A picture's first row starts a slice, and row numbers start at 0 in every
  picture.
* Every row of a picture has the same CTU count.
* ``seq_cmd_buffer`` selects ``BASE0`` or ``BASE1`` for the row's substream.

Each encoder's statuses come in the order of its rows' commands; the order
across encoders is free. A row reports once its byte count has entered the
entry-point buffer, so a row whose count waits reports late. At most 16 slices
wait for their tables: a later slice's first row still starts, and its
slice opens once a table has gone out. A set error bit
means that a write of that substream got SLVERR or DECERR, and its data in
memory cannot be trusted.

Input stream
------------

The source sends each CTU's records as described in the plan's
"Syntax-element records" section, with ``se_tuser`` holding the picture row
and ``se_tlast`` on the CTU's last beat. It may interleave up to four rows
at CTU granularity, and it must keep two rules for each encoder (row *r*
goes to encoder *r* mod 4):

1. Before the first beat of a row that loads a snapshot (any row but the
   first of a slice, in a picture at least two CTUs wide), every beat of
   the second CTU of the row above.
2. Before the first beat of a row, every beat of the row previously given
   to the same encoder, also when that row belongs to the previous picture.

A beat that breaks a rule is accepted, discarded and counted in
``ORDER_ERRORS``. The row it belongs to still ends and reports, with wrong
data, because a discarded beat with ``se_tlast`` still ends one of its
CTUs. Seven or more such beats for one row end all of its CTUs, and the
row's own beats are then discarded and counted too. Later rows and pictures
are coded exactly. Rows of different encoders start on their own, so a
stream that keeps both rules completes, within the array's storage of
eight commands and 256 beats an encoder (plan, "Distributor and stream
rules"). Raster order
keeps both rules but runs one row at a time. Keep each CTU of about 1,500
bins within about 160 beats, so that the stream stays under half busy at
the target throughput.

Memory
------

The substream of picture row *r* is written from

  address = BASE\ *b* + *r* x STRIDE

where *b* is the row's ``seq_cmd_buffer``. The low four bits of the base
addresses and of the stride are ignored, so every substream starts on a
16-byte boundary. The stride must be at least the largest substream that
the encoder's rate control allows, rounded up to 16 bytes, because the
array does not check it. For example, with ``BASE0`` = 0x10_0000_0000 and
``STRIDE`` = 0x10000, row 5's substream starts at 0x10_0005_0000.

The array writes 128-bit INCR bursts of up to ``AXI_CTRL`` + 1 beats that
never cross a 4 KB boundary, with AWID equal to the encoder index. It keeps
up to 8 bursts without a write response for each AWID, 32 in all. It takes
the base, the stride and the burst length when each row starts, so change
them only between pictures, or accept that rows already started keep the
old values.

The substreams of a slice lie a stride apart in memory. Whoever assembles
the NAL unit copies them, in row order, directly after the slice segment
header. They already contain their emulation prevention bytes and must not
be processed again. The header ends with its byte alignment, in a nonzero
byte, so no emulation prevention is needed across the join.

Entry-point table
-----------------

For each slice the array sends a table on ``ep_``, in slice order, once
every row of the slice is complete:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Word
     - Contents
   * - Header
     - Bits 7 to 0: the slice's first row. Bits 15 to 8: the number of
       entries, which is the number of rows minus one. Bit 16: a write of
       some row of the slice got SLVERR or DECERR. Other bits 0.
   * - Entry *i*
     - The byte count of the slice's row *i*, emulation prevention bytes
       included, for every row but the last.

``ep_last`` marks the last word, which is the header itself for a one-row
slice. The slice header writer uses the table as follows (Recommendation
H.265, clause 7.4.7.1):

* ``num_entry_point_offsets`` is the number of entries.
* ``entry_point_offset_minus1[i]`` is entry *i* minus one.
* ``offset_len_minus1`` is the bit length of the largest of these values,
  minus one (0 when that value is 0 or 1).

If the error bit is set, the slice's data are not complete in memory, and
the slice must be dropped or encoded again. Hold ``ep_ready`` low as long
as you need. The array keeps up to 256 row counts, and a row whose count
would overwrite one not yet sent waits.

Scan
----

The array has 56 scan chains, shifted at 100 MHz on both clocks with
``scan_en`` and ``test_mode`` high. Both are 0 in functional mode.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
   * - 0 to 39
     - Row encoder *k*: chains 10\ *k* to 10\ *k* + 9
   * - 40 to 47
     - Stream writer
   * - 48 to 55
     - Top, chain 55 in the ring clock domain

No chain is longer than 600 flops. Every port has 4 ns each way in scan
shift.

Floorplan and pins
------------------

The array's outline is an L, 307.584 x 341.280 um as its bounding box,
whose north-east quarter (153.792 x 170.640 um, from x = 153.792 um and
y = 170.640 um) is a keep-out for the reconstruction buffer. The keep-out
is a blockage on every layer with no rows, cells or supply shapes, and the
array routes nothing through it. The L covers 78,729 um2. Encoder 1 ends
0.22 um west of the keep-out, so the reconstruction buffer must keep its
own shapes clear of its boundary by the rule deck's spacing.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Edge
     - Pins
     - Budget outside the array
   * - West, middle
     - ``se_*``, ``core_clk``, ``core_rst_n``, ``noc_rst_n``
     - 560 ps each way
   * - North, west half
     - ``ring_*``, ``ring_clk``, ``ring_rst_n``
     - 4 ns each way, on ``ring_clk``
   * - East, south half
     - ``m_axi_*``
     - 625 ps out, 500 ps in
   * - South
     - ``ep_*``, ``seq_*``, ``scan_*``, ``scan_en``, ``test_mode``
     - 440 ps each way (scan: 4 ns in shift)

Every input is assumed to be driven by ``BUFx4_ASAP7_75t_L``, and every
output drives 10 fF. The minimum delay is 0 at every port. Resets are
asynchronous inputs.

Power
-----

The array uses M1 to M7 for signals, and M8 and M9 carry power. It expects
bumps on a 50 um pitch for each rail, above its M9 straps, and its IR drop
is signed off with the points under each bump's 16 um pad as sources. Static
IR drop is within 3% per rail, of which 1% lies in the partitions and 2% in
the top. SRAM power is taken as 2 mW per 256-word macro and 0.8 mW per
smaller one.

Steppings
---------

Every stepping has the same ports, pins, outlines and partition abstracts,
so one floorplan serves them all. They differ as follows:

========= ================================================================
Stepping  Differences in function and layout
========= ================================================================
A         The first release
B         Timing only: hold and transition met at 10 ps of hold
          uncertainty and a 90 ps transition limit. No function changes.
C         The row encoder codes a coefficient level above 32,768 as
          32,768 and counts the record in RECORD_ERRORS. Every level
          carries spare cells.
D         A clearing write to WRITE_ERRORS, ORDER_ERRORS or RECORD_ERRORS
          keeps the events of its own cycle, and REVISION (0x30) reads 3.
          The top alone changes, and the partitions are those of C.
========= ================================================================

Software can tell D and later steppings from earlier ones, but not A, B
and C from each other, since their registers are the same. Read ID and then
REVISION, one access at a time and with the core out of reset. Read data
from ID shows that the core answers. Read data from REVISION then gives the
stepping (3 for D), and a read error response from REVISION shows A, B or
C. A single error response from REVISION on its own identifies nothing,
because any read can get one while the core is in reset, within 6
``core_clk`` cycles and 3 ``ring_clk`` cycles after ``core_rst_n`` or
``noc_rst_n`` rises, or when a second request reaches the node
before the first has been answered. If software must know whether the
level limit is present (C against A or B), it must take that from the
part's marking, not from a register.

900 MHz grade
-------------

The 900 MHz grade has the D stepping's function, built afresh at every
level for a core clock of 1.111 ns. It drops into the 800 MHz part's slot:
its ports, pins, outlines, SRAM and partition places, channels and power
grid are the same, and so are its bumps. It differs at the ports in timing
alone:

* ``core_clk`` runs at up to 900 MHz. ``ring_clk`` and scan shift stay at
  100 MHz.
* The budgets outside the array are the 800 MHz part's, in picoseconds
  (``se_*`` 560 ps, ``m_axi_*`` 500 ps in and 625 ps out, ``ep_*``,
  ``seq_*`` and scan 440 ps, the ring 4 ns), so your side of each port
  keeps the delays it has for the 800 MHz part.
* The minimum reset lengths stay 8 ``core_clk`` and 4 ``ring_clk``
  cycles, which is still 40 ns, set by the ring clock.
* Hold is met at 10 ps of uncertainty and transitions within 90 ps, as
  from the B stepping on.
* SRAM power is taken as 2.25 mW per 256-word macro and 0.9 mW per
  smaller one, and the IR drop is signed off against the same 1% and 2%
  shares.

REVISION (0x30) reads 3, as on the D stepping, so software tells the grade
from A, B and C as it tells D. Software cannot tell the grade from the D
stepping, which has the same function: take the speed grade from the
part's marking. ``make handoff THREADS=8`` writes the grade's views of
every level into ``build/g900/handoff/g900/LEVEL/``, in the same files as the
table below, with constraints at 1.111 ns.

Compact derivative
------------------

The compact derivative has the D stepping's function, built afresh at every
level at 800 MHz for a smaller slot. It has the same ports, port budgets,
pin edges, clocks, resets, registers and power shares as the 800 MHz part,
and REVISION (0x30) reads 3, as on the D stepping. It differs in its
layout:

* The outline is 293.760 x 289.440 um (85,026 um2 bounding box, against
  307.584 x 341.280 um), with the reconstruction buffer's keep-out in its
  north-east quarter, x from 146.880 um and y from 144.720 um. The keep-out
  is blocked on every layer, M1 to M9, as before.
* The pins keep their edges (``se_*`` west, ``m_axi_*`` east, ``ep_*`` and
  ``seq_*`` south, the ring on the west half of the north edge), but not
  their coordinates: take them from the derivative's LEF, not the 800 MHz
  part's.
* On the chip's 50 um bump pitch, counted from the array's origin, the
  compact die sits under 27 VDD and 16 VSS bumps. The IR drop was signed
  off with those bumps as sources.
* Hold is met at 10 ps of uncertainty and transitions within 90 ps, as
  from the B stepping on.

``make handoff THREADS=8`` writes the derivative's views of every level into
``build/compact/handoff/compact/LEVEL/``, in the same files as the table
below. Its partitions are not interchangeable with the 800 MHz part's:
the row encoder is 61.992 x 126.360 um and the stream writer 138.240 x
95.580 um.

Hand-off views
--------------

``make handoff THREADS=8`` builds the views of each level (``row_encoder``,
``stream_writer`` and ``cabac_array``) at every stepping into
``build/handoff/STEPPING/LEVEL/``, where STEPPING is ``a``, ``b``, ``c`` or
``d``. The C stepping's row encoder holds the level limit; its views replace
the B views where the array takes the C function. The D stepping changes
the top alone, so ``build/handoff/d/`` holds only ``cabac_array``, whose GDS
merges the C partitions: use the C partitions' views with the D top. The D
top is a metal-only change of the C top. Its cells, their places and the
base layers are those of C, and only metal from M1 to M7 and the vias
between them change: M1 on 115 nets, M2 172, M3 179, M4 112, M5 71, M6 13
and M7 7 (M6 and M7 where rerouted nets lose old wires). V7, M8, V8 and
M9, which carry the grid, and the clock tree are as at C. The
900 MHz grade's views are in ``build/g900/handoff/g900/`` and the compact
derivative's in ``build/compact/handoff/compact/``, all three levels. Use
8 threads, the count that the release layouts were built with, because a
layout stage is redone when the thread count changes. None of the views is
committed. Each folder has a ``MANIFEST`` with the SHA-256 of every file.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - File
     - Corner or mode
     - Contents
   * - ``LEVEL.gds``
     - none
     - Layout. The top's GDS holds the partitions of the same stepping,
       merged from their own GDS. The SRAMs are empty cells with their
       pins, because the kit has no layout for them.
   * - ``LEVEL.lef``
     - none
     - Abstract: outline, pins, and every layer that the level uses
       blocked over its whole area
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - SS, TT, FF
     - Timing model of the routed level on its extracted wires, each
       written in a session with that corner alone
   * - ``LEVEL.v``
     - none
     - Routed netlist, with scan chains, hold and repair buffers
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - SS, TT, FF
     - Parasitics of the routed wires. The kit has one set of extraction
       rules, so the three files hold the same extraction.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - func, shift
     - The level's constraints in that mode, with the port budgets
       resolved to delays against the built tree. The B files add 10 ps
       of hold uncertainty and the 90 ps transition limit.

The B views differ from the A views only where the ECO changed the level:
the partitions' outlines, pins and abstracts are the same, and their
timing models differ by the resized drivers.

How the top uses the partitions' views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top is placed and routed on each partition's abstract and timed on its
timing models: SS for synthesis and the slow corner, FF for the fast
corner. The A top reads the A partitions' models. The B top starts from
the routed A top, keeps the A abstracts (outline and pins are frozen), and
is repaired and signed off on the B partitions' models. Sign-off of the
top reads each partition's GDS, LEF, models and its own sign-off report of
the same stepping. Flat timing (``flow/flat_timing.sh``, with
``STEPPING=b`` for the B stepping) times the routed netlists and SPEF of
all levels together and is the check of hold across the partition
boundary: the top's ``se_*`` input paths read about 2 ps worse there than
on the models, so the B top keeps 6 ps of hold in hand.
