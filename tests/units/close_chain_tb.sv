// Close to window latency through obj_decide and win_queue

`timescale 1ns/1ps

module close_chain_tb;

  localparam int COLUMNS = ejs_pkg::OUTLINE_COLUMNS;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  close_valid = 1'b0;
  logic                  close_ready;
  logic [63:0]           close_stats = '0;
  logic [16*COLUMNS-1:0] close_outline = '0;
  logic [10:0]           close_y_last = '0;
  logic                  close_reserved = 1'b0;
  logic [15:0]           close_issue_time = '0;
  logic                  close_stale = 1'b0;
  logic                  line_tick = 1'b0;
  logic [10:0]           line_now = 11'd500;
  logic [15:0]           cycle_now;
  logic                  scan_start = 1'b0;
  logic                  win_valid;
  logic                  win_ready;
  logic [7:0]            win_valve;
  logic [10:0]           win_start;
  logic [10:0]           win_end;
  logic                  win_last;
  logic [15:0]           win_issue_time;
  logic                  win_stale;
  logic                  decide_idle_part;
  logic                  ev_object_closed;
  logic                  ev_object_ejected;
  logic                  ev_oversize;
  logic                  ev_decide_dropped;
  logic [4:0]            windows_dropped_add;
  logic                  scan_valid;
  logic [7:0]            scan_valve;
  logic                  scan_on;
  logic                  scan_done;
  logic                  queue_ready;
  logic                  insert_idle;
  logic                  ev_window_written;
  logic                  ev_late_window;
  logic                  ev_queue_dropped;
  logic                  perf_rmw_valid;
  logic [3:0]            perf_rmw_cycles;
  logic                  perf_close_valid;
  logic [7:0]            perf_close_cycles;

  always #3.499 clk = ~clk;

  obj_decide u_obj_decide (
    .clk, .rst_n, .test_enable(1'b0), .close_valid, .close_ready, .close_stats, .close_outline, .close_y_last, .close_reserved,
    .close_issue_time, .close_no_window(1'b0), .close_stale, .line_tick, .eject_delay(11'd300), .area_min(16'd1), .area_max(16'hFFFF),
    .aspect_max(4'd0), .share_class(2'd0), .share_min(8'd0), .win_valid, .win_ready, .win_valve, .win_start,
    .win_end, .win_last, .win_issue_time, .win_stale, .decide_idle_part, .ev_object_closed, .ev_object_ejected, .ev_oversize,
    .ev_window_dropped(ev_decide_dropped), .windows_dropped_add
  );

  win_queue u_win_queue (
    .clk, .rst_n, .test_enable(1'b0), .win_valid, .win_ready, .win_valve, .win_start, .win_end, .win_last, .win_issue_time,
    .win_stale,
    .line_now, .cycle_now, .scan_start, .scan_valid, .scan_valve, .scan_on, .scan_done, .queue_ready,
    .insert_idle, .ev_window_written, .ev_late_window, .ev_window_dropped(ev_queue_dropped), .perf_rmw_valid,
    .perf_rmw_cycles, .perf_close_valid, .perf_close_cycles
  );

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;
  assign cycle_now = cycle[15:0];

  int errors = 0;
  int written = 0;
  int objects = 0;
  int close_max = 0;
  int close_min = 1000;
  int rmw_max = 0;
  int late = 0;
  bit late_expected = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      written += ev_window_written;
      late += ev_late_window;
      if ((ev_late_window && !late_expected) || ev_queue_dropped || ev_decide_dropped) begin
        errors++;
        $display("ERROR cycle %0d: window lost", cycle);
      end
      if (perf_close_valid) begin
        objects++;
        if (perf_close_cycles > close_max) close_max = perf_close_cycles;
        if (perf_close_cycles < close_min) close_min = perf_close_cycles;
      end
      if (perf_rmw_valid && perf_rmw_cycles > rmw_max) rmw_max = perf_rmw_cycles;
    end
  end

  // Lines with a scan each, as the valve scan starts them
  initial begin
    forever begin
      repeat (1428) @(negedge clk);
      line_now = line_now + 11'd1;
      line_tick = 1;
      scan_start = 1;
      @(negedge clk);
      line_tick = 0;
      scan_start = 0;
    end
  end

  // Close a 16-column object: issue at the given cycle, record on close_* four cycles later
  // (accumulator read 2, stations 2)
  task automatic close16(input int column);
    int issue;
    issue = cycle;
    repeat (4) @(negedge clk);
    close_valid = 1;
    close_stats = {1'b0, 12'd0, 12'd0, 12'd200, 1'b0, 8'((line_now - 11'd39) & 255), 7'd127, 11'(8 * column)};
    for (int s = 0; s < COLUMNS; s++) close_outline[16*s +: 16] = {8'((line_now - 11'd39 + 11'(s)) & 255), 8'(line_now & 255)};
    close_y_last = line_now;
    close_issue_time = issue[15:0];
    do @(posedge clk); while (!close_ready);
    @(negedge clk);
    close_valid = 0;
  endtask

  initial begin
    $display("close to window chain test");
    repeat (3) @(negedge clk);
    rst_n = 1;
    while (!queue_ready) @(negedge clk);

    // Single objects issued on both parities, into idle paths and behind a running scan
    for (int k = 0; k < 12; k++) begin
      repeat (k % 2 + 20) @(negedge clk);
      close16(k * 2);
      while (!(decide_idle_part && insert_idle)) @(negedge clk);
      repeat (2) @(negedge clk);
    end
    $display("cycle %0d: single objects %0d, close to last window %0d..%0d cycles", cycle, objects, close_min, close_max);

    // Sixteen objects closing on one line, issued every 32 cycles
    @(posedge scan_start);
    repeat (20) @(negedge clk);
    for (int k = 0; k < 16; k++) begin
      fork
        close16(k * 16 % 240);
      join_none
      repeat (32) @(negedge clk);
    end
    while (!(decide_idle_part && insert_idle)) @(negedge clk);
    repeat (10) @(negedge clk);
    $display("cycle %0d: objects %0d, windows written %0d", cycle, objects, written);
    $display("FIGURE close_to_window_cycles %0d", close_max);
    $display("FIGURE queue_rmw_cycles %0d", rmw_max);
    if (written != 16 * 28) begin
      errors++;
      $display("ERROR windows written %0d, expected %0d", written, 16 * 28);
    end
    if (close_max > 43 || rmw_max > 5) begin
      errors++;
      $display("ERROR over budget");
    end

    // A stale object of 6 x 3 pixels under valve 150, whose last line lies 1,331 lines back, so that
    // its window ended 1,031 lines ago and reads 1,017 lines ahead: late, and nothing written
    begin
      int written_before = written;
      late_expected = 1'b1;
      @(posedge line_tick);
      repeat (20) @(negedge clk);
      close_valid = 1;
      close_stats = {1'b0, 12'd0, 12'd0, 12'd18, 1'b0, 8'((line_now - 11'd1333) & 255), 7'd5, 11'd1200};
      close_outline = '0;
      close_outline[16 * (150 % COLUMNS) +: 16] = {8'((line_now - 11'd1333) & 255), 8'((line_now - 11'd1331) & 255)};
      close_y_last = line_now - 11'd1331;
      close_issue_time = cycle_now;
      close_stale = 1;
      do @(posedge clk); while (!close_ready);
      @(negedge clk);
      close_valid = 0;
      close_stale = 0;
      while (!(decide_idle_part && insert_idle)) @(negedge clk);
      repeat (4) @(negedge clk);
      $display("cycle %0d: stale object, %0d late windows, %0d written", cycle, late, written - written_before);
      if (late != 1 || written != written_before) begin
        errors++;
        $display("ERROR stale object: %0d late windows and %0d written, expected 1 and 0", late,
                 written - written_before);
      end
    end
    if (errors == 0) $display("PASS");
    else $display("FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #(50_000_000);
    $display("FAIL (watchdog)");
    $finish;
  end

endmodule
