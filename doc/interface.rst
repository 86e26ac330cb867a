.. ======================================================================
.. interface.rst: ports, stream formats and reset behaviour
.. ======================================================================

##############################
cdec_slice interface datasheet
##############################

cdec_slice decodes CRAM slices that arrive on a 256-bit AXI4-Stream in
the clk_core domain and sends fixed-layout records on a 256-bit
AXI4-Stream in the clk_host domain. This document states everything
that is seen at the ports. A testbench written from it, with the
reference model, must be able to predict every output beat.

1 Ports
=======

The block has the ports listed in the following table and no others.

=================== ===== ======= ==========================================
Port                Dir   Clock   Description
=================== ===== ======= ==========================================
clk_core            in    -       core clock, 850 MHz (938.1 MHz in the 938 grade)
clk_host            in    -       host clock, 500 MHz, asynchronous
rst_core_n          in    async   core reset, active low
rst_host_n          in    async   host reset, active low
s_axis_tdata[255:0] in    core    input data, byte k on bits 8k+7..8k
s_axis_tkeep[31:0]  in    core    byte enables
s_axis_tuser[3:0]   in    core    bit 0: configuration packet
s_axis_tlast        in    core    last beat of a packet
s_axis_tvalid       in    core    beat valid
s_axis_tready       out   core    beat accepted
m_axis_tdata[255:0] out   host    output data, byte k on bits 8k+7..8k
m_axis_tkeep[31:0]  out   host    byte enables
m_axis_tuser[7:0]   out   host    beat type and flags (section 5.1)
m_axis_tlast        out   host    last beat of a packet
m_axis_tvalid       out   host    beat valid
m_axis_tready       in    host    beat accepted
scan_en             in    -       scan shift enable, 0 in functional mode
test_mode           in    -       test mode, 0 in functional mode
scan_in[15:0]       in    -       scan chain inputs
scan_out[15:0]      out   -       scan chain outputs
=================== ===== ======= ==========================================

Both streams follow AXI4-Stream. A beat transfers on a rising clock
edge where tvalid and tready are both high. Once tvalid is high it
stays high, with tdata, tkeep, tuser and tlast unchanged, until the
beat transfers. In functional mode scan_en and test_mode are held at 0.

2 Input stream
==============

2.1 Beats and packets
---------------------

The input carries packets. A packet is a run of beats ending with the
beat that has s_axis_tlast set. Byte 0 of a packet is byte 0 of its
first beat, byte 32 is byte 0 of its second beat, and so on.
s_axis_tkeep is all ones on every beat but the last, whose tkeep is
2^n - 1 for n from 1 to 32. Only the bytes that tkeep marks belong to
the packet.

s_axis_tuser[0] is sampled on the first beat of a packet and selects
its kind: 1 for a configuration packet, 0 for a slice packet.
s_axis_tuser[3:1] are reserved, must be driven 0 and are ignored.
A packet whose tkeep breaks the rule above is a malformed packet
(section 2.6).

2.2 Packet order
----------------

Every slice is carried by exactly four packets, in this order:

#. a slice configuration packet (type 0x01),
#. the slice packet,
#. a rANS table packet for lane 0 (type 0x02, lane 0), the bases table,
#. a rANS table packet for lane 1 (type 0x02, lane 1), the qualities
   table.

The tables follow the slice packet so that the blocks of slice n+1
are stored while lane tables of slice n are still in use. A packet that
arrives out of this order is discarded up to its tlast, and a status
beat with code PROTOCOL (section 5.4) is sent in its place in the
output order.

2.3 Variable-length integers
----------------------------

Headers use ITF8 (32-bit) and LTF8 (64-bit) integers as in CRAM 3.
The number of leading one bits of the first byte gives the number of
bytes that follow.

====================== ======= ==========================================
First byte             Bytes   Value
====================== ======= ==========================================
0xxxxxxx               1       b0
10xxxxxx               2       (b0 & 0x3F) << 8 | b1
110xxxxx               3       (b0 & 0x1F) << 16 | b1 << 8 | b2
1110xxxx               4       (b0 & 0x0F) << 24 | b1 << 16 | b2 << 8 | b3
1111xxxx (ITF8)        5       (b0 & 0x0F) << 28 | b1 << 20 | b2 << 12
                               | b3 << 4 | (b4 & 0x0F)
====================== ======= ==========================================

The ITF8 value is a 32-bit two's complement number. In the 5-byte form
the upper four bits of b4 must be zero. LTF8 continues the pattern up
to 9 bytes: 11110xxx takes 5 bytes, 111110xx 6, 1111110x 7, 11111110 8
(56 bits from b1 to b7), and 11111111 9 (64 bits from b1 to b8). An
integer that runs past the end of the packet, or an ITF8 with nonzero
upper bits in b4, makes the slice malformed.

2.4 Slice configuration packet
------------------------------

The slice configuration packet (s_axis_tuser[0] = 1, byte 0 = 0x01)
holds the encoding map, the Huffman code tables and the arithmetic
coder's symbol list of the next slice. Its fields follow one another
without padding.

================= ========================================================
Field             Contents
================= ========================================================
type              1 byte, 0x01
map               11 bytes, one per data series in profile order
                  (section 4.1): the series' codec
huffman[8]        8 Huffman tables, each: count (1 byte, 0 to 16), then
                  count entries of value (2 bytes, little-endian) and
                  length (1 byte, 0 to 16)
arith_count       1 byte, the number of symbols of the arithmetic model
arith_symbols     arith_count bytes, the byte value of each symbol index
================= ========================================================

Codec codes in the map: 1 Huffman in the core block, 2 rANS order-1 in
an external block, 3 adaptive arithmetic in an external block. The
profile admits exactly one codec for each series (section 4.1). A map
that differs, a table count above 16, a length above 16, a table with a
length-0 entry and more than one entry, or an arith_count of 0 makes the
slice undecodable (code MAP). An arith_count above 64 makes it
undecodable with code SYMBOLS. The packet must end right after the last
field, else the slice is undecodable with code MAP. A configuration
packet applies to the one slice packet that follows it.

The lengths of a table must not over-fill the code space. The sum of
2^-length over the entries of a table must be at most 1.

2.5 rANS table packet
---------------------

A rANS table packet (s_axis_tuser[0] = 1, byte 0 = 0x02) holds the
order-1 frequency table of one lane for the slice packet before it.
Offsets are in bytes from the start of the packet.

========== ================================================================
Offset     Contents
========== ================================================================
0          0x02
1          lane, 0 or 1
2          S, the number of distinct symbols, counting byte 0
3          R, the number of rows that follow, 0 to 64
4 to 31    zero
32 to 95   sym[0..63]: the byte value of each symbol index; sym[0] = 0
96 to 159  order[0..63]: the context index of the k-th row that follows
160 + 96k  row k, 96 bytes (three beats), for k from 0 to R-1
========== ================================================================

A table packet holds at least its first 160 bytes (header, sym and
order).

A row is a 768-bit little-endian number holding 64 fields of 12 bits;
field i is bits 12i+11 to 12i. Field 0 holds last, the index of the
highest symbol with a nonzero frequency in this context. Field i, for
i from 1 to last, holds cum[i], the cumulative frequency of the symbols
below i. cum[0] is 0, and cum[i] for i above last is 4096. The
frequency of symbol i is cum[i+1] - cum[i], with cum[64] = 4096, so a
context with a single successor is stored without loss. Fields above
last are ignored and are sent as zero.

A context that occurs in the block needs its row. The order of rows is
free. The encoder sends them in the order in which the decode first
needs them, because the lane decodes while the rest of the table loads.
For the same reason, rows that one packet loads for the same context
must be equal. When S is above 64 the packet carries no rows (R = 0)
and the slice is undecodable with code SYMBOLS. The initial context of
every state is symbol index 0, which is byte 0, so byte 0 always counts
among the S symbols even when the data has none.

2.6 Slice packet
----------------

A slice packet (s_axis_tuser[0] = 0) holds one container with one
slice. All integers are ITF8 unless noted.

=================== ========================================================
Field               Contents and rule
=================== ========================================================
length              4 bytes, little-endian: the packet length in bytes,
                    these four included
ref_seq_id          carried, not checked
start_pos           carried, not checked
span                carried, not checked
n_records           1 to 65535
record_counter      LTF8; the low 32 bits appear in the status beat
n_bases             LTF8, carried, not checked
n_blocks            must be 4
n_landmarks         0 to 15, followed by that many ITF8 landmarks
                    (skipped)
slice n_records     must equal n_records
slice n_blocks      must be 4
block x 4           each: method (1 byte), content_type (1 byte),
                    content_id, compressed_size, raw_size, then
                    compressed_size data bytes
=================== ========================================================

Each content id from 0 to 3 occurs once, in any order.

========== ============ ============= ====================================
content_id content_type method        contents
========== ============ ============= ====================================
0          5 (core)     0 (raw)       Huffman codes of the core series
1          4 (external) 4 (rANS o1)   BA, the bases, decoded by lane 0
2          4 (external) 4 (rANS o1)   QS, the qualities, decoded by lane 1
3          4 (external) 6 (arith)     MQ, the mapping qualities
========== ============ ============= ====================================

The packet must end exactly after the data of the fourth block, and
its length field must equal its real length. A breach of any rule of
this section or of section 2.3, a method or content type other than in
the table, or a compressed_size of 0 for a rANS block makes the slice
malformed. A malformed slice is sent raw with code MALFORMED.

Undecodable slices are sent raw (section 5.3) with the following codes.

========== ==================================================================
Code       Cause
========== ==================================================================
SIZE       the length field is above 4096; the packet is passed through
           from the input without being stored
BLOCK      a rANS block's raw_size is above 2048, or, in a build with
           one lane (LANES = 1), the bases block's raw_size is 2043,
           2046 or 2047 (cdec_slice specification, section 3.3)
SYMBOLS    a rANS table packet has S above 64, or arith_count is above 64
MAP        the configuration does not fit the profile (section 2.4)
INTEGER    the arithmetic block's raw_size is not n_records
========== ==================================================================

The decision is made once the slice packet and both of its table
packets have been read, before any record of the slice is sent.

2.7 rANS block data
-------------------

A rANS block of raw_size N holds four initial states (4 bytes each,
little-endian) and then one byte stream shared by the four states. Let
Q = floor(N / 4). State j decodes output bytes j*Q to j*Q + Q - 1, and
state 3 also decodes the remaining N - 4Q bytes at the end. The states
decode in the order 0, 1, 2, 3, 0, 1, ... (after the four quarters end,
state 3 alone), each starting from context 0. One step of state x with
context c is:

.. code-block:: text

   slot = x & 0xFFF
   s    = the symbol index with cum_c[s] <= slot < cum_c[s+1]
   x    = freq_c[s] * (x >> 12) + slot - cum_c[s]
   while x < 2^23: x = (x << 8) | next byte of the stream
   output sym[s]; c = s

All arithmetic is on 32 bits. The renormalization reads the stream in
the order in which the steps are taken. A stream that runs out before
N bytes are decoded makes the slice end with code DECODE.

2.8 Arithmetic block data
-------------------------

The arithmetic block holds n_records symbols of an adaptive order-0
model with K = arith_count symbols, coded by a range coder. The model
starts with freq[i] = 1 for every i below K. The decoder state is code
and range, both 32 bits.

.. code-block:: text

   start: skip byte 0; code = bytes 1..4 big-endian; range = 0xFFFFFFFF
   step:  total = sum of freq
          r     = range div total
          v     = min(code div r, total - 1)
          s     = the index with cum[s] <= v < cum[s] + freq[s]
          code  = code - r * cum[s]
          range = r * freq[s]
          while range < 2^24:
              range = range << 8
              code  = (code << 8) | next byte
          output arith_symbols[s]
          freq[s] = freq[s] + 32
          if total + 32 > 65504: freq[i] = (freq[i] + 1) >> 1 for every i

cum[s] is the sum of freq[i] for i below s. The unit decodes one symbol
in at most 40 clk_core cycles.

2.9 Core block data
-------------------

The core block is a bit stream read from bit 7 of byte 0 downward.
Each Huffman table is canonical: its entries are sorted by length and
then by their place in the table, and codes are given in that order
starting from 0 at the shortest length, adding 1 for each entry and
shifting left by one for each step in length. A table with one entry of
length 0 is a constant and reads no bits. An empty table, a code that
matches no entry, or a stream that runs out makes the slice end with
code DECODE.

2.10 Edge rules
---------------

The following rules settle the cases that the sections above leave
open. The reference model follows them.

======= ======================================================================
Section Rule
======= ======================================================================
2.1     Bytes that tkeep does not mark are stored and sent as zero. A packet
        counts 32 bytes for each beat before its last, and on the last beat
        the bytes up to the highest one marked.
2.1     A tkeep error in any of the four packets of a slice makes the slice
        MALFORMED.
2.2     A packet with s_axis_tuser[0] set whose type byte is not 0x01 or
        0x02, or a table packet whose lane is above 1, gets PROTOCOL. The
        expected packet stays the same.
2.4     The configuration is checked field by field and the first failing
        rule gives its code, so a bad map hides an arith_count above 64. A
        packet that ends early gives MAP.
2.5     Rows are loaded for k below min(R, 64) when all 96 bytes lie in the
        packet, at row order[k] modulo 64. A step whose context has no row
        once the whole table packet is read ends the lane with DECODE.
2.6     Sizes and counts are compared as unsigned 32-bit numbers.
2.6     The length field selects SIZE only when the first beat marks bytes
        0 to 3. SIZE outranks every other code, then MALFORMED, BLOCK,
        SYMBOLS, MAP and INTEGER in that order.
2.7     A step whose renormalization finds no byte is not output, and no
        later step is taken. A block with N above 0 and fewer than 16 bytes
        decodes nothing. A block with N = 0 reads no byte.
2.7     A lane or arithmetic stream that runs out gives DECODE even when
        every record was sent.
2.8     An arithmetic step whose renormalization finds no byte is not
        output, and no later step is taken.
4.1     The range checks of RL and FN apply to the whole 16-bit value.
4.1     A record is sent when all of its values were decoded. The walk
        stops at the first value that is missing. The Huffman fields of a
        record are all read before its MQ value is checked, so a record
        that fails both gives cause 1 (HUFFMAN).
5.4     record_counter is reported for every stored slice, MALFORMED ones
        included. Only an integer error or an n_records out of range, up
        to record_counter, makes it 0. A length or tkeep error does not.
        It is 0 for SIZE and PROTOCOL. Only raw slices set the undecoded
        flag on their status beat. The slice number wraps at 16 bits.
======= ======================================================================

3 Resets
========

3.1 Reset behaviour
-------------------

Both resets are asserted asynchronously and released synchronously to
their own clock through a two-stage synchronizer. Each domain sees the
other domain's reset through two more stages on its own clock. It sees
the assertion at the second or third edge of its own clock after the
other reset's port falls, and the release at most 9.5 ns after that
port rises (up to three edges of each clock).

Each reset must stay asserted for at least 16 clk_host cycles (32 ns,
which is more than 27 clk_core cycles). That covers the synchronizers
into the other domain and back, through which the output FIFO's pointers
return to zero, and the seven clk_core cycles in which the core side
counts the beats that the host accepted before a host reset. After
either reset is released, neither reset may be asserted for 10 clk_host
cycles (20 ns), because the FIFO's hold flags of the reset that ended
are still crossing back until then. Resets that overlap are free.

============== =============================================================
Reset          Effect
============== =============================================================
rst_core_n     Every core register returns to its reset value: both
               configuration copies and both block buffers are marked
               empty, and slice and record numbering restart at 0.
               s_axis_tready is low from the first clk_core edge after
               the assertion and rises at the third clk_core edge after
               the release.
               The output FIFO is emptied on both sides. The output stage
               keeps a beat that it presents until it is accepted, then
               ends an unfinished packet with an abort beat, then sends a
               status beat with code CORE_RESET for an open slice.
rst_host_n     The output stage and the FIFO's read side reset;
               m_axis_tvalid is low from the first clk_host edge after
               the assertion until the first cycle after release.
               m_axis_tready must be low while rst_host_n is low. The
               core side sees the FIFO full while it sees the host
               reset. Every open slice is then aborted: a status beat
               with code HOST_RESET is sent for each, oldest first, and
               the records of the slice in progress that are not yet
               sent are dropped. The next slice starts at its first
               record. The abort beat and CORE_RESET beat that a core
               reset left waiting in the output stage are dropped, so
               the slice that they would have closed gets no status
               beat.
both           Everything returns to its reset value; no abort beat and
               no status beat is sent.
============== =============================================================

A slice is open from the moment its first beat enters the output FIFO
until its status beat is accepted on m_axis. A host reset treats a
PROTOCOL beat as an open slice, so a PROTOCOL beat that the reset
removes before it is accepted is replaced by a HOST_RESET beat with its
slice number and 0 in every count.

An abort status beat (HOST_RESET or CORE_RESET) has the fields of the
slice's own status beat: its slice number, the number of records that
were accepted whole, its record_counter, and the undecoded flag when
the slice is raw. Each reset gives at most one CORE_RESET status beat.
The output stage sees a core reset at the second or third clk_host
edge after rst_core_n falls. Beats that it takes from the FIFO up to
that edge may still transfer before the abort beat. The core side sees
a host reset at the second or third clk_core edge after rst_host_n
falls, and a beat can still enter the output FIFO up to that edge. A
slice whose first beat enters the FIFO within the first three clk_core
cycles after rst_host_n falls is therefore open and gets a HOST_RESET
status beat. So does a slice whose first beat is still waiting to enter
the FIFO at that edge, with no records.

3.2 Test mode
-------------

test_mode at 1 selects test mode, in which scan_en at 1 shifts the scan
chains and scan_en at 0 captures. In test mode each reset port drives
its resets without the two-stage synchronizers: rst_core_n resets the
clk_core domain and the host side's view of the core reset, and
rst_host_n resets the clk_host domain and the core side's view of the
host reset. Assertion and release both act at the next edge of each
clock. The output FIFO's pointers still return to zero through its hold
flags and their synchronizers, so in test mode a reset must stay
asserted for at least 12 cycles of each clock to leave the FIFO empty.
Every clock gate is open in test mode, so a register bank behind a gate
loads at every edge of its clock whether or not its enable is set.

The following table gives what the ports show with test_mode at 1 and
scan_en at 0.

=================== ==========================================================
Port                With test_mode at 1 and scan_en at 0
=================== ==========================================================
s_axis_tready       Low from the first clk_core edge after rst_core_n is
                    asserted. High after the first clk_core edge after its
                    release. rst_host_n does not act on it.
m_axis_tvalid       Low from the first clk_host edge after rst_host_n is
                    asserted, and in the first clk_host cycle after its
                    release. Once both resets have been asserted together,
                    it stays low until a beat is accepted on s_axis.
m_axis_tdata,       Loaded at every clk_host edge, so they can change while
tkeep, tuser, tlast m_axis_tvalid is high. Not specified.
scan_out[15:0]      Not specified.
=================== ==========================================================

The block can accept beats in test mode, but the beats that it then
sends, and their number, are not specified, because the banks behind
the open clock gates take new values at every edge. Functional
operation starts again once scan_en and test_mode are 0 and both resets
have been asserted together for the minimum length of section 3.1.

3.3 Speed grade 938
-------------------

The 938 grade is a build of the release 1.1 RTL with a faster clk_core,
made at commit 81b8911. It has the ports, behaviour and reset effects
of release 1.1, which lacks the decode cause and the reset crossings of
this datasheet. The following table gives its clock and reset
figures beside those of release 1.1 (derived in the cdec_slice
specification, section 13).

============================  ==========================  ==========================
Figure                        Release 1.1                 938 grade
============================  ==========================  ==========================
clk_core in func mode         1.176 ns (850.3 MHz)        1.066 ns (938.1 MHz)
clk_host                      2.000 ns (500 MHz)          2.000 ns (500 MHz)
clk_core and clk_host, shift  10 ns (100 MHz)             10 ns (100 MHz)
s_axis input delay, outside   530 ps                      530 ps
s_axis and s_axis_tready,     611 ps                      501 ps
inside the block
reset minimum length          16 clk_host cycles (32 ns)  16 clk_host cycles (32 ns)
the same in clk_core cycles   28 (32.9 ns)                31 (33.0 ns)
record rate at 228 cycles     268.1 ns per record         243.0 ns per record
============================  ==========================  ==========================

A source that counts the reset length in clk_core cycles holds it for
31 cycles at the grade's clock, because 30 cycles are 31.98 ns, short
of 32 ns.

4 Records
=========

4.1 Record profile
------------------

Each record is decoded by a walk over the data series in the order
below. The series' codec is fixed by the profile, and the
configuration's map must state it.

===== ======= ========= ====================================================
Order Series  Codec     Rule
===== ======= ========= ====================================================
1     BF      Huffman 0 BAM flags, 16 bits
2     CF      Huffman 1 CRAM flags, 8 bits used; bit 1 is "detached"
3     RL      Huffman 2 read length, 1 to 255, else code DECODE
4     AP      Huffman 3 position delta
5     MQ      arith     mapping quality, one byte
6     NP      Huffman 4 mate position, only when CF bit 1 is set
7     TS      Huffman 5 template size, only when CF bit 1 is set
8     FN      Huffman 6 number of features, 0 to 4, else code DECODE
9     FP      Huffman 7 feature position, FN times
10    BA      rANS, 0   RL bases from the bases block
11    QS      rANS, 1   RL qualities from the qualities block
===== ======= ========= ====================================================

Huffman values are 16 bits. CF and FN take the low 8 bits of their
value. Series that a record does not read are 0 in its header. Bytes
that remain in a block after the last record are ignored. A series that
runs out ends the slice with code DECODE.

5 Output stream
===============

5.1 Beat types
--------------

The output carries record packets, raw slice packets and status beats.
m_axis_tuser gives the kind of every beat.

======== ==================================================================
Bits     Meaning
======== ==================================================================
[1:0]    0 record beat, 1 raw slice beat, 2 status beat
2        abort: the beat ends an unfinished packet after a core reset
3        undecoded: on raw slice beats and on their status beat
[7:4]    zero
======== ==================================================================

An abort beat has tlast set, tkeep all ones and data zero, and the type
and undecoded bits of the packet that it ends.

5.2 Record packet
-----------------

A record packet has one header beat, then ceil(RL / 32) beats of bases,
then ceil(RL / 32) beats of qualities, with tlast on the last. tkeep is
all ones on every record beat, and bytes past RL in the last beat of
each series are zero.

=========== ===============================================================
Header byte Field (little-endian)
=========== ===============================================================
0 to 1      slice number (section 5.4)
2 to 3      record index within the slice, from 0
4 to 5      BF
6           CF
7           MQ
8 to 9      RL
10 to 11    AP
12 to 13    NP
14 to 15    TS
16          FN
17          zero
18 to 25    FP[0..3], unused ones 0
26 to 31    zero
=========== ===============================================================

5.3 Raw slice packet
--------------------

An undecodable slice is sent as one packet holding the slice packet's
bytes as received. A malformed packet longer than 4096 bytes is cut to
its first 4096 bytes. tkeep is all ones on every beat but the last,
whose tkeep marks the bytes that the packet counts there (section
2.10). The exception is a packet with code SIZE, which is passed
through in full with the tkeep of each beat as received.

5.4 Status beat
---------------

Every slice ends with one status beat (tlast set, tkeep all ones).
An out-of-order packet (section 2.2) also gets one. The following table
gives the fields of the beat, each unsigned and little-endian.

========== =================================================================
Byte       Field
========== =================================================================
0 to 1     slice number: counts slice packets and discarded packets
           since core reset, from 0
2 to 3     records sent in this slice
4          code
5          decode cause: the check that ended a DECODE slice, else 0
6 to 7     zero
8 to 11    record_counter, low 32 bits (0 when not parsed)
12 to 15   bases: the sum of RL over the records that bytes 2 to 3 count
16 to 31   zero
========== =================================================================

The bases field is 0 on a raw slice's status beat and on a PROTOCOL
beat. On a HOST_RESET or CORE_RESET beat it sums the records that the
beat counts, so a record cut by a reset is counted in neither figure. It never
exceeds 2,048, the specification's block limit.

The code byte takes the values in the following table.

====== =========== ========================================================
Code   Name        Meaning
====== =========== ========================================================
0      OK          every record was sent
1      SIZE        raw, slice above 4096 bytes
2      BLOCK       raw, rANS block above 2048 bytes (with one lane
                   also a bases block of 2043, 2046 or 2047 bytes)
3      SYMBOLS     raw, more than 64 symbols in a rANS or arithmetic table
4      MAP         raw, configuration outside the profile
5      INTEGER     raw, arithmetic block size differs from n_records
6      MALFORMED   raw, header or packet error
7      DECODE      decoding failed; records sent before it stand
8      HOST_RESET  aborted by a host reset
9      CORE_RESET  aborted by a core reset
10     PROTOCOL    a packet out of order was discarded
====== =========== ========================================================

Byte 5 names the check that ended a slice with code DECODE. It takes
the values in the following table. Cause values 5 to 7 are never sent.

====== =========== ========================================================
Cause  Name        Check that ended the slice
====== =========== ========================================================
0      NONE        none, on every beat whose code is not DECODE
1      HUFFMAN     a Huffman-coded field is out of range, not in the
                   code, or cut by the end of the core block, found while
                   the record's fields are read
2      ARITH       the arithmetic stream ran out before the record's MQ
                   value
3      SERIES      a record's bytes lie past the end of a series block,
                   or are missing from a lane
4      TRAIL       a lane's trailing check at the end of the slice failed
====== =========== ========================================================

The cause is written in the same cycle in which the code byte becomes
DECODE, and it returns to 0 when the next slice is taken, so a status
beat never carries the cause of another slice. The Huffman check, the
checks at a record's header and the trailing check are made at three
different steps of the slice, so checks of different steps never meet
in one cycle. The arithmetic and series checks are both made at a
record's header, and the arithmetic check comes first: a record that
fails both gives 2.

Byte 5 is 0 on every other status beat: OK, the raw codes 1 to 6,
PROTOCOL, HOST_RESET and CORE_RESET. This includes the status beats
that are sent again after a host reset. A DECODE status beat that a
reset removes before it is accepted on m_axis is replaced by a
HOST_RESET or CORE_RESET beat, which carries 0, so the cause of that
slice is not reported.

6 Order where requests meet
===========================

The output order is the input order of slices: the records of slice n,
or its raw packet, then its status beat, then slice n+1. Within a slice,
records leave in index order. The block buffer read port, the series
buffer pages and the output FIFO are shared inside the block; their
arbitration changes timing only, never the order or contents of the
output. The lane count changes timing only as well, except for the
one-lane BLOCK sizes of section 2.6. Configuration for slice n+1 may
arrive while slice n decodes and never changes slice n's output.
