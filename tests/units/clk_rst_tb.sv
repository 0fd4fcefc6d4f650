// Clock and reset testbench

`timescale 1ns/1ps

module clk_rst_tb;

  logic clk_core = 1'b0;
  logic pix_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic pix_reset_bit = 1'b0;
  logic pipe_reset_bit = 1'b0;
  logic pix_clk_muxed;
  logic ring_clk_muxed;
  logic valve_div;
  logic core_rst_n;
  logic pix_rst_n;
  logic pix_core_rst_n;
  logic pipe_rst_n;
  logic ring_rst_n_sync;
  logic valve_rst_n;

  always #3.499 clk_core = ~clk_core;
  always #5.0 pix_clk = ~pix_clk;
  always #20.0 ring_clk = ~ring_clk;

  clk_rst dut (.*);

  int errors = 0;

  task automatic expect_resets(input logic [5:0] want, input string name);
    logic [5:0] seen;
    seen = {core_rst_n, pix_rst_n, pix_core_rst_n, pipe_rst_n, ring_rst_n_sync, valve_rst_n};
    if (seen !== want) begin
      $display("ERROR: %s: resets core,pix,pix_core,pipe,ring,valve = %b, expected %b", name, seen, want);
      errors++;
    end
  endtask

  // Count rising edges of the clocks over a window
  int core_edges;
  int valve_edges;
  int pix_edges;
  int ring_edges;
  bit counting = 1'b0;

  always @(posedge clk_core) if (counting) core_edges++;
  always @(posedge valve_div) if (counting) valve_edges++;
  always @(posedge pix_clk_muxed) if (counting) pix_edges++;
  always @(posedge ring_clk_muxed) if (counting) ring_edges++;

  task automatic count_edges();
    core_edges = 0;
    valve_edges = 0;
    pix_edges = 0;
    ring_edges = 0;
    counting = 1'b1;
    #800;
    counting = 1'b0;
  endtask

  int cycles;

  initial begin
    $display("clk_rst: rst_n low from power-up resets every domain");
    #100;
    expect_resets(6'b000000, "rst_n low from time zero");

    $display("clk_rst: release in the order of the domains");
    @(negedge clk_core);
    rst_n = 1'b1;
    cycles = 0;
    while (core_rst_n !== 1'b1) begin
      @(posedge clk_core);
      #0.1;
      cycles++;
    end
    if (cycles != 2) begin
      $display("ERROR: core_rst_n released after %0d clk_core edges", cycles);
      errors++;
    end
    if (pipe_rst_n !== 1'b1 || pix_core_rst_n !== 1'b1) begin
      $display("ERROR: pipe_rst_n or pix_core_rst_n not released with core_rst_n");
      errors++;
    end
    if (valve_rst_n !== 1'b0) begin
      $display("ERROR: valve_rst_n released before the divider ran");
      errors++;
    end
    #200;
    expect_resets(6'b111111, "after release");

    $display("clk_rst: valve_div is clk_core divided by four");
    count_edges();
    if (valve_edges < core_edges / 4 - 1 || valve_edges > core_edges / 4 + 1) begin
      $display("ERROR: %0d valve_div edges for %0d clk_core edges", valve_edges, core_edges);
      errors++;
    end
    if (pix_edges != 80 || ring_edges != 20) begin
      $display("ERROR: pix_clk_muxed %0d edges, ring_clk_muxed %0d edges in 800 ns", pix_edges, ring_edges);
      errors++;
    end
    @(posedge valve_div);
    cycles = 0;
    while (valve_div === 1'b1) begin
      @(posedge clk_core);
      #0.1;
      cycles++;
    end
    if (cycles != 2) begin
      $display("ERROR: valve_div high for %0d clk_core cycles", cycles);
      errors++;
    end

    $display("clk_rst: every reset asserts at once with rst_n");
    #3;
    rst_n = 1'b0;
    #1;
    expect_resets(6'b000000, "rst_n falling");
    #100;
    @(negedge clk_core);
    rst_n = 1'b1;
    #300;
    expect_resets(6'b111111, "after the second release");

    $display("clk_rst: pix_reset_bit resets both FIFO sides alone");
    @(posedge clk_core);
    pix_reset_bit <= 1'b1;
    @(posedge clk_core);
    #0.1;
    expect_resets(6'b100111, "pix_reset_bit set");
    pix_reset_bit <= 1'b0;
    #100;
    expect_resets(6'b111111, "pix_reset_bit cleared");

    $display("clk_rst: pipe_reset_bit resets the pipeline alone");
    @(posedge clk_core);
    pipe_reset_bit <= 1'b1;
    @(posedge clk_core);
    #0.1;
    expect_resets(6'b111011, "pipe_reset_bit set");
    pipe_reset_bit <= 1'b0;
    @(posedge clk_core);
    #0.1;
    expect_resets(6'b111011, "pipe_rst_n one edge after the bit cleared");
    #50;
    expect_resets(6'b111111, "pipe_reset_bit cleared");

    $display("clk_rst: ring_rst_n resets the ring domain alone");
    #3;
    ring_rst_n = 1'b0;
    #1;
    expect_resets(6'b111101, "ring_rst_n low");
    ring_rst_n = 1'b1;
    #200;
    expect_resets(6'b111111, "ring_rst_n released");

    $display("clk_rst: shift mode takes clk_core and the raw rst_n");
    test_mode = 1'b1;
    #1;
    count_edges();
    if (valve_edges != core_edges || pix_edges != core_edges || ring_edges != core_edges) begin
      $display("ERROR: shift mode clocks %0d %0d %0d for %0d clk_core edges", valve_edges, pix_edges, ring_edges, core_edges);
      errors++;
    end
    pix_reset_bit = 1'b1;
    pipe_reset_bit = 1'b1;
    ring_rst_n = 1'b0;
    #100;
    expect_resets(6'b111111, "reset bits and ring_rst_n masked in shift mode");
    test_mode = 1'b0;
    pix_reset_bit = 1'b0;
    pipe_reset_bit = 1'b0;
    ring_rst_n = 1'b1;
    #0.1;
    expect_resets(6'b111111, "synchronizers untouched by the reset inputs in shift mode");
    test_mode = 1'b1;
    pix_reset_bit = 1'b1;
    pipe_reset_bit = 1'b1;
    ring_rst_n = 1'b0;
    #100;
    rst_n = 1'b0;
    #1;
    expect_resets(6'b000000, "rst_n low in shift mode");
    rst_n = 1'b1;
    #1;
    expect_resets(6'b111111, "rst_n high in shift mode, no synchronizer delay");
    pix_reset_bit = 1'b0;
    pipe_reset_bit = 1'b0;
    ring_rst_n = 1'b1;

    if (errors == 0) begin
      $display("PASS clk_rst");
    end else begin
      $fatal(1, "FAIL clk_rst: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100us;
    $fatal(1, "FAIL clk_rst: watchdog");
  end

endmodule
