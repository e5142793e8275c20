diff -ruN a/rtl/mctl.sv b/rtl/mctl.sv
--- a/rtl/mctl.sv
+++ b/rtl/mctl.sv
@@ -236,6 +236,11 @@
   logic [7:0]          lres_beat_mask;
   logic [3:0]          lres_device;
   logic [5:0]          lres_count;
+  logic                lres_scrub_valid;
+  logic                lane_watch_armed;
+  logic [2:0]          lane_dead;
+  logic                lane_dead_any;
+  logic                lane_dead_set;
 
   // R register
   logic                r_free;
@@ -579,6 +584,10 @@
     .lane_edge       (lane_edge),
     .lane_fail       (lane_fail),
     .lane_dev_match  (lane_dev_match),
+    .lane_watch_armed (lane_watch_armed),
+    .lane_dead       (lane_dead),
+    .lane_dead_any   (lane_dead_any),
+    .lane_dead_set   (lane_dead_set),
     .rtag_valid      (rtag_valid),
     .rtag_full       (rtag_full),
     .rtag_kind       (rtag_kind),
@@ -605,6 +614,7 @@
     .lres_beat_mask  (lres_beat_mask),
     .lres_device     (lres_device),
     .lres_count      (lres_count),
+    .lres_scrub_valid (lres_scrub_valid),
     .r_free          (r_free),
     .r_load          (r_load),
     .r_id            (r_id),
@@ -635,7 +645,8 @@
     .scrub_req_patrol (scrub_req_patrol),
     .queue_count      (queue_count),
     .refresh_tick     (refresh_tick),
-    .lres_valid       (lres_valid),
+    .lane_dead_any    (lane_dead_any),
+    .lres_valid       (lres_scrub_valid),
     .lres_region      (lres_region),
     .lres_source      (lres_source),
     .lres_class       (lres_log_class),
@@ -699,6 +710,9 @@
     .lane_edge        (lane_edge),
     .lane_fail        (lane_fail),
     .lane_dev_match   (lane_dev_match),
+    .lane_dead        (lane_dead),
+    .lane_dead_set    (lane_dead_set),
+    .lane_watch_armed (lane_watch_armed),
     .dline_code       (dline_code),
     .dline_fail       (dline_fail),
     .reg_log_pop      (reg_log_pop),
diff -ruN a/rtl/mctl_async_fifo.sv b/rtl/mctl_async_fifo.sv
--- a/rtl/mctl_async_fifo.sv
+++ b/rtl/mctl_async_fifo.sv
@@ -4,7 +4,8 @@
 
 module mctl_async_fifo #(
   parameter int WIDTH      = 32,
-  parameter int DEPTH_LOG2 = 3
+  parameter int DEPTH_LOG2 = 3,
+  parameter bit READ_GUARD = 1'b1
 ) (
   input  logic                  clock_gate_test,
 
@@ -104,7 +105,7 @@
     if (!rd_rst_n) begin
       rd_pointer      <= '0;
       rd_pointer_gray <= '0;
-    end else if (rd_en && !rd_empty) begin
+    end else if (rd_en && (!rd_empty || !READ_GUARD)) begin
       rd_pointer      <= rd_pointer + 1'b1;
       rd_pointer_gray <= to_gray(rd_pointer + 1'b1);
     end
diff -ruN a/rtl/mctl_lane_watch.sv b/rtl/mctl_lane_watch.sv
--- a/rtl/mctl_lane_watch.sv
+++ b/rtl/mctl_lane_watch.sv
@@ -0,0 +1,182 @@
+// =============================================================================
+// mctl_lane_watch.sv : dead lane detection (release 2.1)
+// =============================================================================
+//
+// Each lane has an rck activity monitor: a toggle flop on the lane's rck, a
+// two-flop synchroniser into clk_core and the value of the cycle before. The
+// lane is declared dead after RCK_WAIT = 2 consecutive armed cycles without a
+// change. One occupancy count declares every live, empty lane dead when a live
+// lane has held a beat for LANE_WAIT = 31 cycles with no pop. The flags are
+// sticky until rst_core_n. With a lane dead, E0 pops when every live lane
+// holds a beat. Specification section 16.
+
+module mctl_lane_watch (
+  input  logic       clk_core,
+  input  logic       core_rst_n,
+
+  // Lanes
+  input  logic [2:0] rck,
+  input  logic [2:0] lane_cal_rst_n,
+  input  logic [2:0] beat_empty,
+  input  logic       beat_popped,
+  input  logic       memory_reset,
+
+  // Armed from the end of the first INIT after a core reset
+  input  logic       armed,
+
+  output logic       beat_pop,
+  output logic [2:0] lane_dead,
+  output logic       lane_dead_any,
+  output logic       lane_dead_set
+);
+
+  // The backstop's count is a five-bit linear feedback count (XNOR of bits 4
+  // and 2), whose 31 states from zero set LANE_WAIT, since each of its bits
+  // takes one gate where a binary count takes a carry chain
+  localparam int LANE_WAIT = 31;
+
+  function automatic logic [4:0] stall_step(input logic [4:0] count);
+    return {count[3:0], !(count[4] ^ count[2])};
+  endfunction
+
+  function automatic logic [4:0] stall_state(input int steps);
+    logic [4:0] count;
+    count = '0;
+    for (int step = 0; step < steps; step++) begin
+      count = stall_step(count);
+    end
+    return count;
+  endfunction
+
+  // ===========================================================================
+  // rck activity monitors
+  // ===========================================================================
+
+  logic [2:0] rck_toggle;
+  logic [2:0] toggle_core;
+  logic [2:0] toggle_before;
+  logic [2:0] quiet;
+  logic [2:0] monitor_dead;
+  logic [2:0] quiet_twice;
+
+  for (genvar lane = 0; lane < 3; lane++) begin : g_toggle
+    always_ff @(posedge rck[lane] or negedge lane_cal_rst_n[lane]) begin
+      if (!lane_cal_rst_n[lane]) begin
+        rck_toggle[lane] <= 1'b0;
+      end else begin
+        rck_toggle[lane] <= !rck_toggle[lane];
+      end
+    end
+  end
+
+  mctl_sync #(
+    .WIDTH (3)
+  ) u_toggle_sync (
+    .clk   (clk_core),
+    .rst_n (core_rst_n),
+    .d     (rck_toggle),
+    .q     (toggle_core)
+  );
+
+  // A cycle without a change while armed; two in a row declare the lane dead
+  // in the next cycle
+  logic [2:0] still;
+
+  assign still        = {3{armed}} & ~(toggle_core ^ toggle_before);
+  assign monitor_dead = quiet_twice;
+
+  always_ff @(posedge clk_core or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      toggle_before <= '0;
+      quiet         <= '0;
+      quiet_twice   <= '0;
+    end else begin
+      toggle_before <= toggle_core;
+      quiet         <= still;
+      quiet_twice   <= still & quiet;
+    end
+  end
+
+  // ===========================================================================
+  // E0 pop and the occupancy backstop
+  // ===========================================================================
+
+  logic [2:0] holds;
+  logic [2:0] held;
+  logic       stall;
+  logic       stall_q;
+  logic [2:0] empty_q;
+  logic [4:0] stall_count;
+  logic       stall_last;
+  logic       stall_expired;
+  logic [2:0] backstop_dead;
+  logic [2:0] backstop_due;
+  logic [2:0] backstop_dead_q;
+
+  // With all three lanes dead nothing is popped
+  assign holds    = ~beat_empty;
+  assign beat_pop = (&(holds | lane_dead)) && !memory_reset && !(&lane_dead);
+
+  // The count runs two cycles behind the FIFO levels and the pop (E0's
+  // valid), and declares a lane dead one cycle after it runs out, so that
+  // each step of it starts from registers. FIFOs fill only between pops, so
+  // a lane empty at the end of the run was empty all through it while a live
+  // lane held a beat.
+  assign stall         = (|(held & ~lane_dead)) && !beat_popped && !memory_reset;
+  assign stall_expired = stall_q && stall_last;
+  assign backstop_due  = {3{stall_expired}} & empty_q;
+  assign backstop_dead = backstop_dead_q;
+
+  always_ff @(posedge clk_core or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      held            <= '0;
+      stall_q         <= 1'b0;
+      empty_q         <= '0;
+      backstop_dead_q <= '0;
+    end else begin
+      held            <= holds;
+      stall_q         <= stall;
+      empty_q         <= ~held & ~lane_dead;
+      backstop_dead_q <= backstop_due;
+    end
+  end
+
+  // stall_last marks the count's last state, LANE_WAIT - 1 steps, one cycle
+  // ahead
+  always_ff @(posedge clk_core or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      stall_count <= '0;
+      stall_last  <= 1'b0;
+    end else if (stall_q) begin
+      stall_count <= stall_step(stall_count);
+      stall_last  <= (stall_count == stall_state(LANE_WAIT - 2));
+    end else begin
+      stall_count <= '0;
+      stall_last  <= 1'b0;
+    end
+  end
+
+  // ===========================================================================
+  // Flags
+  // ===========================================================================
+
+  logic [2:0] lane_dead_next;
+  logic [2:0] lane_dead_before;
+
+  assign lane_dead_next = lane_dead | monitor_dead | backstop_dead;
+  assign lane_dead_any  = |lane_dead;
+
+  // The event of a flag that sets comes one cycle after the flag
+  assign lane_dead_set = |(lane_dead & ~lane_dead_before);
+
+  always_ff @(posedge clk_core or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      lane_dead        <= '0;
+      lane_dead_before <= '0;
+    end else begin
+      lane_dead        <= lane_dead_next;
+      lane_dead_before <= lane_dead;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/mctl_regs.sv b/rtl/mctl_regs.sv
--- a/rtl/mctl_regs.sv
+++ b/rtl/mctl_regs.sv
@@ -50,6 +50,9 @@
   input  logic [2:0]  lane_edge,
   input  logic [2:0]  lane_fail,
   input  logic [11:0] lane_dev_match,
+  input  logic [2:0]  lane_dead,
+  input  logic        lane_dead_set,
+  output logic        lane_watch_armed,
   input  logic [7:0]  dline_code,
   input  logic        dline_fail,
 
@@ -356,7 +359,13 @@
   assign dline_failed = cal_done && dline_fail;
   assign cal_fail     = cal_done && ((lane_fail != 3'd0) || dline_fail);
 
-  assign irq_set   = irq_events | {1'b0, cal_fail && !cal_fail_seen, 4'd0};
+  // A dead lane sets CAL_FAIL as an event of its own (section 16.6)
+  assign irq_set   = irq_events | {1'b0, (cal_fail && !cal_fail_seen) || lane_dead_set, 4'd0};
+
+  // The lane monitors are armed once calibration is done. INIT_DONE would
+  // arm them too early: only the flush clears it after a core reset, while
+  // the lanes' toggle flops are still held in reset.
+  assign lane_watch_armed = cal_done;
   assign irq_clear = (access_write && selects(REG_IRQ_STATUS, mapped, word) && hold_strobe[0]) ? hold_wdata[5:0] : 6'd0;
 
   // A new event wins over a clear in the same cycle
@@ -384,7 +393,7 @@
       case ({hold_addr[6:2], 2'b00})
         REG_ID[6:0]:            read_value = ID_VALUE;
         REG_CTRL[6:0]:          read_value = ctrl;
-        REG_STATUS[6:0]:        read_value = {25'd0, dline_failed, launch_idle_core, fill_done, cal_fail, cal_done, init_done, sched_ready};
+        REG_STATUS[6:0]:        read_value = {22'd0, lane_dead, dline_failed, launch_idle_core, fill_done, cal_fail, cal_done, init_done, sched_ready};
         REG_TIMING0[6:0]:       read_value = timing0;
         REG_TIMING1[6:0]:       read_value = timing1;
         REG_TIMING2[6:0]:       read_value = timing2;
diff -ruN a/rtl/mctl_rpath.sv b/rtl/mctl_rpath.sv
--- a/rtl/mctl_rpath.sv
+++ b/rtl/mctl_rpath.sv
@@ -30,6 +30,12 @@
   output logic [2:0]                        lane_fail,
   output logic [11:0]                       lane_dev_match,
 
+  // Dead lanes (section 16)
+  input  logic                              lane_watch_armed,
+  output logic [2:0]                        lane_dead,
+  output logic                              lane_dead_any,
+  output logic                              lane_dead_set,
+
   // Read tags
   input  logic                              rtag_valid,
   output logic                              rtag_full,
@@ -61,6 +67,7 @@
   output logic [7:0]                        lres_beat_mask,
   output logic [3:0]                        lres_device,
   output logic [5:0]                        lres_count,
+  output logic                              lres_scrub_valid,
 
   // R register
   input  logic                              r_free,
@@ -115,6 +122,7 @@
       .clk_core        (clk_core),
       .xing_rst_n      (xing_rst_n),
       .beat_pop        (beat_pop),
+      .lane_dead       (lane_dead[lane]),
       .beat_data       (lane_beat_data[lane]),
       .beat_empty      (lane_beat_empty[lane])
     );
@@ -205,12 +213,48 @@
   // ===========================================================================
 
   logic [2:0]  pop_beat;
+  logic        line_stopped;
+  logic        line_stopped_next;
   logic        e0_valid;
   logic [2:0]  e0_beat;
   logic [2:0]  e0_tag;
   logic [95:0] e0_word;
 
-  assign beat_pop      = !(|lane_beat_empty) && !memory_reset;
+  // E0 pops when every live lane holds a beat (section 16.5)
+  // The delayed flag, one copy beside each unit that reads it: the decoder,
+  // the return unit and the line result one cycle after them. A beat popped
+  // after a flag sets reaches E3 four cycles later, when they are all set.
+  logic lane_dead_decoder;
+  logic lane_dead_return;
+  logic lane_dead_line;
+
+  always_ff @(posedge clk_core or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      lane_dead_decoder <= 1'b0;
+      lane_dead_return  <= 1'b0;
+      lane_dead_line    <= 1'b0;
+    end else begin
+      lane_dead_decoder <= lane_dead_any;
+      lane_dead_return  <= lane_dead_any;
+      lane_dead_line    <= lane_dead_return;
+    end
+  end
+
+  mctl_lane_watch u_watch (
+    .clk_core       (clk_core),
+    .core_rst_n     (core_rst_n),
+    .rck            (rck),
+    .lane_cal_rst_n (lane_cal_rst_n),
+    .beat_empty     (lane_beat_empty),
+    .beat_popped    (e0_valid),
+    .memory_reset   (memory_reset),
+    .armed          (lane_watch_armed),
+    .beat_pop       (beat_pop),
+    .lane_dead      (lane_dead),
+    .lane_dead_any  (lane_dead_any),
+    .lane_dead_set  (lane_dead_set)
+  );
+
   assign line_last_pop = beat_pop && (pop_beat == 3'd7);
 
   // Words are qualified by the valid bits, so the data stages load every cycle
@@ -259,6 +303,7 @@
     .clk_core            (clk_core),
     .core_rst_n          (core_rst_n),
     .received            (received_a),
+    .force_de            (lane_dead_decoder),
     .data                (e3_data_a),
     .error_class         (e3_class_a),
     .corrected_count     (e3_count_a),
@@ -269,6 +314,7 @@
     .clk_core            (clk_core),
     .core_rst_n          (core_rst_n),
     .received            (received_b),
+    .force_de            (lane_dead_decoder),
     .data                (e3_data_b),
     .error_class         (e3_class_b),
     .corrected_count     (e3_count_b),
@@ -317,7 +363,9 @@
       e3_valid  <= e2_valid && !memory_reset;
       e3_beat   <= e2_beat;
       e3_kind   <= tag_kind[e2_tag];
-      e3_retry  <= tag_retry[e2_tag];
+      // A LOST beat counts as a retry beat, unless a DE of the first read
+      // has stopped the line, which the retry then answers (section 16.5)
+      e3_retry  <= tag_retry[e2_tag] || (lane_dead_return && !line_stopped_next);
       e3_rbline <= tag_bufline[e2_tag];
       if (e2_valid && (e2_beat == 3'd0)) begin
         line_stop_beat <= slot_ready_count;
@@ -369,6 +417,9 @@
     .beat_de          (e3_de),
     .beat_after_stop  ({1'b0, e3_beat} >= line_stop_beat),
     .beat_data        (e3_data),
+    .bypass_cut       (lane_dead_return),
+    .line_stopped     (line_stopped),
+    .line_stopped_next (line_stopped_next),
     .memory_reset     (memory_reset),
     .count_read_slot  (tag_bufline[e2_tag]),
     .count_read_value (slot_ready_count),
@@ -491,13 +542,20 @@
       lres_entry  <= tag_entry[head_tag];
       lres_kind   <= head_kind;
       lres_region <= tag_region[head_tag];
-      case (head_kind)
-        TAG_RMW:   lres_source <= SOURCE_RMW;
-        TAG_SCRUB: lres_source <= SOURCE_SCRUB;
-        default:   lres_source <= head_retry ? SOURCE_RETRY : SOURCE_READ;
-      endcase
-      lres_class     <= line_class_now;
-      lres_log_class <= ((line_class_now == CLASS_DE) && (head_retry || (head_kind != TAG_AXI)))
+      if (lane_dead_line) begin
+        lres_source <= SOURCE_READ;
+      end else begin
+        case (head_kind)
+          TAG_RMW:   lres_source <= SOURCE_RMW;
+          TAG_SCRUB: lres_source <= SOURCE_SCRUB;
+          default:   lres_source <= head_retry ? SOURCE_RETRY : SOURCE_READ;
+        endcase
+      end
+      // A LOST AXI read is done with no retry unless a DE of its own had
+      // already stopped it; the scrubber sees a LOST line as a first read's DE
+      lres_class     <= (lane_dead_line && (head_kind == TAG_AXI) && !line_stopped) ? CLASS_NONE : line_class_now;
+      lres_log_class <= lane_dead_line ? CLASS_DE
+                      : ((line_class_now == CLASS_DE) && (head_retry || (head_kind != TAG_AXI)))
                       ? CLASS_UE : line_class_now;
       lres_beat_mask <= line_mask_now;
       lres_device    <= lowest_device;
@@ -506,6 +564,26 @@
   end
 
   // ---------------------------------------------------------------------------
+  // LOST lines at the scrubber
+  // ---------------------------------------------------------------------------
+
+  // Only the first LOST line after a core reset reaches the bookkeeping
+  logic lres_lost;
+  logic lost_logged;
+
+  always_ff @(posedge clk_core or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      lres_lost   <= 1'b0;
+      lost_logged <= 1'b0;
+    end else begin
+      lres_lost   <= lane_dead_line;
+      lost_logged <= lost_logged || (lres_valid && lres_lost);
+    end
+  end
+
+  assign lres_scrub_valid = lres_valid && !(lres_lost && lost_logged);
+
+  // ---------------------------------------------------------------------------
   // Checks
   // ---------------------------------------------------------------------------
 
diff -ruN a/rtl/mctl_rpath_lane.sv b/rtl/mctl_rpath_lane.sv
--- a/rtl/mctl_rpath_lane.sv
+++ b/rtl/mctl_rpath_lane.sv
@@ -27,6 +27,7 @@
   input  logic        clk_core,
   input  logic        xing_rst_n,
   input  logic        beat_pop,
+  input  logic        lane_dead,
   output logic [31:0] beat_data,
   output logic        beat_empty
 );
@@ -187,9 +188,13 @@
   // Capture FIFO
   // ---------------------------------------------------------------------------
 
+  // E0 pops only when every live lane holds a beat, so release 2.0's layout
+  // carries no read guard here. A dead lane's FIFO is popped with the live
+  // lanes and runs past its writes until the next flush (release 2.1).
   mctl_async_fifo #(
     .WIDTH      (32),
-    .DEPTH_LOG2 (3)
+    .DEPTH_LOG2 (3),
+    .READ_GUARD (1'b0)
   ) u_capture_fifo (
     .clock_gate_test (clock_gate_test),
     .wr_clk          (rck),
@@ -333,13 +338,15 @@
   // Checks
   // ---------------------------------------------------------------------------
 
-  assert property (@(posedge rck) (beat_push && fifo_full) !== 1'b1)
+  // A dead lane whose rck comes back has missed tokens, so its windows and
+  // its FIFO, which E0 ignores, are left out
+  assert property (@(posedge rck) (beat_push && fifo_full && !lane_dead) !== 1'b1)
     else $error("capture FIFO overflow on lane %0d", LANE);
 
   // Tokens of the phase measurement open windows that nothing reads, and a
   // token on an rck edge may be seen a cycle early, so they are left out.
   assert property (@(posedge rck)
-    (window_open && window_count > 4'd1 && (lane_calibrated || (cal_mode && !cal_measure))) !== 1'b1)
+    (window_open && window_count > 4'd1 && !lane_dead && (lane_calibrated || (cal_mode && !cal_measure))) !== 1'b1)
     else $error("read window of lane %0d restarted before its eighth beat", LANE);
 
   assert property (@(posedge rck) (cal_measure && measure_previous && !$stable(lane_select)) !== 1'b1)
diff -ruN a/rtl/mctl_rpath_return.sv b/rtl/mctl_rpath_return.sv
--- a/rtl/mctl_rpath_return.sv
+++ b/rtl/mctl_rpath_return.sv
@@ -26,6 +26,9 @@
   input  logic                 beat_de,
   input  logic                 beat_after_stop,
   input  logic [63:0]          beat_data,
+  input  logic                 bypass_cut,
+  output logic                 line_stopped,
+  output logic                 line_stopped_next,
 
   // Memory reset: every slot held now is answered with SLVERR
   input  logic                 memory_reset,
@@ -126,7 +129,6 @@
 
   // A first read stops at its first DE beat and its later beats are dropped.
   // A retry writes only the beats from the stop on, so no beat leaves twice.
-  logic line_stopped;
   logic line_bypass;
   logic beat_write;
   logic beat_is_head;
@@ -154,26 +156,40 @@
 
   assign buffer_write = beat_write && !bypass_load;
 
-  always_ff @(posedge clk_core or negedge core_rst_n) begin
-    if (!core_rst_n) begin
-      line_stopped <= 1'b0;
-      line_bypass  <= 1'b0;
-    end else if (memory_reset) begin
-      line_stopped <= 1'b0;
-      line_bypass  <= 1'b0;
+  logic line_bypass_next;
+
+  always_comb begin
+    line_stopped_next = line_stopped;
+    line_bypass_next  = line_bypass;
+    if (memory_reset) begin
+      line_stopped_next = 1'b0;
+      line_bypass_next  = 1'b0;
     end else if (beat_valid) begin
       if (beat_index == 3'd7) begin
-        line_stopped <= 1'b0;
-        line_bypass  <= 1'b0;
+        line_stopped_next = 1'b0;
+        line_bypass_next  = 1'b0;
       end else begin
         if (!beat_retry && beat_de) begin
-          line_stopped <= 1'b1;
+          line_stopped_next = 1'b1;
         end
-        line_bypass <= bypass_load;
+        line_bypass_next = bypass_load;
       end
     end
   end
 
+  // A LOST beat is never bypassed: a line leaves the bypass at the edge at
+  // which a flag is seen, which is the edge at which its next beat enters E3
+  // as a LOST one (specification section 16.5)
+  always_ff @(posedge clk_core or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      line_stopped <= 1'b0;
+      line_bypass  <= 1'b0;
+    end else begin
+      line_stopped <= line_stopped_next;
+      line_bypass  <= line_bypass_next && !bypass_cut;
+    end
+  end
+
   // ===========================================================================
   // Slot state update
   // ===========================================================================
diff -ruN a/rtl/mctl_rs_codeword.sv b/rtl/mctl_rs_codeword.sv
--- a/rtl/mctl_rs_codeword.sv
+++ b/rtl/mctl_rs_codeword.sv
@@ -8,6 +8,7 @@
 
   input  logic [47:0] received,
 
+  input  logic        force_de,
   output logic [31:0] data,
   output logic [1:0]  error_class,
   output logic [1:0]  corrected_count,
@@ -236,7 +237,8 @@
       corrected_positions <= '0;
     end else begin
       data                <= data_next;
-      error_class         <= class_next;
+      // A beat that enters E3 with a lane dead is LOST (section 16.5)
+      error_class         <= force_de ? CLASS_DE : class_next;
       corrected_count     <= count_next;
       corrected_positions <= positions_next;
     end
diff -ruN a/rtl/mctl_scrub.sv b/rtl/mctl_scrub.sv
--- a/rtl/mctl_scrub.sv
+++ b/rtl/mctl_scrub.sv
@@ -23,6 +23,7 @@
   output logic               scrub_req_patrol,
   input  logic [ENTRY_W:0]   queue_count,
   input  logic               refresh_tick,
+  input  logic               lane_dead_any,
 
   // Line results
   input  logic               lres_valid,
@@ -715,6 +716,7 @@
     .cfg_scrub        (cfg_scrub),
     .sched_ready      (sched_ready),
     .refresh_tick     (refresh_tick),
+    .lane_dead_any    (lane_dead_any),
     .queue_count      (queue_count),
     .scrub_req_valid  (scrub_req_valid),
     .scrub_req_ready  (scrub_req_ready),
diff -ruN a/rtl/mctl_scrub_walk.sv b/rtl/mctl_scrub_walk.sv
--- a/rtl/mctl_scrub_walk.sv
+++ b/rtl/mctl_scrub_walk.sv
@@ -19,6 +19,7 @@
 
   // Scheduler
   input  logic               refresh_tick,
+  input  logic               lane_dead_any,
   input  logic [ENTRY_W:0]   queue_count,
   output logic               scrub_req_valid,
   input  logic               scrub_req_ready,
@@ -296,6 +297,17 @@
   assign patrol_want = start && sched_ready && cfg_patrol && patrol_due && patrol_checked;
   assign hot_want    = start && sched_ready && cfg_hotspot && hot_checked && hot_budget_left && hot_gate;
 
+  // The flag, one cycle late, beside the request register
+  logic lane_dead_seen;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lane_dead_seen <= 1'b0;
+    end else begin
+      lane_dead_seen <= lane_dead_any;
+    end
+  end
+
   // Rebuilt every cycle, so a due patrol line replaces a waiting hotspot line
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -304,7 +316,8 @@
     end else if (req_taken) begin
       scrub_req_valid <= 1'b0;
     end else begin
-      scrub_req_valid  <= patrol_want || hot_want;
+      // No visit is offered while a lane is dead (section 16.5)
+      scrub_req_valid  <= (patrol_want || hot_want) && !lane_dead_seen;
       scrub_req_patrol <= patrol_want;
     end
   end
