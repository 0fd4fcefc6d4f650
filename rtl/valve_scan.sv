// Line counter, valve state and valve link

module valve_scan (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        pipe_rst_n,
  input  logic        valve_div,
  input  logic        valve_rst_n,
  input  logic        sect_sync,
  output logic        line_tick,
  output logic [10:0] line_now,
  output logic        scan_start,
  input  logic        scan_valid,
  input  logic [7:0]  scan_valve,
  input  logic        scan_on,
  input  logic        scan_done,
  input  logic        frame_enable,
  input  logic        pipe_ready,
  output logic [7:0]  valve_lane,
  output logic        valve_latch
);

  // Synchronize the line strobe
  logic sect_sync_q;
  logic sect_sync_last;
  logic sect_rise;

  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_sect_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(sect_sync),
    .q(sect_sync_q)
  );

  assign sect_rise = sect_sync_q & ~sect_sync_last;

  // Count lines
  logic line_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sect_sync_last <= 1'b0;
      line_tick <= 1'b0;
    end else begin
      sect_sync_last <= sect_sync_q;
      line_tick <= sect_rise;
    end
  end

  // Open the gates of reset banks in reset
  // A two-state simulation that starts with the reset already low sees no falling
  // edge, so a gated bank takes its reset value only from a clock edge in reset.
  clk_gate u_gate_line (
    .clk(clk),
    .enable(~rst_n | sect_rise),
    .test_enable(test_enable),
    .gated_clk(line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_now <= 11'd0;
    end else begin
      line_now <= line_now + 11'd1;
    end
  end

  // Start the scan with the line, once the queues are cleared
  always_ff @(posedge clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      scan_start <= 1'b0;
    end else begin
      scan_start <= sect_rise & pipe_ready;
    end
  end

  // Collect valve state from the scan
  logic [255:0] valve_state;

  always_ff @(posedge clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      valve_state <= '0;
    end else if (!frame_enable) begin
      valve_state <= '0;
    end else if (scan_valid) begin
      valve_state[scan_valve] <= scan_on;
    end
  end

  // Hand a finished scan to the link
  logic         frame_pending;
  logic         frame_request;
  logic         frame_ack;
  logic         frame_begin;
  logic [255:0] frame;

  assign frame_begin = frame_pending & ~frame_request & ~frame_ack;

  // Time a stand-in scan while the pipeline is in reset or clearing
  // No scan runs then, so the frame, which frame_enable keeps all-off, is sent
  // after the 512 cycles that a scan of the 256 heads takes, and reaches the board
  // at the usual point of the line.
  logic [9:0] idle_count;
  logic       idle_done;
  logic       idle_start;
  logic       idle_clk;

  assign idle_done = idle_count == 10'd1;
  assign idle_start = sect_rise & ~pipe_ready;

  clk_gate u_gate_idle (
    .clk(clk),
    .enable(~rst_n | (idle_start | (idle_count != 10'd0))),
    .test_enable(test_enable),
    .gated_clk(idle_clk)
  );

  always_ff @(posedge idle_clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= 10'd0;
    end else begin
      idle_count <= idle_start ? 10'd512 : idle_count - 10'd1;
    end
  end

  // Request a frame and hold it until the link acknowledges. valve_div is divided
  // from clk_core, so request and acknowledge cross as timed paths, unsynchronized.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_pending <= 1'b0;
      frame_request <= 1'b0;
    end else begin
      frame_pending <= scan_done | idle_done | (frame_pending & ~frame_begin);
      if (frame_begin) begin
        frame_request <= 1'b1;
      end else if (frame_ack) begin
        frame_request <= 1'b0;
      end
    end
  end

  // Frame register: held from the request until the link acknowledges,
  // so the lane registers on valve_div always sample settled data
  logic frame_clk;

  clk_gate u_gate_frame (
    .clk(clk),
    .enable(~rst_n | (~frame_enable | frame_begin)),
    .test_enable(test_enable),
    .gated_clk(frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= '0;
    end else begin
      frame <= frame_enable ? valve_state : '0;
    end
  end

  // Send the lanes on valve_div: 32 bits MSB first, then one latch cycle.
  // Each lane register picks its next bit from the frame register by index.
  logic       shifting;
  logic [4:0] bit_index;
  logic [4:0] next_index;
  logic [7:0] lane_bits;

  assign next_index = shifting ? bit_index - 5'd1 : 5'd31;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      lane_bits[k] = frame[32*k + int'(next_index)];
    end
  end

  always_ff @(posedge valve_div or negedge valve_rst_n) begin
    if (!valve_rst_n) begin
      shifting <= 1'b0;
      bit_index <= 5'd0;
      valve_lane <= 8'd0;
      valve_latch <= 1'b0;
      frame_ack <= 1'b0;
    end else if (shifting) begin
      if (bit_index == 5'd0) begin
        shifting <= 1'b0;
        valve_lane <= 8'd0;
        valve_latch <= 1'b1;
      end else begin
        bit_index <= next_index;
        valve_lane <= lane_bits;
      end
    end else if (valve_latch) begin
      valve_latch <= 1'b0;
      frame_ack <= 1'b1;
    end else if (frame_ack) begin
      frame_ack <= frame_request;
    end else if (frame_request) begin
      shifting <= 1'b1;
      bit_index <= next_index;
      valve_lane <= lane_bits;
    end
  end

endmodule
