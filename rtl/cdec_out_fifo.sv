// ----------------------------------------------------------------------
// cdec_out_fifo.sv: asynchronous output FIFO, core to host
// ----------------------------------------------------------------------

module cdec_out_fifo (
  input  logic         test_enable,

  // write side, clk_core
  input  logic         wr_clk,
  input  logic         wr_rst,
  input  logic         wr_peer_rst,
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [255:0] wr_tdata,
  input  logic [31:0]  wr_tkeep,
  input  logic [7:0]   wr_tuser,
  input  logic         wr_tlast,
  input  logic [15:0]  wr_slice,
  input  logic [31:0]  wr_counter,
  output logic [3:0]   wr_read_count,

  // read side, clk_host
  input  logic         rd_clk,
  input  logic         rd_rst,
  input  logic         rd_peer_rst,
  output logic         rd_valid,
  input  logic         rd_take,
  input  logic         rd_accept,
  output logic [255:0] rd_tdata,
  output logic [31:0]  rd_tkeep,
  output logic [7:0]   rd_tuser,
  output logic         rd_tlast,
  output logic [15:0]  rd_slice,
  output logic [31:0]  rd_counter
);

  localparam int DEPTH = 8;
  localparam int WIDTH = 256 + 32 + 8 + 1 + 16 + 32;

  // ====================================================================
  // Declarations
  // ====================================================================

  // write side
  logic             write_hold;
  logic             push;
  logic             full;
  logic [3:0]       write_pointer;
  logic [3:0]       write_gray;
  logic [2:0]       peer_count;
  logic             read_view_hold;
  logic             read_hold_sync;
  logic [3:0]       read_gray_sync;
  logic [3:0]       read_count;
  logic [WIDTH-1:0] write_word;
  logic [WIDTH-1:0] entry [DEPTH];

  // read side
  logic             read_clear;
  logic             read_hold;
  logic             read_view_hold_sync;
  logic [3:0]       fetch_pointer;
  logic [3:0]       commit_pointer;
  logic [3:0]       read_gray;
  logic [3:0]       write_gray_sync;
  logic [3:0]       write_count;

  // ====================================================================
  // Write side
  // ====================================================================

  assign write_hold = wr_rst | wr_peer_rst;

  // full while the core side sees either reset
  assign full     = ((write_pointer ^ read_count) == 4'b1000) | write_hold;
  assign wr_ready = !full;
  assign push     = wr_valid & !full;

  // The write pointer returns to zero only while the read side is seen
  // held, because the read side's synchronizer must never sample a step
  // that is not a Gray step.
  always_ff @(posedge wr_clk) begin
    if (write_hold & read_hold_sync) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (push) begin
      write_pointer <= write_pointer + 4'd1;
      write_gray    <= (write_pointer + 4'd1) ^ ((write_pointer + 4'd1) >> 1);
    end
  end

  cdec_sync #(
    .WIDTH (1)
  ) u_read_hold_sync (
    .clk (wr_clk),
    .rst (1'b0),
    .d   (read_hold),
    .q   (read_hold_sync)
  );

  // host reset age
  always_ff @(posedge wr_clk) begin
    if (!wr_peer_rst) begin
      peer_count <= '0;
    end else if (peer_count != 3'd7) begin
      peer_count <= peer_count + 3'd1;
    end
  end

  // The view of the read pointer is held at zero through a core reset, and
  // through a host reset from its eighth cycle on, after the assembler has
  // taken its count of accepted beats in the seventh. The read side returns
  // its pointer to zero only once it sees this hold.
  always_ff @(posedge wr_clk) begin
    read_view_hold <= wr_rst | (wr_peer_rst & (peer_count >= 3'd6));
  end

  cdec_sync #(
    .WIDTH (4)
  ) u_read_pointer_sync (
    .clk (wr_clk),
    .rst (read_view_hold),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  always_ff @(posedge wr_clk) begin
    if (read_view_hold) begin
      read_count <= '0;
    end else begin
      read_count[3] <= read_gray_sync[3];
      read_count[2] <= ^read_gray_sync[3:2];
      read_count[1] <= ^read_gray_sync[3:1];
      read_count[0] <= ^read_gray_sync[3:0];
    end
  end

  assign wr_read_count = read_count;

  // ====================================================================
  // Storage
  // ====================================================================

  // No reset clears the words. The read side takes a word only after the
  // synchronized write pointer shows it written.
  assign write_word = {wr_counter, wr_slice, wr_tlast, wr_tuser, wr_tkeep, wr_tdata};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic             entry_enable;
    logic [WIDTH-1:0] entry_data;

    assign entry_enable = push & (write_pointer[2:0] == i);

    cdec_clock_gate u_entry_gate (
      .clk         (wr_clk),
      .enable      (entry_enable),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= write_word;
    end

    assign entry[i] = entry_data;
  end

  // ====================================================================
  // Read side
  // ====================================================================

  assign read_clear = rd_rst | rd_peer_rst;

  // read side held, for the write side
  always_ff @(posedge rd_clk) begin
    read_hold <= read_clear;
  end

  cdec_sync #(
    .WIDTH (1)
  ) u_read_view_hold_sync (
    .clk (rd_clk),
    .rst (1'b0),
    .d   (read_view_hold),
    .q   (read_view_hold_sync)
  );

  cdec_sync #(
    .WIDTH (4)
  ) u_write_pointer_sync (
    .clk (rd_clk),
    .rst (read_clear),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  assign write_count[3] = write_gray_sync[3];
  assign write_count[2] = ^write_gray_sync[3:2];
  assign write_count[1] = ^write_gray_sync[3:1];
  assign write_count[0] = ^write_gray_sync[3:0];

  assign rd_valid = (fetch_pointer != write_count) & !read_clear;

  always_ff @(posedge rd_clk) begin
    if (read_clear) begin
      fetch_pointer <= '0;
    end else if (rd_take) begin
      fetch_pointer <= fetch_pointer + 4'd1;
    end
  end

  // The commit pointer keeps its value into a reset until the write side
  // is seen holding its view of it, so that the assembler counts every
  // accepted beat and the write side never samples the return to zero.
  always_ff @(posedge rd_clk) begin
    if (read_clear & read_view_hold_sync) begin
      commit_pointer <= '0;
      read_gray      <= '0;
    end else if (rd_accept & !read_clear) begin
      commit_pointer <= commit_pointer + 4'd1;
      read_gray      <= (commit_pointer + 4'd1) ^ ((commit_pointer + 4'd1) >> 1);
    end
  end

  assign {rd_counter, rd_slice, rd_tlast, rd_tuser, rd_tkeep, rd_tdata} = entry[fetch_pointer[2:0]];

endmodule
