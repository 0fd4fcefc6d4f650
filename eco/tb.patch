--- a/tb/apurimac_tb.sv
+++ b/tb/apurimac_tb.sv
@@ -521,6 +521,8 @@
   localparam int ACTION_REGISTER = 1;
   localparam int ACTION_PIPE_RESET = 2;
   localparam int ACTION_PIPE_RELEASE = 3;
+  localparam int ACTION_PIX_RESET = 4;
+  localparam int ACTION_PIX_RELEASE = 5;
   int write_action = ACTION_NONE;
   bit [7:0] write_address;
   bit [31:0] write_data;
@@ -532,6 +534,10 @@
       lines_to_model = 0;
     end
     if (write_action == ACTION_PIPE_RELEASE) lines_to_model = 1;
+
+    // Keep from the model the lines that a pixel reset between lines drops
+    if (write_action == ACTION_PIX_RESET) lines_to_model = 0;
+    if (write_action == ACTION_PIX_RELEASE) lines_to_model = 1;
     write_action = ACTION_NONE;
   endfunction
 
@@ -790,6 +796,8 @@
     rst_n = 1;
   endtask
 
+  bit [31:0] valve_timing;
+
   task automatic power_up();
     rst_n = 0;
     ring_rst_n = 0;
@@ -807,6 +815,12 @@
     #(430.0 * core_period_ns);
     engine_on = 1;
     @(tick_event);
+
+    // Set VALVE_TIMING first when the run names a value, to run the existing cases widened
+    if ($value$plusargs("valve_timing=%h", valve_timing)) begin
+      progress($sformatf("VALVE_TIMING 0x%03h", valve_timing));
+      reg_write(REG_VALVE_TIMING, valve_timing);
+    end
   endtask
 
   // Every close of a line is issued and queued within its line period, since beats start 250 ns after the strobe.
@@ -3701,6 +3715,423 @@
     check_status("collide");
   endtask
 
+  // Valve lead and lag (release 1.5)
+
+  // Judge one valve's frames by line index, on in each span of a first and a last line and off elsewhere
+  function automatic void expect_valve(int valve, int from, int to, int spans[$], string what);
+    int lines = 0;
+    int wrong = 0;
+    for (int t = 1; t <= tick_id; t++) begin
+      int index;
+      bit on;
+      if (!tick_sequence.exists(t) || tick_sequence[t] < from || tick_sequence[t] > to) continue;
+      index = tick_sequence[t];
+      lines++;
+      if (!frame_seen.exists(t)) begin
+        fail($sformatf("%s: no valve frame for line %0d", what, tick_line[t]));
+        continue;
+      end
+      on = 0;
+      for (int s = 0; s + 1 < spans.size(); s += 2) if (index >= spans[s] && index <= spans[s + 1]) on = 1;
+      checks++;
+      if (frame_bits[t][valve] != on) begin
+        if (wrong < 4) fail($sformatf("%s: valve %0d in the frame of line %0d: expected %0d, seen %0d", what, valve, tick_line[t], on, frame_bits[t][valve]));
+        wrong++;
+      end
+    end
+    checks++;
+    if (lines != to - from + 1) fail($sformatf("%s: %0d line strobes for lines %0d to %0d", what, lines, from, to));
+    progress($sformatf("%s: valve %0d judged on %0d lines, %0d wrong", what, valve, lines, wrong));
+  endfunction
+
+  // Leave the span list empty for a valve that stays off
+  int never[$];
+
+  // Wait until the frame of a line, by index, has been judged
+  task automatic wait_line(int index);
+    while (model.line_index < index + 2) @(tick_event);
+  endtask
+
+  // Send a closing speck at pixel x and give its line index once its close is decided
+  task automatic speck_line(int x, output int index);
+    int closes_before = model.closes.size();
+    closing_speck(x);
+    queue_blank(1);
+    while (model.closes.size() == closes_before) #100.0;
+    index = model.closes[closes_before].y_first;
+  endtask
+
+  // Read a counter
+  task automatic read_counter(int counter, output bit [31:0] value);
+    reg_read(REG_COUNTER_BASE + counter, value);
+  endtask
+
+  // Test the lead and lag, the late test, the merge through the lag and the wrap
+  task automatic test_valve_timing();
+    int values[5];
+    int lines[5];
+    int base;
+    bit [31:0] written;
+    bit [31:0] late;
+    bit [31:0] dropped;
+    bit [31:0] value;
+    power_up();
+    reg_expect(REG_VALVE_TIMING, 0, "VALVE_TIMING after rst_n");
+
+    // Send one speck per value, each under its own valve
+    progress("lead and lag at 0, 1 and 7 with EJECT_DELAY 16");
+    write_between_lines(REG_EJECT_DELAY, 16);
+    values = '{32'h000, 32'h101, 32'h707, 32'h007, 32'h700};
+    read_counter(CNT_WINDOWS_WRITTEN, written);
+    read_counter(CNT_LATE_WINDOWS, late);
+    foreach (values[i]) begin
+      write_between_lines(REG_VALVE_TIMING, values[i]);
+      speck_line(8 * (20 + 10 * i) + 1, lines[i]);
+    end
+    wait_line(lines[4] + 28);
+    expect_valve(20, lines[0] + 5, lines[0] + 28, '{lines[0] + 16, lines[0] + 16}, "VALVE_TIMING 0x000");
+    expect_valve(30, lines[1] + 5, lines[1] + 28, '{lines[1] + 15, lines[1] + 17}, "VALVE_TIMING 0x101");
+    expect_valve(40, lines[2] + 5, lines[2] + 28, '{lines[2] + 9, lines[2] + 23}, "VALVE_TIMING 0x707");
+    expect_valve(50, lines[3] + 5, lines[3] + 28, '{lines[3] + 9, lines[3] + 16}, "VALVE_TIMING 0x007");
+    expect_valve(60, lines[4] + 5, lines[4] + 28, '{lines[4] + 16, lines[4] + 23}, "VALVE_TIMING 0x700");
+    read_counter(CNT_WINDOWS_WRITTEN, value);
+    expect_equal("WINDOWS_WRITTEN by the five specks", value - written, 5);
+    read_counter(CNT_LATE_WINDOWS, value);
+    expect_equal("LATE_WINDOWS by the five specks", value - late, 0);
+    reg_write(REG_VALVE_TIMING, 32'hFFFF_FFFF);
+    reg_expect(REG_VALVE_TIMING, 32'h0000_0707, "VALVE_TIMING after a write of all ones");
+
+    // Drop EJECT_DELAY to 0, so that a speck's window on line y ends on y and is inserted on y + 1
+    progress("windows widened past the late test with EJECT_DELAY 0");
+    write_between_lines(REG_EJECT_DELAY, 0);
+    values = '{32'h000, 32'h100, 32'h200, 32'h700, 32'h007};
+    foreach (values[i]) begin
+      bit is_late = (values[i] == 32'h000 || values[i] == 32'h007);
+      clear_status();
+      write_between_lines(REG_VALVE_TIMING, values[i]);
+      read_counter(CNT_WINDOWS_WRITTEN, written);
+      read_counter(CNT_LATE_WINDOWS, late);
+      speck_line(8 * (70 + 10 * i) + 1, lines[i]);
+      @(tick_event);
+      read_counter(CNT_WINDOWS_WRITTEN, value);
+      expect_equal($sformatf("WINDOWS_WRITTEN by the speck at VALVE_TIMING 0x%03h", values[i]), value - written, !is_late);
+      read_counter(CNT_LATE_WINDOWS, value);
+      expect_equal($sformatf("LATE_WINDOWS by the speck at VALVE_TIMING 0x%03h", values[i]), value - late, is_late);
+      reg_read(REG_STATUS, value);
+      expect_equal($sformatf("STATUS.late_window after the speck at VALVE_TIMING 0x%03h", values[i]), value[ST_LATE_WINDOW], is_late);
+    end
+    wait_line(lines[4] + 10);
+    expect_valve(70, lines[0], lines[0] + 10, never, "late at 0x000");
+    expect_valve(80, lines[1], lines[1] + 10, never, "ending on its insert line at 0x100");
+    expect_valve(90, lines[2], lines[2] + 10, '{lines[2] + 2, lines[2] + 2}, "widened past the late test at 0x200");
+    expect_valve(100, lines[3], lines[3] + 10, '{lines[3] + 2, lines[3] + 7}, "widened past the late test at 0x700");
+    expect_valve(110, lines[4], lines[4] + 10, never, "late at 0x007");
+
+    // Keep the start of a widened window that starts two lines after its insert line
+    progress("a window with a lag starting two lines after its insert line, EJECT_DELAY 3");
+    write_between_lines(REG_EJECT_DELAY, 3);
+    write_between_lines(REG_VALVE_TIMING, 32'h100);
+    speck_line(8 * 115 + 1, lines[0]);
+    wait_line(lines[0] + 10);
+    expect_valve(115, lines[0], lines[0] + 10, '{lines[0] + 3, lines[0] + 4}, "start two lines after the insert line at 0x100");
+
+    // Send nine specks one line apart on one valve at lag 0, then on another valve at lag 1
+    progress("nine windows with one-line gaps at VALVE_TIMING 0, then 0x100, EJECT_DELAY 40");
+    write_between_lines(REG_EJECT_DELAY, 40);
+    write_between_lines(REG_VALVE_TIMING, 0);
+    read_counter(CNT_WINDOWS_WRITTEN, written);
+    read_counter(CNT_WINDOWS_DROPPED, dropped);
+    base = model.closes.size();
+    for (int i = 0; i < 9; i++) begin
+      closing_speck(961);
+      queue_blank(1);
+    end
+    while (model.closes.size() < base + 9) #100.0;
+    lines[0] = model.closes[base].y_first;
+    write_between_lines(REG_VALVE_TIMING, 32'h100);
+    base = model.closes.size();
+    for (int i = 0; i < 9; i++) begin
+      closing_speck(1041);
+      queue_blank(1);
+    end
+    while (model.closes.size() < base + 9) #100.0;
+    lines[1] = model.closes[base].y_first;
+    wait_line(lines[1] + 62);
+    expect_valve(120, lines[0] + 35, lines[0] + 62, '{lines[0] + 40, lines[0] + 40, lines[0] + 42, lines[0] + 42,
+                 lines[0] + 44, lines[0] + 44, lines[0] + 46, lines[0] + 46, lines[0] + 48, lines[0] + 48,
+                 lines[0] + 50, lines[0] + 50, lines[0] + 52, lines[0] + 52, lines[0] + 54, lines[0] + 54},
+                 "nine windows at VALVE_TIMING 0");
+    expect_valve(130, lines[1] + 35, lines[1] + 62, '{lines[1] + 40, lines[1] + 57}, "nine windows merged through the lag");
+    read_counter(CNT_WINDOWS_WRITTEN, value);
+    expect_equal("WINDOWS_WRITTEN by the two sets of nine", value - written, 8 + 9);
+    read_counter(CNT_WINDOWS_DROPPED, value);
+    expect_equal("WINDOWS_DROPPED by the two sets of nine", value - dropped, 1);
+    check_status("after the two sets of nine");
+
+    // Wrap windows at 2,048, at their end and at their start
+    progress("line strobes 400 ns apart without pixels up to line 1,990, VALVE_TIMING 0x707");
+    write_between_lines(REG_VALVE_TIMING, 32'h707);
+    blank_on = 0;
+    fast_strobe_stretch(1990);
+    period_ns = 5000.0;
+    values = '{2001, 2007, 2011, 0, 0};
+    for (int i = 0; i < 3; i++) begin
+      while (model.line_now != values[i]) @(tick_event);
+      closing_speck(8 * (140 + 10 * i) + 1);
+    end
+    progress("line strobes 5 us apart through the wrap");
+    while (model.line_now != 20) @(tick_event);
+    period_ns = 10000.0;
+    wait_ticks(3);
+    expect_valve(140, 2030, 2062, '{2034, 2048}, "window wrapping at its end from line 2,001");
+    expect_valve(150, 2030, 2062, '{2040, 2054}, "window wrapping at its end from line 2,007");
+    expect_valve(160, 2030, 2062, '{2044, 2058}, "window wrapping at its start from line 2,011");
+    check_line_count("after wrap");
+    check_counters("valve timing");
+    check_status("valve timing");
+  endtask
+
+  // Send specks at pixel x on every other line, or at pixels x and x + 2 in turn on every line,
+  // and give the line index of the first
+  task automatic speck_chain(int x, bit every_line, int count, output int first);
+    int base = model.closes.size();
+    for (int i = 0; i < count; i++) begin
+      if (every_line) closing_speck(x + 2 * (i % 2));
+      else begin
+        closing_speck(x);
+        queue_blank(1);
+      end
+    end
+    while (model.closes.size() < base + count) begin
+      wait_ticks(128);
+      progress($sformatf("line %0d, %0d of %0d specks closed", model.line_now, model.closes.size() - base, count));
+    end
+    first = model.closes[base].y_first;
+  endtask
+
+  // Run merge chains past the reach of the line comparison, at lead and lag 0 and with a lag
+  task automatic test_valve_merge();
+    int first[2];
+    bit [31:0] written;
+    bit [31:0] dropped;
+    bit [31:0] late;
+    bit [31:0] value;
+    power_up();
+    write_between_lines(REG_EJECT_DELAY, 16);
+    read_counter(CNT_WINDOWS_WRITTEN, written);
+    read_counter(CNT_WINDOWS_DROPPED, dropped);
+    read_counter(CNT_LATE_WINDOWS, late);
+    period_ns = 6000.0;
+
+    // Reach release 1.4's limit, with every window touching the one before until the start wraps
+    progress("VALVE_TIMING 0, EJECT_DELAY 16, 6 us lines: 1,061 specks at pixels 8 and 10 in turn on every line");
+    speck_chain(8, 1, 1061, first[0]);
+
+    // Clamp a chain whose windows touch through the lag
+    period_ns = 10000.0;
+    write_between_lines(REG_VALVE_TIMING, 32'h100);
+    period_ns = 6000.0;
+    progress("VALVE_TIMING 0x100: 531 specks at pixel 0 on every other line");
+    speck_chain(0, 0, 531, first[1]);
+    wait_line(first[1] + 1082);
+    period_ns = 10000.0;
+    expect_valve(1, first[0] + 10, first[0] + 1082, '{first[0] + 16, first[0] + 1040, first[0] + 1056, first[0] + 1076},
+                 "merge chain at VALVE_TIMING 0, off once its start lies 1,025 lines behind");
+    expect_valve(0, first[1] + 10, first[1] + 1082, '{first[1] + 16, first[1] + 1077}, "merge chain of 1,062 lines with a lag of 1");
+    read_counter(CNT_WINDOWS_WRITTEN, value);
+    expect_equal("WINDOWS_WRITTEN by the two chains", value - written, 1061 + 531);
+    read_counter(CNT_WINDOWS_DROPPED, value);
+    expect_equal("WINDOWS_DROPPED by the two chains", value - dropped, 0);
+    read_counter(CNT_LATE_WINDOWS, value);
+    expect_equal("LATE_WINDOWS by the two chains", value - late, 0);
+    check_counters("merge chains");
+    check_status("merge chains");
+  endtask
+
+  // Keep VALVE_TIMING and a widened window queued across the pipeline, pixel and ring resets
+  task automatic test_valve_resets();
+    int lines[4];
+    int mark;
+    power_up();
+    progress("VALVE_TIMING 0x707 as the first ring access after rst_n, EJECT_DELAY 16");
+    reg_write(REG_VALVE_TIMING, 32'h707);
+    reg_expect(REG_VALVE_TIMING, 32'h707, "VALVE_TIMING written first after rst_n");
+    write_between_lines(REG_EJECT_DELAY, 16);
+    speck_line(161, lines[0]);
+    wait_line(lines[0] + 28);
+    expect_valve(20, lines[0] + 5, lines[0] + 28, '{lines[0] + 9, lines[0] + 23}, "first object after rst_n");
+
+    // Reset the pipeline while the window waits for its first line
+    progress("pipeline reset with a widened window queued");
+    speck_line(241, lines[1]);
+    @(tick_event);
+    mark = tick_id;
+    wait_offset(6300.0);
+    default_mode = FRAME_ZERO;
+    set_mode(mark, mark, FRAME_ANY);
+    reg_write(REG_CONTROL, 32'h6, ACTION_PIPE_RESET);
+    @(tick_event);
+    wait_offset(5300.0);
+    default_mode = FRAME_CHECK;
+    reg_write(REG_CONTROL, 32'h4, ACTION_PIPE_RELEASE);
+    reg_expect(REG_VALVE_TIMING, 32'h707, "VALVE_TIMING after the pipeline reset");
+    speck_line(249, lines[2]);
+    wait_line(lines[2] + 28);
+    expect_valve(30, lines[1] + 5, lines[1] + 28, never, "window queued at the pipeline reset");
+    expect_valve(31, lines[2] + 5, lines[2] + 28, '{lines[2] + 9, lines[2] + 23}, "first object after the pipeline reset");
+
+    // Hold the pixel reset from before the window's first line to one within it
+    progress("pixel reset over part of a widened window");
+    speck_line(321, lines[1]);
+    while (model.line_index < lines[1] + 6) @(tick_event);
+    wait_offset(6300.0);
+    default_mode = FRAME_ZERO;
+    reg_write(REG_CONTROL, 32'h5, ACTION_PIX_RESET);
+    while (model.line_index < lines[1] + 15) @(tick_event);
+    wait_offset(6300.0);
+    default_mode = FRAME_CHECK;
+    reg_write(REG_CONTROL, 32'h4, ACTION_PIX_RELEASE);
+    reg_expect(REG_VALVE_TIMING, 32'h707, "VALVE_TIMING after the pixel reset");
+    wait_line(lines[1] + 28);
+    expect_valve(40, lines[1] + 5, lines[1] + 28, '{lines[1] + 16, lines[1] + 23}, "window under the pixel reset");
+
+    // Reset the ring with the window queued
+    progress("ring reset with a widened window queued");
+    speck_line(401, lines[1]);
+    @(tick_event);
+    wait_offset(2000.0);
+    ring_lock.get(1);
+    @(posedge ring_clk);
+    #10.0;
+    ring_rst_n = 0;
+    ring_idle(6);
+    #10.0;
+    ring_rst_n = 1;
+    ring_idle(4);
+    ring_lock.put(1);
+    reg_expect(REG_VALVE_TIMING, 32'h707, "VALVE_TIMING after the ring reset");
+    speck_line(481, lines[2]);
+    wait_line(lines[2] + 28);
+    expect_valve(50, lines[1] + 5, lines[1] + 28, '{lines[1] + 9, lines[1] + 23}, "window queued at the ring reset");
+    expect_valve(60, lines[2] + 5, lines[2] + 28, '{lines[2] + 9, lines[2] + 23}, "first object after the ring reset");
+    check_counters("valve resets");
+    check_status("valve resets");
+  endtask
+
+  // Write VALVE_TIMING 0x201 while the closes of 16 objects of 16 columns are decided
+  // Every object fires whole, on y + 4 and y + 5 with the old value 0 or on y + 3 to y + 7 with the
+  // new, those with the old value first. As in the collide run, the line after the objects is cut to
+  // 32 beats, so the first object closes within them and the walk end at the next line's first beat
+  // finds the other 15 at once in line order. Those are decided during line y + 3, so the second
+  // object must load before the write, or its window on y + 3 comes after the scan has passed part of
+  // it. The beat and write offsets place the write in the cycle of a record load, in the cycle before
+  // one, and in the cycle of a close issue, as the valve timing probes confirm. With specks set, three
+  // specks at the right end of the second line close after the 16 objects, past the line's window
+  // budget. The two whose closes are in flight when the budget runs out are loaded 5 and 6 cycles after
+  // the last object, while it still sends its windows, and the write falls between that object's
+  // record load and theirs. The third is issued only as those windows end.
+  task automatic valve_write_once(string what, realtime beat_offset, realtime offset, bit specks = 0);
+    ejs_line lines[$];
+    realtime beat_offset_default = beat_offset_ns;
+    int first_tick;
+    int early = 0;
+    int late = 0;
+    bit ordered = 1;
+    bit whole = 1;
+    bit [VALVES-1:0] frames[3:7];
+    bit [31:0] ejected_before;
+    bit [31:0] value;
+
+    progress($sformatf("VALVE_TIMING written while the closes of a line are decided, aimed at %s", what));
+
+    // judge the lines so far, since the short line's own figure runs past its period
+    check_line_elapsed();
+    write_between_lines(REG_VALVE_TIMING, 0);
+    reg_read(REG_COUNTER_BASE + CNT_OBJECTS_EJECTED, ejected_before);
+    beat_offset_ns = beat_offset;
+    sixteen_objects(lines, 0);
+    lines[2].beats = 32;
+
+    // start the short line late when specks follow
+    // The first object closes with the short line's beats, which otherwise fall a period ahead of the
+    // other closes, so its windows would not count against the same window budget as theirs.
+    if (specks) lines[2].offset_ns = 9640.0;
+    if (specks) for (int x = 2043; x <= 2047; x += 2) lines[1].fill(x, x, 1);
+    foreach (lines[i]) lines[i].seen = 0;
+    queue_lines(lines);
+    queue_blank(5);
+    wait (line_queue.size() == 7);
+    first_tick = tick_id;
+    while (tick_id < first_tick + 2) @(tick_event);
+    wait_offset(offset);
+    reg_write(REG_VALVE_TIMING, 32'h201);
+    for (int i = 3; i <= 7; i++) begin
+      while (tick_id < first_tick + i) @(tick_event);
+      set_mode(first_tick + i, first_tick + i, FRAME_ANY);
+    end
+    drain_lines();
+    wait_ticks(2);
+    beat_offset_ns = beat_offset_default;
+
+    // Sort each object of 16 valves by the lines on which it fires
+    checks++;
+    for (int i = 3; i <= 7; i++) begin
+      frames[i] = 0;
+      if (!frame_seen.exists(first_tick + i)) fail($sformatf("no valve frame for window line %0d", i - 2));
+      else frames[i] = frame_bits[first_tick + i];
+    end
+    for (int j = 0; j < 16; j++) begin
+      bit old_value = frames[3][16 * j +: 16] == 16'h0 && frames[4][16 * j +: 16] == 16'hFFFF &&
+                      frames[5][16 * j +: 16] == 16'hFFFF && frames[6][16 * j +: 16] == 16'h0 && frames[7][16 * j +: 16] == 16'h0;
+      bit new_value = frames[3][16 * j +: 16] == 16'hFFFF && frames[4][16 * j +: 16] == 16'hFFFF &&
+                      frames[5][16 * j +: 16] == 16'hFFFF && frames[6][16 * j +: 16] == 16'hFFFF && frames[7][16 * j +: 16] == 16'hFFFF;
+      if (!old_value && !new_value) whole = 0;
+      if (old_value) begin
+        early++;
+        if (late > 0) ordered = 0;
+      end
+      else late++;
+    end
+    progress($sformatf("VALVE_TIMING write aimed at %s: %0d objects with the old value, %0d with the new", what, early, late));
+    expect_true("every object fires whole with one value", whole);
+    expect_true("the objects with the old value are the first ones decided", ordered);
+    if (specks) expect_equal("objects with the old value, all loaded before the write", early, 16);
+    else expect_true("the write lands among the objects of the line", early > 0 && late > 0);
+    reg_read(REG_COUNTER_BASE + CNT_OBJECTS_EJECTED, value);
+    expect_equal("OBJECTS_EJECTED with either value", value - ejected_before, 16);
+    model.count(CNT_OBJECTS_CLOSED, specks ? 19 : 16);
+    model.count(CNT_OBJECTS_EJECTED, 16);
+    model.count(CNT_WINDOWS_WRITTEN, 256);
+    if (specks) begin
+      model.count(CNT_WINDOWS_DROPPED, 3);
+      model.flag(ST_WINDOW_OVERFLOW);
+    end
+
+    // count the short line's 480 missing beats, and clear its figure
+    model.count(CNT_BEATS_LOST, 480);
+    model.flag(ST_BEAT_LOST);
+    check_counters($sformatf("write aimed at %s", what));
+    reg_write(REG_LINE_BUSY_MAX, 0);
+  endtask
+
+  // Aim a write at a record load, at the cycle before one and at a close issue, then at objects
+  // without windows taken while the object before them sends its windows
+  // The ring delivers a write only on a 40 ns grid, and the window output moves a record load in steps
+  // of 2 cycles, so each pair of offsets is set by its landing cycle. The first write meets the sixth
+  // object's record load, the second the cycle before the 15th object's, when no close is issued, and
+  // the third the issue of the eighth object's close, in the cycle before the sixth object's load. The
+  // fourth lands 4 cycles after the 16th object's record load.
+  task automatic test_valve_collide();
+    realtime beat[4] = '{170.0, 200.0, 176.0, 260.0};
+    realtime write[4] = '{9120.0, 11160.0, 9090.0, 11468.0};
+    string aims[4] = '{"a record load", "the cycle before a record load", "a close issue",
+                       "specks past the window budget, taken during the windows of the object before"};
+    power_up();
+    write_between_lines(REG_EJECT_DELAY, 4);
+    for (int i = 0; i < 4; i++) valve_write_once(aims[i], beat[i], write[i], i == 3);
+    check_status("valve collide");
+  endtask
+
   // Run selection and watchdog
 
   function automatic realtime test_limit(string name);
@@ -3727,6 +4158,10 @@
       "late_tail": return 0.8e6;
       "late_zigzag": return 0.4e6;
       "elapsed_wrap": return 1.0e6;
+      "valve_timing": return 4.0e6;
+      "valve_merge": return 15.0e6;
+      "valve_resets": return 2.0e6;
+      "valve_collide": return 2.0e6;
       default: return 1.0e6;
     endcase
   endfunction
@@ -3756,6 +4191,10 @@
       "decide": test_decide();
       "shift": test_shift();
       "collide": test_collide();
+      "valve_timing": test_valve_timing();
+      "valve_merge": test_valve_merge();
+      "valve_resets": test_valve_resets();
+      "valve_collide": test_valve_collide();
       "map_room": test_map_room();
       "late_line": test_late_line();
       "late_tail": test_late_tail();
--- a/tb/ejs_model.sv
+++ b/tb/ejs_model.sv
@@ -30,6 +30,7 @@
   localparam bit [7:0] REG_AREA_MAX = 8'h06;
   localparam bit [7:0] REG_ASPECT_MAX = 8'h07;
   localparam bit [7:0] REG_SHARE = 8'h08;
+  localparam bit [7:0] REG_VALVE_TIMING = 8'h0A;
   localparam bit [7:0] REG_LINE_COUNT = 8'h10;
   localparam bit [7:0] REG_COUNTER_BASE = 8'h11;
   localparam bit [7:0] REG_LINE_BUSY_MAX = 8'h20;
@@ -270,6 +271,8 @@
     int aspect_max;
     int share_class;
     int share_min;
+    int valve_lead;
+    int valve_lag;
     bit [31:0] fault_mask;
 
     // line numbering; line_index counts ticks since rst_n, line_now is its value modulo 2,048
@@ -321,6 +324,8 @@
       aspect_max = 0;
       share_class = 0;
       share_min = 0;
+      valve_lead = 0;
+      valve_lag = 0;
       fault_mask = 32'h3F00;
       line_index = 0;
       line_now = 0;
@@ -361,6 +366,10 @@
           share_class = data[1:0];
           share_min = data[15:8];
         end
+        REG_VALVE_TIMING: begin
+          valve_lead = data[2:0];
+          valve_lag = data[10:8];
+        end
         REG_STATUS: begin
           sticky &= ~(data & 32'h3F00);
           sticky_maybe &= ~(data & 32'h3F00);
@@ -426,8 +435,9 @@
     endfunction
 
     // Insert into one valve queue; the scan of this line already ran, so a window that covers
-    // line_now may or may not show in this line's frame.
-    function void insert(int valve, int start, int stop);
+    // line_now may or may not show in this line's frame. A window with a lead or a lag holds a
+    // merged start that lies before line_now at line_now.
+    function void insert(int valve, int start, int stop, bit widened = 0);
       window_t merged;
       window_t kept[$];
       int position;
@@ -449,6 +459,7 @@
           kept.push_back(other);
         end
       end
+      if (widened && rel_line(merged.start, now) < 0) merged.start = now;
       position = kept.size();
       foreach (kept[i])
         if (rel_line(kept[i].start, now) > rel_line(merged.start, now)) begin
@@ -537,10 +548,10 @@
       result.ejected = sure;
       count(CNT_OBJECTS_EJECTED, sure, 1);
       for (int v = record.x_min >> 3; v <= record.x_max >> 3; v++) begin
-        int start = wrap_line(record.valve_first[v] + eject_delay);
-        int stop = wrap_line(record.valve_last[v] + eject_delay);
+        int start = wrap_line(record.valve_first[v] + eject_delay - valve_lead);
+        int stop = wrap_line(record.valve_last[v] + eject_delay + valve_lag);
         if (sure) begin
-          insert(v, start, stop);
+          insert(v, start, stop, valve_lead != 0 || valve_lag != 0);
         end
         else begin
           valve_window_t maybe;
--- a/tests/probes/valve_timing_probes.sv
+++ b/tests/probes/valve_timing_probes.sv
@@ -0,0 +1,143 @@
+// Valve timing probes of the valve_collide run
+
+module valve_timing_probes (
+  input logic        clk,
+  input logic        req_valid,
+  input logic        write,
+  input logic [7:0]  addr,
+  input logic [31:0] wdata,
+  input logic [2:0]  valve_lead,
+  input logic [2:0]  valve_lag,
+  input logic        close_issue,
+  input logic        load,
+  input logic        generating,
+  input logic [2:0]  held_lead,
+  input logic [2:0]  held_lag
+);
+
+  localparam int WITH_LOAD = 0;
+  localparam int BEFORE_LOAD = 1;
+  localparam int WITH_CLOSE = 2;
+  localparam int DURING_WINDOWS = 3;
+  localparam int KINDS = 4;
+
+  string names[KINDS] = '{"VALVE_TIMING write with a record load", "VALVE_TIMING write in the cycle before a record load",
+                          "VALVE_TIMING write with a close issue",
+                          "VALVE_TIMING write during an object's windows, before a record load in them"};
+  int seen[KINDS];
+  int wrong = 0;
+  int cycle = 0;
+  int issues = 0;
+  int loads = 0;
+  int last_issue = -1000;
+  int last_load = -1000;
+
+  // Note the lead and lag that each object must take at its record load, by load number
+  bit [5:0] expected[int];
+  string expected_kind[int];
+  bit write_waiting = 0;
+  bit window_write = 0;
+  bit [5:0] write_value;
+
+  function automatic void miss(string what);
+    $display("valve probes: WRONG %s", what);
+    wrong++;
+  endfunction
+
+  // Sample in mid-cycle, after every clock gate's edge
+  always @(negedge clk) begin
+    bit access;
+    bit loaded;
+    int object;
+    access = req_valid === 1'b1 && write === 1'b1 && addr == 8'h0A;
+    loaded = load === 1'b1;
+    cycle++;
+
+    // Judge the object that the last cycle's load took
+    object = loads - 1;
+    if (expected.exists(object)) begin
+      if ({held_lag, held_lead} !== expected[object])
+        miss($sformatf("object %0d (%s) took lead %0d and lag %0d, expected %0d and %0d", object, expected_kind[object],
+                       held_lead, held_lag, expected[object][2:0], expected[object][5:3]));
+      else
+        $display("valve probes: object %0d (%s) took lead %0d and lag %0d", object, expected_kind[object], held_lead, held_lag);
+      expected.delete(object);
+    end
+
+    // Meet this cycle's load with a write of the cycle before
+    if (write_waiting && loaded) begin
+      seen[BEFORE_LOAD]++;
+      expected[loads] = write_value;
+      expected_kind[loads] = "loaded in the cycle after the write";
+    end
+    write_waiting = 0;
+
+    // Meet a load while the object before still sends its windows, after a write in them
+    if (generating !== 1'b1) window_write = 0;
+    else if (window_write && loaded) begin
+      seen[DURING_WINDOWS]++;
+      window_write = 0;
+    end
+
+    // Note a write and what it meets
+    if (access) begin
+      $display("valve probes: VALVE_TIMING write of 0x%03h, %0d cycles after record load %0d, %0d cycles after close issue %0d",
+               wdata[10:0], cycle - last_load, loads - 1, cycle - last_issue, issues - 1);
+      if (loaded) begin
+        seen[WITH_LOAD]++;
+        expected[loads] = {valve_lag, valve_lead};
+        expected_kind[loads] = "loaded in the write's cycle";
+      end
+      else begin
+        write_waiting = 1;
+        write_value = {wdata[10:8], wdata[2:0]};
+      end
+      if (generating === 1'b1) window_write = 1;
+      if (close_issue === 1'b1) begin
+        seen[WITH_CLOSE]++;
+        expected[issues] = {wdata[10:8], wdata[2:0]};
+        expected_kind[issues] = "close issued in the write's cycle";
+      end
+    end
+
+    // Count closes and loads, which keep one order
+    if (close_issue === 1'b1) begin
+      issues++;
+      last_issue = cycle;
+    end
+    if (loaded) begin
+      loads++;
+      last_load = cycle;
+    end
+  end
+
+  // Report every kind of collision and fail on a missing one
+  final begin
+    int missing;
+    missing = 0;
+    for (int k = 0; k < KINDS; k++) begin
+      $display("valve probes: %0d cycles with %s", seen[k], names[k]);
+      if (seen[k] == 0) missing++;
+    end
+    if (issues != loads) miss($sformatf("%0d closes issued and %0d records loaded", issues, loads));
+    if (expected.size() != 0) miss($sformatf("%0d objects expected but never loaded", expected.size()));
+    if (missing == 0 && wrong == 0) $display("VALVE PROBES PASS");
+    else $display("VALVE PROBES FAIL: %0d kinds of collision missing, %0d wrong outcomes", missing, wrong);
+  end
+
+endmodule
+
+bind ejs_core valve_timing_probes u_valve_timing_probes (
+  .clk(clk_core),
+  .req_valid(u_reg_file.reg_req_valid),
+  .write(u_reg_file.reg_write),
+  .addr(u_reg_file.reg_addr),
+  .wdata(u_reg_file.reg_wdata),
+  .valve_lead(u_reg_file.valve_lead),
+  .valve_lag(u_reg_file.valve_lag),
+  .close_issue(u_run_labeler.close_issue | (u_run_labeler.step & u_run_labeler.close_direct)),
+  .load(u_obj_decide.load),
+  .generating(u_obj_decide.generating),
+  .held_lead(u_obj_decide.held_lead),
+  .held_lag(u_obj_decide.held_lag)
+);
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
@@ -25,6 +25,8 @@
   logic [7:0]            win_valve;
   logic [10:0]           win_start;
   logic [10:0]           win_end;
+  logic [2:0]            win_lead;
+  logic [2:0]            win_lag;
   logic                  win_last;
   logic [15:0]           win_issue_time;
   logic                  win_stale;
@@ -52,15 +54,16 @@
 
   obj_decide u_obj_decide (
     .clk, .rst_n, .test_enable(1'b0), .close_valid, .close_ready, .close_stats, .close_outline, .close_y_last, .close_reserved,
-    .close_issue_time, .close_no_window(1'b0), .close_stale, .line_tick, .eject_delay(11'd300), .area_min(16'd1), .area_max(16'hFFFF),
+    .close_issue_time, .close_no_window(1'b0), .close_stale, .line_tick, .eject_delay(11'd300), .valve_lead(3'd0),
+    .valve_lag(3'd0), .area_min(16'd1), .area_max(16'hFFFF),
     .aspect_max(4'd0), .share_class(2'd0), .share_min(8'd0), .win_valid, .win_ready, .win_valve, .win_start,
-    .win_end, .win_last, .win_issue_time, .win_stale, .decide_idle_part, .ev_object_closed, .ev_object_ejected, .ev_oversize,
+    .win_end, .win_lead, .win_lag, .win_last, .win_issue_time, .win_stale, .decide_idle_part, .ev_object_closed, .ev_object_ejected, .ev_oversize,
     .ev_window_dropped(ev_decide_dropped), .windows_dropped_add
   );
 
   win_queue u_win_queue (
-    .clk, .rst_n, .test_enable(1'b0), .win_valid, .win_ready, .win_valve, .win_start, .win_end, .win_last, .win_issue_time,
-    .win_stale,
+    .clk, .rst_n, .test_enable(1'b0), .win_valid, .win_ready, .win_valve, .win_start, .win_end, .win_lead, .win_lag,
+    .win_last, .win_issue_time, .win_stale,
     .line_now, .cycle_now, .scan_start, .scan_valid, .scan_valve, .scan_on, .scan_done, .queue_ready,
     .insert_idle, .ev_window_written, .ev_late_window, .ev_window_dropped(ev_queue_dropped), .perf_rmw_valid,
     .perf_rmw_cycles, .perf_close_valid, .perf_close_cycles
--- a/tests/units/obj_decide_tb.sv
+++ b/tests/units/obj_decide_tb.sv
@@ -19,6 +19,8 @@
   logic                    close_no_window = 1'b0;
   logic                    line_tick = 1'b0;
   logic [10:0]             eject_delay = 11'd300;
+  logic [2:0]              valve_lead = 3'd0;
+  logic [2:0]              valve_lag = 3'd0;
   logic [15:0]             area_min = 16'd1;
   logic [15:0]             area_max = 16'hFFFF;
   logic [3:0]              aspect_max = 4'd0;
@@ -29,6 +31,8 @@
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
@@ -80,6 +82,62 @@
     .*
   );
 
+  // Drive a second register file straight, for an access in its first cycle out of reset
+  logic        first_rst_n = 1'b0;
+  logic        first_req_valid = 1'b0;
+  logic        first_write = 1'b0;
+  logic [7:0]  first_addr = 8'h00;
+  logic [31:0] first_wdata = 32'h0;
+  logic [31:0] first_rdata;
+  logic [2:0]  first_lead;
+  logic [2:0]  first_lag;
+
+  reg_file u_first_file (
+    .clk(clk),
+    .rst_n(first_rst_n),
+    .test_enable(test_enable),
+    .reg_req_valid(first_req_valid),
+    .reg_write(first_write),
+    .reg_addr(first_addr),
+    .reg_wdata(first_wdata),
+    .reg_rdata(first_rdata),
+    .eject_delay(),
+    .area_min(),
+    .area_max(),
+    .aspect_max(),
+    .share_class(),
+    .share_min(),
+    .valve_lead(first_lead),
+    .valve_lag(first_lag),
+    .valve_enable(),
+    .pix_reset_bit(),
+    .pipe_reset_bit(),
+    .ev_beat_lost(1'b0),
+    .beats_lost_add(10'd0),
+    .ev_run_dropped(1'b0),
+    .ev_label_exhausted(1'b0),
+    .ev_window_dropped(1'b0),
+    .windows_dropped_add(5'd0),
+    .ev_queue_window_dropped(1'b0),
+    .ev_oversize(1'b0),
+    .ev_late_window(1'b0),
+    .ev_object_closed(1'b0),
+    .ev_object_ejected(1'b0),
+    .ev_window_written(1'b0),
+    .perf_line_valid(1'b0),
+    .perf_line_busy(12'd0),
+    .perf_line_elapsed(12'd0),
+    .perf_close_wait_valid(1'b0),
+    .perf_close_wait(12'd0),
+    .perf_rmw_valid(1'b0),
+    .perf_rmw_cycles(4'd0),
+    .perf_close_valid(1'b0),
+    .perf_close_cycles(8'd0),
+    .pipe_ready(1'b1),
+    .line_now(11'd0),
+    .fault()
+  );
+
   int errors = 0;
   int accesses = 0;
   int ring_cycle = 0;
@@ -256,6 +314,7 @@
     expect_reg(8'h06, 32'h0000_FFFF, "AREA_MAX");
     expect_reg(8'h07, 32'd0, "ASPECT_MAX");
     expect_reg(8'h08, 32'd0, "SHARE");
+    expect_reg(8'h0A, 32'd0, "VALVE_TIMING");
     expect_reg(8'h10, 32'h0000_0123, "LINE_COUNT");
     for (int addr = 8'h11; addr <= 8'h19; addr++) begin
       expect_reg(8'(addr), 32'd0, "counter");
@@ -287,6 +346,13 @@
       $display("ERROR: configuration outputs do not follow the writes");
       errors++;
     end
+    write_reg(8'h0A, 32'hFFFF_FFFF);
+    expect_reg(8'h0A, 32'h0000_0707, "VALVE_TIMING");
+    if (valve_lead !== 3'd7 || valve_lag !== 3'd7) begin
+      $display("ERROR: VALVE_TIMING outputs %0d and %0d after a write of all ones", valve_lead, valve_lag);
+      errors++;
+    end
+    write_reg(8'h0A, 32'h0000_0000);
     write_reg(8'h00, 32'h0);
     expect_reg(8'h00, 32'h454A_5301, "ID after a write");
     write_reg(8'h30, 32'h5555_5555);
@@ -497,6 +563,34 @@
     expect_no_output("frame across the reset release", start_accesses);
     expect_reg(8'h04, 32'd123, "EJECT_DELAY after the ignored frame");
 
+    // Write VALVE_TIMING in the first cycle of the second register file out of reset
+    // One access per cycle rules out a read in the write's own cycle, so the read follows in the next.
+    $display("ring: VALVE_TIMING written in the first cycle out of reset");
+    @(negedge clk);
+    first_rst_n <= 1'b1;
+    first_req_valid <= 1'b1;
+    first_write <= 1'b1;
+    first_addr <= 8'h0A;
+    first_wdata <= 32'hFFFF_F305;
+    #1;
+    if (first_lead !== 3'd0 || first_lag !== 3'd0) begin
+      $display("ERROR: VALVE_TIMING outputs %0d and %0d in the cycle of the write", first_lead, first_lag);
+      errors++;
+    end
+    @(negedge clk);
+    first_write <= 1'b0;
+    #1;
+    if (first_lead !== 3'd5 || first_lag !== 3'd3) begin
+      $display("ERROR: VALVE_TIMING outputs %0d and %0d in the cycle after the write, expected 5 and 3", first_lead, first_lag);
+      errors++;
+    end
+    if (first_rdata !== 32'h0000_0305) begin
+      $display("ERROR: VALVE_TIMING reads %08x in the cycle after the write, expected 00000305", first_rdata);
+      errors++;
+    end
+    @(negedge clk);
+    first_req_valid <= 1'b0;
+
     if (accesses < 60) begin
       $display("ERROR: only %0d register accesses", accesses);
       errors++;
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
