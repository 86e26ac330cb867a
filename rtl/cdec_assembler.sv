// ----------------------------------------------------------------------
// cdec_assembler.sv: record walk and output beat builder
// ----------------------------------------------------------------------

module cdec_assembler (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         host_reset,

  // slice descriptors from the arbiter
  input  logic         slice_valid,
  output logic         slice_ready,
  input  logic [1:0]   slice_kind,
  input  logic [3:0]   slice_code,
  input  logic [12:0]  slice_length,
  input  logic [15:0]  slice_records,
  input  logic [31:0]  slice_record_counter,
  input  logic [15:0]  slice_number,
  input  logic [11:0]  slice_bases_size,
  input  logic [11:0]  slice_quals_size,
  input  logic [1:0]   slice_started,
  output logic         slice_done,

  // Huffman unit
  output logic         huff_req_valid,
  output logic [2:0]   huff_req_table,
  input  logic         huff_req_ready,
  input  logic         huff_resp_valid,
  input  logic [15:0]  huff_resp_value,
  input  logic         huff_resp_error,

  // mapping qualities from the arithmetic unit
  input  logic         mq_valid,
  input  logic [7:0]   mq_data,
  output logic         mq_ready,
  output logic         mq_drop,
  input  logic         arith_error,

  // bases, lane 0 series buffer
  input  logic [63:0]  bases_win_data,
  input  logic [3:0]   bases_win_count,
  input  logic         bases_win_end,
  input  logic [11:0]  bases_win_avail,
  output logic [3:0]   bases_win_take,
  output logic         bases_release,
  input  logic         bases_error,

  // qualities, lane 1 series buffer
  input  logic [63:0]  quals_win_data,
  input  logic [3:0]   quals_win_count,
  input  logic         quals_win_end,
  input  logic [11:0]  quals_win_avail,
  output logic [3:0]   quals_win_take,
  output logic         quals_release,
  input  logic         quals_error,

  // stored raw slice from the arbiter
  input  logic [63:0]  raw_win_data,
  input  logic [3:0]   raw_win_count,
  output logic [3:0]   raw_win_take,

  // oversize slice from the parser
  input  logic         pt_valid,
  input  logic [255:0] pt_data,
  input  logic [31:0]  pt_keep,
  input  logic         pt_last,
  output logic         pt_ready,

  // output FIFO write side
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_tdata,
  output logic [31:0]  out_tkeep,
  output logic [7:0]   out_tuser,
  output logic         out_tlast,
  output logic [15:0]  out_slice,
  output logic [31:0]  out_counter,
  input  logic [3:0]   out_read_count
);

  // ====================================================================
  // Constants
  // ====================================================================

  localparam logic [1:0] KIND_STORED  = 2'd0;
  localparam logic [1:0] KIND_PASS    = 2'd1;

  localparam logic [3:0] CODE_OK         = 4'd0;
  localparam logic [3:0] CODE_MALFORMED  = 4'd6;
  localparam logic [3:0] CODE_DECODE     = 4'd7;
  localparam logic [3:0] CODE_HOST_RESET = 4'd8;

  // decode causes, byte 5 of a DECODE status beat
  localparam logic [2:0] CAUSE_NONE    = 3'd0;
  localparam logic [2:0] CAUSE_HUFFMAN = 3'd1;
  localparam logic [2:0] CAUSE_ARITH   = 3'd2;
  localparam logic [2:0] CAUSE_SERIES  = 3'd3;
  localparam logic [2:0] CAUSE_TRAIL   = 3'd4;

  localparam logic [1:0] TYPE_RECORD = 2'd0;
  localparam logic [1:0] TYPE_RAW    = 2'd1;
  localparam logic [1:0] TYPE_STATUS = 2'd2;

  localparam logic [2:0] STEP_BF = 3'd0;
  localparam logic [2:0] STEP_CF = 3'd1;
  localparam logic [2:0] STEP_RL = 3'd2;
  localparam logic [2:0] STEP_AP = 3'd3;
  localparam logic [2:0] STEP_NP = 3'd4;
  localparam logic [2:0] STEP_TS = 3'd5;
  localparam logic [2:0] STEP_FN = 3'd6;
  localparam logic [2:0] STEP_FP = 3'd7;

  // cycles into a host reset at which the accepted count is final
  localparam logic [2:0] HOLD_SNAPSHOT = 3'd6;

  typedef enum logic [3:0] {
    S_IDLE,
    S_HUFF_REQ,
    S_HUFF_WAIT,
    S_HEADER,
    S_SERIES,
    S_TRAIL,
    S_RAW,
    S_PASS,
    S_STATUS,
    S_STATUS_PUSH,
    S_ABORT,
    S_ABORT_PUSH,
    S_DRAIN_PASS,
    S_DONE
  } state_t;

  // ====================================================================
  // Declarations
  // ====================================================================

  state_t       state;
  logic         take_slice;
  logic         host_pending;
  logic         load_ok;
  logic         push;

  // slice context
  logic         slice_clk;
  logic         is_decode;
  logic         is_pass;
  logic [1:0]   context_started;
  logic [15:0]  context_number;
  logic [15:0]  context_records;
  logic [31:0]  context_counter;
  logic [11:0]  bases_left;
  logic [11:0]  quals_left;
  logic [12:0]  raw_left;
  logic         current_open;
  logic         pass_done;
  logic         lane_failed;
  logic         arith_failed;
  logic [3:0]   status_code;
  logic [2:0]   decode_cause;
  logic         slice_raw;

  // record walk
  logic [15:0]  record_index;
  logic [15:0]  records_sent;
  logic [11:0]  bases_sent;
  logic [7:0]   record_rl;
  logic [2:0]   step;
  logic [1:0]   fp_index;
  logic [15:0]  field_value [7];
  logic [15:0]  fp_value [4];
  logic [7:0]   mq_value;
  logic         mq_have;
  logic         response;
  logic [2:0]   next_step;
  logic         response_bad;
  logic         walk_last_field;
  logic [7:0]   cf_value;
  logic [7:0]   rl_value;
  logic [2:0]   fn_value;
  logic         detached;

  // byte window take
  logic         series_quals;
  logic [7:0]   series_left;
  logic [5:0]   fill_pos;
  logic [63:0]  source_data;
  logic [3:0]   source_count;
  logic         byte_phase;
  logic         byte_active;
  logic [12:0]  source_left;
  logic [5:0]   room;
  logic [5:0]   need;
  logic [3:0]   take;
  logic         take_fire;
  logic [5:0]   fill_end;
  logic         beat_full;
  logic         chunk_last;
  logic         take_ok;
  logic         stage_clk;
  logic         stage_valid;
  logic [63:0]  stage_data;
  logic [31:0]  stage_mask;
  logic         stage_clear;
  logic         stage_full;
  logic         stage_last;
  logic         stage_quals;
  logic [5:0]   stage_end;
  logic [63:0]  rotated;
  logic [31:0]  byte_write;
  logic         read_fits;
  logic         bases_failed;
  logic         quals_failed;
  logic         bytes_ready;
  logic         bytes_missing;

  // output register loads
  logic         load_header;
  logic         load_status;
  logic         load_abort_status;
  logic         load_resend;
  logic         load_pass;
  logic         load_full;
  logic         out_clk;
  logic [255:0] full_data;
  logic [31:0]  full_keep;
  logic [7:0]   full_user;
  logic         full_last;
  logic [15:0]  full_slice;
  logic [31:0]  full_counter;
  logic         out_is_status;
  logic         out_is_resend;

  // host reset and open slices
  logic [2:0]   hold_count;
  logic         freeze;
  logic         freeze_start;
  logic [3:0]   push_count;
  logic [1:0]   beat_kind [16];
  logic         record_push;
  logic         sent_clk;
  logic [7:0]   beat_rl [8];
  logic [7:0]   walk_rl;
  logic         walking;
  logic [3:0]   walk_position;
  logic [2:0]   walk_entry;
  logic [3:0]   walk_left;
  logic         walk_end;
  logic         walk_record_end;
  logic         walk_status;
  logic         resending;
  logic [2:0]   resend_pointer;
  logic [3:0]   resend_left;
  logic [15:0]  resend_slice;
  logic [2:0]   open_head;
  logic [2:0]   open_tail;
  logic [3:0]   open_count;
  logic [15:0]  open_first_slice;
  logic [15:0]  open_records [8];
  logic [11:0]  open_bases [8];
  logic [31:0]  open_counter [8];
  logic [3:0]   open_index [8];
  logic         open_undecoded [8];
  logic         open_push;
  logic         open_retire;
  logic [3:0]   head_offset;

  // ====================================================================
  // Host reset tracking
  // ====================================================================

  // The read count keeps following the host side into a host reset until
  // the output FIFO holds it at zero from the reset's eighth cycle on. It
  // is taken at the snapshot, in the seventh, and ignored until the reset
  // ends.
  always_ff @(posedge clk) begin
    if (rst | !host_reset) begin
      hold_count <= '0;
    end else if (hold_count != 3'd7) begin
      hold_count <= hold_count + 3'd1;
    end
  end

  assign freeze_start = host_reset & (hold_count == HOLD_SNAPSHOT);
  assign freeze       = host_reset & (hold_count > HOLD_SNAPSHOT);
  assign host_pending = host_reset | resending;
  assign load_ok      = !out_valid & !host_pending & !stage_valid;
  assign take_ok      = !out_valid & !host_pending & !(stage_valid & stage_full);
  assign push         = out_valid & out_ready;

  // The push count follows the FIFO write pointer, which the host reset
  // clears. It is cleared once the walk below no longer needs it.
  always_ff @(posedge clk) begin
    if (rst | walk_end) begin
      push_count <= '0;
    end else if (push) begin
      push_count <= push_count + 4'd1;
    end
  end

  // kind of each beat in the FIFO, by push count
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 16; i++) begin
        beat_kind[i] <= '0;
      end
    end else if (push) begin
      beat_kind[push_count] <= {out_is_status, out_tlast & (out_tuser[1:0] == TYPE_RECORD)};
    end
  end

  assign record_push = push & out_tlast & (out_tuser[1:0] == TYPE_RECORD);

  // One gate serves the RL of each record end and the bases sent. Both
  // change at most once a record, and a gate per RL entry would add more
  // clock pin load than it takes off.
  cdec_clock_gate u_sent_gate (
    .clk         (clk),
    .enable      (record_push | (walk_record_end & (walk_left == '0)) | take_slice | rst),
    .test_enable (test_enable),
    .gated_clk   (sent_clk)
  );

  // RL of each record end in the FIFO. At most eight beats are in the FIFO
  // between the read count and the push count, so the low three bits of
  // the push count tell them apart.
  always_ff @(posedge sent_clk) begin
    if (rst) begin
      for (int i = 0; i < 8; i++) begin
        beat_rl[i] <= '0;
      end
    end else if (record_push) begin
      beat_rl[push_count[2:0]] <= record_rl;
    end
  end

  assign walk_rl = beat_rl[walk_position[2:0]];

  // Beats still in the FIFO at the snapshot are lost. The walk visits them
  // in order and takes each record they end off its slice's count, so that
  // a HOST_RESET status counts only records the host has accepted.
  assign walk_end        = walking & (walk_position == push_count);
  assign walk_record_end = walking & !walk_end & beat_kind[walk_position][0];
  assign walk_status     = walking & !walk_end & beat_kind[walk_position][1];

  always_ff @(posedge clk) begin
    if (rst) begin
      walking       <= 1'b0;
      walk_position <= '0;
      walk_entry    <= '0;
      walk_left     <= '0;
    end else if (freeze_start) begin
      walking       <= 1'b1;
      walk_position <= out_read_count;
      walk_entry    <= open_head;
      walk_left     <= open_count;
    end else if (walk_end) begin
      walking <= 1'b0;
    end else if (walking) begin
      walk_position <= walk_position + 4'd1;
      if (walk_status & (walk_left != '0)) begin
        walk_entry <= walk_entry + 3'd1;
        walk_left  <= walk_left - 4'd1;
      end
    end
  end

  // ====================================================================
  // Open slices
  // ====================================================================

  // Every status beat in the FIFO keeps its slice open until the host side
  // has accepted it. Entries are numbered from open_first_slice upwards.
  assign head_offset = open_index[open_head] - out_read_count;

  assign open_retire = (open_count != '0) & !freeze & !freeze_start & (head_offset >= 4'd8)
                     & !(resending & (resend_left == open_count));

  assign open_push = push & out_is_status & !out_is_resend;

  for (genvar i = 0; i < 8; i++) begin : g_open
    logic        open_clk;
    logic        entry_new;
    logic        entry_resend;
    logic        entry_walk;
    logic [15:0] records_q;
    logic [11:0] bases_q;
    logic [31:0] counter_q;
    logic [3:0]  index_q;
    logic        undecoded_q;

    assign entry_new    = open_push & (open_tail == i);
    assign entry_resend = push & out_is_resend & (resend_pointer == i);
    assign entry_walk   = walk_record_end & (walk_left != '0) & (walk_entry == i);

    cdec_clock_gate u_open_gate (
      .clk         (clk),
      .enable      (entry_new | entry_resend | entry_walk | rst),
      .test_enable (test_enable),
      .gated_clk   (open_clk)
    );

    always_ff @(posedge open_clk) begin
      if (rst) begin
        records_q   <= '0;
        bases_q     <= '0;
        counter_q   <= '0;
        index_q     <= '0;
        undecoded_q <= 1'b0;
      end else if (entry_walk) begin
        records_q <= records_q - 16'd1;
        bases_q   <= bases_q - {4'd0, walk_rl};
      end else begin
        if (entry_new) begin
          records_q   <= out_tdata[31:16];
          bases_q     <= out_tdata[107:96];
          counter_q   <= out_tdata[95:64];
          undecoded_q <= out_tuser[3];
        end
        index_q <= push_count;
      end
    end

    assign open_records[i]   = records_q;
    assign open_bases[i]     = bases_q;
    assign open_counter[i]   = counter_q;
    assign open_index[i]     = index_q;
    assign open_undecoded[i] = undecoded_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open_head        <= '0;
      open_tail        <= '0;
      open_count       <= '0;
      open_first_slice <= '0;
    end else begin
      if (open_push) begin
        open_tail <= open_tail + 3'd1;
      end
      if (open_retire) begin
        open_head <= open_head + 3'd1;
      end
      open_count <= open_count + {3'd0, open_push} - {3'd0, open_retire};
      if (open_push & ((open_count == 4'd0) | ((open_count == 4'd1) & open_retire))) begin
        open_first_slice <= out_slice;
      end else if (open_retire) begin
        open_first_slice <= open_first_slice + 16'd1;
      end
    end
  end

  // HOST_RESET status beats, one per open entry, oldest first
  always_ff @(posedge clk) begin
    if (rst) begin
      resending      <= 1'b0;
      resend_pointer <= '0;
      resend_left    <= '0;
      resend_slice   <= '0;
    end else if (freeze_start) begin
      resending      <= 1'b1;
      resend_pointer <= open_head;
      resend_left    <= open_count;
      resend_slice   <= open_first_slice;
    end else if (push & out_is_resend) begin
      resend_pointer <= resend_pointer + 3'd1;
      resend_left    <= resend_left - 4'd1;
      resend_slice   <= resend_slice + 16'd1;
    end else if (resending & !host_reset & !walking & !out_valid & (resend_left == '0)) begin
      resending <= 1'b0;
    end
  end

  assign load_resend = resending & !host_reset & !walking & !out_valid & !stage_valid
                     & (resend_left != '0);

  // ====================================================================
  // Slice context
  // ====================================================================

  assign slice_ready = (state == S_IDLE) & !host_pending;
  assign take_slice  = slice_valid & slice_ready;

  cdec_clock_gate u_slice_gate (
    .clk         (clk),
    .enable      (take_slice | rst),
    .test_enable (test_enable),
    .gated_clk   (slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    if (rst) begin
      is_decode       <= 1'b0;
      is_pass         <= 1'b0;
      slice_raw       <= 1'b0;
      context_started <= '0;
      context_number  <= '0;
      context_records <= '0;
      context_counter <= '0;
    end else begin
      is_decode       <= (slice_kind == KIND_STORED) & (slice_code == CODE_OK);
      is_pass         <= (slice_kind == KIND_PASS);
      slice_raw       <= (slice_kind == KIND_PASS) | ((slice_kind == KIND_STORED) & (slice_code != CODE_OK));
      context_started <= slice_started;
      context_number  <= slice_number;
      context_records <= slice_records;
      context_counter <= (slice_kind == KIND_STORED) ? slice_record_counter : 32'd0;
    end
  end

  // ====================================================================
  // Huffman walk
  // ====================================================================

  assign huff_req_valid = (state == S_HUFF_REQ);
  assign huff_req_table = step;

  assign response = (state == S_HUFF_WAIT) & huff_resp_valid;

  assign cf_value = field_value[STEP_CF][7:0];
  assign rl_value = field_value[STEP_RL][7:0];
  assign fn_value = field_value[STEP_FN][2:0];
  assign detached = cf_value[1];

  // RL outside 1 to 255 and FN above 4 stop the walk
  always_comb begin
    response_bad = huff_resp_error;
    if (step == STEP_RL) begin
      response_bad = huff_resp_error | (huff_resp_value[15:8] != 8'd0) | (huff_resp_value == 16'd0);
    end else if (step == STEP_FN) begin
      response_bad = huff_resp_error | (huff_resp_value > 16'd4);
    end
  end

  always_comb begin
    next_step       = step + 3'd1;
    walk_last_field = 1'b0;
    case (step)
      STEP_AP: begin
        next_step = detached ? STEP_NP : STEP_FN;
      end
      STEP_FN: begin
        next_step       = STEP_FP;
        walk_last_field = (huff_resp_value[7:0] == 8'd0);
      end
      STEP_FP: begin
        next_step       = STEP_FP;
        walk_last_field = ({1'b0, fp_index} + 3'd1 == fn_value);
      end
      default: begin
      end
    endcase
  end

  for (genvar i = 0; i < 7; i++) begin : g_field
    logic field_clk;

    logic [15:0] field_q;

    cdec_clock_gate u_field_gate (
      .clk         (clk),
      .enable      ((response & (step == i)) | rst),
      .test_enable (test_enable),
      .gated_clk   (field_clk)
    );

    always_ff @(posedge field_clk) begin
      if (rst) begin
        field_q <= '0;
      end else begin
        field_q <= huff_resp_value;
      end
    end

    assign field_value[i] = field_q;
  end

  for (genvar i = 0; i < 4; i++) begin : g_position
    logic position_clk;

    logic [15:0] position_q;

    cdec_clock_gate u_position_gate (
      .clk         (clk),
      .enable      ((response & (step == STEP_FP) & (fp_index == i)) | rst),
      .test_enable (test_enable),
      .gated_clk   (position_clk)
    );

    always_ff @(posedge position_clk) begin
      if (rst) begin
        position_q <= '0;
      end else begin
        position_q <= huff_resp_value;
      end
    end

    assign fp_value[i] = position_q;
  end

  // mapping quality of the record being walked
  assign mq_ready = is_decode & !mq_have
                  & ((state == S_HUFF_REQ) | (state == S_HUFF_WAIT) | (state == S_HEADER));

  always_ff @(posedge clk) begin
    if (rst) begin
      mq_value <= '0;
      mq_have  <= 1'b0;
    end else begin
      if (mq_valid & mq_ready) begin
        mq_value <= mq_data;
      end
      if (take_slice | load_header) begin
        mq_have <= 1'b0;
      end else if (mq_valid & mq_ready) begin
        mq_have <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | take_slice) begin
      arith_failed <= 1'b0;
    end else if (arith_error) begin
      arith_failed <= 1'b1;
    end
  end

  // ====================================================================
  // Byte window take
  // ====================================================================

  // Windows may show fewer than 8 bytes (refill, quarter ends), so bytes
  // land at any offset of the beat. The take is registered first and
  // placed into the beat in the next cycle.
  always_comb begin
    source_data  = raw_win_data;
    source_count = raw_win_count;
    if (is_decode) begin
      if (series_quals) begin
        source_data  = quals_win_data;
        source_count = quals_win_count;
      end else begin
        source_data  = bases_win_data;
        source_count = bases_win_count;
      end
    end
  end

  assign byte_phase  = byte_active & take_ok;
  assign source_left = is_decode ? {5'd0, series_left} : raw_left;
  assign room        = 6'd32 - fill_pos;
  assign need        = (source_left < {7'd0, room}) ? source_left[5:0] : room;
  assign take        = ({2'd0, source_count} < need) ? source_count : need[3:0];
  assign take_fire   = byte_phase & (take != 4'd0);
  assign fill_end    = fill_pos + {2'd0, take};
  assign chunk_last  = ({9'd0, take} == source_left);
  assign beat_full   = (fill_end == 6'd32) | chunk_last;

  always_comb begin
    bases_win_take = '0;
    quals_win_take = '0;
    raw_win_take   = '0;
    if (take_fire && !is_decode) begin
      raw_win_take = take;
    end else if (take_fire && series_quals) begin
      quals_win_take = take;
    end else if (take_fire) begin
      bases_win_take = take;
    end
    // Bytes after the last record are read out to learn how the block ended.
    if (state == S_TRAIL && series_quals) begin
      quals_win_take = quals_win_count;
    end else if (state == S_TRAIL) begin
      bases_win_take = bases_win_count;
    end
  end

  cdec_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (take_fire | rst),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  // window bytes rotated to the fill position, and the bytes they cover
  assign rotated = 64'({source_data, source_data} >> {6'd0 - {fill_pos[2:0], 3'd0}});

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      byte_write[j] = (6'(j) - fill_pos) < {2'd0, take};
    end
  end

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      stage_data  <= '0;
      stage_mask  <= '0;
      stage_clear <= 1'b0;
      stage_end   <= '0;
      stage_full  <= 1'b0;
      stage_last  <= 1'b0;
      stage_quals <= 1'b0;
    end else begin
      stage_data  <= rotated;
      stage_mask  <= byte_write;
      stage_clear <= (fill_pos == 6'd0);
      stage_end   <= fill_end;
      stage_full  <= beat_full;
      stage_last  <= chunk_last;
      stage_quals <= series_quals;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | host_reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= take_fire;
    end
  end

  // ====================================================================
  // Series bytes of the next record
  // ====================================================================

  // RL and both block sizes are settled a few cycles before the header,
  // so the check that the series still hold RL bytes is registered.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_fits <= 1'b0;
    end else begin
      read_fits <= ({4'd0, rl_value} <= bases_left) & ({4'd0, rl_value} <= quals_left);
    end
  end

  // A lane that runs out of compressed data leaves its block short. A
  // record starts only once both series hold all of its bytes, and a
  // record whose bytes never come ends the slice before its header. The
  // error flags are delayed a cycle so that the counts have settled.
  always_ff @(posedge clk) begin
    if (rst) begin
      bases_failed  <= 1'b0;
      quals_failed  <= 1'b0;
      bytes_ready   <= 1'b0;
      bytes_missing <= 1'b0;
    end else begin
      bases_failed  <= bases_error;
      quals_failed  <= quals_error;
      bytes_ready   <= (bases_win_avail >= {4'd0, rl_value}) & (quals_win_avail >= {4'd0, rl_value});
      bytes_missing <= (bases_failed & (bases_win_avail < {4'd0, rl_value}))
                     | (quals_failed & (quals_win_avail < {4'd0, rl_value}));
    end
  end

  // ====================================================================
  // Output register
  // ====================================================================

  assign load_header       = (state == S_HEADER) & load_ok & mq_have & read_fits & bytes_ready;
  assign load_status       = (state == S_STATUS) & load_ok;
  assign load_abort_status = (state == S_ABORT) & load_ok;
  assign load_pass         = (state == S_PASS) & load_ok & pt_valid;
  assign load_full         = load_header | load_status | load_abort_status | load_resend | load_pass;

  assign pt_ready = ((state == S_PASS) & load_ok) | (state == S_DRAIN_PASS);

  // The loads exclude each other, and while resending no other load is
  // possible, so the beat is chosen by state alone. That keeps the host
  // reset and the output handshake off the wide data select.
  always_comb begin
    full_data  = '0;
    full_keep  = '1;
    full_user  = {6'd0, TYPE_STATUS};
    full_last  = 1'b1;
    full_slice   = context_number;
    full_counter = context_counter;
    if (!resending && (state == S_HEADER)) begin
      full_data[15:0]    = context_number;
      full_data[31:16]   = record_index;
      full_data[47:32]   = field_value[STEP_BF];
      full_data[55:48]   = cf_value;
      full_data[63:56]   = mq_value;
      full_data[79:64]   = {8'd0, rl_value};
      full_data[95:80]   = field_value[STEP_AP];
      full_data[111:96]  = detached ? field_value[STEP_NP] : 16'd0;
      full_data[127:112] = detached ? field_value[STEP_TS] : 16'd0;
      full_data[135:128] = {5'd0, fn_value};
      for (int k = 0; k < 4; k++) begin
        full_data[144 + 16 * k +: 16] = (3'(k) < fn_value) ? fp_value[k] : 16'd0;
      end
      full_user = {6'd0, TYPE_RECORD};
      full_last = 1'b0;
    end else if (!resending && (state == S_PASS)) begin
      for (int j = 0; j < 32; j++) begin
        full_data[8 * j +: 8] = pt_keep[j] ? pt_data[8 * j +: 8] : 8'd0;
      end
      full_keep = pt_keep;
      full_user = {4'd0, 1'b1, 1'b0, TYPE_RAW};
      full_last = pt_last;
    end else if (resending) begin
      full_data[15:0]  = resend_slice;
      full_data[31:16] = open_records[resend_pointer];
      full_data[39:32] = {4'd0, CODE_HOST_RESET};
      full_data[95:64] = open_counter[resend_pointer];
      full_data[107:96] = open_bases[resend_pointer];
      full_user        = {4'd0, open_undecoded[resend_pointer], 1'b0, TYPE_STATUS};
      full_slice       = resend_slice;
      full_counter     = open_counter[resend_pointer];
    end else if (state == S_ABORT) begin
      full_data[15:0]  = context_number;
      full_data[31:16] = records_sent;
      full_data[39:32] = {4'd0, CODE_HOST_RESET};
      full_data[95:64] = context_counter;
      full_data[107:96] = bases_sent;
      full_user        = {4'd0, slice_raw, 1'b0, TYPE_STATUS};
    end else begin
      full_data[15:0]  = context_number;
      full_data[31:16] = records_sent;
      full_data[39:32] = {4'd0, status_code};
      full_data[47:40] = {5'd0, decode_cause};
      full_data[95:64] = context_counter;
      full_data[107:96] = bases_sent;
      if (status_code >= 4'd1 && status_code <= CODE_MALFORMED) begin
        full_user = {4'd0, 1'b1, 1'b0, TYPE_STATUS};
      end
    end
  end

  cdec_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load_full | stage_valid | rst),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst) begin
      out_tdata     <= '0;
      out_tkeep     <= '0;
      out_tuser     <= '0;
      out_tlast     <= 1'b0;
      out_slice     <= '0;
      out_counter   <= '0;
      out_is_status <= 1'b0;
      out_is_resend <= 1'b0;
    end else if (load_full) begin
      out_tdata     <= full_data;
      out_tkeep     <= full_keep;
      out_tuser     <= full_user;
      out_tlast     <= full_last;
      out_slice     <= full_slice;
      out_counter   <= full_counter;
      out_is_status <= load_status | load_abort_status | load_resend;
      out_is_resend <= load_resend;
    end else begin
      // Bytes past the series or packet end stay zero in a new beat.
      for (int j = 0; j < 32; j++) begin
        if (stage_mask[j]) begin
          out_tdata[8 * j +: 8] <= stage_data[8 * (j % 8) +: 8];
        end else if (stage_clear) begin
          out_tdata[8 * j +: 8] <= 8'd0;
        end
      end
      if (!is_decode) begin
        out_tkeep <= 32'((33'd1 << stage_end) - 33'd1);
        out_tuser <= {4'd0, 1'b1, 1'b0, TYPE_RAW};
        out_tlast <= stage_last;
      end else begin
        out_tkeep <= '1;
        out_tuser <= {6'd0, TYPE_RECORD};
        out_tlast <= stage_last & stage_quals;
      end
      out_slice     <= context_number;
      out_counter   <= context_counter;
      out_is_status <= 1'b0;
      out_is_resend <= 1'b0;
    end
  end

  // A host reset drops whatever the register holds: it belongs either to
  // an aborted slice or to a status beat that is sent again.
  always_ff @(posedge clk) begin
    if (rst | host_reset) begin
      out_valid <= 1'b0;
    end else if (load_full | (stage_valid & stage_full)) begin
      out_valid <= 1'b1;
    end else if (push) begin
      out_valid <= 1'b0;
    end
  end

  // The walk decodes the next record's RL while the last beat of this one
  // can still wait for FIFO room, so the sum takes the RL of the header.
  // It shares the output register's gate, which every header load opens.
  always_ff @(posedge out_clk) begin
    if (rst) begin
      record_rl <= '0;
    end else if (load_header) begin
      record_rl <= rl_value;
    end
  end

  // bases of the records sent
  always_ff @(posedge sent_clk) begin
    if (rst) begin
      bases_sent <= '0;
    end else if (take_slice) begin
      bases_sent <= '0;
    end else if (record_push) begin
      bases_sent <= bases_sent + {4'd0, record_rl};
    end else if (walk_record_end & (walk_left == '0)) begin
      bases_sent <= bases_sent - {4'd0, walk_rl};
    end
  end

  // ====================================================================
  // Slice sequence
  // ====================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= S_IDLE;
      step           <= STEP_BF;
      fp_index       <= '0;
      record_index   <= '0;
      records_sent <= '0;
      series_quals   <= 1'b0;
      series_left    <= '0;
      fill_pos       <= '0;
      byte_active    <= 1'b0;
      bases_left     <= '0;
      quals_left     <= '0;
      raw_left       <= '0;
      current_open   <= 1'b0;
      pass_done      <= 1'b0;
      lane_failed    <= 1'b0;
      status_code    <= CODE_OK;
      decode_cause   <= CAUSE_NONE;
    end else begin
      if ((load_full & !load_resend) | take_fire) begin
        current_open <= 1'b1;
      end

      if (push & out_tlast & (out_tuser[1:0] == TYPE_RECORD)) begin
        records_sent <= records_sent + 16'd1;
      end else if (walk_record_end & (walk_left == '0)) begin
        records_sent <= records_sent - 16'd1;
      end

      if (take_fire) begin
        fill_pos <= beat_full ? 6'd0 : fill_end;
        if (!is_decode) begin
          raw_left <= raw_left - {9'd0, take};
        end else begin
          series_left <= series_left - {4'd0, take};
        end
      end

      if (host_reset & (hold_count == 3'd0) & current_open & (state != S_DONE)) begin
        // open slice cut by a host reset
        state       <= S_ABORT;
        fill_pos    <= '0;
        byte_active <= 1'b0;
      end else begin
        case (state)
          S_IDLE: begin
            if (take_slice) begin
              record_index   <= '0;
              records_sent <= '0;
              step           <= STEP_BF;
              fp_index       <= '0;
              fill_pos       <= '0;
              current_open   <= 1'b0;
              pass_done      <= 1'b0;
              lane_failed    <= 1'b0;
              bases_left     <= slice_bases_size;
              quals_left     <= slice_quals_size;
              raw_left       <= slice_length;
              status_code    <= (slice_kind == KIND_PASS) ? 4'd1 : slice_code;
              decode_cause   <= CAUSE_NONE;
              if (slice_kind == KIND_STORED && slice_code == CODE_OK) begin
                state <= S_HUFF_REQ;
              end else if (slice_kind == KIND_STORED && slice_length != 13'd0) begin
                byte_active <= 1'b1;
                state       <= S_RAW;
              end else if (slice_kind == KIND_PASS) begin
                state <= S_PASS;
              end else begin
                state <= S_STATUS;
              end
            end
          end

          S_HUFF_REQ: begin
            if (huff_req_ready) begin
              state <= S_HUFF_WAIT;
            end
          end

          S_HUFF_WAIT: begin
            if (huff_resp_valid) begin
              if (response_bad) begin
                status_code  <= CODE_DECODE;
                decode_cause <= CAUSE_HUFFMAN;
                state        <= S_STATUS;
              end else begin
                step <= next_step;
                if (step == STEP_FP) begin
                  fp_index <= fp_index + 2'd1;
                end
                state <= walk_last_field ? S_HEADER : S_HUFF_REQ;
              end
            end
          end

          S_HEADER: begin
            if (!mq_have & !mq_valid & arith_failed) begin
              status_code  <= CODE_DECODE;
              decode_cause <= CAUSE_ARITH;
              state        <= S_STATUS;
            end else if (!read_fits | bytes_missing) begin
              status_code  <= CODE_DECODE;
              decode_cause <= CAUSE_SERIES;
              state        <= S_STATUS;
            end else if (load_header) begin
              bases_left   <= bases_left - {4'd0, rl_value};
              quals_left   <= quals_left - {4'd0, rl_value};
              series_quals <= 1'b0;
              series_left  <= rl_value;
              fill_pos     <= '0;
              byte_active  <= 1'b1;
              state        <= S_SERIES;
            end
          end

          S_SERIES: begin
            if (take_fire & chunk_last & !series_quals) begin
              series_quals <= 1'b1;
              series_left  <= rl_value;
            end else if (take_fire & chunk_last) begin
              record_index <= record_index + 16'd1;
              step         <= STEP_BF;
              fp_index     <= '0;
              byte_active  <= 1'b0;
              if (record_index + 16'd1 == context_records) begin
                series_quals <= 1'b0;
                state        <= S_TRAIL;
              end else begin
                state <= S_HUFF_REQ;
              end
            end
          end

          S_TRAIL: begin
            if (series_quals ? (quals_win_end & (quals_win_count == 4'd0))
                             : (bases_win_end & (bases_win_count == 4'd0))) begin
              if (series_quals ? quals_error : bases_error) begin
                lane_failed <= 1'b1;
              end
              if (series_quals) begin
                status_code  <= (lane_failed | quals_error) ? CODE_DECODE : CODE_OK;
                decode_cause <= (lane_failed | quals_error) ? CAUSE_TRAIL : CAUSE_NONE;
                state        <= S_STATUS;
              end else begin
                series_quals <= 1'b1;
              end
            end
          end

          S_RAW: begin
            if (take_fire & chunk_last) begin
              byte_active <= 1'b0;
              state       <= S_STATUS;
            end
          end

          S_PASS: begin
            if (load_pass & pt_last) begin
              pass_done <= 1'b1;
              state     <= S_STATUS;
            end
          end

          S_STATUS: begin
            if (load_status) begin
              state <= S_STATUS_PUSH;
            end
          end

          S_STATUS_PUSH: begin
            if (push) begin
              current_open <= 1'b0;
              state        <= S_DONE;
            end
          end

          S_ABORT: begin
            if (load_abort_status) begin
              state <= S_ABORT_PUSH;
            end
          end

          S_ABORT_PUSH: begin
            if (push) begin
              current_open <= 1'b0;
              state        <= (is_pass & !pass_done) ? S_DRAIN_PASS : S_DONE;
            end
          end

          S_DRAIN_PASS: begin
            if (pt_valid & pt_last) begin
              pass_done <= 1'b1;
              state     <= S_DONE;
            end
          end

          S_DONE: begin
            state <= S_IDLE;
          end

          default: begin
            state <= S_IDLE;
          end
        endcase
      end
    end
  end

  // ====================================================================
  // Slice end
  // ====================================================================

  // Every series block that a lane opened for the slice is let go at its
  // end, whatever ended it. A lane can start on a slice that later turns
  // out raw, so its block is dropped here too.
  assign slice_done    = (state == S_DONE);
  assign bases_release = (state == S_DONE) & context_started[0];
  assign quals_release = (state == S_DONE) & context_started[1];
  assign mq_drop       = (state == S_DONE) & is_decode;

endmodule
