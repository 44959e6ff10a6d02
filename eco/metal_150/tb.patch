--- a/tb/lough_pmx_tb.sv
+++ b/tb/lough_pmx_tb.sv
@@ -38,6 +38,7 @@
   localparam logic [7:0] OP_TAIL = 8'h13;
   localparam logic [7:0] OP_RAW = 8'h14;
   localparam logic [7:0] OP_BIST_PULSE = 8'h15;
+  localparam logic [7:0] OP_WRITE_AT = 8'h16;
 
   localparam logic [7:0] TAG_END = 8'h00;
   localparam logic [7:0] TAG_ALLOW = 8'h01;
@@ -52,6 +53,8 @@
   localparam logic [7:0] TAG_MASK_MARKER = 8'h0B;
 
   localparam logic [7:0] CHANNEL_MASK = 8'h05;
+  localparam real SPI_LEAD = 25.0;
+  localparam real SCK_PERIOD = 50.0;
 
   // Chip pins
   logic clk = 1'b0;
@@ -140,6 +143,8 @@
   int tape_index = 0;
   int played = -1;
   int releases = 0;
+  realtime last_capture = 0.0;
+  int captured = -1;
 
   initial begin
     #0;
@@ -147,6 +152,8 @@
     wait (pat_running);
     forever begin
       pat_clk = 1'b1;
+      last_capture = $realtime;
+      captured = played;
       #(pat_period / 2.0);
       pat_clk = 1'b0;
       drive_beat();
@@ -219,6 +226,8 @@
   longint unsigned mask_first_beat = 0;
   int mask_first_edge = 0;
   int mask_load_edges [2] = '{0, 0};
+  realtime mask_target = 0.0;
+  real mask_periods;
 
   always @(posedge clk) begin
     if (mask_tracking && $realtime > mask_request_time && mask_edges < 4) begin
@@ -237,8 +246,17 @@
       mask_first_edge = edge_number;
       if (edge_number == 5 || edge_number == 6) mask_load_edges[edge_number - 5]++;
       else fail($sformatf("first load under the new mask at edge %0d of the write", edge_number));
-      $display("mask: request SCK edge at %0.3f ns, first load under the new mask at %0.3f ns, edge %0d, beat %0d",
-               mask_request_time, $realtime, edge_number, mask_first_beat);
+      mask_periods = ($realtime - mask_request_time) / clk_period;
+      $display("mask: request SCK edge at %0.3f ns, first load under the new mask at %0.3f ns, edge %0d, beat %0d, %0.2f core periods",
+               mask_request_time, $realtime, edge_number, mask_first_beat, mask_periods);
+
+      // Hold the masked nibbles at the pins to 8 core periods after the request
+      if (mask_periods > 8.0) fail($sformatf("masked nibbles reach the pins %0.2f core periods after the request SCK edge", mask_periods));
+
+      // Hold a timed write to the load that it was aimed at
+      if (mask_target > 0.0 && ($realtime > mask_target + 0.01 || $realtime < mask_target - 0.01))
+        fail($sformatf("first load under the new mask at %0.3f ns, aimed at %0.3f ns", $realtime, mask_target));
+      mask_target = 0.0;
     end
   end
 
@@ -258,6 +276,7 @@
   int window_count = 0;
   longint unsigned window_first_beat;
   bit marker_timed = 1'b0;
+  realtime marker_load;
   longint unsigned beats = 0;
   longint unsigned figure_first_cycle;
   longint unsigned figure_last_cycle;
@@ -367,6 +386,9 @@
         if (marker_timed && beats != mask_first_beat)
           fail($sformatf("masked marker %08h in beat %0d, but the first load under the new mask is beat %0d", value, beats,
                          mask_first_beat));
+
+        // Keep the time of the marker's load, one core period before this edge
+        marker_load = $realtime - clk_period;
         return;
       end
       for (int i = 0; i < allowed_count; i++) begin
@@ -639,6 +661,8 @@
     logic [47:0] word;
     logic [127:0] miso;
     int tries;
+    realtime reference;
+    realtime request;
     index = 0;
     forever begin
       op = command_tape[index][63:56];
@@ -733,6 +757,30 @@
         OP_CUT: spi_cut(a, b);
         OP_TAIL: cut_tail = b;
         OP_RAW: spi_frame(int'(a[7:0]), {64'h0, b}, miso, !a[8]);
+
+        // Time a register write from a planned load or a planned capture
+        // The reference is the output load a[31:0] beats after the marker of
+        // expected entry b[63:32], or with a[48] set the capture of pattern tape
+        // entry a[31:0]. The request SCK edge comes a[47:40] half core periods
+        // ahead of it.
+        OP_WRITE_AT: begin
+          if (a[48]) begin
+            if (int'(a[31:0]) <= captured) fail($sformatf("timed write after the capture of tape entry %0d", a[31:0]));
+            reference = last_capture + real'(int'(a[31:0]) - captured) * pat_period;
+          end else begin
+            wait (expected_index > int'(b[63:32]));
+            reference = marker_load + real'(a[31:0]) * 2.0 * clk_period;
+          end
+          request = reference - real'(a[47:40]) * clk_period / 2.0;
+          if ($realtime > request - SPI_LEAD - 47.0 * SCK_PERIOD) begin
+            fail($sformatf("command tape late: write to %02h due at %0.3f ns", a[39:32], request));
+          end else begin
+            #(request - SPI_LEAD - 47.0 * SCK_PERIOD - $realtime);
+            $display("timed write of %08h to %02h, request SCK edge at %0.3f ns", b[31:0], a[39:32], request);
+            if (a[39:32] == CHANNEL_MASK && !a[48]) mask_target = reference;
+            write_register(a[39:32], b[31:0]);
+          end
+        end
         default: begin
           fail($sformatf("unknown command %02h", op));
           return;
@@ -818,6 +866,76 @@
       end
       $display("scan: chains unloaded after rst_n from a load of all %0ds", (load == 0) ? 1 : 0);
     end
+
+    run_capture(length, longest);
+  endtask
+
+  // Scan positions of the capture test, counted from each chain's head
+  localparam int POSITION_COLLAR_DATA = 1;
+  localparam int POSITION_MBIST_STATE = 145;
+  localparam int POSITION_MBIST_ELEMENT = 151;
+  localparam int POSITION_MBIST_PHASE = 162;
+  localparam int POSITION_REGS_READ = 167;
+  localparam int CAPTURES = 3;
+
+  // Capture the BIST controller's expected data and every closed read-data gate
+  // Each load puts the BIST controller in March state at a read of one element
+  // code, so each collar takes that element's expected data. The code 6 follows
+  // the last element and must expect zero. The load also sets the register
+  // block's read flag, so the channels see an SRAM read but no launch, and each
+  // channel's read data must hold the word loaded into it.
+  task automatic run_capture(input int length [16], input int longest);
+    logic [263:0] load [16];
+    logic [263:0] unload [16];
+    logic [2:0] elements [CAPTURES];
+    logic expected [CAPTURES];
+    logic [47:0] words [CAPTURES];
+    elements = '{3'd2, 3'd4, 3'd6};
+    expected = '{1'b1, 1'b1, 1'b0};
+    words = '{48'hA5C3_96F0_5A3C, 48'h5A3C_690F_A5C3, 48'h0F1E_2D3C_4B5A};
+    for (int k = 0; k <= CAPTURES; k++) begin
+
+      // Build the next state, with zeros elsewhere
+      for (int i = 0; i < 16; i++) load[i] = '0;
+      if (k < CAPTURES) begin
+        load[1][POSITION_MBIST_STATE +: 3] = 3'd2;
+        load[1][POSITION_MBIST_ELEMENT +: 3] = elements[k];
+        load[1][POSITION_MBIST_PHASE] = 1'b0;
+        load[11][POSITION_REGS_READ] = 1'b1;
+        for (int c = 0; c < 8; c++) load[2 * c + 1][47:0] = words[k];
+      end
+
+      // Unload the last capture while the next state shifts in
+      for (int c = 0; c < longest; c++) begin
+        if (c > 0) @(negedge clk);
+        for (int i = 0; i < 16; i++) begin
+          if (c < length[i]) unload[i][length[i] - 1 - c] = edge_data[i];
+          pat_data[i] = load[i][longest - 1 - c];
+        end
+      end
+      @(negedge clk);
+
+      // Check the collars' expected data and the held read data
+      if (k > 0) begin
+        for (int c = 0; c < 8; c++) begin
+          if (unload[2 * c][POSITION_COLLAR_DATA] !== expected[k - 1])
+            fail($sformatf("channel %0d collar took expected data %b in March element code %0d, not %b", c,
+                           unload[2 * c][POSITION_COLLAR_DATA], elements[k - 1], expected[k - 1]));
+          if (unload[2 * c + 1][47:0] !== words[k - 1])
+            fail($sformatf("channel %0d read data %012h after a capture with its gate closed, loaded %012h", c,
+                           unload[2 * c + 1][47:0], words[k - 1]));
+        end
+        $display("scan: capture %0d unloaded, March element code %0d", k, elements[k - 1]);
+      end
+
+      // Capture one core cycle
+      if (k < CAPTURES) begin
+        pat_data[15:0] = '0;
+        scan_en = 1'b0;
+        @(negedge clk);
+        scan_en = 1'b1;
+      end
+    end
   endtask
 
   // Run
