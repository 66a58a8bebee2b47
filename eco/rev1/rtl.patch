diff --git a/rtl/rtu_csr.sv b/rtl/rtu_csr.sv
--- a/rtl/rtu_csr.sv
+++ b/rtl/rtu_csr.sv
@@ -56,6 +56,7 @@ module rtu_csr #(
   localparam logic [31:0] ID_VALUE = 32'h4E52_5455;
   localparam logic [7:0] QUEUE_DEPTH = 8'd4;
   localparam logic [7:0] LANE_COUNT = ACC_LANES[7:0];
+  localparam logic [7:0] REVISION = 8'd1;
 
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
@@ -87,6 +88,7 @@ module rtu_csr #(
   logic       write_mapped;
   logic       write_push;
   logic       write_flags;
+  logic       push_refused;
   logic       tile_read;
   logic       stride_bad;
   logic       queue_full;
@@ -209,6 +211,7 @@ module rtu_csr #(
       push_toggle <= 1'b0;
       clear_toggle <= 1'b0;
       clear_mask <= 2'd0;
+      push_refused <= 1'b0;
     end
     else if (write_accept) begin
       if (write_word == ADDR_DESC_CTRL && write_strb[0]) begin
@@ -241,6 +244,12 @@ module rtu_csr #(
         clear_toggle <= !clear_toggle;
         clear_mask <= write_data[1:0];
       end
+
+      // a refusal wins over a clear, though one write cannot be both
+      if (write_push && push_error)
+        push_refused <= 1'b1;
+      else if (write_flags && write_strb[0] && write_data[2])
+        push_refused <= 1'b0;
     end
   end
 
@@ -252,7 +261,7 @@ module rtu_csr #(
     read_mapped = 1'b1;
     case (read_word)
       ADDR_ID: read_data = ID_VALUE;
-      ADDR_CONFIG: read_data = {16'd0, QUEUE_DEPTH, LANE_COUNT};
+      ADDR_CONFIG: read_data = {8'd0, REVISION, QUEUE_DEPTH, LANE_COUNT};
       ADDR_DESC_CTRL: read_data = {21'd0, desc_stride, 3'd0, desc_transpose, 2'd0, desc_op};
       ADDR_DESC_ROWS: read_data = {16'd0, desc_rows};
       ADDR_DESC_SEGMENT: read_data = {16'd0, desc_segment};
@@ -260,7 +269,7 @@ module rtu_csr #(
       ADDR_PUSH: read_data = 32'd0;
       ADDR_STATUS: read_data = {23'd0, core_in_reset, 1'b0, queue_level, 3'd0, busy};
       ADDR_DONE: read_data = done_count;
-      ADDR_FLAGS: read_data = {30'd0, flags};
+      ADDR_FLAGS: read_data = {29'd0, push_refused, flags};
       default: read_mapped = 1'b0;
     endcase
   end
@@ -276,9 +285,10 @@ module rtu_csr #(
     s_axi_rdata <= read_data;
   end
 
-  // response and holding state
+  // response and holding state, port flops: cleared from edge 3 of an AXI
+  // reset with the readies, so no response is offered after edge 3
   always_ff @(posedge axi_clk) begin
-    if (ctrl_reset) begin
+    if (port_reset) begin
       aw_held <= 1'b0;
       w_held <= 1'b0;
       s_axi_bvalid <= 1'b0;
