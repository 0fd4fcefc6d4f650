// Valve scan and valve link unit testbench

`timescale 1ns/1ps

module valve_scan_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pipe_rst_n = 1'b0;
  logic        valve_div = 1'b0;
  logic        valve_rst_n = 1'b0;
  logic        sect_sync = 1'b0;
  logic        line_tick;
  logic [10:0] line_now;
  logic        scan_start;
  logic        scan_valid = 1'b0;
  logic [7:0]  scan_valve = '0;
  logic        scan_on = 1'b0;
  logic        scan_done = 1'b0;
  logic        frame_enable = 1'b1;
  logic        pipe_ready;

  // The pipeline counts as ready whenever it is out of reset here
  assign pipe_ready = pipe_rst_n;
  logic [7:0]  valve_lane;
  logic        valve_latch;

  localparam realtime HALF = 3.499ns;

  logic test_enable = 1'b0;

  valve_scan dut (.*);

  // Core clock, and valve_div at a quarter of it, slightly late or early against the core edge
  real skew = 0.3;
  initial begin
    if ($test$plusargs("early")) skew = -0.3;
    forever #(HALF) clk = ~clk;
  end
  initial begin
    #(HALF + skew * 1ns);
    forever begin
      valve_div = 1'b1;
      #(4 * HALF);
      valve_div = 1'b0;
      #(4 * HALF);
    end
  end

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

  // Line strobe, asynchronous to the core clock
  int sync_edges = 0;
  int ticks = 0;
  int expected_line = 0;
  int last_tick = -100;

  task automatic strobe(input int high_ns, input int low_ns);
    #(high_ns * 1ns + $urandom_range(0, 997) * 1ps);
    sect_sync = 1;
    sync_edges++;
    #(low_ns * 1ns + $urandom_range(0, 997) * 1ps);
    sect_sync = 0;
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      checks++;
      if (scan_start !== (line_tick & pipe_rst_n)) fail("scan_start not with line_tick");
      if (line_tick) begin
        ticks++;
        expected_line = (expected_line + 1) & 2047;
        if (cycle - last_tick < 3) fail("line_tick closer than the strobe allows");
        last_tick = cycle;
      end
      if (int'(line_now) != expected_line) fail($sformatf("line_now %0d, expected %0d", line_now, expected_line));
    end
  end

  // Scan results in the order and rate of the queue engine
  bit [255:0] state = '0;
  bit [255:0] frames_expected [$];
  int scan_limit = 256;
  bit fixed_pattern = 0;
  bit respond = 1;

  always @(posedge clk) begin
    if (!pipe_rst_n || !frame_enable) state = '0;
    if (scan_valid && frame_enable && pipe_rst_n) state[scan_valve] = scan_on;
    if (scan_done && pipe_rst_n) frames_expected.push_back(frame_enable ? state : '0);
    if (dut.idle_done) frames_expected.push_back(frame_enable ? state : '0);
  end

  initial begin
    forever begin
      @(posedge clk);
      if (scan_start && respond) begin
        int count;
        count = scan_limit;
        repeat (5) @(negedge clk);
        // Stop answering once the pipeline is reset, as the queue engine does
        for (int v = 0; v < count && pipe_rst_n; v++) begin
          scan_valid = 1;
          scan_valve = v[7:0];
          scan_on = fixed_pattern ? v[0] ^ v[5] : 1'($urandom_range(0, 1));
          @(negedge clk);
          scan_valid = 0;
          @(negedge clk);
        end
        scan_done = pipe_rst_n;
        @(negedge clk);
        scan_done = 0;
      end
    end
  end

  // Count cycles in which a finished scan waits for the shifter
  int waits = 0;
  always @(posedge clk) if (dut.frame_pending && (dut.frame_request || dut.frame_ack)) waits++;

  // Board side: sample lanes and latch on the falling edge of valve_clk
  bit [7:0] samples [$];
  int frames_seen = 0;
  int all_off_frames = 0;
  int latch_run = 0;

  always @(negedge valve_div) begin
    if (valve_rst_n) begin
      if (valve_latch) begin
        bit [255:0] frame;
        checks++;
        latch_run++;
        if (latch_run > 1) fail("valve_latch longer than one valve_clk cycle");
        if (valve_lane !== 8'd0) fail("lanes not 0 during the latch");
        if (samples.size() < 32) fail($sformatf("latch after %0d bits", samples.size()));
        for (int i = 0; i < int'(samples.size()) - 32; i++) begin
          if (samples[i] !== 8'd0) fail("lanes not 0 while idle");
        end
        for (int b = 0; b < 32; b++) begin
          bit [7:0] sample;
          sample = samples[samples.size() - 32 + b];
          for (int k = 0; k < 8; k++) frame[32 * k + 31 - b] = sample[k];
        end
        samples.delete();
        if (frames_expected.size() == 0) begin
          fail("frame without a scan");
        end else begin
          bit [255:0] want;
          want = frames_expected.pop_front();
          if (frame !== want) fail($sformatf("frame %h, expected %h", frame, want));
        end
        frames_seen++;
        if (frame == '0) all_off_frames++;
      end else begin
        latch_run = 0;
        samples.push_back(valve_lane);
      end
    end
  end

  task automatic lines(input int count, input int period_ns);
    for (int n = 0; n < count; n++) strobe(period_ns / 2, period_ns - period_ns / 2);
  endtask

  task automatic wait_frames();
    int waited;
    waited = 0;
    #(200 * 2 * HALF);
    while (frames_expected.size() != 0 && waited < 2000) begin
      #(2 * HALF);
      waited++;
    end
    if (frames_expected.size() != 0) fail($sformatf("%0d frames never sent", frames_expected.size()));
    frames_expected.delete();
    #(40 * 2 * HALF);
  endtask

  initial begin
    $display("valve_scan unit test, valve_div %s the core edge", (skew < 0) ? "ahead of" : "behind");
    #(10 * HALF);
    rst_n = 1;
    pipe_rst_n = 1;
    valve_rst_n = 1;

    // Lines with full scans and frames
    lines(6, 5000);
    wait_frames();
    $display("cycle %0d: %0d lines, %0d frames", cycle, ticks, frames_seen);

    // Frames all-off while frame_enable is 0
    frame_enable = 0;
    lines(3, 5000);
    wait_frames();
    frame_enable = 1;
    lines(2, 5000);
    wait_frames();
    $display("cycle %0d: all-off frames %0d", cycle, all_off_frames);
    checks++;
    if (all_off_frames < 3) fail("frame_enable=0 gave frames with valves on");

    // A scan that ends while the shifter is busy waits for the latch
    fixed_pattern = 1;
    lines(1, 5000);
    wait_frames();
    scan_limit = 3;
    waits = 0;
    lines(2, 300);
    wait_frames();
    checks++;
    if (waits == 0) fail("no scan waited for the shifter");
    scan_limit = 256;
    fixed_pattern = 0;
    $display("cycle %0d: short scans done, %0d frames, waited %0d cycles", cycle, frames_seen, waits);

    // Pipeline reset alone: line_now keeps counting
    lines(1, 5000);
    wait_frames();
    #(3 * HALF);
    pipe_rst_n = 0;
    lines(2, 600);
    pipe_rst_n = 1;
    lines(3, 5000);
    wait_frames();
    $display("cycle %0d: after pipeline reset, line %0d", cycle, line_now);

    // Line numbers wrap at 2048
    respond = 0;
    lines(2060 - ticks, 160);
    respond = 1;
    lines(2, 5000);
    wait_frames();
    checks++;
    if (ticks != sync_edges) fail($sformatf("%0d ticks for %0d strobe edges", ticks, sync_edges));
    $display("cycle %0d: %0d ticks for %0d strobe edges, line_now %0d, %0d frames", cycle, ticks, sync_edges, line_now, frames_seen);

    // Core reset clears line_now
    rst_n = 0;
    pipe_rst_n = 0;
    valve_rst_n = 0;
    #(6 * HALF);
    checks++;
    if (line_now !== 11'd0 || valve_lane !== 8'd0 || valve_latch !== 1'b0) fail("outputs not cleared by reset");
    expected_line = 0;
    rst_n = 1;
    pipe_rst_n = 1;
    valve_rst_n = 1;
    lines(3, 5000);
    wait_frames();

    if (frames_seen < 20) fail("too few frames");
    if (errors == 0) $display("PASS (%0d checks, %0d frames)", checks, frames_seen);
    else $display("FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #(20_000_000ns);
    $display("FAIL (watchdog)");
    $finish;
  end

endmodule
