Plan
====

Sagarmatha-CABAC is the entropy coder of the 8K encoder. It encodes the
CTU rows of an HEVC slice as wavefront-parallel substreams, four rows at a
time, in ASAP7 at 800 MHz. Syntax elements arrive from the west on a
128-bit AXI4-Stream as 64-bit records. The top hands each CTU row to the
next of four row encoders and starts it once the row above has saved its
contexts after its second CTU. Each row encoder binarizes its records,
codes one regular bin and up to ``BYPASS_BINS`` bypass bins a cycle, and
packs its substream into bytes with emulation prevention. The stream
writer collects the four substreams, writes them to memory as AXI4 bursts
on the east edge, and sends each slice's entry-point table out on the south
edge. A sequencer on the south edge sends one row-start command per row
and receives one status word per finished substream. Registers are reached
over a configuration ring on its own clock.

The ports, records and registers are specified in :doc:`interface`, and the
context numbering in :doc:`contexts`. This document gives the design behind
them, its clocks and resets, and the budgets from which the floorplan and
the constraints are derived. Where the two differ on a port or register,
the interface document wins.

Levels and instances
--------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells (estimate)
     - SRAMs
   * - Row encoder partition
     - ``row_encoder``
     - ``u_row_encoder_0`` to ``u_row_encoder_3``
     - 22,000 each
     - 2 x ``fakeram_256x64`` (SE FIFO), 1 x ``fakeram7_256x32`` (byte staging)
   * - Stream partition
     - ``stream_writer``
     - ``u_stream_writer``
     - 19,000
     - 4 x ``fakeram_256x128`` (substream staging), 1 x ``fakeram7_128x64``
       (entry points)
   * - Top
     - ``cabac_array``
     - one
     - 12,000 of its own
     - 4 x ``fakeram7_64x28`` (context snapshots)

That is about 119,000 placed cells and 21 SRAMs. The partitions are
hardened once and placed as blocks at the top. Each level has its own
sign-off configuration under the name in the module column.

``BYPASS_BINS`` (in ``cabac_pkg``) is the only sizing parameter. It is 3
now and may become 4 at the first synthesis, whichever comes nearer the
cell estimates. Values 1 and 2 miss the throughput target (see
`Throughput`_).

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Clocks
   * - ``core_clk``
     - 1.25 ns
     - 10 ns
     - everything but the ring node's frame logic
   * - ``ring_clk``
     - 10 ns, asynchronous to ``core_clk``
     - 10 ns
     - the ring node's frame logic and its side of the crossing

Setup uncertainty is 35 ps. Hold uncertainty is 5 ps at the A stepping and
10 ps at the B stepping. Timing uses 5% early and late derates on cells and
wires, and 10% on the SRAMs, whose models are typical only. Setup is signed
off at SS with maximum RC, hold at SS and at FF with minimum RC, and power
and clock slew at TT.

In ``func``, ``scan_en`` and ``test_mode`` are 0 by case analysis. In
``shift`` both are 1 and both clocks run at 10 ns. Capture uses the
functional timing.

Reset structure
~~~~~~~~~~~~~~~

The three reset inputs are active low and asynchronous. No flop has an
asynchronous reset, because ASAP7's scan flops have none, so each input is
first synchronized by a ``sync_2ff`` in its own domain:

* ``core_rst_n`` and ``noc_rst_n`` are synchronized in ``core_clk`` at the
  hub. Each then goes through the two-stage registered fan-out tree: stage 1
  at the hub with one flop per destination, stage 2 beside each
  destination's port (in the top). The partition's own input register on
  ``core_rst_n`` and ``noc_rst_n`` is the last stage, so every partition
  flop enters and leaves reset five registers after the synchronizer's
  input. The top's own logic takes its branch register directly, so it
  enters and leaves reset one ``core_clk`` edge before the partitions. On
  the route to the stream writer, which
  is longer than 150 um, the stage 1 flop sits half way.
* ``ring_rst_n`` is synchronized in ``ring_clk`` beside the ring node, and
  its output resets the ring node directly.

The internal resets are active high. A clock gate's enable includes the
reset of the flops behind it, so that the synchronous reset reaches them.

Behaviour of each reset
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - What it does
   * - ``core_rst_n`` alone
     - Resets every core flop except the write port and its drain state.
       The write port drains first (see below), and ``se_tready`` and
       ``seq_cmd_ready`` stay low until the drain has ended, even if the
       reset has already been released. The ring keeps forwarding frames,
       and the ring node answers every access to a core register with an
       error response while it sees the core in reset. Configuration
       registers return to their reset values.
   * - ``noc_rst_n``
     - The power-on reset, asserted together with the memory NoC's own
       reset. Resets the whole core, like ``core_rst_n``, and also clears
       the write port and its drain state unconditionally, so no drain
       takes place. The NoC has dropped its bursts in its own reset.
   * - ``ring_rst_n`` alone
     - Resets the ring node. Frames on the ring are lost, ``ring_out_valid``
       is low, and an access in flight is dropped without a response. The
       core keeps encoding with its configuration unchanged.
   * - Together
     - Any overlap of the resets resets both domains. Both sides of the
       crossing then start idle. ``noc_rst_n`` with ``core_rst_n`` gives no
       drain.

Every ready and valid output of a port whose logic is in reset is low, as
the AXI reset rule has it, and no port accepts a transfer then. The write
port during a drain is the one exception, because it is not yet in reset.

Write-port drain
~~~~~~~~~~~~~~~~

The memory NoC is not reset with the array, so the write port must leave it
with no burst half sent and no response owed. When the write port sees
``core_rst_n`` (and not ``noc_rst_n``) it raises ``drain_busy`` and:

* issues no new address;
* holds every AW and W transfer that it has already offered unchanged
  until it is accepted, and an AW so accepted joins the drain;
* completes every burst whose address has been accepted, sending the beats
  not yet offered with WSTRB = 0;
* accepts every write response still owed.

The port then resets its own logic for one cycle and lowers
``drain_busy``. The drain takes as long as the NoC needs, and it is not part
of the reset's minimum length. ``STATUS`` bit 0 shows it.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

The only clock crossing lies between the ring node and the configuration
registers in the top. It is a four-phase request and acknowledge
handshake, each level through a ``sync_2ff``, which carries held data:

1. The ring node latches the register address, the data and the direction
   into a holding register and raises ``request``. It raises ``request``
   only while it sees ``acknowledge`` low.
2. The core side sees ``request`` high and performs the access. A write
   updates the register, and a read latches the register into a read
   holding register. The core raises ``acknowledge``.
3. The ring node sees ``acknowledge``, sends the response frame, and
   lowers ``request``. The core side sees ``request`` low and lowers
   ``acknowledge``.

The holding registers have no reset and change only while the handshake is
idle. A level handshake is used rather than a toggle because a reset of
either side then leaves both sides in an agreed idle state.

Each side also sees the other side's reset through a ``sync_2ff``. The core
side's flag is taken from the top's branch register. The ring node,
while it sees the core in reset, answers every access to a core register
with an error response, and drops a request in flight (lowering
``request`` and sending an error response). After its own reset the core
side will not act on a ``request`` until it has seen it low, so a request
raised before the core reset is never performed after it.

The commit point of a ring write is the ``core_clk`` edge at which the
core side first sees the synchronized ``request`` high, having seen it low
since its reset, while its synchronized copy of the ring reset is low. The
register takes the held data at that edge, and an RW1C clear takes effect
there. A ring reset before the commit point leaves the register as it was,
and one after it leaves the new value.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A reset must be long enough that every port driven by its domain is low
before the reset input rises, because the neighbours on that port (the
sequencer, the slice header writer and, for ``noc_rst_n``, the NoC) leave
their own reset with it. It must also be seen by the other clock domain.

Counting edges from the fall of a reset input: the synchronizer's first
stage can miss the first edge only when the fall lies in its setup
window, just before that edge. Write *T* for the clock period and *w* for
the setup window (about 0.05 ns). The *k*-th edge that the reset must pass
then lies no later than (*k* - 1) *T* + *w* after the fall.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Edge
     - ``core_rst_n``, ``noc_rst_n``
     - ``ring_rst_n``
   * - First edge, possibly missed
     - 1
     - 1
   * - Synchronizer, two stages
     - 2
     - 2
   * - Fan-out tree, two stages
     - 2
     - none
   * - Partition's input register (none for the top's own ports)
     - 1
     - none
   * - Port flops (ready, valid) take the reset
     - 1
     - 1
   * - Edges *k*
     - 7
     - 4
   * - Ports low after the fall, at most
     - 6 *T* + *w* + clock to output
     - 3 *T* + *w* + clock to output
   * - Length needed in its own clock
     - over 6 cycles, so 7
     - over 3 cycles, so 4

For the other domain, the flag of a reset passes a second ``sync_2ff``.
The synchronized reset in its own domain is at least one cycle shorter than
the input (*L* - *T*), and the other side catches it for certain if it
spans one of its own periods and a setup window. So a core reset needs
*L* >= *T*\ :sub:`core` + *T*\ :sub:`ring` + *w*, and a ring reset needs the
same. That is 11.3 ns in ``func`` and 20.05 ns in ``shift``, where both
clocks are 10 ns.

The specification sets one rule for every reset so that you need not know
the clock ratio. Every reset must be asserted for at least 8 ``core_clk``
cycles and at least 4 ``ring_clk`` cycles, both at once. In ``func`` that
is 40 ns, set by the ring clock. The rule covers the needs above for any
ratio of the two clocks, because the longer of 8 *T*\ :sub:`core` and
4 *T*\ :sub:`ring` is at least 2 (*T*\ :sub:`core` + *T*\ :sub:`ring`). It
leaves one ``core_clk`` cycle to spare against the seven cycles that the
core's ports need. The arithmetic asks for no longer figure. Both clocks
must run while a reset is asserted.

Row encoder
-----------

The row encoder is a pipeline of a syntax-element FIFO, a binarizer, a bin
grouper, the context file, the arithmetic coder and the byte packer. No
ready signal passes combinationally through more than one stage, and the
coder is stopped by a registered almost-full flag from the packer, which
leaves room for the bins in flight.

Syntax-element FIFO
~~~~~~~~~~~~~~~~~~~

The FIFO keeps 256 beats, one beat to a 128-bit word of the two 256x64
SRAMs side by side. The SRAMs are single-port, so one beat is written or
read in a cycle. A write buffer of five beats stands in front of the SRAMs
and a prefetch buffer of two beats behind them, and a beat passes from the
write buffer straight to the prefetch buffer when the SRAMs hold nothing.

The input may bring a beat in every cycle, while the binarizer reads about
one beat in seven cycles, so the SRAMs cannot serve both from the write
buffer alone. The FIFO therefore makes room for its reads in the input
stream:

* When the prefetch buffer needs a beat and a beat is waiting to be
  written, the SRAMs read, and the credit is lowered for that one cycle.
  The sender cannot send in the cycle in which it sees the credit low, so
  the hole comes back, after the unknown but fixed credit latency, as a
  cycle with no arriving beat. In that cycle the write buffer drains.
* At most four holes are outstanding. The write buffer holds at most one
  beat more than the outstanding holes, so five beats never overflow,
  whatever the latency and whatever the sender does.
* The unit bench measured, at credit latencies of 2 to 12 cycles, a longest
  wait of one cycle for a reader at the workload's rate and an input rate
  of 0.84 to 0.88 beats a cycle over a 150-beat burst. The input stream is
  less than half busy at the target throughput, so the holes cost it
  nothing that matters.

``se_ready`` is high while at least 16 beats are free, counting the write
buffer, the read in flight and the prefetch buffer as occupied, and the
FIFO is not making a hole.

Binarizer
~~~~~~~~~

The binarizer turns records into bins: regular bins with their context
index, bypass bins and terminate bins. REG and BYP records carry their bins
ready made. For TU, SB and LVL records it codes the residual syntax of
Recommendation H.265, clause 7.3.8.11, and derives the residual context
indices as clause 9.3.4.2 requires. For that it keeps, per transform block
and colour component, the map of coded sub-blocks (up to 64 bits for a
32x32 block) and the greater-than-1 context state carried from the previous
sub-block. Coefficient levels above the flags are binarized as
``coeff_abs_level_remaining`` by Golomb-Rice with the Rice parameter update
and the Exp-Golomb escape (Recommendation H.265, clause 9.3.3). When the TU
record enables sign data hiding and the sub-block qualifies, the hidden
sign is not coded.

A CTU_END record gives the terminate bins of the row structure described
in the interface document, and after the row's last CTU the binarizer
waits for the next ``row_start`` before it reads the next row's records.

Bin grouper
~~~~~~~~~~~

The grouper forms each cycle's group: at most one regular bin and at most
``BYPASS_BINS`` bypass bins, in stream order. The regular bin may stand in
any position of the group, so that a bypass run can end with the next
regular bin, and bypass bins are batched across element boundaries (a run
of sign flags followed by the remaining levels, for example). A terminate
bin is a group of its own.

Context file and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The context file keeps 192 contexts of 7 bits in flops, as 48 words of four
(1,344 flops). Each word has its own clock gate, which opens only for a
write to that word. The words have no reset, because every row writes all
48 before its first bin.

The context for the next regular bin is read a cycle ahead, from the index
in the group waiting at the coder's input. The coder writes the new state
of each regular bin into the file at the edge that ends its coding cycle,
so a read ahead can miss only the bin being coded. The coder therefore
keeps the index and new state of the last regular bin that it coded, and
uses that state for the next regular bin whenever the indices match,
however many stall or bubble cycles lie between the two bins.

The held index and state are invalidated whenever the context file is
initialized or loaded. Otherwise a row's first bin could take a state left
by the previous row.

Contexts are written four a cycle for 48 cycles, either from the
initialization tables at the row's QP and init type or from a snapshot
word. The initValues are typed in from Recommendation H.265, clause
9.3.2.2, into a ROM, and the four initializations of a cycle are pipelined
over three stages.

Arithmetic coder
~~~~~~~~~~~~~~~~

The regular-bin update of the range takes one cycle and is the only
one-cycle loop of the design. The loop holds the forwarding select, the
quarter select of the LPS range, the 9-bit subtract, the MPS or LPS select
and the renormalization shift. Everything else is taken out of it:

* The LPS ranges for all four quarters are looked up a cycle ahead, from
  the state read ahead and, for a forwarded state, from both outcomes of
  the bin being coded. The renormalization shift of each LPS candidate is
  looked up with it.
* ``low`` is updated one stage behind the range, from registered range
  values. A group's bypass bins add multiples of the range, which they do
  not change, so the bypass bins and the carry never enter the range loop.

The budget of the loop is in `Regular-bin loop`_.

Byte packer and row endings
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The packer resolves carries into buffered 0xFF bytes, inserts an emulation
prevention byte (0x03) after two zero bytes whenever the next byte is 0x03
or less, and writes 32-bit words into the 256x32 SRAM, from which they go
to the stream writer on ``bs_``. Each row is one substream.

A row ends in one of two ways (Recommendation H.265, clause 7.3.8.1):

* A row that does not end the slice codes ``end_of_slice_segment_flag``
  equal to 0 and ``end_of_subset_one_bit`` equal to 1, flushes, and
  aligns to a byte.
* The slice's last row codes ``end_of_slice_segment_flag`` equal to 1,
  flushes, and writes the slice segment's trailing bits. It codes no
  ``end_of_subset_one_bit``.

The flush after a terminate bin equal to 1 writes a final bit equal to 1,
which is the alignment bit or the stop bit, and the packer adds zero bits
to the byte boundary. Either way the last byte holds a 1 bit and is never
zero. The slice header also ends in a nonzero byte. Emulation prevention
restarts its zero count at each substream, and this gives exactly the
bytes that emulation prevention over the whole NAL unit would give. The
byte counts of the entry points include the inserted bytes.

Snapshot save and load
~~~~~~~~~~~~~~~~~~~~~~

The row-start command says whether a row initializes from the tables or
loads a snapshot. A row initializes from the tables when it is the first
row of its slice, or when the picture is one CTU wide (Recommendation
H.265, clause 9.3.1). A row whose successor initializes from the tables
skips the save. After the last bin of its second CTU (its
``end_of_slice_segment_flag``), a row that saves pauses its coder and
writes its 48 words to its snapshot SRAM in the top, as the interface
document gives. The terminate bin changes no context, so the saved words
equal the states at the end of the CTU's coding tree, where the standard
stores them.

Stream writer
-------------

Staging and funnel
~~~~~~~~~~~~~~~~~~

Each encoder's words go into its own 256x128 staging SRAM, four words to a
line. A substream starts on a 16-byte boundary and every word but the
last holds four bytes, so each line is exactly one AXI beat. Only the last
beat of a substream can be partial, and it carries write strobes for its
bytes alone. Staging writes take the SRAM first, and reads use the idle
cycles.

The substream of picture row *r* starts at the selected base address plus
*r* times the stride. The stream writer takes the base, the stride and the
longest burst when the row starts, so a register write changes only rows
that start after its commit point. It computes the row's line address in
the eight cycles after ``row_valid`` and keeps it, with the longest burst,
in the row's queue entry, from which every burst of the row is cut.

Bursts
~~~~~~

The funnel cuts each substream into bursts in order. Each burst is as long
as possible up to the longest burst setting (``AXI_CTRL`` plus one, 1 to
16 beats), but never crosses a 4 KB boundary and never passes the
substream's end. The address of a burst is issued only once all of its
beats are staged, so W never waits for data. Bursts from the four
substreams are arbitrated round robin among those that are ready, the AXI
ID is the encoder index, and W beats follow the AW order.

From the grant of a burst of three beats or more until its last line is
read, the stream writer holds that encoder's ``bs_ready`` low, and it reads
the burst only once the credit has been low for 17 cycles, when no staging
write of that encoder can take a read cycle. The lines then go one a cycle
through a two-beat skid into the W register, so with ``m_axi_wready`` high
a burst's beats leave on consecutive cycles. A burst of one or two beats is
read into the skid while the encoder sends, and its first beat waits until
all its beats are read. A burst's W beats can therefore trail its address
by 17 cycles or more.

Responses, errors and completion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every write response counts toward completion, whatever its BRESP. A
SLVERR or DECERR sets a sticky error bit for its substream and pulses
``wr_error``, which the top counts in ``WRITE_ERRORS``. EXOKAY counts as
OKAY. A substream is complete once its last burst's response has arrived.
The stream writer then reports it on ``done_`` (row, bytes with emulation
prevention, error bit), and the top passes it on as the row status on
``seq_sts_``. Each encoder's statuses come in the order of its rows'
commands; the order across encoders is free. A row reports once its byte
count has entered the entry-point buffer, so a row whose count waits
reports late.

Entry-point assembler
~~~~~~~~~~~~~~~~~~~~~

The assembler keeps 256 byte counts of 32 bits, two to a word of the
128x64 SRAM, as a circular buffer indexed by picture row. Flops beside it
keep, for each row, whether it is complete, whether it ends its slice, and
its error bit. A count that would overwrite an entry not yet sent waits.
A count that waits holds back only the later counts of its own encoder.
The other encoders' completed substreams are still offered in turn, so
the table that the waiting count depends on can complete.

Slices are opened by ``slice_valid``, one a cycle, in slice order. A
slice's table is sent when every row of the slice is complete and every
earlier slice's table has gone out. Its error bit is taken at that moment,
from every row of the slice. A table is a header word followed by one word
per entry point, in row order, with ``ep_last`` on its final word. The
header holds the slice's first row in bits 7 to 0, the number of entries
(rows minus one) in bits 15 to 8 and the error bit in bit 16, with the
other bits zero. A one-row slice sends its header alone.

Top
---

Distributor and stream rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The distributor registers each input beat and steers it to the FIFO of the
encoder that owns its row (``se_tuser`` is the picture row, and
``se_tlast`` ends a CTU). Row *r* belongs to encoder *r* mod 4. Each
encoder has a stream row, the oldest of its rows that still owes beats,
and a beat goes to its encoder's FIFO as soon as its row is that stream
row, waiting only for the FIFO's credit, so rows of different encoders
interleave at CTU granularity. The distributor counts each stream row's
CTU ends against the row's command, and the encoder's next row becomes its
stream row with the last one. It checks two rules, stated per encoder:

1. Before the first beat of a row that loads a snapshot, every beat of the
   second CTU of the row above must have arrived.
2. Before the first beat of a row, every beat of the row previously
   assigned to the same encoder must have arrived, whether that row belongs
   to the same picture or the previous one. With 135 rows of 32x32 CTUs,
   row 0 of a picture follows row 132 of the previous one on encoder 0.

A beat that breaks a rule, or that belongs to a row without a command, is
accepted and discarded, and ``ORDER_ERRORS`` counts it, so that no reset
is needed to recover. A discarded beat with ``se_tlast`` still ends a CTU
of its row. If it is the early first beat of a loading row, the encoder
gets a bare CTU_END beat in its place. If its row waits behind its
encoder's stream row, the row owes that end (a three-bit count in its
queue entry), and once the row becomes the stream row the distributor
sends one bare CTU_END beat for each owed end ahead of the row's own
beats. Seven or more owed ends end every CTU of the row, and its own beats
are then discarded. Either way the row ends with its commanded CTU count
and reports, with wrong data. A beat of a row without a command is held
while the command queue is empty, and in the first cycle in which the
command port is open again after it was closed, because its command may
still come then. Otherwise it is discarded at once. A source that keeps
the command rule never makes a beat wait: the encoder's stream row is set
on the edge after the command's handshake, the earliest edge on which the
row's first beat can reach the distributor, so the hold serves only a beat
sent with its command or ahead of it. Raster order obeys both rules but
runs one row at a time.

Because every beat goes to its FIFO as soon as its row is the stream row,
and every encoder starts its rows on its own, a stream that keeps both
rules completes within the array's storage. Two limits remain, and no
finite design removes them:

* A slice's first row that saves a snapshot while its snapshot SRAM still
  holds an unread save waits at its save. The stream stops if it sends
  more of that row's beats than its FIFO holds (256, with the credit at 16
  free) before the beats that let the save's reader start.
* The queue holds eight commands and retires them in order. A source that
  needs more than eight commands accepted ahead of the beats that retire
  the oldest one stops.

Row-start queue and scoreboard
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commands from ``seq_cmd_`` enter a queue of eight. Each entry holds the
command, the attributes derived on entry and the count of owed CTU ends.
The queue offers each encoder its oldest row not yet streamed, to the
distributor, and its oldest row not yet taken for a start, to the
scoreboard. An entry retires once all its beats are in, its encoder has
taken it and its slice has opened. The scoreboard starts row *r* on encoder
*r* mod 4 once that encoder has finished its previous row, so each encoder
starts its rows in command order and never waits for another encoder. A
row from the tables starts as soon as its encoder is idle, and a loading
row starts when its snapshot store allows, taking its words in one of two
ways:

* If row *r* - 1 has not begun its save when row *r* starts, row *r*'s
  encoder takes the saved words as they are written, through the
  transport registers, and does not read the SRAM.
* Otherwise it waits for the save to end and reads the 48 words from the
  SRAM.

The scoreboard drives ``row_from_tables`` from ``seq_cmd_slice_first`` or a
one-CTU row, and ``row_save`` when the row does not end its slice and has at
least two CTUs. It passes ``done_`` completions on to ``seq_sts_``.

The stream writer sends tables in the order of the slices' openings, so
the queue opens slices in command order on ``slice_valid`` and
``slice_row``, each once its first row has started. A started first row
waits for every earlier slice to open. The entry-point assembler keeps the
first rows of 16 slices whose tables have not gone out, so the queue holds
an opening while 16 tables are owed, and counts a table as sent on its last
entry point.

Snapshot SRAMs
~~~~~~~~~~~~~~

Snapshot SRAM *k* holds the contexts written by encoder *k* and read by
encoder (*k* + 1) mod 4. Each SRAM has a full flag. A save sets it, and it
is cleared once the next row has loaded the 48 words. A save waits, with
``snap_grant`` held low, while the flag is set. Saves and loads pair up in
command order, because each encoder starts its rows in that order, so the
flag is what stops a new slice's first row, started ahead of the row that
reads the last save, from overwriting that snapshot. That row waits at its
save.

Ring node and registers
~~~~~~~~~~~~~~~~~~~~~~~

The ring node forwards every frame not addressed to ``ring_in_id``, with an
input and an output register per hop. A request addressed to it is taken off the ring, and its
response is sent in the next free slot. The node handles one access at a
time and answers a second request that arrives meanwhile with an error
response. The registers (base addresses, stride, burst length, status and
counters) are in the core domain behind the crossing described in
`Configuration crossing`_.

Syntax-element records
----------------------

The record kinds and their fields are given in the interface document's
record table. A beat carries two records, record 0 first. The source sends
each CTU in coding order:

* REG and BYP records for the coding-tree, CU and prediction elements. A
  REG record carries up to four regular bins, each with its context index
  from :doc:`contexts`. A BYP record carries up to 32 bypass bins.
* For each coded transform block, a TU record, then one SB record for every
  sub-block from the one that holds the last position down to sub-block 0,
  each followed by the LVL records for its significant coefficients.
* A CTU_END record. Its beat carries ``se_tlast``, and when it is record 0,
  record 1 is PAD.

PAD fills a beat and codes nothing.

Worked example
~~~~~~~~~~~~~~

Take a 4x4 luma block with a diagonal scan and three coefficients: 3 at
(0,0), 1 at (0,1) and -1 at (1,0), where positions are (x, y). In the
diagonal scan these are scan positions 0, 1 and 2, so the last position is
scan position 2, at x = 1, y = 0. Sign data hiding is off.

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - Record
     - Value
     - Fields
   * - TU
     - ``0x4000000000000040``
     - size 4x4 (0), luma (0), diagonal (0), last x = 1 (bits 10 to 6),
       last y = 0
   * - SB
     - ``0x50000000010001C0``
     - sub-block (0,0), significance map 0b111 (bits 8 to 6), sign of
       scan position 2 (bit 24)
   * - LVL
     - ``0x6003000300010001``
     - three levels, from scan position 2 down: 1, 1, 3

The binarizer codes these bins, in order:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Element
     - Bin
     - Context
     - Kind
   * - ``last_sig_coeff_x_prefix`` = 1
     - 1, 0
     - 43, 44
     - regular
   * - ``last_sig_coeff_y_prefix`` = 0
     - 0
     - 61
     - regular
   * - ``sig_coeff_flag``, scan positions 1 and 0
     - 1, 1
     - 85, 83
     - regular
   * - ``coeff_abs_level_greater1_flag``, positions 2, 1, 0
     - 0, 0, 1
     - 126, 127, 128
     - regular
   * - ``coeff_abs_level_greater2_flag``, position 0
     - 1
     - 149
     - regular
   * - ``coeff_sign_flag``, positions 2, 1, 0
     - 1, 0, 0
     - none
     - bypass
   * - ``coeff_abs_level_remaining``, position 0 (0, Rice parameter 0)
     - 0
     - none
     - bypass

The ``coded_sub_block_flag`` of sub-block 0 is inferred and not coded.
With ``BYPASS_BINS`` = 3 the grouper sends the greater-than-2 flag with the
first three sign flags in one group, and the last bypass bin in the next
group with the following regular bin. If this block ends the CTU, it goes
out as two beats: TU and SB, then LVL and CTU_END, the second with
``se_tlast``.

Context table
-------------

The context numbering, with each context's syntax element, ctxInc and
initValues, is generated from the reference model on the :doc:`contexts`
page. The residual elements use fixed bases (``CTX_LAST_X`` = 43,
``CTX_LAST_Y`` = 61, ``CTX_CSBF`` = 79, ``CTX_SIG`` = 83, ``CTX_GT1`` = 125,
``CTX_GT2`` = 149 in ``cabac_pkg``), so the binarizer derives their index
as base plus ctxInc. Every other index arrives in a REG record.

Floorplan
---------

The die is the bounding box. The reconstruction buffer holds its north-east
quarter, a blockage on every layer with no rows, so the array's outline is
an L. The west arm holds the four row encoders. The south-east quarter
holds the stream writer against the east and south edges.

The keep-out is exactly the north-east quarter of the die: x from half the
die width to the east edge and y from half the die height to the north
edge. The north half of the west arm (encoders 0 and 1 and the vertical
spine between them) is the widest thing west of the keep-out, so it sets
half the die width, and encoder 1 ends at the keep-out's west edge.

The top's own logic lies in a cross in the west arm: a vertical spine half
way across it and a horizontal spine along the middle of the die's height.
The horizontal spine straddles the midline in the west arm. East of the
inside corner it lies wholly below the midline, above the stream writer,
so its north edge steps 15 um down at the corner. Between the corner and
encoder 2's east edge the spine narrows to a neck 15.3 um long and 16.2 um
high, between encoder 2 and the keep-out, through which every horizontal
route from the hub to the stream writer passes. The SE distributor and
the four snapshot SRAMs sit at the hub where the spines cross, two SRAMs
on each side of it. The ring node sits at the vertical spine's north end
and the scoreboard at its south end.

The south half is narrower than the die: the stream writer is 129 um wide,
so encoders 3 and 2, the spine and the stream writer need 290 um of the
308 um. The stream writer stays against the east and south edges and
encoder 2 is moved east to within 5.4 um of it, so the vertical spine is
26 um wide north of the hub and 42 um south of it. The spare width thus
goes to the top's own logic rather than to a channel between partitions,
and every plain channel stays within 10 um.

The row encoder is hardened once and placed as R0 (encoder 0, north-west),
MY (encoder 1, north-east), MX (encoder 3, south-west) and R180 (encoder
2, south-east), so that each has its ports on the long edge facing the
vertical spine, at the end nearest the hub. Its three SRAMs stand in a row
along the short edge away from the hub, each with a pin channel on its
west side (fakeram pins are on the left edge, on M4), where the SRAM's
input buffers go. The context file and coder are in the middle of the
block under a lower placement density, because the context file is read
and written every cycle and is the block's worst congestion. The stream
writer's five SRAMs stand in a row along its south edge with their pin
channels, with a strip of rows above them and its logic to their east.

M7 is the only top signal layer above the partitions, and it runs
vertically, so horizontal top routes (the SE buses, the buses from the
encoders to the stream writer and the snapshot paths) use the spines and
channels and never cross a partition.

Outlines
~~~~~~~~

Utilization is the standard-cell area of the scan netlist over the area of
the rows left once the macros and their halos are taken out. Until the
first synthesis the cell area is a guess of 0.09 um2 a cell, and the first
synthesis replaces it. The flow sizes each partition from the real figure
by the same arithmetic. Halos are 1 um, pin channels 5 um, and the core
margin 1.08 um.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Row encoder
     - Stream writer
   * - Cells at 0.09 um2
     - 1,980 um2
     - 1,710 um2
   * - Rows needed at 54% or 52%
     - 3,667 um2
     - 3,288 um2
   * - SRAM row with channels
     - 56.8 um
     - 108.6 um
   * - East strip
     - 3 um
     - 20 um
   * - Core width
     - 59.8 um
     - 128.6 um
   * - Blocked by SRAMs and halos
     - 2,055 um2
     - 6,788 um2
   * - Core height from utilization
     - 95.9 um
     - 78.4 um
   * - Core height floor (SRAMs and a 10 um strip)
     - none
     - 94.2 um
   * - Outline with margins
     - 62 x 98 um
     - 131 x 96 um
   * - Utilization at the guess
     - 54%
     - 32%

The stream writer's height is set by its 84 um SRAMs, not by its
utilization, unless its cells are larger than the guess. It reaches 52% at
about 0.15 um2 a cell, which a scan netlist with many flops may well have.
See `Open points`_.

Before the first synthesis, the die was estimated from these outlines, with
a 2 um margin at the die edge and the partitions against the spines. The
table below is that estimate. The outlines of the frozen RTL, and the die
that follows from them, are given under `RTL freeze`_.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Size
   * - West arm width: 2 + 62 + 25 (vertical spine) + 62 + 2 (channel)
     - 153 um
   * - South half: 2 + 96 (stream writer) + 3 (channel) + 28 (spine)
     - 129 um
   * - North half: 14 (half spine) + 98 + 2, with 15 um to spare
     - 129 um
   * - Die
     - 306 x 258 um
   * - Reconstruction buffer keep-out, north-east quarter
     - 153 x 129 um
   * - Array outline (the L)
     - 59,200 um2

The vertical spine is 25 um and the horizontal one 28 um. They are sized
for the wires and macros that they carry. A snapshot SRAM is 14.63 x 6 um,
and about 290 ports of each encoder (292 by the interface document) meet
the hub on M6, at a pitch of two tracks (0.128 um) over about 38 um of the
port edge. Plain channels between partitions are at most 10 um. The route
registers of the buses from the hub to the stream writer are placed in the
horizontal spine east of the inside corner, above the stream writer.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

Each partition's grid has M1 and M2 rails and M5 and M6 straps. The top has
M8 and M9 straps and joins the partitions' M6 through M7 stacks. Signal
layers are M1 to M6 in the partitions and M1 to M7 at the top. The top is
assumed to sit under bumps on a 50 um pitch for each rail, and sign-off is
given the points on the M9 straps under each bump's 16 um pad as sources.

Static IR drop is at most 3% per rail in all. The drops of the levels add,
so the partitions get 1% and the top 2% (7 mV and 14 mV at TT, 0.7 V).
SRAM power is taken as 2 mW per 256-word macro and 0.8 mW per smaller
one, so 6 mW in each row encoder, 8.8 mW in the stream writer and 3.2 mW
in the top. Cell power comes from the workload run's activity.

Derived budgets
---------------

Partition ports
~~~~~~~~~~~~~~~

Partition ports are registered on both sides, and the top adds a register
stage on any route of over 150 um. Every partition port path is therefore
register to port or port to register, and every register-to-register path
across a boundary is one register, one partition's wire to its pin, at
most 150 um of top route, the other partition's wire, and one register.
The period is shared out as follows:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Segment
     - Share
     - Budget
   * - This partition: clock to output or setup, wire to the pin
     - 40%
     - 500 ps
   * - Top route, at most 150 um, with its buffers
     - 20%
     - 250 ps
   * - The far partition or top register
     - 40%
     - 500 ps

Each partition port therefore has an input or output delay of 60% of the
period, 750 ps, against the mean clock arrival at its registers. The 35 ps
of uncertainty and the 5% derates come out of the partition's own 500 ps,
which leaves about 440 ps for a clock-to-output (about 70 ps at SS) and a
few buffers. Static inputs and the reset and scan inputs take the same
budget.

Regular-bin loop
~~~~~~~~~~~~~~~~

The range update runs from the range register back to itself in one
1,250 ps cycle at SS, 0.63 V and 100 C, with LVT cells. The delays below
are estimates from the kit's SS libraries at typical loads.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - ps
   * - Range register, clock to output
     - 70
   * - Forwarding mux, candidate set (2:1, select registered)
     - 35
   * - LPS lookup ahead, quarter select in the loop (4:1 on range bits 7, 6)
     - 60
   * - 9-bit subtract, range minus LPS range
     - 170
   * - MPS or LPS select (2:1)
     - 35
   * - Renormalization shift, 0 to 6 places
     - 100
   * - Wire, about ten nets in the coder's region
     - 100
   * - Subtotal
     - 570
   * - 5% late derate
     - 29
   * - Setup of the range register
     - 35
   * - Setup uncertainty
     - 35
   * - Total
     - 669
   * - Margin in 1,250 ps
     - 581

The margin is kept for the context file's congestion, which lengthens the
wires into the coder, and because SLVT is capped at 25% of cells. The
read-ahead stage in front of the loop (a 48-to-1 word select, the 4-to-1
context select, and the LPS table for four quarters) is about 14 gate
levels and has its own cycle.

IR drop
~~~~~~~

See `Power grid and IR drop`_: 1% in each partition and 2% in the top, 3%
per rail in all.

Hold buffers
~~~~~~~~~~~~

The B stepping allows hold buffers up to 8% of each level's cell area (for
a row encoder at the guess, about 160 um2 or some 1,700 small buffers).
Hold buffers come from three places, and each has an allowance at the A
stepping:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Source
     - Allowance
     - How it is kept small
   * - SRAM inputs
     - 0.5%
     - The SRAM clock pins hang on the register tree at an early tap, about
       40 ps ahead of the flops that launch their inputs, so the inputs meet
       the 50 ps hold without a chain of buffers. The period has room for
       it: 1,250 ps against about 240 ps of derated SRAM clock to output and
       50 ps of setup.
   * - Scan shift
     - 3%
     - Chains are stitched by location after a first global placement, one
       clock domain to a chain.
   * - Partition boundaries and the rest
     - 2.5%
     - Port registers sit at the ports, and the clock trees of the levels
       are balanced at the top.
   * - Total at the A stepping
     - 6%
     - leaves 2% for the B stepping's 10 ps of uncertainty

Each level's hold buffer count and area after the clock tree are recorded
in its run record, at the A stepping.

Throughput
~~~~~~~~~~

The target is 4.5 bins a cycle for the array at ``BYPASS_BINS`` = 3, over
a region of 4 rows by 32 CTUs at about 1,500 bins a CTU, a third of them
bypass. That is 192,000 bins, which must be coded within 42,667 cycles.

With *T* cycles a CTU and *H* hand-off cycles, row 0 starts at 0, row *r*
starts 2\ *T* + *H* after row *r* - 1, and row 3 ends at
3 (2\ *T* + *H*) + 32\ *T* = 38\ *T* + 3\ *H*. Row 0's initialization (48
cycles) and the last row's own save pause (about 51 cycles) come on top.
With *H* = 110:

  38\ *T* <= 42,667 - 330 - 48 - 51 = 42,238, so *T* <= 1,111.

A CTU's 1,000 regular bins take 1,000 cycles, which leaves about 111
cycles a CTU for bypass-only cycles and stalls. A residual sub-block sends
about 18 regular bins and a bypass run of about 9, so a CTU has about 56
runs.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Grouping
     - Bypass-only cycles a run
     - *T*
     - Bins a cycle
   * - 3 bypass bins, regular bin at either end
     - 1
     - about 1,056
     - 4.74
   * - 3 bypass bins, regular bin first only
     - 2
     - about 1,111
     - 4.51
   * - 2 bypass bins, regular bin at either end
     - 3
     - about 1,167
     - 4.29
   * - 4 bypass bins, regular bin at either end
     - 1
     - about 1,056
     - 4.74

``BYPASS_BINS`` of 2 therefore fails and 1 fails further. At 3 the target
holds with the regular bin at either end of a group, and 4 gains on longer
bypass runs. If 4 is chosen, the testbench's figure is taken at 4 and an
RTL run at 3 is recorded beside it. The testbench prints
``FIGURE bins_per_cycle`` from the workload run. The testbench measures
the figure from the region's first beat on ``se_`` to its last status on
``seq_sts_``.

Measured on the RTL, row 0's first bin comes 57 cycles after the first
beat (the table initialization), *H* is 61 cycles, and the last status
comes 68 cycles after the last bin, so a region takes 38\ *T* + 308
cycles. A row encoder codes every CTU in the least number of groups that
one regular bin and three bypass bins in stream order allow, so a bypass
run of *L* bins between two regular bins costs ceil((*L* - 6) / 3)
bypass-only cycles: one for runs of 7 to 9 bins, two for 10 to 12 and
three for 13 to 15. Regions whose bypass runs average about 20 bins or
more cannot meet the target at ``BYPASS_BINS`` = 3. Two mixes with longer
runs are held to the target besides the workload:

.. list-table::
   :header-rows: 1
   :widths: 16 20 28 18 18

   * - Mix
     - Bins a CTU
     - Sub-blocks a CTU (regular and bypass bins)
     - *T*, row 3
     - Bins a cycle, 20 regions
   * - Workload
     - 1,528
     - 
     - 1,112
     - 4.60 (one region)
   * - Mix 1
     - 1,500 to 1,525
     - 44 (23 and 11)
     - 1,107 to 1,119
     - 4.518 to 4.560
   * - Mix 2
     - 1,420 to 1,445
     - 40 (22 and 12)
     - 1,036 to 1,051
     - 4.553 to 4.630

The testbench's residual run holds three regions of each mix to 4.5 and
prints ``FIGURE mixN_S_bins_per_cycle``, and ``make mix-sweep`` runs 20
regions of each. The figures of 20 regions come from the RTL before the
mends of the port-level faults; the bench's six regions give the same
figures to the last digit on the present RTL.

Hand-off
~~~~~~~~

The hand-off runs from the last bin of a row's second CTU (``mark_ctu2``)
to the next row's first bin (``mark_first_bin``), with the next row's
encoder idle and waiting. Its upper bound is 110 cycles.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - Coder drains the bins after the last bin
     - 3
   * - Request and grant
     - 2
   * - Save of 48 words, one a cycle, which the waiting encoder takes as
       they are written
     - 48
   * - Transport registers across the hub (save output, hub, load input,
       context write)
     - 4
   * - Start and pipeline fill to the first bin
     - about 8
   * - Total
     - about 65

Reading the SRAM after the save instead adds 48 reads and a cycle of read
latency, about 114 cycles, which misses the bound, so the forwarding is
required. ``HANDOFF_MAX`` holds the longest hand-off seen, and the
testbench prints ``FIGURE handoff_cycles``.

Scan and clock gating
---------------------

Every flop is replaced with an SDFH scan flop, and chains are stitched by
location after a first global placement, one clock domain to a chain and at
most 600 flops to a chain. There are 56 chains: 10 in each row encoder, 8
in the stream writer and 8 for the top's own flops, of which one holds the
ring domain. The first placement counted 4,901 flops in a row encoder and
3,001 in the top, so 8 chains in the encoder and 4 in the top would have
broken the 600-flop limit. Each partition declares its own scan ports, and the top routes
the partitions' chains to its ports. No chain ends on a synchronizer's
first stage. Scan shift runs both clocks at 10 ns.

Clock gates are ICG cells behind the ``clock_gate`` wrapper, with the test
enable on ``scan_en``, so every flop shifts. SRAMs and synchronizers are
also behind wrappers (``sram_*`` and ``sync_2ff``).

B stepping
----------

The B stepping is an ECO on each level's routed database. Hold is met with
10 ps of uncertainty at SS and FF, and the transition limit on signal nets
driven by standard cells falls from 120 ps to 90 ps. Setup WNS stays at or
above zero at every level, hold buffers stay under 8% of the level's cell
area, and at most 2% of the existing standard cells move. The clock tree,
SRAMs, ports and outline stay as they are. Each level's ECO is a script on
its routed database, proved equivalent and signed off again with its own
configuration, which has a ``[frozen]`` table. The A stepping keeps its
placement density under about 70% everywhere, so that the ECO has room for
its buffers.

The B constraints (``constraints/b_stepping.sdc``) are read after each
level's own in every mode. The 90 ps limit is set on the data paths of the
clocks, so that it leaves the frozen tree at 120 ps. It also covers the
nets that SRAM outputs drive, which the B stepping does not name, and no
SRAM pin comes near it.

``flow/eco.tcl`` takes a routed A database to its B database in one
script:

1. Read the database with its extracted parasitics at SS and FF, in flow
   mode, so that scan paths are timed too.
2. Freeze the clock nets and the cells that drive them.
3. Repair transitions, with 3% of the limit in hand.
4. Where hold at either corner is under the level's margin, repair hold
   with delay cells and sizing, at zero setup margin.
5. Hold every unchanged cell of the start, place the new and resized
   cells, lay fill again and route the nets that changed.
6. Save the database, DEF, netlist and SPEF under ``build/LEVEL/b/``.

The margin is 0 ps in the row encoder and 6 ps in the stream writer and
at the top. The stream writer's input port paths read up to 6 ps worse at
sign-off than in the ECO, because the sign-off counts the input budgets
from an earlier register's clock arrival. The top's port paths read about
2 ps worse in flat timing than on the partitions' timing models, because
the port budgets count from the mean clock arrival over every level's
registers. The top's ECO reads the B
partitions' models, so partitions come first. Run ``b_stepping_eco``
records the misses by class and the result of each round.

C stepping
----------

The C stepping is a functional ECO of the row encoder and a seeding of spare
cells in every level, each made by a script on the level's routed B
database. Release 1.0's sources, constraints and scripts stay as they are,
and ``make`` still builds the A and B databases from them.

Function
~~~~~~~~

HEVC without extended precision bounds every coefficient to -32,768 to
32,767 (Recommendation H.265, residual coding semantics), so an absolute
level above 32,768 can only come from a fault upstream. At the A and B
steppings such a level was binarized wrongly, because the escape length of
``coeff_abs_level_remaining`` needs a fifth bit once the escaped value
reaches 32,768. At the C stepping a level above 32,768 in an LVL record is
coded as 32,768, the record's other levels are coded as given, and the row
encoder pulses ``rec_error`` once for the record, so the top counts it in
RECORD_ERRORS. The substream stays decodable and in step with the records.
A level of 32,768 or less is coded exactly as before.

The change is two registers' next-state logic in the binarizer: the level
that enters ``s1_level`` in ``re_bz_levels`` is limited, and ``rec_error``
in ``re_binarizer`` also pulses for such a record. The RTL, the reference
model, the interface document and the testbench take it as patches in
``eco/c_stepping/``, which ``eco/make_copy.sh`` applies to a copy of the
project under ``build/c/src``. Every function check of the C stepping
(bench, gate simulation, coverage and mutants) runs on that copy, through
the C configurations' design descriptions ``designs/LEVEL_c.json``.

Building the C databases
~~~~~~~~~~~~~~~~~~~~~~~~

No tool computes a functional patch, so the row encoder's is made from the
patched RTL's netlist:

1. Synthesize the patched row encoder with the release's script and
   settings (``build/row_encoder/c/1_synth.v``). This netlist is the
   synthesized netlist of the C sign-off.
2. ``flow/function_patch.py`` simulates the B netlist and the new netlist
   with the same random values on their registers, ports and SRAM pins,
   and finds the registers whose next state differs. It copies each one's
   fan-in cone from the new netlist, reusing every existing net that
   already carries a cone's function, and lists the gates that the
   rewired registers leave dead.
3. ``flow/eco_c.tcl`` applies that patch to the routed B database, places
   the new cells beside the logic they join with every unchanged cell
   held, repairs transitions and hold as the B stepping does, adds the
   spare cells, and routes the changed nets.

The stream writer and the top run the same script without a function
patch, so they only gain spares and, at the top, what the C partitions'
timing models call for. Each level has a C sign-off configuration
(``signoff/LEVEL_c.toml``) on the B constraints, whose ``[frozen]`` table
starts from the routed B database. It keeps the ports, pins, outline and
clock tree at every level, and the logic and placement too in the stream
writer and the top. At most 2% of a level's B standard cells may move.

The equivalence checker proves the row encoder's C netlist equal to the
patched RTL's netlist, and the stream writer's and the top's C netlists
equal to their B netlists. The row encoder's B netlist must fail against
the patched RTL's netlist, and ``make signoff`` checks that it does.

Spare cells
~~~~~~~~~~~

Every level gets clusters of spare cells, so that a later fix can be made
in metal alone. A cluster holds cells from which a metal fix can build most
small changes:

============================ ===== =========================================
Cell                         Count Use
============================ ===== =========================================
INVx1                        4     Inversion, and the select of a mux
BUFx2                        2     Buffering, delay
NAND2x1, NOR2x1              2, 2  Two-input gates, and larger ones in pairs
AOI21x1, OAI21x1             1, 1  And-or and or-and terms
AOI22x1, OAI22x1             1, 1  Wider terms
XOR2x2                       1     Parity, comparisons, a changed inversion
AO22x1                       1     A 2:1 mux with an inverter on the select
SDFHx1                       1     A register, which a fix can chain for scan
TIELOx1                      5     Ties every spare input low
============================ ===== =========================================

The kit has no 2:1 mux cell, so AO22 with a spare inverter stands in for
one. A cluster takes 2.07 um2. Every input is tied low through the
cluster's tie cells (at most eight inputs a tie), every output is left
open, and the spare cells and their nets are marked dont_touch, so that no
repair step removes or sizes them. The spare flop is left without that mark,
because a dont_touch flop stops the clock tree builder. Its clock, data,
scan input and scan enable are tied low, so it is neither on a scan chain
nor on the clock tree.

``flow/spares.tcl`` lays the clusters on a grid over the level and places
each cluster's cells in free sites near its grid point, in the orientation
of their row, without moving any placed cell. A point whose surroundings
are full moves to the nearest window that holds the whole cluster, and a
point with no standard cell within reach is left out. A cell left farther
than 36 um from every spare gets a cluster of its own. The reach is 40 um
from any standard cell's centre to the nearest spare cell's centre, which
keeps a metal fix's new wires short. The pitch follows from the reach and
from the area that spares should take, about 1 to 2% of a level's cell
area:

============== ========= ======================================================
Level          Pitch     Reason
============== ========= ======================================================
row_encoder    20 um     About 1.5% of the cell area, as near as whole points allow
stream_writer  24 um     The same aim
cabac_array    56 um     The largest pitch that keeps a cell midway between four
                         points in reach (40 um times root 2). The top's cells lie
                         thinly along its channels, so even this takes about 2%.
============== ========= ======================================================

The top's grid clusters hold one cell of each type and drive that a small
fix of the top's logic needs (INVx1, INVx2, NAND2x1, NAND2x2, NOR2x1,
NOR2x2, AOI21x1 and OAI21x1), and two BUFx4 for a chain that takes a result
across the top. Full clusters stand over the registers that a register fix
reads or writes:

========= ============================================================ ===== =====
Region    Registers                                                    Pitch Least
========= ============================================================ ===== =====
registers Counters, read multiplexer and held read data                28 um 6
          (``u_cfg_regs``, ``u_ring_crossing.held_rdata``)
address   Held address and write flag (``held_addr``, ``held_write``)  20 um 2
handshake The crossing's handshake (``u_request_sync``,                20 um none
          ``u_ring_reset_sync``, ``armed``, ``acknowledge``,
          ``held_error``)
========= ============================================================ ===== =====

These clusters hold the grid's types, a third BUFx4, an AO22x1 and an
XOR2x2, so a decode can be built beside the registers that it reads, and
its taps and the chain that carries its result both find a buffer there.
The x2 gates and the BUFx4 drive a fix's wires within the 90 ps transition
limit, which x1 spares 40 um or more apart could not do. The top's
clusters carry no spare flop, because a metal fix of the top adds no
register. The counters' pitch of 28 um is the largest that keeps every
point of their region within the D mapping's 20 um reach of a cluster. The
counters spread over 120 um or more at 800 MHz, so a 20 um pitch there
took the top's spares past 2.2% of its cell area.

A region whose grid gives fewer clusters than its least count takes more
beside its points in turn. The D change taps about a dozen nets at the
counters, each through a buffer by its driver, and a cluster holds three
BUFx4, so the counters take six clusters at least. The held address's
decodes start the chains that carry the change to the counters, so it
takes two. The placer can put the held address 60 um or more from the
handshake registers and 130 um from the counters. Where groups of region
clusters lie more than 60 um apart, clusters are added at even steps
between their nearest points, so that a chain of BUFx4, each driving
70 um, finds a buffer within every stage.

============== ========= ======= ========= ========= ======= ========== ==========
Top            Registers Address Handshake Bridges   Grid    All        Cell area
============== ========= ======= ========= ========= ======= ========== ==========
800 MHz, C     12        2       2         1         24      41         2.09%
900 MHz grade  11        4       1         1         23      40         1.99%
Derivative     6         6       2         1         22      37         1.78%
============== ========= ======= ========= ========= ======= ========== ==========

The grid column counts the grid's clusters and those added for cells out
of reach. The counts come from the placements of commit ``44fab4e``, and
the shares from ``flow/targets.py`` on the routed tops.

The spares' count, area share and largest cell-to-spare distance of each
level are reported by ``flow/targets.py`` on the C database and recorded in
run ``c_stepping``.

D stepping
----------

The D stepping is a metal-only fix of the top's own logic, built from the
spare cells that the C stepping seeded. The partitions stay at the C
stepping, and their C views serve the D top. Releases 1.0 and 1.1 stay
buildable and unchanged, and ``make`` still builds the A, B and C databases
from their sources.

Function
~~~~~~~~

Two changes, both in ``cfg_regs``:

* Error counters. At the A to C steppings, a clearing write to
  WRITE_ERRORS, ORDER_ERRORS or RECORD_ERRORS whose commit point meets an
  increment wins, so that cycle's events are lost and a count read later
  is up to four short. At the D stepping such a write leaves the counter
  at that cycle's event count: 0 or 1 for WRITE_ERRORS and ORDER_ERRORS,
  0 to 4 for RECORD_ERRORS (one for each encoder's ``rec_error`` pulse in
  the cycle). "That cycle's events" are the events that the counter would
  have added at the commit edge had there been no write. The value after
  the clear is the event count itself, whatever the count was before, so a
  clear of a saturated counter leaves 0 to 4 too. Reset still clears every
  counter, and wins over events. Saturation is unchanged: a counter at
  0xFFFF stays there until a clear or a reset. HANDOFF_MAX keeps its rule:
  a clearing write wins over a new longest hand-off in the same cycle.
* Revision. A read-only REVISION register at 0x30 reads the stepping's
  number: 3 at the D stepping (A is 0, B 1, C 2). A write to it gets a
  write error response, as at ID and STATUS, and changes nothing. At the A
  to C steppings 0x30 is unlisted, so a read of it gets a read error
  response. A read can also get an error response while the core is in
  reset, within 6 ``core_clk`` cycles and 3 ``ring_clk`` cycles after
  ``core_rst_n`` or ``noc_rst_n`` rises, or when a second request meets
  one in flight, so a single error response does not tell the stepping:
  software reads ID and then REVISION, one access at a time, as the
  interface describes.

In the netlist the change is the next state of eight registers: bit 0 of
WRITE_ERRORS and ORDER_ERRORS, bits 0 to 2 of RECORD_ERRORS (the higher
bits already clear to 0, which is the new value too), and, for REVISION,
bits 0 and 1 of the crossing's read holding register and its error flag.
No register is added: the revision is a constant of the read decoder. The
RTL, model, interface and bench changes are patches in
``eco/d_stepping/``, which ``eco/make_copy.sh`` applies after the C
stepping's patches to a copy of its own under ``build/d/src``. The D
function checks (bench, gate simulation, coverage and mutants) run on that
copy through ``designs/cabac_array_d.json``.

Building the D database
~~~~~~~~~~~~~~~~~~~~~~~

The D top is built by script from the top's routed C database, and no cell
is added, removed, moved or resized:

1. Synthesize the D top with the release's script and settings
   (``build/cabac_array/d/1_synth.v``), the D sign-off's synthesized
   netlist.
2. Write the change as logic on the C netlist: each changed register's new
   next state as a function of its present next-state net and of existing
   registers (``flow/d_patch.sv``). A clear with events becomes
   ``next | (clear & !reset & event)``, since the present next state is 0 in a
   clearing cycle; the revision read becomes ``next | (commit & select)``
   on the two read-data bits and ``next & !(commit & select & read)`` on
   the error flag. Keeping the present next-state nets as inputs leaves no
   gate dead and touches none of the counters' other logic.
3. Synthesize that logic onto the spare cell types alone, and map each gate
   to a free spare (``flow/spare_patch.py``). A product of registers (the
   held address's low bits, the commit) is built from its literals beside
   the registers when every net of the C top that carries it is driven
   more than 40 um from all of them. Each input is taken from the copy of
   its net whose driver lies nearest the gate. A gate may take a
   spare within 20 um of the centre of what it joins or of any one point
   that it joins, and a net counts once, at its centre, in the wire cost.
   A patch net that reaches 15 um or more from its driver, and a net of
   the C top whose patch loads lie 10 um or more from its driver, gets a
   spare BUFx4 (or an XOR2x2 wired as a buffer) by the driver. A BUFx4
   drives at most 70 um of Manhattan wire and a stand-in two fifths of
   that, so a longer net gets a chain of them. The C top's nets are
   buffered first, then the patch's, the longest first. The first buffer
   of a chain must also lie within its driver's own limit (below), and the
   taps of a C top net are taken from whichever copy of the net gives the
   least wire. An x2 gate stands in for an x1 gate where it saves 2 um of
   wire, and the gates are placed again as their fan-in settles, until no
   gate moves. A gate that no free spare within reach can take is a miss,
   and a net that needs a buffer and gets none, or whose chain stops short
   of its loads, is unbuffered. Either stops the build.
   ``tests/flow/run_patch_spans.sh`` checks the Manhattan span from the
   driver of every patch net, and of every C top net that the patch taps,
   to its farthest patch load against the driver's limit:

   ========================================= ========
   Driver                                    Limit
   ========================================= ========
   BUFx4 or a larger buffer                  70 um
   BUFx2, BUFx3 or an XOR2x2 wired as buffer 28 um
   AO22x1 with its inputs joined             14 um
   Any other cell                            22 um
   ========================================= ========

   ``tests/flow/run_patch_gap_bad.sh`` moves the drivers of one input and
   of all its copies onto the C top's cell farthest from every spare, and
   the mapping must then fail.
4. Route and time the mapping on a copy of the routed C top in memory
   (``flow/spare_trial_routed.tcl``). The trial fails on any net over the
   90 ps transition limit, patch net or not, on a router violation, on an
   unrouted net and on any figure it cannot read. It reports setup and
   hold before and after, which the sign-off then judges.
5. Only if the trial passes, ``flow/eco_d_spares.tcl`` takes the chosen
   spares' inputs off their tie nets, connects them, moves each changed
   register's D pin to its new net, destroys the wires of the nets whose
   pins changed and reroutes only those, on M2 to M5. The script stops if
   any cell is added, removed, moved or resized.

Why these choices:

* The change keeps the present next-state nets as inputs, so no existing
  gate is left dead and none is rewired, and the patch is small (25 gates
  after synthesis onto the spare types).
* The patch's inputs are bound to existing nets by their function under
  random and directed simulation, not by name, because synthesis renames
  nets from one run to the next.
* The 20 um reach and the BUFx4 chains follow from the spares' drive: an
  x1 gate drives about 20 um of M2 to M5 wire within 90 ps, and the full
  clusters over the registers (`Spare cells`_) put a spare of every needed
  type within that reach of the registers it reads. Taking each input from
  its nearest copy keeps a decode beside the registers it decodes, so only
  its result crosses the top, on a chain of buffers.
* The top's grid puts a spare within 40 um of every cell, not within 20 um,
  and the placer may put a decode of the held address far from the
  registers that it reads, so a tapped net's own driver can lie in a gap
  between clusters with no buffer in reach. Building such a decode from
  the registers' own outputs avoids the long tap, and for other nets a
  chain from one of the placer's buffered copies usually serves. Where
  none does, the mapping fails rather than leave a long tap on a weak
  driver, which the routed trial would find only after the route.
* Rerouting stays on M2 to M5, so that the wiring of the other nets moves
  as little as possible. A rerouted net loses any old wire on M6 or M7,
  while V7, M8, V8 and M9, which carry the grid's upper straps, are not
  touched. The router may also move wires of nets whose pins do not
  change, so the trial fails on any new miss anywhere.
* The scan chains and the clock tree are not touched: no SI, SE or clock
  pin is rewired.

The D sign-off configuration (``signoff/cabac_array_d.toml``) reads the B
constraints, names the D database, the D RTL and the D netlist, and takes
the C partitions as its macros. Its ``[frozen]`` table starts from the
routed C database and keeps the ports, pins, outline, clock tree and base
layers, and every metal and via layer that the fix does not need. The
equivalence checker proves the D netlist equal to the D RTL's netlist in
the functional mode, and the C netlist must fail against it.

900 MHz grade
-------------

The 900 MHz grade is the D stepping's function (the C and D patches on the
release RTL) built afresh from RTL at every level with a core clock of
1,111 ps at SS, 0.63 V and 100 C, in the 800 MHz part's outlines, pins,
macro places, power grid and channels, so that it drops into the same slot
on the chip. It is a new base-layer implementation, not an ECO, and its
databases lie in a build folder of their own (``build/g900``). Releases 1.0
to 1.2 and the four steppings build as before. The grade's limits are the
specification's: 35 ps of setup and 10 ps of hold uncertainty on every
clock and mode and the 90 ps transition limit, both from the B stepping's
findings and both applied from the grade's first stage, the ring clock and
scan shift at 10 ns, the top's port budgets outside the block unchanged in
picoseconds, and SRAM power scaled with the clock (2.25 mW per 256-word
macro, 0.9 mW per smaller one).

How the grade is built
~~~~~~~~~~~~~~~~~~~~~~

The release's scripts build the grade with four settings: the RTL of the
D stepping's copy, the functional period (``CORE_PERIOD_PS`` = 1111, which
each level's constraints read), the B stepping's limits and the grade's own
(``constraints/grade_900.sdc``) read after each level's constraints in
every stage, and a folder of settings read over each level's own
(``flow/settings/grade_900``). The grade's constraints put the 90 ps
transition limit on the whole design, clock trees included, because the
grade builds its trees afresh and the specification's limit is on every
net. At the B stepping it covered the data paths only, to leave the frozen
tree as it was. The floorplan scripts size
a partition's core from its synthesized scan netlist; the grade's settings
give the 800 MHz part's cores instead (59.832 x 147.960 um and 126.900 x
94.230 um), so that the outline does not follow the grade's netlist. The
top's outline, channels and macro places follow from the partitions'
outlines as before.

What the period leaves
~~~~~~~~~~~~~~~~~~~~~~

The regular-bin loop's estimate in `Regular-bin loop`_ (669 ps) is low.
In the routed C row encoder the range loop runs from ``range[7]`` back to
``range[1]`` through 28 cells, all LVT, in 1,014 ps from clock to data
pin, against about 570 ps estimated: the LPS range select is a 12-to-1
AND-OR tree behind the quarter decode (about 320 ps), the 9-bit subtract a
seven-stage ripple (about 320 ps), and the MPS or LPS and renormalization
select another AND-OR tree (about 340 ps). At 800 MHz that left 177 ps, and
at 1,111 ps it leaves 38 ps before any repair. SLVT takes about 0.82 of the
LVT delay on such cells, so the loop can gain about 180 ps, and the grade
puts it among the cones below. The regular-bin update stays one cycle.

The regular-bin update also adds the scaled range into the low register,
and that adder is the update's longest path in the layout. The routed
800 MHz databases, timed at the grade's constraints by
``flow/grade_probe.tcl`` before any repair (run ``grade_900``, section
"Probe of the 800 MHz layouts"), show which paths the grade must
shorten. The row encoder's and stream writer's figures are of the C
databases, the top's of the D database. The top's groups name the
substream and snapshot route registers by their generate blocks
(``g_route``, ``g_snapshot``), which the first probe missed:

============== ============================================= ==========
Level          Endpoints                                     Worst (ps)
============== ============================================= ==========
row_encoder    binarizer (prefetch head to the sign bits)    -83.8
row_encoder    syntax-element FIFO (binarizer to se_ready)   -37.4
row_encoder    regular-bin update, low register's adder      -18.5
row_encoder    regular-bin update, range register            +38.1
row_encoder    byte packer and row control                   -10.7
row_encoder    context file                                  +14.4
stream_writer  line-address arithmetic (planner's multiply)  -69.4
stream_writer  staging byte count                            -38.5
stream_writer  AXI port (m_axi_awready in)                   -0.3
stream_writer  completion (synchronous reset path)           +1.0
cabac_array    distributor and substream route registers     -44.2
cabac_array    scoreboard and queues                         +48.9
cabac_array    register block (read multiplexer, counters)   +85.3
cabac_array    snapshot and route registers                  +89.1
============== ============================================= ==========

The low register's adder runs through a ripple of full adders (22 of the
path's 37 cells) and the binarizer's sign path through 37 cells, mostly
LVT, so SLVT and sizing can give the row encoder's 84 ps: an SLVT cell
takes about 0.82 of its LVT twin's delay on these paths, which is about
96 ps on the low adder and 158 ps on the binarizer.

The stream writer's planner is different. Its line address accumulates a
shift-and-add multiply through a 36-bit ripple of full adders, and 38 of
the path's 44 cells are SLVT already, so SLVT gains about 22 ps and the
kit's single full adder (FAx1) cannot be sized. That path needs its adder
built another way: synthesis at 1,111 ps maps the accumulate with a faster
adder structure first, and only if the timing report shows that this
cannot close it does the grade's copy get an RTL patch that splits the
accumulate with a registered carry (one more cycle a row start, which
changes no bench figure).

The top loses its port paths' margin at the south edge too. With scan_en
and test_mode free in the flow, their input delay on the core clock
started paths into the ring node under the core-to-ring bound of one core
period, with only 275 ps left for a 330 um tree. Those inputs switch only
in shift mode, where both clocks run at 10 ns and sign-off times them, so
the grade's constraints bound them by the shift period in the flow.

Port budgets
~~~~~~~~~~~~

The partitions' budgets are derived as at 800 MHz (`Partition ports`_):
40% of the period for this side, 20% for the top's route and 40% for the
far side. At 1,111 ps that is 444 ps for this side, 222 ps for the top's
route and 444 ps for the far side, so each partition port has an input or
output delay of 666.6 ps against the mean clock arrival at its registers
(the constraints compute 0.6 times the period). The 35 ps of uncertainty
and the 5% derates come out of this side's 444 ps, which leaves about
385 ps for a clock-to-output (about 70 ps at SS) and the wire to the pin.
The 222 ps for the top's route covers 150 um with two LVT repeaters (about
60 ps each with their wire at SS) and the top's own register stage beyond.
The stream writer's AXI and entry-point ports go straight to the top's
east and south edges, where the top's budgets outside are 500 ps in, 625 ps
out and 440 ps; 666.6 ps is the tighter bound, as 750 ps was.

The top's budgets outside the block stay in picoseconds, so the top keeps
less of its period at each edge:

=========================== ============ =============== ===============
Ports                       Outside (ps) Inside, 800 MHz Inside, 900 MHz
=========================== ============ =============== ===============
se_* (west)                 560          690             551
m_axi_* in (east)           500          750             611
m_axi_* out (east)          625          625             486
ep_*, seq_*, scan (south)   440          810             671
ring_in_*, ring_out_*       4,000        6,000 (ring)    6,000 (ring)
=========================== ============ =============== ===============

The asynchronous resets and the ring-to-core crossing are bounded to one
core period, 1,111 ps, as they were to 1,250 ps.

Threshold voltages
~~~~~~~~~~~~~~~~~~

LVT stays the base flavour, for flops, clock buffers and logic, and RVT
stays barred. Synthesis and timing repair take SLVT only on a path that
misses the period, and the grade bars SLVT flops in synthesis and in every
repair step (the 800 MHz repair had put three SLVT flops into the D top). In the kit's SS libraries an SLVT NAND2x1 is about 15%
faster than the LVT one (32 ps against 38 ps at 40 ps input slew and
5.8 fF), and at TT it leaks about ten times as much (10.1 nW against
0.98 nW). The cones of the table above hold some hundreds of cells in each
level, so the grade's SLVT share is expected at 3 to 10% of cells,
against the specification's 25%. The top's IR drop (below) sets a tighter
bound of its own, of about 10 to 15% in the row encoders, because SLVT
leaks about ten times as much. Flops and the clock tree stay LVT, since
a faster clock-to-output eats the hold margin that the 10 ps uncertainty
already narrows, and SLVT clock buffers would change the insertion that
the partitions' and the top's trees are balanced to. ``flow/targets.py``
reports each level's share, and the grade's table names it.

Hold
~~~~

The 10 ps hold uncertainty is in every stage from the first, so the flow
repairs hold against it on top of each level's hold margin (5 or 6 ps).
SLVT cells shorten the short paths they sit on, so the repair may need
more delay cells than at B, where hold buffers took 1.39%, 3.10% and
3.75% of cell area. The allowance of `Hold buffers`_ (8% in all) stands.
The SRAMs' early clock taps and the scan chains stitched by location are
as at 800 MHz. Flat timing across the levels read hold inside a block 4 to
6 ps worse than the block alone, so the partitions keep that margin.

Grid and IR drop
~~~~~~~~~~~~~~~~

The grid is the 800 MHz part's. Dynamic power scales with the clock, by
1.125, and the SRAMs' power is given at 900 MHz. Leakage was 0.42, 0.68
and 0.55 mW at TT in the three levels at 800 MHz, 2.91 mW of the array's
121.7 mW. At a 10% SLVT share leakage rises by 1.9 times, which adds about
2% of the power, so the array's power scales by about 1.14 (1.18 at the
25% cap). The partitions' drops go to about 0.54% and 0.38%. The top's
worst point at 800 MHz lay at the snapshot SRAMs (1.75%), where about
7.9 mV of the 12.2 mV is local to each SRAM's supply and scales with its
power alone, and 4.3 mV comes from the hub's cells. The top's drop is
therefore estimated at 1.97%, and at 2.0% with the SLVT cap, against the
2% limit.

Wider M8 and M9 straps gain little here: the rule deck wants 1.0 um
between wires of 1.0 um and wider, so at the 5.4 um pitch a strap can be
1.7 um at most, which cuts its resistance by 6%. The grade therefore keeps
the grid and the SLVT share as low as the timing allows, and measures the
top's drop on its first routed database. It read 1.96% there (run
``grade_900``). Strengthening the snapshot SRAMs' local supply gained
about 0.1 point for twice the hold buffers at 800 MHz (run
``keepout_quarter``), and 1.7 um straps would gain about 0.03 points by
the review's estimate, so the grade keeps the 800 MHz grid.

Spares
~~~~~~

The D stepping showed that the top's spares were too few, too weak and 47
to 70 um apart near the register block (`D stepping`_, Result). The grade
seeds its spares at placement, from its first build, and changes the mix
and the top's placement:

* A full cluster holds two each of INVx1, NAND2x1, NOR2x1, AOI21x1 and
  OAI21x1, one each of INVx2, NAND2x2 and NOR2x2 and a BUFx4 for long
  nets, and the AO22, XOR2 and register spares, 2.23 um2 with its ties.
* The partitions keep the C stepping's grids (20 and 24 um) with full
  clusters, which leaves every cell, the row control's, FIFO's, completion's
  and AXI port's included, within 14 and 17 um of a cluster, at about 1.6%
  of their cell area.
* The top takes the 800 MHz top's plan (`Spare cells`_): a light cluster
  of one of each gate type and drive with two BUFx4 on the 56 um grid, and
  full clusters with three BUFx4 over the registers (``u_cfg_regs`` and the
  crossing's ``held_rdata``) at a 28 um pitch and over the held address and
  the crossing's handshake at 20 um, where the D change decodes. Top
  clusters with a single BUFx4, over the registers alone, left one chain
  of the D change 100 um past a buffer's stage with no spare buffer toward
  its loads.
* The aim is 1 to 2% of each level's cell area, which ``flow/targets.py``
  checks on the grade's routed levels.

The check is the D change itself: its patch is mapped by
``flow/spare_patch.py`` onto the grade's routed top with the D top's
rules (a free spare of each gate's type within 20 um, and the buffer
chains' stage lengths), routed on a scratch copy of the database and timed
on extracted wires, without writing anything back. Every patch net and
every net whose pins it changes must stay within 90 ps.

Closure order
~~~~~~~~~~~~~

Implementation comes first: Vt choice, sizing, placement, useful skew, and
register and SRAM placement along the data flow. The regular-bin update
stays one cycle. An RTL change is made only where a timing report shows
that implementation cannot close a path; it is then a patch for the
grade's copy, keeps the bench's cycle figures and is named in the run
record. Each idea is judged at placement or global route, and each run
that decided something gets a short record with its figures before and
after and the Vt mix of each level.

Compact derivative
------------------

The compact derivative is the D stepping's function (the C and D patches on
the release RTL) built afresh from RTL at every level at 800 MHz, with a
core clock of 1,250 ps at SS, 0.63 V and 100 C, for a chip whose floorplan
gives the array a smaller slot. The bounding box of its L must be at most
88,000 um2, 16% under the 800 MHz part's 104,972 um2, with the
reconstruction buffer still holding exactly its north-east quarter. The
ports, port budgets in picoseconds, pin edges, layers, SRAMs, IR-drop
shares and bench goals are the 800 MHz part's. The B stepping's 10 ps of
hold uncertainty and the 90 ps transition limit apply from the first stage,
and the limit covers the clock trees too, because they are built afresh.
The derivative reads the same two constraint files as the 900 MHz grade
(``constraints/b_stepping.sdc`` and ``constraints/grade_900.sdc``) and
bars SLVT flops in the same way. Its settings lie in
``flow/settings/compact`` and its databases in ``build/compact``. Releases
1.0 to 1.3 and the 800 MHz part's scripts build as before.

Where the area goes
~~~~~~~~~~~~~~~~~~~

The die is set by the west arm. Its north half holds encoders 0 and 1 side
by side with the vertical spine between them, so half the die width is the
west edge channel, two encoder widths and the spine. The die height is two
encoder heights, the horizontal spine and the two edge channels. The
stream writer fits the south-east quarter with room to spare, so it sets
neither. With an encoder of width *w* and height *h*, a vertical spine *v*
and a horizontal spine *s*, the bounding box is about

    4 (2w + v + 3.5)(h + s/2 + 3.7) um2

before the partitions are snapped to the top's grid of 1.728 um by
4.32 um. At the 800 MHz part's 62 x 150 um encoder and its 26 and 31 um
spines this is about 104,000 um2, and 104,972 um2 once snapped. The encoder's width is its SRAM row with the
pin channels (59.8 um of core), so the area is recovered from its height
and from the spines:

=============================== ================= =================
Quantity                        800 MHz           Compact
=============================== ================= =================
Row encoder starting util.      53.7%             67.9%
Row encoder outline (um)        61.992 x 150.120  61.992 x 126.360
Row encoder area (um2)          9,306             7,833 (-15.8%)
Vertical spine, north (um)      26.1              19.2
Vertical spine, south (um)      41.7              19.2
Horizontal spine (um)           31.3              29.2
Die (um)                        307.584 x 341.280 293.760 x 289.440
Bounding box (um2)              104,972           85,026 (-19.0%)
L (um2)                         78,729            63,769
=============================== ================= =================

The bounding box leaves 2,974 um2 (3.4%) under the goal, about two steps
of the top's grid in the die height (4.32 um, 1,269 um2 each). The
encoder starts at 68%, not at the 66% first tried, and the horizontal
spine stays nearly as tall as at 800 MHz. `Spines and channels`_ gives the
reason, and the two floorplans have the same bounding box.

Partitions
~~~~~~~~~~

The row encoder keeps its shape: three SRAMs in a row along the short edge
away from the hub, each with its 5 um pin channel on its west side, and its
ports on the long edge facing the vertical spine at the end nearest the
hub. Its core height comes from the floorplan script at a starting
utilization of 68%, on the scan netlist of the D copy (3,639 um2, 4,906
flops), which gives a core of 59.832 x 124.200 um and 67.9% of the rows
used. The script then adds rows until the mirrored copies' pins land on the
top's M4 tracks. The lower density over the context file and the coder
stays at the 800 MHz part's ratio to the average (50% against 40% at 54%),
and the placer's density target rises to 0.78 in the same ratio.

The context file is read and written every cycle, and its region is the
encoder's worst congestion. ``flow/congestion_probe.tcl`` sums the global
route's guides over the middle box of the core, where the floorplan lowers
the density, and divides them by the block's tracks there, less the share
that the flow's layer adjustment keeps back:

======= ============ ============= =============
Layer   800 MHz      Compact, 66%  Compact, 68%
======= ============ ============= =============
M2      34.3%        51.6%         55.5%
M3      45.9%        66.3%         71.4%
M4      27.6%        45.9%         47.4%
M5      8.3%         15.2%         15.1%
M6      6.0%         14.0%         14.4%
======= ============ ============= =============

At 68% the region is 23% smaller and carries about 20% more wire, because
global route takes shorter detours through a fuller block. M3 carries the
most, since the cells' pins are reached from it. Every layer stays under
the adjusted capacity, and the block's one tight spot lies outside the box,
at its pins (107% of the adjusted capacity in one gcell, with free tracks
left). Both encoders routed without a violation (run ``compact``).

The stream writer keeps its SRAM row along the south edge, the memory
write port on the east edge and the entry points on the south edge east of
the SRAMs. It sets neither dimension of the die, so it is shaped for the
south half. At 56% it would be 125.8 um wide (its SRAM row, their pin
channels and a 15 um strip), which leaves 34.8 um to the vertical spine
south of the hub and puts encoder 2 across the die's midline, under the
keep-out. The writer therefore fills the south half east of encoder 2,
with a core of 136.080 x 93.420 um (138.240 x 95.580 um outline, 45.1%
starting utilization). Encoder 2 then ends 0.2 um west of the midline,
the vertical spine is as wide south of the hub as north of it, and east of
the midline the horizontal spine opens into the 44.8 um strip between the
writer and the keep-out, where the route registers stand. The writer's
first trial at 56% routed at +36.1 ps, so the lower utilization costs
only partition area, which lies inside the bounding box either way.

Spines and channels
~~~~~~~~~~~~~~~~~~~

The top's floorplan script is unchanged. It takes the spine widths from
the settings and snaps each partition to the top's grid:

* The vertical spine north of the hub carries encoders 0 and 1's 296
  ports each, which face it over the 40 um at their south ends. At the
  800 MHz part's 26.1 um, global route filled the spine beside encoder
  1's pins to 58% of M3, 37% of M5 and 31% of M7 and 39% of M4 (for the
  pins' escapes). At 19.2 um the compact top fills 69%, 45%, 44% and 43%
  of the same layers.
* The vertical spine south of the hub is now as wide as the north one,
  since the stream writer takes up the width that went to it at 800 MHz.
  It carries encoders 2 and 3's ports, the scoreboard at its south end and
  the row-start, status and scan pins on the south edge.
* The horizontal spine holds the four snapshot SRAMs, two on each side of
  the hub, each 6 um tall, stacked 3 um apart about the spine's middle
  with their halos (17 um). The syntax-element buses run west from the hub
  along it, and the buses to the stream writer run east. East of the
  midline only its part below the keep-out is open, so every route from
  the hub to the stream writer crosses the cut between encoder 2's
  north-east corner and the keep-out's corner, which is about half the
  spine's height. The 800 MHz part's 16.2 um cut carried about 580 wires,
  at 79%, 64% and 85% of the adjusted capacity of M2, M3 and M4 by the
  probe. A 20.5 um spine leaves a 9.7 um cut, where the first compact
  top's global route used 119%, 121% and 118%. That top routed without a
  violation, but with no margin, so the spine is 29.2 um, whose 14.0 um
  cut global route fills to 69%, 71% and 83%. The encoders' 68% starting
  utilization pays for the taller spine within the same bounding box.
* Every plain channel stays within 10 um: 3.5 um at the west and east
  edges, 3.2 um at the north edge and 4.3 um at the south edge, 5.4 um
  between encoder 2 and the stream writer and 0.2 um between encoder 1
  and the keep-out.

The top's pins keep their edges: the syntax-element stream, clock and
resets on the west edge across the horizontal spine (142 pins in 18.5 um
on M4 and M6), the ring on the north edge at the vertical spine's north
end, in the west half, the memory write port on the east edge beside the
stream writer, and the entry points, row-start commands and scan on the
south edge.

Port budgets
~~~~~~~~~~~~

The partitions' budgets stay those of `Partition ports`_: 750 ps outside
each port, 40% for each partition and 20% for the top's route. The top's
edge budgets are unchanged in picoseconds, so each edge leaves the top the
same time inside as at 800 MHz.

The rule that a top route runs at most 150 um between registers is not
kept, here or at 800 MHz. The timing-driven placer puts the top's route
registers where their slack is best, and no region holds them in the strip
above the stream writer. The review traced the routed wires back through
their repeaters (finding C-3): on the first compact top, 25 of the stream
writer's input pins lie more than 150 um of route from their last
register, the longest 255.5 um (``row_valid[2]``, from
``u_to_writer.out_ctrl`` beside the hub), against 44 pins and 302.7 um on
the 800 MHz top. The time that the rule was to protect is checked
directly instead: the top's sign-off times every partition port path on
the routed top with the partitions' timing views, and flat timing times
the same paths through the partitions' own netlists. Both must be at or
above zero, and an encoder port is at most 45 um from the hub.

Hold
~~~~

The 10 ps hold uncertainty is in every stage from the first, as in the
grade, on top of each level's hold margin (6 ps in the partitions, 5 ps at
the top). The SRAMs' early clock taps and the scan chains stitched by
location stay. The denser encoder puts its flops closer together, which
shortens the scan paths, so the scan inputs need more delay cells: the
encoder at 68% took 1.63% of its cell area in hold buffers at the tree and
2.4% once routed, against 1.39% at the B stepping. The allowance stays 8%.

Grid and IR drop
~~~~~~~~~~~~~~~~

Every level keeps the 800 MHz part's grid: M5 and M6 straps at a 5.4 um
pitch in the partitions, and at the top M8 and M9 straps 1.6 um wide at a
5.4 um pitch, the widest that the 1.0 um wide-metal spacing allows at that
pitch. The power is the same as at 800 MHz, on 19% less area. The bumps
keep their 50 um pitch from the array's origin, and ``flow/bump_sources.py``
puts 27 VDD and 16 VSS bumps on the compact die, against 30 and 27 on the
800 MHz die: the VSS column and row at 300 um fall off the smaller die, and
one VSS bump lies in the keep-out. Each VDD bump therefore feeds about 11%
more current and each VSS bump about 69% more. The top's worst point at
800 MHz lay at the snapshot SRAMs (12.2 mV, 1.75%), of which about 7.9 mV
is local to each SRAM's supply and does not change, and 4.3 mV came through
the mesh and scales with the current a bump feeds. By that estimate VDD
reaches 12.7 mV (1.8%) and VSS 15.2 mV (2.2%), over the 2% share, so the
drop was measured on the first routed top before any change to the grid or
the die. Sign-off read 12.5 mV (1.79%) on VDD and 12.2 mV (1.74%) on VSS,
so the estimate was 3 mV pessimistic on VSS, and the grid stays. Why
the VSS mesh did better than its bump count suggests was not traced. Widening the
die to 300.672 um would bring back five VSS bumps for 2,000 um2 more
bounding box. The partitions' drops rise with their power density: 0.47%
in the row encoder and 0.32% in the stream writer.

Spares
~~~~~~

The spares follow the grade's plan (`Spares`_ under the 900 MHz grade),
seeded at placement from the first build: full clusters on a 20 um grid
in the row encoder and a 24 um grid in the stream writer, and at the top
the 800 MHz top's plan, as at the grade. The aim stays 1 to 2% of each
level's cell area. The D change's patch is mapped onto the routed top by
``flow/spare_patch.py`` with the D top's rules, routed on a scratch copy
of the database and timed on extracted wires, without writing anything
back, and every patch net must stay within 90 ps.

Synthesis of the stream writer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 1,250 ps synthesis mapped the planner's line-address accumulate as a
plain ripple of 36 full adders, because its own estimate was within 53 ps
of the period, and the first placed writer missed by 64 ps on it. The same
RTL synthesized at 1,111 ps gets a carry structure that met the grade's
period. The derivative therefore synthesizes the stream writer at
1,111 ps (``SYNTH_PERIOD_PS_stream_writer``), for 0.05% more cell area,
and every later stage and sign-off time it at 1,250 ps.

RTL freeze
----------

The RTL is frozen from commit 62e53b7 onwards, after the first whole
sign-off runs, the scan shift, the four-state simulations and the flat
timing of every level had been read. An RTL change after the freeze needs,
in its commit message, its reason from a sign-off report, a review finding
or a failing test. These have been made: the stream writer's
``done_error`` is qualified by the completion it goes with (from the
four-state report); the bin grouper drains long bypass runs (a test of
back-to-back BYP records hung the row encoder); and, each from a failing
test at the array's ports, the top steers every beat to its encoder's
stream row, starts each encoder's rows on its own, opens slices in command
order on two new stream writer inputs, keeps a discarded CTU end in its
row's count and discards a beat without a command behind a full command
queue, while the stream writer keeps each row's line address and longest
burst from its start, sends a burst's W beats on consecutive cycles and no
longer holds the encoders while slices wait for their tables. The C stepping's level limit (from the open point on large
levels) is a patch to a copy, so the frozen RTL itself is unchanged. The
outlines that the floorplan scripts computed from the starting utilization,
on the synthesized scan netlists of the frozen RTL, are these, and they stay
frozen through later RTL changes (figures of
the routed layouts, run ``routed_layout`` and later):

============== =========== ============ ============ =====================================
Level          Width (um)  Height (um)  Area (um2)   Note
============== =========== ============ ============ =====================================
row_encoder    61.992      150.120      9,306        53.5% utilization at the floorplan
stream_writer  129.060     96.390       12,440       52.3% utilization at the floorplan
cabac_array    307.584     341.280      104,972      bounding box; the L is 78,729 um2
============== =========== ============ ============ =====================================

The top's keep-out is the north-east quarter, 153.792 x 170.640 um. Until
run ``keepout_quarter`` it was taken from the stream writer's west edge and
the north encoders' south edge, on a die of 292.032 um, so that encoder 1
and the horizontal spine reached 13 um and 15 um into the quarter. The
row encoder came out taller than the first estimate of 122 um, because its
three SRAMs stand along the short edge and its rows must fit the top's
placement grid in every mirrored copy, so the die is 341 um tall rather
than about 275 um.

Open points
-----------

* The row encoder synthesized to 22,818 cells at ``BYPASS_BINS`` 3 and to
  23,209 at 4, against the estimate of 22,000, so the parameter is 3. The
  stream writer came to 16,460 cells against 19,000 and the top's own logic
  to 8,751 against 12,000 at the freeze. The mends of the stream order, the
  row values and the W beat rate brought them to 18,604 and 10,608 cells,
  still below their estimates.
* The FIFO lowers its credit for one cycle to make room for each read while
  its input runs, and the unit bench measured the cost at 12 to 16% of the
  input rate during a full-rate burst. The input stream is less than half
  busy at the target throughput.
* The ring node answers a second request to itself with an error. This
  assumes that the ring master keeps one access outstanding to a node.
* The ring node drops the frames of the first three ring clock cycles after
  a ring reset ends, because the ring has no ready. The ring must wait.
* The array does not check that a substream fits within the stride.
* Closed at the C stepping by commits 350bacb (the patch) and 56937ba
  (the databases): at the A and B steppings a coefficient level above
  32,768 plus a small offset is binarized wrongly, because the escape
  length of ``coeff_abs_level_remaining`` wraps at 15 in the level
  binarizer, and the array does not count such a record. HEVC levels stop
  at 32,768, but the record format allows values up to 0xFFFF. See
  `C stepping`_.
* The vertical spine is 42 um wide south of the hub, against about 25 um in
  the requirements, because the south half is 18 um narrower than the die
  once the keep-out is the north-east quarter (see `Floorplan`_).
