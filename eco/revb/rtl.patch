--- a/rtl/mstx_sched_suspend.v
+++ b/rtl/mstx_sched_suspend.v
@@ -13,10 +13,50 @@
     output [4:0]  resume_ok               // a suspended preemptable frame may be issued
 );
 
-// Every express frame may suspend, and a suspended frame may always resume. The minimum-fragment
-// rule replaces both constants. The boundary is kept through synthesis so that the inputs and the
-// gating in the scheduler stay in the netlist.
-assign suspend_ok = 5'b11111;
-assign resume_ok = 5'b11111;
+localparam [10:0] FRAGMENT_MIN = 11'd64;
+
+// The lane stops feeding the MAC merge sublayer after the data bytes already taken, so the bytes
+// it has not taken plus the 16-byte ICV must make a whole fragment.
+localparam [10:0] REMAINING_MIN = FRAGMENT_MIN - 11'd16;
+
+genvar port;
+
+generate
+    for (port = 0; port < 5; port = port + 1) begin : g_port
+        wire [10:0] out = pfrag_out[11*port +: 11];
+        wire [10:0] remaining = preemptable_remaining[11*port +: 11];
+        wire        in_lane = preemptable_started[port] | preemptable_closing[port];
+        wire        allowed = ~in_lane | ((out >= FRAGMENT_MIN) & (remaining >= REMAINING_MIN));
+
+        reg allowed_last;    // one cycle ago
+        reg allowed_before;  // two cycles ago
+        reg out_seen;        // bytes out one cycle ago
+
+        // The counts come from the output unit across the die, so both decisions are taken from
+        // flops and no count reaches the scheduler's choice in the same cycle.
+        always @(posedge clk or negedge rst_n) begin
+            if (!rst_n) begin
+                allowed_last <= 1'b0;
+                allowed_before <= 1'b0;
+                out_seen <= 1'b0;
+            end
+            else begin
+                allowed_last <= allowed;
+                allowed_before <= allowed_last;
+                out_seen <= |out;
+            end
+        end
+
+        // An op that the lane takes after the sample is still in rounds when the express op
+        // arrives, and the express op aborts it. The gate stays open one cycle longer, so that the
+        // express op is chosen again after the abort instead of closing on the aborted op and
+        // letting the lane take it again, in a loop.
+        assign suspend_ok[port] = allowed_last | allowed_before;
+
+        // The bar is lifted once the preemptable channel takes a beat after the last express beat.
+        // The sublayer is then sending the frame whole, and barring the lane would leave it waiting.
+        assign resume_ok[port] = ~express_active[port] | out_seen;
+    end
+endgenerate
 
 endmodule
