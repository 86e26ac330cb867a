// ======================================================================
// cdec_reset_x_tb.sv: unknown control outputs after reset
// ======================================================================

module cdec_reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  DEPTH          = 16384;
  localparam real CORE_PERIOD_NS = 1.176;
  localparam real HOST_PERIOD_NS = 2.0;
  localparam real HOST_PHASE_NS  = 0.331;
  localparam int  MESSAGES       = 20;

  // ====================================================================
  // Design under test
  // ====================================================================

  logic         clk_core;
  logic         clk_host;
  logic         rst_core_n;
  logic         rst_host_n;
  logic [255:0] s_axis_tdata;
  logic [31:0]  s_axis_tkeep;
  logic [3:0]   s_axis_tuser;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tkeep;
  logic [7:0]   m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  cdec_slice dut (
    .clk_core      (clk_core),
    .clk_host      (clk_host),
    .rst_core_n    (rst_core_n),
    .rst_host_n    (rst_host_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ====================================================================
  // Settings
  // ====================================================================

  // The specification's minimum reset length is 16 clk_host cycles.
  int    reset_cycles;
  int    check_cycles;
  string case_dir;

  // ====================================================================
  // Clocks
  // ====================================================================

  // A grade with its own clock gives its period as +core_period_ns.
  real core_period_ns;

  initial begin
    if (!$value$plusargs("core_period_ns=%f", core_period_ns)) core_period_ns = CORE_PERIOD_NS;
    clk_core = 1'b0;
    forever #(core_period_ns / 2.0) clk_core = !clk_core;
  end

  initial begin
    clk_host = 1'b0;
    #(HOST_PHASE_NS);
    forever #(HOST_PERIOD_NS / 2.0) clk_host = !clk_host;
  end

  // ====================================================================
  // Input beats
  // ====================================================================

  // in.hex: beat count, then {3'b0, tlast, tuser[3:0], tkeep, tdata}
  logic [295:0] in_mem [0:DEPTH];
  int           in_count;
  int           in_next;
  bit           traffic;

  // Data stays unknown whenever tvalid is low, so nothing may depend on it.
  logic [295:0] beat;
  assign beat          = in_mem[in_next + 1];
  assign s_axis_tvalid = traffic && in_next < in_count;
  assign s_axis_tdata  = s_axis_tvalid ? beat[255:0]   : 'x;
  assign s_axis_tkeep  = s_axis_tvalid ? beat[287:256] : 'x;
  assign s_axis_tuser  = s_axis_tvalid ? beat[291:288] : 'x;
  assign s_axis_tlast  = s_axis_tvalid ? beat[292]     : 1'bx;

  // Functional mode, with the chain heads left unknown.
  assign scan_en   = 1'b0;
  assign test_mode = 1'b0;
  assign scan_in   = 'x;

  // ====================================================================
  // Checks
  // ====================================================================

  int  errors;
  int  core_checked;
  int  host_checked;
  int  in_taken;
  int  out_taken;
  bit  checking;
  bit  in_take;
  bit  out_take;
  bit  host_ready;

  task automatic fail(string message);
    errors++;
    if (errors <= MESSAGES) begin
      $error("reset_x: %0.3f ns: %s", $realtime, message);
    end
  endtask

  // Outputs are judged mid-cycle, where they have settled, and handshakes
  // are taken from the same samples.
  always @(negedge clk_core) begin
    in_take <= 1'b0;
    if (checking) begin
      core_checked++;
      if ($isunknown(s_axis_tready)) begin
        fail($sformatf("s_axis_tready is %b", s_axis_tready));
      end
      in_take <= s_axis_tvalid && s_axis_tready === 1'b1;
    end
  end

  always @(posedge clk_core) begin
    if (in_take) begin
      in_next  <= in_next + 1;
      in_taken <= in_taken + 1;
    end
  end

  always @(negedge clk_host) begin
    out_take <= 1'b0;
    if (checking) begin
      host_checked++;
      if ($isunknown(m_axis_tvalid)) fail($sformatf("m_axis_tvalid is %b", m_axis_tvalid));
      if ($isunknown(m_axis_tlast))  fail($sformatf("m_axis_tlast is %b", m_axis_tlast));
      if ($isunknown(m_axis_tuser))  fail($sformatf("m_axis_tuser is %b", m_axis_tuser));
      if ($isunknown(m_axis_tkeep))  fail($sformatf("m_axis_tkeep is %b", m_axis_tkeep));
      out_take <= m_axis_tvalid === 1'b1 && m_axis_tready;
    end
  end

  // The host takes every other beat offered.
  always @(posedge clk_host) begin
    if (out_take) begin
      out_taken <= out_taken + 1;
    end
    if (traffic) begin
      host_ready <= !host_ready;
    end
  end

  assign m_axis_tready = traffic && host_ready;

  // ====================================================================
  // Sequence
  // ====================================================================

  // Both resets are asserted from time zero, with every register unknown,
  // for the whole length, and released between clock edges. Checking
  // starts with the last clk_host cycle of the reset and runs through
  // traffic from the basic case.
  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 16;
    if (!$value$plusargs("cycles=%d", check_cycles))       check_cycles = 2000;
    if (!$value$plusargs("case_dir=%s", case_dir))         case_dir = "tests/cases/basic";

    $readmemh({case_dir, "/in.hex"}, in_mem);
    in_count = int'(in_mem[0]);
    if (in_count <= 0 || in_count > DEPTH) begin
      $error("reset_x: no input beats in %s/in.hex", case_dir);
    end

    in_next    = 0;
    traffic    = 1'b0;
    checking   = 1'b0;
    host_ready = 1'b0;
    rst_core_n = 1'b0;
    rst_host_n = 1'b0;

    if (reset_cycles > 1) #((reset_cycles - 1) * HOST_PERIOD_NS);
    checking = 1'b1;
    if (reset_cycles > 0) #(HOST_PERIOD_NS);
    rst_core_n = 1'b1;
    rst_host_n = 1'b1;

    @(posedge clk_core);
    traffic = 1'b1;
    repeat (check_cycles) @(posedge clk_core);

    if (in_taken == 0) begin
      fail("no input beat was accepted, so traffic never ran");
    end
    $display("reset_x: clk_core period %0.3f ns, clk_host period %0.3f ns", core_period_ns, HOST_PERIOD_NS);
    $display("reset_x: reset %0d clk_host cycles, %0d clk_core and %0d clk_host cycles checked, %0d beats in, %0d beats out, %0d unknown",
             reset_cycles, core_checked, host_checked, in_taken, out_taken, errors);
    if (errors == 0) begin
      $display("reset_x: PASS");
    end
    $finish;
  end

endmodule
