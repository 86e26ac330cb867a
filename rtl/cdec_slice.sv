// ----------------------------------------------------------------------
// cdec_slice.sv: CRAM slice decoder top level
// ----------------------------------------------------------------------

module cdec_slice #(
  parameter int LANES = 2
) (
  input  logic         clk_core,
  input  logic         clk_host,
  input  logic         rst_core_n,
  input  logic         rst_host_n,

  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic [3:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic [7:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ====================================================================
  // Resets and test controls
  // ====================================================================

  logic rst_core;
  logic rst_host;
  logic rst_out_fifo;
  logic host_reset_core;
  logic core_reset_host;
  logic test_enable;

  cdec_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst       (rst_core)
  );

  cdec_reset_sync u_host_reset_sync (
    .clk       (clk_host),
    .rst_n     (rst_host_n),
    .test_mode (test_mode),
    .rst       (rst_host)
  );

  // Each domain's view of the other reset is that domain's own reset,
  // taken through a two-stage synchronizer, so that all of its users,
  // which keep running through that reset, see the assertion and the
  // release at the same edge.
  cdec_reset_view u_host_reset_core_sync (
    .clk        (clk_core),
    .source_rst (rst_host),
    .test_mode  (test_mode),
    .rst        (host_reset_core)
  );

  cdec_reset_view u_core_reset_host_sync (
    .clk        (clk_host),
    .source_rst (rst_core),
    .test_mode  (test_mode),
    .rst        (core_reset_host)
  );

  // The write side of the output FIFO takes the core reset the same way.
  // A push in the cycle of the assertion then moves the write pointer,
  // which the running host side reads, exactly when it writes the word.
  cdec_reset_view u_core_reset_fifo_sync (
    .clk        (clk_core),
    .source_rst (rst_core),
    .test_mode  (test_mode),
    .rst        (rst_out_fifo)
  );

  assign test_enable = scan_en | test_mode;

  // Core reset tree
  //
  // Every other core unit but the parser takes the reset a cycle later
  // from a register of its own, which splits the reset fan-out.
  // s_axis_tready must follow a reset from its first edge, and the parser
  // delays it for its other flops.
  logic             rst_config;
  logic             rst_arbiter;
  logic             rst_huffman;
  logic             rst_arith;
  logic             rst_assembler;
  logic [LANES-1:0] rst_lane;
  logic [LANES-1:0] rst_series;

  always_ff @(posedge clk_core) begin
    rst_config    <= rst_core;
    rst_arbiter   <= rst_core;
    rst_huffman   <= rst_core;
    rst_arith     <= rst_core;
    rst_assembler <= rst_core;
    rst_lane      <= {LANES{rst_core}};
    rst_series    <= {LANES{rst_core}};
  end

  // Chains are stitched into the netlist after synthesis.
  assign scan_out = 16'd0;

  // ====================================================================
  // Nets
  // ====================================================================

  // buffer write
  logic           bw_valid;
  logic           bw_buffer;
  logic [7:0]     bw_addr;
  logic [127:0]   bw_data;
  logic           bw_ready;
  logic [1:0]     buf_free;

  // configuration
  logic           cfg_valid;
  logic [255:0]   cfg_data;
  logic [31:0]    cfg_keep;
  logic           cfg_last;
  logic           cfg_buffer;
  logic           cfg_ready;
  logic [1:0]     cfg_done;
  logic [7:0]     cfg_code;
  logic [2047:0]  huff_value;
  logic [639:0]   huff_len;
  logic [39:0]    huff_count;
  logic [511:0]   arith_sym;
  logic [6:0]     arith_count;

  // table packets
  logic [1:0]     tbl_valid;
  logic [255:0]   tbl_data;
  logic           tbl_last;
  logic           tbl_full;
  logic [1:0]     tbl_ready;
  logic [1:0]     tbl_end;
  logic           tbl_sym_bad;
  logic           tbl_keep_bad;

  // descriptors
  logic           desc_valid;
  logic [1:0]     desc_kind;
  logic           desc_buffer;
  logic [3:0]     desc_code;
  logic [12:0]    desc_length;
  logic [15:0]    desc_n_records;
  logic [31:0]    desc_record_counter;
  logic [47:0]    desc_offset;
  logic [51:0]    desc_csize;
  logic [67:0]    desc_rsize;
  logic [15:0]    desc_count;
  logic           desc_ready;
  logic [3:0]     arbiter_desc_code;

  // pass-through
  logic           pt_valid;
  logic [255:0]   pt_data;
  logic [31:0]    pt_keep;
  logic           pt_last;
  logic           pt_ready;

  // lane control and compressed windows
  logic [1:0]     lane_start;
  logic [23:0]    lane_size;
  logic [1:0]     lane_skip;
  logic [1:0]     lane_done;
  logic [1:0]     lane_hdr;
  logic [1:0]     lane_sym_bad;
  logic [127:0]   lane_win_data;
  logic [7:0]     lane_win_count;
  logic [1:0]     lane_win_end;
  logic [7:0]     lane_win_take;

  // Huffman and arithmetic units
  logic [63:0]    huff_win_data;
  logic [3:0]     huff_win_count;
  logic           huff_win_end;
  logic [3:0]     huff_win_take;
  logic [63:0]    arith_win_data;
  logic [3:0]     arith_win_count;
  logic           arith_win_end;
  logic [3:0]     arith_win_take;
  logic           codec_start;
  logic           codec_end;
  logic           codec_buffer;
  logic [15:0]    codec_n_records;
  logic           huff_req_valid;
  logic [2:0]     huff_req_table;
  logic           huff_req_ready;
  logic           huff_resp_valid;
  logic [15:0]    huff_resp_value;
  logic           huff_resp_error;
  logic           mq_valid;
  logic [7:0]     mq_data;
  logic           mq_ready;
  logic           mq_drop;
  logic           arith_error;

  // raw window and slice hand-off
  logic [63:0]    raw_win_data;
  logic [3:0]     raw_win_count;
  logic [3:0]     raw_win_take;
  logic           slice_valid;
  logic [1:0]     slice_kind;
  logic [3:0]     slice_code;
  logic [15:0]    slice_number;
  logic [12:0]    slice_length;
  logic [15:0]    slice_records;
  logic [31:0]    slice_record_counter;
  logic [11:0]    slice_bases_size;
  logic [11:0]    slice_quals_size;
  logic [1:0]     slice_started;
  logic           slice_ready;
  logic           slice_done;

  // series windows to the assembler
  logic [63:0]    series_win_data [LANES];
  logic [3:0]     series_win_count [LANES];
  logic           series_win_end [LANES];
  logic [11:0]    series_win_avail [LANES];
  logic           series_win_error [LANES];
  logic [3:0]     series_win_take [LANES];
  logic           series_release [LANES];

  // qualities series as the assembler sees it
  logic [63:0]    quals_win_data;
  logic [3:0]     quals_win_count;
  logic           quals_win_end;
  logic [11:0]    quals_win_avail;
  logic           quals_win_error;
  logic [3:0]     quals_win_take;
  logic           quals_release;
  logic [11:0]    quals_size;

  // output FIFO
  logic           out_valid;
  logic           out_ready;
  logic [255:0]   out_tdata;
  logic [31:0]    out_tkeep;
  logic [7:0]     out_tuser;
  logic           out_tlast;
  logic [15:0]    out_slice;
  logic [31:0]    out_counter;
  logic [3:0]     out_read_count;
  logic           fifo_valid;
  logic           fifo_take;
  logic           fifo_accept;
  logic [255:0]   fifo_tdata;
  logic [31:0]    fifo_tkeep;
  logic [7:0]     fifo_tuser;
  logic           fifo_tlast;
  logic [15:0]    fifo_slice;
  logic [31:0]    fifo_counter;

  // ====================================================================
  // Input parser, configuration and block buffers
  // ====================================================================

  cdec_in_parser u_in_parser (
    .clk                 (clk_core),
    .rst                 (rst_core),
    .test_enable         (test_enable),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tkeep        (s_axis_tkeep),
    .s_axis_tuser        (s_axis_tuser),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (s_axis_tready),
    .bw_valid            (bw_valid),
    .bw_buffer           (bw_buffer),
    .bw_addr             (bw_addr),
    .bw_data             (bw_data),
    .bw_ready            (bw_ready),
    .buf_free            (buf_free),
    .cfg_valid           (cfg_valid),
    .cfg_data            (cfg_data),
    .cfg_keep            (cfg_keep),
    .cfg_last            (cfg_last),
    .cfg_buffer          (cfg_buffer),
    .cfg_ready           (cfg_ready),
    .tbl_valid           (tbl_valid),
    .tbl_data            (tbl_data),
    .tbl_last            (tbl_last),
    .tbl_full            (tbl_full),
    .tbl_ready           (tbl_ready),
    .tbl_end             (tbl_end),
    .tbl_sym_bad         (tbl_sym_bad),
    .tbl_keep_bad        (tbl_keep_bad),
    .desc_valid          (desc_valid),
    .desc_kind           (desc_kind),
    .desc_buffer         (desc_buffer),
    .desc_code           (desc_code),
    .desc_length         (desc_length),
    .desc_n_records      (desc_n_records),
    .desc_record_counter (desc_record_counter),
    .desc_offset         (desc_offset),
    .desc_csize          (desc_csize),
    .desc_rsize          (desc_rsize),
    .desc_count          (desc_count),
    .desc_ready          (desc_ready),
    .pt_valid            (pt_valid),
    .pt_data             (pt_data),
    .pt_keep             (pt_keep),
    .pt_last             (pt_last),
    .pt_ready            (pt_ready)
  );

  cdec_config u_config (
    .clk         (clk_core),
    .rst         (rst_config),
    .test_enable (test_enable),
    .cfg_valid   (cfg_valid),
    .cfg_data    (cfg_data),
    .cfg_keep    (cfg_keep),
    .cfg_last    (cfg_last),
    .cfg_buffer  (cfg_buffer),
    .cfg_ready   (cfg_ready),
    .cfg_done    (cfg_done),
    .cfg_code    (cfg_code),
    .sel         (codec_buffer),
    .huff_value  (huff_value),
    .huff_len    (huff_len),
    .huff_count  (huff_count),
    .arith_sym   (arith_sym),
    .arith_count (arith_count)
  );

  cdec_bbuf_arbiter #(
    .SHARED_LANE (LANES < 2)
  ) u_bbuf_arbiter (
    .clk                  (clk_core),
    .rst                  (rst_arbiter),
    .test_enable          (test_enable),
    .bw_valid             (bw_valid),
    .bw_buffer            (bw_buffer),
    .bw_addr              (bw_addr),
    .bw_data              (bw_data),
    .bw_ready             (bw_ready),
    .buf_free             (buf_free),
    .desc_valid           (desc_valid),
    .desc_kind            (desc_kind),
    .desc_buffer          (desc_buffer),
    .desc_code            (arbiter_desc_code),
    .desc_length          (desc_length),
    .desc_n_records       (desc_n_records),
    .desc_record_counter  (desc_record_counter),
    .desc_offset          (desc_offset),
    .desc_csize           (desc_csize),
    .desc_rsize           (desc_rsize),
    .desc_count           (desc_count),
    .desc_ready           (desc_ready),
    .tbl_end              (tbl_end),
    .tbl_sym_bad          (tbl_sym_bad),
    .tbl_keep_bad         (tbl_keep_bad),
    .cfg_done             (cfg_done),
    .cfg_code             (cfg_code),
    .lane_start           (lane_start),
    .lane_size            (lane_size),
    .lane_skip            (lane_skip),
    .lane_done            (lane_done),
    .lane_hdr             (lane_hdr),
    .lane_sym_bad         (lane_sym_bad),
    .lane_win_data        (lane_win_data),
    .lane_win_count       (lane_win_count),
    .lane_win_end         (lane_win_end),
    .lane_win_take        (lane_win_take),
    .huff_win_data        (huff_win_data),
    .huff_win_count       (huff_win_count),
    .huff_win_end         (huff_win_end),
    .huff_win_take        (huff_win_take),
    .arith_win_data       (arith_win_data),
    .arith_win_count      (arith_win_count),
    .arith_win_end        (arith_win_end),
    .arith_win_take       (arith_win_take),
    .raw_win_data         (raw_win_data),
    .raw_win_count        (raw_win_count),
    .raw_win_end          (),
    .raw_win_take         (raw_win_take),
    .slice_valid          (slice_valid),
    .slice_kind           (slice_kind),
    .slice_code           (slice_code),
    .slice_number         (slice_number),
    .slice_length         (slice_length),
    .slice_records        (slice_records),
    .slice_record_counter (slice_record_counter),
    .slice_bases_size     (slice_bases_size),
    .slice_quals_size     (slice_quals_size),
    .slice_started        (slice_started),
    .slice_ready          (slice_ready),
    .slice_done           (slice_done),
    .codec_start          (codec_start),
    .codec_end            (codec_end),
    .codec_buffer         (codec_buffer),
    .codec_n_records      (codec_n_records)
  );

  // ====================================================================
  // rANS lanes and series buffers
  // ====================================================================

  // Lane l decodes content id l + 1. The arbiter and the parser serve two
  // lanes, so a third lane is built but never started. A single lane
  // serves both, bases first, and writes the qualities into a series
  // buffer of their own.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic           table_valid;
    logic           table_ready;
    logic           start;
    logic [11:0]    size;
    logic           skip;
    logic           done;
    logic           hdr;
    logic           sym_bad;
    logic [63:0]    win_data;
    logic [3:0]     win_count;
    logic           win_end;
    logic [3:0]     win_take;
    logic           blk_start;
    logic [11:0]    blk_size;
    logic           blk_ready;
    logic           blk_abort;
    logic           sb_wr_valid;
    logic [1:0]     sb_wr_quarter;
    logic [63:0]    sb_wr_data;
    logic [3:0]     sb_wr_count;
    logic           sb_wr_ready;
    logic           buffer_blk_start;
    logic           buffer_blk_ready;
    logic           buffer_blk_abort;
    logic           buffer_wr_valid;
    logic           buffer_wr_ready;

    if (LANES < 2) begin : g_shared
      logic         turn;
      logic [1:0]   pending;
      logic         quals_blk_start;
      logic         quals_blk_ready;
      logic         quals_blk_abort;
      logic         quals_wr_valid;
      logic         quals_wr_ready;

      // Turns of the two channels
      //
      // A channel's start waits until the lane's turn comes to it. The turn
      // passes at the lane's done, after the lane has read the whole table
      // packet of the turn, and the parser sends the table packets in lane
      // order, so the next packet always belongs to the new turn.
      always_ff @(posedge clk_core) begin
        if (rst_lane[l]) begin
          turn    <= 1'b0;
          pending <= 2'b00;
        end else begin
          for (int v = 0; v < 2; v++) begin
            if (lane_start[v]) begin
              pending[v] <= 1'b1;
            end else if (start && (turn == v[0])) begin
              pending[v] <= 1'b0;
            end
          end
          if (done) begin
            turn <= !turn;
          end
        end
      end

      assign start = pending[turn];

      // channel select
      assign table_valid = turn ? tbl_valid[1] : tbl_valid[0];
      assign size        = turn ? lane_size[23:12] : lane_size[11:0];
      assign skip        = turn ? lane_skip[1] : lane_skip[0];
      assign win_data    = turn ? lane_win_data[127:64] : lane_win_data[63:0];
      assign win_count   = turn ? lane_win_count[7:4] : lane_win_count[3:0];
      assign win_end     = turn ? lane_win_end[1] : lane_win_end[0];

      assign tbl_ready     = {table_ready & turn, table_ready & !turn};
      assign lane_done     = {done & turn, done & !turn};
      assign lane_hdr      = {hdr & turn, hdr & !turn};
      assign lane_sym_bad  = {sym_bad & turn, sym_bad & !turn};
      assign lane_win_take = turn ? {win_take, 4'd0} : {4'd0, win_take};

      // series buffer select
      assign buffer_blk_start = blk_start & !turn;
      assign buffer_blk_abort = blk_abort & !turn;
      assign buffer_wr_valid  = sb_wr_valid & !turn;
      assign quals_blk_start  = blk_start & turn;
      assign quals_blk_abort  = blk_abort & turn;
      assign quals_wr_valid   = sb_wr_valid & turn;
      assign blk_ready        = turn ? quals_blk_ready : buffer_blk_ready;
      assign sb_wr_ready      = turn ? quals_wr_ready : buffer_wr_ready;

      cdec_series_buf #(
        .FILL_LAST_PAGE (1'b1)
      ) u_quals_series_buf (
        .clk           (clk_core),
        .rst           (rst_series[l]),
        .test_enable   (test_enable),
        .blk_start     (quals_blk_start),
        .blk_size      (blk_size),
        .blk_ready     (quals_blk_ready),
        .blk_abort     (quals_blk_abort),
        .sb_wr_valid   (quals_wr_valid),
        .sb_wr_quarter (sb_wr_quarter),
        .sb_wr_data    (sb_wr_data),
        .sb_wr_count   (sb_wr_count),
        .sb_wr_ready   (quals_wr_ready),
        .win_data      (quals_win_data),
        .win_count     (quals_win_count),
        .win_end       (quals_win_end),
        .win_avail     (quals_win_avail),
        .win_error     (quals_win_error),
        .win_take      (quals_win_take),
        .blk_release   (quals_release)
      );
    end else if (l < 2) begin : g_served
      assign table_valid = tbl_valid[l];
      assign start       = lane_start[l];
      assign size        = lane_size[12 * l +: 12];
      assign skip        = lane_skip[l];
      assign win_data    = lane_win_data[64 * l +: 64];
      assign win_count   = lane_win_count[4 * l +: 4];
      assign win_end     = lane_win_end[l];
    end else begin : g_idle
      assign table_valid = 1'b0;
      assign start       = 1'b0;
      assign size        = '0;
      assign skip        = 1'b0;
      assign win_data    = '0;
      assign win_count   = '0;
      assign win_end     = 1'b1;
    end

    if (LANES >= 2) begin : g_own_buffer
      assign buffer_blk_start = blk_start;
      assign buffer_blk_abort = blk_abort;
      assign buffer_wr_valid  = sb_wr_valid;
      assign blk_ready        = buffer_blk_ready;
      assign sb_wr_ready      = buffer_wr_ready;
    end

    cdec_rans_lane u_rans_lane (
      .clk           (clk_core),
      .rst           (rst_lane[l]),
      .test_enable   (test_enable),
      .tbl_valid     (table_valid),
      .tbl_data      (tbl_data),
      .tbl_last      (tbl_last),
      .tbl_full      (tbl_full),
      .tbl_ready     (table_ready),
      .lane_start    (start),
      .lane_size     (size),
      .lane_skip     (skip),
      .lane_done     (done),
      .lane_hdr      (hdr),
      .lane_sym_bad  (sym_bad),
      .lane_error    (),
      .win_data      (win_data),
      .win_count     (win_count),
      .win_end       (win_end),
      .win_take      (win_take),
      .sb_blk_start  (blk_start),
      .sb_blk_size   (blk_size),
      .sb_blk_ready  (blk_ready),
      .sb_blk_abort  (blk_abort),
      .sb_wr_valid   (sb_wr_valid),
      .sb_wr_quarter (sb_wr_quarter),
      .sb_wr_data    (sb_wr_data),
      .sb_wr_count   (sb_wr_count),
      .sb_wr_ready   (sb_wr_ready)
    );

    cdec_series_buf #(
      .FILL_LAST_PAGE (LANES < 2)
    ) u_series_buf (
      .clk           (clk_core),
      .rst           (rst_series[l]),
      .test_enable   (test_enable),
      .blk_start     (buffer_blk_start),
      .blk_size      (blk_size),
      .blk_ready     (buffer_blk_ready),
      .blk_abort     (buffer_blk_abort),
      .sb_wr_valid   (buffer_wr_valid),
      .sb_wr_quarter (sb_wr_quarter),
      .sb_wr_data    (sb_wr_data),
      .sb_wr_count   (sb_wr_count),
      .sb_wr_ready   (buffer_wr_ready),
      .win_data      (series_win_data[l]),
      .win_count     (series_win_count[l]),
      .win_end       (series_win_end[l]),
      .win_avail     (series_win_avail[l]),
      .win_error     (series_win_error[l]),
      .win_take      (series_win_take[l]),
      .blk_release   (series_release[l])
    );

    if ((LANES >= 2) && (l < 2)) begin : g_return
      assign tbl_ready[l]              = table_ready;
      assign lane_done[l]              = done;
      assign lane_hdr[l]               = hdr;
      assign lane_sym_bad[l]           = sym_bad;
      assign lane_win_take[4 * l +: 4] = win_take;
    end
  end

  // Block limit of a single lane
  //
  // A single lane writes the bases block whole before the assembler can
  // start a record, so nothing drains the pool while it is written. A
  // bases block of 2,043, 2,046 or 2,047 symbols takes 17 pages and could
  // never be written whole, so its slice is sent raw with code BLOCK.
  // Codes 0 and 5 (OK and INTEGER) rank below BLOCK, the others above it.
  if (LANES < 2) begin : g_page_limit
    logic [16:0] bases_raw_size;
    logic        bases_over;
    logic        code_below;

    assign bases_raw_size = desc_rsize[33:17];
    assign bases_over     = (bases_raw_size == 17'd2043) | (bases_raw_size == 17'd2046)
                          | (bases_raw_size == 17'd2047);
    assign code_below     = (desc_code == 4'd0) | (desc_code == 4'd5);

    assign arbiter_desc_code = (bases_over && code_below) ? 4'd2 : desc_code;
  end else begin : g_any_block
    assign arbiter_desc_code = desc_code;
  end

  // ====================================================================
  // Huffman and arithmetic units
  // ====================================================================

  cdec_huffman u_huffman (
    .clk         (clk_core),
    .rst         (rst_huffman),
    .test_enable (test_enable),
    .codec_start (codec_start),
    .codec_end   (codec_end),
    .huff_value  (huff_value),
    .huff_len    (huff_len),
    .huff_count  (huff_count),
    .win_data    (huff_win_data),
    .win_count   (huff_win_count),
    .win_end     (huff_win_end),
    .win_take    (huff_win_take),
    .req_valid   (huff_req_valid),
    .req_table   (huff_req_table),
    .req_ready   (huff_req_ready),
    .resp_valid  (huff_resp_valid),
    .resp_value  (huff_resp_value),
    .resp_error  (huff_resp_error)
  );

  cdec_arith u_arith (
    .clk         (clk_core),
    .rst         (rst_arith),
    .test_enable (test_enable),
    .codec_start (codec_start),
    .arith_count (arith_count),
    .arith_sym   (arith_sym),
    .n_records   (codec_n_records),
    .arith_busy  (),
    .win_data    (arith_win_data),
    .win_count   (arith_win_count),
    .win_end     (arith_win_end),
    .win_take    (arith_win_take),
    .mq_valid    (mq_valid),
    .mq_data     (mq_data),
    .mq_ready    (mq_ready),
    .mq_drop     (mq_drop),
    .arith_error (arith_error)
  );

  // ====================================================================
  // Record assembler
  // ====================================================================

  if (LANES >= 2) begin : g_quals
    assign quals_win_data     = series_win_data[1];
    assign quals_win_count    = series_win_count[1];
    assign quals_win_end      = series_win_end[1];
    assign quals_win_avail    = series_win_avail[1];
    assign quals_win_error    = series_win_error[1];
    assign series_win_take[1] = quals_win_take;
    assign series_release[1]  = quals_release;
    assign quals_size         = slice_quals_size;
  end else begin : g_shared_quals
    assign quals_size = slice_quals_size;
  end

  for (genvar l = 2; l < LANES; l++) begin : g_unread
    assign series_win_take[l] = '0;
    assign series_release[l]  = 1'b0;
  end

  cdec_assembler u_assembler (
    .clk                  (clk_core),
    .rst                  (rst_assembler),
    .test_enable          (test_enable),
    .host_reset           (host_reset_core),
    .slice_valid          (slice_valid),
    .slice_ready          (slice_ready),
    .slice_kind           (slice_kind),
    .slice_code           (slice_code),
    .slice_length         (slice_length),
    .slice_records        (slice_records),
    .slice_record_counter (slice_record_counter),
    .slice_number         (slice_number),
    .slice_bases_size     (slice_bases_size),
    .slice_quals_size     (quals_size),
    .slice_started        (slice_started),
    .slice_done           (slice_done),
    .huff_req_valid       (huff_req_valid),
    .huff_req_table       (huff_req_table),
    .huff_req_ready       (huff_req_ready),
    .huff_resp_valid      (huff_resp_valid),
    .huff_resp_value      (huff_resp_value),
    .huff_resp_error      (huff_resp_error),
    .mq_valid             (mq_valid),
    .mq_data              (mq_data),
    .mq_ready             (mq_ready),
    .mq_drop              (mq_drop),
    .arith_error          (arith_error),
    .bases_win_data       (series_win_data[0]),
    .bases_win_count      (series_win_count[0]),
    .bases_win_end        (series_win_end[0]),
    .bases_win_avail      (series_win_avail[0]),
    .bases_win_take       (series_win_take[0]),
    .bases_release        (series_release[0]),
    .bases_error          (series_win_error[0]),
    .quals_win_data       (quals_win_data),
    .quals_win_count      (quals_win_count),
    .quals_win_end        (quals_win_end),
    .quals_win_avail      (quals_win_avail),
    .quals_win_take       (quals_win_take),
    .quals_release        (quals_release),
    .quals_error          (quals_win_error),
    .raw_win_data         (raw_win_data),
    .raw_win_count        (raw_win_count),
    .raw_win_take         (raw_win_take),
    .pt_valid             (pt_valid),
    .pt_data              (pt_data),
    .pt_keep              (pt_keep),
    .pt_last              (pt_last),
    .pt_ready             (pt_ready),
    .out_valid            (out_valid),
    .out_ready            (out_ready),
    .out_tdata            (out_tdata),
    .out_tkeep            (out_tkeep),
    .out_tuser            (out_tuser),
    .out_tlast            (out_tlast),
    .out_slice            (out_slice),
    .out_counter          (out_counter),
    .out_read_count       (out_read_count)
  );

  // ====================================================================
  // Output FIFO and port
  // ====================================================================

  cdec_out_fifo u_out_fifo (
    .test_enable   (test_enable),
    .wr_clk        (clk_core),
    .wr_rst        (rst_out_fifo),
    .wr_peer_rst   (host_reset_core),
    .wr_valid      (out_valid),
    .wr_ready      (out_ready),
    .wr_tdata      (out_tdata),
    .wr_tkeep      (out_tkeep),
    .wr_tuser      (out_tuser),
    .wr_tlast      (out_tlast),
    .wr_slice      (out_slice),
    .wr_counter    (out_counter),
    .wr_read_count (out_read_count),
    .rd_clk        (clk_host),
    .rd_rst        (rst_host),
    .rd_peer_rst   (core_reset_host),
    .rd_valid      (fifo_valid),
    .rd_take       (fifo_take),
    .rd_accept     (fifo_accept),
    .rd_tdata      (fifo_tdata),
    .rd_tkeep      (fifo_tkeep),
    .rd_tuser      (fifo_tuser),
    .rd_tlast      (fifo_tlast),
    .rd_slice      (fifo_slice),
    .rd_counter    (fifo_counter)
  );

  cdec_out_port u_out_port (
    .clk           (clk_host),
    .rst           (rst_host),
    .core_reset    (core_reset_host),
    .test_enable   (test_enable),
    .fifo_valid    (fifo_valid),
    .fifo_take     (fifo_take),
    .fifo_accept   (fifo_accept),
    .fifo_tdata    (fifo_tdata),
    .fifo_tkeep    (fifo_tkeep),
    .fifo_tuser    (fifo_tuser),
    .fifo_tlast    (fifo_tlast),
    .fifo_slice    (fifo_slice),
    .fifo_counter  (fifo_counter),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

endmodule
