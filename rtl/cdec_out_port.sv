// ----------------------------------------------------------------------
// cdec_out_port.sv: m_axis output register stage
// ----------------------------------------------------------------------

module cdec_out_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         core_reset,
  input  logic         test_enable,

  // output FIFO read side
  input  logic         fifo_valid,
  output logic         fifo_take,
  output logic         fifo_accept,
  input  logic [255:0] fifo_tdata,
  input  logic [31:0]  fifo_tkeep,
  input  logic [7:0]   fifo_tuser,
  input  logic         fifo_tlast,
  input  logic [15:0]  fifo_slice,
  input  logic [31:0]  fifo_counter,

  // record stream
  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic [7:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  localparam logic [1:0] TYPE_RECORD     = 2'd0;
  localparam logic [1:0] TYPE_STATUS     = 2'd2;
  localparam logic [7:0] CODE_CORE_RESET = 8'd9;

  // ====================================================================
  // Declarations
  // ====================================================================

  logic         beat_valid;
  logic         beat_from_fifo;
  logic         accepted;
  logic         register_free;
  logic         abort_pending;
  logic         load_fifo;
  logic         load_abort;
  logic         load_status;
  logic         load;
  logic         beat_clk;

  // open packet and slice, from the beats already taken
  logic         packet_open;
  logic [1:0]   packet_type;
  logic         packet_undecoded;
  logic         slice_open;
  logic         slice_undecoded;
  logic [15:0]  slice_number;
  logic [15:0]  slice_records;
  logic [11:0]  slice_bases;
  logic [7:0]   record_rl;
  logic         record_end;
  logic [7:0]   end_rl;
  logic [31:0]  slice_counter;

  // next output beat
  logic [255:0] next_tdata;
  logic [31:0]  next_tkeep;
  logic [7:0]   next_tuser;
  logic         next_tlast;

  // ====================================================================
  // Output register control
  // ====================================================================

  assign accepted      = beat_valid & m_axis_tready;
  assign register_free = !beat_valid | m_axis_tready;

  // After a core reset the cut packet and the open slice are closed before
  // anything else leaves, so the FIFO waits until both are done.
  assign load_abort  = abort_pending & register_free & packet_open;
  assign load_status = abort_pending & register_free & !packet_open & slice_open;
  assign load_fifo   = register_free & fifo_valid & !abort_pending & !core_reset;
  assign load        = load_abort | load_status | load_fifo;

  assign fifo_take   = load_fifo & !rst;
  assign fifo_accept = accepted & beat_from_fifo & !core_reset & !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid     <= 1'b0;
      beat_from_fifo <= 1'b0;
    end else begin
      if (load) begin
        beat_valid <= 1'b1;
      end else if (accepted) begin
        beat_valid <= 1'b0;
      end
      if (core_reset) begin
        beat_from_fifo <= 1'b0;
      end else if (load) begin
        beat_from_fifo <= load_fifo;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      abort_pending <= 1'b0;
    end else if (core_reset) begin
      abort_pending <= 1'b1;
    end else if (!packet_open & !slice_open) begin
      abort_pending <= 1'b0;
    end
  end

  // ====================================================================
  // Open packet and slice tracking
  // ====================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_open      <= 1'b0;
      packet_type      <= TYPE_RECORD;
      packet_undecoded <= 1'b0;
    end else if (load_fifo) begin
      packet_open      <= !fifo_tlast;
      packet_type      <= fifo_tuser[1:0];
      packet_undecoded <= fifo_tuser[3];
    end else if (load_abort) begin
      packet_open <= 1'b0;
    end
  end

  // RL of the record in progress, from its header beat. It and the base
  // count below share the output register's gate, which every FIFO load
  // opens.
  always_ff @(posedge beat_clk) begin
    if (rst) begin
      record_rl <= '0;
    end else if (load_fifo & !packet_open & (fifo_tuser[1:0] == TYPE_RECORD)) begin
      record_rl <= fifo_tdata[71:64];
    end
  end

  assign record_end = (fifo_tuser[1:0] == TYPE_RECORD) & fifo_tlast;
  assign end_rl     = packet_open ? record_rl : fifo_tdata[71:64];

  always_ff @(posedge clk) begin
    if (rst) begin
      slice_open      <= 1'b0;
      slice_undecoded <= 1'b0;
      slice_number    <= '0;
      slice_records   <= '0;
      slice_counter   <= '0;
    end else if (load_fifo) begin
      slice_open      <= (fifo_tuser[1:0] != TYPE_STATUS);
      slice_undecoded <= fifo_tuser[3];
      slice_number    <= fifo_slice;
      slice_counter   <= fifo_counter;
      if (fifo_slice != slice_number || !slice_open) begin
        slice_records <= {15'd0, record_end};
      end else if (record_end) begin
        slice_records <= slice_records + 16'd1;
      end
    end else if (load_status) begin
      slice_open <= 1'b0;
    end
  end

  // bases of the open slice
  always_ff @(posedge beat_clk) begin
    if (rst) begin
      slice_bases <= '0;
    end else if (load_fifo) begin
      if (fifo_slice != slice_number || !slice_open) begin
        slice_bases <= record_end ? {4'd0, end_rl} : 12'd0;
      end else if (record_end) begin
        slice_bases <= slice_bases + {4'd0, end_rl};
      end
    end
  end

  // ====================================================================
  // Output register
  // ====================================================================

  always_comb begin
    next_tdata = '0;
    next_tkeep = '1;
    next_tuser = '0;
    next_tlast = 1'b1;
    if (load_fifo) begin
      next_tdata = fifo_tdata;
      next_tkeep = fifo_tkeep;
      next_tuser = fifo_tuser;
      next_tlast = fifo_tlast;
    end else if (load_abort) begin
      next_tuser = {4'd0, packet_undecoded, 1'b1, packet_type};
    end else begin
      next_tdata[15:0]  = slice_number;
      next_tdata[31:16] = slice_records;
      next_tdata[39:32] = CODE_CORE_RESET;
      next_tdata[95:64] = slice_counter;
      next_tdata[107:96] = slice_bases;
      next_tuser        = {4'd0, slice_undecoded, 1'b0, TYPE_STATUS};
    end
    if (rst) begin
      next_tdata = '0;
      next_tkeep = '0;
      next_tuser = '0;
      next_tlast = 1'b0;
    end
  end

  cdec_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (load | rst),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    m_axis_tdata <= next_tdata;
    m_axis_tkeep <= next_tkeep;
    m_axis_tuser <= next_tuser;
    m_axis_tlast <= next_tlast;
  end

  // m_axis_tvalid comes straight from its flop. The reset clears it at the
  // first clock edge after the reset is asserted.
  assign m_axis_tvalid = beat_valid;

endmodule
