// ======================================================================
// cdec_lane_probe.sv: lane 0 table packets held with one lane
// ======================================================================

module cdec_lane_probe (
  input logic        clk_core,
  input logic        rst_core_n,
  input logic        s_axis_tvalid,
  input logic        s_axis_tready,
  input logic        s_axis_tlast,
  input logic        table_flag,
  input logic [15:0] packet_type,
  input logic        qualities_turn
);

  timeunit 1ns;
  timeprecision 1ps;

  // bases of the largest slice that decodes, one rANS block of the limit
  localparam int BLOCK_LIMIT = 2048;

  string test_name;
  int    errors       = 0;
  bit    packet_first = 1;
  bit    table_packet = 0;
  bit    wait_open    = 0;
  int    waits        = 0;
  int    wait_cycles  = 0;
  int    wait_entry   = 0;
  int    wait_packet  = 0;
  int    bases_most   = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %0.3f ns lane probe: %s", $realtime, message);
  endfunction

  // slice entry of an input beat, from the bench's copy of slices.hex
  function automatic int input_entry(int beat);
    for (int entry = 0; entry < cdec_slice_tb.entries; entry++)
      if (beat >= cdec_slice_tb.entry_in_first[entry]
          && beat < cdec_slice_tb.entry_in_first[entry] + cdec_slice_tb.entry_in_count[entry])
        return entry;
    return cdec_slice_tb.entries;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    if (cdec_slice_tb.LANES != 1)
      fail($sformatf("the bench expects %0d lanes of a one-lane design", cdec_slice_tb.LANES));
  end

  // Held packets
  //
  // The lane 0 table packet of the next slice waits on s_axis while the
  // lane decodes the qualities block. The parser can take the first beat
  // of the packet before it holds the rest, so every beat of the packet
  // counts.
  always @(posedge clk_core) begin
    int bases;
    if (s_axis_tvalid && packet_first)
      table_packet = table_flag && packet_type == 16'h0002;
    if (cdec_slice_tb.judge_core && s_axis_tvalid && table_packet && s_axis_tready !== 1'b1
        && qualities_turn === 1'b1) begin
      if (!wait_open) begin
        waits++;
        wait_entry  = input_entry(cdec_slice_tb.in_next);
        wait_packet = 0;
      end
      wait_open = 1;
      wait_cycles++;
      wait_packet++;
    end
    if (!rst_core_n) begin
      packet_first = 1;
      table_packet = 0;
      wait_open    = 0;
    end else if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      packet_first = s_axis_tlast;
      if (s_axis_tlast && wait_open && wait_entry >= 1 && wait_entry < cdec_slice_tb.entries) begin
        bases = cdec_slice_tb.records_bases(wait_entry - 1, cdec_slice_tb.entry_records[wait_entry - 1]);
        if (bases > bases_most)
          bases_most = bases;
        $display("lane probe: %0.3f ns lane 0 table packet of slice entry %0d held %0d clk_core cycles for the qualities block of a slice of %0d bases",
                 $realtime, wait_entry, wait_packet, bases);
      end
      if (s_axis_tlast) begin
        table_packet = 0;
        wait_open    = 0;
      end
    end
  end

  final begin
    $display("lane probe: %0d lane 0 table packets held for the qualities block, %0d clk_core cycles",
             waits, wait_cycles);
    if (test_name == "one_lane" && bases_most < BLOCK_LIMIT)
      fail($sformatf("no lane 0 table packet waited for the qualities block of a slice of %0d bases",
                     BLOCK_LIMIT));
    if (errors > 0)
      $error("BENCH FAIL: %0d errors in the lane probe", errors);
  end

endmodule

bind cdec_slice cdec_lane_probe u_lane_probe (
  .clk_core       (clk_core),
  .rst_core_n     (rst_core_n),
  .s_axis_tvalid  (s_axis_tvalid),
  .s_axis_tready  (s_axis_tready),
  .s_axis_tlast   (s_axis_tlast),
  .table_flag     (s_axis_tuser[0]),
  .packet_type    (s_axis_tdata[15:0]),
  .qualities_turn (g_lane[0].g_shared.turn)
);
