// ======================================================================
// cdec_spread_probe.sv: late reset views at their user ports
// ======================================================================

module cdec_spread_probe (
  input logic rst_core_n,
  input logic rst_host_n,
  input logic host_reset_core,
  input logic core_reset_host
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam real HOST_PERIOD_NS = 2.0;
  localparam real SPREAD_SHARE   = 0.9;

  bit    ports_on = 0;
  int    errors   = 0;
  int    copies   = 0;
  real   core_period;
  string spread_mode;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %0.3f ns reset spread probe: %s", $realtime, message);
  endfunction

  // A third of the delays are 0 and a third the largest, because the
  // hazards show where the users are furthest apart.
  function automatic real spread_draw(real period);
    case ($urandom_range(2))
      0:       return 0.0;
      1:       return SPREAD_SHARE * period * 0.999;
      default: return SPREAD_SHARE * period * real'($urandom_range(999)) / 1000.0;
    endcase
  endfunction

  // The ports are forced to constants, because a force that follows a
  // variable is not kept up to date by every simulator. An unknown view
  // is taken as asserted.
  task automatic force_user(int user, logic value);
    bit asserted;
    asserted = value !== 1'b0;
    case (user)
      0: begin
        if (asserted) force cdec_slice.u_assembler.host_reset = 1'b1;
        else          force cdec_slice.u_assembler.host_reset = 1'b0;
      end
      1: begin
        if (asserted) force cdec_slice.u_out_fifo.wr_peer_rst = 1'b1;
        else          force cdec_slice.u_out_fifo.wr_peer_rst = 1'b0;
      end
      2: begin
        if (asserted) force cdec_slice.u_out_fifo.rd_peer_rst = 1'b1;
        else          force cdec_slice.u_out_fifo.rd_peer_rst = 1'b0;
      end
      default: begin
        if (asserted) force cdec_slice.u_out_port.core_reset = 1'b1;
        else          force cdec_slice.u_out_port.core_reset = 1'b0;
      end
    endcase
  endtask

  function automatic logic user_view(int user);
    case (user)
      0:       return cdec_slice.u_assembler.host_reset;
      1:       return cdec_slice.u_out_fifo.wr_peer_rst;
      2:       return cdec_slice.u_out_fifo.rd_peer_rst;
      default: return cdec_slice.u_out_port.core_reset;
    endcase
  endfunction

  function automatic logic view_of(int pair);
    return (pair == 0) ? host_reset_core : core_reset_host;
  endfunction

  task automatic spread_user(int user, logic value, real delay);
    #(delay);
    force_user(user, value);
    copies++;
  endtask

  // Late copies
  always @(host_reset_core) begin
    if (ports_on) begin
      fork
        spread_user(0, host_reset_core, spread_draw(core_period));
        spread_user(1, host_reset_core, spread_draw(core_period));
      join_none
    end
  end

  always @(core_reset_host) begin
    if (ports_on) begin
      fork
        spread_user(2, core_reset_host, spread_draw(HOST_PERIOD_NS));
        spread_user(3, core_reset_host, spread_draw(HOST_PERIOD_NS));
      join_none
    end
  end

  // A simulator that forces the net behind an input port, or lets the
  // forces on two ports of one net meet, can't give the users different
  // views. Each pair of users is forced apart both ways for a moment
  // while the resets are asserted, to find out.
  task automatic check_force();
    for (int pair = 0; pair < 2; pair++) begin
      for (int first = 0; first < 2; first++) begin
        force_user(2 * pair + first, 1'b0);
        #(0.001);
        force_user(2 * pair + 1 - first, 1'b1);
        #(0.001);
        if (user_view(2 * pair + first) !== 1'b0 || user_view(2 * pair + 1 - first) !== 1'b1
            || view_of(pair) !== 1'b1)
          fail("+spread needs a simulator that forces an input port apart from its net");
      end
      force_user(2 * pair, view_of(pair));
      force_user(2 * pair + 1, view_of(pair));
    end
  endtask

  // Start
  //
  // The force check runs 15 ns into the first reset of both ports, when
  // both views are asserted. In +test=both_reset that reset comes after
  // the design has run unreset.
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period) || core_period <= 0.0)
      core_period = 1.176;
    if (!$value$plusargs("spread=%s", spread_mode))
      spread_mode = "ports";
    if ($test$plusargs("spread") && spread_mode == "ports") begin
      ports_on = 1;
      force_user(0, host_reset_core);
      force_user(1, host_reset_core);
      force_user(2, core_reset_host);
      force_user(3, core_reset_host);
      #(1.0);
      wait (rst_core_n === 1'b0 && rst_host_n === 1'b0);
      #(15.0);
      check_force();
    end
  end

  final begin
    if (ports_on)
      $display("reset spread probe: user ports spread, %0d late copies", copies);
    else
      $display("reset spread probe: user ports left alone");
    if (errors > 0)
      $error("BENCH FAIL: %0d errors in the reset spread probe", errors);
  end

endmodule

bind cdec_slice cdec_spread_probe u_spread_probe (
  .rst_core_n      (rst_core_n),
  .rst_host_n      (rst_host_n),
  .host_reset_core (host_reset_core),
  .core_reset_host (core_reset_host)
);
