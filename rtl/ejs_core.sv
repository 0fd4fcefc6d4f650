// Apurimac-EJS core

module ejs_core (
  input  logic       clk_core,
  input  logic       valve_div,
  input  logic       pix_clk,
  input  logic       ring_clk,
  input  logic       core_rst_n,
  input  logic       pix_rst_n,
  input  logic       pix_core_rst_n,
  input  logic       pipe_rst_n,
  input  logic       ring_rst_n_sync,
  input  logic       valve_rst_n,
  input  logic       pix_sol,
  input  logic       pix_valid,
  input  logic [7:0] pix_data,
  input  logic       ring_in_frame,
  input  logic       ring_in_data,
  input  logic       sect_sync,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [7:0] valve_lane,
  output logic       valve_latch,
  output logic       ring_out_frame,
  output logic       ring_out_data,
  output logic       fault,
  output logic       pix_reset_bit,
  output logic       pipe_reset_bit
);

  import ejs_pkg::OUTLINE_COLUMNS;

  localparam logic [5:0] CLOSE_LEAD = 6'd7;

  // Shared timing
  logic [15:0] cycle_now;
  logic        pipe_ready;
  logic        label_pool_ready;
  logic        queue_ready;
  logic        decide_idle;
  logic        decide_idle_part;
  logic [5:0]  decide_wait;
  logic [8:0]  decide_budget;
  logic        close_allowed;
  logic        insert_idle;
  logic        line_tick;
  logic [10:0] line_now;
  logic        frame_enable;

  // Beat stream
  logic       beat_valid;
  logic       beat_ready;
  logic [8:0] beat_index;
  logic [7:0] beat_data;
  logic       backlog_high;
  logic       backlog_near;

  // Token stream
  logic        tok_valid;
  logic        tok_ready;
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
  logic        accum_active;
  logic [10:0] accum_line;

  // Labeler to accumulator
  logic        op_valid;
  logic        op_ready;
  logic [1:0]  op_kind;
  logic [7:0]  op_label;
  logic [7:0]  op_other;
  logic        op_new;
  logic [10:0] op_line;
  logic [10:0] op_start;
  logic [10:0] op_end;
  logic [11:0] op_count1;
  logic [11:0] op_count2;
  logic [11:0] op_count3;
  logic        close_taken;
  logic        close_read;
  logic        release_valid;
  logic [7:0]  release_label;

  // Close records
  logic                         close_valid;
  logic                         close_ready;
  logic [63:0]                  close_stats;
  logic [16*OUTLINE_COLUMNS-1:0] close_outline;
  logic [10:0]                  close_y_last;
  logic                         close_reserved;
  logic [15:0]                  close_issue_time;
  logic                         close_no_window;
  logic                         close_stale;

  // Window stream
  logic        win_valid;
  logic        win_ready;
  logic [7:0]  win_valve;
  logic [10:0] win_start;
  logic [10:0] win_end;
  logic        win_last;
  logic [15:0] win_issue_time;
  logic        win_stale;

  // Valve scan
  logic       scan_start;
  logic       scan_valid;
  logic [7:0] scan_valve;
  logic       scan_on;
  logic       scan_done;

  // Register access
  logic        reg_req_valid;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  // Configuration
  logic [10:0] eject_delay;
  logic [15:0] area_min;
  logic [15:0] area_max;
  logic [3:0]  aspect_max;
  logic [1:0]  share_class;
  logic [7:0]  share_min;
  logic        valve_enable;

  // Events and figures
  logic        ev_beat_lost;
  logic [9:0]  beats_lost_add;
  logic        ev_run_dropped;
  logic        ev_label_exhausted;
  logic        ev_window_dropped;
  logic [4:0]  windows_dropped_add;
  logic        ev_queue_window_dropped;
  logic        ev_oversize;
  logic        ev_late_window;
  logic        ev_object_closed;
  logic        ev_object_ejected;
  logic        ev_window_written;
  logic        perf_line_valid;
  logic [11:0] perf_line_busy;
  logic [11:0] perf_line_elapsed;
  logic        perf_close_wait_valid;
  logic [11:0] perf_close_wait;
  logic        perf_rmw_valid;
  logic [3:0]  perf_rmw_cycles;
  logic        perf_close_valid;
  logic [7:0]  perf_close_cycles;

  // Count core cycles
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cycle_now <= 16'd0;
    end else begin
      cycle_now <= cycle_now + 16'd1;
    end
  end

  // Combine readiness
  assign pipe_ready = label_pool_ready & queue_ready;
  assign decide_idle = decide_idle_part & insert_idle;

  // Issue a close once the decision side can commit it on arrival
  // A close takes at least six cycles from its issue in the labeler to the decision, and the labeler
  // registers the permission, so a close may go out while the object before still needs seven cycles.
  assign close_allowed = decide_wait <= CLOSE_LEAD;
  assign frame_enable = valve_enable & pipe_ready & ~pix_reset_bit;

  // Pixel link and runs
  pix_rx u_pix_rx (
    .pix_clk(pix_clk),
    .pix_rst_n(pix_rst_n),
    .pix_sol(pix_sol),
    .pix_valid(pix_valid),
    .pix_data(pix_data),
    .clk(clk_core),
    .rst_n(pix_core_rst_n),
    .test_enable(scan_en),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_index(beat_index),
    .beat_data(beat_data),
    .backlog_high(backlog_high),
    .backlog_near(backlog_near)
  );

  run_extract u_run_extract (
    .clk(clk_core),
    .rst_n(pipe_rst_n),
    .test_enable(scan_en),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_index(beat_index),
    .beat_data(beat_data),
    .line_now(line_now),
    .pipe_ready(pipe_ready),
    .tok_valid(tok_valid),
    .tok_ready(tok_ready),
    .tok_kind(tok_kind),
    .tok_line(tok_line),
    .tok_stale(tok_stale),
    .tok_start(tok_start),
    .tok_end(tok_end),
    .tok_count1(tok_count1),
    .tok_count2(tok_count2),
    .tok_count3(tok_count3),
    .extract_active(extract_active),
    .extract_waiting(extract_waiting),
    .extract_held(extract_held),
    .front_open(front_open),
    .front_line(front_line),
    .front_stale(front_stale),
    .front_start(front_start),
    .ev_beat_lost(ev_beat_lost),
    .beats_lost_add(beats_lost_add),
    .ev_run_dropped(ev_run_dropped)
  );

  // Labels and objects
  run_labeler u_run_labeler (
    .clk(clk_core),
    .rst_n(pipe_rst_n),
    .test_enable(scan_en),
    .tok_valid(tok_valid),
    .tok_ready(tok_ready),
    .tok_kind(tok_kind),
    .tok_line(tok_line),
    .tok_stale(tok_stale),
    .tok_start(tok_start),
    .tok_end(tok_end),
    .tok_count1(tok_count1),
    .tok_count2(tok_count2),
    .tok_count3(tok_count3),
    .line_tick(line_tick),
    .line_now(line_now),
    .cycle_now(cycle_now),
    .decide_idle(decide_idle),
    .close_allowed(close_allowed),
    .extract_active(extract_active),
    .extract_waiting(extract_waiting),
    .extract_held(extract_held),
    .front_open(front_open),
    .front_line(front_line),
    .front_stale(front_stale),
    .front_start(front_start),
    .backlog_high(backlog_high),
    .backlog_near(backlog_near),
    .budget_spent(decide_budget == 9'd0),
    .label_pool_ready(label_pool_ready),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_kind(op_kind),
    .op_label(op_label),
    .op_other(op_other),
    .op_new(op_new),
    .op_line(op_line),
    .op_start(op_start),
    .op_end(op_end),
    .op_count1(op_count1),
    .op_count2(op_count2),
    .op_count3(op_count3),
    .accum_active(accum_active),
    .accum_line(accum_line),
    .close_taken(close_taken),
    .close_read(close_read),
    .release_valid(release_valid),
    .release_label(release_label),
    .ev_label_exhausted(ev_label_exhausted),
    .perf_line_valid(perf_line_valid),
    .perf_line_busy(perf_line_busy),
    .perf_line_elapsed(perf_line_elapsed),
    .perf_close_wait_valid(perf_close_wait_valid),
    .perf_close_wait(perf_close_wait)
  );

  obj_accum u_obj_accum (
    .clk(clk_core),
    .rst_n(pipe_rst_n),
    .test_enable(scan_en),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_kind(op_kind),
    .op_label(op_label),
    .op_other(op_other),
    .op_new(op_new),
    .op_line(op_line),
    .op_start(op_start),
    .op_end(op_end),
    .op_count1(op_count1),
    .op_count2(op_count2),
    .op_count3(op_count3),
    .close_taken(close_taken),
    .close_read(close_read),
    .release_valid(release_valid),
    .release_label(release_label),
    .close_valid(close_valid),
    .close_ready(close_ready),
    .decide_wait(decide_wait),
    .decide_budget(decide_budget),
    .close_stats(close_stats),
    .close_outline(close_outline),
    .close_y_last(close_y_last),
    .close_reserved(close_reserved),
    .close_issue_time(close_issue_time),
    .close_no_window(close_no_window),
    .close_stale(close_stale),
    .accum_active(accum_active),
    .accum_line(accum_line)
  );

  // Decision and queues
  obj_decide u_obj_decide (
    .clk(clk_core),
    .rst_n(pipe_rst_n),
    .test_enable(scan_en),
    .close_valid(close_valid),
    .close_ready(close_ready),
    .close_stats(close_stats),
    .close_outline(close_outline),
    .close_y_last(close_y_last),
    .close_reserved(close_reserved),
    .close_issue_time(close_issue_time),
    .close_no_window(close_no_window),
    .close_stale(close_stale),
    .line_tick(line_tick),
    .eject_delay(eject_delay),
    .area_min(area_min),
    .area_max(area_max),
    .aspect_max(aspect_max),
    .share_class(share_class),
    .share_min(share_min),
    .win_valid(win_valid),
    .win_ready(win_ready),
    .win_valve(win_valve),
    .win_start(win_start),
    .win_end(win_end),
    .win_last(win_last),
    .win_issue_time(win_issue_time),
    .win_stale(win_stale),
    .decide_idle_part(decide_idle_part),
    .decide_wait(decide_wait),
    .decide_budget(decide_budget),
    .ev_object_closed(ev_object_closed),
    .ev_object_ejected(ev_object_ejected),
    .ev_oversize(ev_oversize),
    .ev_window_dropped(ev_window_dropped),
    .windows_dropped_add(windows_dropped_add)
  );

  win_queue u_win_queue (
    .clk(clk_core),
    .rst_n(pipe_rst_n),
    .test_enable(scan_en),
    .win_valid(win_valid),
    .win_ready(win_ready),
    .win_valve(win_valve),
    .win_start(win_start),
    .win_end(win_end),
    .win_last(win_last),
    .win_issue_time(win_issue_time),
    .win_stale(win_stale),
    .line_now(line_now),
    .cycle_now(cycle_now),
    .scan_start(scan_start),
    .scan_valid(scan_valid),
    .scan_valve(scan_valve),
    .scan_on(scan_on),
    .scan_done(scan_done),
    .queue_ready(queue_ready),
    .insert_idle(insert_idle),
    .ev_window_written(ev_window_written),
    .ev_late_window(ev_late_window),
    .ev_window_dropped(ev_queue_window_dropped),
    .perf_rmw_valid(perf_rmw_valid),
    .perf_rmw_cycles(perf_rmw_cycles),
    .perf_close_valid(perf_close_valid),
    .perf_close_cycles(perf_close_cycles)
  );

  // Valve scan and link
  valve_scan u_valve_scan (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .pipe_rst_n(pipe_rst_n),
    .valve_div(valve_div),
    .valve_rst_n(valve_rst_n),
    .sect_sync(sect_sync),
    .line_tick(line_tick),
    .line_now(line_now),
    .scan_start(scan_start),
    .scan_valid(scan_valid),
    .scan_valve(scan_valve),
    .scan_on(scan_on),
    .scan_done(scan_done),
    .frame_enable(frame_enable),
    .pipe_ready(pipe_ready),
    .valve_lane(valve_lane),
    .valve_latch(valve_latch)
  );

  // Register ring and file
  ring_if u_ring_if (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n_sync),
    .ring_in_frame(ring_in_frame),
    .ring_in_data(ring_in_data),
    .ring_out_frame(ring_out_frame),
    .ring_out_data(ring_out_data),
    .clk(clk_core),
    .core_rst_n(core_rst_n),
    .test_enable(scan_en),
    .reg_req_valid(reg_req_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  reg_file u_reg_file (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .reg_req_valid(reg_req_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .eject_delay(eject_delay),
    .area_min(area_min),
    .area_max(area_max),
    .aspect_max(aspect_max),
    .share_class(share_class),
    .share_min(share_min),
    .valve_enable(valve_enable),
    .pix_reset_bit(pix_reset_bit),
    .pipe_reset_bit(pipe_reset_bit),
    .ev_beat_lost(ev_beat_lost),
    .beats_lost_add(beats_lost_add),
    .ev_run_dropped(ev_run_dropped),
    .ev_label_exhausted(ev_label_exhausted),
    .ev_window_dropped(ev_window_dropped),
    .windows_dropped_add(windows_dropped_add),
    .ev_queue_window_dropped(ev_queue_window_dropped),
    .ev_oversize(ev_oversize),
    .ev_late_window(ev_late_window),
    .ev_object_closed(ev_object_closed),
    .ev_object_ejected(ev_object_ejected),
    .ev_window_written(ev_window_written),
    .perf_line_valid(perf_line_valid),
    .perf_line_busy(perf_line_busy),
    .perf_line_elapsed(perf_line_elapsed),
    .perf_close_wait_valid(perf_close_wait_valid),
    .perf_close_wait(perf_close_wait),
    .perf_rmw_valid(perf_rmw_valid),
    .perf_rmw_cycles(perf_rmw_cycles),
    .perf_close_valid(perf_close_valid),
    .perf_close_cycles(perf_close_cycles),
    .pipe_ready(pipe_ready),
    .line_now(line_now),
    .fault(fault)
  );

endmodule
