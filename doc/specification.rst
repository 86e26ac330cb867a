.. ======================================================================
.. specification.rst: implementation plan, floorplan and clocking
.. ======================================================================

########################
cdec_slice specification
########################

1 Overview
==========

cdec_slice is one of the eight CRAM slice decoders of the decompression
ASIC on a genomics storage card. It is a flat ASAP7 block of about
88,000 synthesized cells (the requirements estimated 50,000, section 4)
and 11 SRAM macros, built at long-life grade for ten years of
continuous service. Compressed slices arrive from the
LPDDR5 memory controller on a 256-bit AXI4-Stream at 850 MHz (clk_core),
and decoded records leave for the host DMA on a 256-bit AXI4-Stream at
500 MHz (clk_host). What is seen at the ports is specified in the
cdec_slice interface datasheet, and the units and the signals between
them in cdec_slice unit interfaces.

The input parser checks the packet order, parses the container, slice
and block headers and stores each slice packet in one of two block
buffers. Configuration packets go to cdec_config, which keeps two copies
of the encoding map, the Huffman tables and the arithmetic symbol list.
The rANS table packets that follow each slice packet go to the two rANS
lanes. Lane 0 decodes the bases (BA) and lane 1 the qualities (QS), each
into its own series buffer. The arithmetic unit decodes the mapping
qualities (MQ) into a third series buffer. For each record the assembler
walks the record profile, asks the Huffman unit for each core-block
value, takes bases, qualities and MQ from the series buffers and writes
256-bit beats into an 8-entry asynchronous FIFO. The output port sends
them on m_axis in the clk_host domain.

The lane count is the parameter LANES, which elaborates from 1 to 3.
Each lane adds three table macros, and the three series buffers are
built at every lane count, which gives 2 + 3 x LANES + 3 macros. The
block is built with two lanes, one for bases and one for qualities,
because the record rate of section 6 needs both series decoded in
parallel. A single lane decodes the bases block of each slice and then
its qualities block, which halves that rate (section 3.3 gives its
rules). A third lane has no series to decode in the record profile.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has two asynchronous clocks, listed in the following table.
Both clock pins sit at the south-west corner, next to the card's clock
generator.

========  ==================  ================================  ==============================
Clock     Period              Source                            Registers
========  ==================  ================================  ==============================
clk_core  1.176 ns (850 MHz)  memory controller fabric clock    all units except the FIFO
                              divided by eight                  read side and the output port
clk_host  2.000 ns (500 MHz)  host clock, asynchronous          FIFO read side and
                                                                cdec_out_port
========  ==================  ================================  ==============================

The input stream needs no crossing because the memory controller runs on
clk_core. The only paths between the domains are those of the output
FIFO (its words, its Gray-coded pointers and its two hold flags) and the
reset views in both directions (section 2.2).

2.2 Resets
----------

Both resets are asynchronous and active low. Each is asserted at once
and released through a two-stage reset synchronizer in its own domain
(cdec_reset_sync). Every other flip-flop that a reset acts on takes it
synchronously, from that synchronizer or from a reset view, because the
ASAP7 scan flip-flop has no asynchronous reset. The flip-flops of the
views, the FIFO's two hold flags and their synchronizers take no reset
at all, so that a reset never stops the handshake below. Both clocks
must therefore run while a reset is asserted. In test_mode the
synchronizer is bypassed and the reset port drives the reset directly,
so that the tester controls it.

The synchronizer's output reaches its registers within the cycle of the
assertion, but not always at one edge. That is harmless for registers
that the reset holds for the whole minimum length. Logic that keeps
running through a reset, and the pointers that a running domain reads,
take the reset instead through a reset view (cdec_reset_view). A view is
two flip-flops on the receiving clock that sample a domain's
synchronized reset. It asserts and releases at the second or third edge
of that clock after the source reset changes, and every user takes its
second flip-flop, so that all of them act at the same edge. In test_mode
a view passes the source reset straight through. The following table
lists the views.

===============  ========  ========  ===================================================
View             Clock     Source    Users (port)
===============  ========  ========  ===================================================
host_reset_core  clk_core  rst_host  assembler (host_reset), FIFO write side
                                     (wr_peer_rst)
core_reset_host  clk_host  rst_core  FIFO read side (rd_peer_rst), cdec_out_port
                                     (core_reset)
rst_out_fifo     clk_core  rst_core  FIFO write side (wr_rst)
===============  ========  ========  ===================================================

The FIFO write side takes its own core reset through a view because the
host side keeps reading the write pointer during a core reset. A push in
the cycle of the assertion then moves the pointer exactly when it
writes its word.

No reset clears the words of the output FIFO. It is emptied by returning
both pointers to zero, each only while the side that reads it is held,
so that a running side never samples a step that is not a Gray step.
Each side reports its hold to the other through a flag register and a
two-stage synchronizer, as the following table gives.

==============  ========  ===========================================  ==========================================
Flag            Clock     Set while                                    Acting registers on the other side
==============  ========  ===========================================  ==========================================
read_hold       clk_host  either reset holds the read side, whose      write_pointer and write_gray return to 0
                          write pointer synchronizer is then held at   while the write side holds and sees the
                          0                                            flag
read_view_hold  clk_core  rst_out_fifo is set, or host_reset_core      commit_pointer and read_gray return to 0
                          from its eighth cycle on. The read pointer   while the read side is held and sees the
                          synchronizer and read count are then held    flag
                          at 0.
==============  ========  ===========================================  ==========================================

Through the first seven cycles of a host reset the write side's read
count keeps following the commit pointer, and the assembler takes it in
the seventh, so that a HOST_RESET status counts every beat that the host
accepted. The read side takes a word only after its synchronized write
pointer shows it written, so the output stage never loads a word that
was not written. The commit pointer moves only when the host accepts a
beat that the output stage loaded from the FIFO since the read side was
last held. The beat that the output stage still presents after a core
reset, the abort beat and the CORE_RESET beat do not come from the
FIFO, so their transfer leaves both pointers at zero. What the host sees
after each reset is stated in the cdec_slice interface datasheet
(section 3.1).

The minimum reset length must cover the longest chain of steps from the
assertion to the register that acts last, which for a host reset is the
commit pointer and for a core reset the write pointer. Each chain is the
capture and two synchronizer stages into the other domain, the cycles up
to the flag register there, the capture and two stages of the flag back,
and the acting register. A Gray pointer change in flight at the
assertion reaches the write side's read count within four clk_core
cycles, inside the assembler's seven, so it needs no step of its own.
The own domain's synchronizer, the units' reset registers and the
register banks behind clock gates need at most three edges of the
reset's clock, in parallel with the chain. The following table adds the
steps for each reset.

======================================  ===================  ===================
Step                                    rst_host_n alone     rst_core_n alone
======================================  ===================  ===================
capture and two stages into the other   3 clk_core, 3.5 ns   3 clk_host, 6.0 ns
domain
cycles up to the flag register          7 clk_core, 8.2 ns   1 clk_host, 2.0 ns
capture and two stages of the flag      3 clk_host, 6.0 ns   3 clk_core, 3.5 ns
back
acting pointer register                 1 clk_host, 2.0 ns   1 clk_core, 1.2 ns
total                                   19.8 ns              12.7 ns
======================================  ===================  ===================

The core reset's other chain, through rst_out_fifo, read_view_hold and
the commit pointer, also takes 12.7 ns. The longer total, 19.8 ns, lies
within the minimum length that the interface datasheet states, 16
clk_host cycles (32 ns, or 27.2 clk_core cycles), which leaves 12.2 ns
for clock uncertainty and the spread of the reset ports. The same length
applies to each reset alone and to both together, since the chains then
run at once and none is longer.

The hold flags are levels, so after a release they stay set until their
own fall has crossed back, and a new reset that met a stale flag would
return a pointer to zero while its reader runs. The following table
gives the time from the release of each port until both flags have
fallen on the far side, with every synchronizer taking three edges.

======================================  ===================  ===================
Step                                    rst_host_n released  rst_core_n released
======================================  ===================  ===================
own synchronizer and the view that      3 clk_host and       3 clk_core and
sets the flag                           3 clk_core, 9.5 ns   3 clk_core, 7.1 ns
flag register                           1 clk_core, 1.2 ns   1 clk_core, 1.2 ns
flag synchronizer                       3 clk_host, 6.0 ns   3 clk_host, 6.0 ns
total, read_view_hold                   16.7 ns              14.3 ns
total, read_hold (read side released,   11.5 ns              15.0 ns
flag register, 3 clk_core)
======================================  ===================  ===================

The longest, 16.7 ns, sets the recovery time that the interface
datasheet states: neither reset may be asserted within 10 clk_host
cycles (20 ns) after either is released.

2.3 Modes
---------

The block has the two modes in the following table. scan_en and
test_mode are held constant within a mode.

=====  =======  =========  ================  ================================
Mode   scan_en  test_mode  Clocks            Use
=====  =======  =========  ================  ================================
func   0        0          850 and 500 MHz   normal operation
shift  1        1          both at 100 MHz   scan shift through the 16 chains
=====  =======  =========  ================  ================================

3 Memories
==========

3.1 Macros
----------

Each SRAM is an ASAP7 fakeram macro behind a wrapper module
(cdec_sram_*). The following table lists them. The kit ships
fakeram7_64x256 without a behavioural model, and the project provides
one. All three macros have a typical timing view only, and timing
figures that pass through them are estimates.

===============  ===============  =====  =============  =========  ==============================
Use              Macro            Count  Size (um)      Words      Contents
===============  ===============  =====  =============  =========  ==============================
block buffers    fakeram_256x128  2      16.72 x 84.00  256 x 128  one slice packet each,
                                                                   alternating by slice
lane tables      fakeram7_64x256  6      33.25 x 46.80  64 x 256   three per lane, one 768-bit
                                                                   row per order-1 context
series buffers   fakeram_256x64   3      16.72 x 42.00  256 x 64   bases, qualities, MQ queue
===============  ===============  =====  =============  =========  ==============================

The macros cover 14,250 um2.

3.2 Block buffers and the slice limit
-------------------------------------

The parser stores each slice packet whole, as received, with beat k at
word addresses 2k and 2k + 1. One macro holds 256 words of 16 bytes,
which is 4,096 bytes, and that is the largest slice that decodes. The
packet is kept whole because an undecodable slice is sent raw from the
buffer after its headers and tables have been read. A longer packet is
passed through from the input with code SIZE and is not stored. Two
buffers let the next slice be stored while the current one decodes.

Each beat is written as two 128-bit words in two cycles, so
s_axis_tready is high at most every other cycle while a packet is
stored. That is 16 bytes a cycle (13.6 GB/s). A full slice of 13 records
of 150 bases takes 2,925 cycles to decode (section 6), and even at 4,096
bytes it needs no more than 1.4 bytes a cycle on average.

3.3 Series buffer pages and the block limit
-------------------------------------------

A rANS order-1 block is decoded in four quarters at once, with state j
writing the j-th quarter (cdec_slice interface datasheet, section 2.7).
The assembler reads the block in record order, quarter 0 first, and
starts a record only when all of its RL bytes (at most 255) are written
in both series buffers. Quarters 1 to 3 are therefore held whole until
the assembler reaches them, and only quarter 0 drains while the block
decodes.

A lane's series buffer is a pool of 16 pages of 16 words of 8 bytes (128
bytes), which fills the 256 x 64 macro. The lane writes one word at a
time, and a word that opens a page takes a free one. The buffer accepts
a word only while at least one page is free, whether or not the word
opens a page. When the pool is empty the lane therefore stalls, all four
states together, because the word that waits for the pool blocks the
next full word, whose state then cannot take its step, and the states
take their steps in a fixed turn. The buffer's reader fetches words into
a queue of four words ahead of the assembler, and a page returns to the
pool when the reader fetches the last word that the page holds. For a
full page that is once the assembler has taken 96 of its 128 bytes. The
pages that a block still holds return at its release.

Quarters 0 to 2 hold Q = floor(N / 4) bytes of a block of N symbols,
and quarter 3 also holds the last N - 4Q. A quarter takes one page for
every 128 bytes or part of them, and each block's page list has room for
four pages in each of quarters 0 to 2 and a fifth in quarter 3. The
following table gives the pages around the limit.

============  ==================  ==================  ===========
Block (N)     Bytes in quarters   Pages of quarters   Pages taken
              0 to 2, and 3       0 to 2, and 3
============  ==================  ==================  ===========
2,043         510, 513            4, 5                17
2,044         511, 511            4, 4                16
2,047         511, 514            4, 5                17
2,048         512, 512            4, 4                16
============  ==================  ==================  ===========

A block of 2,048 symbols takes all 16 pages of the pool. Blocks of
2,043, 2,046 and 2,047 symbols take 17, the most of any block up to the
limit, and the fifth page of quarter 3 is then one that quarter 0 has
returned.

A deadlock needs the lane to wait for a page while the assembler waits
for a record of the same lane. The lane then writes nothing, so the
reader has the macro's single port to itself and holds the four words
from the record's first byte on. For a record that starts in quarter 0,
fewer than RL bytes are written in block order from its first byte, so
quarter 0 holds at most 254 bytes from that byte on. The first page that
is still held begins at most 95 bytes before that byte, because a full
page of which the assembler has taken 96 bytes has returned. Quarter 0
therefore holds at most 95 + 254 = 349 bytes from the start of a page,
in ceil(349 / 128) = 3 pages. Quarters 1 and 2 hold at most 512 bytes,
in 4 pages each. Quarter 3 holds at most 4 pages as well, because only
the block's last word can open its fifth, and after that word the lane
has nothing left to write. That makes at most 3 + 4 + 4 + 4 = 15 pages,
so one of the 16 is free and the lane does not wait. A record that
starts in a later quarter leaves fewer pages held, because the quarters
before it have returned theirs. Both series of a record hold RL bytes,
so the record starts at the same byte in both blocks and the count holds
for each lane alone. No block up to 2,048 symbols can deadlock, and a
block of 2,048 symbols has one page to spare.

The specification sets the limit at 2,048 symbols, the pool's capacity
in bytes (16 x 128). A block whose raw_size is above 2048 makes the
slice undecodable with code BLOCK, and the testbench decodes a block of
2,048 symbols and sends one of 2,049 raw (section 12.2). At this limit a
slice holds at most 13 records of 150 bases.

A lane can start the next block while the assembler drains the previous
one, and a pool then holds two blocks at most. The older block is
written whole, and the assembler drains it without help from the lane.
Its pages return as they are read and the rest at its release, so the
newer block waits at most until then, and the count above holds for it.

With one lane (LANES = 1) the lane serves the two lane channels in turn:
the lane 0 table packet and the bases block of a slice, then the lane 1
table packet and the qualities block, each block into its own series
buffer (the qualities buffer is g_lane[0].g_shared.u_quals_series_buf).
The parser takes the first beat of a table packet and holds the rest
on s_axis until the lane reads it: the lane 1 table packet until the
bases block has ended, and the lane 0 table packet of the next slice
until the qualities block has ended. The turn passes only once the lane has read its whole table
packet, and the new packet's header clears every row valid bit, so no
row of the bases table serves the qualities. A slice that is known to be
raw before its lane 1 table packet starts the bases turn with skip, so
that the packet is read and decides the slice.

The assembler starts no record of a slice until the qualities block
holds its bytes, so the bases block must be written whole without the
pages that the assembler returns. Both series buffers of this build
therefore take a word that continues a page while no page is free, and
only a word that opens a page waits for one. A block of up to 16 pages
then fits, but blocks of 2,043, 2,046 and 2,047 symbols take 17 (table
above). With one lane, a slice whose bases block (content id 1) has a
raw_size of 2043, 2046 or 2047 is therefore undecodable with code BLOCK,
ranked as BLOCK among the raw codes (cdec_slice interface datasheet,
section 2.10). The qualities block decodes while the assembler drains
it, as with two lanes, and has no such limit.

The bases block of the next slice can start while the assembler still
drains the previous slice. Both series of that slice are then written
whole, so the assembler drains them without the lane, and the new block
waits for pages at most until their release. The lane 1 table packet of
the next slice waits on s_axis until that bases block has ended, so
while m_axis holds a slice back, s_axis can stop at the next slice's
lane 1 table packet, which two lanes would accept.

3.4 Lane tables
---------------

A lane's table holds one row for each order-1 context, 64 rows of 768
bits across its three macros, read as one row in one cycle. A row holds
64 fields of 12 bits (cdec_slice interface datasheet, section 2.5).
Field 0 holds last, the highest symbol index with a nonzero frequency,
because cum[0] is always 0. Fields 1 to last hold the cumulative
frequencies, and cum above last is 4,096. A frequency cum[s+1] - cum[s]
therefore ranges from 1 to 4,096 and takes 13 bits, which stores a
context with a single successor. The 64 symbols of a table count byte 0,
the initial context of each state. Each row has a valid bit in the lane,
and the header beat of a table packet clears them all.

4 Units
=======

Each unit is one module in one file, instantiated once at the top level
(u_in_parser is cdec_in_parser) and once per lane in g_lane[0] and
g_lane[1] (cdec_rans_lane and cdec_series_buf). The following table
gives the estimate that sized the first synthesis beside the measured
size of each top-level instance in the frozen synthesis, the build of
the whole sign-off run of commit 324d04b. Cells are standard cells, the
flip-flops among them, and the area is their Liberty area. The SRAM
macros are counted apart.

====================  ========================================  ========  ======  ==========  ========
Instance              Function                                  Estimate  Cells   Flip-flops  Area
                                                                                              (um2)
====================  ========================================  ========  ======  ==========  ========
u_in_parser           s_axis, ITF8 and LTF8, container, slice   6,000     4,396   1,172       629.5
                      and block headers, packet order, buffer
                      writes, pass-through
u_config              two copies of the encoding map, Huffman   5,000     9,937   6,880       2,384.5
                      tables and arithmetic symbol list
u_bbuf_arbiter        block buffer ping-pong, descriptor        3,500     10,219  3,192       1,666.2
                      queue, five read clients with 32-byte
                      prefetch each
g_lane[0]             order-1 rANS, four states, six-stage      10,000    14,656  3,873       2,221.3
                      loop, symbol map, row valid bits, series
                      buffer page pool
g_lane[1]             as g_lane[0]                              10,000    14,484  3,873       2,207.3
u_arith               range decoder, adaptive order-0 model of  7,000     10,213  1,850       1,494.6
                      up to 64 symbols in flip-flops, MQ queue
u_huffman             canonical codes up to 16 bits, decode     6,000     10,384  1,754       1,589.7
                      and shift in one cycle, driven by the
                      assembler's walk
u_assembler           record walk, open-slice tracking, output  5,000     5,555   1,312       835.3
                      beats
u_out_fifo            8-entry asynchronous FIFO                 4,000     4,479   2,804       1,046.2
u_out_port            m_axis register stage (estimated with     -         1,465   370         188.6
                      the FIFO)
reset synchronizers   cdec_reset_sync of each domain, and the   -         25      8           4.3
                      reset views
top level             reset registers of the units and their    -         162     9           21.5
                      buffers
shared                logic that serves several units both      -         92      0           7.7
                      ways
total                                                           56,500    86,067  27,097      14,296.7
====================  ========================================  ========  ======  ==========  ========

With its 11 macros (13,920.3 um2 by their Liberty area) the block has
86,078 instances and 28,217.0 um2, as synthesis reports. Wrapper
instances (clock gates, synchronizers, SRAM wrappers) count with the
unit that holds them, and the reset synchronizers and reset views of
the top level form the reset row. The frozen synthesis counted four
cdec_reset_sync there, one for each domain's own reset and one for its
view of the other. The present RTL holds two cdec_reset_sync and three
cdec_reset_view (section 2.2), 10 flip-flops in all, and its assembler,
output FIFO and output stage also hold the base count, the decode cause
and the FIFO's hold flags (sections 2.2 and 4.3). The table's figures
for those rows are therefore those of the frozen synthesis and not of
the present RTL. The cells include 500 clock gates, 385 of them in
u_config. The requirement's estimate was about 50,000 instances, and
the plan's estimates added up to 56,500. The measured count is far
from both, so the planned size is corrected to about 86,000 cells. The
lane count does not follow the cell count, because it is
fixed by the record rate. One lane decodes bases and qualities one
after the other, about 2 x 225 = 450 cycles per record (section 5.1),
against the goal of 236 cycles. Synthesis uses LVT cells first, and
SLVT cells may make up at most 28% of the instances.

Synthesis writes a flat netlist, in which only registers, clock gates
and macros keep their instance path. The figures come from
``scripts/unit_size.py`` run on that netlist (``python3
scripts/unit_size.py --netlist build/synth/cdec_slice.v --kit
$FLOW_HOME/platforms/asap7``). The script gives each other cell to the
unit of the registers and macros that drive it through logic alone, so
a read select between two units counts with the unit that it selects
from. A cell driven from several units, or from ports alone, goes to
the unit that it drives. The largest such selects are the FIFO's read
select (1,181 cells, with u_out_fifo), the select between the two
Huffman table copies (1,021 cells, with u_config) and each lane's series
buffer window to the assembler (452 and 436 cells, with the lanes).

4.1 Measured size
-----------------

Three effects run through every unit. Flip-flops make up 27,097 of the
cells and 55% of the cell area (7,905 um2). The kit's flip-flop has only
an inverted output, and synthesis stores each register's own value, so
7,019 inverters sit directly on flip-flop outputs (8% of the cells but
only 315 um2). Synthesis also keeps every register of the RTL, constant
and equal ones too, so that sign-off can pair the netlist with the RTL
register by register. A trial synthesis of the frozen RTL with those
two settings taken out of the synthesis script (tools/) and nothing
else changed gave 85,290 cells and 26,907 flip-flops, so the rule costs
788 cells, under 1%.

A unit is far off where it differs from its estimate by more than a
quarter. The reasons follow from its RTL.

- u_config (+99%) holds both configuration copies in flip-flops: two
  copies of eight 16-entry Huffman tables of 21 bits (5,376 flip-flops)
  and two of the 64-entry arithmetic symbol list (1,024), each entry
  behind a clock gate of its own (384 of its 385 gates). Flip-flops and
  gates alone are 7,265 cells, more than the estimate.
- u_bbuf_arbiter (+192%) gives each of its five read clients two
  128-bit prefetch slots (1,280 flip-flops) and a byte window that
  merges a 4-byte chunk and shifts by up to eight bytes (384
  flip-flops). Its four-entry descriptor queue holds 828 flip-flops of
  slice fields (sizes, offsets, record counters).
- The lanes (+47% and +45%) are 10,896 and 10,754 cells of
  cdec_rans_lane and 3,759 and 3,729 of cdec_series_buf. Besides the
  756-bit row register, each lane keeps the table packet's symbol map
  (512 bits) and order list (384 bits), two staged row beats (512 bits)
  and a 256-bit output word in flip-flops. Its largest logic is the 64
  comparisons of the slot against the row (made in F2 for stage C) and
  the 15-row carry-save multiplier of E1.
- u_arith (+46%) holds the 64 cumulative frequencies of 16 bits (1,024
  flip-flops), compares each with the target in parallel, divides with
  a radix-4 divider that compares d, 2d and 3d at once, and multiplies
  in radix 4.
- u_huffman (+73%) keeps the canonical limits of all eight tables (1,216
  flip-flops). It builds them for all eight at once, counting the code
  lengths of 16 entries per table each cycle, and shifts its 80-bit bit
  buffer by 0 to 16 places behind a 32-bit insert.
- u_out_fifo and u_out_port (+49% together) hold eight entries of 345
  bits (256 data, 32 keep, 8 user, last, a 16-bit slice number and a
  32-bit record counter), which are 2,760 flip-flops.
- u_in_parser (-27%) walks the headers one byte per cycle, so it needs
  one ITF8 and LTF8 step and no parallel decoder.

4.2 Area recovery
-----------------

The RTL is frozen, and the outline with it, so recovered area would
lower the utilization of the fixed core and the power rather than the
die. The following table lists the largest stores in flip-flops, which
are the candidates for a later change. Each would need an RTL change
and its own review.

===========================  ==========  ====================================================
Store                        Flip-flops  Note
===========================  ==========  ====================================================
cdec_config Huffman tables   5,376       Two copies of 8 x 16 entries. The second copy
                                         carries the slice overlap (review finding R6), and
                                         the Huffman unit reads every entry at once to build
                                         its limits.
cdec_rans_lane staging       2,816       Symbol map and order list (896 bits) and two row
                                         beats (512 bits) of the table packet, in each lane.
cdec_out_fifo entries        2,760       Eight entries of 345 bits. Each carries a 16-bit
                                         slice number and a 32-bit record counter beside the
                                         beat (384 flip-flops in all).
cdec_bbuf_arbiter slots      1,280       Two 128-bit prefetch slots for each of five clients,
                                         also for the arithmetic unit, which takes up to 40
                                         cycles per value.
cdec_huffman limit store     1,216       Limits of all eight tables. One table decodes at a
                                         time, and the store lets a table switch take one
                                         cycle.
===========================  ==========  ====================================================

4.3 Status beats
----------------

Status beats come from two units. The assembler builds every normal
status beat and every HOST_RESET beat: those of the open-slice entries,
which it sends again after a host reset, and the one of the slice that
the reset cuts. Its abort walk visits the beats that the reset loses
from the FIFO and corrects the record count of each open entry and of
the cut slice for the record ends among them. The output stage builds
only the CORE_RESET beat, from its own count of the records that it has
loaded from the FIFO. Bytes 12 to 15 of a status beat hold the base
count, the sum of RL over the records that the beat counts (cdec_slice
interface datasheet, section 5.4). The base count follows the record count in both units, as the following table
gives.

===========================  ============  ================================================
Status beat                  Unit          Record count and base count
===========================  ============  ================================================
OK or DECODE                 assembler     A record and its RL count when its last beat
                                           is pushed into the FIFO.
HOST_RESET of an open slice  assembler     The open entry copies both counts from the
                                           slice's own status beat. The abort walk then
                                           takes off each record that ends in a beat lost
                                           from the FIFO, with its RL.
HOST_RESET of the cut slice  assembler     As for OK, and the abort walk takes off each
                                           record that ends in a lost beat, with its RL.
CORE_RESET                   output stage  A record and its RL count when its last beat
                                           is loaded from the FIFO into the output
                                           register.
raw slice or PROTOCOL        assembler     Both counts are 0.
===========================  ============  ================================================

Each record's RL is latched when its header loads (into the assembler's
output register, or into the output stage from the FIFO), and it is
added at exactly the event that counts the record. The sum can't take
the RL that the record walk shows at that event, because the walk
decodes the next record's RL while the last beat of the present one can
still wait for room in the FIFO. For the abort walk the assembler keeps
the RL of every record end still in the FIFO, one for each of its eight
entries, and subtracts it with the record. A record cut by a reset is
therefore counted in neither figure. The output stage reads RL from byte
8 of the header beat in the FIFO, so the count needs no crossing of its
own.

The base count is 12 bits wide in both units. A record
starts only when the bases block still holds its RL bytes, and that
block's raw_size is at most 2048 (code BLOCK above it, section 3.3), so
the sum never exceeds 2,048 (2^11) and 12 bits hold it. Bits 12 to 31
of the field are 0 in this design. The field is 32 bits wide so that a
derivative with larger blocks keeps the layout.

Byte 5 of a DECODE status beat holds the decode cause (cdec_slice
interface datasheet, section 5.4). The assembler holds the cause of the
slice in progress in decode_cause, a register of 3 flip-flops beside
status_code. It is cleared by the core reset and at the slice take,
when status_code is loaded from the slice, and it is written in exactly
the cycles in which status_code is written. The following table gives
each write.

===========  =============================================  ============  ============
State        Condition of the write                         status_code   decode_cause
===========  =============================================  ============  ============
any          core reset                                     OK (0)        0
S_IDLE       slice taken                                    slice's code  0
S_HUFF_WAIT  Huffman response bad                           DECODE (7)    1 (HUFFMAN)
S_HEADER     arithmetic stream out, with no MQ value held   DECODE (7)    2 (ARITH)
             or offered
S_HEADER     arithmetic check passed, and the record lies   DECODE (7)    3 (SERIES)
             past a series block's end or has bytes
             missing from a lane
S_TRAIL      quality lane's trailing check, a lane failed   DECODE (7)    4 (TRAIL)
S_TRAIL      quality lane's trailing check, no lane failed  OK (0)        0
===========  =============================================  ============  ============

The Huffman check, the header checks and the trailing check sit in
three different states of the slice sequence, so no two of them write
in one cycle. In S_HEADER the arithmetic check is tested first, so a
record that fails both header checks gives 2. Three flip-flops hold the
values 0 to 4, and 5 to 7 never occur. The register is read only when
the assembler loads a slice's own status beat, where it fills byte 5.
The HOST_RESET beats of the abort walk and of the open-slice entries,
and the CORE_RESET beat of the output stage, are built from other
registers and carry 0 in byte 5.

5 Decode loops
==============

5.1 rANS lane loop
------------------

Each rANS state takes one step per symbol (cdec_slice interface
datasheet, section 2.7). The next step of a state needs both results of
the current one. The new state gives the next slot, and the decoded
symbol is the next context, which selects the next table row. Each lane
closes this recurrence in the six stages of the following table. Because
the table address and read need only the symbol, they overlap the
multiply.

=====  ==========================================================  ==========
Stage  Work                                                        Budget
=====  ==========================================================  ==========
C      compare the slot (state[11:0]) with the row's cumulative    700 ps
       frequencies and last, thermometer to one-hot, symbol index
D      select cum[s] and cum[s+1], 13-bit frequency, symbol index  700 ps
       to the context register
E1     frequency x (state >> 12), Booth partial products and       800 ps
       carry-save tree
E2     carry-propagate add, plus slot minus cum[s]                 700 ps
F1     table address from the context, renormalize compare and     600 ps
       byte select
F2     768-bit row from the three macros into the row register,    600 ps
       renormalize shift
=====  ==========================================================  ==========

The budgets are for the slow corner and include the 1.11 late derate and
35 ps of uncertainty. Each stays within 70% of the 1,176 ps period (823
ps), which leaves the rest for wire after placement. The macro read in
F2 rests on the typical-only SRAM view and is an estimate.
Renormalization takes at most two bytes a step. The new state is at
least frequency x 2^11, and two bytes take 2^11 to 2^27, above the lower
bound of 2^23. F1 and F2 therefore take 0, 1 or 2 bytes from the byte
window without a loop.

The recurrence cannot be cut into more stages without losing rate. A
register added to it lengthens each state's step to seven cycles. With
the four interleaved states that the CRAM format fixes, a seven-stage
loop would give four symbols per seven cycles, 262.5 cycles for a
150-base record, beyond the goal of 236. Retiming cannot help either,
because it moves the registers around the loop but keeps their number.

In each period of six cycles the four states enter the loop in four,
which gives four symbols per six cycles on each lane. A 150-base record
takes 150 x 6 / 4 = 225 cycles, with its bases on lane 0 and its
qualities on lane 1 in parallel. The two free slots in each six cycles
leave the macros free for row writes (section 6).

5.2 Huffman loop
----------------

The Huffman unit decodes one value per cycle on request. Its window
holds the next 16 bits of the core block. In one cycle it compares the
window with the 16 canonical limits (one per code length), takes the
shortest length that matches and shifts the bit buffer by that length.
Because the next window depends on the shift, compare, select and shift
form a loop of one cycle, the second critical structure. It has about
1,140 ps at the slow corner with the derate, which is 14 to 16 levels of
simple ASAP7 gates. The lookup of the value from the code is not part of
the loop and is registered in the following stage.

5.3 Other rates
---------------

The other units run well ahead of the lanes. A record needs at most 11
Huffman values (BF, CF, RL, AP, NP, TS, FN and four FP), at one a cycle,
and the tables of a slice are built in at most 40 cycles. The arithmetic
unit takes at most 40 cycles per MQ value and decodes ahead into its
2,048-byte queue, from which the assembler takes one value per record.
The assembler reads bases and qualities at up to 8 bytes a cycle, and
the two series of a 150-base record take about 40 cycles. The output
port sends such a record as 11 beats (a header and five beats of each
series), which is 22 ns or 19 clk_core cycles.

6 Throughput at slice boundaries
================================

The throughput goal is 236 clk_core cycles per record, measured by the
workload run (section 12). A slice of 13 records of 150 bases is the
longest that fits one rANS block per series (1,950 symbols). Its records
take 13 x 225 = 2,925 cycles on the lanes, and the goal allows 13 x 236
= 3,068 cycles. That leaves 143 cycles per slice for the boundary.

Lane tables change with each slice, and a full table is 64 rows of three
beats. Loaded before decoding, it would take 192 cycles, more than the
143 available (about 240 cycles per record). Two measures keep the
boundary within the budget.

#. The rANS table packets follow the slice packet (cdec_slice interface
   datasheet, section 2.2). Slice n+1 is stored in the free block
   buffer while the lanes still decode slice n with their old tables,
   and its tables arrive as the lanes finish. A table that came first
   would wait at its lane until the end of slice n, and the slice
   packet would wait behind it on s_axis.
#. Each row has a valid bit. A lane starts decoding as soon as the rows
   that its states need are written, and a state whose next row is not
   valid waits in its slot. The other rows are written in the two
   cycles of each six in which the loop does not read the macros, one
   beat in three cycles. A full table of 192 row beats is then in place
   within 576 cycles, about a fifth of a 13-record slice.

The bases table for lane 0 comes first and is small in ordinary data
(five bases and byte 0 give 6 rows, 23 beats with the header). It passes
within 69 cycles even at one beat in three, and lane 1 then reads its
table, whose rows the encoder sends in order of first use. The encoding map
and Huffman tables of the next slice load into the second copy of
cdec_config during the current slice, and a lane starts its next block
while the assembler drains the previous one (section 3.3). The workload
run measures the result with new tables in each slice. Note that tables
whose rows are all needed at the start of a block can cost up to a full
table load (197 beats) at a boundary. That lowers the rate of such
slices and never changes their output.

7 Floorplan
===========

7.1 Outline
-----------

The outline is a 1.4:1 landscape rectangle at 52% starting utilization,
counting standard cells and macros against the core area. The core area
is the synthesized cell area plus the macro area of 14,250 um2, divided
by 0.52. The outline is fixed by this rule at RTL freeze, and it then
joins the sign-off limits. With the estimates of section 4 (56,500 cells
at about 0.15 um2 each, or 8,500 um2) the core is about 43,750 um2,
which is 247 x 177 um. The average of 0.15 um2 lies between a scan
flip-flop (0.36 um2) and a two-input gate (0.06 um2).

7.2 RTL freeze
--------------

The RTL is frozen at the version of commit a9f176d. Its synthesis has
85,138 cells and 28,133 um2 (macros included), which by the rule of
section 7.1 fixes the die at 280.828 x 201.738 um (56,654 um2, 1.39:1)
with a core of 54,622 um2. A later RTL change needs a reason from a
report, a review or a failing test, named in its commit.

The following change after the freeze is the one that the figures of
section 4 include. Later changes name their reason in their commits.

- Commit 2c0212c, asked for by the sign-off run's rtl check (its RTL
  reader was killed with exit -9): the table read-out of cdec_config
  and cdec_huffman takes fixed slices and a select in place of
  part-selects at a variable offset, which the reader expanded into
  shifters over 5,376-bit vectors (27.3 GB; 2.5 GB after). The logic is
  the same: the placed netlist of the frozen RTL is proved equal to the
  changed RTL. Synthesis of that RTL gives 86,078 cells and 28,217 um2.

The die and core stay those of the freeze: the flow takes them as fixed
boxes (die 280.828 x 201.738 um, core 2.052 to 278.802 by 2.160 to
199.530 um), so the starting utilization of the changed synthesis is
51.7% by the synthesis's area (52.3% by the cells' LEF outlines).

7.3 Regions
-----------

The floorplan follows the data flow from west to east, with the macros
toward the north and east. The following table gives the regions.

=================  ========================================================
Region             Contents
=================  ========================================================
west strip         input parser and cdec_config, s_axis pins on the middle
                   of the west edge
north-west         both block buffers side by side, pin edges facing the
                   buffer write and read logic
north-east         six lane table macros and three series buffers, pin
                   edges facing their datapaths
centre             lane datapaths on the pin side of their tables,
                   arbiter, Huffman and arithmetic units
south-east         assembler, output FIFO and output port, m_axis pins on
                   the southern part of the east edge
south-west corner  clock and reset pins, scan pins along the south edge
=================  ========================================================

Each macro has a halo for pin escape on its pin edge, where a 64x256
macro has 523 pins on M4. M1 to M4 are blocked over the macros, and nets
that cross a macro use M5 to M7. No logic region is narrower than its
cells need at 60% local density. The floorplan script finds the macros
by query, derives all coordinates from the macro sizes, the outline and
these rules, and reports the fit of each region.

7.4 Distance bounds
-------------------

The clock tree must reach each register within 350 ps of the clock pins
at the south-west corner. Its trunk on M5 to M7 costs about 0.48 ps per
um and may take about 200 ps, or 417 um of wire. Branch, clock gate and
leaf take about 150 ps. On the outline of section 7.1 the far corner of
the core lies about 424 um away (Manhattan), and the floorplan therefore
keeps registers and macro clock pins within the bounds of the following
table.

===============  ======  ============  ===========  ======
Endpoint         Bound   Direct trunk  Detour left  Total
===============  ======  ============  ===========  ======
register         330 um  158 ps        87 um        308 ps
macro clock pin  380 um  182 ps        37 um        332 ps
far corner       424 um  204 ps        none         354 ps
===============  ======  ============  ===========  ======

A tree to thousands of registers needs room to detour, which the 330 um
bound leaves (26% of the distance). The 11 macro clock pins get direct
branches and need less. A macro's clock pin is at one end of its pin
edge, and the macro is oriented so that this end is the one nearer the
clock pins. The floorplan script ends every row where it leaves the
register bound and reports the largest distance of each kind.

On the fixed outline of section 7.2 the register bound is not met. The
lane channels and table columns need the width between the block
buffers and the series buffers, which puts the pin edge of the second
lane's table column 363 um from the die's south-west corner. The rows
therefore end at 363 um, and the floorplan report lists this as its one
miss. The farthest macro clock pin, that of the MQ queue, lies at
369.0 um, within its bound. The far corner of the fixed core lies
472 um from the clk_core pin.

Beyond the row ends the core is empty. The table column of the second
lane and the MQ queue reach only the edge of that region, so a triangle
beside the series-buffer column holds no cells, as the routed picture
shows. The following table gives the use of the routed layout of the
frozen build (the build of the whole sign-off run of commit 324d04b),
measured by ``scripts/floorplan_use.py`` (``openroad -python
scripts/floorplan_use.py --def build/layout/final.def --kit
$FLOW_HOME/platforms/asap7``). Utilization is the area of the cells,
fillers and decaps excluded, over the row area, and the bins are 10 um
squares with rows over at least half their area. The areas of macros
and of the unused core are counted on a 0.5 um grid.

========================================  ==========================================
Figure                                    Routed layout
========================================  ==========================================
core, rows, macros with their halos       54,622, 30,073 and 18,804 um2
unused core (no rows, no macro, no halo)  5,675 um2 in one piece, box 205.1 to
                                          278.6 um by 84.7 to 199.2 um
row utilization of the whole core         74.0%
312 bins: median, 95%, largest            73.3%, 85.8%, 100.3%
densest bins                              x 82 to 102 um, y 172 to 182 um (100.3%
                                          and 99.3%), the first lane's channel at
                                          the north edge
11 bins beside the unused piece           median 75.4%, largest 83.5%
buffers per 100 um2 of rows               repair 134 and hold 26 beside the unused
                                          piece, repair 176 and hold 31 elsewhere
                                          (52,727 and 9,561 in all)
========================================  ==========================================

The same script traces each macro signal pin through logic to the
registers that drive it (inputs) or that it drives (outputs), and each
such register and pin make a pair. The following table gives the
Manhattan distance of the pairs.

=================================  ====  =====  =======  ========  ====================================
Macro group and pins               Pins  Pairs  Median   Largest   Farthest register, pin
=================================  ====  =====  =======  ========  ====================================
block buffers, inputs              276   276    59.1 um  150.2 um  u_bbuf_arbiter.mem_addr, addr_in
block buffers, outputs             256   2,560  52.7 um  101.8 um  arbiter prefetch slot, rd_out
lane 0 tables, inputs              792   2,466  52.0 um  160.8 um  g_lane[0] table_read, ce_in
lane 0 tables, outputs             768   2,910  44.6 um  110.2 um  g_lane[0] row_mask, rd_out
lane 1 tables, inputs              792   2,466  59.0 um  221.2 um  u_in_parser.fwd_tbl, ce_in
lane 1 tables, outputs             768   2,910  39.0 um  84.8 um   g_lane[1] row_ge, rd_out
series buffers, MQ queue, inputs   222   1,923  75.3 um  201.7 um  u_assembler.state, MQ queue ce_in
series buffers, MQ queue, outputs  192   576    52.4 um  89.4 um   lane 0 series queue_data, rd_out
=================================  ====  =====  =======  ========  ====================================

The clk_core tree reaches its registers at 287.0 to 313.5 ps at the
slow corner with the derates, measured by ``scripts/clock_reach.tcl``
with the environment of the clock report in ``scripts/checks.mk`` and
CLOCK_NAME=clk_core, BAND_UM=25. Latency does not grow with distance.
The mean is 301 to 305 ps in every 25 um band out to the farthest
register, 356.7 um from the pin, and the 475 registers beyond 350 um
reach 309.4 ps at most. The latest register lies 158.5 um away. The
earliest arrival at the tree's buffers grows from 65 ps at 75 to 125 um
to 153 to 176 ps at 300 to 350 um and 233 ps at 350 to 375 um, which is
0.44 to 0.61 ps per um, near the trunk figure above.

The corner stays empty, and the floorplan is not changed. Its
neighbouring bins are about as dense as the rest of the core (median
75.4% against 73.3%, largest 83.5% against 100.3%) and hold fewer
repair and hold buffers per row area, and the longest
register-to-macro paths start in the centre (the parser's table-beat
flag, the assembler's state), which cells in the corner would not
shorten. Registers in the corner would lie up to 472 um from the clk_core pin,
116 um beyond the farthest today. At the measured 0.44 to 0.61 ps per
um that adds an estimated 50 to 70 ps to the 309.4 ps of the farthest
registers, beyond the 350 ps limit.

8 Clock tree and power grid
===========================

8.1 Clock tree
--------------

Both trunks start at the south-west corner. clk_core runs north-east to
the macro region, and clk_host runs east along the south edge to the
output port. Non-leaf clock nets route on M5 to M7 only, and leaf nets
on any signal layer. The SRAM clock pins hang on the register tree, so
that macros and registers share one tree per domain.

The tree of each domain meets the following targets at each corner.

=================  =============================================
Target             Limit
=================  =============================================
insertion delay    350 ps
skew               80 ps
clock transition   60 ps
non-leaf wire      100% on M5 to M7, from the clock-layer report
=================  =============================================

8.2 Power grid
--------------

Signals use M1 to M7, and M8 and M9 carry power only. The grid has M1
rails, M5 and M6 straps, M7 straps and an M8 and M9 mesh. The M9 straps
are the block's VDD and VSS pins. Each macro gets M5 straps across its
M4 supply pins.

The chip allows a static IR drop of 2% per rail (14 mV of 0.7 V) from
its bumps to each cell. The block's drop, measured from its M9 pins,
adds to the drop of the chip's grid. The block therefore keeps half of
it, 1% (7 mV) per rail, and leaves the other half to the chip. The
sign-off check of 2% is the outer bound. The drop is computed at the
power of the workload run, with 3 mW for each 64x256 macro and 2 mW for
each other macro (28 mW for the 11 macros).

9 Grade set-up
==============

The long-life grade adds ten years of aging to the kit's on-chip
variation. A project script derives it from the installed kit, checks
that it only tightens the kit's limits, and writes a set-up that each
SDC reads and that is handed off with the block. The late derate at the
slow corner is 1.05 for variation plus 0.06 for aging. The SRAMs have a
typical view only and carry 1.10 for variation, plus the same aging.
Hold at the fast corner stays unaged. The following table gives the cell
derates.

=================  ==========  ==========  ==========  ==========
Corner             Cell late   Cell early  SRAM late   SRAM early
=================  ==========  ==========  ==========  ==========
SS (setup, hold)   1.11        0.95        1.16        0.90
FF (hold)          1.05        0.95        1.10        0.90
=================  ==========  ==========  ==========  ==========

The slow corner is SS at 0.63 V and 100 C. Net delays carry 1.05 late
and 0.95 early at both corners. The set-up limits transition to 75 ps on
data nets and 60 ps on clock nets, below the kit's 320 ps, and holds
non-leaf clock nets to M5 to M7.

10 Scan and clock gating
========================

Every flip-flop except the two in each of the two reset synchronizers
(cdec_reset_sync) is a scan flip-flop. The reset views, the output
FIFO's hold flags and their synchronizers have no asynchronous clear,
so they are scan flip-flops in the chains like the rest. The ASAP7 scan
flip-flop (SDFH) has only an inverted output (QN). Each flip-flop of a
chain therefore inverts, and scan_out[k] shows the pattern inverted
when chain k holds an odd number of flip-flops. There are 16 chains,
and each chain's length is within 10% of the mean length of all 16.

The clk_host domain holds about 400 scan flip-flops, far fewer than the
mean chain length of about 1,700, so it can't fill a chain of its own
at that balance. Its flip-flops head chain 15, which continues into
clk_core flip-flops through a lockup latch. The latch is clocked by
clk_host and is transparent while clk_host is low, so it holds the last
clk_host flip-flop's value through the high phase and the first clk_core
flip-flop after it takes the value of the same shift cycle for any clock
skew below half a period. The latch does not invert. It is placed next
to that first clk_core flip-flop. Chains 0 to 14 hold clk_core
flip-flops only. Every chain takes an equal share of the scan
flip-flops, so the lengths differ by one at most.

Both clocks are pulsed in phase at 100 MHz in shift mode, and the link
through the latch is timed there at both corners. In functional mode
scan_en is 0, so no flip-flop selects the latch's output, and the link
keeps only a bound of one clk_core period. Chains are stitched in
placement order after global placement and never end on the first stage
of a synchronizer. The reset synchronizers keep their asynchronous clear
and stay out of the chains.

Clock gates are ICG cells behind cdec_clock_gate. Their test enable is
scan_en or test_mode, which opens each gate in shift mode. The register
banks that the RTL places behind a cdec_clock_gate hold more than 85% of
the flip-flops. Each gate's enable includes the domain's synchronized
reset, so that a synchronous reset reaches the banks behind it, except
the gates of the output FIFO's words, which no reset clears (section
2.2). The other flip-flops load on the free-running clock: the reset
synchronizers and reset views, the units' reset registers, the FIFO's
pointers and hold flags, and state registers, counters and control
registers (records_sent, beat_kind, push_count, status_code and
decode_cause among them) with their enable in the D logic.

The registers of the base count (section 4.3) change at most once a
record and load behind the gates of the following table.

==========================  ====  ================================  ====================================
Bank                        Bits  Gate                              Gate enable
==========================  ====  ================================  ====================================
assembler, beat_rl          64    u_sent_gate                       record end pushed, record end walked
                                                                    off, slice taken, or reset
assembler, bases_sent       12    u_sent_gate                       as above
assembler, entry bases_q    96    each open entry's own gate        as for the entry's record count
assembler, record_rl        8     output register's gate            every header load opens it
output stage, record_rl     8     output register's gate            every FIFO load opens it
output stage, slice_bases   12    output register's gate            every FIFO load opens it
==========================  ====  ================================  ====================================

One gate serves the RL of each record end and the bases sent, because
both change at most once a record, and a gate for each RL entry would
add more clock pin load than it saves.

11 Constraints
==============

The block is flat: it has one level and no partition with timing views
of its own, so the flat timing of the whole layout, in each mode at
each corner, is its sign-off timing.

11.1 Clocks
-----------

The constraints are written for each mode and arranged by clock and
interface. Each SDC reads the grade set-up. The following table gives
the clocks and their uncertainty.

========  =====  =========  =================  ================
Clock     Mode   Period     Setup uncertainty  Hold uncertainty
========  =====  =========  =================  ================
clk_core  func   1,176 ps   35 ps              8 ps
clk_host  func   2,000 ps   60 ps              8 ps
clk_core  shift  10,000 ps  35 ps              8 ps
clk_host  shift  10,000 ps  60 ps              8 ps
========  =====  =========  =================  ================

11.2 Port budgets
-----------------

Each stream port is registered at the boundary. Port budgets count from
the mean clock arrival at the registers and stay fixed as the tree is
built. s_axis has 530 ps outside the block because the memory controller
is adjacent, and s_axis_tready has the same budget because that
controller receives it. m_axis has 1.0 ns because the host DMA is
farther away, and m_axis_tready, which the DMA drives, has the same. The
scan ports get a tester budget of 2.0 ns in and out at 100 MHz, against
the clock of the register that they meet (clk_host for scan_in[15], the
head of the clk_host part of chain 15, and clk_core for every other
scan port). The following table gives the budgets and what
they leave inside the block for setup.

===========================  =====  ========  ==================  ================
Ports                        Mode   Clock     Outside, max / min  Inside
===========================  =====  ========  ==================  ================
s_axis_* inputs              func   clk_core  530 / 0 ps          611 ps
s_axis_tready                func   clk_core  530 / 0 ps          611 ps
m_axis_* outputs             func   clk_host  1,000 / 0 ps        940 ps
m_axis_tready                func   clk_host  1,000 / 0 ps        940 ps
scan_in                      shift  head's    2,000 / 0 ps        7,940 ps or more
scan_en, test_mode           shift  both      2,000 / 0 ps        7,940 ps or more
scan_out                     shift  clk_core  2,000 / 0 ps        7,965 ps
===========================  =====  ========  ==================  ================

Each input is driven by a BUFx4_ASAP7_75t_L and each output loads 10 fF.
In func mode scan_en and test_mode are held at 0 by case analysis, and
in shift mode at 1.

11.3 Crossings
--------------

Each path between the domains, and each reset port, is bounded by a
maximum delay of one clk_core period (1,176 ps) that ignores clock
latency, with no hold check. The following table gives the reason for
each.

======================  ====================  ==============================================
Path                    Direction             Reason for the bound
======================  ====================  ==============================================
write pointer, Gray     clk_core to clk_host  The bits of a pointer must arrive within one
                                              period of the faster clock, so that a
                                              synchronizer does not sample parts of two
                                              updates.
read pointer, Gray      clk_host to clk_core  As for the write pointer.
FIFO words              clk_core to clk_host  A word is read only after its write pointer
                                              has passed two synchronizer stages, at least
                                              4 ns later, so it only has to arrive before
                                              its pointer. No reset clears a word, and the
                                              read side never loads one that is changing,
                                              so hold is void.
reset views             both ways             Each domain's synchronized reset is one
                                              register into the first stage of the other
                                              domain's view (section 2.2). The bound keeps
                                              the view's timing within the steps that the
                                              minimum reset length counts.
FIFO hold flags         both ways             read_hold and read_view_hold are each one
                                              register into the first stage of a two-stage
                                              synchronizer, as for the reset views.
rst_core_n, rst_host_n  port to own domain's  Assertion is asynchronous and release is
                        reset synchronizer    resynchronized. The bound reaches on through
                                              the clear to every register that the
                                              synchronizer resets. Those registers may take
                                              the assertion at different edges, so each
                                              stays in reset for the whole minimum length,
                                              and logic that runs on through the reset reads
                                              a reset view instead.
scan lockup latch       clk_host to clk_core  The latch feeds only a scan input, which no
                                              register selects in functional mode. Shift
                                              mode times the link with both clocks in phase.
======================  ====================  ==============================================

12 Verification
===============

12.1 Reference model and cases
------------------------------

The reference model is written in Python from the cdec_slice interface
datasheet, with an encoder that generates the test slices. Each case
holds the input beats, the output beats of an uninterrupted run, and one
entry per slice with its input and output beat ranges, record count and
status code. Because output order and contents do not depend on timing,
one expected output serves all patterns of gaps and back-pressure, and
the slice entries let a reset run predict which slices are aborted.

12.2 Testbench runs
-------------------

The self-checking testbench is written from the interface datasheet
alone, independently of the RTL, and checks each output beat against the
model. Its runs are described in cdec_slice testbench (section 1). Each
run begins with both resets at the minimum length and an input beat
waiting at release, which tests an access in the first cycle after
reset. The following table gives the cases that the runs must contain.

==============================  ===============================================
Run                             Required cases
==============================  ===============================================
+test=workload                  consecutive slices of 13 records of 150 bases,
                                with new configuration and tables in each
+test=basic                     records that take each branch of the walk (CF
                                bit 1 set and clear, FN from 0 to 4), and raw
                                slices
+test=backpressure              m_axis_tready held low and toggling until the
                                stall reaches s_axis_tready, and long gaps on
                                s_axis
+test=limits                    64 and 65 symbols counting byte 0 in each rANS
                                table, 63 and 64 data values without byte 0,
                                64 and 65 arithmetic symbols, slices of 4,096
                                and 4,097 bytes, rANS blocks of 2,048 and 2,049
                                symbols, a context with a single successor
+test=errors                    malformed headers and integers, packets out of
                                order, an arithmetic block size other than
                                n_records, streams that run out
+test=core_reset                core reset alone with a beat held through it
                                and m_axis_tready low, with m_axis_tready
                                toggling, and between two records
+test=host_reset                host reset alone in a record, with the last
                                record or the status beat of a finished slice
                                still in the FIFO, and for 1,000 times the
                                minimum length with the next slice received
+test=both_reset                both resets from a random start state and in
                                traffic
+test=core_sweep, host_sweep    each reset alone in consecutive clk_core cycles
                                after the end of a record, which places it in
                                each cycle of a crossing
==============================  ===============================================

The workload run prints FIGURE record_cycles N, which the testbench
description defines, and N must be at most 236 (the goal
bench_record_cycles). The run also gives the switching activity for the
power and IR figures.

12.3 Other checks
-----------------

The following checks complete the verification.

=========================  ================================================
Check                      Passes when
=========================  ================================================
scan shift simulation      each of the 16 chains, chain 15 through its
                           lockup latch, returns its pattern in shift mode
                           at 100 MHz after as many cycles as it has
                           flip-flops, inverted for an odd count
scan chain balance         16 chains, each within 10% of the mean length,
                           with the clk_host flip-flops only at the head
                           of chain 15 and one lockup latch
four-state simulation      from an unknown start, s_axis_tready and
                           m_axis_tvalid are known once both resets have
                           been asserted for the minimum length
equivalence                each netlist is proven equal to the RTL, with
                           scan_en at 0 and the scan outputs left out
=========================  ================================================

Sections 4 and 7 give measured figures of the frozen synthesis, which
they name as such. The other figures of sections 1 to 12 are estimates
from the requirements and the kit, and the measured figures of each
build are kept in the run records. Section 14 gives the spare cells'
measured figures, since the spare check holds the build to them.

13 Speed grade 938
==================

The 938 grade is the release 1.1 function closed at a clk_core period
of 1.066 ns (938.1 MHz), for a memory controller that runs LPDDR5X at
7,500 MT/s on the same 32-bit channel. It is not built from the present
RTL. It is built at commit 81b8911 from the release 1.1 RTL, with its
own constraints, flow settings and sign-off configuration, and the
specification at that commit (section 13) derives its budgets, which
remain as derived for that configuration. The following table gives the
figures that differ from those of this specification.

=============================  ==================================
Figure                         938 grade
=============================  ==================================
clk_core period, func mode     1.066 ns (938.1 MHz)
clk_core register path         1,066 - 35 = 1,031 ps
s_axis_* port to register      1,066 - 530 - 35 = 501 ps
crossing and reset port bound  1,066 ps
minimum reset length           16 clk_host cycles (32 ns), or 31
                               clk_core cycles at the grade's clock
=============================  ==================================

Every other target of the requirements holds for the grade unchanged.
Its sign-off run measured 78.0 mW and 0.90% of IR drop (run 26), and
the macro figures rest on the typical-only SRAM models.

14 Spare cells
==============

The layout carries spare cells, so that a later fix can be made by metal
masks alone. They are placed by the flow after global placement and the
scan stitch, on the outline, macro places, pin plan and power grid of
section 7.

14.1 Spare cell groups
----------------------

A metal-only fix can use only cells that are already on the die, so the
base carries them in groups of a fixed mix. A group holds the cells of
the following table, abutted in one row in this order. All are LVT,
apart from the clock gate, which is the design's own ICG (RVT). The
areas are the kit's LEF sizes at a row height of 0.27 um.

=====  ===================  =====  =========  ===========
Kind   Cell                 Count  Width, um  Area, um2
=====  ===================  =====  =========  ===========
inv1   INVx1_ASAP7_75t_L    2      0.162      0.0875
inv2   INVx2_ASAP7_75t_L    2      0.216      0.1166
nand2  NAND2x1_ASAP7_75t_L  2      0.324      0.1750
nor2   NOR2x1_ASAP7_75t_L   2      0.324      0.1750
aoi22  AOI22x1_ASAP7_75t_L  1      0.540      0.1458
oai22  OAI22x1_ASAP7_75t_L  1      0.540      0.1458
xor2   XOR2x1_ASAP7_75t_L   1      0.648      0.1750
buf    BUFx2_ASAP7_75t_L    1      0.270      0.0729
sdff   SDFHx1_ASAP7_75t_L   2      1.350      0.7290
icg    ICGx1_ASAP7_75t_R    1      0.972      0.2624
tielo  TIELOx1_ASAP7_75t_L  1      0.162      0.0437
tiehi  TIEHIx1_ASAP7_75t_L  1      0.162      0.0437
group                       17     8.046 um   2.172 um2
=====  ===================  =====  =========  ===========

A group thus offers 12 logic gates, two scan flip-flops and a clock
gate. The x1 sizes are used because the flow keeps the kit's xp sizes
out of every repair, so a fix would not find them in its library.

14.2 Count, pitch and share
---------------------------

A fix of up to 40 gates and 4 flip-flops needs four groups (48 gates
and 8 flip-flops). It must find them within two grid pitches of the
logic that it changes, where on a square grid of pitch p a circle of
radius 2p holds about 4 pi = 12.6 grid points. The rows cover 30,073 um2
of the 54,622 um2 core (55%), so about 7 of those points fall on rows,
and four groups are in reach even beside a macro or after an earlier
fix. Two pitches are then kept to about the span of a control cluster
of the assembler, 35 um, so that the wire that a fix adds to a path
stays short. The pitch is 64 rows, 17.28 um, which is also 320 sites,
so every grid column starts on the site grid.

A regular grid at that pitch over the rows gives 30,073 / 17.28^2 =
about 100 groups. The grid starts half a pitch inside the core's
lower-left corner and has 16 columns and 11 rows (176 points). A point
under a macro or its halo has no row and gets no group, and neither
does a point that finds no free place in the row within one row and
2 um of it (a tap cell, a row end or a halo edge).

Control fixes are most likely in the assembler, the input parser and
the configuration unit, so the grid is doubled over them. Every grid
square in which these three units hold more than half of the placed
standard-cell area after global placement gets one more group at its
centre. The flow reports the count of each kind in the placement log.
The following table gives the figures of the build of run 41, from its
placement log (``build/place/spare_cells.txt``).

=============================================  ============================
Figure (run 41)                                Value
=============================================  ============================
grid points under a macro or its halo          82
grid points with no free place                 8
groups on the grid                             86
grid squares over the three control units      29
of them under a macro or with no free place    5, 2
groups over the three control units            22
groups, cells                                  108, 1,836
spare area                                     234.62 um2 (108 x 2.172)
share of the cell area after global placement  1.15% of 20,344 um2
=============================================  ============================

The spare cells are kept out of the synthesized netlist and its cell
count, and are counted apart in every table of this specification.

14.3 Placement and connections
------------------------------

The groups are inserted after global placement and the scan stitch and
before the clock tree. Each stands in one row on the site grid, with the
row's orientation, placed FIXED and don't-touch, and never under a
macro or its halo. Every input of a group's cells, the flip-flops'
clock, data, scan data and scan enable and the clock gate's clock,
enable and test enable included, is tied to the group's tie-low cell
(net spare_gG_tie_low), and every output, the tie-high's included, is
left open. A spare flip-flop is therefore outside the clock tree and the
scan chains, and repair, the tree builder, the scan stitch and filler
insertion leave every spare alone. The cells are named by group, kind
and number (spare_g12_nand2_1). The integration notes give the spare
map.

14.4 Metal-only fixes
---------------------

A metal-only fix may change the signal routing layers and their vias
from V1 to M7. Every base layer up to M1 stays as it is, and so do the
power layers M8 and M9 and the vias between them. A fix uses the spares
as follows:

- A new gate takes a spare of the nearest group: its inputs are cut
  from the tie net at V1 and wired to the logic, and its output drives
  the changed net.
- A new register takes a spare scan flip-flop. Its clock comes from a
  leaf net of its domain's clock tree that is free-running or whose
  gate opens in every cycle in which the register loads. Its reset is
  folded into the D logic (no scan flip-flop of the kit has an
  asynchronous reset). It is stitched into the nearest chain between
  two flip-flops of its own clock domain, so a clk_core register never
  joins the clk_host flip-flops ahead of chain 15's lockup latch.
  SDFHx1 has only QN, so the chain's inversion count changes and the
  scan patterns must follow.
- A new clock gate takes the spare ICG. Its clock comes from a leaf net
  of the domain, its test enable from scan_en or test_mode as for the
  other gates, and its output clocks the new or moved registers.

An x1 spare reaches the 75 ps transition limit of a data net at about
26 to 32 um of wire at the slow corner, and no existing driver may be
resized. A net driven by an x1 spare, or a long tap on an existing net,
is therefore held to about 25 um. A longer net is driven by a group's
BUFx2 or INVx2, which reaches about 67 um. A fix is then timed, checked
and signed off as a new release.

14.5 Power and build figures
----------------------------

The spare cells switch nothing, because every input is tied, so they
add only their leakage to the power of the workload run. The following
table gives the figures of the build of run 41, in a clean clone of
commit e6053fb. Setup, hold, power, IR drop and the synthesized cells
come from its sign-off run, the clock figures and the SLVT share from
the own checks of that build, and the spare cells from its placement
log. The macro figures rest on the typical-only SRAM models.

===============================  ==========================================
Figure (run 41)                  Value
===============================  ==========================================
setup, func SS (aged)            +50.9 ps
hold, FF                         +9.9 ps
clk_core insertion / skew, SS    331.5 / 31.6 ps
clk_host insertion / skew, SS    208.9 / 15.0 ps
SLVT share                       4.6% of 149,519 instances in the final
                                 layout (3.4% of 137,066 after placement)
power, workload                  73.63 mW
clock power, workload            7.12 mW
IR drop                          0.82% (VDD), 0.60% (VSS)
synthesized cells                87,788
spare cells                      1,836 (234.62 um2)
===============================  ==========================================

15 Decode cause
===============

The decode cause of byte 5 of a DECODE status beat (cdec_slice interface
datasheet, section 5.4) is part of the RTL. The assembler's register
decode_cause is synthesized, placed and stitched into the scan chains
like any other register (sections 4.3 and 10), and the layout uses none
of its spare cells for it. Release 2.1, which added the cause to
release 2.0's layout as a metal-only fix on that layout's spare cells,
is built at commit 81b8911, where the specification (section 15) gives
the fix, its spares, its scan chains and its estimate.
