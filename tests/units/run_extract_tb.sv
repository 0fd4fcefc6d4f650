// run_extract unit testbench

`timescale 1ns/1ps

module run_extract_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        beat_valid = 1'b0;
  logic        beat_ready;
  logic [8:0]  beat_index = 9'd0;
  logic [7:0]  beat_data = 8'd0;
  logic [10:0] line_now = 11'd5;
  logic        pipe_ready = 1'b0;
  logic        tok_valid;
  logic        tok_ready = 1'b0;
  logic        tok_kind;
  logic [10:0] tok_line;
  logic        tok_stale;
  logic [10:0] tok_start;
  logic [10:0] tok_end;
  logic [11:0] tok_count1;
  logic [11:0] tok_count2;
  logic [11:0] tok_count3;
  logic        extract_active;
  logic        extract_waiting;
  logic        extract_held;
  logic        front_open;
  logic [10:0] front_line;
  logic        front_stale;
  logic [11:0] front_start;
  logic        ev_beat_lost;
  logic [9:0]  beats_lost_add;
  logic        ev_run_dropped;

  always #3.499 clk = ~clk;

  logic test_enable = 1'b0;

  run_extract dut (.*);

  typedef struct packed {
    logic        kind;
    logic [10:0] line;
    logic [10:0] start;
    logic [10:0] finish;
    logic [11:0] count1;
    logic [11:0] count2;
    logic [11:0] count3;
    logic        stale;
  } token_t;

  int errors = 0;
  int tokens_checked = 0;
  int ready_percent = 70;
  int idle_percent = 0;
  bit present_enable = 1'b1;

  // Reference model state
  token_t      expected [$];
  bit          model_resync = 1'b1;
  bit          model_line_open = 1'b0;
  int          model_last = 0;
  int          model_line = 0;
  int          model_runs = 0;
  bit          model_run_open = 1'b0;
  int          model_start = 0;
  int          model_count [4];
  int          model_lost = 0;
  int          model_dropped = 0;
  int          seen_lost = 0;
  int          seen_dropped = 0;
  int          line_total = 0;
  int          model_line_total = 0;
  int          stale_seen = 0;

  // Beats waiting for the DUT: {new_line, index, data}
  logic [17:0] beat_queue [$];

  task automatic model_close_run(input int finish);
    token_t item;
    if (model_run_open) begin
      model_run_open = 1'b0;
      if (model_runs < 256) begin
        item.kind = 1'b0;
        item.line = 11'(model_line);
        item.start = 11'(model_start);
        item.finish = 11'(finish);
        item.count1 = 12'(model_count[1]);
        item.count2 = 12'(model_count[2]);
        item.count3 = 12'(model_count[3]);
        item.stale = line_total - model_line_total >= 1024;
        expected.push_back(item);
        model_runs++;
      end else begin
        model_dropped++;
      end
    end
  endtask

  task automatic model_line_end();
    token_t item;
    item = '0;
    item.kind = 1'b1;
    item.line = 11'(model_line);
    item.stale = line_total - model_line_total >= 1024;
    expected.push_back(item);
    model_line_open = 1'b0;
  endtask

  task automatic model_beat(input int index, input logic [7:0] data);
    if (!pipe_ready) begin
      return;
    end
    if (model_resync) begin
      if (index != 0) begin
        return;
      end
      model_resync = 1'b0;
    end
    if (model_line_open && index <= model_last) begin
      model_close_run(model_last * 4 + 3);
      model_lost += 511 - model_last;
      model_line_end();
    end else if (model_line_open && index > model_last + 1) begin
      model_close_run(model_last * 4 + 3);
      model_lost += index - model_last - 1;
    end
    if (!model_line_open) begin
      model_line_open = 1'b1;
      model_line = int'(line_now);
      model_line_total = line_total;
      model_runs = 0;
      model_lost += index;
    end
    for (int pixel = 0; pixel < 4; pixel++) begin
      int class_code;
      class_code = int'(data[2*pixel +: 2]);
      if (class_code != 0) begin
        if (!model_run_open) begin
          model_run_open = 1'b1;
          model_start = index * 4 + pixel;
          model_count[1] = 0;
          model_count[2] = 0;
          model_count[3] = 0;
        end
        model_count[class_code]++;
      end else begin
        model_close_run(index * 4 + pixel - 1);
      end
    end
    model_last = index;
    if (index == 511) begin
      model_close_run(2047);
      model_line_end();
    end
  endtask

  // Present beats to the DUT and run the model on each
  always @(posedge clk) begin
    if (!beat_valid || beat_ready) begin
      beat_valid <= 1'b0;
      if (present_enable && beat_queue.size() != 0 && $urandom_range(99) >= idle_percent) begin
        logic [17:0] item;
        item = beat_queue.pop_front();
        if (item[17]) begin
          line_now = line_now + 11'd1;
          line_total++;
        end
        beat_valid <= 1'b1;
        beat_index <= item[16:8];
        beat_data <= item[7:0];
        model_beat(int'(item[16:8]), item[7:0]);
      end
    end
    tok_ready <= ($urandom_range(99) < ready_percent);
  end

  // Compare tokens
  always @(posedge clk) begin
    if (tok_valid && tok_ready) begin
      token_t want;
      tokens_checked++;
      if (expected.size() == 0) begin
        $display("ERROR: unexpected token kind %0d line %0d %0d..%0d", tok_kind, tok_line, tok_start, tok_end);
        errors++;
      end else begin
        want = expected.pop_front();
        if (tok_kind !== want.kind || tok_line !== want.line || tok_stale !== want.stale) begin
          $display("ERROR: token kind %0d line %0d stale %0d, expected kind %0d line %0d stale %0d", tok_kind, tok_line,
                   tok_stale, want.kind, want.line, want.stale);
          errors++;
        end else if (want.kind == 1'b0 && {tok_start, tok_end, tok_count1, tok_count2, tok_count3} !==
                     {want.start, want.finish, want.count1, want.count2, want.count3}) begin
          $display("ERROR: run %0d..%0d counts %0d %0d %0d, expected %0d..%0d counts %0d %0d %0d",
                   tok_start, tok_end, tok_count1, tok_count2, tok_count3,
                   want.start, want.finish, want.count1, want.count2, want.count3);
          errors++;
        end
      end
    end
    if (tok_valid && tok_ready && tok_stale) begin
      stale_seen++;
    end
    if (ev_beat_lost) begin
      seen_lost += int'(beats_lost_add);
    end
    if (ev_run_dropped) begin
      seen_dropped++;
    end
  end

  // Pixel pattern generator: runs with a chosen density
  function automatic logic [7:0] random_beat(input int density);
    logic [7:0] data;
    for (int pixel = 0; pixel < 4; pixel++) begin
      if ($urandom_range(99) < density) begin
        data[2*pixel +: 2] = 2'($urandom_range(3, 1));
      end else begin
        data[2*pixel +: 2] = 2'd0;
      end
    end
    return data;
  endfunction

  logic [7:0] previous_beat = 8'd0;

  function automatic logic [7:0] sticky_beat(input int density);
    logic [7:0] data;
    for (int pixel = 0; pixel < 4; pixel++) begin
      logic [1:0] left_code;
      left_code = (pixel == 0) ? previous_beat[7:6] : data[2*pixel-2 +: 2];
      if ($urandom_range(99) < 85) begin
        data[2*pixel +: 2] = (left_code == 2'd0) ? 2'd0 : 2'($urandom_range(3, 1));
        if (left_code == 2'd0 && $urandom_range(99) < density / 4) begin
          data[2*pixel +: 2] = 2'($urandom_range(3, 1));
        end
      end else begin
        data[2*pixel +: 2] = ($urandom_range(99) < density) ? 2'($urandom_range(3, 1)) : 2'd0;
      end
    end
    previous_beat = data;
    return data;
  endfunction

  task automatic queue_beat(input bit new_line, input int index, input logic [7:0] data);
    beat_queue.push_back({new_line, 9'(index), data});
  endtask

  task automatic queue_line(input int first, input int last, input int density, input int skip_percent, input bit sticky);
    bit first_beat;
    first_beat = 1'b1;
    for (int index = first; index <= last; index++) begin
      if (!first_beat && $urandom_range(99) < skip_percent) begin
        continue;
      end
      queue_beat(first_beat, index, sticky ? sticky_beat(density) : random_beat(density));
      first_beat = 1'b0;
    end
  endtask

  task automatic settle();
    while (beat_queue.size() != 0 || beat_valid) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
  endtask

  task automatic check_section(input string name);
    settle();
    if (expected.size() != 0) begin
      $display("ERROR: %s: %0d tokens missing", name, expected.size());
      errors += expected.size();
      expected.delete();
    end
    if (seen_lost != model_lost) begin
      $display("ERROR: %s: beats lost %0d, expected %0d", name, seen_lost, model_lost);
      errors++;
    end
    if (seen_dropped != model_dropped) begin
      $display("ERROR: %s: runs dropped %0d, expected %0d", name, seen_dropped, model_dropped);
      errors++;
    end
    $display("run_extract: %s done, %0d tokens, %0d beats lost, %0d runs dropped", name, tokens_checked, seen_lost, seen_dropped);
  endtask

  // Strobe the line count while the link sends nothing
  task automatic pause_strobes(input int count);
    settle();
    repeat (count) begin
      @(negedge clk);
      line_now = line_now + 11'd1;
      line_total++;
    end
  endtask

  // Send a line that stops at beat 200 with a run open, pause, then a full line, whose beat 0 ends it
  task automatic held_line(input int strobes);
    for (int index = 0; index <= 200; index++) begin
      queue_beat(index == 0, index, (index >= 198) ? 8'hFF : random_beat(30));
    end
    pause_strobes(strobes);
    queue_line(0, 511, 30, 0, 1'b0);
  endtask

  int cycles;

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    pipe_ready <= 1'b1;
    repeat (3) @(posedge clk);

    $display("run_extract: beats ahead of index 0 are dropped after reset");
    queue_line(37, 60, 50, 0, 1'b0);
    check_section("resync after reset");

    $display("run_extract: random lines");
    for (int line = 0; line < 24; line++) begin
      queue_line(0, 511, (line % 4) * 30 + 5, 0, line[0]);
    end
    check_section("random lines");

    $display("run_extract: lost beats, short lines and late starts");
    idle_percent = 20;
    for (int line = 0; line < 16; line++) begin
      int first;
      int last;
      first = (line % 3 == 0) ? int'($urandom_range(40)) : 0;
      last = (line % 4 == 1) ? int'($urandom_range(511, first)) : 511;
      queue_line(first, last, 40, 5, 1'b1);
    end
    check_section("lost beats");

    $display("run_extract: a repeated index starts a new line");
    queue_line(0, 100, 60, 0, 1'b0);
    queue_line(100, 511, 60, 0, 1'b0);
    queue_line(0, 511, 60, 0, 1'b0);
    check_section("repeated index");

    $display("run_extract: more than 256 runs in a line");
    for (int index = 0; index < 512; index++) begin
      queue_beat(index == 0, index, 8'b00_01_00_11);
    end
    queue_line(0, 511, 30, 0, 1'b1);
    check_section("run limit");

    $display("run_extract: one run across the whole line");
    for (int index = 0; index < 512; index++) begin
      queue_beat(index == 0, index, 8'b11_10_01_11);
    end
    for (int index = 0; index < 512; index++) begin
      queue_beat(index == 0, index, (index == 200) ? 8'd0 : 8'hFF);
    end
    check_section("long runs");

    $display("run_extract: lines held open over a pause of the link");
    idle_percent = 0;
    held_line(1000);
    held_line(2049);
    check_section("pause");
    if (stale_seen == 0) begin
      $display("ERROR: no stale token seen");
      errors++;
    end
    $display("run_extract: %0d stale tokens", stale_seen);

    $display("run_extract: pipe_ready low in mid-line");
    idle_percent = 0;
    queue_line(0, 300, 50, 0, 1'b1);
    settle();
    pipe_ready <= 1'b0;
    model_resync = 1'b1;
    model_line_open = 1'b0;
    model_run_open = 1'b0;
    @(posedge clk);
    queue_line(301, 400, 50, 0, 1'b1);
    settle();
    pipe_ready <= 1'b1;
    @(posedge clk);
    queue_line(401, 511, 50, 0, 1'b1);
    queue_line(0, 511, 50, 0, 1'b1);
    check_section("pipe_ready");

    $display("run_extract: one beat a cycle on a sparse line");
    ready_percent = 100;
    idle_percent = 0;
    for (int index = 0; index < 512; index++) begin
      queue_beat(index == 0, index, (index % 3 == 0) ? 8'b00_01_10_00 : 8'd0);
    end
    cycles = 0;
    while (beat_queue.size() != 0 || beat_valid) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles > 516) begin
      $display("ERROR: sparse line took %0d cycles", cycles);
      errors++;
    end
    $display("run_extract: sparse line took %0d cycles", cycles);
    check_section("throughput");

    $display("run_extract: two runs closing in one beat");
    ready_percent = 50;
    for (int index = 0; index < 512; index++) begin
      queue_beat(index == 0, index, 8'($urandom));
    end
    check_section("dense random");

    $display("run_extract: pipeline reset in mid-line, a line in the first cycle after it");
    ready_percent = 50;
    queue_line(0, 511, 50, 0, 1'b1);
    while (beat_queue.size() > 300) begin
      @(posedge clk);
    end
    present_enable = 1'b0;
    @(posedge clk);
    while (beat_valid) begin
      @(posedge clk);
    end
    rst_n <= 1'b0;
    @(posedge clk);
    beat_queue.delete();
    expected.delete();
    model_resync = 1'b1;
    model_line_open = 1'b0;
    model_run_open = 1'b0;
    seen_lost = model_lost;
    seen_dropped = model_dropped;
    repeat (3) @(posedge clk);
    @(negedge clk);
    queue_line(0, 511, 50, 0, 1'b1);
    present_enable = 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    check_section("pipeline reset");

    if (tokens_checked < 1000) begin
      $display("ERROR: only %0d tokens checked", tokens_checked);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS run_extract");
    end else begin
      $fatal(1, "FAIL run_extract: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL run_extract: watchdog");
  end

endmodule
