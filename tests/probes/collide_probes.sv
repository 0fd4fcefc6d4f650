// Collision probes of the collide run

module collide_probes (
  input logic        clk,
  input logic        req_valid,
  input logic        write,
  input logic [7:0]  addr,
  input logic [31:0] wdata,
  input logic        run_dropped,
  input logic        label_exhausted,
  input logic [15:0] runs_dropped,
  input logic [5:0]  sticky,
  input logic        sect_rise,
  input logic [10:0] line_now,
  input logic        decided,
  input logic        load,
  input logic        line_open,
  input logic        scan_active,
  input logic        window_dropped,
  input logic        queue_window_dropped,
  input logic [4:0]  windows_dropped_add,
  input logic [15:0] windows_dropped,
  input logic [4:0]  figure_valid,
  input logic [59:0] figure_sample,
  input logic [59:0] figure_max
);

  localparam int COUNTER_WRITE = 0;
  localparam int STATUS_CLEAR = 1;
  localparam int COUNTER_READ = 2;
  localparam int LINE_COUNT_READ = 3;
  localparam int AREA_MIN_WRITE = 4;
  localparam int EJECT_DELAY_WRITE = 5;
  localparam int DOUBLE_DROP = 6;
  localparam int MAXIMA_CLEAR = 7;
  localparam int PIXEL_RESET = 8;
  localparam int PIPE_RESET = 9;
  localparam int KINDS = 10;

  string names[KINDS] = '{"write to RUNS_DROPPED with a dropped run", "W1C of STATUS with a dropped run",
                          "read of RUNS_DROPPED with a dropped run", "read of LINE_COUNT in the strobe cycle",
                          "AREA_MIN write with a decision", "EJECT_DELAY write with a record load",
                          "budget drop with a ninth window", "write to 0x20 with a queue figure",
                          "CONTROL.pix_reset while a line is open", "CONTROL.pipe_reset while a line is open and the scan runs"};
  int seen[KINDS];
  int wrong = 0;

  // Values of the previous cycle, judged against this one
  int pending = -1;
  bit [15:0] runs_before;
  bit [10:0] line_before;
  bit [15:0] windows_expected;
  bit [4:0] valid_before;
  bit [59:0] sample_before;
  int cycle = 0;
  int last_decided = -1000;
  int last_load = -1000;
  int last_rise = -1000;
  int last_count_read = -1000;
  int last_figure = -1000;
  int last_clear = -1000;
  int last_budget_drop = -1000;
  bit area_write_waiting = 0;
  bit delay_write_waiting = 0;

  function automatic void miss(string what);
    $display("collide probes: WRONG %s", what);
    wrong++;
  endfunction

  // Sample in mid-cycle, after every clock gate's edge
  always @(negedge clk) begin
    bit access;
    access = req_valid === 1'b1;
    cycle++;

    // check the cycle after a collision
    case (pending)
      COUNTER_WRITE, COUNTER_READ:
        if (runs_dropped != runs_before + 16'd1) miss($sformatf("RUNS_DROPPED %0d after %0d", runs_dropped, runs_before));
      STATUS_CLEAR:
        if (sticky[1] !== 1'b1 || sticky[2] !== 1'b0) miss($sformatf("STATUS sticky 0x%02h after the W1C", sticky));
      LINE_COUNT_READ:
        if (line_now != line_before + 11'd1) miss($sformatf("line_now %0d after %0d", line_now, line_before));
      MAXIMA_CLEAR:
        for (int f = 0; f < 5; f++)
          if (figure_max[12 * f +: 12] != (valid_before[f] ? sample_before[12 * f +: 12] : 12'd0))
            miss($sformatf("figure %0d is %0d after the clearing cycle", f, figure_max[12 * f +: 12]));
      DOUBLE_DROP:
        if (windows_dropped != windows_expected) miss($sformatf("WINDOWS_DROPPED %0d, expected %0d", windows_dropped, windows_expected));
      default: ;
    endcase
    pending = -1;
    if (area_write_waiting && decided === 1'b1) seen[AREA_MIN_WRITE]++;
    if (delay_write_waiting && load === 1'b1) seen[EJECT_DELAY_WRITE]++;
    area_write_waiting = 0;
    delay_write_waiting = 0;

    // note the collisions of this cycle
    runs_before = runs_dropped;
    line_before = line_now;
    valid_before = figure_valid;
    sample_before = figure_sample;
    if (access && write && addr == 8'h15 && run_dropped === 1'b1) pending = COUNTER_WRITE;
    if (access && write && addr == 8'h02 && wdata[10] && run_dropped === 1'b1 && label_exhausted === 1'b0) pending = STATUS_CLEAR;
    if (access && !write && addr == 8'h15 && run_dropped === 1'b1) pending = COUNTER_READ;
    if (access && !write && addr == 8'h10 && sect_rise === 1'b1) pending = LINE_COUNT_READ;
    if (access && write && addr == 8'h20 && figure_valid[4] === 1'b1) pending = MAXIMA_CLEAR;
    if (pending >= 0) seen[pending]++;
    if (access && write && addr == 8'h05 && wdata[15:0] == 16'hFFFF)
      $display("collide probes: AREA_MIN write %0d cycles after the last decision", cycle - last_decided);
    if (access && write && addr == 8'h04 && wdata == 32'd6)
      $display("collide probes: EJECT_DELAY write %0d cycles after the last record load", cycle - last_load);
    if (access && !write && addr == 8'h10) begin
      $display("collide probes: LINE_COUNT read %0d cycles after the last strobe", cycle - last_rise);
      last_count_read = cycle;
    end
    if (sect_rise === 1'b1) begin
      if (cycle - last_count_read < 16) $display("collide probes: strobe %0d cycles after a LINE_COUNT read", cycle - last_count_read);
      last_rise = cycle;
    end
    if (access && write && addr == 8'h20) begin
      $display("collide probes: write to 0x20 %0d cycles after the last queue figure", cycle - last_figure);
      last_clear = cycle;
    end
    if (figure_valid[4] === 1'b1) begin
      if (cycle - last_clear < 16) $display("collide probes: queue figure %0d cycles after a write to 0x20", cycle - last_clear);
      last_figure = cycle;
    end
    if (window_dropped === 1'b1) last_budget_drop = cycle;
    if (queue_window_dropped === 1'b1 && cycle - last_budget_drop < 16)
      $display("collide probes: ninth window %0d cycles after a budget drop", cycle - last_budget_drop);
    if (decided === 1'b1) last_decided = cycle;
    if (load === 1'b1) last_load = cycle;
    if (access && write && addr == 8'h05 && wdata[15:0] == 16'hFFFF) begin
      if (decided === 1'b1) seen[AREA_MIN_WRITE]++;
      else area_write_waiting = 1;
    end
    if (access && write && addr == 8'h04 && wdata == 32'd6) begin
      if (load === 1'b1) seen[EJECT_DELAY_WRITE]++;
      else delay_write_waiting = 1;
    end
    if (access && write && addr == 8'h01 && wdata == 32'h5 && line_open === 1'b1) seen[PIXEL_RESET]++;
    if (access && write && addr == 8'h01 && wdata == 32'h6 && line_open === 1'b1 && scan_active === 1'b1) seen[PIPE_RESET]++;

    // a budget drop and a ninth window must both count, saturated at 65,535
    if (pending < 0 && window_dropped === 1'b1 && queue_window_dropped === 1'b1) begin
      int sum;
      sum = windows_dropped + windows_dropped_add + 1;
      windows_expected = (sum > 65535) ? 16'hFFFF : sum[15:0];
      seen[DOUBLE_DROP]++;
      pending = DOUBLE_DROP;
    end
  end

  // Report every kind of collision and fail on a missing one
  final begin
    int missing;
    missing = 0;
    for (int k = 0; k < KINDS; k++) begin
      $display("collide probes: %0d cycles with %s", seen[k], names[k]);
      if (seen[k] == 0) missing++;
    end
    if (missing == 0 && wrong == 0) $display("COLLIDE PROBES PASS");
    else $display("COLLIDE PROBES FAIL: %0d kinds of collision missing, %0d wrong outcomes", missing, wrong);
  end

endmodule

bind ejs_core collide_probes u_collide_probes (
  .clk(clk_core),
  .req_valid(u_reg_file.reg_req_valid),
  .write(u_reg_file.reg_write),
  .addr(u_reg_file.reg_addr),
  .wdata(u_reg_file.reg_wdata),
  .run_dropped(u_reg_file.ev_run_dropped),
  .label_exhausted(u_reg_file.ev_label_exhausted),
  .runs_dropped(u_reg_file.runs_dropped),
  .sticky(u_reg_file.status_sticky),
  .sect_rise(u_valve_scan.sect_rise),
  .line_now(u_reg_file.line_now),
  .decided(u_obj_decide.decided),
  .load(u_obj_decide.load),
  .line_open(u_run_extract.line_open),
  .scan_active(u_win_queue.scan_active),
  .window_dropped(u_reg_file.ev_window_dropped),
  .queue_window_dropped(u_reg_file.ev_queue_window_dropped),
  .windows_dropped_add(u_reg_file.windows_dropped_add),
  .windows_dropped(u_reg_file.windows_dropped),
  .figure_valid({u_reg_file.perf_rmw_valid, u_reg_file.perf_close_wait_valid, u_reg_file.perf_close_valid,
                 u_reg_file.perf_line_valid, u_reg_file.perf_line_valid}),
  .figure_sample({8'd0, u_reg_file.perf_rmw_cycles, u_reg_file.perf_close_wait, 4'd0, u_reg_file.perf_close_cycles,
                  u_reg_file.perf_line_elapsed, u_reg_file.perf_line_busy}),
  .figure_max({8'd0, u_reg_file.queue_rmw_max, u_reg_file.close_wait_max, 4'd0, u_reg_file.close_latency_max,
               u_reg_file.line_elapsed_max, u_reg_file.line_busy_max})
);
