// ----------------------------------------------------------------------
// cdec_huffman.sv: canonical Huffman decoder of the core block
// ----------------------------------------------------------------------

module cdec_huffman (
  input  logic           clk,
  input  logic           rst,
  input  logic           test_enable,

  // Slice control
  input  logic           codec_start,
  input  logic           codec_end,

  // Selected configuration copy, table t entry e
  input  logic [2047:0]  huff_value,
  input  logic [639:0]   huff_len,
  input  logic [39:0]    huff_count,

  // Core block window
  input  logic [63:0]    win_data,
  input  logic [3:0]     win_count,
  input  logic           win_end,
  output logic [3:0]     win_take,

  // Requests from the assembler
  input  logic           req_valid,
  input  logic [2:0]     req_table,
  output logic           req_ready,
  output logic           resp_valid,
  output logic [15:0]    resp_value,
  output logic           resp_error
);

  localparam int TABLES      = 8;
  localparam int ENTRIES     = 16;
  localparam int MAX_LENGTH  = 16;
  localparam int LIMIT_WIDTH = 152;
  localparam int BUFFER      = 80;

  // Limit of length L is L+1 bits wide and starts at bit (L-1)(L+2)/2.
  function automatic int limit_lsb(input int length);
    return (length - 1) * (length + 2) / 2;
  endfunction

  function automatic logic [4:0] popcount16(input logic [15:0] bits);
    logic [4:0] sum;
    sum = '0;
    for (int i = 0; i < 16; i++) begin
      sum = sum + {4'd0, bits[i]};
    end
    return sum;
  endfunction

  // ====================================================================
  // Slice control
  // ====================================================================

  logic clear;
  logic active;

  assign clear = codec_start | codec_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (codec_start) begin
      active <= 1'b1;
    end else if (codec_end) begin
      active <= 1'b0;
    end
  end

  // ====================================================================
  // Table build
  // ====================================================================

  // Each cycle handles one code length L for all eight tables. The entries
  // of length L are counted, and limit[L] = 2 * limit[L-1] + count[L] is
  // saturated at 2^L. The buses are read from the cycle after codec_start.

  logic                    build_active;
  logic [4:0]              build_length;
  logic                    store_valid;
  logic [4:0]              store_length;
  logic                    tables_ready;
  logic [4:0]              length_count   [TABLES];
  logic [16:0]             previous_limit [TABLES];
  logic [16:0]             new_limit      [TABLES];
  logic [TABLES-1:0]       table_empty;
  logic [TABLES-1:0]       table_constant;
  logic [LIMIT_WIDTH-1:0]  table_limit    [TABLES];

  always_ff @(posedge clk) begin
    if (rst | codec_end) begin
      build_active <= 1'b0;
      build_length <= 5'd0;
    end else if (codec_start) begin
      build_active <= 1'b1;
      build_length <= 5'd1;
    end else if (build_active) begin
      build_active <= (build_length != 5'd16);
      build_length <= build_length + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      store_valid  <= 1'b0;
      store_length <= 5'd0;
      tables_ready <= 1'b0;
    end else begin
      store_valid  <= build_active;
      store_length <= build_length;
      if (store_valid && store_length == 5'd16) begin
        tables_ready <= 1'b1;
      end
    end
  end

  // Length counts
  logic count_clock;

  cdec_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (rst | build_active),
    .test_enable (test_enable),
    .gated_clk   (count_clock)
  );

  logic [4:0] count_next [TABLES];

  always_comb begin
    for (int t = 0; t < TABLES; t++) begin
      logic [15:0] same_length;
      for (int e = 0; e < ENTRIES; e++) begin
        same_length[e] = (huff_len[(t * ENTRIES + e) * 5 +: 5] == build_length)
                       && (5'(e) < huff_count[t * 5 +: 5]);
      end
      count_next[t] = popcount16(same_length);
    end
  end

  always_ff @(posedge count_clock) begin
    for (int t = 0; t < TABLES; t++) begin
      if (rst) begin
        length_count[t] <= 5'd0;
      end else begin
        length_count[t] <= count_next[t];
      end
    end
  end

  // Empty and constant tables
  logic flag_clock;

  cdec_clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (rst | (build_active && build_length == 5'd1)),
    .test_enable (test_enable),
    .gated_clk   (flag_clock)
  );

  always_ff @(posedge flag_clock) begin
    for (int t = 0; t < TABLES; t++) begin
      if (rst) begin
        table_empty[t]    <= 1'b0;
        table_constant[t] <= 1'b0;
      end else begin
        table_empty[t]    <= (huff_count[t * 5 +: 5] == 5'd0);
        table_constant[t] <= (huff_count[t * 5 +: 5] == 5'd1)
                          && (huff_len[t * ENTRIES * 5 +: 5] == 5'd0);
      end
    end
  end

  // Running limit
  always_comb begin
    for (int t = 0; t < TABLES; t++) begin
      logic [17:0] sum;
      logic [17:0] ceiling;
      sum          = {previous_limit[t], 1'b0} + {13'd0, length_count[t]};
      ceiling      = 18'd1 << store_length;
      new_limit[t] = (sum >= ceiling) ? ceiling[16:0] : sum[16:0];
    end
  end

  logic previous_clock;

  cdec_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (rst | codec_start | store_valid),
    .test_enable (test_enable),
    .gated_clk   (previous_clock)
  );

  always_ff @(posedge previous_clock) begin
    for (int t = 0; t < TABLES; t++) begin
      if (rst | codec_start) begin
        previous_limit[t] <= 17'd0;
      end else begin
        previous_limit[t] <= new_limit[t];
      end
    end
  end

  // Limit storage, one clock gate per code length
  for (genvar length = 1; length <= MAX_LENGTH; length++) begin : g_store
    localparam int LSB = limit_lsb(length);

    logic             store_clock;
    logic [length:0]  limit [TABLES];

    cdec_clock_gate u_store_gate (
      .clk         (clk),
      .enable      (rst | (store_valid && store_length == 5'(length))),
      .test_enable (test_enable),
      .gated_clk   (store_clock)
    );

    always_ff @(posedge store_clock) begin
      for (int t = 0; t < TABLES; t++) begin
        if (rst) begin
          limit[t] <= '0;
        end else begin
          limit[t] <= new_limit[t][length:0];
        end
      end
    end

    for (genvar t = 0; t < TABLES; t++) begin : g_table
      assign table_limit[t][LSB +: length + 1] = limit[t];
    end
  end

  // ====================================================================
  // Request stage
  // ====================================================================

  logic                    skid_valid;
  logic [2:0]              skid_table;
  logic                    current_valid;
  logic [2:0]              current_table;
  logic [LIMIT_WIDTH-1:0]  current_limit;
  logic                    current_empty;
  logic                    current_constant;
  logic                    accept;
  logic                    fire;
  logic                    current_free;
  logic                    current_load;
  logic [2:0]              load_table;
  logic                    skid_valid_next;

  assign accept       = req_valid & req_ready;
  assign current_free = !current_valid | fire;
  assign current_load = current_free & (skid_valid | accept) & !clear;
  assign load_table   = skid_valid ? skid_table : req_table;

  always_comb begin
    skid_valid_next = skid_valid;
    if (clear) begin
      skid_valid_next = 1'b0;
    end else if (skid_valid && current_free) begin
      skid_valid_next = 1'b0;
    end else if (accept && !current_free) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      skid_table <= 3'd0;
      req_ready  <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      if (accept && !current_free) begin
        skid_table <= req_table;
      end
      req_ready  <= tables_ready & !clear & !skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      current_valid <= 1'b0;
    end else if (current_load) begin
      current_valid <= 1'b1;
    end else if (fire) begin
      current_valid <= 1'b0;
    end
  end

  logic current_clock;

  cdec_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (rst | current_load),
    .test_enable (test_enable),
    .gated_clk   (current_clock)
  );

  always_ff @(posedge current_clock) begin
    if (rst) begin
      current_table    <= 3'd0;
      current_limit    <= '0;
      current_empty    <= 1'b0;
      current_constant <= 1'b0;
    end else begin
      current_table    <= load_table;
      current_limit    <= table_limit[load_table];
      current_empty    <= table_empty[load_table];
      current_constant <= table_constant[load_table];
    end
  end

  // ====================================================================
  // Decode and shift
  // ====================================================================

  // The bit buffer is left aligned, with the next stream bit on top and
  // zeros below bit_count. This loop is the one-cycle path.

  logic [BUFFER-1:0]       bit_buffer;
  logic [6:0]              bit_count;
  logic [2:0]              take_bytes;
  logic                    decode_error;
  logic                    hold;
  logic                    exhausted;
  logic [MAX_LENGTH:1]     below;
  logic [MAX_LENGTH:1]     hit;
  logic [MAX_LENGTH:0]     shift_select;
  logic [3:0]              index_of     [MAX_LENGTH + 1];
  logic                    short_code;
  logic                    result_error_next;
  logic [4:0]              result_length_next;
  logic [3:0]              result_index_next;

  assign hold      = decode_error | current_empty | current_constant;
  assign exhausted = win_end & (win_count == 4'd0);
  assign fire      = current_valid & (hold | (bit_count >= 7'd16) | exhausted);

  // Limit comparisons
  for (genvar length = 1; length <= MAX_LENGTH; length++) begin : g_compare
    localparam int LSB = limit_lsb(length);

    logic [length-1:0] code;
    logic [3:0]        code_low;
    logic [3:0]        first;

    assign code      = bit_buffer[BUFFER - 1 -: length];
    assign code_low  = 4'(code);
    assign below[length] = {1'b0, code} < current_limit[LSB +: length + 1];

    // First code, twice the limit one length below
    if (length == 1) begin : g_first
      assign first = 4'd0;
    end else begin : g_first
      localparam int PREVIOUS_LSB = limit_lsb(length - 1);
      assign first = 4'({current_limit[PREVIOUS_LSB +: length], 1'b0});
    end

    assign index_of[length] = code_low - first;
  end

  assign index_of[0] = 4'd0;

  // One-hot code length from the rising limits
  always_comb begin
    hit[1] = below[1];
    for (int length = 2; length <= MAX_LENGTH; length++) begin
      hit[length] = below[length] & !below[length - 1];
    end
  end

  always_comb begin
    shift_select[0] = !fire | hold;
    for (int length = 1; length <= MAX_LENGTH; length++) begin
      shift_select[length] = fire & !hold & hit[length];
    end
  end

  // Refill, in parallel with the compare
  logic [31:0]        insert_word;
  logic [BUFFER-1:0]  insert;
  logic [BUFFER-1:0]  merged;
  logic [6:0]         base_count;
  logic [BUFFER-1:0]  next_buffer;
  logic [6:0]         next_count;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      insert_word[31 - 8 * k -: 8] = (3'(k) < take_bytes) ? win_data[8 * k +: 8] : 8'd0;
    end
  end

  assign insert     = {insert_word, (BUFFER - 32)'(0)} >> bit_count;
  assign merged     = bit_buffer | insert;
  assign base_count = bit_count + {1'b0, take_bytes, 3'd0};

  always_comb begin
    next_buffer = '0;
    next_count  = '0;
    for (int length = 0; length <= MAX_LENGTH; length++) begin
      next_buffer = next_buffer | ({BUFFER{shift_select[length]}} & (merged << length));
      next_count  = next_count | ({7{shift_select[length]}} & (base_count - 7'(length)));
    end
  end

  logic buffer_clock;

  cdec_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (rst | clear | fire | (take_bytes != 3'd0)),
    .test_enable (test_enable),
    .gated_clk   (buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    if (rst | clear) begin
      bit_buffer <= '0;
      bit_count  <= '0;
    end else begin
      bit_buffer <= next_buffer;
      bit_count  <= next_count;
    end
  end

  // Take up to four bytes when they will fit in the next cycle. The
  // decision is registered, so the bytes taken are the front of the
  // window in the cycle after. With 80 bits and the limit at 48, 16-bit
  // codes decode every cycle while the window has bytes.
  logic [3:0] available;
  logic [2:0] take_next;

  assign available = win_count - {1'b0, take_bytes};

  always_comb begin
    take_next = 3'd0;
    if (active && !clear && base_count <= 7'(BUFFER - 32)) begin
      take_next = (available > 4'd4) ? 3'd4 : available[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      take_bytes <= 3'd0;
    end else begin
      take_bytes <= take_next;
    end
  end

  assign win_take = {1'b0, take_bytes};

  // Result of the decode
  always_comb begin
    short_code         = 1'b0;
    result_length_next = 5'd0;
    result_index_next  = 4'd0;
    for (int length = 1; length <= MAX_LENGTH; length++) begin
      if (hit[length]) begin
        short_code         = short_code | (7'(length) > bit_count);
        result_length_next = result_length_next | 5'(length);
        result_index_next  = result_index_next | index_of[length];
      end
    end
    if (current_constant) begin
      result_length_next = 5'd0;
      result_index_next  = 4'd0;
    end
    result_error_next = decode_error | current_empty
                      | (!current_constant & (!below[MAX_LENGTH] | short_code));
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      decode_error <= 1'b0;
    end else if (fire && result_error_next) begin
      decode_error <= 1'b1;
    end
  end

  // ====================================================================
  // Value lookup
  // ====================================================================

  // The index within a length picks the entry in table order. Entries of
  // that length are matched, counted below each entry, and compared with
  // the index.

  logic        result_valid;
  logic [2:0]  result_table;
  logic [4:0]  result_length;
  logic [3:0]  result_index;
  logic        result_error;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= fire;
    end
  end

  logic result_clock;

  cdec_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (rst | fire),
    .test_enable (test_enable),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock) begin
    if (rst) begin
      result_table  <= 3'd0;
      result_length <= 5'd0;
      result_index  <= 4'd0;
      result_error  <= 1'b0;
    end else begin
      result_table  <= current_table;
      result_length <= result_length_next;
      result_index  <= result_index_next;
      result_error  <= result_error_next;
    end
  end

  // Entries of the decoded length
  logic                match_valid;
  logic [2:0]          match_table;
  logic [3:0]          match_index;
  logic                match_error;
  logic [ENTRIES-1:0]  match;
  logic [ENTRIES-1:0]  match_next;
  logic [4:0]          result_count;

  assign result_count = huff_count[result_table * 5 +: 5];

  always_comb begin
    // The table is chosen by comparison, one fixed slice per table: a
    // part-select at a variable offset would describe a shifter over
    // all eight tables.
    for (int e = 0; e < ENTRIES; e++) begin
      match_next[e] = 1'b0;
      for (int t = 0; t < TABLES; t++) begin
        if (result_table == 3'(t)) begin
          match_next[e] = (huff_len[(t * ENTRIES + e) * 5 +: 5] == result_length)
                        && (5'(e) < result_count);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= result_valid;
    end
  end

  logic match_clock;

  cdec_clock_gate u_match_gate (
    .clk         (clk),
    .enable      (rst | result_valid),
    .test_enable (test_enable),
    .gated_clk   (match_clock)
  );

  always_ff @(posedge match_clock) begin
    if (rst) begin
      match_table <= 3'd0;
      match_index <= 4'd0;
      match_error <= 1'b0;
      match       <= '0;
    end else begin
      match_table <= result_table;
      match_index <= result_index;
      match_error <= result_error;
      match       <= match_next;
    end
  end

  // Entry select
  logic                select_valid;
  logic [2:0]          select_table;
  logic                select_error;
  logic [ENTRIES-1:0]  select;
  logic [ENTRIES-1:0]  select_next;

  always_comb begin
    logic [3:0] rank;
    rank = 4'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      select_next[e] = match[e] && (rank == match_index);
      rank           = rank + {3'd0, match[e]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= match_valid;
    end
  end

  logic select_clock;

  cdec_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (rst | match_valid),
    .test_enable (test_enable),
    .gated_clk   (select_clock)
  );

  always_ff @(posedge select_clock) begin
    if (rst) begin
      select_table <= 3'd0;
      select_error <= 1'b0;
      select       <= '0;
    end else begin
      select_table <= match_table;
      select_error <= match_error;
      select       <= match_error ? '0 : select_next;
    end
  end

  // Response
  logic [15:0] value_next;

  always_comb begin
    value_next = 16'd0;
    for (int t = 0; t < TABLES; t++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        value_next = value_next
                   | ({16{select[e] && (select_table == 3'(t))}}
                      & huff_value[(t * ENTRIES + e) * 16 +: 16]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      resp_valid <= 1'b0;
    end else begin
      resp_valid <= select_valid;
    end
  end

  logic response_clock;

  cdec_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (rst | select_valid),
    .test_enable (test_enable),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    if (rst) begin
      resp_value <= 16'd0;
      resp_error <= 1'b0;
    end else begin
      resp_value <= value_next;
      resp_error <= select_error;
    end
  end

endmodule
