// Run labeler

module run_labeler
  import ejs_pkg::RESERVED_LABEL;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        tok_valid,
  output logic        tok_ready,
  input  logic        tok_kind,
  input  logic [10:0] tok_line,
  input  logic        tok_stale,
  input  logic [10:0] tok_start,
  input  logic [10:0] tok_end,
  input  logic [11:0] tok_count1,
  input  logic [11:0] tok_count2,
  input  logic [11:0] tok_count3,
  input  logic        line_tick,
  input  logic [10:0] line_now,
  input  logic [15:0] cycle_now,
  input  logic        decide_idle,
  input  logic        close_allowed,
  input  logic        extract_active,
  input  logic        extract_waiting,
  input  logic        extract_held,
  input  logic        front_open,
  input  logic [10:0] front_line,
  input  logic        front_stale,
  input  logic [11:0] front_start,
  input  logic        backlog_high,
  input  logic        backlog_near,
  input  logic        budget_spent,
  output logic        label_pool_ready,
  output logic        op_valid,
  input  logic        op_ready,
  output logic [1:0]  op_kind,
  output logic [7:0]  op_label,
  output logic [7:0]  op_other,
  output logic        op_new,
  output logic [10:0] op_line,
  output logic [10:0] op_start,
  output logic [10:0] op_end,
  output logic [11:0] op_count1,
  output logic [11:0] op_count2,
  output logic [11:0] op_count3,
  input  logic        accum_active,
  input  logic [10:0] accum_line,
  input  logic        close_taken,
  input  logic        close_read,
  input  logic        release_valid,
  input  logic [7:0]  release_label,
  output logic        ev_label_exhausted,
  output logic        perf_line_valid,
  output logic [11:0] perf_line_busy,
  output logic [11:0] perf_line_elapsed,
  output logic        perf_close_wait_valid,
  output logic [11:0] perf_close_wait
);

  localparam logic [1:0] OP_RUN = 2'd0;
  localparam logic [1:0] OP_MERGE = 2'd1;
  localparam logic [1:0] OP_CLOSE = 2'd2;
  localparam int RAW_DEPTH = 4;
  localparam int PREV_DEPTH = 3;
  localparam int TICK_DEPTH = 4;
  localparam int POOL_LABELS = 255;

  // Token buffer
  logic [1:0]  token_count;
  logic        token_first;
  logic [1:0]  token_load;
  logic [1:0]  token_clk;
  logic        token_read;
  logic        token_write;
  logic        token_kind   [2];
  logic [10:0] token_line   [2];
  logic        token_stale  [2];
  logic [10:0] token_start  [2];
  logic [10:0] token_end    [2];
  logic [11:0] token_count1 [2];
  logic [11:0] token_count2 [2];
  logic [11:0] token_count3 [2];

  // Current run (head of the token buffer)
  logic        c_valid;
  logic        c_is_end;
  logic [10:0] c_line;
  logic        c_stale;
  logic [10:0] c_start;
  logic [10:0] c_end;
  logic        c_has_label;
  logic [7:0]  c_label;
  logic        c_kept;
  logic [7:0]  c_kept_label;
  logic        front_idle;
  logic        ahead_pass;
  logic [10:0] start_line;
  logic        start_stale;

  // Line state
  logic        line_open;
  logic [10:0] cur_line;
  logic [8:0]  cur_count;
  logic        prev_valid;
  logic [10:0] prev_line;
  logic [10:0] expected_line;
  logic [8:0]  prev_total;
  logic [8:0]  prev_left;
  logic        prev_bank;
  logic        detected;
  logic        line_start;
  logic        line_gap;
  logic        cur_stale;
  logic        cur_aged;
  logic        prev_stale;
  logic        prev_aged;
  logic [8:0]  prev_left_now;
  logic        prev_done_now;

  // Previous-line prefetch
  logic [8:0]  read_left;
  logic [7:0]  read_addr;
  logic        read_issue;
  logic        read_stage1;
  logic        read_stage2;
  logic [2:0]  raw_count;
  logic [10:0] raw_start [RAW_DEPTH];
  logic [10:0] raw_end   [RAW_DEPTH];
  logic [7:0]  raw_label [RAW_DEPTH];
  logic [7:0]  raw_index [RAW_DEPTH];
  logic [7:0]  raw_next_index;
  logic [RAW_DEPTH-1:0] raw_load;
  logic [RAW_DEPTH-1:0] raw_clk;
  logic        raw_push;
  logic        raw_pop;
  logic [31:0] run_rdata0;
  logic [31:0] run_rdata1;
  logic [31:0] prev_word;
  logic        flush;
  logic        tail_skip;

  // Find
  logic        find_busy;
  logic [7:0]  find_label;
  logic        find_read;
  logic        find_stage1;
  logic        find_stage2;
  logic        find_check;
  logic        find_start;
  logic        find_hold;
  logic        raw_hold;
  logic        queue_room;
  logic [15:0] parent_rdata;
  logic [7:0]  parent_spare_unused;
  logic [1:0]  run_spare_unused;
  logic        resolve_push;
  logic [7:0]  resolve_root;

  // Resolved previous runs
  logic [1:0]  prev_count;
  logic [10:0] p_start [PREV_DEPTH];
  logic [10:0] p_end   [PREV_DEPTH];
  logic [7:0]  p_root  [PREV_DEPTH];
  logic [7:0]  p_stored [PREV_DEPTH];
  logic        p_last  [PREV_DEPTH];
  logic        p_absorbed [PREV_DEPTH];
  logic        p_live  [PREV_DEPTH];
  logic        p_live_now [PREV_DEPTH];
  logic [7:0]  p_root_now [PREV_DEPTH];
  logic [PREV_DEPTH-1:0] p_load;
  logic [PREV_DEPTH-1:0] p_clk;
  logic        p_pop;

  // Last run of each label
  logic [7:0]  last_index [POOL_LABELS];
  logic [POOL_LABELS-1:0] index_clk;
  logic        index_write;
  logic [7:0]  index_label;
  logic [7:0]  index_value;
  logic        resolve_last;
  logic        resolve_live;
  logic        live_set;
  logic        pin_valid;
  logic [7:0]  pin_label;
  logic        pin_now;
  logic [7:0]  pin_label_now;

  // Label maps
  logic [255:0] free_map;
  logic [255:0] root_map;
  logic [255:0] release_map;
  logic [255:0] live_prev;
  logic [255:0] live_cur;
  logic [255:0] close_pending;
  logic [255:0] close_queued;
  logic [255:0] close_flight;
  logic [255:0] close_search;
  logic [255:0] absorbed_cur;
  logic [255:0] absorbed_prev;
  logic [255:0] has_run;
  logic [255:0] detect_set;
  logic [255:0] record_set;
  logic [255:0] pending_next;
  logic [255:0] queued_next;
  logic         spare_valid;
  logic [7:0]   spare_label;
  logic         free_found;
  logic [7:0]   free_index;
  logic         spare_take;
  logic         spare_open;
  logic         spare_load;
  logic         spare_return;
  logic         return_valid;
  logic [7:0]   return_label;

  // Pool rebuild
  logic        init_busy;
  logic [7:0]  init_index;

  // Close issue
  logic        close_found;
  logic [7:0]  close_index;
  logic        close_next_valid;
  logic [7:0]  close_next_label;
  logic [2:0]  close_count;
  logic        close_recent;
  logic        close_allowed_q;
  logic        close_issue;
  logic        close_room;
  logic        close_mark;
  logic        room_wait;
  logic [1:0]  window_flight;
  logic        close_detect;
  logic        release_expected;
  logic [10:0] close_line;
  logic [11:0] close_found_time;
  logic        close_found_old;
  logic [10:0] queued_line;
  logic [11:0] queued_found_time;
  logic        queued_found_old;
  logic        close_stale;
  logic        queued_stale;
  logic        pending_empty;
  logic        queued_empty;
  logic        close_promote;
  logic        pending_current;
  logic        queued_current;
  logic        old_waiting;
  logic [2:0]  old_flight;
  logic        take_pending;
  logic        take_queued;
  logic        record_room;
  logic        record_any;
  logic        detect_found;
  logic        room_need;
  logic        map_shed;
  logic        shed_due;
  logic        pending_drop;
  logic        issue_mark;

  // Walk step
  logic        p_here;
  logic        p_left_of_c;
  logic        c_left_of_p;
  logic        p_ends_first;
  logic        p_ends_same;
  logic        c_clear_of_next;
  logic        step;
  logic        step_stall;
  logic        step_close_held;
  logic        step_adv_p;
  logic        step_final_c;
  logic        step_overlap;
  logic        step_line_end;
  logic        step_first_label;
  logic        step_merge;
  logic        step_alloc;
  logic        step_exhaust;
  logic        given_reserved;
  logic        label_bound;
  logic        line_end_q;
  logic        pass_last;
  logic        release_absorbed;
  logic        close_early;
  logic        close_direct;
  logic        close_record;
  logic        reserved_new;
  logic [7:0]  survivor;
  logic [7:0]  absorbed;
  logic [7:0]  final_label;
  logic        walk_op;
  logic        walk_op_sent;
  logic        op_dropped;
  logic [1:0]  carry_ends;
  logic        shed;
  logic        head_touched;
  logic        touch_next;
  logic        touch_merge;
  logic        step_merge_any;
  logic        op_slot_free;
  logic        op_clk;
  logic        next_op_valid;
  logic [1:0]  next_op_kind;
  logic [7:0]  next_op_label;
  logic        next_op_new;
  logic        next_op_stale;
  logic [10:0] next_op_line;
  logic        merge_now;

  // Parent table port
  logic        parent_en;
  logic        parent_we;
  logic [7:0]  parent_addr;
  logic [15:0] parent_wdata;

  // Performance
  logic        busy_counting;
  logic        busy_work;
  logic [11:0] busy_count;
  logic        busy_line_end;
  logic        busy_extracted;
  logic [10:0] busy_line;
  logic        busy_beat;
  logic        busy_add;
  logic [11:0] busy_credit;
  logic        next_counting;
  logic        next_work;
  logic [11:0] next_count;
  logic        busy_result_valid;
  logic        busy_reported;
  logic        busy_done;
  logic [11:0] busy_result;
  logic        report_pending;
  logic [11:0] cycle_time;
  logic [11:0] tick_time [TICK_DEPTH];
  logic [TICK_DEPTH-1:0] tick_old;
  logic [TICK_DEPTH-1:0] tick_old_now;
  logic [TICK_DEPTH-1:0] tick_clk;
  logic [10:0] line_age;
  logic [11:0] line_tick_time;
  logic        line_tick_old;
  logic        line_tick_old_now;
  logic [11:0] report_tick_time;
  logic        report_tick_old;
  logic        report_tick_old_now;
  logic        close_found_old_now;
  logic        queued_found_old_now;
  logic [11:0] elapsed_raw;
  logic [11:0] close_wait_raw;
  logic        close_wait_pending;
  logic        report_now;
  logic [11:0] report_busy;

  // Run RAM ping-pong and parent table
  logic        run_en0;
  logic        run_we0;
  logic [7:0]  run_addr0;
  logic        run_en1;
  logic        run_we1;
  logic [7:0]  run_addr1;
  logic [31:0] run_wdata;

  sram_256x32 u_run_ram0 (
    .clk   (clk),
    .en    (run_en0),
    .we    (run_we0),
    .addr  (run_addr0),
    .wdata (run_wdata),
    .rdata (run_rdata0)
  );

  sram_256x32 u_run_ram1 (
    .clk   (clk),
    .en    (run_en1),
    .we    (run_we1),
    .addr  (run_addr1),
    .wdata (run_wdata),
    .rdata (run_rdata1)
  );

  sram_256x16 u_parent_ram (
    .clk   (clk),
    .en    (parent_en),
    .we    (parent_we),
    .addr  (parent_addr),
    .wdata (parent_wdata),
    .rdata (parent_rdata)
  );

  label_encoder u_free_encoder (
    .bits  (free_map),
    .found (free_found),
    .index (free_index)
  );

  // Leave the label being issued out of the next search, so that closes can go in consecutive cycles
  always_comb begin
    close_search = close_pending;
    if (close_issue) begin
      close_search[close_next_label] = 1'b0;
    end
  end

  label_encoder u_close_encoder (
    .bits  (close_search),
    .found (close_found),
    .index (close_index)
  );

  // Select the current run
  assign c_valid = token_count != 2'd0;
  assign c_is_end = c_valid && token_kind[0];

  // Shed labels while a late line's work meets the next line at the backlog limit
  // Such a run takes label 255 at once, and its merges into label 255 send nothing to the
  // accumulator, whose record of label 255 is discarded at its close. The run then costs a labeler
  // step for each previous run it touches instead of two accumulator cycles.
  assign c_has_label = c_kept || shed;
  assign c_label = c_kept_label | {8{!c_kept}};
  assign c_line = token_line[0];
  assign c_stale = token_stale[0];
  assign c_start = token_start[0];
  assign c_end = token_end[0];
  assign tok_ready = label_pool_ready && (token_count != 2'd2);
  assign token_write = tok_valid & tok_ready;

  // Open a line at its first token, or earlier once the extractor has opened it
  // With no token at hand or on its way, the extractor's open line is the next one the labeler takes,
  // and its frontier tells which previous runs no token still to come can touch.
  assign front_idle = front_open && !c_valid && !tok_valid;
  assign start_line = c_valid ? c_line : front_line;
  assign start_stale = c_valid ? c_stale : front_stale;

  // Check line numbering at the start of a line
  // A stale previous line is never continued, however its number compares.
  assign line_gap = !prev_valid || (start_line != expected_line) || prev_stale;
  assign prev_left_now = line_open ? prev_left : (line_gap ? 9'd0 : prev_total);
  assign prev_done_now = prev_left_now == 9'd0;
  assign line_start = !line_open && (c_valid || front_idle) && label_pool_ready;

  // Pass a previous run that lies left of the frontier while no token waits
  assign ahead_pass = front_idle && line_open && p_here && (prev_count != 2'd0)
                      && (({1'b0, p_end[0]} + 12'd1) < front_start);
  assign flush = (line_start && line_gap) || tail_skip;

  // Compare the current run with the head previous run
  assign p_here = !prev_done_now;
  assign p_left_of_c = ({1'b0, p_end[0]} + 12'd1) < {1'b0, c_start};
  assign c_left_of_p = ({1'b0, c_end} + 12'd1) < {1'b0, p_start[0]};
  assign p_ends_first = p_end[0] < c_end;
  assign p_ends_same = p_end[0] == c_end;

  // A run left of the next previous run can finish in the same step. A run that still needs a label
  // and finds no spare lets the step pass the previous run alone, so that it can take the label that
  // the pass returns. Every previous run left of a run has then been passed when it allocates.
  // While the pixel FIFO backlog is high, a run that finds no spare takes label 255 at once instead,
  // because each label it waits for costs a close's decision time. With the spare empty and no line
  // end in the cycle before, the free map is empty too.
  assign label_bound = backlog_high && !line_end_q;
  assign c_clear_of_next = (c_has_label || spare_valid || label_bound)
                           && ((prev_left_now == 9'd1)
                               || ((prev_count >= 2'd2) && (({1'b0, c_end} + 12'd1) < {1'b0, p_start[1]})));

  // Classify the walk step
  always_comb begin
    step_adv_p = 1'b0;
    step_final_c = 1'b0;
    step_overlap = 1'b0;
    step_line_end = 1'b0;
    if (!c_valid) begin
      step_adv_p = 1'b1;
    end else if (c_is_end) begin
      if (p_here) begin
        step_adv_p = 1'b1;
      end else begin
        step_line_end = 1'b1;
      end
    end else if (p_here && p_left_of_c) begin
      step_adv_p = 1'b1;
      step_final_c = c_clear_of_next && !head_touched;
    end else if (!p_here || c_left_of_p) begin
      step_final_c = 1'b1;
    end else begin
      step_overlap = 1'b1;
      if (p_ends_first) begin
        step_adv_p = 1'b1;
        step_final_c = touch_next;
      end else if (p_ends_same) begin
        step_adv_p = 1'b1;
        step_final_c = 1'b1;
      end else begin
        step_final_c = 1'b1;
      end
    end
  end

  // Finish a shedding run that also touches the next previous run in the step that passes the one before
  // A line whose runs each lie between two runs of the line before then costs one step a run. The next
  // previous run is marked as touched by label 255, and whatever step meets it first merges its root
  // into label 255: the overlap of the next run, which takes label 255, or its pass.
  assign touch_next = (shed || head_touched) && (!c_kept || c_kept_label == RESERVED_LABEL)
                      && (prev_count >= 2'd2) && !(({1'b0, c_end} + 12'd1) < {1'b0, p_start[1]})
                      && (c_end <= p_end[1]);

  // Resolve labels for the step
  assign step_first_label = step_overlap && !c_has_label && !head_touched;
  assign step_merge = step_overlap && (c_has_label || head_touched) && (c_label != p_root[0]);
  assign touch_merge = head_touched && step_adv_p && !step_overlap && (p_root[0] != RESERVED_LABEL);
  assign step_merge_any = step_merge || touch_merge;
  assign survivor = ((p_root[0] == RESERVED_LABEL) || head_touched) ? RESERVED_LABEL : c_label;
  assign absorbed = (p_root[0] == RESERVED_LABEL) ? c_label : p_root[0];
  assign step_alloc = step_final_c && !step_overlap && !c_has_label;
  assign pending_empty = close_pending == 256'd0;
  assign queued_empty = close_queued == 256'd0;
  assign release_expected = free_found || !pending_empty || !queued_empty || (!detected && prev_done_now);
  assign step_exhaust = step_alloc && !spare_valid;
  // Count a run given label 255: one that finds no label to allocate, or one that sheds, at its first
  // step. A run that takes label 255 from a previous run, by its first overlap or on a run that a
  // shedding run marked, continues an object that already counts. Whether a shedding run marks the next
  // previous run depends on the prefetch, so the run on the marked one must not count either.
  assign given_reserved = step_exhaust || (shed && !c_kept && (step_overlap || step_final_c));

  // Release at the pass of the last run of a label. An absorbed label comes back at once. A root that
  // no run of this line continues closes, straight to the operation register when the step has no
  // operation of its own and no close of an earlier walk waits, else through a close map.
  assign pass_last = step_adv_p && p_last[0];
  assign release_absorbed = pass_last && p_absorbed[0];
  assign close_early = pass_last && !p_absorbed[0] && (p_root[0] == p_stored[0]) && !p_live[0] && !step_overlap
                       && !head_touched;
  assign close_direct = close_early && !walk_op_sent && op_slot_free && close_allowed_q && (close_count != 3'd6)
                        && !old_waiting && close_room;
  assign close_record = close_early && !close_direct;
  assign reserved_new = !(live_cur[RESERVED_LABEL] | live_prev[RESERVED_LABEL] | close_pending[RESERVED_LABEL]
                          | close_queued[RESERVED_LABEL]);

  always_comb begin
    if (step_alloc) begin
      final_label = spare_valid ? spare_label : RESERVED_LABEL;
    end else if (step_first_label) begin
      final_label = p_root[0];
    end else if (step_merge) begin
      final_label = survivor;
    end else begin
      final_label = c_label;
    end
  end

  // Pass every previous run left at the line end in one cycle
  // No run of the line can touch them any more, so the walk drops the prefetch instead of stepping
  // through them, and the closes of the line are found at once.
  assign tail_skip = label_pool_ready && line_open && c_valid && c_is_end && p_here && !close_issue && !head_touched;

  // Decide whether the step can run this cycle
  assign walk_op = step_first_label || step_merge || step_alloc;
  assign op_dropped = (shed || head_touched) && step_merge && (survivor == RESERVED_LABEL);
  assign walk_op_sent = walk_op && !op_dropped;
  // Mark the stalls in which only the close side holds the token
  always_comb begin
    step_stall = 1'b0;
    step_close_held = 1'b0;
    if (!label_pool_ready || !(c_valid || ahead_pass)) begin
      step_stall = 1'b1;
    end else if (close_issue) begin
      step_stall = 1'b1;
      step_close_held = 1'b1;
    end else if (line_open && c_is_end && p_here && !head_touched) begin
      step_stall = 1'b1;
    end else if (p_here && prev_count == 2'd0) begin
      step_stall = 1'b1;
    end else if (walk_op_sent && !op_slot_free) begin
      step_stall = 1'b1;
      step_close_held = op_kind == OP_CLOSE;
    end else if (close_early && !record_room && !map_shed) begin
      // The maps have no room only while both hold an earlier walk, and then the close cannot go
      // straight out either, so the stall does not wait for that choice
      step_stall = 1'b1;
      step_close_held = 1'b1;
    end else if (step_alloc && !spare_valid && release_expected && !label_bound) begin
      step_stall = 1'b1;
    end else if (step_line_end && (!line_open || !detected)) begin
      step_stall = 1'b1;
      step_close_held = line_open && (prev_left == 9'd0) && !detected && detect_found && !record_room && !map_shed;
    end
  end
  assign step = !step_stall;
  assign merge_now = step && step_merge_any;
  assign live_set = step && (step_first_label || step_final_c);
  assign p_pop = step && step_adv_p;
  assign token_read = step && (step_final_c || step_line_end);

  // Mark the cycles that count as busy
  // Until the line-end token leaves the extractor, every cycle counts but those in which the extractor
  // waits for a beat: with the beats at hand, the accumulator's work of those cycles would overlap
  // extraction. A cycle in which only the close side holds the labeler's token counts only while the
  // extractor works on a beat, that is while it neither waits for a beat nor holds one. After the
  // line-end token has left, the extractor works for the next line, and every cycle counts until the
  // line end unless the close side holds the token. From the line end on, only the run and merge
  // work of the line counts. The operations and the accumulator's steps carry their line number, so
  // the next line's runs behind them add nothing.
  always_comb begin
    if (busy_line_end) begin
      busy_work = (op_valid && op_kind != OP_CLOSE && op_line == busy_line)
                  || (accum_active && accum_line == busy_line);
    end else if (busy_extracted) begin
      busy_work = !step_close_held;
    end else begin
      busy_work = ((tok_valid && tok_kind) || !extract_waiting)
                  && !(step_close_held && (extract_waiting || extract_held));
    end
  end

  // Leave out one later cycle for each close cycle counted during a beat
  // Such a close cycle still delays the walk by one cycle, which the labeler makes up later while the
  // extractor holds a beat for it or after the line-end token has left. Each of those cycles is
  // dropped while the credit lasts, so the closes cost the figure nothing and every beat still counts.
  assign busy_beat = !(busy_extracted || busy_line_end) && !extract_waiting && !extract_held;
  assign busy_add = busy_work && (busy_beat || (busy_credit == 12'd0));

  // Count the next line's extraction while this line finishes
  assign next_work = !extract_waiting && !extract_held;

  // Finish the busy count once the pair has done the line's run work
  assign busy_done = busy_counting && busy_line_end && !busy_work;

  // Issue closes from the pending map
  // obj_accum holds each close until obj_decide can take it, and the operation path holds at most six
  // closes between the issue and the take. While a token waits, closes leave every other cycle to
  // the walk.
  assign close_issue = label_pool_ready && close_next_valid && (close_count != 3'd6)
                       && !(close_recent && (c_valid || front_idle))
                       && op_slot_free && close_allowed_q && close_room
                       && ((close_next_label != RESERVED_LABEL) || close_pending[RESERVED_LABEL]);

  // Limit the closes that can hold the runs behind them
  // Every run behind a close in the operation path waits until obj_accum reads it, which takes the
  // decision time of each object ahead, up to 32 cycles. So at most two closes that may send windows
  // are in flight before their read, one once the pixel FIFO holds 48 beats, and none at all from the
  // backlog limit, so that the wait never fills the FIFO. A close issued while the window budget is
  // spent, or from a map given up below, is marked and sends no window, so it costs the runs one cycle
  // and is not counted.
  // The given-up flag clears a cycle after the pending map empties, and a close can go straight from
  // the walk in that cycle unmarked, so the flag counts only while the map holds closes.
  assign issue_mark = close_mark || (pending_drop && !pending_empty);
  assign close_room = !backlog_high
                      && (issue_mark || (window_flight == 2'd0) || ((window_flight == 2'd1) && !backlog_near));

  // Give up the older walks' closes when the walk needs map room at the backlog limit
  // The walk waits for map room only while both maps hold earlier walks. Below the limit their closes
  // go as above and the wait ends when the older map is empty. At the limit no close goes, so the
  // queued map is folded into the pending map, whose closes then all go out marked, as the window
  // budget drops objects, and the current walk takes the queued map in the next cycle. The need is
  // registered to keep the walk's step logic off the maps, and the fold checks again that both maps
  // still hold earlier walks.
  assign room_need = (label_pool_ready && (c_valid || ahead_pass) && !(line_open && c_is_end && p_here)
                      && !(p_here && prev_count == 2'd0) && !(walk_op_sent && !op_slot_free) && close_early && !record_room)
                     || (line_open && (prev_left == 9'd0) && !detected && detect_found && !record_room);
  assign map_shed = shed_due && backlog_high && !record_room;

  // Collect the closes of the walk into the pending map, or behind it into the queued map. A map takes
  // closes of the current walk only while it is empty or already holds that walk, so closes of an
  // earlier walk always go out first.
  assign close_promote = pending_empty && !queued_empty;

  assign old_waiting = (!pending_empty && !pending_current) || (!queued_empty && !queued_current);
  assign take_pending = close_promote ? queued_current : (pending_empty || pending_current);
  assign take_queued = !take_pending && (close_promote || queued_empty || queued_current);
  assign record_room = take_pending || take_queued;

  // Find the closes that the walk has not yet found once every previous run has been passed
  assign detect_set = live_prev & ~live_cur;
  assign detect_found = detect_set != 256'd0;
  assign close_detect = line_open && (prev_left == 9'd0) && !detected && (record_room || map_shed || !detect_found)
                        && !(step && step_exhaust);

  always_comb begin
    record_set = close_detect ? detect_set : 256'd0;
    if (step && close_record) begin
      record_set[p_root[0]] = 1'b1;
    end
    record_any = (close_detect && detect_found) || (step && close_record);
    pending_next = (close_promote ? 256'd0 : close_pending) | ((close_promote || map_shed) ? close_queued : 256'd0);
    queued_next = (close_promote || map_shed) ? 256'd0 : close_queued;
    if (take_pending) begin
      pending_next = pending_next | record_set;
    end else begin
      queued_next = queued_next | record_set;
    end
    if (close_issue) begin
      pending_next[close_next_label] = 1'b0;
    end

    // Keep the reserved label open when a run takes it again before its close went out
    if (step && step_exhaust) begin
      pending_next[RESERVED_LABEL] = 1'b0;
      queued_next[RESERVED_LABEL] = 1'b0;
    end
  end

  // Return a label at its close issue or at the pass of its last absorbed run
  assign return_valid = (close_issue && (close_next_label != RESERVED_LABEL))
                        || (step && (close_direct || release_absorbed));
  assign return_label = close_issue ? close_next_label : p_stored[0];

  // Form the operation towards the accumulator
  always_comb begin
    next_op_valid = 1'b0;
    next_op_kind = OP_RUN;
    next_op_label = final_label;
    next_op_new = 1'b0;
    next_op_stale = 1'b0;
    next_op_line = line_open ? cur_line : c_line;
    if (close_issue) begin
      next_op_valid = 1'b1;
      next_op_kind = OP_CLOSE;
      next_op_label = close_next_label;
      next_op_new = issue_mark;
      next_op_stale = close_stale;
      next_op_line = close_line;
    end else if (step && close_direct) begin
      next_op_valid = 1'b1;
      next_op_kind = OP_CLOSE;
      next_op_label = p_root[0];
      next_op_new = close_mark;
      next_op_stale = prev_stale;
      next_op_line = prev_line;
    end else if (step && walk_op_sent) begin
      next_op_valid = 1'b1;
      if (step_merge) begin
        next_op_kind = OP_MERGE;
        next_op_label = survivor;
      end else if (step_alloc) begin
        next_op_new = spare_valid || reserved_new;
      end
    end
  end

  // Register the operation, which crosses the floorplan to the accumulator
  // A close carries its issue time and its stale mark in the class count fields, which it does not
  // use otherwise.
  assign op_slot_free = !op_valid || op_ready;

  clk_gate u_op_gate (
    .clk         (clk),
    .enable      (op_slot_free),
    .test_enable (test_enable),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_kind <= OP_RUN;
      op_label <= 8'd0;
      op_other <= 8'd0;
      op_new <= 1'b0;
      op_line <= 11'd0;
      op_start <= 11'd0;
      op_end <= 11'd0;
      op_count1 <= 12'd0;
      op_count2 <= 12'd0;
      op_count3 <= 12'd0;
    end else begin
      op_valid <= next_op_valid;
      op_kind <= next_op_kind;
      op_label <= next_op_label;
      op_other <= absorbed;
      op_new <= next_op_new;
      op_line <= next_op_line;
      op_start <= c_start;
      op_end <= c_end;
      op_count1 <= (next_op_kind == OP_CLOSE) ? cycle_now[11:0] : token_count1[0];
      op_count2 <= (next_op_kind == OP_CLOSE) ? {8'd0, cycle_now[15:12]} : token_count2[0];
      op_count3 <= (next_op_kind == OP_CLOSE) ? {11'd0, next_op_stale} : token_count3[0];
    end
  end

  // Issue prefetch reads while the raw queue has room
  assign read_issue = (read_left != 9'd0) && !flush
                      && ({1'b0, raw_count} + {3'd0, read_stage1} + {3'd0, read_stage2} < 4'(RAW_DEPTH));
  assign prev_word = prev_bank ? run_rdata1 : run_rdata0;
  assign raw_push = read_stage2 && !flush;
  assign run_spare_unused = prev_word[31:30];
  assign parent_spare_unused = parent_rdata[15:8];

  // Write the finished run into the current bank and read the previous one
  assign run_wdata = {2'b00, final_label, c_end, c_start};
  always_comb begin
    run_en0 = 1'b0;
    run_we0 = 1'b0;
    run_addr0 = read_addr;
    run_en1 = 1'b0;
    run_we1 = 1'b0;
    run_addr1 = read_addr;
    if (step && step_final_c) begin
      if (prev_bank) begin
        run_en0 = 1'b1;
        run_we0 = 1'b1;
        run_addr0 = cur_count[7:0];
      end else begin
        run_en1 = 1'b1;
        run_we1 = 1'b1;
        run_addr1 = cur_count[7:0];
      end
    end
    if (read_issue) begin
      if (prev_bank) begin
        run_en1 = 1'b1;
      end else begin
        run_en0 = 1'b1;
      end
    end
  end

  // Resolve the head raw run to its root. A label that the walk may absorb in this cycle waits one
  // cycle, so the resolver never depends on whether the step stalls.
  assign raw_hold = step_merge_any && (raw_label[0] == absorbed);
  assign find_hold = step_merge_any && (find_label == absorbed);
  assign queue_room = prev_count != 2'(PREV_DEPTH);

  always_comb begin
    resolve_push = 1'b0;
    resolve_root = raw_label[0];
    raw_pop = 1'b0;
    find_read = 1'b0;
    find_start = 1'b0;
    if (find_busy) begin
      resolve_root = find_label;
      if (find_check && !find_hold) begin
        if (root_map[find_label]) begin
          resolve_push = 1'b1;
          raw_pop = 1'b1;
        end else if (!merge_now && !init_busy) begin
          find_read = 1'b1;
        end
      end
    end else if (raw_count != 3'd0 && queue_room && !raw_hold) begin
      if (root_map[raw_label[0]]) begin
        resolve_push = 1'b1;
        raw_pop = 1'b1;
      end else begin
        find_start = 1'b1;
      end
    end
  end

  // Share the parent table between rebuild, unions and finds
  always_comb begin
    parent_en = 1'b0;
    parent_we = 1'b0;
    parent_addr = find_label;
    parent_wdata = {8'd0, survivor};
    if (init_busy) begin
      parent_en = 1'b1;
      parent_we = 1'b1;
      parent_addr = init_index;
      parent_wdata = {8'd0, init_index};
    end else if (merge_now) begin
      parent_en = 1'b1;
      parent_we = 1'b1;
      parent_addr = absorbed;
    end else if (find_read) begin
      parent_en = 1'b1;
    end
  end

  // Follow merges that happen while previous runs wait
  always_comb begin
    for (int i = 0; i < PREV_DEPTH; i++) begin
      p_root_now[i] = (merge_now && p_root[i] == absorbed) ? survivor : p_root[i];
    end
  end

  // A label that label 255 absorbs from the run takes the run's index and a stored run, so that it
  // outlasts every run linked to it and returns at the line end after the next one
  assign pin_now = pin_valid || (merge_now && p_root[0] == RESERVED_LABEL);
  assign pin_label_now = pin_valid ? pin_label : c_label;

  // Flag the last run of its stored label as the head raw run resolves
  assign resolve_last = (raw_label[0] != RESERVED_LABEL) && (last_index[raw_label[0]] == raw_index[0]);

  // Write the index of each stored run into the table a cycle later. Only labels live on the current
  // line are written, and the walk reads them for previous runs only, so the delay is never seen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_write <= 1'b0;
      index_label <= 8'd0;
      index_value <= 8'd0;
    end else begin
      index_write <= step && step_final_c && ((final_label != RESERVED_LABEL) || pin_now);
      index_label <= pin_now ? pin_label_now : final_label;
      index_value <= cur_count[7:0];
    end
  end

  for (genvar l = 0; l < POOL_LABELS; l++) begin : g_last_index
    clk_gate u_gate (
      .clk         (clk),
      .enable      (index_write && index_label == 8'(l)),
      .test_enable (test_enable),
      .gated_clk   (index_clk[l])
    );

    always_ff @(posedge index_clk[l] or negedge rst_n) begin
      if (!rst_n) begin
        last_index[l] <= 8'd0;
      end else begin
        last_index[l] <= index_value;
      end
    end
  end

  // Treat a label as a root while it has runs on the previous or current line. Every label that a
  // stored run or a parent link can reach is either such a root or was absorbed, which clears both.
  assign root_map = live_prev | live_cur;

  // Release at the line end every label taken but not live, not absorbed on this line with a stored
  // run, not waiting to close, not in flight to obj_accum and not in the spare register. These are the
  // labels absorbed on this line without a stored run, and those absorbed on the line before whose
  // last run the tail skip dropped.
  always_comb begin
    release_map = ~free_map & ~live_prev & ~live_cur & ~(absorbed_cur & has_run) & ~close_pending
                  & ~close_queued & ~close_flight;
    release_map[RESERVED_LABEL] = 1'b0;
    if (spare_valid) begin
      release_map[spare_label] = 1'b0;
    end
  end

  // Refill the spare label, from a returning label first
  assign spare_take = step && step_alloc && spare_valid;
  assign spare_open = (!spare_valid || spare_take) && label_pool_ready;
  assign spare_return = spare_open && return_valid;
  assign spare_load = spare_open && !return_valid && free_found;

  // Token buffer registers, each entry on a clock gated by its load
  assign token_first = (token_count == 2'd0) || ((token_count == 2'd1) && token_read);
  assign token_load[0] = token_read || (token_write && token_first);
  assign token_load[1] = token_write && !token_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_count <= 2'd0;
    end else begin
      token_count <= token_count + {1'b0, token_write} - {1'b0, token_read};
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_token
    logic from_input;

    clk_gate u_gate (
      .clk         (clk),
      .enable      (token_load[i]),
      .test_enable (test_enable),
      .gated_clk   (token_clk[i])
    );

    // Take the new token, or move the second entry up
    assign from_input = (i == 1) || (token_write && token_first);

    always_ff @(posedge token_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        token_kind[i] <= 1'b0;
        token_line[i] <= 11'd0;
        token_stale[i] <= 1'b0;
        token_start[i] <= 11'd0;
        token_end[i] <= 11'd0;
        token_count1[i] <= 12'd0;
        token_count2[i] <= 12'd0;
        token_count3[i] <= 12'd0;
      end else begin
        token_kind[i] <= from_input ? tok_kind : token_kind[1];
        token_line[i] <= from_input ? tok_line : token_line[1];
        token_stale[i] <= from_input ? tok_stale : token_stale[1];
        token_start[i] <= from_input ? tok_start : token_start[1];
        token_end[i] <= from_input ? tok_end : token_end[1];
        token_count1[i] <= from_input ? tok_count1 : token_count1[1];
        token_count2[i] <= from_input ? tok_count2 : token_count2[1];
        token_count3[i] <= from_input ? tok_count3 : token_count3[1];
      end
    end
  end

  // Prefetch and raw queue registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_left <= 9'd0;
      read_addr <= 8'd0;
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      raw_count <= 3'd0;
      raw_next_index <= 8'd0;
    end else begin
      read_stage1 <= read_issue;
      read_stage2 <= read_stage1 && !flush;
      if (flush) begin
        read_stage1 <= 1'b0;
        read_left <= 9'd0;
      end else if (step && step_line_end) begin
        read_left <= cur_count;
        read_addr <= 8'd0;
      end else if (read_issue) begin
        read_left <= read_left - 9'd1;
        read_addr <= read_addr + 8'd1;
      end
      if (flush || (step && step_line_end)) begin
        raw_next_index <= 8'd0;
      end else if (raw_push) begin
        raw_next_index <= raw_next_index + 8'd1;
      end
      if (flush) begin
        raw_count <= 3'd0;
      end else begin
        raw_count <= raw_count + {2'd0, raw_push} - {2'd0, raw_pop};
      end
    end
  end

  // Raw queue entries, each on a clock gated by its load
  for (genvar i = 0; i < RAW_DEPTH; i++) begin : g_raw
    logic from_read;

    assign from_read = raw_push && (32'(raw_count) - 32'(raw_pop) == i);
    assign raw_load[i] = !flush && (from_read || (raw_pop && i < RAW_DEPTH - 1));

    clk_gate u_gate (
      .clk         (clk),
      .enable      (raw_load[i]),
      .test_enable (test_enable),
      .gated_clk   (raw_clk[i])
    );

    always_ff @(posedge raw_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        raw_start[i] <= 11'd0;
        raw_end[i] <= 11'd0;
        raw_label[i] <= 8'd0;
        raw_index[i] <= 8'd0;
      end else if (from_read) begin
        raw_start[i] <= prev_word[10:0];
        raw_end[i] <= prev_word[21:11];
        raw_label[i] <= prev_word[29:22];
        raw_index[i] <= raw_next_index;
      end else begin
        raw_start[i] <= raw_start[(i + 1) % RAW_DEPTH];
        raw_end[i] <= raw_end[(i + 1) % RAW_DEPTH];
        raw_label[i] <= raw_label[(i + 1) % RAW_DEPTH];
        raw_index[i] <= raw_index[(i + 1) % RAW_DEPTH];
      end
    end
  end

  // Find registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      find_busy <= 1'b0;
      find_check <= 1'b0;
      find_label <= 8'd0;
      find_stage1 <= 1'b0;
      find_stage2 <= 1'b0;
    end else begin
      find_stage1 <= find_read && !flush;
      find_stage2 <= find_stage1 && !flush;
      if (flush) begin
        find_busy <= 1'b0;
        find_check <= 1'b0;
      end else if (find_start) begin
        find_busy <= 1'b1;
        find_check <= 1'b1;
        find_label <= raw_label[0];
      end else if (find_busy) begin
        if (resolve_push) begin
          find_busy <= 1'b0;
          find_check <= 1'b0;
        end else if (find_read) begin
          find_check <= 1'b0;
        end else if (find_stage2) begin
          find_check <= 1'b1;
          find_label <= parent_rdata[7:0];
        end
      end
    end
  end

  // Resolved queue registers, each entry on a clock gated by its load. An entry also loads when a merge
  // moves its root.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_count <= 2'd0;
    end else if (flush) begin
      prev_count <= 2'd0;
    end else begin
      prev_count <= prev_count + {1'b0, resolve_push} - {1'b0, p_pop};
    end
  end

  for (genvar i = 0; i < PREV_DEPTH; i++) begin : g_prev
    logic from_resolve;
    logic from_next;

    assign from_resolve = resolve_push && (32'(prev_count) - 32'(p_pop) == i);
    assign from_next = p_pop && (i < PREV_DEPTH - 1);
    assign p_load[i] = !flush && (from_resolve || from_next || (merge_now && p_root[i] == absorbed));

    clk_gate u_gate (
      .clk         (clk),
      .enable      (p_load[i]),
      .test_enable (test_enable),
      .gated_clk   (p_clk[i])
    );

    always_ff @(posedge p_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        p_start[i] <= 11'd0;
        p_end[i] <= 11'd0;
        p_root[i] <= 8'd0;
        p_stored[i] <= 8'd0;
        p_last[i] <= 1'b0;
        p_absorbed[i] <= 1'b0;
      end else if (from_resolve) begin
        p_start[i] <= raw_start[0];
        p_end[i] <= raw_end[0];
        p_root[i] <= resolve_root;
        p_stored[i] <= raw_label[0];
        p_last[i] <= resolve_last;
        p_absorbed[i] <= absorbed_prev[raw_label[0]];
      end else if (from_next) begin
        p_start[i] <= p_start[(i + 1) % PREV_DEPTH];
        p_end[i] <= p_end[(i + 1) % PREV_DEPTH];
        p_root[i] <= p_root_now[(i + 1) % PREV_DEPTH];
        p_stored[i] <= p_stored[(i + 1) % PREV_DEPTH];
        p_last[i] <= p_last[(i + 1) % PREV_DEPTH];
        p_absorbed[i] <= p_absorbed[(i + 1) % PREV_DEPTH];
      end else begin
        p_root[i] <= p_root_now[i];
      end
    end
  end

  // Follow whether each queued root is live on the current line, so that the pass needs no lookup.
  // A root moved by a merge takes the survivor, which is live.
  always_comb begin
    for (int i = 0; i < PREV_DEPTH; i++) begin
      p_live_now[i] = p_live[i] || (live_set && final_label == p_root[i])
                      || (merge_now && (p_root[i] == absorbed || p_root[i] == survivor));
    end
  end
  assign resolve_live = live_cur[resolve_root] || (live_set && final_label == resolve_root)
                        || (merge_now && survivor == resolve_root);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < PREV_DEPTH; i++) begin
        p_live[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < PREV_DEPTH; i++) begin
        if (resolve_push && (32'(prev_count) - 32'(p_pop) == i)) begin
          p_live[i] <= resolve_live;
        end else if (p_pop && i < PREV_DEPTH - 1) begin
          p_live[i] <= p_live_now[(i + 1) % PREV_DEPTH];
        end else begin
          p_live[i] <= p_live_now[i];
        end
      end
    end
  end

  // Walk and line registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_open <= 1'b0;
      cur_line <= 11'd0;
      cur_count <= 9'd0;
      prev_valid <= 1'b0;
      prev_line <= 11'd0;
      expected_line <= 11'd0;
      prev_total <= 9'd0;
      prev_left <= 9'd0;
      prev_bank <= 1'b0;
      detected <= 1'b0;
      c_kept <= 1'b0;
      c_kept_label <= 8'd0;
      pin_valid <= 1'b0;
      pin_label <= 8'd0;
      line_end_q <= 1'b0;
    end else begin
      line_end_q <= step && step_line_end;

      // Keep the run's own label when label 255 absorbs it
      if (step && step_final_c) begin
        pin_valid <= 1'b0;
      end else if (merge_now && p_root[0] == RESERVED_LABEL) begin
        pin_valid <= 1'b1;
        pin_label <= c_label;
      end

      if (line_start) begin
        line_open <= 1'b1;
        cur_line <= start_line;
      end
      if (step || line_start) begin
        prev_left <= prev_left_now - {8'd0, step && step_adv_p};
      end
      if (tail_skip) begin
        prev_left <= 9'd0;
      end
      if (close_detect) begin
        detected <= 1'b1;
      end

      // Track the label of the current run
      if (step && step_final_c) begin
        c_kept <= 1'b0;
        cur_count <= cur_count + 9'd1;
      end else if (step && step_overlap) begin
        c_kept <= 1'b1;
        c_kept_label <= final_label;
      end

      // Swap banks at the line end
      if (step && step_line_end) begin
        line_open <= 1'b0;
        detected <= 1'b0;
        prev_valid <= 1'b1;
        prev_line <= cur_line;
        expected_line <= cur_line + 11'd1;
        prev_total <= cur_count;
        prev_left <= 9'd0;
        cur_count <= 9'd0;
        prev_bank <= ~prev_bank;
      end
    end
  end

  // Count down a late line and the line after it
  // A line still open at the next strobe leaves work that shares the FIFO with the next line, which
  // may begin 50 ns after the strobe. Until both have ended, runs shed labels at the backlog limit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_ends <= 2'd0;
      shed <= 1'b0;
    end else begin
      if (line_tick && line_open) begin
        carry_ends <= (step && step_line_end) ? 2'd1 : 2'd2;
      end else if (step && step_line_end && carry_ends != 2'd0) begin
        carry_ends <= carry_ends - 2'd1;
      end
      shed <= (carry_ends != 2'd0) && backlog_high;
    end
  end

  // Mark the head previous run as touched by a finished shedding run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_touched <= 1'b0;
    end else if (flush || (step && step_line_end)) begin
      head_touched <= 1'b0;
    end else if (step && step_adv_p) begin
      head_touched <= step_overlap && step_final_c && touch_next && p_ends_first;
    end else if (step && step_overlap) begin
      head_touched <= 1'b0;
    end
  end

  // Age the current and previous line numbers
  // A line number read modulo 2,048 says nothing once 1,024 strobes have passed since it was taken,
  // so each number held for the walk is marked stale when line_now reaches it plus 1,024. A line
  // starts stale when the extractor marked it or its age already reads 1,024 or more.
  assign cur_aged = line_now == (cur_line ^ 11'h400);
  assign prev_aged = line_now == (prev_line ^ 11'h400);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_stale <= 1'b0;
      prev_stale <= 1'b0;
    end else begin
      if (line_start) begin
        cur_stale <= start_stale || line_age[10];
      end else if (cur_aged) begin
        cur_stale <= 1'b1;
      end
      if (step && step_line_end) begin
        prev_stale <= cur_stale || cur_aged;
      end else if (prev_aged) begin
        prev_stale <= 1'b1;
      end
    end
  end

  // Mark the closes of each map that were found on a stale previous line
  // A map holds the closes of one walk, whose previous line only grows older, so the mark of its
  // latest close holds for all of them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_stale <= 1'b0;
      queued_stale <= 1'b0;
    end else begin
      if (close_promote) begin
        close_stale <= queued_stale;
      end
      if (record_any && take_pending) begin
        close_stale <= prev_stale;
      end else if (record_any) begin
        queued_stale <= prev_stale;
      end
    end
  end

  // Label map registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_map <= {1'b0, {255{1'b1}}};
      live_prev <= 256'd0;
      live_cur <= 256'd0;
      close_pending <= 256'd0;
      close_queued <= 256'd0;
      close_flight <= 256'd0;
      absorbed_cur <= 256'd0;
      absorbed_prev <= 256'd0;
      has_run <= 256'd0;
      spare_valid <= 1'b0;
      spare_label <= 8'd0;
    end else begin

      // Move a returning or free label into the spare register
      if (spare_return) begin
        spare_valid <= 1'b1;
        spare_label <= return_label;
      end else if (spare_load) begin
        spare_valid <= 1'b1;
        spare_label <= free_index;
        free_map[free_index] <= 1'b0;
      end else if (spare_take) begin
        spare_valid <= 1'b0;
      end
      if (return_valid && !spare_return) begin
        free_map[return_label] <= 1'b1;
      end
      if (release_valid) begin
        close_flight[release_label] <= 1'b0;
      end

      // Mark labels that continue on this line, and those stored with a run
      if (live_set) begin
        live_cur[final_label] <= 1'b1;
      end
      if (step && step_final_c) begin
        has_run[final_label] <= 1'b1;
      end
      if (step && step_final_c && pin_now) begin
        has_run[pin_label_now] <= 1'b1;
      end

      // Fold the absorbed root into the survivor
      if (merge_now) begin
        absorbed_cur[absorbed] <= 1'b1;
        live_cur[absorbed] <= 1'b0;
        live_prev[absorbed] <= 1'b0;
        live_cur[survivor] <= 1'b1;
      end

      // Release at the pass of a last run
      if (step && release_absorbed) begin
        absorbed_prev[p_stored[0]] <= 1'b0;
      end
      if (step && close_early) begin
        live_prev[p_root[0]] <= 1'b0;
      end

      // Collect and issue closes
      close_pending <= pending_next;
      close_queued <= queued_next;
      if (close_issue) begin
        close_flight[close_next_label] <= 1'b1;
        live_prev[close_next_label] <= 1'b0;
      end
      if (step && close_direct) begin
        close_flight[p_root[0]] <= 1'b1;
      end

      // Release labels left over from the line before and start the next line
      if (step && step_line_end) begin
        free_map <= free_map | release_map;
        if (spare_load) begin
          free_map[free_index] <= 1'b0;
        end
        live_prev <= live_cur;
        live_cur <= 256'd0;
        absorbed_prev <= absorbed_cur & has_run;
        absorbed_cur <= 256'd0;
        has_run <= 256'd0;
        end
    end
  end

  // Pool rebuild and close issue registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_index <= 8'd0;
      label_pool_ready <= 1'b0;
      close_next_valid <= 1'b0;
      close_next_label <= 8'd0;
      close_count <= 3'd0;
      close_recent <= 1'b0;
      close_allowed_q <= 1'b0;
      shed_due <= 1'b0;
      close_mark <= 1'b0;
      window_flight <= 2'd0;
      close_line <= 11'd0;
      close_found_time <= 12'd0;
      close_found_old <= 1'b0;
      queued_line <= 11'd0;
      queued_found_time <= 12'd0;
      queued_found_old <= 1'b0;
      pending_current <= 1'b0;
      pending_drop <= 1'b0;
      queued_current <= 1'b0;
      old_flight <= 3'd0;
    end else begin
      if (init_busy) begin
        init_index <= init_index + 8'd1;
        if (init_index == 8'd255) begin
          init_busy <= 1'b0;
          label_pool_ready <= 1'b1;
        end
      end
      close_next_valid <= close_found;
      close_next_label <= close_index;

      // Count the closes not yet taken, and those of walks before the current one. Closes are taken
      // in issue order, and every close of an earlier walk is issued before any of the current walk.
      close_recent <= close_issue;
      close_allowed_q <= close_allowed;
      shed_due <= room_need && backlog_high && !map_shed;
      close_mark <= budget_spent;
      window_flight <= window_flight + {1'b0, (close_issue && !issue_mark) || (step && close_direct && !close_mark)}
                       - {1'b0, close_read};
      close_count <= close_count + {2'd0, close_issue || (step && close_direct)} - {2'd0, close_taken};
      if (step && step_line_end) begin
        old_flight <= close_count - {2'd0, close_taken};
      end else begin
        old_flight <= old_flight + {2'd0, close_issue && !pending_current}
                      - {2'd0, close_taken && (old_flight != 3'd0)};
      end

      // Follow which walk each map holds, with its close line and the time of its first close
      close_found_old <= close_found_old_now;
      queued_found_old <= queued_found_old_now;
      if (close_promote) begin
        close_line <= queued_line;
        close_found_time <= queued_found_time;
        close_found_old <= queued_found_old_now;
        pending_current <= queued_current;
        queued_current <= 1'b0;
      end
      if (map_shed) begin
        queued_current <= record_any;
        queued_line <= prev_line;
        queued_found_time <= cycle_time;
        queued_found_old <= 1'b0;
      end else if (record_any && take_pending) begin
        pending_current <= 1'b1;
        if (!close_promote && pending_empty) begin
          close_line <= prev_line;
          close_found_time <= cycle_time;
          close_found_old <= 1'b0;
        end
      end else if (record_any) begin
        queued_current <= 1'b1;
        if (close_promote || queued_empty) begin
          queued_line <= prev_line;
          queued_found_time <= cycle_time;
          queued_found_old <= 1'b0;
        end
      end

      // Keep the pending map given up until it is empty
      if (map_shed) begin
        pending_drop <= 1'b1;
      end else if (pending_empty) begin
        pending_drop <= 1'b0;
      end
      if (step && step_line_end) begin
        pending_current <= 1'b0;
        queued_current <= 1'b0;
      end
    end
  end

  // Stamp each line period by its line number
  for (genvar i = 0; i < TICK_DEPTH; i++) begin : g_tick
    clk_gate u_gate (
      .clk         (clk),
      .enable      (line_tick && line_now[1:0] == 2'(i)),
      .test_enable (test_enable),
      .gated_clk   (tick_clk[i])
    );

    always_ff @(posedge tick_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        tick_time[i] <= 12'd0;
      end else begin
        tick_time[i] <= cycle_time;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tick_old[i] <= 1'b0;
      end else if (line_tick && line_now[1:0] == 2'(i)) begin
        tick_old[i] <= 1'b0;
      end else begin
        tick_old[i] <= tick_old_now[i];
      end
    end
  end

  assign line_age = line_now - start_line;

  // Age every held time stamp
  // The stamps keep 12 bits, and the figures stop at 4,095 cycles. A stamp is marked old in the cycle
  // in which its age reaches 4,095, which cycle_now shows one cycle ahead of cycle_time, so a line or
  // a close held for any length of time reads 4,095 and never a wrapped difference.
  for (genvar i = 0; i < TICK_DEPTH; i++) begin : g_tick_age
    assign tick_old_now[i] = tick_old[i] || (cycle_now[11:0] == tick_time[i]);
  end
  assign line_tick_old_now = line_tick_old || (cycle_now[11:0] == line_tick_time);
  assign report_tick_old_now = report_tick_old || (cycle_now[11:0] == report_tick_time);
  assign close_found_old_now = close_found_old || (cycle_now[11:0] == close_found_time);
  assign queued_found_old_now = queued_found_old || (cycle_now[11:0] == queued_found_time);

  // Events and performance figures. Every time stamp of the figures is taken from cycle_now one
  // cycle late, which leaves the differences as they are and keeps the port off the subtractors.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_label_exhausted <= 1'b0;
      cycle_time <= 12'd0;
      close_wait_pending <= 1'b0;
      close_wait_raw <= 12'd0;
      perf_close_wait_valid <= 1'b0;
      perf_close_wait <= 12'd0;
      report_now <= 1'b0;
      report_busy <= 12'd0;
      elapsed_raw <= 12'd0;
      perf_line_valid <= 1'b0;
      perf_line_busy <= 12'd0;
      perf_line_elapsed <= 12'd0;
      busy_counting <= 1'b0;
      busy_count <= 12'd0;
      busy_line_end <= 1'b0;
      busy_extracted <= 1'b0;
      busy_line <= 11'd0;
      busy_credit <= 12'd0;
      next_counting <= 1'b0;
      next_count <= 12'd0;
      busy_result_valid <= 1'b0;
      busy_reported <= 1'b0;
      busy_result <= 12'd0;
      report_pending <= 1'b0;
      line_tick_time <= 12'd0;
      line_tick_old <= 1'b0;
      report_tick_time <= 12'd0;
      report_tick_old <= 1'b0;
    end else begin
      ev_label_exhausted <= step && given_reserved;
      cycle_time <= cycle_now[11:0];
      line_tick_old <= line_tick_old_now;
      report_tick_old <= report_tick_old_now;

      // Time each close from its detection
      close_wait_pending <= close_issue;
      if (close_issue) begin
        close_wait_raw <= close_found_old_now ? 12'hFFF : cycle_time - close_found_time;
      end
      perf_close_wait_valid <= close_wait_pending;
      if (close_wait_pending) begin
        perf_close_wait <= close_wait_raw;
      end

      // Time the line from the strobe of its own period
      // A line whose period lies four or more strobes back has lost its stamp, and at the 10 us
      // line period it is already older than the figure's 4,095 cycles, so it starts as old.
      // A line that the extractor marked stale may read a small age modulo 2,048 and is taken as old.
      if (line_start) begin
        line_tick_time <= tick_time[start_line[1:0]];
        line_tick_old <= (line_age >= 11'(TICK_DEPTH)) || start_stale || tick_old_now[start_line[1:0]];
      end

      // Count busy cycles from the first beat until the pair has finished the line. Closes wait on
      // the decision side and count in the elapsed time instead.
      if (!busy_counting) begin
        if (extract_active || c_valid) begin
          busy_counting <= 1'b1;
          busy_count <= 12'd1;
          busy_line_end <= 1'b0;
          busy_extracted <= 1'b0;
          busy_credit <= 12'd0;
        end
      end else begin
        if (busy_add && busy_count != 12'hFFF) begin
          busy_count <= busy_count + 12'd1;
        end
        if (busy_beat && step_close_held && busy_credit != 12'hFFF) begin
          busy_credit <= busy_credit + 12'd1;
        end else if (busy_work && !busy_add) begin
          busy_credit <= busy_credit - 12'd1;
        end
        if (tok_valid && tok_kind) begin
          busy_extracted <= 1'b1;
        end
        if (step && step_line_end) begin
          busy_line_end <= 1'b1;
          busy_line <= cur_line;
        end
        if (busy_done) begin
          busy_counting <= next_counting;
          busy_count <= next_count + {11'd0, next_counting && next_work};
          busy_line_end <= 1'b0;
          busy_extracted <= 1'b0;
          busy_credit <= 12'd0;
          busy_result_valid <= !busy_reported;
          busy_reported <= 1'b0;
          busy_result <= busy_count;
        end
      end

      // Start the next line's count at its first beat once this line's line-end token has left the
      // extractor, and hand it over when this line is done
      if (busy_done || !busy_counting) begin
        next_counting <= 1'b0;
        next_count <= 12'd0;
      end else if ((busy_extracted || busy_line_end) && next_work && next_count != 12'hFFF) begin
        next_counting <= 1'b1;
        next_count <= next_count + 12'd1;
      end

      // Report once every close that the line's walk found has been taken and the decision side is
      // idle, or at once when the next line ends first. A busy count still running is then reported
      // as it stands, and its final value is dropped. Once closes of the next walk are in flight the
      // decision side no longer idles between lines, so the report then comes when the last close of
      // this walk has been taken.
      report_now <= 1'b0;
      if (step && step_line_end) begin
        report_pending <= 1'b1;
        report_tick_time <= line_tick_time;
        report_tick_old <= line_tick_old_now;
        if (report_pending) begin
          busy_result_valid <= 1'b0;
          report_now <= 1'b1;
          report_busy <= busy_result_valid ? busy_result : busy_count;
          if (!busy_result_valid && busy_counting && !busy_done) begin
            busy_reported <= 1'b1;
          end
          elapsed_raw <= report_tick_old_now ? 12'hFFF : cycle_time - report_tick_time;
        end
      end else if (report_pending && busy_result_valid && !old_waiting && (old_flight == 3'd0)
                   && (decide_idle || (close_count != 3'd0))) begin
        report_pending <= 1'b0;
        busy_result_valid <= 1'b0;
        report_now <= 1'b1;
        report_busy <= busy_result;
        elapsed_raw <= report_tick_old_now ? 12'hFFF : cycle_time - report_tick_time;
      end
      perf_line_valid <= report_now;
      if (report_now) begin
        perf_line_busy <= report_busy;
        perf_line_elapsed <= elapsed_raw;
      end
    end
  end

`ifndef SYNTHESIS
  // Check the release invariants
  logic release_now;
  logic release_linked;
  logic spare_ahead;

  assign release_now = step && (close_early || release_absorbed);
  always_comb begin
    release_linked = find_busy && (find_label == p_stored[0]);
    spare_ahead = find_busy && (find_label == spare_label);
    for (int i = 0; i < RAW_DEPTH; i++) begin
      if (3'(i) < raw_count && raw_label[i] == p_stored[0]) begin
        release_linked = 1'b1;
      end
      if (3'(i) < raw_count && raw_label[i] == spare_label) begin
        spare_ahead = 1'b1;
      end
    end
    for (int i = 0; i < PREV_DEPTH; i++) begin
      if (i > 0 && 2'(i) < prev_count && (p_root[i] == p_stored[0] || p_stored[i] == p_stored[0])) begin
        release_linked = 1'b1;
      end
      if (2'(i) < prev_count && (p_root[i] == spare_label || p_stored[i] == spare_label)) begin
        spare_ahead = 1'b1;
      end
    end
  end

  // No raw entry, find or later resolved run refers to a label released at the pass
  a_release_unlinked: assert property (@(posedge clk) disable iff (!rst_n) release_now |-> !release_linked);

  // A label given to a new run is taken, has no close waiting and no stored run ahead in the walk
  a_new_label_clear: assert property (@(posedge clk) disable iff (!rst_n)
    spare_take |-> !free_map[spare_label] && !close_pending[spare_label] && !close_queued[spare_label]
                   && !live_prev[spare_label] && !live_cur[spare_label] && !absorbed_prev[spare_label]
                   && !absorbed_cur[spare_label] && (spare_label != RESERVED_LABEL) && !spare_ahead);

  // No label returns twice
  a_return_once: assert property (@(posedge clk) disable iff (!rst_n)
    return_valid |-> !free_map[return_label] && !(spare_valid && spare_label == return_label)
                     && (return_label != RESERVED_LABEL));

  // The live flags of the resolved queue follow live_cur
  logic live_mismatch;
  always_comb begin
    live_mismatch = 1'b0;
    for (int i = 0; i < PREV_DEPTH; i++) begin
      if (2'(i) < prev_count && p_live[i] != live_cur[p_root[i]]) begin
        live_mismatch = 1'b1;
      end
    end
  end
  a_queue_live: assert property (@(posedge clk) disable iff (!rst_n) !live_mismatch);

  // Closes of earlier walks are a part of those in flight
  a_old_flight: assert property (@(posedge clk) disable iff (!rst_n) old_flight <= close_count);
`endif

endmodule
