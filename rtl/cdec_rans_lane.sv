// ----------------------------------------------------------------------
// cdec_rans_lane.sv: rANS order-1 lane, four interleaved states
// ----------------------------------------------------------------------

module cdec_rans_lane (
  input  logic           clk,
  input  logic           rst,
  input  logic           test_enable,

  // Table packet beats
  input  logic           tbl_valid,
  input  logic [255:0]   tbl_data,
  input  logic           tbl_last,
  input  logic           tbl_full,
  output logic           tbl_ready,

  // Block control
  input  logic           lane_start,
  input  logic [11:0]    lane_size,
  input  logic           lane_skip,
  output logic           lane_done,
  output logic           lane_hdr,
  output logic           lane_sym_bad,
  output logic           lane_error,

  // Compressed byte window
  input  logic [63:0]    win_data,
  input  logic [3:0]     win_count,
  input  logic           win_end,
  output logic [3:0]     win_take,

  // Series buffer block control
  output logic           sb_blk_start,
  output logic [11:0]    sb_blk_size,
  input  logic           sb_blk_ready,
  output logic           sb_blk_abort,

  // Series buffer words
  output logic           sb_wr_valid,
  output logic [1:0]     sb_wr_quarter,
  output logic [63:0]    sb_wr_data,
  output logic [3:0]     sb_wr_count,
  input  logic           sb_wr_ready
);

  localparam logic [2:0] TBL_HEADER = 3'd0;
  localparam logic [2:0] TBL_SYM0   = 3'd1;
  localparam logic [2:0] TBL_SYM1   = 3'd2;
  localparam logic [2:0] TBL_ORDER0 = 3'd3;
  localparam logic [2:0] TBL_ORDER1 = 3'd4;
  localparam logic [2:0] TBL_ROWS   = 3'd5;
  localparam logic [2:0] TBL_DONE   = 3'd6;

  localparam logic [1:0] DEC_IDLE  = 2'd0;
  localparam logic [1:0] DEC_RUN   = 2'd1;
  localparam logic [1:0] DEC_DRAIN = 2'd2;
  localparam logic [1:0] DEC_END   = 2'd3;

  // ====================================================================
  // Declarations
  // ====================================================================

  // table packet
  logic [2:0]    tbl_state;
  logic [1:0]    row_beat;
  logic [6:0]    row_index;
  logic          tbl_fire;
  logic          header_fire;
  logic          sym0_fire;
  logic          sym1_fire;
  logic          order0_fire;
  logic          order1_fire;
  logic          stage0_fire;
  logic          stage1_fire;
  logic          row_write;
  logic [255:0]  stage0;
  logic [255:0]  stage1;
  logic [255:0]  symbol_low;
  logic [255:0]  symbol_high;
  logic [511:0]  symbol_map;
  logic [191:0]  order_low;
  logic [191:0]  order_high;
  logic [383:0]  order;
  logic [5:0]    write_row;
  logic [63:0]   row_valid;
  logic          symbols_bad;
  logic [6:0]    row_limit;

  // block control
  logic [1:0]    dec_state;
  logic          start_seen;
  logic [11:0]   block_size;
  logic          block_skip;
  logic          block_open;
  logic          error;
  logic          error_set;
  logic          decode_finished;
  logic          lane_finish;
  logic [10:0]   remaining [4];
  logic [1:0]    turn;

  // renormalization order
  logic [1:0]    renorm_queue [4];
  logic [1:0]    renorm_write;
  logic [1:0]    renorm_read;
  logic [2:0]    renorm_count;
  logic          renorm_push;
  logic          renorm_pop;

  // initial states
  logic [2:0]    inject_next;
  logic [2:0]    phase;
  logic          inject;
  logic          inject_phase_ok;
  logic          init_done;
  logic          take_init;
  logic [31:0]   inject_x;

  // window
  logic [2:0]    window_offset;
  logic [3:0]    window_avail;
  logic [3:0]    take_next;

  // table macros
  logic          table_read;
  logic          table_read_next;
  logic          f1_read;
  logic          table_ce;
  logic [5:0]    table_addr;
  logic [255:0]  table_rdata [3];
  logic [767:0]  row;
  logic [767:0]  row_next;
  logic [63:1]   row_mask;
  logic [63:1]   row_mask_next;
  logic [63:1]   row_ge;
  logic [63:1]   row_ge_next;

  // stage C
  logic          b_valid;
  logic [1:0]    b_id;
  logic [31:0]   b_x;
  logic [5:0]    b_ctx;
  logic          b_pend;
  logic          b_rowok;
  logic [64:0]   ge;
  logic [63:0]   onehot;
  logic [5:0]    symbol_index;
  logic [7:0]    symbol_byte;
  logic [11:0]   cum_lo;
  logic [11:0]   cum_hi_low;
  logic          cum_hi_top;
  logic          commit;
  logic          row_missing;
  logic          b_final;
  logic [7:0]    b_sym;

  // stage D
  logic          c_valid;
  logic [1:0]    c_id;
  logic          c_commit;
  logic          c_pend;
  logic [11:0]   c_cum_lo;
  logic [12:0]   c_cum_hi;
  logic [31:0]   c_x;
  logic [5:0]    c_ctx;
  logic [5:0]    c_index;
  logic [7:0]    c_sym;

  // stage E1
  logic          d_valid;
  logic [1:0]    d_id;
  logic          d_pend;
  logic [13:0]   d_freq;
  logic [11:0]   d_bias;
  logic [19:0]   d_xhi;
  logic [5:0]    d_ctx;
  logic [7:0]    d_sym;
  logic [31:0]   partial [15];
  logic [31:0]   level1 [10];
  logic [31:0]   level2 [7];
  logic [31:0]   level3 [5];
  logic [31:0]   level4 [4];
  logic [31:0]   level5 [3];
  logic [31:0]   tree_sum;
  logic [31:0]   tree_carry;

  // stage E2
  logic          e1_valid;
  logic [1:0]    e1_id;
  logic          e1_pend;
  logic [5:0]    e1_ctx;
  logic [7:0]    e1_sym;
  logic [31:0]   e1_sum;
  logic [31:0]   e1_carry;

  // stage F1
  logic          e2_valid;
  logic [1:0]    e2_id;
  logic [31:0]   e2_x;
  logic [5:0]    e2_ctx;
  logic          e2_pend;
  logic [7:0]    e2_sym;
  logic [1:0]    need;
  logic          attempt;
  logic          got;
  logic          too_small;
  logic          exhausted;
  logic [7:0]    byte0;
  logic [7:0]    byte1;
  logic [1:0]    shift;

  // stage F2
  logic          f1_valid;
  logic [1:0]    f1_id;
  logic [31:0]   f1_x;
  logic [5:0]    f1_ctx;
  logic          f1_pend;
  logic          f1_rowok;
  logic          f1_final;
  logic          f1_done;
  logic [7:0]    f1_sym;
  logic [11:0]   f1_slot [4];
  logic [31:0]   renormed;

  // output words
  logic [63:0]   pack [4];
  logic [2:0]    pack_count [4];
  logic [3:0]    pack_full;
  logic [3:0]    pack_waiting;
  logic [3:0]    pack_write;
  logic [3:0]    pack_move;
  logic          out_free;
  logic          move;
  logic [1:0]    move_quarter;
  logic          out_valid;
  logic [1:0]    out_quarter;
  logic [63:0]   out_data;
  logic [3:0]    out_count;

  // clock gates
  logic          stage0_clk;
  logic          stage1_clk;
  logic          sym0_clk;
  logic          sym1_clk;
  logic          order0_clk;
  logic          order1_clk;
  logic          row_clk;
  logic          out_clk;
  logic [3:0]    pack_clk;

  // ====================================================================
  // Table packet
  // ====================================================================

  // Beat 3 of a row is written straight into the macros, so it is only
  // accepted in a cycle where stage F1 does not read them. A row whose
  // third beat is short, cut by the packet end, is not written.
  always_comb begin
    case (tbl_state)
      TBL_ROWS: tbl_ready = (row_beat != 2'd2) | !table_read;
      TBL_DONE: tbl_ready = 1'b0;
      default:  tbl_ready = 1'b1;
    endcase
  end

  assign tbl_fire    = tbl_valid & tbl_ready;
  assign header_fire = tbl_fire & (tbl_state == TBL_HEADER);
  assign sym0_fire   = tbl_fire & (tbl_state == TBL_SYM0);
  assign sym1_fire   = tbl_fire & (tbl_state == TBL_SYM1);
  assign order0_fire = tbl_fire & (tbl_state == TBL_ORDER0);
  assign order1_fire = tbl_fire & (tbl_state == TBL_ORDER1);
  assign stage0_fire = tbl_fire & (tbl_state == TBL_ROWS) & (row_beat == 2'd0);
  assign stage1_fire = tbl_fire & (tbl_state == TBL_ROWS) & (row_beat == 2'd1);
  assign row_write   = tbl_fire & (tbl_state == TBL_ROWS) & (row_beat == 2'd2) & (row_index < row_limit)
                     & tbl_full;
  assign write_row   = order[6 * row_index[5:0] +: 6];

  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_state <= TBL_HEADER;
    end else if (lane_finish) begin
      tbl_state <= TBL_HEADER;
    end else if (tbl_fire && tbl_last) begin
      tbl_state <= TBL_DONE;
    end else if (tbl_fire && tbl_state != TBL_ROWS) begin
      tbl_state <= tbl_state + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_beat  <= '0;
      row_index <= '0;
    end else if (header_fire) begin
      row_beat  <= '0;
      row_index <= '0;
    end else if (tbl_fire && tbl_state == TBL_ROWS) begin
      if (row_beat == 2'd2) begin
        row_beat  <= '0;
        row_index <= row_index + {6'd0, !row_index[6]};
      end else begin
        row_beat <= row_beat + 2'd1;
      end
    end
  end

  // header: S above 64 skips the block, and only the first R rows count
  always_ff @(posedge clk) begin
    if (rst) begin
      symbols_bad  <= 1'b0;
      row_limit    <= '0;
      lane_hdr     <= 1'b0;
      lane_sym_bad <= 1'b0;
    end else begin
      lane_hdr     <= header_fire;
      lane_sym_bad <= header_fire & (tbl_data[23:16] > 8'd64);
      if (header_fire) begin
        symbols_bad <= tbl_data[23:16] > 8'd64;
        row_limit   <= (tbl_data[31:24] > 8'd64) ? 7'd64 : tbl_data[30:24];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= '0;
    end else if (header_fire) begin
      row_valid <= '0;
    end else if (row_write) begin
      row_valid[write_row] <= 1'b1;
    end
  end

  // symbol map, order list and row staging
  cdec_clock_gate u_sym0_gate (
    .clk         (clk),
    .enable      (sym0_fire | rst),
    .test_enable (test_enable),
    .gated_clk   (sym0_clk)
  );

  cdec_clock_gate u_sym1_gate (
    .clk         (clk),
    .enable      (sym1_fire | rst),
    .test_enable (test_enable),
    .gated_clk   (sym1_clk)
  );

  cdec_clock_gate u_order0_gate (
    .clk         (clk),
    .enable      (order0_fire | rst),
    .test_enable (test_enable),
    .gated_clk   (order0_clk)
  );

  cdec_clock_gate u_order1_gate (
    .clk         (clk),
    .enable      (order1_fire | rst),
    .test_enable (test_enable),
    .gated_clk   (order1_clk)
  );

  cdec_clock_gate u_stage0_gate (
    .clk         (clk),
    .enable      (stage0_fire | rst),
    .test_enable (test_enable),
    .gated_clk   (stage0_clk)
  );

  cdec_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (stage1_fire | rst),
    .test_enable (test_enable),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge sym0_clk) begin
    if (rst) begin
      symbol_low <= '0;
    end else begin
      symbol_low <= tbl_data;
    end
  end

  always_ff @(posedge sym1_clk) begin
    if (rst) begin
      symbol_high <= '0;
    end else begin
      symbol_high <= tbl_data;
    end
  end

  assign symbol_map = {symbol_high, symbol_low};

  // context indices keep their low six bits
  always_ff @(posedge order0_clk) begin
    if (rst) begin
      order_low <= '0;
    end else begin
      for (int k = 0; k < 32; k++) begin
        order_low[6 * k +: 6] <= tbl_data[8 * k +: 6];
      end
    end
  end

  always_ff @(posedge order1_clk) begin
    if (rst) begin
      order_high <= '0;
    end else begin
      for (int k = 0; k < 32; k++) begin
        order_high[6 * k +: 6] <= tbl_data[8 * k +: 6];
      end
    end
  end

  assign order = {order_high, order_low};

  always_ff @(posedge stage0_clk) begin
    if (rst) begin
      stage0 <= '0;
    end else begin
      stage0 <= tbl_data;
    end
  end

  always_ff @(posedge stage1_clk) begin
    if (rst) begin
      stage1 <= '0;
    end else begin
      stage1 <= tbl_data;
    end
  end

  // ====================================================================
  // Table macros
  // ====================================================================

  assign table_ce   = table_read | row_write;
  assign table_addr = row_write ? write_row : e2_ctx;

  cdec_sram_64x256 u_table0 (
    .clk   (clk),
    .ce    (table_ce),
    .we    (row_write),
    .addr  (table_addr),
    .wdata (stage0),
    .rdata (table_rdata[0])
  );

  cdec_sram_64x256 u_table1 (
    .clk   (clk),
    .ce    (table_ce),
    .we    (row_write),
    .addr  (table_addr),
    .wdata (stage1),
    .rdata (table_rdata[1])
  );

  cdec_sram_64x256 u_table2 (
    .clk   (clk),
    .ce    (table_ce),
    .we    (row_write),
    .addr  (table_addr),
    .wdata (tbl_data),
    .rdata (table_rdata[2])
  );

  // ====================================================================
  // Block control
  // ====================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      start_seen <= 1'b0;
      block_size <= '0;
      block_skip <= 1'b0;
    end else if (lane_finish) begin
      start_seen <= 1'b0;
    end else if (lane_start && dec_state == DEC_IDLE && !start_seen) begin
      start_seen <= 1'b1;
      block_size <= lane_size;
      block_skip <= lane_skip;
    end
  end

  assign decode_finished = (remaining[0] == '0) & (remaining[1] == '0)
                         & (remaining[2] == '0) & (remaining[3] == '0)
                         & (renorm_count == '0) & init_done & !f1_done
                         & (pack_full == '0) & !out_valid & block_open;

  assign lane_finish = (dec_state == DEC_END) & (tbl_state == TBL_DONE);

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_state <= DEC_IDLE;
    end else begin
      case (dec_state)
        DEC_IDLE: begin
          if (start_seen && tbl_state != TBL_HEADER) begin
            dec_state <= (block_skip | symbols_bad) ? DEC_END : DEC_RUN;
          end
        end
        DEC_RUN: begin
          if (error) begin
            dec_state <= DEC_DRAIN;
          end else if (decode_finished) begin
            dec_state <= DEC_END;
          end
        end
        DEC_DRAIN: begin
          if (!out_valid && pack_waiting == '0 && block_open) begin
            dec_state <= DEC_END;
          end
        end
        default: begin
          if (lane_finish) begin
            dec_state <= DEC_IDLE;
          end
        end
      endcase
    end
  end

  // block open and abort towards the series buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      sb_blk_start <= 1'b0;
      block_open   <= 1'b0;
      sb_blk_abort <= 1'b0;
    end else begin
      sb_blk_start <= (dec_state == DEC_IDLE) & start_seen & (tbl_state != TBL_HEADER)
                    & !block_skip & !symbols_bad
                    | sb_blk_start & !sb_blk_ready;
      sb_blk_abort <= (dec_state == DEC_DRAIN) & !out_valid & (pack_waiting == '0) & block_open;
      if (lane_finish) begin
        block_open <= 1'b0;
      end else if (sb_blk_start && sb_blk_ready) begin
        block_open <= 1'b1;
      end
    end
  end

  assign sb_blk_size = block_size;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_done  <= 1'b0;
      lane_error <= 1'b0;
    end else begin
      lane_done  <= lane_finish;
      lane_error <= lane_finish & error;
    end
  end

  // A stream that runs out, or a context whose row never came, stops
  // every state at once. The symbols of the steps before it stand.
  assign error_set = exhausted | row_missing;

  always_ff @(posedge clk) begin
    if (rst) begin
      error <= 1'b0;
    end else if (lane_finish) begin
      error <= 1'b0;
    end else if (error_set) begin
      error <= 1'b1;
    end
  end

  // ====================================================================
  // Step order
  // ====================================================================

  // Quarters 0 to 2 hold Q steps, quarter 3 holds N - 3Q.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int j = 0; j < 4; j++) begin
        remaining[j] <= '0;
      end
      turn <= '0;
    end else if (dec_state == DEC_IDLE) begin
      remaining[0] <= {1'b0, block_size[11:2]};
      remaining[1] <= {1'b0, block_size[11:2]};
      remaining[2] <= {1'b0, block_size[11:2]};
      remaining[3] <= {1'b0, block_size[11:2]} + {9'd0, block_size[1:0]};
      turn         <= (block_size[11:2] == '0) ? 2'd3 : 2'd0;
    end else if (commit) begin
      for (int j = 0; j < 4; j++) begin
        if (b_id == 2'(j)) begin
          remaining[j] <= remaining[j] - 11'd1;
        end
      end
      if (b_id != 2'd3) begin
        turn <= b_id + 2'd1;
      end else begin
        turn <= (remaining[0] != '0) ? 2'd0 : 2'd3;
      end
    end
  end

  // Renormalizations read the shared stream in the order of the steps,
  // so a state whose bytes are late holds back the states behind it.
  assign renorm_push = commit;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int j = 0; j < 4; j++) begin
        renorm_queue[j] <= '0;
      end
      renorm_write <= '0;
      renorm_read  <= '0;
      renorm_count <= '0;
    end else if (lane_done) begin
      renorm_write <= '0;
      renorm_read  <= '0;
      renorm_count <= '0;
    end else begin
      if (renorm_push) begin
        renorm_queue[renorm_write] <= b_id;
        renorm_write               <= renorm_write + 2'd1;
      end
      if (renorm_pop) begin
        renorm_read <= renorm_read + 2'd1;
      end
      renorm_count <= renorm_count + {2'd0, renorm_push} - {2'd0, renorm_pop};
    end
  end

  // ====================================================================
  // Initial states
  // ====================================================================

  // Tokens enter at ring phases 0, 1, 3 and 4, so that the two free macro
  // cycles of every six are three apart and a staged row never waits
  // more than two cycles for its write.
  always_comb begin
    case (inject_next)
      3'd0:    inject_phase_ok = 1'b1;
      3'd1:    inject_phase_ok = phase == 3'd1;
      3'd2:    inject_phase_ok = phase == 3'd3;
      3'd3:    inject_phase_ok = phase == 3'd4;
      default: inject_phase_ok = 1'b0;
    endcase
  end

  assign window_offset = take_init ? 3'd4 : {1'b0, win_take[1:0]};
  assign window_avail  = win_count - {1'b0, window_offset};
  assign init_done     = inject_next[2];

  assign inject = (dec_state == DEC_RUN) & !error & inject_phase_ok & !e1_valid
                & (window_avail >= 4'd4);

  assign inject_x = window_offset[2] ? win_data[63:32] : win_data[31:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_next <= '0;
      phase       <= '0;
    end else begin
      if (dec_state == DEC_IDLE) begin
        inject_next <= (block_size == '0) ? 3'd4 : 3'd0;
      end else if (inject) begin
        inject_next <= inject_next + 3'd1;
      end
      if (inject && inject_next == 3'd0) begin
        phase <= 3'd1;
      end else if (phase == 3'd5) begin
        phase <= '0;
      end else begin
        phase <= phase + 3'd1;
      end
    end
  end

  // window take, registered
  assign take_next = got ? {2'd0, need} : (inject ? 4'd4 : 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      win_take  <= '0;
      take_init <= 1'b0;
    end else begin
      win_take  <= take_next;
      take_init <= inject;
    end
  end

  // ====================================================================
  // Stage C: symbol select
  // ====================================================================

  // The comparisons of the slot against the row were made in F2. The
  // symbol is the highest index whose bound does not exceed the slot,
  // which also holds for a row that is not in rising order.
  always_comb begin
    ge[0]  = 1'b1;
    ge[64] = 1'b0;
    for (int i = 1; i < 64; i++) begin
      ge[i] = row_ge[i];
    end
    for (int i = 0; i < 64; i++) begin
      onehot[i] = ge[i] & ((ge >> (i + 1)) == '0);
    end
  end

  // fields above last count as 4096
  always_comb begin
    cum_lo     = '0;
    cum_hi_low = '0;
    cum_hi_top = onehot[63];
    for (int i = 1; i < 64; i++) begin
      cum_lo = cum_lo | ({12{onehot[i]}} & row[12 * i +: 12]);
    end
    for (int i = 0; i < 63; i++) begin
      cum_hi_low = cum_hi_low | ({12{onehot[i] & row_mask[i + 1]}} & row[12 * (i + 1) +: 12]);
      cum_hi_top = cum_hi_top | (onehot[i] & !row_mask[i + 1]);
    end
  end

  always_comb begin
    symbol_index = '0;
    symbol_byte  = '0;
    for (int i = 0; i < 64; i++) begin
      symbol_index = symbol_index | ({6{onehot[i]}} & 6'(i));
      symbol_byte  = symbol_byte | ({8{onehot[i]}} & symbol_map[8 * i +: 8]);
    end
  end

  // A word completed in F2 leaves for the output register in the cycle its
  // state reaches C again, so that move counts as room.
  assign commit = b_valid & b_rowok & !b_pend & (b_id == turn) & (remaining[b_id] != '0)
                & (!pack_full[b_id] | pack_move[b_id]) & !error & (dec_state == DEC_RUN);

  // A row is missing once the packet has ended without it, and the step
  // that needs it is next with every earlier step complete.
  assign row_missing = b_valid & !b_rowok & b_final & !b_pend & (b_id == turn)
                     & (remaining[b_id] != '0) & (renorm_count == '0) & !error & (dec_state == DEC_RUN);

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid  <= 1'b0;
      c_id     <= '0;
      c_commit <= 1'b0;
      c_pend   <= 1'b0;
      c_cum_lo <= '0;
      c_cum_hi <= '0;
      c_x      <= '0;
      c_ctx    <= '0;
      c_index  <= '0;
      c_sym    <= '0;
    end else begin
      c_valid  <= b_valid & !lane_done;
      c_id     <= b_id;
      c_commit <= commit;
      c_pend   <= b_pend | commit;
      c_cum_lo <= cum_lo;
      c_cum_hi <= {cum_hi_top, cum_hi_low};
      c_x      <= b_x;
      c_ctx    <= b_ctx;
      c_index  <= symbol_index;
      c_sym    <= commit ? symbol_byte : b_sym;
    end
  end

  // ====================================================================
  // Stage D: frequency and context
  // ====================================================================

  // A state that does not step passes with freq 4096 and bias = slot,
  // which gives back x unchanged. freq is signed, because a row that is
  // not in rising order gives a negative one and x wraps on 32 bits.
  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid  <= 1'b0;
      d_id     <= '0;
      d_pend   <= 1'b0;
      d_freq   <= '0;
      d_bias   <= '0;
      d_xhi    <= '0;
      d_ctx    <= '0;
      d_sym    <= '0;
    end else begin
      d_valid  <= c_valid & !lane_done;
      d_id     <= c_id;
      d_pend   <= c_pend;
      d_freq   <= c_commit ? ({1'b0, c_cum_hi} - {2'b0, c_cum_lo}) : 14'h1000;
      d_bias   <= c_commit ? (c_x[11:0] - c_cum_lo) : c_x[11:0];
      d_xhi    <= c_x[31:12];
      d_ctx    <= c_commit ? c_index : c_ctx;
      d_sym    <= c_sym;
    end
  end

  // ====================================================================
  // Stage E1: product in carry-save form
  // ====================================================================

  function automatic logic [63:0] compress(input logic [31:0] a,
                                           input logic [31:0] b,
                                           input logic [31:0] c);
    logic [31:0] sum;
    logic [30:0] carry;
    sum   = a ^ b ^ c;
    carry = (a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]);
    return {carry, 1'b0, sum};
  endfunction

  // The sign row is inverted, and its +1 sits in bit 0 of row 1.
  always_comb begin
    for (int k = 0; k < 13; k++) begin
      partial[k] = {32{d_freq[k]}} & ({12'd0, d_xhi} << k);
    end
    partial[1][0] = d_freq[13];
    partial[13]   = {32{d_freq[13]}} & ~({12'd0, d_xhi} << 13);
    partial[14]   = {20'd0, d_bias};
  end

  // 15 rows to 2 in six levels of full adders
  always_comb begin
    for (int g = 0; g < 5; g++) begin
      {level1[2 * g + 1], level1[2 * g]} = compress(partial[3 * g], partial[3 * g + 1], partial[3 * g + 2]);
    end

    for (int g = 0; g < 3; g++) begin
      {level2[2 * g + 1], level2[2 * g]} = compress(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
    end
    level2[6] = level1[9];

    for (int g = 0; g < 2; g++) begin
      {level3[2 * g + 1], level3[2 * g]} = compress(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
    end
    level3[4] = level2[6];

    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    level4[3] = level3[4];

    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];

    {tree_carry, tree_sum} = compress(level5[0], level5[1], level5[2]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      e1_valid <= 1'b0;
      e1_id    <= '0;
      e1_pend  <= 1'b0;
      e1_ctx   <= '0;
      e1_sym   <= '0;
      e1_sum   <= '0;
      e1_carry <= '0;
    end else begin
      e1_valid <= d_valid & !lane_done;
      e1_id    <= d_id;
      e1_pend  <= d_pend;
      e1_ctx   <= d_ctx;
      e1_sym   <= d_sym;
      e1_sum   <= tree_sum;
      e1_carry <= tree_carry;
    end
  end

  // ====================================================================
  // Stage E2: carry-propagate add, token entry
  // ====================================================================

  // The row is read in F1 only for a state with steps left. The decision
  // is registered here so that tbl_ready comes from a flip-flop.
  assign table_read_next = !error & (inject ? (remaining[inject_next[1:0]] != '0)
                                            : (e1_valid & (remaining[e1_id] != '0)));

  always_ff @(posedge clk) begin
    if (rst) begin
      e2_valid   <= 1'b0;
      e2_id      <= '0;
      e2_x       <= '0;
      e2_ctx     <= '0;
      e2_pend    <= 1'b0;
      e2_sym     <= '0;
      table_read <= 1'b0;
    end else if (inject) begin
      e2_valid   <= 1'b1;
      e2_id      <= inject_next[1:0];
      e2_x       <= inject_x;
      e2_ctx     <= '0;
      e2_pend    <= 1'b0;
      e2_sym     <= '0;
      table_read <= table_read_next;
    end else begin
      e2_valid   <= e1_valid & !lane_done;
      e2_id      <= e1_id;
      e2_x       <= e1_sum + e1_carry;
      e2_ctx     <= e1_ctx;
      e2_pend    <= e1_pend;
      e2_sym     <= e1_sym;
      table_read <= table_read_next & !lane_done;
    end
  end

  // ====================================================================
  // Stage F1: table address, renormalization
  // ====================================================================

  always_comb begin
    if (e2_x[31:15] == '0) begin
      need = 2'd2;
    end else if (e2_x[31:23] == '0) begin
      need = 2'd1;
    end else begin
      need = 2'd0;
    end
  end

  // Two bytes bring any x of 2^7 or more to 2^23. A smaller x (only from
  // a bad initial state) keeps its place at the head of the queue and
  // renormalizes again on its next pass.
  assign too_small   = (e2_x[31:7] == '0);
  assign attempt     = e2_valid & e2_pend & init_done & !take_init & !error & (dec_state == DEC_RUN)
                     & (renorm_count != '0) & (renorm_queue[renorm_read] == e2_id);
  assign got         = attempt & (window_avail >= {2'd0, need});
  assign exhausted   = attempt & (window_avail < {2'd0, need}) & win_end
                     | (dec_state == DEC_RUN) & !error & !init_done & (window_avail < 4'd4) & win_end;
  assign renorm_pop  = got & !too_small;

  always_comb begin
    case (window_offset[1:0])
      2'd0:    byte0 = win_data[7:0];
      2'd1:    byte0 = win_data[15:8];
      default: byte0 = win_data[23:16];
    endcase
    case (window_offset[1:0])
      2'd0:    byte1 = win_data[15:8];
      2'd1:    byte1 = win_data[23:16];
      default: byte1 = win_data[31:24];
    endcase
  end

  assign shift = got ? need : 2'd0;

  always_comb begin
    case (shift)
      2'd1:    renormed = {e2_x[23:0], byte0};
      2'd2:    renormed = {e2_x[15:0], byte0, byte1};
      default: renormed = e2_x;
    endcase
  end

  // The slot is registered in four copies, one for each 16 comparators
  // of F2, to keep its fan-out off the comparison path.
  always_ff @(posedge clk) begin
    if (rst) begin
      f1_valid <= 1'b0;
      f1_id    <= '0;
      f1_x     <= '0;
      f1_ctx   <= '0;
      f1_pend  <= 1'b0;
      f1_rowok <= 1'b0;
      f1_final <= 1'b0;
      f1_done  <= 1'b0;
      f1_sym   <= '0;
      f1_read  <= 1'b0;
      for (int k = 0; k < 4; k++) begin
        f1_slot[k] <= '0;
      end
    end else begin
      f1_valid <= e2_valid & ((remaining[e2_id] != '0) | (e2_pend & !renorm_pop)) & !lane_done;
      f1_id    <= e2_id;
      f1_x     <= renormed;
      f1_ctx   <= e2_ctx;
      f1_pend  <= e2_pend & !renorm_pop;
      f1_rowok <= table_read & row_valid[e2_ctx];
      f1_final <= tbl_state == TBL_DONE;
      f1_done  <= renorm_pop;
      f1_sym   <= e2_sym;
      f1_read  <= table_read;
      for (int k = 0; k < 4; k++) begin
        f1_slot[k] <= renormed[11:0];
      end
    end
  end

  // ====================================================================
  // Stage F2: row register and slot comparisons
  // ====================================================================

  // The slot is ready at the start of F2, so the 63 comparisons run here
  // on the macro outputs, and C starts from a thermometer.
  assign row_next = {table_rdata[2], table_rdata[1], table_rdata[0]};

  always_comb begin
    for (int i = 1; i < 64; i++) begin
      row_mask_next[i] = (row_next[11:6] != '0) | (6'(i) <= row_next[5:0]);
      row_ge_next[i]   = row_mask_next[i] & (row_next[12 * i +: 12] <= f1_slot[i / 16]);
    end
  end

  cdec_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (f1_read | rst),
    .test_enable (test_enable),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (rst) begin
      row      <= '0;
      row_mask <= '0;
      row_ge   <= '0;
    end else begin
      row      <= row_next;
      row_mask <= row_mask_next;
      row_ge   <= row_ge_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
      b_id    <= '0;
      b_x     <= '0;
      b_ctx   <= '0;
      b_pend  <= 1'b0;
      b_rowok <= 1'b0;
      b_final <= 1'b0;
      b_sym   <= '0;
    end else begin
      b_valid <= f1_valid & !lane_done;
      b_id    <= f1_id;
      b_x     <= f1_x;
      b_ctx   <= f1_ctx;
      b_pend  <= f1_pend;
      b_rowok <= f1_rowok;
      b_final <= f1_final;
      b_sym   <= f1_sym;
    end
  end

  // ====================================================================
  // Output words
  // ====================================================================

  // A symbol enters its word when its step has renormalized, so that a
  // stream that runs out leaves exactly the earlier steps. After an error
  // the partial words go out too, with their byte counts.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      pack_waiting[j] = pack_full[j] | error & (pack_count[j] != '0);
    end
  end

  assign out_free = !out_valid | sb_wr_ready;
  assign move     = out_free & (pack_waiting != '0);

  always_comb begin
    if (pack_waiting[0]) begin
      move_quarter = 2'd0;
    end else if (pack_waiting[1]) begin
      move_quarter = 2'd1;
    end else if (pack_waiting[2]) begin
      move_quarter = 2'd2;
    end else begin
      move_quarter = 2'd3;
    end
  end

  // byte i of a quarter goes to byte i mod 8 of its word
  for (genvar j = 0; j < 4; j++) begin : g_pack
    assign pack_write[j] = f1_done & (f1_id == 2'(j));
    assign pack_move[j]  = move & (move_quarter == 2'(j));

    cdec_clock_gate u_pack_gate (
      .clk         (clk),
      .enable      (pack_write[j] | pack_move[j] | lane_done | rst),
      .test_enable (test_enable),
      .gated_clk   (pack_clk[j])
    );

    logic [63:0] word;
    logic [2:0]  count;
    logic        full;

    always_ff @(posedge pack_clk[j]) begin
      if (rst) begin
        word  <= '0;
        count <= '0;
        full  <= 1'b0;
      end else if (pack_move[j] || lane_done) begin
        word  <= '0;
        count <= '0;
        full  <= 1'b0;
      end else begin
        word  <= word | ({56'd0, f1_sym} << {count, 3'd0});
        count <= count + 3'd1;
        full  <= (count == 3'd7) | (remaining[j] == '0);
      end
    end

    assign pack[j]       = word;
    assign pack_count[j] = count;
    assign pack_full[j]  = full;
  end

  cdec_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (move | rst),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst) begin
      out_quarter <= '0;
      out_data    <= '0;
      out_count   <= '0;
    end else begin
      out_quarter <= move_quarter;
      out_data    <= pack[move_quarter];
      out_count   <= (pack_count[move_quarter] == '0) ? 4'd8 : {1'b0, pack_count[move_quarter]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (move) begin
      out_valid <= 1'b1;
    end else if (sb_wr_ready) begin
      out_valid <= 1'b0;
    end
  end

  assign sb_wr_valid   = out_valid;
  assign sb_wr_quarter = out_quarter;
  assign sb_wr_data    = out_data;
  assign sb_wr_count   = out_count;

endmodule
