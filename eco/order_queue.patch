diff --git a/rtl/evb_frag_merge.v b/rtl/evb_frag_merge.v
index 8bc3675..aeb1a51 100644
--- a/rtl/evb_frag_merge.v
+++ b/rtl/evb_frag_merge.v
@@ -27,6 +27,7 @@ module evb_frag_merge #(
 );
 
   localparam INGRESS_DEPTH = 8;
+  localparam ORDER_DEPTH   = 16;
 
   // Order entry fields, as the trigger queue writes them
   localparam ID_LSB      = 0;
@@ -55,7 +56,7 @@ module evb_frag_merge #(
   reg  [SLICES-1:0]      ingress_pop;
   wire [ORDER_WIDTH-1:0] order_head;
   wire                   order_valid;
-  wire [3:0]             order_count;
+  wire [4:0]             order_count;
   reg                    order_pop;
   wire [64:0]            slice_head;
   wire                   slice_valid;
@@ -129,7 +130,7 @@ module evb_frag_merge #(
   // Order FIFO, one entry per dispatched or expired trigger
   evb_word_fifo #(
     .WIDTH     (ORDER_WIDTH),
-    .ADDR_BITS (3)
+    .ADDR_BITS (4)
   ) u_order (
     .clk        (clk),
     .rst_n      (rst_n),
@@ -141,10 +142,10 @@ module evb_frag_merge #(
     .count      (order_count)
   );
 
-  assign order_valid = (order_count != 4'd0);
+  assign order_valid = (order_count != 5'd0);
 
   // Leave room for the entry already on its way
-  assign order_ready = ({1'b0, order_count} + {4'd0, order_push}) < 5'd8;
+  assign order_ready = ({1'b0, order_count} + {5'd0, order_push}) < ORDER_DEPTH[5:0];
 
   // Header word of the trigger in turn
   assign header_word = {2'b10, order_head[ID_LSB +: 8], order_head[BX_LSB +: 10], order_head[WINDOW_LSB +: 3],
