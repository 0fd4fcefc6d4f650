--- a/rtl/ejs_core.sv
+++ b/rtl/ejs_core.sv
@@ -107,6 +107,8 @@
   logic [7:0]  win_valve;
   logic [10:0] win_start;
   logic [10:0] win_end;
+  logic [2:0]  win_lead;
+  logic [2:0]  win_lag;
   logic        win_last;
   logic [15:0] win_issue_time;
   logic        win_stale;
@@ -132,6 +134,8 @@
   logic [3:0]  aspect_max;
   logic [1:0]  share_class;
   logic [7:0]  share_min;
+  logic [2:0]  valve_lead;
+  logic [2:0]  valve_lag;
   logic        valve_enable;
 
   // Events and figures
@@ -326,6 +330,8 @@
     .close_stale(close_stale),
     .line_tick(line_tick),
     .eject_delay(eject_delay),
+    .valve_lead(valve_lead),
+    .valve_lag(valve_lag),
     .area_min(area_min),
     .area_max(area_max),
     .aspect_max(aspect_max),
@@ -336,6 +342,8 @@
     .win_valve(win_valve),
     .win_start(win_start),
     .win_end(win_end),
+    .win_lead(win_lead),
+    .win_lag(win_lag),
     .win_last(win_last),
     .win_issue_time(win_issue_time),
     .win_stale(win_stale),
@@ -358,6 +366,8 @@
     .win_valve(win_valve),
     .win_start(win_start),
     .win_end(win_end),
+    .win_lead(win_lead),
+    .win_lag(win_lag),
     .win_last(win_last),
     .win_issue_time(win_issue_time),
     .win_stale(win_stale),
@@ -434,6 +444,8 @@
     .aspect_max(aspect_max),
     .share_class(share_class),
     .share_min(share_min),
+    .valve_lead(valve_lead),
+    .valve_lag(valve_lag),
     .valve_enable(valve_enable),
     .pix_reset_bit(pix_reset_bit),
     .pipe_reset_bit(pipe_reset_bit),
--- a/rtl/ejs_pkg.sv
+++ b/rtl/ejs_pkg.sv
@@ -47,6 +47,7 @@
   localparam logic [7:0] ADDR_AREA_MAX = 8'h06;
   localparam logic [7:0] ADDR_ASPECT_MAX = 8'h07;
   localparam logic [7:0] ADDR_SHARE = 8'h08;
+  localparam logic [7:0] ADDR_VALVE_TIMING = 8'h0A;
   localparam logic [7:0] ADDR_LINE_COUNT = 8'h10;
   localparam logic [7:0] ADDR_OBJECTS_CLOSED = 8'h11;
   localparam logic [7:0] ADDR_OBJECTS_EJECTED = 8'h12;
--- a/rtl/obj_decide.sv
+++ b/rtl/obj_decide.sv
@@ -17,6 +17,8 @@
   input  logic                        close_stale,
   input  logic                        line_tick,
   input  logic [10:0]                 eject_delay,
+  input  logic [2:0]                  valve_lead,
+  input  logic [2:0]                  valve_lag,
   input  logic [15:0]                 area_min,
   input  logic [15:0]                 area_max,
   input  logic [3:0]                  aspect_max,
@@ -27,6 +29,8 @@
   output logic [7:0]                  win_valve,
   output logic [10:0]                 win_start,
   output logic [10:0]                 win_end,
+  output logic [2:0]                  win_lead,
+  output logic [2:0]                  win_lag,
   output logic                        win_last,
   output logic [15:0]                 win_issue_time,
   output logic                        win_stale,
@@ -94,6 +98,8 @@
   logic [4:0]                    held_windows;
   logic [SLOT_BITS-1:0]          held_first_slot;
   logic [10:0]                   held_base;
+  logic [2:0]                    held_lead;
+  logic [2:0]                    held_lag;
   logic [7:0]                    held_y_first8;
   logic [16*OUTLINE_COLUMNS-1:0] held_outline;
   logic [15:0]                   held_issue;
@@ -130,6 +136,8 @@
       held_windows <= 5'd0;
       held_first_slot <= '0;
       held_base <= 11'd0;
+      held_lead <= 3'd0;
+      held_lag <= 3'd0;
       held_y_first8 <= 8'd0;
       held_outline <= '0;
       held_issue <= 16'd0;
@@ -147,6 +155,8 @@
       held_windows <= 5'(last_valve - first_valve) + 5'd1;
       held_first_slot <= SLOT_BITS'(first_valve % 8'(COLUMNS));
       held_base <= close_y_last + eject_delay - {3'd0, height_less_one};
+      held_lead <= valve_lead;
+      held_lag <= valve_lag;
       held_y_first8 <= y_first8;
       held_outline <= close_outline;
       held_issue <= close_issue_time;
@@ -190,6 +200,8 @@
   logic                          generating;
   logic [16*OUTLINE_COLUMNS-1:0] generator_outline;
   logic [10:0]                   generator_base;
+  logic [2:0]                    generator_lead;
+  logic [2:0]                    generator_lag;
   logic [7:0]                    generator_y_first8;
   logic [15:0]                   generator_issue;
   logic [7:0]                    generator_valve;
@@ -265,6 +277,8 @@
     if (!rst_n) begin
       generator_outline <= '0;
       generator_base <= 11'd0;
+      generator_lead <= 3'd0;
+      generator_lag <= 3'd0;
       generator_y_first8 <= 8'd0;
       generator_issue <= 16'd0;
       generator_last_valve <= 8'd0;
@@ -272,6 +286,8 @@
     end else begin
       generator_outline <= held_outline;
       generator_base <= held_base;
+      generator_lead <= held_lead;
+      generator_lag <= held_lag;
       generator_y_first8 <= held_y_first8;
       generator_issue <= held_issue;
       generator_last_valve <= held_last_valve;
@@ -335,6 +351,8 @@
       win_valve <= 8'd0;
       win_start <= 11'd0;
       win_end <= 11'd0;
+      win_lead <= 3'd0;
+      win_lag <= 3'd0;
       win_last <= 1'b0;
       win_issue_time <= 16'd0;
       win_stale <= 1'b0;
@@ -342,6 +360,8 @@
       win_valve <= generator_valve;
       win_start <= next_start;
       win_end <= next_end;
+      win_lead <= generator_lead;
+      win_lag <= generator_lag;
       win_last <= next_final;
       win_issue_time <= generator_issue;
       win_stale <= generator_stale;
@@ -349,6 +369,8 @@
       win_valve <= held_first_valve;
       win_start <= first_start;
       win_end <= first_end;
+      win_lead <= held_lead;
+      win_lag <= held_lag;
       win_last <= single;
       win_issue_time <= held_issue;
       win_stale <= held_stale;
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -15,6 +15,8 @@
   output logic [3:0]  aspect_max,
   output logic [1:0]  share_class,
   output logic [7:0]  share_min,
+  output logic [2:0]  valve_lead,
+  output logic [2:0]  valve_lag,
   output logic        valve_enable,
   output logic        pix_reset_bit,
   output logic        pipe_reset_bit,
@@ -96,6 +98,8 @@
       valve_enable <= CONTROL_RESET[2];
       fault_mask <= FAULT_MASK_RESET;
       aspect_max <= 4'd0;
+      valve_lead <= 3'd0;
+      valve_lag <= 3'd0;
     end else if (write_access) begin
       case (reg_addr)
         ADDR_CONTROL: begin
@@ -109,6 +113,10 @@
         ADDR_ASPECT_MAX: begin
           aspect_max <= reg_wdata[3:0];
         end
+        ADDR_VALVE_TIMING: begin
+          valve_lead <= reg_wdata[2:0];
+          valve_lag <= reg_wdata[10:8];
+        end
         default: begin
         end
       endcase
@@ -450,6 +458,7 @@
       ADDR_AREA_MAX: reg_rdata = {16'd0, area_max};
       ADDR_ASPECT_MAX: reg_rdata = {28'd0, aspect_max};
       ADDR_SHARE: reg_rdata = {16'd0, share_min, 6'd0, share_class};
+      ADDR_VALVE_TIMING: reg_rdata = {21'd0, valve_lag, 5'd0, valve_lead};
       ADDR_LINE_COUNT: reg_rdata = {21'd0, line_now};
       ADDR_OBJECTS_CLOSED: reg_rdata = {16'd0, objects_closed};
       ADDR_OBJECTS_EJECTED: reg_rdata = {16'd0, objects_ejected};
--- a/rtl/win_queue.sv
+++ b/rtl/win_queue.sv
@@ -9,6 +9,8 @@
   input  logic [7:0]  win_valve,
   input  logic [10:0] win_start,
   input  logic [10:0] win_end,
+  input  logic [2:0]  win_lead,
+  input  logic [2:0]  win_lag,
   input  logic        win_last,
   input  logic [15:0] win_issue_time,
   input  logic        win_stale,
@@ -155,6 +157,7 @@
   logic        w_write;
   logic        s_late, c_late, k_late, w_late;
   logic        s_forward, s_take_result;
+  logic        r_widened, s_widened, c_widened;
 
   // Write-back register and its valve
   logic                 wb_valid;
@@ -220,6 +223,15 @@
     .rdata(ram_rdata[191:128])
   );
 
+  // Widen the window by its lead and lag
+  logic [10:0] widened_start;
+  logic [10:0] widened_end;
+  logic        widened;
+
+  assign widened_start = win_start - {8'd0, win_lead};
+  assign widened_end = win_end + {8'd0, win_lag};
+  assign widened = (win_lead != 3'd0) | (win_lag != 3'd0);
+
   // Stage R: RAM output register, capture the op
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -228,6 +240,7 @@
       r_valve <= 8'd0;
       r_start <= 11'd0;
       r_end <= 11'd0;
+      r_widened <= 1'b0;
       r_last <= 1'b0;
       r_issue <= 16'd0;
       r_scan_last <= 1'b0;
@@ -238,8 +251,9 @@
       r_valid <= take_insert | take_scan;
       r_insert <= take_insert;
       r_valve <= port_address;
-      r_start <= win_start;
-      r_end <= win_end;
+      r_start <= widened_start;
+      r_end <= widened_end;
+      r_widened <= widened;
       r_last <= win_last;
       r_issue <= win_issue_time;
       r_scan_last <= take_scan & (scan_next == 8'd255);
@@ -286,6 +300,7 @@
       s_valve <= 8'd0;
       s_start <= 11'd0;
       s_end <= 11'd0;
+      s_widened <= 1'b0;
       s_last <= 1'b0;
       s_issue <= 16'd0;
       s_scan_last <= 1'b0;
@@ -304,6 +319,7 @@
       s_valve <= r_valve;
       s_start <= r_start;
       s_end <= r_end;
+      s_widened <= r_widened;
       s_last <= r_last;
       s_issue <= r_issue;
       s_scan_last <= r_scan_last;
@@ -329,6 +345,7 @@
   logic signed [12:0]   c_bound_start_lo;
   logic signed [12:0]   c_bound_end_lo;
   logic signed [12:0]   c_bound_end_hi;
+  logic signed [12:0]   c_bound_past;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -338,6 +355,7 @@
       c_valve <= 8'd0;
       c_start <= 11'd0;
       c_end <= 11'd0;
+      c_widened <= 1'b0;
       c_last <= 1'b0;
       c_issue <= 16'd0;
       c_scan_last <= 1'b0;
@@ -348,6 +366,7 @@
       c_bound_start_lo <= 13'sd0;
       c_bound_end_lo <= 13'sd0;
       c_bound_end_hi <= 13'sd0;
+      c_bound_past <= 13'sd0;
     end else begin
       if (s_take_result) begin
         c_word <= k_result;
@@ -361,6 +380,7 @@
       c_valve <= s_valve;
       c_start <= s_start;
       c_end <= s_end;
+      c_widened <= s_widened;
       c_last <= s_last;
       c_issue <= s_issue;
       c_scan_last <= s_scan_last;
@@ -371,6 +391,7 @@
       c_bound_start_lo <= rel_bound(s_line, s_offset_start_lo);
       c_bound_end_lo <= rel_bound(s_line, s_offset_end_lo);
       c_bound_end_hi <= rel_bound(s_line, s_offset_end_hi);
+      c_bound_past <= rel_bound(s_line, -13'sd1);
     end
   end
 
@@ -380,6 +401,7 @@
   logic [SLOTS-1:0]     earlier;
   logic [SLOTS-1:0]     extends_start;
   logic [SLOTS-1:0]     extends_end;
+  logic [SLOTS-1:0]     start_past;
   logic [10:0]          merged_start;
   logic [10:0]          merged_end;
 
@@ -406,6 +428,7 @@
       earlier[i] = slot_valid[i] & end_le_lo;
       extends_start[i] = overlap[i] & start_le_lo;
       extends_end[i] = overlap[i] & ~end_le_hi;
+      start_past[i] = rel_at_most(slot_start, start_above, c_bound_past);
     end
   end
 
@@ -423,6 +446,19 @@
     merged_end = (|extends_end) ? end_pick : c_end;
   end
 
+  // Clamp a widened merged start that lies before the line to the line
+  // Windows merged through their lag can outgrow the signed line comparison, and the lines before
+  // this one are scanned already. An insert with lead and lag 0 keeps its start, as in release 1.4.
+  logic [10:0] c_line;
+  logic        new_start_past;
+  logic        merged_past;
+  logic [10:0] put_start;
+
+  assign c_line = c_wrap_line ^ 11'h400;
+  assign new_start_past = rel_at_most(c_start, c_start >= c_wrap_line, c_bound_past);
+  assign merged_past = (|extends_start) ? (|(extends_start & start_past)) : new_start_past;
+  assign put_start = (c_widened & merged_past) ? c_line : merged_start;
+
   // Classify the op
   logic       c_head_pop;
   logic       c_full;
@@ -482,7 +518,7 @@
       k_merge <= c_insert & ~c_late;
       k_pop <= ~c_insert & c_head_pop;
       k_put <= c_put;
-      k_window <= {merged_start, merged_end};
+      k_window <= {put_start, merged_end};
       k_on <= ~c_insert & overlap[0];
       k_dropped <= c_insert & ~c_late & c_full;
       k_write <= c_write;
