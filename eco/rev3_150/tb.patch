diff --git a/tb/lough_pmx_tb.sv b/tb/lough_pmx_tb.sv
index 7221671..282bde4 100644
--- a/tb/lough_pmx_tb.sv
+++ b/tb/lough_pmx_tb.sv
@@ -10,7 +10,7 @@
 module lough_pmx_tb;
 
   // Scan chain lengths from the RTL's stitching
-  localparam int CHAIN_LENGTH [16] = '{192, 172, 185, 159, 185, 236, 185, 165,
+  localparam int CHAIN_LENGTH [16] = '{192, 174, 185, 159, 185, 236, 185, 166,
                                        192, 264, 234, 229, 185, 237, 234, 245};
   localparam int SCAN_FLUSH = 2048;
   localparam real SCAN_PERIOD = 40.0;
@@ -39,6 +39,11 @@ module lough_pmx_tb;
   localparam logic [7:0] OP_RAW = 8'h14;
   localparam logic [7:0] OP_BIST_PULSE = 8'h15;
   localparam logic [7:0] OP_WRITE_AT = 8'h16;
+  localparam logic [7:0] OP_BIST_AT = 8'h17;
+  localparam logic [7:0] OP_RESET_AT = 8'h18;
+  localparam logic [7:0] OP_WRITE_SRAM_RESET = 8'h19;
+  localparam logic [7:0] OP_READ_SRAM_EITHER = 8'h1A;
+  localparam logic [7:0] OP_BIST_EXIT_RESET = 8'h1B;
 
   localparam logic [7:0] TAG_END = 8'h00;
   localparam logic [7:0] TAG_ALLOW = 8'h01;
@@ -507,6 +512,11 @@ module lough_pmx_tb;
           mask_edges = 0;
           mask_tracking = 1'b1;
         end
+        if (sram_reset_write && select) begin
+          fork
+            reset_after_sram_edge($realtime);
+          join_none
+        end
         #10;
         spi_cs_n = 1'b1;
         #15;
@@ -522,6 +532,40 @@ module lough_pmx_tb;
     #40;
   endtask
 
+  // Chip reset just after the SRAM edge of an SPI write
+  // The SRAM edge is edge 6 or 7 of the access, whichever does not load the
+  // edge-link output register, and A_WEN is high at it.
+  bit sram_reset_write = 1'b0;
+  bit sram_reset_done = 1'b0;
+  realtime sram_reset_delay;
+  realtime sram_reset_width;
+  realtime edge_clk_rise = -1.0;
+
+  always @(posedge edge_clk) edge_clk_rise = $realtime;
+
+  task automatic reset_after_sram_edge(input realtime request);
+    realtime edge_time;
+    for (int edge_number = 1; edge_number <= 6; edge_number++) begin
+      @(posedge clk);
+      if (edge_number == 1 && $realtime == request) fail("SRAM write request SCK edge at a clk edge, so its edge 1 is unknown");
+      edge_time = $realtime;
+    end
+
+    // Take edge 7 when edge 6 is a clk_half edge
+    #0.001;
+    if (edge_clk_rise == edge_time) begin
+      @(posedge clk);
+      edge_time = $realtime;
+    end
+    #(edge_time + sram_reset_delay - $realtime);
+    $display("rst_n pulse of %0.3f ns at %0.3f ns, %0.3f ns after the SRAM edge of the write requested at %0.3f ns",
+             sram_reset_width, $realtime, sram_reset_delay, request);
+    rst_n = 1'b0;
+    #(sram_reset_width);
+    rst_n = 1'b1;
+    sram_reset_done = 1'b1;
+  endtask
+
   task automatic write_register(input logic [7:0] address, input logic [31:0] data);
     logic [127:0] miso;
     mask_write = address == CHANNEL_MASK;
@@ -629,6 +673,8 @@ module lough_pmx_tb;
 
   // Command interpreter
   logic [63:0] command_tape [0:8191];
+  logic [47:0] either_word;
+  bit either_armed = 1'b0;
   longint unsigned bist_start_cycle;
   longint unsigned bist_cycles;
   longint unsigned first_bist_cycles = 0;
@@ -652,6 +698,24 @@ module lough_pmx_tb;
     end
   end
 
+  // Wait for a time planned from an output register load
+  // The load is a[31:0] beats after the marker of expected entry b[63:32], and
+  // the time comes a[47:40] half core periods ahead of it.
+  task automatic wait_planned(input logic [63:0] a, input logic [63:0] b, input string what, output bit late);
+    realtime reference;
+    realtime planned;
+    wait (expected_index > int'(b[63:32]));
+    reference = marker_load + real'(a[31:0]) * 2.0 * clk_period;
+    planned = reference - real'(a[47:40]) * clk_period / 2.0;
+    late = $realtime > planned;
+    if (late) begin
+      fail($sformatf("command tape late: %s due at %0.3f ns", what, planned));
+    end else begin
+      #(planned - $realtime);
+      $display("%s at %0.3f ns, %0d half core periods before the load at %0.3f ns", what, $realtime, a[47:40], reference);
+    end
+  endtask
+
   task automatic run_commands();
     int index;
     logic [7:0] op;
@@ -663,6 +727,8 @@ module lough_pmx_tb;
     int tries;
     realtime reference;
     realtime request;
+    bit late;
+    longint unsigned pulse_cycle;
     index = 0;
     forever begin
       op = command_tape[index][63:56];
@@ -688,9 +754,30 @@ module lough_pmx_tb;
         OP_WRITE_SRAM: write_sram(a[10:8], a[7:0], b[47:0]);
         OP_READ_SRAM: begin
           read_sram(a[10:8], a[7:0], word);
-          if (word !== b[47:0])
+          if (either_armed && word === either_word)
+            $display("SRAM %0d word %02h reads %012h, its old value", a[10:8], a[7:0], word);
+          else if (word !== b[47:0])
             fail($sformatf("SRAM %0d word %02h reads %012h, expected %012h", a[10:8], a[7:0], word, b[47:0]));
+          either_armed = 1'b0;
+        end
+
+        // Accept the old value too in the next SRAM read
+        OP_READ_SRAM_EITHER: begin
+          either_word = b[47:0];
+          either_armed = 1'b1;
+        end
+
+        // Write an SRAM word and pulse rst_n a[31:16] ps after its SRAM edge, for a[55:32] ps
+        OP_WRITE_SRAM_RESET: begin
+          sram_reset_delay = real'(a[31:16]) / 1000.0;
+          sram_reset_width = real'(a[55:32]) / 1000.0;
+          sram_reset_done = 1'b0;
+          sram_reset_write = 1'b1;
+          write_sram(a[10:8], a[7:0], b[47:0]);
+          sram_reset_write = 1'b0;
+          wait (sram_reset_done);
         end
+
         OP_RELEASE: releases++;
         OP_PAT_PERIOD: begin
           pat_period = (a == 0) ? 2.0 * period_ns : real'(a) / 1000.0;
@@ -703,12 +790,51 @@ module lough_pmx_tb;
           #(real'(a) / 1000.0);
           rst_n = 1'b1;
         end
+
+        // Pulse rst_n for b[31:0] ps from a planned time
+        OP_RESET_AT: begin
+          wait_planned(a, b, $sformatf("rst_n pulse of %0.3f ns", real'(b[31:0]) / 1000.0), late);
+          if (!late) begin
+            rst_n = 1'b0;
+            #(real'(b[31:0]) / 1000.0);
+            rst_n = 1'b1;
+          end
+        end
+
         OP_BIST: begin
           bist_en = a[0];
           bist_start_cycle = cycles;
           $display("bist_en set to %0d at %0.3f ns", a[0], $realtime);
         end
         OP_BIST_FALL: bist_fall_time = $realtime + real'(a) / 1000.0;
+
+        // Change bist_en to a[32] at a planned time
+        OP_BIST_AT: begin
+          wait_planned(a, b, $sformatf("bist_en set to %0d", a[32]), late);
+          if (!late) begin
+            bist_en = a[32];
+            if (a[32]) bist_start_cycle = cycles;
+          end
+        end
+
+        // Lower bist_en at a falling clk edge and pulse rst_n a[31:8] ps after rising edge a[7:0] that follows, for b[31:0] ps
+        // A rising edge while rst_n is low fails the run, because the pulse
+        // must fit between two edges.
+        OP_BIST_EXIT_RESET: begin
+          @(negedge clk);
+          bist_en = 1'b0;
+          $display("bist_en cleared at %0.3f ns", $realtime);
+          repeat (int'(a[7:0])) @(posedge clk);
+          #(real'(a[31:8]) / 1000.0);
+          pulse_cycle = cycles;
+          $display("rst_n pulse of %0.3f ns at %0.3f ns, %0.3f ns after rising clk edge %0d after the fall of bist_en",
+                   real'(b[31:0]) / 1000.0, $realtime, real'(a[31:8]) / 1000.0, a[7:0]);
+          rst_n = 1'b0;
+          #(real'(b[31:0]) / 1000.0);
+          rst_n = 1'b1;
+          if (cycles != pulse_cycle) fail("rst_n pulse after the fall of bist_en spans a rising clk edge");
+        end
+
         OP_BIST_PULSE: begin
           @(negedge clk);
           bist_en = 1'b0;
diff --git a/tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.sv b/tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.sv
index 32287db..9c1b0cd 100644
--- a/tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.sv
+++ b/tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.sv
@@ -104,4 +104,87 @@ module RM_IHPSG13_1P_256x48_c2_bm_bist (
 
   assign A_DOUT = read_data;
 
+  // Check that every input changes only at a rising A_CLK edge
+  // The macro samples its inputs at A_CLK, and a change between edges, such as
+  // an asynchronous clear at rst_n, can corrupt the word being accessed. A
+  // change is judged at the next edge or change, since its own edge can come
+  // later in the same time step. Checking starts at the first edge, after the
+  // inputs have settled from power-up. It runs in the bench's runs, which name
+  // themselves with +test and simulate netlists without cell delays, so a
+  // clocked change keeps the time of its edge there too. The netlist harnesses
+  // of the SDF simulations name no run and are left out, as is the scan run,
+  // because shift loads arbitrary values into the input registers and test
+  // mode hands their resets to rst_n, so the contents are undefined there.
+  string run_name;
+  reg checking;
+  realtime clock_rise = -1.0;
+  realtime change_time = 0.0;
+  reg change_pending = 1'b0;
+  string changed_pins = "";
+  reg [2:0] port_q;
+  reg [55:0] port_data_q;
+  reg [3:0] bist_q;
+  reg [55:0] bist_data_q;
+
+  initial begin
+    if (!$value$plusargs("test=%s", run_name)) run_name = "";
+    checking = (run_name != "") && (run_name != "scan");
+  end
+
+  task automatic unclocked();
+    $display("BENCH FAIL at %0.3f ns: %m: %s changed at %0.3f ns, between rising A_CLK edges (last at %0.3f ns)",
+             $realtime, changed_pins, change_time, clock_rise);
+    $error("SRAM input changed between rising A_CLK edges");
+  endtask
+
+  // Name the pins that moved since the last look
+  function automatic string moved_pins();
+    string names;
+    names = "";
+    if (A_MEN !== port_q[2]) names = {names, " A_MEN"};
+    if (A_WEN !== port_q[1]) names = {names, " A_WEN"};
+    if (A_REN !== port_q[0]) names = {names, " A_REN"};
+    if (A_ADDR !== port_data_q[55:48]) names = {names, " A_ADDR"};
+    if (A_DIN !== port_data_q[47:0]) names = {names, " A_DIN"};
+    if (A_BIST_EN !== bist_q[3]) names = {names, " A_BIST_EN"};
+    if (A_BIST_MEN !== bist_q[2]) names = {names, " A_BIST_MEN"};
+    if (A_BIST_WEN !== bist_q[1]) names = {names, " A_BIST_WEN"};
+    if (A_BIST_REN !== bist_q[0]) names = {names, " A_BIST_REN"};
+    if (A_BIST_ADDR !== bist_data_q[55:48]) names = {names, " A_BIST_ADDR"};
+    if (A_BIST_DIN !== bist_data_q[47:0]) names = {names, " A_BIST_DIN"};
+    return names;
+  endfunction
+
+  task automatic keep_pins();
+    port_q = {A_MEN, A_WEN, A_REN};
+    port_data_q = {A_ADDR, A_DIN};
+    bist_q = {A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN};
+    bist_data_q = {A_BIST_ADDR, A_BIST_DIN};
+  endtask
+
+  always @(posedge A_CLK) begin
+    if (checking) begin
+      if (change_pending && change_time != $realtime) unclocked();
+      change_pending = 1'b0;
+      clock_rise = $realtime;
+      keep_pins();
+    end
+  end
+
+  always @(A_MEN or A_WEN or A_REN or A_ADDR or A_DIN or A_BIST_EN or A_BIST_MEN or A_BIST_WEN or A_BIST_REN or
+           A_BIST_ADDR or A_BIST_DIN) begin
+    if (checking && clock_rise >= 0.0) begin
+      if ($realtime == clock_rise) begin
+        keep_pins();
+      end else begin
+        if (change_pending && change_time != $realtime) unclocked();
+        if (!change_pending || change_time != $realtime) changed_pins = "";
+        changed_pins = {changed_pins, moved_pins()};
+        keep_pins();
+        change_pending = 1'b1;
+        change_time = $realtime;
+      end
+    end
+  end
+
 endmodule
