// ----------------------------------------------------------------------
// cdec_config.sv: two copies of the slice configuration
// ----------------------------------------------------------------------

module cdec_config (
  input  logic           clk,
  input  logic           rst,
  input  logic           test_enable,

  // Configuration beats
  input  logic           cfg_valid,
  input  logic [255:0]   cfg_data,
  input  logic [31:0]    cfg_keep,
  input  logic           cfg_last,
  input  logic           cfg_buffer,
  output logic           cfg_ready,

  // Copy status
  output logic [1:0]     cfg_done,
  output logic [7:0]     cfg_code,

  // Selected copy
  input  logic           sel,
  output logic [2047:0]  huff_value,
  output logic [639:0]   huff_len,
  output logic [39:0]    huff_count,
  output logic [511:0]   arith_sym,
  output logic [6:0]     arith_count
);

  // ====================================================================
  // Constants
  // ====================================================================

  localparam logic [3:0] CODE_OK      = 4'd0;
  localparam logic [3:0] CODE_SYMBOLS = 4'd3;
  localparam logic [3:0] CODE_MAP     = 4'd4;

  // Codec of each series in profile order
  function automatic logic [7:0] profile_codec(input logic [3:0] index);
    case (index)
      4'd4: return 8'd3;
      4'd9: return 8'd2;
      4'd10: return 8'd2;
      default: return 8'd1;
    endcase
  endfunction

  localparam logic [3:0] S_TYPE       = 4'd0;
  localparam logic [3:0] S_MAP        = 4'd1;
  localparam logic [3:0] S_HCOUNT     = 4'd2;
  localparam logic [3:0] S_HLOW       = 4'd3;
  localparam logic [3:0] S_HHIGH      = 4'd4;
  localparam logic [3:0] S_HLEN       = 4'd5;
  localparam logic [3:0] S_ACOUNT     = 4'd6;
  localparam logic [3:0] S_ASYM       = 4'd7;
  localparam logic [3:0] S_END        = 4'd8;
  localparam logic [3:0] S_STOP       = 4'd9;

  // ====================================================================
  // Beat register
  // ====================================================================

  logic           beat_valid;
  logic [255:0]   beat_data;
  logic           beat_last;
  logic [5:0]     beat_bytes;
  logic           copy_q;
  logic           first_beat;
  logic           beat_clk;
  logic           beat_take;
  logic           beat_finish;
  logic [5:0]     keep_span;

  assign cfg_ready = !beat_valid;
  assign beat_take = cfg_valid && !beat_valid;

  // Bytes up to the highest enabled one
  always_comb begin
    keep_span = 6'd0;
    for (int i = 0; i < 32; i++) begin
      if (cfg_keep[i]) begin
        keep_span = 6'(i + 1);
      end
    end
  end

  cdec_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_take || rst),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (rst) begin
      beat_data <= '0;
      beat_last <= 1'b0;
      beat_bytes <= 6'd0;
    end else begin
      beat_data <= cfg_data;
      beat_last <= cfg_last;
      beat_bytes <= cfg_last ? keep_span : 6'd32;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      first_beat <= 1'b1;
      copy_q <= 1'b0;
    end else begin
      if (beat_take) begin
        beat_valid <= 1'b1;
        if (first_beat) begin
          copy_q <= cfg_buffer;
        end
        first_beat <= cfg_last;
      end else if (beat_finish) begin
        beat_valid <= 1'b0;
      end
    end
  end

  // ====================================================================
  // Byte walk
  // ====================================================================

  logic [3:0]     state;
  logic [5:0]     pos;
  logic [3:0]     map_index;
  logic [2:0]     table_index;
  logic [7:0]     entry_count;
  logic [3:0]     entry_index;
  logic [7:0]     value_low;
  logic [6:0]     symbol_index;
  logic [7:0]     symbol_count;
  logic [3:0]     code_q;
  logic           have_byte;
  logic [7:0]     byte_now;
  logic           packet_end;
  logic           last_table;
  logic           last_entry;

  assign have_byte = beat_valid && (pos < beat_bytes);
  assign byte_now = beat_data[pos[4:0]*8 +: 8];
  assign beat_finish = beat_valid && !have_byte;
  assign packet_end = beat_finish && beat_last;
  assign last_table = (table_index == 3'd7);
  assign last_entry = (4'(entry_count - 8'd1) == entry_index);

  // Storage write strobes
  logic           write_count;
  logic           write_entry;
  logic           write_arith_count;
  logic           write_symbol;

  assign write_count = have_byte && (state == S_HCOUNT) && (byte_now <= 8'd16);
  assign write_entry = have_byte && (state == S_HLEN) && (byte_now <= 8'd16) && !((byte_now == 8'd0) && (entry_count > 8'd1));
  assign write_arith_count = have_byte && (state == S_ACOUNT) && (byte_now != 8'd0) && (byte_now <= 8'd64);
  assign write_symbol = have_byte && (state == S_ASYM);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_TYPE;
      pos <= 6'd0;
      map_index <= 4'd0;
      table_index <= 3'd0;
      entry_count <= 8'd0;
      entry_index <= 4'd0;
      value_low <= 8'd0;
      symbol_index <= 7'd0;
      symbol_count <= 8'd0;
      code_q <= CODE_OK;
    end else if (beat_finish) begin
      pos <= 6'd0;
      if (packet_end) begin
        state <= S_TYPE;
        map_index <= 4'd0;
        table_index <= 3'd0;
        code_q <= CODE_OK;
      end
    end else if (have_byte) begin
      pos <= pos + 6'd1;
      case (state)
        S_TYPE: begin
          state <= S_MAP;
        end
        S_MAP: begin
          map_index <= map_index + 4'd1;
          if (byte_now != profile_codec(map_index)) begin
            code_q <= CODE_MAP;
            state <= S_STOP;
          end else if (map_index == 4'd10) begin
            state <= S_HCOUNT;
          end
        end
        S_HCOUNT: begin
          entry_count <= byte_now;
          entry_index <= 4'd0;
          if (byte_now > 8'd16) begin
            code_q <= CODE_MAP;
            state <= S_STOP;
          end else if (byte_now != 8'd0) begin
            state <= S_HLOW;
          end else if (last_table) begin
            state <= S_ACOUNT;
          end else begin
            table_index <= table_index + 3'd1;
          end
        end
        S_HLOW: begin
          value_low <= byte_now;
          state <= S_HHIGH;
        end
        S_HHIGH: begin
          state <= S_HLEN;
        end
        S_HLEN: begin
          entry_index <= entry_index + 4'd1;
          if (!write_entry) begin
            code_q <= CODE_MAP;
            state <= S_STOP;
          end else if (!last_entry) begin
            state <= S_HLOW;
          end else if (last_table) begin
            state <= S_ACOUNT;
          end else begin
            table_index <= table_index + 3'd1;
            state <= S_HCOUNT;
          end
        end
        S_ACOUNT: begin
          symbol_count <= byte_now;
          symbol_index <= 7'd0;
          if (byte_now == 8'd0) begin
            code_q <= CODE_MAP;
            state <= S_STOP;
          end else if (byte_now > 8'd64) begin
            code_q <= CODE_SYMBOLS;
            state <= S_STOP;
          end else begin
            state <= S_ASYM;
          end
        end
        S_ASYM: begin
          symbol_index <= symbol_index + 7'd1;
          if (8'(symbol_index) == (symbol_count - 8'd1)) begin
            state <= S_END;
          end
        end
        S_END: begin
          code_q <= CODE_MAP;
          state <= S_STOP;
        end
        default: begin
        end
      endcase
    end
  end

  // Value byte held for the length byte that follows it
  logic [7:0]     value_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      value_high <= 8'd0;
    end else if (have_byte && (state == S_HHIGH)) begin
      value_high <= byte_now;
    end
  end

  // ====================================================================
  // Copy status
  // ====================================================================

  logic [3:0]     final_code;

  // A packet that ends inside a field fails the map check.
  always_comb begin
    if ((state == S_END) || (state == S_STOP)) begin
      final_code = code_q;
    end else begin
      final_code = CODE_MAP;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_done <= 2'b00;
      cfg_code <= 8'd0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (beat_take && first_beat && (cfg_buffer == c[0])) begin
          cfg_done[c] <= 1'b0;
        end else if (packet_end && (copy_q == c[0])) begin
          cfg_done[c] <= 1'b1;
          cfg_code[4*c +: 4] <= final_code;
        end
      end
    end
  end

  // ====================================================================
  // Configuration copies
  // ====================================================================

  logic [20:0]    entry_word;
  logic [7:0]     symbol_word;
  logic           entry_write_q;
  logic           symbol_write_q;
  logic           write_copy_q;
  logic [2:0]     write_table_q;
  logic [3:0]     write_entry_q;
  logic [5:0]     write_symbol_q;
  logic [20:0]    entry_data_q;
  logic [7:0]     symbol_data_q;
  logic [5375:0]  entry_flat;
  logic [1023:0]  symbol_flat;
  logic [4:0]     count_store  [2][8];
  logic [6:0]     arith_store  [2];

  // Writes are registered once, since their data fans out to every entry.
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_write_q <= 1'b0;
      symbol_write_q <= 1'b0;
      write_copy_q <= 1'b0;
      write_table_q <= 3'd0;
      write_entry_q <= 4'd0;
      write_symbol_q <= 6'd0;
      entry_data_q <= 21'd0;
      symbol_data_q <= 8'd0;
    end else begin
      entry_write_q <= write_entry;
      symbol_write_q <= write_symbol;
      write_copy_q <= copy_q;
      write_table_q <= table_index;
      write_entry_q <= entry_index;
      write_symbol_q <= symbol_index[5:0];
      if (write_entry) begin
        entry_data_q <= {value_high, value_low, byte_now[4:0]};
      end
      if (write_symbol) begin
        symbol_data_q <= byte_now;
      end
    end
  end

  // Shared write data, so that the reset costs one gate per bit
  assign entry_word = rst ? 21'd0 : entry_data_q;
  assign symbol_word = rst ? 8'd0 : symbol_data_q;

  for (genvar c = 0; c < 2; c++) begin : g_copy
    for (genvar t = 0; t < 8; t++) begin : g_table
      for (genvar e = 0; e < 16; e++) begin : g_entry
        logic        entry_clk;
        logic [20:0] entry_q;

        cdec_clock_gate u_entry_gate (
          .clk         (clk),
          .enable      (rst || (entry_write_q && (write_copy_q == c) && (write_table_q == t) && (write_entry_q == e))),
          .test_enable (test_enable),
          .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          entry_q <= entry_word;
        end

        assign entry_flat[((c*8+t)*16+e)*21 +: 21] = entry_q;
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          count_store[c][t] <= 5'd0;
        end else if (write_count && (copy_q == c) && (table_index == t)) begin
          count_store[c][t] <= byte_now[4:0];
        end
      end
    end

    for (genvar k = 0; k < 64; k++) begin : g_symbol
      logic       symbol_clk;
      logic [7:0] symbol_q;

      cdec_clock_gate u_symbol_gate (
        .clk         (clk),
        .enable      (rst || (symbol_write_q && (write_copy_q == c) && (write_symbol_q == k))),
        .test_enable (test_enable),
        .gated_clk   (symbol_clk)
      );

      always_ff @(posedge symbol_clk) begin
        symbol_q <= symbol_word;
      end

      assign symbol_flat[(c*64+k)*8 +: 8] = symbol_q;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        arith_store[c] <= 7'd0;
      end else if (write_arith_count && (copy_q == c)) begin
        arith_store[c] <= byte_now[6:0];
      end
    end
  end

  // ====================================================================
  // Selected copy
  // ====================================================================

  logic           sel_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sel_q <= 1'b0;
    end else begin
      sel_q <= sel;
    end
  end

  always_comb begin
    // Each field is a two-way select between fixed slices of the two
    // copies: a part-select at an offset that depends on sel_q would
    // describe a shifter over the whole 5,376-bit vector.
    for (int t = 0; t < 8; t++) begin
      for (int e = 0; e < 16; e++) begin
        huff_value[(t*16+e)*16 +: 16] = sel_q ? entry_flat[((8+t)*16+e)*21+5 +: 16]
                                              : entry_flat[(t*16+e)*21+5 +: 16];
        huff_len[(t*16+e)*5 +: 5] = sel_q ? entry_flat[((8+t)*16+e)*21 +: 5]
                                          : entry_flat[(t*16+e)*21 +: 5];
      end
      huff_count[t*5 +: 5] = count_store[sel_q][t];
    end
    for (int k = 0; k < 64; k++) begin
      arith_sym[k*8 +: 8] = sel_q ? symbol_flat[(64+k)*8 +: 8]
                                  : symbol_flat[k*8 +: 8];
    end
    arith_count = arith_store[sel_q];
  end

endmodule
