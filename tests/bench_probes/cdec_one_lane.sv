// ======================================================================
// cdec_one_lane.sv: one-lane design under the bench
// ======================================================================

module cdec_one_lane;
  defparam cdec_slice_tb.dut.LANES = 1;
endmodule
