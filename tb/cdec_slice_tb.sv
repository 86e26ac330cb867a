// ======================================================================
// cdec_slice_tb.sv: top-level testbench of cdec_slice
// ======================================================================

module cdec_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ====================================================================
  // Settings
  // ====================================================================

  localparam int  DEPTH          = 16384;
  localparam real HOST_PERIOD_NS = 2.0;
  localparam real HOST_PHASE_NS  = 0.331;
  localparam real RESET_NS       = 32.0;
  localparam int  RESET_HOST     = 16;
  localparam int  LONG_RESET     = 16000;
  localparam int  QUIET          = 150;
  localparam int  STALL_CORE     = 60000;
  localparam int  WAIT_HOST      = 200000;
  localparam int  MESSAGES       = 20;
  localparam int  ERROR_STOP     = 200;

  // Beats that the output stage takes from the FIFO after a core reset
  // is asserted, before it sees that reset, are still delivered. They
  // must have been presented within this many clk_host cycles.
  localparam int  HANDOVER       = 6;

  // host pauses of the page pool run, in clk_host cycles
  localparam int  PAGE_HOLD      = 2000;
  localparam int  PAGE_PAUSE     = 1000;

  // status codes
  localparam int  CODE_OK         = 0;
  localparam int  CODE_HOST_RESET = 8;
  localparam int  CODE_CORE_RESET = 9;
  localparam int  CODE_PROTOCOL   = 10;

  // beat types
  localparam int  TYPE_RECORD = 0;
  localparam int  TYPE_RAW    = 1;
  localparam int  TYPE_STATUS = 2;

  // output modes of the checker
  localparam int  OUT_NORMAL = 0;
  localparam int  OUT_CORE   = 1;
  localparam int  OUT_HOST   = 2;
  localparam int  OUT_BOTH   = 3;

  // m_axis_tready patterns
  localparam int  READY_HIGH    = 0;
  localparam int  READY_TOGGLE  = 1;
  localparam int  READY_RANDOM  = 2;
  localparam int  READY_STRETCH = 3;
  localparam int  READY_LOW     = 4;

  // s_axis_tvalid patterns
  localparam int  GAP_NONE    = 0;
  localparam int  GAP_RANDOM  = 1;
  localparam int  GAP_STRETCH = 2;
  localparam int  GAP_PACKET  = 3;

  // pauses after a packet's last beat in GAP_PACKET
  localparam int  PAUSE_PCT   = 50;
  localparam int  PAUSE_MAX   = 64;

  // points where the host side stops or marks the stream
  localparam int  STOP_NONE             = 0;
  localparam int  STOP_AFTER_HEADER     = 1;
  localparam int  STOP_BEFORE_LAST      = 2;
  localparam int  STOP_BEFORE_STATUS    = 3;
  localparam int  STOP_AFTER_RECORD_END = 4;
  localparam int  STOP_AFTER_END        = 5;
  localparam int  STOP_AFTER_STATUS     = 6;
  localparam int  STOP_AFTER_RAW        = 7;

  // accepted beat kinds
  localparam int  BEAT_HEADER     = 0;
  localparam int  BEAT_BODY       = 1;
  localparam int  BEAT_RECORD_END = 2;
  localparam int  BEAT_RAW        = 3;
  localparam int  BEAT_STATUS     = 4;
  localparam int  BEAT_ABORT      = 5;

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

  // resets and host readiness
  //
  // The host takes m_axis_tready down with rst_host_n, so that no beat is
  // accepted at the edge where the output stage first sees the reset.
  logic core_reset_drive;
  logic host_reset_host;
  logic host_reset_core;
  logic host_ready;

  assign rst_core_n    = !core_reset_drive;
  assign rst_host_n    = !(host_reset_host || host_reset_core);
  assign m_axis_tready = host_ready && rst_host_n;

  // ====================================================================
  // Case data
  // ====================================================================

  // in.hex:     {3'b0, tlast, tuser[3:0], tkeep, tdata}
  // out.hex:    {7'b0, tlast, tuser[7:0], tkeep, tdata}
  // slices.hex: {in_first, in_count, out_first, out_count, records, code, 8'h00}
  logic [295:0] in_mem    [0:DEPTH];
  logic [303:0] out_mem   [0:DEPTH];
  logic [95:0]  slice_mem [0:DEPTH];

  int in_beats;
  int out_beats;
  int entries;
  int total_records;

  int entry_in_first  [DEPTH];
  int entry_in_count  [DEPTH];
  int entry_out_first [DEPTH];
  int entry_out_count [DEPTH];
  int entry_records   [DEPTH];
  int entry_code      [DEPTH];
  bit beat_first      [DEPTH];

  string test_name;
  string case_name;
  string case_list [$];
  real   core_period;
  int    seed;
  bit    verbose;

  // ====================================================================
  // Bench state
  // ====================================================================

  int errors;
  bit finished;
  bit judge_core;
  bit judge_host;
  bit silent;

  // input driver
  int  in_next;
  int  in_stop;
  bit  driver_on;
  int  gap_mode;
  int  gap_pct;
  int  gap_count;
  bit  gap_off;
  int  pause_count;
  int  core_edges;
  int  core_progress;
  int  input_stalls;

  // reset requests
  int  core_reset_request;
  int  core_reset_left;
  int  both_reset_request;
  int  both_reset_left;
  int  host_core_request;
  int  host_core_left;
  int  host_reset_request;
  int  host_reset_left;
  bit  core_event;
  bit  both_event;
  bit  host_event;
  int  resets_done;
  bit  core_reset_low_last;
  bit  host_reset_low_last;

  // output checker
  int  out_mode;
  int  out_next;
  int  out_entry;
  int  slice_offset;
  int  records_done;
  bit  packet_open;
  bit  resume_armed;
  int  resume_entry;
  int  event_edge;
  int  event_input;
  bit  abort_seen;
  bit  status_seen;
  int  host_entry;
  bit  host_slice_open;
  int  host_records;
  int  report_entry;

  // host side
  int  host_edges;
  int  ready_mode;
  int  ready_pct;
  int  ready_count;
  int  ready_low_cycles;
  int  ready_high_cycles;
  int  stop_kind;
  bit  stop_hold;
  bit  hold_last;
  logic [303:0] beat_last;
  int  present_edge;
  int  accepted_beats;
  int  accepted_kind;
  int  output_stalls;
  realtime first_record_time;
  realtime last_status_time;
  bit  first_record_seen;

  // ====================================================================
  // Reporting
  // ====================================================================

  function automatic string beat_text(logic [303:0] word);
    return $sformatf("last %0b user %02h keep %08h data %064h",
                     word[296], word[295:288], word[287:256], word[255:0]);
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= MESSAGES)
      $display("BENCH FAIL: %0.3f ns %s: %s", $realtime, case_name, message);
  endtask

  task automatic note(string message);
    $display("note: %0.3f ns %s", $realtime, message);
  endtask

  task automatic trace(string message);
    if (verbose)
      $display("trace: %0.3f ns %s", $realtime, message);
  endtask

  // ====================================================================
  // Case loading
  // ====================================================================

  task automatic load_case();
    string folder;
    int    last_out;

    folder = {"tests/cases/", case_name, "/"};
    in_mem[0]    = '0;
    out_mem[0]   = '0;
    slice_mem[0] = '0;
    $readmemh({folder, "in.hex"}, in_mem);
    $readmemh({folder, "out.hex"}, out_mem);
    $readmemh({folder, "slices.hex"}, slice_mem);

    in_beats  = int'(in_mem[0][31:0]);
    out_beats = int'(out_mem[0][31:0]);
    entries   = int'(slice_mem[0][31:0]);
    if ($isunknown(in_mem[0]) || in_beats < 1 || in_beats > DEPTH)
      in_beats = 0;
    if ($isunknown(out_mem[0]) || out_beats < 1 || out_beats > DEPTH)
      out_beats = 0;
    if ($isunknown(slice_mem[0]) || entries < 1 || entries > DEPTH)
      entries = 0;
    if (in_beats == 0 || out_beats == 0 || entries == 0) begin
      fail($sformatf("case files missing or empty in %s", folder));
      return;
    end

    total_records = 0;
    last_out = 0;
    for (int entry = 0; entry < entries; entry++) begin
      entry_in_first[entry]  = int'(slice_mem[entry + 1][95:80]);
      entry_in_count[entry]  = int'(slice_mem[entry + 1][79:64]);
      entry_out_first[entry] = int'(slice_mem[entry + 1][63:48]);
      entry_out_count[entry] = int'(slice_mem[entry + 1][47:32]);
      entry_records[entry]   = int'(slice_mem[entry + 1][31:16]);
      entry_code[entry]      = int'(slice_mem[entry + 1][15:8]);
      total_records += entry_records[entry];
      if (entry_out_first[entry] != last_out || entry_out_count[entry] < 1
          || entry_in_first[entry] + entry_in_count[entry] > in_beats) begin
        fail($sformatf("slices.hex entry %0d does not fit in.hex and out.hex", entry));
        entries = 0;
        return;
      end
      last_out += entry_out_count[entry];
      if (last_out > out_beats || out_mem[last_out][289:288] != 2'(TYPE_STATUS)) begin
        fail($sformatf("entry %0d does not end with a status beat in out.hex", entry));
        entries = 0;
        return;
      end
    end
    if (last_out != out_beats) begin
      fail("slices.hex does not cover out.hex");
      entries = 0;
      return;
    end
    for (int beat = 0; beat < out_beats; beat++)
      beat_first[beat] = (beat == 0) || out_mem[beat][296];
    $display("case %s: %0d input beats, %0d output beats, %0d slices, %0d records",
             case_name, in_beats, out_beats, entries, total_records);
  endtask

  // ====================================================================
  // Expected beats
  // ====================================================================

  // Slice numbers restart at 0 after a core reset, so headers and status
  // beats are renumbered from the slice where the input was resumed.
  function automatic logic [303:0] expected_beat(int index);
    logic [303:0] word;
    word = out_mem[index + 1];
    if ((word[289:288] == 2'(TYPE_RECORD) && beat_first[index])
        || word[289:288] == 2'(TYPE_STATUS))
      word[15:0] = word[15:0] - 16'(slice_offset);
    return word;
  endfunction

  function automatic logic [303:0] status_of(int entry);
    return out_mem[entry_out_first[entry] + entry_out_count[entry]];
  endfunction

  function automatic logic [303:0] abort_status(int entry, int code, int records);
    logic [303:0] reference;
    logic [303:0] word;
    reference = status_of(entry);
    word = '0;
    word[15:0]    = reference[15:0] - 16'(slice_offset);
    word[31:16]   = 16'(records);
    word[39:32]   = 8'(code);
    word[95:64]   = reference[95:64];
    word[287:256] = '1;
    word[289:288] = 2'(TYPE_STATUS);
    word[291]     = reference[291];
    word[296]     = 1'b1;
    return word;
  endfunction

  function automatic int resume_point(int from);
    int entry;
    entry = from;
    while (entry < entries && entry_code[entry] == CODE_PROTOCOL)
      entry++;
    return entry;
  endfunction

  // ====================================================================
  // Output checking
  // ====================================================================

  task automatic advance();
    logic [303:0] word;
    word = out_mem[out_next + 1];
    if (word[289:288] == 2'(TYPE_RECORD) && beat_first[out_next])
      accepted_kind = BEAT_HEADER;
    else if (word[289:288] == 2'(TYPE_RECORD))
      accepted_kind = word[296] ? BEAT_RECORD_END : BEAT_BODY;
    else if (word[289:288] == 2'(TYPE_RAW))
      accepted_kind = BEAT_RAW;
    else
      accepted_kind = BEAT_STATUS;
    if (word[289:288] == 2'(TYPE_RECORD) && word[296])
      records_done++;
    if (word[289:288] == 2'(TYPE_RECORD) && !first_record_seen) begin
      first_record_seen = 1;
      first_record_time = $realtime;
    end
    if (word[289:288] == 2'(TYPE_STATUS))
      last_status_time = $realtime;
    packet_open = !word[296];
    out_next++;
    if (out_next == entry_out_first[out_entry] + entry_out_count[out_entry]) begin
      out_entry++;
      records_done = 0;
    end
  endtask

  task automatic check_normal(logic [303:0] got);
    logic [303:0] expected;
    if (out_next >= out_beats) begin
      fail($sformatf("beat after the last expected beat: %s", beat_text(got)));
      return;
    end
    expected = expected_beat(out_next);
    if (got !== expected)
      fail($sformatf("beat %0d (slice entry %0d) expected %s, got %s",
                     out_next, out_entry, beat_text(expected), beat_text(got)));
    advance();
  endtask

  task automatic start_resume();
    trace($sformatf("output resumes at slice entry %0d", resume_entry));
    out_mode     = OUT_NORMAL;
    resume_armed = 0;
    slice_offset = (resume_entry < entries) ? int'(status_of(resume_entry)[15:0]) : 0;
    out_entry    = resume_entry;
    out_next     = (resume_entry < entries) ? entry_out_first[resume_entry] : out_beats;
    records_done = 0;
    packet_open  = 0;
  endtask

  task automatic check_core_reset(logic [303:0] got);
    logic [303:0] expected;
    bit           slice_open;

    slice_open = out_entry < entries && out_next > entry_out_first[out_entry];

    // held beat and beats already on their way to the output stage
    if (!abort_seen && !status_seen && present_edge <= event_edge + HANDOVER
        && out_next < out_beats && got === expected_beat(out_next)) begin
      advance();
      return;
    end

    // abort beat
    if (got[290]) begin
      accepted_kind = BEAT_ABORT;
      if (!packet_open || abort_seen || status_seen) begin
        fail($sformatf("abort beat with no cut packet after core reset: %s", beat_text(got)));
        return;
      end
      if (!got[296] || got[289:288] != out_mem[out_next + 1][289:288] || got[295:292] != 4'd0)
        fail($sformatf("abort beat after beat %0d has wrong tlast or tuser: %s",
                       out_next - 1, beat_text(got)));
      abort_seen  = 1;
      packet_open = 0;
      return;
    end

    // status of the open slice
    if (got[289:288] == 2'(TYPE_STATUS) && got[39:32] == 8'(CODE_CORE_RESET)) begin
      accepted_kind = BEAT_STATUS;
      if (packet_open) begin
        fail($sformatf("CORE_RESET status without the abort beat of the cut packet: %s",
                       beat_text(got)));
        packet_open = 0;
      end
      if (status_seen) begin
        fail($sformatf("second CORE_RESET status: %s", beat_text(got)));
        return;
      end
      status_seen = 1;
      if (!slice_open && (out_entry >= entries || entry_in_first[out_entry] >= event_input)) begin
        fail($sformatf("CORE_RESET status with no open slice: %s", beat_text(got)));
        return;
      end
      expected = abort_status(out_entry, CODE_CORE_RESET, slice_open ? records_done : 0);
      if (got !== expected)
        fail($sformatf("CORE_RESET status of slice entry %0d expected %s, got %s",
                       out_entry, beat_text(expected), beat_text(got)));
      return;
    end

    // first beat of the input sent after the reset
    if (resume_armed) begin
      if (packet_open)
        fail($sformatf("no abort beat for the packet cut at beat %0d", out_next));
      if (slice_open && !status_seen)
        fail($sformatf("no CORE_RESET status for open slice entry %0d", out_entry));
      start_resume();
      check_normal(got);
      return;
    end

    fail($sformatf("beat after core reset where none may come: %s", beat_text(got)));
  endtask

  task automatic check_host_reset(logic [303:0] got);
    logic [303:0] expected;

    // one HOST_RESET status for each open slice, oldest first
    if (got[289:288] == 2'(TYPE_STATUS) && got[39:32] == 8'(CODE_HOST_RESET)) begin
      accepted_kind = BEAT_STATUS;
      if (report_entry >= entries) begin
        fail($sformatf("HOST_RESET status after the last slice: %s", beat_text(got)));
        return;
      end
      if (!(report_entry == host_entry && host_slice_open)
          && entry_in_first[report_entry] >= event_input) begin
        fail($sformatf("HOST_RESET status for slice entry %0d, whose input had not begun: %s",
                       report_entry, beat_text(got)));
        report_entry++;
        return;
      end
      expected = abort_status(report_entry, CODE_HOST_RESET,
                              (report_entry == host_entry) ? host_records : 0);
      if (got !== expected)
        fail($sformatf("HOST_RESET status of slice entry %0d expected %s, got %s",
                       report_entry, beat_text(expected), beat_text(got)));
      report_entry++;
      return;
    end

    // the next slice from its first record
    if (host_slice_open && report_entry == host_entry)
      fail($sformatf("no HOST_RESET status for open slice entry %0d", host_entry));
    trace($sformatf("output goes on at slice entry %0d", report_entry));
    out_mode     = OUT_NORMAL;
    out_entry    = report_entry;
    out_next     = (report_entry < entries) ? entry_out_first[report_entry] : out_beats;
    records_done = 0;
    packet_open  = 0;
    check_normal(got);
  endtask

  task automatic take_beat(logic [303:0] got);
    accepted_beats++;
    trace($sformatf("beat mode %0d next %0d: user %02h last %0b data %016h",
                    out_mode, out_next, got[295:288], got[296], got[63:0]));
    case (out_mode)
      OUT_NORMAL: check_normal(got);
      OUT_CORE:   check_core_reset(got);
      OUT_HOST:   check_host_reset(got);
      default: begin
        if (resume_armed) begin
          start_resume();
          check_normal(got);
        end else begin
          fail($sformatf("beat after both resets where none may come: %s", beat_text(got)));
        end
      end
    endcase
  endtask

  task automatic enter_core_reset();
    trace($sformatf("core reset at output beat %0d, slice entry %0d, input beat %0d",
                    out_next, out_entry, event_input));
    out_mode    = OUT_CORE;
    event_edge  = host_edges;
    abort_seen  = 0;
    status_seen = 0;
  endtask

  task automatic enter_host_reset();
    trace($sformatf("host reset at output beat %0d, slice entry %0d, input beat %0d",
                    out_next, out_entry, in_next));
    if (out_mode != OUT_NORMAL)
      fail("host reset while an earlier reset is still unresolved");
    out_mode        = OUT_HOST;
    event_input     = in_next;
    host_entry      = out_entry;
    host_slice_open = out_entry < entries && out_next > entry_out_first[out_entry];
    host_records    = records_done;
    report_entry    = out_entry;
    packet_open     = 0;
  endtask

  // a stop point is reached after the beat of this edge
  function automatic bit stop_reached(bit accepted);
    logic [303:0] word;
    bit           good;
    if (out_mode != OUT_NORMAL)
      return 0;
    good = out_entry < entries && entry_code[out_entry] == CODE_OK;
    word = out_mem[out_next + 1];
    case (stop_kind)
      STOP_AFTER_HEADER:
        return good && accepted && accepted_kind == BEAT_HEADER && packet_open;
      STOP_BEFORE_LAST:
        return good && out_next < out_beats && beat_first[out_next]
               && word[289:288] == 2'(TYPE_RECORD) && entry_records[out_entry] >= 2
               && int'(word[31:16]) == entry_records[out_entry] - 1;
      STOP_BEFORE_STATUS:
        return good && out_next < out_beats && word[289:288] == 2'(TYPE_STATUS)
               && entry_records[out_entry] >= 1;
      STOP_AFTER_RECORD_END:
        return good && accepted && accepted_kind == BEAT_RECORD_END
               && records_done < entry_records[out_entry];
      STOP_AFTER_END:
        return accepted && (accepted_kind == BEAT_RECORD_END || accepted_kind == BEAT_STATUS);
      STOP_AFTER_STATUS:
        return accepted && accepted_kind == BEAT_STATUS;
      STOP_AFTER_RAW:
        return accepted && accepted_kind == BEAT_RAW && packet_open;
      default:
        return 0;
    endcase
  endfunction

  // ====================================================================
  // Clocks
  // ====================================================================

  initial begin
    clk_core = 1'b0;
    clk_host = 1'b0;
    wait (core_period > 0.0);
    fork
      forever #(core_period / 2.0) clk_core = !clk_core;
      begin
        #(HOST_PHASE_NS);
        forever #(HOST_PERIOD_NS / 2.0) clk_host = !clk_host;
      end
    join_none
  end

  // ====================================================================
  // clk_core side: input driver and core-aligned resets
  // ====================================================================

  always @(posedge clk_core) begin
    logic [295:0] word;
    bit           gap;

    core_edges++;

    // reset rules of s_axis
    if (judge_core) begin
      if ($isunknown(s_axis_tready))
        fail("s_axis_tready unknown");
      else if (!rst_core_n && core_reset_low_last && s_axis_tready)
        fail("s_axis_tready high while rst_core_n is asserted");
    end
    core_reset_low_last = !rst_core_n;

    // input handshake
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      in_next++;
      core_progress = core_edges;
      if (gap_mode == GAP_PACKET && s_axis_tlast && $urandom_range(99) < PAUSE_PCT)
        pause_count = $urandom_range(PAUSE_MAX, 1);
    end
    if (s_axis_tvalid && s_axis_tready !== 1'b1)
      input_stalls++;

    // resets
    if (core_reset_request > 0) begin
      core_reset_drive   <= 1'b1;
      core_reset_left     = core_reset_request;
      core_reset_request  = 0;
      core_event          = 1;
      event_input         = in_next;
      driver_on           = 0;
    end else if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        core_reset_drive <= 1'b0;
        resets_done++;
      end
    end
    if (both_reset_request > 0) begin
      core_reset_drive   <= 1'b1;
      host_reset_core    <= 1'b1;
      both_reset_left     = both_reset_request;
      both_reset_request  = 0;
      both_event          = 1;
      driver_on           = 0;
    end else if (both_reset_left > 0) begin
      both_reset_left--;
      if (both_reset_left == 0) begin
        core_reset_drive <= 1'b0;
        host_reset_core  <= 1'b0;
        resets_done++;
      end
    end
    if (host_core_request > 0) begin
      host_reset_core   <= 1'b1;
      host_core_left     = host_core_request;
      host_core_request  = 0;
      host_event         = 1;
    end else if (host_core_left > 0) begin
      host_core_left--;
      if (host_core_left == 0) begin
        host_reset_core <= 1'b0;
        resets_done++;
      end
    end
    if (core_reset_left > 0 || both_reset_left > 0 || host_core_left > 0 || host_reset_left > 0)
      core_progress = core_edges;

    // gaps
    gap = 0;
    case (gap_mode)
      GAP_RANDOM:
        gap = ($urandom_range(99) < gap_pct);
      GAP_STRETCH: begin
        if (gap_count > 0) begin
          gap_count--;
        end else begin
          gap_off   = !gap_off;
          gap_count = gap_off ? $urandom_range(3000, 1500) : $urandom_range(4000, 2000);
        end
        gap = gap_off;
      end
      GAP_PACKET: begin
        if (pause_count > 0) begin
          pause_count--;
          gap = 1;
        end else begin
          gap = ($urandom_range(99) < gap_pct);
        end
      end
      default:
        gap = 0;
    endcase

    // next beat
    if (!driver_on) begin
      s_axis_tvalid <= 1'b0;
    end else if (!s_axis_tvalid || s_axis_tready === 1'b1) begin
      if (in_next < in_stop && !gap) begin
        word = in_mem[in_next + 1];
        s_axis_tvalid <= 1'b1;
        s_axis_tdata  <= word[255:0];
        s_axis_tkeep  <= word[287:256];
        s_axis_tuser  <= word[291:288];
        s_axis_tlast  <= word[292];
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  // ====================================================================
  // clk_host side: output checking and host-aligned resets
  // ====================================================================

  always @(posedge clk_host) begin
    logic [303:0] got;
    bit           accepted;

    host_edges++;

    // resets asserted from the clk_core side
    if (core_event) begin
      core_event = 0;
      enter_core_reset();
    end
    if (both_event) begin
      trace($sformatf("both resets at output beat %0d, slice entry %0d", out_next, out_entry));
      both_event   = 0;
      out_mode     = OUT_BOTH;
      resume_armed = 0;
    end
    if (host_event) begin
      host_event = 0;
      enter_host_reset();
    end

    got = {7'd0, m_axis_tlast, m_axis_tuser, m_axis_tkeep, m_axis_tdata};
    accepted = m_axis_tvalid === 1'b1 && m_axis_tready;

    // rules of m_axis
    if (judge_host) begin
      if ($isunknown(m_axis_tvalid))
        fail("m_axis_tvalid unknown");
      else if (host_reset_low_last && m_axis_tvalid)
        fail("m_axis_tvalid high during rst_host_n or in the first cycle after it");
      else if (hold_last && rst_host_n && !host_reset_low_last) begin
        if (!m_axis_tvalid)
          fail($sformatf("m_axis_tvalid dropped before the beat was accepted: %s",
                         beat_text(beat_last)));
        else if (got !== beat_last)
          fail($sformatf("m_axis beat changed before it was accepted: was %s, now %s",
                         beat_text(beat_last), beat_text(got)));
      end
    end

    if (judge_host && silent && m_axis_tvalid === 1'b1)
      fail($sformatf("m_axis_tvalid high in test mode with no input: %s", beat_text(got)));

    // presentation of a new beat
    if (m_axis_tvalid === 1'b1 && !hold_last)
      present_edge = host_edges;

    // handshake
    if (accepted && judge_host) begin
      take_beat(got);
      core_progress = core_edges;
    end
    if (m_axis_tvalid === 1'b1 && !m_axis_tready)
      output_stalls++;

    // stop points
    if (judge_host && stop_kind != STOP_NONE && stop_reached(accepted)) begin
      stop_kind = STOP_NONE;
      if (stop_hold) begin
        ready_mode  = READY_LOW;
        host_ready <= 1'b0;
      end
    end

    hold_last           = m_axis_tvalid === 1'b1 && !m_axis_tready;
    beat_last           = got;
    host_reset_low_last = !rst_host_n;

    // host reset from this side
    if (host_reset_request > 0) begin
      host_reset_host   <= 1'b1;
      host_reset_left    = host_reset_request;
      host_reset_request = 0;
      enter_host_reset();
    end else if (host_reset_left > 0) begin
      host_reset_left--;
      if (host_reset_left == 0) begin
        host_reset_host <= 1'b0;
        resets_done++;
      end
    end

    // m_axis_tready pattern
    case (ready_mode)
      READY_HIGH:   host_ready <= 1'b1;
      READY_TOGGLE: host_ready <= !host_ready;
      READY_RANDOM: host_ready <= ($urandom_range(99) < ready_pct);
      READY_STRETCH: begin
        if (ready_count > 0) begin
          ready_count--;
        end else begin
          host_ready  <= !host_ready;
          ready_count  = host_ready ? ready_low_cycles : ready_high_cycles;
        end
      end
      default:      host_ready <= 1'b0;
    endcase
  end

  // ====================================================================
  // Watchdog
  // ====================================================================

  always @(posedge clk_core) begin
    if (!finished && judge_core && core_edges - core_progress > STALL_CORE) begin
      fail($sformatf("no transfer on either port for %0d clk_core cycles (input beat %0d, output beat %0d)",
                     STALL_CORE, in_next, out_next));
      finish_test();
    end
    if (!finished && errors >= ERROR_STOP) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      finish_test();
    end
  end

  // ====================================================================
  // Sequencing helpers
  // ====================================================================

  function automatic int core_reset_cycles();
    return int'($ceil(RESET_NS / core_period));
  endfunction

  task automatic wait_host(int cycles);
    repeat (cycles) @(negedge clk_host);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // wait for a stop point; fails the run if the case never reaches it
  task automatic stop_at(int kind, bit hold, string what);
    int cycles;
    stop_kind = kind;
    stop_hold = hold;
    cycles    = 0;
    while (stop_kind != STOP_NONE && cycles < WAIT_HOST && !finished) begin
      @(negedge clk_host);
      cycles++;
    end
    if (stop_kind != STOP_NONE) begin
      stop_kind = STOP_NONE;
      fail($sformatf("the case never reached %s", what));
    end
  endtask

  task automatic wait_presented();
    int cycles;
    cycles = 0;
    while (m_axis_tvalid !== 1'b1 && cycles < WAIT_HOST) begin
      @(negedge clk_host);
      cycles++;
    end
  endtask

  task automatic wait_resets_done(int count);
    while (resets_done < count)
      @(negedge clk_core);
  endtask

  // restart the input at the start of a slice after a core reset
  task automatic resume_at(int entry);
    resume_entry = resume_point(entry);
    trace($sformatf("input resumes at slice entry %0d", resume_entry));
    in_next      = (resume_entry < entries) ? entry_in_first[resume_entry] : in_beats;
    resume_armed = 1;
    driver_on    = 1;
  endtask

  // wait until the clk_host side has seen a reset asserted from clk_core
  task automatic wait_event_taken();
    @(negedge clk_core);
    while (core_reset_request > 0 || both_reset_request > 0 || host_core_request > 0)
      @(negedge clk_core);
    while (core_event || both_event || host_event)
      @(negedge clk_host);
  endtask

  // A core reset or both resets at the minimum length. The input starts
  // again at slice entry restart (the slice on m_axis when negative).
  // With early set, its first beat waits on s_axis when the reset ends;
  // else the host side watches a quiet time first. m_axis_tready keeps
  // its pattern through the reset, then takes ready_after.
  task automatic core_reset(bit both, bit early, int ready_after, int restart = -1);
    int entry;
    int target;
    entry  = (restart < 0) ? out_entry : restart;
    target = resets_done + 1;
    if (both)
      both_reset_request = core_reset_cycles();
    else
      core_reset_request = core_reset_cycles();
    wait_event_taken();
    if (early)
      resume_at(entry);
    wait_resets_done(target);
    if (ready_after != READY_LOW)
      wait_host(20);
    ready_mode = ready_after;
    if (!early) begin
      wait_host(QUIET);
      resume_at(entry);
    end
  endtask

  // a host reset aligned to clk_host, with the host ready at its end
  task automatic host_reset(int cycles);
    int target;
    target = resets_done + 1;
    @(negedge clk_host);
    host_reset_request = cycles;
    @(negedge clk_host);
    ready_mode = READY_HIGH;
    wait_resets_done(target);
  endtask

  // a host reset asserted and released on clk_core edges
  task automatic host_reset_async();
    int target;
    target = resets_done + 1;
    host_core_request = core_reset_cycles();
    wait_event_taken();
    wait_resets_done(target);
  endtask

  // Both resets from idle, then the next case of the run from its first
  // beat. Slice numbering restarts at 0 with the reset.
  task automatic next_case(string name);
    int target;
    check_resolved();
    target = resets_done + 1;
    both_reset_request = core_reset_cycles();
    wait_event_taken();
    wait_resets_done(target);
    case_name = name;
    load_case();
    if (entries == 0)
      return;
    in_stop      = in_beats;
    ready_mode   = READY_HIGH;
    wait_host(QUIET);
    resume_entry = 0;
    in_next      = 0;
    resume_armed = 1;
    driver_on    = 1;
  endtask

  // every expected beat taken, or every slice left reported after a reset
  function automatic bit output_done();
    case (out_mode)
      OUT_NORMAL: return out_next >= out_beats;
      OUT_HOST:   return report_entry >= entries;
      default:    return resume_armed && resume_entry >= entries;
    endcase
  endfunction

  // all output of the case, then a quiet time with the host ready
  task automatic run_to_end();
    int cycles;
    in_stop = in_beats;
    cycles  = 0;
    while (!output_done() && !finished && cycles < 4 * WAIT_HOST) begin
      @(negedge clk_host);
      cycles++;
    end
    if (!finished && !output_done())
      fail($sformatf("output ended at beat %0d of %0d", out_next, out_beats));
    ready_mode = READY_HIGH;
    wait_host(QUIET);
    if (in_next < in_beats && !finished)
      fail($sformatf("input stopped at beat %0d of %0d", in_next, in_beats));
  endtask

  // a reset whose abort beats never came
  task automatic check_resolved();
    if (out_mode == OUT_CORE) begin
      if (packet_open)
        fail($sformatf("no abort beat for the packet cut at beat %0d", out_next));
      if (out_entry < entries && out_next > entry_out_first[out_entry] && !status_seen)
        fail($sformatf("no CORE_RESET status for open slice entry %0d", out_entry));
    end
    if (out_mode == OUT_HOST && host_slice_open && report_entry == host_entry)
      fail($sformatf("no HOST_RESET status for open slice entry %0d", host_entry));
  endtask

  task automatic finish_test();
    if (finished)
      return;
    finished = 1;
    check_resolved();

    $display("%s: %0d input beats sent, %0d output beats taken, %0d resets, %0d input stall cycles, %0d output stall cycles",
             test_name, in_next, accepted_beats, resets_done, input_stalls, output_stalls);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  // ====================================================================
  // Tests
  // ====================================================================

  task automatic test_workload();
    real cycles;
    run_to_end();
    if (!first_record_seen || total_records == 0) begin
      fail("workload has no records");
      return;
    end
    cycles = (last_status_time - first_record_time) / core_period;
    $display("FIGURE record_cycles %0d", int'(cycles / real'(total_records) + 0.5));
  endtask

  task automatic test_core_reset();
    // beat held through the whole reset with m_axis_tready low
    ready_mode = READY_RANDOM;
    ready_pct  = 70;
    stop_at(STOP_AFTER_HEADER, 1, "a record header");
    wait_presented();
    wait_host(10);
    core_reset(0, 0, READY_HIGH);

    // m_axis_tready toggling, input waiting at the release
    wait_host(50);
    ready_mode = READY_TOGGLE;
    stop_at(STOP_AFTER_HEADER, 0, "a record header");
    wait_host(2);
    core_reset(0, 1, READY_HIGH);

    // between records with the output register empty
    stop_at(STOP_AFTER_RECORD_END, 0, "the end of a record before the last");
    wait_host(2);
    if (m_axis_tvalid === 1'b1)
      note("output register not empty at the core reset between records");
    core_reset(0, 0, READY_HIGH);

    // raw packet cut
    ready_mode = READY_RANDOM;
    stop_at(STOP_AFTER_RAW, 1, "a raw slice packet");
    wait_presented();
    core_reset(0, 1, READY_RANDOM);
    run_to_end();

    // from idle after traffic, then the last slice once more
    core_reset(0, 0, READY_HIGH, entries - 1);
    run_to_end();
  endtask

  task automatic test_host_reset();
    // mid-record, m_axis_tready toggling
    ready_mode = READY_TOGGLE;
    stop_at(STOP_AFTER_HEADER, 0, "a record header");
    wait_host(3);
    host_reset(RESET_HOST);

    // last record waiting in the FIFO
    stop_at(STOP_BEFORE_LAST, 1, "the last record of a slice");
    wait_host(300);
    host_reset(RESET_HOST);
    ready_mode = READY_RANDOM;
    ready_pct  = 80;

    // every record taken, status beat waiting
    stop_at(STOP_BEFORE_STATUS, 1, "the status beat of a slice");
    wait_host(300);
    host_reset(RESET_HOST);

    // long reset with the next slice already received
    stop_at(STOP_AFTER_HEADER, 1, "a record header");
    if (out_entry + 1 < entries) begin
      while (in_next < entry_in_first[out_entry + 1] + entry_in_count[out_entry + 1] && !finished)
        @(negedge clk_host);
    end else begin
      fail("no slice follows the one cut by the long host reset");
    end
    host_reset(LONG_RESET);
    run_to_end();

    // from idle after traffic: nothing may follow
    host_reset(RESET_HOST);
    wait_host(QUIET);
  endtask

  // Host reset with the last record of a slice and its status beat in the
  // FIFO, for eight slices in a row, at slice numbers above 2047
  task automatic test_host_counters();
    ready_mode = READY_RANDOM;
    ready_pct  = 80;
    for (int count = 0; count < 8 && !finished; count++) begin
      stop_at(STOP_BEFORE_LAST, 1, "the last record of a slice");
      wait_host(300);
      host_reset(RESET_HOST);
      ready_mode = READY_RANDOM;
    end
    run_to_end();
  endtask

  task automatic test_both_reset();
    // m_axis_tready toggling, input waiting at the release
    ready_mode = READY_TOGGLE;
    stop_at(STOP_AFTER_HEADER, 0, "a record header");
    wait_host(4);
    core_reset(1, 1, READY_RANDOM);

    // beat held into the reset
    ready_pct = 60;
    stop_at(STOP_AFTER_HEADER, 1, "a record header");
    wait_presented();
    core_reset(1, 0, READY_RANDOM);

    run_to_end();
  endtask

  // core reset at each clk_core cycle after a record header, then after
  // a record end, on m_axis
  task automatic test_core_sweep();
    ready_mode = READY_RANDOM;
    ready_pct  = 75;
    for (int offset = 0; offset < 12 && !finished; offset++) begin
      stop_at(STOP_AFTER_HEADER, 0, "a record header");
      wait_core(offset);
      core_reset(0, offset[0], READY_RANDOM);
    end
    for (int offset = 0; offset < 12 && !finished; offset++) begin
      stop_at(STOP_AFTER_END, 0, "the end of a record or slice");
      wait_core(offset);
      core_reset(0, offset[0], READY_RANDOM);
    end
    run_to_end();
  endtask

  // host reset at each clk_core cycle after a record end on m_axis,
  // which cuts one slice each time
  task automatic test_host_sweep();
    ready_mode = READY_RANDOM;
    ready_pct  = 75;
    for (int offset = 0; offset < 8 && !finished; offset++) begin
      stop_at(STOP_AFTER_END, 0, "the end of a record or slice");
      wait_core(offset);
      host_reset_async();
    end
    run_to_end();
  endtask

  // Host reset at each clk_core cycle after a status beat, with the next
  // slice held back on s_axis, so that no slice is open and nothing may
  // follow the reset.
  task automatic test_status_sweep();
    int entry;
    ready_mode = READY_RANDOM;
    ready_pct  = 75;
    in_stop    = entry_in_first[0] + entry_in_count[0];
    for (int offset = 0; offset < 8 && !finished; offset++) begin
      entry = out_entry;
      if (entry + 1 >= entries) begin
        fail("too few slices for the status sweep");
        break;
      end
      stop_at(STOP_AFTER_STATUS, 0, "a status beat");
      wait_core(offset);
      host_reset_async();
      wait_host(QUIET);
      in_stop = entry_in_first[entry + 1] + entry_in_count[entry + 1];
    end

    // raw packet cut
    in_stop = in_beats;
    stop_at(STOP_AFTER_RAW, 1, "a raw slice packet");
    wait_host(100);
    host_reset(RESET_HOST);
    run_to_end();
  endtask

  // Host pauses at each slice end of the pages case. Before the last record
  // the slice stays open with its blocks read while the lanes decode the
  // next slice. After the status beat the host stops again, so that the
  // next slice keeps its pages while the one after it is stored and its
  // blocks start.
  task automatic test_pages();
    gap_mode   = GAP_RANDOM;
    gap_pct    = 20;
    ready_mode = READY_HIGH;
    for (int hold = 0; hold + 1 < entries && !finished; hold++) begin
      stop_at(STOP_BEFORE_LAST, 1, "the last record of a slice");
      wait_host(PAGE_HOLD);
      ready_mode = READY_HIGH;
      stop_at(STOP_AFTER_STATUS, 1, "a status beat");
      wait_host(PAGE_PAUSE);
      ready_mode = READY_HIGH;
    end
    run_to_end();
  endtask

  // resets driven on a clk_core falling edge, 1 for asserted
  task automatic drive_resets(bit core, bit host);
    @(negedge clk_core);
    core_reset_drive = core;
    host_reset_host  = host;
  endtask

  // In test mode no synchronizer delays the release of rst_core_n.
  task automatic check_ready_bypass(string what);
    @(posedge clk_core);
    @(negedge clk_core);
    if (s_axis_tready !== 1'b1)
      fail($sformatf("s_axis_tready low after the first clk_core edge after the release of %s in test mode",
                     what));
  endtask

  // Each reset alone, both together and overlapping in test mode, with no
  // input. Then functional mode again.
  task automatic test_reset_bypass();
    silent = 1;
    check_ready_bypass("both resets");

    // core reset alone
    wait_host(QUIET);
    drive_resets(1, 0);
    wait_core(core_reset_cycles());
    drive_resets(0, 0);
    check_ready_bypass("rst_core_n");

    // host reset alone, s_axis_tready staying high
    wait_host(QUIET);
    drive_resets(0, 1);
    for (int cycle = 0; cycle < core_reset_cycles(); cycle++) begin
      @(negedge clk_core);
      if (s_axis_tready !== 1'b1)
        fail("s_axis_tready low during rst_host_n alone in test mode");
    end
    drive_resets(0, 0);

    // both together
    wait_host(QUIET);
    drive_resets(1, 1);
    wait_core(core_reset_cycles());
    drive_resets(0, 0);
    check_ready_bypass("both resets");

    // core reset released inside a host reset
    wait_host(QUIET);
    drive_resets(1, 0);
    wait_host(RESET_HOST);
    drive_resets(1, 1);
    wait_host(RESET_HOST);
    drive_resets(0, 1);
    check_ready_bypass("rst_core_n inside rst_host_n");
    wait_host(RESET_HOST);
    drive_resets(0, 0);

    // host reset released inside a core reset
    wait_host(QUIET);
    drive_resets(0, 1);
    wait_host(RESET_HOST);
    drive_resets(1, 1);
    wait_host(RESET_HOST);
    drive_resets(1, 0);
    wait_host(RESET_HOST);
    drive_resets(0, 0);
    check_ready_bypass("rst_core_n after rst_host_n");

    wait_host(QUIET);
    silent    = 0;
    test_mode = 1'b0;
  endtask

  // ====================================================================
  // Main sequence
  // ====================================================================

  initial begin
    // every variable is set here, so that a random start of the bench
    // itself changes nothing
    errors = 0;
    finished = 0;
    judge_core = 0;
    judge_host = 0;
    silent = 0;
    in_next = 0;
    in_stop = 0;
    driver_on = 0;
    gap_mode = GAP_NONE;
    gap_pct = 0;
    gap_count = 0;
    gap_off = 1;
    pause_count = 0;
    core_edges = 0;
    core_progress = 0;
    input_stalls = 0;
    core_reset_request = 0;
    core_reset_left = 0;
    both_reset_request = 0;
    both_reset_left = 0;
    host_core_request = 0;
    host_core_left = 0;
    host_reset_request = 0;
    host_reset_left = 0;
    core_event = 0;
    both_event = 0;
    host_event = 0;
    resets_done = 0;
    core_reset_low_last = 0;
    host_reset_low_last = 0;
    out_mode = OUT_NORMAL;
    out_next = 0;
    out_entry = 0;
    slice_offset = 0;
    records_done = 0;
    packet_open = 0;
    resume_armed = 0;
    resume_entry = 0;
    event_edge = 0;
    event_input = 0;
    abort_seen = 0;
    status_seen = 0;
    host_entry = 0;
    host_slice_open = 0;
    host_records = 0;
    report_entry = 0;
    host_edges = 0;
    ready_mode = READY_LOW;
    ready_pct = 50;
    ready_count = 0;
    ready_low_cycles = 3000;
    ready_high_cycles = 400;
    stop_kind = STOP_NONE;
    stop_hold = 0;
    hold_last = 0;
    beat_last = '0;
    present_edge = 0;
    accepted_beats = 0;
    accepted_kind = BEAT_STATUS;
    output_stalls = 0;
    first_record_time = 0.0;
    last_status_time = 0.0;
    first_record_seen = 0;
    in_beats = 0;
    out_beats = 0;
    entries = 0;
    total_records = 0;
    core_period = 0.0;

    // ports
    s_axis_tvalid    = 1'b0;
    s_axis_tdata     = '0;
    s_axis_tkeep     = '0;
    s_axis_tuser     = '0;
    s_axis_tlast     = 1'b0;
    host_ready       = 1'b0;
    scan_en          = 1'b0;
    test_mode        = 1'b0;
    scan_in          = '0;
    core_reset_drive = 1'b1;
    host_reset_host  = 1'b1;
    host_reset_core  = 1'b0;

    // plusargs
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    // fixed seed, so that a run repeats exactly
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    verbose = $test$plusargs("verbose");
    case (test_name)
      "workload":     case_list = '{"workload"};
      "limits":       case_list = '{"limits", "long"};
      "backpressure": case_list = '{"basic", "pages"};
      "test_mode":    case_list = '{"resets", "resets"};
      "errors":       case_list = '{"errors"};
      "host_reset":   case_list = '{"workload", "counters"};
      "host_sweep":   case_list = '{"workload"};
      "status_sweep": case_list = '{"limits"};
      "core_reset",
      "both_reset",
      "core_sweep":   case_list = '{"resets"};
      default:        case_list = '{"basic"};
    endcase
    if ($value$plusargs("case=%s", case_name))
      case_list = '{case_name};
    case_name = case_list[0];
    if (!$value$plusargs("period_ns=%f", core_period) || core_period <= 0.0)
      core_period = 1.176;
    $display("test %s, case %s, clk_core %0.3f ns, clk_host %0.3f ns, seed %0d",
             test_name, case_name, core_period, HOST_PERIOD_NS, seed);

    load_case();
    in_stop = in_beats;
    if (test_name == "test_mode") begin
      in_stop   = 0;
      test_mode = 1'b1;
    end
    if (entries == 0) begin
      #(10.0);
      finish_test();
    end

    // patterns of the test
    case (test_name)
      "workload": begin
        gap_mode   = GAP_NONE;
      end
      "basic": begin
        gap_mode   = GAP_RANDOM;
        gap_pct    = 30;
      end
      "backpressure": begin
        gap_mode   = GAP_STRETCH;
      end
      "errors": begin
        gap_mode   = GAP_PACKET;
        gap_pct    = 20;
      end
      default: begin
        gap_mode   = GAP_RANDOM;
        gap_pct    = 20;
      end
    endcase

    // random start: the design runs unreset for a while first
    if (test_name == "both_reset") begin
      core_reset_drive = 1'b0;
      host_reset_host  = 1'b0;
      #(100.0);
      core_reset_drive = 1'b1;
      host_reset_host  = 1'b1;
    end

    // both resets at the minimum length, input waiting at the release
    #(RESET_NS / 2.0);
    judge_core = 1;
    judge_host = 1;
    driver_on  = 1;
    ready_mode = READY_HIGH;
    #(RESET_NS / 2.0);
    core_reset_drive = 1'b0;
    host_reset_host  = 1'b0;

    case (test_name)
      "workload":     test_workload();
      "basic": begin
        ready_mode = READY_TOGGLE;
        run_to_end();
      end
      "backpressure": begin
        ready_mode = READY_STRETCH;
        run_to_end();
      end
      "limits",
      "errors": begin
        ready_mode = READY_RANDOM;
        ready_pct  = 70;
        run_to_end();
      end
      "core_reset":   test_core_reset();
      "host_reset":   test_host_reset();
      "both_reset":   test_both_reset();
      "core_sweep":   test_core_sweep();
      "host_sweep":   test_host_sweep();
      "status_sweep": test_status_sweep();
      "test_mode":    test_reset_bypass();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    // further cases of the run
    for (int index = 1; index < case_list.size() && !finished && errors == 0; index++) begin
      next_case(case_list[index]);
      if (entries == 0)
        break;
      case (test_name)
        "host_reset":   test_host_counters();
        "backpressure": test_pages();
        default:        run_to_end();
      endcase
    end
    finish_test();
  end

endmodule
