diff --git a/rtl/pmx_channel.sv b/rtl/pmx_channel.sv
index 02fb9b5..57c5efc 100644
--- a/rtl/pmx_channel.sv
+++ b/rtl/pmx_channel.sv
@@ -6,6 +6,7 @@ module pmx_channel #(
 ) (
   input  logic                           clk,
   input  logic                           rst_n,
+  input  logic                           sram_rst_n,
   input  logic                           phase_next,
   input  logic                           hold,
   input  logic [7:0]                     tset_index,
@@ -89,8 +90,10 @@ module pmx_channel #(
   assign spi_accept = spi_req && !spi_busy_q;
 
   // Share the SRAM port, functional read at odd edges and SPI access at even edges
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  // These registers drive the SRAM's inputs, so their reset asserts at a clk
+  // edge. The core reset could clear them inside the macro's hold window.
+  always_ff @(posedge clk or negedge sram_rst_n) begin
+    if (!sram_rst_n) begin
       address_q <= '0;
       write_q <= 1'b0;
       read_q <= 1'b0;
@@ -153,6 +156,7 @@ module pmx_channel #(
   pmx_mbist_collar u_collar (
     .clk          (clk),
     .rst_n        (rst_n),
+    .sram_rst_n   (sram_rst_n),
     .sram_bist_en (sram_bist_en),
     .men          (bist_men),
     .wen          (bist_wen),
diff --git a/rtl/pmx_core.sv b/rtl/pmx_core.sv
index 621faee..34911ac 100644
--- a/rtl/pmx_core.sv
+++ b/rtl/pmx_core.sv
@@ -27,15 +27,18 @@ module pmx_core #(
   // Clocks and resets
   logic                          pat_clk_tree;
   logic                          spi_clk_tree;
-  // The phase check reads the core reset in its disable condition
+  // The phase check reads the core reset in its disable condition, and the
+  // SRAM drivers' reset synchronizer samples it
   /* verilator lint_off SYNCASYNCNET */
   logic                          core_rst_n;
   /* verilator lint_on SYNCASYNCNET */
   logic                          pat_rst_n;
+  logic                          sram_rst_n;
 
   // Pattern path
   logic                          phase_next;
   logic                          hold;
+  logic                          hold_next;
   logic                          vector_valid;
   logic [31:0]                   vector_data;
   logic [23:0]                   symbols;
@@ -54,6 +57,7 @@ module pmx_core #(
   logic [1:0]                    mode;
   logic                          link_reset;
   logic                          datapath_reset;
+  logic                          datapath_reset_next;
   logic [19:0]                   benes_controls;
   logic [15:0]                   frame_length;
   logic [7:0][TIME_BITS-1:0]     offsets;
@@ -78,6 +82,7 @@ module pmx_core #(
   // Memory BIST
   logic                          bist_request;
   logic                          bist_active;
+  logic                          bist_active_next;
   logic                          sram_bist_en;
   logic                          bist_men;
   logic                          bist_wen;
@@ -120,6 +125,8 @@ module pmx_core #(
   logic                          reset_core_scan_out;
   logic                          reset_pat_scan_in;
   logic                          reset_pat_scan_out;
+  logic                          reset_sram_scan_in;
+  logic                          reset_sram_scan_out;
 
   // Put the pattern and SPI clocks on clk in test mode
   pmx_clock_mux u_clock_mux_pat (
@@ -147,6 +154,24 @@ module pmx_core #(
     .scan_out  (reset_core_scan_out)
   );
 
+  // Assert and release the SRAM drivers' reset at clk edges
+  // The registers that drive the SRAMs' inputs must never change inside the
+  // macros' hold window after an A_CLK edge, so this synchronizer takes the
+  // core reset through its two flip-flops. The core reset stays low until
+  // the second clk edge after rst_n rises, so every rst_n pulse that resets
+  // the core also reaches sram_rst_n, however short it is.
+  pmx_reset_sync #(
+    .ASYNC_ASSERT (1'b0)
+  ) u_reset_sync_sram (
+    .clk       (clk),
+    .rst_n_in  (core_rst_n),
+    .test_mode (test_mode),
+    .rst_n_out (sram_rst_n),
+    .scan_en   (scan_en),
+    .scan_in   (reset_sram_scan_in),
+    .scan_out  (reset_sram_scan_out)
+  );
+
   pmx_reset_sync u_reset_sync_pat (
     .clk       (pat_clk_tree),
     .rst_n_in  (rst_n),
@@ -159,6 +184,7 @@ module pmx_core #(
 
   // Drop vectors in datapath reset and BIST
   assign hold = datapath_reset || bist_active;
+  assign hold_next = datapath_reset_next || bist_active_next;
 
   // Receive the pattern link
   pmx_link_rx u_link_rx (
@@ -207,6 +233,7 @@ module pmx_core #(
     ) u_channel (
       .clk          (clk),
       .rst_n        (core_rst_n),
+      .sram_rst_n   (sram_rst_n),
       .phase_next   (phase_next),
       .hold         (hold),
       .tset_index   (vector_data[31:24]),
@@ -292,7 +319,7 @@ module pmx_core #(
     .test_mode     (test_mode),
     .scan_en       (scan_en),
     .slot_code     (slot_code),
-    .quiet         (hold),
+    .quiet_next    (hold_next),
     .channel_mask  (channel_mask),
     .phase_next    (phase_next),
     .edge_clk      (edge_clk),
@@ -342,6 +369,7 @@ module pmx_core #(
   ) u_regs (
     .clk            (clk),
     .rst_n          (core_rst_n),
+    .sram_rst_n     (sram_rst_n),
     .phase_next     (phase_next),
     .req_toggle     (req_toggle),
     .req_command    (req_command),
@@ -352,6 +380,7 @@ module pmx_core #(
     .mode           (mode),
     .link_reset     (link_reset),
     .datapath_reset (datapath_reset),
+    .datapath_reset_next (datapath_reset_next),
     .benes_controls (benes_controls),
     .frame_length   (frame_length),
     .offsets        (offsets),
@@ -388,8 +417,10 @@ module pmx_core #(
   pmx_mbist u_mbist (
     .clk          (clk),
     .rst_n        (core_rst_n),
+    .sram_rst_n   (sram_rst_n),
     .bist_request (bist_request),
     .bist_active  (bist_active),
+    .bist_active_next (bist_active_next),
     .sram_bist_en (sram_bist_en),
     .men          (bist_men),
     .wen          (bist_wen),
@@ -413,13 +444,13 @@ module pmx_core #(
   // passes to another clock tree.
   //    0: channel 0 segment 0, merge 0 segment 0
   //    1: channel 0 segment 1, band 0 read-back, BIST controller, BIST request synchronizer,
-  //       core reset synchronizer
+  //       core reset synchronizer, SRAM reset synchronizer
   //    2: channel 1 segment 0, merge 0 segment 1
   //    3: channel 1 segment 1, Benes network
   //    4: channel 2 segment 0, merge 0 segment 2
   //    5: channel 2 segment 1, link receiver pattern side A
   //    6: channel 3 segment 0, merge 0 segment 3
-  //    7: channel 3 segment 1, band 1 read-back, clock divider, edge-link registers of bits 31 to 16
+  //    7: channel 3 segment 1, band 1 read-back, clock divider, quiet flag, edge-link registers of bits 31 to 16
   //    8: channel 4 segment 0, merge 1 segment 0
   //    9: channel 4 segment 1, link receiver pattern side B, pattern reset synchronizer
   //   10: channel 5 segment 0, band 2 read-back, merge 1 segment 1
@@ -452,7 +483,8 @@ module pmx_core #(
   assign mbist_scan_in = band_scan_out[0];
   assign sync_bist_scan_in = mbist_scan_out;
   assign reset_core_scan_in = sync_bist_scan_out;
-  assign chain_out[1] = reset_core_scan_out;
+  assign reset_sram_scan_in = reset_core_scan_out;
+  assign chain_out[1] = reset_sram_scan_out;
 
   // Chain 3
   assign benes_scan_in = channel_scan_out[1][1];
diff --git a/rtl/pmx_link_rx.sv b/rtl/pmx_link_rx.sv
index d621df2..0cd6325 100644
--- a/rtl/pmx_link_rx.sv
+++ b/rtl/pmx_link_rx.sv
@@ -148,9 +148,12 @@ module pmx_link_rx (
   assign read_entry = buffer[read_pointer];
 
   // Check the frame position
-  assign frame_due = (beat_count == 16'd0);
+  // The count restarts at each frame beat read, so a new length is checked
+  // from the last frame, whatever the length was before it. It is 0 only on
+  // the frame beat of alignment and stops at its top.
+  assign frame_due = (beat_count == 16'd0) || (beat_count == frame_length);
   assign frame_ok = (frame_length == 16'd0) || (read_entry[ENTRY_BITS-1] == frame_due);
-  assign beat_count_next = (beat_count + 16'd1 == frame_length) ? 16'd0 : beat_count + 16'd1;
+  assign beat_count_next = read_entry[ENTRY_BITS-1] ? 16'd1 : beat_count + 16'(beat_count != 16'hFFFF);
 
   // Copy the divider phase for the read side
   always_ff @(posedge clk or negedge rst_n) begin
diff --git a/rtl/pmx_link_tx.sv b/rtl/pmx_link_tx.sv
index d6418e4..d1dd7d9 100644
--- a/rtl/pmx_link_tx.sv
+++ b/rtl/pmx_link_tx.sv
@@ -7,7 +7,7 @@ module pmx_link_tx (
   input  logic        test_mode,
   input  logic        scan_en,
   input  logic [31:0] slot_code,
-  input  logic        quiet,
+  input  logic        quiet_next,
   input  logic [7:0]  channel_mask,
   output logic        phase_next,
   output logic        edge_clk,
@@ -20,6 +20,7 @@ module pmx_link_tx (
 );
 
   logic        div_q;
+  logic        quiet_q;
   logic        clk_half;
   logic        half_rst_n;
   logic        half_scan_out;
@@ -39,7 +40,23 @@ module pmx_link_tx (
 
   // Send the next phase to the local copies in the channels, merges and receiver
   assign phase_next = ~div_q;
-  assign scan_out_clk = div_q;
+
+  // Take the quiet request between clk_half edges
+  // The datapath reset and BIST flags can change at a clk edge where clk_half
+  // rises. The output registers would then read their new value without
+  // delays and their old value on the chip, so quiet_q takes the flags' next
+  // value only at the clk edge before each clk_half edge.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      quiet_q <= 1'b0;
+    end else if (scan_en) begin
+      quiet_q <= div_q;
+    end else if (div_q) begin
+      quiet_q <= quiet_next;
+    end
+  end
+
+  assign scan_out_clk = quiet_q;
 
   // Select the half-rate clock
   pmx_clock_mux u_clock_mux_half (
@@ -79,7 +96,7 @@ module pmx_link_tx (
     end else if (scan_en) begin
       out_data[31:16] <= {out_data[30:16], half_scan_out};
       out_data[15:0] <= scan_in_tail;
-    end else if (quiet) begin
+    end else if (quiet_q) begin
       out_data <= '0;
     end else begin
       out_data <= masked_code;
diff --git a/rtl/pmx_mbist.sv b/rtl/pmx_mbist.sv
index 5bd7ce6..22f6d26 100644
--- a/rtl/pmx_mbist.sv
+++ b/rtl/pmx_mbist.sv
@@ -3,8 +3,10 @@
 module pmx_mbist (
   input  logic       clk,
   input  logic       rst_n,
+  input  logic       sram_rst_n,
   input  logic       bist_request,
   output logic       bist_active,
+  output logic       bist_active_next,
   output logic       sram_bist_en,
   output logic       men,
   output logic       wen,
@@ -59,6 +61,17 @@ module pmx_mbist (
   assign check = ren;
   assign clear = (state == STATE_ENTRY);
 
+  // Enter BIST on request and leave it at the end of the exit guard
+  always_comb begin
+    bist_active_next = bist_active;
+    if ((state == STATE_IDLE) && bist_request) begin
+      bist_active_next = 1'b1;
+    end
+    if ((state > STATE_DONE) && (guard == 3'd3)) begin
+      bist_active_next = 1'b0;
+    end
+  end
+
   // Expect ones after the elements that wrote them
   always_comb begin
     if (ren) begin
@@ -77,27 +90,23 @@ module pmx_mbist (
       address <= '0;
       phase <= 1'b0;
       bist_active <= 1'b0;
-      sram_bist_en <= 1'b0;
       bist_done <= 1'b0;
       bist_fail <= 1'b0;
     end else if (scan_en) begin
-      {bist_fail, bist_done, sram_bist_en, bist_active, phase, address, element, guard, state} <= {bist_done, sram_bist_en, bist_active, phase, address, element, guard, state, scan_in};
+      {bist_fail, bist_done, bist_active, phase, address, element, guard, state} <= {bist_done, sram_bist_en, phase, address, element, guard, state, scan_in};
     end else begin
       guard <= guard + 3'd1;
+      bist_active <= bist_active_next;
       case (state)
         STATE_IDLE: begin
           if (bist_request) begin
             state <= STATE_ENTRY;
             guard <= '0;
-            bist_active <= 1'b1;
             bist_done <= 1'b0;
             bist_fail <= 1'b0;
           end
         end
         STATE_ENTRY: begin
-          if (guard == 3'd1) begin
-            sram_bist_en <= 1'b1;
-          end
           if (guard == 3'd3) begin
             state <= STATE_MARCH;
             element <= ELEMENT_UP_W0;
@@ -140,18 +149,29 @@ module pmx_mbist (
           end
         end
         default: begin
-          if (guard == 3'd1) begin
-            sram_bist_en <= 1'b0;
-          end
           if (guard == 3'd3) begin
             state <= STATE_IDLE;
-            bist_active <= 1'b0;
           end
         end
       endcase
     end
   end
 
+  // Switch the SRAMs' port in step with clk
+  // A_BIST_EN is an SRAM input, so the reset that clears it asserts at a clk
+  // edge and never inside the macros' hold window.
+  always_ff @(posedge clk or negedge sram_rst_n) begin
+    if (!sram_rst_n) begin
+      sram_bist_en <= 1'b0;
+    end else if (scan_en) begin
+      sram_bist_en <= bist_active;
+    end else if ((state == STATE_ENTRY) && (guard == 3'd1)) begin
+      sram_bist_en <= 1'b1;
+    end else if ((state > STATE_DONE) && (guard == 3'd1)) begin
+      sram_bist_en <= 1'b0;
+    end
+  end
+
   assign scan_out = bist_fail;
 
 endmodule
diff --git a/rtl/pmx_mbist_collar.sv b/rtl/pmx_mbist_collar.sv
index a21d89a..7bd86d4 100644
--- a/rtl/pmx_mbist_collar.sv
+++ b/rtl/pmx_mbist_collar.sv
@@ -3,6 +3,7 @@
 module pmx_mbist_collar (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        sram_rst_n,
   input  logic        sram_bist_en,
   input  logic        men,
   input  logic        wen,
@@ -32,8 +33,10 @@ module pmx_mbist_collar (
   logic mismatch;
 
   // Register the command beside the SRAM
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  // These registers drive the SRAM's BIST port, so their reset asserts at a
+  // clk edge, as for the functional port.
+  always_ff @(posedge clk or negedge sram_rst_n) begin
+    if (!sram_rst_n) begin
       bist_men <= 1'b0;
       bist_wen <= 1'b0;
       bist_ren <= 1'b0;
diff --git a/rtl/pmx_regs.sv b/rtl/pmx_regs.sv
index 752d697..e9f8c83 100644
--- a/rtl/pmx_regs.sv
+++ b/rtl/pmx_regs.sv
@@ -6,6 +6,7 @@ module pmx_regs #(
 ) (
   input  logic                   clk,
   input  logic                   rst_n,
+  input  logic                   sram_rst_n,
   input  logic                   phase_next,
   input  logic                   req_toggle,
   // Command bits 5 to 3 carry no meaning
@@ -19,6 +20,7 @@ module pmx_regs #(
   output logic [1:0]             mode,
   output logic                   link_reset,
   output logic                   datapath_reset,
+  output logic                   datapath_reset_next,
   output logic [19:0]            benes_controls,
   output logic [15:0]            frame_length,
   output logic [8*TIME_BITS-1:0] offsets,
@@ -48,7 +50,7 @@ module pmx_regs #(
   localparam logic [7:0] ADDRESS_STATUS = 8'h04;
   localparam logic [7:0] ADDRESS_CHANNEL_MASK = 8'h05;
   localparam logic [7:0] ADDRESS_OFFSET = 8'h08;
-  localparam int REVISION = 2;
+  localparam int REVISION = 3;
   localparam logic [31:0] IDENTITY = 32'h504D_5800 | 32'(REVISION << 4) | 32'(EDGES);
 
   logic                            request_sync;
@@ -123,10 +125,9 @@ module pmx_regs #(
       sram <= 1'b0;
       channel <= '0;
       address <= '0;
-      word <= '0;
       ack_toggle <= 1'b0;
     end else if (scan_en) begin
-      {word, address, channel, sram, read, waiting, execute, request_seen, ack_toggle} <= {word[46:0], address, channel, sram, read, waiting, execute, request_seen, ack_toggle, sync_scan};
+      {address, channel, sram, read, waiting, execute, request_seen, ack_toggle} <= {address[6:0], channel, sram, read, waiting, execute, request_seen, ack_toggle, sync_scan};
     end else begin
       request_seen <= request_sync;
       execute <= new_request;
@@ -135,16 +136,11 @@ module pmx_regs #(
         sram <= req_command[6];
         channel <= req_command[2:0];
         address <= req_address;
-        word <= req_data;
       end
       if (execute) begin
         if (!sram) begin
-          if (read) begin
-            word <= {16'd0, register_value};
-          end
           ack_toggle <= !ack_toggle;
         end else if (bist_active) begin
-          word <= '0;
           ack_toggle <= !ack_toggle;
         end else begin
           waiting <= 1'b1;
@@ -153,17 +149,36 @@ module pmx_regs #(
       if (waiting) begin
         if (sram_finished) begin
           waiting <= 1'b0;
-          word <= sram_word;
           ack_toggle <= !ack_toggle;
         end else if (bist_active) begin
           waiting <= 1'b0;
-          word <= '0;
           ack_toggle <= !ack_toggle;
         end
       end
     end
   end
 
+  // Hold the request's data word and the response
+  // The word is every SRAM's write data, so its reset asserts at a clk edge.
+  // The core reset could clear it inside the macros' hold window.
+  always_ff @(posedge clk or negedge sram_rst_n) begin
+    if (!sram_rst_n) begin
+      word <= '0;
+    end else if (scan_en) begin
+      word <= {word[46:0], address[7]};
+    end else if (waiting && sram_finished) begin
+      word <= sram_word;
+    end else if (waiting && bist_active) begin
+      word <= '0;
+    end else if (execute && !sram && read) begin
+      word <= {16'd0, register_value};
+    end else if (execute && sram && bist_active) begin
+      word <= '0;
+    end else if (new_request) begin
+      word <= req_data;
+    end
+  end
+
   // Hold the request for the channel, withdrawing it while BIST owns the SRAMs
   always_comb begin
     for (int c = 0; c < 8; c++) begin
@@ -177,6 +192,7 @@ module pmx_regs #(
   assign resp_data = word;
 
   assign register_write = execute && !sram && !read;
+  assign datapath_reset_next = (register_write && (address == ADDRESS_CONTROL)) ? word[9] : datapath_reset;
   assign status_write = register_write && (address == ADDRESS_STATUS);
 
   // Write the configuration registers
diff --git a/rtl/pmx_reset_sync.sv b/rtl/pmx_reset_sync.sv
index 46e37cc..af11ba6 100644
--- a/rtl/pmx_reset_sync.sv
+++ b/rtl/pmx_reset_sync.sv
@@ -1,6 +1,8 @@
 // Reset synchronizer
 
-module pmx_reset_sync (
+module pmx_reset_sync #(
+  parameter bit ASYNC_ASSERT = 1'b1
+) (
   input  logic clk,
   input  logic rst_n_in,
   input  logic test_mode,
@@ -13,17 +15,38 @@ module pmx_reset_sync (
   logic first;
   logic second;
 
-  // Assert at once, release after two edges
-  always_ff @(posedge clk or negedge rst_n_in) begin
-    if (!rst_n_in) begin
-      first <= 1'b0;
-      second <= 1'b0;
-    end else if (scan_en) begin
-      first <= scan_in;
-      second <= first;
-    end else begin
-      first <= 1'b1;
-      second <= first;
+  if (ASYNC_ASSERT) begin : g_async
+    // Assert at once, release after two edges
+    always_ff @(posedge clk or negedge rst_n_in) begin
+      if (!rst_n_in) begin
+        first <= 1'b0;
+        second <= 1'b0;
+      end else if (scan_en) begin
+        first <= scan_in;
+        second <= first;
+      end else begin
+        first <= 1'b1;
+        second <= first;
+      end
+    end
+  end else begin : g_sync
+    logic test_rst_n;
+
+    // Clear at once only in test mode, where scan drives every reset from the pad
+    assign test_rst_n = rst_n_in || !test_mode;
+
+    // Assert and release after two edges
+    always_ff @(posedge clk or negedge test_rst_n) begin
+      if (!test_rst_n) begin
+        first <= 1'b0;
+        second <= 1'b0;
+      end else if (scan_en) begin
+        first <= scan_in;
+        second <= first;
+      end else begin
+        first <= rst_n_in;
+        second <= first;
+      end
     end
   end
 
