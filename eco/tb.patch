--- a/tests/units/README.rst
+++ b/tests/units/README.rst
@@ -7,7 +7,8 @@
     sh tests/units/run.sh WORK_DIR
 
 The script builds each bench with Verilator into ``WORK_DIR`` and prints one
-result line per bench. A bench that fails prints the tail of its log, and the
+result line per bench. A bench name after ``WORK_DIR``, such as ``ring_if``,
+runs that bench alone. A bench that fails prints the tail of its log, and the
 script then exits with 1.
 
 Labeler bench
--- a/tests/units/close_chain_tb.sv
+++ b/tests/units/close_chain_tb.sv
@@ -24,6 +24,8 @@
   logic [7:0]            win_valve;
   logic [10:0]           win_start;
   logic [10:0]           win_end;
+  logic [2:0]            win_lead;
+  logic [2:0]            win_lag;
   logic                  win_last;
   logic [15:0]           win_issue_time;
   logic                  decide_idle_part;
@@ -50,14 +52,16 @@
 
   obj_decide u_obj_decide (
     .clk, .rst_n, .test_enable(1'b0), .close_valid, .close_ready, .close_stats, .close_outline, .close_y_last, .close_reserved,
-    .close_issue_time, .close_no_window(1'b0), .line_tick, .eject_delay(11'd300), .area_min(16'd1), .area_max(16'hFFFF),
+    .close_issue_time, .close_no_window(1'b0), .line_tick, .eject_delay(11'd300), .valve_lead(3'd0), .valve_lag(3'd0),
+    .area_min(16'd1), .area_max(16'hFFFF),
     .aspect_max(4'd0), .share_class(2'd0), .share_min(8'd0), .win_valid, .win_ready, .win_valve, .win_start,
-    .win_end, .win_last, .win_issue_time, .decide_idle_part, .ev_object_closed, .ev_object_ejected, .ev_oversize,
+    .win_end, .win_lead, .win_lag, .win_last, .win_issue_time, .decide_idle_part, .ev_object_closed, .ev_object_ejected, .ev_oversize,
     .ev_window_dropped(ev_decide_dropped), .windows_dropped_add
   );
 
   win_queue u_win_queue (
-    .clk, .rst_n, .test_enable(1'b0), .win_valid, .win_ready, .win_valve, .win_start, .win_end, .win_last, .win_issue_time,
+    .clk, .rst_n, .test_enable(1'b0), .win_valid, .win_ready, .win_valve, .win_start, .win_end, .win_lead, .win_lag,
+    .win_last, .win_issue_time,
     .line_now, .cycle_now, .scan_start, .scan_valid, .scan_valve, .scan_on, .scan_done, .queue_ready,
     .insert_idle, .ev_window_written, .ev_late_window, .ev_window_dropped(ev_queue_dropped), .perf_rmw_valid,
     .perf_rmw_cycles, .perf_close_valid, .perf_close_cycles
--- a/tests/units/obj_decide_tb.sv
+++ b/tests/units/obj_decide_tb.sv
@@ -18,6 +18,8 @@
   logic                    close_no_window = 1'b0;
   logic                    line_tick = 1'b0;
   logic [10:0]             eject_delay = 11'd300;
+  logic [2:0]              valve_lead = 3'd0;
+  logic [2:0]              valve_lag = 3'd0;
   logic [15:0]             area_min = 16'd1;
   logic [15:0]             area_max = 16'hFFFF;
   logic [3:0]              aspect_max = 4'd0;
@@ -28,6 +30,8 @@
   logic [7:0]              win_valve;
   logic [10:0]             win_start;
   logic [10:0]             win_end;
+  logic [2:0]              win_lead;
+  logic [2:0]              win_lag;
   logic                    win_last;
   logic [15:0]             win_issue_time;
   logic                    decide_idle_part;
--- a/tests/units/ring_if_tb.sv
+++ b/tests/units/ring_if_tb.sv
@@ -24,6 +24,8 @@
   logic [3:0]  aspect_max;
   logic [1:0]  share_class;
   logic [7:0]  share_min;
+  logic [2:0]  valve_lead;
+  logic [2:0]  valve_lag;
   logic        valve_enable;
   logic        pix_reset_bit;
   logic        pipe_reset_bit;
--- a/tests/units/run.sh
+++ b/tests/units/run.sh
@@ -1,10 +1,11 @@
 #!/bin/sh
 # Unit testbenches
-# usage: tests/units/run.sh [WORK_DIR]
+# usage: tests/units/run.sh [WORK_DIR [BENCH]]
 set -eu
 
 root=$(cd "$(dirname "$0")/../.." && pwd)
 work=${1:-$(mktemp -d)}
+only=${2:-}
 mkdir -p "$work"
 rtl=$root/rtl
 cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
@@ -14,6 +15,11 @@
 run_bench() {
     name=$1
     shift
+
+    # Skip every bench but the one named
+    if [ -n "$only" ] && [ "$only" != "$name" ]; then
+        return
+    fi
     echo "units: $name: building"
     if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
         --top-module "${name}_tb" -Mdir "$work/$name" -o sim "$@" \
--- a/tests/units/win_queue_tb.sv
+++ b/tests/units/win_queue_tb.sv
@@ -11,6 +11,8 @@
   logic [7:0]  win_valve = '0;
   logic [10:0] win_start = '0;
   logic [10:0] win_end = '0;
+  logic [2:0]  win_lead = '0;
+  logic [2:0]  win_lag = '0;
   logic        win_last = 1'b0;
   logic [15:0] win_issue_time = '0;
   logic [10:0] line_now = '0;
