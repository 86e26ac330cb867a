// ======================================================================
// cdec_fifo_probe.sv: output FIFO occupancy probe
// ======================================================================

module cdec_fifo_probe (
  input logic       clk_core,
  input logic       rst_core_n,
  input logic       rst_host_n,
  input logic [3:0] write_pointer,
  input logic [3:0] commit_pointer
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int FIFO_WORDS = 8;
  localparam int MESSAGES   = 20;

  bit armed  = 0;
  int errors = 0;
  int words_most = 0;
  int full_edges = 0;
  int claims = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MESSAGES)
      $display("BENCH FAIL: %0.3f ns output FIFO probe: %s", $realtime, message);
  endfunction

  function automatic int words_held();
    return int'(4'(write_pointer - commit_pointer));
  endfunction

  // Occupancy
  //
  // The two pointers run on different clocks and return to zero at
  // different edges of a reset, so they are compared only while neither
  // reset port is asserted, from the first reset of both on.
  always @(posedge clk_core) begin
    if (rst_core_n === 1'b0 && rst_host_n === 1'b0)
      armed = 1;
    if (armed && rst_core_n && rst_host_n) begin
      if ($isunknown({write_pointer, commit_pointer})) begin
        fail("pointer unknown");
      end else begin
        if (words_held() > FIFO_WORDS)
          fail($sformatf("%0d words, write pointer %0d, commit pointer %0d",
                         words_held(), write_pointer, commit_pointer));
        if (words_held() > words_most)
          words_most = words_held();
        if (words_held() == FIFO_WORDS)
          full_edges++;
      end
    end
  end

  // Full points of the bench
  always @(cdec_slice_tb.fill_claims) begin
    if (cdec_slice_tb.fill_claims > 0) begin
      claims++;
      $display("output FIFO probe: %0.3f ns %0d of %0d words %s", $realtime,
               words_held(), FIFO_WORDS, cdec_slice_tb.fill_point);
      if ($isunknown({write_pointer, commit_pointer}) || words_held() != FIFO_WORDS)
        fail($sformatf("not full %s", cdec_slice_tb.fill_point));
    end
  end

  final begin
    $display("output FIFO probe: at most %0d words, %0d at %0d clk_core edges, %0d full points",
             words_most, FIFO_WORDS, full_edges, claims);
    if (errors > 0)
      $error("BENCH FAIL: %0d errors in the output FIFO probe", errors);
  end

endmodule

bind cdec_slice cdec_fifo_probe u_fifo_probe (
  .clk_core       (clk_core),
  .rst_core_n     (rst_core_n),
  .rst_host_n     (rst_host_n),
  .write_pointer  (u_out_fifo.write_pointer),
  .commit_pointer (u_out_fifo.commit_pointer)
);
