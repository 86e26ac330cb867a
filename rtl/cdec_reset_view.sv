// ----------------------------------------------------------------------
// cdec_reset_view.sv: reset synchronizer asserting on a clock edge
// ----------------------------------------------------------------------

module cdec_reset_view (
  input  logic clk,
  input  logic source_rst,
  input  logic test_mode,
  output logic rst
);

  logic reset_stage1;
  logic reset_stage2;

  // Assertion and release both pass the two stages, so that every
  // register behind the output sees them at the same clock edge.
  always_ff @(posedge clk) begin
    reset_stage1 <= source_rst;
    reset_stage2 <= reset_stage1;
  end

  // In test mode the source is the reset port itself, which scan controls.
  assign rst = test_mode ? source_rst : reset_stage2;

endmodule
