--- a/rtl/mctl_scrub_walk.sv
+++ b/rtl/mctl_scrub_walk.sv
@@ -137,10 +137,14 @@
       if (refresh_tick) begin
         if (patrol_period_end) begin
           patrol_div_count <= '0;
-          patrol_due       <= 1'b1;
         end else begin
           patrol_div_count <= patrol_div_count + 8'd1;
         end
+      end
+
+      // A line taken on an inner tick ends the due state too
+      if (refresh_tick && patrol_period_end) begin
+        patrol_due <= 1'b1;
       end else if (patrol_taken) begin
         patrol_due <= 1'b0;
       end
@@ -193,6 +197,8 @@
 
   logic [7:0] hot_window_count;
   logic [7:0] hot_budget;
+  logic       hot_reload;
+  logic       hot_budget_left;
   logic       hot_gate;
   logic       hot_usable;
   logic [21:0] hot_step;
@@ -200,24 +206,35 @@
   // Extra visits only while the queue is less than half full
   assign hot_gate = (queue_count < (ENTRY_W+1)'(QUEUE_DEPTH / 2));
 
+  assign hot_reload = refresh_tick && (hot_window_count + 8'd1 >= hot_window);
+
+  // A line taken on the reload tick belongs to the window that ends there,
+  // so the reload does not charge it
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       hot_window_count <= '0;
       hot_budget       <= '0;
     end else begin
       if (refresh_tick) begin
-        if (hot_window_count + 8'd1 >= hot_window) begin
+        if (hot_reload) begin
           hot_window_count <= '0;
-          hot_budget       <= hot_quota;
         end else begin
           hot_window_count <= hot_window_count + 8'd1;
         end
+      end
+
+      if (hot_reload) begin
+        hot_budget <= hot_quota;
       end else if (hot_taken && (hot_budget != 8'd0)) begin
         hot_budget <= hot_budget - 8'd1;
       end
     end
   end
 
+  // The request register loads only in cycles that take nothing, so a
+  // request is offered against the budget of the next cycle
+  assign hot_budget_left = hot_reload ? (hot_quota != 8'd0) : (hot_budget != 8'd0);
+
   // Hot regions take turns line by line in table order at one common offset,
   // which moves on when the turn wraps past region 255
   assign hot_step   = (hot_pos[21:14] == 8'hFF) ? {8'h00, hot_pos[13:0] + 14'd1} : next_region_same(hot_pos);
@@ -277,7 +294,7 @@
   logic hot_want;
 
   assign patrol_want = start && sched_ready && cfg_patrol && patrol_due && patrol_checked;
-  assign hot_want    = start && sched_ready && cfg_hotspot && hot_checked && (hot_budget != 8'd0) && hot_gate;
+  assign hot_want    = start && sched_ready && cfg_hotspot && hot_checked && hot_budget_left && hot_gate;
 
   // Rebuilt every cycle, so a due patrol line replaces a waiting hotspot line
   always_ff @(posedge clk or negedge rst_n) begin
@@ -311,5 +328,7 @@
 
   // Written to pass on X, so nothing fires before the first reset edge
   never_reserved_line : assert property (@(posedge clk) (scrub_req_valid && (scrub_req_line == 22'h3F_FFFF)) !== 1'b1);
+  hot_line_charged    : assert property (@(posedge clk) (hot_taken && (hot_budget == 8'd0)) !== 1'b1);
+  patrol_line_due     : assert property (@(posedge clk) (patrol_taken && !patrol_due) !== 1'b1);
 
 endmodule
