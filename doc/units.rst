.. ======================================================================
.. units.rst: unit partition and internal interfaces
.. ======================================================================

##########################
cdec_slice unit interfaces
##########################

This document fixes the partition of cdec_slice into units and the
signals between them. All units but the output port and the read side
of the output FIFO run on clk_core. Every unit but the output FIFO has
the ports clk, rst (synchronous, active high) and test_enable (scan_en
or test_mode, for the clock gates). A clk_core unit takes rst from the
core reset synchronizer through one register of the top level, except
the input parser, which takes it directly and registers it for all but
s_axis_tready. The output port takes the host reset synchronizer's
output directly. The output FIFO's ports are given in section 3.9.

1 Conventions
=============

Streams use valid and ready: a transfer happens in a cycle where both
are high, and valid with its data stays until it transfers. Pulses are
one cycle wide. Byte streams are little-endian: byte 0 is bits 7..0.

1.1 Byte window
---------------

Readers of a block buffer block and of a series buffer use a byte
window. The provider drives the next bytes of the stream from
registers; the reader consumes from the front.

================= ===== ======================================================
Signal            Dir   Meaning
================= ===== ======================================================
win_data[63:0]    prov  the next 8 bytes of the stream, byte 0 first
win_count[3:0]    prov  how many of them are valid (0 to 8)
win_end           prov  no byte remains beyond the valid ones
win_take[3:0]     rdr   bytes consumed in this cycle, at most win_count
================= ===== ======================================================

A take in cycle t is seen in the window of cycle t+1. win_count may be
below 8 while the provider refills, so a reader stalls while it lacks
bytes and win_end is low. A reader that needs a byte beyond the end
reports its stream as exhausted.

2 Slice flow
============

The parser checks packet order, stores a slice packet in the free block
buffer while it parses the headers, and passes configuration packets
to cdec_config and table packets to the lanes. For each slice packet,
and for each discarded packet, it pushes one descriptor into the
arbiter's descriptor queue (depth 4). Descriptors keep input order,
and the assembler finishes them in that order.

Each block buffer has a configuration copy of the same index: the
configuration packet of a slice is written into the copy of the buffer
that its slice packet will use. A buffer and its copy are free again
when the assembler has finished the slice and every reader has
finished with the buffer.

2.1 Descriptor (parser to arbiter)
----------------------------------

=================== ==========================================================
Field               Meaning
=================== ==========================================================
kind[1:0]           0 stored slice, 1 pass-through (SIZE), 2 discarded
                    packet (PROTOCOL)
buffer              block buffer (and configuration copy) index
code[3:0]           status code known from the packet itself (0, SIZE,
                    BLOCK, MAP, INTEGER, MALFORMED, PROTOCOL)
length[12:0]        packet length in bytes as stored (at most 4096)
n_records[15:0]     from the container header
record_counter      low 32 bits
block[0..3]         per content id: offset[11:0] of the first data byte in
                    the buffer, csize[12:0], rsize[16:0]
=================== ==========================================================

The descriptor is pushed when the packet's last beat has been stored
(kind 0), at its first beat (kind 1, before it is passed), or at its
last beat (kind 2). Its code is final except for SYMBOLS, which the
lanes and the configuration add.

3 Units
=======

3.1 cdec_in_parser
------------------

Owns s_axis. Writes each 256-bit beat of a slice packet as two 128-bit
words (low half first) at word address 2 x beat through the arbiter's
write port, and parses the headers from the same beats at one byte per
cycle or faster. Routes configuration packets (type 0x01) as beats to
cdec_config and table packets (type 0x02) to the lane named in byte 1.
A slice packet whose length field exceeds 4096 is not stored: its beats
are offered on the pass-through port once the assembler asks for them.

===================== ===== ===================================================
Port group            Dir   Signals
===================== ===== ===================================================
buffer write          out   bw_valid, bw_buffer, bw_addr[7:0], bw_data[127:0];
                      in    bw_ready, buf_free[1:0]
configuration beats   out   cfg_valid, cfg_data[255:0], cfg_keep[31:0],
                            cfg_last, cfg_buffer; in cfg_ready
table beats (x2)      out   tbl_valid[L], tbl_data[255:0], tbl_last,
                            tbl_full (tkeep bit 31 of the beat);
                      in    tbl_ready[L]
table reports         out   tbl_end[L], tbl_sym_bad, tbl_keep_bad
descriptor            out   desc_valid, desc (section 2.1); in desc_ready
pass-through          out   pt_valid, pt_data[255:0], pt_keep[31:0],
                            pt_last; in pt_ready
===================== ===== ===================================================

3.2 cdec_config
---------------

Holds two copies of the slice configuration: the map check result, 8
Huffman tables of up to 16 entries (value 16 bits, length 5 bits, and
the count) and the arithmetic symbol list (up to 64 bytes and the
count). It parses configuration beats into the copy named by cfg_buffer
and reports cfg_code (0, MAP or SYMBOLS) and cfg_done for that copy.
It presents copy sel (from the arbiter) to the decoders as flat buses:
huff_value[8][16][15:0], huff_len[8][16][4:0], huff_count[8][4:0],
arith_sym[64][7:0], arith_count[6:0].

3.3 cdec_bbuf_arbiter
---------------------

Holds both block buffer wrappers (cdec_sram_256x128) and the descriptor
queue. It serves the parser's write port and five read clients, each
with a byte window (section 1.1) and its own prefetch of 32 bytes:
lane 0, lane 1, Huffman, arithmetic and raw. A client channel is started
with a buffer index, a byte offset and a length. The macro port takes
one write or one 16-byte read per cycle; the parser's write has
priority, then the clients in rotating order.

It sequences slices. Lane L is started on block L+1 of a stored slice
when the lane is idle and every code known so far for the slice is OK
(parser code, configuration, table reports already in, and the lane's
own header unless it has not arrived yet), so that the lane decodes
while its table rows still load. Lanes may run one slice ahead of the
assembler. The Huffman and arithmetic channels are started when the
assembler takes the slice. It hands descriptors to the assembler in
order, with the final code, the two rANS block sizes and a flag for
each lane that opened a series-buffer block for the slice, and frees a
buffer when the assembler and every client have finished with it.

=================== ===== =====================================================
Port group          Dir   Signals
=================== ===== =====================================================
lane start (x2)     out   lane_start[L], lane_size[11:0] (raw size N),
                          lane_skip[L]; in lane_done[L], lane_hdr[L] (the
                          table header was read), lane_sym_bad[L] (S > 64)
assembler           out   slice_valid, slice (descriptor with final code,
                          slice number); in slice_ready (taken), slice_done
huffman / arith     out   codec_start, codec_buffer (copy select)
parser reports      in    desc (section 2.1), tbl_end[L], tbl_sym_bad,
                          tbl_keep_bad; cfg_done[1:0], cfg_code
=================== ===== =====================================================

The parameter SHARED_LANE is set in the one-lane build (LANES = 1), in
which one lane serves both lane channels in turn (cdec_slice
specification, section 3.3). A lane channel then starts with lane_skip
as soon as its slice is known to be raw, because the lane reads the
lane 1 table packet, which would otherwise decide the slice, only after
the bases block has ended. It is off in the two-lane build.

3.4 cdec_rans_lane
------------------

Decodes one rANS order-1 block at a time with the six-stage loop of the
plan (C, D, E1, E2, F1, F2) and four interleaved states. Holds the
three lane table macros (cdec_sram_64x256), the 64-entry symbol map,
and one valid bit per table row. Reads its table packet from the
parser: the header beat clears every row valid bit and reports S, then
rows are written in cycles where the loop does not read the macros. A
row is written, and its valid bit set, only when its third beat is full
(tbl_full). A row cut short by the end of the packet is therefore not
loaded, and its context keeps a complete row written earlier from the
same packet or stays not valid, so that a step that needs it ends the
lane with DECODE. A state whose
next row is not valid waits in its slot. Decoded symbols are
packed per quarter into 8-byte words and written to the lane's
cdec_series_buf. Compressed bytes come from the arbiter's window.

Sequence per slice: read the table header (lane_hdr), wait for
lane_start, decode N symbols (or none when lane_skip or S > 64) while
the remaining rows load, consume the whole table packet, raise
lane_done for one cycle.

3.5 cdec_series_buf
-------------------

One per lane, around one cdec_sram_256x64. The 256 words are 16 pages
of 16 words (128 bytes). It accepts a block size N at lane start, hands
pages to the four quarter streams as they fill, and presents the block's
bytes in output order (quarter 0 to 3) as a byte window to the
assembler. The assembler frees pages by reading past them and ends a
block with blk_release, which drops what is left. At most two blocks
are in the buffer. Writes are quarter-tagged words (sb_wr_valid,
sb_wr_quarter[1:0], sb_wr_data[63:0], sb_wr_count[3:0], sb_wr_ready).

The parameter FILL_LAST_PAGE is set in the one-lane build, in which
the bases block is written whole before the assembler reads any of it.
Only a word that opens a page then waits for a free page, so that a
block can fill all 16. In the two-lane build it is off, and every
word waits while no page is free. The one-lane build holds a third
series buffer of this kind for the qualities
(g_lane[0].g_shared.u_quals_series_buf).

3.6 cdec_huffman
----------------

At codec_start it builds the canonical decode tables of the eight
Huffman tables of the selected copy (in at most 40 cycles), then answers
requests from the assembler: req_valid, req_table[2:0], req_ready;
resp_valid, resp_value[15:0], resp_error. One request is decoded and
the bit buffer shifted in one cycle. Bits come from the Huffman window.
An error is sticky for the rest of the block. codec_end abandons the
block. The configuration buses must stay stable from codec_start to
the end of the slice.

3.7 cdec_arith
--------------

Decodes n_records symbols of the arithmetic block into its own value
queue, which is the third series buffer (cdec_sram_256x64), and offers
them to the assembler one byte at a time (mq_valid, mq_data[7:0],
mq_ready). At most 40 cycles a symbol. Reports arith_error when the
stream runs out. mq_drop drops the rest of the oldest unfinished slice.
The queue holds the values of at most two slices.

3.8 cdec_assembler
------------------

Takes slice descriptors in order and produces the output beats into the
output FIFO: for a decodable slice, the record walk of the interface
specification (section 4.1) with requests to the Huffman unit, bytes
from the two series buffers and the MQ queue; for a raw slice, the
stored bytes from the raw channel, or the parser's pass-through port;
then the status beat. For a slice that goes out raw after a lane had
started on it, the assembler releases that lane's series-buffer block.
It tracks open slices for the host reset rules and sends their
HOST_RESET status beats, using the FIFO's read count.

3.9 cdec_out_fifo and cdec_out_port
-----------------------------------

cdec_out_fifo is an 8-entry asynchronous FIFO of {tdata, tkeep, tuser,
tlast, slice number, record counter} (345 bits) with Gray-coded
pointers and two-stage synchronizers (cdec_sync). Its read side
fetches a word when the output port loads it (rd_take) and advances the
commit pointer when m_axis accepts the beat (rd_accept), so the write
side's synchronized read pointer counts accepted beats. It has no clk
and rst of its own, and takes the resets of each side as the following
table gives.

================= ===== ========================================================
Port group        Dir   Signals
================= ===== ========================================================
write clock       in    wr_clk (clk_core), wr_rst (core reset through
                        u_core_reset_fifo_sync), wr_peer_rst (host_reset_core)
write             in    wr_valid, wr_tdata[255:0], wr_tkeep[31:0],
                        wr_tuser[7:0], wr_tlast, wr_slice[15:0],
                        wr_counter[31:0]; out wr_ready
read count        out   wr_read_count[3:0], accepted beats, for the assembler
read clock        in    rd_clk (clk_host), rd_rst (host reset), rd_peer_rst
                        (core_reset_host)
read              out   rd_valid, rd_tdata, rd_tkeep, rd_tuser, rd_tlast,
                        rd_slice, rd_counter; in rd_take, rd_accept
test              in    test_enable
================= ===== ========================================================

The write side shows full while either reset is seen on the core side.
The read side shows no word while either reset is seen on the host
side, and holds its fetch pointer and write pointer synchronizer at 0.
No reset clears the words. Each pointer returns to 0 only while the
side that reads it is held, which that side reports through a flag
register and a two-stage synchronizer, as the following table gives.

=============== ======== ==================================== ===============================
Flag            Clock    Set while                            Synchronizer, and its effect
=============== ======== ==================================== ===============================
read_hold       clk_host the read side sees either reset      u_read_hold_sync on clk_core;
                                                              with the write side held,
                                                              write_pointer and write_gray
                                                              return to 0
read_view_hold  clk_core the core reset is seen (wr_rst), or  u_read_view_hold_sync on
                         the host reset from its eighth       clk_host; with the read side
                         clk_core cycle on (peer_count), and  held, commit_pointer and
                         the read pointer synchronizer and    read_gray return to 0
                         read count are then held at 0
=============== ======== ==================================== ===============================

cdec_out_port registers every m_axis output, holds a presented beat
through a core reset, then sends the abort beat and the CORE_RESET
status beat of the interface datasheet (section 3.1). It takes
core_reset (core_reset_host) beside its own rst.

4 Wrappers
==========

The following table lists the wrappers.

================== ============================================================
Module             Contents
================== ============================================================
cdec_sram_256x128  fakeram_256x128: clk, ce, we, addr[7:0], wdata[127:0],
                   rdata[127:0]; read data one cycle after the address
cdec_sram_64x256   fakeram7_64x256 with the same ports (addr[5:0],
                   256 bits); its behavioural model is the project's
cdec_sram_256x64   fakeram_256x64 with the same ports (addr[7:0], 64 bits)
cdec_clock_gate    ICG cell: clk, enable, test_enable (scan_en or
                   test_mode), gated_clk
cdec_sync          two-stage synchronizer of WIDTH bits with a synchronous
                   reset, tied off for the hold flags (the output FIFO's
                   pointers and hold flags)
cdec_reset_sync    reset synchronizer of a domain's own reset port:
                   asynchronous assert, two-stage release, bypassed by the
                   reset port in test_mode; its two flip-flops are the only
                   ones out of the scan chains (u_core_reset_sync,
                   u_host_reset_sync)
cdec_reset_view    reset view: two flip-flops without reset on the receiving
                   clock, which assert and release with the source reset,
                   bypassed by the source in test_mode
                   (u_host_reset_core_sync, u_core_reset_host_sync,
                   u_core_reset_fifo_sync)
================== ============================================================

A write with we high leaves rdata undefined in that cycle's read;
a unit never reads the address it writes in the same cycle.
