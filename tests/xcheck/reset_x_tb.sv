// Unknown outputs after reset
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD_NS = 6.998;
  localparam real PIX_PERIOD_NS = 10.0;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real LINE_NS = 10000.0;
  localparam int LINES = 5;

  logic       clk_core = 1'b0;
  logic       pix_clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       ring_rst_n = 1'b0;
  logic       pix_sol = 1'b0;
  logic       pix_valid = 1'b0;
  logic [7:0] pix_data = 8'd0;
  logic       ring_in_frame = 1'b0;
  logic       ring_in_data = 1'b0;
  logic       sect_sync = 1'b0;
  logic [7:0] valve_data;
  logic       valve_clk;
  logic       valve_latch;
  logic       ring_out_frame;
  logic       ring_out_data;
  logic       fault;

  logic watching = 1'b0;
  int unknown = 0;
  int frames_seen = 0;
  int latches_seen = 0;

  apurimac dut (
    .pix_clk(pix_clk),
    .pix_sol(pix_sol),
    .pix_valid(pix_valid),
    .pix_data(pix_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_frame(ring_in_frame),
    .ring_in_data(ring_in_data),
    .clk_core(clk_core),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .sect_sync(sect_sync),
    .valve_data(valve_data),
    .valve_clk(valve_clk),
    .valve_latch(valve_latch),
    .ring_out_frame(ring_out_frame),
    .ring_out_data(ring_out_data),
    .fault(fault)
  );

  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
  always #(PIX_PERIOD_NS / 2.0) pix_clk = ~pix_clk;
  always #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;

  // Check every output on every core edge once reset has acted
  always @(posedge clk_core) begin
    if (watching) begin
      if ($isunknown({valve_data, valve_clk, valve_latch, ring_out_frame, ring_out_data, fault})) begin
        if (unknown < 10) begin
          $display("xcheck: %0t ns: unknown output: valve_data %b valve_clk %b valve_latch %b ring_out %b%b fault %b",
                   $time, valve_data, valve_clk, valve_latch, ring_out_frame, ring_out_data, fault);
        end
        unknown++;
      end
    end
  end

  always @(posedge valve_latch) if (watching) latches_seen++;
  always @(posedge ring_out_frame) if (watching) frames_seen++;

  // Send one ring frame: hop 0, read of register address
  task automatic ring_read(input logic [7:0] address);
    logic [47:0] frame;
    frame = {4'd0, 1'b0, 1'b0, 2'b00, address, 32'd0};
    for (int k = 47; k >= 0; k--) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data = frame[k];
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = 1'b0;
  endtask

  // Send one line of beats with a block of class-1 pixels per 64 beats
  task automatic send_line(input int line);
    for (int beat = 0; beat < 512; beat++) begin
      @(negedge pix_clk);
      pix_valid = 1'b1;
      pix_sol = (beat == 0);
      pix_data = ((beat % 64) < 3 + line) ? 8'h55 : 8'h00;
    end
    @(negedge pix_clk);
    pix_valid = 1'b0;
    pix_sol = 1'b0;
  endtask

  initial begin
    $display("xcheck: reset held for 300 ns");
    #300;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // Judge outputs once the reset synchronizers and the valve clock divider have run
    repeat (8) @(posedge clk_core);
    watching = 1'b1;
    $display("xcheck: watching outputs from %0t ns", $time);

    fork
      begin
        for (int line = 0; line < LINES; line++) begin
          sect_sync = 1'b1;
          #100;
          sect_sync = 1'b0;
          #400;
          send_line(line);
          #(LINE_NS - 500.0 - 512.0 * PIX_PERIOD_NS - 20.0);
          $display("xcheck: line %0d sent", line);
        end
      end
      begin
        #3000;
        ring_read(8'h00);
        #2000;
        ring_read(8'h02);
      end
    join

    #2000;
    $display("xcheck: %0d valve latches, %0d ring frames out, %0d unknown samples", latches_seen, frames_seen, unknown);
    if (latches_seen < LINES - 1) begin
      $display("xcheck: FAIL, too few valve frames");
      unknown++;
    end
    if (frames_seen != 2) begin
      $display("xcheck: FAIL, expected 2 forwarded ring frames");
      unknown++;
    end
    if (unknown == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

endmodule
