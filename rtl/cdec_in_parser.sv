// ----------------------------------------------------------------------
// cdec_in_parser.sv: input stream parser and block buffer writer
// ----------------------------------------------------------------------

module cdec_in_parser (
  input  logic           clk,
  input  logic           rst,
  input  logic           test_enable,

  // Input stream
  input  logic [255:0]   s_axis_tdata,
  input  logic [31:0]    s_axis_tkeep,
  input  logic [3:0]     s_axis_tuser,
  input  logic           s_axis_tlast,
  input  logic           s_axis_tvalid,
  output logic           s_axis_tready,

  // Buffer write
  output logic           bw_valid,
  output logic           bw_buffer,
  output logic [7:0]     bw_addr,
  output logic [127:0]   bw_data,
  input  logic           bw_ready,
  input  logic [1:0]     buf_free,

  // Configuration beats
  output logic           cfg_valid,
  output logic [255:0]   cfg_data,
  output logic [31:0]    cfg_keep,
  output logic           cfg_last,
  output logic           cfg_buffer,
  input  logic           cfg_ready,

  // Table beats
  output logic [1:0]     tbl_valid,
  output logic [255:0]   tbl_data,
  output logic           tbl_last,
  output logic           tbl_full,
  input  logic [1:0]     tbl_ready,
  output logic [1:0]     tbl_end,
  output logic           tbl_sym_bad,
  output logic           tbl_keep_bad,

  // Descriptor
  output logic           desc_valid,
  output logic [1:0]     desc_kind,
  output logic           desc_buffer,
  output logic [3:0]     desc_code,
  output logic [12:0]    desc_length,
  output logic [15:0]    desc_n_records,
  output logic [31:0]    desc_record_counter,
  output logic [47:0]    desc_offset,
  output logic [51:0]    desc_csize,
  output logic [67:0]    desc_rsize,
  output logic [15:0]    desc_count,
  input  logic           desc_ready,

  // Pass-through
  output logic           pt_valid,
  output logic [255:0]   pt_data,
  output logic [31:0]    pt_keep,
  output logic           pt_last,
  input  logic           pt_ready
);

  // ====================================================================
  // Constants
  // ====================================================================

  localparam logic [3:0] CODE_OK        = 4'd0;
  localparam logic [3:0] CODE_SIZE      = 4'd1;
  localparam logic [3:0] CODE_BLOCK     = 4'd2;
  localparam logic [3:0] CODE_INTEGER   = 4'd5;
  localparam logic [3:0] CODE_MALFORMED = 4'd6;
  localparam logic [3:0] CODE_PROTOCOL  = 4'd10;

  localparam logic [1:0] DESC_STORED    = 2'd0;
  localparam logic [1:0] DESC_PASS      = 2'd1;
  localparam logic [1:0] DESC_DISCARD   = 2'd2;

  // Packet expected next
  localparam logic [1:0] EXPECT_CONFIG  = 2'd0;
  localparam logic [1:0] EXPECT_SLICE   = 2'd1;
  localparam logic [1:0] EXPECT_TABLE0  = 2'd2;
  localparam logic [1:0] EXPECT_TABLE1  = 2'd3;

  // Packet handling
  localparam logic [2:0] PKT_IDLE       = 3'd0;
  localparam logic [2:0] PKT_BODY       = 3'd1;
  localparam logic [2:0] PKT_FINISH     = 3'd2;
  localparam logic [2:0] PKT_DESC       = 3'd3;
  localparam logic [2:0] PKT_PASS_DESC  = 3'd4;

  // Header fields
  localparam logic [4:0] F_REF          = 5'd0;
  localparam logic [4:0] F_START        = 5'd1;
  localparam logic [4:0] F_SPAN         = 5'd2;
  localparam logic [4:0] F_NREC         = 5'd3;
  localparam logic [4:0] F_RCNT         = 5'd4;
  localparam logic [4:0] F_NBASES       = 5'd5;
  localparam logic [4:0] F_NBLK         = 5'd6;
  localparam logic [4:0] F_NLAND        = 5'd7;
  localparam logic [4:0] F_LAND         = 5'd8;
  localparam logic [4:0] F_SNREC        = 5'd9;
  localparam logic [4:0] F_SNBLK        = 5'd10;
  localparam logic [4:0] F_METHOD       = 5'd11;
  localparam logic [4:0] F_CTYPE        = 5'd12;
  localparam logic [4:0] F_CID          = 5'd13;
  localparam logic [4:0] F_CSIZE        = 5'd14;
  localparam logic [4:0] F_RSIZE        = 5'd15;
  localparam logic [4:0] F_DATA         = 5'd16;
  localparam logic [4:0] F_END          = 5'd17;
  localparam logic [4:0] F_HALT         = 5'd18;

  // ====================================================================
  // Input skid buffer
  // ====================================================================

  logic           rst_local;
  logic           ready_q;
  logic           main_valid;
  logic [255:0]   main_data;
  logic [31:0]    main_keep;
  logic           main_user;
  logic           main_last;
  logic           skid_valid;
  logic [255:0]   skid_data;
  logic [31:0]    skid_keep;
  logic           skid_user;
  logic           skid_last;

  logic           accept;
  logic           pop;
  logic           main_free;
  logic           main_load;
  logic           skid_load;
  logic           skid_valid_next;
  logic           main_clk;
  logic           skid_clk;
  logic [255:0]   in_masked;

  // s_axis_tready comes straight from its flop, which the reset clears at
  // the first clock edge after it is asserted. The rest of the parser takes
  // the reset a cycle later from a register of its own, so a beat taken at
  // that edge is cleared with it.
  assign s_axis_tready = ready_q;
  assign accept = s_axis_tvalid && ready_q;
  assign main_free = !main_valid || pop;
  assign main_load = main_free && (skid_valid || accept);
  assign skid_load = accept && !main_free;
  assign skid_valid_next = skid_valid ? !main_free : skid_load;

  // Bytes that tkeep does not mark are stored and parsed as zero.
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      in_masked[8*k +: 8] = s_axis_tkeep[k] ? s_axis_tdata[8*k +: 8] : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      main_valid <= main_free ? (skid_valid || accept) : 1'b1;
      skid_valid <= skid_valid_next;
    end
  end

  cdec_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load || rst_local),
    .test_enable (test_enable),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge main_clk) begin
    if (rst_local) begin
      main_data <= '0;
      main_keep <= '0;
      main_user <= 1'b0;
      main_last <= 1'b0;
    end else if (skid_valid) begin
      main_data <= skid_data;
      main_keep <= skid_keep;
      main_user <= skid_user;
      main_last <= skid_last;
    end else begin
      main_data <= in_masked;
      main_keep <= s_axis_tkeep;
      main_user <= s_axis_tuser[0];
      main_last <= s_axis_tlast;
    end
  end

  cdec_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load || rst_local),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (rst_local) begin
      skid_data <= '0;
      skid_keep <= '0;
      skid_user <= 1'b0;
      skid_last <= 1'b0;
    end else begin
      skid_data <= in_masked;
      skid_keep <= s_axis_tkeep;
      skid_user <= s_axis_tuser[0];
      skid_last <= s_axis_tlast;
    end
  end

  // ====================================================================
  // Packet classification
  // ====================================================================

  logic [2:0]     pkt_state;
  logic [1:0]     expect_q;
  logic [1:0]     in_use;
  logic           prefer_q;
  logic           slice_buffer;
  logic           fwd_cfg;
  logic [1:0]     fwd_tbl;
  logic           fwd_pt;
  logic           fwd_store;
  logic           fwd_drop;

  logic [7:0]     first_byte;
  logic [7:0]     lane_byte;
  logic [31:0]    length_field;
  logic           is_config;
  logic           is_table;
  logic           is_slice;
  logic           length_big;
  logic           class_cfg;
  logic [1:0]     class_tbl;
  logic           class_store;
  logic           class_pass;
  logic           class_drop;
  logic [1:0]     free_mask;
  logic           pick;
  logic           start_packet;
  logic [15:0]    discard_pending;
  logic           flush_now;
  logic           hold_start;

  assign first_byte = main_data[7:0];
  assign lane_byte = main_data[15:8];
  assign length_field = main_data[31:0];
  assign is_config = main_user && (first_byte == 8'h01);
  assign is_table = main_user && (first_byte == 8'h02);
  assign is_slice = !main_user;
  assign length_big = (main_keep[3:0] == 4'hF) && (length_field > 32'd4096);

  assign class_cfg = is_config && (expect_q == EXPECT_CONFIG);
  assign class_tbl[0] = is_table && (expect_q == EXPECT_TABLE0) && (lane_byte == 8'd0);
  assign class_tbl[1] = is_table && (expect_q == EXPECT_TABLE1) && (lane_byte == 8'd1);
  assign class_store = is_slice && (expect_q == EXPECT_SLICE) && !length_big;
  assign class_pass = is_slice && (expect_q == EXPECT_SLICE) && length_big;
  assign class_drop = !class_cfg && (class_tbl == 2'b00) && !class_store && !class_pass;

  // A configuration packet claims the buffer that its slice will use.
  assign free_mask = ~in_use;
  assign pick = free_mask[prefer_q] ? prefer_q : !prefer_q;

  // Discarded packets are counted and pushed as one descriptor, so that
  // they never wait for a queue entry while an older slice waits for its
  // table packets behind them. A slice packet pushes the count first.
  assign flush_now = (pkt_state == PKT_IDLE) && (discard_pending != 16'd0) && desc_ready && !desc_valid;
  assign hold_start = (class_cfg && (free_mask == 2'b00))
                   || ((class_store || class_pass) && (discard_pending != 16'd0))
                   || (class_drop && (discard_pending == 16'hFFFF));
  assign start_packet = (pkt_state == PKT_IDLE) && main_valid && !flush_now && !hold_start;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      expect_q <= EXPECT_CONFIG;
      in_use <= 2'b00;
      prefer_q <= 1'b0;
      slice_buffer <= 1'b0;
    end else begin
      if (start_packet && class_cfg) begin
        expect_q <= EXPECT_SLICE;
        slice_buffer <= pick;
        prefer_q <= !pick;
      end else if (start_packet && (class_store || class_pass)) begin
        expect_q <= EXPECT_TABLE0;
      end else if (start_packet && class_tbl[0]) begin
        expect_q <= EXPECT_TABLE1;
      end else if (start_packet && class_tbl[1]) begin
        expect_q <= EXPECT_CONFIG;
      end
      for (int b = 0; b < 2; b++) begin
        if (start_packet && class_cfg && (pick == b[0])) begin
          in_use[b] <= 1'b1;
        end else if (buf_free[b]) begin
          in_use[b] <= 1'b0;
        end
      end
    end
  end

  // ====================================================================
  // Beat forwarding
  // ====================================================================

  logic           last_pop;
  logic           store_pop;
  logic           finish_done;

  assign cfg_valid = fwd_cfg && main_valid;
  assign cfg_data = main_data;
  assign cfg_keep = main_keep;
  assign cfg_last = main_last;
  assign cfg_buffer = slice_buffer;

  assign tbl_valid = fwd_tbl & {2{main_valid}};
  assign tbl_data = main_data;
  assign tbl_last = main_last;
  assign tbl_full = main_keep[31];

  assign pt_valid = fwd_pt && main_valid;
  assign pt_data = main_data;
  assign pt_keep = main_keep;
  assign pt_last = main_last;

  always_comb begin
    pop = 1'b0;
    if (fwd_cfg) begin
      pop = main_valid && cfg_ready;
    end
    if (fwd_tbl[0]) begin
      pop = main_valid && tbl_ready[0];
    end
    if (fwd_tbl[1]) begin
      pop = main_valid && tbl_ready[1];
    end
    if (fwd_pt) begin
      pop = main_valid && pt_ready;
    end
    if (fwd_drop) begin
      pop = main_valid;
    end
    if (fwd_store) begin
      pop = store_pop;
    end
  end

  assign last_pop = pop && main_last;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      discard_pending <= 16'd0;
    end else if (flush_now) begin
      discard_pending <= 16'd0;
    end else if ((pkt_state == PKT_BODY) && last_pop && fwd_drop) begin
      discard_pending <= discard_pending + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      pkt_state <= PKT_IDLE;
      fwd_cfg <= 1'b0;
      fwd_tbl <= 2'b00;
      fwd_pt <= 1'b0;
      fwd_store <= 1'b0;
      fwd_drop <= 1'b0;
    end else begin
      case (pkt_state)
        PKT_IDLE: begin
          if (flush_now) begin
            pkt_state <= PKT_DESC;
          end else if (start_packet) begin
            fwd_cfg <= class_cfg;
            fwd_tbl <= class_tbl;
            fwd_store <= class_store;
            fwd_drop <= class_drop;
            pkt_state <= class_pass ? PKT_PASS_DESC : PKT_BODY;
          end
        end
        PKT_PASS_DESC: begin
          if (desc_ready) begin
            fwd_pt <= 1'b1;
            pkt_state <= PKT_BODY;
          end
        end
        PKT_BODY: begin
          if (last_pop) begin
            fwd_cfg <= 1'b0;
            fwd_tbl <= 2'b00;
            fwd_pt <= 1'b0;
            fwd_store <= 1'b0;
            fwd_drop <= 1'b0;
            if (fwd_store) begin
              pkt_state <= PKT_FINISH;
            end else begin
              pkt_state <= PKT_IDLE;
            end
          end
        end
        PKT_FINISH: begin
          if (finish_done) begin
            pkt_state <= PKT_DESC;
          end
        end
        PKT_DESC: begin
          if (desc_ready) begin
            pkt_state <= PKT_IDLE;
          end
        end
        default: begin
          pkt_state <= PKT_IDLE;
        end
      endcase
    end
  end

  // ====================================================================
  // Keep rule and table end report
  // ====================================================================

  logic           keep_ok;
  logic           setup_cycle;
  logic           pkt_keep_bad;
  logic           cfg_keep_bad;
  logic           tbl_sym_q;

  always_comb begin
    if (main_last) begin
      keep_ok = main_keep[0] && ((main_keep & (main_keep + 32'd1)) == 32'd0);
    end else begin
      keep_ok = (main_keep == 32'hFFFF_FFFF);
    end
  end

  // A keep error in any of the four packets of a slice makes it malformed.
  always_ff @(posedge clk) begin
    if (rst_local) begin
      pkt_keep_bad <= 1'b0;
      cfg_keep_bad <= 1'b0;
      tbl_sym_q <= 1'b0;
      tbl_end <= 2'b00;
      tbl_sym_bad <= 1'b0;
      tbl_keep_bad <= 1'b0;
    end else begin
      tbl_end <= 2'b00;
      if (start_packet) begin
        pkt_keep_bad <= 1'b0;
        tbl_sym_q <= (main_data[23:16] > 8'd64);
      end else if ((pop && !fwd_store) || setup_cycle) begin
        if (!keep_ok) begin
          pkt_keep_bad <= 1'b1;
        end
      end
      if (last_pop && fwd_cfg) begin
        cfg_keep_bad <= pkt_keep_bad || !keep_ok;
      end
      if (last_pop && (fwd_tbl != 2'b00)) begin
        tbl_end <= fwd_tbl;
        tbl_sym_bad <= tbl_sym_q;
        tbl_keep_bad <= pkt_keep_bad || !keep_ok;
      end
    end
  end

  // ====================================================================
  // Beat bookkeeping for stored packets
  // ====================================================================

  logic           setup_done;
  logic [5:0]     nbytes_q;
  logic [7:0]     beat_count;
  logic           over_q;
  logic [12:0]    real_length;
  logic [12:0]    stated_length;
  logic [5:0]     last_bytes;
  logic           store_needed;
  logic           fast_skip;
  logic           parse_done;
  logic           store_done;

  logic [4:0]     field_q;
  logic [5:0]     pos_q;
  logic [12:0]    skip_left;
  logic           malformed_q;

  // Bytes of the last beat up to the highest enabled one
  always_comb begin
    last_bytes = 6'd0;
    for (int i = 0; i < 32; i++) begin
      if (main_keep[i]) begin
        last_bytes = 6'(i + 1);
      end
    end
  end

  assign store_needed = !beat_count[7];
  assign setup_cycle = fwd_store && main_valid && !setup_done;
  assign fast_skip = setup_cycle && (field_q == F_DATA) && !main_last && (main_keep == 32'hFFFF_FFFF) && (skip_left >= 13'd32);

  always_comb begin
    parse_done = 1'b0;
    if (setup_cycle) begin
      parse_done = fast_skip || (field_q == F_HALT);
    end else if (setup_done) begin
      parse_done = (pos_q >= nbytes_q) || (field_q == F_HALT);
    end
  end

  assign store_pop = main_valid && parse_done && store_done;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      setup_done <= 1'b0;
      nbytes_q <= 6'd0;
      beat_count <= 8'd0;
      over_q <= 1'b0;
      real_length <= 13'd0;
      stated_length <= 13'd0;
    end else begin
      if (start_packet && class_store) begin
        beat_count <= 8'd0;
        over_q <= 1'b0;
        real_length <= 13'd0;
        stated_length <= length_field[12:0];
      end
      if (setup_cycle) begin
        nbytes_q <= main_last ? last_bytes : 6'd32;
        if (beat_count[7]) begin
          over_q <= 1'b1;
        end
        if (main_last) begin
          real_length <= {beat_count[6:0], 5'd0} + 13'(last_bytes);
        end
      end
      if (store_pop) begin
        setup_done <= 1'b0;
        if (store_needed) begin
          beat_count <= beat_count + 8'd1;
        end
      end else if (setup_cycle) begin
        setup_done <= 1'b1;
      end
    end
  end

  // ====================================================================
  // Buffer write
  // ====================================================================

  logic           half_q;
  logic           stored_q;
  logic           bw_load;
  logic           bw_clk;

  assign bw_load = fwd_store && main_valid && store_needed && !stored_q && (!bw_valid || bw_ready);
  assign store_done = !store_needed || stored_q || (bw_load && half_q);

  always_ff @(posedge clk) begin
    if (rst_local) begin
      bw_valid <= 1'b0;
      bw_buffer <= 1'b0;
      bw_addr <= 8'd0;
      half_q <= 1'b0;
      stored_q <= 1'b0;
    end else begin
      if (bw_load) begin
        bw_valid <= 1'b1;
        bw_buffer <= slice_buffer;
        bw_addr <= {beat_count[6:0], half_q};
        half_q <= !half_q;
      end else if (bw_ready) begin
        bw_valid <= 1'b0;
      end
      if (store_pop) begin
        stored_q <= 1'b0;
      end else if (bw_load && half_q) begin
        stored_q <= 1'b1;
      end
    end
  end

  cdec_clock_gate u_bw_gate (
    .clk         (clk),
    .enable      (bw_load || rst_local),
    .test_enable (test_enable),
    .gated_clk   (bw_clk)
  );

  always_ff @(posedge bw_clk) begin
    if (rst_local) begin
      bw_data <= '0;
    end else if (half_q) begin
      bw_data <= main_data[255:128];
    end else begin
      bw_data <= main_data[127:0];
    end
  end

  // ====================================================================
  // Header walk, one byte per cycle
  // ====================================================================

  logic           beat_live;
  logic           walk_active;
  logic           have_byte;
  logic [7:0]     byte_now;
  logic [5:0]     avail;
  logic           field_is_ltf8;
  logic           field_is_int;

  logic [3:0]     int_left;
  logic [27:0]    int_acc;
  logic           int_five;
  logic [3:0]     int_left_next;
  logic [31:0]    int_value;
  logic           int_complete;
  logic           int_bad;

  logic [3:0]     land_left;
  logic [1:0]     block_index;
  logic [7:0]     method_q;
  logic [7:0]     ctype_q;

  logic           done_valid;
  logic [4:0]     done_field;
  logic [31:0]    done_value;
  logic [11:0]    done_offset;

  logic [11:0]    byte_position;
  logic           walk_bad;

  assign beat_live = setup_done && fwd_store && main_valid;
  assign walk_active = beat_live || ((pkt_state == PKT_FINISH) && !finish_done);
  assign have_byte = beat_live && store_needed && (pos_q < nbytes_q);
  assign byte_now = main_data[pos_q[4:0]*8 +: 8];
  assign avail = (beat_live && store_needed) ? (nbytes_q - pos_q) : 6'd0;
  assign field_is_ltf8 = (field_q == F_RCNT) || (field_q == F_NBASES);
  assign byte_position = {beat_count[6:0], 5'd0} + 12'(pos_q) + 12'd1;

  always_comb begin
    case (field_q)
      F_REF, F_START, F_SPAN, F_NREC, F_RCNT, F_NBASES, F_NBLK, F_NLAND, F_SNREC, F_SNBLK, F_CID, F_CSIZE, F_RSIZE: begin
        field_is_int = 1'b1;
      end
      F_LAND: begin
        field_is_int = (land_left != 4'd0);
      end
      default: begin
        field_is_int = 1'b0;
      end
    endcase
  end

  // ITF8 and LTF8 byte step
  always_comb begin
    int_left_next = 4'd0;
    int_value = 32'd0;
    int_bad = 1'b0;
    if (int_left == 4'd0) begin
      casez (byte_now)
        8'b0???????: begin
          int_left_next = 4'd0;
          int_value = {24'd0, byte_now};
        end
        8'b10??????: begin
          int_left_next = 4'd1;
          int_value = {26'd0, byte_now[5:0]};
        end
        8'b110?????: begin
          int_left_next = 4'd2;
          int_value = {27'd0, byte_now[4:0]};
        end
        8'b1110????: begin
          int_left_next = 4'd3;
          int_value = {28'd0, byte_now[3:0]};
        end
        8'b11110???: begin
          int_left_next = 4'd4;
          int_value = field_is_ltf8 ? {29'd0, byte_now[2:0]} : {28'd0, byte_now[3:0]};
        end
        8'b111110??: begin
          int_left_next = field_is_ltf8 ? 4'd5 : 4'd4;
          int_value = field_is_ltf8 ? {30'd0, byte_now[1:0]} : {28'd0, byte_now[3:0]};
        end
        8'b1111110?: begin
          int_left_next = field_is_ltf8 ? 4'd6 : 4'd4;
          int_value = field_is_ltf8 ? {31'd0, byte_now[0]} : {28'd0, byte_now[3:0]};
        end
        8'b11111110: begin
          int_left_next = field_is_ltf8 ? 4'd7 : 4'd4;
          int_value = field_is_ltf8 ? 32'd0 : {28'd0, byte_now[3:0]};
        end
        default: begin
          int_left_next = field_is_ltf8 ? 4'd8 : 4'd4;
          int_value = field_is_ltf8 ? 32'd0 : {28'd0, byte_now[3:0]};
        end
      endcase
    end else begin
      int_left_next = int_left - 4'd1;
      // The fifth ITF8 byte carries four bits only.
      if (int_five && (int_left == 4'd1)) begin
        int_value = {int_acc[27:0], byte_now[3:0]};
        int_bad = (byte_now[7:4] != 4'd0);
      end else begin
        int_value = {int_acc[23:0], byte_now};
      end
    end
  end

  assign int_complete = (int_left_next == 4'd0);

  // A bad fifth ITF8 byte or a byte after the fourth block
  assign walk_bad = walk_active && !malformed_q && have_byte && ((field_is_int && int_bad) || (field_q == F_END));

  always_ff @(posedge clk) begin
    if (rst_local) begin
      field_q <= F_REF;
      pos_q <= 6'd0;
      skip_left <= 13'd0;
      int_left <= 4'd0;
      int_acc <= 28'd0;
      int_five <= 1'b0;
      land_left <= 4'd0;
      block_index <= 2'd0;
      method_q <= 8'd0;
      ctype_q <= 8'd0;
      done_valid <= 1'b0;
      done_field <= F_REF;
      done_value <= 32'd0;
      done_offset <= 12'd0;
    end else begin
      done_valid <= 1'b0;

      if (start_packet && class_store) begin
        field_q <= F_REF;
        pos_q <= 6'd4;
        int_left <= 4'd0;
        int_five <= 1'b0;
        block_index <= 2'd0;
      end else if (fast_skip) begin
        pos_q <= store_pop ? 6'd0 : 6'd32;
        skip_left <= skip_left - 13'd32;
      end else if (store_pop) begin
        pos_q <= 6'd0;
      end else if (malformed_q) begin
        field_q <= F_HALT;
      end else if (walk_active) begin
        if (field_is_int && have_byte) begin
          pos_q <= pos_q + 6'd1;
          int_left <= int_left_next;
          int_acc <= int_value[27:0];
          if (int_left == 4'd0) begin
            int_five <= !field_is_ltf8 && (byte_now[7:4] == 4'hF);
          end
          if (int_complete) begin
            done_valid <= 1'b1;
            done_field <= field_q;
            done_value <= int_value;
            done_offset <= byte_position;
            case (field_q)
              F_REF: field_q <= F_START;
              F_START: field_q <= F_SPAN;
              F_SPAN: field_q <= F_NREC;
              F_NREC: field_q <= F_RCNT;
              F_RCNT: field_q <= F_NBASES;
              F_NBASES: field_q <= F_NBLK;
              F_NBLK: field_q <= F_NLAND;
              F_NLAND: begin
                field_q <= F_LAND;
                land_left <= int_value[3:0];
              end
              F_LAND: land_left <= land_left - 4'd1;
              F_SNREC: field_q <= F_SNBLK;
              F_SNBLK: field_q <= F_METHOD;
              F_CID: field_q <= F_CSIZE;
              F_CSIZE: begin
                field_q <= F_RSIZE;
                skip_left <= int_value[12:0];
              end
              F_RSIZE: field_q <= F_DATA;
              default: field_q <= F_HALT;
            endcase
          end
        end else begin
          case (field_q)
            F_LAND: begin
              field_q <= F_SNREC;
            end
            F_METHOD: begin
              if (have_byte) begin
                pos_q <= pos_q + 6'd1;
                method_q <= byte_now;
                field_q <= F_CTYPE;
              end
            end
            F_CTYPE: begin
              if (have_byte) begin
                pos_q <= pos_q + 6'd1;
                ctype_q <= byte_now;
                field_q <= F_CID;
              end
            end
            F_DATA: begin
              if (skip_left <= 13'(avail)) begin
                pos_q <= pos_q + skip_left[5:0];
                skip_left <= 13'd0;
                block_index <= block_index + 2'd1;
                field_q <= (block_index == 2'd3) ? F_END : F_METHOD;
              end else begin
                pos_q <= nbytes_q;
                skip_left <= skip_left - 13'(avail);
              end
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  // ====================================================================
  // Field checks and block directory
  // ====================================================================

  logic           block_flag;
  logic           integer_flag;
  logic [1:0]     cur_cid;
  logic [3:0]     cid_seen;
  logic           check_bad;
  logic [1:0]     value_cid;
  logic           method_bad;

  assign value_cid = done_value[1:0];

  always_comb begin
    case (value_cid)
      2'd0: method_bad = (method_q != 8'd0) || (ctype_q != 8'd5);
      2'd1: method_bad = (method_q != 8'd4) || (ctype_q != 8'd4);
      2'd2: method_bad = (method_q != 8'd4) || (ctype_q != 8'd4);
      default: method_bad = (method_q != 8'd6) || (ctype_q != 8'd4);
    endcase
  end

  always_comb begin
    check_bad = 1'b0;
    if (done_valid) begin
      case (done_field)
        F_NREC: check_bad = (done_value[31:16] != 16'd0) || (done_value[15:0] == 16'd0);
        F_NBLK: check_bad = (done_value != 32'd4);
        F_NLAND: check_bad = (done_value[31:4] != 28'd0);
        F_SNREC: check_bad = (done_value != {16'd0, desc_n_records});
        F_SNBLK: check_bad = (done_value != 32'd4);
        F_CID: check_bad = (done_value[31:2] != 30'd0) || cid_seen[value_cid] || method_bad;
        F_CSIZE: begin
          check_bad = (done_value > 32'd4096);
          if ((cur_cid == 2'd1) || (cur_cid == 2'd2)) begin
            check_bad = check_bad || (done_value == 32'd0);
          end
        end
        default: check_bad = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      malformed_q <= 1'b0;
      block_flag <= 1'b0;
      integer_flag <= 1'b0;
      cur_cid <= 2'd0;
      cid_seen <= 4'd0;
      desc_n_records <= 16'd0;
      desc_record_counter <= 32'd0;
      desc_offset <= '0;
      desc_csize <= '0;
      desc_rsize <= '0;
    end else begin
      if (start_packet || flush_now) begin
        malformed_q <= 1'b0;
        block_flag <= 1'b0;
        integer_flag <= 1'b0;
        cid_seen <= 4'd0;
        desc_n_records <= 16'd0;
        desc_record_counter <= 32'd0;
        desc_offset <= '0;
        desc_csize <= '0;
        desc_rsize <= '0;
      end else begin
        if (check_bad || walk_bad) begin
          malformed_q <= 1'b1;
        end
        if (done_valid && !malformed_q) begin
          case (done_field)
            F_NREC: begin
              desc_n_records <= done_value[15:0];
            end
            F_RCNT: begin
              desc_record_counter <= done_value;
            end
            F_CID: begin
              cur_cid <= value_cid;
              cid_seen[value_cid] <= 1'b1;
            end
            // Block slots are picked by a decode. A variable part-select as
            // the target becomes a shift by a negative amount in synthesis.
            F_CSIZE: begin
              for (int c = 0; c < 4; c++) begin
                if (cur_cid == 2'(c)) begin
                  desc_csize[13*c +: 13] <= done_value[12:0];
                end
              end
            end
            F_RSIZE: begin
              for (int c = 0; c < 4; c++) begin
                if (cur_cid == 2'(c)) begin
                  desc_offset[12*c +: 12] <= done_offset[11:0];
                  desc_rsize[17*c +: 17] <= (done_value[31:17] != 15'd0) ? 17'h1FFFF : done_value[16:0];
                end
              end
              if (((cur_cid == 2'd1) || (cur_cid == 2'd2)) && (done_value > 32'd2048)) begin
                block_flag <= 1'b1;
              end
              if ((cur_cid == 2'd3) && (done_value != {16'd0, desc_n_records})) begin
                integer_flag <= 1'b1;
              end
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  // ====================================================================
  // Slice end and descriptor
  // ====================================================================

  logic [1:0]     finish_count;
  logic [18:0]    length_field_high;
  logic           end_bad;
  logic [3:0]     stored_code;

  assign finish_done = (finish_count == 2'd2);
  assign end_bad = (field_q != F_END) || over_q || (stated_length != real_length) || (length_field_high != 19'd0);

  always_ff @(posedge clk) begin
    if (rst_local) begin
      length_field_high <= 19'd0;
    end else if (start_packet && class_store) begin
      length_field_high <= length_field[31:13];
    end
  end

  always_comb begin
    if (malformed_q || end_bad || pkt_keep_bad || cfg_keep_bad) begin
      stored_code = CODE_MALFORMED;
    end else if (block_flag) begin
      stored_code = CODE_BLOCK;
    end else if (integer_flag) begin
      stored_code = CODE_INTEGER;
    end else begin
      stored_code = CODE_OK;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      finish_count <= 2'd0;
      desc_valid <= 1'b0;
      desc_kind <= DESC_STORED;
      desc_buffer <= 1'b0;
      desc_code <= CODE_OK;
      desc_length <= 13'd0;
      desc_count <= 16'd0;
    end else begin
      if (pkt_state == PKT_FINISH) begin
        finish_count <= finish_count + 2'd1;
      end else begin
        finish_count <= 2'd0;
      end

      if (flush_now) begin
        desc_kind <= DESC_DISCARD;
        desc_code <= CODE_PROTOCOL;
        desc_length <= 13'd0;
        desc_count <= discard_pending;
        desc_valid <= 1'b1;
      end else if (start_packet) begin
        desc_buffer <= slice_buffer;
        desc_length <= 13'd0;
        desc_count <= 16'd0;
        if (class_pass) begin
          desc_kind <= DESC_PASS;
          desc_code <= CODE_SIZE;
          desc_valid <= 1'b1;
        end else begin
          desc_kind <= DESC_STORED;
          desc_code <= CODE_OK;
        end
      end

      if ((pkt_state == PKT_FINISH) && finish_done) begin
        desc_code <= stored_code;
        desc_length <= over_q ? 13'd4096 : real_length;
        desc_valid <= 1'b1;
      end

      if (desc_valid && desc_ready) begin
        desc_valid <= 1'b0;
      end
    end
  end

endmodule
