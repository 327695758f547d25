--- a/rtl/fle_slice_status.sv
+++ b/rtl/fle_slice_status.sv
@@ -39,6 +39,9 @@
   assign events = {unresolved_event, victim_drop_event, install_event, fetch_event,
                    park_event, miss_event, hit_event, lookup_event};
 
+  // VICTIM_DROPS stops at 0xFFFF; the other counters wrap.
+  localparam logic [7:0] SATURATING = 8'b0100_0000;
+
   // The events are registered once, so the adders start from a flop and not from the miss stage.
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
@@ -49,7 +52,7 @@
     end else begin
       events_registered <= events;
       for (int i = 0; i < 8; i++) begin
-        if (events_registered[i]) begin
+        if (events_registered[i] && !(SATURATING[i] && count[i] == 16'hFFFF)) begin
           count[i] <= count[i] + 1'b1;
         end
       end
--- a/rtl/fle_top_fetch.sv
+++ b/rtl/fle_top_fetch.sv
@@ -161,7 +161,7 @@
       stray_count <= '0;
     end else begin
       stray_beat <= beat_valid && !beat_accept;
-      if (stray_beat) begin
+      if (stray_beat && stray_count != 16'hFFFF) begin
         stray_count <= stray_count + 16'd1;
       end
     end
