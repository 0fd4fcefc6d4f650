// Object accumulator unit testbench

`timescale 1ns/1ps

module obj_accum_tb;
  import ejs_pkg::OUTLINE_COLUMNS;
  import ejs_pkg::OUTLINE_WIDTH;

  localparam int OC = OUTLINE_COLUMNS;
  localparam int LABELS = 6;
  localparam int OPERATIONS = 40000;

  // Clock, reset and time base
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [15:0] cycle_now = 16'd0;
  always #3.499 clk = ~clk;
  always @(posedge clk) cycle_now <= cycle_now + 16'd1;

  // Operation side
  logic        op_valid = 1'b0;
  logic        op_ready;
  logic [1:0]  op_kind = 2'd0;
  logic [7:0]  op_label = 8'd0;
  logic [7:0]  op_other = 8'd0;
  logic        op_new = 1'b0;
  logic [10:0] op_line = 11'd0;
  logic [10:0] op_start = 11'd0;
  logic [10:0] op_end = 11'd0;
  logic [11:0] op_count1 = 12'd0;
  logic [11:0] op_count2 = 12'd0;
  logic [11:0] op_count3 = 12'd0;
  logic        close_taken;
  logic        close_read;
  logic        release_valid;
  logic [7:0]  release_label;
  logic        close_valid;
  logic        close_ready = 1'b1;
  logic [5:0]  decide_wait;
  int          wait_percent = 0;
  logic [63:0] close_stats;
  logic [OUTLINE_WIDTH-1:0] close_outline;
  logic [10:0] close_y_last;
  logic        close_reserved;
  logic [15:0] close_issue_time;
  logic        close_no_window;
  logic        close_stale;
  logic [8:0]  decide_budget = 9'd256;
  logic        accum_active;

  obj_accum u_obj_accum (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .op_valid        (op_valid),
    .op_ready        (op_ready),
    .op_kind         (op_kind),
    .op_label        (op_label),
    .op_other        (op_other),
    .op_new          (op_new),
    .op_line         (op_line),
    .op_start        (op_start),
    .op_end          (op_end),
    .op_count1       (op_count1),
    .op_count2       (op_count2),
    .op_count3       (op_count3),
    .close_taken     (close_taken),
    .close_read      (close_read),
    .release_valid   (release_valid),
    .release_label   (release_label),
    .close_valid     (close_valid),
    .close_ready     (close_ready),
    .decide_wait     (decide_wait),
    .decide_budget   (decide_budget),
    .close_stats     (close_stats),
    .close_outline   (close_outline),
    .close_y_last    (close_y_last),
    .close_reserved  (close_reserved),
    .close_issue_time(close_issue_time),
    .close_no_window (close_no_window),
    .close_stale     (close_stale),
    .accum_active    (accum_active)
  );

  // Reference records with the first and last line of every valve column
  typedef struct {
    bit live;
    int x_min;
    int x_max;
    int y_first;
    int y_last;
    int count [3];
    int first [256];
    int last [256];
  } object_t;
  object_t objects [LABELS];

  // Closes waiting to come out
  typedef struct {
    int           label;
    int           y_last;
    logic [63:0]  stats;
    logic [OUTLINE_WIDTH-1:0] outline;
    logic [OC-1:0] slot_valid;
    logic [15:0]  stamp;
    bit           marked;
    bit           stale;
  } expect_t;
  expect_t expected [$];

  int errors = 0;
  int line = 0;
  int closes_checked = 0;
  int merges = 0;
  int runs_sent = 0;
  int releases = 0;
  int ready_percent = 100;
  int idle_percent = 0;
  int closes_in_flight = 0;
  int close_limit = 1;
  int close_percent = 12;
  int mark_percent = 10;
  int new_width = 20;
  bit closing [LABELS];

  // Label number of a reference slot, the last slot standing for the reserved label
  function automatic logic [7:0] label_of(input int index);
    return (index == LABELS - 1) ? 8'd255 : 8'(index);
  endfunction

  // Saturate a class count
  function automatic int saturate(input int value);
    return (value > 4095) ? 4095 : value;
  endfunction

  // Fold a run into a reference record, working on the array itself by index
  function automatic void fold(input int index, input int start, input int stop, input int c [3], input bit fresh);
    if (fresh) begin
      objects[index].live = 1'b1;
      objects[index].x_min = start;
      objects[index].x_max = stop;
      objects[index].y_first = line;
      objects[index].count = '{0, 0, 0};
      for (int v = 0; v < 256; v++) begin
        objects[index].first[v] = -1;
        objects[index].last[v] = -1;
      end
    end
    if (start < objects[index].x_min) objects[index].x_min = start;
    if (stop > objects[index].x_max) objects[index].x_max = stop;
    objects[index].y_last = line;
    for (int k = 0; k < 3; k++) objects[index].count[k] = saturate(objects[index].count[k] + c[k]);
    for (int v = start / 8; v <= stop / 8; v++) begin
      if (objects[index].first[v] < 0) objects[index].first[v] = line;
      objects[index].last[v] = line;
    end
  endfunction

  // Fold the absorbed reference record into the survivor
  function automatic void absorb(input int survivor, input int absorbed);
    object_t a = objects[absorbed];
    if (a.x_min < objects[survivor].x_min) objects[survivor].x_min = a.x_min;
    if (a.x_max > objects[survivor].x_max) objects[survivor].x_max = a.x_max;
    if (a.y_first < objects[survivor].y_first) objects[survivor].y_first = a.y_first;
    if (a.y_last > objects[survivor].y_last) objects[survivor].y_last = a.y_last;
    for (int k = 0; k < 3; k++) objects[survivor].count[k] = saturate(objects[survivor].count[k] + a.count[k]);
    for (int v = 0; v < 256; v++) begin
      if (a.first[v] >= 0 && (objects[survivor].first[v] < 0 || a.first[v] < objects[survivor].first[v])) begin
        objects[survivor].first[v] = a.first[v];
      end
      if (a.last[v] > objects[survivor].last[v]) objects[survivor].last[v] = a.last[v];
    end
    objects[absorbed].live = 1'b0;
  endfunction

  // Close record that a reference record must give
  function automatic expect_t expect_close(input int index);
    expect_t e;
    object_t o = objects[index];
    bit oversize = ((o.x_max / 8) - (o.x_min / 8) > OC - 1) || (o.y_last - o.y_first + 1 >= 256);
    e.label = index;
    e.y_last = o.y_last;
    e.stats = {1'b0, 12'(o.count[2]), 12'(o.count[1]), 12'(o.count[0]), oversize, 8'(o.y_first),
               7'((o.x_max - o.x_min > 127) ? 127 : o.x_max - o.x_min), 11'(o.x_min)};
    e.outline = '0;
    e.slot_valid = '0;
    if (!oversize) begin
      for (int v = o.x_min / 8; v <= o.x_max / 8; v++) begin
        e.outline[16 * (v % OC) +: 16] = {8'(o.first[v]), 8'(o.last[v])};
        e.slot_valid[v % OC] = 1'b1;
      end
    end
    return e;
  endfunction

  // Two records whose valve columns touch, so that the object they form covers every column between
  function automatic bit columns_touch(input object_t a, input object_t b);
    return (a.x_min / 8 <= b.x_max / 8 + 1) && (b.x_min / 8 <= a.x_max / 8 + 1);
  endfunction

  // Send one operation
  // Drives land 1 ps after the clock edge, because Verilator gives a register
  // on a gated clock the new value of a drive made by a task at its edge.
  task automatic send(input logic [1:0] kind, input int label, input int other, input bit fresh, input int op_line_value,
                      input int start, input int stop, input int c [3]);
    while ($urandom_range(99) < idle_percent) @(posedge clk);
    op_valid <= #1ps 1'b1;
    op_kind <= #1ps kind;
    op_label <= #1ps label_of(label);
    op_other <= #1ps label_of(other);
    op_new <= #1ps fresh;
    op_line <= #1ps 11'(op_line_value);
    op_start <= #1ps 11'(start);
    op_end <= #1ps 11'(stop);
    op_count1 <= #1ps 12'(c[0]);
    op_count2 <= #1ps 12'(c[1]);
    op_count3 <= #1ps 12'(c[2]);
    @(posedge clk);
    while (!op_ready) @(posedge clk);
    op_valid <= #1ps 1'b0;
  endtask

  // Note the cycle of each close's read, and check the read report that the labeler counts, which
  // follows the read of every close that was not marked at its issue
  int read_times [$];
  logic read_before = 1'b0;
  logic read_marked = 1'b0;
  always @(posedge clk) begin
    if (rst_n && close_read != (read_before && !read_marked)) begin
      errors++;
      $display("ERROR read report %b at %0d after a read %b of a close marked %b", close_read, cycle_now, read_before,
               read_marked);
    end
    read_before <= u_obj_accum.issue && u_obj_accum.issue_step == 2'd2;
    read_marked <= u_obj_accum.head.fresh;
    if (rst_n && u_obj_accum.issue && u_obj_accum.issue_step == 2'd2) read_times.push_back(int'(cycle_now));
  end

  // Check each close as it is taken, and its release
  logic close_valid_before = 1'b0;
  int read_time = 0;
  always @(posedge clk) begin
    close_valid_before <= close_valid && !close_ready;
    if (rst_n && close_valid && !close_valid_before) begin
      read_time = (read_times.size() > 0) ? read_times.pop_front() : -1;
      if (16'(int'(cycle_now) - read_time) != 16'd3) begin
        errors++;
        $display("ERROR close read at %0d appears at %0d", read_time, cycle_now);
      end
      if (expected.size() > 0 && close_issue_time != expected[0].stamp) begin
        errors++;
        $display("ERROR close of label %0d carries the time %0d, issued at %0d", label_of(expected[0].label),
                 close_issue_time, expected[0].stamp);
      end
      if (close_no_window != no_window_expected()) begin
        errors++;
        $display("ERROR close read at %0d: no-window mark %b, expected %b", read_time, close_no_window,
                 no_window_expected());
      end
    end
    if (rst_n && release_valid) releases++;
    if (rst_n && close_valid && close_ready) begin
      expect_t e;
      bit good;
      closes_in_flight--;
      if (expected.size() == 0) begin
        errors++;
        $display("ERROR close without a close operation");
      end else begin
        e = expected.pop_front();
        closing[e.label] = 1'b0;
        good = (close_stats == e.stats) && (close_y_last == 11'(e.y_last))
               && (close_reserved == (label_of(e.label) == 8'd255)) && (close_stale == e.stale);
        for (int s = 0; s < OC; s++) begin
          if (e.slot_valid[s] && close_outline[16*s +: 16] != e.outline[16*s +: 16]) good = 1'b0;
        end
        if (!good) begin
          errors++;
          $display("ERROR close of label %0d: stats %016h expected %016h, y_last %0d expected %0d, stale %0d expected %0d",
                   label_of(e.label), close_stats, e.stats, close_y_last, e.y_last, close_stale, e.stale);
          for (int s = 0; s < OC; s++) begin
            if (e.slot_valid[s] && close_outline[16*s +: 16] != e.outline[16*s +: 16])
              $display("      slot %0d: %04h expected %04h", s, close_outline[16*s +: 16], e.outline[16*s +: 16]);
          end
        end
        closes_checked++;
      end
    end
  end

  // Keep the budget of recent cycles, and mark a close as obj_accum must: marked at issue, reserved,
  // oversize, read while the budget was spent, or with more windows than the budget left two cycles
  // after the read
  logic [8:0] budget_at [64];
  always @(posedge clk) budget_at[cycle_now[5:0]] <= decide_budget;

  function automatic logic no_window_expected();
    int windows;
    logic [8:0] at_read;
    logic [8:0] at_record;
    windows = ((int'(close_stats[2:0]) + int'(close_stats[17:11])) >> 3) + 1;
    at_read = budget_at[6'(read_time)];
    at_record = budget_at[6'(read_time + 2)];
    return ((expected.size() > 0 && expected[0].marked) || close_reserved || close_stats[26] || at_read == 9'd0
            || windows > int'(at_record));
  endfunction

  // Count closes taken in consecutive cycles
  int back_to_back = 0;
  logic took_close = 1'b0;
  always @(posedge clk) begin
    took_close <= close_valid && close_ready;
    if (rst_n && close_valid && close_ready && took_close) back_to_back++;
  end

  // Draw the budget each cycle: mostly untouched, now and then spent or nearly so
  int budget_percent = 30;
  always @(posedge clk) begin
    if ($urandom_range(99) < budget_percent) decide_budget <= ($urandom_range(3) == 0) ? 9'd0 : 9'($urandom_range(20));
    else decide_budget <= 9'd256;
  end

  // Randomize the downstream ready two cycles ahead, and the decision side's wait. As in obj_decide, a
  // taken close with windows makes the next cycle not ready, a ready decision side stays ready
  // otherwise, and a wait of two or less in a cycle without a take promises a ready within the next
  // two cycles.
  logic ready_next1 = 1'b1;
  logic ready_next2 = 1'b1;
  logic [5:0] wait_drawn = 6'd0;
  always @(posedge clk) begin
    if (close_valid && close_ready) close_ready <= close_no_window;
    else close_ready <= close_ready || ready_next1;
    ready_next1 <= ready_next2;
    ready_next2 <= ($urandom_range(99) < ready_percent);
    wait_drawn <= ($urandom_range(99) < wait_percent) ? 6'($urandom_range(40)) : 6'd0;
  end
  assign decide_wait = (!ready_next1 && !ready_next2 && wait_drawn <= 6'd2) ? 6'd3 : wait_drawn;

  // Random operations on a few labels
  task automatic random_operations(input int count);
    for (int n = 0; n < count; n++) begin
      int choice = $urandom_range(99);
      int index = $urandom_range(LABELS - 1);
      int c [3];
      for (int k = 0; k < 3; k++) c[k] = $urandom_range(9);

      // Move to the next line now and then
      if ($urandom_range(99) < 15) line++;

      // Close an object that grew old or at random
      if (objects[index].live && closes_in_flight < close_limit
          && (choice < close_percent || line - objects[index].y_first > 200)) begin
        begin
          expect_t e = expect_close(index);
          e.stamp = 16'($urandom);
          e.marked = $urandom_range(99) < mark_percent;
          e.stale = ($urandom_range(3) == 0);
          expected.push_back(e);
          closes_in_flight++;
          closing[index] = 1'b1;
          send(2'd2, index, 0, e.marked, objects[index].y_last, 0, 0, '{int'(e.stamp[11:0]), int'(e.stamp[15:12]), int'(e.stale)});
        end
        objects[index].live = 1'b0;
        continue;
      end

      // Leave an old object alone until it closes, as a real object has a run on every line
      if (objects[index].live && line - objects[index].y_first > 200) continue;

      // Merge two objects whose columns touch
      if (choice < 40) begin
        int other = $urandom_range(LABELS - 1);
        if (objects[index].live && objects[other].live && other != index
            && columns_touch(objects[index], objects[other]) && line - objects[other].y_first <= 200) begin
          send(2'd1, index, other, 1'b0, line, 0, 0, '{0, 0, 0});
          merges++;
          absorb(index, other);
          continue;
        end
      end

      // Add a run next to a live object, or start a new one
      if (objects[index].live) begin
        int start = objects[index].x_min + $urandom_range(40) - 24;
        int stop;
        if (start > objects[index].x_max + 1) start = objects[index].x_max + 1;
        if (start < 0) start = 0;
        stop = start + $urandom_range(30);
        if (stop < objects[index].x_min - 1) stop = objects[index].x_min - 1;
        if (stop > 2047) stop = 2047;
        send(2'd0, index, 0, 1'b0, line, start, stop, c);
        runs_sent++;
        fold(index, start, stop, c, 1'b0);
      end else if (!closing[index]) begin
        int start = $urandom_range(300);
        int stop = start + $urandom_range(new_width);
        send(2'd0, index, 0, 1'b1, line, start, stop, c);
        fold(index, start, stop, c, 1'b1);
      end
    end
  endtask

  // Wait until every close is out
  task automatic drain();
    int quiet = 0;
    while (quiet < 50 || closes_in_flight != 0) begin
      @(posedge clk);
      quiet = (accum_active || close_valid) ? 0 : quiet + 1;
    end
  endtask

  // Test sequence
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int i = 0; i < LABELS; i++) objects[i].live = 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= #1ps 1'b1;
    @(posedge clk);

    $display("obj_accum: back-to-back operations on %0d labels", LABELS);
    random_operations(OPERATIONS);
    drain();
    $display("obj_accum: operations with gaps and a slow consumer");
    idle_percent = 40;
    ready_percent = 30;
    wait_percent = 50;
    random_operations(OPERATIONS / 4);
    drain();
    $display("obj_accum: up to three closes on the way, with a slow consumer");
    close_limit = 3;
    close_percent = 60;
    new_width = 3;
    idle_percent = 0;
    ready_percent = 60;
    wait_percent = 30;
    random_operations(OPERATIONS / 2);
    drain();
    $display("obj_accum: %0d runs, %0d merges, %0d closes checked, %0d releases, %0d closes back to back", runs_sent,
             merges, closes_checked, releases, back_to_back);
    if (back_to_back < 50) begin
      errors++;
      $display("ERROR only %0d closes taken back to back", back_to_back);
    end
    if (closes_checked < 1000 || releases != closes_checked || expected.size() != 0) begin
      errors++;
      $display("ERROR %0d closes checked, %0d releases, %0d closes missing", closes_checked, releases, expected.size());
    end
    if (errors == 0) begin
      $display("PASS obj_accum");
    end else begin
      $fatal(1, "FAIL obj_accum: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL obj_accum: watchdog");
  end

endmodule
