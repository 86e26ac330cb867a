Testbench: bases checked on HOST_RESET and CORE_RESET beats, bases case in the host and core reset runs, cases read beside the bench's own checkout.
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -10,7 +10,10 @@
 compares every m_axis beat with the output of the reference model. Each
 run reads one or two cases of tests/cases with $readmemh: in.hex holds
 the s_axis beats, out.hex the m_axis beats of a run without resets, and
-slices.hex the input and output span of every slice. clk_core takes its
+slices.hex the input and output span of every slice. The cases are read
+from the tests/cases folder beside the tb/ folder that holds the bench,
+so that a patched copy of the checkout reads the cases that its own
+model wrote. clk_core takes its
 period from +period_ns and clk_host runs at 2.0 ns with an offset, so
 the two clocks never share an edge. Every run starts with both resets
 asserted for 16 clk_host cycles, with the first input beat already
@@ -63,19 +66,25 @@
                               each followed by a good slice. Half of the
                               packets are followed by a pause of 1 to 64
                               clk_core cycles.
-+test=core_reset    resets    Core reset with a beat held through it and
-                              m_axis_tready low, with m_axis_tready toggling
++test=core_reset    resets,   Core reset with a beat held through it and
+                    bases     m_axis_tready low, with m_axis_tready toggling
                               and input waiting at the release, between
                               records with the output register empty, inside
                               a raw slice packet, and from idle after
-                              traffic.
+                              traffic. Then the bases case (section 1.1)
+                              with core resets at both of its cut points.
 +test=host_reset    workload, Host reset mid-record, with the last record of
-                    counters  a slice still in the FIFO, with only the status
-                              beat left, for 16,000 clk_host cycles with the
+                    counters, a slice still in the FIFO, with only the status
+                    bases     beat left, for 16,000 clk_host cycles with the
                               next slice received, and from idle. Then 2,052
                               discarded packets, and a host reset with the
                               last record of a slice and its status beat in
-                              the FIFO, for eight slices in a row.
+                              the FIFO, for eight slices, every second one,
+                              with one more slice passed whole before the
+                              fifth, so that the cut slices take all eight
+                              open-slice entries of the core. Then the
+                              bases case (section 1.1) with host resets at
+                              its second-record and last-record cut points.
 +test=both_reset    resets    Design running unreset before the first reset,
                               then both resets together mid-record, with
                               input waiting at the release and with a beat
@@ -107,6 +116,41 @@
 the minimum length. The second case is then sent from its first beat
 and checked with slice numbers from 0.
 
+1.1 Bases case
+--------------
+
+The bases case checks the bases field of the status beat (bytes 12 to
+15) where records of different RL meet the FIFO and the resets. Its
+slices are listed in the following table.
+
+===== ============= ============== ==========================================
+Entry Slice         RL             Use
+===== ============= ============== ==========================================
+0     low_ready     100, 40        m_axis_tready is held low for 2,000
+                                   clk_host cycles from the start, so that
+                                   the last beat of record 0 waits for FIFO
+                                   room while the walk decodes RL 40.
+                                   Status: 2 records, 140 bases.
+1     second_cut    100, 40, 255   Host reset at the header of record 1,
+                                   with record 2 being written. HOST_RESET:
+                                   1 record, 100 bases.
+2     status_queued 150, 150, 100  Host or core reset after two beats of
+                                   record 2, with its tail and the status
+                                   beat (3 records, 400 bases) in the FIFO.
+                                   HOST_RESET or CORE_RESET: 2 records,
+                                   300 bases.
+3     core_cut      60, 40, 90     Core reset at the header of record 1,
+                                   whose end is in the FIFO. CORE_RESET:
+                                   1 record, 60 bases.
+4     full          8 x 255, 8     A rANS block of 2,048 bases. Status: 9
+                                   records, 2,048 bases.
+===== ============= ============== ==========================================
+
+At each cut point the host stops with m_axis_tready low and waits 300
+clk_host cycles before the reset. After a host reset at entry 2 the
+slice that follows is reported with no records, because its first
+header had already been loaded, and the output goes on at entry 4.
+
 2 Port rules
 ============
 
@@ -137,8 +181,9 @@
 packet must then end with one abort beat (tlast set, abort flag, type of
 the cut packet), and a slice with a beat on m_axis must then get one
 CORE_RESET status beat with its slice number, the number of whole
-records accepted and its record_counter. A CORE_RESET status with no
-records is also accepted for the next slice whose input had begun,
+records accepted, the sum of their RL in bytes 12 to 15 (bases) and its
+record_counter. A CORE_RESET status with no records and no bases is
+also accepted for the next slice whose input had begun,
 because its beats may have entered the FIFO unseen. Nothing else may
 follow until input is sent again. The bench sends it from the start of
 a slice, with its configuration, and expects that slice and all later
@@ -146,10 +191,13 @@
 
 After a host reset m_axis must send one HOST_RESET status beat for each
 open slice, oldest first. The slice that had beats accepted must be
-among them, with the number of whole records accepted. Later slices may
-be reported with no records when their input had begun before the
-reset. The next slice must then follow in full. After both resets
-together nothing may be sent until input is sent again.
+among them, with the number of whole records accepted and the sum of
+their RL. A record cut by the reset counts in neither figure. Later
+slices may be reported with no records and no bases when their input
+had begun before the reset. The next slice must then follow in full.
+After both resets together nothing may be sent until input is sent
+again. For both resets the bench takes each RL from the record headers
+of the slice in out.hex.
 
 4 Plusargs
 ==========
@@ -160,8 +208,11 @@
 Plusarg        Use
 ============== ==============================================================
 +test=NAME     the run, as in section 1 (default basic)
++cases=DIR     the cases folder (default tests/cases beside the tb/ folder
+               that holds the bench)
 +case=NAME     another folder of tests/cases, run alone instead of the
-               run's cases
+               run's cases. With +test=host_reset or +test=core_reset,
+               +case=bases takes the resets of section 1.1.
 +period_ns=P   clk_core period in ns (default 1.176)
 +seed=N        seed of the gaps and ready patterns (default 1)
 +verbose       prints resets, resumptions and every accepted beat
@@ -273,3 +324,37 @@
 28     A reset value of a Huffman limit, rewritten whenever the tables
        are built for a slice and before any decode.
 ====== ==================================================================
+
+6.1 Release 1.1
+---------------
+
+The sign-off configuration of release 1.1 draws its mutants from the
+patched RTL, so its draw differs from the one above. Its whole run
+(``make signoff`` in a clean clone of commit c337541) caught 25 of 30
+over all modules (3 more proved equivalent), below the bar of 26, and
+16 of 20 in control logic (2 more proved equivalent).
+
+Survivor 2 of that draw holds the load condition of open-slice entry 1's
+base count at 1, so that the entry takes bits 96 to 107 of every beat
+that the core's output register holds. The eight host resets of the
+counters case had met only entries 4, 6, 0 and 2, because each reset
+leaves the next slice reported with no records, so the cut slices were
+every second one. One more slice now passes whole before the fifth
+reset, and the resets meet entries 5, 7, 1 and 3 as well. With that
+change, +test=host_reset fails on a copy of the patched RTL with the
+mutant, at the HOST_RESET beat of slice entry 2065 (56 bases expected,
+1,870 sent), with seeds 1, 2 and 3, and passes on the patched RTL with
+the same seeds.
+
+Survivors 1, 9, 11 and 29 over all modules are mutants 1, 9, 11 and 28
+of the release 1.0 draw, with the reasons of the table above. In
+control logic, survivors 99, 104 and 105 are mutants 97, 102 and 103
+of the release 1.0 draw, which survive there too and have no case.
+Survivor 93 writes an RL slot whenever the core's output register
+holds a record beat, pushed or not. Only the slot of the push count is
+written, and it holds a record end that the host has not taken only
+when the FIFO is full with that record end as its oldest beat; a host
+reset at that moment would take the waiting record's RL off in place of
+the lost record's. No case of the bench was built to make that state;
++test=host_reset, +test=core_reset and +test=host_sweep pass on a copy
+of the patched RTL with that mutant, and it stays a listed weakness.
diff -ruN a/tb/cdec_slice_tb.sv b/tb/cdec_slice_tb.sv
--- a/tb/cdec_slice_tb.sv
+++ b/tb/cdec_slice_tb.sv
@@ -32,6 +32,13 @@
   localparam int  PAGE_HOLD      = 2000;
   localparam int  PAGE_PAUSE     = 1000;
 
+  // slice entries of the bases case, and its host pauses
+  localparam int  BASES_SECOND_CUT = 1;
+  localparam int  BASES_QUEUED     = 2;
+  localparam int  BASES_CORE_CUT   = 3;
+  localparam int  BASES_HOLD       = 2000;
+  localparam int  BASES_STALL      = 300;
+
   // status codes
   localparam int  CODE_OK         = 0;
   localparam int  CODE_HOST_RESET = 8;
@@ -75,6 +82,7 @@
   localparam int  STOP_AFTER_END        = 5;
   localparam int  STOP_AFTER_STATUS     = 6;
   localparam int  STOP_AFTER_RAW        = 7;
+  localparam int  STOP_IN_RECORD        = 8;
 
   // accepted beat kinds
   localparam int  BEAT_HEADER     = 0;
@@ -170,6 +178,7 @@
   bit beat_first      [DEPTH];
 
   string test_name;
+  string cases_folder;
   string case_name;
   string case_list [$];
   real   core_period;
@@ -221,6 +230,7 @@
   int  out_entry;
   int  slice_offset;
   int  records_done;
+  int  record_beats;
   bit  packet_open;
   bit  resume_armed;
   int  resume_entry;
@@ -242,6 +252,9 @@
   int  ready_high_cycles;
   int  stop_kind;
   bit  stop_hold;
+  int  stop_entry;
+  int  stop_record;
+  int  stop_beats;
   bit  hold_last;
   logic [303:0] beat_last;
   int  present_edge;
@@ -280,11 +293,27 @@
   // Case loading
   // ====================================================================
 
+  // The cases are read from the checkout that holds this file, so that a
+  // patched copy of the bench reads the cases of its own patched model.
+  function automatic string own_cases_folder();
+    string bench_file;
+    int    slashes;
+    bench_file = `__FILE__;
+    slashes = 0;
+    for (int i = bench_file.len() - 1; i >= 0; i--) begin
+      if (bench_file[i] == "/")
+        slashes++;
+      if (slashes == 2)
+        return {bench_file.substr(0, i), "tests/cases/"};
+    end
+    return "tests/cases/";
+  endfunction
+
   task automatic load_case();
     string folder;
     int    last_out;
 
-    folder = {"tests/cases/", case_name, "/"};
+    folder = {cases_folder, case_name, "/"};
     in_mem[0]    = '0;
     out_mem[0]   = '0;
     slice_mem[0] = '0;
@@ -359,6 +388,24 @@
     return out_mem[entry_out_first[entry] + entry_out_count[entry]];
   endfunction
 
+  // sum of RL over the first records of a slice entry
+  function automatic int records_bases(int entry, int records);
+    logic [303:0] word;
+    int           bases;
+    int           found;
+    bases = 0;
+    found = 0;
+    for (int beat = entry_out_first[entry];
+         beat < entry_out_first[entry] + entry_out_count[entry] && found < records; beat++) begin
+      word = out_mem[beat + 1];
+      if (word[289:288] == 2'(TYPE_RECORD) && beat_first[beat]) begin
+        bases += int'(word[79:64]);
+        found++;
+      end
+    end
+    return bases;
+  endfunction
+
   function automatic logic [303:0] abort_status(int entry, int code, int records);
     logic [303:0] reference;
     logic [303:0] word;
@@ -368,6 +415,7 @@
     word[31:16]   = 16'(records);
     word[39:32]   = 8'(code);
     word[95:64]   = reference[95:64];
+    word[127:96]  = 32'(records_bases(entry, records));
     word[287:256] = '1;
     word[289:288] = 2'(TYPE_STATUS);
     word[291]     = reference[291];
@@ -398,6 +446,8 @@
       accepted_kind = BEAT_RAW;
     else
       accepted_kind = BEAT_STATUS;
+    if (word[289:288] == 2'(TYPE_RECORD))
+      record_beats = beat_first[out_next] ? 1 : record_beats + 1;
     if (word[289:288] == 2'(TYPE_RECORD) && word[296])
       records_done++;
     if (word[289:288] == 2'(TYPE_RECORD) && !first_record_seen) begin
@@ -611,6 +661,10 @@
         return accepted && accepted_kind == BEAT_STATUS;
       STOP_AFTER_RAW:
         return accepted && accepted_kind == BEAT_RAW && packet_open;
+      STOP_IN_RECORD:
+        return good && accepted && packet_open && out_entry == stop_entry
+               && (accepted_kind == BEAT_HEADER || accepted_kind == BEAT_BODY)
+               && records_done == stop_record && record_beats == stop_beats;
       default:
         return 0;
     endcase
@@ -1143,11 +1197,21 @@
   endtask
 
   // Host reset with the last record of a slice and its status beat in the
-  // FIFO, for eight slices in a row, at slice numbers above 2047
+  // FIFO, for eight slices, at slice numbers above 2047. The slice after
+  // each cut one is reported with no records, so the cut slices are every
+  // second one. One more slice passes whole before the fifth reset, so
+  // that the eight cut slices' status beats take all eight open-slice
+  // entries of the core, each while the core goes on with the next slice.
   task automatic test_host_counters();
+    int skip_entry;
     ready_mode = READY_RANDOM;
     ready_pct  = 80;
     for (int count = 0; count < 8 && !finished; count++) begin
+      if (count == 4) begin
+        skip_entry = out_entry + 3;
+        while (out_entry < skip_entry && !finished)
+          @(negedge clk_host);
+      end
       stop_at(STOP_BEFORE_LAST, 1, "the last record of a slice");
       wait_host(300);
       host_reset(RESET_HOST);
@@ -1252,6 +1316,60 @@
     run_to_end();
   endtask
 
+  // host stop after a given beat of a given record of a slice entry
+  task automatic stop_in_record(int entry, int record, int beats);
+    stop_entry  = entry;
+    stop_record = record;
+    stop_beats  = beats;
+    stop_at(STOP_IN_RECORD, 1, $sformatf("beat %0d of record %0d of slice entry %0d",
+                                         beats, record, entry));
+  endtask
+
+  // The host holds m_axis_tready low from the start, so that the last beat
+  // of the first record waits for FIFO room while the next RL is decoded.
+  task automatic hold_first_record();
+    ready_mode = READY_LOW;
+    wait_host(BASES_HOLD);
+    ready_mode = READY_HIGH;
+  endtask
+
+  // Host resets in the bases case: the second record cut while the third
+  // is written, then the last record cut with the status beat of its slice
+  // in the FIFO
+  task automatic test_host_bases();
+    hold_first_record();
+    ready_mode = READY_RANDOM;
+    ready_pct  = 80;
+
+    stop_in_record(BASES_SECOND_CUT, 1, 1);
+    wait_host(BASES_STALL);
+    host_reset(RESET_HOST);
+
+    stop_in_record(BASES_QUEUED, 2, 2);
+    wait_host(BASES_STALL);
+    host_reset(RESET_HOST);
+    run_to_end();
+  endtask
+
+  // Core resets in the bases case, at the same points of the last record
+  // and inside the second record with its end in the FIFO
+  task automatic test_core_bases();
+    hold_first_record();
+    ready_mode = READY_RANDOM;
+    ready_pct  = 80;
+
+    stop_in_record(BASES_QUEUED, 2, 2);
+    wait_presented();
+    wait_host(BASES_STALL);
+    core_reset(0, 0, READY_RANDOM);
+
+    stop_in_record(BASES_CORE_CUT, 1, 1);
+    wait_presented();
+    wait_host(BASES_STALL);
+    core_reset(0, 1, READY_RANDOM);
+    run_to_end();
+  endtask
+
   // resets driven on a clk_core falling edge, 1 for asserted
   task automatic drive_resets(bit core, bit host);
     @(negedge clk_core);
@@ -1367,6 +1485,7 @@
     out_entry = 0;
     slice_offset = 0;
     records_done = 0;
+    record_beats = 0;
     packet_open = 0;
     resume_armed = 0;
     resume_entry = 0;
@@ -1386,6 +1505,9 @@
     ready_high_cycles = 400;
     stop_kind = STOP_NONE;
     stop_hold = 0;
+    stop_entry = 0;
+    stop_record = 0;
+    stop_beats = 0;
     hold_last = 0;
     beat_last = '0;
     present_edge = 0;
@@ -1429,21 +1551,25 @@
       "backpressure": case_list = '{"basic", "pages"};
       "test_mode":    case_list = '{"resets", "resets"};
       "errors":       case_list = '{"errors"};
-      "host_reset":   case_list = '{"workload", "counters"};
+      "host_reset":   case_list = '{"workload", "counters", "bases"};
       "host_sweep":   case_list = '{"workload"};
       "status_sweep": case_list = '{"limits"};
-      "core_reset",
+      "core_reset":   case_list = '{"resets", "bases"};
       "both_reset",
       "core_sweep":   case_list = '{"resets"};
       default:        case_list = '{"basic"};
     endcase
+    if ($value$plusargs("cases=%s", cases_folder))
+      cases_folder = {cases_folder, "/"};
+    else
+      cases_folder = own_cases_folder();
     if ($value$plusargs("case=%s", case_name))
       case_list = '{case_name};
     case_name = case_list[0];
     if (!$value$plusargs("period_ns=%f", core_period) || core_period <= 0.0)
       core_period = 1.176;
-    $display("test %s, case %s, clk_core %0.3f ns, clk_host %0.3f ns, seed %0d",
-             test_name, case_name, core_period, HOST_PERIOD_NS, seed);
+    $display("test %s, case %s in %s, clk_core %0.3f ns, clk_host %0.3f ns, seed %0d",
+             test_name, case_name, cases_folder, core_period, HOST_PERIOD_NS, seed);
 
     load_case();
     in_stop = in_beats;
@@ -1513,8 +1639,18 @@
         ready_pct  = 70;
         run_to_end();
       end
-      "core_reset":   test_core_reset();
-      "host_reset":   test_host_reset();
+      "core_reset": begin
+        if (case_name == "bases")
+          test_core_bases();
+        else
+          test_core_reset();
+      end
+      "host_reset": begin
+        if (case_name == "bases")
+          test_host_bases();
+        else
+          test_host_reset();
+      end
       "both_reset":   test_both_reset();
       "core_sweep":   test_core_sweep();
       "host_sweep":   test_host_sweep();
@@ -1529,7 +1665,13 @@
       if (entries == 0)
         break;
       case (test_name)
-        "host_reset":   test_host_counters();
+        "host_reset": begin
+          if (case_name == "bases")
+            test_host_bases();
+          else
+            test_host_counters();
+        end
+        "core_reset":   test_core_bases();
         "backpressure": test_pages();
         default:        run_to_end();
       endcase
