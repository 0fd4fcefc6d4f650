// pix_rx unit testbench

`timescale 1ns/1ps

module pix_rx_tb;

  logic       pix_clk = 1'b0;
  logic       clk = 1'b0;
  logic       pix_rst_n = 1'b0;
  logic       rst_n = 1'b0;
  logic       pix_sol = 1'b0;
  logic       pix_valid = 1'b0;
  logic [7:0] pix_data = 8'd0;
  logic       beat_valid;
  logic       beat_ready = 1'b0;
  logic [8:0] beat_index;
  logic [7:0] beat_data;

  int errors = 0;
  int received = 0;
  logic [16:0] expected [$];
  bit check_enable = 1'b1;
  int ready_percent = 90;
  logic [7:0] beat_value;

  always #5.0 pix_clk = ~pix_clk;
  always #3.499 clk = ~clk;

  logic test_enable = 1'b0;
  logic backlog_high;
  logic backlog_near;

  pix_rx dut (.*);

  // Check every transfer against the expected beats
  always @(posedge clk) begin
    if (beat_valid && beat_ready && check_enable) begin
      received++;
      if (expected.size() == 0) begin
        $display("ERROR: unexpected beat index %0d data %02x", beat_index, beat_data);
        errors++;
      end else begin
        logic [16:0] want;
        want = expected.pop_front();
        if ({beat_index, beat_data} !== want) begin
          $display("ERROR: beat index %0d data %02x, expected index %0d data %02x", beat_index, beat_data, want[16:8], want[7:0]);
          errors++;
        end
      end
    end
  end

  // Randomize the read side
  always @(posedge clk) begin
    beat_ready <= ($urandom_range(99) < ready_percent);
  end

  // Drive the link from a queue of {valid, sol, data}
  logic [9:0] link_queue [$];

  always @(posedge pix_clk) begin
    if (link_queue.size() != 0) begin
      logic [9:0] item;
      item = link_queue.pop_front();
      pix_valid <= item[9];
      pix_sol <= item[8];
      pix_data <= item[7:0];
    end else begin
      pix_valid <= 1'b0;
      pix_sol <= 1'b0;
    end
  end

  task automatic idle_pix(input int cycles);
    repeat (cycles) @(posedge pix_clk);
  endtask

  task automatic wait_sent();
    while (link_queue.size() != 0) begin
      @(posedge pix_clk);
    end
    @(posedge pix_clk);
  endtask

  // Queue a line of beats 0..count-1 and expect those below keep_limit
  task automatic queue_line(input int count, input int keep_limit, input bit with_sol, input int gap_percent);
    for (int beat = 0; beat < count; beat++) begin
      beat_value = 8'($urandom);
      while ($urandom_range(99) < gap_percent) begin
        link_queue.push_back(10'd0);
      end
      if (beat < keep_limit) begin
        expected.push_back({9'(beat), beat_value});
      end
      link_queue.push_back({1'b1, with_sol && beat == 0, beat_value});
    end
  endtask

  task automatic send_line(input int count, input int keep_limit, input bit with_sol, input int gap_percent);
    queue_line(count, keep_limit, with_sol, gap_percent);
    wait_sent();
  endtask

  task automatic drain(input int cycles);
    repeat (cycles) @(posedge clk);
    if (expected.size() != 0) begin
      $display("ERROR: %0d beats never arrived", expected.size());
      errors += expected.size();
      expected.delete();
    end
  endtask

  // Reset both domains
  // Drives land 1 ps after the clock edge, because Verilator gives a register
  // on a gated clock the new value of a drive made by a task at its edge.
  task automatic reset_both();
    pix_rst_n <= #1ps 1'b0;
    rst_n <= #1ps 1'b0;
    repeat (3) @(posedge pix_clk);
    pix_rst_n <= #1ps 1'b1;
    @(posedge clk);
    rst_n <= #1ps 1'b1;
  endtask

  initial begin
    reset_both();
    idle_pix(5);

    $display("pix_rx: beats before the first line start are dropped");
    send_line(20, 0, 1'b0, 0);
    idle_pix(10);
    drain(50);
    if (received != 0) begin
      $display("ERROR: %0d beats passed before pix_sol", received);
      errors++;
    end

    $display("pix_rx: three full lines with gaps");
    repeat (3) begin
      send_line(512, 512, 1'b1, 20);
      idle_pix(30);
    end
    drain(200);

    $display("pix_rx: beats above index 511 are dropped");
    send_line(530, 512, 1'b1, 0);
    drain(200);

    $display("pix_rx: lines of different length, back to back");
    send_line(100, 100, 1'b1, 0);
    send_line(7, 7, 1'b1, 0);
    send_line(512, 512, 1'b1, 0);
    drain(200);

    $display("pix_rx: full FIFO keeps the first 129 beats of a stalled line");
    ready_percent = 0;
    idle_pix(5);
    send_line(512, 129, 1'b1, 0);
    idle_pix(20);
    ready_percent = 100;
    drain(300);

    $display("pix_rx: reading resumes normally after the overflow");
    ready_percent = 90;
    send_line(512, 512, 1'b1, 10);
    drain(200);

    $display("pix_rx: reset in mid-line, resume at the next pix_sol");
    check_enable = 1'b0;
    fork
      begin
        send_line(300, 0, 1'b1, 0);
      end
      begin
        idle_pix(150);
        reset_both();
        received = 0;
        check_enable = 1'b1;
      end
    join
    drain(100);
    if (received != 0) begin
      $display("ERROR: %0d beats of the broken line passed after the reset", received);
      errors++;
    end
    received = 0;
    send_line(200, 0, 1'b0, 0);
    drain(100);
    if (received != 0) begin
      $display("ERROR: %0d beats without pix_sol passed after the reset", received);
      errors++;
    end
    send_line(512, 512, 1'b1, 5);
    drain(200);

    $display("pix_rx: a pixel reset flushes the FIFO");
    ready_percent = 0;
    send_line(40, 0, 1'b1, 0);
    check_enable = 1'b0;
    @(posedge clk);
    rst_n <= #1ps 1'b0;
    pix_rst_n <= #1ps 1'b0;
    repeat (2) @(posedge clk);
    rst_n <= #1ps 1'b1;
    pix_rst_n <= #1ps 1'b1;
    repeat (10) @(posedge clk);
    if (beat_valid !== 1'b0) begin
      $display("ERROR: beat_valid set after a flush");
      errors++;
    end
    check_enable = 1'b1;
    ready_percent = 90;
    send_line(512, 512, 1'b1, 0);
    drain(200);

    $display("pix_rx: a line that starts in the first cycle after a reset");
    pix_rst_n <= #1ps 1'b0;
    rst_n <= #1ps 1'b0;
    repeat (3) @(posedge pix_clk);
    @(negedge pix_clk);
    queue_line(512, 512, 1'b1, 0);
    @(posedge pix_clk);
    pix_rst_n <= #1ps 1'b1;
    rst_n <= #1ps 1'b1;
    wait_sent();
    drain(200);

    if (errors == 0) begin
      $display("PASS pix_rx");
    end else begin
      $fatal(1, "FAIL pix_rx: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "FAIL pix_rx: watchdog");
  end

endmodule
