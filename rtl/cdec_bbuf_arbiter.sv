// ----------------------------------------------------------------------
// cdec_bbuf_arbiter.sv: block buffers, read windows, slice sequencing
// ----------------------------------------------------------------------

module cdec_bbuf_arbiter #(
  parameter bit SHARED_LANE = 1'b0
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           test_enable,

  // Buffer write
  input  logic           bw_valid,
  input  logic           bw_buffer,
  input  logic [7:0]     bw_addr,
  input  logic [127:0]   bw_data,
  output logic           bw_ready,
  output logic [1:0]     buf_free,

  // Descriptor
  input  logic           desc_valid,
  input  logic [1:0]     desc_kind,
  input  logic           desc_buffer,
  input  logic [3:0]     desc_code,
  input  logic [12:0]    desc_length,
  input  logic [15:0]    desc_n_records,
  input  logic [31:0]    desc_record_counter,
  input  logic [47:0]    desc_offset,
  input  logic [51:0]    desc_csize,
  input  logic [67:0]    desc_rsize,
  input  logic [15:0]    desc_count,
  output logic           desc_ready,

  // Table packet ends
  input  logic [1:0]     tbl_end,
  input  logic           tbl_sym_bad,
  input  logic           tbl_keep_bad,

  // Configuration status
  input  logic [1:0]     cfg_done,
  input  logic [7:0]     cfg_code,

  // Lane control
  output logic [1:0]     lane_start,
  output logic [23:0]    lane_size,
  output logic [1:0]     lane_skip,
  input  logic [1:0]     lane_done,
  input  logic [1:0]     lane_hdr,
  input  logic [1:0]     lane_sym_bad,

  // Lane windows
  output logic [127:0]   lane_win_data,
  output logic [7:0]     lane_win_count,
  output logic [1:0]     lane_win_end,
  input  logic [7:0]     lane_win_take,

  // Huffman window
  output logic [63:0]    huff_win_data,
  output logic [3:0]     huff_win_count,
  output logic           huff_win_end,
  input  logic [3:0]     huff_win_take,

  // Arithmetic window
  output logic [63:0]    arith_win_data,
  output logic [3:0]     arith_win_count,
  output logic           arith_win_end,
  input  logic [3:0]     arith_win_take,

  // Raw window
  output logic [63:0]    raw_win_data,
  output logic [3:0]     raw_win_count,
  output logic           raw_win_end,
  input  logic [3:0]     raw_win_take,

  // Assembler
  output logic           slice_valid,
  output logic [1:0]     slice_kind,
  output logic [3:0]     slice_code,
  output logic [15:0]    slice_number,
  output logic [12:0]    slice_length,
  output logic [15:0]    slice_records,
  output logic [31:0]    slice_record_counter,
  output logic [11:0]    slice_bases_size,
  output logic [11:0]    slice_quals_size,
  output logic [1:0]     slice_started,
  input  logic           slice_ready,
  input  logic           slice_done,

  // Huffman and arithmetic control
  output logic           codec_start,
  output logic           codec_end,
  output logic           codec_buffer,
  output logic [15:0]    codec_n_records
);

  // ====================================================================
  // Constants
  // ====================================================================

  localparam logic [3:0] CODE_OK        = 4'd0;
  localparam logic [3:0] CODE_SIZE      = 4'd1;
  localparam logic [3:0] CODE_BLOCK     = 4'd2;
  localparam logic [3:0] CODE_SYMBOLS   = 4'd3;
  localparam logic [3:0] CODE_MAP       = 4'd4;
  localparam logic [3:0] CODE_INTEGER   = 4'd5;
  localparam logic [3:0] CODE_MALFORMED = 4'd6;
  localparam logic [3:0] CODE_PROTOCOL  = 4'd10;

  localparam logic [1:0] KIND_STORED    = 2'd0;
  localparam logic [1:0] KIND_PASS      = 2'd1;
  localparam logic [1:0] KIND_DISCARD   = 2'd2;

  // Read clients
  localparam int CLIENTS  = 5;
  localparam int C_HUFF   = 2;
  localparam int C_ARITH  = 3;
  localparam int C_RAW    = 4;

  // ====================================================================
  // Descriptor queue
  // ====================================================================

  logic [2:0]     wr_ptr;
  logic [2:0]     free_ptr;
  logic [2:0]     asm_ptr;
  logic [2:0]     tbl_ptr;
  logic [2:0]     lane_ptr [2];
  logic           push;
  logic           retire;
  logic [2:0]     used;

  logic [1:0]     q_kind     [4];
  logic           q_buffer   [4];
  logic [3:0]     q_code     [4];
  logic [12:0]    q_length   [4];
  logic [15:0]    q_records  [4];
  logic [31:0]    q_counter  [4];
  logic [47:0]    q_offset   [4];
  logic [51:0]    q_csize    [4];
  logic [23:0]    q_size     [4];
  logic [15:0]    q_count    [4];
  logic [1:0]     q_tbl_seen [4];
  logic           q_sym_bad  [4];
  logic           q_keep_bad [4];

  assign used = wr_ptr - free_ptr;
  assign desc_ready = (used != 3'd4);
  assign push = desc_valid && desc_ready;

  // Entry fields, written once at push
  for (genvar q = 0; q < 4; q++) begin : g_entry
    logic         entry_clk;
    logic [1:0]   kind_q;
    logic         buffer_q;
    logic [3:0]   code_q;
    logic [12:0]  length_q;
    logic [15:0]  records_q;
    logic [31:0]  counter_q;
    logic [47:0]  offset_q;
    logic [51:0]  csize_q;
    logic [23:0]  size_q;
    logic [15:0]  count_q;

    cdec_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (rst || (push && (wr_ptr[1:0] == q))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        kind_q <= KIND_STORED;
        buffer_q <= 1'b0;
        code_q <= CODE_OK;
        length_q <= 13'd0;
        records_q <= 16'd0;
        counter_q <= 32'd0;
        offset_q <= 48'd0;
        csize_q <= 52'd0;
        size_q <= 24'd0;
        count_q <= 16'd0;
      end else begin
        kind_q <= desc_kind;
        buffer_q <= desc_buffer;
        code_q <= desc_code;
        length_q <= desc_length;
        records_q <= desc_n_records;
        counter_q <= desc_record_counter;
        offset_q <= desc_offset;
        csize_q <= desc_csize;
        size_q <= {desc_rsize[45:34], desc_rsize[28:17]};
        count_q <= desc_count;
      end
    end

    assign q_kind[q] = kind_q;
    assign q_buffer[q] = buffer_q;
    assign q_code[q] = code_q;
    assign q_length[q] = length_q;
    assign q_records[q] = records_q;
    assign q_counter[q] = counter_q;
    assign q_offset[q] = offset_q;
    assign q_csize[q] = csize_q;
    assign q_size[q] = size_q;
    assign q_count[q] = count_q;
  end

  // Retire once the assembler, both lanes and the table report are past
  assign retire = (free_ptr != wr_ptr) && (free_ptr != asm_ptr) && (free_ptr != tbl_ptr)
               && (free_ptr != lane_ptr[0]) && (free_ptr != lane_ptr[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr <= 3'd0;
      free_ptr <= 3'd0;
    end else begin
      if (push) begin
        wr_ptr <= wr_ptr + 3'd1;
      end
      if (retire) begin
        free_ptr <= free_ptr + 3'd1;
      end
    end
  end

  // ====================================================================
  // Table reports
  // ====================================================================

  logic [1:0]     end_pending;
  logic [1:0]     end_sym_bad;
  logic [1:0]     end_keep_bad;
  logic [1:0]     tbl_entry;
  logic           tbl_has;
  logic [1:0]     tbl_take;
  logic           tbl_both;

  assign tbl_entry = tbl_ptr[1:0];
  assign tbl_has = (tbl_ptr != wr_ptr);

  // Table packets of a slice arrive in lane order, so lane 1 is only
  // taken once lane 0 of the same entry has been seen.
  assign tbl_take[0] = tbl_has && (q_kind[tbl_entry] != KIND_DISCARD) && end_pending[0] && !q_tbl_seen[tbl_entry][0];
  assign tbl_take[1] = tbl_has && (q_kind[tbl_entry] != KIND_DISCARD) && end_pending[1] && q_tbl_seen[tbl_entry][0];
  assign tbl_both = q_tbl_seen[tbl_entry][0] && (q_tbl_seen[tbl_entry][1] || tbl_take[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_ptr <= 3'd0;
      end_pending <= 2'b00;
      end_sym_bad <= 2'b00;
      end_keep_bad <= 2'b00;
      for (int q = 0; q < 4; q++) begin
        q_tbl_seen[q] <= 2'b00;
        q_sym_bad[q] <= 1'b0;
        q_keep_bad[q] <= 1'b0;
      end
    end else begin
      for (int l = 0; l < 2; l++) begin
        if (tbl_end[l]) begin
          end_pending[l] <= 1'b1;
          end_sym_bad[l] <= tbl_sym_bad;
          end_keep_bad[l] <= tbl_keep_bad;
        end else if (tbl_take[l]) begin
          end_pending[l] <= 1'b0;
        end
      end

      if (tbl_has && (q_kind[tbl_entry] == KIND_DISCARD)) begin
        tbl_ptr <= tbl_ptr + 3'd1;
      end else if (tbl_has && tbl_both) begin
        tbl_ptr <= tbl_ptr + 3'd1;
      end

      for (int q = 0; q < 4; q++) begin
        if (push && (wr_ptr[1:0] == q[1:0])) begin
          q_tbl_seen[q] <= 2'b00;
          q_sym_bad[q] <= 1'b0;
          q_keep_bad[q] <= 1'b0;
        end else if (tbl_entry == q[1:0]) begin
          for (int l = 0; l < 2; l++) begin
            if (tbl_take[l]) begin
              q_tbl_seen[q][l] <= 1'b1;
              if (end_sym_bad[l]) begin
                q_sym_bad[q] <= 1'b1;
              end
              if (end_keep_bad[l]) begin
                q_keep_bad[q] <= 1'b1;
              end
            end
          end
        end
      end
    end
  end

  // ====================================================================
  // Slice decision
  // ====================================================================

  logic [3:0]     q_final   [4];
  logic [3:0]     q_decided;

  // MALFORMED first, then BLOCK, SYMBOLS, MAP and INTEGER
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic [3:0] config_code;
      config_code = q_buffer[q] ? cfg_code[7:4] : cfg_code[3:0];
      q_decided[q] = (q_kind[q] != KIND_STORED) || ((q_tbl_seen[q] == 2'b11) && cfg_done[q_buffer[q]]);
      if (q_kind[q] == KIND_PASS) begin
        q_final[q] = CODE_SIZE;
      end else if (q_kind[q] == KIND_DISCARD) begin
        q_final[q] = CODE_PROTOCOL;
      end else if ((q_code[q] == CODE_MALFORMED) || q_keep_bad[q]) begin
        q_final[q] = CODE_MALFORMED;
      end else if (q_code[q] == CODE_BLOCK) begin
        q_final[q] = CODE_BLOCK;
      end else if (q_sym_bad[q] || (config_code == CODE_SYMBOLS)) begin
        q_final[q] = CODE_SYMBOLS;
      end else if (config_code == CODE_MAP) begin
        q_final[q] = CODE_MAP;
      end else if (q_code[q] == CODE_INTEGER) begin
        q_final[q] = CODE_INTEGER;
      end else begin
        q_final[q] = CODE_OK;
      end
    end
  end

  // ====================================================================
  // Channel starts
  // ====================================================================

  logic [CLIENTS-1:0]  ch_start;
  logic [CLIENTS-1:0]  ch_close;
  logic                ch_start_buffer [CLIENTS];
  logic [11:0]         ch_start_offset [CLIENTS];
  logic [12:0]         ch_start_length [CLIENTS];
  logic [CLIENTS-1:0]  ch_start_empty;

  // ====================================================================
  // Lane sequencing
  // ====================================================================

  logic [1:0]     lane_running;
  logic [1:0]     lane_entry [2];
  logic [1:0]     lane_has;
  logic [1:0]     lane_early;
  logic [1:0]     lane_raw;
  logic [1:0]     lane_go;
  logic [1:0]     lane_skip_now;
  logic [1:0]     lane_buffer;
  logic [1:0]     hdr_seen;
  logic [1:0]     hdr_bad;
  logic [1:0]     q_gone    [4];
  logic [1:0]     q_started [4];

  // A lane reads the header of its next table only after it has finished
  // its last block, so a header always belongs to the lane's next entry.
  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_seen <= 2'b00;
      hdr_bad <= 2'b00;
    end else begin
      for (int l = 0; l < 2; l++) begin
        if (lane_hdr[l]) begin
          hdr_seen[l] <= 1'b1;
          hdr_bad[l] <= lane_sym_bad[l];
        end else if (lane_running[l] && lane_done[l]) begin
          hdr_seen[l] <= 1'b0;
        end
      end
    end
  end

  // A lane may run one slice ahead of the assembler. Entry k starts once
  // the assembler has taken entry k - 1, and either the slice is decided or
  // every code known so far is OK. The start may come before the lane has
  // read its table header, and later codes can still turn the slice raw.
  // Where one lane serves both channels, the lane 1 table waits for the end
  // of the lane 0 block, so a slice already known to be raw starts with
  // skip before that table decides it.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      lane_entry[l] = lane_ptr[l][1:0];
      lane_has[l] = (lane_ptr[l] != wr_ptr);
      lane_buffer[l] = q_buffer[lane_entry[l]];
      lane_skip_now[l] = (q_final[lane_entry[l]] != CODE_OK);
      lane_early[l] = !(hdr_seen[l] && hdr_bad[l]) && (q_kind[lane_entry[l]] == KIND_STORED)
                   && cfg_done[lane_buffer[l]] && (q_final[lane_entry[l]] == CODE_OK);
      lane_raw[l] = SHARED_LANE && (q_kind[lane_entry[l]] == KIND_STORED)
                 && cfg_done[lane_buffer[l]] && (q_final[lane_entry[l]] != CODE_OK);
      lane_go[l] = lane_has[l] && !lane_running[l] && (q_kind[lane_entry[l]] != KIND_DISCARD)
                && (q_decided[lane_entry[l]] || lane_early[l] || lane_raw[l])
                && (3'(lane_ptr[l] - free_ptr) <= 3'(asm_ptr - free_ptr));
    end
  end

  // Per entry, the lanes that went and the lanes that opened a series
  // block. A lane started without skip opens its block unless its own
  // header has more than 64 symbols, which may arrive after the start.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int q = 0; q < 4; q++) begin
        q_gone[q] <= 2'b00;
        q_started[q] <= 2'b00;
      end
    end else begin
      for (int q = 0; q < 4; q++) begin
        if (push && (wr_ptr[1:0] == q[1:0])) begin
          q_gone[q] <= 2'b00;
          q_started[q] <= 2'b00;
        end else begin
          for (int l = 0; l < 2; l++) begin
            if (lane_entry[l] == q[1:0]) begin
              if (lane_go[l]) begin
                q_gone[q][l] <= 1'b1;
                q_started[q][l] <= !lane_skip_now[l] && !(hdr_seen[l] && hdr_bad[l])
                                && !(lane_hdr[l] && lane_sym_bad[l]);
              end else if (lane_running[l] && lane_hdr[l] && lane_sym_bad[l]) begin
                q_started[q][l] <= 1'b0;
              end
            end
          end
        end
      end
    end
  end

  // The lane channels start with the registered lane_start, which keeps
  // the start decision off the channel logic.
  for (genvar l = 0; l < 2; l++) begin : g_lane_channel
    assign ch_start[l] = lane_start[l];
    assign ch_close[l] = lane_running[l] && lane_done[l];
    assign ch_start_buffer[l] = lane_buffer[l];
    assign ch_start_offset[l] = q_offset[lane_entry[l]][12*(l+1) +: 12];
    assign ch_start_length[l] = q_csize[lane_entry[l]][13*(l+1) +: 13];
    assign ch_start_empty[l] = lane_skip[l];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_ptr[0] <= 3'd0;
      lane_ptr[1] <= 3'd0;
      lane_running <= 2'b00;
      lane_start <= 2'b00;
      lane_skip <= 2'b00;
      lane_size <= 24'd0;
    end else begin
      lane_start <= lane_go;
      for (int l = 0; l < 2; l++) begin
        if (lane_go[l]) begin
          lane_running[l] <= 1'b1;
          lane_skip[l] <= lane_skip_now[l];
          lane_size[12*l +: 12] <= lane_skip_now[l] ? 12'd0 : q_size[lane_entry[l]][12*l +: 12];
        end else if (lane_running[l] && lane_done[l]) begin
          lane_running[l] <= 1'b0;
          lane_ptr[l] <= lane_ptr[l] + 3'd1;
        end else if (lane_has[l] && !lane_running[l] && (q_kind[lane_entry[l]] == KIND_DISCARD)) begin
          lane_ptr[l] <= lane_ptr[l] + 3'd1;
        end
      end
    end
  end

  // ====================================================================
  // Assembler hand-off
  // ====================================================================

  logic [1:0]     asm_entry;
  logic           asm_has;
  logic           asm_busy;
  logic           present;
  logic           take;
  logic [1:0]     current_kind;
  logic [1:0]     current_entry;
  logic           current_buffer;
  logic           raw_start;
  logic           current_decoded;
  logic [15:0]    number_q;
  logic [15:0]    repeat_q;
  logic           last_repeat;

  assign asm_entry = asm_ptr[1:0];
  assign asm_has = (asm_ptr != wr_ptr);
  assign present = asm_has && !asm_busy && !slice_valid && q_decided[asm_entry]
                && ((q_kind[asm_entry] != KIND_STORED) || (q_gone[asm_entry] == 2'b11));
  assign take = slice_valid && slice_ready;

  // A discard entry stands for q_count discarded packets in a row, each
  // handed over with its own slice number.
  assign last_repeat = (q_kind[asm_entry] != KIND_DISCARD) || (repeat_q + 16'd1 >= q_count[asm_entry]);

  always_ff @(posedge clk) begin
    if (rst) begin
      asm_ptr <= 3'd0;
      asm_busy <= 1'b0;
      number_q <= 16'd0;
      repeat_q <= 16'd0;
      slice_valid <= 1'b0;
      slice_kind <= KIND_STORED;
      slice_code <= CODE_OK;
      slice_number <= 16'd0;
      slice_length <= 13'd0;
      slice_records <= 16'd0;
      slice_record_counter <= 32'd0;
      slice_bases_size <= 12'd0;
      slice_quals_size <= 12'd0;
      slice_started <= 2'b00;
      codec_buffer <= 1'b0;
      codec_n_records <= 16'd0;
      codec_start <= 1'b0;
      codec_end <= 1'b0;
      current_kind <= KIND_DISCARD;
      current_entry <= 2'd0;
      current_buffer <= 1'b0;
      raw_start <= 1'b0;
      current_decoded <= 1'b0;
    end else begin
      codec_start <= 1'b0;
      codec_end <= 1'b0;
      raw_start <= 1'b0;

      // The copy select moves with the presented slice, one cycle ahead
      // of codec_start, because the configuration registers its select.
      if (present) begin
        slice_valid <= 1'b1;
        slice_kind <= q_kind[asm_entry];
        slice_code <= q_final[asm_entry];
        slice_number <= number_q;
        slice_length <= q_length[asm_entry];
        slice_records <= q_records[asm_entry];
        slice_record_counter <= q_counter[asm_entry];
        slice_bases_size <= q_size[asm_entry][11:0];
        slice_quals_size <= q_size[asm_entry][23:12];
        slice_started <= q_started[asm_entry];
        codec_buffer <= q_buffer[asm_entry];
        codec_n_records <= q_records[asm_entry];
      end

      if (take) begin
        slice_valid <= 1'b0;
        if (last_repeat) begin
          asm_ptr <= asm_ptr + 3'd1;
          repeat_q <= 16'd0;
        end else begin
          repeat_q <= repeat_q + 16'd1;
        end
        asm_busy <= 1'b1;
        number_q <= number_q + 16'd1;
        current_kind <= slice_kind;
        current_entry <= asm_entry;
        current_buffer <= codec_buffer;
        current_decoded <= (slice_kind == KIND_STORED) && (slice_code == CODE_OK);
        codec_start <= (slice_kind == KIND_STORED) && (slice_code == CODE_OK);
        raw_start <= (slice_kind == KIND_STORED) && (slice_code != CODE_OK);
      end

      if (slice_done) begin
        asm_busy <= 1'b0;
        codec_end <= current_decoded;
        current_decoded <= 1'b0;
      end
    end
  end

  // Huffman, arithmetic and raw channels follow the assembler's slice. They
  // start from registers a cycle after the take, which keeps the take off
  // the channel logic. The taken entry cannot be retired before that cycle.
  for (genvar c = C_HUFF; c <= C_RAW; c++) begin : g_codec_channel
    assign ch_start_buffer[c] = codec_buffer;
    assign ch_start_empty[c] = 1'b0;
    assign ch_close[c] = slice_done;
  end

  assign ch_start[C_HUFF] = codec_start;
  assign ch_start[C_ARITH] = codec_start;
  assign ch_start[C_RAW] = raw_start;
  assign ch_start_offset[C_HUFF] = q_offset[current_entry][11:0];
  assign ch_start_length[C_HUFF] = q_csize[current_entry][12:0];
  assign ch_start_offset[C_ARITH] = q_offset[current_entry][47:36];
  assign ch_start_length[C_ARITH] = q_csize[current_entry][51:39];
  assign ch_start_offset[C_RAW] = 12'd0;
  assign ch_start_length[C_RAW] = q_length[current_entry];

  // ====================================================================
  // Buffer release
  // ====================================================================

  logic [1:0]     buf_busy;
  logic [1:0]     buf_asm;
  logic [1:0]     buf_lane [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      buf_busy <= 2'b00;
      buf_asm <= 2'b00;
      buf_lane[0] <= 2'b00;
      buf_lane[1] <= 2'b00;
      buf_free <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        buf_free[b] <= 1'b0;
        if (push && (desc_kind != KIND_DISCARD) && (desc_buffer == b[0])) begin
          buf_busy[b] <= 1'b1;
          buf_asm[b] <= 1'b1;
          buf_lane[b] <= 2'b11;
        end else begin
          if (slice_done && (current_kind != KIND_DISCARD) && (current_buffer == b[0])) begin
            buf_asm[b] <= 1'b0;
          end
          for (int l = 0; l < 2; l++) begin
            if (lane_running[l] && lane_done[l] && (lane_buffer[l] == b[0])) begin
              buf_lane[b][l] <= 1'b0;
            end
          end
          if (buf_busy[b] && !buf_asm[b] && (buf_lane[b] == 2'b00)) begin
            buf_busy[b] <= 1'b0;
            buf_free[b] <= 1'b1;
          end
        end
      end
    end
  end

  // ====================================================================
  // Macro port
  // ====================================================================

  logic [CLIENTS-1:0]  request;
  logic [CLIENTS-1:0]  eligible;
  logic [CLIENTS-1:0]  grant;
  logic [2:0]          grant_index;
  logic                grant_valid;
  logic [2:0]          rotate;
  logic                grant_buffer;
  logic                grant_session;
  logic [7:0]          grant_word;

  logic                ch_active     [CLIENTS];
  logic                ch_buffer     [CLIENTS];
  logic                ch_session    [CLIENTS];
  logic [7:0]          ch_word       [CLIENTS];
  logic [8:0]          ch_words_left [CLIENTS];
  logic [1:0]          ch_inflight   [CLIENTS];
  logic [1:0]          slot_valid    [CLIENTS];
  logic                slot_head     [CLIENTS];
  logic                slot_tail     [CLIENTS];

  logic [1:0]          mem_ce;
  logic [1:0]          mem_we;
  logic [7:0]          mem_addr [2];
  logic [127:0]        mem_wdata;
  logic [127:0]        mem_rdata [2];
  logic [127:0]        read_word;

  logic                rd1_valid;
  logic [2:0]          rd1_client;
  logic                rd1_session;
  logic                rd1_buffer;
  logic                rd2_valid;
  logic [2:0]          rd2_client;
  logic                rd2_session;
  logic                rd2_buffer;

  // Writes have priority. The parser never writes a buffer that a client
  // reads, but a read of the written macro is still held back.
  assign bw_ready = 1'b1;

  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      request[c] = ch_active[c] && (ch_words_left[c] != 9'd0)
                && ((3'(slot_valid[c][0]) + 3'(slot_valid[c][1]) + 3'(ch_inflight[c])) < 3'd2);
      eligible[c] = request[c] && !(bw_valid && (bw_buffer == ch_buffer[c]));
    end
  end

  // Rotating priority, starting after the last grant
  function automatic logic [CLIENTS-1:0] pick_after(input logic [CLIENTS-1:0] candidates, input int last);
    logic [CLIENTS-1:0] picked;
    picked = '0;
    for (int step = CLIENTS; step >= 1; step--) begin
      if (candidates[(last + step) % CLIENTS]) begin
        picked = '0;
        picked[(last + step) % CLIENTS] = 1'b1;
      end
    end
    return picked;
  endfunction

  always_comb begin
    case (rotate)
      3'd0: grant = pick_after(eligible, 0);
      3'd1: grant = pick_after(eligible, 1);
      3'd2: grant = pick_after(eligible, 2);
      3'd3: grant = pick_after(eligible, 3);
      default: grant = pick_after(eligible, 4);
    endcase
    grant_valid = (grant != '0);
    grant_index = 3'd0;
    grant_buffer = 1'b0;
    grant_session = 1'b0;
    grant_word = 8'd0;
    for (int c = 0; c < CLIENTS; c++) begin
      if (grant[c]) begin
        grant_index = 3'(c);
      end
      grant_buffer = grant_buffer | (grant[c] & ch_buffer[c]);
      grant_session = grant_session | (grant[c] & ch_session[c]);
      grant_word = grant_word | ({8{grant[c]}} & ch_word[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rotate <= 3'd0;
      mem_ce <= 2'b00;
      mem_we <= 2'b00;
      mem_addr[0] <= 8'd0;
      mem_addr[1] <= 8'd0;
      rd1_valid <= 1'b0;
      rd1_client <= 3'd0;
      rd1_session <= 1'b0;
      rd1_buffer <= 1'b0;
      rd2_valid <= 1'b0;
      rd2_client <= 3'd0;
      rd2_session <= 1'b0;
      rd2_buffer <= 1'b0;
    end else begin
      if (grant_valid) begin
        rotate <= grant_index;
      end
      for (int b = 0; b < 2; b++) begin
        if (bw_valid && (bw_buffer == b[0])) begin
          mem_ce[b] <= 1'b1;
          mem_we[b] <= 1'b1;
          mem_addr[b] <= bw_addr;
        end else if (grant_valid && (grant_buffer == b[0])) begin
          mem_ce[b] <= 1'b1;
          mem_we[b] <= 1'b0;
          mem_addr[b] <= grant_word;
        end else begin
          mem_ce[b] <= 1'b0;
          mem_we[b] <= 1'b0;
        end
      end
      rd1_valid <= grant_valid;
      rd1_client <= grant_index;
      rd1_session <= grant_session;
      rd1_buffer <= grant_buffer;
      rd2_valid <= rd1_valid;
      rd2_client <= rd1_client;
      rd2_session <= rd1_session;
      rd2_buffer <= rd1_buffer;
    end
  end

  // Write data is registered in front of the macros without an enable.
  always_ff @(posedge clk) begin
    if (rst) begin
      mem_wdata <= 128'd0;
    end else begin
      mem_wdata <= bw_data;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    cdec_sram_256x128 u_buffer (
      .clk   (clk),
      .ce    (mem_ce[b]),
      .we    (mem_we[b]),
      .addr  (mem_addr[b]),
      .wdata (mem_wdata),
      .rdata (mem_rdata[b])
    );
  end

  assign read_word = rd2_buffer ? mem_rdata[1] : mem_rdata[0];

  // ====================================================================
  // Read channels
  // ====================================================================

  logic [CLIENTS-1:0]  returned;
  logic [63:0]         win_data  [CLIENTS];
  logic [3:0]          win_count [CLIENTS];
  logic                win_end   [CLIENTS];
  logic [3:0]          win_take  [CLIENTS];

  assign win_take[0] = lane_win_take[3:0];
  assign win_take[1] = lane_win_take[7:4];
  assign win_take[C_HUFF] = huff_win_take;
  assign win_take[C_ARITH] = arith_win_take;
  assign win_take[C_RAW] = raw_win_take;

  for (genvar c = 0; c < CLIENTS; c++) begin : g_client
    // A lane takes four initial states in five cycles. The lane windows
    // hold 12 bytes, so that 8 are shown whatever the block's alignment.
    localparam int BYTES = (c < 2) ? 12 : 8;

    logic [12:0]  remain;
    logic [1:0]   drop;
    logic         dropping;
    logic [1:0]   chunk_index;
    logic [8*BYTES-1:0] window;
    logic [3:0]   count;
    logic [127:0] slot_word [2];
    logic [127:0] head_word;
    logic [31:0]  chunk;
    logic         fill;
    logic [2:0]   fill_bytes;
    logic [3:0]   shift;
    logic         drop_now;
    logic [7:0]   merged [BYTES];
    logic [8*BYTES-1:0] window_next;
    logic [3:0]   count_next;
    logic         dropping_next;
    logic [12:0]  remain_next;
    logic         window_load;
    logic         window_clk;
    logic [8:0]   span_words;
    logic         start_empty;

    assign returned[c] = rd2_valid && (rd2_client == 3'(c)) && (rd2_session == ch_session[c]) && ch_active[c];
    assign head_word = slot_word[slot_head[c]];
    assign chunk = head_word[32*chunk_index +: 32];
    assign fill = ch_active[c] && (count <= 4'(BYTES - 4)) && (remain != 13'd0) && slot_valid[c][slot_head[c]];
    assign fill_bytes = (remain < 13'd4) ? remain[2:0] : 3'd4;
    assign drop_now = dropping && (count >= 4'(drop));
    assign shift = drop_now ? 4'(drop) : (dropping ? 4'd0 : win_take[c]);
    assign span_words = 9'((14'(ch_start_offset[c][3:0]) + 14'(ch_start_length[c]) + 14'd15) >> 4);
    assign start_empty = ch_start_empty[c] || (ch_start_length[c] == 13'd0);

    // Bytes kept in the window, then the new chunk behind them
    always_comb begin
      for (int k = 0; k < BYTES; k++) begin
        if (4'(k) < count) begin
          merged[k] = window[8*k +: 8];
        end else begin
          merged[k] = chunk[8*((k - int'(count)) & 3) +: 8];
        end
      end
      for (int j = 0; j < BYTES; j++) begin
        window_next[8*j +: 8] = 8'd0;
        for (int s = 0; s < 9; s++) begin
          if ((4'(s) == shift) && (j + s < BYTES)) begin
            window_next[8*j +: 8] = merged[j + s];
          end
        end
      end
    end

    assign count_next = count + (fill ? 4'(fill_bytes) : 4'd0) - shift;
    assign dropping_next = dropping && !drop_now;
    assign remain_next = remain - (fill ? 13'(fill_bytes) : 13'd0);
    assign window_load = rst || fill || (shift != 4'd0);

    // Channel state
    always_ff @(posedge clk) begin
      if (rst) begin
        ch_active[c] <= 1'b0;
        ch_buffer[c] <= 1'b0;
        ch_session[c] <= 1'b0;
        ch_word[c] <= 8'd0;
        ch_words_left[c] <= 9'd0;
        ch_inflight[c] <= 2'd0;
        slot_valid[c] <= 2'b00;
        slot_head[c] <= 1'b0;
        slot_tail[c] <= 1'b0;
        remain <= 13'd0;
        drop <= 2'd0;
        dropping <= 1'b0;
        chunk_index <= 2'd0;
        count <= 4'd0;
        win_count[c] <= 4'd0;
        win_end[c] <= 1'b1;
      end else if (ch_start[c]) begin
        ch_active[c] <= 1'b1;
        ch_buffer[c] <= ch_start_buffer[c];
        ch_session[c] <= !ch_session[c];
        ch_word[c] <= ch_start_offset[c][11:4];
        ch_inflight[c] <= 2'd0;
        slot_valid[c] <= 2'b00;
        slot_head[c] <= 1'b0;
        slot_tail[c] <= 1'b0;
        chunk_index <= ch_start_offset[c][3:2];
        count <= 4'd0;
        win_count[c] <= 4'd0;
        if (start_empty) begin
          ch_words_left[c] <= 9'd0;
          remain <= 13'd0;
          drop <= 2'd0;
          dropping <= 1'b0;
          win_end[c] <= 1'b1;
        end else begin
          ch_words_left[c] <= span_words;
          remain <= ch_start_length[c] + 13'(ch_start_offset[c][1:0]);
          drop <= ch_start_offset[c][1:0];
          dropping <= (ch_start_offset[c][1:0] != 2'd0);
          win_end[c] <= 1'b0;
        end
      end else if (ch_close[c]) begin
        ch_active[c] <= 1'b0;
        ch_words_left[c] <= 9'd0;
        slot_valid[c] <= 2'b00;
        remain <= 13'd0;
        dropping <= 1'b0;
        count <= 4'd0;
        win_count[c] <= 4'd0;
        win_end[c] <= 1'b1;
      end else begin
        if (grant[c]) begin
          ch_word[c] <= ch_word[c] + 8'd1;
          ch_words_left[c] <= ch_words_left[c] - 9'd1;
        end
        ch_inflight[c] <= ch_inflight[c] + (grant[c] ? 2'd1 : 2'd0) - (returned[c] ? 2'd1 : 2'd0);

        if (returned[c]) begin
          slot_valid[c][slot_tail[c]] <= 1'b1;
          slot_tail[c] <= !slot_tail[c];
        end
        if (fill) begin
          chunk_index <= chunk_index + 2'd1;
          if (chunk_index == 2'd3) begin
            slot_valid[c][slot_head[c]] <= 1'b0;
            slot_head[c] <= !slot_head[c];
          end
        end

        remain <= remain_next;
        count <= count_next;
        dropping <= dropping_next;
        win_count[c] <= dropping_next ? 4'd0 : ((count_next > 4'd8) ? 4'd8 : count_next);
        win_end[c] <= (remain_next == 13'd0) && !dropping_next && (count_next <= 4'd8);
      end
    end

    // Prefetch slots, loaded from the shared read word
    for (genvar s = 0; s < 2; s++) begin : g_slot
      logic         slot_clk;
      logic [127:0] word_q;

      cdec_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (rst || (returned[c] && (slot_tail[c] == s))),
        .test_enable (test_enable),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        if (rst) begin
          word_q <= 128'd0;
        end else begin
          word_q <= read_word;
        end
      end

      assign slot_word[s] = word_q;
    end

    cdec_clock_gate u_window_gate (
      .clk         (clk),
      .enable      (window_load),
      .test_enable (test_enable),
      .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
      if (rst) begin
        window <= '0;
      end else begin
        window <= window_next;
      end
    end

    assign win_data[c] = window[63:0];
  end

  assign lane_win_data = {win_data[1], win_data[0]};
  assign lane_win_count = {win_count[1], win_count[0]};
  assign lane_win_end = {win_end[1], win_end[0]};
  assign huff_win_data = win_data[C_HUFF];
  assign huff_win_count = win_count[C_HUFF];
  assign huff_win_end = win_end[C_HUFF];
  assign arith_win_data = win_data[C_ARITH];
  assign arith_win_count = win_count[C_ARITH];
  assign arith_win_end = win_end[C_ARITH];
  assign raw_win_data = win_data[C_RAW];
  assign raw_win_count = win_count[C_RAW];
  assign raw_win_end = win_end[C_RAW];

endmodule
