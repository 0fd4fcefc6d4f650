// Register file

module reg_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        reg_req_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic [10:0] eject_delay,
  output logic [15:0] area_min,
  output logic [15:0] area_max,
  output logic [3:0]  aspect_max,
  output logic [1:0]  share_class,
  output logic [7:0]  share_min,
  output logic        valve_enable,
  output logic        pix_reset_bit,
  output logic        pipe_reset_bit,
  input  logic        ev_beat_lost,
  input  logic [9:0]  beats_lost_add,
  input  logic        ev_run_dropped,
  input  logic        ev_label_exhausted,
  input  logic        ev_window_dropped,
  input  logic [4:0]  windows_dropped_add,
  input  logic        ev_queue_window_dropped,
  input  logic        ev_oversize,
  input  logic        ev_late_window,
  input  logic        ev_object_closed,
  input  logic        ev_object_ejected,
  input  logic        ev_window_written,
  input  logic        perf_line_valid,
  input  logic [11:0] perf_line_busy,
  input  logic [11:0] perf_line_elapsed,
  input  logic        perf_close_wait_valid,
  input  logic [11:0] perf_close_wait,
  input  logic        perf_rmw_valid,
  input  logic [3:0]  perf_rmw_cycles,
  input  logic        perf_close_valid,
  input  logic [7:0]  perf_close_cycles,
  input  logic        pipe_ready,
  input  logic [10:0] line_now,
  output logic        fault
);

  import ejs_pkg::*;

  // Configuration and status
  logic [5:0]  fault_mask;
  logic [5:0]  status_sticky;
  logic [5:0]  status_set;
  logic [5:0]  status_clear;

  // Counters
  logic [15:0] objects_closed;
  logic [15:0] objects_ejected;
  logic [15:0] windows_written;
  logic [15:0] beats_lost;
  logic [15:0] runs_dropped;
  logic [15:0] label_exhaust;
  logic [15:0] windows_dropped;
  logic [15:0] oversize_count;
  logic [15:0] late_windows;
  logic [5:0]  windows_dropped_amount;
  logic [16:0] objects_closed_sum;
  logic [16:0] objects_ejected_sum;
  logic [16:0] windows_written_sum;
  logic [16:0] beats_lost_sum;
  logic [16:0] runs_dropped_sum;
  logic [16:0] label_exhaust_sum;
  logic [16:0] windows_dropped_sum;
  logic [16:0] oversize_count_sum;
  logic [16:0] late_windows_sum;

  // Worst figures
  logic [11:0] line_busy_max;
  logic [11:0] line_elapsed_max;
  logic [7:0]  close_latency_max;
  logic [11:0] close_wait_max;
  logic [3:0]  queue_rmw_max;
  logic        maxima_clear;

  // Decode writes
  logic write_access;

  assign write_access = reg_req_valid & reg_write;
  assign maxima_clear = write_access & (reg_addr == ADDR_LINE_BUSY_MAX);


  // Write configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_reset_bit <= CONTROL_RESET[0];
      pipe_reset_bit <= CONTROL_RESET[1];
      valve_enable <= CONTROL_RESET[2];
      fault_mask <= FAULT_MASK_RESET;
      aspect_max <= 4'd0;
    end else if (write_access) begin
      case (reg_addr)
        ADDR_CONTROL: begin
          pix_reset_bit <= reg_wdata[0];
          pipe_reset_bit <= reg_wdata[1];
          valve_enable <= reg_wdata[2];
        end
        ADDR_FAULT_MASK: begin
          fault_mask <= reg_wdata[13:8];
        end
        ADDR_ASPECT_MAX: begin
          aspect_max <= reg_wdata[3:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Write the wider registers on clocks of their own
  logic eject_delay_clk;
  logic area_min_clk;
  logic area_max_clk;
  logic share_clk;

  // Open the gates of reset banks in reset
  // A two-state simulation that starts with the reset already low sees no falling
  // edge, so a gated bank takes its reset value only from a clock edge in reset.
  clk_gate u_gate_eject_delay (
    .clk(clk),
    .enable(~rst_n | (write_access && reg_addr == ADDR_EJECT_DELAY)),
    .test_enable(test_enable),
    .gated_clk(eject_delay_clk)
  );

  always_ff @(posedge eject_delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      eject_delay <= EJECT_DELAY_RESET;
    end else begin
      eject_delay <= reg_wdata[10:0];
    end
  end

  clk_gate u_gate_area_min (
    .clk(clk),
    .enable(~rst_n | (write_access && reg_addr == ADDR_AREA_MIN)),
    .test_enable(test_enable),
    .gated_clk(area_min_clk)
  );

  always_ff @(posedge area_min_clk or negedge rst_n) begin
    if (!rst_n) begin
      area_min <= AREA_MIN_RESET;
    end else begin
      area_min <= reg_wdata[15:0];
    end
  end

  clk_gate u_gate_area_max (
    .clk(clk),
    .enable(~rst_n | (write_access && reg_addr == ADDR_AREA_MAX)),
    .test_enable(test_enable),
    .gated_clk(area_max_clk)
  );

  always_ff @(posedge area_max_clk or negedge rst_n) begin
    if (!rst_n) begin
      area_max <= AREA_MAX_RESET;
    end else begin
      area_max <= reg_wdata[15:0];
    end
  end

  clk_gate u_gate_share (
    .clk(clk),
    .enable(~rst_n | (write_access && reg_addr == ADDR_SHARE)),
    .test_enable(test_enable),
    .gated_clk(share_clk)
  );

  always_ff @(posedge share_clk or negedge rst_n) begin
    if (!rst_n) begin
      share_class <= 2'd0;
      share_min <= 8'd0;
    end else begin
      share_class <= reg_wdata[1:0];
      share_min <= reg_wdata[15:8];
    end
  end

  // Collect sticky status
  // An event in the cycle of a clearing write keeps its bit set.
  assign status_set = {ev_late_window, ev_oversize, ev_window_dropped | ev_queue_window_dropped, ev_label_exhausted, ev_run_dropped, ev_beat_lost};
  assign status_clear = (write_access && reg_addr == ADDR_STATUS) ? reg_wdata[13:8] : 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_sticky <= 6'd0;
      fault <= 1'b0;
    end else begin
      status_sticky <= (status_sticky & ~status_clear) | status_set;
      fault <= |(status_sticky & fault_mask);
    end
  end

  // Count events
  assign windows_dropped_amount = (ev_window_dropped ? {1'b0, windows_dropped_add} : 6'd0) + {5'd0, ev_queue_window_dropped};

  // Saturate at the top
  assign objects_closed_sum = {1'b0, objects_closed} + 17'd1;
  assign objects_ejected_sum = {1'b0, objects_ejected} + 17'd1;
  assign windows_written_sum = {1'b0, windows_written} + 17'd1;
  assign beats_lost_sum = {1'b0, beats_lost} + {7'd0, beats_lost_add};
  assign runs_dropped_sum = {1'b0, runs_dropped} + 17'd1;
  assign label_exhaust_sum = {1'b0, label_exhaust} + 17'd1;
  assign windows_dropped_sum = {1'b0, windows_dropped} + {11'd0, windows_dropped_amount};
  assign oversize_count_sum = {1'b0, oversize_count} + 17'd1;
  assign late_windows_sum = {1'b0, late_windows} + 17'd1;

  // Count each event on a clock gated by it
  logic objects_closed_clk;
  logic objects_ejected_clk;
  logic windows_written_clk;
  logic beats_lost_clk;
  logic runs_dropped_clk;
  logic label_exhaust_clk;
  logic windows_dropped_clk;
  logic oversize_count_clk;
  logic late_windows_clk;

  clk_gate u_gate_objects_closed (
    .clk(clk),
    .enable(~rst_n | ev_object_closed),
    .test_enable(test_enable),
    .gated_clk(objects_closed_clk)
  );

  always_ff @(posedge objects_closed_clk or negedge rst_n) begin
    if (!rst_n) begin
      objects_closed <= 16'd0;
    end else begin
      objects_closed <= objects_closed_sum[16] ? 16'hFFFF : objects_closed_sum[15:0];
    end
  end

  clk_gate u_gate_objects_ejected (
    .clk(clk),
    .enable(~rst_n | ev_object_ejected),
    .test_enable(test_enable),
    .gated_clk(objects_ejected_clk)
  );

  always_ff @(posedge objects_ejected_clk or negedge rst_n) begin
    if (!rst_n) begin
      objects_ejected <= 16'd0;
    end else begin
      objects_ejected <= objects_ejected_sum[16] ? 16'hFFFF : objects_ejected_sum[15:0];
    end
  end

  clk_gate u_gate_windows_written (
    .clk(clk),
    .enable(~rst_n | ev_window_written),
    .test_enable(test_enable),
    .gated_clk(windows_written_clk)
  );

  always_ff @(posedge windows_written_clk or negedge rst_n) begin
    if (!rst_n) begin
      windows_written <= 16'd0;
    end else begin
      windows_written <= windows_written_sum[16] ? 16'hFFFF : windows_written_sum[15:0];
    end
  end

  clk_gate u_gate_beats_lost (
    .clk(clk),
    .enable(~rst_n | ev_beat_lost),
    .test_enable(test_enable),
    .gated_clk(beats_lost_clk)
  );

  always_ff @(posedge beats_lost_clk or negedge rst_n) begin
    if (!rst_n) begin
      beats_lost <= 16'd0;
    end else begin
      beats_lost <= beats_lost_sum[16] ? 16'hFFFF : beats_lost_sum[15:0];
    end
  end

  clk_gate u_gate_runs_dropped (
    .clk(clk),
    .enable(~rst_n | ev_run_dropped),
    .test_enable(test_enable),
    .gated_clk(runs_dropped_clk)
  );

  always_ff @(posedge runs_dropped_clk or negedge rst_n) begin
    if (!rst_n) begin
      runs_dropped <= 16'd0;
    end else begin
      runs_dropped <= runs_dropped_sum[16] ? 16'hFFFF : runs_dropped_sum[15:0];
    end
  end

  clk_gate u_gate_label_exhaust (
    .clk(clk),
    .enable(~rst_n | ev_label_exhausted),
    .test_enable(test_enable),
    .gated_clk(label_exhaust_clk)
  );

  always_ff @(posedge label_exhaust_clk or negedge rst_n) begin
    if (!rst_n) begin
      label_exhaust <= 16'd0;
    end else begin
      label_exhaust <= label_exhaust_sum[16] ? 16'hFFFF : label_exhaust_sum[15:0];
    end
  end

  clk_gate u_gate_windows_dropped (
    .clk(clk),
    .enable(~rst_n | (ev_window_dropped | ev_queue_window_dropped)),
    .test_enable(test_enable),
    .gated_clk(windows_dropped_clk)
  );

  always_ff @(posedge windows_dropped_clk or negedge rst_n) begin
    if (!rst_n) begin
      windows_dropped <= 16'd0;
    end else begin
      windows_dropped <= windows_dropped_sum[16] ? 16'hFFFF : windows_dropped_sum[15:0];
    end
  end

  clk_gate u_gate_oversize_count (
    .clk(clk),
    .enable(~rst_n | ev_oversize),
    .test_enable(test_enable),
    .gated_clk(oversize_count_clk)
  );

  always_ff @(posedge oversize_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      oversize_count <= 16'd0;
    end else begin
      oversize_count <= oversize_count_sum[16] ? 16'hFFFF : oversize_count_sum[15:0];
    end
  end

  clk_gate u_gate_late_windows (
    .clk(clk),
    .enable(~rst_n | ev_late_window),
    .test_enable(test_enable),
    .gated_clk(late_windows_clk)
  );

  always_ff @(posedge late_windows_clk or negedge rst_n) begin
    if (!rst_n) begin
      late_windows <= 16'd0;
    end else begin
      late_windows <= late_windows_sum[16] ? 16'hFFFF : late_windows_sum[15:0];
    end
  end

  // Track worst figures
  // A sample that arrives with the clearing write is kept as the new maximum.
  logic line_busy_max_clk;
  logic line_elapsed_max_clk;
  logic close_latency_max_clk;
  logic close_wait_max_clk;

  clk_gate u_gate_line_busy_max (
    .clk(clk),
    .enable(~rst_n | (maxima_clear | (perf_line_valid && perf_line_busy > line_busy_max))),
    .test_enable(test_enable),
    .gated_clk(line_busy_max_clk)
  );

  always_ff @(posedge line_busy_max_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_busy_max <= 12'd0;
    end else begin
      line_busy_max <= perf_line_valid ? perf_line_busy : 12'd0;
    end
  end

  clk_gate u_gate_line_elapsed_max (
    .clk(clk),
    .enable(~rst_n | (maxima_clear | (perf_line_valid && perf_line_elapsed > line_elapsed_max))),
    .test_enable(test_enable),
    .gated_clk(line_elapsed_max_clk)
  );

  always_ff @(posedge line_elapsed_max_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_elapsed_max <= 12'd0;
    end else begin
      line_elapsed_max <= perf_line_valid ? perf_line_elapsed : 12'd0;
    end
  end

  clk_gate u_gate_close_latency_max (
    .clk(clk),
    .enable(~rst_n | (maxima_clear | (perf_close_valid && perf_close_cycles > close_latency_max))),
    .test_enable(test_enable),
    .gated_clk(close_latency_max_clk)
  );

  always_ff @(posedge close_latency_max_clk or negedge rst_n) begin
    if (!rst_n) begin
      close_latency_max <= 8'd0;
    end else begin
      close_latency_max <= perf_close_valid ? perf_close_cycles : 8'd0;
    end
  end

  clk_gate u_gate_close_wait_max (
    .clk(clk),
    .enable(~rst_n | (maxima_clear | (perf_close_wait_valid && perf_close_wait > close_wait_max))),
    .test_enable(test_enable),
    .gated_clk(close_wait_max_clk)
  );

  always_ff @(posedge close_wait_max_clk or negedge rst_n) begin
    if (!rst_n) begin
      close_wait_max <= 12'd0;
    end else begin
      close_wait_max <= perf_close_wait_valid ? perf_close_wait : 12'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_rmw_max <= 4'd0;
    end else if (maxima_clear) begin
      queue_rmw_max <= perf_rmw_valid ? perf_rmw_cycles : 4'd0;
    end else if (perf_rmw_valid && perf_rmw_cycles > queue_rmw_max) begin
      queue_rmw_max <= perf_rmw_cycles;
    end
  end

  // Read mux
  always_comb begin
    case (reg_addr)
      ADDR_ID: reg_rdata = CHIP_ID;
      ADDR_CONTROL: reg_rdata = {29'd0, valve_enable, pipe_reset_bit, pix_reset_bit};
      ADDR_STATUS: reg_rdata = {18'd0, status_sticky, 7'd0, ~pipe_ready};
      ADDR_FAULT_MASK: reg_rdata = {18'd0, fault_mask, 8'd0};
      ADDR_EJECT_DELAY: reg_rdata = {21'd0, eject_delay};
      ADDR_AREA_MIN: reg_rdata = {16'd0, area_min};
      ADDR_AREA_MAX: reg_rdata = {16'd0, area_max};
      ADDR_ASPECT_MAX: reg_rdata = {28'd0, aspect_max};
      ADDR_SHARE: reg_rdata = {16'd0, share_min, 6'd0, share_class};
      ADDR_LINE_COUNT: reg_rdata = {21'd0, line_now};
      ADDR_OBJECTS_CLOSED: reg_rdata = {16'd0, objects_closed};
      ADDR_OBJECTS_EJECTED: reg_rdata = {16'd0, objects_ejected};
      ADDR_WINDOWS_WRITTEN: reg_rdata = {16'd0, windows_written};
      ADDR_BEATS_LOST: reg_rdata = {16'd0, beats_lost};
      ADDR_RUNS_DROPPED: reg_rdata = {16'd0, runs_dropped};
      ADDR_LABEL_EXHAUST: reg_rdata = {16'd0, label_exhaust};
      ADDR_WINDOWS_DROPPED: reg_rdata = {16'd0, windows_dropped};
      ADDR_OVERSIZE_COUNT: reg_rdata = {16'd0, oversize_count};
      ADDR_LATE_WINDOWS: reg_rdata = {16'd0, late_windows};
      ADDR_LINE_BUSY_MAX: reg_rdata = {20'd0, line_busy_max};
      ADDR_LINE_ELAPSED_MAX: reg_rdata = {20'd0, line_elapsed_max};
      ADDR_CLOSE_LATENCY_MAX: reg_rdata = {24'd0, close_latency_max};
      ADDR_CLOSE_WAIT_MAX: reg_rdata = {20'd0, close_wait_max};
      ADDR_QUEUE_RMW_MAX: reg_rdata = {28'd0, queue_rmw_max};
      default: reg_rdata = 32'd0;
    endcase
  end

endmodule
