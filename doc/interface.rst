Interface
=========

This document gives every port and register of the three levels of the
array, and the outcome wherever two requests can meet on one address or
resource. You can verify the array from it together with the plan
(:doc:`plan`). All ports are synchronous to ``core_clk`` unless the table
says otherwise, and every bus is little-endian: bit 0 is the least
significant bit, and byte 0 of a word holds bits 7 to 0.

Top level, ``cabac_array``
--------------------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============== === ===== ===========================================================
Port           Dir Width Description
============== === ===== ===========================================================
core_clk       in  1     Core clock, 1.25 ns in ``func``, 10 ns in ``shift``
ring_clk       in  1     Ring clock, 10 ns, asynchronous to ``core_clk``
core_rst_n     in  1     Core reset, active low, asynchronous assertion
ring_rst_n     in  1     Ring reset, active low, asynchronous assertion
noc_rst_n      in  1     Power-on reset of the write port, active low, asserted
                         together with the memory NoC's own reset
scan_en        in  1     Scan shift enable, 0 in ``func``
test_mode      in  1     Test mode, 0 in ``func``
scan_in        in  56    Scan chain inputs, one for each chain
scan_out       out 56    Scan chain outputs
============== === ===== ===========================================================

Scan chains 0 to 39 belong to the row encoders (encoder *k* owns chains
10k to 10k+9), chains 40 to 47 to the stream writer, and chains 48 to 55 to
the top's own flops, of which chain 55 holds the ``ring_clk`` flops. No
chain holds more than 600 flops.

Resets
~~~~~~

Each reset is sampled by a two-flop synchronizer in its own clock domain.
The table gives each reset's minimum length and when the logic behind it
is in reset, counted in edges of the clock named. Outputs are defined from
the end of the reach column onwards. A port with a ready holds it low while
its logic is in reset, so no transfer is lost at the end of a reset, and the
write port drains as the plan describes.

============ ========================================== ======================================= ==========================================
Reset        Minimum length                             Reach (reset takes effect)              Release (logic leaves reset)
============ ========================================== ======================================= ==========================================
core_rst_n   8 ``core_clk`` and 4 ``ring_clk`` edges    8 ``core_clk`` edges at the ports       ``se_tready`` and ``seq_cmd_ready`` rise
                                                                                                once the drain has ended
noc_rst_n    as ``core_rst_n``                          as ``core_rst_n``                       as ``core_rst_n``, with no drain
ring_rst_n   4 ``ring_clk`` and 8 ``core_clk`` edges    4 ``ring_clk`` edges                    the fourth ``ring_clk`` edge after it
                                                                                                rises
============ ========================================== ======================================= ==========================================

Syntax-element stream (AXI4-Stream, west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========== === ===== ==========================================================
Port       Dir Width Description
========== === ===== ==========================================================
se_tvalid  in  1     Beat valid
se_tready  out 1     Beat accepted when both are high
se_tdata   in  128   Two 64-bit records, record 0 in bits 63 to 0
se_tlast   in  1     Last beat of a CTU
se_tuser   in  8     Picture row (CTU row number) of the beat
========== === ===== ==========================================================

Memory write port (AXI4 master, east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

AWSIZE and AWBURST are not ports: every beat is 16 bytes, and every burst
is INCR, which are the AXI4 defaults for an interface without them.

=============== === ===== ====================================================
Port            Dir Width Description
=============== === ===== ====================================================
m_axi_awvalid   out 1     Address valid
m_axi_awready   in  1     Address accepted
m_axi_awaddr    out 40    Burst start address, 16-byte aligned
m_axi_awlen     out 8     Beats minus one, 0 to 15
m_axi_awid      out 2     Encoder index of the substream
m_axi_wvalid    out 1     Write data valid
m_axi_wready    in  1     Write data accepted
m_axi_wdata     out 128   Write data, byte *i* at address + *i*
m_axi_wstrb     out 16    Byte strobes
m_axi_wlast     out 1     Last beat of a burst
m_axi_bvalid    in  1     Write response valid
m_axi_bready    out 1     Write response accepted
m_axi_bid       in  2     Response ID
m_axi_bresp     in  2     OKAY (0), EXOKAY (1), SLVERR (2), DECERR (3)
=============== === ===== ====================================================

Entry-point port (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======== === ===== ==========================================================
Port     Dir Width Description
======== === ===== ==========================================================
ep_valid out 1     Word valid
ep_ready in  1     Word accepted when both are high
ep_data  out 32    Header word or entry
ep_last  out 1     Last word of a slice's table
======== === ===== ==========================================================

Sequencer port (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Row-start commands come in on ``seq_cmd_*`` and row status goes out on
``seq_sts_*``.

=================== === ===== =====================================================
Port                Dir Width Description
=================== === ===== =====================================================
seq_cmd_valid       in  1     Command valid
seq_cmd_ready       out 1     Command accepted when both are high
seq_cmd_row         in  8     Picture row of the command
seq_cmd_ctus        in  9     CTUs in the row, 1 to 256
seq_cmd_qp          in  6     Slice QP, 0 to 51
seq_cmd_init_type   in  2     Context initialization type, 0 to 2
seq_cmd_slice_first in  1     The row is the first of its slice
seq_cmd_slice_last  in  1     The row is the last of its slice
seq_cmd_buffer      in  1     Selects base address 0 or 1
seq_sts_valid       out 1     Status valid
seq_sts_ready       in  1     Status accepted when both are high
seq_sts_row         out 8     Picture row whose substream is complete
seq_sts_bytes       out 32    Bytes in the substream, emulation prevention included
seq_sts_error       out 1     A write of this substream had SLVERR or DECERR
=================== === ===== =====================================================

``seq_cmd_ctus`` is coded as the CTU count, with 0 meaning 256.

Register ring (north edge, ``ring_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== === ===== ======================================================
Port           Dir Width Description
============== === ===== ======================================================
ring_in_valid  in  1     Frame valid
ring_in_data   in  48    Frame
ring_in_id     in  4     Node address of this array, a static strap
ring_out_valid out 1     Frame valid
ring_out_data  out 48    Frame
============== === ===== ======================================================

A frame holds an opcode in bits 47 to 44, a node address in bits 43 to 40,
a register byte address in bits 39 to 32 and data in bits 31 to 0.

Frames for another node, and every response, are forwarded unchanged: a
frame taken at a ``ring_clk`` edge is driven out from the next edge. A request for this node is taken off the ring, and its
response (this node's address, the request's register address) goes out in
the first cycle with no frame to forward. A read response carries the
register's value. A write response and an error response repeat the
request's data. The node serves one access at a time: a request for it
that arrives while an access is in flight gets an error response at once,
and so does every request for it while the core is in reset. A write takes
effect at the core clock edge at which the synchronized request is first
seen. A ring reset drops an access in flight, which then either took
effect at that edge or not at all. A frame that arrives within three ring
clock cycles after ``ring_rst_n`` rises is lost, whichever node it is for, so the
ring must send nothing through this node before the fourth ring clock edge
after it. The ring master should
keep one access outstanding to this node. At the functional clocks a
request may follow this node's response at once. With ``core_clk`` at
10 ns, as in shift mode, leave 8 ``ring_clk`` cycles between a response of
this node and the next request to it.

====== ==================================
Opcode Frame
====== ==================================
0x1    Read request
0x2    Write request
0x9    Read response, data valid
0xA    Write response
0xD    Read error response
0xE    Write error response
====== ==================================

Syntax-element records
----------------------

Each beat carries two 64-bit records. A record's kind is in bits 63 to 60.
Bins of one record are coded in the order given.

==== ======== ==============================================================
Kind Name     Fields
==== ======== ==============================================================
0x0  PAD      None. Codes nothing.
0x1  REG      Bits 57 to 56: bin count minus one. Bin *i* (0 to 3) has its
              context index in bits 9i+8 to 9i+1 and its value in bit 9i.
              A REG bin is coded on the context that its index names, any
              of 0 to 191; indices 192 to 255 are forbidden.
0x2  BYP      Bits 53 to 48: bin count, 1 to 32. The bins are bits
              count-1 down to 0 of bits 31 to 0, most significant first.
0x3  CTU_END  Ends a CTU. Codes ``end_of_slice_segment_flag`` and, on
              the row's last CTU, the row's ending.
0x4  TU       Starts a residual block. Bits 1 to 0: log2 size minus 2.
              Bits 3 to 2: colour component (0 Y, 1 Cb, 2 Cr). Bits 5 to 4:
              scan (0 diagonal, 1 horizontal, 2 vertical). Bits 10 to 6 and
              15 to 11: the last position as the bitstream codes it, x
              then y, before the swap that the decoder makes for the
              vertical scan (Recommendation H.265, residual coding
              semantics). For the vertical scan they hold the last
              coefficient's y and then its x. Bit 16: sign data hiding is
              enabled for this block.
0x5  SB       One 4x4 sub-block, in coding order from the last sub-block
              down to sub-block 0. Bits 2 to 0 and 5 to 3: the sub-block's
              x and y in the block. Bits 21 to 6: the significance map,
              bit *n* for scan position *n*. Bits 37 to 22: the signs, bit
              *n* set for a negative coefficient at scan position *n*.
0x6  LVL      Bits 49 to 48: level count, 1 to 3. Level *i* in bits
              16i+15 to 16i: absolute levels of the sub-block's
              significant coefficients, from the highest scan position down.
==== ======== ==============================================================

Other kinds are malformed: the row encoder skips the record and pulses its
record error, which the top counts. Record 1 of a beat whose record 0 is
CTU_END must be PAD, and that beat must carry ``se_tlast``. Every sub-block
from the one holding the last position down to sub-block 0 has an SB
record, followed by LVL records that carry its levels in order, 1 to 3 to
a record, split in any way. Bits outside a record's fields are ignored.
The context index of a REG bin follows the context table of the plan.

Partition ``row_encoder``
-------------------------

Every input and output is registered inside the partition. A ``_ready``
that crosses a partition boundary is a credit: it is high while at least
16 more transfers can be taken, so that up to four pipeline registers may
lie on the route in each direction. A sender may transfer in every cycle in
which the credit it sees is high.

================ === ===== ====================================================
Port             Dir Width Description
================ === ===== ====================================================
core_clk         in  1     Core clock
core_rst_n       in  1     Synchronous core reset from the top's fan-out tree
scan_en          in  1     Scan shift enable
test_mode        in  1     Test mode
scan_in          in  10    Scan chain inputs
scan_out         out 10    Scan chain outputs
se_valid         in  1     Syntax-element beat valid
se_data          in  128   Beat (two records)
se_ready         out 1     Credit: at least 16 free beats in the FIFO
row_start        in  1     One-cycle pulse: start a row with the fields below
row_number       in  8     Picture row
row_ctus         in  9     CTUs in the row (0 means 256)
row_qp           in  6     Slice QP
row_init_type    in  2     Initialization type
row_from_tables  in  1     Initialize from the tables (else load a snapshot)
row_save         in  1     Save the contexts after the second CTU
row_slice_last   in  1     The row ends the slice
row_done         out 1     One-cycle pulse: the row's last word has been sent
snap_req         out 1     The coder is paused at its save point
snap_grant       in  1     The snapshot SRAM may be written
snap_valid       out 1     Snapshot word valid
snap_addr        out 6     Snapshot word index, 0 to 47
snap_data        out 28    Contexts 4a to 4a+3, context 4a in bits 6 to 0
load_valid       in  1     Loaded snapshot word valid
load_addr        in  6     Word index, 0 to 47
load_data        in  28    Contexts, packed as for the save
bs_valid         out 1     Substream word valid
bs_data          out 32    Substream bytes, first byte in bits 7 to 0
bs_bytes         out 2     Valid bytes minus one; below 3 only on the last word
bs_last          out 1     Last word of the row's substream
bs_ready         in  1     Credit: at least 16 more words can be taken
rec_error        out 1     One-cycle pulse: a malformed record was skipped
mark_ctu2        out 1     One-cycle pulse: the second CTU's last bin is coded
mark_first_bin   out 1     One-cycle pulse: the row's first bin is coded
================ === ===== ====================================================

A context is 7 bits: the state index in bits 5 to 0 and the MPS value in
bit 6. A row that loads a snapshot takes exactly 48 load words, in any
order, before its first bin. The partition raises ``snap_req`` after the
second CTU's ``end_of_slice_segment_flag`` when ``row_save`` was set, and
writes the 48 words in address order, one a cycle, starting in the second
cycle after it sees ``snap_grant``. It holds ``snap_req`` until the last
word and ignores ``snap_grant`` otherwise.

Partition ``stream_writer``
---------------------------

Encoder *k*'s fields of a packed bus lie at index *k* (bit *k*, or bits
32k+31 to 32k for a 32-bit field, and so on).

Each encoder starts its rows in the order of their commands, but rows of
different encoders can start in any order, so ``row_valid`` pulses of
different encoders come in any order. The top pulses ``slice_valid`` once
for each slice, in the order of the slices' commands, after the slice's
first row has started, and the stream writer sends the slices' tables in
that order.

================= === ===== ==================================================
Port              Dir Width Description
================= === ===== ==================================================
core_clk          in  1     Core clock
core_rst_n        in  1     Synchronous core reset from the top's fan-out tree
noc_rst_n         in  1     Synchronous write-port reset from the same tree
scan_en           in  1     Scan shift enable
test_mode         in  1     Test mode
scan_in           in  8     Scan chain inputs
scan_out          out 8     Scan chain outputs
bs_valid          in  4     Substream word valid
bs_data           in  128   Substream words
bs_bytes          in  8     Valid bytes minus one
bs_last           in  4     Last word of a substream
bs_ready          out 4     Credit: at least 16 more words can be taken. It is also
                            low while a burst of three beats or more from that
                            encoder waits to be read
row_valid         in  4     One-cycle pulse: encoder *k* starts a row. Rows of one
                            encoder start at least 48 cycles apart
row_number        in  32    Picture row of that row
row_slice_first   in  4     The row is the first of its slice (not used)
row_slice_last    in  4     The row is the last of its slice
row_buffer        in  4     Base address select
slice_valid       in  1     One-cycle pulse: a slice opens
slice_row         in  8     Picture row of the slice's first row
cfg_base0         in  40    Base address 0, bits 3 to 0 ignored
cfg_base1         in  40    Base address 1, bits 3 to 0 ignored
cfg_stride        in  32    Bytes between rows' substreams, bits 3 to 0 ignored
cfg_max_burst     in  4     Longest burst in beats minus one
m_axi_*           --  --    The top's memory write port, registered here
ep_*              --  --    The top's entry-point port, registered here
done_valid        out 1     One-cycle pulse: a substream is complete
done_row          out 8     Its picture row
done_bytes        out 32    Its bytes
done_error        out 1     One of its writes had SLVERR or DECERR
done_ready        in  1     Credit: at least 4 more completions can be taken
wr_error          out 1     One-cycle pulse for each SLVERR or DECERR response
drain_busy        out 1     The write port is draining after a core reset
================= === ===== ==================================================

A word reaches ``bs_valid`` at most 16 cycles after the last cycle in
which its encoder's ``bs_ready`` was high.

Configuration registers
-----------------------

The registers lie in the core domain and are reached over the ring. Byte
addresses are multiples of 4. A write to a read-only register, or to an
address not listed, gets a write error response, and a read of an unlisted
address gets a read error response. Bits that the table does not list
read 0, and writes to them are ignored.

======= ============= ==== =========== ==========================================
Address Name          Type Reset       Description
======= ============= ==== =========== ==========================================
0x00    ID            RO   0x43414241  Identifier
0x04    BASE0_LO      RW   0           Base address 0, bits 31 to 4 (bits 3 to 0 read 0)
0x08    BASE0_HI      RW   0           Base address 0, bits 39 to 32 in bits 7 to 0
0x0C    BASE1_LO      RW   0           Base address 1, bits 31 to 4
0x10    BASE1_HI      RW   0           Base address 1, bits 39 to 32
0x14    STRIDE        RW   0           Bytes between rows' substreams, bits 31 to 4
0x18    AXI_CTRL      RW   0xF         Longest burst in beats minus one, bits 3 to 0
0x1C    STATUS        RO   0           Bit 0: the write port is draining
0x20    WRITE_ERRORS  RW1C 0           Responses with SLVERR or DECERR, saturating at 0xFFFF
0x24    ORDER_ERRORS  RW1C 0           Beats discarded by the order checks, saturating
0x28    RECORD_ERRORS RW1C 0           Malformed records skipped, saturating
0x2C    HANDOFF_MAX   RW1C 0           Longest uncontended hand-off in cycles, saturating
======= ============= ==== =========== ==========================================

The counters are 16 bits wide and saturate at 0xFFFF. A counter of type
RW1C is cleared by a write of any value. When an
increment and a clearing write meet in one cycle, the clear wins and the
increment is lost. BASE0, BASE1, STRIDE and AXI_CTRL are read when a row
starts, so a change applies to rows started after it. HANDOFF_MAX holds the longest time, in core cycles,
from one row's ``mark_ctu2`` to the next row's ``mark_first_bin``, over the
rows that load a snapshot and whose encoder was idle and waiting for its
start when the previous row reached that point.

Bin groups inside the row encoder
---------------------------------

::

  ## Bin group interface inside row_encoder (front -> back), fixed
  The front (re_se_fifo -> re_binarizer -> re_bin_grouper) hands groups to the back (context file, coder, packer) over this valid/ready interface; B = cabac_pkg::BYPASS_BINS (3 now, may become 4). The grouper's outputs are registered (a plain valid/ready register stage; ready may be combinational from the back's input queue but must not pass through more than one stage).
    output logic           grp_valid
    input  logic           grp_ready
    output logic [1:0]     grp_kind        // 0 BINS, 1 TERMINATE, 2 FINISH
    output logic           grp_reg_valid   // BINS: a regular bin is present
    output logic [7:0]     grp_reg_ctx     // its context index 0..191
    output logic           grp_reg_bin     // its value
    output logic [2:0]     grp_reg_pos     // number of this group's bypass bins coded BEFORE the regular bin (0..grp_byp_count)
    output logic [2:0]     grp_byp_count   // BINS: bypass bins in the group, 0..B
    output logic [B-1:0]   grp_byp_bins    // bit i = i-th bypass bin in coding order
    output logic           grp_trm_bin     // TERMINATE: the bin value
    output logic           grp_ctu_end     // TERMINATE: this bin is the CTU's end_of_slice_segment_flag
  A BINS group has at least one bin. Coding order inside a BINS group: bypass bins 0..reg_pos-1, then the regular bin, then bypass bins reg_pos..count-1. A TERMINATE group holds exactly one terminate bin and nothing else. FINISH is the last group of a row: the back flushes the arithmetic coder (EncodeFlush after a terminate bin equal to 1, Recommendation H.265 clause 9.3.4.3), whose last written bit is the 1 that serves as the stop or alignment bit, then writes zero bits up to the byte boundary and ends the substream. No second 1 bit is written.
  Row structure produced by the front for each CTU_END record: a TERMINATE group with grp_ctu_end=1 whose value is end_of_slice_segment_flag (1 only on the last CTU of a row whose row_slice_last is set). On the last CTU of the row (the front counts CTU_END records against row_ctus, 0 meaning 256): if end_of_slice_segment_flag is 0, a second TERMINATE group with value 1 (end_of_subset_one_bit, grp_ctu_end=0) follows; then a FINISH group. The front then waits for the next row_start (it must not start binarizing the next row's records, which may already be in the FIFO, before that).
  Front control inputs, driven by the back (row_encoder.sv) when it accepts a row: row_start (one-cycle pulse), row_ctus[8:0], row_slice_last. Front outputs: rec_error (one-cycle pulse per skipped malformed record), se_ready (credit, see doc/interface.rst: at least 16 free FIFO entries). Front inputs from the partition's input registers: se_valid, se_data[127:0].
  Context numbering (cabac_pkg): the residual elements use fixed bases, context index = base + ctxInc of H.265 clause 9.3.4.2: CTX_LAST_X=43 (18 contexts, ctxInc of last_sig_coeff_x_prefix), CTX_LAST_Y=61 (18), CTX_CSBF=79 (4), CTX_SIG=83 (42: luma sigCtx 0..26, chroma sigCtx+27), CTX_GT1=125 (24), CTX_GT2=149 (6). All other contexts (indices 0..42 and 155..191) arrive in REG records with their index; the model defines which element has which index.


Test case files
---------------

The reference model writes these files and the testbench reads them. A case folder may also hold start.hex (a row-start order from the model's timing estimate), counts.txt (a summary for people) and, for order_errors, order.hex (the number of inserted beats that the array must discard, 8 digits).

::

  ## Test case files (tests/cases/<case>/), fixed format, read by the testbench with $readmemh
  Every file holds one hexadecimal number per line, no comments, no 0x, zero-padded to the width given. The testbench never writes files.
  - config.hex (11 lines, each 10 hex digits): 0 base address 0 (40 bits), 1 base address 1, 2 stride, 3 longest burst in beats minus one (0..15), 4 beat count, 5 command count, 6 expected memory line count, 7 expected entry-point word count, 8 expected status count, 9 total bins coded by all rows (all kinds, including terminate bins; for FIGURE bins_per_cycle), 10 injected error count.
  - beats.hex: one input beat a line, 36 digits (144 bits): bits 143..136 se_tuser, bit 128 se_tlast, bits 127..0 se_tdata; bits 135..129 zero. In the order the source sends them.
  - cmds.hex: one row-start command a line, 8 digits: bits 7..0 row, 16..8 ctus (0 means 256), 22..17 qp, 24..23 init type, 25 slice_first, 26 slice_last, 27 buffer select. In the order the sequencer sends them.
  - beat_cmds.hex: one line per beat, in the order of beats.hex, 4 digits: the index in cmds.hex of the command that the beat's row belongs to, or ffff for a beat of a row that has no command. The testbench offers a beat only once that many commands have been taken, so that a row's command goes before its first beat.
  - mem.hex: the expected final memory contents, one 16-byte line a line, 46 digits (184 bits): bits 183..144 line address (40 bits, multiple of 16), 143..128 byte mask (bytes the array must have written with a strobe), 127..0 data (byte i in bits 8i+7..8i). Bytes outside a mask must never be written with a strobe set.
  - ep.hex: the expected entry-point words in order, 9 digits: bit 32 ep_last, bits 31..0 ep_data.
  - sts.hex: the expected row status, one per substream, in any order, 12 digits: bit 40 error, bits 39..32 row, bits 31..0 bytes.
  - errors.hex: write responses the memory model must return as errors, 6 digits: bits 23..16 row, 15..8 burst index within that row's substream (0 = its first burst, counted in issue order), 1..0 BRESP (2 SLVERR, 3 DECERR). Applies to every substream of that row number in the case. An empty case has a single line 000000 and count 0.
  ## Rules the expected output follows
  - Substream of picture row r starts at base_sel + r * stride (low 4 bits of base and stride ignored, so it is 16-byte aligned), and its bytes are consecutive from there.
  - Bursts: a substream is cut into bursts in order; each burst is as long as possible up to (longest burst + 1) beats, but never crosses a 4 KB boundary and never passes the substream's end. The last beat of a substream has strobes only for its bytes.
  - Entry-point table of a slice: a header word (bits 7..0 first row of the slice, bits 15..8 number of entries = rows in the slice minus 1, bit 16 error: a write of any row of the slice got SLVERR or DECERR; other bits 0), then one word per entry: the byte count of each row of the slice except the last, in row order. ep_last is set on the final word (on the header for a one-row slice). Tables go out in slice order.
  - Row status: one per substream, once its last write response has arrived: row, byte count (emulation prevention bytes included), error bit for that substream.
