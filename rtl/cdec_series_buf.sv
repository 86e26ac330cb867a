// ----------------------------------------------------------------------
// cdec_series_buf.sv: paged series buffer of one rANS lane
// ----------------------------------------------------------------------

module cdec_series_buf #(
  parameter bit FILL_LAST_PAGE = 1'b0
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           test_enable,

  // Block control from the lane
  input  logic           blk_start,
  input  logic [11:0]    blk_size,
  output logic           blk_ready,
  input  logic           blk_abort,

  // Quarter-tagged words from the lane
  input  logic           sb_wr_valid,
  input  logic [1:0]     sb_wr_quarter,
  input  logic [63:0]    sb_wr_data,
  input  logic [3:0]     sb_wr_count,
  output logic           sb_wr_ready,

  // Byte window to the assembler
  output logic [63:0]    win_data,
  output logic [3:0]     win_count,
  output logic           win_end,
  output logic           win_error,
  output logic [11:0]    win_avail,
  input  logic [3:0]     win_take,
  input  logic           blk_release
);

  // ====================================================================
  // Declarations
  // ====================================================================

  // block slots
  logic          write_slot;
  logic          read_slot;
  logic          open_slot;
  logic [1:0]    live;
  logic [1:0]    writing;
  logic [1:0]    released;
  logic [1:0]    prereleased;
  logic [1:0]    aborted;
  logic [11:0]   size [2];
  logic [6:0]    written [2][4];
  logic [3:0]    last_count [2][4];
  logic          open_fire;
  logic          write_complete;
  logic [1:0]    slot_free;
  logic          release_live;

  // quarter sizes
  logic [10:0]   write_bytes [4];
  logic [7:0]    write_words [4];
  logic [3:0]    write_last [4];
  logic [3:0]    quarter_done;
  logic [10:0]   read_bytes;
  logic [7:0]    read_words;

  // pages
  logic [15:0]   free_pages;
  logic [15:0]   owner;
  logic [3:0]    page_list [2][17];
  logic [3:0]    new_page;
  logic [15:0]   release_pages;
  logic [15:0]   fetch_free;
  logic [15:0]   alloc_take;

  // write port
  logic          write_fire;
  logic          write_drop;
  logic          write_port;
  logic          alloc;
  logic [6:0]    write_word;
  logic [4:0]    write_entry;
  logic [3:0]    write_page;
  logic [6:0]    write_counts [4];
  logic [3:0]    current_page [4];

  // reader
  logic [2:0]    read_quarter;
  logic [6:0]    read_word;
  logic          presented;
  logic          word_ready;
  logic          quarter_empty;
  logic          fetch_end;
  logic          issue;
  logic          last_word;
  logic [4:0]    read_entry;
  logic [3:0]    read_page;
  logic [3:0]    issue_bytes;
  logic          full_last;
  logic          inflight;
  logic [3:0]    inflight_bytes;

  // macro
  logic          ram_ce;
  logic [7:0]    ram_addr;
  logic [63:0]   ram_rdata;

  // word queue
  logic [63:0]   queue_data [4];
  logic [3:0]    queue_bytes [4];
  logic [1:0]    queue_read;
  logic [1:0]    queue_write;
  logic [2:0]    queue_count;
  logic [2:0]    queue_offset;
  logic [63:0]   front_data [2];
  logic [3:0]    front_bytes [2];
  logic [3:0]    first_rest;
  logic [4:0]    both_rest;
  logic          pop0;
  logic          pop1;
  logic [1:0]    pops;
  logic [2:0]    offset_next;
  logic [4:0]    shown;
  logic [5:0]    held;
  logic [127:0]  window_pair;
  logic          window_fresh;

  // readable bytes
  logic [10:0]   quarter_bytes [4];
  logic [10:0]   stored_bytes [4];
  logic [3:0]    read_done;
  logic [11:0]   readable;
  logic          contiguous;
  logic [11:0]   consumed;
  logic [11:0]   consumed_next;

  // clock gates
  logic          list_clk;
  logic          queue_clk;

  // ====================================================================
  // Block slots
  // ====================================================================

  // A slot is free once it is both released and completely written. A
  // release that comes before its block opens is kept for that block.
  assign open_slot = !write_slot;
  assign blk_ready = !live[open_slot] & !writing[write_slot];
  assign open_fire = blk_start & blk_ready;

  for (genvar q = 0; q < 4; q++) begin : g_write_size
    if (q < 3) begin : g_quarter
      assign write_bytes[q] = {1'b0, size[write_slot][11:2]};
    end else begin : g_last
      assign write_bytes[q] = {1'b0, size[write_slot][11:2]} + {9'd0, size[write_slot][1:0]};
    end
    assign write_words[q] = 8'((write_bytes[q] + 11'd7) >> 3);
    assign write_last[q]  = (write_bytes[q][2:0] == 3'd0) ? 4'd8 : {1'b0, write_bytes[q][2:0]};

    // A short last word is a flush before an abort, not the quarter's end.
    assign quarter_done[q] = ({1'b0, written[write_slot][q]} == write_words[q])
                           & ((write_words[q] == '0) | (last_count[write_slot][q] == write_last[q]));
  end

  assign write_complete = writing[write_slot] & (quarter_done == 4'hf);

  assign release_live = blk_release & live[read_slot] & !released[read_slot];

  for (genvar s = 0; s < 2; s++) begin : g_slot
    assign slot_free[s] = live[s] & released[s] & !writing[s];

    always_ff @(posedge clk) begin
      if (rst) begin
        live[s]        <= 1'b0;
        writing[s]     <= 1'b0;
        released[s]    <= 1'b0;
        prereleased[s] <= 1'b0;
        aborted[s]     <= 1'b0;
        size[s]        <= '0;
      end else if (open_fire && open_slot == 1'(s)) begin
        live[s]        <= 1'b1;
        writing[s]     <= 1'b1;
        released[s]    <= prereleased[s];
        prereleased[s] <= 1'b0;
        aborted[s]     <= 1'b0;
        size[s]        <= blk_size;
      end else begin
        if (slot_free[s]) begin
          live[s]     <= 1'b0;
          released[s] <= 1'b0;
        end else if (release_live && read_slot == 1'(s)) begin
          released[s] <= 1'b1;
        end
        if (blk_release && !release_live && read_slot == 1'(s)) begin
          prereleased[s] <= 1'b1;
        end
        if (write_slot == 1'(s) && (write_complete || blk_abort && writing[s])) begin
          writing[s] <= 1'b0;
          aborted[s] <= !write_complete;
        end
      end
    end

    for (genvar q = 0; q < 4; q++) begin : g_count
      always_ff @(posedge clk) begin
        if (rst) begin
          written[s][q]    <= '0;
          last_count[s][q] <= '0;
        end else if (open_fire && open_slot == 1'(s)) begin
          written[s][q]    <= '0;
          last_count[s][q] <= '0;
        end else if (write_fire && write_slot == 1'(s) && sb_wr_quarter == 2'(q)) begin
          written[s][q]    <= written[s][q] + 7'd1;
          last_count[s][q] <= sb_wr_count;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 1'b1;
      read_slot  <= 1'b0;
    end else begin
      if (open_fire) begin
        write_slot <= open_slot;
      end
      if (blk_release) begin
        read_slot <= !read_slot;
      end
    end
  end

  // ====================================================================
  // Write port
  // ====================================================================

  // Words of a released block are accepted and dropped. Where the block
  // is written whole before its first read (one lane for both series),
  // only a word that opens a page waits for a free one, so that a block
  // can fill all 16 pages.
  if (FILL_LAST_PAGE) begin : g_fill_pool
    assign sb_wr_ready = writing[write_slot]
                       & (released[write_slot] | (free_pages != '0) | (write_word[3:0] != 4'd0));
  end else begin : g_keep_page
    assign sb_wr_ready = writing[write_slot] & (released[write_slot] | (free_pages != '0));
  end

  assign write_fire  = sb_wr_valid & sb_wr_ready;
  assign write_drop  = released[write_slot] | release_live & (read_slot == write_slot);
  assign write_port  = write_fire & !write_drop;

  // The write slot's counts and current pages are ready before the word
  // arrives, so only the quarter select lies on the address path.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      write_counts[q] = written[write_slot][q];
    end
  end

  assign write_word  = write_counts[sb_wr_quarter];
  assign alloc       = write_port & (write_word[3:0] == 4'd0);

  // the fifth page of a quarter exists only for quarter 3
  assign write_entry = ((sb_wr_quarter == 2'd3) && write_word[6]) ? 5'd16
                     : {1'b0, sb_wr_quarter, write_word[5:4]};

  always_comb begin
    new_page = '0;
    for (int p = 15; p >= 0; p--) begin
      if (free_pages[p]) begin
        new_page = 4'(p);
      end
    end
  end

  assign write_page = alloc ? new_page : current_page[sb_wr_quarter];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int q = 0; q < 4; q++) begin
        current_page[q] <= '0;
      end
    end else if (alloc) begin
      current_page[sb_wr_quarter] <= new_page;
    end
  end

  cdec_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (alloc | rst),
    .test_enable (test_enable),
    .gated_clk   (list_clk)
  );

  always_ff @(posedge list_clk) begin
    if (rst) begin
      for (int s = 0; s < 2; s++) begin
        for (int e = 0; e < 17; e++) begin
          page_list[s][e] <= '0;
        end
      end
    end else begin
      page_list[write_slot][write_entry] <= new_page;
    end
  end

  // ====================================================================
  // Page pool
  // ====================================================================

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      release_pages[p] = release_live & !free_pages[p] & (owner[p] == read_slot);
      fetch_free[p]    = issue & (last_word | (read_word[3:0] == 4'd15)) & (read_page == 4'(p));
      alloc_take[p]    = alloc & (new_page == 4'(p));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_pages <= '1;
      owner      <= '0;
    end else begin
      free_pages <= (free_pages | release_pages | fetch_free) & ~alloc_take;
      for (int p = 0; p < 16; p++) begin
        if (alloc_take[p]) begin
          owner[p] <= write_slot;
        end
      end
    end
  end

  // ====================================================================
  // Reader
  // ====================================================================

  assign presented = live[read_slot] & !released[read_slot];

  assign read_bytes = (read_quarter == 3'd3)
                    ? {1'b0, size[read_slot][11:2]} + {9'd0, size[read_slot][1:0]}
                    : {1'b0, size[read_slot][11:2]};
  assign read_words = 8'((read_bytes + 11'd7) >> 3);

  assign word_ready    = !read_quarter[2] & (read_word < written[read_slot][read_quarter[1:0]]);
  assign quarter_empty = !read_quarter[2] & (read_words == '0);
  assign last_word     = ({1'b0, read_word} == read_words - 8'd1);

  // An aborted block ends after the last word of its first short quarter.
  assign fetch_end = read_quarter[2]
                   | aborted[read_slot] & !writing[read_slot] & !quarter_empty
                   & (read_word == written[read_slot][read_quarter[1:0]]);

  assign issue = presented & word_ready & !write_port
               & (queue_count + {2'd0, inflight} <= 3'd3);

  assign read_entry = ((read_quarter[1:0] == 2'd3) && read_word[6]) ? 5'd16
                    : {1'b0, read_quarter[1:0], read_word[5:4]};
  assign read_page  = page_list[read_slot][read_entry];

  // Only the last word written to a quarter can hold fewer than 8 bytes:
  // the quarter's end, or the rest flushed before an abort. A quarter is
  // left only when its last word is as long as the block size says.
  assign issue_bytes = (read_word == written[read_slot][read_quarter[1:0]] - 7'd1)
                     ? last_count[read_slot][read_quarter[1:0]] : 4'd8;
  assign full_last   = (read_bytes[2:0] == 3'd0) ? (issue_bytes == 4'd8)
                                                 : (issue_bytes == {1'b0, read_bytes[2:0]});

  always_ff @(posedge clk) begin
    if (rst) begin
      read_quarter <= '0;
      read_word    <= '0;
    end else if (blk_release) begin
      read_quarter <= '0;
      read_word    <= '0;
    end else if (issue) begin
      if (last_word && full_last) begin
        read_quarter <= read_quarter + 3'd1;
        read_word    <= '0;
      end else begin
        read_word <= read_word + 7'd1;
      end
    end else if (presented && quarter_empty) begin
      read_quarter <= read_quarter + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inflight       <= 1'b0;
      inflight_bytes <= '0;
    end else begin
      inflight       <= issue & !blk_release;
      inflight_bytes <= issue_bytes;
    end
  end

  // ====================================================================
  // Macro
  // ====================================================================

  assign ram_ce   = write_port | issue;
  assign ram_addr = write_port ? {write_page, write_word[3:0]} : {read_page, read_word[3:0]};

  cdec_sram_256x64 u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (write_port),
    .addr  (ram_addr),
    .wdata (sb_wr_data),
    .rdata (ram_rdata)
  );

  // ====================================================================
  // Word queue and window
  // ====================================================================

  // A word shorter than 8 bytes ends its quarter. The window stops at it
  // and shows the next quarter once it has been taken.
  assign front_data[0]  = queue_data[queue_read];
  assign front_data[1]  = queue_data[queue_read + 2'd1];
  assign front_bytes[0] = queue_bytes[queue_read];
  assign front_bytes[1] = queue_bytes[queue_read + 2'd1];

  assign window_pair = {front_data[1], front_data[0]};
  assign win_data    = 64'(window_pair >> {queue_offset, 3'd0});

  always_comb begin
    if (queue_count == 3'd0) begin
      shown = '0;
    end else if (front_bytes[0] == 4'd8 && queue_count != 3'd1) begin
      shown = 5'd8 - {2'd0, queue_offset} + {1'b0, front_bytes[1]};
    end else begin
      shown = {1'b0, front_bytes[0]} - {2'd0, queue_offset};
    end
  end

  always_comb begin
    held = '0;
    for (int i = 0; i < 4; i++) begin
      if (3'(i) < queue_count) begin
        held = held + {2'd0, queue_bytes[queue_read + 2'(i)]};
      end
    end
    held = held - {3'd0, queue_offset};
  end

  // The cycle after a release shows an empty window with neither end nor
  // error, because win_avail is only set for the next block a cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      window_fresh <= 1'b0;
    end else begin
      window_fresh <= blk_release;
    end
  end

  assign win_count = (shown > 5'd8) ? 4'd8 : shown[3:0];
  assign win_end   = presented & !window_fresh & fetch_end & !inflight & (held == {2'd0, win_count});
  assign win_error = presented & !window_fresh & aborted[read_slot];

  // Bytes that can be read from the front without waiting for the lane:
  // every byte written in output order from the block start up to the
  // first missing one, less those already taken. The figure is a register
  // and lags new words by a cycle, so it never runs ahead of the window.
  // Once win_error is set it is final.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      if (q < 3) begin
        quarter_bytes[q] = {1'b0, size[read_slot][11:2]};
      end else begin
        quarter_bytes[q] = {1'b0, size[read_slot][11:2]} + {9'd0, size[read_slot][1:0]};
      end
      if (written[read_slot][q] == '0) begin
        stored_bytes[q] = '0;
      end else begin
        stored_bytes[q] = {1'b0, written[read_slot][q] - 7'd1, 3'd0} + {7'd0, last_count[read_slot][q]};
      end
      read_done[q] = (stored_bytes[q] == quarter_bytes[q]);
    end
  end

  always_comb begin
    readable   = '0;
    contiguous = 1'b1;
    for (int q = 0; q < 4; q++) begin
      if (contiguous) begin
        readable   = readable + {1'b0, stored_bytes[q]};
        contiguous = read_done[q];
      end
    end
  end

  assign consumed_next = consumed + {8'd0, win_take};

  always_ff @(posedge clk) begin
    if (rst) begin
      consumed  <= '0;
      win_avail <= '0;
    end else if (blk_release) begin
      consumed  <= '0;
      win_avail <= '0;
    end else begin
      consumed  <= consumed_next;
      win_avail <= presented ? readable - consumed_next : 12'd0;
    end
  end

  // A take moves the read pointer and offset only. The bytes left in the
  // first one or two words come from registers, so the take meets them in
  // a single compare.
  assign first_rest  = front_bytes[0] - {1'b0, queue_offset};
  assign both_rest   = {1'b0, first_rest} + {1'b0, front_bytes[1]};
  assign pop0        = (queue_count != 3'd0) & (win_take >= first_rest);
  assign pop1        = pop0 & (queue_count >= 3'd2) & ({1'b0, win_take} >= both_rest);
  assign pops        = {1'b0, pop0} + {1'b0, pop1};
  assign offset_next = pop1 ? 3'(win_take - both_rest[3:0])
                     : pop0 ? 3'(win_take - first_rest)
                     : queue_offset + win_take[2:0];
  assign queue_write = queue_read + queue_count[1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_read   <= '0;
      queue_count  <= '0;
      queue_offset <= '0;
    end else if (blk_release) begin
      queue_count  <= '0;
      queue_offset <= '0;
    end else begin
      queue_read   <= queue_read + pops;
      queue_count  <= queue_count - {1'b0, pops} + {2'd0, inflight};
      queue_offset <= offset_next;
    end
  end

  cdec_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (inflight | rst),
    .test_enable (test_enable),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (rst) begin
      for (int i = 0; i < 4; i++) begin
        queue_data[i]  <= '0;
        queue_bytes[i] <= '0;
      end
    end else begin
      queue_data[queue_write]  <= ram_rdata;
      queue_bytes[queue_write] <= inflight_bytes;
    end
  end

endmodule
