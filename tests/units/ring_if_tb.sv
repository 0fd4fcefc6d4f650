// Register ring and register file testbench

`timescale 1ns/1ps

module ring_if_tb;

  logic        ring_clk = 1'b0;
  logic        clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_in_frame = 1'b0;
  logic        ring_in_data = 1'b0;
  logic        ring_out_frame;
  logic        ring_out_data;
  logic        reg_req_valid;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  logic [10:0] eject_delay;
  logic [15:0] area_min;
  logic [15:0] area_max;
  logic [3:0]  aspect_max;
  logic [1:0]  share_class;
  logic [7:0]  share_min;
  logic        valve_enable;
  logic        pix_reset_bit;
  logic        pipe_reset_bit;
  logic        ev_beat_lost = 1'b0;
  logic [9:0]  beats_lost_add = 10'd0;
  logic        ev_run_dropped = 1'b0;
  logic        ev_label_exhausted = 1'b0;
  logic        ev_window_dropped = 1'b0;
  logic [4:0]  windows_dropped_add = 5'd0;
  logic        ev_queue_window_dropped = 1'b0;
  logic        ev_oversize = 1'b0;
  logic        ev_late_window = 1'b0;
  logic        ev_object_closed = 1'b0;
  logic        ev_object_ejected = 1'b0;
  logic        ev_window_written = 1'b0;
  logic        perf_line_valid = 1'b0;
  logic [11:0] perf_line_busy = 12'd0;
  logic [11:0] perf_line_elapsed = 12'd0;
  logic        perf_close_wait_valid = 1'b0;
  logic [11:0] perf_close_wait = 12'd0;
  logic        perf_rmw_valid = 1'b0;
  logic [3:0]  perf_rmw_cycles = 4'd0;
  logic        perf_close_valid = 1'b0;
  logic [7:0]  perf_close_cycles = 8'd0;
  logic        pipe_ready = 1'b0;
  logic [10:0] line_now = 11'h123;
  logic        fault;

  always #20.0 ring_clk = ~ring_clk;
  always #3.499 clk = ~clk;

  logic test_enable = 1'b0;

  ring_if u_ring_if (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_frame(ring_in_frame),
    .ring_in_data(ring_in_data),
    .ring_out_frame(ring_out_frame),
    .ring_out_data(ring_out_data),
    .clk(clk),
    .core_rst_n(core_rst_n),
    .test_enable(test_enable),
    .reg_req_valid(reg_req_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  reg_file u_reg_file (
    .clk(clk),
    .rst_n(core_rst_n),
    .*
  );

  int errors = 0;
  int accesses = 0;
  int ring_cycle = 0;
  int last_in_cycle = 0;
  int first_out_cycle = 0;
  logic [47:0] out_shift;
  int out_bits = 0;
  bit allow_short = 1'b0;
  logic [47:0] out_frames [$];
  int out_delays [$];

  always @(posedge ring_clk) begin
    ring_cycle++;
  end

  always @(posedge clk) begin
    if (reg_req_valid) begin
      accesses++;
    end
  end

  // Collect forwarded frames on the falling edge
  always @(negedge ring_clk) begin
    if (ring_out_frame) begin
      if (out_bits == 0) begin
        first_out_cycle = ring_cycle;
      end
      out_shift = {out_shift[46:0], ring_out_data};
      out_bits++;
    end else if (out_bits != 0) begin
      if (out_bits != 48 && !allow_short) begin
        $display("ERROR: forwarded frame of %0d bits", out_bits);
        errors++;
      end
      out_frames.push_back(out_shift);
      out_delays.push_back(first_out_cycle - last_in_cycle);
      out_bits = 0;
    end
  end

  task automatic send_bits(input logic [63:0] bits, input int length);
    for (int bit_index = length - 1; bit_index >= 0; bit_index--) begin
      @(negedge ring_clk);
      ring_in_frame <= 1'b1;
      ring_in_data <= bits[bit_index];
    end
    last_in_cycle = ring_cycle;
    @(negedge ring_clk);
    ring_in_frame <= 1'b0;
    ring_in_data <= 1'b0;
  endtask

  function automatic logic [47:0] frame(input logic [3:0] hop, input bit write, input bit served,
                                         input logic [7:0] addr, input logic [31:0] data);
    return {hop, write, served, 2'b00, addr, data};
  endfunction

  task automatic gap(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // Send one frame and return what comes out
  task automatic transact(input logic [47:0] frame_in, output logic [47:0] frame_out);
    send_bits({16'd0, frame_in}, 48);
    gap(66);
    if (out_frames.size() != 1) begin
      $display("ERROR: %0d frames forwarded for one frame", out_frames.size());
      errors++;
      frame_out = '0;
      out_frames.delete();
      out_delays.delete();
    end else begin
      int delay;
      frame_out = out_frames.pop_front();
      delay = out_delays.pop_front();
      if (delay > 12) begin
        $display("ERROR: frame forwarded %0d ring cycles after its last bit", delay);
        errors++;
      end
    end
  endtask

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] data);
    logic [47:0] result;
    transact(frame(4'd0, 1'b1, 1'b0, addr, data), result);
    if (result !== frame(4'd0, 1'b1, 1'b1, addr, data)) begin
      $display("ERROR: write of %02x came back as %012x", addr, result);
      errors++;
    end
  endtask

  task automatic read_reg(input logic [7:0] addr, output logic [31:0] data);
    logic [47:0] result;
    transact(frame(4'd0, 1'b0, 1'b0, addr, 32'hDEAD_BEEF), result);
    if (result[47:32] !== {4'd0, 1'b0, 1'b1, 2'b00, addr}) begin
      $display("ERROR: read of %02x came back with header %04x", addr, result[47:32]);
      errors++;
    end
    data = result[31:0];
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [31:0] want, input string name);
    logic [31:0] value;
    read_reg(addr, value);
    if (value !== want) begin
      $display("ERROR: %s (%02x) reads %08x, expected %08x", name, addr, value, want);
      errors++;
    end
  endtask

  task automatic core_pulse(input int which, input int amount);
    @(negedge clk);
    case (which)
      0: begin ev_beat_lost = 1'b1; beats_lost_add = 10'(amount); end
      1: ev_run_dropped = 1'b1;
      2: ev_label_exhausted = 1'b1;
      3: begin ev_window_dropped = 1'b1; windows_dropped_add = 5'(amount); end
      4: ev_oversize = 1'b1;
      5: ev_late_window = 1'b1;
      6: ev_object_closed = 1'b1;
      7: ev_object_ejected = 1'b1;
      8: ev_window_written = 1'b1;
      9: ev_queue_window_dropped = 1'b1;
      default: begin end
    endcase
    @(negedge clk);
    ev_beat_lost = 1'b0;
    ev_run_dropped = 1'b0;
    ev_label_exhausted = 1'b0;
    ev_window_dropped = 1'b0;
    ev_oversize = 1'b0;
    ev_late_window = 1'b0;
    ev_object_closed = 1'b0;
    ev_object_ejected = 1'b0;
    ev_window_written = 1'b0;
    ev_queue_window_dropped = 1'b0;
  endtask

  task automatic expect_no_output(input string name, input int start_accesses);
    gap(70);
    if (out_frames.size() != 0) begin
      $display("ERROR: %s: %0d frames forwarded", name, out_frames.size());
      errors++;
      out_frames.delete();
      out_delays.delete();
    end
    if (accesses != start_accesses) begin
      $display("ERROR: %s: register accessed", name);
      errors++;
    end
  endtask

  logic [47:0] result;
  logic [31:0] value;
  int start_accesses;

  // Test sequence
  // The core reset is released on a falling edge, because Verilator gives a
  // register on a gated clock the new value of a drive made by a task at its edge.
  initial begin
    repeat (3) @(negedge clk);
    core_rst_n <= 1'b1;
    gap(2);
    ring_rst_n <= 1'b1;
    gap(2);

    $display("ring: reset values");
    expect_reg(8'h00, 32'h454A_5301, "ID");
    expect_reg(8'h01, 32'h0000_0004, "CONTROL");
    expect_reg(8'h02, 32'h0000_0001, "STATUS");
    expect_reg(8'h03, 32'h0000_3F00, "FAULT_MASK");
    expect_reg(8'h04, 32'd300, "EJECT_DELAY");
    expect_reg(8'h05, 32'd1, "AREA_MIN");
    expect_reg(8'h06, 32'h0000_FFFF, "AREA_MAX");
    expect_reg(8'h07, 32'd0, "ASPECT_MAX");
    expect_reg(8'h08, 32'd0, "SHARE");
    expect_reg(8'h10, 32'h0000_0123, "LINE_COUNT");
    for (int addr = 8'h11; addr <= 8'h19; addr++) begin
      expect_reg(8'(addr), 32'd0, "counter");
    end
    for (int addr = 8'h20; addr <= 8'h24; addr++) begin
      expect_reg(8'(addr), 32'd0, "maximum");
    end

    $display("ring: configuration writes");
    write_reg(8'h01, 32'hFFFF_FFFB);
    if ({valve_enable, pipe_reset_bit, pix_reset_bit} !== 3'b011) begin
      $display("ERROR: CONTROL outputs %b", {valve_enable, pipe_reset_bit, pix_reset_bit});
      errors++;
    end
    expect_reg(8'h01, 32'h0000_0003, "CONTROL");
    write_reg(8'h01, 32'h0000_0004);
    write_reg(8'h04, 32'hFFFF_FFFF);
    expect_reg(8'h04, 32'h0000_07FF, "EJECT_DELAY");
    write_reg(8'h05, 32'h1234_5678);
    write_reg(8'h06, 32'h8765_4321);
    write_reg(8'h07, 32'hFFFF_FFF9);
    write_reg(8'h08, 32'hABCD_1203);
    expect_reg(8'h05, 32'h0000_5678, "AREA_MIN");
    expect_reg(8'h06, 32'h0000_4321, "AREA_MAX");
    expect_reg(8'h07, 32'h0000_0009, "ASPECT_MAX");
    expect_reg(8'h08, 32'h0000_1203, "SHARE");
    if (eject_delay !== 11'h7FF || area_min !== 16'h5678 || area_max !== 16'h4321 ||
        aspect_max !== 4'h9 || share_class !== 2'd3 || share_min !== 8'h12) begin
      $display("ERROR: configuration outputs do not follow the writes");
      errors++;
    end
    write_reg(8'h00, 32'h0);
    expect_reg(8'h00, 32'h454A_5301, "ID after a write");
    write_reg(8'h30, 32'h5555_5555);
    expect_reg(8'h30, 32'h0, "unlisted address");
    write_reg(8'h11, 32'h5555_5555);
    expect_reg(8'h11, 32'h0, "OBJECTS_CLOSED after a write");

    $display("ring: frames for other chips");
    transact(frame(4'd3, 1'b1, 1'b0, 8'h04, 32'd17), result);
    if (result !== frame(4'd2, 1'b1, 1'b0, 8'h04, 32'd17)) begin
      $display("ERROR: hop frame came back as %012x", result);
      errors++;
    end
    transact(frame(4'd0, 1'b1, 1'b1, 8'h04, 32'd18), result);
    if (result !== frame(4'd0, 1'b1, 1'b1, 8'h04, 32'd18)) begin
      $display("ERROR: served frame came back as %012x", result);
      errors++;
    end
    transact(frame(4'd15, 1'b0, 1'b1, 8'h00, 32'd19), result);
    if (result !== frame(4'd14, 1'b0, 1'b1, 8'h00, 32'd19)) begin
      $display("ERROR: served hop frame came back as %012x", result);
      errors++;
    end
    expect_reg(8'h04, 32'h0000_07FF, "EJECT_DELAY after foreign frames");

    $display("ring: frames of the wrong length");
    start_accesses = accesses;
    send_bits({16'd0, frame(4'd0, 1'b1, 1'b0, 8'h04, 32'd5)} >> 1, 47);
    expect_no_output("47-bit frame", start_accesses);
    send_bits({15'd0, frame(4'd0, 1'b1, 1'b0, 8'h04, 32'd5), 1'b0}, 49);
    expect_no_output("49-bit frame", start_accesses);
    expect_reg(8'h04, 32'h0000_07FF, "EJECT_DELAY after bad frames");

    $display("ring: frames 16 cycles apart");
    send_bits({16'd0, frame(4'd0, 1'b1, 1'b0, 8'h05, 32'd77)}, 48);
    gap(16);
    send_bits({16'd0, frame(4'd0, 1'b0, 1'b0, 8'h05, 32'd0)}, 48);
    gap(70);
    if (out_frames.size() != 2) begin
      $display("ERROR: %0d frames forwarded for two", out_frames.size());
      errors++;
    end else if (out_frames[1] !== frame(4'd0, 1'b0, 1'b1, 8'h05, 32'd77)) begin
      $display("ERROR: back-to-back read gave %012x", out_frames[1]);
      errors++;
    end
    out_frames.delete();
    out_delays.delete();

    $display("ring: sticky status, fault and counters");
    pipe_ready = 1'b1;
    expect_reg(8'h02, 32'h0, "STATUS with pipe_ready");
    core_pulse(0, 5);
    core_pulse(0, 7);
    repeat (3) @(posedge clk);
    if (fault !== 1'b1) begin
      $display("ERROR: fault not set by beat_lost");
      errors++;
    end
    expect_reg(8'h02, 32'h0000_0100, "STATUS beat_lost");
    expect_reg(8'h14, 32'd12, "BEATS_LOST");
    write_reg(8'h02, 32'h0000_0000);
    expect_reg(8'h02, 32'h0000_0100, "STATUS after writing zero");
    write_reg(8'h02, 32'h0000_0100);
    expect_reg(8'h02, 32'h0000_0000, "STATUS after clear");
    if (fault !== 1'b0) begin
      $display("ERROR: fault still set after clear");
      errors++;
    end
    for (int which = 1; which <= 9; which++) begin
      core_pulse(which, 3);
    end
    expect_reg(8'h02, 32'h0000_3E00, "STATUS all events");
    expect_reg(8'h11, 32'd1, "OBJECTS_CLOSED");
    expect_reg(8'h12, 32'd1, "OBJECTS_EJECTED");
    expect_reg(8'h13, 32'd1, "WINDOWS_WRITTEN");
    expect_reg(8'h15, 32'd1, "RUNS_DROPPED");
    expect_reg(8'h16, 32'd1, "LABEL_EXHAUST");
    expect_reg(8'h17, 32'd4, "WINDOWS_DROPPED");
    expect_reg(8'h18, 32'd1, "OVERSIZE_COUNT");
    expect_reg(8'h19, 32'd1, "LATE_WINDOWS");
    @(negedge clk);
    ev_window_dropped = 1'b1;
    windows_dropped_add = 5'd20;
    ev_queue_window_dropped = 1'b1;
    @(negedge clk);
    ev_window_dropped = 1'b0;
    ev_queue_window_dropped = 1'b0;
    expect_reg(8'h17, 32'd25, "WINDOWS_DROPPED with both sources");
    write_reg(8'h03, 32'h0000_0000);
    repeat (3) @(posedge clk);
    if (fault !== 1'b0) begin
      $display("ERROR: fault set with an empty mask");
      errors++;
    end
    write_reg(8'h03, 32'h0000_2000);
    repeat (3) @(posedge clk);
    if (fault !== 1'b1) begin
      $display("ERROR: fault clear with late_window masked in");
      errors++;
    end
    write_reg(8'h02, 32'h0000_2000);
    repeat (3) @(posedge clk);
    if (fault !== 1'b0) begin
      $display("ERROR: fault set after late_window was cleared");
      errors++;
    end
    write_reg(8'h03, 32'h0000_3F00);
    write_reg(8'h02, 32'h0000_3F00);

    $display("ring: counters saturate");
    for (int pulse = 0; pulse < 70; pulse++) begin
      core_pulse(0, 1000);
    end
    expect_reg(8'h14, 32'h0000_FFFF, "BEATS_LOST saturated");
    core_pulse(0, 1);
    expect_reg(8'h14, 32'h0000_FFFF, "BEATS_LOST still saturated");

    $display("ring: worst figures");
    @(negedge clk);
    perf_line_valid = 1'b1;
    perf_line_busy = 12'd100;
    perf_line_elapsed = 12'd900;
    perf_close_wait_valid = 1'b1;
    perf_close_wait = 12'd40;
    perf_rmw_valid = 1'b1;
    perf_rmw_cycles = 4'd5;
    perf_close_valid = 1'b1;
    perf_close_cycles = 8'd43;
    @(negedge clk);
    perf_line_busy = 12'd50;
    perf_line_elapsed = 12'd1000;
    perf_close_wait = 12'd30;
    perf_rmw_cycles = 4'd4;
    perf_close_cycles = 8'd44;
    @(negedge clk);
    perf_line_valid = 1'b0;
    perf_close_wait_valid = 1'b0;
    perf_rmw_valid = 1'b0;
    perf_close_valid = 1'b0;
    perf_line_busy = 12'd4000;
    expect_reg(8'h20, 32'd100, "LINE_BUSY_MAX");
    expect_reg(8'h21, 32'd1000, "LINE_ELAPSED_MAX");
    expect_reg(8'h22, 32'd44, "CLOSE_LATENCY_MAX");
    expect_reg(8'h23, 32'd40, "CLOSE_WAIT_MAX");
    expect_reg(8'h24, 32'd5, "QUEUE_RMW_MAX");
    write_reg(8'h21, 32'd0);
    expect_reg(8'h21, 32'd1000, "LINE_ELAPSED_MAX after a write elsewhere");
    write_reg(8'h20, 32'd0);
    for (int addr = 8'h20; addr <= 8'h24; addr++) begin
      expect_reg(8'(addr), 32'd0, "maximum after clear");
    end

    $display("ring: ring reset in mid-frame and in mid-forward");
    start_accesses = accesses;
    fork
      send_bits({16'd0, frame(4'd0, 1'b1, 1'b0, 8'h04, 32'd9)}, 48);
      begin
        gap(20);
        ring_rst_n <= 1'b0;
        gap(3);
        ring_rst_n <= 1'b1;
      end
    join
    expect_no_output("frame cut by a ring reset", start_accesses);
    allow_short = 1'b1;
    send_bits({16'd0, frame(4'd1, 1'b0, 1'b0, 8'h00, 32'd1)}, 48);
    gap(20);
    ring_rst_n <= 1'b0;
    @(negedge ring_clk);
    if (ring_out_frame !== 1'b0) begin
      $display("ERROR: ring_out_frame set during ring reset");
      errors++;
    end
    gap(5);
    if (out_frames.size() != 1 || out_bits != 0) begin
      $display("ERROR: the forward was not cut by the ring reset");
      errors++;
    end
    allow_short = 1'b0;
    out_bits = 0;
    out_frames.delete();
    out_delays.delete();

    $display("ring: access in the first cycle after the ring reset");
    fork
      transact(frame(4'd0, 1'b1, 1'b0, 8'h04, 32'd123), result);
      begin
        @(negedge ring_clk);
        ring_rst_n <= 1'b1;
      end
    join
    if (result !== frame(4'd0, 1'b1, 1'b1, 8'h04, 32'd123)) begin
      $display("ERROR: write right after reset came back as %012x", result);
      errors++;
    end
    expect_reg(8'h04, 32'd123, "EJECT_DELAY written right after reset");

    $display("ring: a frame running through the reset release is ignored");
    start_accesses = accesses;
    fork
      send_bits({16'd0, frame(4'd0, 1'b1, 1'b0, 8'h04, 32'd55)}, 48);
      begin
        ring_rst_n <= 1'b0;
        gap(2);
        ring_rst_n <= 1'b1;
      end
    join
    expect_no_output("frame across the reset release", start_accesses);
    expect_reg(8'h04, 32'd123, "EJECT_DELAY after the ignored frame");

    if (accesses < 60) begin
      $display("ERROR: only %0d register accesses", accesses);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS ring_if reg_file");
    end else begin
      $fatal(1, "FAIL ring_if reg_file: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "FAIL ring_if reg_file: watchdog");
  end

endmodule
