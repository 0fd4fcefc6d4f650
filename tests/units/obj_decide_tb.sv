// Object decision unit testbench

`timescale 1ns/1ps

module obj_decide_tb;

  localparam int COLUMNS = ejs_pkg::OUTLINE_COLUMNS;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    close_valid = 1'b0;
  logic                    close_ready;
  logic [63:0]             close_stats = '0;
  logic [16*COLUMNS-1:0]   close_outline = '0;
  logic [10:0]             close_y_last = '0;
  logic                    close_reserved = 1'b0;
  logic [15:0]             close_issue_time = '0;
  logic                    close_stale = 1'b0;
  logic                    close_no_window = 1'b0;
  logic                    line_tick = 1'b0;
  logic [10:0]             eject_delay = 11'd300;
  logic [15:0]             area_min = 16'd1;
  logic [15:0]             area_max = 16'hFFFF;
  logic [3:0]              aspect_max = 4'd0;
  logic [1:0]              share_class = 2'd0;
  logic [7:0]              share_min = 8'd0;
  logic                    win_valid;
  logic                    win_ready = 1'b1;
  logic [7:0]              win_valve;
  logic [10:0]             win_start;
  logic [10:0]             win_end;
  logic                    win_last;
  logic [15:0]             win_issue_time;
  logic                    decide_idle_part;
  logic [5:0]              decide_wait;
  logic [8:0]              decide_budget;
  logic                    ev_object_closed;
  logic                    ev_object_ejected;
  logic                    ev_oversize;
  logic                    ev_window_dropped;
  logic [4:0]              windows_dropped_add;
  logic                    win_stale;

  always #3.499 clk = ~clk;

  logic test_enable = 1'b0;

  obj_decide dut (.*);

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;
  int checks = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors > 20) begin
      $display("FAIL (too many errors)");
      $finish;
    end
  endtask

  // Object description
  typedef struct {
    int        x_min;
    int        x_span;
    int        y_last;
    int        height;
    int        count [1:3];
    bit        oversize;
    bit        reserved;
    bit [7:0]  first8 [COLUMNS];
    bit [7:0]  last8 [COLUMNS];
  } object_t;

  typedef struct {
    int        valve;
    bit [10:0] start;
    bit [10:0] finish;
    bit        last;
    bit [15:0] issue;
    bit        stale;
  } window_t;

  window_t expected_windows [$];
  int expected_closed = 0;
  int expected_ejected = 0;
  int expected_oversize = 0;
  int expected_drop_events = 0;
  int expected_dropped = 0;
  int line_windows = 0;
  int seen_closed = 0;
  int seen_ejected = 0;
  int seen_oversize = 0;
  int seen_drop_events = 0;
  int seen_dropped = 0;
  int windows_seen = 0;
  int rejected = 0;
  int last_transfer = -10;
  int transfer_cycle = 0;
  int last_window_cycle = 0;

  // Reference decision
  function automatic bit decide(input object_t o);
    int area;
    int width;
    int height;
    bit ok;
    area = o.count[1] + o.count[2] + o.count[3];
    width = o.x_span + 1;
    height = o.height;
    ok = !o.reserved && !o.oversize && area >= int'(area_min) && area <= int'(area_max);
    if (aspect_max != 0) ok = ok && width <= int'(aspect_max) * height && height <= int'(aspect_max) * width;
    if (share_class != 0) ok = ok && o.count[share_class] * 256 >= int'(share_min) * area;
    return ok;
  endfunction

  // Build the close record and the expected outcome
  task automatic close(input object_t o, input bit [15:0] issue, input bit force_no_window = 1'b0,
                       input bit stale = 1'b0);
    bit [7:0]  y_first8;
    int        y_first;
    int        first_valve;
    int        last_valve;
    bit        eject;
    bit        no_window;
    y_first8 = 8'((o.y_last - (o.height - 1)) & 255);
    y_first = (o.y_last - (o.height - 1)) & 2047;
    first_valve = o.x_min >> 3;
    last_valve = (o.x_min + o.x_span) >> 3;
    eject = decide(o);

    // Mark the close as obj_accum does, from the budget that is left now
    no_window = force_no_window || o.reserved || o.oversize || (last_valve - first_valve + 1 > int'(decide_budget));
    if (!o.reserved) begin
      expected_closed++;
      if (o.oversize) expected_oversize++;
    end
    if (eject) begin
      int n;
      n = last_valve - first_valve + 1;
      if (no_window || line_windows + n > 256) begin
        expected_drop_events++;
        expected_dropped += n;
      end else begin
        line_windows += n;
        expected_ejected++;
        for (int v = first_valve; v <= last_valve; v++) begin
          int s;
          window_t w;
          s = v % COLUMNS;
          w.valve = v;
          w.start = 11'((y_first + ((int'(o.first8[s]) - int'(y_first8)) & 255) + int'(eject_delay)) & 2047);
          w.finish = 11'((y_first + ((int'(o.last8[s]) - int'(y_first8)) & 255) + int'(eject_delay)) & 2047);
          w.last = (v == last_valve);
          w.issue = issue;
          w.stale = stale;
          expected_windows.push_back(w);
        end
      end
    end else begin
      rejected++;
    end
    @(negedge clk);
    close_valid = 1;
    close_stats = {1'b0, 12'(o.count[3]), 12'(o.count[2]), 12'(o.count[1]), o.oversize, y_first8,
                   7'(o.x_span), 11'(o.x_min)};
    for (int s = 0; s < COLUMNS; s++) close_outline[16*s +: 16] = {o.first8[s], o.last8[s]};
    close_y_last = 11'(o.y_last);
    close_reserved = o.reserved;
    close_issue_time = issue;
    close_no_window = no_window;
    close_stale = stale;
    do @(posedge clk); while (!close_ready);
    transfer_cycle = cycle;
    @(negedge clk);
    close_valid = 0;
    close_stats = {$urandom, $urandom};
    close_y_last = 11'($urandom);
    close_stale = 1'($urandom);
  endtask

  // A connected object with a plausible outline
  function automatic object_t make_object(input int x_min, input int x_span, input int height);
    object_t o;
    int y_first;
    o.x_min = x_min;
    o.x_span = x_span;
    o.height = height;
    o.y_last = $urandom_range(0, 2047);
    y_first = o.y_last - (height - 1);
    o.count[1] = $urandom_range(0, 300);
    o.count[2] = $urandom_range(0, 300);
    o.count[3] = $urandom_range(0, 300);
    if (o.count[1] + o.count[2] + o.count[3] == 0) o.count[1] = 1;
    o.reserved = 0;
    o.oversize = (((x_min + x_span) >> 3) - (x_min >> 3) > COLUMNS - 1) || height >= 256;
    for (int s = 0; s < COLUMNS; s++) begin
      int a;
      int b;
      a = $urandom_range(0, height - 1);
      b = $urandom_range(a, height - 1);
      o.first8[s] = 8'((y_first + a) & 255);
      o.last8[s] = 8'((y_first + b) & 255);
    end
    return o;
  endfunction

  // Check windows, the rate and the events
  always @(posedge clk) begin
    if (rst_n) begin
      if (win_valid && win_ready) begin
        window_t w;
        checks++;
        if (cycle - last_transfer < 2) fail("two windows within two cycles");
        last_transfer = cycle;
        last_window_cycle = cycle;
        if (expected_windows.size() == 0) begin
          fail($sformatf("unexpected window valve %0d", win_valve));
        end else begin
          w = expected_windows.pop_front();
          if (int'(win_valve) != w.valve || win_start != w.start || win_end != w.finish || win_last != w.last ||
              win_issue_time != w.issue || win_stale != w.stale)
            fail($sformatf("window valve %0d %0d..%0d last %b issue %0d stale %b, expected valve %0d %0d..%0d last %b issue %0d stale %b",
                           win_valve, win_start, win_end, win_last, win_issue_time, win_stale,
                           w.valve, w.start, w.finish, w.last, w.issue, w.stale));
        end
        windows_seen++;
      end
      seen_closed += ev_object_closed;
      seen_ejected += ev_object_ejected;
      seen_oversize += ev_oversize;
      seen_drop_events += ev_window_dropped;
      seen_dropped += ev_window_dropped ? windows_dropped_add : 0;
      if (!ev_window_dropped && windows_dropped_add != 0) fail("windows_dropped_add without the event");
      if (took_no_window && !close_ready) fail("not ready in the cycle after taking a close without windows");
    end
  end

  // Note a close without windows as it is taken
  logic took_no_window = 1'b0;
  always @(posedge clk) took_no_window <= close_valid && close_ready && close_no_window;

  task automatic settle(input string where);
    repeat (4) @(posedge clk);
    while (!decide_idle_part) @(posedge clk);
    repeat (4) @(posedge clk);
    checks += 6;
    if (expected_windows.size() != 0) fail($sformatf("%s: %0d windows missing", where, expected_windows.size()));
    if (seen_closed != expected_closed) fail($sformatf("%s: closed %0d, expected %0d", where, seen_closed, expected_closed));
    if (seen_ejected != expected_ejected) fail($sformatf("%s: ejected %0d, expected %0d", where, seen_ejected, expected_ejected));
    if (seen_oversize != expected_oversize) fail($sformatf("%s: oversize %0d, expected %0d", where, seen_oversize, expected_oversize));
    if (seen_drop_events != expected_drop_events) fail($sformatf("%s: drop events %0d, expected %0d", where, seen_drop_events, expected_drop_events));
    if (seen_dropped != expected_dropped) fail($sformatf("%s: windows dropped %0d, expected %0d", where, seen_dropped, expected_dropped));
    if (int'(decide_budget) != 256 - line_windows) fail($sformatf("%s: budget %0d, expected %0d", where, decide_budget, 256 - line_windows));
    $display("cycle %0d: %s checked (closed %0d, ejected %0d, rejected %0d, oversize %0d, windows %0d, dropped %0d)",
             cycle, where, seen_closed, seen_ejected, rejected, seen_oversize, windows_seen, seen_dropped);
  endtask

  task automatic tick();
    @(negedge clk);
    line_tick = 1;
    line_windows = 0;
    @(negedge clk);
    line_tick = 0;
  endtask

  // Send an object with given counts and shape, accepted or not by the rule
  task automatic shaped(input int width, input int height, input int c1, input int c2, input int c3);
    object_t o;
    o = make_object($urandom_range(0, 7), width - 1, height);
    o.count[1] = c1;
    o.count[2] = c2;
    o.count[3] = c3;
    close(o, 16'(cycle));
  endtask

  // Random backpressure on the window stream
  bit random_ready = 0;
  always @(negedge clk) win_ready = random_ready ? ($urandom_range(0, 2) != 0) : 1'b1;

  initial begin
    object_t o;
    $display("obj_decide unit test");
    repeat (3) @(negedge clk);
    rst_n = 1;
    repeat (2) @(negedge clk);

    // Area bounds
    area_min = 16'd100;
    area_max = 16'd500;
    shaped(10, 10, 99, 0, 0);
    shaped(10, 10, 100, 0, 0);
    shaped(10, 10, 200, 200, 100);
    shaped(10, 10, 200, 200, 101);
    shaped(10, 10, 0, 0, 4095);
    settle("area bounds");
    checks++;
    if (rejected != 3) fail($sformatf("area bounds: %0d rejected, expected 3", rejected));
    area_min = 16'd1;
    area_max = 16'hFFFF;

    // Aspect in both directions
    aspect_max = 4'd2;
    shaped(20, 10, 50, 0, 0);
    shaped(21, 10, 50, 0, 0);
    shaped(10, 20, 50, 0, 0);
    shaped(10, 21, 50, 0, 0);
    shaped(1, 1, 1, 0, 0);
    aspect_max = 4'd15;
    shaped(128, 9, 50, 0, 0);
    shaped(120, 8, 50, 0, 0);
    settle("aspect");
    aspect_max = 4'd0;
    shaped(128, 1, 50, 0, 0);
    settle("aspect disabled");

    // Class share
    share_class = 2'd2;
    share_min = 8'd128;
    shaped(8, 8, 50, 50, 0);
    shaped(8, 8, 51, 50, 0);
    shaped(8, 8, 0, 0, 100);
    settle("class share 2");
    share_class = 2'd3;
    share_min = 8'd255;
    shaped(8, 8, 0, 0, 100);
    shaped(8, 8, 1, 0, 255);
    settle("class share 3");
    share_class = 2'd1;
    share_min = 8'd1;
    shaped(8, 8, 1, 0, 255);
    shaped(8, 8, 0, 0, 4095);
    settle("class share 1");
    share_class = 2'd0;

    // Oversize and the reserved label
    o = make_object(9, 127, 10);
    close(o, 16'(cycle));
    o = make_object(0, 127, 10);
    o.oversize = 1;
    close(o, 16'(cycle));
    o = make_object(100, 20, 256);
    close(o, 16'(cycle));
    o = make_object(100, 20, 10);
    o.reserved = 1;
    close(o, 16'(cycle));
    o = make_object(100, 20, 10);
    o.reserved = 1;
    o.oversize = 1;
    close(o, 16'(cycle));
    settle("oversize and reserved");

    // Line budget: sixteen objects of 16 windows fit, the seventeenth is dropped whole
    tick();
    for (int k = 0; k < 17; k++) begin
      o = make_object(8 * (k % 4) * 16, 127 - 7, 20);
      close(o, 16'(cycle));
    end
    settle("line budget");
    o = make_object(0, 7, 20);
    close(o, 16'(cycle));
    settle("budget full");
    tick();
    o = make_object(64, 127 - 7, 20);
    close(o, 16'(cycle));
    settle("budget after line_tick");

    // A close read while the budget was spent is dropped after a line_tick too
    tick();
    o = make_object(64, 15, 20);
    close(o, 16'(cycle), 1'b1);
    settle("close without windows after line_tick");
    checks++;
    if (seen_drop_events != expected_drop_events || expected_drop_events == 0) fail("close without windows not dropped");

    // Reserved closes in a row, each taken with obj_decide ready in the next cycle
    for (int k = 0; k < 8; k++) begin
      o = make_object(8 * k, 8, 20);
      o.reserved = 1;
      close(o, 16'(cycle));
    end
    settle("closes without windows");

    // Close to last window of a 16-column object, window output always ready
    begin
      int took;
      tick();
      o = make_object(0, 127, 40);
      o.oversize = 0;
      o.x_min = 0;
      o.x_span = 127;
      close(o, 16'(cycle));
      settle("16-column object");
      took = last_window_cycle - transfer_cycle;
      $display("16-column object: close transfer to last window transfer %0d cycles", took);
      checks++;
      if (took > 32) fail("window generation over 32 cycles");
    end

    // A stale object between two current ones: every window of it, and none of theirs, is marked
    tick();
    o = make_object(0, 60, 12);
    close(o, 16'(cycle));
    o = make_object(200, 127, 30);
    o.oversize = 0;
    o.x_min = 200;
    o.x_span = 127;
    close(o, 16'(cycle), 1'b0, 1'b1);
    o = make_object(600, 40, 5);
    close(o, 16'(cycle));
    settle("stale object");

    // Random objects, configuration and backpressure, with line ticks
    random_ready = 1;
    for (int block = 0; block < 40; block++) begin
      area_min = 16'($urandom_range(0, 200));
      area_max = 16'($urandom_range(300, 1000));
      aspect_max = 4'($urandom_range(0, 4));
      share_class = 2'($urandom_range(0, 3));
      share_min = 8'($urandom_range(0, 140));
      eject_delay = 11'($urandom_range(0, 2047));
      tick();
      for (int k = 0; k < 40; k++) begin
        int width;
        width = $urandom_range(1, 140);
        o = make_object($urandom_range(0, 2047 - width), width - 1, $urandom_range(1, 256));
        o.reserved = ($urandom_range(0, 30) == 0);
        close(o, 16'($urandom), 1'b0, $urandom_range(0, 3) == 0);
        if ($urandom_range(0, 3) == 0) repeat ($urandom_range(1, 40)) @(negedge clk);
      end
      settle($sformatf("random block %0d", block));
    end

    // Reset in mid-object
    random_ready = 0;
    tick();
    o = make_object(0, 120, 20);
    close(o, 16'(cycle));
    repeat (7) @(negedge clk);
    rst_n = 0;
    expected_windows.delete();
    repeat (2) @(negedge clk);
    rst_n = 1;
    checks++;
    if (win_valid !== 0 || close_ready !== 1 || decide_idle_part !== 1) fail("state after reset");
    expected_closed = seen_closed;
    expected_ejected = seen_ejected;
    line_windows = 0;
    o = make_object(0, 30, 20);
    close(o, 16'(cycle));
    settle("after reset");

    if (errors == 0) $display("PASS (%0d checks)", checks);
    else $display("FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #(200_000_000);
    $display("FAIL (watchdog)");
    $finish;
  end

endmodule
