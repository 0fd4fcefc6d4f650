// Valve window queues

module win_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        win_valid,
  output logic        win_ready,
  input  logic [7:0]  win_valve,
  input  logic [10:0] win_start,
  input  logic [10:0] win_end,
  input  logic        win_last,
  input  logic [15:0] win_issue_time,
  input  logic        win_stale,
  input  logic [10:0] line_now,
  input  logic [15:0] cycle_now,
  input  logic        scan_start,
  output logic        scan_valid,
  output logic [7:0]  scan_valve,
  output logic        scan_on,
  output logic        scan_done,
  output logic        queue_ready,
  output logic        insert_idle,
  output logic        ev_window_written,
  output logic        ev_late_window,
  output logic        ev_window_dropped,
  output logic        perf_rmw_valid,
  output logic [3:0]  perf_rmw_cycles,
  output logic        perf_close_valid,
  output logic [7:0]  perf_close_cycles
);

  localparam int SLOTS = 8;
  localparam int WORD_BITS = 24 * SLOTS;

  // Test rel(x) <= K against bound = line + K + 2048 * (line < 1024). Lines below
  // line ^ 1024 lie past the wrap, so they are compared as x + 2048. This keeps the
  // subtraction of line_now out of the coalesce cycle.
  function automatic logic rel_at_most(input logic [10:0] x, input logic past_wrap_line,
                                       input logic signed [12:0] bound);
    logic signed [12:0] plain;
    logic signed [12:0] wrapped;
    plain = $signed({2'b00, x});
    wrapped = $signed({2'b01, x});
    rel_at_most = past_wrap_line ? (plain <= bound) : (wrapped <= bound);
  endfunction

  // Turn a signed offset from the line into a compare bound (line + 2048 below 1024)
  function automatic logic signed [12:0] rel_bound(input logic [10:0] line,
                                                   input logic signed [12:0] offset);
    rel_bound = $signed({1'b0, ~line[10], line}) + offset;
  endfunction

  // Slot phase: reads on one parity, write-backs five cycles later on the other
  logic read_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= 1'b0;
    end else begin
      read_slot <= ~read_slot;
    end
  end

  // Initial clear of all queue words
  logic       clearing;
  logic [7:0] clear_address;
  logic       clear_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
    end else if (clearing && clear_address == 8'd255) begin
      clearing <= 1'b0;
    end
  end

  // Open the gates of reset banks in reset
  // A two-state simulation that starts with the reset already low sees no falling
  // edge, so a gated bank takes its reset value only from a clock edge in reset.
  clk_gate u_gate_clear (
    .clk(clk),
    .enable(~rst_n | clearing),
    .test_enable(test_enable),
    .gated_clk(clear_clk)
  );

  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_address <= 8'd0;
    end else begin
      clear_address <= clear_address + 8'd1;
    end
  end

  assign queue_ready = ~clearing;

  // Scan request and valve counter
  logic       scan_pending;
  logic       scan_active;
  logic [7:0] scan_next;
  logic       scan_begin;
  logic       take_insert;
  logic       take_scan;

  assign win_ready = ~clearing & read_slot;
  assign take_insert = win_valid & win_ready;
  assign take_scan = ~take_insert & ~clearing & read_slot & scan_active;
  assign scan_begin = scan_pending & ~scan_active & ~clearing;

  logic       scan_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_pending <= 1'b0;
      scan_active <= 1'b0;
    end else begin
      scan_pending <= scan_start | (scan_pending & ~scan_begin);
      if (scan_begin) begin
        scan_active <= 1'b1;
      end else if (take_scan && scan_next == 8'd255) begin
        scan_active <= 1'b0;
      end
    end
  end

  clk_gate u_gate_scan (
    .clk(clk),
    .enable(~rst_n | (scan_begin | take_scan)),
    .test_enable(test_enable),
    .gated_clk(scan_clk)
  );

  always_ff @(posedge scan_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_next <= 8'd0;
    end else begin
      scan_next <= scan_begin ? 8'd0 : scan_next + 8'd1;
    end
  end

  // Pipeline registers by stage
  logic        r_valid, s_valid, c_valid, k_valid, w_valid;
  logic        r_insert, s_insert, c_insert, k_insert, w_insert;
  logic [7:0]  r_valve, s_valve, c_valve, k_valve;
  logic [10:0] r_start, s_start, c_start;
  logic [10:0] r_end, s_end, c_end;
  logic        r_last, s_last, c_last, k_last, w_last;
  logic [15:0] r_issue, s_issue, c_issue, k_issue, w_issue;
  logic        r_scan_last, s_scan_last, c_scan_last, k_scan_last;
  logic [10:0] r_line, s_line;
  logic [3:0]  r_read_time, s_read_time, c_read_time, k_read_time, w_read_time;
  logic signed [10:0] r_rel_start, r_rel_end;
  logic        r_stale;
  logic        w_write;
  logic        s_late, c_late, k_late, w_late;
  logic        s_forward, s_take_result;

  // Write-back register and its valve
  logic                 wb_valid;
  logic [7:0]           wb_valve;
  logic [WORD_BITS-1:0] wb_word;
  logic                 wb_next_valid;
  logic [7:0]           wb_next_valve;

  assign wb_next_valid = k_valid | wb_valid;
  assign wb_next_valve = k_valid ? k_valve : wb_valve;

  // SRAM port: the read is addressed in the cycle that takes the op, so a window
  // is read in the cycle it is accepted; clear and write-back come from registers
  logic                 port_en;
  logic                 port_we;
  logic [7:0]           port_address;
  logic [WORD_BITS-1:0] ram_rdata;
  logic                 k_write;

  always_comb begin
    if (clearing) begin
      port_en = 1'b1;
      port_we = 1'b1;
      port_address = clear_address;
    end else if (read_slot) begin
      port_en = take_insert | take_scan;
      port_we = 1'b0;
      port_address = take_insert ? win_valve : scan_next;
    end else begin
      port_en = w_valid & w_write;
      port_we = 1'b1;
      port_address = wb_valve;
    end
  end

  sram_256x64 u_queue_ram0 (
    .clk(clk),
    .test_enable(test_enable),
    .en(port_en),
    .we(port_we),
    .addr(port_address),
    .wdata(wb_word[63:0]),
    .rdata(ram_rdata[63:0])
  );

  sram_256x64 u_queue_ram1 (
    .clk(clk),
    .test_enable(test_enable),
    .en(port_en),
    .we(port_we),
    .addr(port_address),
    .wdata(wb_word[127:64]),
    .rdata(ram_rdata[127:64])
  );

  sram_256x64 u_queue_ram2 (
    .clk(clk),
    .test_enable(test_enable),
    .en(port_en),
    .we(port_we),
    .addr(port_address),
    .wdata(wb_word[191:128]),
    .rdata(ram_rdata[191:128])
  );

  // Stage R: RAM output register, capture the op
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      r_insert <= 1'b0;
      r_valve <= 8'd0;
      r_start <= 11'd0;
      r_end <= 11'd0;
      r_last <= 1'b0;
      r_issue <= 16'd0;
      r_scan_last <= 1'b0;
      r_line <= 11'd0;
      r_read_time <= 4'd0;
      r_stale <= 1'b0;
    end else begin
      r_valid <= take_insert | take_scan;
      r_insert <= take_insert;
      r_valve <= port_address;
      r_start <= win_start;
      r_end <= win_end;
      r_last <= win_last;
      r_issue <= win_issue_time;
      r_scan_last <= take_scan & (scan_next == 8'd255);
      r_line <= line_now;
      r_read_time <= cycle_now[3:0];
      r_stale <= win_stale;
    end
  end

  // Take the window from the line
  assign r_rel_start = $signed(r_start - r_line);
  assign r_rel_end = $signed(r_end - r_line);

  // Set the compare offsets of the op: four for an insert, the head tests for a scan
  logic signed [12:0] r_offset_start_hi;
  logic signed [12:0] r_offset_start_lo;
  logic signed [12:0] r_offset_end_lo;
  logic signed [12:0] r_offset_end_hi;

  always_comb begin
    if (r_insert) begin
      r_offset_start_hi = 13'(r_rel_end) + 13'sd1;
      r_offset_start_lo = 13'(r_rel_start) - 13'sd1;
      r_offset_end_lo = 13'(r_rel_start) - 13'sd2;
      r_offset_end_hi = 13'(r_rel_end);
    end else begin
      r_offset_start_hi = 13'sd0;
      r_offset_start_lo = 13'sd0;
      r_offset_end_lo = -13'sd1;
      r_offset_end_hi = 13'sd0;
    end
  end

  // Stage S: read station
  logic signed [12:0] s_offset_start_hi;
  logic signed [12:0] s_offset_start_lo;
  logic signed [12:0] s_offset_end_lo;
  logic signed [12:0] s_offset_end_hi;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
      s_insert <= 1'b0;
      s_valve <= 8'd0;
      s_start <= 11'd0;
      s_end <= 11'd0;
      s_last <= 1'b0;
      s_issue <= 16'd0;
      s_scan_last <= 1'b0;
      s_line <= 11'd0;
      s_read_time <= 4'd0;
      s_offset_start_hi <= 13'sd0;
      s_offset_start_lo <= 13'sd0;
      s_offset_end_lo <= 13'sd0;
      s_offset_end_hi <= 13'sd0;
      s_late <= 1'b0;
      s_forward <= 1'b0;
      s_take_result <= 1'b0;
    end else begin
      s_valid <= r_valid;
      s_insert <= r_insert;
      s_valve <= r_valve;
      s_start <= r_start;
      s_end <= r_end;
      s_last <= r_last;
      s_issue <= r_issue;
      s_scan_last <= r_scan_last;
      s_line <= r_line;
      s_read_time <= r_read_time;
      s_offset_start_hi <= r_offset_start_hi;
      s_offset_start_lo <= r_offset_start_lo;
      s_offset_end_lo <= r_offset_end_lo;
      s_offset_end_hi <= r_offset_end_hi;
      s_late <= r_insert & (r_rel_end[10] | r_stale);
      s_forward <= wb_next_valid & (wb_next_valve == r_valve);
      s_take_result <= c_valid & (c_valve == r_valve);
    end
  end

  // Stage C inputs. The word comes from the op one slot ahead when it has the same valve,
  // else from the one two slots ahead, else from the RAM: both are still unwritten at the
  // read, and the nearer one is still in stage K, so its result is taken before write-back.
  logic [WORD_BITS-1:0] c_word;
  logic [WORD_BITS-1:0] k_result;
  logic [10:0]          c_wrap_line;
  logic signed [12:0]   c_bound_start_hi;
  logic signed [12:0]   c_bound_start_lo;
  logic signed [12:0]   c_bound_end_lo;
  logic signed [12:0]   c_bound_end_hi;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_word <= '0;
      c_valid <= 1'b0;
      c_insert <= 1'b0;
      c_valve <= 8'd0;
      c_start <= 11'd0;
      c_end <= 11'd0;
      c_last <= 1'b0;
      c_issue <= 16'd0;
      c_scan_last <= 1'b0;
      c_read_time <= 4'd0;
      c_late <= 1'b0;
      c_wrap_line <= 11'd0;
      c_bound_start_hi <= 13'sd0;
      c_bound_start_lo <= 13'sd0;
      c_bound_end_lo <= 13'sd0;
      c_bound_end_hi <= 13'sd0;
    end else begin
      if (s_take_result) begin
        c_word <= k_result;
      end else if (s_forward) begin
        c_word <= wb_word;
      end else begin
        c_word <= ram_rdata;
      end
      c_valid <= s_valid;
      c_insert <= s_insert;
      c_valve <= s_valve;
      c_start <= s_start;
      c_end <= s_end;
      c_last <= s_last;
      c_issue <= s_issue;
      c_scan_last <= s_scan_last;
      c_read_time <= s_read_time;
      c_late <= s_late;
      c_wrap_line <= s_line ^ 11'h400;
      c_bound_start_hi <= rel_bound(s_line, s_offset_start_hi);
      c_bound_start_lo <= rel_bound(s_line, s_offset_start_lo);
      c_bound_end_lo <= rel_bound(s_line, s_offset_end_lo);
      c_bound_end_hi <= rel_bound(s_line, s_offset_end_hi);
    end
  end

  // Stage C: coalesce against the eight windows
  logic [SLOTS-1:0]     slot_valid;
  logic [SLOTS-1:0]     overlap;
  logic [SLOTS-1:0]     earlier;
  logic [SLOTS-1:0]     extends_start;
  logic [SLOTS-1:0]     extends_end;
  logic [10:0]          merged_start;
  logic [10:0]          merged_end;

  always_comb begin
    logic [10:0] slot_start;
    logic [10:0] slot_end;
    logic        start_above;
    logic        end_above;
    logic        start_le_hi;
    logic        start_le_lo;
    logic        end_le_lo;
    logic        end_le_hi;
    for (int i = 0; i < SLOTS; i++) begin
      slot_valid[i] = c_word[24*i+23];
      slot_start = c_word[24*i+11 +: 11];
      slot_end = c_word[24*i +: 11];
      start_above = slot_start >= c_wrap_line;
      end_above = slot_end >= c_wrap_line;
      start_le_hi = rel_at_most(slot_start, start_above, c_bound_start_hi);
      start_le_lo = rel_at_most(slot_start, start_above, c_bound_start_lo);
      end_le_lo = rel_at_most(slot_end, end_above, c_bound_end_lo);
      end_le_hi = rel_at_most(slot_end, end_above, c_bound_end_hi);
      overlap[i] = slot_valid[i] & start_le_hi & ~end_le_lo;
      earlier[i] = slot_valid[i] & end_le_lo;
      extends_start[i] = overlap[i] & start_le_lo;
      extends_end[i] = overlap[i] & ~end_le_hi;
    end
  end

  // Take the merged bounds from the one window that reaches past the new one
  always_comb begin
    logic [10:0] start_pick;
    logic [10:0] end_pick;
    start_pick = 11'd0;
    end_pick = 11'd0;
    for (int i = 0; i < SLOTS; i++) begin
      start_pick = start_pick | ({11{extends_start[i]}} & c_word[24*i+11 +: 11]);
      end_pick = end_pick | ({11{extends_end[i]}} & c_word[24*i +: 11]);
    end
    merged_start = (|extends_start) ? start_pick : c_start;
    merged_end = (|extends_end) ? end_pick : c_end;
  end

  // Classify the op
  logic       c_head_pop;
  logic       c_full;
  logic       c_new_last;
  logic       c_put;
  logic       c_write;

  assign c_head_pop = slot_valid[0] & rel_at_most(c_word[10:0], c_word[10:0] >= c_wrap_line, c_bound_end_hi);
  assign c_full = (&slot_valid) & ~(|overlap);
  assign c_new_last = c_full & (&earlier);
  assign c_put = c_insert & ~c_late & ~c_new_last;
  assign c_write = c_insert ? c_put : c_head_pop;

  // Coalesce result register
  logic [WORD_BITS-1:0] k_word;
  logic [SLOTS-1:0]     k_earlier;
  logic [SLOTS-1:0]     k_overlap;
  logic                 k_merge;
  logic                 k_pop;
  logic                 k_put;
  logic [21:0]          k_window;
  logic                 k_on;
  logic                 k_dropped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      k_valid <= 1'b0;
      k_insert <= 1'b0;
      k_valve <= 8'd0;
      k_last <= 1'b0;
      k_issue <= 16'd0;
      k_scan_last <= 1'b0;
      k_read_time <= 4'd0;
      k_late <= 1'b0;
      k_word <= '0;
      k_earlier <= '0;
      k_overlap <= '0;
      k_merge <= 1'b0;
      k_pop <= 1'b0;
      k_put <= 1'b0;
      k_window <= 22'd0;
      k_on <= 1'b0;
      k_dropped <= 1'b0;
      k_write <= 1'b0;
    end else begin
      k_valid <= c_valid;
      k_insert <= c_insert;
      k_valve <= c_valve;
      k_last <= c_last;
      k_issue <= c_issue;
      k_scan_last <= c_scan_last;
      k_read_time <= c_read_time;
      k_late <= c_late;
      k_word <= c_word;
      k_earlier <= c_insert ? earlier : '0;
      k_overlap <= overlap;
      k_merge <= c_insert & ~c_late;
      k_pop <= ~c_insert & c_head_pop;
      k_put <= c_put;
      k_window <= {merged_start, merged_end};
      k_on <= ~c_insert & overlap[0];
      k_dropped <= c_insert & ~c_late & c_full;
      k_write <= c_write;
    end
  end

  // Stage K: rebuild the word (kept windows, the new one, the shifted tail).
  // The tail moves by the merged count less one for an insert, one for a pop.
  logic [3:0] k_shift;

  always_comb begin
    if (k_merge) begin
      k_shift = 4'd0;
      for (int i = 0; i < SLOTS; i++) begin
        k_shift = k_shift + {3'd0, k_overlap[i]};
      end
    end else if (k_pop) begin
      k_shift = 4'd2;
    end else begin
      k_shift = 4'd1;
    end
  end

  always_comb begin
    logic [23:0] tail;
    logic        at_position;
    for (int j = 0; j < SLOTS; j++) begin
      tail = 24'd0;
      for (int i = 0; i < SLOTS; i++) begin
        if (i + 1 == j + int'(k_shift)) begin
          tail = k_word[24*i +: 24];
        end
      end
      at_position = ~k_earlier[j] & ((j == 0) | k_earlier[(j == 0) ? 0 : j - 1]);
      if (k_earlier[j]) begin
        k_result[24*j +: 24] = k_word[24*j +: 24];
      end else if (k_put & at_position) begin
        k_result[24*j +: 24] = {2'b10, k_window};
      end else begin
        k_result[24*j +: 24] = tail;
      end
    end
  end

  logic write_back_clk;

  clk_gate u_gate_write_back (
    .clk(clk),
    .enable(~rst_n | k_valid),
    .test_enable(test_enable),
    .gated_clk(write_back_clk)
  );

  always_ff @(posedge write_back_clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      wb_valve <= 8'd0;
      wb_word <= '0;
    end else begin
      wb_valid <= 1'b1;
      wb_valve <= k_valve;
      wb_word <= k_result;
    end
  end

  // Scan results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_done <= 1'b0;
    end else begin
      scan_done <= k_valid & ~k_insert & k_scan_last;
    end
  end

  assign scan_valid = k_valid & ~k_insert;
  assign scan_valve = k_valve;
  assign scan_on = k_on;

  // Stage W: write cycle, events and measured figures
  logic w_put;
  logic w_dropped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
      w_insert <= 1'b0;
      w_last <= 1'b0;
      w_issue <= 16'd0;
      w_read_time <= 4'd0;
      w_late <= 1'b0;
      w_write <= 1'b0;
      w_put <= 1'b0;
      w_dropped <= 1'b0;
    end else begin
      w_valid <= k_valid;
      w_insert <= k_insert;
      w_last <= k_last;
      w_issue <= k_issue;
      w_read_time <= k_read_time;
      w_late <= k_late;
      w_write <= k_write;
      w_put <= k_put;
      w_dropped <= k_dropped;
    end
  end

  assign ev_window_written = w_valid & w_insert & w_put;
  assign ev_late_window = w_valid & w_insert & w_late;
  assign ev_window_dropped = w_valid & w_insert & w_dropped;

  // Measure in the write cycle, report one cycle later
  logic [15:0] close_cycles;

  assign close_cycles = cycle_now - w_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      perf_rmw_valid <= 1'b0;
      perf_rmw_cycles <= 4'd0;
      perf_close_valid <= 1'b0;
      perf_close_cycles <= 8'd0;
    end else begin
      perf_rmw_valid <= w_valid & w_write;
      perf_rmw_cycles <= cycle_now[3:0] - w_read_time;
      perf_close_valid <= w_valid & w_insert & w_last;
      perf_close_cycles <= (close_cycles > 16'd255) ? 8'd255 : close_cycles[7:0];
    end
  end

  // Idle when no insert is anywhere in the pipeline
  assign insert_idle = ~((r_valid & r_insert) | (s_valid & s_insert) |
                         (c_valid & c_insert) | (k_valid & k_insert) | (w_valid & w_insert));

endmodule
