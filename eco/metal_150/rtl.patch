--- a/rtl/pmx_regs.sv
+++ b/rtl/pmx_regs.sv
@@ -48,7 +48,7 @@
   localparam logic [7:0] ADDRESS_STATUS = 8'h04;
   localparam logic [7:0] ADDRESS_CHANNEL_MASK = 8'h05;
   localparam logic [7:0] ADDRESS_OFFSET = 8'h08;
-  localparam int REVISION = 1;
+  localparam int REVISION = 2;
   localparam logic [31:0] IDENTITY = 32'h504D_5800 | 32'(REVISION << 4) | 32'(EDGES);
 
   logic                            request_sync;
@@ -69,6 +69,7 @@
   logic                            status_write;
   logic                            mask_write;
   logic                            mask_write_late;
+  logic [7:0]                      mask_next;
   logic                            phase_q;
   logic [7:0][TIME_BITS-1:0]       offset_table;
   logic                            slip_sticky;
@@ -216,6 +217,7 @@
   // on a clk_half edge waits one cycle. phase_q copies the divider as the
   // channels' copies do, and is 0 before each clk_half edge.
   assign mask_write = register_write && (address == ADDRESS_CHANNEL_MASK);
+  assign mask_next = ((mask_write || mask_write_late) && phase_q) ? word[7:0] : channel_mask;
 
   // These flip-flops extend chain 15 after the collision bits, so the chain
   // order of every other register stays as it was.
@@ -229,13 +231,14 @@
     end else begin
       phase_q <= phase_next;
       mask_write_late <= mask_write && !phase_q;
-      if ((mask_write || mask_write_late) && phase_q) begin
-        channel_mask <= word[7:0];
-      end
+      channel_mask <= mask_next;
     end
   end
 
   // Set sticky status and clear it on a written one
+  // A collision is judged by the mask that the output load carrying its slot
+  // uses. That load comes one core period after the collision reaches the
+  // sticky bit, so the gate takes the mask's next value, not its output.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       slip_sticky <= 1'b0;
@@ -246,7 +249,7 @@
     end else begin
       slip_sticky <= slip_error || (slip_sticky && !(status_write && word[1]));
       frame_sticky <= frame_error || (frame_sticky && !(status_write && word[2]));
-      collision_sticky <= collision | (collision_sticky & ~({8{status_write}} & word[15:8]));
+      collision_sticky <= (collision & ~mask_next) | (collision_sticky & ~({8{status_write}} & word[15:8]));
     end
   end
 
