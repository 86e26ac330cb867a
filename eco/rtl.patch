Release 1.1: the slice's base count in status beat bytes 12 to 15, in the assembler and the output stage.

--- a/rtl/cdec_assembler.sv
+++ b/rtl/cdec_assembler.sv
@@ -155,6 +155,8 @@
   // record walk
   logic [15:0]  record_index;
   logic [15:0]  records_sent;
+  logic [11:0]  bases_sent;
+  logic [7:0]   record_rl;
   logic [2:0]   step;
   logic [1:0]   fp_index;
   logic [15:0]  field_value [7];
@@ -227,6 +229,8 @@
   logic         freeze_start;
   logic [3:0]   push_count;
   logic [1:0]   beat_kind [16];
+  logic [7:0]   beat_rl [8];
+  logic [7:0]   walk_rl;
   logic         walking;
   logic [3:0]   walk_position;
   logic [2:0]   walk_entry;
@@ -243,6 +247,7 @@
   logic [3:0]   open_count;
   logic [15:0]  open_first_slice;
   logic [15:0]  open_records [8];
+  logic [11:0]  open_bases [8];
   logic [31:0]  open_counter [8];
   logic [3:0]   open_index [8];
   logic         open_undecoded [8];
@@ -293,6 +298,21 @@
     end
   end
 
+  // RL of each record end in the FIFO. At most eight beats are in the FIFO
+  // between the read count and the push count, so the low three bits of
+  // the push count tell them apart.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      for (int i = 0; i < 8; i++) begin
+        beat_rl[i] <= '0;
+      end
+    end else if (push & out_tlast & (out_tuser[1:0] == TYPE_RECORD)) begin
+      beat_rl[push_count[2:0]] <= record_rl;
+    end
+  end
+
+  assign walk_rl = beat_rl[walk_position[2:0]];
+
   // Beats still in the FIFO at the snapshot are lost. The walk visits them
   // in order and takes each record they end off its slice's count, so that
   // a HOST_RESET status counts only records the host has accepted.
@@ -341,6 +361,7 @@
     logic        entry_resend;
     logic        entry_walk;
     logic [15:0] records_q;
+    logic [11:0] bases_q;
     logic [31:0] counter_q;
     logic [3:0]  index_q;
     logic        undecoded_q;
@@ -374,7 +395,20 @@
       end
     end
 
+    // The entry's base count loads on the free-running clock, so that the
+    // ECO adds no sinks behind the entry's clock gate.
+    always_ff @(posedge clk) begin
+      if (rst) begin
+        bases_q <= '0;
+      end else if (entry_walk) begin
+        bases_q <= bases_q - {4'd0, walk_rl};
+      end else if (entry_new) begin
+        bases_q <= out_tdata[107:96];
+      end
+    end
+
     assign open_records[i]   = records_q;
+    assign open_bases[i]     = bases_q;
     assign open_counter[i]   = counter_q;
     assign open_index[i]     = index_q;
     assign open_undecoded[i] = undecoded_q;
@@ -755,6 +789,7 @@
       full_data[31:16] = open_records[resend_pointer];
       full_data[39:32] = {4'd0, CODE_HOST_RESET};
       full_data[95:64] = open_counter[resend_pointer];
+      full_data[107:96] = open_bases[resend_pointer];
       full_user        = {4'd0, open_undecoded[resend_pointer], 1'b0, TYPE_STATUS};
       full_slice       = resend_slice;
       full_counter     = open_counter[resend_pointer];
@@ -763,12 +798,14 @@
       full_data[31:16] = records_sent;
       full_data[39:32] = {4'd0, CODE_HOST_RESET};
       full_data[95:64] = context_counter;
+      full_data[107:96] = bases_sent;
       full_user        = {4'd0, slice_raw, 1'b0, TYPE_STATUS};
     end else begin
       full_data[15:0]  = context_number;
       full_data[31:16] = records_sent;
       full_data[39:32] = {4'd0, status_code};
       full_data[95:64] = context_counter;
+      full_data[107:96] = bases_sent;
       if (status_code >= 4'd1 && status_code <= CODE_MALFORMED) begin
         full_user = {4'd0, 1'b1, 1'b0, TYPE_STATUS};
       end
@@ -838,6 +875,16 @@
     end
   end
 
+  // The walk decodes the next record's RL while the last beat of this one
+  // can still wait for FIFO room, so the sum takes the RL of the header.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      record_rl <= '0;
+    end else if (load_header) begin
+      record_rl <= rl_value;
+    end
+  end
+
   // ====================================================================
   // Slice sequence
   // ====================================================================
@@ -849,6 +896,7 @@
       fp_index       <= '0;
       record_index   <= '0;
       records_sent <= '0;
+      bases_sent     <= '0;
       series_quals   <= 1'b0;
       series_left    <= '0;
       fill_pos       <= '0;
@@ -867,8 +915,10 @@
 
       if (push & out_tlast & (out_tuser[1:0] == TYPE_RECORD)) begin
         records_sent <= records_sent + 16'd1;
+        bases_sent   <= bases_sent + {4'd0, record_rl};
       end else if (walk_record_end & (walk_left == '0)) begin
         records_sent <= records_sent - 16'd1;
+        bases_sent   <= bases_sent - {4'd0, walk_rl};
       end
 
       if (take_fire) begin
@@ -891,6 +941,7 @@
             if (take_slice) begin
               record_index   <= '0;
               records_sent <= '0;
+              bases_sent     <= '0;
               step           <= STEP_BF;
               fp_index       <= '0;
               fill_pos       <= '0;
--- a/rtl/cdec_out_port.sv
+++ b/rtl/cdec_out_port.sv
@@ -55,6 +55,10 @@
   logic         slice_undecoded;
   logic [15:0]  slice_number;
   logic [15:0]  slice_records;
+  logic [11:0]  slice_bases;
+  logic [7:0]   record_rl;
+  logic         record_end;
+  logic [7:0]   end_rl;
   logic [31:0]  slice_counter;
 
   // next output beat
@@ -126,12 +130,25 @@
     end
   end
 
+  // RL of the record in progress, from its header beat
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      record_rl <= '0;
+    end else if (load_fifo & !packet_open & (fifo_tuser[1:0] == TYPE_RECORD)) begin
+      record_rl <= fifo_tdata[71:64];
+    end
+  end
+
+  assign record_end = (fifo_tuser[1:0] == TYPE_RECORD) & fifo_tlast;
+  assign end_rl     = packet_open ? record_rl : fifo_tdata[71:64];
+
   always_ff @(posedge clk) begin
     if (rst) begin
       slice_open      <= 1'b0;
       slice_undecoded <= 1'b0;
       slice_number    <= '0;
       slice_records   <= '0;
+      slice_bases     <= '0;
       slice_counter   <= '0;
     end else if (load_fifo) begin
       slice_open      <= (fifo_tuser[1:0] != TYPE_STATUS);
@@ -139,9 +156,11 @@
       slice_number    <= fifo_slice;
       slice_counter   <= fifo_counter;
       if (fifo_slice != slice_number || !slice_open) begin
-        slice_records <= {15'd0, (fifo_tuser[1:0] == TYPE_RECORD) & fifo_tlast};
-      end else if ((fifo_tuser[1:0] == TYPE_RECORD) & fifo_tlast) begin
+        slice_records <= {15'd0, record_end};
+        slice_bases   <= record_end ? {4'd0, end_rl} : 12'd0;
+      end else if (record_end) begin
         slice_records <= slice_records + 16'd1;
+        slice_bases   <= slice_bases + {4'd0, end_rl};
       end
     end else if (load_status) begin
       slice_open <= 1'b0;
@@ -169,6 +188,7 @@
       next_tdata[31:16] = slice_records;
       next_tdata[39:32] = CODE_CORE_RESET;
       next_tdata[95:64] = slice_counter;
+      next_tdata[107:96] = slice_bases;
       next_tuser        = {4'd0, slice_undecoded, 1'b0, TYPE_STATUS};
     end
     if (rst) begin
