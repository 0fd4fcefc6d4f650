// Window queue unit testbench

`timescale 1ns/1ps

module win_queue_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        win_valid = 1'b0;
  logic        win_ready;
  logic [7:0]  win_valve = '0;
  logic [10:0] win_start = '0;
  logic [10:0] win_end = '0;
  logic        win_last = 1'b0;
  logic [15:0] win_issue_time = '0;
  logic [10:0] line_now = '0;
  logic [15:0] cycle_now;
  logic        win_stale = 1'b0;
  logic        scan_start = 1'b0;
  logic        scan_valid;
  logic [7:0]  scan_valve;
  logic        scan_on;
  logic        scan_done;
  logic        queue_ready;
  logic        insert_idle;
  logic        ev_window_written;
  logic        ev_late_window;
  logic        ev_window_dropped;
  logic        perf_rmw_valid;
  logic [3:0]  perf_rmw_cycles;
  logic        perf_close_valid;
  logic [7:0]  perf_close_cycles;

  always #3.499 clk = ~clk;

  logic test_enable = 1'b0;

  win_queue dut (.*);

  // Cycle counter shared with the design
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;
  assign cycle_now = cycle[15:0];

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

  // Reference queues
  bit        model_valid [256][8];
  bit [10:0] model_start [256][8];
  bit [10:0] model_end [256][8];

  function automatic int rel(input bit [10:0] x, input bit [10:0] line);
    int d;
    d = (int'(x) - int'(line)) & 2047;
    return (d >= 1024) ? d - 2048 : d;
  endfunction

  task automatic model_clear();
    for (int v = 0; v < 256; v++) begin
      for (int i = 0; i < 8; i++) begin
        model_valid[v][i] = 0;
        model_start[v][i] = 0;
        model_end[v][i] = 0;
      end
    end
  endtask

  // Insert by the literal rule: merge, sort by start, drop a ninth
  task automatic model_insert(input int v, input bit [10:0] s, input bit [10:0] e, input bit [10:0] line,
                              output bit late, output bit dropped, output bit written);
    bit [10:0] keep_start [9];
    bit [10:0] keep_end [9];
    bit        is_new [9];
    bit [10:0] new_start;
    bit [10:0] new_end;
    int        n;
    late = 0;
    dropped = 0;
    written = 0;
    if (rel(e, line) < 0) begin
      late = 1;
      return;
    end
    new_start = s;
    new_end = e;
    n = 0;
    for (int i = 0; i < 8; i++) begin
      if (!model_valid[v][i]) continue;
      if (rel(model_start[v][i], line) <= rel(e, line) + 1 && rel(s, line) <= rel(model_end[v][i], line) + 1) begin
        if (rel(model_start[v][i], line) < rel(new_start, line)) new_start = model_start[v][i];
        if (rel(model_end[v][i], line) > rel(new_end, line)) new_end = model_end[v][i];
      end else begin
        keep_start[n] = model_start[v][i];
        keep_end[n] = model_end[v][i];
        is_new[n] = 0;
        n++;
      end
    end
    keep_start[n] = new_start;
    keep_end[n] = new_end;
    is_new[n] = 1;
    n++;
    for (int i = 1; i < n; i++) begin
      for (int j = i; j > 0 && rel(keep_start[j], line) < rel(keep_start[j-1], line); j--) begin
        bit [10:0] ts;
        bit [10:0] te;
        bit        tn;
        ts = keep_start[j]; keep_start[j] = keep_start[j-1]; keep_start[j-1] = ts;
        te = keep_end[j]; keep_end[j] = keep_end[j-1]; keep_end[j-1] = te;
        tn = is_new[j]; is_new[j] = is_new[j-1]; is_new[j-1] = tn;
      end
    end
    written = 1;
    if (n == 9) begin
      dropped = 1;
      if (is_new[8]) written = 0;
      n = 8;
    end
    for (int i = 0; i < 8; i++) begin
      model_valid[v][i] = (i < n);
      model_start[v][i] = (i < n) ? keep_start[i] : 11'd0;
      model_end[v][i] = (i < n) ? keep_end[i] : 11'd0;
    end
  endtask

  task automatic model_scan(input int v, input bit [10:0] line, output bit on, output bit pop);
    on = model_valid[v][0] && rel(model_start[v][0], line) <= 0 && rel(model_end[v][0], line) >= 0;
    pop = model_valid[v][0] && rel(model_end[v][0], line) <= 0;
    if (pop) begin
      for (int i = 0; i < 7; i++) begin
        model_valid[v][i] = model_valid[v][i+1];
        model_start[v][i] = model_start[v][i+1];
        model_end[v][i] = model_end[v][i+1];
      end
      model_valid[v][7] = 0;
      model_start[v][7] = 0;
      model_end[v][7] = 0;
    end
  endtask

  // Compare every queue word in the RAMs with the reference
  task automatic compare_memory(input string where);
    int bad;
    bad = 0;
    for (int v = 0; v < 256; v++) begin
      logic [191:0] word;
      logic [191:0] expected;
      word = {dut.u_queue_ram2.u_mem.memory[v], dut.u_queue_ram1.u_mem.memory[v], dut.u_queue_ram0.u_mem.memory[v]};
      for (int i = 0; i < 8; i++) begin
        expected[24*i +: 24] = model_valid[v][i] ? {2'b10, model_start[v][i], model_end[v][i]} : 24'd0;
      end
      checks++;
      if (word !== expected) begin
        bad++;
        if (bad <= 4) fail($sformatf("%s: valve %0d word %h, expected %h", where, v, word, expected));
      end
    end
    $display("cycle %0d: memory compared after %s, %0d words differ", cycle, where, bad);
  endtask

  // Record of line_now per cycle
  bit [10:0] line_history [int];
  always @(posedge clk) line_history[cycle] = line_now;

  // Accepted inserts waiting to be applied to the reference in read order
  typedef struct {
    int        read_cycle;
    int        valve;
    bit [10:0] start;
    bit [10:0] finish;
    bit [10:0] line;
    bit        last;
    bit [15:0] issue;
    bit        stale;
  } insert_t;
  insert_t pending [$];

  typedef struct {
    bit written;
    bit late;
    bit dropped;
    bit rmw;
    bit close;
    bit [15:0] issue;
  } expect_t;
  expect_t expected [int];
  expect_t expected_perf [int];

  int inserts_applied = 0;
  int late_count = 0;
  int stale_count = 0;
  int dropped_count = 0;
  int written_count = 0;
  int scan_results = 0;
  int scans_done = 0;
  int rmw_max = 0;
  int close_max = 0;
  int pops = 0;
  int ons = 0;
  int scan_expect_valve = 0;
  bit scan_running = 0;
  int scan_start_cycle = 0;
  int scan_cycles_max = 0;

  task automatic apply_until(input int last_read);
    while (pending.size() > 0 && pending[0].read_cycle <= last_read) begin
      insert_t op;
      expect_t ex;
      bit late;
      bit dropped;
      bit written;
      op = pending.pop_front();
      if (op.stale) begin
        late = 1;
        dropped = 0;
        written = 0;
        stale_count++;
      end else begin
        model_insert(op.valve, op.start, op.finish, op.line, late, dropped, written);
      end
      ex = '{written: written, late: late, dropped: dropped, rmw: written, close: op.last, issue: op.issue};
      expected[op.read_cycle + 5] = ex;
      expected_perf[op.read_cycle + 6] = ex;
      inserts_applied++;
      late_count += late;
      dropped_count += dropped;
      written_count += written;
    end
  endtask

  // Monitor: reference in read order, then check scan results, events and figures
  always @(posedge clk) begin
    if (!rst_n) begin
      pending.delete();
      expected.delete();
      expected_perf.delete();
      scan_running = 0;
    end else begin
      int t;
      expect_t ex;
      t = cycle;
      if (win_valid && win_ready) begin
        pending.push_back('{read_cycle: t, valve: win_valve, start: win_start, finish: win_end,
                            line: line_now, last: win_last, issue: win_issue_time, stale: win_stale});
      end
      if (scan_valid) begin
        bit on;
        bit pop;
        apply_until(t - 5);
        checks++;
        if (!scan_running) fail("scan result without a scan");
        if (scan_valve != scan_expect_valve[7:0]) fail($sformatf("scan valve %0d, expected %0d", scan_valve, scan_expect_valve));
        model_scan(scan_valve, line_history[t - 4], on, pop);
        if (scan_on !== on) fail($sformatf("scan valve %0d on %b, expected %b (line %0d)", scan_valve, scan_on, on, line_history[t - 4]));
        if (pop) expected_perf[t + 2] = '{written: 0, late: 0, dropped: 0, rmw: 1, close: 0, issue: 0};
        scan_expect_valve++;
        scan_results++;
        pops += pop;
        ons += on;
      end
      apply_until(t - 4);
      if (scan_done) begin
        checks++;
        if (scan_expect_valve != 256) fail($sformatf("scan_done after %0d results", scan_expect_valve));
        scan_running = 0;
        scans_done++;
        if (t - scan_start_cycle > scan_cycles_max) scan_cycles_max = t - scan_start_cycle;
      end
      if (scan_start) begin
        checks++;
        if (scan_running) fail("scan_start before the previous scan finished");
        scan_running = 1;
        scan_expect_valve = 0;
        scan_start_cycle = t;
      end
      ex = expected.exists(t) ? expected[t] : '{written: 0, late: 0, dropped: 0, rmw: 0, close: 0, issue: 0};
      if (expected.exists(t)) expected.delete(t);
      checks++;
      if (ev_window_written !== ex.written) fail($sformatf("ev_window_written %b, expected %b", ev_window_written, ex.written));
      if (ev_late_window !== ex.late) fail($sformatf("ev_late_window %b, expected %b", ev_late_window, ex.late));
      if (ev_window_dropped !== ex.dropped) fail($sformatf("ev_window_dropped %b, expected %b", ev_window_dropped, ex.dropped));
      ex = expected_perf.exists(t) ? expected_perf[t] : '{written: 0, late: 0, dropped: 0, rmw: 0, close: 0, issue: 0};
      if (expected_perf.exists(t)) expected_perf.delete(t);
      if (perf_rmw_valid !== ex.rmw) fail($sformatf("perf_rmw_valid %b, expected %b", perf_rmw_valid, ex.rmw));
      if (perf_close_valid !== ex.close) fail($sformatf("perf_close_valid %b, expected %b", perf_close_valid, ex.close));
      if (perf_rmw_valid) begin
        if (perf_rmw_cycles > 5) fail($sformatf("read to write-back %0d cycles", perf_rmw_cycles));
        if (int'(perf_rmw_cycles) > rmw_max) rmw_max = perf_rmw_cycles;
      end
      if (perf_close_valid) begin
        int span;
        span = (t - 1 - int'(ex.issue)) & 16'hFFFF;
        if (span > 255) span = 255;
        if (int'(perf_close_cycles) != span) fail($sformatf("perf_close_cycles %0d, expected %0d", perf_close_cycles, span));
        if (int'(perf_close_cycles) > close_max) close_max = perf_close_cycles;
      end
    end
  end

  // Count forwards taken, to see that the cases were reached
  int forward_station = 0;
  int forward_coalesce = 0;
  int forward_mixed = 0;
  always @(posedge clk) begin
    if (dut.s_valid && dut.s_take_result && dut.s_insert != dut.k_insert) forward_mixed++;
    if (dut.s_valid && dut.s_forward && !dut.s_take_result) forward_station++;
    if (dut.s_valid && dut.s_take_result) forward_coalesce++;
  end

  // Window driver
  task automatic send(input int v, input int s, input int e, input bit last = 1, input bit [15:0] issue = 16'd0,
                      input bit stale = 0);
    @(negedge clk);
    win_valid = 1;
    win_valve = v[7:0];
    win_start = s[10:0];
    win_end = e[10:0];
    win_last = last;
    win_issue_time = issue;
    win_stale = stale;
    do @(posedge clk); while (!win_ready);
    @(negedge clk);
    win_valid = 0;
    win_stale = 0;
  endtask

  // Send back to back: the next window is offered as soon as one is taken
  task automatic send_burst(input int v, input int count, input int base, input int spread);
    @(negedge clk);
    for (int k = 0; k < count; k++) begin
      int s;
      s = base + $urandom_range(0, spread);
      win_valid = 1;
      win_valve = v[7:0];
      win_start = s[10:0];
      win_end = 11'(s + $urandom_range(0, 6));
      win_last = (k == count - 1);
      win_issue_time = cycle_now;
      do @(posedge clk); while (!win_ready);
      #0.5;
    end
    @(negedge clk);
    win_valid = 0;
  endtask

  task automatic wait_idle();
    repeat (12) @(posedge clk);
    while (!insert_idle || scan_running || dut.scan_active || dut.scan_pending) @(posedge clk);
    repeat (8) @(posedge clk);
  endtask

  task automatic new_line(input int delta = 1);
    @(negedge clk);
    line_now = line_now + delta[10:0];
    scan_start = 1;
    @(negedge clk);
    scan_start = 0;
  endtask

  task automatic do_reset();
    int start;
    @(negedge clk);
    rst_n = 0;
    model_clear();
    repeat (3) @(negedge clk);
    rst_n = 1;
    start = cycle;
    while (!queue_ready) @(posedge clk);
    checks++;
    if (cycle - start < 256 || cycle - start > 260) fail($sformatf("clear took %0d cycles", cycle - start));
    $display("cycle %0d: queues cleared in %0d cycles", cycle, cycle - start);
  endtask

  // Lines that run by themselves with a scan each
  bit auto_lines = 0;
  int line_period = 1428;
  initial begin
    forever begin
      @(negedge clk);
      if (auto_lines) begin
        repeat (line_period - 1) @(negedge clk);
        if (auto_lines) begin
          line_now = line_now + 11'd1;
          scan_start = 1;
          @(negedge clk);
          scan_start = 0;
        end
      end
    end
  end

  initial begin
    int v;
    int s;
    $display("win_queue unit test");

    // Clear from random RAM contents
    line_now = 11'd100;
    do_reset();
    new_line(0);
    wait_idle();
    compare_memory("initial clear");

    // Merge and order on one valve
    $display("cycle %0d: merge and order", cycle);
    send(3, 120, 125);
    send(3, 100, 110);
    send(3, 130, 140);
    send(3, 160, 162);
    send(3, 111, 119);
    send(3, 141, 141);
    send(3, 150, 152);
    send(3, 153, 158);
    wait_idle();
    compare_memory("merge and order");

    // Ninth window: the latest start, then one in the middle
    $display("cycle %0d: ninth window", cycle);
    for (int k = 0; k < 8; k++) send(5, 200 + 10 * k, 203 + 10 * k);
    send(5, 300, 305);
    send(5, 215, 216);
    send(5, 150, 155);
    wait_idle();
    compare_memory("ninth window");

    // Late windows: end behind line_now is dropped, end at line_now kept
    $display("cycle %0d: late windows", cycle);
    send(7, 90, 99);
    send(7, 95, 100);
    send(7, 2000, 50);
    send(7, 1500, 1600);
    wait_idle();
    compare_memory("late windows");

    // Stale windows are late wherever their lines lie, and leave the queue as it was: one that would
    // merge, one 1,017 lines ahead, one on the line, and a current one behind them
    $display("cycle %0d: stale windows", cycle);
    send(8, 110, 120);
    send(8, 115, 125, 1, 16'd0, 1);
    send(8, 1117, 1117, 1, 16'd0, 1);
    send(8, 100, 100, 1, 16'd0, 1);
    send(8, 130, 131);
    wait_idle();
    compare_memory("stale windows");
    checks++;
    if (stale_count != 3) fail($sformatf("%0d stale windows applied, expected 3", stale_count));

    // Back-to-back inserts on one valve
    $display("cycle %0d: back-to-back inserts", cycle);
    send_burst(9, 16, 105, 60);
    send_burst(9, 16, 105, 30);
    send_burst(10, 12, 180, 10);
    wait_idle();
    compare_memory("back-to-back inserts");

    // Pops and scans across lines, with inserts next to the scan position
    $display("cycle %0d: inserts against the scan", cycle);
    for (int n = 0; n < 40; n++) begin
      new_line(1);
      repeat ($urandom_range(0, 40)) @(negedge clk);
      for (int k = 0; k < 20; k++) begin
        int target;
        target = int'(dut.scan_next) + $urandom_range(0, 3) - 2;
        if (target < 0) target = 0;
        if (target > 255) target = 255;
        s = int'(line_now) + $urandom_range(0, 6) - 3;
        send(target, s, s + $urandom_range(0, 4), 1, cycle_now);
        repeat ($urandom_range(0, 12)) @(negedge clk);
      end
      wait_idle();
    end
    compare_memory("inserts against the scan");

    // Line wrap at 2048
    $display("cycle %0d: line wrap", cycle);
    line_now = 11'd2040;
    send(20, 2043, 3);
    send(20, 2046, 2047);
    send(20, 0, 1);
    send(20, 5, 9);
    send(21, 2030, 2045);
    send(21, 2047, 4);
    send(22, 1000, 1010);
    for (int n = 0; n < 16; n++) begin
      new_line(1);
      wait_idle();
      if (n == 4) compare_memory("line wrap");
    end

    // Random traffic on a few valves with lines running by themselves
    $display("cycle %0d: random traffic", cycle);
    line_period = 1000;
    auto_lines = 1;
    for (int k = 0; k < 3000; k++) begin
      int pick;
      pick = $urandom_range(0, 5);
      v = (pick == 0) ? 0 : (pick == 1) ? 1 : (pick == 2) ? 128 : (pick == 3) ? 255 : int'(dut.scan_next);
      s = int'(line_now) + $urandom_range(0, 60) - 4;
      send(v, s, s + $urandom_range(0, 8), $urandom_range(0, 1), cycle_now);
      repeat ($urandom_range(0, 8)) @(negedge clk);
    end
    auto_lines = 0;
    wait_idle();
    compare_memory("random traffic");

    // Full line budget: 256 inserts in one line period, the scan must still finish
    $display("cycle %0d: 256 inserts in a line", cycle);
    line_period = 1428;
    auto_lines = 1;
    repeat (2) begin
      @(posedge scan_start);
      for (int k = 0; k < 256; k++) begin
        v = $urandom_range(0, 255);
        s = int'(line_now) + $urandom_range(1, 300);
        send(v, s, s + $urandom_range(0, 30), 1, cycle_now);
      end
    end
    auto_lines = 0;
    wait_idle();
    compare_memory("line budget");

    // Reset in mid-traffic, then traffic in the first cycles after
    $display("cycle %0d: reset in mid-traffic", cycle);
    fork
      send_burst(40, 10, int'(line_now) + 5, 20);
      begin
        repeat (9) @(negedge clk);
        rst_n = 0;
        model_clear();
        repeat (2) @(negedge clk);
        rst_n = 1;
      end
    join
    send_burst(41, 6, int'(line_now) + 5, 20);
    new_line(1);
    wait_idle();
    compare_memory("reset in mid-traffic");

    checks++;
    if (pending.size() != 0) fail("inserts left unapplied");
    $display("inserts %0d (written %0d, late %0d, ninth dropped %0d), scan results %0d (on %0d, pops %0d), scans %0d",
             inserts_applied, written_count, late_count, dropped_count, scan_results, ons, pops, scans_done);
    $display("forwards taken: %0d from the write-back register, %0d from the rebuild stage", forward_station, forward_coalesce);
    $display("forwards between an insert and a scan of one valve: %0d", forward_mixed);
    if (forward_station == 0 || forward_coalesce == 0 || forward_mixed == 0) fail("a forward was never taken");
    $display("longest scan %0d cycles, worst read to write-back %0d cycles", scan_cycles_max, rmw_max);
    $display("FIGURE queue_rmw_cycles %0d", rmw_max);
    if (late_count == 0 || dropped_count == 0 || pops == 0 || ons == 0) fail("a case was not reached");
    if (errors == 0) $display("PASS (%0d checks)", checks);
    else $display("FAIL (%0d errors)", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(400_000_000);
    $display("FAIL (watchdog)");
    $finish;
  end

endmodule
